The top's clock balance on global-route parasitics, and the last overflow (runs 45 to 48)
=======================================================================================

Run 45 (previous record) showed the top's tree out of balance on global-route
parasitics, although it was balanced on placement parasitics in the same database. This
record finds where the two estimates part, adds a balance step after the global route,
tries it twice on run 45's routed database (4 threads) and runs it in the committed flow
as run 46 (8 threads, run 45's tree database, so the placement and the tree are run 43's).
Every figure here is read by ``top_clock_report.tcl``. A slice's sinks are its clock pin
plus the slice views' mean insertion (253.7 ps at SS, 180.7 ps at FF, run 34).

Where the estimates part
------------------------

Run 45's database was read on both estimates, stage by stage, along the clock path of one
register under the latest group (``channel_1``, 18 balance buffers) and one under an
early group (``south_6``, five spine repeaters and no chain). The ``south_6`` register
arrives at 401.5 ps on global-route parasitics, against its group's 558.2 ps on the tree
database's placement parasitics. At SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement (ps)
     - Global route (ps)
   * - a balance buffer's own delay, ``channel_1`` chain
     - 16 to 22
     - 17 to 26
   * - ``channel_1`` register
     - 582.4
     - 616.8
   * - spine repeater to next repeater, wire only, ``south_6``
     - 18 to 22
     - 8 to 10

The spines and heads are routed on M6 and M7 with twice the width (``clock_double``),
where the tree stage estimates every clock wire on M5 at the default width, so wire
delay falls by half or more once routed. A chain's nets are short, but as clock nets they
are routed on M5 to M7 and climb through four vias from the buffers' pins and back, so
each buffer loses a little. Groups with long chains near the root came up to 117 ps late
against the slice sinks, groups at the end of long spines up to 105 ps early.

A first idea was to give the tree stage's estimate the routed wires' resistance
(``set_wire_rc -clock``). On run 45's tree database, six settings from 6 to 19.3 ohm/um
moved no group by more than 1.4 ps, so the estimate could not be calibrated that way in
a probe; the reason was not pursued. The fix measures the routed tree instead.

Fix
---

``top_clock_trim.tcl`` runs in the global-route stage, after the global route and its
parasitics. It reads each group's mean arrival at SS and FF against the slice sinks'
mean at the same corner, and gives each group the count of balance buffers to take out
or add that leaves the larger of its two errors least. A buffer taken out counts at its
own chain's mean delay, a buffer added at the mean of all chain buffers. Buffers are
taken out in the database and added beside the head, legalized, and the changed nets are
routed again incrementally (``global_route -start_incremental`` / ``-end_incremental``).
The slices' own chain is the reference and is not changed. Rounds repeat until no group
changes, at most three.

The resizer's ``insert_buffer`` crashed in this stage (``dpl::Opendp::pointOffMacro``
from ``insertBufferPostProcess``), so the script makes the buffers with the database's
own calls and legalizes them with ``detailed_placement`` afterwards.

The first trial counted every buffer at the mean delay and used the last register of
each group in place of the group's mean (a fault in the new grouping procedure, fixed
before run 46): it took 6 buffers out of ``channel_1`` and left that group 22.6 ps early
at SS and 48.4 ps at FF. The second trial and run 46 use the fixed script.

Run 46, from its log::

  [INFO FLW-0961] Trim round 0: slice sinks 500.6 ps (slow), 341.0 ps (fast); a balance buffer 16.5 ps and 9.8 ps
  [INFO FLW-0962] clock_head_channel_143466: +117.0 ps (slow), +31.5 ps (fast) against the slice sinks, chain of 18, -5 buffers
  [INFO FLW-0962] clock_head_east_643508: -65.2 ps (slow), -46.8 ps (fast) against the slice sinks, chain of 0, +4 buffers
  [INFO FLW-0961] Trim round 1: slice sinks 500.6 ps (slow), 341.0 ps (fast); a balance buffer 16.3 ps and 9.7 ps
  [INFO FLW-0961] Trim round 2: slice sinks 500.6 ps (slow), 341.0 ps (fast); a balance buffer 16.3 ps and 9.7 ps

Round 0 changed 57 of 64 groups (151 buffers added, 31 taken out), round 1 changed 9
(9 added), round 2 none.

Before and after
----------------

