Build from a clean checkout
===========================

The signed-off database of release 1.0 was built by ``make`` in one build folder, stage by stage over several commits (the run records of final 4 to final 8). Each stage's stamp is a hash of its inputs' content, so a stage whose inputs match the commit is not rebuilt, but the stamps do not hold the thread count, and the stages were run at thread counts from 6 to 13 (below). This record is of builds from an empty build folder: first a clone built up to the global route, to show how far a clean checkout gives the same database, then a full build and sign-off on a new machine.

A clone of the repository at commit 815ea01 (the same flow, RTL and constraints as release 1.0; only documents differ) was made in a folder of its own with an empty build folder, and ``make place THREADS=8`` and then ``make signoff`` (the default of 8 threads) were started in it.

Stages compared
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, clean build
     - Stamp
     - Result against the release build folder
   * - synthesis
     - 42 s
     - same hash
     - netlist byte for byte the same
   * - floorplan
     - 6 s
     - same hash
     -
   * - power grid
     - 58 s
     - same hash
     -
   * - placement
     - 909 s at 8 threads
     - same hash
     - database byte for byte the same (``place.odb``, same MD5), and so its DEF
   * - clock tree, 8 threads
     - 1,081 s
     - same hash
     - differs: the detailed placement after the tree mirrored 40,941 cells against 40,940, and the database differs
   * - global route, 8 threads, on that tree
     - 2,713 s
     - same hash
     - differs: setup -26.3 ps, TNS -1.41 ns, 199 failing endpoints at the end of the stage, against -24.8 ps, -1.03 ns and 158
   * - clock tree, 6 threads (pinned)
     - 1,080 s
     - same hash
     - differs: the same 40,940 cells mirrored, but wire length after detailed placement 937,081.1 um against 937,081.0 um, and the database differs

The clock tree tree-building step's own database (``cts_tree.odb``) is byte for byte the same in all three builds; the difference arises in the detailed placement that follows it.

What was found
--------------

The stages were built at different thread counts: floorplan, power grid and placement at 6 threads, the clock tree at 6, global route at 8, detailed route at 12, ECO round 1 at 8 and round 2, the swap stage and the final stage at 13 (the make logs of those builds). Placement gives the same database at 6 and 8 threads; the clock tree does not. Each backend stage's thread count is now pinned in ``flow/config.mk`` to the count used for the signed-off database, whatever ``THREADS`` says. A rebuild of the clock tree at its pinned 6 threads from the same placement still ended 0.1 um of wire length away from the signed-off tree, so the detailed placement in that stage is not exactly repeatable even at a fixed thread count, and a build from a clean checkout does not give the signed-off database.

Full build from an empty build folder
-------------------------------------

The machine's build folder was then empty, so the checkout of commit 349cd9c (flow, RTL and constraints those of release 1.0) was built with ``make build/flow/final.gds THREADS=8`` and then ``make signoff THREADS=13 SIGNOFF_FLAGS=--record``, every stage at its pinned thread count. Release figures are from the run records of final 4 (up to the detailed route, shared by final 8) and final 8.

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Time
     - Clean build: setup WNS / TNS / failing endpoints, hold WNS
     - Release build
   * - synthesis
     - 52 s
     - 74,168 cells (sign-off count)
     - the same count
   * - placement (8)
     - 1,043 s
     - -17.6 ps / -0.25 ns / 50, +19.8 ps
     - the same figures (the release build folder was no longer there to compare bytes)
   * - clock tree (6)
     - 1,067 s
     - -100.5 ps / -3.08 ns / 184; 40,942 cells mirrored, 937,081.1 um
     - the same timing; 40,940 mirrored, 937,081.0 um
   * - global route (8), round 1
     - 
     - -29.6 ps / -1.11 ns / 168
     - -20.8 ps / -1.22 ns / 197
   * - global route, round 2
     - 
     - -14.9 ps / -0.76 ns / 144 (TNS fell 32%, so a third round)
     - -24.8 ps / -1.03 ns / 158, end of the stage (TNS fell 16%)
   * - global route, round 3, end of the stage
     - 4,260 s
     - -33.8 ps / -1.43 ns / 190, no overflow
     - (no round 3)
   * - detailed route (12), extracted at the start of ECO round 1
     - 2,403 s
     - -86.2 ps / -7.85 ns / 438, -7.7 ps; 0 violations
     - -76.8 ps / -8.46 ns / 356, -10.9 ps
   * - ECO round 1 (8)
     - 2,687 s
     - -21.8 ps / -0.063 ns / 10, -3.3 ps; try 1 stopped on DRT-1231, try 2 routed
     - -23.9 ps / -0.081 ns / 10, -8.4 ps; tries 1 and 2 stopped, try 3 routed
   * - ECO round 2 (13)
     - 4,672 s
     - -29.5 ps / -0.054 ns / 9, +2.1 ps; route of every wire 66.6 minutes, 0 violations
     - -3.3 ps / 1 endpoint, +4.8 ps; route 37.9 minutes
   * - swap (13)
     - 130 s
     - -6.9 ps / -0.012 ns / 3; 143 cells to LVT, then no RVT cell left on the paths
     - +6.3 ps; 13 cells to LVT
   * - final (13)
     - 221 s
     - -6.9 ps / -0.012 ns / 3
     - +6.3 ps / 0 / 0

