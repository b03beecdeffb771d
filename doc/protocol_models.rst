Barasat-JPE protocol models
===========================

Two protocols in the engine are kept in step by counting rather than by
handshakes, so a wrong count loses data without stalling anything. On the send
side the run scheduler predicts the fill of each slice's send banks, and on the
return side each slice hands out vector credits against its reorder buffer. We
check both with small Murphi models (``murphi/send_path.m`` and
``murphi/return_path.m``) using rumur. ``make model`` generates each verifier in
``build/murphi/``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it with
four threads. The target fails when a model reports an error, leaves a cover
point unreached or runs past five minutes. It is not part of CI.

In both models a message that the receiving state does not expect is an error.
Examples are a ``bc_bank_free`` pulse while the scheduler has no closed bank, a
line that reaches the NIC without a credit, a credit that would take a counter
past its depth, a beat for a full region and a tail for an empty partial line.
Deadlock freedom is a liveness property (from every reachable state the end of
the run can still be reached). Each model allows one core reset at any point.
A deadlock that only a reset could leave therefore also shows up after the
reset, where no second reset can hide it.

Send path
---------

The model follows one slice from descriptor issue to the NIC. The scheduler
walks the destinations of each batch in order, issues runs of any length up to
one bank, adds tails in flush batches and ends every batch with a marker. It
keeps the same accounting as the RTL, which is the partial-line fill of every
destination, the line count of the open bank and whether the other bank is free.
An item is issued only when its lines fit. The fixed-latency pipeline is an
in-order queue that may advance at any time, so every latency is covered,
including the seven cycles of the design. The slice merges run lines into
partial lines, writes full lines and tails into the open bank, closes a bank
when it is full or when a marker finds lines in it, and keeps a line count and
a last-line lane count per destination. The send link drains closed banks in
the order they closed under line credits, derives ``snd_dest`` and
``snd_lanes`` from those counts alone, and pulses ``bc_bank_free`` after the
last line of a bank. The NIC grants credits up to its depth less the lines it
still holds, once ``snd_ready`` is high, and forgets the credits it has granted
when ``snd_ready`` falls in a core reset.

The checks are as follows.

* No line is written into a closed or undrained bank, and a closed bank always
  holds lines.
* Every line carries the index position that it was written with, and the NIC
  must receive position zero of its destination each time. That fails on a lost,
  repeated or reordered line. An invariant also balances the indices issued for
  each destination against those in the pipeline, in the partial line and in
  the banks.
* ``snd_dest`` and ``snd_lanes`` as the link derives them must match the line
  that was written.
* With the pipeline empty and no pulse in flight, the scheduler's accounting
  equals the slice's own state.
* Every batch drains (liveness).

Cover points confirm that the model reaches a run that ends exactly at a full
bank, a run that spans both banks, a marker that arrives while both banks are
closed and undrained, a marker after a bank closed full, a scheduler that waits
for ``bc_bank_free``, a tail followed by another destination in the same bank,
and lines with ``snd_last``.

=================================  ========================  =================
Quantity                           Model                     Design
=================================  ========================  =================
destinations per slice             2                         8
lanes per line                     2                         8
lines per bank                     2                         256
batches per run                    3, flush chosen freely    any
indices per run                    1 to 4 (one full bank)    1 to 2048
runs per destination and batch     0 or 1                    any
NIC credit depth                   2                         NIC buffer
issue to bank write                queue of 4, any delay     7 cycles
=================================  ========================  =================

The model leaves out the feature table and list walk (run lengths are chosen
freely), the key reader's bubble cycle, the data in the lanes and the other
three slices, whose accounting is independent. It also assumes that a core
reset lasts longer than the credit path from the NIC, so that no credit sent
before the reset is counted after it.

Return path
-----------

The model has two slices of two ranks and follows the RTL's stream mode
(``rank_reorder`` and ``return_link``). After reset each slice grants every
rank its region's vector credits, one pulse at a time with the ranks in turn,
and no turn starts before that grant is complete. The partner of each rank
sends beats only against credits and starts over when ``ret_ready`` falls.
Beats are routed on arrival because the link cannot stall.

