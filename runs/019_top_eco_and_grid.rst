019 The top's ECO and whole sign-off, its clock buffers on the straps and its grid (runs 51 to 54)
=================================================================================================

Run 51's ECO
------------

The ECO stage ran on run 51's routed database with the committed flow of 640155c (8
threads, 1 h 52 min, peak 31.2 GB in its detailed route). Its own reports, on extracted
parasitics::

  eco before: hold -15.45 ps at fast (u_return_merge.g_input[1].u_fifo.g_entry[0].stored[98]$_DFF_P_/SI), 25 endpoints under 6 ps
  eco before: 549 pins over their slew limit, 0 over their capacitance limit
  [INFO RSZ-0038] Inserted 497 buffers in 479 nets.
  eco: 1 hold buffers on failing setup paths made plain buffers
  [INFO RSZ-0094] Found 61 endpoints with setup violations.
  [INFO RSZ-0046] Found 39 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco: 535 cells added, 241 resized
  eco: 1393 nets rerouted
  eco: wires of 65658 nets removed
  [INFO DRT-0199]   Number of violations = 24379.   (then 2649, 1263, 77, 2, 2, 0)
  eco after: hold -1.00 ps at fast (ret_data_pin[15]$_DFF_P_/D), 8 endpoints under 6 ps
  eco after: 139 pins over their slew limit, 3 over their capacitance limit
  crossing_99134891/A                   320.00 1643.89 -1323.89 (VIOLATED)

The setup line of these reports reads the first path group only (record 018) and is
left out here. The hold repair stopped at -11.4 ps on ``ret_data_pin[15]``: that return
link register stands in the channel between the slice rows, 80 um from its input port,
behind 60 ps of wire at SS from the port's buffer, with 282 ps of setup slack.

Sign-off of run 51 after its ECO
--------------------------------

