Barasat-JPE interface
=====================

This document specifies what is seen at the ports and registers of ``barasat_jpe``. It
is the reference for the testbench and the reference model. Every output port is driven
from a register, and every input port is captured in a register, at both levels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Domain
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     -
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     -
     - register reset, active low, asynchronous assertion
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1
     - west
     - core
     - ingest stream handshake
   * - ``in_tdata``
     - in
     - 256
     - west
     - core
     - lengths or indices
   * - ``in_tlast``
     - in
     - 1
     - west
     - core
     - last beat of a batch
   * - ``in_tuser``
     - in
     - 1
     - west
     - core
     - on the ``in_tlast`` beat: the batch ends a training step (flush)
   * - ``sndS_valid``
     - out
     - 1
     - east
     - core
     - send link S (0 to 3): a line is on the link this cycle
   * - ``sndS_data``
     - out
     - 256
     - east
     - core
     - eight 32-bit indices, lane k in bits 32k+31 to 32k
   * - ``sndS_dest``
     - out
     - 5
     - east
     - core
     - device id, ``8 * S`` plus the local destination
   * - ``sndS_lanes``
     - out
     - 4
     - east
     - core
     - valid lanes, 1 to 8, always lanes 0 upwards
   * - ``sndS_last``
     - out
     - 1
     - east
     - core
     - last line of a bank closed at a batch end
   * - ``sndS_ready``
     - out
     - 1
     - east
     - core
     - link is up
   * - ``sndS_credit``
     - in
     - 1
     - east
     - core
     - one line credit per cycle asserted
   * - ``retS_valid``
     - in
     - 1
     - east
     - core
     - return link S: a beat is on the link
   * - ``retS_data``
     - in
     - 256
     - east
     - core
     - one beat of a pooled vector
   * - ``retS_rank``
     - in
     - 3
     - east
     - core
     - local rank of the beat (device ``8 * S + rank``)
   * - ``retS_ready``
     - out
     - 1
     - east
     - core
     - link is up
   * - ``retS_credit``
     - out
     - 1
     - east
     - core
     - one vector credit per cycle asserted
   * - ``retS_credit_rank``
     - out
     - 3
     - east
     - core
     - rank of that credit
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1
     - south
     - core
     - return stream handshake
   * - ``out_tdata``
     - out
     - 256
     - south
     - core
     - one beat of a pooled vector
   * - ``out_tlast``
     - out
     - 1
     - south
     - core
     - eighth beat of each vector
   * - ``out_tuser``
     - out
     - 5
     - south
     - core
     - device id of the vector
   * - ``csr_req``, ``csr_we``
     - in
     - 1
     - south
     - reg
     - request level and write flag
   * - ``csr_addr``
     - in
     - 16
     - south
     - reg
     - byte address, word aligned
   * - ``csr_wdata``
     - in
     - 32
     - south
     - reg
     - write data
   * - ``csr_ack``
     - out
     - 1
     - south
     - reg
     - acknowledge level
   * - ``csr_rdata``, ``csr_err``
     - out
     - 32, 1
     - south
     - reg
     - read data and error, valid while ``csr_ack`` is 1
   * - ``csr_irq``
     - out
     - 1
     - south
     - reg
     - interrupt level
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     -
     - scan chains; top chain ``2s + k`` passes through chain ``k`` of slice ``s``

Ingest stream
-------------

A beat is taken in a cycle with ``in_tvalid`` and ``in_tready`` both 1. Before the first
batch the host programs ``BATCH_FEATURES`` (``F``), ``BATCH_SAMPLES`` (``B``) and the
feature map, then sets ``CTRL.ENABLE``. ``in_tready`` stays 0 while ``ENABLE`` is 0.

A batch is ``F * B / 16`` lengths beats followed by ``ceil(total / 8)`` index beats, where
``total`` is the sum of all lengths. A lengths beat holds sixteen 16-bit lengths, length
``j`` in bits 16j+15 to 16j. The lengths run feature-major: the first ``B / 16`` beats hold
samples 0 to ``B - 1`` of feature 0, the next ``B / 16`` those of feature 1, and so on. An
index beat holds eight 32-bit indices, index ``8i + k`` of the batch in lane ``k`` of index
beat ``i``. The indices of feature ``f`` are indices ``offset(f)`` to
``offset(f) + total(f) - 1``, where ``offset(f)`` is the sum of the totals of features 0 to
``f - 1``. Lanes of the last index beat past ``total`` are ignored. A batch whose total is
zero has no index beats.

