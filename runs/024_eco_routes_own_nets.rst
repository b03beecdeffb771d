024 An ECO that routes only its own nets, and the slice's clock leaves (trials on runs 60 and 61)
================================================================================================

Run 61's ECO removed every wire of the top and routed it again, and that reroute laid 155
nets more than 100 um beyond their pins' span, with the top's setup falling from -88.1 ps
(before the reroute, on the views) to -1018.4 ps (record 023). The slice's ECO did the same
at its level. This record covers the ECO rewritten so that it routes only the nets that it
changes, the split of the slice's slow clock leaves inside it, the block abstract taken
from the current LEF, and the trials on run 60's routed slice and run 61's routed top that
shaped them. No database in the build was replaced by the new ECO when this record was
written: the slice is still run 60 and the top run 61, both made with the earlier ECO.

Routing only the changed nets
-----------------------------

``eco.tcl`` finds the nets whose pins its edits changed: a net whose pin list differs from
before the repair, and every net on a cell resized to another footprint. A swap between
Vt flavours of one cell keeps its wires, since the masters have the same size and pin
shapes and the cell stays where it stands (``same_footprint``; 122 of the 331 cells that
run 61's repair resized). Those nets lose their wires and the level is written as DEF.

A session of its own (``eco_route.tcl``) reads that DEF and turns every other routed net
into special wiring, shape for shape (``hold_as_special`` in ``eco_wires.tcl``), which
neither router moves. It routes the open nets around them (global route, then detailed
route with at most 12 passes) and writes each new wire as the wire encoder's steps, which
the ECO session replays (``build_wire``). The copy is exact: a round trip over all 50,003
routed nets of run 60's slice gave the same raw wire data for every net.

With every other wire held, the router cannot reach a new pin under a held wire on M1 or
M2, and it leaves a short there. So the first round also routes again each net without a
clock rule, with pins no more than 50 um apart, whose M1 or M2 wire, or a VIA12 or VIA23,
lies over a pin of a cell that the ECO added or moved. Nets named in the violations that
are left are routed again, alone, in up to two more rounds.

Each of the router's full passes visits every shape on the die, about 20 minutes a pass at
the top with all wires held. The route therefore keeps only the held shapes within 20 um
of the open nets' pins, and checks that every new wire stays within 10 um of them; a wire
that leaves that area sends the round to a route with every held wire. At the top, with
margins twice as wide, the trial below kept 2,426 of the die's 2,760 tiles of 10 um for
run 61's repair, so a first round saves little there; later rounds, with few nets, keep
far less (102 of the slice's 320 tiles for 16 nets).

The ECO's ``setup`` line now reports the worst path over all path groups, read with
``scan_en`` at 0; it used to report the register port's ``max_delay`` group (record 023),
and with ``scan_en`` free the top's worst path was a scan output at -506.6 ps.

What the trials showed
----------------------

On run 60's routed slice, 8 threads, in the build's ECO stage (each stopped and started
again on the next version of the scripts):

- The first clock stage hung each leaf's copy on the leaf's input net. Those nets carry
  the tree's rule of double spacing, and their route left shorts in rows already routed
  full. The copy now hangs on the leaf itself (below).
- The slice's 208 clock nets (104 split leaves) routed with 1,776, 233, 120, 23 and 21
  violations after the first five passes and 8 after twelve, all ``Short`` between one
  new and one held net on M2 at a pin. The second round, with the 16 named nets, ended
  with none.
- The repair after the split (685 hold buffers, 3 slew buffers, 4 Vt swaps) changed 1,374
  nets. Their first round left 21 such shorts; routing the 41 named nets again left 24
  (356 after the first pass).
- Taking in every held net within 1.5 um of each violation turned 8 shorts into 913 nets
  to route again, with 2,727 and 2,518 violations after the first two passes.
- Opening in the first round every short net whose M1 or M2 wire lies over any pin of
  the open nets, the unchanged flops' clock pins among them, took the clock stage's 208
  nets to 1,467 and left 51 violations after seven passes (7,626 after the first).
- Opening only those over the pins of the 104 new buffers (228 nets, 436 in all) left
  3,307, 584, 454, 98, 43, 22, 22, 5, 5, 3 and 3 violations, 2 after the twelfth pass.
  A second round that opened the nets over the named nets' pins as well (36 nets) took
  those 2 violations to 31 after eight passes.
- The committed version opens those nets in the first round only, and routes the named
  nets alone after it. The clock stage: 2 violations after the first round, 1 after the
  second (4 nets; 131 after its first pass) and 1 after the third, a ``Short`` on M2
  between ``_19247_`` and ``net8753``. The repair (681 hold buffers, 3 slew buffers, 4
  Vt swaps) then changed 1,363 nets, and with the 848 nets over the new cells' pins the
  first round of 2,211 nets left 5,736, 1,259, 945, 253, 127, 75, 47, 45, 39, 34, 32, 30
  and 30 violations after twelve passes, more than the 21 without that rule: 14 shorts,
  12 end-of-line keep-outs, 2 metal spacings and 2 others, 21 of them on M2.
  Routing the 32 named nets again left 716, 332, 304, 133, 108, 78, 71, 69 and 69
  violations after nine passes, and the ECO was stopped there.

With every other wire left in place in one session and only 20 nets' wires removed, the
router's first pass on run 60's slice took 17 minutes on 6 threads and left 192
violations; it was stopped when it reached 21 GB beside the ECO. Record 008 had seen
that form take up every net.

On run 61's routed top (the database before its ECO) with run 60's views, 6 threads beside
the slice's runs: the repair made the same 540 cells and 331 resizes as run 61's ECO.
With 1,627 nets open the router's passes left 18,328, 6,010 and 4,880 violations (20
minutes a full pass); with the Vt swaps kept, 1,327 nets left 16,311, 5,258, 4,159 and
2,209 after eight passes. Both were stopped. At that rate a route of the top's ECO with
every other wire held takes over an hour a round, and its shorts at pin access were not
yet mended.

A block's abstract
------------------

The top's database holds the abstract of the slice that it was placed and routed with.
The ECO now takes each listed block's obstructions from its current LEF when the size and
every signal pin's shapes are the same (``ECO_BLOCKS``), and stops otherwise. On run 61's
database with run 60's LEF it replaced the 11 boxes that ``macros`` had found different.
Run once on a copy of run 60's LEF with ``bc_data[0]`` moved by one track, it stopped with
``eco: pin bc_data[0] of pack_slice differs``.

The slice's clock leaves
------------------------

Run 60's worst clock pins (``clknet_leaf_7`` of the reorder stream's entry 1) sat on a
leaf of 30 registers whose buffer (BUFx12f) had 12.2 ps at its output, and 45.0 ps of
wire delay took the far sink to 149.5 ps at TT (``report_checks`` with the final SPEF).
Its wire was 137 um on M2 to M4, the same before and after run 60's ECO, so the ECO's
reroute did not cause it. The tree builder clusters registers by distance and lays no
wire.

