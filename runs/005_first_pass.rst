First pass: the slice routed and signed off, the top's clock structure
=====================================================================

Run 11: the slice to GDS and sign-off
-------------------------------------

The slice of run 10 (channel regions two steps out, routability-driven placement off
after a GPL-0305 divergence) went through the clock tree, global and detailed routing,
fill and GDS (``make slice-final``), and its views were written one corner a session
(``make slice-abstract``). Mean clock arrival at the slice's sinks, from the views'
sessions: 261.4 ps slow, 207.3 ps typical, 179.8 ps fast.

.. figure:: img/pack_slice_final.png

   Run 11, the routed slice (``scripts/layout_picture.tcl`` on ``6_final.odb``).

Placed: 40,706 cells (11,223 flops, 3,517 buffers), 4,494 taps, SLVT 9.0%,
utilization 52.4%. Detailed routing ended with 0 violations, antenna 0.

``signoff run signoff/pack_slice.toml`` (whole, ``--record``) ended
``SIGNOFF FAIL pack_slice (not signed off): 20 passed; failed: mutants, gatesim, power,
ir, slack, clocks, electrical, goals``. The tool's lines for the failures::

  ERROR gatesim  error final/build: the bench does not build: %Error: rtl/barasat_jpe.sv:815:19:
                 Can't find definition of 'u_send_buffer' in dotted scope/variable: 'u_slice_0.u_send_buffer'
  ERROR mutants, power, ir: the same build error
  FAIL  electrical  slew/func/SS: 30 pins over; worst u_send_buffer.write_data[20]$_DFF_P_/D 0.384 ns (at most 0.32)
                    port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  FAIL  slack    hold/func/FF: -0.004698 ns (at least 0), u_return_link.link_data[138]$_DFF_P_/QN to
                 u_rank_reorder.pipe_data[138]$_DFF_P_/D; 17 of 23308 endpoints miss, by 0.02504 ns in all
  FAIL  clocks   slew/func/TT: 125.52 ps (at most 60), u_rank_reorder.u_stream.g_entry[10].stored[202]$_DFF_P_/CLK;
                 5 of 11223 pins over
  FAIL  goals    clock_latency_ns: 0.29444 (at most 0.25)

Passed: lock, placement, size, structure, grid, design, equiv, crossings, macros, lvs,
bench, parasitics, corners, coverage, rtl, routing, exceptions, constrained, sdc and drc
(0 violations judged; 24,114 markers in rules that stock blocks break too). Setup slack
+12.5 ps at SS, +120.1 ps at TT, +176.1 ps at FF; hold +31.9 ps at SS, +11.7 ps at TT,
-4.7 ps at FF. Cell area 7,923.6 um2, wire 415,597 um, 518,918 vias.

The gate-level, mutant and activity runs fail because the top's issue-to-write assertions
reach into the slice's send buffer by hierarchical name, which a slice netlist or a
mutated slice does not have. The assertion's slice half belongs inside the slice; that
change is open.

Run 12: the top placed with rows in the channel between the slice rows
---------------------------------------------------------------------

A trial of the top's clock structure on an earlier placement (the placed slice's views,
outside the Makefile) showed why the first structure could not work: the clock root at
the west face reached the east slices' pins over 295 um of unbuffered wire (slow arrival
632 ps against 318 ps at the west slices), and the tree builder's one register tree
spanned the strips on three sides of the slice block, 1,082 ps of setup skew, so hold
repair inserted 11,118 buffers, still missed by 942 ps and failed legalization
(DPL-0036 on 974 cells). The channels between the slices had no rows, so no repeater
could stand there.

The floorplan now keeps a halo of 6 um across x (no rows in the channel between the
slice columns) and of 2 um across y, which leaves 8 um of rows in the channel between
the slice rows. The clock's spines to the east slice column and to the east strip run
there. The top clock structure (``flow/scripts/top_clock_prepare.tcl``) has a buffer at
the ``core_clk`` pin, the root at the west face, four branch buffers level with the root
in the column of each slice's clock pin, and four register heads (west, south, east and
north of the slice block), each with a spine of SLVT repeaters every 100 um. On the
earlier placement, with placement parasitics at SS, the slice pins came to 252 ps (west)
and 386 ps (east) before balancing.

Placed with the routed slice's views (``make top-place``), ``reports/placed_summary.rpt``::

  cells 53074 (flops 11766, clock gates 25, buffers 12993), taps 15945, macros 8
  SLVT 2.7% of cells
  utilization 52.6% (cells and taps 9711 um2, macros 131697 um2, core 269061 um2)
  slow: setup WNS -103.7 ps, TNS -322.3 ps; hold WNS 0.0 ps
  fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps
    -103.7 ps  depth  5  scan_in[7] -> snd3_data[22]$_DFF_P_/SI
     -57.3 ps  depth 11  u_key_reader.g_lane[7].pair$_DFFE_PP_/QN -> u_key_reader.line_data[170]$_DFF_P_/D
     -32.5 ps  depth 11  u_key_reader.g_lane[7].pair$_DFFE_PP_/QN -> u_key_reader.line_data[74]$_DFF_P_/D

The same placement without the channel rows (the halo of 6 um on both axes, same RTL and
views) gave setup WNS -731.6 ps, TNS -275,781 ps and 22,854 buffers: the repair
buffers of the wires between the slice pins and the top's registers had nowhere near the
pins to stand.

.. figure:: img/barasat_jpe_placed.png

   Run 12, the placed top (``scripts/layout_picture.tcl`` on ``3_place.odb``).

The top's clock tree and routing (``make top-final``) on this placement were still
running when this record was written; the top has no routed figure yet.
