S4: DRC draws of the release 1.3 layouts
========================================

Sign-off's ``drc`` check runs the deck on a sample of windows: 36 of a
tile's 49 and 126 of the cluster's 630. To cover more, we ran extra draws of
``drc`` alone with ``--seed``, each with its own ``--out``, side by side in
the background of the working tree at commits ``cf526cb`` and ``34251a4``,
on layouts whose DEFs equal those of runs S2 and R4 (``4eae0e4d`` and
``70104d04`` tiles, ``8c495783`` 1.41 GHz cluster). Each ran as
``signoff run signoff/CONFIG.toml --only drc --seed N -j 3`` (tile) or
``-j 6`` (cluster), at the lowest priority beside the CI trial. Every draw
passed with 0 violations. ``scripts/drc_windows.py`` counted the windows
from the clipped GDS files that each draw keeps:

.. code-block:: text

   vtc_tile-1500-spare/drc: 36 windows          (sign-off's own draw, working tree)
   drc_vtc_tile_1500_spare_seed2/drc: 36 windows
   ...
   drc_vtc_tile_1500_spare_seed7/drc: 36 windows
   covered 49 of 49 windows
   DRC WINDOWS PASS

   drc_vtc_tile_spare_seed2/drc: 36 windows
   ...
   drc_vtc_tile_spare_seed8/drc: 36 windows
   covered 49 of 49 windows
   DRC WINDOWS PASS

   drc_vtc_cluster_spare_seed2/drc: 126 windows
   ...
   drc_vtc_cluster_spare_seed9/drc: 126 windows
   covered 293 of 630 windows

=================================== ============ ============================
layout                              draws        windows covered
=================================== ============ ============================
1.50 GHz tile                       default, 2-7 49 of 49
1.41 GHz tile                       2-8          49 of 49
1.41 GHz cluster                    2-9          293 of 630
1.50 GHz cluster                    default (S2) 126 of 630
=================================== ============ ============================

The cluster's draws overlap heavily: the end columns and the strip, where
the top's own cells are, come up in nearly every draw, and the windows over
the tiles' interiors rarely. Six draws (2 to 7) took about 25 minutes each at six
threads beside the CI trial, and two more (8 and 9) about 18 minutes
without it. The windows that no draw reached were not checked by the deck
at the cluster level (337 of 630), though every tile's own 49 windows were.
Sign-off's own draws in runs S2 and R4 passed too, but their folders were
not kept, so they are not in the count. Further cluster draws (10 and on)
were stopped unfinished at landing.
