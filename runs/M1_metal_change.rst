M1: the release 1.4 change on both routed 1.3 tiles
===================================================

Release 1.4 sets a lane's SATURATE bit also when its accumulator saturates,
as a metal-only change on the routed 1.3 tiles. ``flow/scripts/metal_saturate.tcl``
runs on a copy of each grade's ``6_final.odb`` (``flow/metal.mk``), the
1.50 GHz tile first. These runs were made in the working tree between
commits ``c90c972`` and ``1cbd34e``, at six and then eight threads, each
followed by sign-off of the changed tiles. Every attempt that decided
something is below, the failed ones too.

No net carries the overflow
---------------------------

The plan has each lane register take ``overflow`` with no gate in front. The
script looks for existing nets by what they compute, evaluating the
Liberty functions of the cells ahead of the 40 ``accumulator_q`` D pins
against the lane's registers. Random register states almost never overflow
(the first search matched nets that are 0 in nearly every state), so the
states now put the accumulator near ``ACC_MAX`` or ``ACC_MIN`` with the
product's sign alike, and a fifth of them overflow. With those states:

============== ========================================= =============================================
grade          nets with ``overflow`` alone              nets with the sum select
============== ========================================= =============================================
1.50 GHz       none in any lane                          every lane, the INVx8 or AND2x6 that drives
                                                         the lane's 40 multiplexers (39 loads)
1.41 GHz       lanes 1 and 3; lane 0 inverted only;      every lane (AND2x6, BUFx6f, BUFx10 and
               lane 2 none                               AND3x2 nets)
============== ========================================= =============================================

Synthesis folds ``overflow`` into the select of the accumulator's input
(``rst_n && kind != CLR && !overflow``, the sum taken), so the plan's tap
does not exist. A gate that rebuilt ``overflow`` from its parts is what
R7-2 rules out, and a register that holds the complement would not pair in
equivalence. The RTL's lane register was therefore changed to take the sum
select (``sum_taken_q``), which the qualifier of the next cycle turns back
into the overflow (the qualifier already excludes reset and CLR). Each lane
register now takes the strongest net in the tile, with no gate, and the AC
path loses almost nothing at the tap: 

=============================== ============ ============ ============ ============
AC path into ``accumulator_q``  lane 0       lane 1       lane 2       lane 3
=============================== ============ ============ ============ ============
1.50 GHz before / after (ps)    26.2 / 26.1  29.7 / 29.6  33.1 / 32.2  20.0 / 20.0
1.41 GHz before / after (ps)    24.6 / 24.6  25.1 / 25.1  28.5 / 28.5  22.0 / 22.0
=============================== ============ ============ ============ ============

Failed attempts and their fixes
-------------------------------

- 1.50 GHz, first attempt: the qualifier register took group g22, the group
  that lane 2's flag had used in run S3, so lane 3's flag went to g20, 27 um
  from its inputs, and its D missed setup by 3.8 ps at SS. The flags now pick
  their groups before the qualifier, which then takes g20, and the flag D's
  worst slack is +19.3 ps.
- 1.41 GHz, first attempt: a hold buffer on an original flag's output led to
  the next scan input, and the script moved it to the new flag with the read
  gate, so chain 3 ended after 285 flops. The trial's chain count had not
  seen such cases (it stopped at any buffer that also fed logic and read
  59, 69, 33 and 450), so the count now follows buffers and inverters to the
  nearest scan input and reads 799 in every chain, and loads that lead to a
  scan input stay on the original flag.
- 1.41 GHz, sign-off ``electrical`` of the changed tile: six pins over the
  0.32 ns slew limit at SS (worst 0.365 ns), on two nets driven by ``xp33``
  cells: lane 0's select from g04 to its flag in g16 (72 um) and the clear
  enable from g20 to four flag groups (97 um). A net whose wire from its
  driver's group exceeds 60 um is now driven through that group's BUFx2,
  which takes two more spare cells at 1.41 GHz and none at 1.50 GHz. The 1.50
  GHz nets were 36 and 48 um.
- Equivalence, register by register, against a synthesis of the 1.4 RTL: the
  paired mode pairs by name, so the used spare flops are renamed in the
  proof's copy of the netlist to the registers that the change script lists
  (``spare_registers.txt``), and the free spares and the original flags,
  which only drive scan inputs, are removed once the scan inputs are tied
  low. Without the synthesis hints the run against the RTL found no
  relation between the registers; with them it passes in 5 s.
- The cluster's frozen check refused a DEF copied from 1.3 ("frozen.start is
  the final layout itself"). The 1.4 DEF is written afresh from the 1.3
  database, as release 1.1 does.

The change
----------

At both grades the script takes nine spare flops, each in its own group,
and their gates (report ``build/vtc_tile/reports/asap7/vtc_tile/<grade>/metal_saturate.rpt``)::

   1.50 GHz: spare cells used: 42 (inv 7, sdfh 9, aoi21 4, nand2 8, nand3 5, nor2 4, oai22 4, nor3 1)
   1.41 GHz: spare cells used: 44 (buf 2, inv 7, sdfh 9, aoi21 4, nand2 8, nand3 5, nor2 4, oai22 4, nor3 1)
   1.50 GHz: tie cells that hold original pins: spare_g11_tielo_1 spare_g16_tielo_1 spare_g21_tielo_1
   1.41 GHz: tie cells that hold original pins: spare_g16_tielo_1 spare_g18_tielo_1 spare_g21_tielo_1
   scan chain lengths before: 799 799 799 799
   scan chain lengths after: 799 799 799 799

================================= ================= =================
figure                            1.50 GHz          1.41 GHz
================================= ================= =================
lane register groups              g05 g08 g23 g15   g04 g09 g19 g24
flag groups (lanes 0 to 3)        g16 g17 g22 g21   g16 g17 g21 g22
qualifier, clear enable           g20, g21          g20, g20
nets rewired                      101               105
worst flag D setup SS (ps)        +19.3             +23.6
worst lane register D setup SS    +43.6             +43.3
qualifier D setup SS              +44.2             +26.1
whole tile setup SS / hold FF     +19.3 / +2.2      +22.0 / +5.0
================================= ================= =================

The whole-tile figures are the script's own extraction; those of sign-off
are in runs M2 and M3. The worst hold at FF of the 1.50 GHz tile stays on
the scan hops behind the original flags, whose outputs now drive only
their scan inputs, as in run S3.
