Runs
====

Each row is a layout or sign-off run that decided something. Slack and hold
are at the slow corner (SS) unless the row says otherwise, in ps. Overflow is
global routing's, and DRC counts the router's markers. Each run has a record
beside this page.

===== ============ ========= =============== ======= ====== ============ ======== ========= ===============================
run   level        commit    stage reached   WNS     TNS    hold         overflow DRC       area
===== ============ ========= =============== ======= ====== ============ ======== ========= ===============================
T1    vtc_tile     122c7ee   placement       +40.7   0      -42.0 [#]_   none     not run   3,756 um2 die, 67.8% utilized
T2    vtc_tile     aecb9b3   detailed route  +22.5   0      +10.1 (FF)   19 edges 0         73.3% utilized
T3    vtc_tile     aecb9b3   GDS, sign-off   +23.1   0      +5.3 (FF)    2 edges  0         2,562 um2 cells, 71%
T4    vtc_tile     aecb9b3   SIGNOFF PASS    +27.6   0      +4.6 (FF)    none     0         2,562 um2 cells, 71%
T5    vtc_tile     39d8116   SIGNOFF PASS    +27.6   0      +4.6 (FF)    none     0         2,562 um2 cells, 71%
C0    vtc_cluster  9aab9a0   placement       +4.7    0      +32.3 [#]_   none     not run   58,079 um2 die
C1    vtc_cluster  b976a5a   GDS, sign-off   +22.2   0      +7.7 (FF)    none     0         60,062 um2 die, 3,642 um2 cells
C2    vtc_cluster  0c869c1   SIGNOFF PASS    +4.4    0      +7.9 (FF)    none     0         60,062 um2 die, 3,646 um2 cells
C3    vtc_cluster  60bba0c   SIGNOFF PASS    +4.4    0      +7.9 (FF)    none     0         60,062 um2 die, 3,646 um2 cells
T6    vtc_tile     a trial   detailed route  +24.5   0      -6.0 (SS)    none     not run   lane-slice regions, not adopted
T7    vtc_tile     8e0bb8e   SIGNOFF PASS    +27.6   0      +4.6 (FF)    none     0         2,562 um2 cells, 71%
C4    vtc_cluster  8e0bb8e   SIGNOFF PASS    +49.6   0      +9.1 (FF)    none     0         60,062 um2 die, 3,829 um2 cells
R1    both         08fa168   release PASS    +49.6   0      +9.1 (FF)    none     0         release 1.0, tile and cluster
E1    tile 1.1     94d4ff3   SIGNOFF PASS    +27.6   0      +4.6 (FF)    none     0         ECO: 67 cells added, 0 moved, 71.4%
E1    cluster 1.1  94d4ff3   SIGNOFF PASS    +49.6   0      +9.1 (FF)    none     0         1.0 layout, 1.1 tiles, 0 changed
R2    both 1.1     fa1352a   release PASS    +49.6   0      +9.1 (FF)    none     0         release 1.1, tile and cluster
G1    tile 1.2     83e7374   sign-off        +25.2   0      +4.2 (FF)    none     0         666 ps, 72.8% utilized, 8.7% SLVT
G1    cluster 1.2  0302bed   sign-off        +64.5   0      +8.4 (FF)    none     0         666 ps, 1.0 outline, flops LVT
G2    both 1.2     0302bed   SIGNOFF PASS    +64.5   0      +8.4 (FF)    none     0         release 1.2, recorded, tile +25.2
R3    both 1.2     cbd13ff   release PASS    +64.5   0      +8.4 (FF)    none     0         release 1.2, tile and cluster
G3    both 1.1     cbd13ff   SIGNOFF PASS    +49.6   0      +9.1 (FF)    none     0         release 1.1 again, 1.0 DEFs equal
S1    tile 1.3     6d322b6   detailed route  +19.6   0      +5.6 (FF)    none     0         666 ps, 450 spare cells, 74.1%
S3    tile trial   6d322b6   metal-only ECO  +19.4   0      +2.2 (FF)    n/a      0         26 spares used, base layers held
S2    all 1.3      50f2803   SIGNOFF PASS    +67.2   0      +7.6 (FF)    none     0         release 1.3, recorded, 4 configs
R4    all 1.3      9af0375   release PASS    +67.2   0      +7.6 (FF)    none     0         release 1.3, both grades, both levels
S4    all 1.3      34251a4   DRC draws       n/a     n/a    n/a          n/a      0         tiles 49 of 49, 1.41 cluster 293/630
M1    tiles 1.4    1cbd34e   metal-only ECO  +19.3   0      +2.2 (FF)    n/a      0         1.50 GHz: 42 spares used, 101 nets
M2    all 1.4      1cbd34e   SIGNOFF PASS    +67.2   0      +7.6 (FF)    none     0         release 1.4, recorded, 4 configs
M3    all 1.4      c0369a7   release PASS    +67.2   0      +7.6 (FF)    none     0         release 1.4, both grades, both levels
M4    all 1.4      1cbd34e   DRC draws       n/a     n/a    n/a          n/a      0         tiles 49/49, clusters 203, 170/630
P1    all 1.4      3965cf2   power tables    n/a     n/a    n/a          n/a      n/a       9.23 and 8.44 mW tiles, by class
P2    all 1.5      409c0c1   power trials    +30.3   0      +3.3 (FF)    none     not run   1.50 GHz tile 8.03 mW, 13 steps
P3    all 1.5      409c0c1   SIGNOFF PASS    +22.2   0      +7.7 (FF)    none     0         release 1.5, recorded, 4 configs
P4    all 1.5      409c0c1   DRC draws       n/a     n/a    n/a          n/a      0         tiles 49/49, clusters 411/630
K1    flow         409c0c1   content keys    n/a     n/a    n/a          n/a      n/a       fresh checkout rebuilt no stage
P5    CI           409c0c1   CI trial        n/a     n/a    n/a          n/a      n/a       60 passed, 4 failed and fixed, 56 min
P6    all 1.5      fee4410   release PASS    +22.2   0      +7.7 (FF)    none     0         release 1.5, both grades, both levels
P7    all 1.5      fee4410   DRC draws       n/a     n/a    n/a          n/a      0         clusters 462 and 458 of 630
F1    all 1.6      0eb14e6   SIGNOFF PASS    +27.7   0      +3.0 (FF)    none     0         release 1.6, recorded, 4 configs
F2    all 1.6      657c23a   release PASS    +27.7   0      +3.0 (FF)    none     0         release 1.6, both grades, both levels
H1    all 1.7      d025356   recorded        +22.1   0      +4.4 (FF)    none     0         release 1.7, recorded, 4 configs
H2    all 1.7      104da75   release PASS    +22.1   0      +4.4 (FF)    none     0         release 1.7, both grades, both levels
J1    all 1.8      89a11d1   SIGNOFF PASS    +24.0   0      +3.4 (FF)    none     0         release 1.8, recorded, 4 configs
J2    all 1.8      936dbbe   release PASS    +24.0   0      +3.4 (FF)    none     0         release 1.8, both grades, both levels
===== ============ ========= =============== ======= ====== ============ ======== ========= ===============================

.. [#] Before the clock tree, with ideal clocks. The west inputs carry a -30 ps
   minimum input delay, and hold repair after the tree adds the delay cells.
.. [#] Ideal clocks, tiles timed by their slow view.

T5 is the layout of T4, signed off again with the tile bench of commit
``3dd0308`` (mutants 30 of 30 and 20 of 20); every figure equalled the row
in ``runs/signoff.csv``.

C3 is the layout of C2, signed off again with the final cluster bench
(mutants 29 of 30 and 18 of 20): 30 checks passed, the record check among
them, with every figure within 2% of the row that C2 wrote.

T6 placed the tile in lane-slice regions in two trials; its row gives trial
B, and its record both, against the flow's own report of T4's layout.

T7 and C4 are one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``8e0bb8e``, with the cluster's port registers (C4's
record). The tile's figures equal T4's.

R1 is the release: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``08fa168``, with both levels passing the release bars, and the
DRC deck on the release layout with two more seeds. Its slack figures are the
cluster's.

E1 is release 1.1, the SATURATE register made as an ECO on the routed 1.0
tile: one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``94d4ff3``, which rebuilt the 1.0 databases, ran the ECO and signed off both
1.1 configurations (``vtc_tile-eco``, ``vtc_cluster-eco``).

R2 is release 1.1: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``fa1352a``, with both 1.1 configurations passing the release
bars. Its slack figures are the cluster's.

G1 is the first layout of release 1.2, the 1.50 GHz grade, at both levels
in the working tree, with the sign-off runs that showed it closed (only the
record check open). G2 is one ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of ``0302bed``, which rebuilt the 1.0 databases and the
grade's, signed off both grade configurations and ran the own checks. Its
slack figures are the cluster's.

R3 is release 1.2: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``cbd13ff``, run alone, with both grade configurations passing
the release bars.

G3 is ``make signoff-1.1`` from a clean checkout of ``cbd13ff``, after the
grade landed: both 1.1 configurations passed again, and the rebuilt 1.0 and
ECO DEFs equal those of run R2.

S1 is the 1.50 GHz spare tile of release 1.3, laid out and routed first, in
the working tree with the scripts of ``6d322b6``, before any other 1.3
layout. Its overflow column is a global route of its own from the
global-route database (``make spare-tile-overflow``).

S3 is the trial of a metal-only change on a copy of the S1 layout: the
SATURATE flags and their set and clear logic rebuilt from spare cells, the
base layers held (sign-off ``frozen``). It is a trial, not a release.

S2 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``50f2803``, run alone: the four release 1.3 configurations passed, with
the own checks of both grades, and the rebuilt 1.0, 1.1 and 1.2 DEFs kept
their checksums. Its slack figures are the 1.50 GHz cluster's.

R4 is release 1.3: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``9af0375``, run alone, with the four configurations passing
the release bars. Its slack figures are the 1.50 GHz cluster's.

S4 is the extra DRC draws of the release 1.3 layouts with ``--seed``,
tallied by ``scripts/drc_windows.py``.

M1 is the release 1.4 change on both routed 1.3 tiles, in the working
tree between ``c90c972`` and ``1cbd34e``, with the attempts that failed: no
net carried the overflow alone, a flag's group taken by the qualifier, a
scan hop cut, and two slow xp33 nets. Its figures are the 1.50 GHz tile's,
from the change script's own extraction.

M2 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``1cbd34e``, run alone: the four release 1.4 configurations passed, the own
checks passed once the mask comparison's missing prerequisite was added
(``e74f44f``), and the rebuilt 1.0 and 1.3 DEFs kept their checksums. Its
slack figures are the 1.50 GHz cluster's.

M3 is release 1.4: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``c0369a7``, run alone, with the four configurations passing
the release bars. Its slack figures are the 1.50 GHz cluster's.

M4 is the extra DRC draws of the release 1.4 layouts with ``--seed``,
tallied by ``scripts/drc_windows.py``.

P6 is release 1.5: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``fee4410``, run alone, with the four configurations passing
the release bars and every DEF checksum of run P3. Its slack figures are
the 1.50 GHz cluster's.

P7 is five more DRC draws of each 1.5 cluster in P6's checkout, tallied
with the windows that P4's record lists as not reached.

F1 is release 1.6, the repairs of the east-channel turn and of the stop,
laid out again at both grades and levels: one ``make signoff
SIGNOFF_ARGS=--record`` in the working tree at ``0eb14e6``, with the
layouts built from the same sources earlier in the session. Its slack
figures are the 1.50 GHz tile's setup and hold. Its record gives the three
tree settings that keep the stream port registers' clock arrival at 1.5's.

F2 is release 1.6, ``657c23a``, signed off with ``--release``: the
1.50 GHz grade by ``make signoff`` from a clean checkout, the 1.41 GHz
grade by ``signoff run`` in the working tree on F1's layouts.

H1 is release 1.7, the stop by columns with quiet landings, laid out again
at both grades and levels: ``make signoff SIGNOFF_ARGS=--record`` in the
working tree at ``d025356`` on layouts built earlier in the session, while
the benches were extended. Two cluster configurations failed one fault each
(a fault made equivalent by the repair, and a fault copy that the tree's
changes had spoiled); each cluster's faults passed 30 of 30 when run again
on the settled tree. Its slack figures are the 1.50 GHz cluster's setup and
the 1.41 GHz tile's hold.

H2 is release 1.7, ``104da75``, signed off with ``--release`` at both grades
by ``make signoff`` from a clean checkout with an empty build folder, whose
rebuilt DEFs equalled H1's.

J1 is release 1.8, the cluster stop on closed links, laid out again at both
grades and levels: ``make signoff SIGNOFF_ARGS=--record`` in the working
tree at ``89a11d1``. All four configurations passed; the SLVT count against
1.5 failed at both grades and stands in ``signoff/pending``. Its slack
figures are the 1.50 GHz tile's setup and the 1.41 GHz tile's hold. Its
record gives the layouts that came before it and the power setting of the
1.41 GHz tile.

J2 is release 1.8, ``936dbbe``, signed off with ``--release`` at both grades
by ``make signoff`` from a clean checkout with an empty build folder, whose
rebuilt DEFs equalled J1's.
