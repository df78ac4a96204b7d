P7: more DRC draws of the release 1.5 clusters
==============================================

After the release run P6, five more draws of sign-off's ``drc`` alone
(``--seed`` 17 to 21, each with its own ``--out``) ran on each 1.5 cluster
in P6's checkout of ``fee4410``, at three threads and the lowest priority,
two to four side by side (2,510 to 2,780 seconds of ``drc`` a draw). Every
draw read the cluster DEFs of runs P3 and P4 (SHA-256 ``dbf29dcb`` at
1.41 GHz and ``05596de3`` at 1.50 GHz, MD5 ``7c1da6ac`` and ``2542f407``),
and every draw passed with 0 violations (104,679 to 106,506 stock markers,
which the deck's stock list counts apart). The GDS files that the draws
read differ in bytes from P4's, since each build writes its time into the
GDS header; the rest of them was not compared, because P4's build folder
was lost with that session's machine.

P4's own draws were lost with it too, so the windows that they reached are
taken from its record: ``scripts/drc_not_reached.py`` copies each list of
windows not reached from P4's record into ``runs/drc/`` (generated files,
with that script named in their header), and
``scripts/drc_windows.py --not-reached-before`` counts every other window
as reached before. It stops on a list line that is not ``(column, row)``
pairs and on a window outside the grid (tried once each), and
``drc_not_reached.py`` stops on a record without such a list (tried on
P3's record).

.. code-block:: text

   runs/drc/P4_not_reached_vtc_cluster-1500-lp.txt: 411 windows reached before
   .../drc_vtc_cluster_1500_lp_seed17/drc to seed21/drc: 126 windows each
   covered 458 of 630 windows
   runs/drc/P4_not_reached_vtc_cluster-lp.txt: 411 windows reached before
   .../drc_vtc_cluster_lp_seed17/drc to seed21/drc: 126 windows each
   covered 462 of 630 windows

==================== ============================= ================
layout               draws                         windows covered
==================== ============================= ================
1.41 GHz cluster     P3's, 2 to 16 (P4), 17 to 21  462 of 630
1.50 GHz cluster     P3's, 2 to 16 (P4), 17 to 21  458 of 630
==================== ============================= ================

Seed 17 alone reached 13 new windows at each grade, seeds 17 to 19 32 and
34, and seeds 17 to 21 47 and 51. Strip window (7, 6), which no draw of P4
reached, came in seed 17 at both grades, so every window of the strip
rows and of the end columns is now checked. Every window not reached (172
at 1.50 GHz, 168 at 1.41 GHz) lies over a tile's interior (columns 3 to
42, rows 0 to 5 and 8 to 13), where the tile's own 49 windows are all
checked at the tile level for both 1.5 tiles (run P4), while the top's M6
and M7 wiring over the tiles is checked only in the windows that were
drawn.

1.50 GHz cluster (``vtc_cluster-1500-lp``): rows from the top (row 13) to
the bottom (row 0), columns 0 to 44 from the west; ``#`` a checked window,
``.`` one that no draw reached:

.. code-block:: text

   13 ###.#.####....###.##.##...##.######.####.####
   12 ###.##.###..##.#########.#..###..############
   11 ####.#...####..##...##.#..#..##.######.#..###
   10 #####..####.#######...##.#.#.###..###.#######
    9 ############...#####..##.######..####.#######
    8 ###.#####.#...##.#.##.#..###.##.#....###.####
    7 #############################################
    6 #############################################
    5 #####.#..##.##.###...###.###.###...#####..###
    4 #########.#####.#.##.#.#.####.##....#####.###
    3 ###.###.#####.#..#.##..#.###......##..#..####
    2 ######.#........#.#....##########.##.##.#####
    1 ########..####.#.###..#.##.##.#..#######.####
    0 ######.#####.#####.#.#.#....#..#...##..##.###

The windows not reached (column, row):

