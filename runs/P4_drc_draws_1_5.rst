P4: DRC draws of the release 1.5 layouts
========================================

Sign-off's ``drc`` check runs the deck on a sample of windows: 36 of a
tile's 49 and 126 of the cluster's 630. To cover every window of both 1.5
tiles we ran extra draws of ``drc`` alone with ``--seed``, each with its own
``--out`` (``build/signoff/drc_vtc_tile_<grade>_seedN``), at three threads
and the lowest priority, in the working tree between ``a73b1a0`` and
``409c0c1``. Its 1.5 DEFs equal those of run P3 (``5fbd5234``,
``b4fd350a``, ``7c1da6ac``, ``2542f407``). Every draw passed with 0
violations. ``scripts/drc_windows.py`` counted the windows from the clipped
GDS files that each draw keeps, with run P3's own draw copied beside them
(``build/signoff/p3_<configuration>_drc``):

.. code-block:: text

   p3_vtc_tile-1500-lp_drc and seeds 2 to 5: covered 49 of 49 windows, DRC WINDOWS PASS
   p3_vtc_tile-lp_drc and seeds 1 to 5:      covered 49 of 49 windows, DRC WINDOWS PASS
   p3_vtc_cluster-lp_drc and seed 2:         covered 173 of 630 windows
   p3_vtc_cluster-1500-lp_drc and seed 2:    covered 173 of 630 windows
   p3_vtc_cluster-lp_drc and seeds 2 to 16:      covered 411 of 630 windows
   p3_vtc_cluster-1500-lp_drc and seeds 2 to 16: covered 411 of 630 windows

==================== =========================== ================
layout               draws                       windows covered
==================== =========================== ================
1.50 GHz tile        P3's, 2 to 5                49 of 49
1.41 GHz tile        P3's, 1 to 5                49 of 49
1.41 GHz cluster     P3's, 2 to 16               411 of 630
1.50 GHz cluster     P3's, 2 to 16               411 of 630
==================== =========================== ================

A cluster draw took about 20 minutes at eight threads in run P3 and 34 at
three threads beside the CI trial (seed 2 of each grade, 0 violations).

