Specification
=============

Lichingo-VTC is a vector tile cluster hardened as one ASAP7 macro. It holds
twelve copies of one logic-only tile in two rows of six, a control strip
between the rows and credit buffers at both ends of each row. Each row is a
chain of stream circuits that runs west to east. A tile takes two 64-bit
streams on its west edge and drives two on its east edge. A stream either
passes straight through a tile or lands in the tile's local store, where the
lanes compute on one buffer while the stream units fill and drain the other.
Everything runs on the core clock ``clk`` at 1.41 GHz (709 ps), except the
register-ring endpoint, which runs on ``ring_clk`` at 100 MHz.

Ports, registers, the timing of operations and the link protocol are defined
in Interface, and this page does not repeat them. It explains how the design
meets them and derives the sizes and margins that the layout is held to.

======= =============== ========= ========================
level   top module      instances own cells (estimate)
======= =============== ========= ========================
tile    ``vtc_tile``    12        24,000 at ``LANES`` = 4
cluster ``vtc_cluster`` 1         20,000
======= =============== ========= ========================

The sizing parameter is ``LANES``, planned 4 and accepted from 2 to 4. At 4
lanes one vector fills one 64-bit beat. Streams stay 64 bits wide at any lane
count.

Data flow
---------

A block is a run of up to eight beats that ends with ``last``. It enters the
cluster on one of the four ``sin_`` channels, is taken into that channel's
port register, waits one cycle in its input buffer and then moves east tile
by tile. Each tile either
passes the block on unchanged or lands it. A tile that lands blocks runs its
program on them and drains results onto one of its east channels, where the
next tile sees them as an ordinary stream. Whatever reaches the east end of
a row leaves through an output buffer on ``sout_``.

As an example, take cluster channel 0 (row 0, channel 0) carrying blocks of
eight vectors. Tiles (0, 0) and (0, 1) pass it through. Tile (0, 2) lands
each block in its transfer buffer (``LAND0``: land, count 8, base 0,
stride 1), runs a 16-operation program on it and drains four result vectors
onto its east channel 1. Tile (0, 3) lands those from its west channel 1,
and tiles (0, 4) and (0, 5) pass its own results on to ``sout_`` channel 1.
East of tile (0, 2), channel 0 is free for another circuit.

Tile
----

================ =================== ========================================
unit             module              contents
================ =================== ========================================
circuit switch   ``vtc_switch``      an input register and a 4-entry FIFO on
                                     each west channel, an output register
                                     and a credit counter on each east
                                     channel, arbitration of the east
                                     channels
stream units     ``vtc_stream_in``   address generators that land a stream
                 (2),                in the store or drain one from it
                 ``vtc_stream_out``
                 (1)
local store      ``vtc_store``       buffers A and B of eight vectors each,
                                     in four banks
lanes            ``vtc_lane``        16 x 16 signed multiplier, 40-bit
                 (``LANES``)         saturating accumulator, write-back
                                     shift, rounding and saturation
sequencer        ``vtc_sequencer``   16-entry program buffer, issue,
                                     scoreboard, buffer flags and pass
                                     counts, swap, run and stop
registers        ``vtc_tile_regs``   descriptors, program length, status
                                     and errors on the configuration port
================ =================== ========================================

Switch and links
~~~~~~~~~~~~~~~~

Every west pin goes straight into the input register of its channel. The
layout may add delay cells between the pin and the register to meet hold on
the hop, and nothing else sits there. Behind the register a beat falls
through the empty FIFO and the switch into the east output register, which
drives the east pins directly. A pass-through therefore takes 2 cycles from
west pin to east pin, against a limit of 3. A circuit through a whole row
takes 1 cycle in the port register, 1 in the input buffer, 2 in each of six
tiles and 1 in the output buffer, which is 1 + 1 + 6 x 2 + 1 = 15 cycles
against a limit of 20.

Between beats the ``last`` wire of a link inside the cluster tells the
receiver whether its sender has finished: a closed link, ``last`` high with
``valid`` low, carries no further beat before the next START (Interface,
"Stream links"). The east output register drives the closure from the same
flip-flop as a beat's ``last``, so closing a channel costs no logic on the
hop, and the receiver reads it from its input registers. ``e_data`` still
holds between beats.

The FIFO depth follows from the credit round trip. A credit that a sender
spends in cycle 0 comes back for use in cycle R at the earliest, so the
sender needs R credits to send a beat in each of R cycles. The tile's round
trip is R = 4 (Interface, "Stream links"), so the tile's FIFO has 4 entries.
The cluster's buffers are sized the same way in `Credit buffers`_.

Store
~~~~~

The store holds 2 buffers x 8 vectors x 16 ``LANES`` bits, which is 1,024
flip-flops at 4 lanes, with no reset. A bank is one half (vectors 0 to 3 or
4 to 7) of one buffer and is the first level of the read multiplexers.

=================== =============== =====================================
port                buffer          use
=================== =============== =====================================
SIMD read 0 and 1   compute         ``srca`` and ``srcb`` of the operation
                                    in RD, with bypass from WR
SIMD write          either, by tag  write-back from WR
stream write 0, 1   transfer        landings of west channels 0 and 1
stream read         transfer        the drain
=================== =============== =====================================

A SIMD read selects one of four vectors inside each bank, then one of the
compute buffer's two banks, then the bypass, and lands in the operand
register in the same cycle. The bypass compares buffer and vector, because a
write-back lands in the buffer that it was issued against, even after a
swap. This read path is the main timing risk of the tile, since the
multiplexers sit between 1,024 store bits and four multipliers. The
floorplan plans for it. Element ``i`` of every vector belongs to lane slice
``i``, so lane ``i`` reads only bits of its own slice (`Tile floorplan`_
says how far the placed tile follows the slices).

Each vector has its own clock gate (``vtc_clock_gate``), enabled by any
write to that vector. Gating a whole bank would clock 256 flip-flops for one
vector's write and need a hold multiplexer on every store bit.

Lane pipeline
~~~~~~~~~~~~~

An operation issued in cycle t passes through these stages. The logic
estimates are at SS and do not include the flip-flops.

===== ====== =================================================== =========
stage cycle  work                                                logic
===== ====== =================================================== =========
IS    t      pick the next operation, check the scoreboard,      300 ps
             register the read addresses
RD    t+1    read from the store, buffer select, bypass,         300 ps
             operand registers
MU    t+2    Booth partial products, compression to carry-save   350 ps
             registers
AC    t+3    3:2 with the accumulator, 40-bit add, saturation    400 ps
             at 40 bits
SH    t+4    arithmetic right shift of the accumulator           250 ps
RS    t+5    round half up, saturation to int16                  300 ps
WR    t+6    write into the store, forwarded to RD               200 ps
===== ====== =================================================== =========

A stage has about 500 ps of logic. We get that from the period as follows,
with the scan flip-flop's timing read from the LVT library at SS and the
local skew and the uncommon clock path as estimates:

======================================================== ========
item                                                     ps
======================================================== ========
period                                                   709
setup uncertainty                                        -21
local skew between neighbouring registers                -40
setup of the scan flip-flop                              -24
5% OCV on about 100 ps of uncommon clock path each side  -10
left for clock-to-output and logic, late derated         614
clock-to-output and logic before the derate (614 / 1.05) 585
clock-to-output of the scan flip-flop                    -73
logic and wire                                           512
======================================================== ========

The deepest stage (AC) keeps about 100 ps for wire. Flip-flops and clock
buffers are LVT, since RVT flip-flops would take the margin of the deepest
stages.

