# Cuphea-WCOB

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of a
GPU's coherent chip-to-chip fabric port. Four links from the PHY column
deliver partial-store packets out of order. The block writes each store into
a reorder slot chosen by its source and sequence number, commits every
source's stores in sequence order, merges consecutive stores to one sector,
and issues them on two home-slice ports toward the L2. It is built in ASAP7
at a 941 ps core clock: four hardened link partitions (`wcob_link`) in a row
under the PHY, and a top (`wcob`) with 1,024 slots in eight SRAMs.

LAYOUT_PICTURE

STATUS

## Targets and results

TARGETS

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, takes the partition through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), proves the placed netlist equal to the RTL,
runs the sign-off command's early checks on both levels, and runs the
project's own floorplan, constraint, scan, reset and latency checks. Other
targets:

| target | what it does |
|---|---|
| `make link`, `make top` | synthesis, floorplan and placement of a level, with its checks |
| `make model` | the two Murphi protocol models (needs `apt-get install rumur`), outside CI |
| `make latency` | lane-to-core latency at the extreme lane phases, `build/reports/latency.rpt` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's reports |

The project needs the sign-off command `signoff` (version 1.6d) and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. `tools/` holds everything that names a tool. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` is not
committed.

## Documents

The specification and its companions are in `doc/` (start at
`doc/index.rst`): the specification, the interface (ports, formats,
registers, sender rules), the floorplan and clocking, the verification plan,
the design review record and the integration notes. `runs/` holds the run
table and the records of the runs that decided something.
