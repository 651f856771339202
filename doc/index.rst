Cuphea-WCOB documents
=====================

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of the
GPU's coherent fabric port, built in ASAP7 at 1.0625 GHz.

======================================================== ===============================================================
document                                                 contents
======================================================== ===============================================================
`Cuphea-WCOB specification <specification.rst>`_         how the block works, its pipeline, sizes, margins and the
                                                         results of the protocol models
`Cuphea-WCOB interface <interface.rst>`_                 ports, flit and packet formats, sender rules, registers and
                                                         reset behaviour, as seen from outside
`Floorplan and clocking <floorplan.rst>`_                outline, macro and pin placement, power grid and clock trees
                                                         as the flow builds them
`Cuphea-WCOB verification <verification.rst>`_           the testbench, its runs and what each checks
`Cuphea-WCOB design review <design_review.rst>`_         faults found in the plan, their fixes and the runs that cover
                                                         them
`Cuphea-WCOB integration notes <integration.rst>`_       hand-off views, pins, connections and what the fabric must
                                                         guarantee
`Timing and floorplan reports <reports.rst>`_            the Gray-bus, clock, flat-timing and threshold reports that
                                                         the sign-off command does not make
`Cuphea-WCOB releases <release.rst>`_                    each release's commit, sign-off, figures, open items and
                                                         what was not run
`Release 1.2 ECO <eco.rst>`_                             how release 1.2's change is made on release 1.1's routed top
======================================================== ===============================================================
