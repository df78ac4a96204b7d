Integration
===========

``vtc_cluster`` is delivered as one ASAP7 hard macro of 444.906 by 135.0 um.
The frame fabric abuts it on the west and east edges and exchanges four
64-bit stream channels with it on each side. A register ring that runs
through the clusters of the chip reaches its registers. The ports are
defined in Interface ("Cluster ports"). This page gives what the chip around
the macro must provide and keep to. Every view named here is built by
``make handoff`` from the finished layouts of both levels, into
``build/handoff/<release>/vtc_tile`` and ``build/handoff/<release>/vtc_cluster``,
and every figure without another source comes from that target. Figures
without a release are those of release 1.1.

The views are those of release 1.1, which adds the tile register SATURATE
(Interface, "SATURATE"). The macro's outline, pins, abstract, clocks, budgets
and floorplan are those of release 1.0, and the cluster's own layout is
unchanged. Only the tiles' layouts, netlists and timing views differ, by the
four flops and 63 cells of the ECO in each tile. A chip that integrated
release 1.0 takes the new GDS, netlists, SPEF and Liberty views and keeps
its floorplan. ``make handoff HANDOFF_RELEASE=base`` still builds the 1.0
views.

Grades
------

Release 1.2 is a 1.50 GHz grade of release 1.1. Both levels were laid out
again at a ``clk`` period of 666 ps, with the same outline, pins, pin order
and floorplan. The grades differ in their GDS, netlists, SPEF, Liberty views
and constraints, so a chip takes all of these from the folder of the grade
that it runs at, and never mixes the folders of two grades.

======= ========= ========== ============================ ================================
release ``clk``   folder     tile constraints             cluster constraints
======= ========= ========== ============================ ================================
1.1     709 ps    ``eco``    ``vtc_tile.sdc``,            ``vtc_cluster.sdc``,
                             ``vtc_tile_func.sdc``        ``vtc_cluster_shift.sdc``
1.2     666 ps    ``1500``   ``vtc_tile_1500.sdc``,       ``vtc_cluster_1500.sdc``,
                             ``vtc_tile_1500_func.sdc``   ``vtc_cluster_1500_shift.sdc``
======= ========= ========== ============================ ================================

The tile's shift constraints (``vtc_tile_shift.sdc``) are the same in both.
Each folder also holds its own chip SDC files, which state the grade's
period. Both grades share one abstract: ``make handoff`` builds and reads back
the views of both, then compares their LEF files statement by statement, and
the tile's and the cluster's abstracts are equal (``build/handoff/abstracts.txt``).
A floorplan made with one grade's LEF therefore holds for the other.
``make handoff HANDOFF_RELEASE=1500`` builds the grade alone.

Spare cells
-----------

Release 1.3 lays out both grades again with groups of spare cells, so that
a later fix of function can be made in metal and via layers alone. The
function, outline, pins, pin order and constraints of each grade are those
of release 1.1 (1.41 GHz, folder ``spare``) and release 1.2 (1.50 GHz,
folder ``1500_spare``), and the abstracts equal release 1.0's. The spare
cells are in the GDS, netlists and SPEF like every other cell.

A group holds 18 LVT cells: one ``SDFHx1``, two ``INVxp33``, three
``NAND2xp33``, three ``NOR2xp33``, one each of ``NAND3xp33``,
``NOR3xp33``, ``AOI21xp33``, ``AOI22xp33``, ``OAI22xp33``, ``XOR2xp5`` and
``BUFx2``, and a ``TIELOx1`` and a ``TIEHIx1`` of its own. Every logic input
is tied to the group's tie cells (the NAND and OAI inputs high, the others
low) and every logic output is open. The flop's ``D`` is tied low, its
``CLK`` is a leaf of the free-running clock tree and it sits in a scan
chain of its clock. Cells are named ``spare_gNN_<cell>_<n>``
(``spare_g07_nand2_1``), and every spare cell is FIXED.

