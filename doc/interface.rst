Interface
=========

This page defines what is seen at the ports and registers of the tile
(``vtc_tile``) and the cluster (``vtc_cluster``). It is the reference for
the testbenches and the reference model. Cycle numbers count rising edges of
``clk`` unless ring cycles are named. A signal "in cycle t" is the value
that the edge ending cycle t samples.

Tile ports
----------

The tile has one parameter, ``LANES`` (2 to 4, default 4). A vector holds
``LANES`` signed 16-bit elements. Channel ``c`` of a 128-bit bus uses bits
``64c+63`` to ``64c``.

============== ===== ====== ===========================================
port           dir   width  meaning
============== ===== ====== ===========================================
clk            in    1      core clock
rst_n          in    1      synchronous reset, active low
w_valid        in    2      west beat valid, one bit a channel
w_last         in    2      west beat is the last of its block
w_data         in    128    west beat data
w_credit       out   2      one pulse for each freed west FIFO entry
e_valid        out   2      east beat valid
e_last         out   2      east beat is the last of its block
e_data         out   128    east beat data
e_credit       in    2      one pulse for each freed entry downstream
cfg_sel        in    1      configuration request for this tile
cfg_wr         in    1      1 write, 0 read
cfg_addr       in    6      register address
cfg_wdata      in    32     write data
cfg_rvalid     out   1      read data valid
cfg_rdata      out   32     read data
ctl_run        in    1      run the sequencer (level)
ctl_stop       in    1      stop request (level)
ctl_stopped    out   1      tile is stopped
ctl_swap       out   1      one-cycle pulse at each buffer swap
ctl_error      out   1      OR of the sticky bits of ERROR
scan_en        in    1      scan shift enable
scan_in        in    4      scan chain inputs (west edge)
scan_out       out   4      scan chain outputs (east edge)
============== ===== ====== ===========================================

In the RTL ``scan_out`` is tied low. The chains are stitched in the layout.

A beat carries one vector. Element ``i`` is ``data[16i+15:16i]``. With
fewer than four lanes a landing stores the low ``16*LANES`` bits and a
drain drives the upper bits low. A pass-through carries all 64 bits.

Stream links
------------

A link carries ``valid``, ``last`` and ``data`` from sender to receiver and
``credit`` back. The sender may drive ``valid`` only while it holds a credit,
and spends one credit per beat. The receiver pulses ``credit`` for one cycle
for each FIFO entry that it frees. Beats of one block (up to and including
the beat with ``last``) are never interleaved with beats of another block on
one channel.

Inside the cluster, between beats, ``last`` tells the receiver whether the
link is closed. A link is closed while ``valid`` is 0 and ``last`` is 1: its
sender sends no further beat on it before the next START. A sender closes a
link only between blocks, and opens it again by driving ``last`` 0 or by
sending a beat. The closure is registered like a beat, so it reaches the
receiver after the last beat before it. An input buffer closes its link to
tile (r, 0) while it holds (Cluster address map). A tile closes its east
channels as given in Switch and pass-through. The cluster's own ``sin_`` and
``sout_`` ports carry no closure: ``sout_last`` is 0 between beats, and
``sin_last`` is ignored without ``sin_valid``.

Credit initialization is the same at every link, in the tiles and at the
cluster ports:

- A sender's credit counter is 0 while it is in reset.
- A receiver returns no credit while it is in reset. It waits 16 cycles
  after its reset ends and then pulses ``credit`` once a cycle, once for
  each entry of its FIFO.
- The two ends must enter reset together and must leave it within 16 cycles
  of each other. Pulses that reach a sender still in reset are lost.
- A beat that arrives while the receiver is in reset is dropped.

================================ ===== ==============================
receiver                         depth initial pulses
================================ ===== ==============================
tile west channel                4     4, in cycles 17 to 20
cluster input buffer (``sin_``)  9     9, in cycles 17 to 25
cluster output buffer            8     8, toward the last tile
================================ ===== ==============================

Cycle 1 is the first cycle with ``rst_n`` high at the receiver. A sender's
counter holds up to 15 credits. An entry freed while the initial pulses are
still being sent is owed and returned after them, so every entry is returned
exactly once.

