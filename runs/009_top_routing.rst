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

Detailed route, GDS and sign-off
--------------------------------

Started from the saved ``5_1_grt.odb`` (``make top-route``) on 8 threads, the router
took 1 h 24 min and ended clean::

  [INFO DRT-0199]   Number of violations = 34066.    (iteration 0, 31 min)
  [INFO DRT-0199]   Number of violations = 4765.     (iteration 1, 35 min)
  [INFO DRT-0199]   Number of violations = 3757.     (iteration 2, 12 min)
  [INFO DRT-0199]   Number of violations = 103.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:58:34, elapsed time = 01:24:28, memory = 25182.69 (MB), peak = 31495.58 (MB)

``make top-final`` then wrote ``6_final.gds`` with the routed slice's GDS merged for its
four copies. The flow's final report, extracted, at SS::

  wns max -1607.83
  tns max -705208.44
  1143.25 source latency ret_data_pin[1013]$_DFF_P_/CLK ^
  -449.17 target latency u_slice_3/core_clk ^
  max slew violation count 12254
  max cap violation count 319
  setup violation count 3194
  hold violation count 3101

The picture (``runs/img/barasat_jpe_run24_routed.png``, cells and macros, no wires) shows
the same placement as run 22.

``signoff run signoff/barasat_jpe.toml -j 6``, whole, in both modes at every corner.
These checks pass: size, design, grid, bench, placement, coverage, power, gatesim,
parasitics, corners, macros, lvs, mutants, exceptions, sdc and routing. These fail::

  FAIL  slack        setup/func/SS: -1.6078 ns, u_csr_regs.ret_vectors[13][4]$_SDFFCE_PN0P_/QN to u_slice_1/cfg_ret_vectors[64]; 2159 of 26683 endpoints miss
                     hold/func/TT: -0.2266 ns, ret3_valid to ret_valid_pin[3]$_SDFF_PP0_/D; 2046 of 26679 endpoints miss
  FAIL  electrical   slew/func/SS: 12248 pins over; worst scan_enable_branch_30/A 6.846 ns (at most 0.32)
                     capacitance/func/SS: 312 pins over; worst _42328_/Y 110.1 fF (at most 46.08)
  FAIL  clocks       port_skew/func/SS/core_clk: 0.25809 ns (at most 0.05); 2149 of 2657 port registers over
                     slew/func/TT: 74.826 ps (at most 60), ret_data_pin[1013]$_DFF_P_/CLK; 6 of 11758 pins over
  FAIL  ir           drop/VDD: 94.575 % (at most 2), 662 mV at clock_spine_east34537 (281.61, 228.69)
                     drop/VSS: 38.819 % (at most 2), 272 mV at u_return_merge.g_input[3].u_fifo.write_ptr[0]$_SDFFE_PP0P_ (261.333, 64.8)
  FAIL  constrained  endpoints/func: 8 endpoints are unconstrained: scan_out[0], scan_out[1], ...
  FAIL  rtl          registers: 305 of 11671 registers' next states differ from the RTL
                     macros: 28 of 3168 macro inputs differ from the RTL
  FAIL  equiv        macros: 8 of 3168 macro inputs differ from the synthesised netlist: u_slice_3/scan_in[0], ...
  FAIL  structure    constant_output: snd0_dest[3], snd0_dest[4], ... ; unread_input: csr_wdata[16] to csr_wdata[31]
  FAIL  crossings    unlisted/func: 74 crossings with no [[crossing]] entry (the register request and response buses)

The IR drop has a plain cause. The slices' macro grid (``top_pdn.tcl``) has a halo of
6 um on every side, and the core grid loses its straps inside it, while placement keeps
rows up to 2 um above and below a slice. Between x = 260 and 300 um, at the worst point
in the middle channel (y = 228.7 um), the final database has VDD's M1 and M2 rails, one
M6 and two M7 straps, but no M5 strap, and the rails reach the grid only through M5.
The channel's rows, and the rows within 6 um of the slices in the strips, are fed along
their 18 nm rails from the ends. The macro grid now has the placement's halo (6 um beside a
slice, 2 um above and below). A floorplan stage on run 22's synthesized netlist with it
(3 threads, not placed further) puts four M5 straps of each supply across both points,
where run 24 had none.

