Rebuild, slice sign-off and the top's clock, east strip and return merge
=======================================================================

The build folder was lost with the machine, so both levels were rebuilt from the
committed files with ``make`` (8 threads). Before the rebuild the RTL and the slice flow
took the changes that run 11's sign-off asked for.

Changes ahead of the rebuild
----------------------------

- The issue-to-write assertions are split at the slice boundary. ``barasat_jpe`` holds
  that a run or tail line reaches its slice's ``bc_*`` port exactly four cycles after
  its issue, with its kind, and ``pack_slice`` holds that the send-buffer macro write
  comes three cycles after such a line on that port, and that every tail writes. Run 11
  had failed gatesim, mutants, power and IR on the slice, since the top's assertions
  named ``u_slice_N.u_send_buffer``, which the slice's netlist does not have. Each half
  was seen to fail once: with the top's delay set to 5 the bench stopped on
  ``slice 0 broadcast line without an issue four cycles earlier``, and with the slice's
  set to 2 on ``send-buffer write without a line on the broadcast port three cycles
  earlier``.
- The slice's ``scan_out`` ports get a buffer after stitching (``scan_stitch.tcl``); the
  flow's port buffering had skipped them while they were still tied.
- Repair aims 20% under the slew limit (``SLEW_MARGIN``), for run 11's 30 pins over it.
- A hold margin of 20 ps was tried again for run 11's 4.7 ps miss, and repeated run 7's
  failure (``RSZ-0060`` after 9,502 hold buffers, 10,186 endpoints under the margin), so
  the margin went back to 8 ps.
- The testbench turns the design's assertions off while the power-on reset is held. In
  the netlist runs the registers start random, and ``ingest``'s assertion fired at the
  first clock edge, before the reset had passed the synchronizer and the reset tree.

Run 13: the slice to GDS and sign-off
-------------------------------------

Placed: 40,713 cells (11,223 flops, 36 clock gates, 3,524 buffers), 4,494 taps, SLVT
9.0%, utilization 52.4%. The tree took 6,750 hold buffers and global routing 1,353 more.
Views, one corner a session: mean sink arrival 264.6 ps slow, 211.3 typical, 184.3 fast.

``signoff run signoff/pack_slice.toml`` (whole, 6 threads, ``--record``) ended::

  SIGNOFF FAIL pack_slice (not signed off): 20 passed; failed: mutants, power, ir;
  open: gatesim, slack, clocks, electrical, goals

Mutants, power and IR failed only because their pending rows no longer covered a
failure; the rows are gone. Gatesim then still failed on the assertion at the first
edge; with the testbench change above, ``--only gatesim`` passed 24 of 25 items and
failed only on its stale pending row, which is gone too. What stays open::

  fail hold/func/FF: -0.003906 ns, u_return_link.link_data[113]$_DFF_P_/QN to
       u_rank_reorder.pipe_data[113]$_DFF_P_/D; 3 of 23308 endpoints miss (the same in shift)
  fail slew/func/SS: 54 pins over; worst _49079_/C 0.342 ns (at most 0.32)
  fail slew/func/FF: 81 pins over; worst _49079_/C 0.3629 ns
  fail clocks slew/func/TT: 96.906 ps (at most 60), u_rank_reorder.u_stream.g_entry[8].stored[202]$_DFF_P_/CLK; 4 of 11223 pins
  fail clock_latency_ns: 0.29849 (at most 0.25)

Figures: setup slack +20.8 ps, hold -3.9 ps, cell area 7,996.9 um2, wire 422,210 um,
power 42.3 mW. DRC passed (the deck on 64 of 320 windows), LVS passed (metal traced to
the cells' pins; the kit has no device deck).

The project's cell-share script (``make cell-shares``, slice part) read SLVT at 10.3% of
cells and hold buffers at 824.9 um2, 10.31% of cell area: over the 10% target, a miss.

The slice's mutants afterwards: four of the five survivors of run 13 (``start_count``,
``need``, ``turn_missing`` and ``sample_vector`` in ``rank_reorder``) are caught by new
stimulus in ``return_zero_slice`` and ``return_over_region``. The fifth inverts the
clock of one entry of the reorder buffer's two-entry skid queue. It stays a survivor:
the entry's data and enable come from registers and the RAM model, which change only at
rising edges, and an entry is never read in the cycle it is written, so every register
sees the same value at every rising edge as in the correct design. No testbench can tell
them apart; the argument is a reasoning, not a proof.

.. figure:: img/pack_slice_final.png

   Run 13, the routed slice (``scripts/layout_picture.tcl`` on ``6_final.odb``).

Run 14: the top, its first clock tree and global routing
--------------------------------------------------------