A turn serves the ``RET_VECTORS`` vectors of one rank. It starts in the cycle
of the previous turn's last beat and takes as many of the rank's region beats
as it needs (its region count). A needed beat of the current rank bypasses to
the output when the turn has no region beats and the FIFO is empty, goes into
the current-rank FIFO in stream mode and otherwise goes into the region, where
it adds to the turn's region count. Beats that the turn does not need, and
beats of other ranks, go into their region. The read-out takes the turn's
region beats first, then the FIFO. A turn streams from its first cycle when
the rank's outstanding beats plus one vector fit the FIFO. Otherwise it enters
stream mode once its outstanding beats plus the FIFO beats fit, and stays in
it to the end of the turn.

A vector owes its rank one credit when its last beat leaves the reorder
buffer. The credit rules are those of ``return_link``.

* The current rank gets a credit when the new vector fits the FIFO (its
  outstanding beats, the FIFO beats and one vector) and every beat of it is
  needed in this turn.
* A turn that streams with nothing stored and an empty FIFO may also give the
  current rank a credit that the FIFO can't cover, and leaves stream mode in
  the same step, so the beats of that credit bypass or go to the region. The
  RTL does this once the turn has stood for 15 cycles with no beat of its rank
  arriving; in the model any step may wait, so the rule is open whenever the
  turn stands.
* Other ranks, and the current rank once every beat its turn still needs is
  credited, may get their credits at any time. The RTL returns them while the
  output is stalled, while no turn is active or once the reader has gone 15
  cycles with room and no beat to issue, at most one every 16 cycles. In the
  model any step may wait, and a reader kept from the port or short of beats
  can wait that long anywhere, so the rule is always open.
* While the turn streams with no region beats left and all its remaining
  beats credited, the next turn's rank gets early refill credits, as long as
  it keeps more than one owed credit and has at most one vector outstanding
  before the credit.
* A refill or early credit for the next rank can also go out in the cycle
  its turn starts, after the stream decision was made. The model allows such
  a credit at every turn change, because that is the case the extra vector in
  the start condition must cover.

The output of each slice is a two-beat queue that stands for the issue
register and the skid queue. The merge takes the slices in turn for every
sample, moves on after ``mrg_end`` and skips a slice whose ``RET_VECTORS`` are
all zero. A checker at the merged output knows the settings and expects every
beat in sample, slice, rank and stream order, with ``mrg_last`` and
``mrg_end`` in the right places. A beat for a full region or a full FIFO, a
credit that would take a rank past its region, and FIFO or region beats left
at the end of a turn stop the model. An invariant holds the credits of every
rank at exactly its region size, counted over the partner, the region, the
FIFO, the vector now leaving and the credits still owed. Another holds that
once every sample has been checked, an owed credit of the rank being read has
a rule that returns it, or the turn can still enter stream mode first (the
other ranks' refill rule is always open), so at rest every rank gets its four
credits back.

The region and the FIFO are scaled to the model's vector as in the RTL (four
and three vectors), so the vector counts of every rule are those of the
design.

==============================  ==================================  =============
Quantity                        Model                               Design
==============================  ==================================  =============
slices                          2                                   4
ranks per slice                 2                                   8
beats per vector                2                                   8
region per rank                 4 vectors (8 beats)                 4 vectors
current-rank FIFO               3 vectors (6 beats)                 24 beats
owed credits kept back          1                                   1
slice output queue              2 beats                             pipe and skid
samples                         2                                   unbounded
==============================  ==================================  =============

Six settings are checked, given as ``RET_VECTORS`` of slice 0 ranks 0 and 1
and of slice 1 rank 0. Slice 1 rank 1 is always zero.

=======  =============  =========  ==================================================
Setting  Slice 0        Slice 1    Covers
=======  =============  =========  ==================================================
0        1, 1           0          short turns, slice 1 all zero
1        3, 5           0          turn of one FIFO, turn beyond the region
2        5, 2           0          turn beyond the region after reset
3        4, 1           1          turn of one region, both slices active
4        0, 0           5          slice 0 all zero, single rank beyond the region
5        0, 5           1          single rank beyond the region, no early refill
=======  =============  =========  ==================================================

Cover points confirm that the model reaches a bypass, a full FIFO, a full
region, a turn that waits outside stream mode, stream mode entered during a
turn, a turn that streams from its first cycle behind region beats, a credit
in the first cycle of a streaming turn, an early refill while the output is
free and the credit of a standing turn at rest.

