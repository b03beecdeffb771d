021 The mended top routed without its ECO, and the slice's output port (run 59)
=================================================================================

The top of the mended RTL laid out around run 56's slice views, with the clock rule's
spacing taken off M6, and a change to the slice's ECO for the one output port that run 56
missed.

The slice's ECO and its output ports
------------------------------------

Run 56 missed setup at SS on ``snd_data[4]`` by 18.0 ps: its port register, an
``SDFHx1``, drove a 12.9 fF wire at 210 ps of slew, and the ECO held every cell on a port
path. The ECO (``flow/scripts/eco.tcl``) now reads the output ports' setup at the slow
corner after its held setup repair, and opens the cone of each port still short of its
5 ps margin for a second setup repair; no other port's cells move. On run 56's routed
slice, with the repair only (a copy of the script that stops before routing, outside the
tree, 4 threads)::

  eco: output snd_data[4] misses setup at slow, its cone of 5 cells is opened
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  u_send_link.snd_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   13.40 fF  152.50 ps slew  106.98 ps
  snd_data[4] (out)   697.78 ps arrival, 71.80 ps slack (MET) in the ECO's own timing

The repair swapped the register to SLVT; run 56's sign-off had the arrival at 771.2 ps.
Every other figure of the repair equals run 56's ECO (setup -13.26 ps before it, 316
hold buffers). The slice has not been routed with the change, so the slice's views, its
sign-off and the top below are still of run 56.

The same copy was run once more with the whole route replaced by a route of the ECO's
638 nets only (their wires removed, every other wire and every guide kept, 6 threads).
As in run 25, the router took up every net: 716,357 violations at 30% of its first
pass, and it was stopped. The ECO keeps its whole reroute.

Run 59: the mended top on run 56's views
----------------------------------------

The committed flow of 279f050 at 8 threads. Synthesis, placement and the tree ran at
6ad5177 (the same inputs for those stages); the global route and everything after it at
279f050, whose clock rule has twice the spacing on M5 and M7 and the default on M6.

After placement (``reports/placed_summary.rpt``): 52,704 cells (11,760 flops, 25 clock
gates, 12,896 buffers), 14,995 taps, utilization 52.5%, SLVT 2.5% of cells; setup -21.8
ps at SS on placement parasitics (``snd0_data[253]`` to its port). The global route took
39 min 18 s and ended with 105 overflows, 102 of them on M6, after the router had taken
the rule off five clock nets in the channels and the east spine, one each round
(GRT-0273; trial 58b: 93 and four nets)::

  M6             4825306        467729            9.69%             5 /  0 / 102
  Total         27547241       2842882           10.32%             7 /  0 / 105

The gcells that the congestion report names lie, one track over each, where the channels cross (x = 355 to 358 um, y = 226
to 234 um) and on a row of the outer north slice's crossing buffers at y = 290 um. The
clock balance on the global route put the slice sinks at 558.3 ps (SS) and 387.2 ps
(FF), the top's register groups at 538.3 to 589.6 ps mean (SS). The repair on the
global route's parasitics::

  [INFO FLW-0970] before repair, functional mode: setup -81.2 ps (TNS -7054 ps), hold -8.4 ps, 437 slew and 0 capacitance pins over
  [INFO FLW-0970] after repair, functional mode: setup -6.5 ps (TNS -7 ps), hold 8.2 ps, 37 slew and 0 capacitance pins over

(The stage reads its setup also with ``scan_en`` free, -604.2 ps: the shift paths at the
core clock, which sign-off's shift mode clocks at 100 MHz.)

The detailed route (8 threads): 28,205 violations after the first pass (48
min), then 5,249, 3,645, 507, 316, 224, 135, 112 and 77 after the eighth pass.

The detailed route then went through its guide and stubborn-tile passes to 56 and 0
violations: clean after 2 h 59 min (peak 25.9 GB), against 1 h 57 min for run 51's
seven passes on the previous machine (``runs/018_top_density.rst``).

The ECO was not run. The top's ECO routes the whole top again from its guides, which
took 1 h 52 min on run 51 against its 1 h 57 min route, so after this route it could
not end within the session; the finish stage was run by hand on the router's database (ORFS ``do-finish``
and ``do-gds`` on ``5_route.odb``, outside the Makefile, whose ``top-final`` runs the
ECO first). Every figure below is of run 59 without its ECO, which the committed flow
would not give: ``make top-final`` reruns from the ECO.