The tile has 25 groups (450 cells) on a 5 by 5 grid at a fifth of its core,
so every cell of the tile is within 12.5 um (Manhattan) of a group. The
cluster has 19 groups of its own (342 cells): two over each strip stage,
three in each end column and one on ``ring_clk`` in the strip, and every
cell of the top is within 40 um of a ``clk`` group. The group centres
below are those of the routed layouts. Both grades place their groups
alike.

.. include:: spare_groups_tile.rst

.. include:: spare_groups_cluster.rst

A metal-only change takes spare cells off their ties and wires them, and
disconnects the cells that it replaces and ties their inputs, in metal and
vias alone. A spare flop that is taken into use keeps its clock leaf and its
place in the scan chain, so the chains keep their order. The tile's and the
cluster's chains are each one flop per group longer than in releases 1.1
and 1.2:

========== ============== ===================== =====================
chain      clock          release 1.3           releases 1.1 and 1.2
========== ============== ===================== =====================
0 to 7     ``clk``        4,794 (six tile       4,746 to 4,776
                          chains of 799)
8          ``clk``        6,291                 6,273
9          ``ring_clk``   169                   168
========== ============== ===================== =====================

In release 1.3 every tile chain holds 799 flops (3,196 registers in four
chains, 25 of them spare), so all eight tile chains of the cluster are
equal. The flop of the ``ring_clk`` group is in chain 9, so a change on
``ring_clk`` takes a flop of its own clock and needs no lockup latch.

Release 1.4
-----------

Release 1.4 sets a lane's SATURATE bit also when its 40-bit accumulator
saturates (Interface, "SATURATE"). Software that clears SATURATE inside an
accumulation chain should read it first, because the bit records the
saturation and not the write-back that later uses the value. The change is
made in metal on the routed 1.3 layouts of both grades (folders ``metal``
at 1.41 GHz and ``1500_metal`` at 1.50 GHz). No cell is added, removed,
moved or resized, every base layer of the tile's GDS equals 1.3's, and the
cluster's own layout is that of 1.3 on every layer. A chip that integrated
a 1.3 grade takes the new tile GDS (or the cluster GDS, which holds it),
netlists, SPEF and Liberty views of the same grade and keeps its floorplan,
constraints and abstract.

In each tile the change takes nine spare flops, each from its own group,
and 33 spare gates at 1.50 GHz or 35 at 1.41 GHz, and ties the inputs of
the original flags and of the cells that served them alone to the tie nets
of three groups. The change script lists the spare cells that 1.4 uses in
``spare_used.txt`` beside the tile's layout, and ``spare_registers.txt``
names the register that each used flop holds:

============================ =================== =============================================
function                     flops               gates
============================ =================== =============================================
lane register (sum select)   4, one group each   an INV each, and at 1.41 GHz a BUFx2 for lane
                                                 0, whose flag lies 72 um away
AC qualifier                 1                   NAND3 and two INV
flag with set and clear      4, one group each   two NAND2, NAND3, AOI21, NOR2 and OAI22 a
                                                 lane; one NOR3 for the clear, buffered at
                                                 1.41 GHz
============================ =================== =============================================

Nine of the tile's 25 groups lend cells, and 16 keep every cell free. Every
group keeps its AOI22 and XOR2, two NOR2 and, but for the clear's group, its
NOR3. The masks that change are those of M2 to M5 and V1 to V4 at both
grades (``build/masks/<grade>.rpt`` from ``make metal-masks-<grade>``), so
wafers of a 1.3 grade held after M1 can take 1.4. The cluster's own spare
groups are all free.

Release 1.5
-----------

Release 1.5 has the function of release 1.4 and spends less power on the
same work. Both levels of both grades are laid out again, with new base
layers (folders ``lp`` at 1.41 GHz and ``1500_lp`` at 1.50 GHz). The
outlines, pins, pin order and abstracts are those of release 1.0, and each
grade keeps its constraints and budgets, so a chip that integrated a grade
of 1.4 takes every view of 1.5 of that grade (GDS, netlists, SPEF, Liberty)
and keeps its floorplan, grid, constraints and abstract.

