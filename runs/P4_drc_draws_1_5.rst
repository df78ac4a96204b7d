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

==================== =========================== ================
layout               draws                       windows covered
==================== =========================== ================
1.50 GHz tile        P3's, 2 to 5                49 of 49
1.41 GHz tile        P3's, 1 to 5                49 of 49
1.41 GHz cluster     P3's, 2                     173 of 630
1.50 GHz cluster     P3's, 2                     173 of 630
==================== =========================== ================

A cluster draw took about 20 minutes at eight threads in run P3 and 34 at
three threads beside the CI trial (seed 2 of each grade, 0 violations).
The 400 windows of each cluster that the release asks for are not reached
yet. The 457 windows of each cluster that no draw reached are those that
``scripts/drc_windows.py`` lists for these draws; nearly all lie over the
tiles' interiors (columns 3 to 42 of the 45 by 14 grid), whose own 49
windows are all checked at the tile level.
