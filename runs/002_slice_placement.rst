Pack slice placed on its floorplan
==================================

The slice was taken through synthesis, the scan swap and stitch, the floorplan, the
power grid and placement with ``make slice-place`` (4 threads), and then through global
routing as a trial. The layout picture is ``img/pack_slice_placed.png`` (generated from
the placed database by ``scripts/layout_picture.tcl``).

.. image:: img/pack_slice_placed.png
   :width: 600

Floorplan. The synthesized area gave a core of 194.5 x 149.6 um (ratio 1.300, 52.0%
starting utilization: cells 6,537 um2, macros 8,427 um2, taps 162 um2). The six macros
stand along the north edge as three mirrored pairs with their pins in 23 um channels.
The first run paired the macros by bank (bank 0, bank 1, reorder buffer), as the plan
drew it. Half of the write data and read multiplexer wires then had to cross the other
pair, whose macros block every horizontal layer, so the pairs now hold the same half of
both send banks (low halves, high halves, then the reorder buffer beside the return
link). The merge and link logic fill the south part.

Results of run 3 (``build/pack_slice/reports/placed_summary.rpt``)::

  cells 40341 (flops 11223, clock gates 36, buffers 3154), taps 4494, macros 6
  SLVT 9.1% of cells
  utilization 52.1% (cells and taps 6730 um2, macros 8427 um2, core 29086 um2)
  slow: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -9.4 ps
  fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -12.0 ps

The worst setup paths run from the capture register's destination field through the
fill select and the lane rotation into a destination's partial line, with 100 ps to
spare (an earlier placement of the same netlist left 54 ps)::

  100.5 ps  depth 11  u_bc_capture.item_dest[1] -> u_run_merge.g_dest[2].held_lanes[171]

Global routing of the placed slice finished with no overflow, at 26.3% of the M2 to M5
resources and 439 mm of wire. Before the macro pairs were changed (see above) the same
check gave 5,466 overflows and 592 mm of wire.

The scan chains are two of 5,611 and 5,612 flops, stitched nearest-neighbour within
equal regions (mean hop 1.5 um). A first order by location alone left hops of up to
102 um on functional outputs.

``signoff run signoff/pack_slice.toml --early build/pack_slice/results/3_place.odb``
passed its lock, placement (taps), exceptions, constrained and sdc checks (47,684 timed
endpoints, 2 exceptions).

Not yet run: the clock tree, detailed routing and every post-route check. The hold
figures above are with ideal clocks and mean nothing until the tree is built.
