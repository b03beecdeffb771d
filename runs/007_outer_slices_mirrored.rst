Top routing: the outer slices mirrored, and the key reader's pair select
=======================================================================

Run 17's global routing kept 4,279 overflows at iteration 15, nearly all horizontal and
across the inner slices' west edge (x = 150 to 175 um, y = 150 to 300 um). A slice has
its 256 broadcast, 96 settings and 256 merge pins in the lowest 62 um of its west face,
on M4 at twice the track pitch, and its link pins at the same height on the east face.
With the south row mirrored about x and the north row not, all four slices had those
bands at the middle channel. Over a slice the top has only M6 across, so the outer
slices' 1,216 west wires had to cross the inner slices on M6 in the same two 60 um
bands that the inner slices' own 1,216 pins take on M4 beside them. A 60 um band holds
about 650 M6 tracks after the platform's 0.25 adjustment and the power straps.

Runs 18 to 20: trials at global route on run 17's clock tree
------------------------------------------------------------

All three start from run 17's ``4_cts.odb`` (8 threads for run 18, 4 for the trials).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at iteration 5
     - at 10
     - at 15
   * - 18
     - none (run 17 again)
     - 14,625
     - 9,300
     - 4,279
   * - 19
     - adjustment 0.05 on M6 and M7 (0.25 below)
     - 14,999
     -
     -
   * - 20
     - outer slices mirrored the other way (north MX, south R0)
     - 10,354
     - 3,474
     - 1,911

Run 18 repeated run 17 exactly at every report, so the runs are deterministic at a fixed
thread count. More M6 and M7 capacity (run 19) changed nothing, since the demand was
concentrated in the pin bands and not short of tracks over the whole slice. Mirroring
the outer slices (run 20) put their pin bands 100 um above and below the inner slices'
bands, so the wires across the inner slices run beside the inner slices' own pins.
The three trials were stopped at iterations 6, 19 and 16.

Run 20's first attempt stopped in pin access::

  [ERROR DRT-0073] No access point for u_slice_1/bc_bank_free (pack_slice).
  [ERROR DRT-0073] No access point for u_slice_3/bc_bank_free (pack_slice).

The slice's height (151.74 um) is not a multiple of the M4 pitch (48 nm), so its pins
are on the top's M4 tracks in one orientation only. A slice mirrored the other way now
moves by the remainder, 12 nm, away from the middle channel (``top_floorplan.tcl``).

Two changes for the rebuild
---------------------------

- Floorplan: the outer slices are mirrored as in run 20, and each slice's link pins at
  the east edge are spread over a 110 um band centred on that slice's own link pins
  (the inner slices' on M6, the outer slices' on M4).
- RTL: the key reader chooses the low line of the rotated pair ahead of its read
  registers. Runs 16 and 17 had placed the path from a lane's pair select through the
  pair multiplexer and the rotation at -159.9 and -29.8 ps::

    -159.9 ps  depth 19  u_key_reader.g_lane[7].pair$_DFFE_PP_/QN -> u_key_reader.line_data[179]$_DFF_P_/D

  The second read register now loads the previous line or the new one on the read
  clock, so the pair selects and their fanout leave the rotation path. Latency and
  flop count stay the same. ``signoff run signoff/barasat_jpe.toml --only
  lock,design,bench,mutants,coverage`` passed on the new RTL (bench 16 of 16, mutants
  2 of 2, coverage 3 of 3).

Run 21: the key reader's region over the block's full height
------------------------------------------------------------

The first rebuild also stretched the key reader and broadcast region from 200 um to the
block's full height (316 um), so that the outer slices' broadcast registers could stand
level with their pins. Global placement spreads a fenced group over its region, and the
key reader's rotation came apart::

  cells 77689 (flops 11758, clock gates 25, buffers 37823), taps 14995, macros 8
  slow: setup WNS -1097.1 ps, TNS -1273749.7 ps; hold WNS 0.0 ps
   -1097.1 ps  depth 23  u_key_reader.g_lane[2].rotate[1]$_DFFE_PP_/QN -> u_key_reader.line_data[69]$_DFF_P_/D
   -1093.2 ps  depth 23  _68780_/QN -> u_index_store.g_bank[1].u_index.u_macro/addr_in[0]

The run was stopped at the clock tree, and the region went back to 200 um.

Run 22: the rebuild
-------------------

``make top-route`` from synthesis, with run 13's slice.

Placed::

  cells 52257 (flops 11758, clock gates 25, buffers 12391), taps 14995, macros 8
  SLVT 2.2% of cells
  utilization 52.4% (cells and taps 9378 um2, macros 131697 um2, core 269037 um2)
  slow: setup WNS -26.3 ps, TNS -154.2 ps; hold WNS 0.0 ps
    -26.3 ps  depth 14  u_key_reader.g_lane[2].rotate[1]$_DFFE_PP_/QN -> u_key_reader.line_data[86]$_DFF_P_/D
    -22.7 ps  depth  3  u_ingest.in_tready$_SDFF_PP0_/QN -> in_tready

