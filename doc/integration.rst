Cuphea-WCOB integration notes
=============================

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of the
GPU's coherent fabric port, and the GPU places four copies of it. Each copy
is one hard macro, ``wcob``, of 556.42 x 140.13 um in ASAP7 with a core
clock of 941 ps. Four hardened copies of the link partition ``wcob_link``
(``u_link0`` to ``u_link3``, west to east) sit along its north edge under the
PHY column, and its eight SRAMs sit along the south edge, which faces the L2
home-slice crossbar. The macro routes signals on M1 to M7 and carries its
own power mesh on M8 and M9. The meaning of every port is given in the
Cuphea-WCOB interface page.

The views and figures below are those of release 1.1, whose layout the
whole sign-off run of commit d9dc54a built (``make signoff`` in a clean
checkout). A figure from a run names the file it was read from in that
run's build folder.

Hand-off views
--------------

``make signoff`` builds both levels, signs them off and ends with
``make handoff``, which writes the views of both levels from their final
databases and copies them, with the project's Gray-bus, clock and latency
reports, into ``build/handoff/``. There ``manifest.txt`` lists every file
with its view, level, corner or mode, size in bytes and the database it was
made from, under the commit of the checkout. Collection fails when a view
is missing or older than its database, or when a report does not name the
layouts it was listed with. The top's abstract and timing models are then
read back against its routed DEF and functional constraints, and the result
is ``build/handoff/check_wcob.rpt``.

============== ================= ================================= =========================================
view           corner or mode    top ``wcob``                      partition ``wcob_link``
============== ================= ================================= =========================================
GDS                              ``wcob/wcob.gds``                 ``wcob_link/wcob_link.gds``
LEF                              ``wcob/wcob.lef``                 ``wcob_link/wcob_link.lef``
Liberty        slow              ``wcob/wcob_slow.lib``            ``wcob_link/wcob_link_slow.lib``
Liberty        typical           ``wcob/wcob_typical.lib``         ``wcob_link/wcob_link_typical.lib``
Liberty        fast              ``wcob/wcob_fast.lib``            ``wcob_link/wcob_link_fast.lib``
netlist                          ``wcob/wcob.v``                   ``wcob_link/wcob_link.v``
SPEF           all three         ``wcob/wcob.spef``                ``wcob_link/wcob_link.spef``
SDC            ``func``          ``wcob/wcob.func.sdc``            ``wcob_link/wcob_link.func.sdc``
SDC            ``shift``         ``wcob/wcob.shift.sdc``           ``wcob_link/wcob_link.shift.sdc``
report         slow              ``reports/gray_bus.rpt``,
                                 ``reports/clock_slow.rpt``
report         fast              ``reports/clock_fast.rpt``
report                                                             ``reports/latency.rpt``
============== ================= ================================= =========================================

The corners are those of the ASAP7 libraries: slow is SS at 0.63 V and
100 C, typical is TT at 0.70 V and 25 C, and fast is FF at 0.77 V and 0 C.
Each Liberty model is written from the routed database in a session that
holds only its own corner, and it has no port driver, because the chip
drives the pins with its own cells. A model carries the functional clocks
and ``scan_clk`` together as physically exclusive groups, and one model
serves both modes. The platform's extraction rules hold one RC model, and
the SPEF of a level serves all three corners. The SRAMs have one typical
Liberty view, which the top's models use at every corner under a 10% derate.
The partitions are merged into the top's stream. The kit has no layout of
the SRAMs, and their cells in ``wcob/wcob.gds`` hold only the outline, pins
and labels of the kit's LEF.

The abstract blocks M1 to M7 over the whole outline and nothing above, and
its supply pins are the M9 straps with the M8 straps under them. The top's
netlist has the SRAMs and the four partition instances as cells. The
partition's views are needed only to time the macro flat, with the
partition's netlist and SPEF under each of ``u_link0`` to ``u_link3``. The
two SDC files are written behind the clock tree, and their port delays
refer to the register at the mean clock arrival of this layout.

Pins
----

Every signal pin is on M5 except the scan chain pins, which are on M7 to
keep them off the tracks of the dense home port pins. Exact positions are in
the LEF, and the one given below is that of ``build/wcob/final.def``.

====================================================== ===== ======== ===== ==================================================
pins                                                   count edge     layer place
====================================================== ===== ======== ===== ==================================================
``l<L>_rx_data<N>[63:0]``, ``l<L>_rx_valid<N>``,       1,072 north    M5    right above the partition pin that each feeds,
``l<L>_rx_clk<N>``, ``l<L>_rx_rst<N>_n``                                    link 0 to the west, lane 0 to the west of a link
``core_rst_n``, ``core_clk``, ``test_mode``            3     south    M5    within 0.72 um of the centre, ``core_clk`` in the
                                                                            middle (x = 278.22 um)