``in_tlast`` must be 1 on exactly the last beat. ``in_tuser`` is read only on the
``in_tlast`` beat, and marks the last batch of a training step.

Batch errors
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What the engine does
     - ``IRQ_STATUS`` bit
   * - ``in_tlast`` before the last beat
     - ends the batch at that beat
     - 0
   * - no ``in_tlast`` on the last beat
     - takes and drops beats up to the next ``in_tlast``
     - 1
   * - total over 2048
     - takes the index beats up to ``in_tlast`` and drops those past line 255
     - 2

A flagged batch sends no runs. Its flush flag is honoured (tails and batch-end markers are
sent as for an empty batch), and ``BATCH_COUNT`` counts it as flagged. The next batch
starts with the beat after ``in_tlast``. An ``in_tlast`` in the index phase of a batch whose
total passes 2048 is not checked, so such a batch sets bit 2 alone. An ``in_tlast`` in the
lengths phase sets bit 0, and bit 2 as well if the features completed by then already pass
2048.

A batch is counted, and its ``IRQ_STATUS`` bits are set, within 12 core cycles after its
``in_tlast`` beat is taken. A batch whose only beat waited in the boundary register is
counted within 12 core cycles after the batch ahead is handed over and a bank is free.

Send links
----------

Each slice S has one send link. A line is sent in a cycle with ``sndS_valid`` = 1, and
only against a credit: the link holds a credit count that starts at 0 after a core reset,
rises by one for each cycle in which ``sndS_credit`` is 1 while ``sndS_ready`` is 1, and
falls by one for each line sent. A credit arriving in the first cycle in which
``sndS_ready`` is 1 counts. A credit while ``sndS_ready`` is 0 is ignored. The NIC must
send nothing and count no credit while ``sndS_ready`` is 0, and grants its buffer depth,
at most 1023 lines, once it rises. A line goes out at the earliest seven cycles after the
credit that allows it.

Stream content. For device ``d`` (slice ``d / 8``), the lines of a training step carry,
in order, the indices of every non-empty feature mapped to ``d``, batch by batch, and
within a batch in descending feature order. Indices are packed densely across features
and batches: lane 0 of a line follows lane 7 of the line before it. Every line has 8
lanes except the last line of a device in a flush batch, which carries the remaining 1 to
7 lanes (``sndS_lanes``). A device with no remaining lanes at a flush sends no partial
line.

Order on a link. Within a bank, lines are in device order. A bank is closed when it holds
256 lines or at the end of a batch (if it holds lines), and the link sends closed banks in
the order they closed. So within each batch and slice the lines come in device order,
except that a bank that fills in mid-batch splits the batch between two banks (still in
device order across them). ``sndS_last`` is 1 on the last line of a bank that was closed
at the end of a batch, so it marks the end of that batch's lines for the slice. A batch
with no lines for a slice gives no ``sndS_last`` on that link.

Return links
------------

Each slice S has one return link for its eight devices (ranks). A beat is taken in each
cycle with ``retS_valid`` = 1 while ``retS_ready`` = 1. A vector is eight beats of one
rank, and a partner may interleave the beats of different ranks. The partner sends a
rank's beats only against vector credits for that rank. It must not hold back a vector
of a rank for which it holds a credit behind one of a rank without a credit. Sending
strictly in the order the devices made the vectors meets this only while no device
returns more than four vectors per sample. After a core reset, once
``retS_ready`` is 1, the block grants each rank four vector credits (one
``retS_credit`` pulse each, with ``retS_credit_rank``). It then returns one credit for
each vector of that rank that has left the slice. The partner must forget all credits
when ``retS_ready`` falls and send nothing while it is 0. A beat without a credit is a
protocol error and its outcome is undefined.

A device ``d`` sends, for every sample of every batch, ``RET_VECTORS[d]`` vectors, in
sample order.

Return stream
-------------

