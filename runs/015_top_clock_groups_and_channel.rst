The top's clock groups, delay chains and the channel between the slice rows (runs 38 to 45)
===========================================================================================

Run 38 (the committed flow of the previous record, 8 threads, run 34's slice views)
placed the top and built its tree, and its global route had not finished. This record
reads its tree after the stage's repair and its global route until it was stopped, and
follows the causes it showed through trials on its placement (run 39, 4 threads), two
runs of the amended flow at 8 threads (runs 40 and 41), a trial of a keep-out over the
middle channel (run 42, 4 threads), run 43 at 8 threads, a trial of the clock rule on the
balance chains (run 44) and run 45, the committed flow at 8 threads.

Every clock figure here is on placement parasitics at SS and FF (``top_clock_report.tcl``
read on the tree database), unless the line says global route. The slice's sinks are its
clock pin plus the slice views' mean insertion (253.7 ps at SS, 180.7 ps at FF, run 34).

Run 38's tree after repair
--------------------------

Read on its tree database, run 38's top registers spread from 323.8 to 650.4 ps at SS.
275 registers had no head above them: walking up from their clock pins, the tool's own
cells show where they hang::

  ret_data_pin[121]$_DFF_P_/CLK 426.5: clone_1_clock_head_west_441571 <- wire41589
    <- max_length41592 <- clock_root41511 <- clock_port41512 <- core_clk

The band ``west_4`` (559 clock pins) took registers from the channel between the slice
rows, from x 226 to 438 um, since the side of a point inside the block's outline was
taken as west. The tree stage's wire repair (``RSZ-0047 Found 6 long wires``) cloned that
head for 265 of its loads and fed the clone from the root through two repair buffers,
ahead of the head's balance chain; the south and north heads lost 5 loads each the same
way. The finishing script balanced the band's head, so the clone's registers stayed
early.

Cause and fix: groups must be compact. ``top_clock_prepare.tcl`` now gives registers
inside the block's outline a side of their own (``channel``, with a spine along the
channel to the root's row) and cuts each side across the middle of its longer side until
a group holds at most 400 clock pins within 100 um of width plus height.

Corner ratio of the balance chains
----------------------------------

With compact groups (39a), SS was balanced but FF was not: the groups near the root came
at 305 to 335 ps at FF, the east groups at 410 to 455 ps. A register near the root hung
behind 13 BUFx2 RVT balance buffers; an east register behind 420 um of spine. Read in
place, per buffer (SS, FF, ratio)::

  BUFx2_ASAP7_75t_R    23.1  11.5  2.00
  BUFx2_ASAP7_75t_L    18.1   9.8  1.84
  BUFx2_ASAP7_75t_SL   15.2   8.9  1.71
  HB4xp67_ASAP7_75t_SL 44.9  26.9  1.67
  spine repeater (BUFx16f SL on 100 um)  28.9  18.4

The east path is wire-heavy (its arrival falls 1.28 times from SS to FF), the slice's sinks
1.4 times, a chain of RVT buffers 2.0 times. No cell falls less than about 1.67 times, so
chains of cells cannot match wire at both corners; SLVT chains come closest. The chains
are now BUFx2 SLVT, counted at 20 ps each (39c).

Electrical repair
-----------------

``scan_en`` was held at 0 through placement, so every net that it makes constant was left
as placed. In run 38 the gate before ``scan_out[3]`` drove its port through 3,714 ps of
slew over some 400 um, and repair after the tree (with ``scan_en`` free) then tried to
time it at the core clock::

  1  133.8  88.9  68.5 1255.5 v _53682_/Y (AND2x6_ASAP7_75t_SL)
          3714.2 1231.7 2487.2 v scan_out[3] (out)

``resize_prepare.tcl`` now frees ``scan_en`` before repair after global placement, so the
enable's tree and those gates' outputs are repaired there (39b). After placement, 931 pins
were still over their slew limit, most on nets of 32 loads behind a BUFx2 or BUFx3 that the
fanout bound had made. A probe on 39b's resized database: 390 pins over after the flow's
repair, 50 after a second ``repair_design``. The top's ``POST_RESIZE_TCL`` is now
``top_place_repair.tcl`` (the flow's setup repair, then ``repair_design``), and the tree's
finishing script runs ``repair_design`` ahead of timing repair.

Trials and runs
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers, SS (min to max)
     - FF (min to max, mean)
     - Slice sinks SS / FF
     - Setup / hold after the tree (ps)
     - Hold buffers
     - Pins over slew
   * - 38
     - committed flow before (600-pin bands, RVT chains)
     - 323.8 to 650.4 (326.6)
     - 250.3 to 499.1 (373.6)
     - 549.4 / 400.4
     - -1,341.4 / -48.7
     - 7,082
     -
   * - 39a
     - compact groups, on run 38's placement
     - 526.6 to 582.6 (56.0)
     - 305.5 to 455.0 (377.0)
     - 573.6 / 412.5
     - -1,361.4 / -27.4
     - 7,287
     - 924
   * - 39b
     - 39a, ``scan_en`` free in repair after global placement (run 38's global placement)
     - 520.9 to 582.2 (61.4)
     - 307.1 to 456.3 (375.5)
     - 573.2 / 412.4
     - -529.1 / -6.1
     - 6,723
     - 906
   * - 39c
     - 39b, SLVT chains
     - 542.9 to 585.9 (43.0)
     - 351.6 to 456.6 (397.7)
     - 575.2 / 418.7
     - -524.0 / -2.4
     - 6,272
     - 917
   * - 40
     - 39c and both ``repair_design`` passes, 8 threads from global placement
     - 543.1 to 586.6 (43.5)
     - 354.6 to 455.6 (398.2)
     - 574.1 / 418.2
     - -529.3 / -6.9
     - 6,197
     - 57

The setup figures after the tree are the flow's: its constraints leave ``scan_en`` free,
so the scan chains' last flops to ``scan_out`` are timed at the core clock (worst
``scan_out[3]``); sign-off times them in its shift mode at 100 MHz. The remaining FF
spread sits between the groups near the root (354.6 ps) and the east groups (up to
455.6 ps), the wire-heavy paths above, and 50 ps around the mean is the port-skew bar.

Run 40 placed 52,596 cells with setup -171.6 ps on ideal clocks (run 38: 52,514 and
-143.0 ps), worst on the register port's reset fanout
(``g_top_reset[5].stage[1]`` to ``u_csr_regs.ret_vectors[24][9]``).

The channel between the slice rows
----------------------------------

Run 38's global route (30 extra iterations allowed, ``-allow_congestion``) kept, by
iteration, horizontal overflows almost all in the gcells from x 300 to 500 um and y 200 to
250 um, the channel between the slice rows and the inner slices' link pin bands beside
it:

.. list-table::
   :header-rows: 1

   * - Run
     - Iteration 5
     - 10
     - 15
     - 20
     - 25
   * - 38
     - 26,148
     - 7,589
     - 1,385
     - 14,312
     - 624
   * - 40
     - 28,530
     - 14,873
     - 62,619
     -
     -
   * - 42 (keep-out region over the channel)
     - 46,708
     -
     -
     -
     -

Run 38's global route then disabled the double-width rule of one clock net
(``GRT-0273 Disabled NDR (to reduce congestion) for net: net41588``, the cloned head's
input) and began its 30 iterations again, about 2 h after it started; it was stopped
there. Run 40's was stopped after iteration 18.

At placement 4,598 cells stood in that channel in run 38, 701 of them registers (run 40:
4,606 and 701). The halo leaves 8 um of rows there for the east spine's repeaters.

- Run 41 put a placement blockage over the channel in the floorplan. Global placement
  diverged (``[ERROR GPL-0305] RePlAce diverged``): it counted the blockage's 46 dummy
  cells, 5,033 um2, against the west-face region of 3,605 um2, whose overflow then stayed
  at 3.52 for 2,000 iterations.
- Run 42 kept the channel with a region whose group holds one unconnected placeholder,
  since global placement keeps every other cell out of a region; the region and the
  placeholder go before repair. Global placement converged; 3,389 cells (237 registers)
  still ended in the channel after repair and legalization, placed setup went from
  -171.6 to -124.6 ps and TNS from -17,669 to -1,581 ps, but the global route's overflow
  at iteration 5 rose to 46,708: the channel's registers moved to the east strip, and
  their wires with them. Not taken.

Cause: the two inner slices' link buses, about 1,040 wires, leave their east faces
beside the channel and run over the outer slices to the east strip, where over a slice
the top has M6 alone for horizontal wires. The east port pins of each inner slice stood
in a 110 um band centred on its own pins, so the two bands met at the channel and the
wires' horizontal runs crowded there. Run 43 spreads each inner slice's port pins over
160 um, from its pin nearest the channel away from it, so that the two buses run apart.

Run 43
------

Run 43 is the committed flow (8 threads): run 40 with the inner slices' port bands.

Placed, it has 53,606 cells with setup -167.0 ps and TNS -20,862 ps on ideal clocks, worst
on the register port's read path (``u_csr_regs.access_addr[3]`` to
``u_csr_regs.ret_read[8]``); 3,785 cells stand in the channel, 523 of them registers. On
its tree database the top's registers spread from 544.3 to 632.1 ps at SS (mean 565.0) and
from 354.1 to 444.2 ps at FF (mean 401.8), the slice sinks at 574.7 and 418.5 ps; hold
-34.4 ps and setup -459.2 ps (the ``scan_out`` shift paths) after the stage's repair,
6,549 hold buffers, 87 pins over their slew limit. Two groups came late after the
balance: ``channel_1`` (130 registers where the channels cross, 628.8 to 632.1 ps at SS)
and ``west_3`` (385 registers, 607.5 to 614.8 ps), which the balance had read at 602.2 and
594.0 ps (late derate included). Walking up from one of ``channel_1``'s registers, its
balance chain takes 364 ps at SS between the spine's repeater (201.0 ps) and the head
(565.4 ps), about 20 BUFx2 SLVT buffers: the channel's registers sit close to the root
and need the longest chains. The chain's buffers are inserted at one point beside the
head, in the channel, which holds 3,785 cells. The likely cause, by reasoning and not yet
checked against the buffers' places before and after: the hold buffers that follow and
their legalization spread the chain apart, and each BUFx2 then drives a longer wire than
the balance read. Not yet tried: chains placed where rows are free, or the chain's buffers held in
place while the hold buffers are legalized.

Its global route split the overflow by the nets in each overflowing gcell (a gcell that
holds only clock nets counts as clock):

.. list-table::
   :header-rows: 1

   * - Run
     - Iteration
     - Signal gcells
     - Clock gcells
     - Total
   * - 38
     - 5 / 10 / 25
     - 15,821 / 7,116 / 438
     - 10,327 / 473 / 186
     - 26,148 / 7,589 / 624
   * - 40
     - 5 / 10 / 15
     - 15,267 / 10,426 / 12,105
     - 13,263 / 4,447 / 50,514
     - 28,530 / 14,873 / 62,619
   * - 43
     - 5 / 10
     - 1,877 / 886
     - 49,235 / 1,385
     - 51,112 / 2,271

The signal overflow at the fifth iteration fell from about 15,500 to 1,877. The clock
overflow there sat on the double-width nets of the slice trunk and the east spine along
the channel (``capacity:20 usage:202`` in gcells that list only those two nets) and on
the balance chains' nets, whose buffers stand together: up to 20 nets of the rule in one
gcell (``capacity:21 usage:208`` beside the west gate branches). It fell to 1,385 by the
tenth iteration, to 500 by the fifteenth (signal 501).

Run 44, a trial global route on run 43's tree database (4 threads), left the balance
chains' 609 nets on the default rule (228 nets kept the double-width rule): 278 overflows
at the fifth iteration (clock 83, signal 195), against 51,112. After its ninth iteration
the router took the rule off the east spine (``GRT-0273 ... clock_spine_east_net43512``)
and began again; 57 overflows were left at the fifth iteration of that second round (54
on signal gcells), when the trial was stopped. ``top_route_prepare.tcl`` now leaves the chains' nets on the default
rule, and run 45 is run 43's tree database routed with it (8 threads). Run 45 kept the
same 278 overflows at its fifth iteration as the trial. Since the router drops the rule
from one net only once a round of extra iterations ends (after 29 iterations and 2 h in
run 38), run 45 was started again with 10 extra iterations a round in place of 30
(``route.mk``). Run 43's own
global route came back up to 32,075 overflows at its twentieth iteration (clock 31,777,
signal 298) and was stopped there.

Run 45's global route, from 07:36 with 10 extra iterations a round: 278 overflows at the
fifth iteration of the first round, then at the end of each of four rounds the router
took the double-width rule off one more clock net of the channel between the slice rows
and began again (``clock_spine_east_net43512``, ``clknet_0_clock_head_channel_1_net43465``,
``clock_spine_channel_2_net43468``, ``clock_slice_trunk_net43369``). The fifth round ended
the route after 46 min (``Took 2766 seconds: global_route``) with 367 overflows, 352 of
them on M6::

  M6             4435085        391462            8.83%             5 /  0 / 352
  Total         27026577       2909989           10.77%             7 /  1 / 367

Its tree on global-route parasitics (``clock_groups.rpt``, run 43's tree database):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - slice clock pins
     - 245.2 to 248.6
     - 158.6 to 162.0
   * - slice sinks (pin and view insertion)
     - 498.9 to 502.3
     - 339.3 to 342.7
   * - top registers, all 11,639
     - 395.1 to 619.9 (mean 483.3)
     - 272.3 to 374.7 (mean 312.3)
   * - east groups (8), means
     - 426.0 to 466.0
     - 288.5 to 305.9
   * - clock gate branches (25), means
     - 426.9 to 589.0
     - 277.7 to 358.2
   * - west groups (14), means
     - 471.4 to 591.1
     - 307.9 to 360.9
   * - channel groups (6), means
     - 473.8 to 617.6
     - 307.2 to 372.5
   * - SRAM clock pins
     - 305.8 to 365.0
     - 201.5 to 227.2

Against placement parasitics the routed estimate is 70 to 150 ps earlier where the path
is wire (the spines, the trunk and the slice pins, routed on M5 to M7, whose M6 and M7 have
about 12 ohm/um
against the estimate's M5 at 19), and unchanged where it is the balance chains' cells, so
the groups that took the longest chains are now the latest: ``channel_1`` at 617.6 ps
and the gate branches near the root at up to 589.0 ps, against the slice sinks at about
500 ps. The spread at SS grew from 87.8 to 224.7 ps. Cause: the balance reads the clock
wires at the placement estimate's M5 resistance, while the router puts the nets above the
leaves on M5 to M7. The balance must read the wires as they will be routed (the layers'
resistance in the tree stage's estimate, or a balance pass on global-route parasitics).

The detailed route of run 45 started at 08:35 (8 threads). Its first pass ended after 41
min with 48,504 violations (peak 24.0 GB), most of them on M2 to M4 (end-of-line keep-out
6,452 on M2, shorts 3,243 on M2); it was stopped in its second pass, at 40% and 36,143
violations, and wrote no database.

Next, from these figures: balance the tree on the routed wires' resistance, let the
router end without dropping the rule (fewer clock nets on the rule in the channel, where
the remaining overflow is), and place the balance chains where rows are free.

Pictures: ``img/barasat_jpe_run40_placed.png`` (run 40, placed: the channel's line of
registers and buffers), ``img/barasat_jpe_run42_placed.png`` (run 42, placed) and
``img/barasat_jpe_run43_cts.png`` (run 43 after the tree).
