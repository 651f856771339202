Second top sign-off
===================

The whole run of ``signoff run signoff/wcob.toml --record`` on the routed
top of commit 72da747, with the SRAM groups in their new order and no router
violation. The partition's own whole run on the same partition GDS had
passed just before.

Passed: lock, size, placement, structure, design, grid, bench, equiv,
coverage, crossings, macros, rtl, parasitics, corners, lvs, power, gatesim,
routing, mutants and drc. Three checks failed::

  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 7 pins over; worst u_link3/test_mode 0.8365 ns (at most 0.3198)
  FAIL  slack        41 of 42 items passed
        fail hold/shift/FF: -0.003623 ns (at least 0), u_link0/store_mask[4] to
        link[0].u_receive.skid_entry0[260]$_DFF_P_/D; 24 of 32491 endpoints miss
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.7899 % (at most 2.25), 26.5 mV at bank[3].u_meta.u_ram
        fail drop/VSS: 3.2779 % (at most 2.25), 22.9 mV at bank[3].u_meta.u_ram

The worst slack by mode and corner, read from the run's timing reports:

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +43.6        +29.8
func   FF     +251.5       +6.0
shift  SS     +372.3       +5.7
shift  FF     +281.6       -3.6
====== ====== ============ ============

The timing audit (sdc, constrained, exceptions, clocks) was still running an
hour into the run and had not finished when these figures were taken, so the
levels, goals and record checks had not reported either. The test_mode net
crosses the strip to the four partitions with too few buffers, and the shift
hold misses are on the store interface at the fast corner. An ECO for both is
the next step. The IR drop peaks at the meta SRAM of bank 3, and its cause in
the grid is not yet found.