Clock tree::

  [INFO FLW-0958] Balance round 4: target 608.7 ps (slow), set by clock_branch_u_slice_334488; earliest 570.8 ps
  [INFO FLW-0951] u_slice_0 clock pin at 315.3 ps, its sinks at 579.9 ps (slow)
  [INFO FLW-0951] u_slice_1 clock pin at 343.9 ps, its sinks at 608.5 ps (slow)
  [INFO FLW-0951] u_slice_2 clock pin at 319.5 ps, its sinks at 584.1 ps (slow)
  [INFO FLW-0951] u_slice_3 clock pin at 344.1 ps, its sinks at 608.7 ps (slow)
  [INFO FLW-0952] Top registers west at 571.1 ps mean (slow)
  [INFO RSZ-0032] Inserted 6589 hold buffers.

The outer slices' pins arrive 28.8 ps after the inner ones (22.6 ps in run 17), and
their sinks at 608.7 ps, over the 600 ps for the whole insertion. Both are open. After
the tree only scan paths miss setup in the flow (-149.1 ps, ``u_csr_port.addr_in[4]``
``SI``), which the flow times at the core clock.

Global routing, against run 18 at the same iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 18
     - Run 22
   * - 5
     - 14,625
     - 6,612
   * - 10
     - 9,300
     - 1,860
   * - 15
     - 4,279
     - 1,281
   * - 20
     -
     - 1,746
   * - 25
     -
     - 1,046
   * - 30
     -
     - 115

The west edge of the inner slices is no longer the hot spot. At iteration 10 the rest
lay under the block's south-west corner (return merge and the merge wires, x = 100 to
150 um and 275 um, y = 0 to 100 um) and in the key reader's strip; from iteration 20 on
it lay mostly over the north outer slice (x = 350 to 525 um, y = 250 to 300 um), where
the north inner slice's link wires cross it on M6. The first attempt at run 22's global
routing was stopped at iteration 6 and restarted from the same clock tree with
``-allow_congestion``, so that an overflow left after the 30 iterations goes to the
detailed router instead of stopping the flow. It ended with 32::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             3850620        814316           21.15%             1 /  0 /  3
  M4             3764250        756317           20.09%             1 /  0 /  4
  M6             3632526        582191           16.03%             1 /  0 / 25
  Total         24761424       4361415           17.61%             3 /  0 / 32
  [INFO GRT-0018] Total wirelength: 2727641 um
  [INFO GRT-0303] Global routing runtime = 02:34:16

The iterations grew from 3.5 to 9 minutes each, so global routing took two and a half
hours of the run. The flow's repair on global-route parasitics then crawled, since it
reroutes every net that it changes::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     64505
       3000 |     +0.0% |      12 |      57 |            35 |     61505
       6000 |     +0.0% |      64 |     260 |           136 |     58505

From 3,000 to 6,000 drivers took 17 minutes, which put the whole repair at over five
hours, so run 22 was stopped there.

Run 23: global routing without the repair
-----------------------------------------

The top's route stage now skips that repair (``SKIP_INCREMENTAL_REPAIR``), and the
routed database is to get its repair as an ECO. Global routing started again from run
22's clock tree and ended as run 22's did, with 32 overflows after 2 hours 43 minutes.
The stage then stopped without writing ``5_1_grt.odb``::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file build/barasat_jpe/reports/congestion_post_recover_power.rpt
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stock script's incremental step after power recovery runs ``global_route
-end_incremental`` without ``-allow_congestion``, so any overflow left after the main
call stops the stage. Run 22 would have met the same step after its repair. The next
global route needs either no overflow at the end or a route stage whose incremental
calls allow it; neither was tried. ``signoff run signoff/barasat_jpe.toml --early`` on
run 22's ``4_cts.odb`` passed its four groups (placement, exceptions, constrained,
sdc).

The slice pins' spread comes from the balancing step: a chain is counted at 40 ps a
buffer so that none passes the target, and the inner slices' pins, 25 to 29 ps ahead of
the outer ones, got no buffer. A finer last step (a delay cell for the remainder) is
the next change to the tree. The outer slices' own latency sets the 608.7 ps.

An ECO on the routed slice was tried for its last hold and slew misses (123 hold
buffers, 3 slew buffers, no cell or net at a port touched). Its incremental detailed
route reached about 778,000 violations at 30% of the first pass, twice, and was
stopped, so the slice stays as run 13. Every data pin over the slew limit in run 13 is
on one net (``net6215``, driven by the BUFx10 ``place6217`` with 126 loads and 106 ps of
wire delay).

.. figure:: img/barasat_jpe_run22_cts.png

   Run 22 after the clock tree (``scripts/layout_picture.tcl`` on ``4_cts.odb``). The
   east strip's port registers now stand in three groups, level with the inner slices'
   link pins at the middle and the outer slices' near the top and bottom.
