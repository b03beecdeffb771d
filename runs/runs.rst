Barasat-JPE runs
================

One row per run that reached a stage. Timing is at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks before the clock tree, 5% derate, 30 ps setup and 10 ps hold
uncertainty, scan flops and clock gates in place. WNS and TNS are setup figures, hold is
the worst hold slack, overflow is global-route overflow, and area is standard cells and
taps. Empty cells were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1
     - pack_slice
     - detailed placement
     - 0 (worst path +66)
     - 0
     - -4.6
     -
     -
     - 44,017
     - 6,593
   * - 2
     - barasat_jpe
     - detailed placement
     - -1,182
     - -229,796
     - 0
     -
     -
     - 64,398
     - 9,734
   * - 3
     - pack_slice
     - detailed placement, global route
     - 0 (worst path +100)
     - 0
     - -9.4
     - 0
     -
     - 40,341
     - 6,730
   * - 4
     - barasat_jpe
     - detailed placement
     - -1,777
     - -1,111,373
     - 0
     -
     -
     - 74,684
     - 12,823
   * - 5
     - barasat_jpe
     - detailed placement
     - -1,213
     - -611,983
     - 0
     -
     -
     - 76,886
     - 13,085
   * - 6
     - barasat_jpe
     - detailed placement
     - -1,319
     - -691,369
     - 0
     -
     -
     - 82,025
     - 13,728
   * - 7 to 10
     - pack_slice
     - clock tree, global route
     - see ``004_slice_clock_tree.rst``
     -
     -
     -
     -
     -
     -
   * - 11
     - pack_slice
     - GDS, sign-off
     - +12.5 (after routing)
     - 0
     - -4.7 (FF)
     - 0
     - 0
     - 40,706
     - 7,924
   * - 12
     - barasat_jpe
     - detailed placement
     - -103.7 (functional -57.3)
     - -322
     - 0
     -
     -
     - 53,074
     - 9,711
   * - 13
     - pack_slice
     - GDS, sign-off
     - +20.8 (after routing)
     - 0
     - -3.9 (FF)
     - 0
     - 0
     - 40,713
     - 7,997
   * - 14
     - barasat_jpe
     - clock tree, global route stopped
     - -99.1 (functional -48.9, placed)
     - -496
     - -456 (after the tree)
     - 97,183 at iteration 10
     -
     - 53,065
     - 9,704
   * - 15
     - barasat_jpe
     - clock tree (trial on run 14)
     - -158.3 (scan input)
     -
     - +8.0
     -
     -
     -
     -
   * - 16
     - barasat_jpe
     - clock tree, global route stopped
     - -159.9 (placed); -110.0 after the tree
     - -1,678 (placed)
     - -171.4 (after the tree)
     - 54,475 at iteration 10
     -
     - 52,877
     - 9,690
   * - 17
     - barasat_jpe
     - clock tree, global route (ended at iteration 15 with the session)
     - -51.8 (placed); -178.7 after the tree (scan input only)
     - -183 (placed)
     - +8.0 (after the tree)
     - 9,300 at iteration 10
     -
     - 51,693
     - 9,296
   * - 18
     - barasat_jpe
     - global route (run 17's tree, stopped at iteration 19)
     -
     -
     -
     - 4,279 at iteration 15
     -
     - 51,693
     - 9,296
   * - 19
     - barasat_jpe
     - global route (M6 and M7 at 0.05, stopped at iteration 6)
     -
     -
     -
     - 14,999 at iteration 5
     -
     - 51,693
     - 9,296
   * - 20
     - barasat_jpe
     - global route (outer slices mirrored, stopped at iteration 16)
     -
     -
     -
     - 1,911 at iteration 15
     -
     - 51,693
     - 9,296
   * - 21
     - barasat_jpe
     - detailed placement (stopped)
     - -1,097.1 (placed)
     - -1,273,750 (placed)
     - 0
     -
     -
     - 77,689
     - 14,515
   * - 22
     - barasat_jpe
     - global route (32 overflows), then stopped in repair on global-route parasitics
     - -26.3 (placed); -149.1 after the tree (scan paths only)
     - -154 (placed)
     - +1.1 (after the tree)
     - 32 (final)
     -
     - 52,257
     - 9,378
   * - 23
     - barasat_jpe
     - global route (32 overflows), stopped by GRT-0116 in the incremental step
     -
     -
     -
     - 32 (final)
     -
     - 52,257
     - 9,378
   * - 24
     - barasat_jpe
     - GDS and whole sign-off (global route by the own stage script); clock spines detoured
     - -1,607.8 (sign-off, SS); -2,570.1 on global-route parasitics
     - -705,208 (flow's final report)
     - -226.6 (sign-off, TT)
     - 32 (final)
     - 0 (router)
     - 60,404
     - 9,932
   * - 25
     - pack_slice
     - ECO on run 13's routed slice (123 hold and 3 slew buffers, routed again); database not used
     - +27.4 (extracted)
     - 0
     - +3.8 (fast, extracted)
     -
     - 23,267 (sign-off routing check, patches dropped by extraction)
     - 40,839
     -
   * - 26
     - pack_slice
     - clock-tree trials on run 13's placement
     - +14.8 (after the tree, func)
     -
     - +7.5 (after the tree)
     -
     -
     - 45,201
     - 7,244
   * - 27
     - barasat_jpe
     - clock-tree trials on run 22's placement (slice trunk)
     - -135.7 after the tree (scan paths only)
     - -1,780
     - +3.2 (fast, after the tree)
     -
     -
     -
     -
   * - 28
     - pack_slice
     - clock tree of run 26, global route, detailed route stopped twice by the memory killer (12,436 violations at the last report), then started again
     - -287.6 after the tree (scan ports at the core clock, run 13: -322.8)
     - -60,640
     -
     - 0
     - 12,436 (router, stopped)
     -
     -
   * - 29
     - pack_slice
     - GDS, ECO (setup and hold) and views; sign-off whole: 24 checks pass, clock slew and the two clock goals fail
     - +2.3 (sign-off, SS)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0 (router), drc passes
     - 48,345
     - 7,520.5
   * - 30
     - barasat_jpe
     - trials around run 13's slice views: placement, clock tree, global route three ways (30a to 30c)
     -
     -
     -
     - 1,817 after 10 iterations (30a), 5,772 (30c)
     -
     -
     -
   * - 31
     - barasat_jpe
     - trial: placement and clock tree of the netlist with kept register names and the new chain order
     - -2,817 after the tree (placement parasitics)
     - -1,301,948
     -
     -
     -
     - 97,942
     -
   * - 32
     - barasat_jpe
     - trial: placement with the ingest, prefix sum and scheduler fenced
     - -1,454.5 (ideal clocks)
     -
     -
     -
     -
     -
     -
   * - 33
     - barasat_jpe
     - clock tree around run 29's slice views; global route started
     -
     -
     -
     -
     -
     -
     -
   * - 34
     - pack_slice
     - rebuilt from synthesis with the committed flow on a new machine (8 threads): routed, ECO, final, views, whole sign-off (OPEN: clocks and goals)
     - +2.3 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0 (router), drc passes
     - 48,345
     - 7,520.5
   * - 35
     - pack_slice
     - trials: five tree variants on run 34's placement, read on global-route parasitics (35a to 35f)
     -
     -
     -
     -
     -
     -
     -
   * - 36
     - barasat_jpe
     - trials: eight placements of the committed netlist on trial slice views (36a to 36h)
     - -1,476.6 (36a, committed) to -130.5 (36h), ideal clocks
     - -1,374,286 (36a) to -13,804 (36h)
     -
     -
     -
     - 85,891 (36a) to 53,399 (36h)
     -
   * - 37
     - barasat_jpe
     - trials: clock tree on 36f (west and east bands of at most 600 pins), global route; clock tree on 36h
     -
     -
     -
     -
     -
     -
     -
   * - 38
     - barasat_jpe
     - committed flow on run 34's views: placement and clock tree; global route stopped after about 2 h 10 min (624 overflows at iteration 25, then GRT-0273 and a new round)
     - -143.0 (placed, ideal clocks)
     - -13,891
     - -48.7 (after the tree, placement parasitics)
     -
     -
     - 52,514 (placed)
     -
   * - 39
     - barasat_jpe
     - trials on run 38's placement (4 threads): compact clock groups (39a), scan_en free in repair (39b), SLVT balance chains (39c)
     - -524.0 (39c, after the tree, scan_out shift path at the core clock)
     -
     - -2.4 (39c, after the tree)
     -
     -
     -
     -
   * - 40
     - barasat_jpe
     - 39c and two repair_design passes (8 threads): placement, tree; global route stopped at iteration 18 (62,619 overflows at 15)
     - -171.6 (placed, ideal clocks)
     - -17,669
     - -6.9 (after the tree)
     -
     -
     - 52,596 (placed)
     -
   * - 41
     - barasat_jpe
     - run 40 with a placement blockage over the middle channel: global placement diverged (GPL-0305)
     -
     -
     -
     -
     -
     -
     -
   * - 42
     - barasat_jpe
     - trial (4 threads): run 40 with a keep-out region over the middle channel; global route 46,708 overflows at iteration 5 (not taken)
     - -124.6 (placed, ideal clocks)
     - -1,581
     -
     -
     -
     - 51,465 (placed)
     -
   * - 43
     - barasat_jpe
     - run 40 with the inner slices' port bands of 160 um (8 threads): placement, tree, global route (51,112 overflows at iteration 5, 2,271 at 10, 1,001 at 15, 32,075 at 20, on clock nets), stopped at iteration 20
     - -167.0 (placed, ideal clocks)
     - -20,862
     - -34.4 (after the tree)
     -
     -
     - 53,606 (placed)
     -
   * - 44
     - barasat_jpe
     - trial (4 threads): global route of run 43's tree database with the balance chains' nets on the default rule (278 overflows at iteration 5)
     -
     -
     -
     -
     -
     -
     -
   * - 45
     - barasat_jpe
     - committed flow (8 threads): run 43's tree database, global route with the chains' nets on the default rule and 10 extra iterations a round: 278 overflows at iteration 5, four rules dropped (GRT-0273), 367 overflows at the end (46 min); tree on global-route parasitics: top registers 395.1 to 619.9 ps at SS, slice sinks about 500 ps; detailed route stopped in its second pass (48,504 violations after the first)
     -
     -
     -
     -
     -
     -
     -
   * - 46
     - barasat_jpe
     - committed flow (8 threads): run 45's tree database, global route, then the clock balance on global-route parasitics (three rounds, 57 groups changed, 160 buffers added and 31 taken out); top registers 492.5 to 529.3 ps at SS and 311.3 to 355.1 ps at FF against slice sinks at 500.6 and 341.0 ps; not routed in detail
     -
     -
     -
     - 367
     -
     -
     -
   * - 47
     - barasat_jpe
     - trial (4 threads): run 46's flow with M6 and M7 not derated, on run 45's tree database; global route with no overflow after 4 extra iterations (3 min 51 s), no rule taken off; after the trim top registers 486.7 to 531.7 ps at SS and 313.5 to 345.2 ps at FF
     -
     -
     -
     - 0
     -
     -
     -
   * - 48
     - barasat_jpe
     - committed flow (8 threads) on run 45's tree database: global route with no overflow (3 min 42 s) and the trim, the same figures as trial 47; setup -268.4 ps at SS and hold -9.4 ps (worst corner) on trial 47's global-route parasitics, no repair after the global route; not routed in detail
     - -268
     - -35,477
     - -9.4
     - 0
     -
     -
     -
   * - 49
     - barasat_jpe
     - committed flow (8 threads) from synthesis: setup repair in the functional mode, delay cells for hold only, outer slices' crossing buffers at the block's west face, the scan inputs false in ``func``; placement +0.2 ps (ideal clocks), tree stage -23.2 ps (placement parasitics); global route with no overflow (19 min 25 s), then repair on its parasitics (-401.6 ps before); top registers 470.6 to 501.2 ps at SS against slice sinks at 475.5 ps; detailed route stopped in its third pass (87,280 violations after the first, 59,644 after the second, 58,492 at 80% of the third)
     - -108.4 (global route)
     - -1,464
     - +6.3
     - 0
     -
     -
     -
   * - t50b
     - barasat_jpe
     - trial at 6 threads: run 50's floorplan and merge wires at the platform's placement density of 0.60; fullest 20 um bin 86% after the global route (54 overflows left, 9 min 50 s)
     - -35.8 (global route)
     - -168
     - +8.1
     - 54
     -
     -
     -
   * - 50
     - barasat_jpe
     - committed flow (8 threads) from the floorplan: return merge region from 40 um west to 260 um east of the block's west face (no longer overlapping the register port's), placement density 0.45, outer slices' merge wires down the channel between the slice columns; placement +0.003 ps, tree stage +0.019 ps; global route 5 min 52 s, then repair on its parasitics (-97.2 ps before); fullest 20 um bin 65% (run 49: 99%); top registers 515.1 to 555.7 ps at SS against slice sinks at 525.9 ps; detailed route stopped in its third pass (35,710 violations after the first, 11,212 after the second, 6,108 of them rectangle-only markers on the double-width clock nets)
     - -14.2 (global route)
     - -40
     - +8.0
     - 43
     -
     -
     -
   * - 51
     - barasat_jpe
     - committed flow (8 threads) from run 50's tree database: clock rule twice the width on M6 and M7 only; global route 5 min 37 s, then repair on its parasitics: -113.0 ps (one hold buffer on ``cfg_enable``'s shared net; -14.3 ps without it); detailed route clean after seven passes (24,846 violations after the first, 3,092 after the second), 1 h 56 min 55 s, peak 28.5 GB; first report on extracted parasitics: hold -15.45 ps at FF, 549 slew pins
     - -113.0 (global route)
     - -186
     - +8.1
     - 80
     - 0 (router)
     -
     -
   * - 51 (ECO)
     - barasat_jpe
     - run 51's ECO (640155c, 8 threads, 1 h 52 min, peak 31.2 GB: 497 buffers from electrical repair, setup and hold repair, 65,658 nets routed again, router clean after seven passes), final stage and the whole sign-off: setup -531 ps at SS (through buffers that the ECO sized with no wire), output setup -36.9 ps, hold -4.5 ps at FF, 135 slew pins, drop 4.98% at the slices, 54 drc markers of the double-width clock rule (M6.W.3, M7.W.3), equiv, rtl, constrained, clocks and lvs pass; flat timing -692.2 ps (SS), insertion 604.2 ps, slice pins 11.1 ps apart at SS and 10.7 ps at FF
     - -531 (sign-off)
     - -8,524
     - -4.5 (FF)
     - 80
     - 54 (sign-off, 552 windows)
     - 63,633
     - 10,779
   * - 52
     - barasat_jpe
     - committed flow (0d1eb96, 8 threads) from run 51's placement: every spine, root, head and cluster buffer centred on an M5 strap pair, the root in the spines' column; global route with no overflow, then repair on its parasitics (-99.4 ps before); slice clock pins 279.8 to 281.8 ps at SS and 183.2 to 185.4 ps at FF, top registers 521.5 to 566.9 ps at SS; not routed in detail
     - -24.9 (global route)
     - -170
     - +8.0
     - 0
     -
     -
     -
   * - 53
     - barasat_jpe
     - committed flow from synthesis (c73e36f to the global route, 5144435 from the detailed route on): M5 pairs every 5.4 um; global route with 39 overflows (38 on M6), then repair on its parasitics (-176.4 ps before); slice clock pins 268.8 to 284.7 ps at SS (15.9 ps apart) and 170.2 to 187.5 ps at FF, top registers 518.6 to 561.1 ps at SS; detailed route and ECO (with buffers sized to their wires): detailed route clean after eight passes (25,549 after the first, 1 h 46 min, peak 23.5 GB); ECO (478 buffers from electrical repair, 334 sized up to their wires, 11 hold buffers made plain, 23 hold buffers, 3 delay cells from mending; router clean), final stage, and ``signoff run --only slack,electrical``: setup -379.3 ps at SS (12 endpoints, return-link wires into ``u_slice_2``), output setup -244.1 ps (``snd0_last``), hold -6.4 ps at SS, 67 slew pins (worst 0.764 ns), no capacitance pin over
     - -379.3 (sign-off, after the ECO)
     - -1,178
     - -6.4
     - 39
     - 0 (router)
     -
     -
   * - 54
     - barasat_jpe
     - committed flow (ae98f81, 8 threads) from synthesis: M5 and M6 pairs every 5.4 um, M7 every 10.8 um, M8 and M9 2.0 um wide every 12.5 um, clock rule at the default width; global route 20 min 32 s with 149 overflows (144 on M6), then repair on its parasitics (-219.4 ps before); slice sinks 546.1 to 557.7 ps at SS; not routed
     - -153.3 (global route)
     - -22,070
     - +8.2
     - 149
     -
     -
     -
   * - 55
     - pack_slice
     - committed flow (0859cf1, RTL before the mends of record 020, 8 threads) from synthesis on a new machine, as the base of trial 57: routed clean (1 h 33 min, peak 22.2 GB), ECO not run, final stage and views from the routed database
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - 56
     - pack_slice
     - committed flow (2489f6d, mended RTL, 8 threads) from synthesis: global route with setup met and hold +8.0 ps after repair (1,438 hold buffers); detailed route clean (1 h 10 min, peak 22.9 GB); ECO (316 cells added, whole reroute clean after 12 passes, 1 h 45 min); final stage, views and the whole sign-off: 25 pass, slack fails on one output port (snd_data[4], -18.0 ps at SS), clocks and goals open (slew 105.9 ps at TT on 231 pins, mean 264.1 ps, spread 58.2 ps), record fails (not run with --record)
     - -18.0 (sign-off, output)
     - -18.0
     - +0.68 (sign-off)
     - 0
     - 0 (router), drc passes
     - 47,368
     - 7,421.6
   * - 57
     - barasat_jpe
     - trial: the top of 0859cf1 placed around run 55's views, grid rebuilt on the placed database and routed globally without a clock tree (grid C and a variant, record 020)
     -
     -
     -
     - 10 (grid C), 3 (variant)
     -
     -
     -
   * - 58
     - barasat_jpe
     - trial: the top of 2489f6d (mended RTL, committed flow) through its tree stage around run 55's views, then its global route with the committed clock rule (stopped after 60 min, rule dropped from eight clock nets, 247 overflows at the last fifth iteration) and with the rule's spacing on M5 and M7 only (58b: 33 min, 93 overflows, 85 on M6; slice sinks 558.8 ps at SS)
     -
     -
     -
     - 93 (58b)
     -
     -
     -
   * - 59
     - barasat_jpe
     - committed flow (279f050, mended RTL, 8 threads) around run 56's views: clock rule's spacing on M5 and M7 only; global route 39 min, 105 overflows (102 on M6, at the channels' crossing), rule taken off five clock nets; repair on its parasitics: setup -6.5 ps, hold +8.2 ps, 37 slew pins over; detailed route clean after 12 passes (2 h 59 min, peak 25.9 GB); ECO not run: finish stage by hand on the routed database, then the whole sign-off and flat timing (record 021)
     - -48.0 (sign-off, SS)
     -
     - -31.6 (sign-off, SS)
     - 105
     - 0 (router)
     - 64,023
     - 10,449
   * - 60
     - pack_slice
     - committed flow (61e42dd, RTL with the standing turn's credit; 8 threads) from synthesis: global route with no overflow, setup met, 1,170 hold buffers; detailed route clean after nine passes (1 h 30 min, peak 23.3 GB); ECO (one output port's cone opened, 201 hold buffers, whole reroute clean after eight passes); final stage, views and the whole sign-off with --record: 25 pass, every setup and hold item passes, slack listed as failed only for run 56's pending row (removed), clocks and goals open (slew 163.7 ps at TT on 214 pins, mean 258.2 ps, spread 64.8 ps) (record 022)
     - +2.2 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (router), drc passes
     - 48,941
     - 7,699.5
   * - 61
     - barasat_jpe
     - run 59's tree database (run 56's views), global route weighing wire resistance (8 threads): 133 overflows (130 on M6), rule taken off five clock nets; repair on its parasitics: setup -4.1 ps, hold +8.2 ps, 19 slew pins over; the two traced crossing nets on M6 and M7; detailed route clean after 12 passes (3 h 04 min, peak 25.9 GB) (record 022); then the committed ECO on run 60's views (511 slew buffers, 142 resized, 29 hold cells; the whole top routed again, clean after nine passes, 2 h 47 min, peak 27.6 GB), final stage, the whole sign-off with --record and flat timing: the reroute detoured 155 nets by over 100 um (55 before), and setup fell to -1018.4 ps on the views and -1397.1 ps flat; every hold item passes (record 023)
     - -1018.4 (sign-off, SS)
     - -14190
     - hold items pass (sign-off)
     - 133
     - 0 (router)
     - 64,662
     - 10,550.4