On global-route parasitics, by corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45 (SS / FF, ps)
     - Run 46 (SS / FF, ps)
   * - slice clock pins
     - 245.2 to 248.6 / 158.6 to 162.0
     - 245.2 to 248.6 / 158.6 to 162.0
   * - slice sinks, mean of four
     - 500.6 / 341.0
     - 500.6 / 341.0
   * - top registers, min
     - 395.1 / 272.3
     - 492.5 / 311.3
   * - top registers, mean
     - 483.3 / 312.3
     - 508.9 / 327.6
   * - top registers, max
     - 619.9 / 374.7
     - 529.3 / 355.1
   * - top registers, spread
     - 224.7 / 102.4
     - 36.8 / 43.8
   * - top registers against the slice sinks' mean
     - -105.5 to +119.3 / -68.7 to +33.7
     - -8.1 to +28.7 / -29.7 to +14.1
   * - top SRAM clock pins
     - 305.8 to 365.0 / 201.5 to 227.2
     - unchanged

Against the specification's clock budget, on global-route parasitics: the four slice pins
are 3.4 ps apart at SS and FF (within 15 ps), every top register is within 40 ps of the
slice sinks' mean at both corners, and the latest top register is at 529.3 ps. The slice
pins arrive at 245 to 249 ps, 51 to 55 ps ahead of the 300 ps line, so every sink comes
about 50 ps ahead of the 550 ps aim (within the 600 ps cap). At FF the groups with the
longest chains stay early and the wire-heavy groups late (``channel_1`` 318.5 ps,
``south_5`` 346.3 ps), since a chain's delay falls 1.7 times from SS to FF and a wire
path's 1.3 times. The SRAM feeds were left at their tree-stage setting, about 150 ps
ahead of the registers. The skew over both levels needs the slices' own sink spread and
was not computed here.

The global route itself is the same as run 45's (the same input and settings): 367
overflows after four rounds, each ending with the router taking the rule off one clock
net in the channel between the slice rows (GRT-0273), 47 min 51 s. The trim's rounds
took about 13 min.

Layout of run 46 after the global route (cells by kind, slices as blocks):

.. image:: img/barasat_jpe_run46_grt.png

The last overflow
-----------------

Run 46's overflow lies almost all on M6 over the slices' edges near the channel between
the slice rows (in 2D, 76 gcells with no horizontal capacity under the M6 supply straps at
y 217.2 and 271.9 um, and 54 with a capacity of 3 at y 162.5 and 290.1 um), from the
congestion report::

  violation type: Horizontal congestion
  	srcs: net:crossing_1269_net34312 net:crossing_1318_net34361 net:crossing_1374_net34417 net:crossing_1414_net34457
  	comment: capacity:3 usage:4 overflow:1

Their nets are the inner slices' link wires running to the wire buffers that placement
put in that channel. Over a slice the top has M6 alone for horizontal wires, and the
global route took a tenth of M6's and M7's tracks off for pin access, which those layers
do not need (they carry no cell pins). Without that derating, trial 47 (run 46's flow at
4 threads, run 45's tree database) routed with no overflow::

  M6             5232033        457029            8.74%             0 /  0 /  0
  Total         28625264       2770253            9.68%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:03:51

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 46 (M6, M7 derated 10%)
     - Trial 47 (not derated)
   * - extra iterations
     - 4 rounds of 10, rule taken off 4 clock nets
     - 4, no rule taken off
   * - overflow at the end
     - 367
     - 0
   * - global-route time
     - 47 min 51 s
     - 3 min 51 s
   * - wire length (um)
     - 1,815,162
     - 1,717,673
   * - top registers after the trim, SS (ps)
     - 492.5 to 529.3
     - 486.7 to 531.7
   * - top registers after the trim, FF (ps)
     - 311.3 to 355.1
     - 313.5 to 345.2
   * - slice sinks, SS / FF (ps)
     - 500.6 / 341.0
     - 500.0 / 340.5

The trim changed 58 groups in its first round of trial 47 (159 buffers added, 26 taken
out) and one in its second. The flow no longer derates M6 and M7
(``top_route_prepare.tcl``).

Not done
--------

- Neither run was routed in detail. On trial 47's global-route parasitics (func, no
  repair after the global route) setup misses by 268.4 ps at SS (TNS -35,477 ps; worst
  ``u_slice_1/scan_in[0]``, then ``u_slice_1/mrg_ready`` at -232.5 ps and
  ``u_slice_1/cfg_ret_vectors[29]`` at -228.8 ps, the outer slice's west pins), hold by
  9.4 ps, and 371 pins are over their slew limit. Timing is not near closure, so the
  detailed route waits for repair on the global route or at placement.
- Run 48, the committed flow at 8 threads on the same tree database, repeated trial 47
  exactly: no overflow, 3 min 42 s of global routing, 1,717,673 um, and the same tree
  figures after the trim. It was not routed in detail.
- Timing on the trimmed tree was not read, and the hold repair of the tree stage was
  made on the untrimmed tree. Both are left to the top ECO on the routed database.
- The trimmed tree has not been read on extracted parasitics.
