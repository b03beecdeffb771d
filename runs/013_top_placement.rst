The top's placement: regions, repair in global placement and the fanout bound (run 36)
=====================================================================================

Runs 31 and 32 left the cause of the top's poor placement open: free, global placement
scattered the ingest, prefix sum and scheduler registers up to 590 um east; fenced, their
logic stood far from them. Run 36 places the top's committed netlist (RTL names kept,
the new chain order) in eight variants on one set of slice views, on 4 threads each, and
judges each placed database with ideal clocks on placement parasitics at SS.

The slice views are trial views written from run 34's tree database (estimated
parasitics, one session a corner), since no routed slice existed on this machine when
the trials began. Their mean clock latency is 283.4 ps at SS against 262.5 ps routed,
which matters only for the clock-tree figures below.

Causes
------

Three things in the flow, each visible in the tool's own lines.

1. The regions fence only named registers. Flat synthesis leaves the logic without its
   unit's name (``_63815_``), and global placement keeps every cell outside a group out
   of all regions. So the logic between the fenced registers was pushed out of their
   region. With the ``west_logic`` region of run 32, the scheduler's ``fill`` path (36a)
   went out and back through 406, 161, 145, 126, 280 and 238 ps of wire::

     2   14.2   59.9  406.3  536.6 v place52540/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   16.0   45.5  280.0 1688.3 v place37749/Y (BUFx12f_ASAP7_75t_SL)
                                                 -1476.6   slack (VIOLATED)

