The top's cell density and the outer slices' merge wires (run 50)
==================================================================

Run 49's detailed route did not converge (previous record). Its global-route database
was read again for the cause: cell area in 20 um bins, and what stood in the fullest
bins.

Cause
-----

The two fullest bins were at x 120 to 160 um, y 40 to 60 um (99% and 82% of the bin's
area in cells). The first held the return merge's FIFO flops (154.2 um2) and the register
port's ``ret_vectors`` flops (98.5 um2). The two placement regions overlapped there: the
return merge's ran from 60 um west of the block's west face, and the register port's
ran up to 6 um short of it, so both groups were packed into the same 54 um. Along the
rest of the return merge's band the FIFO flops filled about 150 um2 of each 400 um2 bin,
with about 40 um2 of hold buffers (such as the ``HB4xp67`` read on the scan hop
between two FIFO entries' flops, whose gated clocks differ) and the tree's and repair's buffers on top, 69% to
75% in all. The regions themselves were not full (the return merge's group filled 19.5%
of its region and the register port's 5.7% at global placement); the placer packed each
cluster to the platform's target density of 0.60, and the later stages added about a
quarter to that.

The worst setup path of run 49 had a second cause, its route: the north outer slice's
merge wires went through their crossing buffer at the block's west face, although the
return merge lies under the block.

Fixes
-----

- The return merge's region runs from 40 um west of the block's west face to 260 um east
  of it, past the channel between the slice columns, and the register port's ends 6 um
  short of it, so the two no longer overlap (``top_floorplan.tcl``).
- The top's placement density is 0.45 (``place.mk``). Its own cells fill about a tenth
  of the free core, so only the clusters spread.
- An outer slice's merge wires run down the channel between the slice columns, with a
  ``BUFx12f`` just under the block and, for the north outer slice, another in the
  channel between the slice rows (``resize_prepare.tcl``, 425 wires in run 50).
- The detailed router writes its markers after every pass (``route.mk``), so that a run
  which does not converge shows where.

Run 50
------

Run 50 is the committed flow at 8 threads from the top's floorplan (the synthesis and
the slice are run 49's and run 34's). A trial beside it at 6 threads (``t50b``) had the
same floorplan and merge wires at the platform's density of 0.60.

.. list-table::
   :header-rows: 1

   * - Figure (global route, after its repair)
     - Run 49
     - Trial t50b (0.60)
     - Run 50 (0.45)
   * - fullest 20 um bin
     - 99%
     - 86%
     - 65%
   * - bins over 60%
     - 8
     - 10
     - 1
   * - global route time
     - 19 min 25 s
     - 9 min 50 s
     - 5 min 52 s
   * - overflow left
     - 0
     - 54
     - 43 (42 on M6)
   * - setup WNS before repair (ps)
     - -401.6
     - -73.6
     - -97.2
   * - setup WNS after repair (ps)
     - -108.4
     - -35.8
     - -14.2
   * - setup TNS after repair (ps)
     - -1,464
     - -168
     - -40
   * - hold WNS after repair (ps)
     - +6.3
     - +8.1
     - +8.0
   * - pins over the slew limit
     - 160
     - 39
     - 43

Run 50's placement repair ended at +0.003 ps (ideal clocks), and the tree stage at
+0.019 ps after 6,497 hold buffers. The clock on global-route parasitics
(``clock_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - slice clock pins
     - 270.4 to 275.7
     - 172.4 to 177.4
   * - slice sinks (pin plus the views' mean insertion)
     - 524.1 to 529.4
     - 353.1 to 358.1
   * - top registers (11,639)
     - 515.1 to 555.7, mean 533.9
     - 327.0 to 358.3, mean 341.2
   * - top SRAM clock pins
     - 313.7 to 378.3
     - 203.6 to 232.6

The endpoints left after the repair, read in the ``func`` mode on the repaired database,
are the return links' input registers (``ret_data_pin``, worst -15.4 ps) and two feature
table address pins (-14.2 ps)::

  ret_data_pin[720]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1425.50 1440.92  -15.42 (VIOLATED)
  u_feature_table.g_bank[0].u_table.u_macro/addr_in[10] (fakeram7_2048x39) 1227.84 1242.07  -14.24 (VIOLATED)
  ret_data_pin[784]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1430.46 1443.59  -13.13 (VIOLATED)

The worst runs from ``ret2_data[208]`` through two hold buffers (226 ps), put there for
the port's hold budget, into its input register, so it is a conflict of the return link's
setup and hold budgets at that port, left to the routed ECO.

Layout of run 50 after the global route and its repair (cells by kind, slices as
blocks):

.. image:: img/barasat_jpe_run50_grt.png

Detailed route of run 50
------------------------

Run 50's detailed route (8 threads) left far fewer violations than run 49's, 35,710
after the first pass (41 min 37 s, peak 23.1 GB) and 11,212 after the second
(50 min 54 s)::

  [INFO DRT-0199]   Number of violations = 35710.
  [INFO DRT-0199]   Number of violations = 11212.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Rect Only            0    471      0    286      0   1478      0   3918      0     81      0      0
  Short                0    316     18    391      8    126      2    119      0     13      1      3
  eolKeepOut           0    610      0    422      0    421      0    179      0     30      0     12

The markers of the second pass (now written after every pass) put 6,108 of the 11,212 on
one kind: rectangle-only violations on M2 to M5, every one on a clock net with the
double-width rule (spines, heads and the tree's nets under them). Every routing layer
of the kit takes rectangles only, and a wire of twice the width that turns or lands on a
via of default size makes a shape that is not a rectangle. From the first pass to the
second they fell only on M5 (4,820 to 3,918) and rose on M4 (1,367 to 1,478), so the route
was stopped in its third pass (10,763 violations at 30%), about 1 h 45 min in. The rest
of the markers (end-of-line keep-outs, shorts and spacing on M2 to M4) fell by a factor
of about three a pass.

The clock rule now keeps twice the spacing on M5 to M7 and twice the width on M6 and M7
only, where the long spans run (``top_route_prepare.tcl``). Run 51 is run 50's tree
database routed again with that rule.

Run 51
------

Run 51 routes run 50's tree database again with the new clock rule (8 threads). Its
global route took 5 min 37 s and left 80 overflows (78 on M6). On its parasitics the
slice clock pins arrive at 281.2 to 294.2 ps at SS and 184.3 to 197.2 ps at FF, 13 ps
later than in run 50 and 13 ps apart, since the spines' M5 wires now have the default
width. The top's registers arrive between 519.5 and 565.3 ps at SS (mean 544.5) against
slice sinks at 534.9 to 547.9 ps.

After the repair on global-route parasitics setup misses by 113.0 ps (TNS -186 ps), hold
is +8.1 ps. All but one of the endpoints miss by at most 14.3 ps; the worst is the
settings register ``cfg_enable`` to ``u_slice_1/cfg_enable``, through a hold buffer
(``HB4xp67``, 114 ps) that the tree stage put ahead of the inverter that fans out to all
four slices. The top's ECO now takes hold buffers off failing setup paths before its
setup repair, and its hold repair, which follows, buffers only the loads that need it
(``top_eco.tcl``). Tried on run 51's global-route database, this took out that one
buffer and left -14.3 ps (TNS -72.7 ps) before any repair. The global-route stage's own
repair does not do this yet.

Run 51's detailed route (8 threads) ended clean after seven passes in 1 h 56 min 55 s
(peak 28.5 GB), the first top database routed in detail since run 24::

  [INFO DRT-0199]   Number of violations = 24846.
  [INFO DRT-0199]   Number of violations = 3092.
  [INFO DRT-0199]   Number of violations = 1890.
  [INFO DRT-0199]   Number of violations = 58.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

After the first pass only 615 rectangle-only markers were left, all on M6 and M7, and 17
after the second. Total wire length is 1,552,346 um.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Run 49
     - Run 50
     - Run 51
   * - violations after the first pass
     - 87,280
     - 35,710
     - 24,846
   * - after the second pass
     - 59,644
     - 11,212
     - 3,092
   * - result
     - stopped in the third pass
     - stopped in the third pass
     - clean after seven passes

Layout of run 51 after the detailed route (cells by kind, before filling):

.. image:: img/barasat_jpe_run51_routed.png

The ECO stage was started on run 51's routed database. Its first report on extracted
parasitics reads hold at -15.45 ps at FF (a scan hop in the return merge's FIFO 1,
25 endpoints under 6 ps) and 549 pins over their slew limit::

  eco before: hold -15.45 ps at fast (u_return_merge.g_input[1].u_fifo.g_entry[0].stored[98]$_DFF_P_/SI), 25 endpoints under 6 ps
  eco before: 549 pins over their slew limit, 0 over their capacitance limit
  eco: 1 hold buffers on failing setup paths removed

Its setup line is not the design's worst. The report takes the first path of the first
path group, which at the top is the register port's ``path delay`` group
(``u_csr_regs.access_wdata[0]``, +695.95 ps), not ``core_clk``. That is a fault of the
report in ``eco.tcl`` and is not yet fixed.

Sign-off checks on run 51 before its ECO
----------------------------------------

While the ECO ran, a copy of run 51's routed database was taken through the flow's
final stage (fill, final report, GDS) and through
``signoff run signoff/barasat_jpe.toml --only slack,clocks,electrical,ir`` (6 cores).
These are figures of the routed database before any repair on extracted parasitics, so
they are not the top's sign-off::

  fail setup/func/SS: -0.17959 ns (at least 0), u_csr_regs.cfg_enable$_SDFFE_PP0P_/QN to u_slice_1/cfg_enable; 39 of 26661 endpoints miss, by 1.187 ns in all
  fail output_setup/func/SS: -0.022901 ns (at least 0), snd0_data[254]$_DFF_P_/QN to snd0_data[254]; 18 of 1383 endpoints miss, by 0.1678 ns in all
  fail hold/func/SS: -0.023033 ns (at least 0), ret_data_pin[622]$_DFF_P_/QN to u_return_merge.g_input[1].u_fifo.g_entry[0].stored[98]$_DFF_P_/SI; 11 of 26649 endpoints miss, by 0.1494 ns in all
  fail hold/func/FF: -0.018133 ns (at least 0), ret0_data[4] to ret_data_pin[4]$_DFF_P_/D; 16 of 26649 endpoints miss, by 0.09929 ns in all
  fail slew/func/SS: 545 pins over; worst _51941_/A 0.5152 ns (at most 0.32), crossing_99734897/A 0.4929 ns (at most 0.32)
  fail drop/VDD: 2.8217 % (at most 2), 19.8 mV at clock_spine_west_843477 (138.78, 173.61)
  fail drop/VSS: 3.7659 % (at most 2), 26.4 mV at clock_spine_south_543512 (138.78, 133.92)

Every item of ``clocks`` passes (port register skew and clock slew in both modes at
every corner), against 258 ps of port skew in run 24, so its pending row is removed.
The worst setup path is the ``cfg_enable`` path with the hold buffer that the ECO
now takes out. Static drop fell from 94.6% (VDD) and 38.8% (VSS) in run 24 to 2.8% and
3.8%, both worst in the strip at the block's west face (x = 138.8 um), where the clock
spines and the outer slices' crossing buffers stand, against the top's 2%. The
drop there has not yet been read by cell or strap.

The ECO stage itself stopped in its setup repair, after its electrical repair (497
buffers, 173 cells resized)::

  eco: 1 hold buffers on failing setup paths removed
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The buffer was removed outright inside the incremental global route. The ECO now makes
such a buffer a plain ``BUFx2`` instead, a resize that the incremental route follows as
for any other. On run 51's global-route database that left -17.8 ps before any repair
(against -14.3 ps with the buffer removed). The ECO was started again on the routed
database with that change; it had not ended when these figures were written.
