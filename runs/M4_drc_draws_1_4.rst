M4: DRC draws of the release 1.4 layouts
========================================

Sign-off's ``drc`` check runs the deck on a sample of windows: 36 of a
tile's 49 and 126 of the cluster's 630. To cover every window of both
changed tiles, we ran extra draws of ``drc`` alone with ``--seed``, each
with its own ``--out`` (``build/signoff/drc_vtc_tile_<grade>_metal_seedN``),
two at a time at three threads each, in the working tree at ``1cbd34e``.
The tiles there were built at the flow's eight threads, and their DEFs equal
those of run M2 (``2738869`` and ``db977ea``); a layer-by-layer comparison
of their GDS with M2's found all 32 layers equal at both grades. Each draw
ran as ``signoff run signoff/vtc_tile_<grade>_metal.toml --only drc --seed
N -j 3`` and passed with 0 violations. ``scripts/drc_windows.py`` counted
the windows from the clipped GDS files that each draw keeps:

.. code-block:: text

   m2_vtc_tile-1500-metal_drc: 36 windows       (sign-off's own draw in run M2, copied here)
   drc_vtc_tile_1500_metal_seed2/drc: 36 windows
   ...
   drc_vtc_tile_1500_metal_seed5/drc: 36 windows
   covered 49 of 49 windows
   DRC WINDOWS PASS

   drc_vtc_tile_metal_seed2/drc: 36 windows
   ...
   drc_vtc_tile_metal_seed5/drc: 36 windows
   covered 49 of 49 windows
   DRC WINDOWS PASS

==================== ================= ================
layout               draws             windows covered
==================== ================= ================
1.50 GHz tile        default (M2), 2-5 49 of 49
1.41 GHz tile        2-5               49 of 49
1.41 GHz cluster     default (M2), 2,  203 of 630
                     10
1.50 GHz cluster     default (M2), 2   170 of 630
==================== ================= ================

The cluster draws ran after run M3, at the lowest priority and at four or
five threads, beside the CI trial and then alone, each about 25 minutes,
on the working tree's cluster layouts, whose DEFs equal M2's and M3's
(``8cefe4c7`` and ``0468ca64``). Every finished draw passed with 0
violations. Sign-off's own draws of the clusters in run M2 were copied to
``build/signoff/m2_vtc_cluster-*_drc`` and counted. The tally on the
45 by 14 grid::

   1.41 GHz: covered 203 of 630 windows; not covered 427: 5 in the end
             columns (grid columns 0 to 2 and 42 to 44), 422 over the tile
             rows and the strip (columns 3 to 41)
   1.50 GHz: covered 170 of 630 windows; not covered 460: 10 in the end
             columns, 450 over the tile rows and the strip

The windows that no draw reached, nearly all over the tiles' interiors, were
not checked by the deck at the cluster level, though each tile's own 49
were. Draws with seed 6 of the tiles were stopped unfinished before run M2,
and cluster draws 3, 10 (1.50 GHz) and 11 were stopped unfinished at
landing; all were left out of the count and removed.
