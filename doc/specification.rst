Barasat-JPE specification
=========================

Barasat-JPE is the jagged feature permute-and-pack engine of a sharded recommendation
training chip. It takes one batch of sparse features at a time, packs the row indices of
every feature into a dense stream per destination device, and later merges the pooled
vectors that the devices send back into one stream in rank order. One engine serves the
32 devices of a training pod. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) as the top level ``barasat_jpe``, which holds four copies of one hardened
partition, ``pack_slice`` (instances ``u_slice_0`` to ``u_slice_3``). Each slice serves
eight devices.

The ports and registers are specified in the Barasat-JPE interface document,
which is the reference for verification. This document explains how the engine works,
how it is built, and where its sizes and margins come from.

Data flow
---------

A batch arrives on a 256-bit AXI4-Stream in two phases. The lengths phase carries one
16-bit length per feature and sample, feature-major, sixteen per beat. The index phase
carries the 32-bit hashed row indices of all features in feature order, eight per beat.
A batch holds at most 2048 features and at most 2048 indices, which is what the buffers
hold. A training step is a sequence of batches, and the last batch of a step carries a
flush flag.

The top prefix-sums the lengths, eight per cycle, into a per-feature offset and total
and writes them into the feature table. The indices go straight into an index buffer.
Both memories are ping-pong pairs, so one batch can be received while the previous one
is packed.

The run scheduler then walks the destinations in order. For each destination it follows
a linked list of that destination's non-empty features through the feature table and
issues one run descriptor per feature. The key reader fetches each run from the index
buffer, rotates it so that its first index sits in lane 0, and broadcasts it to the
slice that owns the destination. Each slice merges the runs of each destination into a
partial line and writes every full line into one of two send banks. A send link per
slice drains closed banks to the NIC under line credits.

Within a training step the stream of each destination stays dense across batch
boundaries. A destination's partial line (one to seven lanes) is kept from one batch to
the next and written out only by the flush at the end of the step. This avoids up to
seven lanes of padding per destination in every batch.

On the return side the devices send pooled BF16 vectors (128 dimensions, eight beats of
256 bits) over four credit links, one per slice. Each slice reorders the vectors of its
eight devices into rank order in a reorder buffer, and the top merges the four slices in
rank order onto a 256-bit AXI4-Stream. The order is sample-major: for each sample, the
vectors of device 0, then device 1 and so on up to device 31, each device contributing
``RET_VECTORS[d]`` vectors (the number of features it pools).

Parameters and memories
-----------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``DESTS_PER_SLICE``
     - 8
     - devices per slice, set from the first synthesis (see the run records)
   * - pod size
     - 32
     - device id is 5 bits
   * - features per batch ``F``
     - 1 to 2048
     - feature table depth
   * - samples per batch ``B``
     - multiple of 16, 16 to 65520
     - every feature spans at least two prefix-sum cycles
   * - indices per batch
     - 0 to 2048
     - 256 index lines of eight lanes
   * - reorder region
     - 32 beats per rank
     - 256 beats shared by eight ranks, four vectors each
   * - current-rank FIFO
     - 24 beats
     - register FIFO per slice, covers a credit round trip of 12 cycles

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Size (um)
     - Use
   * - top
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - feature table, ping-pong by batch
   * - top
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - index buffer, ping-pong by batch
   * - slice
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - send buffer, two banks of 256 lines of 256 bits
   * - slice
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - reorder buffer, 256 beats of 256 bits

That makes 4 + 4 x 6 = 28 macros. Every macro sits behind a wrapper (``sram_256x128``,
``sram_256x256``, ``sram_2048x39``). Clock gates (``clock_gate``, the kit's ICG with its
test enable on ``scan_en``) and synchronizers (``sync_2ff``) have wrappers too. The macro
models are abstract views without a real bit cell, so every power and timing figure that
involves them is an estimate. Their Liberty gives a read access of 218 ps and a setup of
50 ps.

Feature table
-------------

A feature-table word is 39 bits wide:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 38:33
     - ``dest``
     - destination device of the feature, written by the host
   * - 32:22
     - ``next``
     - next feature of the same destination in this batch, or the feature itself at the end of the list
   * - 21:11
     - ``offset``
     - index of the feature's first index in the batch
   * - 10:0
     - ``count_m1``
     - number of indices minus one

The host writes the feature-to-device map (``FEATURE_MAP``) into both banks while the
engine is disabled and holds no batch. The prefix-sum unit then rewrites the word of
every non-empty mapped feature with its ``offset``, its count and a link to the previous
non-empty feature of the same destination. It keeps a head register per destination, so
each destination's list starts at its last non-empty feature and runs backwards. An
empty feature, or one whose ``dest`` is 32 or more, is never linked and costs the
scheduler nothing. Storing the count minus one lets the whole word fit 39 bits, because
only non-empty features are linked.

As a result, each device receives the runs of its features in descending feature order
within a batch. For example, if device 3 owns features 4, 9 and 17 and feature 9 is empty
in this batch, device 3 receives the indices of feature 17 and then those of feature 4.

A map write replaces the whole word, lists included, and the scheduler's reads take a
bank ahead of it. So the register block refuses map accesses while ``STATUS`` busy is 1,
from the first beat of a batch until its last index has been read, and the map port
never meets the prefix sum or the scheduler. Both banks then always hold the same map.

The prefix-sum unit needs one read (to fetch ``dest``) and one write per feature. A
feature has ``B / 8`` groups of eight lengths, at least two, so the single port is never
asked for both in one cycle.

Pack path
---------

Ingest
~~~~~~

