Top routing congestion
======================

The first global route of the placed top stopped with GRT-0116:

::

  24% of the die asks for more than detailed routing can fill, up to 662%
  near (177.8, 98.0) um.
  5116 nets must cross the edge of the area from (165.3, 0.0) to
  (390.4, 139.1) um, but at these settings the router counts 2917 tracks
  across it.

The hot spots were the mouths of the SRAM channels, where the band meets
the channels at about y = 84 to 98. The placement held the SRAM input
drivers (the write data muxes and bank controls) in a region over the
channel that each SRAM faces. Each mux takes all four link FIFO heads, so
every channel pulled four 331-bit words in from the band, about 1,300 nets
into a 12 um channel with some 600 vertical tracks.

We dropped those regions and left the drivers to the placer, which put the
muxes by the FIFO heads. Placement slack moved little and the peak fell to
about 1.8 times the tracks:

================================= ================== ==================
figure                            drivers in regions placed freely
================================= ================== ==================
core_clk WNS after placement      +58.7 ps           +54.4 ps (+52.5 on
                                                     the partition views)
die share over capacity           24 %               12 to 20 %
peak demand over capacity         662 %              157 to 180 %
nets across the commit area edge  5,116              4,058
tracks across it                  2,917              2,875
================================= ================== ==================

Even with a layer adjustment of 0.05 the global route ends with about
21,500 tracks of overflow. The horizontal capacity between an SRAM group
and the commit area is the band (M2, M4, M6) and M6 over the SRAMs, since
the SRAMs block M1 to M4 and the partitions' abstract blocks M1 to M6 over
their whole outline. About 2,000 nets a side need to cross there (write
data and controls for two banks, read data of two banks, and the far
link's store bus), against some 1,400 tracks. This is a floorplan limit,
and the route is now allowed to end with overflow so that detailed routing
shows where it falls short.

Repair on the congested global routes made timing far worse: repair_design
buffered detoured nets into paths of 3.7 ns (core_clk WNS -3,673 ps before
setup repair undid most of it, ending at -612 ps). The route stage now
repairs nothing on those estimates, and the ECO stage repairs on extracted
wires.

The SRAM groups were later reordered so that the inner data macro of each
group faces the commit area. The route then closed, and the route stage
repairs on routed estimates again. ``congestion.rst`` has that record.
