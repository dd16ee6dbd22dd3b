<!-- ======================================================================== -->
<!-- README.md : Paisley-SSW block overview and status                        -->
<!-- ======================================================================== -->

# Paisley-SSW

**The current build**, the layouts of commit `1475e6f`, repairs the kept
ports of the core's arbitration: a free port kept for a multicast that waits
for a stalled port serves the pointer's headers after 16 to 32 idle cycles,
and its wait doubles only after a turn of the header's blocking has ended,
which a port stalled for good never allows (Paisley-SSW Design
Specification, sections 6.4 and 6.8). A fresh build of it gives SIGNOFF PASS at the slice (28 checks) and at the
core (27 checks, mutants 28 of 30). The top's full run passed 28 checks and
missed `levels`, because it was started by hand before the core's verdict
existed, and `record`, because it ran without `--record` against the last
build's figures. `--only levels` then passed, but no single run of the top
has said SIGNOFF PASS, so **the current build is not signed off**. Flat
timing in both modes at both corners, measurements, scan shift and the reset
X check pass (record Kept Ports Repair, section 5).

**Release 1.3**, the layout of commit `98af2a9`, is the block at 1,200
MHz (833.3 ps) before that repair, and it is signed off: SIGNOFF PASS at
every level in the release runs of a fresh build, with every project check
passing. **Release 1.2** (`3915172`) stays the signed-off build at 937.5
ps (1,066.7 MHz).

Paisley-SSW is a 16-port hybrid circuit and packet AXI4-Stream switch in
ASAP7 at 1,200 MHz (833.3 ps). Each 32-bit ingress port is either
circuit-routed to one or more egress ports or packet-switched through a
route table, and every port moves one beat per cycle, 76.8 GB/s through the
block. It is built as four hardened ingress slices (`ssw_slice`, each with
four two-port SRAM FIFOs, SEC-DED and the route tables), one hardened switch
core (`ssw_core`, merge arbiters and a registered 16x16 crossbar) and the top
level (`ssw_top`, egress buffers, configuration-ring root and exit, clock
muxes and reset synchronizers).

<img src="runs/ssw_top_routed.png" alt="Routed top level" width="480">

The picture shows the routed top of the clean build of commit `85e5743`:
four slices along the south edge over a strip of port buffers,
the core above them, and the egress strip along the north edge, on a
329.94 x 164.97 um (2:1) die.

## Status

### Current build

Commit `1475e6f` holds the turn rule of `2430625` (design review rows B3 and
H1 to H6), the core's own testbench, the core synthesized at maximum effort
(43,603 cells, limit 44,000), and a repair stage of up to three rounds on the
routed core with register paths padded to 4 ps of hold. The core's final
global route is listed as open at its overflow gate (765 edges by 783
tracks, routed with no violation). A fresh clone ran `make signoff
SIGNOFF_RECORD=--record` (record Kept Ports Repair, section 5). Results:

| Check | Result |
|---|---|
| `ssw_slice` sign-off | SIGNOFF PASS, 28 checks; setup +16.4 ps, hold +11.6 ps |
| `ssw_core` sign-off | SIGNOFF PASS, 27 checks; setup +12.1 ps, hold +0.4 ps; 43,603 cells synthesized, 58,232 routed; SLVT 26.1%; mutants 28 of 30 and 19 of 20 in control logic |
| `ssw_top` sign-off | SIGNOFF FAIL, 28 of 30 checks pass; setup +27.7 ps, hold +6.2 ps; `levels` failed as the run began before the core's verdict and passed in `--only levels` afterwards; `record` failed on the last build's power figure (149.42 against 165.70 mW), since the run had no `--record` |
| `make flat-timing` | pass: func setup +11.2 ps at SS, hold +18.9 and +3.8 ps at SS and FF; shift hold +18.9 and +3.8 ps; every partition budget met |
| `make measure` | pass: clk levels 13.5 and 15.5 ps apart at SS and FF, ring_clk 5.8 and 6.2 ps, scan_clk 16.3 and 13.4 ps; SLVT 11.8% of the block, 26.1% of the core |
| `make scan-shift`, `make xcheck` | pass |
| Static IR drop | slice 0.80% (unchanged), core 0.28% and 0.29%, top 1.98% and 2.00% (shares 0.9% and 2.1%); top 149.42 mW |
| Testbench | all runs pass, 16.0 beats per cycle, latency 8; the core testbench's four runs pass; mutants caught: slice 28 of 30, core 28 of 30 (19 of 20 in control logic) |

