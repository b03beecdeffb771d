The top's setup misses at their causes (run 48 read again, run 49)
===================================================================

Run 48 (previous record) missed setup by 268.4 ps at SS on its global-route parasitics,
with no repair after the global route. Its worst paths were read class by class on the
global-route database and on the tree database (placement parasitics), and each class
was traced to its cause. Run 49 is the committed flow with the fixes, at 8 threads, from
the top's synthesis on (the slice is run 34's). Every timing figure is in the ``func``
mode (``scan_en`` at 0), at SS, with 30 ps setup uncertainty and 5% derates.

Causes in run 48
----------------

On the tree database (placement parasitics) run 48 already missed by 266.1 ps on 356
endpoints, and on its global route by 268.4 ps on 791. The classes:

.. list-table::
   :header-rows: 1

   * - Class (endpoints at the global route)
     - Worst (ps)
     - Cause
   * - ``u_slice_1/scan_in[0]`` (4)
     - -268.4
     - ``scan_in[2]`` to the far slice through nine repeaters, timed at 1 GHz from the
       port's 400 ps budget; the path is false in this mode (below)
   * - ``u_slice_1`` west pins (``mrg_ready``, ``cfg_*``) (7)
     - -232.5
     - one unbuffered wire from the crossing buffer beside the driver in the south-west
       corner to the north outer slice: 92.8 fF and 763 ps of wire delay
   * - return merge ``stage_data`` (242)
     - -186.4
     - the FIFO read pointer's tree of ``BUFx3`` with 23 to 38 loads each, 600 ps
   * - feature table address (22)
     - -182.3
     - a hold buffer (``HB4xp67``, 152 ps) on the scheduler's shared fanout net
   * - register port read mux, ``ret_vectors`` writes (about 330)
     - -152.4
     - fanout trees behind the address and reset registers
   * - ``snd0_*`` and ``snd2_*`` outputs (117)
     - -56.8
     - every port buffer was ``HB3xp67`` (150 ps on each send link output)

Two flow faults lay under most of these. First, repair ran with ``scan_en`` free from
placement on, so setup repair timed the shift paths at the functional clock and spent
its passes on them: after the placement stage's repair the worst path was
``scan_out[2]`` at -350.5 ps, and after the tree stage's at -474.7 ps. Second, the
platform's delay cells (``HB*xp67``), freed for hold repair, were also taken as plain
buffers: ``buffer_ports`` made 676 input and 1,272 output port buffers of them, and a
probe of the flow's repair on the global route built the read-pointer trees of them
(559 ps of slew on 27 loads), leaving setup at -439.0 ps.

The scan inputs in the functional mode
--------------------------------------

Each ``scan_in`` port reaches, through repeaters and the slice's scan input, only the
``SI`` pin of its chain's first flop, and with ``scan_en`` at 0 that flop's ``SE`` is 0.
The scan flop's timing arcs carry no condition on ``SE`` and the slice's timing view no
case, so the timer times the path anyway. The ``func`` constraints now make the paths
from ``scan_in`` false, and ``scripts/check_scan_inputs.tcl`` checks the argument on both
netlists (run 48's top and run 34's slice)::

  endpoints behind the scan inputs with scan_en free: 8
  SE pins at 0 with scan_en at 0: 8 of 8
  check_scan_inputs: PASS

On the fault case (``tests/cases/scan_input_to_data.sed``, one slice flop's ``D`` on
``scan_in[0]``) it fails as it must::

  FAIL u_slice_0/u_send_buffer.macro_ce[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) is not a scan flop's SI pin
  check_scan_inputs: FAIL, 224 failures

Fixes
-----

- Setup repair holds ``scan_en`` at 0 in every stage (``top_place_repair.tcl``,
  ``top_clock_finish.tcl``, ``top_eco.tcl``). Hold repair leaves it free, since hold does
  not depend on the period and both modes' inputs need it. A second setup pass follows
  the tree stage's hold repair and keeps every buffer.
- The delay cells are out of use for port buffers (``buffer_ports -buffer_cell BUFx4``),
  electrical repair and setup repair, and freed for hold repair only.
- An outer slice's west-face wire gets its crossing buffer just past the block's west
  face, level with the pin, so only the span over the inner slice is kept from repair,
  and repair buffers the rest on the top's own rows (``resize_prepare.tcl``).
- The top is repaired on global-route parasitics again, after the clock balance, in a
  session of its own (``top_grt_repair.tcl``): electrical repair, setup repair in the
  functional mode and hold repair, each followed by an incremental route.

Two attempts failed on the way and are part of run 49's history. With the crossing
buffer past the far edge for every crossing wire, inner slices' link registers that
placement had put in the channels were reached over the outer slice twice, and the
global route kept 4,452 horizontally congested gcells at its fifth iteration; it was
stopped, and inner slices' link wires keep their buffer at the top's end. Run in the
global-route session right after the balance's incremental routes, ``repair_design``
stopped with ``EST-0104`` (inconsistent parasitics state); the repair now reads the
stage's database in a new session, as the probe on run 48 had done.

Run 49
------

Placement (repair after global placement, placement parasitics, ideal clocks)::

  final |  3 |  263 |  31 |  0 |  0 |  +0.0% |  0.220 | -64000.0 |  0.0 |  0 | u_return_merge.stage_data\[59\]$_DFF_P_/D

