First synthesis and the link queue depth
========================================

Both levels were synthesized at the slow corner with the partition as a
black box at the top. The counts include registers and clock gates and leave
out nothing of the function in the specification.

========== ============= ============ ============= =================
level      queue depth   cells        registers     cell area (um2)
========== ============= ============ ============= =================
wcob_link  4             11,390       not kept      not kept
wcob_link  6             13,365       5,359         2,352.8
wcob       (any)         46,272       15,003        21,366 with SRAMs
========== ============= ============ ============= =================

The partition was planned at 26,000 cells and comes out near half of that,
as the plan's review expected. The queue depth may be 2 to 6, and each entry
adds about 990 cells, so even depth 6 leaves the partition at about 13,400.
We took depth 6, for the reason that the specification gives in its section
Link partition. The workload run measured 1,167 stores per 1,000 cycles at
both depths, against the goal of 1,150. The specification's planned sizes
were corrected to these counts.

The top's 46,272 cells are 1.29 times the locked planned size of 36,000,
inside the 1.5 that sign-off allows. The link FIFOs (about 10,800 cells), the
output buffer (10,300), the tracker (8,000) and the skid registers (4,700)
are most of it.