2. Timing-driven global placement keeps its own repair (``keep resizer changes at: 1``,
   the flow's default), and its first pass ran at 63% overflow::

     [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     [INFO GPL-0101]    Iter: 217, overflow: 0.632, keep resizer changes at: 1, HPWL: 1510295797
     [INFO GPL-0107] Timing-driven: repair_design delta area: 686.323 um^2 (+23.44%)

   Buffers made on a placement that had not yet spread stayed in it (21,581 in the
   second pass of 36a).

3. Without a fanout bound, repair drives a high-fanout net through a chain. The return
   merge's FIFO read pointers have 1,048 loads over 610 um, and repair gave them chains
   of 40 BUFx12f (``load_slew59369`` and so on, 17 ps each) in 36c. Timing-driven
   placement then weighed the nets by the timing of those chains.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Repair in global placement
     - Fanout bound
     - Cells (buffers)
     - WNS (ps)
     - TNS (ps)
   * - 36a
     - five (committed)
     - kept
     - none
     - 85,891 (46,305)
     - -1,476.6
     - -1,374,286
   * - 36b
     - five
     - virtual
     - none
     - stopped in repair (-1,719 there); wirelength after the second pass 2.90e9
     -
     -
   * - 36c
     - four (no ``west_logic``)
     - virtual
     - none
     - 76,528 (36,940)
     - -681.3
     - -720,582
   * - 36d
     - four
     - virtual
     - repair after placement
     - stopped in repair (-1,199 there)
     -
     -
   * - 36e
     - four
     - virtual
     - placement and repair
     - stopped by mistake in repair (-922 there)
     -
     -
   * - 36f
     - none
     - virtual
     - placement and repair
     - 55,027 (15,441)
     - -590.9
     - -228,129
   * - 36g
     - five, with each region's logic cones
     - virtual
     - repair after placement
     - 58,106 (18,520)
     - -2,375.6
     - -985,230
   * - 36h
     - return merge and register port, with their logic cones
     - virtual
     - repair after placement
     - 53,399 (13,811)
     - -130.5
     - -13,804
   * - 36i
     - 36h, with a soft placement blockage over the channel between the slice rows
     - virtual
     - repair after placement
     - 53,653 (14,067)
     - -55.7
     - -556
   * - 36j
     - 36h and the west face (key reader, broadcast), each with its logic cones
     - virtual
     - repair after placement
     - 52,503 (12,917)
     - -141.6
     - -14,739

Wirelength after the second timing-driven pass: 2.90e9 (36b), 1.26e9 (36c), 1.00e9
(36f). Repair after placement found 8,701 slew violations and inserted 30,340 buffers in
36c, and 3,022 and 10,353 in 36f. 36g with the bound in global placement as well stopped
with the resizer crash of run 10 (``[CRITICAL RSZ-2008] buffering pin _54183_/Y: wire
step options empty``); without it, it placed to the end.

In 36h the two regions took 7,976 and 3,169 cells of their registers' logic
(``Region return_merge takes 7976 cells of its registers' logic.``), and repair after
placement found 2,893 slew violations and inserted 8,330 buffers. Its worst setup paths
are the register file's settings from the reset branch (-130.5 ps), through NAND2x1 and
OR3x1 gates at 140 to 240 ps of slew that repair had not yet sized, not wire.

Where the registers stand (x in um, the die is 593 um wide; the slice block starts at
about 150 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - 36c: mean, 90th percentile, max
     - 36f: mean, 90th percentile, max
     - 36h: mean, 90th percentile, max
   * - ingest
     - 92, 181, 288
     - 67, 75, 76
     - 64, 74, 76
   * - prefix sum
     - 152, 350, 452
     - 41, 72, 76
     - 58, 74, 78
   * - run scheduler
     - 119, 317, 454
     - 51, 77, 102
     - 62, 76, 81
   * - key reader
     - 131, 138, 140
     - 129, 150, 170
     - 128, 138, 155
   * - broadcast
     - 136, 139, 139
     - 240, 354, 361
     - 237, 353, 361
   * - register file
     - 95, 134, 140
     - 180, 355, 362
     - 97, 136, 141
   * - return merge
     - 188, 292, 297
     - 206, 360, 430
     - 198, 280, 296

Free, with virtual repair and the bound (36f), the ingest, prefix sum and scheduler stay
around the SRAM cluster, and the broadcast registers move into the channel between the
slice rows, beside the inner slices' pins. The register file's settings follow their
slice pins, as the note on the removed register-port region said, and the return merge spreads along the south
strip. Its FIFO read mux is 36f's worst path (-590.9 ps, the read pointer through a
fanout tree and then 190 and 272 ps in single-drive gates whose loads are far away).

.. figure:: img/barasat_jpe_run36f_placed.png

   Trial 36f, placed (``scripts/layout_picture.tcl`` on ``3_place.odb``; macros blue,
   buffers yellow, registers green).

.. figure:: img/barasat_jpe_run36h_placed.png

   Trial 36h, placed: the return merge under the block's south-west corner and the
   register port in the die's south-west corner, each with its logic.

Change
------

Global routing decides between them (run 37, below): 36j's configuration is committed.
36h's configuration was committed first: ``top_floorplan.tcl`` keeps the return merge and
register port regions and adds to each group the combinational cells that only its
registers reach (forward or backward through logic, over nets of at most 64 pins);
``place.mk`` sets ``GPL_KEEP_OVERFLOW = 0``; ``resize_prepare.tcl`` reads
``place_fanout.tcl`` (a fanout bound of 32) ahead of repair. An intermediate commit had
36f's configuration. The clock-tree trial below ran on 36f, before 36h was placed. 36i's blockage, over the
middle channel and the channel between the slice columns together, first stopped global
placement (``[ERROR GPL-0305] RePlAce diverged``); over the middle channel alone it
placed, but the broadcast registers still stood in that channel (x 239 um mean, 90th
percentile 354 um), so it was dropped. In 36j they stand on the west face (x 137 um
mean, 141 um max).

Clock tree on 36f
-----------------

The committed tree stage on 36f cut the west and east groups into four bands of equal
height. The free placement left 2,005 clock pins in one west band, whose head set the
whole tree's target::

  [INFO FLW-0954] Clock head west_1 at (63.4, 149.0) um: 2005 clock pins, 1 repeaters on its spine
  [INFO FLW-0958] Balance round 4: target 740.3 ps (slow), set by clock_head_west_147090; earliest 701.1 ps
  [INFO FLW-0951] u_slice_0 clock pin at 439.3 ps, its sinks at 722.7 ps (slow)

``top_clock_prepare.tcl`` now cuts each of those groups from south to north into bands
of at most 600 pins. On the same placement (run 37)::

  [INFO FLW-0954] Clock head west_2 at (54.5, 134.5) um: 504 clock pins, 1 repeaters on its spine
  [INFO FLW-0958] Balance round 4: target 714.4 ps (slow), set by clock_gate_branch47062; earliest 674.5 ps
  [INFO FLW-0951] u_slice_0 clock pin at 390.7 ps, its sinks at 674.1 ps (slow)

The target is now set by a clock gate's branch, and every group still lies 75 to 95 ps
over the budget's 590 ps at SS, with the slice pins 90 ps after their 300 ps. Several of
36f's clock gates stand far from their registers' branch (the broadcast gate of slice 3
160 um from its branch buffer, the key reader's data gate 114 um).

The same tree stage on 36h (run 37b), where the return merge's gates stand with their
FIFOs::

  [INFO FLW-0958] Balance round 3: target 606.1 ps (slow), set by clock_gate_branch44552; earliest 566.2 ps
  [INFO FLW-0951] u_slice_0 clock pin at 317.3 ps, its sinks at 600.7 ps (slow)
  [INFO FLW-0952] Top registers east_2 at 567.8 ps mean (slow)
  [INFO FLW-0952] Top registers south at 587.4 ps mean (slow)

These trial views put the slice's sinks 283.4 ps after its pin; the routed slice of run
29 put them 262.5 ps after it, so on the final views the slice sinks would come about
20 ps earlier. All on placement parasitics: the slice pins are 2 ps outside the budget's
300 +- 15 ps, and the top's groups lie between 568 and 587 ps, inside 590.

Global route (run 37)
---------------------

Each trial went through the committed tree stage and the top's global route with its
committed layer and rule settings, on 4 threads. Total overflow from the router's
congestion reports (``congestion-5.rpt``, ``congestion-10.rpt``), by 50 um square:

.. list-table::
   :header-rows: 1

   * - Placement
     - Iteration 5
     - Iteration 10
     - Where
   * - 36f (no regions)
     - 66,660 (66,584 horizontal)
     - stopped
     - the channel between the slice rows, x 300 to 450 um (47,581)
   * - 36h
     - 51,946
     - 6,556
     - the north strip at x 150 to 250 um and the middle channel at iteration 5; the middle channel, x 300 to 400 um, at iteration 10
   * - 36j
     - 14,772
     - 985 (then stopped)
     - over the east slices, x 350 to 450 um, y 150 to 250 um (the wires across the slices on M6)

The broadcast registers in the middle channel (36f, 36h) drive their slices' pins
through the one channel where the top has rows and only M6 crosses the slices. On the
west face (36j) their wires run over the inner slices on M6 as the floorplan intends,
and the overflow at the fifth iteration is 3.5 times lower.

The tree stage on 36j::

  [INFO FLW-0958] Balance round 6: target 591.4 ps (slow), set by clock_head_east_041495; earliest 551.6 ps
  [INFO FLW-0951] u_slice_0 clock pin at 278.3 ps, its sinks at 561.7 ps (slow)
  [INFO FLW-0952] Top registers north at 553.9 ps mean (slow)
  [INFO FLW-0952] Top registers east_0 at 591.4 ps mean (slow)

All groups lie between 554 and 591 ps at SS on placement parasitics, and the slice pins
are 0.3 ps apart, 22 ps ahead of the budget's 300 ps (trial views, 283.4 ps inside the
slice). Hold repair after the tree inserted 7,603 buffers (36h: 8,621).

The committed flow on run 34's views (run 38)
---------------------------------------------

Run 38 is the committed flow (8 threads) from the top's synthesis on run 34's slice
views, through the tree stage; it was not routed in this session. Placed, with ideal
clocks on placement parasitics at SS (the same judge as the trials): 52,514 cells
(12,928 buffers), setup -143.0 ps, TNS -13,891 ps; the three regions took 5,970, 7,976
and 3,169 cells of their logic, and repair found 2,925 slew violations and inserted
7,122 buffers. The tree stage::

  [INFO FLW-0958] Balance round 6: target 602.7 ps (slow), set by clock_head_east_041573; earliest 563.0 ps
  [INFO FLW-0951] u_slice_0 clock pin at 316.7 ps, its sinks at 570.4 ps (slow)
  [INFO FLW-0952] Top registers west_2 at 565.2 ps mean (slow)
  [INFO FLW-0952] Top registers east_0 at 602.7 ps mean (slow)
  [INFO FLW-0952] Top registers east_2 at 598.9 ps mean (slow)
  [INFO RSZ-0032] Inserted 7082 hold buffers.

The four slice pins are 0.3 ps apart at 316.7 ps (budget 300 +- 15 ps), the slices'
sinks at 570.4 ps, and the top's groups between 565 and 603 ps: the two outer east
bands, at the end of the spine from the root on the west face to the east hub, lie 9 and
13 ps over the budget's 590 ps. After the stage's repair, hold missed by 48.7 ps at
``ret_data_pin[622]`` and setup by 1,341 ps at ``scan_out[3]``, a shift path that the
flow times at the core clock once ``scan_en`` is free. All on placement parasitics.

Read again after the stage, with the tree stage's repair and legalization in place, on
placement parasitics with the platform's wire resistance (``top_clock_report.tcl`` on
``4_cts.odb``, both corners loaded), the top's registers spread much wider than the
balancing report says::

  u_slice_0/core_clk                slow   295.7 (sinks   549.4)  fast   219.7 (sinks   400.4)
  all top registers                 slow n 11639 min 323.8 mean 542.4 max 650.4 spread 326.6
  clock_head_west_441571            slow n   294 min 565.0 mean 626.1 max 650.4 spread  85.4
  clock_head_west_541572            slow n   555 min 498.9 mean 562.2 max 637.7 spread 138.8
  other                             slow n   275 min 323.8 mean 471.9 max 548.1 spread 224.3

``other`` are 275 registers whose clock reaches no head or gate branch. Two west bands
spread by 85 and 139 ps under their heads. Neither is seen by the balancing, which
reads the groups' means before repair. These are the next items for the top's tree. The
same report now runs after the top's global route (``POST_GLOBAL_ROUTE_TCL``), so that
the next route gives these figures on global-route parasitics.

Run 38's global route (8 threads, the committed settings) had not finished when this
record was written. Its congestion reports::

  iteration 5:  26,148 overflow in 10,057 gcells (26,067 horizontal)
  iteration 10:  7,589 overflow in  6,301 gcells, most at x 350 to 500 um, y 200 to 250 um

That is worse than trial 36j (14,772 and 985) on the same placement settings with the
trial views, and the overflow sits again along the channel between the slice rows,
where a line of buffers stands after the tree stage (yellow in the picture below). Why the two differ was not found before the stop.

.. figure:: img/barasat_jpe_run38_cts.png

   Run 38 after the tree stage (``scripts/layout_picture.tcl`` on ``4_cts.odb``).