The return stream carries, for each sample, the vectors of devices 0 to 31 in order,
``RET_VECTORS[d]`` vectors of device ``d``, each of eight beats. ``out_tuser`` is the
device id and ``out_tlast`` marks the eighth beat of a vector. Devices with
``RET_VECTORS[d]`` = 0 are skipped, and if all devices of a slice have 0, the slice is
skipped. A beat is taken in a cycle with ``out_tvalid`` and ``out_tready`` both 1.
``out_tvalid`` never falls without a beat being taken, and the data is held while
``out_tready`` is 0.

The sample count restarts at device 0 after a core reset and when ``CTRL.ENABLE`` is
cleared. Clearing ``ENABLE`` stops the read-out three core cycles after the write takes
effect, but the vectors that the engine had started by then are completed, and later
vectors of the same device that the slice already holds ready to stream follow them, so
``out_*`` can carry up to five more vectors after the clear, all from the slice being
read. Beats that a slice has already passed towards the merge are kept, so each device's
vectors keep their own order, and when ``ENABLE`` is set again the stream starts at
device 0 of a new sample, after any of those vectors that are still to come.

A clean restart is possible only between vectors, so the host may clear ``ENABLE`` only
while the return stream waits between vectors: the last beat taken carried ``out_tlast``
(or none was taken since the reset or the last enable), ``out_tvalid`` has been 0 for at
least 16 core cycles, and the partner of the slice being read has finished every vector
it started and sends no further beat until the engine has seen ``ENABLE`` = 0. Otherwise
the order of the return stream is undefined until the next core reset. ``RET_VECTORS``
are written after a core reset and before ``ENABLE`` is set, because beats already kept
were read under the old counts. A change at any other time leaves the order of the return
stream undefined until the next core reset.

Register port
-------------

The register port is a four-phase handshake on levels, timed on ``reg_clk``:

1. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable.
2. The block raises ``csr_ack`` with ``csr_rdata`` and ``csr_err`` valid.
3. The host lowers ``csr_req``.
4. The block lowers ``csr_ack``. The host may raise ``csr_req`` again in the next cycle.

``csr_we``, ``csr_addr`` and ``csr_wdata`` must stay stable while ``csr_req`` is 1.
``csr_rdata`` is 0 on writes. An access takes a few ``reg_clk`` cycles because each level
crosses to ``core_clk`` and back through a two-flop synchronizer.

Registers
~~~~~~~~~

All registers are 32 bits wide, in the core domain. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A50_0408
     - [31:16] 0x4A50, [11:8] slices (4), [7:0] devices per slice (8)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x6
     - [0] busy (a batch is being received or packed), [1] ingest idle (no batch being received, no beat held and no batch waiting for the scheduler), [2] pack idle
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] early ``in_tlast``, [1] late ``in_tlast``, [2] total over 2048
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0014
     - ``BATCH_FEATURES``
     - RW
     - 0
     - [11:0] ``F``, 1 to 2048
   * - 0x0018
     - ``BATCH_SAMPLES``
     - RW
     - 0
     - [15:0] ``B``, a multiple of 16 from 16 to 65520
   * - 0x001C
     - ``BATCH_COUNT``
     - RO
     - 0
     - [15:0] batches accepted without a flag, [31:16] batches flagged (both wrap)
   * - 0x0100 + 4d
     - ``RET_VECTORS[d]``
     - RW
     - 0
     - [11:0] vectors per sample that device ``d`` (0 to 31) returns
   * - 0x8000 + 4f
     - ``FEATURE_MAP[f]``
     - RW
     - not reset
     - [5:0] destination device of feature ``f`` (0 to 2047); 32 to 63 means not sent

Register bits outside the listed fields are ignored on writes and read as 0.

``csr_irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1, delayed by two
``reg_clk`` cycles through a synchronizer. A ``FEATURE_MAP`` write sets the feature's
destination in both feature table banks. The map is kept in the feature table, which is
not cleared by reset. A read returns the destination held in bank 0.

The values of ``F`` and ``B`` outside their ranges are not checked, and the outcome is
undefined.

Resets
------