``home0_*``, ``credit_*``                              330   south    M5    west half of the 160 um commit area
``config_rsp_*``, ``home1_*``                          366   south    M5    east half of the commit area
``scan_clk``, ``scan_en``                              2     south    M5    east of the east SRAM group
``scan_in[39:8]``, ``scan_out[39:8]``                  64    south    M7    under the partition pin that each joins
``scan_in[7:0]``, ``scan_out[7:0]``                    16    south    M7    near the flops of their chain
``VDD``, ``VSS``                                       2     area     M8,   straps of the mesh, 1.8 um wide at a 10.8 um
                                                                      M9    pitch
====================================================== ===== ======== ===== ==================================================

Each lane pin stands 2.16 um above the partition pin it feeds. The pins of
lane ``N`` of link ``L`` therefore lie in quarter ``N`` of partition ``L``,
and the PHY that feeds a link should sit right above it. The chip's own wires must
stay off M1 to M7 over the macro.

Clocks
------

=================== ======================== ========== ============= =====================================================
clock               pin                      period     uncertainty   source
                                                        setup / hold
=================== ======================== ========== ============= =====================================================
``core_clk``        south, centre            941 ps     28 / 8 ps     fabric PLL
``l<L>_rx_clk<N>``  north, middle of lane N  1.6 ns     48 / 8 ps     PHY lane N of link L, recovered, sixteen in all
                    of partition L
``scan_clk``        south, east              10 ns      48 / 8 ps     tester, ``shift`` mode only
=================== ======================== ========== ============= =====================================================

``core_clk`` enters at the south centre. Inside the macro it drives the
top's register tree and a trunk of its own to the four partition pins, whose
registers sit behind the partition's own tree. The macro's limits are 595 ps
of insertion and 100 ps of skew, counted from the pin through the
hierarchy. The project's clock report of the whole run read both netlists
flat with the sign-off run's parasitics (``build/reports/clock_slow.rpt``
and ``clock_fast.rpt``, copied under ``runs/reports/``):

====== ==================== ========= ====================== ===========
corner all registers (ps)   mean (ps) partition pins (ps)    skew (ps)
====== ==================== ========= ====================== ===========
SS     414.0 to 459.3       435.0     220.1 to 225.7         45.2
FF     247.2 to 285.2       268.2     144.8 to 149.3         38.0
====== ==================== ========= ====================== ===========

The chip must therefore budget 459.3 ps of insertion at SS and 285.2 ps at
FF, with 45.2 ps and 38.0 ps of skew. The four partition pins see the clock
within 5.6 ps (SS) and 4.5 ps (FF) of each other.

The port budgets count from the mean ``core_clk`` arrival at the top's own
registers, with the partitions and SRAMs left out as macros, as in sign-off
and in the hand-off constraints. The chip's clock tree should therefore
clock the home slice's registers at that mean, which means reaching the
macro pin earlier than the home slice by 426.9 ps at SS and 260.6 ps at FF,
the clock report's mean over the top's registers and its eight SRAMs.
Earlier versions of this page gave 435.0 and 268.2 ps, the mean over every
register through the hierarchy. Release 1.0 asked for 518.3 ps and 305.9 ps
of insertion, and for the pin to be reached 453.9 ps and 263.2 ps ahead on
the same count as now.

The sixteen lane clocks are asynchronous to ``core_clk`` and to each other,
and each runs only in its own lane column of its partition (350 ps insertion
and 80 ps skew at most, from the partition pin). The PHY launches each lane
word 720 ps after the rising edge of its clock at the pin, and the lane data
and valid are timed against the clock at the pin.

``scan_clk`` runs only in ``shift`` mode, at 100 MHz. With ``test_mode``
high, a clock mux at every clock root (the top's ``core_clk``, and in each
partition its ``core_clk`` and four lane clocks) selects ``scan_clk``, and
the functional clocks must then be stopped. In ``func`` mode the tester holds
``scan_clk`` low.

Resets
------

==================== ============================= ================================================================
reset                domain                        behaviour at the pins
==================== ============================= ================================================================
``core_rst_n``       ``core_clk``, the top and     asserted asynchronously. Outputs are low from the third
                     the core side of all four     ``core_clk`` edge after the pin falls. The macro leaves reset at
                     links                         the fourth edge after the pin rises and the links two cycles
                                                   later.
