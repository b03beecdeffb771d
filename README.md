# Barasat-JPE

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It receives each batch of sparse features on a 256-bit AXI4-Stream,
prefix-sums the lengths, and packs every feature's row indices into a dense stream per
destination device, sent over four 256-bit credit links. On the way back it merges the
pooled vectors of the pod's 32 devices, reordered by rank, onto one 256-bit stream. It is
built in ASAP7 for 1.0 GHz at SS as the top level `barasat_jpe` around four hardened
`pack_slice` partitions, with 28 SRAM macros, using OpenROAD-flow-scripts and the
project's own Tcl hooks.

![barasat_jpe routed, run 59 (ECO not run)](runs/img/barasat_jpe_run59_final.png)

![pack_slice routed, run 60](runs/img/pack_slice_run60_final.png)

The design is **not signed off**. Five defects seen at the top's ports were mended in the
RTL after freeze, each with a testbench scenario that failed before and passes after it
(specification, Verification): return credits withheld while a slice waits, a
`FEATURE_MAP` access with a taken batch, a register access across a core reset,
`ENABLE` cleared under the documented condition (`runs/020_rtl_mends_and_rebuild.rst`),
and the credit of a rank whose turn stands open at rest, which the stream FIFO could not
cover (`runs/022_standing_turn_and_top_route.rst`). The twelve testbench runs pass and
the throughput figures hold.

The slice on the current RTL (run 60) is built from synthesis, routed, through its ECO
and signed off whole: every timing item passes (setup +2.2 ps, hold +3.8 ps after the
ECO, which opened one output port's cone), and it misses only its clock slew (163.7 ps at
TT on 214 of 11,234 clock pins) and its two clock goals (mean 258.2 ps, spread 64.8 ps),
all three listed as pending.