Seeds 3 to 16 of both clusters were drawn later in the working tree, whose
cluster DEFs have run P3's MD5s (``7c1da6ac`` at 1.41 GHz, ``2542f407`` at
1.50 GHz). Every draw of a grade read the same files (the SHA-256 of each
input in the draws' ``report.json``: cluster DEF ``dbf29dcb`` and
``05596de3``, cluster GDS ``03d20ba6`` and ``a80b2a1b``, tile GDS
``481eb9c5`` and ``2e34cad9``, 1.41 and 1.50 GHz). Five draws ran side by
side at three threads each and the lowest priority, 33 to 35 minutes a draw
(about 2,090 seconds for ``drc`` alone), and six in the last round.
Every draw passed with 0 violations (``drc_violations`` 0; 103,868 to
106,840 stock markers, which the deck's stock list counts apart). The
window files of the finished draws were compressed (``window*.gds.gz``,
about a seventh of the size), which ``scripts/drc_windows.py`` reads too.

The sampler does not draw the windows evenly: the five columns at the ends
(the credit buffers) and the two rows of the strip come in nearly every
draw, and a window over a tile's interior far less often. The windows
covered at 1.50 and 1.41 GHz grew from 173 with two draws to 204 with
three, 267 and 247 with six and five, 331 and 349 with ten and eleven, 379
and 378 with thirteen, and 411 with sixteen. Both clusters reached 411 of
630 windows, over the 400 that release 1.5 asks for. Of the 219 windows
that no draw reached at each grade, 218 lie over the tiles' interiors
(columns 3 to 42, rows 0 to 5 and 8 to 13), where the tile's own 49 windows
are all checked at the tile level for both 1.5 tiles, while the top's M6
and M7 wiring over them is checked only in the windows that were drawn. The
other one is window (7, 6) in the strip, which no draw of either grade
reached; why the sampler leaves it out was not looked into.

1.50 GHz cluster (``vtc_cluster-1500-lp``): 411 of 630 covered, 219 not
reached. Rows from the top (row 13) to the bottom (row 0), columns 0 to 44
from the west; ``#`` a checked window, ``.`` one that no draw reached:

.. code-block:: text

   13 ###.#.###.....###.##.##...##.#.####.###..####
   12 ###.##.##......##..##.##....###..######.#####
   11 ####.#...####..##...##....#..##.#####..#..###
   10 ###....####.##.####...##...#.#.#..###.#.#.###
    9 ############...#####...#..###.#...###.#.#####
    8 ###.#####.#...##.#.##.#..###.##.#....###..###
    7 #############################################
    6 #######.#####################################
    5 ####..#..#..##..##...###.###.###...##.##..###
    4 ####.#.##.#####.#.##.#...####.#.....##.##.###
    3 ###.#.#.#.##..#..#.##..#.###......##..#..####
    2 ####.#.#........#.#......#######..##.##.#####
    1 ########..####.#.###....##.##.#..#######.####
    0 ###.##.#.###.#####.#.#.#....#..#....#..##.###

The windows not reached, as ``scripts/drc_windows.py`` lists them (column,
row):

.. code-block:: text

   (3, 0) (3, 3) (3, 8) (3, 10) (3, 12) (3, 13) (4, 2) (4, 4) (4, 5) (4,
   10) (4, 11) (5, 3) (5, 5) (5, 10) (5, 13) (6, 0) (6, 2) (6, 4) (6, 10)
   (6, 11) (6, 12) (7, 3) (7, 5) (7, 6) (7, 11) (8, 0) (8, 1) (8, 2) (8, 5)
   (8, 11) (9, 1) (9, 2) (9, 3) (9, 4) (9, 8) (9, 12) (9, 13) (10, 2) (10,
   5) (10, 12) (10, 13) (11, 2) (11, 5) (11, 8) (11, 10) (11, 12) (11, 13)
   (12, 0) (12, 2) (12, 3) (12, 8) (12, 9) (12, 12) (12, 13) (13, 2) (13,
   3) (13, 8) (13, 9) (13, 11) (13, 12) (13, 13) (14, 1) (14, 2) (14, 5)
   (14, 9) (14, 10) (14, 11) (14, 12) (15, 2) (15, 3) (15, 4) (15, 5) (16,
   1) (16, 3) (16, 8) (17, 2) (17, 4) (17, 11) (17, 12) (17, 13) (18, 0)
   (18, 3) (18, 5) (18, 8) (18, 11) (18, 12) (19, 2) (19, 5) (19, 10) (19,
   11) (20, 0) (20, 1) (20, 2) (20, 4) (20, 5) (20, 9) (20, 10) (20, 13)
   (21, 1) (21, 2) (21, 3) (21, 8) (21, 9) (21, 10) (21, 12) (22, 0) (22,
   1) (22, 2) (22, 3) (22, 4) (22, 9) (22, 11) (23, 1) (23, 2) (23, 4) (23,
   8) (23, 11) (23, 13) (24, 0) (24, 2) (24, 3) (24, 4) (24, 5) (24, 8)
   (24, 9) (24, 10) (24, 11) (24, 12) (24, 13) (25, 0) (25, 9) (25, 10)
   (25, 11) (25, 12) (25, 13) (26, 0) (26, 1) (26, 10) (26, 12) (27, 0)
   (27, 11) (27, 12) (28, 3) (28, 5) (28, 8) (28, 10) (28, 11) (28, 13)
   (29, 0) (29, 1) (29, 3) (29, 4) (29, 9) (30, 0) (30, 3) (30, 10) (30,
   13) (31, 1) (31, 3) (31, 4) (31, 8) (31, 9) (31, 11) (31, 12) (32, 0)
   (32, 1) (32, 2) (32, 3) (32, 4) (32, 5) (32, 9) (32, 10) (32, 12) (33,
   0) (33, 2) (33, 3) (33, 4) (33, 5) (33, 8) (33, 9) (33, 10) (34, 0) (34,
   4) (34, 5) (34, 8) (35, 0) (35, 4) (35, 8) (35, 13) (36, 2) (36, 3) (36,
   8) (37, 0) (37, 3) (37, 5) (37, 9) (37, 10) (37, 11) (38, 0) (38, 4)
   (38, 11) (39, 2) (39, 3) (39, 9) (39, 10) (39, 12) (39, 13) (40, 1) (40,
   3) (40, 5) (40, 8) (40, 11) (40, 13) (41, 0) (41, 4) (41, 5) (41, 8)
   (41, 10) (41, 11)

1.41 GHz cluster (``vtc_cluster-lp``): 411 of 630 covered, 219 not
reached. Rows from the top (row 13) to the bottom (row 0), columns 0 to 44
from the west; ``#`` a checked window, ``.`` one that no draw reached:

.. code-block:: text

   13 ###.#.###.....###.##.##...##.#.####.###..####
   12 ###.##.##......##...#.##....###..######.#####
   11 ####.#...####..##...##....#..##.#####..#..###
   10 ###....####.##.####.#.##...#.###..###.#.#.###
    9 ############...#####...#..###.#...###.#.#####
    8 ###.#####.#...##.#..#.#..###.##.#....###..###
    7 #############################################
    6 #######.#####################################
    5 ####..#..#..##..##...###.###.###...##.##..###
    4 ####.#.##.#####...##.#...####.#.....##.##.###
    3 ###.#.#.#.##..#..#.##..#.###......##..#..####
    2 ####.#.#........#.#.#....#######..##.##.#####
    1 ########..####.#.###....##.##.#..#######.####
    0 ###.##.#.###.#####.#.#.#....#..#....#..##.###

The windows not reached, as ``scripts/drc_windows.py`` lists them (column,
row):

.. code-block:: text

   (3, 0) (3, 3) (3, 8) (3, 10) (3, 12) (3, 13) (4, 2) (4, 4) (4, 5) (4,
   10) (4, 11) (5, 3) (5, 5) (5, 10) (5, 13) (6, 0) (6, 2) (6, 4) (6, 10)
   (6, 11) (6, 12) (7, 3) (7, 5) (7, 6) (7, 11) (8, 0) (8, 1) (8, 2) (8, 5)
   (8, 11) (9, 1) (9, 2) (9, 3) (9, 4) (9, 8) (9, 12) (9, 13) (10, 2) (10,
   5) (10, 12) (10, 13) (11, 2) (11, 5) (11, 8) (11, 10) (11, 12) (11, 13)
   (12, 0) (12, 2) (12, 3) (12, 8) (12, 9) (12, 12) (12, 13) (13, 2) (13,
   3) (13, 8) (13, 9) (13, 11) (13, 12) (13, 13) (14, 1) (14, 2) (14, 5)
   (14, 9) (14, 10) (14, 11) (14, 12) (15, 2) (15, 3) (15, 4) (15, 5) (16,
   1) (16, 3) (16, 4) (16, 8) (17, 2) (17, 4) (17, 11) (17, 12) (17, 13)
   (18, 0) (18, 3) (18, 5) (18, 8) (18, 11) (18, 12) (19, 2) (19, 5) (19,
   8) (19, 10) (19, 11) (19, 12) (20, 0) (20, 1) (20, 4) (20, 5) (20, 9)
   (20, 13) (21, 1) (21, 2) (21, 3) (21, 8) (21, 9) (21, 10) (21, 12) (22,
   0) (22, 1) (22, 2) (22, 3) (22, 4) (22, 9) (22, 11) (23, 1) (23, 2) (23,
   4) (23, 8) (23, 11) (23, 13) (24, 0) (24, 2) (24, 3) (24, 4) (24, 5)
   (24, 8) (24, 9) (24, 10) (24, 11) (24, 12) (24, 13) (25, 0) (25, 9) (25,
   10) (25, 11) (25, 12) (25, 13) (26, 0) (26, 1) (26, 10) (26, 12) (27, 0)
   (27, 11) (27, 12) (28, 3) (28, 5) (28, 8) (28, 10) (28, 11) (28, 13)
   (29, 0) (29, 1) (29, 3) (29, 4) (29, 9) (30, 0) (30, 3) (30, 13) (31, 1)
   (31, 3) (31, 4) (31, 8) (31, 9) (31, 11) (31, 12) (32, 0) (32, 1) (32,
   2) (32, 3) (32, 4) (32, 5) (32, 9) (32, 10) (32, 12) (33, 0) (33, 2)
   (33, 3) (33, 4) (33, 5) (33, 8) (33, 9) (33, 10) (34, 0) (34, 4) (34, 5)
   (34, 8) (35, 0) (35, 4) (35, 8) (35, 13) (36, 2) (36, 3) (36, 8) (37, 0)
   (37, 3) (37, 5) (37, 9) (37, 10) (37, 11) (38, 0) (38, 4) (38, 11) (39,
   2) (39, 3) (39, 9) (39, 10) (39, 12) (39, 13) (40, 1) (40, 3) (40, 5)
   (40, 8) (40, 11) (40, 13) (41, 0) (41, 4) (41, 5) (41, 8) (41, 10) (41,
   11)


Later note: run P7 drew seeds 17 to 21 of both clusters on P6's layouts,
whose DEFs are these, and reached 462 of 630 windows at 1.41 GHz and 458 at
1.50 GHz, window (7, 6) among them.