Both resets are asserted asynchronously and released synchronously, each in its own
domain, and must be held low for at least eight cycles of their clock with the clock
running. A core reset reaches every core flop within 5 ``core_clk`` cycles after
``core_rst_n`` falls and is released in every core flop in the same cycle, 7 cycles after
``core_rst_n`` rises. The link ``ready`` outputs rise 2 cycles after that. The register
reset acts within 3 ``reg_clk`` cycles and is released 5 cycles after ``reg_rst_n``
rises. A reset of one domain alone clears that domain only. Data registers that a valid
flag qualifies have no reset, so their value is undefined until first written, while every
control output is defined after reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of ``FEATURE_MAP``, ``BATCH_FEATURES``, ``BATCH_SAMPLES`` or ``RET_VECTORS`` while ``ENABLE`` is 1
     - ``csr_err`` = 1, the register is unchanged. The running batch is not affected.
   * - read of ``FEATURE_MAP`` while ``ENABLE`` is 1
     - ``csr_rdata`` = 0 and ``csr_err`` = 0. The table port belongs to the engine, so the map is not read
   * - access to ``FEATURE_MAP`` while ``ENABLE`` is 0 and ``STATUS`` busy is 1
     - handled as while ``ENABLE`` is 1. A write gets ``csr_err`` = 1 and changes nothing, and a read gives ``csr_rdata`` = 0 and ``csr_err`` = 0. Batches already taken are packed with the map they were summed with
   * - any other address, an address with bits 1:0 not 0, or a write to ``ID``, ``STATUS`` or ``BATCH_COUNT``
     - ``csr_err`` = 1, nothing changes, ``csr_rdata`` = 0
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle the engine sets it
     - the bit stays 1 (setting wins over clearing)
   * - ``CTRL.ENABLE`` cleared while a batch is in flight
     - ``in_tready`` falls at once, and beats not yet taken wait. Batches already taken are packed and sent. The return read-out restarts as described under Return stream
   * - ``BATCH_FEATURES`` or ``BATCH_SAMPLES`` written while a batch is partly taken (``ENABLE`` cleared inside it)
     - not allowed, and that batch is then undefined
   * - a destination head for the linked lists
     - there is no host register. The heads are built per batch by the prefix sum, so no host write can meet the scheduler's walk
   * - register request while the core is in reset
     - the request waits with ``csr_ack`` = 0, and completes after the core reset ends (a write then lands on the reset value)
   * - core reset while an access is in progress
     - the access is lost in the core. If ``csr_ack`` was not yet 1, it completes after the reset ends. If it was 1, it stays 1 until ``csr_req`` falls
   * - register request while the register domain is in reset
     - not seen. ``csr_ack`` is 0 until the reset ends. A ``csr_req`` still 1 when the register reset ends is taken as a new request
   * - register reset while an access is in progress
     - ``csr_ack`` falls. The core completes the access (a write takes effect) and then waits for the request level, which the reset cleared, before it can take the next one
   * - access in the first ``reg_clk`` cycle after a register reset ends
     - it is taken and completes normally
   * - access in the first ``core_clk`` cycle after a core reset ends
     - it is taken and completes normally on the register values after reset
   * - ``sndS_credit`` in the first cycle in which ``sndS_ready`` is 1
     - counted
   * - ``retS_valid`` while ``retS_ready`` is 0
     - ignored
   * - core reset while lines are in the NIC
     - the link's credits are 0 after the reset. The NIC forgets all credits while ``sndS_ready`` is 0 and grants its free depth again afterwards. Lines in the banks and the partial lines are lost
   * - core reset while a return partner holds credits
     - the partner forgets them while ``retS_ready`` is 0. After the reset each rank gets its four credits again, and beats in flight are dropped
   * - a batch that fails a check in the last batch of a step
     - handled as an empty flush batch: tails and markers are sent
   * - a flush with several partial lines in one slice
     - one tail line per device with a partial line, in device order, each after that device's last full line of the batch, then the batch's last line carries ``sndS_last``
   * - a batch with nothing for a slice while both of its banks are closed and not yet drained
     - the marker closes no bank, because the open bank is empty. No line and no ``sndS_last`` results, and later batches are not delayed beyond the wait for a free bank
   * - a batch whose last line exactly fills a bank
     - the bank closes at 256 lines. The marker then finds the next bank empty and closes nothing, so ``sndS_last`` is not sent for that batch
   * - two slices' send links ready at once
     - independent; each drains its own banks
   * - ``out_tready`` held 0
     - the return stream stops, the slices' outputs and then their links' credits stall, and nothing is lost