The tile's credit round trip is 4 cycles: a beat sent in cycle 0 is taken by
the west input register at the end of cycle 1, leaves the FIFO in cycle 2 at
the earliest, the credit pulse is on the pins in cycle 3, and the sender can
spend it in cycle 4. A FIFO of 4 entries therefore carries a beat every
cycle.

Switch and pass-through
-----------------------

Each west channel ``k`` has an input register and a FIFO of four entries that
a beat passes through in the cycle after it arrives when the FIFO is empty.
The descriptor ``LANDk`` sets the channel's mode:

- pass-through (``LANDk.land`` = 0): beats go to east channel ``k``
  unchanged. A beat on the west pins in cycle t is on the east pins in
  cycle t+2 when the east channel has a credit.
- landing (``LANDk.land`` = 1): beats are written into the transfer buffer
  by stream-in unit ``k``.

The mode applies to a beat when it leaves the FIFO.

East channel ``k`` is driven either by west channel ``k`` in pass-through
or by the stream-out unit when ``DRAIN.out`` is ``k``. The channel is given
to one source for a whole block, which starts with the block's first beat,
and the other source waits until the owner's beat with ``last`` has been
sent. A source has a beat waiting when the head of the FIFO is in
pass-through, or when the stream-out unit has a beat to send, with or
without a credit. If the other source has a beat waiting in the cycle in
which the owner sends its beat with ``last``, the other source sends the
next block. Otherwise the channel is free, and the first source to send
starts the next block. The stream-out unit wins when both start in the same
cycle. While both have beats waiting, the two sources therefore alternate
block by block. A pass-through beat that waits stays in its FIFO, so its
credit is returned later.

Between beats each east channel holds ``e_data`` at the value of its last
beat, so the data wires toggle only when a beat is sent, and ``e_last``
carries the channel's closure (Stream links). The tile closes east channel
``k`` once neither source can send on it: its pass-through has nothing left,
because ``LANDk`` lands or west link ``k`` is closed with its FIFO empty, and
the drain drives the other channel or the tile is idle or stopped with no
drain block open. Reset drives ``e_last`` low, and ``e_data`` has no defined
value until the channel's first beat after reset.

Registers
---------

Writes take effect two cycles after ``cfg_sel``. A read in cycle t returns
``cfg_rvalid`` = 1 with ``cfg_rdata`` in cycle t+2. A write returns nothing.
An address that is not listed reads 0 and ignores writes.

========= ========= ======== ====== ======================================
address   name      access   reset  fields
========= ========= ======== ====== ======================================
0x00-0x0F PROG0-15  RW       none   operation word, bits 16:0
0x10      PLEN      RW       0      4:0 program length, 0 to 16
0x11      LAND0     RW       0      landing descriptor of west channel 0
0x12      LAND1     RW       0      landing descriptor of west channel 1
0x13      DRAIN     RW       0      drain descriptor
0x14      STATUS    RO       -      see below
0x15      ERROR     R, W1C   0      sticky error bits
0x16      SATURATE  R, W1C   0      sticky lane saturation flags (new in 1.1)
========= ========= ======== ====== ======================================

PLEN values above 16 run 16 operations. Fields read back as written, and
bits that no table lists read 0.

=========== ========================================================
LANDk bits  meaning
=========== ========================================================
3:0         count, vectors landed per pass (0 lands nothing; above 8 is 8)
6:4         base vector
9:7         stride
12          land (1) or pass-through (0)
=========== ========================================================

=========== ========================================================
DRAIN bits  meaning
=========== ========================================================
3:0         count, vectors drained per pass (0 drains nothing; above 8 is 8)
6:4         base vector
9:7         stride
12          east channel that the drain drives
=========== ========================================================

Beat ``i`` of a pass (i = 0 to count-1) lands in, or is drained from, vector
``(base + i*stride) mod 8`` of the transfer buffer. The drain sets ``last``
on beat ``count-1``.

============ ==========================================================
STATUS bits  meaning
============ ==========================================================
1:0          state: 0 idle, 1 running, 2 stopping, 3 stopped
2            compute buffer (0 is A, 1 is B)
4:3          input valid of buffers B and A (bit 3 is A)
6:5          result valid of buffers B and A (bit 5 is A)
7            ``ctl_stopped``
15:8         swaps since the last start, modulo 256
============ ==========================================================

