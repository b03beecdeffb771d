022 The standing turn's credit, the slice built again and the top's resistance-aware route (runs 60 and 61)
===========================================================================================================

One RTL change after the freeze in the slice's return path, with its testbench scenario,
the return-path model and a test for the mutant that it left, and the layout of both
levels around it: the slice from synthesis (run 60) and the top's ECO on run 59's routed
database with run 60's views (run 61).

The credit of a standing turn
-----------------------------

At rest the next sample's first turn is open and still needs all of its beats. With
``RET_VECTORS`` 4 to 6 on each slice's first rank and 1 to 3 elsewhere, partners in
stream order, one to three samples and 2,000 quiet cycles after the last vector, the
testbench read 3 credits at the credit port for rank 0 of slices 1 and 3 (seed 1; 3
misses of ``return_zero_slice``'s new round) where the specification has four. That turn
needs 32 beats or more and its partner held three credits (24 beats, the whole stream
FIFO): ``return_link`` returned a credit of the rank being read only when its beats fit
the FIFO (``turn_ok``) or once every beat the turn needs is credited (refill), and
neither held.

``rank_reorder`` now counts the cycles in which a streaming turn has nothing stored, an
empty FIFO and no beat of its rank on the link, and after 15 such cycles the turn stands
(``turn_standing``). ``return_link`` then returns the owed credit (``stand_credit``,
after the grant and ``turn_ok``), and the turn leaves stream mode in the same cycle, so
the beats of that credit bypass or go to the rank's region, which always has room for
them. It streams again once its open credits fit the FIFO. An assertion checks that the
turn never leaves stream mode with beats in the FIFO or arriving for it. The new round
then passes, with every rank at four.

Rates, on scratch copies of the testbench before and after the change, with the partner's
credit-to-send delay (``ret_delay``) at the committed 8 and at 12 to 16; with 15 a credit
pulse at the pins is answered by the first beat of its vector 16 cycles later. Beats per
100 cycles, ``workload +vectors=16`` (the testbench's figure) and the rate phases of
``return_over_region`` (2,048-beat windows):

.. list-table::
   :header-rows: 1

   * - ``ret_delay``
     - ``workload +vectors=16``
     - RET_VECTORS 4
     - RET_VECTORS 16
     - RET_VECTORS 1 to 16
     - long turns on slice 2
   * - 8
     - 100.0 / 100.0
     - 100 / 100
     - 100 / 100
     - 100 / 100
     - 100 / 100
   * - 12
     - 97.5 / 97.5
     - 99.6 / 100
     - 97.5 / 97.5
     - 98.2 / 98.2
     - 96.1 / 96.1
   * - 13
     - 95.2 / 95.2
     - 99.2 / 100
     - 95.2 / 95.2
     - 96.0 / 96.3
     - 92.4 / 92.4
   * - 14
     - 92.9 / 92.9
     - 98.8 / 100
     - 92.9 / 92.9
     - 94.6 / 95.9
     - 89.0 / 89.0
   * - 15
     - 90.8 / 90.8
     - 98.5 / 100
     - 90.8 / 90.8
     - 92.8 / 92.4
     - 85.9 / 85.9
   * - 16
     - 88.7 / 88.7
     - 98.1 / 100
     - 88.7 / 88.7
     - 90.9 / 91.7
     - 83.0 / 83.0

(before / after; RET_VECTORS 1 and 2 run at 100 in every case). The standing turn's credit
changes the rate only where turns of four vectors wait at the start of a sample; the
random settings move by up to 1.3 beats either way, with a different draw of the
settings' run. The pack figure stays at 37.4 bubbles per 100 runs.

The return-path model gains the same rule and an invariant that, once every sample has
been checked, an owed credit of the rank being read has a rule that returns it. Without
the rule the model stops at that invariant after 396,332 states (slice 1 with
``RET_VECTORS`` 5 on its only rank); with it, 5,699,890 states in 213 s and no error
(Barasat-JPE protocol models, Results and Failing runs on wrong rules).

The function sign-off of the top (``--only lock,design,bench,mutants,coverage``) then
passed, with one new survivor: ``link_turn`` stuck at 1 inside ``turn_standing``'s
``!link_turn``, drawn in ``u_slice_3``, which holds ``turn_standing`` at 0 and so turns
the standing turn's credit off. The at-rest round above catches that only on a slice
whose first rank is left owing at rest, and with 1 to 3 vectors on the other ranks that
depends on timing: in the mutant's run (seed 1, random reset values) slice 3 held four.
The first answer misread the mutant as the term ignored, which would let a turn take its
credit and leave stream mode in the cycle in which a beat of its rank arrives; with the
output path full that beat goes to the FIFO and the next to the region, which is read
first. ``return_zero_slice`` gained a sweep for that case (``check_standing_turn``): each
slice alone in turn with six vectors on rank 0, its partner released one sample at a
time, ``out_tready`` falling k = 4 to 12 beats before each sample ends and the next
sample following d = 12 to 24 cycles later (117 samples a slice). On a scratch copy
with the term ignored, each slice's sweep shows a vector out of order (10 beat errors
each). The survivor itself is answered by the end of each slice's phase: with rank 0
alone the next sample's turn is always open at rest with three credits out, and after
2,000 quiet cycles every rank must hold four. A scratch copy with ``turn_standing`` held
at 0 fails in all four phases (rank 0 holds 3), and the committed RTL passes the run in
79,348 cycles. The top's function sign-off on that testbench (e03834a) passes with
only the known survivor in ``csr_port``. Run 60's sign-off below ran the slice's
function items on the testbench of 4266197, whose sweep covered slice 0 only.

Run 60: the slice from synthesis
--------------------------------

The committed flow at 8 threads on the RTL with the change. Synthesis gave 39,978 cells
(39,866 before); placement 41,667 cells with 4,494 taps, utilization 52.5%, SLVT 6.3%,
setup met on placement parasitics. The global route ended with no overflow, and its
repair met setup and added 1,170 hold buffers. The detailed route was clean after nine
passes (19,314, 2,732, 2,143, 231, 67, 22, 10, 10, 0), 1 h 29 min 39 s, peak 23.3 GB
(run 56: 1 h 10 min). The ECO on the routed database::

  eco before: hold -0.57 ps at fast (u_rank_reorder.u_stream.g_entry[10].stored[118]$_DFF_P_/SI), 129 endpoints under 6 ps
  eco before: setup -11.17 ps at slow (u_rank_reorder.pipe_data[87]$_DFF_P_/D)
  eco: 4365 nets and 4557 cells held at the ports
  eco: output snd_data[121] misses setup at slow, its cone of 5 cells is opened
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO RSZ-0032] Inserted 201 hold buffers.
  eco: 204 cells added, 4 resized
  eco after: hold 3.82 ps at fast (u_rank_reorder.u_stream.g_entry[15].stored[112]$_DFF_P_/SI), 13 endpoints under 6 ps
  eco after: setup 2.18 ps at slow (u_rank_reorder.pipe_data[107]$_DFF_P_/D)