Placed with run 13's views: 53,065 cells (11,766 flops, 12,984 buffers), SLVT 2.8%,
utilization 52.6%. Setup WNS -99.1 ps on ``scan_in[7]`` to a link register's ``SI``;
the worst functional path missed by 48.9 ps (key reader lane pair to line data). The scan
path is timed in the flow at the core clock, since the flow's constraints leave
``scan_en`` free for hold repair; sign-off's shift mode clocks it at 100 MHz.

The clock tree (the structure of run 12) ended with a setup skew of 649 ps and hold
misses that repair could not mend::

  1099.55 source latency u_feature_table.g_bank[0].u_table.u_macro/clk ^
  -438.49 target latency u_run_scheduler.push_offset[2]$_SDFFE_PP0P_/CLK ^
  [INFO RSZ-0046] Found 4520 endpoints with hold violations.
      final | ... | -456.179 | ... | u_feature_table.g_bank[0].u_table.u_macro/addr_in[5]

Reading the tree (arrival at every clock pin at SS, placement parasitics) showed three
causes:

- The clock gates hung on the west head's tree like registers, and each gate's own tree
  added 110 to 145 ps below it. 2,350 registers (broadcast, key reader, return merge)
  stood at 1,000 to 1,150 ps, against 800 to 900 ps for the rest.
- The SRAMs joined the tree buffer whose arrival suited their target, which was the
  tree's first buffer, 120 to 290 um away; the wire put their clock at 1,100 ps.
- Balancing added chains of BUFx2 counted at 20 ps each. A buffer took 26 to 40 ps, so a
  long chain passed the target, that sink set the next round's target, and all sinks
  crept about 120 ps later a round.

Global routing did not converge. At extra iteration 10 of 30 (three minutes each) the
congestion report held 97,183 overflows (37,675 horizontal, 59,508 vertical), three
quarters of them at x = 550 to 600 um, the 15 um east strip with the link port
registers and the ends of the 2,729 wires across the outer slices, and most of the rest
under the block's south-west corner (return merge). The run was stopped.

Run 15: the new clock structure on run 14's placement
------------------------------------------------------

Each clock gate now has a branch buffer of its own, gates within 40 um share a cluster
buffer and a spine to the root, and the gate branches are balanced like the slices and
the register heads on the mean of their gated registers. Each SRAM gets a buffer beside
its clock pin on a spine from the root, delayed to 150 ps ahead of the registers. Chains
are counted at 40 ps a buffer, so none passes the target. On run 14's placement (a
trial outside the Makefile)::

  [INFO FLW-0958] Balance round 0: target 663.6 ps (slow), set by clock_branch_u_slice_333599; earliest 328.3 ps
  [INFO FLW-0958] Balance round 3: target 661.9 ps (slow), set by clock_branch_u_slice_333599; earliest 622.9 ps
  [INFO FLW-0952] Top registers west at 635.1 ps mean (slow)
  [INFO FLW-0952] Top registers east at 640.2 ps mean (slow)
  [INFO RSZ-0032] Inserted 7096 hold buffers.      (hold +8.0 ps after repair)

The setup skew fell from 649 to 378 ps and hold was mended in full. The latest sink is
the east slices' (their pin at 397 ps plus the slice's 264.6 ps).

Run 16: the top with a 40 um east strip
---------------------------------------

The slice block moved 25 um west, which leaves 40 um between the block and the east
edge, and the SRAM cluster moved with it (``make top-final``, the clock of run 15).

Placed (``reports/placed_summary.rpt``)::

  cells 52877 (flops 11766, clock gates 25, buffers 12796), taps 14995, macros 8
  SLVT 5.3% of cells
  utilization 52.5% (cells and taps 9690 um2, macros 131697 um2, core 269061 um2)
  slow: setup WNS -159.9 ps, TNS -1677.8 ps; hold WNS 0.0 ps
    -159.9 ps  depth 19  u_key_reader.g_lane[7].pair$_DFFE_PP_/QN -> u_key_reader.line_data[179]$_DFF_P_/D

The key reader's path got worse than run 14's (-48.9 ps), with the SRAM cluster and the
key reader's region unchanged relative to each other. It is the same path in both runs:
the lane pair select drives the pair multiplexer of 32 bits, whose outputs feed up to
eight lanes of the rotation multiplexer. Repair cannot take it much further; the RTL
change that it calls for (registering the first line of the pair a cycle early) is open.

