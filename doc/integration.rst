Barasat-JPE integration notes
=============================

These notes are for the chip team that places ``barasat_jpe`` on the die. The ports and
registers themselves are specified in the Barasat-JPE interface document.

Block and pins
--------------

The block is a landscape rectangle of about 593 x 457 um (die of the placed top, see the
run records). The ingest stream enters on the west edge together with ``core_clk`` and ``core_rst_n``
at mid-height. The send and return links leave on the east edge toward the NIC, with each
slice's link pins in a 110 um band beside that slice. The return stream, the register
port, ``reg_clk``, ``reg_rst_n`` and the scan ports are on the south edge, next to the
interaction unit. Signals route on M1 to M7. M8 and M9 carry power only, and the block
expects VDD and VSS bumps on a 50 um checkerboard over it.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each other.
The block's clock tree is built to about 560 ps from the ``core_clk`` pin to every flop
and macro clock pin, never more than 600 ps, so that the chip's clock spine can balance it
with the embedding lookup engine and the NIC at 600 ps. Port delays are stated against the
mean clock arrival at the block's registers, so a neighbour clocked at the spine's latency
sees the budgets below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``in_*``
     - 450 ps input
   * - ``sndS_*``
     - 500 ps output
   * - ``retS_*``
     - 450 ps input
   * - ``out_*``
     - 350 ps output
   * - ``csr_*``
     - 4 ns of the 10 ns ``reg_clk`` period

The scan shift mode runs both clocks at 10 ns with ``scan_en`` held at 1. The eight top
chains run from ``scan_in[i]`` to ``scan_out[i]``, and chain ``2s + k`` passes through
chain ``k`` of slice ``s``.

Resets and enable
-----------------

Both resets are asynchronous in assertion and must be held for eight cycles of their
clock with the clock running. A core reset alone drops every link ``ready`` and clears the
link credits, so the NIC and the return partners must forget their credits while ``ready``
is 0. The feature map survives a core reset. ``CTRL.ENABLE`` may be cleared only while
the return stream waits between vectors, as the interface document states.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed databases into
``build/pack_slice/handoff/`` and ``build/barasat_jpe/handoff/``. It depends on the
slice's abstract and the top's GDS, so it runs after the flow, and ``make signoff`` runs
it after its own checks. Every call empties both folders, writes them again and reads
every view back. The target fails if any read-back fails. On the run 24 databases (the
routed top around four copies of the run 13 slice) it takes about 10 minutes and 2.5 GB.

.. list-table::
   :header-rows: 1

   * - View
     - ``pack_slice``
     - ``barasat_jpe``
     - Made by
   * - GDS
     - ``pack_slice.gds``
     - ``barasat_jpe.gds``, with the slices' GDS merged
     - the flow's GDS step (KLayout merge of the final DEF with the cell GDS)
   * - GDS of the top alone
     -
     - ``barasat_jpe_top_only.gds``
     - the flow's merge step again, without the slice GDS
   * - abstract
     - ``pack_slice.lef``
     - ``barasat_jpe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing
     - ``pack_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``barasat_jpe_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session
   * - netlist
     - ``pack_slice.v``
     - ``barasat_jpe.v``
     - the flow's final netlist, without physical-only cells
   * - parasitics
     - ``pack_slice.spef``
     - ``barasat_jpe.spef``
     - the flow's OpenRCX extraction of the final database
   * - constraints
     - ``pack_slice.func.sdc``, ``pack_slice.shift.sdc``
     - ``barasat_jpe.func.sdc``, ``barasat_jpe.shift.sdc``
     - ``write_sdc`` after reading the mode's constraints on the final netlist

