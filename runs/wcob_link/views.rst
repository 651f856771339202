Partition hand-off views
========================

The top reads the routed partition through ``views/wcob_link.lef`` and one
timing model a corner (``wcob_link_slow.lib``, ``wcob_link_typical.lib`` and
``wcob_link_fast.lib``). Each model is written in a session that has only its
own corner's libraries loaded, from the extracted SPEF and from
``constraints/wcob_link.views.sdc``, which sets no port driver.

The placed model was written from the functional constraints alone, so in
shift mode the top saw no clock at the partition's pins and reported over a
thousand untimed endpoints. The views constraints now read the functional
constraints and then free the clock muxes, the clock gates' test enable and
the scan enable, add ``scan_clk`` and put it in a physically exclusive group
with the functional clocks. Every clocked pin of the models then has arcs for
both of its clocks, for example:

=============== ======================= ==============================
pin             related clocks          arcs
=============== ======================= ==============================
``scan_in[4]``  ``core_clk, scan_clk``  setup and hold
``scan_out[4]`` ``core_clk, scan_clk``  clock to output
``store_valid`` ``core_clk, scan_clk``  clock to output
=============== ======================= ==============================

The core clock tree path of a rising edge in the slow model is 199 to
285 ps, depending on the slew at the pin, against a 150 ps plan. The top has
not yet been timed with these models in shift mode.
