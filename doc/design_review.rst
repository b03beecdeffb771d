Barasat-JPE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and who had
only the requirements and the plan. They worked concrete cases through it and reported
faults they could show. A second review of the plan later added cases P1 to P5, and
writing the specification, the models and the RTL added cases S1 to S5. After the first
full pass, a review of the changed plan and of the closure work, given the requirements,
the plan and the run records, added cases C1 to C5. Every finding
below is fixed in the specification unless the table says otherwise, and each names the
testbench run (``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - The reorder buffer is single-ported, so a stored beat costs a write and a read. With the return stream in rank order over the whole batch, slice 0 could buffer only 256 of 1,024 beats and the rest took two port cycles each, about 57 beats per 100 cycles.
     - The return stream is sample-major and rank-ordered within each sample, which spreads reads over the four slices. A beat of the rank being read bypasses the buffer when that rank's region is empty.
     - ``workload`` (figure ``return_beats_per_100_cycles``), return-path model
   * - R2
     - high
     - At a flush, devices 3 and 5 of one slice each keep three lanes. Flushing both tails after device 5's full line made the per-device counts send device 5's line to device 3. The tails were also not counted, so a bank that ended exactly full was overwritten, and the tails used pipeline slots that were not reserved.
     - Each device's tail follows its last run, in device order, and counts as one line and one pipeline slot in the pointer accounting. Banks keep a last-line lane count per device.
     - ``flush``, ``full_bank``, send-path model
   * - R3
     - high
     - Six 16.72 um macros in a row in a 127 um wide slice left 8.9 um channels for 534 nets each. Stacking two macros needed 168 um of a 166 um height. The top's macro column was 501 um tall in a 495 um core.
     - Both outlines are landscape. The slice has three mirrored macro pairs with 23 um channels, and the top has the feature-table pair side by side and the index pair stacked.
     - slice global route with no overflow (run 3); the top is not yet routed
   * - R4
     - high
     - A core reset alone cleared rank 3's region while the partner held no credit for it, and a beat sent during the reset was dropped, so the merge waited for rank 3 forever. On the send side, credits for lines still in the NIC came back after the reset and overran its buffer.
     - Every link has a ``ready`` level that is 0 in reset. The partner sends nothing and counts no credit while it is 0. After it rises, the block grants each rank its credits and the send credit count starts at 0 until the NIC grants its depth.
     - ``core_reset``
   * - R5
     - medium
     - At ``B`` = 8 every group of eight lengths ends a feature, so the single-ported feature table needed a read and a write in every cycle. At ``F`` = 3 the lengths phase was 1.5 beats.
     - ``B`` is a multiple of 16, from 16 to 65520.
     - ``many_features``
   * - R6
     - medium
     - The last batch of a step had 2,049 indices or an early ``in_tlast`` and was dropped. Its flush never reached the slices, and the next step was packed onto the old partial lines.
     - A batch that fails a check is passed on as an empty batch, so its flush still happens.
     - ``errors``
   * - R7
     - low
     - ``csr_irq`` was driven from the core domain without a synchronizer.
     - The interrupt is a core level through a ``sync_2ff`` on ``reg_clk``, listed as a crossing.
     - sign-off crossings check (not yet run on a final netlist)
   * - R8
     - low
     - A misaligned run's first line needs two index reads, so it was written one cycle late and the fixed-latency assertion fired.
     - The key reader reads a misaligned run's first line in the bubble before issue, so every line is written exactly seven cycles after its issue.
     - latency assertions in ``barasat_jpe`` (issue to slice port) and ``pack_slice`` (slice port to send-buffer write) on every run, ``misaligned``
   * - R9
     - low
     - The plan sized cells at 0.1 um2 each, but the top's flops alone take far more.
     - The area basis is 0.3645 um2 per scan flop plus the combinational cells, and both outlines are recomputed from synthesized area. Synthesis found 11,223 flops in a slice, so the slice core grew to 194.5 x 149.6 um and both levels are far above the cell estimates.
     - first synthesis record (runs 1 to 4)
   * - P1
     - high
     - With 64 vectors per device, rank 0's turn is 512 beats against a region of 32. Freed credits bring beats back while stored beats remain, so every new beat took the port twice and the rate fell to about 50 beats per 100 cycles.
     - Beats of the current rank that are needed in this turn wait in a register FIFO while stored beats drain, and then bypass. Credits of the current rank go out only as far as the FIFO can take the beats they bring. Credits of other ranks are held while the slice sends.
     - ``return_over_region``, return-path model
   * - P2
     - high
     - With the NIC holding credits back, batches 1 and 2 each close one bank of slice 0, and batch 3 has nothing for slice 0. Its marker found no open bank. Closing the next bank in turn would overwrite bank A's counts, and ignoring the marker while the scheduler counted a close would hang the scheduler.
     - A marker closes the open bank only if it holds a line. Otherwise nothing changes and no free pulse follows. Scheduler and slice apply the same rule.
     - ``marker_hold``, send-path model
   * - P3
     - high
     - Devices 8 to 15 return nothing, so slice 1 sends no beat in any sample and the merge waited for its turn to end, forever.
     - The merge skips every slice whose eight ``RET_VECTORS`` are all zero.
     - ``return_zero_slice``, return-path model
   * - P4
     - medium
     - The chip's clock spine balances this block with its neighbours at 600 ps. A tree built to 430 ps launches send-link data 170 ps early at the NIC, and port budgets referred to the block's own latency pass while the links fail on the chip.
     - Sinks are aimed at 560 ps with a 600 ps ceiling, and port delays count from the mean clock arrival at the registers.
     - clock tree and flat timing of both levels (not yet run)
   * - P5
     - medium
     - A device whose list holds 64 features, of which only the first and last have indices, made the scheduler spend about 124 cycles on empty features between two runs, far beyond one bubble per run.
     - The prefix sum links only non-empty features, and a feature-table word holds ``{dest, next, offset, count - 1}``. Each device's features arrive in descending feature order within a batch.
     - ``many_features`` (many empty features), ``workload`` (figure ``pack_bubbles_per_100_runs``)
   * - S1
     - low
     - A batch whose last line exactly fills a bank closes the bank at 256 lines, and its marker then finds an empty bank, so no ``sndS_last`` marks that batch's end on that link.
     - None. The marker arrives after the full bank has closed, and the NIC can count lines instead. The behaviour is stated in the interface document.
     - ``full_bank``
   * - S2
     - medium
     - Clearing ``CTRL.ENABLE`` while the read-out waits restarted every slice's turn, though idle slices had already passed up to six beats of their next turn to the merge. Those beats were counted twice and the vectors on ``out_*`` lost their boundaries.
     - A slice that has not yet issued a whole vector of its sample keeps its progress across the restart, and the merge holds its FIFOs and sends nothing while disabled. A restart is clean only between vectors, so the interface document states when ``ENABLE`` may be cleared.
     - ``return_zero_slice`` (restart check)
   * - S3
     - medium
     - A single slice that sends every sample alone (the other 24 devices return nothing) must refill and read one single-ported buffer, so it can't deliver one beat per cycle.
     - None. The rate target assumes the pod's devices return vectors, so all four slices share the output. The case is listed as a weakness.
     - measured in the return-path unit test only
   * - S4
     - low
     - A run at offset 3 of 13 indices emits two lines from two index lines, yet its first line needs both, so it needs a read ahead of issue even though the read count equals the line count.
     - The key reader reads ahead whenever ``offset mod 8`` is not 0 and the run crosses an index line, and uses a free read slot of the previous item where there is one, so such runs often cost no bubble.
     - ``misaligned``
   * - C1
     - high
     - The clock budget gave 330 ps to the slice pins and 270 ps inside the slice, exactly the 600 ps cap, but the slice figure is a mean. With half of its 50 ps spread on top, the latest sink is at 625 ps. The budget was also set at SS only, while the top's and the slice's trees scale differently (slice pins 27.8 ps apart at SS and 58.8 ps at FF in run 22).
     - The budget is set on earliest and latest arrivals: 300 ps to the slice pins, slice sinks from 225 to 275 ps, top sinks within 40 ps of the slice sinks' mean, latest 590 ps, skew 80 ps aimed for. Slice pin spread and skew over both levels are held at SS and FF.
     - slice sign-off goals ``clock_latency_ns`` and ``clock_skew_ns``, clock table and flat timing of both levels at SS and FF: on run 51's final databases the slice pins are 11.1 ps apart at SS and 10.7 ps at FF, the latest sink is at 604.2 ps and the skew over both levels 297.7 ps (open)
   * - C2
     - high
     - The floorplan had channels without cells, a 15 um east strip and the first-estimate slice block, so the outer slices' clock pins, about 290 um from the root, had nowhere for a repeater (632 ps against 318 ps in run 12), and the 15 um strip overflowed global routing (run 14).
     - The slice block is recomputed from synthesis, the east strip is 40 um wide, and the channel between the slice rows holds rows for clock repeaters, with M5 straps across them.
     - runs 22 and 24 (east strip routed), top floorplan stage with the macro-grid halo fix (M5 straps across the channel)
   * - C3
     - medium
     - With each chain entering the top's flops first and the slice last, the slice's timing view (written in func, where ``scan_out`` is held) has no ``scan_out`` arc, so the first top flop after each slice has an unconstrained scan input in shift, and in func ``scan_out`` would come from a top data flop without reset, unknown after reset.
     - Chain ``2s + k`` enters slice ``s`` chain ``k`` at ``scan_in[2s + k]`` and then runs through the top's flops to ``scan_out[2s + k]``, which is gated by ``scan_en`` in the RTL. The slice's views are written with ``scan_en`` free, so ``scan_out`` keeps its arc.
     - sign-off ``equiv`` and ``constrained`` pass on run 51's final top database; scan shift through all eight chains and the gate-level four-state run on it (open)
   * - C4
     - medium
     - The port-register bar was written as 50 ps between port registers. The sign-off command holds each port register within 50 ps of the mean arrival of all the level's own registers, so port registers at 580 to 600 ps beside other top registers at 520 to 540 ps pass the plan and fail the bar.
     - The specification states the command's bar, and every top sink is budgeted within 40 ps of one mean.
     - sign-off ``clocks`` (port skew) passes on run 51's final top database at every corner, in both modes
   * - C5
     - high
     - The serial stages on record (slice route 1 h, top global route 2 h 30 min, top detailed route 1 h 24 min, top DRC 1 h 11 min) take over six hours, and the top route and a slice route can't run side by side in 48 GB, so ``make signoff`` from a clean checkout does not fit one session. RTL or synthesis changes made after the top's routing work would throw those databases away.
     - RTL and synthesis changes (chain order, register names) come first. The outlines are fixed numbers. The top's global-route time is cut at its congestion cause, and every stage is stamped by the content of its inputs, so ``make signoff`` resumes across sessions.
     - runs from this closure on (open)
