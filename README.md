# Cuphea-WCOB

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of a
GPU's coherent chip-to-chip fabric port. Four links from the PHY column
deliver partial-store packets out of order. The block writes each store into
a reorder slot chosen by its source and sequence number, commits every
source's stores in sequence order, merges consecutive stores to one sector,
and issues them on two home-slice ports toward the L2. It is built in ASAP7
at a 941 ps core clock: four hardened link partitions (`wcob_link`) in a row
under the PHY, and a top (`wcob`) with 1,024 slots in eight SRAMs.

Release 1.2 adds a programmable gap time-out (`GAP_LIMIT`) and reads
revision 2 from `IDENT`. It is made as a functional ECO on release 1.1's
routed top (`doc/eco.rst`), and is not released yet: its whole sign-off run
from a clean checkout is still to run. Release 1.1 is the signed-off
release.

A configuration request has a stated response time, and the sender gives
up a request that gets no response within it (`doc/interface.rst`, Sender
rules). The rules are the same for releases 1.1 and 1.2.

![Routed top wcob, 556.4 x 140.1 um: four partitions along the north edge, eight SRAMs along the south edge](runs/wcob/layout.png)

The picture is release 1.1's routed top, which the ECO of release 1.2
keeps: it adds 569 cells and moves none.

## Targets and results

