P1: where release 1.4 spends its power
=======================================

Release 1.5 must spend at least 10% less power than release 1.4 on the bench
workload. Before changing anything we measured where 1.4's power goes, at both
levels and both grades. Sign-off's ``power`` check was run alone on each 1.4
layout (``make power-tables-1.4``, which runs ``signoff run ... --only power``
into ``build/signoff/power_<name>``), and ``scripts/power_table.py`` turned
each run's ``power/instances.tsv``, the workload's pin activity
(``activity/activity.tcl``) and the final netlist into one table. The layouts
are those of the working tree at ``3965cf2``, whose DEFs equal run M3's
(``27388690``, ``db977ea0``, ``0468ca64``, ``8cefe4c7``). The four tables are
generated files, committed beside this record:

- ``runs/power/vtc_tile-metal.rst`` (8.438 mW)
- ``runs/power/vtc_tile-1500-metal.rst`` (9.232 mW)
- ``runs/power/vtc_cluster-metal.rst`` (9.607 mW of the cluster's own logic)
- ``runs/power/vtc_cluster-1500-metal.rst`` (10.113 mW of its own logic)

Sign-off's cluster figure adds each tile's own run to its own logic, so the
release 1.4 cluster figures are 12 x 8.44 + 9.61 = 110.9 mW and
12 x 9.23 + 10.11 = 120.9 mW.

How the tables are made
-----------------------

Cells are put in classes by master and name: flops, clock gates, the tree's
buffers (``clkbuf_*``), timing repair buffers (``rebuffer``, ``load_slew``,
``max_length``, ``wire``, ``split``, ``remap``), hold buffers (``hold*``), the
buffers at the ports, the spare cells, and the rest as logic. Flops and clock
gates keep their RTL names, so they give their unit directly. A logic or
buffer cell is given to the units of the registers, clock gates and ports
that its output reaches through other logic, shared equally where it reaches
several. Each register group lists how many of its own clock's edges reach
its flops, and how often D and Q toggle. A load of new random data toggles
about half the bits, so Q toggles per load well under 0.5 mean loads of data
that did not change. The script stops on a missing file, a missing figure, an
unparsed line or a pin without activity; ``make power-table-selftest`` runs it
on a small fixture and on four broken copies, each of which must fail, and
they do.

What each line suggests
-----------------------

1.50 GHz tile (9.23 mW):

============================ ======== ============================================
line                         mW       what it suggests
============================ ======== ============================================
clock tree                   1.544    72 BUFx12f take 0.72 mW; smaller buffers
                                      and a slower register slew within the
                                      limit
flops                        3.425    mostly the lanes' pipeline registers,
                                      which load new data (0.41 to 0.47 Q
                                      toggles per load): real work
logic                        3.340    2.52 mW in the lanes; the shifter follows
                                      every accumulation although SH loads in
                                      20% of cycles
store                        0.760    1,024 flops see 3.8% of edges yet their D
                                      pins follow the landing bus (0.217
                                      toggles a cycle): data low unless written
``u_switch.w_data_q``        0.378    ungated, every edge, 0.34 Q toggles per
                                      load; a gate would need logic on the west
                                      pins, which the specification rules out
repair buffers               0.541    fewer through power-aware synthesis and
                                      recovery
hold buffers                 0.110    1,644 cells, little power
============================ ======== ============================================

The 1.41 GHz tile (8.44 mW) has the same shape, with a 1.357 mW tree.

1.50 GHz cluster, its own logic (10.11 mW):

================================================ ======== ==================================
line                                             mW       what it suggests
================================================ ======== ==================================
``u_in_buffer_*.u_fifo.g_entry[*].entry_q[*]``   1.005    2,340 flops see 0.9% of edges,
                                                          but their D pins take the port
                                                          data in every cycle (0.49
                                                          toggles): data low unless pushed
``u_in_buffer_*.port_data_q[*]``                 0.814    port registers, which the
                                                          specification keeps ungated
repair buffers                                   2.120    3,733 ``load_slew`` buffers:
                                                          power-aware synthesis and
                                                          recovery
clock tree                                       1.927    smaller buffers, slower slew
``u_controller.swaps[*][*]``                     0.344    192 flops at every edge for
                                                          0.005 toggles: a clock gate
``u_out_buffer_*.u_fifo.g_entry[*].entry_q[*]``  0.355    never written, D follows the
                                                          tile's data: low unless pushed
hold buffers                                     0.445    911 cells
================================================ ======== ==================================

The flops that see every edge, beyond ``w_data_q`` and the port registers,
are control registers of a few uW each. The clock gates' enable duty matches
the workload: the store's sixteen gates 3.8%, the lanes' operand, product and
accumulator gates 82%, and the cluster's FIFO gates 0.9% and 0%.

What was not measured
---------------------

Glitch power is left out, as in sign-off (its activity comes from a run
without cell delays). The tables split shared logic equally between the
units it feeds, which is an estimate, not a measurement.