``l<L>_rx_rst<N>_n`` ``l<L>_rx_clk<N>``, one lane  asserted asynchronously, synchronized in the lane's own domain.
                                                   While any lane of a link is in reset, that link's four buffers
                                                   read as empty and the link searches for a marker.
                                                   A lane reset must stay low for at least two cycles of
                                                   its lane clock.
==================== ============================= ================================================================

Every reset is synchronized in its own domain and then passes two more
flops. Assertion and release both act at edges of that domain's clock, and
the clock must therefore run while its reset is low. A lane reset may be
used alone, for example while the PHY retrains a lane. It loses at most the
packets in flight on that link, which the sender recovers under its rule 3.

At power-up, hold ``core_rst_n`` and every lane reset low with the clocks
running, release each lane reset once its PHY lane is locked, and then
release ``core_rst_n``. The restart handshake follows:

1. From the first cycle after reset, the credit port sends one release
   message with count 0 for each source, sources 0 to 15, one a cycle. The
   first comes right after the fifth ``core_clk`` edge after the pin rises.
2. On the first of them the sender forgets every unreleased store and starts
   every source at sequence number 0.
3. On each link it sends one restart packet followed by a read of
   ``LINK_STATUS``, and no stores.
4. If the read shows the link's restart bit (bit 4+L) clear, or gets no
   response within the sender's time-out (rule 4 below), it sends the next
   restart and read, never while an earlier read is outstanding. A restart
   or read that arrives before the link has found its marker is dropped,
   so the first handshakes usually end in a time-out and are repeated.
5. Once a read shows the bit set, stores may follow on that link.

Until step 5 a link drops every store it receives and counts it in
``STORE_DROPS``, because stores sent before the sender saw the reset may
still be on the way. A later core reset repeats the whole sequence.

Scan
----

The flops of the reset synchronizers keep their asynchronous reset and stay
out of the chains, and the other flops are scan flops. The macro has 40
chains, from ``scan_in[k]`` to ``scan_out[k]``. In ``shift`` mode
``test_mode`` and ``scan_en`` are high, ``scan_clk`` runs at 100 MHz
(10 ns), and ``scan_en`` also opens the test enable of every clock gate. In
``func`` mode ``test_mode``, ``scan_en`` and ``scan_clk`` are held low.

================ ====================================== ===================
chains           flops                                  clock tree
================ ====================================== ===================
0 to 7           the top's own, in eight strips west    ``core_clk``
                 to east
8L+8 to 8L+11    link L, lanes 0 to 3                   ``l<L>_rx_clk<N>``
8L+12 to 8L+15   link L, core side, in four strips      ``core_clk``
                 west to east
================ ====================================== ===================

The lengths are counted from the chain list of the top's clock tree stage
(``build/wcob/4_cts.chains``), which takes the partitions' chains from the
partition's own list. The four partitions share one layout, so their
chains are equal.

========================== ===================================================
chains                     flops per chain
========================== ===================================================
0 to 7                     1,885, 1,866, 1,873, 1,869, 1,882, 1,880, 1,862,
                           1,884 (15,001 in all)
8L+8 to 8L+11, each link   605 each
8L+12 to 8L+15, each link  748, 701, 739, 743
========================== ===================================================

That is 36,405 scan flops. The longest chain (0) takes 18.85 us to load at
10 ns a shift.

No chain crosses between clock trees, and there are no lockup latches. The
flops of a chain follow its clock leaves from the latest arrival to the
earliest, which makes every shift link launch on a clock that is later than
or equal to the one it captures on.

Port timing budgets
-------------------

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and
that 10 fF loads every output, in both modes. Core-side and scan delays
count from the mean clock arrival at the top's own registers, and lane delays
from the clock at the pin. A delay is what the chip side of the port uses
out of the period.

============================================ ======= ================== ============= ===============
ports                                        mode    clock              input min /   output min /
                                                                        max (ps)      max (ps)
============================================ ======= ================== ============= ===============
``home<P>_*``, ``credit_*``,                 func    ``core_clk``                     0 / 470
``config_rsp_*`` outputs
``home<P>_ready``, ``config_rsp_ready``      func    ``core_clk``       0 / 380
``l<L>_rx_data<N>``, ``l<L>_rx_valid<N>``    func    ``l<L>_rx_clk<N>`` 720 / 720
                                                     at the pin
``scan_in[k]``, ``scan_out[k]``              func    the chain's clock  0 / 100       0 / 100
every input and output                       shift   ``scan_clk``       500 / 2,000   0 / 2,000
============================================ ======= ================== ============= ===============

