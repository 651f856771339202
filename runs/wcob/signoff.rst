First top sign-off
==================

This was the first whole run of ``signoff run signoff/wcob.toml`` on the
routed top, after the partition's own whole run had passed. The layout is
the routed and ECO'd database of ``make finish-top``, with the routing
congestion of the floorplan still in it (see the routing record).

Stage figures, core_clk in ps, slow corner for setup and the worse corner
for hold:

==================== ========= ========== ======= ========== ============
stage                setup WNS setup TNS  hold    DRC        time
==================== ========= ========== ======= ========== ============
placement            +52.5     0          n/a     n/a        45 s
clock tree           +20.6     0          +6.0    n/a        2.5 min
global route         -338.4    -34,486    -61.3   n/a        1 min
detailed route       -134.2    -2,504     -32.3   62,700     5 min limit
ECO and final        -97.7     -2,639     +8.6    69,228     5 min limit
==================== ========= ========== ======= ========== ============

The lane clocks met setup and hold at every stage once the ECO had run.
The four partition ``core_clk`` pins stayed within 3.2 ps of each other on
extracted wires, and the top's registers reached 495 to 541 ps at SS.

What failed, and why:

* ``routing`` and ``lvs``: the route did not close. The router left 69,228
  markers (26,422 shorts), and lvs traced 183 shorts and 108 open nets.
  The cause is the floorplan's horizontal capacity between the SRAM groups
  and the commit area.
* ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
  ``exceptions``, ``constrained``, ``corners``, ``power`` and ``ir`` did
  not run. The SRAM clock buffers were named from the escaped SRAM names
  (``bank\_0\__u_data_u_ram_clock``), and OpenSTA's SPEF reader stops at
  the escaped underscore (STA-1670). The same buffers and the trunk
  buffers also shared their names with their output nets, which Yosys
  refused in the netlist checks of the run before this one. The clock tree
  stage now names both apart, and the hand-off stage renames them in
  databases made before.
* ``crossings``: the core reset and the sixteen lane resets had no
  ``[[crossing]]`` entry. Both are now listed, and the check passed in the
  run after the fix.
* ``drc``: besides the 140,446 markers of rules that stock blocks break
  too, 9 rules failed, almost all around the commit area's edges where the
  route is short of tracks (2,537 on M4.S.2, 1,209 on M6.S.2, 924 on
  V5.S.1-2-3, 574 on V6.S.1-2-3).
* ``levels``: no run of the partition had judged its present GDS.
* ``record``: ``runs/signoff.csv`` has no row for the top yet.

The verdict was ``SIGNOFF FAIL wcob (not signed off): 14 passed``. Among
the passes are equiv, rtl, structure, gatesim, bench, mutants, coverage,
placement, grid, macros, size and goals (1,167 stores per 1,000 cycles).

After the renaming, a run of the timing, power and crossing checks alone
(``build/signoff/wcob.timing``) still stopped in every timing check. Its
SPEF now holds 15 nets whose ``*CONN`` section is empty, such as
``_016057_`` (``u_link2/store_data[219]`` to two hold buffers). These are
nets whose wires reach none of their pins in the unfinished route, and
OpenSTA rejects the file at the first of them (STA-1670). No sign-off
slack, clock, IR drop or power figure exists for this layout. The flow's
own extraction gives -97.7 ps of setup (97 ends) at SS and +8.6 ps of hold
at FF.
