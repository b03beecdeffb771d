Clock trees of both levels, and the slice's ECO
===============================================

Run 22's clock left three figures open: the slice clock pins 28.8 ps apart at SS, the
outer slices' sinks at 608.7 ps, and at the slice the sign-off clock latency (0.298 ns
against 0.25) and clock slew (96.9 ps at TT on 4 pins). The slice also missed FF hold
by 3.9 ps and the data slew limit on one net. Runs 25 to 27 take these on. Runs 26 and
27 are trials at the clock-tree stage on the placed databases of runs 13 and 22, read
with placement parasitics and M5's resistance for clock wires. They were not routed.

Run 25: ECO on the routed slice
-------------------------------

The ECO stage (``flow/scripts/slice_eco.tcl``, ``make slice-eco``) reads the router's
``5_3_fillcell.odb``, repairs slew and hold to 7 ps with every cell and net on a port
path held (so the timing views keep their arcs), and routes the whole slice again from
its guides. The previous attempt rerouted only the changed nets and left the other
wires in place. The router then took up every net anyway and met the old wires as
obstacles (about 778,000 violations at 50% of the first pass). With every signal wire
removed, the route took 60 minutes on 8 threads and ended clean. The stage's own report
(extracted, both corners)::

  slice_eco before: hold -3.91 ps at fast (u_rank_reorder.pipe_data[113]$_DFF_P_/D), 72 endpoints under 6 ps
  slice_eco before: setup 20.84 ps at slow (u_run_merge.g_dest[7].held_lanes[153]$_DFF_P_/D)
  slice_eco before: 81 pins over their slew limit
  [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
  [INFO RSZ-0032] Inserted 123 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  slice_eco after: hold 3.76 ps at fast (u_rank_reorder.pipe_data[93]$_DFF_P_/D), 26 endpoints under 6 ps
  slice_eco after: setup 27.41 ps at slow (snd_data[8])
  slice_eco after: 0 pins over their slew limit

``signoff run signoff/pack_slice.toml`` on the result found slack and electrical clean
(both pending rows reported as having nothing under them), but the routing check read
23,267 violations (16,464 of them M2 minimum area) and 13 shapes missing from the GDS::

  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The script had written its database after the closing extraction. It now writes the
database first, and an ECO that changes nothing keeps the routed database unchanged.
Run 25's database is not used. Its timing figures stand, since the patches carry
little capacitance, and its routing and LVS figures do not.

Run 26: the slice's tree
------------------------

Trials on run 13's placement, each a full clock-tree stage with its post-tree repair.
The figures come from ``make slice-clock`` (``scripts/slice_clock.tcl``), which reads
insertion as the views do, with the clock port undriven.

.. list-table::
   :header-rows: 1

   * - Change (cumulative)
     - SS insertion mean (ps)
     - SS spread (ps)
     - Hold buffers (% of cell area)
   * - run 13's tree
     - 259.0
     - 61.2
     - 8.77
   * - clock gates ICGx5 in SLVT (ICGx1 RVT took about 110 ps at SS)
     - 255.1
     - 50.9
     - 8.35
   * - leaves of up to 30 registers within 60 um (the builder chose 10)
     - 242.1
     - 59.0
     - 6.93
   * - stray flops to a leaf, each gate moved to the free tree's buffer that brings its
       registers to the free registers' mean, unloaded tree buffers removed
     - 241.0
     - 42.2
     - 6.68
   * - SRAM clock pins weigh wire at 2 ps/um instead of 0.5 when they pick a buffer
     - 228.4
     - 42.4
     - 4.84
   * - one BUFx12f beside the core_clk pin drives the tree's first buffers
     - 246.8
     - 42.7
     - 5.30

The last change costs its own 18 ps on the undriven insertion, but it takes the clock
pin's load from 24.6 fF (two loads on 19.9 fF of wire) to 2.7 fF. With the SDC's
driver on the port the mean falls from 270.3 to 256.2 ps, and at the top the slice pin
no longer sits at the end of an 88 um wire into 21 fF (180 to 186 ps of slew at SS in
run 22's tree). At TT no register or gate clock pin is over 60 ps (54.7 ps worst, and
58.4 ps on one dummy load of the tree builder). Setup after the stage went from +6.4 to
+14.8 ps and hold from +3.6 to +7.5 ps; cells fell from 49,758 to 45,201 as the tree
lost 985 of its 1,551 buffers.

What did not help: leaves of 40 registers within 70 um (mean 252.1 ps, hold -11.8 ps),
a buffer list of BUFx16f and BUFx12f only (272.3 ps), and the port buffer in place of
the tree's first two buffers (260.7 ps). Open after the trials: SRAM clock pins still
see 186 to 295 ps of slew at SS over 88 to 121 um of wire, and one SRAM (send buffer
bank 0 low) is now clocked after the registers' mean, so hold at its inputs is to be
read after routing.

Run 27: the top's slice branches
--------------------------------

Run 22's tree fed the west pair of branch buffers from the root and the east pair
through a 200 um spine with a repeater and a wire buffer of the tree builder. The west
pair then took three 40 ps delay buffers, which matched the pairs at SS only. Read on
run 22's ``4_cts.odb`` with the slow and the fast libraries in turn::

  slow u_slice_0 pin 316.3 ps   u_slice_1 pin 343.9 ps   spread 27.8 ps, latest sinks 608.7 ps
  fast u_slice_0 pin 217.6 ps   u_slice_1 pin 276.2 ps   spread 58.8 ps, latest sinks 460.7 ps

The trials give the four branches one trunk buffer midway between the slice columns, in
the channel between the slice rows, so that each branch hangs on an equal arm of about
100 um, and the four slices share one balancing chain. In the first trial the trunk
still hung on the root's net, where the tree builder's wire repair put a BUFx12f ahead
of it (37 ps, with 31 ps of wire), and the pins arrived at 350 ps. The trunk now has a
root buffer of its own beside the root, on the port buffer's net.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Run 22
     - Run 27
   * - slice pins at SS (ps)
     - 316.3 to 344.1
     - 316.2 to 317.0
   * - slice pins at FF (ps)
     - 217.6 to 276.4
     - 255.8 to 256.7
   * - latest slice sinks at SS (pin plus the views' 264.6 ps)
     - 608.7
     - 581.6
   * - hold buffers after the tree
     - 6,589 (672.4 um2)
     - 7,177 (732.4 um2)

The slice pins still see 180 to 186 ps of slew, from the slice's 21 fF pin, which run
26's port buffer removes. The top's own registers are not yet inside 600 ps either:
1,192 of 11,654 core clock sinks arrive after 600 ps at SS (the latest at 654.7 ps, in
the west head's eight-level tree), since the balancing matches each group's mean.
That is open.