That leaves the macro 443 ps for the home, credit and response outputs
(941 - 28 - 470), 533 ps behind the ready inputs (941 - 28 - 380), and
1,182 ps for the lane inputs (1,600 - 48 - 720, plus the 350 ps of lane
clock insertion). The hold check of the lane inputs is the one to watch,
since the 720 ps launch meets up to 350 ps of insertion. The scan pins
carry no data in ``func`` mode, and the 100 ps there only keeps them timed.

The resets are bounded by their wires alone, in both modes and with no hold
check. The wire from ``core_rst_n`` to its synchronizer may take 600 ps, and
the one from each lane reset pin to its partition pin 150 ps.

Power
-----

The macro takes ``VDD`` and ``VSS`` only on its M8 and M9 mesh, whose
straps are 1.8 um wide at a 10.8 um pitch for each layer, M9 running north
to south. The M7 straps below cross the partitions and drop onto their M6
supply pins, and each SRAM has a denser M5 and M6 grid of its own over its
M4 pins.

Sign-off fed the mesh at bumps in a checkerboard, which gives each rail a
bump about every 50 um. Each bump's 16 um pad lands on the M9 straps of its
rail under it, and is fed at three points 6 um apart along each strap. The
IR-drop figure holds only for a feed at least this dense.

=========== ============================== ==============================
bump row    ``VDD`` bumps                  ``VSS`` bumps
=========== ============================== ==============================
y = 24 um   every 43.2 um from x = 8.76    every 43.2 um from x = 27.76
y = 69.5 um every 43.2 um from x = 27.76   every 43.2 um from x = 8.76
y = 115 um  every 43.2 um from x = 8.76    every 43.2 um from x = 27.76
=========== ============================== ==============================

That is 39 bumps a rail. The static IR-drop limit is 3% of the 0.7 V supply
on each rail, split into 0.75% inside a partition and 2.25% in the top. The
IR-drop check of sign-off counts each data SRAM at 12 mW and each meta SRAM
at 5 mW (68 mW for the eight), and each partition at the power of its own
sign-off run. That run measured 5.70 mW for the partition on the workload,
with a drop of 0.25% (1.75 mV) inside it
(``build/signoff/wcob_link/report.json``).

Sender and fabric rules
-----------------------

The macro works only with a sender that keeps the rules of the Cuphea-WCOB
interface page, section Sender rules. In short:

1. A source has at most 64 stores unreleased.
2. Sequence numbers of a source count up by one from 0, modulo 128, and a
   store may go on any link in any order.
3. The sender keeps every store until it is released. It resends a source's
   oldest unreleased store when it reads that source's ``GAP_STATUS`` bit
   set (and clears the bit), and also when the source has had no release
   for 2,000 cycles.
4. A link has at most two configuration requests outstanding. A request
   with no response 32 core cycles after the last lane word of its pad, not
   counting cycles in which ``config_rsp_valid`` is high and
   ``config_rsp_ready`` is low, was lost and never carried out. The sender
   may give it up then, adding its own delays and the cycles in which its
   fabric held back responses that the block offered, and ignores a later
   response whose tag matches no outstanding request.
5. After a core reset the sender runs the restart handshake of the section
   Resets above.
6. Packets start at even flit positions only.
7. Release messages and configuration responses reach the sender in the
   order the macro sent them.
8. A resent copy of a store must not stay on a link while its source
   commits 64 newer stores.

Rule 7 binds the fabric as well as the sender. The credit port and the
configuration response port must return to the sender on one ordered path.
Neither home slice's ready may wait for transfers on the other port.
Rules 3, 4, 5, 7 and 8 came from counterexamples of the protocol models, which
the specification describes under Protocol models.

Open items
----------

The SRAMs have a typical timing view only, so every path into or out of
them is timed with a 10% derate, and every figure that rests on them is an
estimate. Their powers above are estimates too.

Both levels passed every check of the sign-off command in the whole run
of commit d9dc54a (SIGNOFF PASS, ``runs/wcob/signoff7.rst``), and again at
the release bars on the same databases (``runs/release_1_1.rst``). The top drew
143.99 mW on the workload, 115.16 mW of it in the SRAMs and partitions,
and its static drop was 1.86% on ``VDD`` (13.0 mV) and 1.39% on ``VSS``.

============================================ ==========================================================
item                                         figure
============================================ ==========================================================
cell counts against the requirements'        13,365 synthesized cells per partition and 46,260 for the
estimates                                    top, against about 26,000 and 18,000; the block holds
                                             128,582 placed cells against about 122,000
                                             (``runs/cells.rst``)
top cells and power against the targets of   67,126 placed cells against 60,500, and 28.83 mW of the
release 1.1                                  top's own power against release 1.0's 28.29 mW
                                             (``runs/wcob/repair_rework.rst``)
============================================ ==========================================================
