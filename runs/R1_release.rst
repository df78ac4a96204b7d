R1: release 1.0
===============

The release commit is ``08fa168``: the layouts of C4 with the cluster
workload that catches mutant 23. ``make signoff SIGNOFF_ARGS=--release`` ran
in a clean checkout of that commit, with an empty build folder, and rebuilt
both levels from the RTL (38 minutes). The rebuilt DEF of each level equals
the one of run C4 and the one that ``make handoff`` read (same MD5). Both
levels passed with sign-off's release bars, which allow no open item and
compare every main figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 39 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

   PASS  slack        36 of 36 items passed, 84 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  drc          3 of 3 items passed, 1280 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1360 s
           note: survivor 98 (control): rtl/vtc_sequencer.sv:95: ... stuck at 1 in 'if (!rst_n) begin', ... run_q
   PASS  faults       25 of 25 items passed, 388 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks that the target runs afterwards all passed: scan flush of
every chain of both levels, reset from X (six runs), SLVT share, skew, the
port register check, both floorplan checks (15 and 34 rules), flat timing in
both modes at SS and FF, and equivalence of the tile, of the cluster to its
RTL and of the cluster's layout to its synthesis register by register.

The cluster's mutants are now 30 of 30 and 19 of 20, and its branch coverage
98.1%. Every other figure equals C4's.

DRC coverage
------------

The deck samples 126 of the cluster's 630 windows in each run. On the
release layout it also ran with two other seeds (``signoff run
signoff/vtc_cluster.toml --only drc --seed 2``, then ``--seed 3``, each with
its own ``--out``). Each found no violation in its windows. Together with the
default draw the three runs covered 199 different windows, since every draw
holds many of the same windows. The windows were told apart by the extent of
the first drawn layer in the clipped GDS that each run keeps, read with
KLayout. The other 431
windows were not checked.

What was not covered: LVS has no deck for ASAP7 and traced metal and vias to
the cells' pins. Mutant 98 survives (run C4 gives the reason).