Round 2's repair planned +15.0 ps on placement estimates for the nets it touched; its route of every wire gave -29.5 ps.

The sign-off run (2,235 s) on that database::

   SIGNOFF FAIL isopod_hmb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.006906 ns (at least 0), g_bank[3].u_bank.resp_port[0]$_DFFE_PN0N_/QN to g_bank[3].u_bank.u_tc_wdata_gate.u_icg_clone2/ENA; 3 of 43902 endpoints miss, by 0.01228 ns in all

Every other item of slack passed: setup at TT +164.3 ps and FF +243.4 ps, shift setup +3,197.4 ps at SS; hold +7.6 ps at SS, +4.1 ps at TT and +1.6 ps at FF, in both modes. Clock pin slew 43.4 ps, port skew 52.4 ps, IR drop 1.83% at 100.94 mW. Its figures were written to ``runs/signoff.csv`` by ``--record`` and replaced by the next run's (below). Our own checks after it were stopped once the verdict was known, so that the next stage could be built; the scan shift and four-state reset simulations had passed by then, and the bank path check had not ended.

The three misses are the enables of three clones of bank 3's TC write-data clock gate. The path from ``resp_port[0]`` runs 18 cells, all LVT after the swap stage, through the enable net's repeaters to the gate, whose clock pin arrives 208 ps before the launching register's; the RVT gate's own setup time is 81.8 ps at SS. The swap stage passes only drivers on a path, so the gate, at its end, was never a candidate.

Swap stage change
-----------------

Commit 1cee9cd adds one step to the swap stage (``flow/eco_swap.tcl``): after the LVT passes, each clock gate whose enable is still under the 5 ps setup margin becomes its LVT twin (the same footprint, so no wire changes), one gate at a time, and the swap stands only if the block's worst setup slack at SS and the total of its negative slacks are no worse, and the worst hold slack at SS and FF is no worse or at least the 3 ps hold margin; the passes then run again for the paths into the gates' registers, which the faster gates clock earlier. On the clean build's round 2 database, in a scratch folder at 2 threads: 6 gates were tried, 5 kept and 1 undone (FF hold would have fallen from 2.1 to 0.3 ps); the second passes moved 10 more cells to LVT; the stage and the final stage then read setup +2.9 ps, TNS 0, hold +2.1 ps.

The clock tree, global route and detailed route inputs are unchanged by it, so ``make signoff`` at 1cee9cd rebuilt only the swap and final stages and the GDS in the same build folder.

Sign-off of the clean build with the swap stage change
------------------------------------------------------