.. image:: img/barasat_jpe_run59_final.png

Flat timing
-----------

``make FLAT_CORNERS="slow typical fast" flat-timing`` and ``make clock-table`` on run 59's
final netlist and SPEF with run 56's (the slices' SRAMs derated by 10%)::

  func slow      setup -281.7 ps (TNS -9385.1 ps, 156 endpoints)   hold +2.5 ps
  func typical   setup  -67.1 ps (TNS -121.1 ps, 3)                hold +4.7 ps
  func fast      setup  +91.6 ps                                   hold -3.6 ps (2: snd3_data[29] and [100], SI)
  shift slow     setup +706.0 ps                                   hold -9.6 ps (3: ret_data_pin[31], [18], [517])
  shift typical  setup +803.2 ps                                   hold -3.5 ps (3)
  shift fast     setup +834.1 ps                                   hold -3.6 ps (5)
  scan links from the register port's bundles (shift): 66, worst hold +66.1 ps (SS), +39.0 ps (TT), +24.0 ps (FF)
  core_clk sinks: 333.4 to 591.1 ps at SS (skew 257.7 ps), 218.9 to 424.7 ps at FF (205.8 ps)
  slice clock pins within 10.7 ps of each other at SS and 10.2 ps at FF

The latest sink arrives at 591.1 ps at SS, under the 600 ps cap (run 51: 604.2 ps); the
skew over both levels counts the top's SRAMs at 333.4 to 389.3 ps. The worst setup paths
run into the outer slices' west-face pins through the crossing buffers, for example
``u_csr_regs.ret_vectors[29][5]`` to ``u_slice_3/u_rank_reorder.vectors_q[65]``: the
crossing buffer ``crossing_212036455`` (BUFx12f at x = 140 um) drives 73.1 fF, and the
path reaches the output of the slice's first hold buffer 847.9 ps later (wire and buffer). The router laid that net
(``crossing_2120_net36454``, to ``u_slice_3`` ``cfg_ret_vectors[65]``) over 311 segments:
110.8 um on M2, 72.9 on M3, 115.3 on M4, 3.2 on M5, 81.7 on M6 and 45.2 on M7, for a
distance of about 216 um; ``crossing_1880_net36214`` (``bc_data[947]`` into the same
slice, -280.0 ps) likewise. The low-layer part lies in the band of rows under the inner
south slice (x = 113 to 306 um, y = 61 to 67 um, the return merge's region), in pieces of
10 to 25 um; the net rises to M6 and M7 only in the last 50 um, near the outer slice's
pin at y = 104 um. Over the inner south slice, where M6 would have carried it straight,
the net has no wire. The global
route's guides of the first net (in ``5_route.odb``) already take it that way, on M2 to
M4 under the slice and on M6 only from x = 316 um, so the low layers were the global
router's choice and the detailed router followed them. That is read from these two nets
only (the second by its layer totals); the other 154 endpoints were not traced. The
global router's layer assignment is not timing-driven in the committed flow; whether its
critical-net option (``-critical_nets_percentage``) or a minimum layer for the crossing
nets would lift them onto M6 has not been tried.

The shift-mode listing of the scan links from the register port's bundles first printed slacks 10^12 times too large:
``flat_timing.tcl`` converted the path's slack property, which is already in ps, as if
it were in seconds. The listing now prints it as read; the hold check of the mode, which
reads the worst slack directly, was not affected.

Sign-off
--------

``signoff run signoff/barasat_jpe.toml -j 8`` on run 59's final database (with run 56's
slice views and GDS), started 07:13::

  FAIL  ir           2 of 3 items passed: nothing fails under the pending row barasat_jpe:ir: remove the row
  FAIL  drc          3 of 4 items passed: nothing fails under the pending row barasat_jpe:drc: remove the row
                     note: the deck ran on 552 of the die's 2760 windows
  OPEN  slack        34 of 42 items passed
        fail setup/func/SS: -0.047972 ns, u_slice_1/mrg_valid to u_return_merge.g_input[1].u_fifo.filled$_SDFF_PP0_/D; 11 of 26676 endpoints miss
        fail output_setup/func/SS: -0.027438 ns, snd2_data[61]$_DFF_P_/QN to snd2_data[61]; 24 of 1383 endpoints miss
        fail hold/func/SS: -0.031646 ns, ret0_data[31] to ret_data_pin[31]$_DFF_P_/D; 8 of 26675 endpoints miss
        fail hold/func/FF: -0.023931 ns, ret0_data[31] to ret_data_pin[31]$_DFF_P_/D; 8 of 26675 endpoints miss
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 639 pins over; worst scan_enable_leaf_584/A 0.5684 ns (at most 0.32)
        fail slew/func/FF: 76 pins over
  OPEN  levels       pack_slice: run 56's sign-off says FAIL
  FAIL  record       setup_slack_ns -0.047972, recorded as -1.6078; hold, cell area and wire length likewise
  SIGNOFF FAIL barasat_jpe (not signed off): 24 passed; failed: ir, drc, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