The core's three survivors have reasons or tests outside the sign-off bench
(Paisley-SSW Verification, section 3.2). The status testbench drives the
assembled switch at its ports and reads, over the ring, the FIFO level of
every ingress port at known fills and every status word of the core after a
snapshot with known holds (Paisley-SSW Verification, section 2.3). It runs
as an extra bench in every level's sign-off and in CI. On the same build `make handoff` passed its 77 read-back checks and `make cases` passed 31 of 31 cases. Not run on this build: `signoff run --release`. The figures of the table
below are those of release 1.3.

### Release 1.3

**Release 1.3** is the layout of commit `98af2a9`, and it is signed off at
833.3 ps. The commits after it change documents, records, the check cases
and the hand-off read-back only. Against release 1.2 it changes the
constraints (833.3 ps, partition budgets of 35% inside and 30% for the
top's route), the egress buffer's RTL (`m_axis_tready` selects between
next states formed from registered state, and each buffer registers the
root reset itself; Paisley-SSW Design Specification, section 10.4), the
top's tree buffers (RVT below the taps) and the repair stage of the routed
top, whose 12 ps guards on hold and setup now apply to port paths only
(record Repair Stage on the Routed Layout, section 7). The slice and the
core were closed at 833.3 ps by the flow's repair alone; the stations, the
credit loops and the circuit latency are those of release 1.2. Records:
Release 1.3, Trial Builds at 833.3 ps, Hold Buffers of the Routed Levels
(section 10).

A fresh clone of `98af2a9` with an empty `build/` ran `make signoff
SIGNOFF_RECORD=--record` in 102.1 minutes, with SIGNOFF PASS at
every level and every project check passing (measurements with the clock
balance, flat timing in both modes at both corners with every partition
budget met, the scan shift simulation and the reset X check), then `make
handoff` (77 read-back checks passed) and `signoff run signoff/LEVEL.toml --release` at
every level: SIGNOFF PASS at `ssw_slice` (29 checks), `ssw_core`
(28) and `ssw_top` (30). `make cases` passed
31 of 31 cases on that build (record Release 1.3).

Open, and listed in the record Release 1.3: the block holds 10,728 hold
buffers and pads, above the 10,000 aimed at; the top's port paths keep
12 ps guards in the repair stage because sessions take the mean clock
arrival at different registers; the west-edge clock and scan pins of an
abutted row of switches (Paisley-SSW Integration Notes, section 7) and the
SRAM's typical-only timing view and empty layout cell; one branch of the
restructured egress buffer (the head pointer's step on a pop while
`m_axis_tready` is low) is not taken by the sign-off bench, so the top's
branch coverage is 99.7% (limit 90%); the top's hold margin is thin, +1.4
ps in sign-off, on paths between registers. `signoff/pending` listed
nothing at that release.

The targets and the figures measured are listed below. Each figure names
the run of the release 1.3 build that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,200 MHz, 833.3 ps | period 0.8333 ns at every level | sign-off `goals`, release runs |
| Circuit latency | at most 10 cycles | 8 | testbench `latency`, sign-off bench of the release runs |
| Egress throughput | at least 16.0 beats per cycle | 16.0 | testbench `workload`, sign-off bench of the release runs |
| Outline | 2:1, at most 54,431 um2 | 329.94 x 164.97 um, 54,430 um2 | sign-off `goals` (top), release run |
| Setup at SS, routed, each level alone | at least 0 | slice +16.4 ps, core +9.6 ps, top +12.8 ps (worst of func and shift) | sign-off `slack`, release build |
| Hold at SS, TT and FF, routed, each level alone | at least 0 | slice +11.6 ps, core +10.9 ps, top +1.4 ps (worst of both modes and corners) | sign-off `slack`, release build |
| Flat setup at SS, func and shift | at least 0 | +6.1 ps (func, an `m_axis_tready` path), +2,730.5 ps (shift) | `make flat-timing` in the release build |
| Flat hold at SS and FF, func | at least 0 | +25.5 ps and +1.8 ps | `make flat-timing` in the release build |
| Flat hold at SS and FF, shift | at least 0 | +25.5 ps and +1.8 ps | `make flat-timing` in the release build |
| Partition budgets in place | 35% of the period inside, 10 ps in and 40 ps out for hold | every port met; worst +22.2 ps setup (core), +8.6 ps hold at FF (core, func) | `make flat-timing` in the release build |
| Clock balance between levels | 20 ps | clk 11.2 ps at SS and 14.2 ps at FF; ring_clk 4.7 and 6.3 ps; scan_clk 13.9 and 11.2 ps | `make measure` in the release build |
| Static IR drop per rail | top 2.1%, partitions 0.9% | slice 0.79% VDD and 0.80% VSS; core 0.36% and 0.35%; top 1.99% and 2.01% at 164.24 mW | sign-off `ir`, release build |
| SLVT share | at most 35% of cells | 2.5% slice, 19.3% core, 4.0% top, 8.8% of the block | `make measure` in the release build |
| Line and branch coverage | at least 90% | 100% at every level, except the top's branches at 99.7% (one branch of the egress buffer not taken) | sign-off `coverage`, release runs |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 28 of 30 and 20 of 20, core 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; of the five survivors one is killed by the long `counters` run and four change no output (Paisley-SSW Verification, section 3.2) | sign-off `mutants`, release runs; `make cases` |
| Hold buffers | not limited (10,000 aimed at) | 10,728 in the block with the repair's pads, against 11,545 in release 1.2 | `scripts/hold_buffers.tcl` on the release layouts (record Hold Buffers of the Routed Levels, section 10) |
| Slice cells (limit 38,000) | about 19,000 planned | 15,650 synthesized, 18,593 routed | sign-off `size`, `make measure` |
| Core cells (limit 44,000) | about 22,000 planned | 39,538 synthesized, 52,857 routed | sign-off `size`, `make measure` |
| Top's own cells (limit 24,000) | about 12,000 planned | 10,988 synthesized, 17,906 routed | sign-off `size`, `make measure` |

Routed cell counts include scan flops, clock trees, port and hold buffers,
and leave out taps, fillers and decaps. Every scan chain of every level
shifts in gate-level simulation (`make scan-shift SCAN_STAGE=6_final`), and
no control output is unknown after reset (`make xcheck`). The figures of
release 1.2 are in the records Release 1.2 and Release 1.3.

### RTL freeze

The RTL was frozen at commit `dcd59fc`. From then on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit, and
CI checks coverage at every level. The egress buffer's change for release
1.3 names the failing paths of the routed top at 833.3 ps in its commit.

## Documents

The specification, the interface (ports, registers and ring frames), the
design review table and the verification plan are in `doc/`, starting at
`doc/index.rst`. Run records are in `runs/`, with one table of all runs in
`runs/runs.csv`.

## Building and testing

The build needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. The test
command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It checks the locked limits, the design description, the testbench and
coverage at every level, runs the mutants at the top and the long counters
run of the testbench (`make bench-long`), the core's own testbench at
two seeds (`make bench-core`) and the status testbench, which reads known
FIFO levels and status words over the ring (`make bench-status`), proves the ring-node arming rule
(`make prove-ring`), the slices' zero `ing_dest` outside headers
(`make prove-dest`), their SEC and DED counters stopping at `0xFFFF`
(`make prove-counters`) and the egress buffers equal to those of release 1.2
(`make prove-egress`), synthesizes every level, checks that no control output is unknown after reset, takes the core
through global placement with its floorplan and scan checks, shifts its
chains, proves the placed core equal to the RTL and runs the early sign-off
on every level.

The steps run side by side on the machine's 15 cores (`mk/ci.mk`). The
function runs of the three levels and the mutants start at once. The core's
synthesis, placement and placed checks follow one another in one lane, and
the other syntheses with the reset and early checks in another. Each step
writes its own log in `build/ci/logs/` and prints one verdict line. A step
whose inputs failed is not run and counts as failed, and `make ci` fails if
any step failed. The run ends with a table of each step's start and length
(`build/ci/steps.txt`). `CI_STEPS` runs a subset of the steps, together with
the steps whose results they need. A clean clone of `b3a90aa` ran all 23
steps through `.ci/run` in 19 min 33 s on the 15 cores, beside the sign-off
runs of the clean build; its placement failed the floorplan check's band of
51 to 62% (62.2%), which now reaches 64%, and the four placed steps then
passed on `812115e`. A clean clone of `59e8d62` then ran all 23 steps through
`.ci/run` in 18 min 17 s with none failing, and a clean clone of `9bc29c9`,
with the status testbench as a 24th step, ran all 24 in 12 min 41 s with
none failing; its mutants at the top caught 26 of 30, the bar, and 20 of 20
in control logic (Paisley-SSW Verification, section 5).

`make cases` runs the project's own checks on the bad inputs kept in
`tests/cases/`, and passes only if each check fails with the message that
its case expects. Most cases read layouts and netlists of a full build,
and a case whose input is missing fails. The cases and the files that they
need are listed in `tests/cases/README.rst`.

`make signoff` rebuilds every level from the RTL through synthesis to GDS and views
(`make signoff-build`), then runs the whole sign-off of each level and the
project's own checks (`make signoff-runs`): measurements, flat timing, scan
shift and the reset X check. It runs every step and fails at the end if any
failed. Other targets are listed by `make help`. Every result is built under
`build/`.