The cluster's mean clock arrival at its stream port registers stays within
10 ps of release 1.4's at SS and FF in each grade, so a chip keeps its
balance of the frame fabric. ``make handoff`` compares the Liberty views'
mean register arrival and every stream port's arcs with those of 1.4 of the
same grade (``build/handoff/<grade>/previous_release.txt``), beside the
abstracts against 1.0's. In the hand-off of run P6 the mean arrival of
``clk`` moved by 7.1 ps at SS and 4.9 ps at FF at 1.41 GHz, and by 0.3 and
0.5 ps at 1.50 GHz; that of ``ring_clk``, which the comparison lists
without a limit, moved by 10.0 ps at SS at 1.50 GHz and by 2.7 ps at
1.41 GHz, against its period of 10 ns. Single stream port arcs moved by up to 96.3 ps at
1.41 GHz and 82.3 ps at 1.50 GHz (both a ``sout_data`` setup arc at SS),
since each layout buffers its ports in its own way (``sin_data`` needs
20 ps more setup on average at SS at 1.50 GHz). Every port still meets
the specification's budgets, which sign-off holds, so a chip that times the
fabric against those budgets keeps its margins; one that times against
1.4's views must take 1.5's.

The spare groups take the mix of 21 cells with x1 NAND2 and NOR2
(Specification, "Spare mix for the next base-layer release"), placed by the
same grid as in 1.3.

Release 1.8
-----------

