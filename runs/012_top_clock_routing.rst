Top clock nets on their own layers, and the top's placement
===========================================================

Runs 30 to 32 are trials of the top's placement, clock tree and global route, made
around run 13's slice views while the slice of run 29 was being routed. Their figures
judge the flow changes. None of them is a final database, and the slice views they read
are run 13's, so every clock figure below is an estimate for the slice part.

Clock tree
----------

The first tree stage of run 30 stopped in the slice's finishing script, which the top
sourced after its own balancing::

  Error: cts.tcl, 90 cts_finish: no buffer of the sram_clock_0 tree for u_feature_table.g_bank\[0\].u_table.u_macro

That script drops tree buffers without loads, and at the top each SRAM's feed buffer has
no load until the SRAM joins it, so the feeds were gone when the script looked for them.
It also puts its own buffer at the clock port and moves clock gates onto the tree, both
wrong at the top, which has its own port buffer and gate branches. The top's finishing
script now connects each SRAM to its feed and runs its own repair after the tree.

With one head for every register group, the north group's spine ran up the root's own
column, inside the slices' keep-out, and got one repeater on 316 um of wire. The west
and east groups (about 2,100 clock pins each, the die's full height) took up to eight
levels under their heads. The spines now run up a column 3 um west of the slice block,
the west and east groups are cut into four bands with a head each, and the east heads
hang on a hub in the east strip, fed by one spine along the middle channel. Balanced at
SS on placement parasitics (``top_clock_finish.tcl``'s own report)::

  run 30, one head a side:   target 620.2 ps, set by the north head (618.7 ps)
  run 30, bands and hub:     target 617.9 ps, set by east_0; west 583 to 596, north 589
  run 31, new netlist:       target 630.0 ps, set by east_3; slice pins at 355 ps

The latest top registers still come about 40 ps after the budget's 590 ps at SS, before
any routing. The east bands sit 440 um from the root, at the end of about 700 um of
clock wire from the port. This stays open.

Global route
------------

Run 24 had shown the clock spines detoured three to five times their length. On run
30's tree database (the netlist before the chain-order and register-name changes) the
global route was run three ways with the same 30 iterations, each in an own session
(``global_route`` with ``-allow_congestion``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock nets above the leaves
     - M6, M7 derating
     - Overflow after 5 iterations
     - after 10
     - after 20
   * - 30c (platform settings)
     - M4 to M7, no rule
     - 25%
     - 18,872 (10,523 gcells)
     - 5,772 (4,697)
     - stopped
   * - 30b
     - M6 to M7, double width and spacing
     - 10%
     - 141,083 (11,093)
     - 10,601 (4,111)
     - stopped
   * - 30a (committed)
     - M5 to M7, double width and spacing
     - 10%
     - 14,678 (8,488)
     - 1,817 (969)
     - 1,896 (270)

Held to M6 and M7, the 288 clock nets with their double-width rule crowd the only
horizontal layer over the slices, and overflow grew ten times. With M5 to M7 and the
upper layers derated by 10%, the overflow after ten iterations fell to a third of the
platform settings'. These settings are in ``flow/scripts/top_route_prepare.tcl``.

Where the overflow stays
------------------------

After five iterations the overflow lies in three places. The heaviest (80 to 120 um, 160
to 320 um) is over and beside the index SRAMs, whose 768 pins stand on one edge: their
read data (``u_index_store.*.rdata``, ``read_rdata``, ``line_data``) leaves that edge
on M2 and M4 only. The second is the return merge's corner (80 to 160 um, 40 to 80 um),
where the four slices' merge buses come down the slice block's west face. The third,
which lasts longest, is horizontal over the slices (capacity 0 to 3 a gcell on M6), on
the wires across a slice (``crossing_*``), whose pins the slices keep in 62 um bands. These
are floorplan and pin-plan causes, and none was fixed in these runs.

Placement
---------

Run 30's first placement left ``scan_en`` free, as the slice does. Repair after global
placement then inserted 36,216 buffers (run 24: 3,635), and the ingest, prefix sum and
scheduler spread over the whole die. Held at 0 until the tree, the same netlist placed
as in run 24. Run 31 (the new netlist, with the register names kept and the chain order
changed) again scattered 697 registers of the ingest, prefix sum and scheduler up to
590 um east, which global placement did (they were in place after the skip-IO stage and
scattered after global placement). Its tree database missed setup by 2,817 ps at SS on
placement parasitics, on the scheduler's feature-table address. Run 32 fenced those
units west of the key reader: no register left the region, but repair in global
placement inserted 26,137 buffers in its second timing-driven pass, and the scheduler's
``fill`` paths missed by 1,454.5 ps with ideal clocks, on wires between the fenced
registers and their logic, which the name-based region leaves free. The cause of the
scatter is not found. This is the first item for the top.

The top's run
-------------

Run 33 builds the top from synthesis around run 29's slice views with every change
above (kept register names, the chain order, the scan_en tree, the fence, the clock
bands and hub). Balanced at SS on placement parasitics::

  u_slice_0 clock pin at 316.7 ps, its sinks at 570.4 ps (slow)
  Top registers west_2 at 546.1 ps mean (slow)   ... east_3 at 578.1 ps mean (slow)

So the slice pins are 0.5 ps apart and every group lies between 546 and 578 ps, inside
the budget's 510 to 590 ps, on placement parasitics. Its global route was started at
the end of this session and did not finish in it. The picture of its tree database
(``runs/img/barasat_jpe_run33_cts.png``: macros blue, buffers yellow, registers green)
shows why its timing is not yet worth reading: repair buffers fill the north and south
strips along the slice block, where long wires between the west logic and the east strip
run, and the west region around the SRAMs is nearly empty.

What was not run
----------------

No trial was routed in detail. Trial 30a ran past 38 iterations without ending: as
congestion stayed, the global router took the rule off some clock nets and started its
iterations again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_spine_gate_4_net34209

A 10-iteration trial on run 31's database did the same
(``clknet_0_clock_head_south_net57270``). Neither reached the point where the clock
nets' routed lengths and the tree's arrivals on global-route parasitics are read, so the
clock budget on routed wires is still to be judged.