A write-back reads the accumulator in AC, in program order with the
multiply-accumulates, so a chain of MUL, MAC, HOLD and CLR into one
accumulator issues back to back without a check. An operation that reads the
destination of a write-back issues 5 cycles after it at the earliest, so its
RD meets the write-back's WR and takes the data from the bypass. The
scoreboard stalls an operation whose source matches, in buffer and vector, a
write-back issued in any of the four cycles before it.

Passes and swaps
~~~~~~~~~~~~~~~~

One buffer is the compute buffer, which the program reads, and the other the
transfer buffer, which the stream units use. A pass runs the program on the
compute buffer while the landings fill the transfer buffer and the drain
empties it. The sequencer counts operations issued, vectors landed and
vectors drained, and swaps the roles once all three parts of the pass are
complete. It does not wait for write-backs in flight, which land after the
swap in the buffer they were issued against. The input-valid and
result-valid flags of each buffer decide which parts run (Interface,
"Buffers, passes and swaps").

Here is tile (0, 2) of the example above just after a start.

#. Pass 1 computes on A, which has no input, so the program is skipped. The
   drain is skipped too, because B has no results. Channel 0 lands the first
   block in B. At the swap B gets input valid and becomes the compute
   buffer.
#. Pass 2 runs the program on B and lands the second block in A. A has no
   results yet, so the drain is skipped again. At the swap B gets result
   valid.
#. Pass 3 computes on A, drains four result vectors of B and lands the third
   block in B. The landing waits on each vector that the drain names until
   the drain has read it. It overwrites every other vector of B, such as
   intermediate results that the program left there.

From pass 3 on, every pass does all three parts.

A 16-operation program issues for 16 cycles, and the swap costs the lanes at
most 2 cycles, so the lanes issue in 16 of every 18 cycles when the streams
keep up. That is 16 / 18 = 88.9%, and the goal for ``lane_busy_pct`` is
88.8%, the same figure cut to one decimal. The workload therefore cannot
lose a single cycle elsewhere, and its streams must finish each pass's
landing and drain within the 18 cycles. A pass has room for that. The last
write-back of a pass lands in cycle 4 of the next pass (issued in cycle t,
written in t+6, with the next pass starting in t+3). The drain can start in
cycle 5 and sends eight beats by cycle 12, and a landing that follows the
drain vector by vector ends in cycle 13. A landing that waits on the drain
leaves gaps on its link, though, so a workload that must reach 100%
``link_busy_pct`` lands into vectors that the drain does not name.

Stopping
~~~~~~~~

A stop has to leave nothing behind that belongs to the old program. Once
``ctl_stop`` is raised the tile keeps making passes until neither buffer
holds input or results still to be computed or drained, and only then
reports ``ctl_stopped`` (Interface, "Run, stop and restart"). A consumer
tile would otherwise wait forever for a block that its producers will never
send, so a landing that has not started finishes as if it had landed
nothing, but only once its FIFO is empty and its west link is closed. A
landing that has started always finishes its block, which the sender
completes because blocks are never cut.

A closed link is the sender's promise that nothing more comes. The input
buffers close their links when they hold. A tile closes east channel ``k``
when both of its sources are done: the pass-through source once channel
``k`` lands, or once west link ``k`` is closed and its FIFO empty; the drain
once it drives the other channel, or once the tile is idle or stopped with
no drain block open. The closure of a channel therefore depends only on the
tiles west of it and on the sources that feed that channel, and it travels
east behind the last beat on it. A stopping landing can thus finish empty
only when no block can still reach it on that link, which keeps each pair of
blocks that a pass computes together, whatever numbers of blocks the two
channels carried and whichever tiles produced them.