Structure and crossings needed configuration only: the link destinations' two high bits
are the link's fixed slice index, the registers are 16 bits wide, and the register
request and response buses are held while their synchronised handshake levels qualify
them. With those entries, ``--only structure,crossings,equiv`` passed structure (7 of 7)
and crossings (7 of 7) on the same database. The equiv failure is the slices' scan
inputs, which the top's stitching rewires and which ``[[inserted]]`` cannot name, since
it takes top-level ports only. The rtl failure comes mostly from registers that
synthesis renamed (120 of the final netlist's registers carry names such as
``_68775_``), which leaves their fan-out unmatched. The drc check passed
on 552 of the die's 2,760 windows after 71 minutes (171,816 markers in 21 rules that
stock blocks break too, not judged). The levels check failed because the slice is not
signed off, and record because ``runs/signoff.csv`` had no row for the top yet (a later ``--only
bench,size,power,slack,placement,routing,record --record`` run on the same database wrote
the top's 11 figures there)::

  SIGNOFF FAIL barasat_jpe (not signed off): 18 passed; failed: equiv, rtl, structure, crossings, ir, slack, clocks, electrical, constrained, levels, record

The project's checks on the same database (``make flat-timing clock-table
cell-shares``). Flat timing reads both netlists with each slice's SPEF by ``-path``. Its
annotation count now leaves out drivers without a load (the tree builder's 4,418 dummy
loads, 16 unread input bits and 6 dangling placement buffers), which it first counted as
4,440 unannotated drivers. Given a slice SPEF that holds one net, it still fails
(``FAIL 200096 unannotated and 4663 partially annotated drivers, limit 30``)::

  flat_timing func slow   setup WNS -2982.7 ps, hold WNS -230.8 ps, core_clk insertion 1075.1 ps, skew 486.4 ps
  flat_timing func fast   setup WNS -2048.3 ps, hold WNS -295.9 ps, core_clk insertion 898.8 ps, skew 445.3 ps
  flat_timing shift slow  hold WNS -222.5 ps
  flat_timing shift fast  hold WNS -270.0 ps

  core_clk arrival at slow (ps)   sinks    pin     min     max    mean  spread  pin to mean
  u_slice_0                       11229  477.6   631.7   791.0   736.8   159.4        259.2
  u_slice_1                       11229  513.7   669.7   829.1   774.9   159.4        261.1
  u_slice_2                       11229  493.6   648.1   807.5   753.3   159.4        259.7
  u_slice_3                       11229  490.4   644.7   804.1   749.9   159.4        259.5
  top flops                       11646          588.7  1075.1   817.0   486.4
  slice clock pins 36.2 ps apart at slow, 66.5 ps at fast

  cell_shares barasat_jpe: SLVT 3.8% of cells, hold buffers 6.77% of cell area, utilization 52.8%: PASS

``make scan-shift-top`` shifted a pattern through all eight chains of the final netlists
(top and slice), each 7,080 to 7,082 flops long through its slice's chain, and passed.
``make four-state-gate`` on the same netlists ran 833 core and 82 register clock cycles
with no unknown control output after reset, and passed.

The top's detailed route needs over 31 GB, so no other route fits beside it on this
machine (47 GB). Run 28's slice route, started beside it, was stopped by the kernel's
memory killer (``Out of memory: Killed process 29268 (openroad.bin) ...
anon-rss:22591096kB``), as intended: a guard script had marked every process but the
top's route as the one to go first. Started again once the top was routed, it was
killed a second time in its first optimization pass (12,436 violations), while the
top's sign-off, flat timing and simulations ran beside it (``Out of memory: Killed
process 12783 (openroad.bin) ... anon-rss:20160708kB``). A third start ran alone.
