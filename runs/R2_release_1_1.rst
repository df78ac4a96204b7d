R2: release 1.1
===============

The release commit is ``fa1352a``: the ECO of run E1 with its records.
``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of that
commit, with an empty build folder and nothing else running on the machine
(38 minutes). It rebuilt the 1.0 databases of both levels from the RTL, ran
the ECO and signed off both 1.1 configurations with sign-off's release bars,
which allow no open item and compare every main figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 60 s
   PASS  drc          3 of 3 items passed, 324 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_tile-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

   PASS  frozen       28 of 28 items passed, 106 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  mutants      2 of 2 items passed, 1304 s
           note: survivor 98 (control): .../vtc_sequencer.sv:95: ... stuck at 1 in 'if (!rst_n) begin', ... run_q
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       25 of 25 items passed, 332 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtc_cluster-eco: 32 passed; not applicable: antenna, rebuilt

The own checks after sign-off all passed: scan flush of every chain of both
levels, reset from X (six runs, SATURATE read back in the tile's), SLVT
share, skew, the port register check, the floorplan checks, flat timing in
both modes at SS and FF, and equivalence of the ECO netlist to the patched
RTL (386 of 386 points) and of the cluster (2,805 and 15,687 points).

Every figure equals E1's. The DEFs equal E1's and release 1.0's (MD5
``f31dfacc`` for the ECO tile, ``6d2a3c32`` for the 1.0 tile, ``da95be5f``
for the cluster). Cluster mutants were 30 of 30 and 19 of 20 here: sign-off
set mutant 23 aside, as it did in every run but E1, where a CI trial ran
beside it. No run of the cluster bench catches mutant 23 (run E1), which
stays listed as open.