Release 1.8 changes two rules of release 1.5: an east channel changes hands
between the drain and pass-through at the end of each block while both wait
(Interface, "Switch and pass-through"), and STOP asks every tile at once and
completes on closed links, whatever numbers of blocks the channels of a row
carried and whichever tiles produce them, once every beat has left on
``sout_`` (Interface, "Cluster address map"). A fabric that met 1.5's rules
meets 1.8's, and it must keep taking beats on ``sout_`` for a STOP to
complete. A tile outside ``RUN_MASK`` drops a ``LANDk`` write while the
streams of the running tiles pass through it on that channel ("Stop,
reprogram and restart"). Both levels of both grades are laid out again
(folders ``fix`` at 1.41 GHz and ``1500_fix`` at 1.50 GHz) with the
outlines, pins, pin order, abstracts, constraints and budgets of 1.5, so a
chip that integrated a grade of 1.5 takes every view of 1.8 of that grade.

``make handoff`` compares 1.8 with 1.5 of the same grade. The mean arrival
of ``clk`` at the registers stays within its limit of 10 ps: in the
hand-off of run J1's layouts it moved by +0.5 ps at SS and +1.4 ps at FF at
1.41 GHz, and by -3.5 and +2.4 ps at 1.50 GHz. That of ``ring_clk``, listed
without a limit, moved by up to 21.4 ps at SS against its period of 10 ns.
Single stream port arcs moved as each layout buffers its ports in its own
way, and every port still meets the specification's budgets, which
sign-off holds, so a chip that balanced its fabric against 1.5 keeps that
balance with 1.8.

Hand-off views
--------------

=================== ============================================ ==========================================
view                cluster                                      tile
=================== ============================================ ==========================================
GDS                 ``vtc_cluster.gds``, with the twelve tiles'  ``vtc_tile.gds``
                    layouts merged under ``vtc_tile``
LEF abstract        ``vtc_cluster.lef``                          ``vtc_tile.lef``
Liberty             ``vtc_cluster_slow.lib`` (SS),               ``vtc_tile_slow.lib``, ``_typical.lib``,
                    ``_typical.lib`` (TT), ``_fast.lib`` (FF)    ``_fast.lib``
netlist             ``vtc_cluster.v`` with fill, decap and tap   ``vtc_tile.v`` and ``vtc_tile_logic.v``
                    cells, ``vtc_cluster_logic.v`` without them
SPEF                ``vtc_cluster_slow.spef``,                   ``vtc_tile_slow.spef``,
                    ``vtc_cluster_fast.spef``                    ``vtc_tile_fast.spef``
SDC                 ``sdc/vtc_cluster.sdc`` (func),              ``sdc/vtc_tile_func.sdc``,
                    ``sdc/vtc_cluster_shift.sdc``, and the       ``sdc/vtc_tile_shift.sdc``
                    chip's ``sdc/vtc_cluster_chip_func.sdc`` and
                    ``sdc/vtc_cluster_chip_shift.sdc``
extracted timing    ``timing/vtc_cluster_ss.rpt``, ``_ff.rpt``,  ``timing/vtc_tile_ss.rpt``, ``_ff.rpt``
                    ``timing/flat_summary.txt``,
                    ``timing/view_comparison.txt``
pins                ``vtc_cluster_pins.csv``                     ``vtc_tile_pins.csv``, and the pin plan's
                                                                 order in ``vtc_tile_pin_order.csv``
=================== ============================================ ==========================================

``build/handoff/<release>/MANIFEST.txt`` lists every file of a release with
its size and SHA-256.
The Liberty views hold the functional mode (``scan_en`` at 0). The platform
has one RC corner, so each level's one extraction is delivered under both
corner names.

The target reads every view back before it writes the manifest. The LEF and
Liberty files of both levels are read into OpenROAD, where each macro must
have the same signal pins in its abstract and in all three timing views, and
each is linked in a shell netlist. The routed netlists are read with their
SPEF into OpenSTA at SS and FF, and the timing reports above come from those
sessions. Each chip SDC file is read back the way a chip uses it: sourced
from a stand-in chip SDC on a shell that holds the cluster's hand-off
netlist as ``u_cluster``, with its SPEF. Any warning while it is read fails
it, and so does any unconstrained endpoint or port without a delay that
``check_setup`` reports, a stated period other than the grade's, and any
path of a reset or between ``clk`` and ``ring_clk`` that has no bound, misses
it or keeps a hold check (``build/handoff/<release>/sdc_read_back.txt``).
The cluster's GDS must hold twelve placed ``vtc_tile`` cells with their own
layout, and no empty cell. ``make handoff-selftest`` shows each of
these checks failing on a broken copy of its input.

Pins
----

All 693 signal pins are on M4, at the west and east edges. Their exact
positions are in ``vtc_cluster_pins.csv`` (name, direction, edge, layer, x
and y in um), written from the routed layout.

=============================================== ====== ======= ===================================
pins                                            edge   count   y (um)
=============================================== ====== ======= ===================================
``sin_valid``, ``sin_last``, ``sin_data``,      west   268     channels 0 and 1 from 1.2 to 49.1,
``sin_credit``                                                 interleaved; 2 and 3 from 85.9
                                                               to 133.8
``ring_in_valid``, ``ring_in_data``,            west   82      62.5 to 70.3, between the rows
``ring_cluster_id``, ``clk``, ``ring_clk``,
``rst_n``, ``ring_rst_n``, ``scan_en``,
``scan_in``
``sout_valid``, ``sout_last``, ``sout_data``,   east   268     as the ``sin_`` channels
``sout_credit``
``ring_out_valid``, ``ring_out_data``,          east   75      62.5 to 69.6
``scan_out``
=============================================== ====== ======= ===================================

The north and south edges have no signal pins. Each pin is a 0.024 by
0.24 um shape that touches the edge, on the M4 track grid.

Clocks
------

============== ============== ============ ===========================================
clock          func           shift        source
============== ============== ============ ===========================================
``clk``        709 ps         10 ns        the chip's core clock, which also clocks
               (1.41 GHz),                 the frame fabric on both sides
               666 ps in 1.2
``ring_clk``   10 ns          10 ns        the register ring's clock, asynchronous
                                           to ``clk``
============== ============== ============ ===========================================

The stream ports have no synchronizer, so the frame fabric must run on
``clk``. Both clocks must run while either reset is asserted. Outside the
resets either clock may stop while no ring request is in progress.

The macro's own tree inserts the delay below between its clock pin and the
mean arrival at its registers. The Liberty views give it as the clock tree
path of each clock pin, with the 5% late derate of the constraints, so a
timer with propagated clocks adds it to every arc. The chip's tree must
drive ``clk`` at the macro this much ahead of the frame fabric's registers.

============== ======= ======= =======
clock          SS      TT      FF
============== ======= ======= =======
``clk``        336.4   252.1   204.8
``ring_clk``   147.0   111.1   90.6
============== ======= ======= =======

(Mean register arrival in ps, ``timing/insertion.txt``. Release 1.2 gives
357.3, 268.5 and 218.7 for ``clk``, and 156.5, 118.9 and 97.7 for
``ring_clk``.)

Port timing
-----------

The macro was closed to budgets that count from the mean clock arrival at its
registers, not from its clock pin:

================================== ===================== ===================== ================= =====
ports                              input delay           output delay          driver            load
================================== ===================== ===================== ================= =====
``sin_*``, ``sout_credit``         0 to 320 ps                                 BUFx2_ASAP7_75t_L
``sout_*``, ``sin_credit``                               0 to 320 ps                             4 fF
``ring_in_*``, ``ring_cluster_id`` 0 to 5 ns                                   BUFx2_ASAP7_75t_L
``ring_out_*``                                           0 to 5 ns                               10 fF
``scan_in``, ``scan_out``          a fifth of the period a fifth of the period BUFx2_ASAP7_75t_L 4 fF
================================== ===================== ===================== ================= =====

For example, a beat that the frame fabric launches toward ``sin_data`` must
reach the pin at most 320 ps after the mean clock arrival, and must not
change before it. In the other direction, ``sout_data`` is stable at least
320 ps before the next edge. ``ring_cluster_id`` is static. The budgets are
repeated as comments in the chip's SDC files (see "Chip constraints").

Seen from the clock pin, the Liberty views give the following arcs, the worst
of each group at zero input slew. A negative setup time means that the data
may arrive after the edge at the pin.

========================================= ============ ======== ======= ======== =======
inputs                                    clock        setup SS hold SS setup FF hold FF
========================================= ============ ======== ======= ======== =======
``sin_valid``, ``sin_last``, ``sin_data`` ``clk``      -99.4    280.7   -83.3    179.7
``sout_credit``                           ``clk``      -127.9   237.4   -94.2    154.7
``ring_in_valid``, ``ring_in_data``       ``ring_clk`` 435.2    82.2    216.3    54.8
``scan_in[0]`` to ``scan_in[8]``          ``clk``      -36.3    235.8   -46.0    151.3
``scan_in[9]``                            ``ring_clk`` -34.4    93.7    -28.0    63.0
========================================= ============ ======== ======= ======== =======

============================================ ============ ======= ======== ======= ========
outputs, clock to output                     clock        late SS early SS late FF early FF
============================================ ============ ======= ======== ======= ========
``sin_credit``                               ``clk``      552.7   419.0    319.9   247.7
``sout_valid``, ``sout_last``, ``sout_data`` ``clk``      629.9   432.1    359.9   255.3
``ring_out_valid``, ``ring_out_data``        ``ring_clk`` 773.2   394.1    422.2   224.3
``scan_out[0]`` to ``scan_out[8]``           ``clk``      664.4   442.1    377.8   262.1
``scan_out[9]``                              ``ring_clk`` 532.2   466.5    296.2   260.2
============================================ ============ ======= ======== ======= ========

(Times in ps, ``timing/view_comparison.txt``, the views timed in a shell
with the cluster's constraints and no uncertainty.)

Every stream input goes from its pin through port buffers straight into a
port register of its own, at most 4.7 um from the pin (``make
check-ports-cluster``), so the input arcs are those of one flip-flop and the
hold buffers in front of it.

The same comparison times every port again flat, through both levels' routed
netlists and parasitics, and the views must agree within 5 ps. The largest
difference is 1.30 ps (``ring_out_data[53]``, setup at SS). The resets are
left out of the limit: their budgets ignore clock latency, which a timing
view can't express, and their views read 316.6 ps (``rst_n``) and 137.7 ps
(``ring_rst_n``) more slack than flat timing at SS. No scan chain ends on a
register that drives an output port, since the view would then give that
port the slower arc of the shared net.

The comparison reads the views with the constraints' 5% derate in force, as
the chip's timing will, and the figures above hold with it.

Chip constraints
----------------

The chip sources ``sdc/vtc_cluster_chip_func.sdc`` or
``sdc/vtc_cluster_chip_shift.sdc`` once its own clocks exist, with
``cluster_cells`` set to its instances of the macro. Each file states the
periods that its bounds and budgets use (``vtc_cluster_clk_period`` and
``vtc_cluster_ring_period``), holds ``scan_en`` of each instance by case
analysis and carries the macro's own exceptions for each instance:

============================================ ======================== ==========
paths                                        bound                    hold check
============================================ ======================== ==========
from the chip through ``rst_n``              one ``clk`` period       cut
from the chip through ``ring_rst_n``         one ``ring_clk`` period  cut
``ring_clk`` registers to ``clk`` registers  one ``clk`` period       cut
``clk`` registers to ``ring_clk`` registers  one ``ring_clk`` period  cut
============================================ ======================== ==========

The bounds count without clock latency. The resets are named by the
instance's pins. A chip can't name the macro's own clocks, so the ring
handshake is named by its registers' clock and data pins as the hand-off
netlist names them (45 paths toward ``clk`` and 35 toward ``ring_clk``).
Those names belong to one layout, so a grade's chip SDC fits only that
grade's netlist. An instance timed by its Liberty view shows none of these
paths, and the file sets the handshake bounds only on an instance that holds
the netlist.

The read-back at SS meets every bound with the hand-off netlist:

==================================== ============= =============
paths, func mode                     1.1 slack     1.2 slack
==================================== ============= =============
``rst_n`` to its synchronizer        551.9         521.6
``ring_rst_n`` to its synchronizer   9903.9        9885.6
``ring_clk`` to ``clk``              521.2         433.5
``clk`` to ``ring_clk``              9650.8        9712.5
==================================== ============= =============

(Setup slack in ps, ``logs/chip_sdc_func.log``.) Without the bounds, the
read-back of release 1.1 times the crossing as if the clocks were related,
with -548.6 ps of setup toward ``ring_clk`` and -151.7 ps of hold toward
``clk``, and ``make handoff-selftest`` shows it failing on such a file.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be
held low for at least 4 ring cycles (57 core cycles at 709 ps, 61 at
666 ps) with both clocks running. What each reset clears alone is given in
Interface ("Resets of the cluster"). For the ring master the outcome is:

- After ``rst_n`` alone, a request that was outstanding is answered with
  ERROR, even a write that reached some or all of its tiles, and the master
  sends it again.
- After ``ring_rst_n`` alone, a request in progress gets no response, so the
  master must give up on it and send it again.

Each reset enters a two-stage synchronizer, and its path to the first stage
is held to one period of that clock. The chip SDC files carry that bound.

Frame fabric
------------

The link protocol is that of Interface ("Stream links"), and the figures
below are those of Interface ("Integration rules"). The frame fabric must
keep to these rules:

- It takes the core reset with the cluster, and its link logic leaves reset
  within 16 cycles of the cluster's credit buffers. Those leave reset 4
  cycles after ``rst_n`` rises (5 when the synchronizer resolves late), so
  the fabric must leave reset no later than 20 cycles after ``rst_n`` rises.
  While in reset its receivers return no credit and drop any beat, and its
  senders hold 0 credits. After reset its receivers wait 16 cycles and then
  pulse one credit a cycle, once for each entry of their FIFO.
- Its own share of each credit round trip is at most 7 cycles: from a pulse
  on ``sin_credit`` to the beat on ``sin_`` that spends it, and from a beat
  on ``sout_`` to its pulse on ``sout_credit``. The cluster's port registers
  add 2 cycles on each side, so the loop is 9 cycles.
- Each input buffer holds 9 entries and returns 9 initial credits, so the
  fabric's sender counts up to 9 credits on each ``sin_`` channel.
- Its receive FIFO on each ``sout_`` channel needs 9 entries to take a beat
  every cycle, because the registered ``sout_credit`` adds a cycle to that
  loop, and it may hold at most 15, because the macro's credit counter
  toward it counts to 15.
- It sends whole blocks. A block that has started ends with ``last``.
- Each block has exactly as many beats as the landing descriptor of the tile
  that lands it. Otherwise that tile sets an ERROR bit.
- It keeps taking beats on ``sout_`` during a stop, because the tiles drain
  every landed block before they report stopped.

Register ring
-------------

The ring runs through the clusters of the chip, ``ring_out_`` of one into
``ring_in_`` of the next, and each cluster adds one ring cycle.
``ring_cluster_id`` is tied to a different value at each cluster. The frame
format and the address map are in Interface ("Ring frames" and "Cluster
address map"). The address is the target in bits 15:12 and the register in
bits 5:0, so tile 7's ``LAND0`` is 0x7011, ``PLEN`` of every tile is 0xC010
and the controller's ``STATUS`` is 0xD002.

The ring master must leave at least one slot in every sixteen empty, because
a response waits for an empty slot. A cluster takes one request at a time.
A request that reaches a busy cluster comes back to the master as a request
with status RETRY, and the master sends it again. A request for a cluster
number that no cluster has comes back unchanged. A response comes back with
status ERROR for an address with no target, a read of the broadcast target,
or a request outstanding when the core side was reset. A write answered
ERROR after a core reset may have reached some or all of its tiles, so the
master sends it again.

Writes are posted. A write's response says OK once the write has been sent
to the tile, whether or not the tile took it. A tile that is not idle or
stopped drops a write to its program or descriptors and sets bit 0 of its
``ERROR``, which shows in the controller's ``ERRORS``.

Stop, reprogram and restart
---------------------------

The program buffer has no reset, so every tile that will run must be
programmed before the first START. To change programs or descriptors while
the cluster runs:

#. Write 0x2 (STOP) to ``CTRL`` (0xD000).
#. Read ``STATUS`` (0xD002) until bits 1:0 read 3 (stopped). The input
   buffers hold new blocks meanwhile, and the frame fabric must keep taking
   results on ``sout_``, since the stop completes only once every beat has
   left on ``sout_``. Every block that left the input buffers is landed,
   computed and drained, whatever numbers of blocks the two channels of a
   row were sent and whichever tiles produce the blocks that a tile lands,
   and a pass computes block j of one landing channel with block j of the
   other as it would have without the stop.
#. Write the new ``PROG``, ``PLEN``, ``LAND0``, ``LAND1`` and ``DRAIN`` of
   each tile, or of every tile at once through the broadcast target.
#. Read ``ERRORS`` (0xD003). For a tile whose bit is set, read its ``ERROR``
   (0x0015 to 0xB015), repeat any dropped write and clear the bits by
   writing 1.
#. Write ``RUN_MASK`` (0xD001) if the set of running tiles changes.
#. Write 0x1 (START) to ``CTRL``. The tiles are released east to west, then
   the input buffers, and the swap counts start again from 0.

Configuration writes may also be sent while the stop is in progress. A tile
takes them once it has stopped, and a ``LAND0`` or ``LAND1`` write only once
that channel's west link is closed with nothing left in its FIFO, so that no
beat of the old program changes its way (Interface, "Registers"). A tile
that is still running or stopping, or whose channel still holds or waits for
such a beat, drops the write and sets ERROR bit 0, so step 4 sends it again.
A tile outside ``RUN_MASK`` takes ``PROG``, ``PLEN`` and ``DRAIN`` writes
while the cluster runs, as in every release, but drops a ``LANDk`` write
while the streams of the running tiles pass through it on that channel.

Scan
----

The macro has 10 scan chains, from ``scan_in`` on the west edge to
``scan_out`` on the east edge. In shift mode ``scan_en`` is 1 and both clocks
run at 100 MHz. In func mode ``scan_en`` must be 0. The lengths below are
those that the scan check (``make check-scan``) traces in the routed
netlists of both levels.

========== ============== ========== =================================================
chain      clock          flops      path
========== ============== ========== =================================================
0 to 3     ``clk``        4,746 to   chain 0 to 3 of each tile in row 0, west to east
                          4,776
4 to 7     ``clk``        4,746 to   chain 0 to 3 of each tile in row 1, west to east
                          4,776
8          ``clk``        6,273      the strip and the credit buffers
9          ``ring_clk``   168        the registers on ``ring_clk``
========== ============== ========== =================================================

In release 1.1 chain 3 of each tile holds the four SATURATE flops too
(796 flops, against 791 to 792 in the others), so cluster chains 3 and 7
hold 4,776 and the others 4,746 to 4,752. Chain 8 is the longest, so a load takes 6,273 shift cycles (62.7 us at
100 MHz). Chain 8 inverts and the others do not. The chip gives each scan port a fifth of the shift period
on its side of the macro, as the shift constraints do.

Release 1.3 adds one spare flop a group to these chains: every tile chain
holds 799 flops, cluster chains 0 to 7 hold 4,794, chain 8 holds 6,291 and
chain 9 holds 169, so a load takes 6,291 shift cycles (section "Spare
cells").

Power and layers
----------------

The macro's supply pins are ``VDD`` and ``VSS``. Each is given in the LEF by
its straps on M8 and M9, 1.6 um wide, with an 8 um pitch for each supply and
``VSS`` 4 um from ``VDD``. The mesh is fed from bumps of 16 um on a 35 um
grid, 13 columns by 4 rows centred on the die, alternating ``VDD`` and
``VSS``. The feed points under each bump, on the M9 straps of its supply,
are listed in ``signoff/vtc_cluster_power.toml``, which the floorplan script
writes.

Of the 3% of static drop that the specification allows from the bumps to the
cells, the tile takes 1% and the cluster's own grid 2%. Sign-off measured
0.32% in the tile (run T7) and 1.62% from the bumps in the cluster (run C4).
The drop ahead of the bumps is the chip's own.

The macro uses M1 to M7 for signals and the grid, and M8 and M9 for the
supply mesh. The abstract obstructs M1 to M7 over the whole outline. On M8
and M9 only the supply straps are drawn, as pins, and the space between them
is left open in the abstract, but the bumps land on those straps, so the
chip must not route signals over the macro on any layer.

Placement
---------

The pins lie on the west and east edges only, where the frame fabric abuts.
No other block may abut the north or south edge: the cell rails on M1 and M2
end there, and the abstract's obstructions reach 23 nm beyond the outline.
Keep chip cells one row (0.27 um) clear of those edges. The macro's height is
500 rows, so it sits on the chip's row grid.

What was not checked
--------------------

- The DRC deck samples windows. On the release layout three runs with
  different seeds covered 199 of the cluster's 630 windows together,
  with no violation (run R1). The rest was not checked.
  In release 1.3 every window of both spare tiles was checked, and eight
  draws covered 293 of the 1.41 GHz spare cluster's 630 windows, with no
  violation (run S4).
- ASAP7 has no LVS deck. LVS traced metal and vias to the cells' pins.
- Flat timing (``timing/flat_summary.txt``) covers the functional and shift
  modes at SS and FF. TT is timed only through the tile's views, and the
  cluster's TT view is not compared with flat timing.
- The chip SDC files are read back at SS alone, and only on a shell that
  holds the hand-off netlist. With the Liberty view in its place, the func
  file of release 1.1 was sourced once by hand, without a warning and with
  the ``rst_n`` bound in force. The hand-off does not repeat that.
- The hand-off views of release 1.1 come from the layouts that ``make
  eco-cluster`` builds, which the flow rebuilds exactly. Those of release 1.2
  come from the layouts of ``make grade-cluster``, taken as they were.
