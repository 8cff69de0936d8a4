Tile sign-off
=============

The routed tile of run 5 (``tile_route.rst``) was given two whole runs of the
sign-off command, both modes at every corner. The first ran with the pending
list of the placed design and failed on rows under which nothing failed any
more, and it showed that the equivalence and RTL checks compared the scan
flops in shift mode::

   fail registers: 3888 of 3888 registers' next states differ from the synthesised netlist

The configuration now lists the scan ports and the shift enable as inserted
after synthesis, held at 0, and the pending list keeps only the slack. The
second run, recorded in ``signoff.csv``, ended::

   SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: slack

=====================  ===========================  ============================
Figure                 First run                    Second run
=====================  ===========================  ============================
Checks passed          11, 14 failed on stale rows  25
equiv, rtl             scan compared, open          pass
Setup slack, SS        -13.9 ps, 30 endpoints       -13.9 ps, 30 endpoints
Hold slack             -4.0 ps FF, -13.8 ps shift   -4.0 ps FF, -13.8 ps shift
Clock latency, skew    270 ps, 42 ps                270 ps, 42 ps
IR drop                0.33% (2.3 mV)               0.33%
Power                  13.2 mW                      13.2 mW
=====================  ===========================  ============================

The setup misses run from the forward engine's best-state and path-metric
registers into the result buffer and the scale registers. The hold misses are
three functional paths at FF between survivor rows on one scan chain and the
shift enable into the ``fwd_word`` input registers. No ECO stage exists yet
to repair them on the routed database. The gate simulation passed every run
on the synthesized and the final netlist from three random starts and from
all ones.

Third run, after the ECO stage
------------------------------

The tile of the ECO stage (``tile_eco.rst``) was given a third whole run,
recorded in ``signoff.csv``. A run between the second and the third found
11,000 spacing and minimum-area markers and two missing wires in the GDS,
because the ECO had written its database after extraction, which drops the
router's patches. With the database written first, the third run ended::

   SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: slack

=====================  ===========================  ============================
Figure                 Second run                   Third run
=====================  ===========================  ============================
Setup slack, SS        -13.9 ps, 30 endpoints       +5.5 ps
Hold slack             -4.0 ps FF, -13.8 ps shift   -0.12 ps FF, both modes, 1 endpoint
Power                  13.2 mW                      13.2 mW
=====================  ===========================  ============================

The last miss is a scan hop from ``u_forward.u_branch_metrics.level[46]`` to
the SI pin of ``cfg_ref_q[47]``. Its launching flop is already RVT, so only a
delay cell and another route of the tile would mend it.

Fourth run, after the clock-buffer hold rule
--------------------------------------------

The ECO stage's last pass now also takes a hold miss whose path has no slower
cell: it slows the last clock buffer in front of the launching flop by one
flavour, same footprint, and keeps the swap only where the worst hold
improves and the worst setup stays at the ECO's setup margin or at what it
was. On the tile it swapped ``clkbuf_4_9_0_u_forward.table_clk``, which
clocks 11 flops inside the forward engine, from LVT to RVT. The tile was
rebuilt by make from its global route with the flow of cf7540a and the rule's
fix: the route and the ECO reproduced the earlier ones exactly (the same 402
swaps, 53 delay cells and final DEF before the new swap), and the views came
out byte-identical, so the top built on them stands.

The first whole run after the rebuild failed only because the pending row
for the tile's slack had nothing left to cover; with the row removed, the
fifth run, recorded in ``signoff.csv`` with this record, ended::

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================  ============================  ============================
Figure                 Third run                     Fifth run
=====================  ============================  ============================
Setup slack, SS        +5.5 ps                       +5.5 ps
Hold slack             -0.12 ps FF, both modes       +1.8 ps FF (+2.8 ps at SS)
Port skew, SS          not listed                    18.4 ps against 44.5 ps
Clock slew, TT         not listed                    59.6 ps against 60 ps
IR drop                0.33%                         0.33% (VDD), 0.33% (VSS)
Power                  13.2 mW                       13.2 mW
=====================  ============================  ============================

The hold margin left in the tile is small: flat timing at the top may read
hold inside a tile a few picoseconds worse than the tile alone, which the
project's flat check measures once the top has its final netlist.
