Final 15 from a clean checkout
==============================

``make signoff THREADS=13`` ran once in a clean clone of commit 45886bf, with ``build`` linked to an empty folder, ``HOME`` set to an empty folder and no other build beside it. At this commit ``make signoff`` builds final 14's stages, its final stage (the start that the ECO sign-off's frozen check compares with) and ECO round 3, then runs ``signoff run signoff/isopod_hmb_eco.toml`` and our own checks. Every stage ran at its pinned thread count.

Stages
------

Each figure is the flow's own timing at SS in func after the stage, as ``runs/final_14.rst`` and ``runs/final_15.rst`` give them; all are the same here but the one the table names.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (WNS / TNS / endpoints)
     - Final 14
     - Time
   * - patched RTL: copies, synthesis, cones
     - 8 cells, 10 leaves, 6 targets
     - the same (final 15)
     - under 2 min
   * - synthesis, floorplan, power grid
     - 76,502 cells (patched RTL: 76,477)
     - the same
     - 60 s, 10 s, 73 s
   * - placement
     - -8.3 ps / -0.054 ns / 19, hold +19.1 ps
     - the same
     - 1,072 s
   * - clock tree
     - -45.9 ps / -0.663 ns / 52; 11,715 hold buffers
     - the same
     - 1,551 s
   * - global route
     - rounds -44.9 (before repair), -21.7, -15.9, -14.4 ps; keeps round 3 at -14.4 ps / -0.438 ns, hold +9.0 ps, 1,354,099 um
     - the same
     - 5,603 s
   * - detailed route
     - 0 violations; extracted -77.7 ps / -4.72 ns / 246
     - the same
     - 2,099 s
   * - ECO round 1
     - plan +20.1 ps; try 1 routed with 0 violations; extracted -8.4 ps / -0.008 ns / 1
     - the same
     - 2,961 s
   * - ECO round 2
     - plan +25.2 ps, hold +8.71 ps, 2,608 cells moved or added, 16,297 nets to route; try 1 routed with 0 violations; extracted +21.9 ps, hold +1.88 ps
     - the same
     - 3,082 s
   * - swap
     - 0 cells swapped
     - the same
     - 189 s
   * - ECO round 3, patch
     - 8 cells added, 6 removed, 48 nets to route (25 on neighbours' pins); hold of the flow's crossing view -15.49 ps after the patch, +0.39 ps after the repair
     - the same, but -15.51 ps after the patch (not traced)
     - 362 s
   * - ECO round 3, route
     - 162 kept wires removed by the box-edge rule, 0 violations; +21.6 ps, the crossing view's removal path -14.78 ps
     - the same
     - 1,388 s
   * - ECO round 3, final stage and GDS; final 14's final stage
     - +21.6 ps, hold +1.87 ps (timed as the sign-off does); final 14's final database for the frozen check
     - the same
     - about 4 min; 228 s

The database files are not byte for byte final 14's: ``place.odb`` hashes to ``8835caf4...`` here and to ``dcde872c...`` in final 14's build. Why was not traced, and no other database was compared by hash; every figure that both builds report is the same.

Sign-off
--------

At the end of the chain, ``make signoff`` started ``signoff run signoff/isopod_hmb_eco.toml`` on the build; that first run was stopped at its start, for lack of time. The whole run, with its verdict, is the last part of this section (Whole sign-off run); the two partial runs below came before it.

On the same build folder, from the project's main checkout (whose inputs were 45886bf's; only documents differed), the frozen check, the goals and the checks that give the goals their other figures ran with their own output folder::

    signoff run signoff/isopod_hmb_eco.toml --only lock,bench,placement,frozen,goals -j 11 --out build/signoff/clean_partial

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  frozen       5 of 5 items passed, 180 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_hit_latency_cycles=8 bench_workload_start_ns=2385.8 bench_workload_end_ns=6833.8 bench_accesses_per_cycle=2.63 die_area_um2=50563 core_area_um2=48599 cell_area_um2=17140
    SIGNOFF PARTIAL isopod_hmb_eco (not signed off): 5 passed; not run: design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

