Protocol models
===============

The link protocol and the tile pipeline are checked with Murphi models. The
link model follows blocks at message level, through one tile from a source
over a credit link, through landing, compute and drain, to a sink
(``formal/link.m``), and through a row of three tiles from the input
buffers to the output buffers as far as a completed stop
(``formal/row.m``). The pipeline model (``formal/pipeline.m``) steps the
tile's issue, read, bypass, write and swap logic one clock cycle per rule
firing. All follow the rules of the Interface specification, with the
choices listed under Decisions where the text leaves room, so a
counterexample is either a broken rule or a gap in the text.

The models run on rumur, which translates a model into a C verifier.
``make model`` installs it when it is missing (Debian package ``rumur``),
compiles each verifier with ``-O2 -mcx16`` and runs it on 4 threads. A run
passes only when the verifier exits 0, reports no error and reached every
cover of the model. A verifier that fails to build, prints no summary or
takes more than 1200 s fails the run.

Link model
----------

One tile
~~~~~~~~

The source stands for the cluster input buffer. It sends blocks of two
beats while it holds credits. The link (pins and west input register) is an
ordered queue of beats in flight, and credit pulses travel back as a count. The tile lands each block into its transfer buffer,
the program computes it at the next pass, and the drain sends its results
to the sink at the pass after that, over a second credit link. Write-backs
are messages that land in order at any later step, so they can land after
one or more swaps. The controller starts the tile, stops it and restarts it.
One reset puts the source, the tile and the sink into reset together, and
they leave it in any order.

STOP holds the source and raises ``ctl_stop`` in the same step, so the
source may still owe the rest of the block it has started. The source
closes its link once it holds at a block boundary, and the tile sees the
closure only after the last beat has left the link. A stopping tile
finishes a landing that has not started only when its FIFO is empty and its
west link is closed. The tile is judged stopped when it reports
``ctl_stopped`` (sequencer idle or stopped, no write-back in flight, no
drain block open, west link closed and FIFO empty) and its east link is
empty. A stopped tile that finds a block in its FIFO would start a stopping
pass without a swap, as the RTL does, but the model checks that no beat
reaches it.

Data is a block number. Each store vector holds the number of the block it
belongs to and whether it is an input or a result, and a scoreboard follows
every block from sent to delivered. A message that the receiving state does
not expect is an error.

=========================== ================================================
property                    checked as
=========================== ================================================
credits                     at each link, credits held, beats in flight,
                            FIFO entries, pulses in flight and initial
                            pulses still owed add up to the FIFO depth
unexpected messages         a beat that reaches a receiver in reset or a
                            full FIFO, a pulse that reaches a sender in reset
                            or beyond the depth, ``last`` that disagrees with
                            the count, beats out of order
ownership                   no landing writes a vector while a write-back to
                            it is in flight, and a result still to be drained
                            keeps its value
data                        the program reads only its own block's inputs,
                            computes each block once, and the drain reads
                            only that block's final results
order                       blocks reach the sink in the order sent, and a
                            block is skipped only when a reset lost it
stop                        a tile that is judged stopped holds no block, no
                            beat reaches the FIFO of a tile that has finished
                            its landing empty in this pass or has stopped,
                            and a restart finds no beat left on the west side
stop completes              every stop ends with the tile judged stopped
deadlock                    every state has a successor, and from every state
                            a state is reachable in which every block is
                            delivered or lost to the reset
=========================== ================================================

The sizes are the smallest at which requests collide. A FIFO of 2 entries
lets a credit pulse race a beat. Three blocks are needed before a landing
meets the first block's results in the same buffer, with their write-backs
still in flight and their drain still to come. Each buffer has 2 vectors,
every landing fills both (in either order), the program writes back one or
two vectors (the same one twice is allowed) and the drain sends one or two
distinct vectors that the program writes. The descriptors are chosen at the
first start after a reset.

A row of tiles
~~~~~~~~~~~~~~

The row has the two input buffers of one row, three tiles and the two
output buffers, and follows one run from START until the stop completes.
Its stop follows the closure rules of release 1.8.
Each tile keeps the input-valid and result-valid flags of its two buffers
and the number of the block each one holds, with the program and its
write-backs left out. A pass lands one block on each landing channel,
computes what the pass before landed and drains one result block, and a
tile that lands both channels computes the two blocks of a pass together.
Blocks have two beats and every FIFO has two entries. A beat spends a step
on its link before it enters the FIFO, and a credit returns in the step
that frees the entry. The switch passes beats through in every state of
the tile, gives an east channel to one source for a whole block and to the
drain on a tie, and gives the next block to a pass-through beat that waited
through a drain block. Beats leave an output buffer whenever the model
chooses, so the buffers can hold the row back for as long as they like.