Release 1.2, the ECO. Layout E5 of `runs/wcob_eco1/eco.rst` (flow of
commit ee8f710 on the databases of release 1.1's whole run) and the ECO's
sign-off run of commit 7d3edc3 on it, in a working build. Every locked
limit applies as for release 1.1.

| target (top) | release 1.1 | release 1.2, ECO E5 |
|---|---|---|
| sign-off command, ECO configuration | SIGNOFF PASS | 29 checks passed; `levels` failed for want of the partition's own run in the working build and passed once it had run, and `record` fails until a run with `--record` writes the ECO's row in `runs/signoff.csv` (`runs/wcob_eco1/signoff.rst`) |
| start cells moved | | 0 |
| start cells removed | | 114, the dead logic that the ECO sweeps (target 0, which the sweep cannot meet) |
| cells added, at most 800 | | 569, the patch's own |
| nets rerouted, at most 3,561 (5% of 71,223) | | 2,464 |
| setup at SS, func, at least +41.2 ps | +43.9 ps | +45.0 ps |
| hold, both modes | +5.0 ps | +5.0 ps |
| core_clk skew and insertion through the hierarchy at SS, at most 60 and 595 ps | 45.2 ps, 459.3 ps | 45.2 ps, 459.3 ps |
| top LEF and partition views | | unchanged, LEF read back equal |
| power on the workload, all and the top's own | 143.99 mW, 28.83 mW | 144.03 mW, 28.88 mW |

Release 1.1. The figures come from the whole sign-off run of commit
d9dc54a from a clean checkout (`make signoff SIGNOFF_ARGS=--record`,
`runs/wcob/signoff7.rst`): sign-off figures from its `runs/signoff.csv`
and report, which the release bars on the same databases gave again
(`runs/release_1_1.rst`), and the flat timing, clock, Gray-bus, latency, Vt and cell
figures from the project's reports of that run, copied under
`runs/reports/`. Flat setup is read again on the same databases with the
port budgets counted from the top's own registers, as at sign-off
(`runs/wcob/release_1_1_findings.rst`), where the whole run's report
read +34.3 ps. Where release 1.0 (whole run of commit ac6af92) differs,
its figure follows in brackets. The partition's layout and figures are
those of release 1.0.

| target | limit | wcob_link | wcob |
|---|---|---|---|
| sign-off command, whole run of d9dc54a | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks |
| sign-off command, release bars on the same databases | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks |
| core_clk setup at SS with 5% OCV | 941 ps, 28 ps uncertainty | +63.0 ps | +43.9 ps (+41.2) |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +3.8 ps at FF | +5.0 ps at FF in both modes (+4.7) |
| flat timing across the hierarchy | 941 ps | | +41.7 ps setup at SS (+40.7, with port budgets counted from every register), +3.8 ps hold at FF, +21.2 ps hold across the partition pins (+24.1) |
| throughput, all home ports ready | at least 1,150 stores per 1,000 cycles | 1,167 (workload run) | same bench |
| lane-to-core latency | 2 rx + 8 core cycles (10.73 ns) | 5.36 ns worst | |
| Gray bus, each bit | 600 ps | | 149.8 ps worst, all 32 buses |
| Gray bus, spread of a bus | 300 ps | | 30.4 ps worst |
| rx_clk insertion and skew | 350 ps, 80 ps | 210.2 ps, 6.3 ps at SS | |
| core_clk insertion and skew through the hierarchy | 595 ps, 100 ps | | 459.3 ps, 45.2 ps at SS (518.3, 83.4); 285.2 ps, 38.0 ps at FF (305.9, 56.8) |
| partition core_clk pins | about 20 ps apart | | 5.6 ps (1.1) |
| partition utilization | 58% | sized at 58%, 63.7% with clock, port and hold cells | |
| outline | 4,940 to 5,240 um2, 75,600 to 80,300 um2 | 5,089 um2 | 77,971 um2 |
| routing layers | M1 to M6 partition, M7 top, M8 and M9 power | M2 to M6 | M2 to M7, mesh on M8 and M9 |
| SLVT share | 32% of cells at most | 2.0% | 9.5% (7.8%) |
| static IR drop | 0.75% partition, 2.25% top | 0.25% | 1.86% VDD, 1.39% VSS (1.85%, 1.40%) |
| power on the workload | | 5.70 mW | 143.99 mW (143.36), of which 115.16 mW in SRAMs and partitions |
| DRC, LVS, router | no marker beyond a stock block's | clean | clean |
| buffer at every switching port, slew on every net | Liberty's | met | met |
| cells | planned 13,400 and 46,300 synthesized; the requirements estimate 26,000 and 18,000 | 13,365 synthesized, 15,364 placed, 71 hold cells | 46,260 synthesized, 67,126 placed (71,615), 1,249 hold cells (667) |

The release 1.1 targets of the top, beside release 1.0:

| target (top) | release 1.0 | release 1.1, run of d9dc54a | release 1.1 target |
|---|---|---|---|
| placed cells, taps, filler, SRAMs and partitions apart | 71,615 | 67,126, missed (best trial 65,843) | at most 60,500 |
| core_clk skew through the hierarchy at SS | 83.4 ps | 45.2 ps (41.8 ps at the top's registers, sign-off) | at most 60 ps |
| core_clk insertion at SS | 518.3 ps | 459.3 ps | at most 595 ps |
| hold cells from the shift-mode round | 431 | 3 | at most 50 |
| setup at SS, func | +41.2 ps | +43.9 ps | at least +41.2 ps |
| power on the workload, in all and the top's own share | 143.36 mW, 28.29 mW | 143.99 mW, 28.83 mW, missed (best trial 28.37 mW) | both lower |

The cell counts by class and the block total (128,582 cells against the
requirements' 122,000, 133,071 in release 1.0) are in `runs/cells.rst`.
The reports name the commit as d9dc54a with uncommitted changes, which
were the whole run's own `runs/signoff.csv`.

## Status

Release 1.0 is signed off at both levels (`doc/release.rst`) and stays
buildable from commit 0c08c06. The RTL is frozen at commit dc79859: from
there on an RTL change needs a reason from a report, a review finding or a
failing test.

Release 1.1 reworks the top's layout flow. Global placement keeps none of
its repair, `scan_en` and the wide word selects get planned fanout trees,
the clock tree stage keeps its buffers out of the SRAM channels, one buffer
beside the clock mux drives its scan inputs, and the first ECO round
repairs setup to 30 ps. The RTL, testbench, constraints and partition are
those of release 1.0. One `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit d9dc54a built both levels from RTL to GDS, gave
SIGNOFF PASS on `wcob_link` and `wcob`, passed every project script and
built the hand-off views with their read-back
(`runs/wcob/signoff7.rst`). The release bars (`signoff run --release`)
then gave SIGNOFF PASS on both levels on the same databases, with every
figure the same as in the whole run (`runs/release_1_1.rst`). The release
notes are `doc/release.rst`.

Release 1.2 adds `GAP_LIMIT` by a functional ECO on release 1.1's routed
top. The change, its review, the patched RTL and bench, the ECO's stages,
its sign-off configuration and the plumbing that runs the reports and the
hand-off on the ECO are in place. On the ECO's layout E5 in a working build
the sign-off command ran once in full (`runs/wcob_eco1/signoff.rst`), the
equivalence tool proved the netlist equal to the patched RTL, the scan
shift, reset, floorplan and report checks passed, and the hand-off read
back with the top's LEF equal to release 1.1's. What release 1.2 still
needs is the whole run `make signoff SIGNOFF_ARGS=--record` from a clean
checkout and the release bars on its databases.

Both levels are signed off at release 1.1. Two of its own targets, the
top's cell count and power, are missed after more than three attempts each
(`runs/wcob/repair_rework.rst`). They stand in the sign-off configuration
as goals without a bound, so every run records them but none judges them,
and the release notes list them with their causes. Every locked limit is
met.

| closed | open |
|---|---|
| release 1.2: change reviewed and specified, RTL and bench patches, mutants and coverage on the patch, ECO with 569 cells added and equivalence proved, targets met but one | release 1.2: the whole run from a clean checkout and the release bars; target "no start cell removed" missed by the 114 dead cells that the ECO's sweep removes |
| configuration time-out: sender rules 4 and 5, the stated response time, the handshake check on both releases' RTL with five fabrics, one of which raises `config_rsp_ready` only while a response is offered (worst response 16 of 32 counted cycles, restart bit 141 to 470 cycles after the first count-0 message, commit cb24bb4), the top-level bench's sender waiting at least 35 counted cycles before it gives a request up (`make probe-giveup`, commit 70f024b), and the store protocol model with two losses of any packet per link | the top-level bench's recovery run fails its own checks with 8 of the seeds 1 to 29, not looked into; the default seed passes (`doc/verification.rst`) |
| documents: request spacing per link, lane reset timing and width, the shared output buffer, the stated basis of the link queue depth | the link queue depth of 6 was chosen toward the partition's cell estimate, and depth 4 measures the same throughput: about 2,000 cells per partition that the throughput does not need (`doc/specification.rst`, Link partition) |
| specification, interface, review record, protocol models | release 1.1 target missed: top cells 67,126 against 60,500 (best trial 65,843), from long wires between the SRAM row, the commit area and the partitions, and hold padding by the route stage's setup repair |
| RTL of both levels, testbench with twelve runs and a partition bench, coverage, mutants, slot reuse check and decoder proof, all in CI | release 1.1 target missed: top power 28.83 mW against release 1.0's 28.29 mW (best trial 28.37 mW), from registers sized up by setup repair and longer clock leaves |
| release 1.0: both levels SIGNOFF PASS in one whole run and at the release bars | the top holds 1,249 hold cells (667 in release 1.0), 1,082 of them from the route stage |
| release 1.1: both levels SIGNOFF PASS in one whole run, every project script passing, hand-off views read back, and SIGNOFF PASS at the release bars | flat hold across the partition pins +21.2 ps (+24.1 in release 1.0) and flat setup +41.7 ps, 2.2 ps under the top's sign-off on the same path, both positive |
| repair within global placement dropped, `scan_en` and select trees planned, SRAM channels kept free of clock buffers, shift-mode hold at the partitions (3 cells) | the block holds 128,582 cells against the requirements' estimate of 122,000 |
| Gray-bus, latency, Vt, clock (with leaf slews), cell and floorplan reports, flat timing | the SRAMs have only a typical timing view, timed with a 10% derate |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, takes the partition through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), proves the placed netlist equal to the RTL,
runs the sign-off command's early checks on both levels, and runs the
project's own floorplan, constraint, scan, reset, slot reuse, handshake
and latency checks and the decoder proof. It also runs the ECO configuration's lock,
design and bench checks on the patched copy of the RTL and testbench.
The run of commit 96213bf took 17 minutes from a clean clone, beside a
sign-off run. Other targets:

| target | what it does |
|---|---|
| `make link`, `make top` | synthesis, floorplan and placement of a level, with its checks |
| `make model` | the two Murphi protocol models and their five broken variants (needs `apt-get install rumur`, about 3.5 minutes), outside CI |
| `make latency` | lane-to-core latency at the extreme lane phases, `build/reports/latency.rpt` |
| `make probe-giveup` | the counted cycles at which the top-level bench's sender gives each configuration request up, on both releases (about 1.5 minutes, measures only), outside CI |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command on the partition, release 1.1's top and the ECO, the project's reports and checks on the ECO, and `make handoff`; 3 hours 18 minutes for commit d9dc54a, before the ECO's stages and its own sign-off (about 2 h 40 min) were added |
| `make eco-src`, `make synth-eco`, `make patch-eco`, `make layout-eco`, `make gds-eco` | the release 1.2 ECO stage by stage: the patched copy, its synthesis, the patch, the two layout rounds and finish, the GDS |
| `make equiv-eco`, `make check-eco` | the ECO's netlist proved equal to the patched RTL, and its floorplan and scan check |
| `make report-paths`, `make report-repair` | the top's worst setup paths, earliest and latest core_clk sinks, and repair cells by the step that added them (analysis, not judged) |
| `make handoff` | the views of both levels from their final layouts, with the Gray-bus, clock and latency reports and a manifest, in `build/handoff/`, and a read-back check of the top's abstract and timing models; with `TOP_RESULTS=build/wcob_eco1` the top's views come from the ECO, and its LEF is compared with release 1.1's |

The project needs the sign-off command `signoff` (version 1.6d) and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. The ECO's patch script needs the Python package
python-sat (`pip install python-sat`). `tools/` holds everything that names a tool. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` is not
committed.

## Documents

The specification and its companions are in `doc/` (start at
`doc/index.rst`): the specification, the interface (ports, formats,
registers, sender rules), the floorplan and clocking, the verification plan,
the design review record and the integration notes. `runs/` holds the run
table and the records of the runs that decided something.