The slice's abstract and Liberty are the ones the top was built with. They are written by
the flow into ``views/`` and copied. The top's are written the same way by the same
script, and ``clock_latency_<corner>.txt`` beside them gives the mean ``core_clk``
arrival at the top's own registers (792.5 ps at SS on run 24, with its detoured spines).

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
0.77 V, 0 C). Each Liberty corner is written in a session that has only that corner's
libraries loaded. With several corners loaded, ``write_timing_model`` gives every view
the slow corner's clock-to-output, which would hide hold misses at the level above. The
views are written from the functional constraints with ``block_views`` set, so the clock
ports are left undriven and the port budgets are counted from the mean arrival of the
built tree. ``scan_en`` is left free, so one view serves both modes: the scan inputs keep
their setup and hold arcs and ``scan_out`` its clock-to-output arc. Note that the
Liberty lists ``VDD`` and ``VSS`` as inputs without arcs, because the timing model takes
them from the database's ports.

The platform has one set of OpenRCX rules, with a single process corner, and the flow
extracts with it. So one SPEF per level serves all three corners, and the corners differ
only in their cell libraries. We apply no corner scaling to the wires.

The SDC of each mode needs no other file. The mode's own constraints count the port
delays from the register nearest the tree's mean arrival at every corner, and
``write_sdc`` names that register as ``-reference_pin`` on every port delay (for example
``u_rank_reorder.u_stream.g_entry[21].stored[175]$_DFF_P_/CLK`` in the slice). The
reference changes with every layout, so the SDC belongs to the netlist and SPEF of the
same run.

In every GDS the SRAM cells (``fakeram*``) are empty, since the kit's SRAM models have no
layout. In ``barasat_jpe_top_only.gds`` the four ``pack_slice`` cells are empty too and
placed as in the assembled GDS. Reading ``pack_slice.gds`` into it in KLayout fills
them by name and gives the same 255 cells as ``barasat_jpe.gds`` on run 24. We have not
compared the two shape by shape.

Checks
~~~~~~

Once every view is written, each is read back:

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Passes when
   * - abstract
     - OpenROAD ``read_lef`` with the technology LEF
     - the macro is a block of the final die's size, its signal pins are exactly the
       netlist's ports, and it has ``VDD`` and ``VSS``
   * - timing
     - OpenROAD ``read_liberty``, and the files' own text
     - the library is named ``<level>_<corner>``, its pins are the netlist's ports, and
       the mean clock-to-output falls from slow to typical to fast
   * - parasitics
     - the SPEF header and the platform's OpenRCX rules
     - the SPEF names the level and the rules hold exactly one corner
   * - GDS
     - KLayout
     - there is exactly one top cell, named as the level, inside the die, and the top has
       four ``pack_slice`` cells, filled in ``barasat_jpe.gds`` and empty in
       ``barasat_jpe_top_only.gds``
   * - netlist, SPEF, SDC, slice Liberty
     - OpenSTA, with every corner loaded; the top links the slice's hand-off Liberty
     - the netlist links with no black box, the SPEF and SDC read without a warning,
       and the worst setup and hold slack of each corner equal those of the mode's own
       constraints on the final database to 0.01 ps

Each check was seen to fail on a bad input: a LEF without one pin, a slow Liberty in
place of the fast one, rules with two corners, an SDC with 20 ps of setup uncertainty in
place of 30 ps, a top-only GDS taken for the assembled one, a wrong top cell name and a
missing GDS. The slice's slow Liberty in place of its fast one also moved the top's FF
setup slack from -1,310.55 to -1,330.00 ps, which failed the top's func read-back.

On run 51 after its ECO (the top) and run 34 (the slice) every check passes (``make
views``; neither level is signed off):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pack_slice``
     - ``barasat_jpe``
   * - ports (abstract and netlist)
     - 1,166
     - 2,766
   * - abstract, GDS die (um)
     - 196.614 x 151.740
     - 593.514 x 457.110
   * - clock-to-output arcs
     - 536
     - 1,391
   * - mean clock-to-output at SS, TT, FF (ps)
     - 590.9, 431.5, 344.8
     - 749.5, 571.8, 475.9
   * - func setup slack at SS, TT, FF (ps)
     - +2.26, +153.00, +219.22
     - -531.00, -244.78, -75.86
   * - func hold slack at SS, TT, FF (ps)
     - +26.54, +13.69, +1.55
     - -8.01, -3.28, -6.64
   * - shift setup slack at SS, TT, FF (ps)
     - +5,495.63, +5,587.99, +5,629.25
     - +696.81, +803.34, +859.70
   * - shift hold slack at SS, TT, FF (ps)
     - +21.95, +9.73, +3.22
     - -9.36, -2.15, -6.61
   * - drivers without parasitics
     - 132
     - 682

