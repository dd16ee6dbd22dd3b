<!-- ======================================================================== -->
<!-- README.md : Paisley-SSW block overview and status                        -->
<!-- ======================================================================== -->

# Paisley-SSW

**The current build**, the layouts of commit `1165068`, is signed off at
1,200 MHz (833.3 ps). One run of `make signoff SIGNOFF_RECORD=--record`
from a fresh clone gave SIGNOFF PASS at `ssw_slice`, `ssw_core` and
`ssw_top`, and flat timing in both modes at both corners, the measurements,
the scan shift simulation and the reset X check passed, and the release
runs of every level passed too (record Single Sign-off Run of the Kept-Port
Build). Its RTL is the kept-port repair of
`1475e6f`: a free port kept for a multicast that waits for a stalled port
serves the pointer's headers after 16 to 32 idle cycles of blocking, and its
wait doubles only after a turn of the header's blocking has ended
(Paisley-SSW Design Specification, sections 6.4 and 6.8).

**Release 1.3** (`98af2a9`) is the signed-off layout at 833.3 ps before that
repair, and **release 1.2** (`3915172`) the signed-off build at 937.5 ps
(1,066.7 MHz).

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

The picture shows the routed top of the build of commit `1165068`:
four slices along the south edge over a strip of port buffers,
the core above them, and the egress strip along the north edge, on a
329.94 x 164.97 um (2:1) die.

## Status

### Current build

Commit `1165068` holds the turn rule of the core's arbitration, the core
synthesized at maximum effort (43,603 cells, limit 44,000) and a repair
stage of up to three rounds on the routed core, with register paths padded
to 4 ps of hold. Its sign-off configuration runs three extra benches: the
core's own testbench at the core, and at the top and every level the status
testbench, which reads FIFO levels and status words over the ring, and at
the top the kept-port testbench, which times the openings of every claimed
egress port (Paisley-SSW Verification, sections 2.2 to 2.4). A fresh clone
ran the commands below (record Single Sign-off Run of the Kept-Port Build).

| Command | Result |
|---|---|
| `make signoff SIGNOFF_RECORD=--record` | SIGNOFF PASS at `ssw_slice` (28 checks), `ssw_core` (27) and `ssw_top` (29); measure, flat-timing, scan-shift and xcheck pass; 121 minutes |
| `signoff run signoff/LEVEL.toml --release` | SIGNOFF PASS at `ssw_slice` (29 checks), `ssw_core` (28) and `ssw_top` (30) |
| `make handoff` | views of every level built and read back, 77 checks passed |
| `make cases` | 36 of 36 cases passed |

The targets and the figures of that run are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,200 MHz, 833.3 ps | period 0.8333 ns at every level | sign-off `goals` |
| Circuit latency | at most 10 cycles | 8 | testbench `latency`, sign-off `bench` |
| Egress throughput | at least 16.0 beats per cycle | 16.0 | testbench `workload`, sign-off `bench` |
| Outline | 2:1, at most 54,431 um2 | 329.94 x 164.97 um, 54,430 um2 | sign-off `placement` and `goals` (top) |
| Setup at SS, routed, each level alone | at least 0 | slice +16.4 ps, core +12.1 ps, top +27.7 ps (worst of func and shift) | sign-off `slack` |
| Hold at SS, TT and FF, routed, each level alone | at least 0 | slice +11.6 ps, core +0.4 ps, top +6.2 ps (worst of both modes and corners, each at FF) | sign-off `slack` |
| Flat setup at SS, func and shift | at least 0 | +11.2 ps (func), +2,733.8 ps (shift) | `make flat-timing` |
| Flat hold at SS and FF, func | at least 0 | +18.9 ps and +3.8 ps | `make flat-timing` |
| Flat hold at SS and FF, shift | at least 0 | +18.9 ps and +3.8 ps | `make flat-timing` |
| Partition budgets in place | 35% of the period inside, 10 ps in and 40 ps out for hold | every port met; worst +24.8 ps setup (slice 0 and core), +8.0 ps hold at FF (core, shift) | `make flat-timing` |
| Clock balance between levels | 20 ps | clk 13.5 ps at SS and 15.5 ps at FF; ring_clk 5.8 and 6.2 ps; scan_clk 16.3 and 13.4 ps | `make measure` |
| Static IR drop per rail | top 2.1%, partitions 0.9% | slice 0.79% VDD and 0.80% VSS; core 0.28% and 0.29%; top 1.99% and 2.01% at 165.96 mW | sign-off `ir` and `power` |
| SLVT share | at most 35% of cells | 2.5% slice, 26.1% core, 4.1% top, 11.8% of the block | `make measure` |
| Line and branch coverage | at least 90% | 100% at every level, except the top's branches at 99.7% (one branch of the egress buffer not taken) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 28 of 30 and 20 of 20, core 28 of 30 and 19 of 20, top 28 of 30 and 20 of 20 (Paisley-SSW Verification, section 3.2) | sign-off `mutants` |
| Hold buffers | not limited (10,000 aimed at) | not counted on this build; 10,728 on the layouts of release 1.3 | `scripts/hold_buffers.tcl` (record Hold Buffers of the Routed Levels, section 10) |
| Slice cells (limit 38,000) | about 19,000 planned | 15,650 synthesized, 18,593 routed | sign-off `size`, `make measure` |
| Core cells (limit 44,000) | about 22,000 planned | 43,603 synthesized, 58,232 routed | sign-off `size`, `make measure` |
| Top's own cells (limit 24,000) | about 12,000 planned | 10,988 synthesized, 17,914 routed | sign-off `size`, `make measure` |

Routed cell counts include scan flops, clock trees, port and hold buffers,
and leave out taps, fillers and decaps. Every scan chain of every level
shifts in gate-level simulation (`make scan-shift SCAN_STAGE=6_final`), and
no control output is unknown after reset (`make xcheck`).

Open items, also listed in `signoff/pending` where a check misses: the
core's final global route ends over capacity at 765 gcell edges, which the
detailed router clears with no violation; the core's hold margin in
sign-off is +0.4 ps; the top's port paths keep 12 ps guards in the repair
stage; the west-edge clock and scan pins of an abutted row of switches
(Paisley-SSW Integration Notes, section 7) and the SRAM's typical-only
timing view and empty layout cell; one branch of the egress buffer (the
head pointer's step on a pop while `m_axis_tready` is low) is not taken by
the bench. Of the mutants, the top's inverted tick of keep level 18 is
killed only by the core testbench's levels run (`make bench-levels`, about
200 s), which stands outside the sign-off bench, and a release counts the
design's own bench alone, which catches 26 of 30 at the core and at the
top, exactly the bar.

### Release 1.3

**Release 1.3** is the layout of commit `98af2a9`, signed off at 833.3 ps:
SIGNOFF PASS at every level in the release runs of a fresh build, with
every project check passing (record Release 1.3). Against it the current
build changes the core's arbitration (the turn rule of the kept ports),
the core's synthesis effort and the repair stage of the routed core. The
figures of releases 1.2 and 1.3 are in the records Release 1.2 and Release
1.3.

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
two seeds (`make bench-core`), the status testbench, which reads known
FIFO levels and status words over the ring (`make bench-status`), and the
kept-port testbench, which times the openings of every claimed egress port
(`make bench-kept`), proves the ring-node arming rule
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
the steps whose results they need. A clean clone of `3417b98` ran all 25
steps through `.ci/run` in 10 min 50 s with none failing. Its mutants at
the top caught 28 of 30 and 20 of 20 in control logic.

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
