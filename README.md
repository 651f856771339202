# Cuphea-WCOB

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of a
GPU's coherent chip-to-chip fabric port. Four links from the PHY column
deliver partial-store packets out of order. The block writes each store into
a reorder slot chosen by its source and sequence number, commits every
source's stores in sequence order, merges consecutive stores to one sector,
and issues them on two home-slice ports toward the L2. It is built in ASAP7
at a 941 ps core clock: four hardened link partitions (`wcob_link`) in a row
under the PHY, and a top (`wcob`) with 1,024 slots in eight SRAMs.

![Routed link partition wcob_link, 130.9 x 38.9 um](runs/wcob_link/layout.png)

**Status.** Not signed off. The link partition `wcob_link` passes every
check of the sign-off command (SIGNOFF PASS). The top `wcob` is placed,
clocked, routed without a router violation and streamed to GDS, and its
whole sign-off run passes routing, DRC, LVS, equivalence, gate-level
simulation, power, coverage and mutants, and meets setup in every mode and
corner. It still misses the static IR drop limit at the SRAMs, a buffer on
1,058 of its ports and the core_clk skew through the hierarchy, and these
stand in `signoff/pending` with their figures. Its run also missed the slew
limit on `test_mode` and shift-mode hold at the fast corner by 3.6 ps; a
second ECO round, committed after that run, mends both in a side build
(`runs/wcob/eco.rst`) but has not had a whole run. The run's timing audit (sdc,
constrained, exceptions, clocks) had not finished when this page was written,
so those four checks are not judged at the top yet. The RTL is frozen at commit dc79859: from there on an RTL
change needs a reason from a report, a review finding or a failing test.

| closed | open |
|---|---|
| specification, interface, review record, protocol models | top static IR drop: 3.79% on VDD and 3.28% on VSS at an SRAM, against 2.25% |
| RTL of both levels, testbench with twelve runs, coverage and mutants in CI | top electrical: 1,058 ports without a buffer |
| partition layout and sign-off (SIGNOFF PASS), hand-off views per corner | a whole top run after the second ECO round (test_mode slew, shift hold) |
| top routing, DRC, LVS, equivalence, power | a slot written again in the cycle after its release is not provoked by the bench |
| Gray-bus, latency, Vt and floorplan reports, flat timing | core_clk skew through the hierarchy: 113.1 ps at SS against 100 ps |
| | the top's timing audit and its sign-off record (`runs/signoff.csv` has the partition only) |
| | the limits' planned cell counts differ from the requirements' |

## Targets and results

The partition's figures come from its whole sign-off run on commit 72da747
(the same layout as commit 28d2ff0). The top's timing, routing, DRC, LVS
and IR figures come from the whole top run on commit 72da747, whose timing
audit (sdc, constrained, exceptions and clocks) had not finished when these
figures were taken. The rest comes from the project's reports, copied under
`runs/reports/`.

| target | limit | wcob_link | wcob |
|---|---|---|---|
| core_clk setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +65.9 ps | +43.6 ps |
| hold at SS and FF, both modes | 8 ps uncertainty | +6.1 ps | +6.0 ps in func, -3.6 ps in shift at FF |
| flat timing across the hierarchy | 941 ps | | +36.6 ps setup at SS, +21.6 ps hold across the partition pins |
| throughput, all home ports ready | at least 1,150 stores per 1,000 cycles | 1,167 (workload run) | same bench |
| lane-to-core latency | 2 rx + 8 core cycles (10.73 ns) | 5.36 ns worst | |
| Gray bus, each bit | 600 ps | 141.9 ps worst (all 32 buses) | |
| Gray bus, spread of a bus | 300 ps | 24.5 ps worst | |
| rx_clk insertion and skew | 350 ps, 80 ps | 250.6 ps, 5.6 ps | |
| core_clk insertion and skew through the hierarchy | 595 ps, 100 ps | | 582.9 ps, 113.1 ps (missed) |
| partition core_clk pins | about 20 ps apart | | 6.4 ps |
| partition utilization | 58% | sized at 58%, 59.7% placed, 69.3% with hold and port buffers | |
| top channels | 12 um at most | | 9.5 um between partitions, 11.85 um band, 12.0 um SRAM channels |
| routing layers | M1 to M6 partition, M7 top, M8 and M9 power | M2 to M6 | M2 to M7, mesh on M8 and M9 |
| SLVT share | 32% of cells at most | 1.4% | 5.5% |
| static IR drop | 0.75% partition, 2.25% top | 0.24% | 3.79% VDD, 3.28% VSS (missed) |
| DRC, LVS, router | no marker beyond a stock block's | clean | clean |
| slew on every net | Liberty's | met | 0.84 ns on `test_mode` against 0.32 ns (missed) |
| cells (planned) | 26,000 per partition, 18,000 top | 13,355 synthesized, 18,979 placed | 46,272 synthesized, 93,876 placed |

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