.. code-block:: text

   (3, 3) (3, 8) (3, 12) (3, 13) (4, 11) (5, 5) (5, 10) (5, 13) (6, 0)
   (6, 2) (6, 10) (6, 11) (6, 12) (7, 3) (7, 5) (7, 11) (8, 1) (8, 2)
   (8, 5) (8, 11) (9, 1) (9, 2) (9, 4) (9, 8) (10, 2) (10, 12) (10, 13)
   (11, 2) (11, 5) (11, 8) (11, 10) (11, 12) (11, 13) (12, 0) (12, 2)
   (12, 8) (12, 9) (12, 13) (13, 2) (13, 3) (13, 8) (13, 9) (13, 11)
   (13, 13) (14, 1) (14, 2) (14, 5) (14, 9) (14, 11) (14, 12) (15, 2)
   (15, 3) (15, 4) (16, 1) (16, 3) (16, 8) (17, 2) (17, 4) (17, 11)
   (17, 13) (18, 0) (18, 3) (18, 5) (18, 8) (18, 11) (19, 2) (19, 5)
   (19, 10) (19, 11) (20, 0) (20, 1) (20, 2) (20, 4) (20, 5) (20, 9)
   (20, 10) (20, 13) (21, 1) (21, 2) (21, 3) (21, 8) (21, 9) (21, 10)
   (22, 0) (22, 2) (22, 3) (22, 4) (22, 11) (23, 1) (23, 8) (23, 13)
   (24, 0) (24, 3) (24, 4) (24, 5) (24, 8) (24, 9) (24, 10) (24, 11)
   (24, 12) (24, 13) (25, 0) (25, 11) (25, 13) (26, 0) (26, 1) (26, 10)
   (26, 12) (27, 0) (27, 11) (27, 12) (28, 3) (28, 5) (28, 8) (28, 10)
   (28, 11) (28, 13) (29, 0) (29, 1) (29, 3) (29, 4) (30, 0) (30, 3)
   (31, 1) (31, 3) (31, 8) (31, 9) (31, 11) (31, 12) (32, 0) (32, 1)
   (32, 3) (32, 4) (32, 5) (32, 9) (32, 10) (32, 12) (33, 0) (33, 2)
   (33, 3) (33, 4) (33, 5) (33, 8) (33, 10) (34, 0) (34, 4) (34, 5) (34, 8)
   (35, 4) (35, 8) (35, 13) (36, 2) (36, 3) (36, 8) (37, 0) (37, 3) (37, 9)
   (37, 10) (38, 0) (38, 11) (39, 2) (39, 3) (40, 1) (40, 3) (40, 5)
   (40, 8) (40, 11) (40, 13) (41, 0) (41, 4) (41, 5) (41, 11)

1.41 GHz cluster (``vtc_cluster-lp``), in the same form:

.. code-block:: text

   13 ###.#.####....###.##.##...##.######.####.####
   12 ###.##.###..##.#########.#..###..############
   11 ####.#...####..##...##.#..#..##.######.#..###
   10 #####..####.#######.#.##.#.#.####.###.#######
    9 ############...#####..##.######..####.#######
    8 ###.#####.#...##.#..#.##.###.##.#....###.####
    7 #############################################
    6 #############################################
    5 #####.#..##.##.###...###.###.###...#####..###
    4 #########.#####.#.####.#.####.##....#####.###
    3 ###.###.#####.#..#.##..#.###......##..#..####
    2 ######.#........#.#.#..##########.##.##.#####
    1 ########..####.#.###..#.##.##.#..#######.####
    0 ######.#####.#####.#.#.#....#..#...##..##.###

The windows not reached (column, row):

.. code-block:: text

   (3, 3) (3, 8) (3, 12) (3, 13) (4, 11) (5, 5) (5, 10) (5, 13) (6, 0)
   (6, 2) (6, 10) (6, 11) (6, 12) (7, 3) (7, 5) (7, 11) (8, 1) (8, 2)
   (8, 5) (8, 11) (9, 1) (9, 2) (9, 4) (9, 8) (10, 2) (10, 12) (10, 13)
   (11, 2) (11, 5) (11, 8) (11, 10) (11, 12) (11, 13) (12, 0) (12, 2)
   (12, 8) (12, 9) (12, 13) (13, 2) (13, 3) (13, 8) (13, 9) (13, 11)
   (13, 13) (14, 1) (14, 2) (14, 5) (14, 9) (14, 11) (14, 12) (15, 2)
   (15, 3) (15, 4) (16, 1) (16, 3) (16, 8) (17, 2) (17, 4) (17, 11)
   (17, 13) (18, 0) (18, 3) (18, 5) (18, 8) (18, 11) (19, 2) (19, 5)
   (19, 8) (19, 10) (19, 11) (20, 0) (20, 1) (20, 5) (20, 9) (20, 13)
   (21, 1) (21, 2) (21, 3) (21, 8) (21, 9) (21, 10) (22, 0) (22, 2) (22, 3)
   (22, 4) (22, 11) (23, 1) (23, 13) (24, 0) (24, 3) (24, 4) (24, 5)
   (24, 8) (24, 9) (24, 10) (24, 11) (24, 12) (24, 13) (25, 0) (25, 11)
   (25, 13) (26, 0) (26, 1) (26, 10) (26, 12) (27, 0) (27, 11) (27, 12)
   (28, 3) (28, 5) (28, 8) (28, 10) (28, 11) (28, 13) (29, 0) (29, 1)
   (29, 3) (29, 4) (30, 0) (30, 3) (31, 1) (31, 3) (31, 8) (31, 9) (31, 11)
   (31, 12) (32, 0) (32, 1) (32, 3) (32, 4) (32, 5) (32, 9) (32, 12)
   (33, 0) (33, 2) (33, 3) (33, 4) (33, 5) (33, 8) (33, 10) (34, 0) (34, 4)
   (34, 5) (34, 8) (35, 4) (35, 8) (35, 13) (36, 2) (36, 3) (36, 8) (37, 0)
   (37, 3) (37, 9) (37, 10) (38, 0) (38, 11) (39, 2) (39, 3) (40, 1)
   (40, 3) (40, 5) (40, 8) (40, 11) (40, 13) (41, 0) (41, 4) (41, 5)
   (41, 11)

Not run here: further draws. The tiles were not drawn again (49 of 49 at
both grades in P4).