The ECO now splits each leaf with a register pin over ``ECO_CLOCK_SLEW`` (55 ps at SS for
the slice; the worst leaf read 166.2 ps at SS against 163.7 ps at TT) along its longer
side. A copy of the leaf's buffer, placed at the centre of the half of the sinks farther
from the buffer, takes them over and hangs on the leaf itself, so that only leaf nets are
routed again. Nets that drive tree buffers are left alone: ``clknet_0_core_clk_regs``
(265.3 ps at SS on two send-buffer SRAMs) and ``clknet_leaf_2_core_clk`` (233.6 ps); run
60's sign-off listed neither. On run 60's slice the ECO split 104 leaves. Its own reports
before and after the split, before repair (the new wires extracted)::

  eco before: hold -0.57 ps at fast (u_rank_reorder.u_stream.g_entry[10].stored[118]$_DFF_P_/SI), 129 endpoints under 6 ps
  eco before: setup -11.17 ps at slow (u_rank_reorder.pipe_data[87]$_DFF_P_/D)
  eco clock: hold -34.93 ps at fast (u_rank_reorder.u_stream.g_entry[12].stored[146]$_DFF_P_/SI), 569 endpoints under 6 ps
  eco clock: setup -14.92 ps at slow (u_rank_reorder.pipe_data[87]$_DFF_P_/D)
  eco clock: 0 pins over their slew limit, 0 over their capacitance limit

These are the committed version's (one short left in the clock nets); the first version
that routed the leaves clean read -34.56 ps with 595 endpoints. The split moves the far
half of each leaf earlier, so scan shift paths between entries lose hold; the repair then
added 681 hold buffers, against 201 in run 60's ECO. The clock
slew of the split leaves at TT was not read, since no split slice reached its final stage.

What follows
------------

With every other wire held, the route does not end clean: in rows already routed full
the router can't reach every new pin clear of the held wires, and routing the nets named
in the leftover violations again, with or without the nets over their pins, leaves more
of them than it mends (21 to 24, 30 to 69). By construction no net outside the open set changes its wires. A form that keeps the old nets to their own paths and still lets the router move
them locally is next: a whole detailed route on the first global route's guides for every
unchanged net, and guides from a global route with the old wires held only for the
changed nets. Run 61's detours were laid on guides rewritten by the ECO's incremental
global route; whether the first route's guides alone keep those nets short (by
reasoning) has not been checked. That route costs a whole detailed route (2 h 47 min at
the top in run 61).

What was not done
-----------------

- No ECO with the new route has ended on either level. Run 60's slice and run 61's top
  stay the build's databases, and every figure of the README and the pending list is
  theirs.
- The top was not laid out around run 60's abstract, so ``macros`` stays open.
- The slice's clock slew is still run 60's 163.7 ps at TT. The split leaves were routed
  on run 60's slice (1 short left) but not taken to a final stage, so their slew at TT
  was not read.
- The committed ECO is the held-wire version above, which leaves shorts at pin access;
  ``make`` from a clean checkout would carry them into the final stage, where sign-off's
  drc would fail (by reasoning; not run).
