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

==================== ================ ================
layout               draws            windows covered
==================== ================ ================
1.50 GHz tile        default (M2), 2-5 49 of 49
1.41 GHz tile        2-5              49 of 49
1.41 GHz cluster     default (M2)     126 of 630
1.50 GHz cluster     default (M2)     126 of 630
==================== ================ ================

Draws with seed 6 were stopped unfinished before run M2, left out of the
count and removed. The clusters had sign-off's own draw alone when the
release was made; the windows that it did not reach were not checked by
the deck at the cluster level, though each tile's own 49 were.
