Top ECO for test_mode and shift hold
====================================

The routed top of Cuphea-WCOB (ASAP7, core_clk at 941 ps, scan_clk at 10 ns
in shift mode) passed the router and DRC checks in its second whole
sign-off run, but failed two items that a scripted ECO on the routed
database can mend. This record covers that ECO, which is now the second
round of the top's ECO stage (``flow/wcob/eco_final.tcl``).

Cause
-----

``test_mode`` enters at the middle of the south edge and runs to the clock
mux beside the pin and to one pin on each of the four partitions, at
x = 128, 268, 409 and 549 um along their lower edge. Nothing buffered it.
The design repairs of the earlier stages leave nets under case analysis
alone, and ``test_mode`` is held in both modes (0 in func, 1 in shift), so
the port's driver pulled some 520 um of wire on its own::

  fail slew/func/SS: 7 pins over; worst u_link3/test_mode 0.8365 ns
  (at most 0.3198), u_link2/test_mode 0.7733 ns (at most 0.3198)

The same pins failed at TT and FF and in shift mode. ``scan_en``, the other
input under case analysis, already had a buffer tree from placement and
broke no limit. The clock ports that a mode holds carry clock trees.

The hold miss was in shift mode at the fast corner, into the top's skid
registers behind the partition outputs::

  fail hold/shift/FF: -0.003623 ns (at least 0), u_link0/store_mask[4] to
  link[0].u_receive.skid_entry0[260]$_DFF_P_/D; 24 of 32491 endpoints
  miss, by 0.04024 ns in all

The first ECO round times func alone, so it never saw these paths. Timed
in both modes on the flow's own extraction, the database after that round
read as follows (slack in ps):

====== ========== ========= ======== ==========
mode   scene      setup WNS hold WNS hold fails
====== ========== ========= ======== ==========
func   slow       +32.6     +25.6    0
func   fast       +149.0    +7.3     0
shift  shift_slow +148.1    -17.6    7
shift  shift_fast +149.0    -20.1    171
====== ========== ========= ======== ==========

The flow reads the worst shift path 16 ps worse than sign-off does. Its
launch clock arrives 7 ps earlier and its capture clock 9 ps later.

Fix
---

The ECO stage now has two rounds. ``eco.tcl`` is the first and is unchanged
except that it saves ``6_repair``. ``eco_final.tcl`` reads that database,
gives shift mode a scene at each corner, and then does three things:

* It buffers ``test_mode`` by hand with six BUFx4 cells. A feed sits in the
  commit area (300, 46) and a root in the channel below the partitions
  (338, 92). One buffer stands below each partition pin (x = 198, 268, 409
  and 478 um), so that no branch is much over 80 um. The clock mux stays
  on the port net.
* It repairs hold in all four scenes at once with a 10 ps margin. That
  added 5,379 hold buffers and resized 25 cells, for 0.9 % more cell area
  (47,754 to 48,188 um2). Most of the 848 ends that it padded are shift
  paths at the fast corner that met hold by less than 10 ps.
* It legalizes with every unchanged cell locked and routes the touched
  nets incrementally. The detailed route reached 0 violations in its 7th
  iteration.

Two tries were dropped on the way. A general ``repair_design`` with case
ports rebuffered 791 other nets (1,095 buffers), and a tree of three
buffers with 140 um branches left two pins over the limit in a trial
sign-off (``test_mode_east/A`` at 0.3695 ns, SS), where the flow read
174 ps. Sign-off reads about twice the flow's slew on these long wires.

``make finish-top gds-top`` rebuilds the chain from ``5_route.odb``.

Results
-------

After the round the flow's extraction shows no slew or capacitance
violator in either mode (at most 72 ps on the ``test_mode`` tree), and
these slacks in ps:

====== ========== ========= ======== ==========
mode   scene      setup WNS hold WNS hold fails
====== ========== ========= ======== ==========
func   slow       +32.3     +25.8    0
func   fast       +149.0    +10.4    0
shift  shift_slow +148.1    +25.8    0
shift  shift_fast +149.0    +10.7    0
====== ========== ========= ======== ==========

Sign-off before the ECO is the whole run on the first round's layout. The
after column is a run of ``--only slack,electrical,routing`` on the same
make targets built in a side folder (``build/wcob_eco2``), because the whole
run was still reading ``build/wcob``:

===================== ============================ ============================
item                  before (whole run)           after
===================== ============================ ============================
slew, func and shift  fail at SS, TT and FF, worst pass, worst 0.2472 ns
                      u_link3/test_mode 0.8365 ns  (an ICG's SE pin, SS)
port_buffers          fail, 1058 ports             fail, 1058 ports
setup/func/SS         pass                         +0.043548 ns
hold/func/FF          pass                         +0.009021 ns
hold/shift/FF         -0.003623 ns, 24 ends        +0.015938 ns
slack items           41 of 42                     42 of 42
routing               6 of 6, 0 violations         6 of 6, 0 violations
===================== ============================ ============================

Open items
----------

``port_buffers`` failed before and after. It asks for a buffer or pad
between every digital port and its logic, and 1,058 ports have none
(``config_rsp_ready``, ``core_clk``, the lane data and more). This ECO does
not touch it.

The ECO'd layout was not yet rebuilt in ``build/wcob``, nor checked there,
because the whole run still read that folder. There, the first round's
``6_eco`` files must be renamed to ``6_repair`` before ``make finish-top
gds-top``, or the make rebuilds both rounds.

Only slack, electrical and routing were run on the new layout. DRC, LVS,
equivalence, power and IR drop still need a whole run, since the round added
5,385 cells and rerouted some 3,800 nets.

The hold repair padded far more ends than sign-off had failing (848 against
24), because the flow's shift timing is pessimistic and the margin comes on
top. A smaller margin would save most of the 5,379 buffers, but that was not
tried.