The ingest unit splits each batch into its lengths phase (``F * B / 16`` beats) and its
index phase (``ceil(total / 8)`` beats). ``F`` and ``B`` come from the registers
``BATCH_FEATURES`` and ``BATCH_SAMPLES``. A lengths beat holds sixteen lengths and the
prefix sum takes eight per cycle, so ``in_tready`` is low on every other cycle of the
lengths phase. The second lengths beat of a batch can come later than that, by four cycles
when the prefix sum has finished the batch ahead and by up to eight when it has not, and
it waits while no bank is free. Index beats are taken one per cycle and written straight into the free
index bank, eight indices to a line.

The ingest unit checks that ``in_tlast`` comes on exactly the last beat of the batch.
A batch whose ``in_tlast`` comes early, late, or whose index total passes 2048 is
flagged, counted in ``BATCH_COUNT`` and recorded in ``IRQ_STATUS``. A late batch is taken
up to its ``in_tlast`` and the extra beats are dropped. A flagged batch is passed to the
scheduler as an empty batch with its flush flag, so a flush that arrives on a bad batch
still reaches the slices.

``in_tready`` is a register decided a cycle ahead, and the boundary register doubles as a
one-beat buffer. So the first beat of the next batch can be taken in the cycle after an
``in_tlast`` beat of the index phase, or two cycles after one in the lengths phase (three
when that phase is a single beat), even if no bank is free yet. It then waits in that register until a
bank frees. Banks are filled strictly in turn, and each batch, empty or flagged ones
included, is handed over once and released once by the scheduler.

Prefix sum
~~~~~~~~~~

Stage 1 is a pipelined adder tree for the sum of eight lengths. Stage 2 keeps the
running feature total, ``total <= (first group of feature ? 0 : total) + group_sum``,
which must close in one cycle. The feature's offset is the running index count at its
first group. At the feature's last group the unit writes the word and updates the
destination's head. When the lengths phase ends, the heads are handed to the scheduler
together with the bank and the flush flag.

Run scheduler
~~~~~~~~~~~~~

The scheduler walks destinations 0 to 31 over the valid heads and follows each list
through the feature table bank of the batch being packed. It pushes run descriptors
``{dest, offset, count}`` into a four-entry FIFO. In a flush batch it follows each
destination's last run with a tail descriptor if that destination has a partial line,
also for a destination that had no run in this batch. After the last destination it
issues one batch-end marker per slice.

The walk reads one feature per cycle, plus one cycle at the end of each list. While a
run's word is on the macro output, the scheduler already reads the word that its
``next`` field points to, without waiting for the compare that tells whether the list
ends there. The feature table takes that address from the bank's own read data, so a
single multiplexer stands between the macro's ``rd_out`` and its ``addr_in``. At the end
of a list ``next`` points to the feature itself, so the extra read repeats that feature
and is dropped, and the next destination's head is read in the following cycle. A list
of three features thus takes four cycles. With this walk the testbench's workload run
measures 37.4 bubbles per 100 runs. A destination's last run
carries a tail flag, so the key reader issues the tail slot right after the run's lines
and the FIFO holds one entry for both. A separate tail descriptor is pushed only for a
destination that has a partial line but no run in the batch. A batch spends two cycles
starting up, so that the destination search stays off the hand-off inputs.

Key reader and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~

The key reader issues a descriptor and reads the run's index lines. It rotates each
pair of adjacent lines right by ``offset mod 8`` lanes, so the run starts at lane 0, and
emits ``ceil(count / 8)`` lines. A misaligned run needs one more index line than it
emits. That extra line is read in a bubble cycle before issue, so every line keeps the
same latency and a run costs at most one bubble. The first line needs the read ahead
whenever ``offset mod 8`` is not 0 and the run crosses an index line, even when it emits
as many lines as it reads (13 indices at offset 3, for example). Where the previous
item's last slot leaves the read port free (a tail, a marker, or a run that ends inside a
line already held), the read ahead goes there and costs no bubble.

The index store's bank multiplexer and the key reader's rotation take their selects
from one flop copy per lane, so no select flop drives more than one lane (32 bits) of a
multiplexer. The read data registers and the rotated line register are clock-gated
rather than held through a multiplexer. Two read data registers load on every read: the
line just read, and the low line of the pair to rotate, which is the line read in the
cycle before for a misaligned run and the line just read otherwise. Making that choice
ahead of the registers keeps it off the rotation path, which placement had put at up to
160 ps over the cycle when the choice followed the registers. The index macro's read
data reaches the first register through the bank multiplexer alone and the second
through one multiplexer more.

The broadcast unit holds one register stage per slice at the west face of the slice
block. It decodes the slice from ``dest`` and drives that slice's ``bc_*`` port.

Fixed latency
~~~~~~~~~~~~~

Every line is written into the send buffer exactly seven cycles after its issue:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - t
     - issue, index read address
     - key reader
   * - t+1
     - index macro read data
     - index store
   * - t+2
     - read data register
     - key reader
   * - t+3
     - rotated line register
     - key reader
   * - t+4
     - broadcast register (``bc_*`` at the slice pins)
     - broadcast
   * - t+5
     - slice capture register
     - ``bc_capture``
   * - t+6
     - merged line register
     - ``run_merge``
   * - t+7
     - send-buffer macro write
     - ``send_buffer``

The limit is ten cycles. The latency is the same for all four slices because the
scheduler's pointer accounting predicts each bank's line count from it. Two pairs of
assertions in the RTL hold it for every written line, split at the slice boundary so that
each level's netlist can stand in for its RTL in simulation: ``barasat_jpe`` holds that a
run or tail line reaches its slice's ``bc_*`` port exactly four cycles after its issue,
with its kind, and ``pack_slice`` holds that the send-buffer macro write comes exactly
three cycles after a run or tail line on that port, and that every tail writes.

