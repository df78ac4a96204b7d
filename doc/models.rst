Protocol models
===============

The link protocol and the tile pipeline are checked with two Murphi models
before their RTL is written. The link model (``formal/link.m``) follows
blocks through one tile at message level, from a source over a credit link,
through landing, compute and drain, to a sink. The pipeline model
(``formal/pipeline.m``) steps the tile's issue, read, bypass, write and swap
logic one clock cycle per rule firing. Both follow the rules of the
Interface specification, with the choices listed under Decisions where the
text leaves room, so a counterexample is either a broken rule or a gap in
the text.

The models run on rumur, which translates a model into a C verifier.
``make model`` installs it when it is missing (Debian package ``rumur``),
compiles each verifier with ``-O2 -mcx16`` and runs it on 4 threads. A run
passes only when the verifier exits 0 and reports no error. A verifier that
fails to build, prints no summary or takes more than 1200 s fails the run.

Link model
----------

The source stands for the cluster input buffer or the column to the west.
It sends blocks of two beats while it holds credits. The link (pins and west
input register) is an ordered queue of beats in flight, and credit pulses
travel back as a count. The tile lands each block into its transfer buffer,
the program computes it at the next pass, and the drain sends its results
to the sink at the pass after that, over a second credit link. Write-backs
are messages that land in order at any later step, so they can land after
one or more swaps. The controller starts the tile, stops it and restarts it.
One reset puts the source, the tile and the sink into reset together, and
they leave it in any order.

The stop follows the column order of the controller. The tile gets
``ctl_stop`` only after the source has stopped, so the source starts no new
block from then on, but beats of a block it has started can still be on the
west link. The request comes while the source is between blocks or holds no
credit, which stands for pass-through beats that wait for a credit in the
column to the west. A stopping tile closes a landing that has not started
only when its west link is quiet: the FIFO is empty, no beat or credit pulse
is in flight and the source is between blocks. This stands for the 15 quiet
cycles of the RTL. The tile is judged stopped when it reports
``ctl_stopped`` (sequencer idle or stopped, no write-back in flight, no
drain block open, FIFO empty) and its east link is empty, which stands for
the 16 cycles the controller waits before it asks the next column. A
stopped tile that finds a block in its FIFO would start a stopping pass
without a swap, as the RTL does, but the model checks that no beat reaches
it.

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
                            beat reaches the FIFO of a tile that has closed
                            its landing in this pass or has stopped, and a
                            restart finds no beat left on the west side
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

=============== ============================== ========= ===============
run             model                          states    time, 4 threads
=============== ============================== ========= ===============
link-no-reset   link, no reset after power-up    323,906 21 s
link            link, one reset                2,137,580 128 s
pipeline        pipeline                       2,416,356 56 s
=============== ============================== ========= ===============

The link model runs twice. A reset marks every block in the tile as lost,
so before the reset the reachability check can always be met through it,
and only the run without the reset checks those states in earnest.
``make model`` takes about 4 minutes on four threads, most of it in the
single-threaded check of the liveness properties of the link run.

Both models take a constant ``FAULT`` that breaks one rule.
``make model-faults`` runs each broken rule and passes only when the
verifier reports the property named in ``formal/model.mk``. All fourteen
were seen to fail that way.

======= ============================================== ======================
FAULT   broken rule                                    caught by
======= ============================================== ======================
link 1  landing ignores write-backs in flight          ownership
link 2  landing ignores results still to be drained    ownership
link 3  drain starts with write-backs in flight        data (drain)
link 4  senders leave reset with a full set of credits credits (DR-4)
link 5  pulses start before the sender leaves reset    unexpected message
link 6  tile reports stopped while still stopping      stop
link 9  column stopped before the one west of it       stop (closed landing)
link 10 landing closes with a beat on its west link    stop (closed landing)
pipe 1  landing ignores write-backs in flight          one writer
pipe 2  bypass compares the vector alone               reads (DR-2)
pipe 3  reader may issue 4 cycles after a write-back   reads
pipe 4  no write-data bypass                           reads (DR-11)
pipe 5  drain starts with write-backs in flight        drain
pipe 6  landing ignores the full flags                 drain (DR-7)
======= ============================================== ======================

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
- The 15 quiet cycles are taken as an empty FIFO and a west link with no
  beat and no credit pulse in flight, with the source between blocks. The
  tile cannot tell whether the source will start another block, so only the
  stop order keeps a landing from missing one (``FAULT`` 9).

What the models leave out
-------------------------

The link model has one tile between a source and a sink, so the controller's
column order enters only as a source that stops before the tile, and the
east-to-west restart is not covered. Whether 15 quiet cycles cover the
slowest chain of pass-through beats from the west is a matter of timing and
is left to the cluster testbench. The model leaves out pass-through and the
east channel arbitration, the second landing channel (so a stop with unequal
numbers of blocks on the two channels is left to the cluster testbench),
configuration writes while stopped, after which blocks wait for the restart,
the ERROR bits, the configuration port and the ring. The program is reduced
to its write-backs, and the RAW order inside a pass is left to the pipeline
model. A restart keeps the descriptors, and the check that no beat is left
on the west side stands for a reprogramming. Landings of one vector per pass
were cut, because with them the run took 580 s. Drains that name a vector
twice are left out, since the specification already lets a landing overwrite
the second read.

The pipeline model has one landing channel and one source read per operation
(the second read port takes the same path). It leaves out the accumulator
and the operation kinds, which stay in program order by construction, and
stop and reset. Ages are bounded at 7, which no run reached.

Neither model has timing beyond the pipeline's cycles, so the credit round
trip, the cycle-17 boundary of the reset skew and the throughput figures
(``lane_busy_pct``, ``link_busy_pct``) are left to the testbenches.