It opened one output port's cone, as meant (record 021), and routed the whole slice
again clean after eight passes (19,407 to 0) in about 1 h 30 min. The final stage and
the three corners' views followed. The abstract's pins are those of run 56; its
obstructions end 0.072 um lower on every layer (151.529 against 151.601 um), so run 56's
abstract, which the top's database holds, covers the new one. The views give the clock
pin's mean latency as 249.3 ps at SS (run 56: 255.3 ps).

``signoff run signoff/pack_slice.toml -j 6 --record``::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row pack_slice:slack: remove the row
  OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 163.68 ps (at most 60), u_rank_reorder.u_stream.g_entry[1].stored[2]$_DFF_P_/CLK; 214 of 11234 pins over
  OPEN  goals        1 of 3 items passed
        fail clock_latency_ns: 0.25818 (at most 0.25)
        fail clock_skew_ns: 0.064771 (at most 0.05)
  figures: ... power_mw=41.268 period_ns=1 setup_slack_ns=0.00218 hold_slack_ns=0.003821 timed_endpoints=47730
  SIGNOFF FAIL pack_slice (not signed off): 25 passed; failed: slack; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every setup and hold item passes, so run 56's pending row for ``snd_data[4]`` had nothing
left under it and is removed; with it the verdict is OPEN. The clock slew's worst pin
rose from 105.9 to 163.7 ps while the pins over the limit fell from 231 to 214; the mean
latency fell from 264.1 to 258.2 ps and the spread rose from 58.2 to 64.8 ps. The three
rows stay pending with these figures. Mutants: the three survivors of run 56
(``wait_count[1]``, the skid queue's reset at the send buffer, one skid entry's clock).
drc passed on 64 of 320 windows. ``scripts/cell_shares.tcl``: 48,941 cells, SLVT 6.7%,
6,404 hold buffers (653.5 um2, 8.63% of cell area against run 56's 6.87%), utilization
55.4%. ``make scan-shift-slice`` (two chains of 5,617 flops), ``make four-state-rtl`` and
``make check-floorplan-slice`` pass.

.. image:: img/pack_slice_run60_final.png

Run 61: the top's global route weighs wire resistance
-----------------------------------------------------

Run 59's two traced flat setup misses ran through crossing wires that the global router
had laid on M2 to M4 (record 021). The router's ``-resistance_aware`` option makes its
layer assignment weigh wire resistance. Trial 61a (run 59's tree database, run 56's
views, 4 threads, outside the tree's build) ended with 133 overflows (105 in run 59) and
moved both nets up; guide length per layer, from the global route's guides:

.. list-table::
   :header-rows: 1

   * - Net
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ``crossing_2120_net36454``, run 59
     - 123
     - 74
     - 104
     - 3
     - 82
     - 45
   * - same, trial 61a
     - 0
     - 0
     - 27
     - 4
     - 281
     - 118
   * - ``crossing_1880_net36214``, run 59
     - 119
     - 88
     - 109
     - 7
     - 56
     - 48
   * - same, trial 61a
     - 0
     - 0
     - 13
     - 4
     - 272
     - 139

Over all 2,419 crossing nets the guides on M2 to M4 total 145.7 mm in run 59 and
145.2 mm in the trial, on M6 121.1 and 118.2 mm, on M7 61.5 and 66.9 mm: the option
moves the long, resistive nets and leaves the rest much as they were. The option is
committed (``flow/barasat_jpe/route.mk``), and run 61 is the top's global route with it
at 8 threads, from run 59's tree database (the inputs of synthesis to the tree are those
of run 59, around run 56's views). It gave the same 133 overflows, 130 of them on M6,
and took the rule off five clock nets (GRT-0273)::

  M6             4825306        483519           10.02%             5 /  0 / 130
  Total         27547241       2843464           10.32%             8 /  0 / 133

The top's repair on its parasitics (``top_grt_repair.tcl``, with run 56's views)::

  [INFO FLW-0970] before repair, functional mode: setup -90.9 ps (TNS -5208 ps), hold -4.9 ps, 435 slew and 0 capacitance pins over
  [INFO FLW-0970] after repair, functional mode: setup -4.1 ps (TNS -5 ps), hold 8.2 ps, 19 slew and 0 capacitance pins over

against -6.5 ps, 8.2 ps and 37 slew pins in run 59. The clock balance put the slice pins'
sinks at 545.8 ps (SS) and 373.9 ps (FF) and the top's registers at 529.7 to 574.1 ps
(SS). The global route and its repair took 46 min together.

The detailed route of run 61 started at 13:31 with ``make top-route`` (the global-route
database held with ``-o``, since the stages before it are run 59's), beside the slice's
final stage, views and sign-off, once the slice's ECO had ended: the two routes need
about 23 and 26 GB. It was clean after 12 passes (28,852, 5,157, 3,663, 457, 194, 89,
68, 67, 39, 7, 7, 0) in 3 h 04 min 28 s, peak 25.9 GB (run 59: 2 h 59 min).

A first flat read, before the ECO: the netlist and extracted parasitics written from run
61's routed database by a scratch script (outside the tree, not the flow's finish stage),
with run 60's final netlist and SPEF, through ``scripts/flat_timing.tcl`` (``make
flat-timing`` with ``FINAL_TOP`` and ``CHECKS`` pointed at the scratch folder). The
scratch netlist leaves 1,165 drivers without loads unannotated (the unread ``csr_wdata``
bits among them), over the script's limit of 30, so every corner also fails on that::

  func slow      setup -405.7 ps (TNS -32226.0 ps, 385 endpoints)   hold -8.0 ps
  func typical   setup -157.3 ps (4)                               hold -2.8 ps
  func fast      setup  +16.9 ps                                   hold -4.7 ps
  shift          setup passes; hold +4.1 (SS), +2.5 (TT), -6.3 ps (FF)