The argument that a stop ends runs as follows. A landing waits for a beat
from the west or for its link to close, and the input buffers are closed. A
drain block waits only for room to the east, and a pass-through beat only
for room on its own channel or for the drain block that holds that channel,
which in turn needs only room. Waits for beats therefore point west and
waits for room point east, one channel at a time, and a pass-through
channel never waits on the tile's own passes, so no chain of waits can
close on itself; the rows end in the output buffers, which take every beat
while the frame fabric returns its credits. The link model checks the same
rules at message level for the rows that it covers (Protocol models, "Link
model"), and the benches run the stops of Integration ("Stop, reprogram and
restart").

``ctl_stopped`` also requires both west links closed and both FIFOs empty, so
a tile that still holds pass-through beats, for instance behind an east
neighbour that has no room, reads not stopped, and the controller's STOP
completes only when no beat of the old program is left in any tile. A
stopped tile takes a ``LANDk`` write only once west link ``k`` is closed and
its FIFO empty (Interface, "Registers"), so a configuration write cannot
change where a beat of the old program goes. The same rule holds for a tile
that is idle while its row runs.

A block that reaches the landing FIFO of a stopped tile starts a stopping
pass of its own, without a swap, unless the tile has taken a configuration
write since it stopped. The tile computes and drains the block as usual and
then stops again. Inside the cluster no block reaches a stopped tile, since
a tile stops only on closed links, so this serves only a west neighbour that
breaks the link rules.

Cluster
-------

=================== ============================ ============= ===============================
part                module, instances            place         contents
=================== ============================ ============= ===============================
input buffers       ``vtc_in_buffer``,           west column   port register, 9-entry credit
                    ``u_in_buffer_0`` to ``_3``                FIFO and output register to
                                                               the first tile for each
                                                               ``sin_`` channel, hold at a
                                                               block boundary
output buffers      ``vtc_out_buffer``,          east column   ``sout_credit`` port register
                    ``u_out_buffer_0`` to ``_3``               and 8-entry credit FIFO for
                                                               each ``sout_`` channel
ring endpoint       ``vtc_ring_endpoint``        west end of   ``ring_clk`` domain: frame
                                                 the strip     decode, one outstanding
                                                               request, response into an
                                                               empty slot
ring bridge         ``vtc_ring_bridge``          west end of   core side of the ring
                                                 the strip     handshake
controller          ``vtc_controller``           strip         register decode, START and
                                                               STOP sequencing, swap counters
strip pipeline      ``vtc_strip_stage``, one a   strip         configuration requests east,
                    column                                     read data west, ``ctl_`` and
                                                               reset to the column's tiles
reset distribution  ``vtc_reset_ctrl``           strip         synchronizers and the central
                                                               reset stage
=================== ============================ ============= ===============================

The tiles are ``u_tile_r0_c0`` to ``u_tile_r0_c5`` in the south row and
``u_tile_r1_c0`` to ``u_tile_r1_c5`` in the north row. The floorplan scripts
find them by these names.

Credit buffers
~~~~~~~~~~~~~~

Every stream input of the cluster (``sin_valid``, ``sin_last``, ``sin_data``
and ``sout_credit``) goes from its pin straight into a port register, with
no reset, enable or clock gate in front of it. The send decisions, FIFO write
enables, credit counters and clock-gate enables read only registered
signals. The frame fabric takes 320 ps of the cycle, so logic on a raw pin
has to fit its whole fan-out into the rest. In the first signed-off layout
the worst setup path, +4.4 ps at SS, ran from ``sin_valid`` through the input
buffer's send decision into its credit counter, FIFO write enables and
output-register clock gate, and ``sout_credit`` fed the output buffer's send
decision the same way. The port registers sit inside the buffers, so the
floorplan keeps them in the end columns beside the pins.

The port register has no reset term. Each buffer therefore keeps a copy of
its reset from the cycle before (``live_q``) and ignores a beat or credit
that the port register took while the buffer was in reset.

The depths follow from the round-trip rule above. The frame fabric's own
share of a round trip is 7 cycles on either side: from a pulse on
``sin_credit`` to the beat on ``sin_`` that spends it, and from a beat on
``sout_`` to its pulse on ``sout_credit``. The cluster's share was 1 cycle
before the port registers, which made the 8 cycles at the pins, and the port
register adds one more.

============ ============== ============= ===== ===========================
side         cluster share  fabric share  R     depth needed
============ ============== ============= ===== ===========================
west         2              7             9     9, input buffer
east         2              7             9     9, frame fabric's receive
                                                FIFO
============ ============== ============= ===== ===========================

On the west a beat on ``sin_`` in cycle 0 is in the port register in cycle 1,
where the buffer can send it and free its entry, and the credit pulse is on
``sin_credit`` in cycle 2. With 8 entries the fabric would run out of credits
in cycle 8, and beat k of a long stream would arrive in cycle
k + floor(k/8), 8 beats in every 9 cycles, with the gap passed on to every
tile of the row. The input buffers therefore hold 9 entries and return 9
initial credits. On the east a pulse on ``sout_credit`` in cycle t is counted
in cycle t+1 and pays for a beat on ``sout_`` in cycle t+2 at the earliest.

The output buffers keep 8 entries. Toward the last tile that is twice its
4-cycle round trip, and it holds a whole drained block of up to eight beats
while the frame fabric holds back credits, so the last tile can finish its
drain and stop. The credit counter toward the frame fabric has four bits and
counts up to 15, which limits the frame fabric's receive FIFO to 15 entries.

Each input buffer has a hold input from the controller. When asked to hold,
it passes the rest of a block in progress and then sends nothing until it is
released.

Ring endpoint and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring endpoint is the only logic on ``ring_clk``. It takes one request at
a time and passes it to the ring bridge, and so to the controller, through a
request and acknowledge handshake with held data. Each toggle crosses through a two-stage
``vtc_sync``, and the data bus is sampled only after its toggle has been
seen. No other signal crosses between the clocks. Each side clears its
handshake state while either domain is in reset, from its own reset and a
``vtc_sync`` copy of the other's, so the toggles agree again when the second
reset ends. Without that, a core reset alone after an odd number of
transfers would make the core replay the last request it held.

Controller and strip pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller decodes the register address of each ring request and sends
tile requests down the strip pipeline, one register stage per column from
west to east. Read data returns through the same stages from east to west.
Only one request is outstanding at a time. The ``ctl_`` signals of each tile
also pass through its column's stage, and so does the core reset.

The START and STOP sequences are defined in Interface ("Cluster address
map"). STOP holds the input buffers first, so no new block enters and the
links into column 0 close, waits 16 cycles, and then raises ``ctl_stop`` on
every tile at once. It does not order the tiles: the closed links keep each
stopping landing from finishing ahead of a block that is still to come
(Stopping), and a tile west of a consumer may need the consumer to take its
blocks before it can stop itself, as when two producers feed the two landing
channels of one tile. The stop is complete once every tile reports stopped
and no beat waits in an output buffer, for 16 cycles in a row; the last
column's stopped bits into the strip are low while a beat waits in an output
buffer of their row, so STATUS reads stopped only when every beat has left
on ``sout_``. START releases the tiles east to west, consumers first, and
the input buffers last, so no beat sent under an old descriptor reaches a
new one.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-stage ``vtc_sync`` in ``clk``, a central register
stage and then the register stage of each column, and reaches every tile and
credit buffer in the same cycle. The tiles and buffers therefore leave reset
2 + 2 = 4 cycles after ``rst_n`` rises (one more when the synchronizer's
first stage resolves late). ``ring_rst_n`` passes a two-stage ``vtc_sync`` in
``ring_clk`` and goes only to the ring endpoint.

Clocks and modes
----------------

============== ============ ============ ==================================
clock          func period  shift period clocks
============== ============ ============ ==================================
``clk``        709 ps       10 ns        tiles, credit buffers, controller
``ring_clk``   10 ns        10 ns        ring endpoint
============== ============ ============ ==================================

The two clocks are asynchronous. In ``func`` mode ``scan_en`` is 0. In
``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Both modes
have 21 ps of setup and 8 ps of hold uncertainty and 5% OCV derates, early
and late, on cells and nets. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF. Each crossing path of the ring handshake, and each reset
pin into its synchronizer, is bounded by a maximum delay of one period of
the receiving clock with the hold check removed.

Full scan covers every flip-flop. The chains are stitched by location after
the first global placement, west to east.

======== ======== ============================================================
level    chains   route
======== ======== ============================================================
tile     4        ``scan_in`` on the west edge to ``scan_out`` on the east
                  edge, about 850 flip-flops each (estimate)
cluster  10       chain 4r + j runs through chain j of the six tiles of row r,
                  west to east. Chains 8 and 9 run through the top's own
                  flip-flops.
======== ======== ============================================================

In the RTL ``scan_out`` is tied low, and the layout stitches the chains.

Clock gates are ``vtc_clock_gate`` wrappers around the kit's integrated
clock gate, with the test enable on ``scan_en``. They gate each store
vector, each lane's pipeline while no operation is in flight, the program
buffer, the descriptor and configuration registers, and the entries of each
credit buffer.

Resets
------

Every register has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one. The store and the program buffer have no
reset. A register with a reset must see a clock edge while its reset is
asserted, so it sits on a free-running clock, or the enable of its clock gate
includes the synchronized reset. Without that, a descriptor behind a
write-strobe gate would keep its old value through a reset in mid-traffic.

The minimum reset lengths (Interface, "Resets of the cluster") come from the
synchronizers. The first stage of a synchronizer can resolve either way at
an edge close to a change of the pin. A pulse of four periods of the sampling
clock spans at least four edges, and with the first and the last uncertain
it leaves at least two clean cycles of reset behind the synchronizer. Two
cycles are the tile's own minimum and more than the one edge that clears a
handshake register. Each reset pin has to be seen in both domains, in its
own through its synchronizer and in the other through the handshake's copy.
The slower clock sets the length:

    4 x 10 ns = 40 ns = 40 / 0.709 = 56.4 core periods at 709 ps, rounded
    up to 57, and 40 / 0.666 = 60.1 core periods at 666 ps, rounded up to 61.

The initial credits follow the same idea. A receiver waits 16 cycles after
its reset before it returns its first credit, and the two ends of a link
must leave reset within 16 cycles of each other. A sender therefore always
leaves reset before the first credit reaches it, whichever end is released
first. Inside the cluster every tile and buffer leaves reset in the same
cycle. The frame fabric must keep the 16-cycle window (Integration,
"Resets").

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is square. Its side follows from the cell area after the scan swap,
with the clock gates and an allowance for hold buffers included, at 68%
utilization:

    side = sqrt(scanned cell area / 0.68), rounded up to whole rows (0.27 um)

The plan estimated 78 um, which stands for 0.68 x 78 x 78 = 4,137 um2 of
scanned cell area at 24,000 cells. The first synthesis at ``LANES`` = 4
gave 13,149 cells and 2,342 um2 after the scan swap (run T1). With 5% for
hold buffers that is 2,459 um2, which needs a core of 3,617 um2 at 68%, and
with the core margins the tile is 61.29 um square (227 rows). ``LANES`` is
already at the top of its range, so the tile is smaller than planned rather
than filled with anything that serves no function.

Sizing before the swap would put placement several points over 68%. The
scan flip-flop (SDFHx1) is 0.073 um2 larger than the plain one (DFFHQNx1),
so about 3,400 flip-flops add about 250 um2, 6% of the estimate.

The tile is cut into four horizontal lane slices under a control band along
the north edge. Slice ``i`` holds bits 16i to 16i + 15 of every vector of
both buffers, lane ``i``, and the same bits of both channels' input
registers, FIFOs and output registers. Its west pins carry those bits, and
the east pins of the same bits sit at the same heights, so every hop runs
straight across the channel and a stream bit never leaves its slice inside
the tile. The control band holds the sequencer, the registers, the
descriptors and the clock gates.

The pins follow this plan, but the placer does not keep the slices inside
the tile. The picture of the placed tile by unit (``make
tile-units-image``, ``doc/images/vtc_tile_units.png``) shows slice 0 along
the south edge as planned, lanes 1 and 2 swapped, lane 3 in the north band,
and the store and switch spread across the middle. Synthesis is flat, so
9,840 of the 15,493 placed cells carry no module name. We tried regions
found by instance name (run T6). They formed the slices but made the tile
worse: 17 to 23% more wire and hold misses at FF (-1.2 and -6.0 ps) before
any repair was tuned for them. The tile therefore keeps the placer's own
arrangement, which meets every limit (run T4), and the read path is checked
by flat timing in all twelve instances.

========================== ========== ======== ==============================
pins                       edge       layer    placement
========================== ========== ======== ==============================
``w_``, ``scan_in``        west       M4       each data bit at its slice's
                                               height
``e_``, ``scan_out``       east       M4       matched to the west pin of the
                                               same bit
``cfg_``, ``ctl_``,        north      M5       over the control band
``clk``, ``rst_n``,
``scan_en``
========================== ========== ======== ==============================

The pin order is a deliverable and gives every position. The north row of
the cluster is mirrored about the x axis, which keeps west and east and
moves the control band to the south, so the same pin plan serves both rows.

Cluster floorplan
~~~~~~~~~~~~~~~~~

The south row is placed R0 and the north row MX, so both rows' control edges
face the strip between them. Tiles in a row are separated by plain channels
of at most 10 um, which hold no logic. The input buffers fill a column west
of the first tiles and the output buffers a column east of the last, each at
the height of its row. The controller, the strip pipeline and the ring
endpoint fill the strip. The ring, clock, reset and scan pins are on the west
edge at the strip, except ``ring_out_`` and ``scan_out``, which are on the
east edge at the strip. Each ``sin_`` and ``sout_`` bit is at the height of
the tile pin it feeds or comes from.

With the tile side S, the channel c, the end column e and the strip s:

    width  = 6 S + 5 c + 2 e

    height = 2 S + s

The plan's estimate was 6 x 78 + 5 x 10 + 2 x 18.5 = 555 um by
2 x 78 + 29 = 185 um. With the measured tile (S = 61.29 um), channels of
c = 5.24 um, end columns of e = 25.49 um and a strip of s = 12.42 um the
floorplan script gives 444.9 by 135.0 um, 60,062 um2 and 3.30:1 (run C1).
The end columns are sized for 40% of their area in the top's own cells and
the strip for 35%. At first they were sized for 60% and 50% (430.2 um wide,
run C0), but the clock tree, repair and hold buffers then filled the strip's
ends and global routing overflowed there.
The estimate below was made at the plan's tile size. The two credit buffers of one
row hold about 1,200 flip-flops, about 800 um2 at 68%, which is about 10 um
of a 78 um column. The rest of the 18.5 um takes the wiring from the edge
pins to the buffers and from the buffers to the tile pins. The strip height
is what the 3:1 outline leaves (555 / 3 = 185). At the tile's 0.17 um2 a
cell, the top's own cells need about 5,000 um2 at 68%, against about
21,900 um2 in the strip and end columns, so the top's placement is not
tight. The tiles cover 12 x 78 x 78 = 73,008 um2 of the 102,675 um2
outline.

Clock tree
----------

Inside a tile the skew is at most 60 ps, and the registers at the stream
pins arrive within 30 ps of the tile's mean. The tile's insertion delay is
175 ps at SS, 127 ps at TT and 101 ps at FF on the routed tile, with
19 ps of skew (run T4), and its timing views carry it.

``clk`` enters on the west edge at the strip. A trunk runs to the middle of
the strip, and a balanced tree from there reaches the twelve tile clock pins
and the top's own registers. The tree is balanced to the tiles' register
arrivals, not their clock pins. The twelve tiles are copies of one layout
and share one insertion delay, so the tree reaches their clock pins
together, and the top's own registers get that insertion delay added as
extra latency. Across the cluster the skew is at most 120 ps, and the mean
arrivals of two neighbouring tiles in a row differ by at most 30 ps. Flat
timing checks the hops and the paths between the top and the tiles at both
corners. ``ring_clk`` has its own small tree at the west end of the strip.

Hops
~~~~

A hop runs from the east output register of one tile, across the channel,
into the west input register of the next, and no stage can be added there.
It gets the cycle less the setup uncertainty, 709 - 21 = 688 ps. We split it
as follows:

================================================= ======
share                                             ps
================================================= ======
sending tile, register to east pin                288
channel and the skew between the two tiles        92
receiving tile, west pin to register with setup   308
================================================= ======

The sending tile's share covers the clock-to-output of 73 ps and its
register arriving up to 30 ps late. The channel's share covers a few ps of
wire and the 30 ps between neighbouring tiles' means. The receiving tile's
share covers its delay cells, which are about 130 ps at SS, the setup of
24 ps and its register arriving up to 30 ps early.

Hold is the hard side. Against the receiving tile's mean clock arrival, the
sending register can be clocked up to 60 ps early, 30 ps from its spread
about its own tile's mean and 30 ps between the two tiles' means. Its
clock-to-output at FF is about 35 ps, or 33 ps early derated. The earliest
that a west input can change is then

    -30 - 30 + 33 = -27 ps,

which the tile constraints round to a minimum input delay of -30 ps. The
receiving tile meets hold inside itself, with delay cells between the west
pin and the input register. Those cells must cover 30 ps of early data, its
own register arriving up to 30 ps late and 8 ps of hold uncertainty, which
is 68 ps, or about 72 ps after the 5% early derate. That is about two of the
kit's longest hold buffers (HB4xp67, about 35 ps each at FF) on each of the
132 west stream inputs, under 30 um2 in all. The scan inputs get the same
treatment, because the chains hop from tile to tile in the same way.

Power grid
----------

The tile has M1 and M2 rails under the cell rows and M5 straps every
5.4 um, which are also its supply pins. The M5 straps drop straight to the
rails. Our first grid plan had M4 straps under them as well, but the grid
builder could not join them to the rails (it left a band of rows
unconnected, or removed every M2 to M4 via). The tile does not need them.
Its routed drop is 0.32% of the supply (run T4), a third of the tile's 1%
share below, and the M4 tracks they would take stay free for signal
routing. At the cluster, M6 and M7 straps run over the tiles
and drop to their M5 pins, and the top's own cells in the strip and end
columns get M1 and M2 rails too. M8 and M9 carry a mesh that is fed at bump
positions, which the layout states.

The static drop is at most 3% of the supply on each rail, measured from the
bumps to the cells. A cell in a tile sees the drop in the cluster grid from
the bump to the tile's pins plus the drop in the tile grid from the pin to
the cell, and the two add. We split the limit as follows:

========= ======== ====================== ============================
level     limit    at 0.7 V (typical)     from, to
========= ======== ====================== ============================
tile      1%       7 mV                   tile supply pins, cells
cluster   2%       14 mV                  bumps, tile pins and cells
total     3%       21 mV                  bumps, cells in a tile
========= ======== ====================== ============================

The cluster takes the larger share, because its current is that of all
twelve tiles and it carries it over the whole 445 um length.

Layers
------

========= ================= ================ ==========================
level     signals           power            supply pins
========= ================= ================ ==========================
tile      M1 to M5          M1, M2, M5       M5
cluster   M1 to M7, over    M1, M2, M6 to M9 set by the layout
          tiles M6 and M7
          only
========= ================= ================ ==========================

Budgets
-------

Each budget below is derived above or is one of the project's locked limits.

=============================== ============================== =========================
budget                          value                          checked by
=============================== ============================== =========================
logic in a pipeline stage       about 500 ps at SS             placed timing at SS
one-cycle store read with       RD stage, in all twelve        flat timing
bypass                          instances
hop setup and hold              688 ps, hold met inside the    flat timing, both corners
                                receiving tile
pass-through latency            at most 3 cycles a tile and    testbench assertions
                                20 a row (design 2 and 15)
lane throughput                 ``lane_busy_pct`` >= 88.8      workload, both benches
link throughput                 ``link_busy_pct`` = 100        workload, both benches
clock skew                      60 ps tile, 120 ps cluster,    sign-off clock check and
                                30 ps stream registers to      own skew script
                                tile mean, 30 ps between
                                neighbouring tiles
static IR drop                  1% tile, 2% cluster            sign-off IR check at each
                                                               level
SLVT share                      at most 28% of cells           own script
routing layers                  as in `Layers`_                sign-off routing check
tile outline                    68% of the scanned cell area   own floorplan check
cluster outline                 about 3:1                      own floorplan check
=============================== ============================== =========================

RTL freeze
----------

The RTL is frozen at commit ``6a72ea3``, whose controller change was the
last. Both levels were routed and signed off on it (runs T4 and C1), and
the flat timing, the benches and the model checks ran on it. A later change
to ``rtl/`` needs a reason from a report, a review or a failing test, given
in its commit and in the runs' records. The port registers and the 9-entry
input buffers (`Credit buffers`_) are such a change, made for the first
signed-off layout's worst setup path.

The outline at the freeze:

============ ===================================== =============== ==========
level        outline                               area            run
============ ===================================== =============== ==========
vtc_tile     61.29 x 61.29 um, 67.8% of the core   3,756 um2       T1, T4
             filled at placement
vtc_cluster  444.9 x 135.0 um (3.30:1): channels   60,062 um2      C1
             of 5.24 um, a strip of 12.42 um and
             end columns of 25.49 um
============ ===================================== =============== ==========


Release 1.1: lane saturation flags
----------------------------------

Release 1.1 adds the SATURATE register (Interface, "SATURATE"), so that a
program can tell that a write-back was clamped. Everything else of the tile
and the cluster behaves as in release 1.0. The change is a functional ECO on
the released layouts. Release 1.0's RTL, model, benches and flow scripts stay
as they are, and ``make`` still rebuilds both 1.0 databases from them. The
1.1 changes to the RTL, the model and the benches are patches in ``eco/``,
which ``make`` applies to a copy of the sources in the build folder.

In the RTL each lane reports its clamp path as ``saturate_set``, which is
``round_load`` and (``below_range_q`` or the 32767-with-round-bit test that
the RS stage already uses). The register block keeps one sticky flop a
lane, cleared by reset and by a write of 1, with the set winning, and reads
it at 0x16. No cluster RTL file changes. The cluster's 1.1 design file,
bench and sign-off take the patched tile RTL.

The layout change is a script on the routed 1.0 tile
(``flow/scripts/eco_saturate.tcl``). It finds the RS, address, request and
read data registers by their RTL names and builds the new logic from their
outputs:

- the clamp path of each lane from ``shifted_q``, ``round_q``,
  ``below_range_q``, ``above_range_q`` and ``rs_valid_q`` (ten gates),
- the address decode of 0x16 and the write of it (six gates),
- each lane's flag flop with its set, clear and reset (three gates),
- the read term, joined to the read word ahead of the 1.0 gate that applies
  the reset to each read data flop, so that the reset path keeps its 1.0
  timing (one gate a lane).

The new cells are placed beside what they serve, with every 1.0 cell
locked. Filler is taken out only in a window around each group of new
cells, and the gaps are filled again after routing. The four flops join
the nearest clock leaf that no clock gate stops, and their scan enable is
that of the read data flops beside them. They go into the scan chain ahead
of the nearest scan flop, which makes that chain four flops longer. Hold at
FF is checked on every new path, and a delay cell goes ahead of an endpoint
with less than 10 ps. The changed nets lose their wires and are routed
again. The script's report gives the cells, places, nets and slacks of each
run.

Each level has a 1.1 sign-off configuration (``signoff/vtc_tile_eco.toml``,
``signoff/vtc_cluster_eco.toml``) with the locked limits of 1.0, a frozen
table against the 1.0 database and targets for the change. The targets were
set from the plan before the first sign-off run:

============== ====================== ======================================
level          figure                 target
============== ====================== ======================================
vtc_tile       cells added            at most 70 (4 flops, about 60 gates,
                                      hold delay cells)
vtc_tile       cells moved, resized   0
vtc_tile       nets rerouted          at most 200
vtc_cluster    cells added, moved     0
vtc_cluster    nets rerouted          0
============== ====================== ======================================

The tile keeps its ports, pin order, outline and placement, and its clock
tree changes only by the four new sinks, which the frozen table lists. The
cluster keeps everything of its own and takes the tile's new GDS, LEF and
timing views. Equivalence is proved between the ECO netlist and a synthesis
of the patched RTL.

Release 1.2: the 1.50 GHz grade
-------------------------------

Release 1.2 is release 1.1 laid out again at 1.50 GHz (period 666 ps) at
both levels, with the same function, outlines, pins and pin order. A chip
can take either grade with the same abstract. Every other target of this
specification stands, and releases 1.0 and 1.1 stay buildable with their
own constraints, which keep every value.

Both levels are laid out anew from the release 1.1 sources with the 1.0
floorplan, grid, pin, clock and scan scripts and the grade's constraints
(``constraints/vtc_tile_1500.sdc``, ``constraints/vtc_cluster_1500.sdc``).
Time is taken first by threshold swaps to SLVT on the failing paths, which
keep the footprint, then by sizing, and last by a restructure of the RTL
that keeps every register. Flip-flops stay LVT, because an SLVT scan flop's
clock-to-output at FF is about 4 ps shorter, most of the tile's hold margin
on a bare Q-to-SI hop. The grade's netlists are proved equivalent to the
release 1.1 RTL.

The hop has 666 - 21 = 645 ps, and 92 ps stay for the channel and the skew
between two tiles, as at 1.41 GHz. On release 1.1's routed tile the worst
hop paths took 203 ps from the east register to the pin and 259 ps from the
west pin to the register with setup. The 91 ps left over are shared
equally:

================================================= ======= ========
share                                             1.41    1.50 GHz
================================================= ======= ========
sending tile, register to east pin                288     248
channel and the skew between the two tiles        92      92
receiving tile, west pin to register with setup   308     305
tile ``w_`` and ``scan_in`` input delay           380     340
tile ``e_`` and ``scan_out`` output delay         400     397
================================================= ======= ========

The control edge also has 645 ps, from the strip's register stage across
about 20 um of strip to a tile's register. At 1.41 GHz the tile's control
delays were 330 ps on each side, so the tile could take 358 ps and the
28 ps of wire was counted on neither side. The grade counts the wire once,
outside the tile: the strip side takes 308 ps, the wire 28 ps and the tile
309 ps, so the tile's control input and output delays (``cfg_``, ``ctl_``,
``rst_n`` and ``scan_en``) are 308 + 28 = 336 ps. On release 1.1's tile the
worst control path (``rst_n`` into ``u_regs.ctl_error``) took 333 ps, so it
is one of the paths that the grade must improve.

The crossing bounds of the cluster (one period of the capturing clock) and
the bound on ``rst_n`` follow the period, and so does the func mode's scan
port budget of a fifth of the period (133 ps). The stream ports keep the
frame fabric's 320 ps, which leaves 325 ps from the pin to the port
register.

Dynamic power scales with the clock, from 109.8 mW at TT to about 117 mW,
so the cluster's IR drop moves from 1.63% to about 1.74% of its 2%. Both
grade design files give the benches 0.666 ns, so the workload, the power
and the IR drop are those of 1.50 GHz.

Each level has a sign-off configuration for the grade
(``signoff/vtc_tile_1500.toml``, ``signoff/vtc_cluster_1500.toml``) with
the locked limits, a goal of at most 0.666 ns on the functional period, and
a frozen table against the 1.0 layout of its level that keeps ports, pins,
pin order and outline.

Release 1.3: spare cells
------------------------

Releases 1.1 and 1.2 have no spare cells, so once their base layers are
made, a change of function needs a new mask for every layer. Release 1.3
lays out both grades again from the release 1.1 sources with groups of
spare cells, so that the next release can be a change of metal and via
layers alone. The function, outlines, pins, pin order, budgets and each
grade's constraints stay as released, and releases 1.0, 1.1 and 1.2 still
build byte for byte, because only the release 1.3 flows run the spare step.

A group holds 18 LVT cells at their smallest drive, side by side in two
rows:

=============== ====== ========================================================
cell            count  connection
=============== ====== ========================================================
``SDFHx1``      1      ``D`` tied low, ``CLK`` on the free-running tree, in a
                       scan chain of its clock
``INVxp33``     2      inputs tied low
``NAND2xp33``   3      inputs tied high
``NOR2xp33``    3      inputs tied low
``NAND3xp33``   1      inputs tied high
``NOR3xp33``    1      inputs tied low
``AOI21xp33``   1      inputs tied low
``AOI22xp33``   1      inputs tied low
``OAI22xp33``   1      inputs tied high
``XOR2xp5``     1      inputs tied low
``BUFx2``       1      input tied low
``TIELOx1``     1      drives the group's low net
``TIEHIx1``     1      drives the group's high net
=============== ====== ========================================================

The mix follows the SATURATE change of release 1.1, whose set logic needs
mostly two- and three-input NAND and NOR gates once its ``OR4`` gates are
split. Every logic output is left open. Each group has its own tie cells,
so a later change can take any input off its tie without touching another
group. Cells are named ``spare_<group>_<cell>_<n>`` (``spare_g07_nand2_1``),
groups from ``g00``.

``flow/scripts/spare_cells.tcl`` adds the groups after the tap cells, so
after the floorplan's dead-logic removal and tie repair, and places them
FIXED on their grid before global placement. The logic and tie cells and
the tie nets are marked do-not-touch, so that no later step removes or
resizes them. The flop can't be, because the scan stitch, the tree builder
and hold repair must connect its ``SI`` and ``CLK``, but every flow bars
``SDF*`` from repair, so its size holds too. Because its clock pin hangs on
the clock's root net before the tree is built, the tree is balanced with it
and a later change never touches the clock.

The tile's core is 60.21 um square and gets a centred grid of 5 by 5 groups
at a fifth of the core (12.04 um), each snapped to the nearest row boundary
and site. The corners and the middle of four groups are then 12.04 um from
a group's centre, so every placed cell's centre must be within 12.5 um
(Manhattan) of a group's centre. The 25 groups are 450 cells, which add
about 1.3 points of utilization.

The cluster gets 19 groups. Two ``clk`` groups sit in the strip over each
of the six strip stages, at a quarter and three quarters of their tile
column's width, and three sit in each end column beside the credit buffers,
at a sixth, a half and five sixths of the core's height. One ``ring_clk``
group sits in the strip at the middle of column 1, where the ring
endpoint's registers are placed, with its flop in the ring chain, so that a
later change on ``ring_clk`` has a flop of its own clock and needs no
crossing into the ``clk`` chains. Every standard cell of the top must be
within 40 um (Manhattan) of a ``clk`` group's centre.

Spare cells count in every cell figure. The four layouts are signed off
with the locked limits in their own configurations, ``vtc_tile-spare`` and
``vtc_cluster-spare`` at 1.41 GHz and ``vtc_tile-1500-spare`` and
``vtc_cluster-1500-spare`` at 1.50 GHz (a goal of at most 0.666 ns), each
with a frozen table against the 1.0 layout of its level that keeps ports,
pins, pin order and outline. The netlists are proved equivalent to the
release 1.1 RTL with ``scan_en`` at 0, where no spare cell can reach a port
or a register of the design. ``scripts/check_spares.py`` checks the groups
on each placed and routed layout: every group complete, tied and FIXED on
its grid point, every spare flop a sink of its clock's free-running tree in
a chain of that clock, and both distance rules.

Release 1.4: accumulator saturation in SATURATE
-----------------------------------------------

Release 1.4 gives the SATURATE flags a second cause. Bit k is also set when
lane k's 40-bit accumulator saturates, so that a program learns that a MAC
chain lost its sum even where the write-back shift brings the clamped value
back into int16 (Interface, "SATURATE"). Everything else of the tile and
the cluster behaves as in release 1.3. The change is made on the routed
release 1.3 layouts of both grades from their spare cells. No cell is added,
removed, moved or resized, and only the metal and via layers change.
Releases 1.0 to 1.3 stay as they are. The 1.4 changes to the RTL, the model
and the benches are patches in ``eco/metal/``, which ``eco/metal.mk``
applies to a copy of the release 1.1 sources, and the four 1.4 design files
(``designs/*_metal.json``) take that copy and its model.

The accumulator saturates when the AC stage writes ACC_MAX or ACC_MIN
because the sum left the 40-bit range. In the RTL that is the lane's
existing ``overflow`` in a cycle in which the accumulator takes a sum, with
``accumulate_valid`` high, ``accumulate_kind`` below 2 (neither HOLD nor
CLR) and ``rst_n`` high. A MUL adds its product to zero and cannot
overflow, so in practice only a MAC sets the bit. An accumulator already at
ACC_MAX that adds a positive product saturates again and sets the bit
again. The bit records the saturation and not the write-back that later
uses the accumulator, so a clear in between leaves it clear unless that
write-back clamps.

Two kinds of register are added, both on the free-running ``clk`` with no
clock gate and no reset:

===================== ============================ ==========================================
register              place                        input
===================== ============================ ==========================================
``sum_taken_q``       each lane, ``g_lane[k]``     ``rst_n && accumulate_kind != CLR
                      ``.u_lane``, leaves the      && !overflow``, every cycle
                      lane inverted as
                      ``overflow_held``
``overflow_valid_q``  ``vtc_tile``, beside the     ``accumulate_valid && accumulate_kind < 2
                      sequencer                    && rst_n``, the AC stage's qualifier
===================== ============================ ==========================================

``sum_taken_q`` is the select of the accumulator's input that takes the
sum: out of reset, not CLR, and no overflow. Synthesis folds ``overflow``
into this select, so the routed 1.3 tiles have no net that carries
``overflow`` alone, but each lane of both grades has the select itself on
the net that drives its 40 input multiplexers, and the lane register takes
that net with no gate in front of it. The qualifier already excludes reset
and CLR, so in the next cycle ``overflow_held & overflow_valid_q`` is the
lane's overflow in a cycle in which AC wrote the accumulator. It is a second
set term of that lane's flag in ``vtc_tile_regs``, beside the 1.1
``saturate_set``::

   saturate_q <= (saturate_q & ~saturate_clear) | saturate_set | (lane_overflow & {4{overflow_valid}});

Reset still wins over everything, and a set still wins over a clear in the
same cycle. Lanes at or above ``LANES`` tie the new term to 0, as they tie
``saturate_set``. The registers have no gate or reset because each of them
is to be a spare ``SDFHx1``, which hangs on the free-running tree with ``D``
as its only functional input. The spare flops are already sinks of that
tree and links of a scan chain, so the clock tree and the chain lengths stay
as in release 1.3.

For an operation issued in cycle t, AC is cycle t+3 (`Lane pipeline`_).
Both registers load at the end of t+3 and the flag is set at the end of
t+4, one cycle before a clamp of the same operation would set it at the end
of t+5. The read and clear cycles that follow are given in Interface,
"SATURATE". No cluster RTL file changes.

Spare mix for the next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only trial on the 1.50 GHz spare tile (run S3) found the pitch of
the groups sufficient, since no lane needed a second group, but the xp33
gates too weak on paths with little slack. It used all three NAND2 of every
group it touched, and a decode built from registers would need more NAND3
and NOR3 than a group holds. The next release that makes new base layers
should therefore place groups of 21 cells with this mix. It is not laid
out in release 1.4, whose layouts keep the 1.3 groups.

=============== ============== ==============
cell            1.3 group      next group
=============== ============== ==============
NAND2           3 ``xp33``     4 ``x1``
NOR2            3 ``xp33``     3 ``x1``
NAND3           1 ``xp33``     2 ``xp33``
NOR3            1 ``xp33``     2 ``xp33``
other cells     as in 1.3      as in 1.3
=============== ============== ==============

Release 1.5: power recovery
---------------------------

Release 1.5 lays out both levels of both grades again, with new base
layers, to spend at least 10% less power than release 1.4 on the bench
workload at TT. The function is release 1.4's, and the outlines, pins, pin
order, abstracts, each grade's constraints and budgets and the locked
limits stay as released. The goals are sign-off's ``power_mw`` of 7.59 mW
(tile) and 99.8 mW (cluster) at 1.41 GHz, and 8.30 mW and 108.8 mW at
1.50 GHz. Sign-off adds each tile's own figure twelve times to the
cluster's own logic, so with the tiles exactly at their goals the
cluster's own logic must save about 10.5% (9.62 to 8.60 mW at 1.41 GHz,
10.14 to 9.08 mW at 1.50 GHz).

The workload is release 1.4's. The 1.5 benches are the 1.4 benches and read
the same stimulus copies, and ``make check-workload`` compares those copies
with release 1.4's by MD5, together with the benches, the workload run and
its period, and the ``[power]`` settings of each 1.5 configuration against
its 1.4 configuration.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Run P1 split release 1.4's power by class, unit and register group. In the
1.50 GHz tile (9.23 mW) the clock tree took 1.54 mW, the flops 3.43 mW and
logic 3.34 mW. Most of that is real work, since the lanes' registers load
new data in 82% of cycles. Three things were not. The store's 1,024 flops
see 3.8% of clock edges, but their D pins followed the landing bus in every
cycle (0.30 mW in the flops). The lanes' shifter followed every
accumulation although the SH registers load in 20% of cycles. And 72
BUFx12f in the tree took 0.72 mW. In the cluster's own logic (10.1 mW),
the input buffers' FIFO entries see 0.9% of edges but their D pins took
the port data in every cycle (1.0 mW), the twelve swap counters saw every
edge for a change every few hundred cycles (0.34 mW), and timing repair
left 3,733 slew buffers (1.7 mW).

RTL changes
~~~~~~~~~~~

The patches are in ``eco/lp/rtl.patch``, which ``eco/lp.mk`` applies to a
copy of the 1.4 RTL (``build/lp/src``). Every output changes in the same
cycle as in release 1.4.

===================== ========================== ===============================================
module                register                   change
===================== ========================== ===============================================
``vtc_store``         each entry's               D is zero while the entry is not written; the
                      ``contents_q``             clock gate's enable is unchanged
``vtc_lane``          ``shifted_q``,             the shifter reads the accumulator only in a
                      ``round_q``,               cycle with ``shift_load``, the SH registers'
                      ``above_range_q``,         own gate enable; elsewhere it reads zero
                      ``below_range_q``
``vtc_in_buffer``,    FIFO ``entry_q``           the write data is zero unless a beat is pushed;
``vtc_out_buffer``                               each entry's gate enable is unchanged
``vtc_controller``    ``swaps[t]``, now          a ``vtc_clock_gate`` for each counter, enabled
                      ``g_swaps[t].count_q``     by ``!reset_n || start || tile_swap[t]``, test
                                                 enable on ``scan_en``
===================== ========================== ===============================================

The first three change a register's D only in cycles in which its clock
gate is closed, so the register's next value is release 1.4's in every
cycle. The swap counters get a new enable, which is low only when the
counter would keep its value. Both statements are proved (`Proofs of
release 1.5`_). The west input registers ``w_data_q`` (128 flops, every
edge, 0.38 mW at 1.50 GHz) and the cluster's port registers stay without a
gate, since the interface keeps those pins straight into their registers
(Credit buffers).

Layout settings
~~~~~~~~~~~~~~~

Both levels are synthesized from the copy with the workload's switching
priced: a record of the ports on the workload test drives synthesis, and
1% of power is worth 3% of area at 1.50 GHz (5% for the 1.41 GHz tile).
Placement, the tree and the repairs price the same workload's power. The
tree aims at a slew of 60 ps at the registers in place of the libraries'
33 ps, within the 60 ps limit at TT, which takes about a quarter of its
buffers away. At 1.50 GHz BUFx12f stays in the tree's list, which keeps the
tile's insertion and the cluster's port-register arrival at release 1.4's.
Power recovery downsizes cells on paths with slack after the global-route
repairs, towards the higher threshold only. The spare groups take the mix
given above for the next base layers. The cluster's end columns keep the
1.0 widths, so the outline and the bump feed points stay as released.

Proofs of release 1.5
~~~~~~~~~~~~~~~~~~~~~

A proof that pairs registers by name takes each register's output as free,
so a new enable that is low only when the register would keep its value
fails it although the design is right. The swap counters' invariant is
therefore proved first, on the 1.5 RTL, and the register-matched proof of
the 1.5 RTL against the 1.4 RTL may then assume it (``make proof-lp``). Both
run with ``scan_en`` low, with each clock-gate cell replaced by an enable
on the registers behind it (``(ENA | SE) ? D : Q``), which takes the gate's
enable to settle before the rising edge, as the gating check at SS makes it.

.. list-table:: Registers changed by release 1.5
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - register (1.5 name)
     - module
     - clock-gate enable
     - change
     - invariant
   * - ``g_entry[e].contents_q``, e = 0 to 15
     - ``vtc_store``, every tile
     - ``write_hit || (|land_hit)``, unchanged
     - D is 0 while the entry is not written (was ``land_data[0]``)
     - none: D differs only while the gate is closed
   * - ``u_fifo.g_entry[i].entry_q``, i = 0 to 8
     - ``vtc_in_buffer``, four a cluster
     - ``push && write_index == i``, unchanged
     - D is 0 unless ``push``
     - none, as above
   * - ``u_fifo.g_entry[i].entry_q``, i = 0 to 7
     - ``vtc_out_buffer``, four a cluster
     - ``push && write_index == i``, unchanged
     - D is 0 unless ``push``
     - none, as above
   * - ``shifted_q``, ``round_q``, ``above_range_q``, ``below_range_q``
     - ``vtc_lane``, every lane
     - ``shift_load``, unchanged
     - the shifter reads ``shift_load ? accumulator_q : 0``
     - none, as above
   * - ``g_swaps[t].count_q``, t = 0 to 11 (1.4: ``swaps[t]``)
     - ``vtc_controller``
     - ``!reset_n || start || tile_swap[t]``, new, test enable ``scan_en``
     - own clock gate for each count (was the free-running clock)
     - enable low implies that 1.4's next count, ``(!reset_n || start) ? 0
       : tile_swap[t] ? count_q + 1 : count_q``, equals ``count_q``

The invariant holds by induction (depth 1) on the 1.5 controller with every
input free. The matched proof then shows, for ``vtc_tile`` and for the whole
``vtc_cluster`` with its twelve tiles, that from any pair of states in which
every paired register agrees both releases give equal outputs and equal
next states, for every input and either clock (3,177 bit pairs in the tile,
44,554 in the cluster). On this RTL it needs no invariant, since the
counter's hold term uses the terms of its enable. With ``start`` dropped
from the counters' gate enable the chain stops at the invariant with a
counterexample (``make proof-lp-selftest``), and sign-off's ``faults`` of
both 1.5 clusters carries that fault. Shift mode is not compared. Sign-off's
``equiv`` and ``rtl`` prove each 1.5 netlist against the 1.5 RTL.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power on the workload at TT, in mW, from run P1 (release 1.4)
and run P3 (release 1.5), by the classes of ``scripts/power_table.py``. The
clusters' columns are their own logic; sign-off adds the tile's figure
twelve times. The tables by unit and register group are generated files in
``runs/power/``.

================ ============== ============== ================ ================
class            tile 1.41 GHz  tile 1.50 GHz  cluster 1.41 GHz cluster 1.50 GHz
================ ============== ============== ================ ================
clock tree       1.357 / 1.136  1.544 / 1.235  1.817 / 1.799    1.927 / 1.938
clock gates      0.089 / 0.088  0.092 / 0.098  0.062 / 0.072    0.066 / 0.076
flops            3.219 / 3.053  3.425 / 3.236  3.795 / 2.375    4.025 / 2.515
logic            3.131 / 2.634  3.340 / 2.826  0.864 / 0.529    0.905 / 0.585
repair buffers   0.361 / 0.252  0.541 / 0.302  1.922 / 1.617    2.120 / 1.627
hold buffers     0.097 / 0.106  0.110 / 0.139  0.540 / 0.492    0.445 / 0.516
port buffers     0.139 / 0.142  0.131 / 0.146  0.575 / 0.516    0.590 / 0.532
spare cells      0.045 / 0.045  0.048 / 0.048  0.032 / 0.032    0.034 / 0.034
total            8.438 / 7.457  9.232 / 8.030  9.607 / 7.433    10.113 / 7.824
sign-off figure  8.44 / 7.46    9.23 / 8.03    110.9 / 96.9     120.9 / 104.2
================ ============== ============== ================ ================

By unit at 1.50 GHz, the tile's store fell from 0.760 to 0.356 mW, its
lanes from 4.396 to 4.031 mW and its tree from 1.544 to 1.235 mW; the
cluster's input buffers fell from 4.580 to 3.591 mW, its output buffers
from 1.731 to 0.800 mW and its controller from 0.457 to 0.137 mW, while
its tree kept 1.94 mW, since the top keeps its latency to the tiles'
registers and its port-register arrival at release 1.4's.

Release 1.8: east-channel turns and the cluster stop on closed links
--------------------------------------------------------------------

Release 1.8 changes two rules of release 1.5 and nothing else in the
function. An east channel changes hands between the stream-out unit and
pass-through at the end of each block while both have a beat waiting
(Interface, "Switch and pass-through"), so a drain that always has a beat
ready cannot hold back a pass-through stream. STOP raises ``ctl_stop`` on
every tile at once, and a stopping landing finishes empty only on a closed
link: between beats the ``last`` wire of each link inside the cluster says
whether its sender has finished (Stopping, Controller and strip pipeline).
A stop therefore completes whatever numbers of blocks the two channels of a
row carried and whichever tiles produced them, a pass still computes the
blocks that it would have computed together without the stop, STATUS reads
stopped only once every beat has left on ``sout_``, and a configuration
write taken during a stop cannot change where a beat of the old program
goes. Releases 1.6 and 1.7 are replaced by 1.8. The patch is
``eco/fix/rtl.patch``, which ``eco/fix.mk`` applies to a copy of the 1.5 RTL
(``build/fix/src``).

====================== ============================================================
module                 change
====================== ============================================================
``vtc_switch``         ``pass_turn_q`` for each east channel: set when the drain
                       sends its beat with ``last`` while a pass-through beat waits
                       for the channel, cleared by the next pass-through beat or
                       when none waits; the drain does not take the channel while
                       it is set. ``west_closed`` from the west input registers
                       (``last`` without ``valid``). ``east_closed`` when the
                       channel lands or its west link is closed with the FIFO
                       empty, and the drain drives the other channel or
                       ``drain_done``; the east ``last`` register, now clocked
                       every cycle, carries it between beats.
                       ``channel_closed`` (west link closed, FIFO empty) for
                       each channel, and ``links_closed`` for both, which
                       replaces ``links_idle``
``vtc_stream_in``      a stopping landing that has not started finishes only with
                       ``west_closed`` and an empty FIFO
``vtc_controller``     STOP raises ``ctl_stop`` on all twelve tiles after the
                       16-cycle wait, and is complete once every tile reports
                       stopped for 16 cycles in a row
``vtc_in_buffer``      ``tile_last`` is 1 between beats while the buffer holds
``vtc_out_buffer``,    ``holding``, registered, while a beat waits in the FIFO;
``vtc_cluster``        column 5's stopped bits into the strip are low meanwhile
``vtc_sequencer``      a stopped tile with ``ctl_run`` and ``ctl_stop`` at 1 and a
                       block at the head of a landing FIFO starts a pass in the
                       stopping state without a swap, unless ``configured_q``
                       records a configuration write taken since it stopped;
                       ``ctl_stopped`` takes ``links_closed``
``vtc_tile_regs``,     ``configured`` (a write to PROG, PLEN, LAND or DRAIN taken);
``vtc_tile``           a ``LANDk`` write is taken only with ``channel_closed[k]``
                       (west link ``k`` closed, FIFO ``k`` empty);
                       ``drain_done`` is the tile idle or stopped with no drain
                       block open
====================== ============================================================

Both levels of both grades are laid out again with the settings of
release 1.7. The outlines, pins, pin order and abstracts of release 1.0,
each grade's constraints and budgets and the power goals of release 1.5
stay. The cluster's mean clock arrival at its stream port registers is
within 10 ps of 1.5's at SS and FF at both grades (-1.6 and +0.2 ps at
1.41 GHz, -2.5 and +3.7 ps at 1.50 GHz; ``make lp-checks-VARIANT`` in run
J1), so a chip takes release 1.8 of a grade in place of 1.5 without timing
its stream ports again. The 1.41 GHz tile's synthesis prices power at 7% of
area in place of 5%. The benches test both rules, stops with one
and with two producers whose blocks are still on their way, with unequal
numbers of blocks, with ``sout_`` held, and configuration writes during a
stop; the link model follows the stop (Protocol models, "Link model"); and
the run-control proofs and the swap-count invariant are proved again on the
copy.
