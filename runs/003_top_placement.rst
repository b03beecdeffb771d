Top level placed around four slices
===================================

The top was placed with four copies of the placed slice's abstract and Liberty views
(``make top-place``, 4 threads). The layout picture of run 6 is
``img/barasat_jpe_placed.png``.

.. image:: img/barasat_jpe_placed.png
   :width: 600

Floorplan. The slices grew to 196.6 x 151.7 um, so the top's core is 591.1 x 454.7 um
(ratio 1.300, 52.0%: the slices and top macros take 131,697 um2). The four slices form a
2 x 2 block against the east edge with 12 um channels, and the top macros stand at
mid-height west of the block, as planned.

Run 2 missed setup by 1,182 ps. Its worst paths all started at the key reader's
destination register and ended at the broadcast registers::

  -1182.3 ps  depth 13  u_key_reader.line_dest[3] -> u_broadcast.bc_kind[3]
  -1103.8 ps  depth 14  u_key_reader.line_dest[3] -> u_broadcast.bc_data[272]

The decoded slice select drove the hold multiplexers of about 1,100 flops spread along
the block's west face (a 119 fF net and a 423 ps buffer in that path). The broadcast
registers are now loaded through one clock gate per slice, so the select drives four gate
enables. Run 4 no longer shows that path.

Run 4 misses setup by 1,777 ps (``build/barasat_jpe/reports/placed_summary.rpt``)::

  cells 74684 (flops 11414, clock gates 22, buffers 35462), taps 15568, macros 8
  utilization 53.8% (cells and taps 12823 um2, macros 131697 um2, core 268779 um2)
  slow: setup WNS -1776.8 ps, TNS -1111372.9 ps; hold WNS 0.0 ps
  -1776.8 ps  depth 20  u_index_store.g_bank[0].u_index.u_macro/rd_out[150] -> u_key_reader.data_line[150]
  -1656.7 ps  depth 33  u_return_merge.current[0] -> u_return_merge.out_tdata[193]

Diagnosis. The logic paths are short (a two-way bank multiplexer after the index macro,
and a four-way slice select in the merge), but the delay is in wires: the macro's
``rd_out[150]`` drives a 97.5 fF net into a gate that takes 968 ps, and the path then
passes eleven wire buffers of 20 to 340 ps each. The layout of run 4 showed why. The top's own
logic, about 6,800 um2 of cells, is spread thinly over the whole free area, west of the
block and in the strips north and south of it, instead of standing beside the macros and
the block's west face. Repair then added 35,000 buffers on the long nets.

Runs 5 and 6 changed the placement guides, not the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 4
     - link pins spread over the east edge, routability-driven placement on
     - -1,777
     - -1,111,373
   * - 5
     - regions that steer global placement (key reader and broadcast at the block's west face, link registers in the east strip, return merge and register port in the south-west corner), released before repair; routability-driven placement off
     - -1,213
     - -611,983
   * - 6
     - each slice row's link pins in a 110 um band beside the slices' own link pins
     - -1,319
     - -691,369

The guides pulled the top's logic toward its planned places (see the picture, which is
run 6), and the worst paths changed. In run 6 all five worst paths start at the last
stage of the top's reset tree::

  -1318.7 ps  depth 20  top_reset_stage[1] -> slice_snd_credit[2]
  -1303.4 ps  depth 17  top_reset_stage[1] -> snd_valid_q[1]

One flop resets every top register across the die, because Yosys merges the branches
of the reset tree that the RTL declares. Behind it, these paths miss by 450 to 1,050 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``ret_data_pin`` to ``u_slice_2/ret_data`` (156 endpoints)
     - -1,047
     - repair buffers placed over the slices and legalized away, so the wires zig-zag
   * - feature table ``rd_out`` to ``addr_in`` (list walk)
     - -614
     - the scheduler's next-address logic is not beside the table macros
   * - ``u_key_reader.stage2_kind`` to ``line_data`` (437 endpoints)
     - -494
     - fan-out of the rotation select
   * - ``u_index_store.last_read_bank`` to ``u_key_reader.data_line``
     - -475
     - bank multiplexer far from the index macros' pins
   * - ``u_csr_regs.ret_vectors`` to ``rsp_rdata``
     - -459
     - one-cycle read multiplexer over 40 registers
   * - return merge FIFO pointer to ``out_tdata`` (413 endpoints)
     - -457
     - four-way slice select and skid in one cycle

Next steps, not yet run: a placement density that keeps the top's logic together
(the free area is about 137,000 um2 for 13,000 um2 of cells and taps), the key reader and
the index store's read multiplexer held beside the index macros' pin edge, the return
merge held at the block's south-west corner by the ``out_*`` pins, and a register stage
between the merge's slice select and its output register if the corner is still too far
from the slices. In the RTL: reset tree branches that synthesis keeps apart (one per
region), a two-stage register read multiplexer (the register port has cycles to spare),
and the list walk's address path kept to a few gates beside the table macros. The wires
that cross a slice should run on M6 and M7 with sized drivers rather than be repaired
with buffers over the slice.
