020 RTL mends after freeze, and the rebuild on a new machine (runs 55 to 57)
============================================================================

The build folder did not survive the move to a new machine, so every level starts again
from synthesis. Before any layout, four defects seen at the top's ports were mended in
the RTL, each with a testbench scenario that fails before the mend and passes after it,
and three checks were made stricter. Run 55 rebuilt the slice from the RTL before the
mends to give the top a set of views for grid trials (trial 57). Run 56 is the slice on
the mended RTL.

RTL mends
---------

Each scenario sits at the end of an existing testbench run, because the bench keeps its
twelve runs. The lines below are the bench's own, first on the RTL of 0859cf1, then on
the merged RTL of 2489f6d (``signoff run signoff/barasat_jpe.toml --only design,bench``:
twelve runs pass, ``pack_bubbles_per_100_runs`` 37.4 and
``return_beats_per_100_cycles`` 100 as before, 13.0 s of simulation).

.. list-table::
   :header-rows: 1

   * - Defect (run)
     - Before
     - Cause and mend
   * - Return credits withheld while the slice waits (``return_zero_slice``)
     - ``349 return vectors checked, 804 expected within 12000 cycles``; at rest ``slice 0
       rank 4 holds 0 vector credits``
     - Refill credits went back only with no turn active or the output full, and a turn
       is always active once the first sample starts. They now also go back once the
       reader has had room for 15 cycles without issuing, and the current rank's spare
       credits join them.
   * - ``FEATURE_MAP`` access while ``ENABLE`` is 0 with a taken batch (``marker_hold``,
       ``many_features``)
     - assertion "feature 0 does not belong to destination 16"; with assertions off
       ``CHECK send lines: 424 checks, 72 misses`` and ``FEATURE_MAP[294] read during the
       walk: ... data 0x0000000d, map 17``
     - A map write replaced the whole word, lists included, and lost the bank to the
       scheduler's read. Map accesses are now refused while ``STATUS`` busy is 1 (write
       ``csr_err`` = 1, read 0).
   * - Register access across a core reset (``core_reset``)
     - ``csr_ack rose 10 cycles into a core reset of 14``; ``read across the core reset:
       ... data 0x00000005, expected the reset value 0``
     - The port took an acknowledge that crossed after ``core_rst_n`` fell, with the
       response of an access the reset lost. ``core_rst_n`` now drives a ``reset_sync``
       of the port's own, whose synchronizer rises with the pin, and the port takes no
       acknowledge and raises its request again after the release.
   * - ``ENABLE`` cleared under the documented condition (``return_over_region``)
     - seed 1 hangs (``5511 return vectors checked, 5572 expected``); an earlier version
       of the scenario saw "restart with beats of the turn in flight" and ``expected
       device 8, seen 12``
     - Region writes take the single port from the reader, so a stored turn could stay
       silent for 16 cycles and resume before the clear arrived. Refill credits now go
       out at most one every 16 cycles, and a stopped read-out finishes the vectors it
       has started and ends with a token that the merge waits for before it lets the
       slices start again.

The register port's mend went through one version that failed. A ready level from the
core, lowered by the core reset, still let an acknowledge through that crossed within
about 25 core cycles after the fall: a sweep of 1,110 accesses (write of
``BATCH_FEATURES`` 0xE05 or read of ``IRQ_ENABLE`` holding 5, the fall 0 to 110 core
cycles after ``csr_req``, the reset low 8 to 20 cycles) gave 130 stale reads and 215
acknowledges during the reset, against 237 wrong cases before any mend. The
asynchronous view gave 0 of 1,110 in the same sweep. The first mend of the restart
(paced refill credits alone) passed the scenario's own input but not partners that keep their
credits and then send other ranks back to back; a scratch testbench with such partners
and 100 clears a run saw the restart assertion in 4 of 4 seeds before the second mend
and no error in 18 runs after it.

Checks made stricter
--------------------

- The register port's hold exceptions end at the ``D`` pins of ``u_csr_regs.access_*``
  and ``u_csr_port.csr_rdata``/``csr_err`` (33 flops each) instead of the whole other
  clock, so the scan links that leave the request and response bundles keep their hold
  checks. ``signoff run --early`` on the synthesized netlist passes ``exceptions``,
  ``sdc`` and ``constrained``. Flat timing in the shift mode lists those links' hold
  slack; it has not yet run on a layout of this RTL.
- Flat timing derates the slices' 24 SRAMs by 10% each way, as the slice's own
  constraints do (it read only the top's SDC, whose derate names the top's SRAMs).
- ``make signoff`` runs ``check-floorplan`` on both levels.

Run 55: the slice on the RTL before the mends
---------------------------------------------

The committed flow of 0859cf1 at 8 threads, as the base of trial 57. Synthesis to the
global route took 41 min, the detailed route 1 h 33 min (peak 22.2 GB), with violations
after each pass of 19,904, 2,554, 1,903, 129, 69, 44, 44, 2 and 0. The last 44 sat in
the rank reorder's stream entries around their clock gates, and the two guide-tile
passes ran on one thread (16 and 7 min). Its ECO was not run: the routed database was
taken as the ECO's result by hand, and the final stage and the views were written from
it. Run 55 is a trial base, not a result of the committed flow.

Run 56: the slice on the mended RTL
-----------------------------------

