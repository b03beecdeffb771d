Top routing: global route saved, clock spines detoured
=======================================================

Run 24 takes run 22's ``4_cts.odb`` (the same database as run 23) through global and
detailed routing, with run 13's slice. Global routing now runs the project's stage
script, ``flow/scripts/top_global_route.tcl``: pin access, ``global_route`` with
``-allow_congestion``, guides and database. It leaves out the flow's closing
incremental route, which has no ``-allow_congestion`` and stopped run 23 with GRT-0116
although nothing had changed (power recovery is off, and repair on global-route
parasitics is skipped, see run 22).

Global route
------------

The stage took 2 h 30 min on 8 threads (one of them busy most of the time) and
repeated runs 22 and 23 exactly::

  [INFO GRT-0096] Final congestion report:
  Total         24761424       4361415           17.61%             3 /  0 / 32
  [INFO GRT-0018] Total wirelength: 2727641 um
  [INFO GRT-0014] Routed nets: 63925

The flow's report on global-route parasitics (``reports/5_global_route.rpt``) shows the
clock tree as routed, not as placed::

  tns max -1003052.75
  wns max -2570.09
  core_clk period_min = 3570.09 fmax = 280.10
  max slew violation count 11807
  max cap violation count 202

   1294.90 source latency ret_data_pin[1013]$_DFF_P_/CLK ^
   -445.03 target latency u_slice_3/core_clk ^
    846.77 setup skew

The worst hold path (fast corner) shows where the time goes::

  clock_port34484/Y (BUFx16f_ASAP7_75t_SL)  62.64 fF
  clock_root34483/A                          slew 543.30  wire 180.77 ps
  clock_spine_east34537/Y                   44.70 fF
  clock_spine_east34536/A                    slew 257.57  wire 85.66 ps
  clock_spine_east34536/Y                   82.45 fF
  clock_spine_east34535/A                    slew 659.75  wire 219.37 ps
  clock_head_east34534/A                     slew 607.55  wire 202.02 ps

Each spine segment was placed 100 um long, which is about 17 fF of wire. Routed, the
port buffer's net to the root carries 62.6 fF and the east spine's segments up to
82.5 fF, so the global router took these nets on detours of three to five times their
length. The guides of the port buffer's net reach from x = 48.5 to 147.6 um and from
y = 228.0 up to 330.6 um, 100 um north of the straight line between buffer and root,
around the SRAM beside the root and the crowded middle channel. The clock nets may use
M4 to M7 (the platform's ``MIN_CLK_ROUTING_LAYER``), but nothing reserves tracks for
them, and they compete with the slices' buses in the same channel. Placement
parasitics, which assume a straight M5 wire, hid all of this (the tree's figures in
runs 22 and 27 rest on them).

The next run has to route the top's clock spines and trunk first, on reserved tracks:
a non-default rule with wider wires for the spine, trunk and branch nets, and either a
routing of those nets ahead of the global route or a blockage that keeps signal wires
off a clock lane in the middle channel. The figures of runs 22 and 27 are to be read
again on global-route parasitics before detailed routing starts.

Detailed route
--------------

Started from the saved ``5_1_grt.odb`` (``make top-route``) on 8 threads::

  [INFO DRT-0084]   Complete 33869 groups.
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 34066.
  [INFO DRT-0267] cpu time = 03:41:06, elapsed time = 00:31:20, memory = 26789.58 (MB), peak = 29973.16 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 4765.
  [INFO DRT-0267] cpu time = 04:22:36, elapsed time = 00:34:58, memory = 27149.25 (MB), peak = 31495.58 (MB)

The top's detailed route needs over 31 GB, so no other route fits beside it on this
machine (47 GB). Run 28's slice route, started beside it, was stopped by the kernel's
memory killer (``Out of memory: Killed process 29268 (openroad.bin) ...
anon-rss:22591096kB``), as intended: a guard script had marked every process but the
top's route as the one to go first.