Every link carries its closure. An input buffer closes its link while it
holds at a block boundary. A tile closes east channel k once nothing is
left to pass on it, because channel k lands or because west link k is
closed and FIFO k is empty, and once its drain either sends on the other
channel or can send no more, with the tile idle or stopped and no drain
block open. A tile sees a closure only when no beat is left on the link, and
from then on until the end of the run.

STOP holds both input buffers, and any number of steps later it raises
``ctl_stop`` on all three tiles at once. A stopping landing that has not
started finishes when its FIFO is empty and its west link is closed, and a
landing that has started goes on to its count. A tile reports
``ctl_stopped`` when it is idle or stopped, no drain block is open and both
west links are closed with both FIFOs empty. The stop completes when all
three tiles report stopped and both output buffers are empty.

Four rows are checked, one a run (``ROW``). The last column gives the
number of blocks that the input buffers of channels 0 and 1 can send. STOP
can come at any point, so each run covers every smaller pair as well. A
tile that only passes both channels on is idle, as it would be when left
out of RUN_MASK.

=== ========================== ==================== ========================== ======
row tile 0                     tile 1               tile 2                     blocks
=== ========================== ==================== ========================== ======
1   lands 0, drains to 0       passes 0, lands 1,   lands 0 and 1, drains to 0 3, 1
                               drains to 1
2   lands 0, passes 1,         passes both          passes both                2, 2
    drains to 1
3   lands 0 and 1, drains to 1 passes both          lands 1, drains to 0       3, 1
4   as row 1                                                                   1, 3
=== ========================== ==================== ========================== ======

Rows 1 and 4 have two producers feeding the two landing channels of one
consumer. With fewer blocks on one channel, tile 2 waits while it runs for a
block that never comes, and the results of the other producer back up in
the FIFOs of tile 2 and of tile 1, which passes them on. Row 2 has a drain
that shares its east channel with pass-through, and beats of both that wait
in two pass-through tiles for room in an output buffer. In row 3 tile 0
pairs the two input channels themselves. Each tile that lands and drains
also chooses at the start whether its landing waits on the drain vector by
vector, as when the two name the same vectors in the same order, or never
waits. A run checks every combination of these choices.

=========================== ================================================
property                    checked as
=========================== ================================================
closure                     no beat is sent on a link after its receiver
                            has seen it closed, and no beat reaches a
                            landing that has finished empty in its pass or a
                            tile that has stopped
order                       each landing and each output buffer takes the
                            blocks of its producer in order and once each,
                            and the beats of a block in order
pairs                       a tile that lands both channels computes block j
                            of one with block j of the other. A pass that
                            lands only one channel must be ahead on it, so
                            no landing finishes empty while a block can
                            still come for it
stop                        once the stop completes, every block that left
                            an input buffer has been landed, computed and
                            drained, every result has reached its landing
                            or an output buffer, no tile holds input or
                            results and both output buffers are empty
credits                     at each link, credits held, beats in flight and
                            FIFO entries add up to the FIFO depth
stop completes              from every state the completed stop can be
                            reached, and every state has a successor (the
                            state after the stop keeps itself)
=========================== ================================================

Each run must also reach five cases, which the model states as covers: an
empty landing beside a landed block in a tile that lands both channels, a
pass-through beat waiting for room while the row stops, a landing in
progress at the point where ``ctl_stop`` can come, a pass-through block
taking its turn after a drain block, and a completed stop after unequal
numbers of blocks. Row 2 has no tile that lands both channels, and only row
2 has a drain that shares its channel, so the first and the fourth are
counted as reached in the rows where they cannot arise.

Pipeline model
--------------

Each rule firing is one rising edge of ``clk``. An operation spends one
cycle in each of IS, RD, MU, AC, SH, RS and WR. The scoreboard holds an
operation in IS while a write-back to its source, with the same buffer tag,
is in RD to SH, so that a reader issues 5 cycles after the write-back at the
earliest and its RD meets the WR. The bypass compares buffer and vector. A
landing waits while a write-back to its buffer and vector is anywhere from
RD to WR or while the vector's full flag is set. The drain starts once no
write-back against the transfer buffer is in RD to WR. The swap happens at
the end of the cycle in which the last part completes, which can be the
cycle of the last issue. Each cycle the environment chooses whether a beat
is at the head of the landing FIFO and whether the drain holds a credit.

Data is an age per vector. Age 0 is the newest write in program order and
every new write ages all copies of its vector by one, so the checks are
plain comparisons:

=========================== ================================================
property                    checked as
=========================== ================================================
reads                       the value in RD (store or bypass) has the age the
                            operation saw at issue, which is the newest write
                            before it in program order
stale write-backs           a write-back finds in the store the version just
                            before its own, so nothing landed in between
one writer                  a write-back and a landing never write one vector
                            in one cycle
drain                       each drained vector holds the result as it stood
                            at the swap, with every write-back landed
deadlock                    from every state a swap can still be reached
=========================== ================================================

Programs have 1 to 4 operations. Each reads one vector and may write one
back. Each buffer has 2 vectors, the landing lands 1 or 2 and the drain
sends 0 to 2. Every such program and descriptor pair is a start state.

Runs
----

These are the figures of ``make model`` on four threads. The time is the
verifier's own, without translation and compilation.

=============== ============================== ========= ===============
run             model                          states    time, 4 threads
=============== ============================== ========= ===============
link-no-reset   one tile, no reset after         364,742 18 s
                power-up
link            one tile, one reset            2,310,652 99 s
row-1           row 1                            460,912 26 s
row-2           row 2                            142,458 7 s
row-3           row 3                             16,678 1 s
row-4           row 4                            371,352 20 s
pipeline        pipeline                       2,416,356 46 s
=============== ============================== ========= ===============

The single tile runs twice. A reset marks every block in the tile as lost,
so before the reset the reachability check can always be met through it,
and only the run without the reset checks those states in earnest.
``make model`` takes 4 minutes on four threads, most of it in the
single-threaded check of the liveness properties of the link run.

Every model takes a constant ``FAULT`` that breaks one rule.
``make model-faults`` runs each broken rule and passes only when the
verifier reports the property named in ``formal/model.mk``. All nineteen
were seen to fail that way, the row faults on the row named in the table.
Row fault 1 is the stop order of release 1.7 and deadlocks rows 1 and 4
only. Rows 2 and 3 stop with it. In row 3 the tile that waits for its other
channel is tile 0, which is asked first, and row 2 has no such tile. Row
fault 5 is caught only where the beat waits in the last tile, since a beat
further west keeps the link into the next tile open and that tile does not
report stopped. Row 2 is the only row with such a beat.

======= ============================================== ======================
FAULT   broken rule                                    caught by
======= ============================================== ======================
link 1  landing ignores write-backs in flight          ownership
link 2  landing ignores results still to be drained    ownership
link 3  drain starts with write-backs in flight        data (drain)
link 4  senders leave reset with a full set of credits credits (DR-4)
link 5  pulses start before the sender leaves reset    unexpected message
link 6  tile reports stopped while still stopping      stop
link 10 a stopping landing finishes on an empty FIFO   stop (closed landing)
        without closure
row 1   ``ctl_stop`` one column at a time, west to     deadlock, row 1
        east, each after the column before it has
        reported stopped (release 1.7)
row 2   a stopping landing finishes on an empty FIFO   closure (landing),
        without closure                                row 1
row 3   a tile closes its east channel while its drain closure (link), row 1
        can still send
row 4   a tile closes its east channel while a         closure (link), row 1
        pass-through beat is in its FIFO
row 5   a tile reports stopped while a pass-through    stop, row 2
        beat is in its FIFO
row 6   the stop completes with beats in an output     stop, row 1
        buffer (release 1.7)
pipe 1  landing ignores write-backs in flight          one writer
pipe 2  bypass compares the vector alone               reads (DR-2)
pipe 3  reader may issue 4 cycles after a write-back   reads
pipe 4  no write-data bypass                           reads (DR-11)
pipe 5  drain starts with write-backs in flight        drain
pipe 6  landing ignores the full flags                 drain (DR-7)
======= ============================================== ======================

The deadlock of row fault 1 takes three blocks on channel 0 and none on
channel 1. Tile 0 lands and computes all three. Tile 2 lands the first
result on channel 0 and then waits, still running, for a block on channel
1. The second result fills the FIFO of tile 2 and the third waits in the
FIFO of tile 1. Tile 0 stops and reports stopped, so tile 1 gets
``ctl_stop``. Its landing finishes empty on the closed link and it stops,
but it never reports stopped while the third result is in its FIFO, and
tile 2 never gets ``ctl_stop``. With every tile asked at once, tile 2
finishes its channel 1 landing empty and the results move on.

Findings
--------

Two readings of the Interface specification fail. ``make model-findings``
reproduces each one and passes while they still fail.