=========== ==========================================================
ERROR bits  meaning
=========== ==========================================================
0           a write to PROG, PLEN, LAND or DRAIN was dropped (see
            below)
1           ``last`` disagreed with the count on landing channel 0
2           ``last`` disagreed with the count on landing channel 1
=========== ==========================================================

Writing 1 to an ERROR bit clears it. ``ctl_error`` is the OR of the three.

The registers PROG, PLEN, LAND and DRAIN take a write only while the tile is
idle or stopped (STATUS.state 0 or 3). ``LANDk`` takes it only once west link
``k`` is also closed (Stream links) and its FIFO empty: it is the one register
that decides where a beat of channel ``k`` goes, so it does not change while a
beat on that channel is still to come or still waits. A write in any other
case is dropped and sets ERROR bit 0, and the register keeps its value. ERROR
can be cleared in any state, and an error in the same cycle as its clear
wins.

SATURATE (new in release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 has no register at 0x16, so a read there returns 0 and a write
does nothing. In release 1.1 it holds one sticky flag for each lane.

============== ========================================================
SATURATE bits  meaning
============== ========================================================
k (k < LANES)  lane k took its clamp path on a write-back, or (release 1.4)
               its accumulator saturated at 40 bits, since the bit was
               last cleared
31:LANES       always 0
============== ========================================================

A lane takes its clamp path in the RS stage of an operation with ``wb`` when
the shifted value before rounding lies outside int16, or is 32767 with the
round bit set. The written result is then 32767 or -32768. Note that the bit
follows the path and not the result. A shifted value of -32769 with the round
bit set rounds to exactly -32768, yet it takes the clamp path and sets the bit.
For example, MUL(-256, 256) followed by MAC(-1, 1) with ``wb`` and shift 1
leaves -65,537 in the accumulator, a shifted value of -32,769 and a result of
-32,768, and sets the bit. Operations without ``wb`` never set it.

For an operation issued in cycle t, RS is cycle t+5 and the bit is set at the
end of it. A read with ``cfg_sel`` in cycle t+5 or later returns the bit (in
``cfg_rdata`` at t+7), and a read in cycle t+4 does not.

Writing 1 to a bit clears it in any state of the tile, like ERROR. The clear
acts one cycle after ``cfg_sel``, so a read in the next cycle sees it. A set
in the cycle in which the clear acts wins, so a clear with ``cfg_sel`` in cycle
t+4 leaves the bit of that operation set. A write-back that lands after a swap
or after the tile stops sets the bit like any other. A start, a stop and a
dropped pass leave the register as it is, and reset clears it.

In release 1.4 the bit is also set when the lane's accumulator saturates,
that is when a MAC's sum leaves the 40-bit range and the accumulator takes
-2^39 or 2^39-1. A MUL, HOLD or CLR never sets it this way. An accumulator
already at 2^39-1 that adds a positive product saturates again and sets the
bit again. For an operation issued in cycle t, the accumulator saturates in
cycle t+3 and the bit is set at the end of t+4, one cycle before a clamp of
the same operation. A read with ``cfg_sel`` in cycle t+4 or later returns
the bit (in ``cfg_rdata`` at t+6), and a read in cycle t+3 does not. A clear
with ``cfg_sel`` in cycle t+3 acts in t+4 and leaves the bit set.

The bit records the saturation and not the write-back that later uses the
accumulator. A clear between the two leaves the bit clear unless the
write-back itself takes the clamp path, so software that clears SATURATE
inside an accumulation chain should read it first. For example, a chain
that saturates at 2^39-1, a clear and then a HOLD with ``wb`` and shift 25
write 16,384 and SATURATE reads 0. At -2^39 the write-back escapes the clamp
from a shift of 24 on, not 25.

At the cluster, SATURATE of tile t is read at address ``t*0x1000 + 0x16`` (target t,
register 0x16), and a write of 0xF to address 0xC016 (every tile) clears it in
all twelve.

Operations
----------

The program buffer holds up to 16 operations. Every pass issues PROG0 to
PROG(PLEN-1) in order, one a cycle unless the scoreboard stalls. Each lane
``i`` applies the operation to element ``i`` of the source vectors, which
are read from the compute buffer.

=========== ======== ===================================================
bits        field    meaning
=========== ======== ===================================================
2:0         srca     first source vector
5:3         srcb     second source vector
8:6         dst      destination vector of a write-back
13:9        shift    write-back shift, 0 to 31
14          wb       write the result back
16:15       kind     0 MUL, 1 MAC, 2 HOLD, 3 CLR
=========== ======== ===================================================

With ``p = a * b`` (signed 16 x 16, exact 32-bit product) each lane updates
its 40-bit accumulator:

===== ===========================================
kind  accumulator
===== ===========================================
MUL   acc = p
MAC   acc = sat40(acc + p)
HOLD  acc unchanged
CLR   acc = 0
===== ===========================================

``sat40`` clamps to -2^39 and 2^39-1. With ``wb`` set, the lane then writes
``sat16(round(acc, shift))`` into element ``i`` of vector ``dst`` of the
buffer that was the compute buffer when the operation issued. Here
``round(x, 0) = x`` and ``round(x, s) = floor((x + 2^(s-1)) / 2^s)`` for
s > 0, computed without overflow (an arithmetic right shift, rounded half
up), and ``sat16`` clamps to -32768 and 32767. The accumulators are cleared
by reset and keep their value across passes and starts.

An operation issued in cycle t reads its sources in cycle t+1, updates the
accumulator in cycle t+3 and writes back in cycle t+6. A read in the cycle of
a write-back to the same buffer and vector returns the written data. A read
in the cycle of a landing into that vector returns the data from before the
landing. An operation
that reads the destination of an earlier write-back in the same buffer
therefore issues 5 cycles after it at the earliest, and the scoreboard stalls
issue until then. Chains of MUL, MAC, HOLD and CLR into the accumulator issue
back to back.

Buffers, passes and swaps
-------------------------

The store holds buffers A and B of eight vectors each. At any time one is
the compute buffer, which the program reads, and the other the transfer
buffer, which the stream units use. Each buffer has an input-valid and a
result-valid flag.

A start (``ctl_run`` rising, or ``ctl_stop`` falling while ``ctl_run`` is 1)
makes A the compute buffer and clears both flags of both buffers. A pass then
runs three parts, each of which may be skipped:

- the program runs if the compute buffer's input valid is set, or if no
  channel lands (each channel in pass-through or with a LAND count of 0) and
  the tile is not stopping; a program of length 0 counts as having run;
- each landing channel lands its count of vectors in the transfer buffer;
- the drain sends its count of vectors from the transfer buffer if that
  buffer's result valid is set.

The roles swap once all three parts are complete. At the swap the old
compute buffer's result valid is set if the program ran and its input valid
is cleared. The old transfer buffer's input valid is set if any channel
landed and its result valid is cleared. ``ctl_swap`` pulses in the cycle
after the swap, and STATUS counts it.

The swap does not wait for write-backs in flight. Each write-back carries the
buffer that it issued against and lands there after the swap. Between the
last operation of one pass and the first of the next the lanes lose at most
2 issue cycles when the transfer buffer is ready.

Ordering rules at the store:

- A landing into a vector waits, holding its FIFO, while a write-back to the
  same buffer and vector is in flight, and, in a pass in which the drain
  runs, while the vector is named by the drain and has not yet been drained.
  A write-back counts as in flight from its issue through its WR cycle. A vector that the drain names
  twice is protected only until its first drain read. Results that the
  drain does not name are overwritten by landings.
- The drain starts once no write-back issued against the transfer buffer is
  in flight, and then sends one beat a cycle while it holds credits.
- Two landing channels that write the same vector in the same cycle: channel
  1's data is kept, and both beats count as landed.
- A write-back and a landing never write one vector in the same cycle,
  because of the first rule.
- A landing takes exactly ``count`` beats per pass. If ``last`` is missing on
  beat ``count-1`` or present on an earlier beat, the beats still land and
  ERROR bit 1 or 2 is set.

Run, stop and restart
---------------------

While ``ctl_run`` is 0 the sequencer and stream units are idle. Pass-through
channels work in every state once the tile is out of reset.

Raising ``ctl_stop`` while running starts a stop. A landing that has landed
at least one beat in this pass finishes. A landing that has not started
finishes as if it had landed nothing once its FIFO is empty and its west
link is closed (Stream links), and starts as usual if a beat comes first;
on a link that stays open it waits. Passes go on, with their parts skipped
as above, until neither buffer holds input or results still to be computed
or drained. The tile is then stopped. ``ctl_stopped`` is 1 when the
sequencer is idle or stopped, no write-back is in flight, no drain block is
open, and both west links are closed with both west FIFOs empty, so a tile
whose FIFOs still hold pass-through beats reads 0. A drain block cut short
by a dropped pass counts as ended. Lowering
``ctl_stop`` restarts the tile if ``ctl_run`` is 1.
``ctl_run`` rising while ``ctl_stop`` is 1 starts the tile and a stop at
once.

A west neighbour that sends a block after closing its link breaks the
rules of Stream links; the tile still takes it as follows. A block that
reaches the head of a landing FIFO of a stopped tile while
``ctl_run`` and ``ctl_stop`` are 1 is landed if no write to PROG, PLEN, LAND
or DRAIN has been taken since the tile stopped. The tile then starts a
stopping pass without a swap, which lands the block as above, and the passes
after it compute and drain it before the tile is stopped again. STATUS.state
reads 2 meanwhile. After such a write, blocks wait in their FIFOs for the
restart and land in its first pass.

Lowering ``ctl_run`` while the tile is running or stopping drops the pass in
progress, which loses data. Lowering ``ctl_stop`` while the tile is stopping
restarts it and drops the pass in the same way. When the new level is first
on the pins in cycle t, the dropped pass can still issue, land and drain in
cycle t and does nothing from cycle t+1 on, so a credit that arrives on
``e_credit`` in cycle t is kept for later beats. A drain block that has
started is cut short without its ``last`` beat. The tile releases the east
channel in cycle t+2, so a pass-through beat that waits behind the drain is
on the east pins in cycle t+3 at the earliest. The receiver takes the cut
beats as the head of the next block on that channel, so the controller
changes ``ctl_run`` and lowers ``ctl_stop`` only when the tile is stopped.

A dropped pass does not swap. After ``ctl_run`` falls, STATUS keeps the
compute buffer, the input-valid and result-valid flags and the swap count
that the dropped pass found, and the next start clears them. For example, a
tile that stops with results in B, starts draining them and then has
``ctl_run`` lowered reads STATUS.state 0 with result valid of B still set.

Reset of the tile
-----------------

While ``rst_n`` is 0 the tile drives ``w_credit``, ``e_valid``, ``e_last``,
``cfg_rvalid``, ``ctl_swap`` and ``ctl_error`` low and ``ctl_stopped`` low,
ignores configuration requests and drops west beats. Reset clears the
descriptors, PLEN, ERROR, SATURATE (release 1.1), the accumulators, the
credit counters and every state machine. Operations in flight are dropped,
so a write-back whose RS stage has not been reached when reset comes sets no
SATURATE bit. In release 1.4 an accumulator that saturates during reset or
in the cycle before it sets none either. The program buffer and the store
are not cleared. ``rst_n`` must stay low for at least 2 cycles. A write
with ``cfg_sel`` in the last cycle before ``rst_n`` falls is lost.

Cluster ports
-------------

=============== ===== ====== =============================================
port            dir   width  meaning
=============== ===== ====== =============================================
clk             in    1      core clock
rst_n           in    1      core reset, asynchronous, active low
ring_clk        in    1      ring clock, asynchronous to ``clk``
ring_rst_n      in    1      ring reset, asynchronous, active low
sin_valid       in    4      west stream inputs, index 2r+c
sin_last        in    4
sin_data        in    256
sin_credit      out   4
sout_valid      out   4      east stream outputs, index 2r+c
sout_last       out   4
sout_data       out   256
sout_credit     in    4
ring_in_valid   in    1      ring frame valid (``ring_clk``)
ring_in_data    in    64     ring frame
ring_cluster_id in    2      this cluster's number, static
ring_out_valid  out   1      ring frame valid toward the next cluster
ring_out_data   out   64
scan_en         in    1
scan_in         in    10     chains 0 to 7 through the rows, 8 and 9 the strip
scan_out        out   10
=============== ===== ====== =============================================

Tile ``t`` (0 to 11) is in row ``r = t / 6`` and column ``c = t mod 6``.
Row 0 is the south row and column 0 the west end. Cluster channel ``2r+k``
enters tile (r, 0) on west channel ``k`` and leaves tile (r, 5) on east
channel ``k``. Tile (r, j) feeds tile (r, j+1).

Each ``sin_`` channel has an input buffer of 9 entries and each ``sout_``
channel an output buffer of 8. The stream inputs ``sin_valid``, ``sin_last``,
``sin_data`` and ``sout_credit`` are registered at the pins before any logic
uses them. A beat on ``sin_`` in cycle t is on the west pins of tile (r, 0)
in cycle t+2 when that tile has a credit, and a beat on the east pins of
tile (r, 5) in cycle t is on ``sout_`` in cycle t+1 when the output buffer
holds a credit. A credit pulse on ``sout_credit`` in cycle t can pay for a
beat on ``sout_`` in cycle t+2 at the earliest. A circuit that passes
through a whole row takes 15 cycles from ``sin_`` to ``sout_``.

A beat on ``sin_`` or a pulse on ``sout_credit`` in a cycle in which its
buffer is in reset is ignored, as at every link.

Ring frames
-----------

A frame is one 64-bit word, valid when ``ring_*_valid`` is 1. Each cluster
delays the ring by one ring cycle.

====== ======== ==========================================================
bits   field    meaning
====== ======== ==========================================================
63     rsp      0 request, 1 response
62:61  cid      cluster addressed (request) or answering (response)
60     wr       1 write, 0 read
59:58  status   0 OK, 1 RETRY, 2 ERROR
57:48  tag      the master's own, returned unchanged
47:32  addr     register address
31:0   data     write data, or read data in a response
====== ======== ==========================================================

A valid request with ``cid`` equal to ``ring_cluster_id`` is taken when the
endpoint is idle, and its slot leaves empty. The endpoint is idle again from
the slot after its response. When the endpoint is busy the
request passes on unchanged except for ``status``, which is set to RETRY.
Every other frame passes unchanged. The response (``rsp`` 1, this cluster's
``cid``, the request's ``wr``, ``tag`` and ``addr``) goes out in the first
empty slot once it is ready, which is within 8 ring cycles of taking the
request. The ring master must leave at least one slot in every sixteen
empty.

While the core side is in reset, and for up to 4 ring cycles after its
reset ends, the endpoint counts as busy and answers RETRY. Response data is 0
for writes and for ERROR responses. Controller addresses that are not listed
read 0, ignore writes and answer OK.

Response status: OK for a done write or read, ERROR for an address with no
target, a read of the broadcast target, and a request still outstanding when
the core side was reset. OK means the request was done. A write answered
ERROR after a core reset may have reached some or all of its tiles, so the
master sends it again.

Cluster address map
-------------------

============ ==============================================================
addr 15:12   target
============ ==============================================================
0 to 11      tile t, register ``addr[5:0]``
12           every tile, writes only
13           controller, register ``addr[5:0]``
14, 15       none (ERROR)
============ ==============================================================

Bits 11:6 are ignored.

========== ============ ======= ====== =====================================
address    name         access  reset  fields
========== ============ ======= ====== =====================================
0x00       CTRL         W       -      bit 0 START, bit 1 STOP; reads 0
0x01       RUN_MASK     RW      0      11:0 tiles that run after START
0x02       STATUS       RO      -      1:0 state (0 idle, 1 running,
                                       2 stopping, 3 stopped), 15:4 tiles'
                                       ``ctl_stopped``
0x03       ERRORS       RO      -      11:0 tiles' ``ctl_error``
0x10-0x1B  SWAPS0-11    RO      0      tile t's swaps since START, 16 bits
========== ============ ======= ====== =====================================

After reset the input buffers hold, so no beat enters a row before the
first START, even for tiles that only pass streams through (START with
RUN_MASK 0 serves them). START (from idle or stopped) releases the tiles east to west, column 5
first: each tile in RUN_MASK gets ``ctl_run`` 1 and ``ctl_stop`` 0, each
other tile ``ctl_run`` 0. It then releases the input buffers and clears the
swap counts. STOP (while running) first holds every input buffer at a block
boundary: it passes the rest of a block in progress and then holds, which
closes its link into column 0. Once every input buffer holds, it waits 16
cycles and then raises ``ctl_stop`` on all twelve tiles at once. Each tile
lands, computes and drains what it still holds or still receives, finishes
a landing empty only on a closed link, and closes its east channels once it
can send nothing more on them, so the closure travels east along each row
behind the last beats. The controller waits until every tile reports
``ctl_stopped`` and no beat waits in an output buffer, and then requires
that to hold for 16 more cycles, waiting again if it breaks. The state is
then stopped: every block that left the input buffers has been landed,
computed and drained, and every beat has left on ``sout_``, whatever numbers
of blocks the channels of a row carried and whichever tiles produced them. A
frame fabric that withholds ``sout_credit`` holds the stop back. START or
STOP in any other state is ignored. STATUS bits 15:4 read the tiles'
``ctl_stopped`` as the controller sees it, so the bits of tiles (0, 5) and
(1, 5) also read 0 while a beat waits in an output buffer of their row.

The sequence has fixed timing once the request has crossed into ``clk``.
With both synchronizers resolving in their first cycle, the first beat that
waits in an input buffer reaches ``sout_`` exactly 26 ``clk`` edges
(counted to the ``clk`` edge that samples the beat on ``sout_``) after the
``ring_clk`` edge at which the endpoint takes the START write, through a row
that passes it. After a STOP write is taken, the beat that tile (0, 0) drains
once ``ctl_stop`` ends its empty landing, on a west link that has been idle
since before the STOP, reaches ``sout_`` exactly 40 ``clk`` edges (counted
to the ``clk`` edge that samples the beat on ``sout_``) later. A
synchronizer that resolves one cycle late adds a cycle to both.

Configuration writes reach the tiles through a register pipeline along the
strip. A write is posted: its ring response says OK once it has been sent to
the tile, whether or not the tile took it.

Resets of the cluster
---------------------

``rst_n`` passes a two-stage synchronizer in ``clk`` and then two register
stages to every tile and credit buffer, so all of them leave reset in the
same cycle. ``ring_rst_n`` passes a two-stage synchronizer in ``ring_clk``.

=============== ================================ ===========================
reset           minimum length                   what it does alone
=============== ================================ ===========================
``rst_n``       4 ring cycles (57 core cycles    clears tiles, credit
                at 709 ps, 61 at 666 ps)         buffers, controller and
                                                 swap counts; a ring request
                                                 outstanding is answered
                                                 with ERROR
``ring_rst_n``  4 ring cycles (57 core cycles    clears the ring endpoint;
                at 709 ps, 61 at 666 ps)         the core side finishes a
                                                 request in progress and
                                                 its response is dropped
=============== ================================ ===========================

While the ring endpoint is in reset it drives ``ring_out_valid`` low, so
frames that arrive then are lost. The ring master must not send during a
ring reset.

Each side of the ring crossing clears its handshake state while either
domain is in reset, so that both sides agree when the second reset ends. A
reset shorter than the minimum may leave the other domain unaware of it.

Integration rules
-----------------

- The frame fabric on both sides takes the cluster's core reset, enters
  reset with it and leaves reset within 16 cycles of the cluster's credit
  buffers, which leave it 4 cycles after ``rst_n`` rises.
- The frame fabric's own share of each credit round trip is at most 7
  cycles: from a pulse on ``sin_credit`` to the beat on ``sin_`` that spends
  it, and from a beat on ``sout_`` to its pulse on ``sout_credit``. The
  cluster adds 2 cycles on each side, so the loop is 9 cycles.
- The frame fabric counts up to 9 credits for each ``sin_`` channel. Its
  receive FIFO on each ``sout_`` channel needs 9 entries to take a beat every
  cycle and may hold at most 15.
- The frame fabric sends whole blocks: once a block starts it ends with
  ``last``.
- The ring master leaves at least one slot in sixteen empty.