The cut leaves out several things. The second rank of slice 1 is zero, and
the settings are six points rather than every value from 0 to 5 for each rank.
A setting costs about 36 s on average, so the 216 combinations for the three
free ranks would not fit in five minutes. Ranks with ``RET_VECTORS`` 2
next to 3 or 4 and two active ranks in both slices are not checked. All
timing is left out, so every step may wait and any enabled credit may go
first, which covers the fixed priority of the credit port (grant, current
rank, refill, early refill). The same holds for the 15-cycle wait and the
16-cycle spacing of refill credits, which only delay a credit. The one-cycle
lag of the registered ``refill_ok`` and ``stream_refill_ok`` is not
modelled, and the precomputed region split of the next turn (``start_pick``)
is taken as exact. Neither is checked here. Partners pick any rank with a
credit, so the model does not show that a partner with a fixed order of
ranks always finds its credit. For a partner that keeps the order rule of the
interface document (Return links), that follows from the refill rule being
open whenever the reader waits. A partner that sends strictly in device order
while a device returns more than four vectors per sample breaks that rule, and
can wait at the fifth vector of a rank while the slice waits for another. The model also leaves out the SRAM
port conflict, because a write that takes the port only delays a read and the
model already lets every step wait. It leaves out the beat data, the restart
of the sample loop when ``cfg_enable`` falls.

Results
-------

The committed models give the following results with ``make -f
murphi/model.mk model``, measured on this machine with four threads. The
times include the liveness proof.

=================  ===========  ===========  ===================
Model              States       Run time     Result
=================  ===========  ===========  ===================
``send_path``      3,063,616    39 s         no error
``return_path``    5,699,890    213 s        no error
=================  ===========  ===========  ===================

A wider run of the send model, made once outside ``make model`` and not kept,
found no error either. With up to two runs per destination and batch it has
8,031,883 states and takes 110 s.

What the models found
---------------------

The RTL's stream-mode rule passes. No beat is lost, repeated, overwritten or
reordered, no region or FIFO overflows, the credits are conserved and every
sample leaves, also after a core reset, with a slice whose ``RET_VECTORS`` are
all zero and with ranks that need more vectors per turn than their region
holds. The extra vector in the start condition is needed. A credit for the
next rank can go out in the cycle its turn starts, and without that vector
the turn can begin streaming with the FIFO already fully booked (see the
failing runs below).

The early-refill limits only affect throughput. Removing the owed credit that
is kept back gives exactly the same states (5,699,890, no error), and the same
reasoning covers the limit of two vectors in flight, which was not run on its
own. The reason is that a stalled output lets the slice return any credit of
another rank, including the next turn's, in any number, and the merge
can stall a slice at any time. Every credit that early refill returns could therefore
also have gone out under the holding rule, and safety rests on the FIFO
checks of the current rank and on the start condition alone.

Two earlier rules were considered before the RTL settled on stream mode. The
rule as first stated sent every needed beat of the current rank to the FIFO
and read the region first. It overfilled the FIFO when the initial grant or
credits returned during another turn brought more beats than the FIFO holds,
and it let a beat of the next sample, written to the region, overtake beats of
this turn waiting in the FIFO. A fix with a per-slice counter of region beats
newer than the FIFO passed an earlier, smaller model (region of 2 vectors,
FIFO of 2 beats, 3,287,752 states). The RTL doesn't use that rule, so it is no
longer modelled.

The send path passes with the rules as written once three points are settled.
Each came from a counterexample to another reading.

* A marker looks at the state of the bank that the slice writes next, not only
  at its line count. When both banks are closed and undrained the write pointer
  already points at the older closed bank, which still holds lines. A marker
  that tests the count alone closes that bank a second time and moves the
  pointer onto the newer bank, which is full and undrained. When the older bank
  drains, the scheduler opens it while the slice would write into the other
  one.
* When the open bank closes (full or by a marker) while the other bank is still
  closed, the scheduler must see no free space until the next
  ``bc_bank_free``, and the bank that pulse frees becomes the open bank with no
  lines. In the counterexample the scheduler kept the line count of the bank
  that the marker had closed, still found room and issued a run. The slice
  wrote its line into the closed, undrained bank.
* The slice moves its write pointer to the other bank at every close, even when
  that bank is still undrained, and opens it when it sends that bank's
  ``bc_bank_free``. The accounting guarantees that no line arrives earlier.

