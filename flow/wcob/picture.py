# Small picture of the top's GDS, drawn by KLayout
import pya

view = pya.LayoutView()
view.load_layout("build/wcob/final.gds")
view.load_layer_props(platform_lyp)
view.max_hier()
view.zoom_fit()
view.save_image("runs/wcob/layout.png", 1600, 420)
