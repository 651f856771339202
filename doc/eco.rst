Release 1.2 ECO
===============

Release 1.2 adds the ``GAP_LIMIT`` register and a new ``IDENT`` value to a
block whose layout is signed off. We make the change as a functional ECO on
release 1.1's routed top, so that the partitions, the floorplan, the clock
tree and almost every placed cell stay as they were signed off. This page
gives the plan of that ECO and the figures it is held to.

The change
----------

The interface page gives the register. In the RTL it touches two units of the
top and the wiring between them:

- ``wcob_config_regs`` holds ``gap_limit`` (11 bits, reset to 1,024), takes a
  write at address 0x05 when the data lies from 1 to 1,024, returns it on a
  read, and returns ``32'h5743_0002`` for ``IDENT``.
- ``wcob_tracker`` compares each source's next count with the limit
  (``gap_count >= gap_limit``) in place of the fixed compare with 1,023, and
  restarts the timer when the bit is set.
- ``wcob`` carries ``gap_limit`` from the register block to the tracker.

With the limit at 1,024 the new compare is true exactly where the old one
was, so a block that is never written behaves as release 1.1.

The change is kept as a patch, ``eco/wcob_eco1/rtl.patch``, and the bench's
changes as ``eco/wcob_eco1/tb.patch``. Make applies both to a copy of
``rtl/`` and ``tb/`` in ``build/wcob_eco1/src``. The released RTL, testbench
and layout scripts are not edited, so make still rebuilds release 1.1's
databases, and the locked testbench stays as it was locked.

How the ECO is built
--------------------

1. The patched RTL is synthesized with the top's own script and constraints.
   This netlist is the ECO's reference (the sign-off configuration's
   ``files.synth``).
2. The routed top of release 1.1 (``build/wcob/final.odb``) and the new
   netlist are compared register by register. Registers carry the same names
   in both. Both netlists are simulated from the same random values on every
   register output, port and macro output, with several biases so that wide
   compares and ORs take both values. A register whose next state differs,
   and every register the new netlist adds, is changed.
3. The fan-in cone of each changed register is copied from the new netlist
   into the database. The copy stops at any net that the database already has
   with the same simulated values, or with the opposite values (then through
   one inverter), so that the slot bitmap ORs and the timers' incrementers are
   reused rather than copied. The whole result is proved equal to the new
   netlist by the equivalence check, so a match that the simulation got
   wrong cannot pass.
4. The old logic of the changed registers is left without loads and is swept:
   gates whose outputs drive nothing are removed until none is left.
5. New cells are placed at the centre of the pins they connect to and
   legalized with every start cell locked. Filler and decap cells are taken
   out only where new cells go.
6. The eleven ``gap_limit`` flops are scan flops. They take their clock from
   the nearest leaf net of the existing ``core_clk`` tree whose buffer has room
   for more loads, and are stitched into the nearest scan chain between two
   neighbouring flops of it. That chain grows by eleven.
7. Incremental global routing and detailed routing reroute only the nets
   whose pins changed or moved, and fill goes back into the gaps.
8. Setup and hold are read at SS and FF on extracted parasitics. Timing and
   hold repair touch only the endpoints of the changed cones, and only if
   they miss.

The new compare
---------------

The register block and the tracker sit side by side in the commit area,
about 30 um apart. The limit fans out to sixteen 11-bit compares, each after
the timer's incrementer, and the compare's result sets the status bit and
restarts the timer. The path from a timer through its incrementer and compare
to its own restart is about twelve gates, against a 941 ps period, and the
limit register changes only on a configuration write.

Sign-off and targets
--------------------

The ECO has its own sign-off configuration, ``signoff/wcob_eco1.toml``, with
the top's locked limits. Its ``[frozen]`` table starts from release 1.1's
routed top and keeps the ports, the pin shapes and their order, the outline,
the placement (no start cell moved or removed) and the clock tree. Its
exceptions are the filler and decap cells taken out for new cells, the old
cones' gates removed by the sweep, and the new flops as added clock sinks.

=========================================== ==========================================
figure                                      target
=========================================== ==========================================
start cells moved or removed                0, apart from the listed exceptions
cells added                                 at most 800
nets rerouted                               at most 5% of the top's signal nets
top setup at SS, func                       at least +41.2 ps
core_clk skew through the hierarchy at SS   at most 60 ps, insertion within 595 ps
top LEF, partition views                    unchanged
=========================================== ==========================================
