# Barasat-JPE

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It receives each batch of sparse features on a 256-bit AXI4-Stream,
prefix-sums the lengths, and packs every feature's row indices into a dense stream per
destination device, sent over four 256-bit credit links. On the way back it merges the
pooled vectors of the pod's 32 devices, reordered by rank, onto one 256-bit stream. It is
built in ASAP7 for 1.0 GHz at SS as the top level `barasat_jpe` around four hardened
`pack_slice` partitions, with 28 SRAM macros, using OpenROAD-flow-scripts and the
project's own Tcl hooks.

![pack_slice placed](runs/img/pack_slice_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at full size.
The slice is routed to GDS and was signed off whole once (run 11): it is not signed off,
with eight checks open in `signoff/pending`. The top is placed (run 12) and its clock
tree and routing are not finished. The figures below say which run made each one.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz at SS | routed, sign-off setup slack +12.5 ps at SS; hold -4.7 ps at FF on 17 endpoints (open) | run 11 |
| core clock, top | 1.0 GHz at SS | placed, setup WNS -103.7 ps (functional -57.3 ps), ideal clocks (open) | run 12 |
| pack throughput | at most 100 bubbles per 100 runs | 29.9 | testbench `workload` |
| return throughput | 100 beats per 100 cycles | 100 (and 100 for 1 to 16 vectors per device) | testbench `workload`, `return_over_region` |
| issue to send-buffer write | at most 10 cycles | 8, held by assertion on every line | all testbench runs |
| starting utilization | 52% | slice 52.0%, top 52.0% (floorplan) | runs 3, 6 |
| outline | 1.3:1 | slice 194.5 x 149.6 um, top 591.1 x 454.7 um | runs 3, 6 |
| SLVT share | at most 28% of cells | slice 9.1%, top 4.7% (placed) | runs 3, 6 |
| slice cells | about 25,000 | 40,341 placed (open, see runs/001) | run 3 |
| top cells | about 17,000 own | 42,590 synthesized, 82,025 placed with repair buffers (open) | run 6 |
| slice clock latency | 250 ps | 294 ps at SS (open) | run 11 |
| insertion delay, skew, hold buffers (both levels) | 600 ps, 100 ps, under 10% | not measured, top clock tree not finished | |
| port budgets, slack in both modes and corners | specification | slice: slack fails on FF hold only (run 11); top not routed | run 11 |
| static IR drop | 3% (top 2.0%, slice 1.0%) | slice: not measured, the activity run does not build (open) | run 11 |
| DRC, LVS | clean | slice: DRC 0 judged, LVS passes; top not routed | run 11 |

The run numbers refer to `runs/runs.rst`. Testbench figures come from
`signoff run signoff/barasat_jpe.toml --only lock,design,bench` on the committed RTL.

## What is closed and what is open

Closed: the specification and interface documents, the design review table, two Murphi
models of the send and return protocols (both pass, `make model`), the RTL of both
levels, the self-checking testbench with its reference model (twelve runs, all pass),
mutants (30 of 30 and 20 of 20 in control logic caught), line and branch coverage (passes),
the constraints of both modes, the floorplans, power grids, scan swap and stitching, and
placement of both levels.

Open: top-level timing after placement (a reset tree merged into one flop, long wires
over the slices and five RTL paths, see `runs/003_top_placement.rst`), the cell counts against the estimates, the clock trees,
routing, GDS, views for hand-off, flat timing and every post-layout sign-off check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, macro simulation models, reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks of each level |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of runs and run records |

## Building and checking

The project needs the `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator and OpenROAD. `rumur` (Debian's package) is needed
only for `make model`.

    make                      # both levels through placement
    make slice-place          # one level, one stage (see the Makefile for the others)
    make model                # protocol models, outside CI
    .ci/run                   # the landing checks

`.ci/run` runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the slice, the slice's flow through placement, `signoff run
--early` on the placed slice and on the top's synthesized netlist, and the floorplan
check. `build/` holds every result and is not committed.
