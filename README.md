<!-- ======================================================================== -->
<!-- README.md : Paisley-SSW block overview and status                        -->
<!-- ======================================================================== -->

# Paisley-SSW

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

The picture shows the routed top of the sign-off build of commit `0182620`:
four slices along the south edge over a strip of port buffers, the core above
them, and the egress strip along the north edge, on a 329.94 x 164.97 um (2:1)
die.

## Status

Release 1.0 is the commit that carries this page. Its design, constraints
and flow are those of commit `0182620`, except one comment of the top's
settings, and its flat timing script also reports the worst path across
each boundary. One `make signoff` from a clean checkout of `0182620` built
every level from the RTL to GDS in 86.6 minutes and gave SIGNOFF PASS at
every level: `ssw_slice` (27 checks), `ssw_core` (26) and `ssw_top` (29),
recorded in `runs/signoff.csv` (record `runs/clean_signoff.rst`).
`make handoff` then built and read back every view (77 checks passed), and
`signoff run --release` gave SIGNOFF PASS at `ssw_slice` (28 checks),
`ssw_core` (27) and `ssw_top` (30) (record `runs/release_1_0.rst`).

The design is not signed off, because one of the project's own checks still
fails: flat hold in shift misses by 6.6 ps at FF at 50 paths inside slices 1
and 2, between their ring tree and their main tree, which both carry
`scan_clk` in shift. The measurements (clock balance included), the scan
shift simulation and the reset X check pass, and flat timing passes in
functional mode at both corners with every partition budget met. The open
items are listed in `signoff/pending` with their figures and causes: that
shift miss, and one and two tracks of global-route overflow left at the top
and the core, which the detailed router clears. The targets and the figures
measured are listed below. Each figure names the run that made it; the
layouts are those of the clean build of `0182620`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Circuit latency | at most 10 cycles | 8 | testbench `latency`, sign-off bench |
| Egress throughput | at least 16.0 beats per cycle | 16.0 | testbench `workload`, sign-off bench |
| Outline | 2:1, at most 54,431 um2 | 329.94 x 164.97 um, 54,430 um2 | sign-off `goals` (top) |
| Setup at SS, routed, each level alone | at least 0 | slice +24.2 ps, core +10.0 ps, top +36.3 ps (worst of func and shift) | sign-off `slack`, whole runs |
| Hold at SS, TT and FF, routed, each level alone | at least 0 | slice +6.5 ps, core +8.9 ps, top +6.6 ps (worst of both modes and corners) | sign-off `slack`, whole runs |
| Flat setup at SS, func and shift | at least 0 | +24.4 ps (func), +2,484 ps (shift) | `make flat-timing` |
| Flat hold at SS and FF, func | at least 0 | +24.6 ps and +6.9 ps | `make flat-timing` |
| Flat hold at SS and FF, shift | at least 0 | +24.6 ps, and -6.6 ps at 50 endpoints at FF | `make flat-timing` |
| Partition budgets in place | 30% of the period inside, 10 ps in and 40 ps out for hold | every port met; worst +15.4 ps setup (core), +7.4 ps hold at FF (core) | `make flat-timing` |
| Clock balance between levels | 20 ps | clk 15.2 ps at SS and 7.9 ps at FF; ring_clk 4.6 and 8.3 ps; scan_clk 17.6 and 9.4 ps | `make measure` |
| Static IR drop | top 2.0%, partitions 1.0% | 0.73% slice, 0.33% core, top 1.81% VDD and 1.83% VSS at 148.45 mW | sign-off `ir`, whole runs |
| SLVT share | at most 35% of cells | 1.0% slice, 11.8% core, 2.6% top | `make measure` |
| Line and branch coverage | at least 90% | 100% at every level | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 28 of 30 and 20 of 20, core 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | sign-off `mutants` |
| Hold buffers | not limited | 14,466 in the block | final netlists, `runs/clean_signoff.rst` |
| Slice cells (limit 38,000) | about 19,000 planned | 15,527 synthesized, 18,285 routed | sign-off `size`, `make measure` |
| Core cells (limit 44,000) | about 22,000 planned | 39,495 synthesized, 53,815 routed | sign-off `size`, `make measure` |
| Top's own cells (limit 24,000) | about 12,000 planned | 10,209 synthesized, 18,688 routed | sign-off `size`, `make measure` |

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
coverage at every level, runs the mutants at the top, synthesizes every
level, checks that no control output is unknown after reset, takes the core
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
the steps whose results they need. A clean clone of `0182620` ran all 17
steps in 9 min 48 s on the 15 cores, beside a sign-off run of the core.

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
