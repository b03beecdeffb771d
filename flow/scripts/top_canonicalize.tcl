# Top canonicalization: slice black box, arrays to flops
source flow/scripts/slice_blackbox.tcl

# Arrays to flops
# The top's arrays (head_id, fill, the run queue, ret_vectors) are register files written
# at fixed indices. Left to the synthesis memory passes, their write ports were merged,
# the words widened (32 x 11 bits of head_id became 2 x 176), and neighbouring registers
# pulled into read ports, so flops came out as head_id[1][100] or _68775_. Mapped here,
# before those passes, every word keeps its RTL name (head_id[16][9]).
yosys proc
memory_collect
memory_map