Records of the runs that decided something:

- ``001_first_synthesis.rst``: cell counts and the choice of ``DESTS_PER_SLICE`` (runs 1 and 2)
- ``002_slice_placement.rst``: the slice placed on its floorplan (runs 1 and 3)
- ``003_top_placement.rst``: the top placed around four slices, and why it misses (runs 2, 4, 5 and 6)
- ``004_slice_clock_tree.rst``: the slice's clock tree, hold repair and routing overflow (runs 7 to 10)
- ``005_first_pass.rst``: the slice routed and signed off whole, and the top's clock structure (runs 11 and 12)
- ``006_rebuild_and_top_clock.rst``: the rebuild, the slice signed off whole again, the top's clock gates, SRAM feeds and balancing, and the east strip (runs 13 to 17)
- ``007_outer_slices_mirrored.rst``: the outer slices mirrored against the overflow at the inner slices' west edge, the key reader's pair choice ahead of its registers, and the top's routing (runs 18 to 23)
- ``008_clock_trees_and_slice_eco.rst``: the slice's ECO on its routed database, and clock-tree trials at both levels (runs 25 to 27)
- ``009_top_routing.rst``: the top's global route saved, its clock spines detoured, and its detailed route (runs 24 and 28)
- ``010_register_names.rst``: the top's register names kept through synthesis, and the rtl check from synthesis to placement (run 24's databases and a placement trial)
- ``011_slice_closure.rst``: the slice routed with its new tree, the fanout bound and its ECO (run 29)
- ``012_top_clock_routing.rst``: the top's clock nets on their own layers, and the top's placement trials (runs 30 to 33)
- ``013_top_placement.rst``: the top's placement regions, repair inside global placement and the fanout bound, and the tree's bands on the new placement (runs 36 to 38)
- ``014_slice_tree_trials.rst``: the slice's tree variants on global-route parasitics, the third attempt at its clock misses (runs 34 and 35)
- ``015_top_clock_groups_and_channel.rst``: the top's clock groups, balance chains and electrical repair, and the overflow at the channel between the slice rows (runs 38 to 45)
- ``016_top_clock_trim.rst``: the top's clock balance on global-route parasitics, and the last overflow (runs 45 to 48)
- ``017_top_timing_causes.rst``: the top's setup misses at their causes, repair in the functional mode and on the global route (runs 48 and 49)
- ``018_top_density.rst``: the top's cell density behind run 49's detailed route, the return merge's region, the outer slices' merge wires and the clock rule's width, and the first clean detailed route since run 24 (runs 50 and 51)
- ``019_top_eco_and_grid.rst``: the top's ECO and its first whole sign-off since run 24, the clock buffers on the power straps, the ECO's new buffers sized to their wires, and the grid for the slices' current (runs 51 to 54)
- ``020_rtl_mends_and_rebuild.rst``: four RTL mends after freeze with their testbench scenarios, stricter register-port exceptions and flat-timing derate, the rebuild on a new machine, the top's grid without a clock tree, and the mended top's global route (runs 55 to 58)
- ``021_top_routed_without_eco.rst``: the mended top routed around run 56's views with the clock rule's spacing off M6, its sign-off and flat timing without the ECO, and the slice's ECO opening the cones of output ports that miss setup (run 59)
- ``022_standing_turn_and_top_route.rst``: the credit of a rank whose turn stands open at rest, with its testbench scenario, model rule and mutant test; the slice built again from synthesis and signed off (run 60); the top's global route weighing wire resistance, and its detailed route (run 61)
- ``023_top_eco_around_run60.rst``: the causes of the top's flat setup misses, the top's ECO around run 60's slice and the detours of its whole reroute, its sign-off and flat timing (run 61)
- ``024_eco_routes_own_nets.rst``: the ECO rewritten to route only its own nets with every other wire held, the slice's slow clock leaves split, the block abstract taken from the current LEF, and the trials on runs 60 and 61 that shaped them

Run 1 and 2 were made on the RTL before the return path's second revision; runs 3 to 6
on the RTL with gated register FIFOs, the 24-beat current-rank FIFO and gated broadcast
registers. Run 6 is the committed flow.
