The slice's clock tree: trials on global-route parasitics (run 35)
=================================================================

Run 34 rebuilds the slice from synthesis with the committed flow on 8 threads (the
build folder of run 29 did not survive). Run 35 takes run 34's placed database through
five variants of the tree stage and reads each tree on global-route parasitics, as the
third attempt at the slice's three clock misses of run 29 (clock slew at 176 rank
reorder pins, mean latency 262.5 ps against 250, sink spread 67.8 ps against 50).

Method
------

Each variant is the committed tree stage (``make slice-cts``, 8 threads) with one
setting changed in ``flow/pack_slice/cts.mk``. A trial script (not part of the flow)
then reads the tree database, routes it globally with the flow's layer settings,
estimates parasitics from the global route and reports, at SS and FF, the mean, the
earliest and the latest arrival over the 11,223 sinks, and the register clock pins whose
slew at SS is over 60 ps. The sign-off check reads the slew at TT on extracted
parasitics, so these counts are a harsher proxy, not the sign-off figure. Global-route
parasitics also read the latency about 20 ps longer than extraction: the committed tree
reads 282.0 ps here, and 262.5 ps was signed off on run 29's routed database of the same
flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean at SS, tree stage (ps)
     - Mean at SS, global route (ps)
     - Spread at SS (ps)
     - Pins over 60 ps at SS
     - Hold buffers after the tree
   * - 35a
     - none (run 34)
     - 250.8
     - 282.0
     - 110.2
     - 606
     - 3,355
   * - 35b
     - no BUFx4f in the buffer list
     - identical tree (the builder's sink buffer was already BUFx12f)
     -
     -
     -
     -
   * - 35c
     - a buffer every 30 um of tree wire
     - 245.5
     - 281.6
     - 81.4
     - 661
     - 4,247
   * - 35d
     - a buffer every 50 um
     - 245.6
     - 273.9
     - 100.6
     - 657
     - 4,086
   * - 35e
     - 50 um, leaf clusters 40 um across (60)
     - 248.3
     - 273.6
     - 109.0
     - 48
     - 4,765
   * - 35f
     - 35e with BUFx24, BUFx16f and BUFx12f
     - 268.9
     - not read
     -
     -
     -

What the trials show
--------------------

- The slew misses are the rank reorder stream entries' leaves. Each entry's 256
  registers lie along the datapath, so a leaf of 30 of them spans up to 43 x 38 um, and
  its wire, not its BUFx12f driver (37 ps at its output), gives the sinks over 60 ps.
  Leaves of at most 40 um (35e) cut those pins from 606 to 48.
- The latency falls by about 8 ps with a buffer every 50 um, since the third tree level
  had nets of 10 leaves over 94 um (a leaf buffer's input at 244 ps on global-route
  parasitics). Applied to the signed-off 262.5 ps, that is still about 254 ps against the
  250 ps goal.
- The spread is set by a few late sinks (the latest 1% lie 30 to 45 ps after the mean,
  the latest 78 ps in 35a) and no variant moved it under 80 ps on these parasitics.
- Every variant adds 700 to 1,400 hold buffers after the tree. The hold repair's
  worst endpoints are scan inputs (``u_rank_reorder.u_stream.g_entry[*].stored[*]/SI``),
  and smaller leaves put more chain neighbours on different leaves; the share by
  endpoint kind was not counted. Run 29 ended at 7.88% of cell area in hold
  buffers with 3,607; 35e would come to about 11%, over the 10% bar.

Decision
--------

No variant closes the latency or the spread, and the one that mends the slew (35e)
would break the hold-buffer share. The committed tree stays for run 34, which goes on
to routing, its ECO and sign-off. This is the third recorded attempt on the slice's
clock misses (run 13's stock tree, run 29's tree with moved gates and registers, these
trials). The rows stay in ``signoff/pending`` with run 34's figures. What would address
the causes: leaves of 40 um together with a scan reorder by clock leaf after the tree
(so that consecutive chain registers share a leaf and the shift paths need no hold
buffers), and a look at the latest 1% of sinks.

Run 34's sign-off
-----------------

Run 34 reproduced run 29 on the new machine: its detailed route took a different path
through the iterations (1,903 violations after the third against 44) and its ECO route
ended after nine iterations, but the ECO's own report and the views match run 29's to
the last digit::

  eco after: hold 2.60 ps at fast (u_rank_reorder.u_stream.g_entry[3].stored[136]$_DFF_P_/SI), 7 endpoints under 6 ps
  eco after: setup 0.41 ps at slow (snd_data[155])
  eco after: 0 pins over their slew limit, 0 over their capacitance limit

Its whole sign-off (``signoff run signoff/pack_slice.toml -j 8``) ends::

  OPEN  clocks       8 of 10 items passed, 689 s
          fail slew/func/TT: 98.485 ps (at most 60), u_rank_reorder.u_stream.g_entry[0].stored[209]$_DFF_P_/CLK; 176 of 11223 pins over
  OPEN  goals        1 of 3 items passed, 0 s
          fail clock_latency_ns: 0.26252 (at most 0.25)
          fail clock_skew_ns: 0.067827 (at most 0.05)
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN pack_slice (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item is on the pending list, so the verdict is OPEN rather than FAIL
(run 29 also failed ``record`` before its figures were recorded). ``scripts/cell_shares.tcl``
on run 34's ``6_final.odb``: hold buffers 5,805 (592.4 um2, 7.88% of cell area), SLVT
8.9% of cells, PASS.

.. figure:: img/pack_slice_run34_final.png

   Run 34, the routed slice (``scripts/layout_picture.tcl`` on ``6_final.odb``).

Not run
-------

No variant was routed in detail or extracted, so none has a sign-off figure. 35f was
stopped after its tree stage. The trials' scratch databases are not kept.