(Excerpt; the TT and shift items repeat these.) Every other group passes, among them
bench, coverage, mutants (the one survivor in ``csr_port``, as before), gatesim, equiv,
rtl, structure, crossings (with the register port's synchronizer of ``core_rst_n``), lvs,
routing, placement, grid, macros, power (216.2 mW), clocks, sdc, constrained and
exceptions. IR drop reads 1.65% on VDD and 1.70% on VSS with each slice at its own 41.1
mW, within the top's 2% (run 51: 4.98%), so the grid of trial 57 holds on a routed top;
drc passes on its sample of windows (run 51: 54 width markers on the clock rule's old
double width). Both pending rows are removed. The whole run took 76 min at 8 cores, the
deck most of it.

The project's own checks on run 59
----------------------------------

``make cell-shares``: 64,023 cells (RVT 86.8%, LVT 7.4%, SLVT 5.8%), 7,858 hold buffers,
801.7 um2, 7.67% of cell area, utilization 53.0%. ``make check-scan-inputs`` passes, and
``make scan-shift-top`` shifts all eight chains (7,084 flops each through the slices)
and passes. ``make four-state-gate`` on both final netlists passes (833 core and 82
register cycles, no unknown output sample, no failed access).

``scripts/check_floorplan.tcl`` on the top's placed database first reported all eight
chains broken after their last flop. The chains were whole (the scan shift above passes
on the final database): the check followed only the stitch's own ``scan_out_gate``, while
the top's gate on each scan output comes from the RTL (an AND2 with a synthesized name),
and the wire from it to the pin carries up to eleven buffers, past the walk's depth of 16.
The check now follows an AND2 that leads to a scan output and walks 40 cells deep. The
top then passes (8 chains of 1,469 and 1,470 flops), the slice still passes, and with
chain 3's input to its gate disconnected in a copy of the database the check fails on
chain 3. ``make signoff`` runs this check since record 020; this was its first run on a top
placed since.

Not run
-------

The top's ECO on run 59 (the committed flow's next stage), and the slice's ECO with the
output-port change: it was started at 06:59 beside the top's finish stage and sign-off,
and the kernel killed it when memory ran out at 07:33, in its second pass (it had been
set to be the kernel's first choice); a second start at 07:38 was in its detailed route's second pass when this
record was written, and is not recorded. The slice's views, its sign-off and the top above are
still of run 56.