Clock tree::

  [INFO FLW-0958] Balance round 0: target 604.3 ps (slow), set by clock_branch_u_slice_335670; earliest 319.1 ps
  [INFO FLW-0958] Balance round 3: target 601.9 ps (slow), set by clock_branch_u_slice_335670; earliest 562.8 ps
  [INFO FLW-0951] u_slice_0 clock pin at 318.0 ps, its sinks at 582.6 ps (slow)
  [INFO FLW-0951] u_slice_3 clock pin at 337.3 ps, its sinks at 601.9 ps (slow)
  [INFO FLW-0952] Top registers west at 579.8 ps mean (slow)
  [INFO FLW-0952] Top registers east at 575.4 ps mean (slow)
  [INFO FLW-0959] u_feature_table.g_bank\[0\].u_table.u_macro clock feed at 368.3 ps (target 386.5, slow)

After the tree the setup skew read 392 ps, setup repair ended at -110.0 ps (19
endpoints, all key reader line data) and hold repair stopped after 93 buffers at
-171.4 ps on a scan input of ``u_csr_regs`` (TNS -306 ps). The slice pins are 22.4 ps
apart, against 15 ps: the chains are counted at 40 ps a buffer, which leaves up to
40 ps between sinks.

Global routing: the east strip is clear. At extra iteration 5 the congestion report held
46,401 overflows (43,068 horizontal, 3,333 vertical), 85% of them at x = 150 to 200 um
and y = 0 to 100 um, under the block's south-west corner, where the return merge's
region, the four slices' merge ports and the output stream meet. At iteration 10 it
held 54,475 (53,362 horizontal), 94% of them in that corner, so the run was stopped
there. The next floorplan change is the return merge's room: its region ends 30 um
east of the block's west face, and the band of rows under the block, which held almost
no cells after placement, is not used.

Run 17: the return merge along the band under the block
--------------------------------------------------------

Most of run 16's overflow in that corner was on the return merge's own nets (unnamed
logic nets and ``u_return_merge`` registers, spread evenly over y = 0 to 80 um), in a
region of 90 x 64 um that ended 30 um past the block's west face, while the band of rows
under the block stood nearly empty. The region now runs 150 um past the west face along
that band (``make top-route``).

Placed::

  cells 51693 (flops 11766, clock gates 25, buffers 11612), taps 14995, macros 8
  SLVT 2.6% of cells
  utilization 52.4% (cells and taps 9296 um2, macros 131697 um2, core 269061 um2)
  slow: setup WNS -51.8 ps, TNS -183.2 ps; hold WNS 0.0 ps
    -51.8 ps  depth  2  in_tdata[76] -> u_ingest.index_wdata[76]$_DFFE_PP_/D
    -29.8 ps  depth 15  u_key_reader.g_lane[7].pair$_DFFE_PP_/QN -> u_key_reader.line_data[213]$_DFF_P_/D

The key reader's path came out at -29.8 ps, against -159.9 ps in run 16 with the same
key reader region: this path moves by more than 100 ps with the placement of the logic
around it, which is a further reason for the RTL change.

Clock tree::

  [INFO FLW-0958] Balance round 3: target 592.6 ps (slow), set by clock_branch_u_slice_332354; earliest 552.9 ps
  [INFO FLW-0951] u_slice_0 clock pin at 305.4 ps, its sinks at 570.0 ps (slow)
  [INFO FLW-0951] u_slice_3 clock pin at 328.0 ps, its sinks at 592.6 ps (slow)
  [INFO FLW-0952] Top registers west at 553.6 ps mean (slow)
  [INFO FLW-0952] Top registers south at 563.3 ps mean (slow)
  [INFO FLW-0952] Top registers east at 563.0 ps mean (slow)
  [INFO RSZ-0032] Inserted 6692 hold buffers.      (hold +8.0 ps after repair)

Setup after the tree left one endpoint, a scan input of ``u_csr_port`` at -178.7 ps (a
shift path, timed here at the core clock). The slice pins are 22.6 ps apart, against
15 ps.

Global routing: at extra iteration 5 the congestion report held 14,625 overflows
(13,869 horizontal), against 46,401 in run 16; the return merge corner is clear. At
iteration 10 it held 9,300 (8,942 horizontal), so the overflow was still falling. Most
of it lies at x = 150 to 175 um and y = 200 to 250 um, just inside the block's west face
around the channel between the slice rows, on the key reader's own nets (its registers
and unnamed logic nets), which spill out of its 18 um region. At iteration 15 it held
4,279 (4,209 horizontal), in the same place. Global routing was still
running when this record was written.

.. figure:: img/barasat_jpe_cts.png

   Run 17, the top after the clock tree (``scripts/layout_picture.tcl`` on ``4_cts.odb``).

Project checks on the routed slice
----------------------------------

``make scan-shift-slice`` on run 13's ``6_final.odb`` passed: chain 0 of 5,611 flops
(inverting, 641 bits compared) and chain 1 of 5,612 (640 bits). ``make four-state-rtl``
passed. Flat timing, the clock table and the gate-level four-state run need the routed
top and were not run.