The tree stage's repair, on placement parasitics with the tree: setup repair left
-25.6 ps on 5 endpoints, hold repair added 6,418 buffers (``u_csr_port`` and scan
inputs among them), and the second setup pass left -23.2 ps on 6 endpoints, all on the
return merge's FIFO clock gates.

The global route ended with no overflow after 19 min 25 s, with two extra rounds (the
router took the double-width rule off two clock nets, ``GRT-0273``), against 3 min 51 s in
run 48 on another placement. At its fifth iteration 54 gcells were over, mostly on M2 to
M4 in the strip between the index buffers and the block's west face, where the crossing
buffers of the outer slices' west-face wires now stand.

The clock after the balance, on global-route parasitics (``clock_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - slice clock pins
     - 218.1 to 224.0
     - 138.6 to 145.1
   * - slice sinks (pin plus the views' mean insertion)
     - 471.8 to 477.7, mean 475.5
     - 319.3 to 325.8, mean 323.4
   * - top registers (11,639)
     - 470.6 to 501.2, mean 484.9
     - 294.4 to 322.7, mean 309.2
   * - top SRAM clock pins
     - 288.1 to 369.9
     - 184.2 to 224.3

Every top register is within 26 ps of the slice sinks' mean at SS and within 30 ps at FF,
and the slice pins are 5.9 ps apart at SS and 6.5 ps at FF. The slice pins arrive about
80 ps ahead of the specification's 300 ps, so every sink is about 65 ps ahead of the
550 ps aim, well inside the 600 ps cap.

Timing on global-route parasitics, from ``5_1_grt_repair.log``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48 (no repair)
     - Run 49 before repair
     - Run 49 after repair
   * - setup WNS (ps)
     - -268.4
     - -401.6
     - -108.4
   * - setup TNS (ps)
     - -35,477
     - -73,899
     - -1,464
   * - failing endpoints
     - 791
     - 1,327
     - 81
   * - hold WNS (ps)
     - -9.4
     - -10.9
     - +6.3
   * - pins over the slew limit
     - 371
     - 1,053
     - 160

Before repair run 49 reads worse than run 48, because its placement and tree were
repaired against placement parasitics only, and 1,053 pins are over their slew limit
on the global route. The repair took 85 s for electrical repair (721 buffers), about
4 min for setup and 146 s for hold (339 buffers).

The 81 endpoints left are the north outer slice's return path (the FIFO of slice 1 in
the return merge, its clock gates and count, ``mrg_ready``, 55 endpoints, worst
-108.6 ps) and the return links' input registers (``ret_data_pin``, 26, worst -10.3 ps).
The worst path leaves ``u_slice_1/mrg_valid`` at 785.6 ps (the slice's clock-to-output
547.1 ps), runs about 500 um to the return merge under the block's south-west corner
through five buffers with 67 to 92 ps of wire between them, and ends at a FIFO entry's
clock gate, whose clock pin arrives at 349.6 ps, 135 ps before the registers behind it.

Layout of run 49 after the global route and its repair (cells by kind, slices as
blocks):

.. image:: img/barasat_jpe_run49_grt.png

Not done
--------

- The 81 endpoints above are left for the ECO on the routed database. The worst path's
  buffers, read from the database, show why it is long: ``u_slice_1/mrg_valid`` at
  (355.9, 348.9) um goes up to a wire buffer at (244.3, 388.3) in the strip north of the
  block, west to its crossing buffer at the block's west face (138.1, 348.8), down to
  (114.9, 128.8) and back east to the FIFO's gate at (252.2, 51.3), about 650 um against
  400 um straight. The west-face buffer serves the settings and broadcast wires, whose
  top ends lie west of the block, but the return merge lies under the block, so the merge
  wires of the north outer slice would be shorter down the channel between the slice
  columns with a buffer in the channel between the slice rows. The FIFO entries' clock
  gates, clocked 135 ps ahead of the registers behind them, add to it. Neither was
  changed here.
- Run 49's detailed route (8 threads) converged slowly: 87,280 violations after the
  first pass (49 min 30 s, peak 24.5 GB, mostly shorts and end-of-line keep-outs on M2
  to M5), 59,644 after the second (1 h 0 min) and 58,492 at 80% of the third, so it was
  stopped there, about 2 h 20 min in; run 45's first pass had left 48,504.
  The cell area of the global-route database, in 20 um bins, is highest in the return
  merge's region under the block's south-west corner (99% and 82% at x 120 to 160 um,
  y 40 to 60 um, 69% to 75% at x 240 to 280 um) and along the block's west face
  (50% to 67% at x 120 to 140 um, y 160 to 260 um, where the outer slices' crossing
  buffers now stand). No routed database or DRC count came from it. The return merge's region (60 um high, with its four FIFOs
  of 1,048 flops each) needs more room before the next detailed route.
- In the probe on run 48, ``set_dont_use`` set after the resizer's first use in that
  session did not keep the delay cells out of setup repair (``rebuffer`` and ``fanout``
  buffers came out as ``HB3xp67``). In run 49 it is set before the first repair of each
  session, and its global-route database holds 6,745 delay cells, every one a hold
  buffer (``hold*``).
