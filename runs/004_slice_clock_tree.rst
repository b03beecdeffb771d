Pack slice clock tree and global routing
========================================

The placed slice was taken through the clock tree, hold repair and global routing with
``make slice-final`` (8 threads). Four attempts failed before one routed, and each
changed the flow. Timing is at SS with placement parasitics unless said otherwise.

Run 7: hold repair runs out
---------------------------

The first tree used the platform's clock buffers in SLVT, the SRAM clock pins held out of
the tree builder and hung on the nearest leaf net afterwards, and a hold margin of 20 ps.
Hold repair gave up::

  [INFO RSZ-0046] Found 10246 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9416 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The worst remaining path was an SRAM address pin at -76 ps. The SRAMs had joined leaf
nets 73 to 123 um away, so they were clocked after their registers, and the kit's 50 ps
input hold of the SRAM came on top. Most other endpoints were scan inputs (``SI``), whose
hold the flow repairs in the functional mode as well.

Run 8: routing overflow over the macros
---------------------------------------

The platform bars every fractional cell, the delay cells ``HB1xp67`` to ``HB4xp67``
among them. They were opened to repair from placement on (the synthesis list is
unchanged), the hold margin was cut to 8 ps (what flat timing costs a block, see the
specification), and ``scan_en`` was left free in the flow, because unbuffered it reached
11,262 pins. Hold repair then finished with 6,936 buffers (4.5% of cell area), but global
routing did not converge after 60 extra iterations. A separate global route of the same
database showed why::

  M2   528134   182361   34.53%   2 / 0 / 4036
  M4   567913   191355   33.69%   3 / 1 / 1489

Every overflow was in a gcell of zero capacity, on 109 nets that ran straight across a
macro pair, where no horizontal layer of the slice is free. The write data registers of
the high halves stood in the low halves' channel, and the wires to their macros had to
cross the pair in between.

Run 9: SRAMs clocked early
--------------------------

Each SRAM clock pin now joins the tree buffer nearest to it whose output arrives about
150 ps before the registers' mean (145 ps of 290 ps measured). Hold buffers fell to
6,060 (3.9% of cell area). The routing overflow was unchanged, since the cause was the
placement.

Run 10: channel regions
-----------------------

The floorplan script now holds the cells wired to each pair's macros, up to two cells
out and on nets of at most two cells, in a region over that pair's channel. The regions
guide global placement only and are released before repair. With one step out, 30 nets
still crossed (write data registers behind a gate), with two steps none should.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Global route overflow
   * - 7
     - SRAMs on nearest leaf, margin 20 ps
     - 9,416, failed
     -
   * - 8
     - delay cells open, margin 8 ps, ``scan_en`` free
     - 6,936
     - 5,712 (109 nets over the macros)
   * - 9
     - SRAMs 150 ps early
     - 6,060
     - as run 8
   * - 10
     - channel regions, one step out
     -
     - 1,584 (30 nets) at placement
