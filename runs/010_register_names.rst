Register names through the top's synthesis
==========================================

Run 24's rtl check failed on the routed top with 14 registers whose next states differ
from the RTL, 291 unmatched registers, 20 SRAM address inputs unmatched and the 8 slice
``scan_in`` pins rewired by stitching. Run 24's netlist is byte for byte the one the
committed flow builds from the frozen RTL, so the trials below start from it. It holds
11,758 flops. Seventeen have synthesis names (``_68775_`` to ``_68791_``), and 700 more
carry the name of another bit, which is worse, since the check pairs registers by name.
Run 24's record counts 120 renamed registers, but that is the number of unpaired
registers on both sides of the comparison, and the netlist itself has 17.

Cause
-----

Two synthesis steps lose the names.

The first is the memory pass of Yosys' coarse synthesis. The slang frontend hands every
unpacked array to Yosys as a memory, and the top's arrays are small register files
written at fixed indices. ``memory_share`` merged their write ports and
``opt_mem_widen`` reshaped them, so at the end of coarse synthesis the list read::

  MEM u_prefix_sum.head_id WIDTH=176 SIZE=2 RD=3 WR=4
  MEM u_run_scheduler.head_id WIDTH=176 SIZE=2 RD=4 WR=3
  MEM u_prefix_sum.p2_quad WIDTH=36 SIZE=1 RD=1 WR=1

``memory_map`` then named the flops after the new rows. Bit 0 of word 16 became
``u_prefix_sum.head_id[1][0]``, the RTL name of bit 0 of word 1, and the check reported
that register as different and left ``head_id[16]`` without a partner. ``memory_dff``
also pulled registers into read ports of ``u_run_scheduler.fill`` and ``queue_bank``.
The seven flops it built there drive only private nets
(``$\u_run_scheduler.fill$rdreg[1]$q``), so ``renames -wire`` passed them over and the
netlist calls them ``_68775_`` to ``_68781_``.

The second is in ORFS's ``synth.tcl``, which names the registers and then runs ``opt
-purge``. There ``opt_dff`` finds a late synchronous reset on ten upper bits of
``u_csr_regs.rsp_rdata`` and rebuilds those flops under new names::

  cell $_SDFFCE_PP0P_ $auto$ff.cc:337:slice$60450
    connect \D \u_csr_regs.flagged_count [0]
    connect \Q \rsp_rdata [16]

They became ``_68782_`` to ``_68791_``. The constraints' response bundle
(``get_cells u_csr_regs.rsp_rdata*``) missed them, and the sign-off settings listed the
synthesized names as crossing sources.

Fix
---

- ``flow/scripts/top_canonicalize.tcl`` takes the place of ``slice_blackbox.tcl`` as the
  canonicalization hook. After the slice black box it runs ``proc``, ``memory_collect``
  and ``memory_map``, so the arrays are flops before the memory pass sees them, and each
  word keeps its RTL name (``u_prefix_sum.head_id[16][9]``).
- ``flow/scripts/synth_names.tcl`` is the top's synthesis script. It defines
  ``renames`` to run ``opt`` before ``rename -wire`` and then sources the stock
  ``synth.tcl``, whose ``yosys -import`` leaves an existing command in place.
- ``make check-top-names`` fails on any flop with a synthesized name, and ``make
  top-netlist`` runs it. On run 24's netlist it reports ``FAIL 17 of 11758 flops``.
- The qualified response crossing in ``signoff/barasat_jpe.toml`` lists only
  ``u_csr_regs.rsp_rdata`` and ``u_csr_regs.rsp_err``. The constraints already named the
  bundle by RTL name and needed no change.

No RTL was changed.

Results
-------

The netlist before is run 24's, and after is the committed flow's on the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flops
     - 11,758
     - 11,751
   * - flops with synthesis names
     - 17
     - 0
   * - flops named after a widened row
     - 740 (700 of them not the bit they hold)
     - 0
   * - cells, area
     - 43,145, 18,248 um2
     - 43,461, 18,272 um2
   * - response bundle cells in the SDC
     - 23
     - 33
   * - crossings of the qualified response entry
     - 23 (10 unlisted)
     - 33
   * - early sign-off (sdc, constrained, exceptions)
     - pass, 252 excepted endpoints
     - pass, 292 excepted endpoints

The seven flops fewer are the read-port copies. In the run queue, flops that always
hold the same value are merged before and after, and ``queue_dest[k][4]`` now stands
for ``queue_slice[k][1]`` instead of the reverse. The scan swap and placement keep every
flop's name, and the 11,751 instance names of ``3_place.odb`` are those of the netlist.

The rtl check (``signoff run --only rtl`` on a scratch copy of the settings pointed at
each database) pinned down where run 24's failure begins. It passes on run 24's
scan-swapped and floorplan databases and fails from placement on. With the new names it
passes every register on the placed database.

.. list-table::
   :header-rows: 1

   * - Database
     - Names
     - rtl
   * - ``1_synth.odb``, scan swapped
     - run 24
     - pass, 11,773 registers, 146 s
   * - ``2_floorplan.odb``, run 24
     - run 24
     - pass, 11,773 registers
   * - ``3_place.odb``, run 24
     - run 24
     - fail: 337 registers differ, 90 unpaired on each side, 54 macro inputs
   * - ``1_synth.odb``, scan swapped
     - RTL
     - pass, 11,721 registers, 80 s
   * - ``3_place.odb``, this trial
     - RTL
     - registers pass (11,721); 8 macro inputs differ: the slices' ``scan_in`` pins

It looks as if the check pairs the renamed flops by their logic before placement, and
falls back on names once placement has restructured that logic (repair buffers, sizing,
stitched scan inputs). It then takes ``head_id[1][0]`` for the RTL's bit of word 1. With
the RTL's names the pairing holds. The remaining difference is the slices' ``scan_in``
pins, which stitching rewires and ``[[inserted]]`` can't name. Crossings pass 7 of 7 on
the placed database.

The placement trial ran on run 24's slice views with 2 threads, and without the flow's
fanout bound of 32 (a scratch constraint file), since with the bound global placement
stopped in its first timing-driven repair, twice at the same point::

  [CRITICAL RSZ-2008] buffering pin fanout7830/Y: wire step options empty

Run 24's netlist with the bound, on the same views and threads, was placed to the end.
So the committed flow does not yet place the renamed netlist with 2 threads. The crash
is in the resizer's rebuffering of a buffer that its own fanout repair has just made,
and it has not been traced further. Without the bound the placed database has 67,155
cells and a setup WNS of -37.5 ps (run 24, 8 threads: 67,260 cells and -26.3 ps).

Not checked
-----------

The resizer crash above is open, and ``make top-place`` on the committed flow was not
tried with 8 threads. The new netlist was not taken through the clock tree or routing,
so the rtl check of a final database, the equiv check and the rest of sign-off were not
run on it. The bench, coverage and mutants were not rerun, since the RTL did not
change. The slice's synthesis is untouched (its netlist has no synthesized flop names).