So the resistance-aware route did not bring flat setup closer: the misses still run into
the outer slices' west-face pins, and are worse than run 59's -281.7 ps (156 endpoints),
now with run 60's slice. The worst, ``u_csr_regs.ret_vectors[8][8]`` to ``u_slice_1``
``u_rank_reorder.vectors_q[8]``, leaves the crossing buffer ``crossing_97535310``
(BUFx12f, 69.9 fF) at 994.9 ps and reaches the output of the slice's first cell behind
its pin, the hold delay cell ``hold11995`` (HB4xp67), 744.1 ps later, wire and cell
together; the slice's own hold repair put that cell at its input, which its budget
(minimum input delay 0) asks for. Whether the wire or the delay cell's slope makes the
744 ps, and why the top's sign-off on the slice's views saw only -48 ps on run 59, was not
traced further. The slice pins' sinks read 256 ps from the pin at SS, 82.1 ps apart
(``make clock-table`` on the same files).

Not run
-------

The top's ECO (on run 60's views), final stage, whole sign-off and flat timing follow
its detailed route; the top's
figures in the README and in ``signoff/pending`` are still run 59's. The top was not
built from synthesis on run 60's views: its netlist does not change with the slice's RTL,
and its synthesis to the tree would differ from run 59's only through the slice's timing
views, which the tree balanced at run 56's latency (255.3 ps at SS against run 60's
249.3 ps). ``make`` from a clean build would run those stages on run 60's views.
