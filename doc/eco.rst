Release 1.2 ECO
===============

Release 1.2 adds the ``GAP_LIMIT`` register and a new ``IDENT`` value to a
block whose layout is signed off. We make the change as a functional ECO on
release 1.1's routed top, so that the partitions, the floorplan, the clock
tree and almost every placed cell stay as they were signed off. This page
describes how the ECO is built and the figures it is held to. The run
records give its results.

The change
----------

The interface page gives the register. In the RTL it touches two units of
the top and the wiring between them:

- ``wcob_config_regs`` holds the limit minus one (``gap_last``, 10 bits,
  reset to 1,023). A write at address 0x05 whose data lies from 1 to 1,024
  stores the data minus one, and a read returns ``gap_last`` plus one. It
  returns ``32'h5743_0002`` for ``IDENT``.
- ``wcob_tracker`` sets a source's bit when the timer holds ``gap_last`` or
  more while the gap is open (``gap_timer >= gap_last``), in place of the
  fixed compare with 1,023, and restarts the timer at that edge.
- ``wcob`` carries ``gap_last`` from the register block to the tracker.

Holding the limit minus one keeps an adder out of the sixteen compares. The
first form compared the incremented count with the limit, and synthesis
gave each source two ripple chains of full adders, 275 ps too slow before
any repair. With ``gap_last`` at 1,023 the compare is true exactly where the
old one was, so a block that is never written behaves as release 1.1.

The change is kept as a patch, ``eco/wcob_eco1/rtl.patch``, and the
testbench's changes as ``eco/wcob_eco1/tb.patch``. Make applies both to a
copy of ``rtl/`` and ``tb/`` in ``build/wcob_eco1/src``. The released RTL,
testbench and layout scripts are not edited, so make still rebuilds release
1.1's databases, and the locked testbench stays as it was locked.

How the ECO is built
--------------------

The stages are make targets of ``eco/eco.mk`` and run after the top of
release 1.1 is built:

1. ``synth-eco``: the patched RTL is synthesized with the top's own script
   and constraints. This netlist is the ECO's reference (``files.synth`` of
   the sign-off configuration).
2. ``patch-eco``: ``flow/eco_patch.py`` compares the routed netlist of
   release 1.1 with the new one, register by register (the names match).
   Both are simulated from the same random values on every register
   output, port and macro output, in two rounds of 16,384 patterns whose
   blocks take a 1 with chances from 1/128 to 127/128, so that wide ANDs,
   ORs and compares take both values. A register is changed when its next
   state differs in either round or its cone reaches a new register.
3. The script copies each changed register's cone from the new netlist. The
   copy stops at any net that the routed netlist already has with the same
   values, or with the opposite values (then through one inverter). Where
   one gate on the old register's own input net and one net of the new
   cone give the new function, that gate takes the place of the cone, so
   the old logic stays in use and the change only adds its term. This is
   how the sixteen timers keep their incrementers: each bit becomes the old
   next state ANDed with "no set".
4. ``flow/wcob_eco1/eco.tcl`` applies the patch to ``build/wcob/final.odb``
   and removes the gates that the patch left without loads, round by round.
   The swept cells are listed in ``build/wcob_eco1/eco.swept.txt``.
5. New cells go to the centre of the cells they connect to and are
   legalized with every start cell locked. The filler is taken out and put
   back round them.
6. The ten ``gap_last`` flops are scan flops. They take their clock from the
   nearest leaf net of the ``core_clk`` tree that is not behind a clock gate
   and has room, and are stitched into the chain link nearest to that leaf.
   Ten is even, so the chain keeps its polarity at ``scan_out``.
7. The nets whose pins changed lose their wires. Incremental global routing
   and detailed routing wire them again, and the filler goes back.
8. ``flow/wcob_eco1/repair.tcl`` times the result on extracted wires in both
   modes. Setup is mended by threshold swaps on the paths under the top's
   30 ps margin, the patch's cells first, because these keep every
   footprint and wire. Hold is repaired in both modes with the start cells
   locked, and the touched nets are routed again.
9. ``flow/wcob/finish.tcl`` writes the final database, netlist and DEF,
   and the GDS is merged as for the top. ``equiv-eco`` proves the ECO's
   netlist equal to the patched RTL, so a match that the simulation got
   wrong cannot pass.

Sign-off and targets
--------------------

The ECO has its own sign-off configuration, ``signoff/wcob_eco1.toml``, with
the top's locked limits. Its ``[frozen]`` table starts from release 1.1's
routed top and keeps the ports, the pin shapes and their order, the outline,
the placement and the clock tree. Its exceptions are listed there with
their reasons.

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

The sweep in step 4 removes start cells that no longer serve the function.
The target of no removed start cell and the sweep cannot both hold, so the
swept cells are counted and listed as removed, and the record gives their
number beside the target.