The top's own netlist is the same on the RTL before and after the last change, which lies
inside the slice. Its last signed-off layout is run 59, routed clean around run 56's
slice views (the RTL before the last change inside the slices) without its ECO. The
global router now weighs wire resistance, which in its guides lifts the long crossing
wires of run 59's two traced flat-timing misses from M2 to M4 onto M6 and M7; the top is being routed
again with it from run 59's tree (run 61: global route 133 overflows, repair on its
parasitics to -4.1 ps setup), and its detailed route is clean (3 h 04 min); a first flat
read before its ECO still misses setup by 405.7 ps at SS into the outer slices, the worst
path through an outer slice's input hold delay cell, so flat setup has not come closer.
Its ECO on run 60's views, its sign-off and flat timing follow; until then the top's
figures below are run 59's. Run 59's whole sign-off misses slack (setup -48.0 ps at SS, output
setup -27.4 ps, hold -31.6 ps at SS on return-link inputs), electrical (639 pins over the
slew limit at SS) and the project rows below; IR drop now passes (1.65% on VDD, 1.70% on
VSS at the slices' 41.1 mW), as do drc, lvs, crossings, clocks and the function checks. Flat
timing over both levels misses setup by 281.7 ps at SS on crossing wires into the outer
slices that the router laid on M2 to M4 under the inner south slice (the two paths
traced), and the latest clock sink arrives at 591.1 ps at SS, under the 600 ps cap
(`runs/021_top_routed_without_eco.rst`).

The slice's clock misses stood through runs 29, 34, 56 and 60; a third attempt at them (run
35) cost about 11% of cell area in hold buffers and was not taken. The history of each
decision is in `runs/runs.rst` and the run records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz at SS | run 60 routed and after its ECO: every setup and hold item of the sign-off passes, setup +2.2 ps, hold +3.8 ps | run 60 |
| core clock, top | 1.0 GHz at SS | run 59 routed, ECO not run: sign-off setup -48.0 ps at SS, output setup -27.4 ps, hold -31.6 ps at SS and -23.9 ps at FF; flat timing -281.7 ps setup (SS), hold -3.6 ps (func, FF) and -9.6 ps (shift, SS) (open) | run 59 |
| pack throughput | at most 100 bubbles per 100 runs | 37.4 | testbench `workload` |
| return throughput | 100 beats per 100 cycles | 100 | testbench `workload`, `return_over_region` |
| issue to send-buffer write | at most 10 cycles | 7, held by assertions on every line (split at the slice boundary) | all testbench runs |
| starting utilization | 52% | slice 52.0%, top 52.0% (floorplan) | runs 13, 22 |
| outline | 1.3:1, die area at most 30,000 um2 (slice) and 273,000 um2 (top) | slice die 196.614 x 151.740 um (29,834 um2), top die 593.514 x 457.110 um (271,303 um2), fixed in the flow | runs 29, 33 |
| SLVT share | at most 28% of cells | slice 6.7%, top 5.8% (routed, `scripts/cell_shares.tcl`) | runs 60, 59 |
| cells (planned size) | slice 40,000, top 43,000 own (the requirements' 25,000 and 17,000 were estimates) | slice 39,978 after synthesis, 48,941 routed; top 43,461 after synthesis | runs 60, 33 |
| slice clock latency | mean 250 ps, sinks 225 to 275 ps | mean 258.2 ps, spread 64.8 ps, routed (sign-off goals, open; third attempt run 35) | runs 60, 35 |
| insertion delay through both levels | at most 600 ps (590 budgeted) | flat timing on run 59 (ECO not run): latest sink 591.1 ps at SS; skew 257.7 ps at SS and 205.8 ps at FF counting the top's SRAMs (333.4 to 389.3 ps at SS); top flops 471.4 to 556.3 ps at SS (skew open) | run 59 |
| four slice clock pins | within 15 ps at SS and FF | 10.7 ps apart at SS and 10.2 ps at FF, routed and extracted (`scripts/clock_table.tcl`, run 59) | run 59 |
| hold buffers | under 10% of cell area | slice 8.63% routed (6,404 buffers, 653.5 um2), top 7.67% routed without its ECO (7,858 buffers, 801.7 um2) (`scripts/cell_shares.tcl` on `6_final.odb`) | runs 60, 59 |
| port budgets, slack in both modes and corners | specification | slice run 60: every item passes; top run 59 (ECO not run): port skew and clock slew pass (`clocks`), setup -48.0 ps at SS, output setup -27.4 ps, hold -31.6 ps at SS on return-link inputs (`slack`, open) | runs 60, 59 |
| static IR drop | 3% | slice passes (sign-off `ir`, run 60); top run 59, each slice drawing 41.1 mW: 1.65% on VDD and 1.70% on VSS, within the top's 2% (sign-off `ir`) | runs 60, 59 |
| DRC, LVS | clean | slice run 60: router clean, sign-off drc and lvs pass; top run 59 (ECO not run): router clean, sign-off drc (552 of 2,760 windows), lvs and routing pass | runs 60, 59 |

The run numbers refer to `runs/runs.rst`. Testbench figures come from
`signoff run signoff/barasat_jpe.toml --only lock,design,bench` on the committed RTL.

## What is closed and what is open

Closed: the specification and interface documents, the design review table, two Murphi
models of the send and return protocols (both pass, `make model`), the RTL of both
levels, the self-checking testbench with its reference model (twelve runs, all pass),
mutants (bars met at both levels, survivors below), line and branch
coverage in CI, the constraints of both modes, the floorplans, power grids, scan swap and
stitching, placement of both levels, the slice's clock tree, routing, GDS and timing
views, and the slice's gate-level, power and IR runs.

Open, each with its figure in `signoff/pending`: the slice's clock slew (214 pins at TT)
and its two clock goals (mean 258.2 ps, spread 64.8 ps), all of run 60, whose sign-off
was run with `--record` (`runs/signoff.csv`). Its `slack` item listed as failed in that
run only because the pending row of run 56's output port had nothing left under it; the
row is removed. The top's sign-off on run 59 without its ECO: slack, electrical, levels, and
the project rows for flat timing and the clock skew over both levels. Not in
`signoff/pending` and failing on run 59: `record` (`runs/signoff.csv` holds older top
figures), and `ir` and `drc`, only because their pending rows were still listed when
they passed (both rows are now removed). On run 59 `crossings` passes,
including the register port's synchronizer of `core_rst_n`. `make signoff` has not been
run end to end from a clean checkout.

RTL freeze is declared from the commit that moved the key reader's pair choice ahead of
its read registers (runs 16 and 17 had placed that path at -159.9 and -29.8 ps). Later
RTL changes need a reason from a report, a review or a failing test.

Known weaknesses:

- One top mutant survives: `releasing` in `csr_port` forced high after an acknowledge
  is taken, which only delays the next request by up to one `reg_clk` cycle. The
  interface leaves the register port's latency free, so no check at the ports can tell.
- After `ENABLE` is cleared, `out_*` can carry up to five more vectors of the slice being
  read (a bound by reasoning; a scratch testbench saw at most two under the documented
  condition). The stopped read-out's drain through the current-rank FIFO was exercised
  three times, in the scratch testbench only. A clear that breaks the documented
  condition (a partner that never finishes its vector) now stops the return path until
  that vector arrives or the core is reset.
- After a mid-batch `ENABLE` clear, `STATUS` busy and with it the `FEATURE_MAP` lock stay
  1 until `ENABLE` is set again and the batch finishes.
- The return-path Murphi model keeps the refill rule and the standing turn's credit
  open whenever their conditions allow, so it does not model the 15-cycle wait, the
  15-cycle stand, the 16-cycle spacing or the restart (`doc/protocol_models.rst`).
- The testbench meets the one cycle in which a first beat arrives as an open turn has
  stood long enough for its credit only by sweeping the stall and release times (117
  samples on each slice). With `turn_standing`'s `!link_turn` term ignored a scratch
  copy fails on a vector out of order in each slice's sweep; a change of the slice's
  latencies could move that cycle out of the sweep (`check_standing_turn`).
- The slices' `cfg_enable` now starts at a register in the return merge, whose path to
  the slice pins has not been timed on a layout.
- A slice mutant on the new logic survives: `wait_count[1]` of the reorder stuck at 1,
  which shortens the reader's wait before refill credits go back by a few cycles; the
  interface fixes no time for a credit's return. Another keeps the reorder's skid queue
  reset at 0 where the send buffer's `bank_closed` reads that net (runs 56 and 60).
- One slice mutant survives: an inverted clock on one entry of the reorder buffer's
  two-entry skid queue. By reasoning (not proven), no input can show it, since the entry
  is never read in the cycle it is written and its inputs change only at rising edges
  (`runs/006_rebuild_and_top_clock.rst`).
- The top's clock nets above the leaves have a rule of double spacing on M5 and M7 and
  their own layers, but under congestion the global router takes the rule off some of
  them (GRT-0273 in runs 30, 31, 45 and 46; five nets in run 59).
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
- Global routing takes the clock rule off the east spine and the channel spines when
  overflow is left at the end of a round (GRT-0273), so those spines may route at the
  default spacing.
- The top's detailed route needs 26 to 31 GB (runs 59 and 51), so no slice route can
  run beside it on this machine; a slice ECO started beside the top's sign-off was killed
  by the kernel when memory ran out (run 59's record).
- The router lays some crossing wires into the outer slices' west-face pins on M2 to M4
  for much of their length (for example 110.8 um on M2 and 115.3 um on M4 for a 216 um
  distance in run 59, through the rows under the inner south slice rather than over it
  on M6); the two flat setup misses of run 59 that were traced run through such wires.
  Neither the ECO nor the floorplan has been changed for it yet.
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

`.ci/run` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and
`--only lock,design,bench` on the slice, the slice's flow through placement, `signoff run
--early` on the placed slice and on the top's synthesized netlist, and the floorplan
check. `build/` holds every result and is not committed.
