Partition sign-off
==================

The routed partition was run through ``signoff run signoff/wcob_link.toml``
three times. The first two runs decided the fixes below, and the third
passed.

First run
---------

Slack, clocks, IR drop, DRC and LVS passed on the first run, which ended
``SIGNOFF FAIL`` on four checks::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 2128 crossings with no [[crossing]] entry: rx_rst0_n (asynchronous)
        to u_lane0.u_reset_sync.stage2 (rx_clk0), ...
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 269 ports meet logic with no buffer or pad between: rx_data0[0], ...
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for wcob_link

We listed the four crossing schemes in ``signoff/wcob_link.toml``: the Gray
pointers and the overflow toggle into two-flop synchronizers, the lane reset
pins into their reset synchronizers, the synchronized lane reset into the
core's status synchronizer, and the elastic buffer words, which the head
register loads only once the synchronized write pointer shows them. The
clock tree stage now puts a buffer on every input before the tree is built.
The mutant score belongs to the testbench and was left to it.

Second run
----------

Crossings passed. Four outputs still met logic without a buffer::

  fail port_buffers: 4 ports meet logic with no buffer or pad between:
       scan_out[2], scan_out[3], scan_out[6], scan_out[7]

These are the chains whose last flop also feeds functional logic. The stage
now buffers the outputs as well, and we stopped this run after routing to
rebuild.

Third run
---------

::

  SIGNOFF PASS wcob_link: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

The run was made with ``--record``, which wrote the partition's figures to
``runs/signoff.csv``.

========================== ============ ============ ==========================
figure                     first run    third run    limit or target
========================== ============ ============ ==========================
setup slack, func SS       +68.4 ps     +65.9 ps     0
hold slack, FF             +5.6 ps      +6.1 ps      0 (6 ps kept for the top)
clock skew                 17 ps        16 ps        80 ps (rx)
port skew                  12 ps        7 ps         47 ps (core), 80 ps (rx)
clock slew at TT           31.6 ps      31.8 ps      60 ps
IR drop, worst rail        0.20 %       0.24 %       0.75 %
power                      5.69 mW      5.83 mW      none
router violations          0            0            0
DRC markers judged         0            0            0
cells (no fill, taps)      18,234       18,979       52,000 planned
utilization                68.0 %       69.3 %       none
========================== ============ ============ ==========================

Not checked here
----------------

ASAP7 has no antenna rules, so the antenna check does not apply. The DRC deck
ran on 36 of the die's 56 windows, and the 16,916 markers of the 13 rules
that stock blocks break too were not judged. LVS traced metal and vias to
the cells' pins and extracted no devices. Flat timing with the top and the
views' agreement with the layout are not judged by this run.