Pointer accounting
~~~~~~~~~~~~~~~~~~

For each slice the scheduler mirrors the fill (0 to 7 lanes) of every destination's
partial line, the line count of the open bank (0 to 256), and whether the other bank is
free or closed and not yet drained. A run of ``c`` indices for a destination with fill
``f`` writes ``floor((f + c) / 8)`` lines and leaves a fill of ``(f + c) mod 8``. A tail
writes one line with ``f`` lanes and leaves a fill of 0. A run or tail is issued only
when its lines fit the open bank's free space, plus 256 if the other bank is free. So
nothing ever stalls after issue.

The slice follows the same rules. It closes the open bank when the bank reaches 256
lines and moves its write pointer to the other bank. That bank counts as open again
only once it is free, and while both banks are closed the scheduler sees no free space
until the next ``bc_bank_free``. The slice's open-bank line count restarts at 0 at every
close, so a marker that arrives while both banks are closed finds an empty count and
closes nothing. A batch-end marker closes the open bank only if
the bank holds at least one line. A marker that finds an empty open bank changes
nothing, and no ``bc_bank_free`` pulse follows. Each closed bank gives exactly one
``bc_bank_free`` pulse once the send link has sent its last line. Because scheduler and
slice apply one rule, the scheduler never waits for a pulse that does not come, and the
slice never reopens a bank that still holds lines.

Lines are written in destination order inside a bank, tails included, so a bank needs
only a line count and a last-line lane count per destination.

Example. In the last batch of a step, slice 0 holds three lanes for device 3 and three
for device 5, and the batch has one full line for device 5. The scheduler issues device
3's tail (one line, 3 lanes), device 5's run (one line of 8 lanes), then device 5's tail
(one line, 3 lanes), then the marker. The bank counts one line for device 3 with 3 lanes
in its last line and two lines for device 5 with 3 lanes in its last line.

Send link
~~~~~~~~~

The send link drains closed banks in the order they closed, one line per cycle while it
holds a credit. Each line carries its device id and lane count, and the final line of a
bank that a marker closed carries ``snd_last``. The credit count starts at zero after
reset, and the NIC grants its buffer depth, at most 1023 lines, once ``snd_ready`` is high.

Return path
-----------

Per-rank regions and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer of a slice is one single-ported store of 256 beats, split into eight
regions of 32 beats (four vectors), one per local rank. After reset the slice grants
each rank four vector credits. It returns one credit per vector that leaves the slice.
A link partner sends a rank's beats only against credits that it holds, and it may send
the ranks in any order, as long as it does not hold back a vector of a rank for which it
holds a credit behind one of a rank without a credit (interface document, Return links).
Every freed credit therefore goes back even while the stream stands still, so a partner
that keeps that rule never stops the slice that waits for its beats, and at rest every
rank holds four credits again. The credit-holding rules
decide only when a freed credit goes back.

Read-out order
~~~~~~~~~~~~~~

For each sample the slice reads ``RET_VECTORS[d]`` vectors of each of its ranks, in rank
order, and skips ranks whose count is zero. The top takes slice 0, 1, 2 and 3 in turn
for each sample, and skips a slice whose eight counts are all zero. The output is thus
sample-major and rank-ordered within each sample, which spreads the reads over all four
slices.

The merge moves the head of the selected slice's input FIFO into a stage register, and
the stage register feeds the output register and the skid register behind it. The slice
select and the skid select thus fall into different cycles, at the cost of one cycle of
latency, and the merge passes one beat per cycle while ``out_tready`` is high. The
selector sees the engine enable one cycle ahead of the slices' read-out, which makes up
for the stage, so three core cycles after ``ENABLE`` is cleared ``out_*`` stops, or, if
the slice being read has a vector under way, stops at the end of that slice's stopped
read-out.

A stopped read-out starts no vector of its own, but it finishes the vector it has
started, because the host can't tell from ``out_*`` whether the clear reached the core
inside a vector. For example, slice 1 has issued three beats of device 9's second vector
when it sees the enable at 0. It issues the other five, and the selector, having taken
beats of slice 1's part, goes on taking them although its own enable is 0. Slice 1 then
drops its turn, so that its next part starts at the first rank, and sends a token (a beat
with ``mrg_end`` but without ``mrg_last``) after its last beat. The selector discards the
token and returns to slice 0, and it holds the slices' enable at 0 until then, so that
slice 1 can't start its new part before the old one has been taken. The other slices have
issued less than one vector of their parts (the skid queue and the merge's FIFO hold at
most six beats), so they keep their turns, and those beats open the new sample. If the
current-rank FIFO still holds beats of the turn at the end of the vector, the read-out
goes on until the FIFO is empty at a vector boundary, because a dropped turn must not
leave FIFO beats behind for the next one. While the read-out is stopped, credits of the
rank being read go back only as refill credits or as the credit of a standing turn, so at
most the four vectors credited to that rank can follow. A slice that the merge has not started reading is not drained, and
one that has finished its part at the last rank closes it with ``mrg_end`` and sends no
token.

Bypass, current-rank FIFO and credit holding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stored beat costs a write and a read of the single port, and a write must win because
the credit link can't be stalled. Four rules keep the port free for reads while a slice
is sending:

1. A beat of the rank being read, arriving while that rank's region and the current-rank
   FIFO are empty, goes straight to the output (bypass).
2. A beat of the rank being read that is still needed in this turn, but arrives while
   older beats of that rank are still stored, waits in a 24-beat register FIFO instead of
   the store. Once a turn streams through the FIFO, the store's port is free.
