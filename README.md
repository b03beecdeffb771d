# Barasat-JPE

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It receives each batch of sparse features on a 256-bit AXI4-Stream,
prefix-sums the lengths, and packs every feature's row indices into a dense stream per
destination device, sent over four 256-bit credit links. On the way back it merges the
pooled vectors of the pod's 32 devices, reordered by rank, onto one 256-bit stream. It is
built in ASAP7 for 1.0 GHz at SS as the top level `barasat_jpe` around four hardened
`pack_slice` partitions, with 28 SRAM macros, using OpenROAD-flow-scripts and the
project's own Tcl hooks.

![pack_slice routed, run 34](runs/img/pack_slice_run34_final.png)

The design is **not signed off**. Both levels are synthesized and placed at full size.
The slice is routed to GDS with its new clock tree and its ECO stage, and signed off
whole (run 29): 24 checks pass, setup (+2.3 ps at SS), hold (+2.6 ps at FF), slew, DRC
and LVS among them. It fails on clock slew (98.5 ps at TT on 176 rank-reorder clock pins)
and on its two clock goals (mean insertion 262.5 ps against 250 ps, spread 67.8 ps
against 50 ps), each listed in `signoff/pending` (`runs/011_slice_closure.rst`). Run 34
rebuilt it from synthesis on a new machine with the same figures, and its whole sign-off
gives SIGNOFF OPEN with 27 checks passing and only those two open. A third attempt at
the clock misses, five tree variants read on global-route parasitics (run 35), mended
the slew only at the cost of about 11% of cell area in hold buffers and was not taken
(`runs/014_slice_tree_trials.rst`).