``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` at commit 1cee9cd, in the same build folder, rebuilt the swap stage (124 s: round 1 moved 143 cells to LVT, the gate step kept 5 of 6 clock gates, round 2 moved 10 more cells; setup +2.9 ps, TNS 0), the final stage and the GDS, and nothing before them::

   SIGNOFF PASS isopod_hmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func)
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +2.9
     - +162.9
     - +243.8
   * - hold WNS (ps), func and shift alike
     - +7.6
     - +2.7
     - +1.9
   * - shift setup WNS (ps)
     - +4,398.2
     - +4,592.5
     - +4,704.2
   * - recovery / removal (ps)
     - +312.0 / +77.1
     - +549.7 / +45.8
     - +674.9 / +31.5
   * - output setup / output hold (ps)
     - +28.3 / +99.7
     - +171.2 / +60.9
     - +247.9 / +37.6
   * - worst slew (ps, limit 320) / capacitance (fF, limit 23.04)
     - 305.1 / 11.26
     - 284.3 / 11.28
     - 287.4 / 11.60
   * - core_clk port skew (ps, bar 55.6)
     - 52.3
     - 36.1
     - 31.9

Clock pin slew 43.4 ps at TT (bar 60), 0 of 21,370 pins over; fabric_clk port skew 4.4 ps. IR drop 1.83% on VDD and 1.77% on VSS at 100.94 mW. 74,168 cells at synthesis, 68,685 in the size count, 104,983 standard cells placed. ``runs/signoff.csv`` holds this run's figures. Our own checks after it passed: scan shift through all 16 chains (4,038 cycles), the four-state reset simulation, SLVT share 0% (1,901 LVT of 104,983 cells), the outline, and every hit-path stage of every bank positive (worst DR of bank 1, 6.7 ps; west ports 19.9 ps).

The hand-off views were built from this database at 2 threads beside the sign-off. ``make handoff-flat`` passed at every corner and mode (func SS setup +2.9 ps, hold +7.6 ps, as sign-off). ``make handoff-check`` failed at SS: the AXI write data read 40.6 ps short of its budget, while sign-off's output setup on the same port is +28.3 ps. A probe of the top check with the SS view's output pin capacitances removed read +33.2 ps: ``write_timing_model`` gives each output pin the capacitance of the block's net behind it, which its arcs already include, and the top check's timer added it to the load again. Commit 2d6882e removes those capacitances in ``flow/handoff_lib.tcl`` (1,029 output pins); with the views rebuilt, the top check passes at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - west setup / hold
     - east setup / hold
     - AXI setup / hold
     - AHB setup / hold
   * - SS
     - 112.4 / 98.8
     - 227.8 / 99.7
     - 33.2 / 80.8
     - 1,266.9 / 94.0
   * - TT
     - 282.1 / 66.5
     - 374.2 / 58.9
     - 171.1 / 51.0
     - 1,425.6 / 59.4
   * - FF
     - 373.3 / 41.9
     - 451.6 / 35.2
     - 246.1 / 37.6
     - 1,514.0 / 41.7

``make handoff-check-fails`` then failed on both damaged abstracts, on the fast view with 1 ns hold constraints and on the SPEF with a net taken out, as it must. The views of release 1.0 were written by the same script before this change, so their output pins carried these capacitances too; their top check passed (AXI setup 51.4 ps at SS, against sign-off's output setup of 64.3 ps).

What this build shows and what it does not: the build folder started empty at 349cd9c and every stage up to ECO round 2 was built from it; the signed-off database comes from those stages and from the swap, final and GDS stages of 1cee9cd. A ``make signoff`` at 1cee9cd from an empty build folder would build every stage again, and since the clock tree stage does not repeat (below), it would not give this database; that run was not made.

Where the clock tree stage stops repeating
------------------------------------------

A probe read the tree's own database (``cts_tree.odb`` of the clean build below) in a fresh OpenROAD session at 6 threads, ran the rest of the clock tree stage's steps as ``flow/cts.tcl`` runs them (the fabric root's delay buffers, ``repair_clock_nets``, ``repair_design``, setup and hold repair, ``detailed_placement``, ``optimize_mirroring``) and wrote a database after each step. It was run twice, and the databases compared by MD5:

.. list-table::
   :header-rows: 1

   * - After
     - Two sessions at 6 threads
   * - ``repair_clock_nets``, ``repair_design``, setup repair, hold repair, ``detailed_placement``
     - byte for byte the same
   * - ``optimize_mirroring``
     - differs: 41,236 cells mirrored in both, wire length after it 941,205.8 um against 941,205.7 um

``optimize_mirroring`` alone, on the database written after ``detailed_placement``, in six fresh sessions (three at 1 thread, three at 6) gave the same database each time (41,237 cells mirrored, 941,205.8 um). So the step repeats when it runs first in its session, and does not when it follows the repair steps in the same session, at any thread count tried: its result depends on the state that the session has built up, not on the thread count. The same holds for the stage itself, which runs the step at the end of a long session. The probe's figures differ from the stage's (40,942 cells mirrored in the clean build) because the probe reads the tree back from its database rather than continuing in the session that built it.

A fix that follows from this is to run ``optimize_mirroring`` in a session of its own, on the database written after ``detailed_placement``. It would change the clock tree stage and so every stage after it, and it was not made in this build, which was to test the committed flow. Commit 2970345 makes it, for final 10 (``runs/final_10.rst``).

Hazards found in the flow
-------------------------

- ``optimize_mirroring`` at the end of the clock tree stage is not repeatable in a long session (above), and the stages after it inherit the difference.
- The global route stage runs a further repair round while total negative slack falls by 30% or more and the rounds have taken under 40 minutes, and ends with the last round's result. In the clean build round 3 ran and ended 18.9 ps worse than round 2; the limit in minutes also makes the number of rounds depend on the machine's speed.
- The route of every wire in ECO round 2 took 66.6 minutes here against 37.9 for final 8, at the same thread count: the stubborn-tile passes held 2 to 36 violations for about 25 minutes.

Release run on final 9
----------------------

``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran at commit 15e9725 in the same build folder. Every stage's stamp matched its inputs, so nothing was built, and ``signoff run --release`` judged final 9's database with nothing pending (about 40 minutes, started at 7 threads beside the first stages of final 10)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS isopod_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the record run above (setup +2.9 ps at SS, hold +1.9 ps at FF, IR drop 1.83% at 100.94 mW), and the record check found all 19 of its items within 2% of ``runs/signoff.csv``. Our own checks after it passed again (scan shift, four-state reset, SLVT share 0%, outline, bank paths). This run makes commit 15e9725 release 1.1 (README).
