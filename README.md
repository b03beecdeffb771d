# Barasat-JPE

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It receives each batch of sparse features on a 256-bit AXI4-Stream,
prefix-sums the lengths, and packs every feature's row indices into a dense stream per
destination device, sent over four 256-bit credit links. On the way back it merges the
pooled vectors of the pod's 32 devices, reordered by rank, onto one 256-bit stream. It is
built in ASAP7 for 1.0 GHz at SS as the top level `barasat_jpe` around four hardened
`pack_slice` partitions, with 28 SRAM macros, using OpenROAD-flow-scripts and the
project's own Tcl hooks.

![barasat_jpe routed, run 61 after its ECO](runs/img/barasat_jpe_run61_final.png)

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
inside the slice. Its last layout is run 61: run 59's tree database (around run 56's
views), a global route that weighs wire resistance, a clean detailed route, then the ECO
of that time on run 60's views, which routed the whole top again (clean after nine
passes, 2 h 47 min), and the final stage. The ECO mended hold (every hold item of the
sign-off passes; run 59 missed by 31.6 ps) and most slew pins (690 to 142), but its
reroute laid 155 nets more than 100 um longer than their pins' span (55 before it) round
the crossing of the channels between the slices, and setup fell with them. Run 61's whole
sign-off misses slack (setup -1018.4 ps at SS on 58 endpoints, through an INVx2 whose two
nets the reroute detoured to 497 and 445 um; output setup -138.5 ps), electrical (142
slew pins at SS, one capacitance pin) and the project rows below; its macros item fails
and is listed as pending, since the top's database holds run 56's abstract of the slice,
not run 60's, whose obstructions end 0.072 um lower. IR drop (1.66% on VDD, 1.70% on VSS), drc, lvs, crossings, clocks,
routing and the function checks pass. Flat timing over both levels misses setup by
1397.1 ps at SS (941.2 at TT, 635.6 at FF) behind the same detours, and passes hold in
both modes at every corner; the latest clock sink arrives at 567.4 ps at SS, under the
600 ps cap, with 230.2 ps of skew over both levels. Before its ECO, run 61's flat setup (on a
scratch netlist and extraction) missed by 405.7 ps through crossing wires that go round the inner north slice on M2,
whose slope the slice's timing view, with scalar pin constraints, does not carry into the
top's sign-off (`runs/023_top_eco_around_run60.rst`).

The ECO has since been rewritten: it routes only the nets that it changes, with every
other wire held, splits the slice's slow clock leaves, and takes a block's obstructions
from its current abstract (`runs/024_eco_routes_own_nets.rst`). Its route leaves
violations at pin access in rows routed full (30 after the first round of the slice's
repair), no ECO with it has ended on either level, and the figures here are those of
runs 60 and 61.