The frozen check compared ``build/eco/final.odb`` with this build's ``build/flow/final.odb``: 0 changes to the ports, pins, pin order, outline and clock tree; cells added 8, removed 6, moved 0, resized 0, nets rerouted 193, 109,947 cells placed, the same figures as final 15's sign-off. The goals read those figures: cells added 8 (at most 16), removed 6 (at most 12), moved 0 and resized 0 (at most 0 each), with the specification's four (accesses per cycle 2.63, worst hit latency 9 cycles, die area 50,563 um2 at both bounds).

Our own checks (``scripts/own_checks`` with ``FLOW_DIR=build/eco``, the command that ``make signoff`` runs after the sign-off) passed on this build's final database: the scan shift through all 16 chains (1,347 to 1,348 flops, balance 1.001), the four-state reset simulation, the SLVT share (0 of 109,947 cells; LVT 2,629), the outline (53.0% at the floorplan, 63.1% with the macros at the end) and the bank hit paths (worst 23.2 ps, bank 1 DR; west ports 52.4 ps).

A second run on the same build, with ``--only`` every check but gatesim, rtl, clocks, coverage and mutants (the longest, about 30 to 50 minutes each), and its own output folder ``build/signoff/clean_most``, passed these 20 before it was stopped, for lack of time, with sdc, constrained, exceptions and goals still running::

    PASS  lock, size, placement, structure, grid, bench, crossings, design, frozen, equiv, lvs,
          electrical, parasitics, corners, slack, macros, power, drc, ir, routing
    N/A   antenna      the kit has no antenna rules

Whole sign-off run
~~~~~~~~~~~~~~~~~~

In the same build folder, from the project's main checkout at commit 2c7eab7 (whose stage inputs are 45886bf's; only documents and records differ), ``make signoff THREADS=13`` found every stage's stamp current, built nothing, and ran ``signoff run signoff/isopod_hmb_eco.toml -j 13 --out build/signoff/isopod_hmb_eco`` (59 min) and then our own checks. From ``build/signoff_eco_run.log``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  design       14 of 14 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  crossings    13 of 13 items passed, 403 s
    PASS  frozen       5 of 5 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  electrical   13 of 13 items passed, 673 s
    PASS  parasitics   3 of 3 items passed, 676 s
    PASS  corners      11 of 11 items passed, 685 s
    PASS  slack        45 of 45 items passed, 686 s
    PASS  macros       19 of 19 items passed, 888 s
    PASS  power        4 of 4 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  gatesim      24 of 24 items passed, 1801 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  rtl          6 of 6 items passed, 2118 s
    PASS  routing      6 of 6 items passed, 2238 s
    PASS  exceptions   3 of 3 items passed, 3528 s
    PASS  clocks       16 of 16 items passed, 3530 s
    PASS  constrained  19 of 19 items passed, 3530 s
    PASS  sdc          21 of 21 items passed, 3532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_hit_latency_cycles=8 bench_workload_start_ns=2385.8 bench_workload_end_ns=6833.8 bench_accesses_per_cycle=2.63 synth_cells=76458 die_area_um2=50563 core_area_um2=48599 cell_area_um2=17140 wire_length_um=1.1218e+06 power_mw=101.61 period_ns=1.111 setup_slack_ns=0.021607 hold_slack_ns=0.001407 timed_endpoints=97078 exceptions=12 excepted_endpoints=7090 max_delays_ns=6.111
    SIGNOFF PASS isopod_hmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are final 15's (setup +21.6 ps, hold +1.4 ps, 101.61 mW), and the record check passes its 19 items against ``runs/signoff.csv``. Our own checks then passed on ``build/eco`` (``OWN CHECKS PASS``; make ended with status 0): the scan shift, the four-state reset simulation of the final and synthesised netlists, the SLVT share (0 of 109,947 cells), the outline (53.0% at the floorplan, 63.1% with the macros) and the bank hit paths (worst 23.2 ps, bank 1 DR; west ports 52.4 ps).

What is open
------------

- Final 15's own misses, listed in the README (thin margins, the hand-off flat hold miss, the cell count): this build has the same figures.
- The build's databases were compared with final 14's by one hash only (``place.odb``, which differs); why was not traced.