3. Freed credits of the current rank are returned at once when the beats they bring are
   needed in this turn and fit the FIFO. One that the FIFO can't cover goes back once the
   turn has stood for 15 cycles with nothing stored, an empty FIFO and no beat of its rank
   arriving, as at rest, when the next sample's first turn is open and may need more
   beats than the FIFO holds. The turn then leaves stream mode, so the beats of that
   credit bypass or are stored, and it streams again once its open credits fit the FIFO.
   All other freed credits (refill credits) are
   held while the slice is sending. They are returned while its output waits for the
   merge, so that their refill writes fall into the cycles when other slices have the
   output, and also once the reader has had room for 15 cycles without issuing a beat,
   because the partner may send the awaited beats only after those of other ranks. The
   current rank's spare credits count as refill credits once every beat its turn still
   needs is credited. Credits returned under this rule go out at most one every 16
   cycles, so each refill vector leaves the port at least eight free cycles for reading
   a stored turn. Credits that a partner has kept are not paced, and vectors of other
   ranks that it sends back to back still take the port from a stored turn.
4. While the current turn streams and all its remaining beats are already credited, the
   rank of the next turn may get refill credits early, at most two vectors in flight, and
   one owed credit is always kept back. The next turn can then stream from its first
   cycle, so one slice keeps the output busy across turn changes.

The FIFO covers the credit round trip plus about three cycles inside the slice and one
vector. At 24 beats it holds full rate for a round trip of up to 12 cycles at the top's
pins. We measured 100 beats per 100 cycles in steady state for ``RET_VECTORS`` from 1 to
16 on every device (top-level testbench), and for 64 on every device and for 16 or 64 on a
single slice (return-path unit test).

Example. With ``RET_VECTORS`` = 64 for all devices, rank 0's turn is 512 beats, and its
region holds 32. The first freed credit goes out after eight beats, and the partner's
next vector arrives about ten cycles later while stored beats remain. It waits in the
FIFO and is read right after the region drains. From then on beats stream through the
FIFO, so the turn runs at one beat per cycle. Without rules 1 and 2 every beat would take
the port twice, and the rate would fall to about 50 beats per 100 cycles.

Two cases stay below one beat per cycle. A round trip of 16 cycles at the pins gives
about 86 to 90 beats per 100 cycles, because the FIFO would need about 32 beats. A single
slice that returns alone with ``RET_VECTORS`` = 1 runs at about 43, because every beat is
written and read through the single port (about 97 at 2). The register FIFOs, the
merge's stage, output and skid registers and the reorder's output registers are
clock-gated, so their storage needs no hold multiplexer.

Reset and clocks
----------------

There are two clock domains: ``core_clk`` (1.0 GHz) for everything but the register
port, and ``reg_clk`` (100 MHz, asynchronous) for ``csr_port``. Each domain has its own
``reset_sync`` with asynchronous assertion, synchronous release and a registered reset
tree. All other flops use a synchronous reset, so every other flop can become a scan
flop.

The core reset tree has twelve branches, each a chain of three flops after the
synchronizer. Four branches drive the slices' ``rst`` pins, and each slice registers its
pin twice more. The other eight serve one region of the top each and add two flops of
their own, so every core flop leaves reset in the same cycle, five cycles after the
synchronizer. Synthesis would merge identical chains into one flop that drives the whole
die, so the branch flops carry the ``keep`` attribute. The register domain has a single
branch of three flops.

.. list-table::
   :header-rows: 1

   * - Core branch
     - Flops
     - Loads
   * - slice 0 to slice 3
     - 3 each
     - ``rst`` pin of ``u_slice_0`` to ``u_slice_3``
   * - ingest
     - 5
     - ingest
   * - table
     - 5
     - prefix sum, feature table
   * - pack
     - 5
     - run scheduler, key reader, index store
   * - broadcast
     - 5
     - broadcast registers
   * - merge
     - 5
     - return merge
   * - registers
     - 5
     - ``csr_regs``
   * - links 0 and 1
     - 5
     - link pin registers of slices 0 and 1
   * - links 2 and 3
     - 5
     - link pin registers of slices 2 and 3

A reset of one domain alone clears that domain only. While the core is in reset,
``in_tready`` and every link ``ready`` are 0, no link sends, takes or returns anything, and
a register request waits unacknowledged until the reset ends. The feature table keeps its
contents (the memories are not cleared), so the map survives a core reset. While the
register domain is in reset, ``csr_ack`` is 0, and the core side completes any access
already started and then waits for the request to fall.

The register port also sees the core reset itself. ``core_rst_n`` drives a
``reset_sync`` of the port's own on ``reg_clk``, whose synchronizer rises as soon as the
pin falls and is released four ``reg_clk`` edges after the pin rises. While it is up, the
port takes no acknowledge, drops its request level and raises no new one. An acknowledge
level that the core raised just before its reset can still pass ``u_ack_sync`` after the
pin fell, with the response of an access that the reset lost, so it must not be taken.
By the release that level has long gone, because the core clears it five core cycles
into the reset, which lasts at least eight. The request is then raised again, and the
access runs on the register values after the reset (a write lands on the reset values,
a read returns them).

