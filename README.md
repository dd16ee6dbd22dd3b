<!-- ======================================================================== -->
<!-- README.md : Paisley-SSW block overview and status                        -->
<!-- ======================================================================== -->

# Paisley-SSW

**Release 1.2**, the layout of commit `3915172`, is signed off: SIGNOFF
PASS at every level in the release runs of a fresh build, with every
project check passing (see Status). It supersedes release 1.1 (`a12dfd7`),
the previous signed-off build.

Paisley-SSW is a 16-port hybrid circuit and packet AXI4-Stream switch in
ASAP7 at 1,066.7 MHz (937.5 ps). Each 32-bit ingress port is either
circuit-routed to one or more egress ports or packet-switched through a
route table, and every port moves one beat per cycle, 68 GB/s through the
block. It is built as four hardened ingress slices (`ssw_slice`, each with
four two-port SRAM FIFOs, SEC-DED and the route tables), one hardened switch
core (`ssw_core`, merge arbiters and a registered 16x16 crossbar) and the top
level (`ssw_top`, egress buffers, configuration-ring root and exit, clock
muxes and reset synchronizers).

<img src="runs/ssw_top_routed.png" alt="Routed top level" width="480">

The picture shows the routed top of the release build of commit `3915172`:
four slices along the south edge over a strip of port buffers, the core
above them, and the egress strip along the north edge, on a 329.94 x 164.97
um (2:1) die.

## Status

**Release 1.2** is the layout of commit `3915172`, and it is signed off.
The commits after it change documents and records only. It keeps the RTL,
testbench and constraints of release 1.1 (`a12dfd7`), which stays the
previous signed-off build, and changes the layout: the top's clock is built
as placed trunks from the clock muxes, with a tap for each partition clock
pin and each group of the top's registers, trimmed at SS and FF and again on
the routed wires (Paisley-SSW Design Specification, section 9.6); the top's
M7 straps stand in line with the core's strap gaps; the core keeps its
crossbar's column gaps free in placement; and the slice and the core stitch
their scan chains again after the clock tree. The top's registers now clock
486.5 ps after the pin at SS, against 564.3 ps, and the block holds 11,545
hold buffers and pads, against 15,247. Records: Release 1.2, Placed Clock
Trunks, Hold Buffers of the Routed Levels (section 9).

A fresh clone of `3915172` with an empty `build/` ran `make signoff
SIGNOFF_RECORD=--record` in 68.7 minutes, with SIGNOFF PASS at every level
and every project check passing (measurements with the clock balance, flat
timing in both modes at both corners with every partition budget met, the
scan shift simulation and the reset X check), then `make handoff` (77
read-back checks passed) and `signoff run signoff/LEVEL.toml --release` at
every level: SIGNOFF PASS at `ssw_slice` (28 checks), `ssw_core` (27) and
`ssw_top` (30). `make cases` passed 28 of 28 cases on that build (record
Release 1.2).

Work toward release 1.3 (the block at 1,200 MHz, 833.3 ps) is on `main`
and is not signed off: the constraints, the limits of the new drop shares,
the restructured egress buffer and the top's tree settings are in, and the
slice and the core meet setup and hold at 833.3 ps in sign-off's `slack`
check, but a clean build's top misses setup on `m_axis_tready` paths by
47.1 ps after its repair stage, listed in `signoff/pending` (record Trial
Builds at 833.3 ps, sections 3 and 4). Release 1.2 above stays the
signed-off build; a build of `main` is not. For release 1.2 itself
nothing was listed: the final global routes of the core and of the top end
with no overflow, and their overflow gates let none through. The west-edge clock and scan pins of an abutted row of switches
(Paisley-SSW Integration Notes, section 7) and the SRAM's typical-only
timing view and empty layout cell stay open, and the block's hold buffers
stay above the 10,000 aimed at.

The targets and the figures measured are listed below. Each figure names
the run of the release build that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Circuit latency | at most 10 cycles | 8 | testbench `latency`, sign-off bench of the release runs |
| Egress throughput | at least 16.0 beats per cycle | 16.0 | testbench `workload`, sign-off bench of the release runs |
| Outline | 2:1, at most 54,431 um2 | 329.94 x 164.97 um, 54,430 um2 | sign-off `goals` (top), release run |
| Setup at SS, routed, each level alone | at least 0 | slice +19.3 ps, core +8.8 ps, top +37.3 ps (worst of func and shift) | sign-off `slack`, release build |
| Hold at SS, TT and FF, routed, each level alone | at least 0 | slice +9.0 ps, core +11.5 ps, top +10.0 ps (worst of both modes and corners) | sign-off `slack`, release build |
| Flat setup at SS, func and shift | at least 0 | +7.0 ps (func, inside the core), +2,627 ps (shift) | `make flat-timing` in the release build |
| Flat hold at SS and FF, func | at least 0 | +24.7 ps and +5.2 ps | `make flat-timing` in the release build |
| Flat hold at SS and FF, shift | at least 0 | +24.7 ps and +3.7 ps | `make flat-timing` in the release build |
| Partition budgets in place | 30% of the period inside, 10 ps in and 40 ps out for hold | every port met; worst +21.2 ps setup (core), +9.6 ps hold at FF (core, shift) | `make flat-timing` in the release build |
| Clock balance between levels | 20 ps | clk 14.5 ps at SS and 16.3 ps at FF; ring_clk 16.1 and 7.9 ps; scan_clk 15.3 and 12.9 ps | `make measure` in the release build |
| Static IR drop | top 2.1%, partitions 0.9% | 0.73% slice, 0.27% core, top 1.81% VDD and 1.83% VSS at 149.43 mW | sign-off `ir`, release build |
| SLVT share | at most 35% of cells | 1.5% slice, 13.1% core, 4.9% top, 6.1% of the block | `make measure` in the release build |
| Line and branch coverage | at least 90% | 100% at every level | sign-off `coverage`, release runs |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 28 of 30 and 20 of 20, core 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; of the five survivors one is killed by the long `counters` run and four change no output (Paisley-SSW Verification, section 3.2) | sign-off `mutants`, release runs; `make cases` |
| Hold buffers | not limited (10,000 aimed at) | 11,545 in the block with the repair's pads, against 15,247 in release 1.1 | `scripts/hold_buffers.tcl` on the release build (record Hold Buffers of the Routed Levels, section 9) |
| Slice cells (limit 38,000) | about 19,000 planned | 15,527 synthesized, 18,297 routed | sign-off `size`, `make measure` |
| Core cells (limit 44,000) | about 22,000 planned | 39,495 synthesized, 51,556 routed | sign-off `size`, `make measure` |
| Top's own cells (limit 24,000) | about 12,000 planned | 10,209 synthesized, 17,386 routed | sign-off `size`, `make measure` |

Routed cell counts include scan flops, clock trees, port and hold buffers,
and leave out taps, fillers and decaps. Every scan chain of every level
shifts in gate-level simulation (`make scan-shift SCAN_STAGE=6_final`), and
no control output is unknown after reset (`make xcheck`).

### RTL freeze

The RTL is frozen at commit `dcd59fc`. From then on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit, and
CI checks coverage at every level.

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
run of the testbench (`make bench-long`), proves the ring-node arming rule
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
the steps whose results they need. A clean clone of `2c542fd`, the record of release 1.2,
ran all 20 steps through `.ci/run` in 7 min 43 s on the 15 cores, with no
other run on the machine.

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