The top was last routed to GDS in run 24, around run 13's slice: 18 checks passed, but
the global router detoured its clock spines three to five times their length, so the
routed clock reached 1,075 ps at SS with 486 ps of skew (`runs/009_top_routing.rst`).
Since then the top's RTL runs every scan chain through its slice first and gates
`scan_out` with `scan_en`, its synthesis keeps every register's RTL name
(`runs/010_register_names.rst`), its `scan_en` tree is built to the slew and load
limits, its clock nets above the leaves get a rule of double width and spacing on M5 to
M7, and its routed database gets a repair ECO. Trials around run 13's views cut the
global-route overflow after ten iterations to a third (`runs/012_top_clock_routing.rst`).
Run 33 built the top around run 29's slice; its placement was poor. Run 36 found
why: the placement regions held only registers and pushed their logic out, global
placement kept repair buffers made at 63% overflow, and high-fanout nets were repaired
as chains. With virtual repair in global placement, a fanout bound for repair and three
regions that hold their units' logic too, a trial placement missed setup by 141.6 ps
with ideal clocks (the committed flow before: 1,476.6 ps), and its global route kept
985 overflows at the tenth iteration, against 6,556 with the broadcast registers in the
channel between the slice rows (`runs/013_top_placement.rst`). On that placement the top's
tree puts every group between 554 and 591 ps at SS on placement parasitics (run 37,
trial slice views). Run 38, the committed flow on run 34's views, placed the top the
same way (-143.0 ps); read after its tree stage's repair, the top's registers spread from
324 to 650 ps at SS, because the tree stage's wire repair had cloned the head of a
600-pin band that ran 212 um along the channel between the slice rows, and its global
route was still at 624 overflows after 25 iterations when it started over (GRT-0273).
The top's tree now cuts its registers into compact groups of at most 400 clock pins
within 100 um, balances them with SLVT chains (RVT chains came 130 ps apart at FF while
matched at SS), and repair after placement runs a second electrical pass. Each inner slice's east port pins now spread over 160 um away from the
channel between the slice rows, since the two inner slices' buses met there: in run 43,
the committed flow at 8 threads, the signal overflow at the fifth global-route iteration
fell from about 15,500 to 1,877, and the whole overflow at the tenth from 7,589 (run 38)
to 2,271. On run 43's tree database (placement parasitics) the top's registers arrive
between 544.3 and 632.1 ps at SS and between 354.1 and 444.2 ps at FF, the slice sinks at
574.7 and 418.5 ps (`runs/015_top_clock_groups_and_channel.rst`). Most of run 43's
remaining overflow lay on clock nets: the balance chains' buffers stand together, and with
the double-width rule on their nets up to 20 of them shared a gcell. Without the rule on
those nets, a trial global route of run 43's tree database (run 44) kept 278 overflows at
the fifth iteration against 51,112. Run 45 routes that database with the committed flow
(10 extra iterations a round): 278 overflows at the fifth iteration, and after four
rounds, each ending with the router taking the double-width rule off one clock net in
the channel between the slice rows, it ended in 46 min with 367 overflows. Read on its
global-route parasitics, the tree is not balanced: the wires are faster than the tree
stage estimated, so the groups with the longest balance chains come late, and the top's
registers spread from 395.1 to 619.9 ps at SS against slice sinks at about 500 ps. The
balance has to read the clock wires as they will be routed. The global-route stage now
reads each group again on global-route parasitics and shortens or lengthens its balance
chain against the slice sinks at SS and FF together. In run 46 (run 45's tree database)
the top's registers then arrive between 492.5 and 529.3 ps at SS and between 311.3 and
355.1 ps at FF, against slice sinks at 500.6 and 341.0 ps (`runs/016_top_clock_trim.rst`).
Run 46 keeps run 45's 367 global-route overflows, on M6 at the inner slices' east edges
near the channel between the slice rows, where the global route took a tenth of M6's
tracks off for pin access that the layer does not need. Without that derating the same
database routed globally with no overflow in 3 min 51 s against 47 min 51 s (trial 47,
4 threads), and the flow now leaves M6 and M7 whole. Run 45's detailed route was
stopped in its second pass. Run 48, the committed flow on that database, routed
globally with no overflow but missed setup by 268.4 ps at SS on its global-route
parasitics. Read class by class, the misses came from repair that timed the shift paths
at the functional clock (``scan_en`` free), from the platform's delay cells taken as port
and fanout buffers, from unbuffered wires from the south-west corner to the north outer
slice, and from the scan inputs, whose paths are false in the functional mode. With setup
repair in the functional mode, the delay cells kept for hold, the outer slices' crossing
buffers at the block's west face and repair on the global route again, run 49 misses by
108.4 ps on 81 endpoints there (TNS -1,464 ps, hold +6.3 ps), all on the north outer
slice's return path and the return links' input registers, and its top registers arrive
between 470.6 and 501.2 ps at SS against slice sinks at 475.5 ps
(`runs/017_top_timing_causes.rst`). Its detailed route did not converge (87,280
violations after the first pass, 58,492 late in the third) and was stopped. The return
merge's placement region overlapped the register port's and its FIFOs were packed up to
99% of the cell area in 20 um bins. Run 50 gives the return merge a longer region of its
own, places the top at a density of 0.45 and runs the outer slices' merge wires down
the channel between the slice columns. Its fullest bin is then 65%, and after the
repair on global-route parasitics it misses setup by 14.2 ps (TNS -40 ps, hold +8.0 ps)
on the return links' input registers (`runs/018_top_density.rst`). Its detailed route
left 35,710 violations after the first pass and 11,212 after the second, 6,108 of them
rectangle-only markers where the double-width clock wires turn or meet a via on M2 to
M5, which hardly fell between passes, so it was stopped. With the clock rule widening
M6 and M7 only, run 51's detailed route ended clean after seven passes (24,846 violations
after the first, 3,092 after the second, 1 h 57 min). On its global route one path missed
setup by 113.0 ps through a hold buffer on a settings net shared by all four slices, and
the top's ECO now takes such buffers off failing setup paths before its setup repair.
Read by sign-off before its ECO, run 51 passes every clock check (port register skew
and clock slew), misses setup by 179.6 ps on that settings path and hold by 23.0 ps,
and drops 2.8% on VDD and 3.8% on VSS (run 24: 94.6% and 38.8%). Run 51's ECO and the
top's first whole sign-off since run 24 followed (`runs/019_top_eco_and_grid.rst`):
equiv, rtl, constrained, clocks, lvs and routing now pass, and the four slice clock pins
arrive within 11.1 ps at SS and 10.7 ps at FF on extracted parasitics. The ECO made
setup worse (-531 ps at SS against -179.6 ps before it): its whole reroute took one
return-link wire from 11.3 to 71.8 fF (not yet explained), and its repair timed the nets
it made with no wire and drove long wires from BUFx2 cells; the ECO now sizes the
buffers it adds by their wires, keeps every buffer in setup repair and mends the hold
endpoints that repair leaves short. With the slices' own power (41.2 mW each) the drop
reads 4.98% at the slices, and the clock rule's double width breaks M6's and M7's width
table (54 drc markers). Run 52 put the clock spines and roots on the M5 straps (no
global-route overflow, slice pins 2.0 ps apart at SS); the top's grid now has M5 and M6
every 5.4 um, M7 every 10.8 um and M8 and M9 2.0 um wide every 12.5 um (1.65% in the
flow's own analysis of a trial with the slices' power), and the clock rule keeps the
default width. Run 53 (M5 only), routed and through the committed ECO, reads setup
-379.3 ps at SS, hold -6.4 ps and 67 slew pins (`signoff run --only slack,electrical`),
its worst paths again on the return links' wires into one slice. Run 54, with the new
grid, ended its global route with 149 overflows (144 on M6), its default-width clock
18 ps later at the slice sinks and setup at -153.3 ps after repair, so it was not routed;
the grid over the slices and the clock wire's width are still open.
The RTL is frozen; changes after freeze are recorded in the
specification. The figures below say which run made each one.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz at SS | routed and after the ECO, sign-off setup +2.3 ps at SS, hold +2.6 ps, both modes and corners (sign-off `slack` passes) | runs 29, 34 |
| core clock, top | 1.0 GHz at SS | run 51 routed, after its ECO: sign-off setup -531 ps at SS, output setup -36.9 ps, hold -4.5 ps at FF; flat timing -692.2 ps setup (SS), hold +6.6 ps (SS) and +2.6 ps (FF) (open) | run 51 |
| pack throughput | at most 100 bubbles per 100 runs | 37.4 | testbench `workload` |
| return throughput | 100 beats per 100 cycles | 100 | testbench `workload`, `return_over_region` |
| issue to send-buffer write | at most 10 cycles | 7, held by assertions on every line (split at the slice boundary) | all testbench runs |
| starting utilization | 52% | slice 52.0%, top 52.0% (floorplan) | runs 13, 22 |
| outline | 1.3:1, die area at most 30,000 um2 (slice) and 273,000 um2 (top) | slice die 196.614 x 151.740 um (29,834 um2), top die 593.514 x 457.110 um (271,303 um2), fixed in the flow | runs 29, 33 |
| SLVT share | at most 28% of cells | slice 8.9%, top 6.1% (routed, `scripts/cell_shares.tcl`) | runs 29, 51 |
| cells (planned size) | slice 40,000, top 43,000 own (the requirements' 25,000 and 17,000 were estimates) | slice 39,866 after synthesis, 48,345 routed; top 43,461 after synthesis | runs 29, 33 |
| slice clock latency | mean 250 ps, sinks 225 to 275 ps | mean 262.5 ps, spread 67.8 ps, routed (sign-off goals, open; third attempt run 35) | runs 29, 34, 35 |
| insertion delay through both levels | at most 600 ps (590 budgeted) | flat timing on run 51 after its ECO: latest sink 604.2 ps at SS (a slice SRAM; latest flop 599.5 ps), skew 297.7 ps at SS and 227.9 ps at FF counting the SRAMs (306.5 to 363.5 ps at SS); top flops 483.9 to 566.2 ps at SS (open) | run 51 |
| four slice clock pins | within 15 ps at SS and FF | 11.1 ps apart at SS and 10.7 ps at FF, routed and extracted (`scripts/clock_table.tcl`, run 51 after its ECO) | run 51 |
| hold buffers | under 10% of cell area | slice 7.88% routed (5,805 buffers, 592.4 um2), top 6.72% routed (6,815 buffers, 695.2 um2) (`scripts/cell_shares.tcl` on `6_final.odb`) | runs 34, 51 |
| port budgets, slack in both modes and corners | specification | slice passes; top run 51 after its ECO: port skew and clock slew pass (`clocks`), setup -531 ps at SS, output setup -36.9 ps, hold -4.5 ps at FF (`slack`, open) | runs 29, 51 |
| static IR drop | 3% | slice passes (sign-off `ir`); top run 51 after its ECO, each slice drawing 41.2 mW: 4.98% on VDD and 4.86% on VSS at the slices, against the top's 2%; the committed grid reads 1.65% in the flow's own analysis of a trial, but overflows M6 at the global route (run 54, not routed, open) | runs 29, 51 |
| DRC, LVS | clean | slice: router clean, sign-off drc and lvs pass; top run 51: router clean, sign-off lvs and routing pass, drc 36 markers of M6.W.3 and 18 of M7.W.3 on the double-width clock wires (552 of 2,760 windows; the rule now keeps the default width, open) | runs 29, 51 |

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

Open, each with its figure in `signoff/pending`: the slice's clock slew (176 pins at TT)
and its two clock goals (mean 262.5 ps, spread 67.8 ps); the top's clock insertion (604.2
ps) and skew over both levels, its sign-off misses on run 51 after its ECO (slack,
electrical, IR drop and drc) and flat timing. Not in `signoff/pending` and failing on run
51: `crossings`, whose entry for the scan inputs into the slices is committed but not yet
read by sign-off, and `record`, since `runs/signoff.csv` still holds run 24's top figures
(run 51's whole run was not made with `--record`). On run 51 `make check-scan-inputs`, `make cell-shares`, the scan shift
of all eight top chains and of the slice, both four-state runs and `make views` (every
read-back) pass. Congestion over the index SRAMs' pin edge, at the return merge's corner and
over the slices' pin bands is analysed in `runs/012_top_clock_routing.rst`; the overflow
at the channel between the slice rows came down with the inner slices' port bands and
the balance chains on the default rule (runs 43 to 45,
`runs/015_top_clock_groups_and_channel.rst`), but the global route still drops the clock
rule from nets there round after round and ends with 367 overflows (runs 45 and 46); without the tenth taken off M6 and M7 it ends with none (trial 47, `runs/016_top_clock_trim.rst`). `make signoff` has not been run end to end from a clean checkout.

RTL freeze is declared from the commit that moved the key reader's pair choice ahead of
its read registers (runs 16 and 17 had placed that path at -159.9 and -29.8 ps). Later
RTL changes need a reason from a report, a review or a failing test.

Known weaknesses:

- One slice mutant survives: an inverted clock on one entry of the reorder buffer's
  two-entry skid queue. By reasoning (not proven), no input can show it, since the entry
  is never read in the cycle it is written and its inputs change only at rising edges
  (`runs/006_rebuild_and_top_clock.rst`).
- The top's clock nets above the leaves have a rule of double spacing and their own
  layers, but under congestion the global router takes the rule off some of them
  (GRT-0273 in runs 30, 31, 45 and 46).
- The top's ECO times on extracted parasitics, so every net that its repair makes has no
  wire until it is routed; it sizes the new buffers by their pins' span afterwards, and
  the slack that it reports after hold mending is not trusted (run 51,
  `runs/019_top_eco_and_grid.rst`).
- Sign-off's voltage file gives each slice one node near its middle, where the top's
  worst drop lies with the slices' 41.2 mW each. By reasoning (not checked in the tool),
  the slice's current is drawn at that node, where the slice's own grid would spread it;
  the top's grid is sized to that reading.
- The top's regions are fenced by name and by logic cone, so a cell that two regions'
  cones reach stays free. Trial 36j's worst setup path (-141.6 ps) is the register file's
  read mux, through BUFx2 fanout buffers and RVT gates at up to 187 ps of slew that
  repair left unsized after placement, not through long wires.
- The top's finishing script repeats the nine-line repair tail of the slice's
  (`cts_finish.tcl`), which the top no longer sources; the slice's was left as it is so
  that its routed database stays valid.
- The top's balance chains are cells and its east groups hang on long spines, so a tree
  matched at SS is not matched at FF: in run 43 the groups near the root arrive at about
  355 ps at FF and the east groups at up to 444 ps (placement parasitics). SLVT chains
  narrowed that from about 150 ps (run 39a); no cell's delay falls as little as a wire's
  from SS to FF.
- In run 43 two groups came 30 to 50 ps after the balance target once the stage's hold
  buffers were legalized (`channel_1`, where the channels cross, and `west_3`); the
  likely cause, by reasoning and not yet checked, is that legalization spread their long
  balance chains in the crowded channel.
- The channel between the slice rows still holds about 3,800 cells after placement (523
  registers in run 43). A placement blockage there stopped global placement (GPL-0305),
  and a keep-out region raised the global-route overflow (runs 41 and 42).
- Global routing takes the double-width rule off the east spine in the channel between
  the slice rows when overflow is left at the end of a round (GRT-0273), so that spine
  may route at single width.
- The top's detailed route needs over 31 GB, so no slice route can run beside it on
  this machine.
- The flow times the scan shift paths at the core clock once `scan_en` is free (the
  slice from synthesis, the top from the clock tree); its reports show those paths among
  the worst, while sign-off's shift mode clocks them at 100 MHz.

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
    make top-grt              # the top through global routing and its repair there
    make top-eco              # setup, hold, slew and load ECO on the routed top
    make top-final            # the top to GDS (the slice's views first)
    make signoff              # every level to GDS, sign-off and the project's checks
    make views                # hand-off views of both levels, read back (after the top's GDS)
    make check-scan-inputs    # the scan inputs' false paths in the functional mode, on the final netlists
    make slice-place          # one level, one stage (see the Makefile for the others)
    make model                # protocol models, outside CI
    .ci/run                   # the landing checks

`.ci/run` runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the slice, the slice's flow through placement, `signoff run
--early` on the placed slice and on the top's synthesized netlist, and the floorplan
check. `build/` holds every result and is not committed.