The only crossings are the register port's request and acknowledge levels, each through
a ``sync_2ff`` with its data bundle held stable while the level is up, the interrupt
level into ``reg_clk``, and the two raw resets (the core reset also into the register
port's own synchronizer).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
   * - ``reg_clk``
     - 10 ns
     - 10 ns

The ``func`` mode holds ``scan_en`` at 0 and the ``shift`` mode holds it at 1. Setup
uncertainty is 30 ps and hold uncertainty 10 ps, with 5% on-chip variation, in both
modes.

Scan
~~~~

Every flop except the four reset synchronizer flops (which have an asynchronous reset and
no scan twin) is swapped to ``SDFHx1`` after synthesis and stitched by location. A slice
has two chains of about 5,600 flops, and the top has eight. Top chain ``2s + k`` enters at
``scan_in[2s + k]``, which the RTL wires to ``scan_in[k]`` of slice ``s``, runs through
chain ``k`` of that slice, leaves it on the slice's ``scan_out[k]`` and then passes about
1,470 top flops before it reaches ``scan_out[2s + k]``. For example, chain 5 runs through
chain 1 of ``u_slice_2`` first and ends in top flops. The scan cell's output is inverted
(``QN``), so each stage inverts the shifted data, and a shift test must expect that. A
synchronizer's second stage always follows its first stage in a chain, so no chain ends
on a first stage. The clock gates' test enables are tied to ``scan_en``, so every gated
register shifts.

Stitching cuts a level's scan flops into one region for each chain, alternately in x and
y, and orders each region from flop to nearest flop. At the top each chain takes the
region that keeps the wires from the slice pins to the regions' first flops shortest in
total, and starts at the flop nearest its slice pin.

The scan ports are in the south-west corner, so the RTL's wire from ``scan_in[2s + k]``
to the slice runs up to 690 um. Neither port buffering nor repair takes up a net between
a port and a block pin, so the top's scan script puts a ``BUFx12f`` every 80 um along the
shortest path around the macros and their row halos.

The last flop of a chain holds data that no reset clears, so every ``scan_out`` of both
levels is the chain's end ANDed with ``scan_en``. In functional mode ``scan_out`` is then
0, and a four-state simulation sees no unknown there. The slice's RTL ties its
``scan_out`` to 0, and the slice's flow puts the gate in as it stitches. At the top the
gate is in the RTL (``scan_out[2s + k] = u_slice_s.scan_out[k] & scan_en``). Stitching
moves the slice's ``scan_out[k]`` pin off the gate onto a net of its own to the chain's
first top flop, and the chain's last top flop drives the gate instead. The slices'
``scan_in`` pins stay on their ports' wires, with repeaters only, so stitching changes
only paths that start or end at the top's scan ports, the only place where sign-off's
equivalence check allows inserted scan logic.

This order and the top's gate are an RTL change after freeze, made for the closure
review's chain-order finding. Before it the top's RTL tied ``scan_out`` to 0, and each
chain ran through the top's flops first. Stitching then rewired the slice's ``scan_in``
pin into the chain and the slice's ``scan_out`` onto the port. The equivalence check
compared the rewired slice pins, and since the slice's timing views gave ``scan_out`` no
arc, the top's ``scan_out`` ports were unconstrained.

In functional mode the paths from the scan inputs are false. Each ``scan_in`` port
reaches, through its repeaters and the slice's scan input, only the ``SI`` pin of its
chain's first flop, and that flop's ``SE`` pin is 0 when ``scan_en`` is 0, so the value is
never captured. The timer cannot see this, because the scan flop's timing arcs carry no
condition on ``SE`` and the slice's timing view carries no case at all, so the path to the
far slice was timed at 1 GHz from the port's 400 ps budget and missed setup by 268 ps
(run 48). The ``func`` constraints therefore make every path from ``scan_in`` false, and
the ``shift`` constraints time them. ``make check-scan-inputs`` checks the argument on
the final netlists of both levels (``scripts/check_scan_inputs.tcl``): every endpoint
behind a scan input must be a scan flop's ``SI`` pin whose ``SE`` reads 0 with ``scan_en``
at 0. ``make check-scan-inputs-fault`` moves one slice flop's data input onto
``scan_in[0]`` (``tests/cases/scan_input_to_data.sed``) and must fail.

``scan_en`` reaches about 11,000 pins in a slice and 11,800 at the top. Sign-off holds
it in each mode. The slice's flow leaves it free from synthesis on, and repair buffers
the net. The top's flow holds it at 0 through global placement, because left free there
its loads drew the timing-driven placer's repair and spread the ingest, prefix sum and
scheduler over the die. From repair after global placement on it is free for electrical
and hold repair, so that the nets it makes constant in functional mode, such as each
``scan_en`` gate's output to its ``scan_out`` port, are repaired too. Setup repair holds
it at 0, since the shift paths run at 100 MHz (runs/017_top_timing_causes.rst) (runs/015_top_clock_groups_and_channel.rst). A script builds the top's tree after global placement
and before repair, so that every pin on it is within the 320 ps slew limit and every
driver within its capacitance limit from the start. It first takes out any buffers that
global placement left on the net.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
     - Reach from the buffer
   * - leaf
     - ``BUFx4f``
     - up to 24 pins
     - 15 um
   * - branch
     - ``BUFx12f``
     - up to 16 leaves
     - 60 um
   * - spine
     - ``BUFx12f``, one at each branch
     - its branch and up to three more repeaters (more where no other hop is short enough)
     - 80 um, longer hops split by relays
   * - root
     - ``BUFx16f`` at the port
     - the first repeaters
     - 80 um

Each buffer stands on a load's place, or for a relay on its hop, never over a macro,
so legalization moves it little. The hop length follows from the placement estimate's
wire of 32 ohm and 0.173 fF per um. An 80 um hop to a 2.2 fF repeater input has an Elmore
delay of 0.5 x 2.56 kohm x 13.8 fF + 2.56 kohm x 2.2 fF = 23 ps, about 50 ps of slew
from the wire alone. At twice the length the wire term grows fourfold, and a repeater
that feeds several such hops shares one trunk among them, so both the hop and the
repeaters on a net are bounded. The spine's depth is of no concern, because ``scan_en``
is held static in both modes.

Register names
~~~~~~~~~~~~~~

The constraints, the sign-off settings and the project's checks find the top's registers
by their RTL names, so synthesis must keep them. A flop is named after the signal it
holds with the bit appended (``u_csr_regs.rsp_rdata[16]``), and a word of an array has
the word's index ahead of the bit (``u_prefix_sum.head_id[16][9]`` is bit 9 of word 16).
The top's arrays are small register files written at fixed indices. The flow maps them
to flops before the synthesis memory pass, because that pass would widen their words and
fold neighbouring registers into read ports under new names. Two flops that always hold
the same value may still be merged, and then one name stays
(``u_run_scheduler.queue_dest[0][4]`` also holds ``queue_slice[0][1]``). ``make
top-netlist`` fails when a flop of the top has a synthesized name such as ``_68775_``.

Clock tree budget
~~~~~~~~~~~~~~~~~

The chip's clock spine balances this block with the embedding lookup engine and the NIC
at an insertion delay of 600 ps. We therefore aim every sink of both levels at about
550 ps and never beyond 590 ps, which leaves 10 ps of the cap for the parasitics that
only the routed database shows. If the block's sinks were clocked at 430 ps, a send-link
flop would launch 170 ps before the NIC's flops and short paths across the boundary would
be captured a cycle early. Port budgets are counted from the mean clock arrival at the
registers, so they hold at the chip level as long as the insertion is near the spine's.

The budget is set on earliest and latest arrivals, not on means. The slice's latency
figure is a mean, and half of its spread comes on top of it: a slice pin at 330 ps with
a mean of 270 ps inside the slice and 50 ps of spread puts the latest sink at 625 ps.
The top's tree and the slice's tree also scale differently between the slow and the fast
corner (the slice pins of run 22 were 27.8 ps apart at SS and 58.8 ps at FF), so the
slice pins and the skew over both levels are held at both corners.

.. list-table::
   :header-rows: 1

   * - Segment
     - Target
     - Limit
   * - ``core_clk`` pin to each slice clock pin
     - 300 ps, the four pins within 15 ps at SS and at FF
     - 310 ps
   * - slice clock pin to the slice's sinks
     - mean 250 ps, every sink from 225 to 275 ps
     - latest 280 ps
   * - ``core_clk`` pin to the top's registers and SRAMs
     - every sink within 40 ps of the slice sinks' mean (about 550 ps)
     - 510 to 590 ps
   * - top port registers
     - within 50 ps of the mean arrival of the top's own registers, at every corner
     -
   * - latest sink anywhere
     - 590 ps
     - 600 ps
   * - skew over both levels
     - 80 ps
     - 100 ps, at SS and at FF

The port-register line is the sign-off command's port-skew bar. It is measured against
the mean of the top's own registers, not against the other port registers, so port
registers at 580 to 600 ps beside other top registers at 520 to 540 ps would fail it.
Keeping every top sink within 40 ps of one mean meets it.

The slice signs off against the second line with two goals in its sign-off
configuration: ``clock_latency_ns`` (the mean, at most 0.25 ns) and ``clock_skew_ns``
(the spread, at most 0.05 ns). The other lines span both levels and are measured by the
project's clock table on the final databases.

The root sits at the west face of the slice block at mid-height, beside the four top
macros. Four branch buffers there drive the slice pins. The outer slices are reached over
the inner ones on M6, and the inner branches get extra delay to match. The top's register
tree is balanced to arrive with the slice sinks, and the top macros' clock pins hang on
that tree rather than on a macro tree of their own.

In the flow this is built in three steps. Before the tree builder runs, a script inserts
the port buffer, the root at the block's west face, the slices' own root, the trunk
between the slice columns and the four branch buffers, and takes the SRAM clock pins off
the net. It groups the top's registers by the side of the block they stand on (west,
south, east, north, or inside the block's outline, in the channels) and cuts each side
across the middle of its longer side until a group holds at most 400 clock pins within
100 um of width plus height. Each group gets a head buffer at its centre and a spine back
to the root with a repeater every 100 um where there are rows; the east groups hang on a
hub in the east strip, fed along the channel between the slice rows. Each clock gate and
each SRAM gets a feed buffer of its own. The tree builder then works only below the
heads and behind each clock gate, and on ``reg_clk``. After it, a second script measures
at SS with placement parasitics and delays the early slice branches, heads and gate
branches with chains of BUFx2 SLVT buffers until the slice sinks (slice pin plus the
slice's mean insertion from its timing views) and the groups match, sets the SRAM feeds
150 ps ahead of the registers' mean, and repairs slew, capacitance, setup and hold on the
built tree. SLVT chains track the slice's SLVT tree and the wire-heavy spines between SS
and FF better than RVT ones (their delay falls 1.7 times from SS to FF against 2.0), but
not fully: on placement parasitics the top's registers spread over 43.5 ps at SS and
101.0 ps at FF in run 40. The slice's own tree is built by the tree builder with SLVT
buffers.

The third step runs after the global route. Placement's estimate reads every clock wire
on M5 at the default width and a balance chain's nets at almost no length, but the spines
and heads are routed on M6 and M7 at twice the width, and each chain net climbs to M5 and
back. So each group's mean arrival is read again on global-route parasitics at SS and FF,
against the slice sinks' mean at each corner. A group's chain loses or gains the number of
buffers that leaves the larger of its two errors least (a buffer taken out counts at its
chain's own delay), the changed nets are routed again, and this repeats until no group
changes. In run 46 the top's registers then arrive between 492.5 and 529.3 ps at SS and
between 311.3 and 355.1 ps at FF on global-route parasitics, against slice sinks at 500.6
and 341.0 ps.

In both levels the SRAM clock pins are hung on the tree after it is built. Each joins
the tree buffer nearest to it whose output arrives about 150 ps before the registers'
mean at SS. Clocked that early, an SRAM meets the 50 ps hold of its inputs without hold
buffers, and its 218 ps clock-to-output still covers the hold of its read paths.

Floorplan
---------

Both levels are landscape rectangles with a width to height ratio of 1.3 and a starting
utilization of 52%. Utilization is standard cells, taps and macros over the core area,
and a slice counts as a macro at the top. Cell area is estimated at 0.3645 um2 per scan
flop (``SDFHx1``) plus the combinational cells.

The outlines were computed once, from the synthesized area at RTL freeze, and are now
fixed numbers in the flow (``CORE_AREA`` and ``DIE_AREA`` in each level's floorplan
settings), so that a later synthesis change can't move the die. The slice die is
196.614 x 151.740 um (29,834 um2) and the top die 593.514 x 457.110 um (271,303 um2).
The sign-off limits hold them as goals on the die area: at most 30,000 um2 for the slice
and 273,000 um2 for the top.

The requirements estimated about 25,000 cells per slice and 17,000 for the top's own
logic. The first synthesis gave 39,872 and 42,594 (runs 1 and 2), mostly storage that
the function needs and that does not scale with ``DESTS_PER_SLICE`` (see the first
synthesis record). The planned size is therefore 40,000 cells per slice and 43,000 for
the top's own logic, or about 203,000 for the engine. These are the ``cells`` figures of
the sign-off limits, and synthesis is held within 1.5 times them.

Slice
~~~~~

The six macros stand in a row along the north edge as three mirrored pairs. The first
pair holds the low halves of both send banks, the second their high halves, and the third
the reorder buffer beside the return link. Pairing by half rather than by bank keeps
every bit of the write data and of the read multiplexer inside one channel, because
wires can't cross a macro on the slice's layers. A pair faces its pin edges toward a
shared channel of 23 um, which also holds the pair's data registers. One pair is
2 x 16.72 + 23 = 56.4 um wide, so the row is 169.3 um, which sets the slice width. The
height is 169.3 / 1.3 = 130.2 um. The core is then 22,040 um2, of which the macros take
6 x 1,404.5 = 8,427 um2. At 52% there is room for 3,034 um2 of cells, for example about
4,500 scan flops (1,640 um2) and 18,000 other cells. Merge and link logic fill the south
part, below the macros.

A placement region over each channel holds the cells wired to that pair's macros (the
write data registers and the first stage of the read multiplexer). Without it the placer
put some high-half write data registers in the low halves' channel, and 109 wires then
had to cross a macro pair, which global routing could not resolve.

The first synthesis found 11,223 flops and 6,537 um2 of cells in a slice, about twice
the estimate, mostly storage that does not scale with the number of devices (the 24-beat
current-rank FIFO alone is 6,144 flops). The slice core is therefore 194.5 x 149.6 um at
52%, with the channels kept at 23 um and the spare width at the ends of the row. The top
core follows at 591.4 x 455.0 um, with the same arrangement as below.

Pins: ``core_clk`` on the west edge at mid-height, the broadcast, merge and settings pins
on the west edge, and the send and return links on the east edge. The slice routes on M1
to M5 and has its supply pins on M5.

Top
~~~

The four slices form a 2 x 2 block against the east side: 2 x 196.6 + 12 = 405.2 um wide
and 2 x 151.7 + 12 = 315.5 um tall (the routed slice's abstract), with plain channels of
12 um (routing only). A slice has its west pins (broadcast, settings, merge) in the
lowest 62 um of its west face and its link pins at the same height on the east face.
The inner slices keep those pins next to the middle channel (the south one mirrored
about the x axis), and the outer slices are mirrored the other way (the north one about
the x axis), so that the wires that cross a neighbouring slice run beside, not through,
that slice's own pin band. With all four bands at the middle channel, global routing
overflowed across the inner slices' west edge. A 40 um strip between the block and the
east edge holds the link port registers. It was 15 um at first, and global routing
overflowed there, since some 2,300 port registers and the ends of the wires across the
outer slices shared it. The link port pins of an outer slice spread over a 110 um band of
the east edge centred on its own link pins; those of an inner slice, on M6, over 160 um
from its pin nearest the channel between the slice rows away from it, so that the two
inner slices' buses (about 1,040 wires over the outer slices, where the top has M6 alone
for horizontal wires) run apart. Centred on their pins, the two inner bands met at that
channel, and global routing kept up to 62,619 horizontal overflows there
(runs/015_top_clock_groups_and_channel.rst). With a core of 591.4 x 455.0 um the top
logic fills a region 146 um wide west of the block.

The four top macros form one cluster at mid-height beside the clock root: the feature
table pair side by side (about 45 x 167 um) and, east of it, the index buffer pair stacked
(about 33 x 172 um), all with their pin edges facing east. The prefix sum's table port and
the scheduler sit in the channel between the pairs, and the key reader between the index
buffers and the slice block. The ingest stands along the west edge, the broadcast
registers on the block's west face, the return merge at the block's south-west corner
next to the ``out_*`` pins, and the register port in the south-west corner.

The wires between the top and a slice's far side cross the neighbouring slice on M6,
where no cell can stand: an inner slice's links run over the outer slice to the east
strip, and an outer slice's broadcast, merge and settings pins are reached over the inner
slice. Each such wire gets one strong buffer (``BUFx12f``) on the top's side, beside its
driver or at the centre of its loads, and repair leaves the wire itself alone. About
2,600 wires are driven this way. Repair would otherwise put buffers over the slices,
which legalization then scattered up to 100 um away.

Placement is guided by three regions, which global placement treats as fences: the key
reader and the broadcast registers at the block's west face, the return merge under the
block's south-west corner and the register port in the south-west corner. Each region
holds its unit's registers and the combinational cells that only those registers reach,
since global placement keeps every other cell out of a region. The link port registers,
the ingest, the prefix sum and the scheduler are placed free (runs/013_top_placement.rst,
which also gives the earlier register-only regions and why they went). Global
placement's own repair is virtual, and repair after it works under a fanout bound of 32.
The regions are released before repair, and the port buffers are made only then, so that
they can stand at their pins in the east strip.

Core area: 509 x 392 = 199,500 um2. Macros: four slices at 22,040 um2 and the top macros
at 2 x 3,387 + 2 x 2,793 = 12,360 um2, so 100,520 um2. At 52% that leaves 3,220 um2 for
the top's own cells. The top routes signals on M1 to M7. M8 and M9 carry power only.

Slice budgets
~~~~~~~~~~~~~

The slice is timed on its own with these budgets, counted from the mean clock arrival at
its registers. Each comes from the top's path to or from the pin: the top's register that
completes the path stands up to about 350 um away (an outer slice's pins are reached
across an inner slice), which costs up to about 200 ps of buffered wire at SS, and the
top's own register then needs about 100 ps of clock-to-output or setup and skew margin.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Direction
     - Budget
     - Path completed at the top
   * - ``bc_*``
     - in
     - 450 ps
     - broadcast register at the block's west face
   * - ``bc_bank_free``
     - out
     - 450 ps
     - scheduler's pointer accounting beside the macro cluster
   * - ``cfg_*``
     - in
     - 500 ps
     - ``csr_regs`` in the south-west corner, quasi-static settings
   * - ``mrg_*`` out, ``mrg_ready`` in
     - out, in
     - 450 ps
     - return merge FIFOs at the block's south-west corner
   * - ``snd_*``, ``ret_*``
     - out, in
     - 500 ps
     - link port registers in the 40 um east strip
   * - ``rst``
     - in
     - 450 ps
     - one branch of the top's registered reset tree
   * - scan ports, shift mode
     - in, out
     - 40% of 10 ns
     - neighbouring chain segment

The slice's clock budget is 250 ps from its clock pin to its sinks, with a spread of
50 ps. Together with 180 ps from the top's root to each slice pin and the 130 ps trunk,
every slice sink arrives at about 560 ps.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Bumps lie on a 50 um grid, VDD and VSS alternating in a checkerboard, each a source
point on M9. The top grid joins each slice's M5 straps from M6 through a macro grid.
The static drop limit of 3% per rail is shared out as 2.0% for the top and 1.0% inside a
slice, because the two drops add. Macro power is estimated at 3 mW per
``fakeram_256x128``, 5 mW per ``fakeram7_256x256`` and 4 mW per ``fakeram7_2048x39``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - register port, scan shift
     - 100 MHz
   * - uncertainty
     - setup 30 ps, hold 10 ps, 5% OCV
   * - insertion delay
     - at most 600 ps from ``core_clk`` to every flop and macro clock pin, both levels
   * - skew
     - at most 100 ps over the top and all slices
   * - hold buffers
     - under 10% of cell area
   * - port budgets
     - ingest 450 ps in, send links 500 ps out, return links 450 ps in, return stream 350 ps out, register port 4 ns of 10 ns
   * - static IR drop
     - 3% per rail (top 2.0%, slice 1.0%)
   * - SLVT share
     - at most 28% of cells at each level
   * - pack throughput
     - eight indices per cycle, at most one bubble per run
   * - return throughput
     - one beat per cycle
   * - issue to send-buffer write
     - at most 10 cycles (7 by design)

Verification
------------

The reference model (model/) and the self-checking top-level testbench (tb/) are written
from this specification and the interface document. The slice is tested where it stands,
by the top's testbench. The testbench prints ``FIGURE pack_bubbles_per_100_runs`` and
``FIGURE return_beats_per_100_cycles``. Two Murphi models check the send and return
protocols (see Barasat-JPE protocol models).

The RTL is frozen. The last change before the freeze moved the key reader's choice of
the pair's low line ahead of its read registers, which placement had asked for. From
here on an RTL change needs a reason from a report, a review or a failing test.

Five changes came after the freeze, each asked for by a testbench scenario that failed
before it and passes after it:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing scenario (testbench run)
   * - Refill credits also go back once the reader has waited 15 cycles, with the current
       rank's spare credits.
     - Partners send each sample's ranks in a random order and wait for a credit of each
       vector's rank. The stream stopped for good, and partners in stream order held fewer
       than four credits per rank at rest (``return_zero_slice``).
   * - The register block refuses ``FEATURE_MAP`` accesses while ``STATUS`` busy is 1.
     - With ``ENABLE`` at 0 and a taken batch waiting, a map write overwrote the batch's
       lists and a map read returned the scheduler's word (``marker_hold``,
       ``many_features``).
   * - The register port sees the core reset asynchronously.
     - An access whose acknowledge crossed just after ``core_rst_n`` fell completed with its
       response from before the reset, and its write was lost (``core_reset``).
   * - Refill credits go out at most one every 16 cycles. A stopped read-out finishes the
       vectors it has started and ends with a token, and the merge takes that slice's beats
       up to the token and holds the slices' enable at 0 until then.
     - ``ENABLE`` cleared under the documented condition restarted the read-out inside a
       vector, after writes had kept a stored turn from the single port (``return_over_region``).
   * - A turn that stands with nothing stored gives back the credit that its FIFO can't
       cover, and leaves stream mode.
     - Partners in stream order, with 4 to 6 vectors on each slice's first rank and 1 to 3
       elsewhere. At rest rank 0 held three credits on the links (``return_zero_slice``).
