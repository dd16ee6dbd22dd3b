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

![Placed top level](runs/ssw_top_placed.png)

The picture shows the top after placement (run `top_placed` in
`runs/runs.csv`): four slices along the south edge, the core above them and
the egress strip along the north edge.

## Status

The design is at its first layout: every level is synthesized at full size
and placed. Clock trees, routing, GDS and a whole sign-off run are not done
yet, so nothing is signed off. The targets and the figures measured so far
are listed below. Each figure names the run that made it; all were made from
the RTL at the commit that added this table or an earlier one named in the
run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Circuit latency | at most 10 cycles | 8 | testbench `latency`, sign-off bench |
| Egress throughput | at least 16.0 beats per cycle | 16.0 | testbench `workload`, sign-off bench |
| Mutants caught | at least 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 100% (20 of 20) | sign-off mutants run at the top |
| Setup at SS after placement, slice | within about 47 ps of 937.5 ps | -15.8 ps | `slice_placed_0d54332`, `runs/placed_timing.rst` |
| Setup at SS after placement, core | within about 47 ps of 937.5 ps | +8.8 ps | `core_head_register`, `runs/placed_timing.rst` |
| Setup at SS after placement, top | within about 47 ps of 937.5 ps | +15.8 ps | `top_placed_0d54332`, `runs/placed_timing.rst` |
| Slice cells (limit 38,000) | about 19,000 planned | 15,527 synthesized, 16,795 placed | `runs/cell_counts.rst`, `slice_placed_0d54332` |
| Core cells (limit 44,000) | about 22,000 planned | 39,495 synthesized, 44,941 placed | `core_head_register` |
| Top's own cells (limit 24,000) | about 12,000 planned | 10,135 synthesized, 11,152 placed | `top_placed_0d54332` |
| Partition utilization | 53% at the start | 53.0% slice, 52.8% core | `runs/floorplan_outline.rst` |
| Channels between partitions | at most 12 um | 4.4 um between slices, 12.0 um below the core | `runs/floorplan_outline.rst` |
| SLVT share | at most 35% of cells | 2.8% slice, 8.7% core, 8.0% top, placed | the three runs above |
| Hold at FF, static IR drop, flat timing | see the specification | not measured yet | |

The slice count is for 32 route-table entries; the placed counts include
scan flops, taps and repair buffers. Placed timing uses estimated wires and
ideal clocks, and the slice's figures rest on the SRAM's typical-only view, so
they are estimates. The placement figures were made from the RTL at commit
`0d54332`. The slice's worst paths are the 32-entry route lookup, which still
closes in one station at this stage.

The sign-off runs made so far (lock, design description, testbench, mutants
and the early checks of constraints and taps) pass, so `signoff/pending` lists
nothing yet. The checks that need a routed layout have not been run.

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

It checks the locked limits, the design description and the testbench at
every level, runs the mutants, synthesizes every level, takes the core
through global placement with its floorplan and scan checks, proves the
placed core equal to the RTL and runs the early sign-off on every level.
Other targets are listed by `make help`. Every result is built under
`build/`.
