Cuphea-WCOB integration notes
=============================

Cuphea-WCOB is delivered as one hard macro per fabric quadrant, built in
ASAP7 for a core clock of 941 ps. The GPU places four copies. This page is
for chip integration: what is handed over, where the pins are, how the
clocks, resets and scan are connected, and what the fabric and the sender
must guarantee. Port meanings, formats and registers are in the Cuphea-WCOB
interface page.

Hand-off views
--------------

None of the views below has been produced yet. The flow currently stops
after placement of both levels, and this table is updated as each view is
built and signed off.

=================================== =============================================== ==================
view                                contents                                        status
=================================== =============================================== ==================
GDS                                 ``wcob`` with the four partitions and eight     not yet produced
                                    SRAMs merged in
LEF                                 abstract of ``wcob``: outline, pins, blockages  not yet produced
                                    up to M7, supply pins on M8 and M9
Liberty                             one timing view per corner (slow 0.63 V 100 C,  not yet produced
                                    fast), from the routed database
netlist                             routed Verilog netlist of ``wcob`` with the     not yet produced
                                    partition as a cell
SPEF                                parasitics of the top and of the partition      not yet produced
SDC                                 one per mode, ``func`` and ``shift``            in constraints/
                                                                                    (not yet frozen)
Gray-bus and latency reports        bit delay and bus spread of the 32 Gray buses,  not yet produced
                                    lane-to-core latency at the extreme phases
=================================== =============================================== ==================

Pins
----

==================================== ======== ==============================================================
pins                                 edge     notes
==================================== ======== ==============================================================
``l<L>_rx_*`` (lanes of link L)      north    directly above partition L, lane 0 to the west
``core_clk``                         south    centre of the south edge
``core_rst_n``, ``test_mode``        south    beside ``core_clk``
``home0_*``, ``home1_*``             south    either side of the centre, port 0 to the west
``credit_*``, ``config_rsp_*``       south    west of the SRAM group
``scan_clk``, ``scan_en``            south    east of the east SRAM group
``scan_in``, ``scan_out``            south    under the chains they join
==================================== ======== ==============================================================

The exact pin positions are in the LEF and in the page Floorplan and
clocking. Signal pins are on M5 and M7, and the block takes supply on its M8
and M9 mesh at the bump positions given to sign-off.

Clocks, resets and scan
-----------------------

``core_clk`` comes from the fabric PLL into the south pin. The block's own
insertion delay is at most 595 ps and its skew at most 100 ps, and the home
port budgets count from the mean clock arrival at the port registers, so the
chip clock tree should meet the block pin at the latency of the home slice's
registers. The sixteen ``l<L>_rx_clk<N>`` come straight from the PHY lanes
above, each with its lane data, which the PHY launches 720 ps after the clock
at the pin.

``core_rst_n`` may be asserted asynchronously. The block synchronizes it and
takes both assertion and release at a ``core_clk`` edge. After release it
sends the sixteen count-0 release messages described in the Cuphea-WCOB
interface page, section Sender rules. Each ``l<L>_rx_rst<N>_n`` resets one
lane and may be used alone, for example when the PHY retrains a lane.

In ``func`` mode ``test_mode`` and ``scan_en`` must be tied low. In ``shift``
mode ``test_mode`` is high and every clock root runs on ``scan_clk`` (100
MHz). There are 40 chains, ``scan_in[39:0]`` to ``scan_out[39:0]``, eight for
the top and eight for each partition, in the order the interface page gives.

Fabric and sender obligations
-----------------------------

The block works only with a sender that keeps the rules of the Cuphea-WCOB
interface, section Sender rules. Rules 3, 5, 7 and 8 there came from
counterexamples of the protocol models, which the specification describes
under Protocol models. Rule 7 binds the fabric as well as the sender: the
release and configuration-response ports must return on one ordered path.

Estimates
---------

The SRAMs have a typical timing view only, so every path into or out of them
is timed with a 10% derate, and all figures that rest on them are estimates.
The macro powers used for IR drop (12 mW per data SRAM, 5 mW per meta SRAM)
are estimates too. The static IR-drop limit of 3% is split into 0.75% inside
a partition and 2.25% in the top. The top's figures rest on the partition
abstract until the flat timing run with the partition's parasitics is done.

How the top is built
--------------------

The partition ``wcob_link`` is hardened once. Its abstract (LEF and one
timing view per corner) is placed four times in the top, all R0, under the
rows of lane port buffers at the north edge of the core, on a grid that
puts the partition pins on the top's M5 tracks. The partition routes on M1 to M6, and the top routes over
it only on M7. The top is synthesized with the partition as a black box and
placed, clocked and routed around the four instances. Flat timing across the
hierarchy, with the partition's parasitics read under each instance, is run
as a separate check before sign-off.