**Drain protection in a pass without a drain** (link ``FAULT`` 7, pipeline
``FAULT`` 8). Buffers, passes and swaps makes a landing wait while "the
vector is named by the current drain and has not yet been drained". Read
with the DRAIN descriptor alone, this holds the landing in the first pass
after a start, when the drain is skipped because result valid is clear, and
the tile never swaps. Any descriptor pair in which the landing and the drain
share a vector deadlocks that way. Proposed text: "A landing into a vector
waits, holding its FIFO, while a write-back to the same buffer and vector is
in flight, and, in a pass in which the drain runs, while the vector is named
by the drain and has not yet been drained."

**A read that meets a landing** (pipeline, ``FAULT`` 7). Operations says
that a read in the cycle of a write to the same buffer and vector returns
the written data. With the swap at the end of the cycle of the last issue,
that operation reads the old compute buffer in the next cycle, which is
already the transfer buffer, and a landing may write the same vector in that
cycle. The read then returns the next block's input. The trace has one
operation reading v0 and a landing of v0 every pass. Pass 1 lands B.v0 and
swaps. Pass 2 issues the read of B.v0, lands A.v0 and swaps in the same
cycle. In the next cycle the landing of the next block writes B.v0 while the
read is in RD. Proposed text for Operations: "A read in the cycle of a write-back to
the same buffer and vector returns the written data. A read in the cycle of
a landing into that vector returns the data from before the landing."
Swapping one cycle after the last issue would also remove the hazard and
still meet the 2-cycle limit.

Decisions
---------

A few points are not fixed by the text, and the models take these choices.
The RTL should match them, or the model must be changed with it.

- A write-back is in flight from its issue to the end of its WR cycle. The
  landing wait and the drain wait both use this span.
- The full flags of the new transfer buffer are set at the swap, for the
  vectors that the drain names, and only when its result valid is set. A
  landing looks at the flags as registered, so a drain read and a landing of
  one vector never fall in one cycle.
- The swap can happen at the end of the cycle of the last issue. This is
  the earliest the text allows and the hardest case for the checks.
- Reset drops the write-backs in flight. The first landing after a reset
  comes at least 17 cycles later, so write-backs that finished instead would
  be just as safe.
- The two ends of a link enter reset in the same step, so beats and pulses
  in flight are lost with it. A beat that reaches a receiver in reset after
  that is an error, not a drop. The 16-cycle wait is modelled as a receiver
  that starts its pulses only once the sender is out of reset.
- In the row, a receiver sees a closure once no beat is left on the link,
  which is where the east output register puts it, and keeps it until the
  end of the run. A sender that dropped a closure and then sent would show up as a beat
  on a closed link. The receiver acts on the closure in a later step of its
  own choosing, which covers the two cycles the closure takes to arrive.
- The 16-cycle wait between the hold and ``ctl_stop`` is any number of
  steps, including none. The 16 cycles in a row for which the controller
  wants every tile stopped are left out. The stop completes in the first
  step in which every tile reports stopped and the output buffers are empty,
  and everything left at that point is an error, so a stop that completes
  too early fails here where the RTL would judge the tiles again.

What the models leave out
-------------------------

The single tile of the link model sits between a source and a sink, and
leaves pass-through, the east channel arbitration and the second landing
channel to the row. It also leaves out configuration writes while stopped,
after which blocks wait for the restart, the ERROR bits, the configuration
port and the ring. The program is reduced to its write-backs, and the RAW
order inside a pass is left to the pipeline model. A restart keeps the descriptors, and the check that no beat is left
on the west side stands for a reprogramming. Landings of one vector per pass
were cut, because with them the run took 580 s. Drains that name a vector
twice are left out, since the specification already lets a landing overwrite
the second read.

The row covers three tiles of one row in the four configurations above,
with fixed descriptors, blocks of two beats and landing and drain counts
equal to the block. A row of six tiles, the second row, other block lengths
and a tile in RUN_MASK that lands nothing are left to the cluster
testbench, and so are reset, the START sequence and a restart. The row has
no write-backs, so ``ctl_stopped`` does not wait for them there, which the
single tile checks. Configuration writes are left out, so the rule that
drops a write until both west links are closed with both FIFOs empty is not
covered, nor is the stopping pass that a block starts in a stopped tile at
tile level (the row checks that no beat reaches a stopped tile's landing).
Credit pulses return at once, since the single tile covers their races.

The pipeline model has one landing channel and one source read per operation
(the second read port takes the same path). It leaves out the accumulator
and the operation kinds, which stay in program order by construction, and
stop and reset. Ages are bounded at 7, which no run reached.

None of the models has timing beyond the pipeline's cycles, so the credit
round trip, the cycle-17 boundary of the reset skew, the 40 edges from a
STOP on a quiet link to the first drained beat on ``sout_`` and the
throughput figures (``lane_busy_pct``, ``link_busy_pct``) are left to the
testbenches.
