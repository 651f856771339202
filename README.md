# Cuphea-WCOB

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of a
GPU's coherent chip-to-chip fabric port. Four links from the PHY column
deliver partial-store packets out of order. The block writes each store into
a reorder slot chosen by its source and sequence number, commits every
source's stores in sequence order, merges consecutive stores to one sector,
and issues them on two home-slice ports toward the L2. It is built in ASAP7
at a 941 ps core clock: four hardened link partitions (`wcob_link`) in a row
under the PHY, and a top (`wcob`) with 1,024 slots in eight SRAMs.

![Routed top wcob, 556.4 x 140.1 um: four partitions along the north edge, eight SRAMs along the south edge](runs/wcob/layout.png)

**Status.** Not signed off as a whole. The link partition `wcob_link` passes
every check of the sign-off command (SIGNOFF PASS, on its layout rebuilt
from a clean folder and recorded at commit a46caea). The top `wcob` is
placed, clocked, routed without a router violation and streamed to GDS. On
its final layout (commit 9cd2ce7) every check of the sign-off command
except the timing audit (sdc, constrained, exceptions and clocks) was run at
once, and all of them pass: function, equivalence, gate-level simulation,
power, IR drop, electrical, slack in both modes at every corner, routing,
DRC and LVS. The timing audit alone takes close to three hours at the top.
It passed in both modes in the last whole run (commit dc9cb9f,
`runs/wcob/signoff4.rst`), which read a layout in which an ECO had moved two
registers onto gated clocks. Equivalence caught that, and the final layout
mends it. No single whole run has judged the final layout. The RTL is
frozen at commit dc79859: from there on an RTL change needs a reason from a
report, a review finding or a failing test.

| closed | open |
|---|---|
| specification, interface, review record, protocol models | one whole top sign-off run on the final layout (its checks passed in two runs: all but the timing audit on it, the audit on the layout before) |
| RTL of both levels, testbench with twelve runs and a partition bench, coverage, mutants, slot reuse check and decoder proof, all in CI | |
| partition layout and sign-off (SIGNOFF PASS), hand-off views per corner | the limits' planned cell counts differ from the requirements' |
| top layout: every sign-off check but the timing audit passes on the final layout, and the audit passed on the one before | |
| top port buffers, IR drop (1.86%), core_clk skew through the hierarchy (35.8 ps) | |
| Gray-bus, latency, Vt, clock and floorplan reports, flat timing | |

## Targets and results

The partition's figures come from its whole sign-off run on the layout of
commit 28d2ff0, rebuilt unchanged and recorded at commit a46caea. The top's
sign-off figures come from the run of every check but the timing audit on
commit 9cd2ce7 (`runs/wcob/signoff5.rst`). The clock, flat timing, Gray-bus
and Vt figures come from the project's reports on the same layouts, copied
under `runs/reports/`.

| target | limit | wcob_link | wcob |
|---|---|---|---|
| core_clk setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +65.9 ps | +66.3 ps |
| hold at SS and FF, both modes | 8 ps uncertainty | +6.1 ps | +14.2 ps in func, +4.8 ps in shift, at FF |
| flat timing across the hierarchy | 941 ps | | +50.0 ps setup at SS, +6.6 ps hold at FF, +65.4 ps hold across the partition pins |
| throughput, all home ports ready | at least 1,150 stores per 1,000 cycles | 1,167 (workload run) | same bench |
| lane-to-core latency | 2 rx + 8 core cycles (10.73 ns) | 5.36 ns worst | |
| Gray bus, each bit | 600 ps | 141.9 ps worst (all 32 buses) | |
| Gray bus, spread of a bus | 300 ps | 24.5 ps worst | |
| rx_clk insertion and skew | 350 ps, 80 ps | 250.6 ps, 5.6 ps | |
| core_clk insertion and skew through the hierarchy | 595 ps, 100 ps | | 571.3 ps, 35.8 ps at SS (40.3 ps at FF) |
| partition core_clk pins | about 20 ps apart | | 3.1 ps |
| partition utilization | 58% | sized at 58%, 59.7% placed, 69.3% with hold and port buffers | |
| top channels | 12 um at most | | 9.5 um between partitions, 11.85 um band, 12.0 um SRAM channels |
| routing layers | M1 to M6 partition, M7 top, M8 and M9 power | M2 to M6 | M2 to M7, mesh on M8 and M9 |
| SLVT share | 32% of cells at most | 1.4% | 6.4% |
| static IR drop | 0.75% partition, 2.25% top | 0.24% | 1.86% VDD, 1.40% VSS |
| DRC, LVS, router | no marker beyond a stock block's | clean | clean |
| buffer at every switching port, slew on every net | Liberty's | met | met (worst slew 0.235 ns against 0.32) |
| cells (planned) | 26,000 per partition, 18,000 top | 13,355 synthesized, 18,979 placed | 46,260 synthesized, 99,209 placed |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, takes the partition through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), proves the placed netlist equal to the RTL,
runs the sign-off command's early checks on both levels, and runs the
project's own floorplan, constraint, scan, reset, slot reuse and latency
checks and the decoder proof. Other
targets:

| target | what it does |
|---|---|
| `make link`, `make top` | synthesis, floorplan and placement of a level, with its checks |
| `make model` | the two Murphi protocol models (needs `apt-get install rumur`), outside CI |
| `make latency` | lane-to-core latency at the extreme lane phases, `build/reports/latency.rpt` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's reports |
| `make handoff` | the views of both levels from their final layouts, with the Gray-bus, clock and latency reports and a manifest, in `build/handoff/`, and a read-back check of the top's abstract and timing models |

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
