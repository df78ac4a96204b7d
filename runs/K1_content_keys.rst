K1: stages keyed to the content of their inputs
================================================

The synthesis, layout, ECO and change stages list MD5 stamps of their
repository inputs (``scripts/content.mk``) in place of the files, so a stage
runs again when an input's content changes, not its date. A stamp is
rewritten only when the sum differs, and make reads the stamp's date after
its recipe, so the stages after an unchanged stamp stay as they are. Build
products still keep to their dates.

We first checked the scheme with dry runs (``make -n`` with every synthesis,
layout and picture program replaced by ``echo``) in a copy of the
repository whose files were all touched to the current time, over the
working build folder. Before the change, ``make -n tile-final`` wanted 14
files remade and ``signoff-cluster-1500-metal``'s prerequisites 61, all for
dates (``Prerequisite 'rtl/vtc_sync.sv' is newer than target``). After
``make content-adopt``, no synthesis or layout stage would run for
``tile-final``, ``cluster-final`` or the sign-off prerequisites of releases
1.1 to 1.4.

Then for real, at ``409c0c1``: a fresh worktree of the commit, every file
with a new date, its ``build`` a link to the working build folder, which
already held the stamps.

.. code-block:: text

   make lp-cluster-1500_lp lp-cluster-lp tile-final cluster-final \
        metal-cluster-1500_metal metal-cluster-metal          20 s
   make: Nothing to be done for 'tile-final'.
   stages run: do-gds twice (the 1.4 clusters' GDS merges), no synthesis,
   no place, tree, route or finish

The two merges ran because the 1.4 tiles' GDS in the build folder is dated
after the clusters' merged GDS, an order in the folder itself that date
keying of build products does not forgive.

One comment line was then added to ``flow/scripts/tile_route_layers.tcl``
in the worktree, and ``make lp-tile-1500_lp`` ran:

.. code-block:: text

   content changed: flow/scripts/tile_route_layers.tcl
   stages run: do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route
               do-5_route.sdc do-finish do-gds, then the views   37 s
   6_final.def MD5 b4fd350a, as before

Synthesis, floorplan, placement and the tree stayed as they were. The
dry run in the copy showed the same for the other variants that read the
script: global routing and every stage after it in the base, 1500, spare
and 1500_spare tiles, the ECO and metal changes built on them, and the
clusters from synthesis (they read the tile views), and nothing before
global routing.

A file deleted from a wildcard list is still not noticed, and the hand-off
rules, whose recipes name their first prerequisite, are keyed by date. A
stamp that does not exist yet takes its file's date, so adopting the scheme
over an old build folder needs ``make content-adopt`` once, on a folder
that is current with the sources.

Later note (after ``4d6e323``): the lists that a wildcard gives (the
cluster's RTL, the 1.1 inputs, the patch sets and the fault patches of 1.1,
1.4 and 1.5) now have stamps of their own (``$(call content_list,VAR)`` in
``scripts/content.mk``), which hold the sorted names and change only when a
file joins or leaves the list, and a stage whose inputs hold a file of such
a list depends on its stamp. In the working tree's build folder, after
``make content-adopt``, a dry run showed nothing to do for ``lp-faults`` and
``build/metal/src/.applied``; with ``eco/lp/faults/swaps_kept.patch`` moved
away, the dry run rebuilt the 1.5 faults, and with ``eco/metal/tb_tile.patch``
moved away, the 1.4 sources. An RTL file that the tile's design file names
stops make with "No rule to make target" when it is deleted. A list whose
files are all deleted is no longer seen in its stage's inputs, and the
hand-off rules and build products still keep to their dates.