The committed flow of 2489f6d at 8 threads from synthesis: 39,827 cells after synthesis
(run 34: 39,866). On the global route's parasitics setup is met (-0.001 ps on
``snd_data[123]`` after repair) and hold repair left +8.0 ps with 1,438 hold buffers. The
detailed route ended clean after seven passes (18,180, 2,291, 1,643, 83, 43, 43 and 0
violations, 1 h 10 min, peak 22.9 GB). The ECO added 316 cells for hold and routed the
whole slice again, clean after twelve passes (1 h 45 min with its repair)::

  eco before: hold -5.64 ps at fast (u_rank_reorder.u_stream.g_entry[18].stored[80]$_DFF_P_/SI), 211 endpoints under 6 ps
  eco before: setup -13.26 ps at slow (u_rank_reorder.pipe_data[217]$_DFF_P_/D)
  eco after: hold 0.68 ps at fast (u_rank_reorder.u_stream.g_entry[10].stored[200]$_DFF_P_/SI), 76 endpoints under 6 ps
  eco after: setup -0.46 ps at slow (snd_data[4])

Then the final stage, the views and the whole sign-off (``signoff run
signoff/pack_slice.toml -j 6``, 23 min)::

  FAIL  slack   fail output_setup/func/SS: -0.01801 ns (at least 0), u_send_link.snd_data[4]$_DFF_P_/QN to snd_data[4]; 1 of 534 endpoints miss
  OPEN  clocks  fail slew/func/TT: 105.89 ps (at most 60), u_rank_reorder.u_stream.g_entry[17].stored[241]$_DFF_P_/CLK; 231 of 11230 pins over
  OPEN  goals   fail clock_latency_ns: 0.26406 (at most 0.25)
                fail clock_skew_ns: 0.058191 (at most 0.05)
  FAIL  record  fail setup_slack_ns: -0.01801, recorded as 0.002262 (within 0.02)
  SIGNOFF FAIL pack_slice (not signed off): 25 passed; failed: slack, record; open: clocks, goals

Every other item passes, among them bench, gatesim, mutants (three survivors, below),
equiv, rtl, crossings, drc, lvs, ir, electrical and hold (+0.68 ps at FF). The one
setup miss is an output port whose register (``SDFHx1``) drives its ``QN`` at 210 ps of
slew into an ``INVx1`` and two buffers to the pin. The slice's ECO holds every cell on a
port path and repairs no setup, so it stayed. It is listed in ``signoff/pending``, as
are the clock slew and the two clock goals with run 56's figures. ``record`` fails
because ``runs/signoff.csv`` holds run 34's figures and this run was not made with
``--record``. ``scripts/cell_shares.tcl``: 47,368 cells, SLVT 7.6%, hold buffers 6.87%
of cell area, utilization 54.9%.

.. image:: img/pack_slice_run56_final.png

The mutants' survivors: two on the reorder's skid queue (its reset net stuck at 0 where
the send buffer's ``bank_closed`` reads it, and an inverted clock on one entry, as in run
34) and one on the new logic, ``wait_count[1]`` of the reorder stuck at 1, which makes the
reader's wait before refill credits go back a few cycles shorter. By reasoning, no testbench check
at the ports can tell that, since the interface fixes no time for a credit's return.

Trial 57: the top's grid on run 55's views
------------------------------------------

The top of 0859cf1 (RTL before the mends, grid C) placed around run 55's views, then the
grid rebuilt on the placed database and routed globally without a clock tree (4
threads, ``an`` scripts outside the tree). Drop read with the flow's analysis, each
slice at 41.2 mW and every other cell at the flow's default activity:

.. list-table::
   :header-rows: 1

   * - grid
     - M6 overflow
     - drop at a slice (VDD)
     - worst drop (VDD)
   * - C: M5 and M6 every 5.4 um, M7 10.8, M8 and M9 2.0 um at 12.5 (committed)
     - 10
     - 1.65% (``u_slice_3``)
     - 4.0% at the channel between the slice rows (x = 344 um)
   * - C with M6 every 10.8 um, and every 5.4 um over the slices only
     - 3
     - 1.90%
     - 4.1% at the run scheduler

Without the clock tree grid C leaves only 10 overflows on M6, all at the outer south
slice's west edge (x = 356 to 361 um, y = 162 um), where the inner slice's link wires
cross it. Run 54's 144 M6 overflows with the same grid therefore came with the clock
structure; trial 58 reads that with the tree in place. The 4% away from the slices comes from
the default activity at placement, which sign-off's workload does not give (run 51's
sign-off put the worst drop at the slices); it has not been read on a routed top of this
grid.

Trial 58: the mended top on run 55's views
------------------------------------------

The top of 2489f6d (mended RTL, committed flow, grid C) at 8 threads through its tree
stage around run 55's views, then its global route twice from the same tree database:
with the committed clock rule (twice the spacing on M5, M6 and M7), and with the rule on
M5 and M7 only (4 threads, trial 58b). Both went round after round, the router taking
the rule off one clock net in the channels each round (GRT-0273)::

  trial 58b: [INFO GRT-0303] Global routing runtime = 00:33:01
  M6             4825306        458189            9.50%             4 /  0 / 85
  Total         27546501       2859006           10.38%             6 /  0 / 93
  [INFO FLW-0961] Trim round 0: slice sinks 558.8 ps (slow), 387.6 ps (fast)

The committed rule's route had dropped the rule from eight nets and was still running
after 60 minutes, when it was stopped (247 overflows at the last fifth iteration). In
both, the overflow lies where the channel between the slice rows meets the channel
between the slice columns (x = 342 to 358 um, y = 220 to 238 um): return-link wires, the
outer slices' crossing buffers and the channels' clock spines share those gcells. Runs
52 and 53 had none or 39 there, with run 34's views and the RTL before the mends; what
moved them back into that crossing has not been read. Trial 58 was not repaired or
routed further.

Not run
-------

No top of the mended RTL was routed in detail, so crossings (the port's new
synchronizer of ``core_rst_n``), flat timing with the new derate and the register
bundles' scan links, and every layout figure of the top wait for the next run. The
figures in the README's table that come from runs 34, 51 and 53 are of the RTL before
the mends.
