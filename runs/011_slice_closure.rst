The slice routed with its new tree, and its ECO
================================================

Run 29 builds the slice from synthesis with the committed flow: the clock tree of run
26, the outline as fixed numbers (196.614 x 151.740 um, the same die as run 13), a
fanout bound of 32 for repair, and the ECO stage on the routed database. It is the first
routed database of that tree (run 28 was stopped three times, twice by the memory killer
and once at the end of the last session).

The 126-load net
----------------

Run 13's data slew misses all sat on one net, driven by the BUFx10 ``place6217`` with
126 loads and 106 ps of wire delay. That buffer came from repair inside the timing-driven
global placement, which had no fanout limit, so it drove the loads across the slice from
one point. The flow's own constraints (``flow/scripts/flow_constraints.tcl``, read only
by the flow) now set ``set_max_fanout 32``, and repair builds a placed tree for such
nets. After placement no signal net in the slice has more than 60 loads (the largest
clock nets aside), and no data pin is over the slew limit after routing.

Route and ECO
-------------

Global route ended without overflow in 2 min 43 s. The detailed route took 74 minutes
on 8 threads (22.8 GB peak)::

  [INFO DRT-0199]   Number of violations = 19904.
  [INFO DRT-0199]   Number of violations = 2554.
  [INFO DRT-0199]   Number of violations = 44.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

On the extracted route the slice missed setup by 9.22 ps at SS
(``u_rank_reorder.pipe_data[67]``) and hold by 0.63 ps at FF, with 149 endpoints under
6 ps. The ECO stage had repaired hold and slew only, so it now repairs setup too, with
the port registers held by dont_touch (its first try resized
``u_return_link.link_valid``, which the held-cell check stopped). The ECO swapped three
cells to a faster threshold, inserted 252 hold buffers and one slew buffer, then routed
the whole slice again from its guides in 1 h 37 min (23.1 GB peak, clean)::

  eco before: hold -0.63 ps at fast, 149 endpoints under 6 ps
  eco before: setup -9.22 ps at slow (u_rank_reorder.pipe_data[67]$_DFF_P_/D)
  eco after: hold 2.60 ps at fast, 7 endpoints under 6 ps
  eco after: setup 0.41 ps at slow (snd_data[155])
  eco after: 0 pins over their slew limit, 0 over their capacitance limit

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 29
   * - clock tree mean at SS after the tree stage
     - 298 ps (routed)
     - 250.8 ps (placement parasitics)
   * - hold buffers after the tree stage
     -
     - 3,355
   * - data pins over the slew limit, routed
     - 54 at SS, 81 at FF
     - 0
   * - setup at SS, routed and extracted
     - +20.8 ps
     - +0.41 ps (after the ECO)
   * - hold at FF, routed and extracted
     - -3.9 ps
     - +2.60 ps (after the ECO)

The sign-off of run 29 is in the runs table and in ``signoff/pending``.
