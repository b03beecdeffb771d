# Barasat-JPE

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It receives each batch of sparse features on a 256-bit AXI4-Stream,
prefix-sums the lengths, and packs every feature's row indices into a dense stream per
destination device, sent over four 256-bit credit links. On the way back it merges the
pooled vectors of the pod's 32 devices, reordered by rank, onto one 256-bit stream. It is
built in ASAP7 for 1.0 GHz at SS as the top level `barasat_jpe` around four hardened
`pack_slice` partitions, with 28 SRAM macros, using OpenROAD-flow-scripts and the
project's own Tcl hooks.

![pack_slice routed](runs/img/pack_slice_final.png)

The design is **not signed off**. Both levels are synthesized and placed at full size.
The slice is routed to GDS and signed off whole (run 13): not signed off, with four
checks open in `signoff/pending`. The top is routed to GDS around four copies of that
slice and signed off whole (run 24): not signed off, 18 checks passed, drc among them. Its global route is saved by the project's own stage script and its
detailed route ended clean, but the global router detoured the top's clock spines three
to five times their length, so the routed clock reaches 1,075 ps at SS with 486 ps of
skew, and slack, clocks, electrical and IR drop fail by wide margins
(`runs/009_top_routing.rst`).

The committed flow is ahead of the last full runs. The slice has a new clock tree
(gates upsized, larger leaves, a buffer at the clock pin) and an ECO stage on its
routed database, the top's slice branches hang on one trunk, and the top's power grid
reaches the rows beside the slices again (run 24's IR drop). These were judged at
the clock-tree or floorplan stage and, for the ECO, on run 13's routed slice
(`runs/008_clock_trees_and_slice_eco.rst`). The top's synthesis keeps every register's
RTL name, which run 24's RTL comparison lacked. This was judged through placement, but
with the new fanout bound the resizer crashes in global placement of the renamed
netlist on 2 threads (`runs/010_register_names.rst`). The slice's route with the new
tree (run 28) was stopped twice by the machine's memory killer, beside the top's route and
beside its sign-off, and was running a third time at this writing. The RTL is frozen. The
figures below say which run made each one.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz at SS | routed, sign-off setup slack +20.8 ps at SS; hold -3.9 ps at FF on 3 endpoints (open) | run 13 |
| core clock, top | 1.0 GHz at SS | routed, sign-off setup -1.608 ns at SS and hold -0.227 ns at TT; flat timing -2,982.7 ps setup (SS), -295.9 ps hold (FF); detoured clock spines (open) | run 24 |
| pack throughput | at most 100 bubbles per 100 runs | 37.4 | testbench `workload` |
| return throughput | 100 beats per 100 cycles | 100 | testbench `workload`, `return_over_region` |
| issue to send-buffer write | at most 10 cycles | 8, held by assertions on every line (split at the slice boundary) | all testbench runs |
| starting utilization | 52% | slice 52.0%, top 52.0% (floorplan) | runs 13, 22 |
| outline | 1.3:1 | slice 196.6 x 151.7 um (die), top core 591.4 x 455.0 um | runs 13, 22 |
| SLVT share | at most 28% of cells | slice 10.3% (routed), top 3.8% (after the tree, `scripts/cell_shares.tcl` on `4_cts.odb`) | runs 13, 22 |
| slice cells | about 25,000 | 40,713 placed (open, see runs/001) | run 13 |
| top cells | about 17,000 own | 52,257 placed with repair buffers (open) | run 22 |
| slice clock latency | 250 ps | 298 ps at SS (open); the new tree reads a mean of 246.8 ps and a spread of 42.7 ps after the tree stage, placement parasitics, not routed | runs 13, 26 |
| insertion delay through both levels | at most 600 ps | 1,075.1 ps at SS, skew 486.4 ps (flat timing, routed); 571 to 609 ps group means on placement parasitics in run 22 (open) | runs 24, 22 |
| four slice clock pins | within 15 ps | 36.2 ps apart at SS and 66.5 ps at FF, routed (`scripts/clock_table.tcl`); with the slice trunk 0.8 ps at SS and 0.9 ps at FF, placement parasitics, not routed (open) | runs 24, 27 |
| hold buffers | under 10% of cell area | slice 10.31% (open), 5.30% with the new tree after the tree stage; top 6.77% routed (6,589 buffers, 672.4 um2; `scripts/cell_shares.tcl` on `6_final.odb`) | runs 13, 26, 24 |
| port budgets, slack in both modes and corners | specification | slice: fails on FF hold only; top: fails setup, hold and port skew (258 ps) | runs 13, 24 |
| static IR drop | 3% | slice passes (sign-off `ir`); top 94.6% on VDD in the middle channel (open) | runs 13, 24 |
| DRC, LVS | clean | slice: DRC passes on 64 of 320 windows, LVS passes (metal traced, no device deck); top: router clean, routing, LVS and DRC (552 of 2,760 windows) pass | runs 13, 24 |

The run numbers refer to `runs/runs.rst`. Testbench figures come from
`signoff run signoff/barasat_jpe.toml --only lock,design,bench` on the committed RTL.

## What is closed and what is open

Closed: the specification and interface documents, the design review table, two Murphi
models of the send and return protocols (both pass, `make model`), the RTL of both
levels, the self-checking testbench with its reference model (twelve runs, all pass),
mutants (top: all caught; slice: 49 caught, 1 equivalent, 1 survivor), line and branch
coverage in CI, the constraints of both modes, the floorplans, power grids, scan swap and
stitching, placement of both levels, the slice's clock tree, routing, GDS and timing
views, and the slice's gate-level, power and IR runs.

Open, each with its figure in `signoff/pending`: the slice's FF hold (3 endpoints), data
slew after routing, clock slew on 4 pins and clock latency; the slice's hold-buffer share;
the top's placed setup (key reader rotation, -26.3 ps with ideal clocks), its clock
insertion (the outer slices' sinks at 608.7 ps) and the spread of the four slice clock
pins; the top's sign-off misses (slack, electrical, clocks, IR drop, unconstrained
scan outputs, the RTL comparison, and the scan inputs of the slices in equiv, which the
command cannot be told about) and flat timing. On the routed top, the scan shift
through all eight chains and the gate-level four-state run pass (run 24).

RTL freeze is declared from the commit that moved the key reader's pair choice ahead of
its read registers (runs 16 and 17 had placed that path at -159.9 and -29.8 ps). Later
RTL changes need a reason from a report, a review or a failing test.

Known weaknesses:

- One slice mutant survives: an inverted clock on one entry of the reorder buffer's
  two-entry skid queue. By reasoning (not proven), no input can show it, since the entry
  is never read in the cycle it is written and its inputs change only at rising edges
  (`runs/006_rebuild_and_top_clock.rst`).
- The top's clock spines, trunk and branches are placed as straight wires, but the
  global router is free to detour them, and it did (run 24). Every clock figure of the
  top that rests on placement parasitics is optimistic until those nets have reserved
  tracks.
- The top's detailed route needs over 31 GB, so no slice route can run beside it on
  this machine.
- The flow times the scan shift paths at the core clock, since its constraints leave
  `scan_en` free for hold repair; its reports show those paths among the worst, while
  sign-off's shift mode clocks them at 100 MHz.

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
    make slice-eco            # the slice's ECO on its routed database
    make slice-clock          # the slice's clock figures after the tree stage
    make top-grt              # the top through global routing, which takes hours
    make top-final            # the top to GDS (the slice's views first)
    make signoff              # every level to GDS, sign-off and the project's checks
    make views                # hand-off views of both levels, read back (after the top's GDS)
    make slice-place          # one level, one stage (see the Makefile for the others)
    make model                # protocol models, outside CI
    .ci/run                   # the landing checks

`.ci/run` runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the slice, the slice's flow through placement, `signoff run
--early` on the placed slice and on the top's synthesized netlist, and the floorplan
check. `build/` holds every result and is not committed.