The final stage (fill, report, GDS, 8 threads, 14 min) and then the whole sign-off,
``signoff run signoff/barasat_jpe.toml -j 6`` (own output folder), ran on that
database. Its items, in its own words (abridged)::

  PASS  lock, size, structure, design, bench, coverage, gatesim, placement, grid, macros,
        power, parasitics, corners, mutants, lvs, clocks, exceptions, sdc, routing
  FAIL  equiv        fail pending/*: nothing fails under the pending row barasat_jpe:equiv: remove the row
  FAIL  rtl          fail pending/*: nothing fails under the pending row barasat_jpe:rtl: remove the row
  FAIL  constrained  fail pending/*: nothing fails under the pending row barasat_jpe:constrained: remove the row
  FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice_3.scan_in[1] (core_clk)
                     fail static/u_slice_*.scan_out: u_slice_*.scan_out, scan_out: matches no crossing
  OPEN  slack        fail setup/func/SS: -0.531 ns, ret_data_pin[693]$_DFF_P_/QN to u_slice_2/ret_data[181]; 52 of 26661 endpoints miss
                     fail output_setup/func/SS: -0.036884 ns, snd2_data[210]$_DFF_P_/QN to snd2_data[210]; 5 of 1383 endpoints miss
                     fail hold/func/FF: -0.004464 ns, ret0_data[15] to ret_data_pin[15]$_DFF_P_/D; 1 of 26649 endpoints miss
  OPEN  electrical   fail slew/func/SS: 135 pins over; worst crossing_99134891/A 1.644 ns (at most 0.32)
                     fail capacitance/func/SS: 3 pins over; worst _51923_/Y 112.2 fF (at most 92.16)
  OPEN  ir           fail drop/VDD: 4.9751 % (at most 2), 34.8 mV at u_slice_3 (451.878, 146.574)
                     fail drop/VSS: 4.8576 % (at most 2), 34 mV at u_slice_3 (451.686, 146.569)

and the deck (``drc``, 552 of the die's 2,760 windows; the whole run took 66 min at 6 threads)::

  fail rule/M6.W.3: 36 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (122.42, 133.07) ...
  fail rule/M7.W.3: 18 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (121.81, 133.49) ...

``levels`` stays open on the slice (run 34), ``goals`` passes, and ``record`` fails:
``runs/signoff.csv`` holds run 24's top figures, and this run was not made with
``--record``. The markers lie on the clock rule's double-width wires at the west face
and in the channel between the slice rows. M6 and M7 take only the widths of their
width table (0.032, 0.16, 0.288 um and up), so the rule now keeps the default width
with twice the spacing on M5 to M7.

The first three are items that now pass, whose pending rows (run 24's misses) are
removed: the design's chain order keeps the slices' scan inputs on their RTL nets
(``equiv``), the RTL names survive synthesis (``rtl``), and the chains end on top flops
(``constrained``). The ``crossings`` entry for the slices' ``scan_out`` described the old
chain order; the entry now names the scan inputs, which are static in the ``func`` mode
(committed, not yet read by sign-off).

The ECO made setup worse than before it (-179.6 ps before, -531 ps after), for two
causes read on the databases before and after it. The worst path ends at a slice's
return pin (``u_slice_2/ret_data[181]``, at the slice's east edge in the channel between
the slice columns) through ``_51946_``, which setup repair sized from INVx1 to INVx2. Its
net was not touched by repair, but the ECO routes every net again from its guides, and
its wire went from 11.3 fF before the ECO to 71.8 fF after it (85 fF in all, 1.44 ns of
slew); why the router took that detour has not been read. The worst slew pin is a
crossing buffer driven by a ``BUFx2`` that the ECO's electrical repair put at the
driver end of a 185 um wire (80 fF extracted). The ECO times on extracted parasitics,
and a net that its repair makes has none until it is routed, so every buffer it adds is
sized as if it drove no wire. Placement estimates
mixed with the extracted parasitics, so that new nets are estimated, crashed setup
repair in a trial (segmentation fault). The ECO now sizes each buffer that repair adds
by the span of its output net's pins (BUFx6f over 40 um, BUFx12f over 100 um; on run
51's routed database 359 of the repair's new buffers were sized up, and the crossing
wire got a BUFx12f), runs setup repair without buffer removal (by reasoning: a removal
joins two nets into one without parasitics; run 51's setup repair removed none, so this
was not its cause), and gives each endpoint
that hold repair leaves short one delay cell at its data pin (HB1xp67 up to 20 ps,
HB2xp67 up to 40 ps, where setup keeps 60 ps). Tried alone on run 51's routed database
before any repair, that mending added 33 cells; the slack read after it is not trusted, since the cell splits a net whose
extracted parasitics then no longer apply (a first version with four rounds read the
same endpoint short again without its wire in each round and added four cells).

The drop is now worst at the slices. With sign-off's whole run each slice draws 41.2 mW
(its power list), and the drop reads 4.98% on VDD at the slice's own node, against 2.82%
at the block's west face when ``ir`` was run alone on a final copy before the ECO (record
018), where the slices drew nothing.

Flat timing, clock table and the other own checks on run 51
-----------------------------------------------------------

``make flat-timing clock-table cell-shares check-scan-inputs`` on run 51's final
netlists and SPEF with the slice's run 34 (``scripts/flat_timing.tcl``,
``scripts/clock_table.tcl``)::

  flat_timing: FAIL func slow, 3 failures     setup -692.2 ps (123 violators), hold +6.6 ps
  flat_timing: FAIL func fast, 2 failures     setup -277.8 ps (9), hold +2.6 ps
  flat_timing: FAIL shift slow, 2 failures    setup +696.8 ps, hold +6.6 ps
  flat_timing: FAIL shift fast, 1 failures    setup +857.4 ps, hold +2.6 ps
  core_clk   56559 sinks  min 306.5  max 604.2  mean 550.5  skew 297.7 ps (SS)
  core_clk   56559 sinks  min 213.6  max 441.4  mean 387.4  skew 227.9 ps (FF)
  slice clock pins within 11.1 ps of each other (SS), 10.7 ps (FF)
  slice pins 285.1 to 296.2 ps (SS), slice pin to its sinks' mean 264.4 to 266.1 ps
  top flops 483.9 to 566.2 ps (SS), 329.4 to 384.1 ps (FF)
  SRAMs 306.5 to 363.5 ps (SS), 213.6 to 241.2 ps (FF)

The worst flat setup paths end in the slices' return links (``u_slice_2`` link data),
the same paths that sign-off reads at the slice pins. The four slice clock pins are
within 15 ps at both corners for the first time on extracted parasitics. The insertion
(604.2 ps) is 4.2 ps over the cap, set by a slice SRAM's clock pin (``u_slice_1`` send
buffer; the latest flop is at 599.5 ps); the skew over both levels counts the SRAMs of
both levels, which the trees clock early and late (in ``u_slice_3`` at SS the flops
span 62.8 ps and the six SRAMs 468.3 to 591.3 ps, read from the flat session's sink
list). ``make cell-shares`` passes on both levels: top 63,633
cells, SLVT 6.1% of cells, 6,815 hold buffers (6.72% of cell area), utilization 53.0%;
``make check-scan-inputs`` passes.

The scan shift and four-state runs pass: ``make scan-shift-slice`` (both chains, 641
and 640 bits compared), ``make scan-shift-top`` on run 51 (all eight chains, each
through its slice chain and then 1,468 or 1,469 top flops, 640 to 642 bits compared),
``make four-state-rtl`` and ``make four-state-gate`` on run 51 (833 core and 82 register
cycles, no unknown output sample). The hand-off views of run 51 and run 34 (``make
views``) are written and every read-back passes (``doc/integration.rst``).

Static drop at the block's west face: its cause
------------------------------------------------

Read by cell from sign-off's voltage file of record 018's run, the drop in the strip at
the block's west face was worst at the west spines' repeaters. All 19 of them, the
south spines' and the root's, are BUFx16f (about 40 uW each in sign-off's power list,
1.27 mW in the 2 um column at x = 138 um against 0.1 to 0.3 mW in the columns beside
it), and they stood in one column 3 um west of the slices' keep-out, from x = 138.2 to
139.4 um. The nearest M5 strap pair crossing their rows was at x = 131.1 um; the pair
at 141.9 um is cut by the slices' grid halo. Their current ran 7 to 10 um along the M1
and M2 rails, whose resistance with sign-off's sheet values is about 28 ohm/um:
57 uA over 8 um is 13 mV, 1.8% of 0.7 V, for one buffer.

Run 52 (run 51's placement, committed flow of 0d1eb96, 8 threads) puts every buffer of
the top's clock structure except the slice trunk and branches centred on the nearest M5
VDD/VSS pair that crosses its row clear of the keep-outs, and the root in the spines'
column. A first version left the root 5 um east of the column; the root net (45 loads)
then carried about 150 um more wire and every spine's first repeater came about 20 ps
later on placement parasitics (slice clock pins at 388.7 ps against 373.0 ps in run 50
at the tree stage). With the root in the column:

.. list-table::
   :header-rows: 1

   * - global route
     - run 51
     - run 52
   * - overflow
     - 80
     - 0
   * - setup after repair (ps)
     - -113.0 (TNS -186)
     - -24.9 (TNS -170)
   * - slice clock pins, SS (ps)
     - 281.2 to 294.2
     - 279.8 to 281.8
   * - slice clock pins, FF (ps)
     - 184.3 to 197.2
     - 183.2 to 185.4
   * - top registers, SS (ps)
     - 519.5 to 565.3
     - 521.5 to 566.9

The flow's own grid analysis (``analyze_power_grid`` with the platform's resistances,
not sign-off's) read the strip at 3.85% on VDD and 4.62% on VSS on run 51's global
route and 3.42% and 3.55% on run 52's: the spines no longer set it, but the strip still
does. Between the index SRAMs' row keep-out (x = 123.2 um) and the slices' (141.2 um)
only the M5 pair at 131.1 um crosses the rails, 8 um from either end, and the west face
region's registers load them. Run 52 was not routed.

Hold buffers on failing setup paths at the global route
--------------------------------------------------------

On a trial global route of run 52, 131 hold buffers from the tree stage stood on failing
setup paths (-54.8 ps before repair). Made plain buffers there, on global-route
parasitics, setup repair stopped with EST-0104 (inconsistent parasitics state), both
straight after the swap and after an incremental route around it (where the swap also
read setup -80.4 ps and hold -197.5 ps). The tree stage now makes the swap after its
second setup pass (none found in run 52 there), the global-route stage leaves them, and
the ECO makes it on extracted parasitics, where it works.

The top's grid
--------------

A grid trial rebuilds the top's grid on a global-route database of run 52 and reads it
with the flow's own analysis, each slice drawing 41.2 mW as in sign-off's power list
(``psm::set_inst_power``). Without the slices' power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 51's (M5 and M6 at 10.8 um, M7 21.6, M8 and M9 1.6 um at 25 um)
     - 3.94%
     - 4.05%
   * - M5 at 5.4 um
     - 1.74%
     - 1.73%

With the slices' power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, at a slice
     - VSS, at a slice
     - VDD elsewhere
   * - A: M5 at 5.4 um (run 53)
     - 4.93%
     - 4.81%
     - 1.94%
   * - B: A, M6 at 5.4 um and M7 at 10.8 um
     - 2.64%
     - 2.45%
     - 1.19%
   * - C: B, M8 and M9 2.0 um wide at 12.5 um
     - 1.65%
     - 1.69%
     -
   * - D: C with M6 left at 10.8 um
     - 3.31%
     -
     -

Grid A read 4.93% at the slice against sign-off's 4.98% on run 51, so the trial and
sign-off agree there. M8 is limited to 2.0 um wide (PDN-0107 at 4.0 um).

Runs 53 and 54
--------------

Run 53 is the committed flow from synthesis with M5 pairs every 5.4 um and the clock
buffers on the straps (c73e36f to its global route; its detailed route and ECO with the
ECO of 5144435). Run 54 is the committed flow of ae98f81 from synthesis, with grid C and
the clock rule at the default width. Both ran at 8 threads. At the global route, after
the repair there:

.. list-table::
   :header-rows: 1

   * - global route
     - run 52
     - run 53
     - run 54
   * - overflow
     - 0
     - 39 (38 on M6)
     - 149 (144 on M6)
   * - runtime
     - 10 min 9 s
     - 4 min 48 s
     - 20 min 32 s
   * - setup before repair (ps)
     - -99.4
     - -176.4
     - -219.4
   * - setup after repair (ps)
     - -24.9 (TNS -170)
     - -41.0 (TNS -1,538)
     - -153.3 (TNS -22,070)
   * - hold after repair (ps)
     - +8.0
     - +8.0
     - +8.2
   * - slice clock pins, SS (ps)
     - 279.8 to 281.8
     - 268.8 to 284.7
     - 292.4 to 304.0
   * - slice sinks, SS (ps)
     - 533.5 to 535.5
     - 522.5 to 538.4
     - 546.1 to 557.7
   * - top registers, SS (ps)
     - 521.5 to 566.9
     - 518.6 to 561.1
     - 531.9 to 586.6

Grid C takes 8% of M6's global-route resource (5,229,327 to 4,825,306) and left 144
overflows there, and the default-width clock wires put the slice sinks about 18 ps later
than run 53's, which the routed slack of run 51 (latest sink 604.2 ps) cannot afford.
Run 54 was therefore not routed in detail. The grid over the slices needs its current
paths without taking M6 from the signals where they cross the slice edges, and the
clock needs a legal width above the default (0.16 um on M7 is the next in its table);
neither has been tried.

A trial ECO on run 51's routed database with the committed ECO ran through its repair
and incremental global route (537 cells added, 243 resized, 359 new buffers sized up, 0
hold buffers on failing setup paths, 1 delay cell from hold mending) and was stopped
before its detailed route.

Run 53's detailed route ended clean after eight passes (25,549 violations after the
first, 1 h 46 min, peak 23.5 GB), and its ECO ran with the committed ECO (478 buffers from
electrical repair, 334 of them sized up to their wires, 11 hold buffers on failing setup
paths made plain, 23 hold buffers, 3 delay cells from mending; router clean). After the
final stage, ``signoff run signoff/barasat_jpe.toml --only slack,electrical -j 8``::

  fail setup/func/SS: -0.37934 ns (at least 0), ret_data_pin[684]$_DFF_P_/QN to u_slice_2/ret_data[172]; 12 of 26661 endpoints miss, by 1.178 ns in all
  fail output_setup/func/SS: -0.24412 ns (at least 0), snd_last_q[0]$_DFF_P_/QN to snd0_last; 2 of 1383 endpoints miss, by 0.2464 ns in all
  fail hold/func/SS: -0.006417 ns (at least 0), ret_data_pin[622]$_DFF_P_/QN to u_return_merge.g_input[1].u_fifo.g_entry[0].stored[98]$_DFF_P_/SI; 4 of 26649 endpoints miss
  fail hold/func/FF: -0.006129 ns (at least 0), ret2_data[8] to ret_data_pin[520]$_DFF_P_/D; 1 of 26649 endpoints miss
  fail slew/func/SS: 67 pins over; worst _51932_/Y 0.7638 ns (at most 0.32), _51998_/Y 0.7116 ns (at most 0.32)

Against run 51 after its ECO the slew pins fell from 135 to 67 and the capacitance pins
from 3 to 0, and setup from -531 to -379 ps; the worst setup paths are again the return
links' wires into ``u_slice_2``'s return pins, as in run 51, and have not yet been read.
The other sign-off items were not run on run 53.