These slacks come from the read-back, with every corner loaded in one OpenSTA session;
sign-off reads each corner on its own and gives the top -531 ps setup and -4.5 ps hold
at FF on the same database. The read-back reports the drivers without parasitics but
sets no bound on them, and neither level's have been listed in this run. The top's
negative slacks are run 51's open misses (``signoff/pending``), so the views suit
floorplanning and integration trials, not timing closure.

Flat timing and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing FLAT_CORNERS="slow typical fast"`` and ``make clock-table`` on the
final netlists and SPEF of the top (run 51 after its ECO) and of the slice (run 34), each
slice instance annotated from the slice's SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - setup endpoints failing
     - hold WNS (ps)
   * - func, SS
     - -692.2
     - -11,647.7
     - 123
     - +6.6
   * - func, TT
     - -428.8
     - -2,856.9
     - 20
     - +9.6
   * - func, FF
     - -277.8
     - -742.4
     - 9
     - +2.6
   * - shift, SS
     - +696.8
     - 0
     - 0
     - +6.6
   * - shift, TT
     - +801.6
     - 0
     - 0
     - +9.6
   * - shift, FF
     - +857.4
     - 0
     - 0
     - +2.6

The failing setup paths cross the slice boundary into the slices' return links
(``u_slice_2/u_return_link.link_data[181]`` first, -692.2 ps at SS), behind a wire that
the top's ECO routed again from 11.3 to 71.8 fF (``runs/019_top_eco_and_grid.rst``). ``core_clk`` arrivals (ps, midway between
early and late), against the specification's clock budget:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
     - budget
   * - slice clock pins
     - 285.1 to 296.2 (11.1 apart)
     - 201.0 to 211.7 (10.7 apart)
     - 300 ps, within 15 ps
   * - slice pin to its sinks' mean
     - 264.4 to 266.1
     - 186.8 to 187.5
     - 250 ps (SS)
   * - each slice's sink spread
     - 123.0
     - 77.3 to 77.4
     - 50 ps
   * - top flops
     - 483.9 to 566.2 (mean 525.7)
     - 329.4 to 384.1 (mean 359.5)
     - within 40 ps of the slice sinks' mean
   * - top SRAMs
     - 306.5 to 363.5
     - 213.6 to 241.2
     - 510 to 590 ps
   * - latest sink
     - 604.2
     - 441.4
     - 590 ps, at most 600 ps
   * - skew over both levels
     - 297.7
     - 227.9
     - at most 100 ps

Every line but the slice pins misses. The slices' sink spread counts their six SRAM
clock pins: in ``u_slice_3`` at SS its 11,223 flops span 523.9 to 586.6 ps (62.8 ps,
against 67.8 ps in the slice's own sign-off) and its SRAMs 468.3 to 591.3 ps. The
latest sink is a slice SRAM (``u_slice_1`` send buffer, 604.2 ps); the latest flop is
at 599.5 ps.
The top's port registers are within 50 ps of the top's mean at every corner by
sign-off's ``clocks`` item. The slice's port budgets from these paths are not yet
written.

Estimates from the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have a typical Liberty only, and the constraints give their arcs 10%
either way at every corner. So the slack of every path that starts or ends at an SRAM is
an estimate, at all three corners, in both modes and at both levels.

No figure of the hand-off views rests on them. Every port of both levels is registered,
and at SS the worst setup path of every port starts or ends at a flop (measured on run
24 with the hand-off functional SDC), so no Liberty arc passes through an SRAM. The worst slacks
in the table above run between flops, ports and slice pins whose own arcs end at flops
(the top's worst setup path ends at ``u_slice_1/cfg_ret_vectors[64]`` at SS), so they do
not rest on the SRAM models either.

The SRAMs' layout is absent from every GDS, and their abstracts come from the kit's LEF,
so the slice's pin access and blockages over them are only as good as that LEF.