The slice's clock misses stood through runs 29, 34, 56 and 60; a third attempt at them (run
35) cost about 11% of cell area in hold buffers and was not taken. The history of each
decision is in `runs/runs.rst` and the run records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz at SS | run 60 routed and after its ECO: every setup and hold item of the sign-off passes, setup +2.2 ps, hold +3.8 ps | run 60 |
| core clock, top | 1.0 GHz at SS | run 61 routed and after its ECO: sign-off setup -1018.4 ps at SS, -667.4 ps at TT, -460.5 ps at FF, output setup -138.5 ps at SS, every hold item passes (+3.6 ps); flat timing setup -1397.1 ps (SS), -941.2 ps (TT), -635.6 ps (FF), hold passes in both modes at every corner (open; run 59 without its ECO: -48.0 ps, flat -281.7 ps) | run 61 |
| pack throughput | at most 100 bubbles per 100 runs | 37.4 | testbench `workload` |
| return throughput | 100 beats per 100 cycles | 100 | testbench `workload`, `return_over_region` |
| issue to send-buffer write | at most 10 cycles | 7, held by assertions on every line (split at the slice boundary) | all testbench runs |
| starting utilization | 52% | slice 52.0%, top 52.0% (floorplan) | runs 13, 22 |
| outline | 1.3:1, die area at most 30,000 um2 (slice) and 273,000 um2 (top) | slice die 196.614 x 151.740 um (29,834 um2), top die 593.514 x 457.110 um (271,303 um2), fixed in the flow | runs 29, 33 |
| SLVT share | at most 28% of cells | slice 6.7%, top 6.0% (routed, `scripts/cell_shares.tcl`) | runs 60, 61 |
| cells (planned size) | slice 40,000, top 43,000 own (the requirements' 25,000 and 17,000 were estimates) | slice 39,978 after synthesis, 48,941 routed; top 43,461 after synthesis | runs 60, 33 |
| slice clock latency | mean 250 ps, sinks 225 to 275 ps | mean 258.2 ps, spread 64.8 ps, routed (sign-off goals, open; third attempt run 35) | runs 60, 35 |
| insertion delay through both levels | at most 600 ps (590 budgeted) | flat timing on run 61 after its ECO: latest sink 567.4 ps at SS; skew 230.2 ps at SS and 183.0 ps at FF counting the top's SRAMs (337.2 to 396.4 ps at SS); top flops 489.1 to 549.2 ps at SS (skew open) | run 61 |
| four slice clock pins | within 15 ps at SS and FF | 1.7 ps apart at SS and 2.1 ps at FF, routed and extracted (`scripts/clock_table.tcl`, run 61) | run 61 |
| hold buffers | under 10% of cell area | slice 8.63% routed (6,404 buffers, 653.5 um2), top 7.65% routed after its ECO (7,913 buffers, 807.3 um2) (`scripts/cell_shares.tcl` on `6_final.odb`) | runs 60, 61 |
| port budgets, slack in both modes and corners | specification | slice run 60: every item passes; top run 61 after its ECO: port skew and clock slew pass (`clocks`), every hold item passes, setup -1018.4 ps at SS and output setup -138.5 ps (`slack`, open) | runs 60, 61 |
| static IR drop | 3% | slice passes (sign-off `ir`, run 60); top run 61, each slice drawing 41.27 mW: 1.66% on VDD and 1.70% on VSS, within the top's 2% (sign-off `ir`) | runs 60, 61 |
| DRC, LVS | clean | slice run 60: router clean, sign-off drc and lvs pass; top run 61 after its ECO: router clean, sign-off drc (552 of 2,760 windows), lvs and routing pass | runs 60, 61 |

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
row is removed. The top's sign-off on run 61 after its ECO, run with `--record`: slack,
electrical, levels, and the project rows for flat timing and the clock skew over both
levels; `macros`, since the top's database holds run 56's abstract of the slice, is
listed as pending with that reason. On run 61 `crossings` passes, including the register
port's synchronizer of `core_rst_n`. `make signoff` has not been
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
- The router lays some crossing wires into the outer slices' west-face pins round the
  inner slices on M2 to M4 rather than over them on M6: in run 59 through the rows under
  the inner south slice (110.8 um on M2 and 115.3 um on M4 for a 216 um distance), in run
  61 through the rows north of the block (198.0 um on M2 for `crossing_975_net35309`).
  These nets are `dont_touch` from placement on, so no repair buffers them. The flat setup
  misses before run 61's ECO run through such wires; neither the flow nor the floorplan
  has been changed for it yet.
- The slice's timing views give each input pin a scalar setup and hold constraint, so the
  top's sign-off does not see how a slow slope at a slice pin slows the slice's first
  cell (416 ps for an HB4xp67 at 990 ps in run 61); only flat timing and the electrical
  item show it.
- Run 61's ECO removed every wire and routed the whole top again, which laid 155 nets
  more than 100 um longer than their pins' span (55 before it), up to 17 times their span
  round the channels' crossing, and setup fell from about -88 ps on the views to -1018.4
  ps; run 51's ECO did the same to one return net (record 023). The ECO now routes only
  its own nets with every other wire held as special wiring, but with the other wires held
  the router leaves shorts where a held M1 or M2 wire covers a new net's pin, and routing
  the named nets again leaves more than it mends (on run 60's slice: 1 short after the
  clock stage, 30 violations after the repair's first round, 14 of them shorts, and 69 in
  its second, when it was stopped). At the top each full pass of that route takes about 20 minutes. A clean
  checkout's `make` would carry such shorts into the final stage (record 024).
- The slice's clock leaves over 55 ps at SS are split by the ECO, which moves half of each
  leaf earlier; on run 60's slice that took hold from -0.6 to -34.9 ps at FF before
  repair, and the repair added 681 hold buffers (record 024).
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
