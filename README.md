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
clocked, routed and streamed to GDS, but its route does not close: about
4,000 nets cross from each SRAM group into the commit area against about
2,900 tracks, and the router leaves 69,228 markers. Its sign-off run ends
SIGNOFF FAIL, and every miss stands in `signoff/pending` with its figure.
The RTL is frozen at commit dc79859: from there on an RTL change needs a
reason from a report, a review finding or a failing test.

| closed | open |
|---|---|
| specification, interface, review record, protocol models | top routing and everything judged on it: DRC, LVS, extracted timing, power and IR drop at the top |
| RTL of both levels, testbench with twelve runs, coverage and mutants in CI | top setup with extracted wires, -97.7 ps at SS on the link FIFO to SRAM write paths |
| partition layout and sign-off (SIGNOFF PASS), hand-off views per corner | top sign-off record (`runs/signoff.csv` has the partition only) |
| Gray-bus, latency, clock, Vt and floorplan reports | hierarchy-level figures that rest on the top's unfinished route are estimates |


## Targets and results

Figures come from commit FIGURES_COMMIT: the partition's from its whole
sign-off run, the top's from the flow's own extraction of the unfinished
route (marked *estimate*), and the rest from the scripts named in
`doc/reports.rst`.

| target | limit | wcob_link | wcob |
|---|---|---|---|
| core_clk setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +65.9 ps | -97.7 ps *estimate* |
| hold at SS and FF | 8 ps uncertainty | +6.1 ps | +8.6 ps *estimate* |
| rx_clk setup | 1.6 ns, 48 ps uncertainty | +935.5 ps | +691 ps *estimate* |
| throughput, all home ports ready | at least 1,150 stores per 1,000 cycles | 1,167 (workload run) | same bench |
| lane-to-core latency | 2 rx + 8 core cycles (10.73 ns) | 5.36 ns worst | |
| Gray bus, each bit | 600 ps | 141.9 ps worst (all 32 buses) | |
| Gray bus, spread of a bus | 300 ps | 24.5 ps worst | |
| rx_clk insertion and skew | 350 ps, 80 ps | 250.6 ps, 5.6 ps | |
| core_clk insertion and skew through the hierarchy | 595 ps, 100 ps | | 555.6 ps, 88.7 ps *estimate* |
| partition core_clk pins | about 20 ps apart | | 3.2 ps |
| partition utilization | 58% | sized at 58%, 59.7% placed, 69.3% with hold and port buffers | |
| top channels | 12 um at most | | 9.5 um between partitions, 11.85 um band, 12.0 um SRAM channels |
| routing layers | M1 to M6 partition, M7 top, M8 and M9 power | M2 to M6 | M2 to M7, mesh on M8 and M9 |
| SLVT share | 32% of cells at most | 1.4% | 4.2% |
| static IR drop | 0.75% partition, 2.25% top | 0.24% | not measured (route open) |
| DRC and LVS | no marker beyond a stock block's | clean | 69,228 router markers, 183 shorts, 108 opens |
| cells (planned) | 26,000 per partition, 18,000 top | 13,355 synthesized, 18,979 placed | 46,272 synthesized, about 95,000 placed |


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