The model also shows that ``snd_last`` does not mark every batch end. A batch
whose last line fills a bank closes that bank as full, and its marker then
finds an empty or closed bank and does nothing. A batch that writes no line in
a slice has no marked line there either. The NIC must not count batches with
``snd_last``.

Failing runs on wrong rules
---------------------------

Each model was run once on a wrong rule to show that it catches it. These
variants were made under ``build/`` and are not kept.

*Marker closes an empty bank* (send path). The first batch has no runs, and
its marker closes the empty open bank 0. The model stops after six steps at
"closed bank holds lines". With the invariants removed it goes on. The link
drains the empty bank at once and sends ``bc_bank_free``, and the scheduler,
which never closed a bank, stops with "bc_bank_free with no closed bank".

*Credits kept over a core reset* (send path). The NIC grants one credit and a
core reset follows. The slice keeps the credit while the NIC forgets it, and
after the reset the NIC grants its full depth again. The second grant stops
with "credit past the link counter".

*Stream mode without the fit check* (return path). A turn enters stream mode
at its start and whenever it waits, without comparing the outstanding beats
with the FIFO. The model stops after 15,753 states at "beat for a full stream
FIFO". Slice 0 has ``RET_VECTORS`` 5 and 2 and slice 1 is all zero. The
initial grant gives rank 0 four vectors (8 beats), one beat lands in the
region before the first turn starts, the turn starts in stream mode with a
region count of 1, the next six beats fill the FIFO and the eighth finds it
full.

*Start condition without the extra vector* (return path). A turn streams from
its first cycle when the outstanding beats alone fit the FIFO. The model stops
after 1,404,507 states (19 s) at "beat for a full stream FIFO". Slice 0 has
``RET_VECTORS`` 3 and 5. Rank 1 starts its turn with three vectors
outstanding, which exactly fit, and a refill credit for it goes out in the
same cycle. The first beat of the fourth vector finds the FIFO full.

*No credit for a standing turn* (return path). The rule for the credit of a
standing turn is switched off, as in the RTL before it had one. The model
stops after 396,332 states (5 s) at "owed credit of the rank being read can
go back at rest". Slice 1 has ``RET_VECTORS`` 5 on its only active rank. Once
both samples have left, the next sample's turn is open and streams with three
vectors outstanding, which fill the FIFO, while the fourth credit is owed and
the turn still needs five vectors, so no rule can return it.

*Early refill without the kept credit* (return path). This variant passes with
the same state count as the committed model, for the reason given above.

Testbench cases
---------------

Every counterexample above becomes a case for the top-level testbench at full
size.

====  ========================================================================
Case  Stimulus and expected outcome
====  ========================================================================
1     After reset, ``out_tready`` low, rank with ``RET_VECTORS`` 3 or more
      current with an empty region, partner sends all 4 initial vectors. All
      32 beats leave in order once ``out_tready`` rises.
2     ``out_tready`` low while a current rank with ``RET_VECTORS`` 1 receives
      two vectors. The second vector leaves in the next sample, after the first.
3     Both banks of a slice closed and undrained (NIC credits withheld) when a
      marker arrives. Nothing changes, no extra ``bc_bank_free`` follows, and
      every line leaves once, in order.
4     A marker closes the open bank while the other is undrained, and the next
      batch has runs for that slice. The first run waits for ``bc_bank_free``
      and its lines go to the freed bank.
5     A batch whose lines end exactly at a full bank. No ``snd_last`` for that
      batch, and the next batch starts in the other bank.
6     A batch with no line in a slice (short runs, no flush). No bank closes,
      no ``bc_bank_free`` and no ``snd_last``.
7     A run that spans both banks, and a flush batch whose tails fall on both
      sides of a bank boundary.
8     Core reset with send credits outstanding. The credit count starts at zero
      and the NIC's new grant of its depth is never exceeded.
9     A slice with all ``RET_VECTORS`` zero, once as slice 0 and once as slice 3.
      The merge skips it and the sample order is kept.
10    A rank whose ``RET_VECTORS`` exceed its region (5 or more). The sample
      completes and no region overflows.
11    The return partner model fails on a credit that takes its count for one
      rank past 4 vectors.
12    ``out_tready`` low while a rank with 3 vectors outstanding waits for its
      turn, released so that a refill credit for it goes out in the cycle its
      turn starts. No FIFO overflow, and all beats leave in order.
====  ========================================================================
