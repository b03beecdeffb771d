First synthesis and the number of destinations per slice
========================================================

The plan estimated 25,000 cells per slice and 17,000 for the top's own logic, and left
``DESTS_PER_SLICE`` between 6 and 10 until synthesis gave the area. We synthesized both
levels at full size with ``DESTS_PER_SLICE`` = 8 (``make slice-synth top-synth``, ASAP7
SS libraries, RVT first with LVT and SLVT allowed, ``-noabc`` and no adder map).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Flops
     - Cells after placement (run)
     - Plan
   * - pack_slice
     - 39,872 (run 1)
     - 9,154 (run 1), 11,223 (run 3)
     - 44,017 (run 1), 40,341 (run 3)
     - about 25,000
   * - barasat_jpe, own logic
     - 42,594 with the slices as black boxes (run 2)
     - 11,362 (run 2), 11,414 (run 4)
     - 64,398 (run 2), 74,684 (run 4)
     - about 17,000

Both levels come out well above the estimate. The slice's flops alone are 11,223 x
0.3645 = 4,091 um2, more than the 3,034 um2 of cells the plan's outline allowed. Most
of them are storage that the function needs and that does not scale with the number of
devices: the 24-beat current-rank FIFO (6,144 bits), the seven-lane partial lines of
eight devices (1,792 bits), the boundary registers of every port, and the skid and
merge registers. At the top, the four 4-beat merge FIFOs (4,144 bits) and the four
broadcast register sets (1,064 bits) dominate.

We synthesized the slice with ``DESTS_PER_SLICE`` = 6 and 8 in generic Yosys cells to
see how far the parameter moves the size: 31,893 cells at 6 against 33,738 at 8, or 5%.
At 6 the pod would shrink from 32 to 24 devices and the reorder regions would become
42.7 beats, so it would cut the engine's function for a small change in area.
``DESTS_PER_SLICE`` therefore stays at 8, and the outlines are recomputed from the
synthesized area, as the plan asks. The gap to the estimate is recorded as a finding of
the review (R9).

Clock gating the register FIFOs removed about 950 um2 of hold multiplexers per slice and
900 um2 in the merge (return-path unit synthesis, RVT SS mapping), and growing the
current-rank FIFO from 16 to 24 beats added 1,110 um2 back.
