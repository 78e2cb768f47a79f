Final 10: one make signoff from a clean checkout
================================================

Final 10 is the whole flow built by one command, ``make signoff THREADS=13 SIGNOFF_FLAGS=--record``, in a new checkout of commit 2970345 whose build folder was empty. Every stage ran at the thread count pinned in ``flow/config.mk``; ``THREADS`` set only the sign-off run.

Flow change before the build
----------------------------

The clean build of final 9 (``runs/clean_build.rst``) found that ``optimize_mirroring`` at the end of the clock tree stage did not repeat when it followed the repair steps in the same session, and did repeat in fresh sessions on the database written after detailed placement. Commit 2970345 therefore ends ``flow/cts.tcl`` with that database (``cts_dpl.odb``) and runs ``optimize_mirroring``, the placement check and the stage's reports in ``flow/cts_mirror.tcl``, a session of its own. The same commit pins floorplan, power grid and placement at 8 threads (``PLACE_THREADS``), so that ``THREADS`` no longer reaches a stage that writes a database, and runs ECO round 1 at 13 threads instead of 8, since its routing takes most of its time and nothing runs beside it.

Before the build, ``flow/cts_mirror.tcl`` ran once on the probe's detailed-placement database of final 9's clock tree: 41,237 cells mirrored and 941,205.8 um, as in the six fresh sessions of the probe.

How far the build repeats
-------------------------

Two probes ran beside the build, each in a folder of its own at the stage's pinned thread count:

- Placement. Final 10's ``place.odb`` differs from final 9's, built from the same stamp (the same hash of the same inputs) at the same 8 threads: the logs are the same line for line except that ``optimize_mirroring`` at the end of the placement stage mirrored 33,183 cells against 33,182 (wire length after it 873,472.4 um against 873,472.5 um). The placement stage runs that step at the end of a long session too, so it has the fault that the clock tree stage had. It was not changed in this build.
- Clock tree. The clock tree stage (both sessions) ran a second time from final 10's own ``place.odb``. The tree's database (``cts_tree.odb``) is byte for byte the same, and so are the two logs, line for line. The database after detailed placement (``cts_dpl.odb``) differs in 37 bytes of its 59.8 MB: a dump of every instance (name, master, location, orientation, status) and of every net's pins is the same in both, so the difference is in the order of objects, not in the design. The mirroring session then mirrored 40,941 cells in both, to the same wire length (937,081.0 um), and its database differs in the same way.
- Global route on the second clock tree. The global route stage ran on the probe's tree at 8 threads. Its first route and its timing before repair were the same as the build's (-63.8 ps, TNS -5.863 ns, 459 endpoints; the same routing demand), but the repair rounds then parted: round 1 ended at -35.2 ps and -1.12 ns against the build's -23.8 ps and -1.46 ns, round 2 at -29.5 ps and -1.52 ns against -32.0 ps and -1.71 ns. Whether the repair follows the order of objects or differs by itself in one session was not separated.

So the clock tree stage now gives the same placement from the same input, but not the same database; the first point at which the flow's results part is the first repair round of the global route stage.

A later probe of the placement stage (after the release run, at commit 0c804e3, whose placement inputs are 2970345's) ran ``flow/place.tcl`` twice at once from final 10's ``pdn.odb``, at 7 threads each, with one line added that writes the database after ``detailed_placement`` (``place_dpl.odb``), ahead of ``optimize_mirroring``. It then ran ``optimize_mirroring``, the placement check and ``global_connect`` alone on each ``place_dpl.odb``, in fresh sessions at 7 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells mirrored
     - MD5
   * - ``place.odb`` of the two probe runs
     - 33,182
     - ``cb9bdedb...``, the same in both
   * - ``place_dpl.odb`` of the two probe runs
     - -
     - ``e6d56d01...``, the same in both
   * - the mirroring alone in fresh sessions, on each ``place_dpl.odb``
     - 33,182
     - ``cb9bdedb...``, the same in both
   * - final 9's ``place.odb`` (8 threads)
     - 33,182
     - ``cb9bdedb...``
   * - final 10's ``place.odb`` (8 threads)
     - 33,183
     - ``6cdab420...``

A dump of every instance (name, master, location, orientation) of final 10's ``place.odb`` and the probe's differs in one line: ``_105181_`` (OR3x1) stands in MY in final 10 and in R0 in the others, at the same location. So the two probe placements at 7 threads, final 9's at 8 and the mirroring step alone in two fresh sessions gave one database, and final 10's differs from it by one cell's orientation. The step is not shown to depend on the session here, unlike at the end of the clock tree stage, and moving it into a session of its own is not shown to help; what made final 10's run differ was not found. Final 10's placement ran while the release run of final 9 used 7 threads beside it.

Stages
------

Stage times are from ``runtimes.txt``; the release run of final 9 (7 threads) ran beside synthesis, placement and the clock tree, and the clock tree probe (6 threads) beside the clock tree and global route (niced), so those stages' times are longer than on an idle machine. Figures are at the end of each stage, from its timing report (setup WNS / TNS / failing endpoints of core_clk at SS; hold is the worse of SS and FF).

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Time
     - Final 10
     - Final 9
   * - synthesis
     - 67 s
     - netlist byte for byte final 9's
     - 
   * - floorplan, power grid (8)
     - 8 s, 66 s
     - databases byte for byte final 9's
     - 
   * - placement (8)
     - 1,059 s
     - -17.6 ps / -0.25 ns / 50, hold +19.8 ps; 33,183 cells mirrored
     - the same timing; 33,182 mirrored
   * - clock tree (6), both sessions
     - 1,554 s
     - -100.5 ps / -2.96 ns / 171, hold -0.01 ps; 40,941 cells mirrored, 937,081.0 um
     - -100.5 ps / -3.08 ns / 184; 40,942 mirrored, 937,081.1 um
   * - global route (8), before repair
     - 
     - -63.8 ps / -5.86 ns / 459, hold -30.0 ps
     - 
   * - global route, round 1
     - 
     - -23.8 ps / -1.46 ns / 221, hold -2.2 ps
     - -29.6 ps / -1.11 ns / 168
   * - global route, round 2, end of the stage
     - 3,584 s
     - -32.0 ps / -1.71 ns / 233, hold +2.8 ps; TNS rose, so no round 3; no overflow
     - -14.9 ps / -0.76 ns / 144, then round 3: -33.8 ps / -1.43 ns / 190
   * - detailed route (12), extracted at the start of ECO round 1
     - 3,060 s
     - -97.6 ps / -8.80 ns / 438, hold -5.2 ps; 0 violations
     - -86.2 ps / -7.85 ns / 438, -7.7 ps
   * - ECO round 1 (13)
     - 4,200 s
     - repair planned -13.5 ps / -0.053 ns / 7 on placement estimates; tries 1 and 2 stopped on DRT-1231 at 3 pins, try 3 routed every wire (35.3 min): -46.5 ps / -0.280 ns / 24, hold -12.8 ps
     - -21.8 ps / -0.063 ns / 10, -3.3 ps; try 2 routed
   * - ECO round 2 (13)
     - 5,154 s
     - repair on the extracted parasitics: 141 repeaters in chains, clock buffers ahead of 40 early port registers, 657 cells moved or added; planned +15.2 ps / 0 / 0, hold +8.0 ps on placement estimates; the route of every wire (try 3) took 70.6 minutes, with 86 violations held for about 25 of them: -6.8 ps / -0.013 ns / 2, hold +0.2 ps
     - planned +15.0 ps; the route gave -29.5 ps / -0.054 ns / 9, +2.1 ps; route 66.6 minutes
   * - swap (13)
     - 107 s
     - 32 cells to LVT in round 1, no clock gate under the margin: +5.8 ps / 0 / 0, hold +0.2 ps
     - +2.9 ps; 143 cells, 5 clock gates and 10 more cells to LVT
   * - final (13)
     - 182 s
     - +5.7 ps / 0 / 0, hold +0.2 ps; fabric_clk +1,185.1 ps
     - +2.9 ps / 0 / 0

ECO round 1 ended worse than final 9's at the same point (-46.5 ps against -21.8 ps, hold -12.8 ps against -3.3 ps): its repair planned -13.5 ps on placement estimates for the nets it touched, and the route of every wire in try 3 lost 33 ps on the worst path, from a bank 0 data macro's read data to the response register ``rsp3_rdata[73]`` on the east edge (final 9's round 1 had routed at try 2, only the changed nets and their neighbours). Round 2 repaired it on the extracted parasitics, and its route of every wire lost 22 ps of the planned +15.2 ps; the swap stage recovered the last 2 endpoints with 32 LVT cells.

Sign-off
--------

The same ``make signoff`` then ran ``signoff run`` in both modes on the final database (about 35 minutes at 13 threads)::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=100.87 period_ns=1.111 setup_slack_ns=0.00575 hold_slack_ns=0.000212 timed_endpoints=96467 ...
   SIGNOFF PASS isopod_hmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``): setup func +5.7 ps at SS, +162.5 ps at TT, +244.4 ps at FF, shift +4,402.0 ps at SS; hold func +0.2 / +7.3 / +3.3 ps and shift +0.2 / +7.3 / +2.9 ps at SS / TT / FF; TNS 0; recovery +277.7 ps and removal +80.9 ps at SS; output setup +56.3 ps and output hold +97.4 ps at SS; worst slew 300.7 / 288.3 / 289.6 ps (limit 320), worst capacitance 12.57 fF (limit 23.04); clock pin slew 42.0 ps at TT; core_clk port skew 50.4 / 36.6 / 29.3 ps (bar 55.6), fabric_clk 4.7 ps; IR drop 1.83% on VDD and 1.77% on VSS at 100.87 mW; 105,072 standard cells.

Our own checks ran on the same final database beside the sign-off (``SIGNOFF_OWN_DIR=build/own_early OWN_THREADS=2 scripts/own_checks``, the script that ``make signoff`` runs after the sign-off): ``OWN CHECKS PASS``. The scan shift passed through all 16 chains (4,038 cycles), the four-state reset simulation passed on the synthesised and the final netlist, SLVT share 0% (1,794 LVT of 105,072 cells), the outline matches, and every hit-path stage of every bank is positive (worst DR of bank 1, 5.7 ps; west ports 12.0 ps):

.. list-table::
   :header-rows: 1

   * - Bank
     - XQ
     - TC
     - DA
     - DR
   * - 0
     - 33.1
     - 30.5
     - 55.1
     - 14.3
   * - 1
     - 10.4
     - 21.4
     - 24.3
     - 5.7
   * - 2
     - 11.8
     - 41.8
     - 173.7
     - 58.2
   * - 3
     - 24.9
     - 19.1
     - 159.5
     - 75.3

Ready outputs 54.7 ps, east response ports 282.5 ps. The layout picture of this database is ``runs/final_10.png`` (``make final-image``).

``make signoff`` then ran our own checks again after the sign-off, as its last step, and they passed (``OWN CHECKS PASS``), so the one command ended with every check passing. The hold margin, 0.2 ps at SS, is the thinnest of any signed-off build.

Release run on final 10
-----------------------

``make signoff THREADS=13 SIGNOFF_FLAGS=--release`` ran at commit 812bd01 in the build folder of this run. Commit 812bd01 changes no stage's input against 2970345; each stage's input hash was computed at 812bd01 and matched its stamp, and the make built nothing. ``signoff run --release`` judged final 10's database with nothing pending (about 31 minutes at 13 threads)::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=100.87 period_ns=1.111 setup_slack_ns=0.00575 hold_slack_ns=0.000212 timed_endpoints=96467 ...
   SIGNOFF PASS isopod_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 19 of its items within its tolerance of ``runs/signoff.csv``, and the figures are those of the record run above. Our own checks after it passed (``OWN CHECKS PASS``: scan shift, four-state reset, SLVT share 0%, outline, bank paths, with the bank figures above). This run makes commit 812bd01 release 1.2 (README).

Hand-off views of final 10
--------------------------

Beside the release run, at 2 threads, ``make handoff``, ``make handoff-check``, ``make handoff-flat`` and ``make handoff-check-fails`` ran in the same build folder at 812bd01; each ended with status 0. The views were written from ``build/flow/final.odb``, one corner a session for the Liberty views::

   LEF PASS build/flow/handoff/isopod_hmb.lef: 2000 signal pins on their edges, VDD and VSS on M8 and M9, M1,M2,M3,M4,M5,M6,M7 obstructed
   PINS PASS build/flow/handoff/isopod_hmb_pins.txt: west 652, east 540, north 688, south 120 pins, matching build/flow/handoff/isopod_hmb.lef
   VIEW SS mean clock arrival at the registers: core_clk 394.6 ps, fabric_clk 483.0 ps
   VIEW TT mean clock arrival at the registers: core_clk 286.3 ps, fabric_clk 335.6 ps
   VIEW FF mean clock arrival at the registers: core_clk 223.9 ps, fabric_clk 251.0 ps
   VIEW build/flow/handoff/isopod_hmb_func.sdc: 3988 port delays, 3988 from a reference register, mean arrival core_clk 470.2 ps slow, 250.0 ps fast; fabric_clk 489.2 ps slow, 253.8 ps fast
   VIEW build/flow/handoff/isopod_hmb_shift.sdc: 3988 port delays, 3988 from a reference register, mean arrival core_clk 473.8 ps slow, 251.1 ps fast; fabric_clk 488.9 ps slow, 253.5 ps fast

The top check placed the block R0 at (43.200, 43.200) in a die of 362.880 x 276.480 um, found all 2,000 signal pins on the outline and on a track of their layer, and passed at each corner (slack in ps, one path per interface):

.. list-table::
   :header-rows: 1

   * - Corner
     - west setup / hold
     - east setup / hold
     - AXI setup / hold
     - AHB setup / hold
   * - SS
     - 87.1 / 100.0
     - 232.8 / 96.9
     - 53.7 / 86.9
     - 1,262.7 / 94.0
   * - TT
     - 272.7 / 66.9
     - 380.4 / 56.3
     - 180.7 / 55.7
     - 1,422.5 / 59.4
   * - FF
     - 362.1 / 45.7
     - 460.3 / 33.0
     - 246.1 / 41.9
     - 1,511.7 / 41.7

The flat timing of the hand-off netlist, SPEF and SDC passed at every corner and mode:

.. list-table:: Worst slack of the hand-off views timed flat, ps, against the sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup, flat
     - Hold, flat
     - Setup, sign-off
     - Hold, sign-off
   * - func, SS
     - 5.7
     - 0.2
     - 5.7
     - 0.2
   * - func, TT
     - 162.9
     - 7.8
     - 162.5
     - 7.3
   * - func, FF
     - 242.9
     - 3.3
     - 244.4
     - 3.3
   * - shift, SS
     - 3,196.6
     - 22.7
     - 4,402.0 (core clock's paths, as recorded)
     - 0.2
   * - shift, TT
     - 3,293.9
     - 11.1
     - -
     - 7.3
   * - shift, FF
     - 3,348.9
     - 7.9
     - -
     - 2.9

In func at SS the flat run gives the sign-off's figures on the sign-off's two paths. Its shift setup figure is that of a reset input to an AHB output under its maximum delay, which the sign-off's record leaves out. In shift at SS the flat run reads hold 22.5 ps better than the sign-off: the sign-off's worst shift hold path (``u_host_port.u_r_buffer.entry_q[364]`` to ``g_bank[1].u_bank.u_fill_buffer.second_q[102]``, as in func) does not appear as worst in the flat run. A probe ran the flat check at SS in shift with the sign-off run's own copies of the kit's sequential libraries in place of the kit's (the rest unchanged) and read hold +0.2 ps on that path, the sign-off's figure. So the difference comes from the kit's sequential libraries, as on final 8 (``runs/handoff_final.rst``). The sign-off's copies differ from the kit's sequential libraries (RVT and LVT at SS) in ten lines each, and in nothing else: the ``when : "(ENA) + (!ENA * SE)"`` of the clock-gate cells' clock arcs, which the copies leave out. A second probe, with the kit's libraries, found no path at all from the launching register's clock pin (``u_host_port.u_r_buffer.entry_q[364]``, clocked through a clone of a clock gate) to that endpoint, even with ``-unconstrained``; so with the condition the flat run does not clock that register in shift. Which constant on the gate's pins makes the condition false there was not read out. The differences at TT and FF (up to 1.5 ps) were not traced.

``make handoff-check-fails`` then failed on every damaged input, as it must: the abstract with ``rsp2_valid`` deleted (top check, LEF check and pin order check, one finding each), the abstract of half height (1,284, 690 and 688 findings), the fast view with 1 ns hold constraints (west, AXI and AHB inputs miss hold by 755.9 to 783.0 ps at FF) and the SPEF with one net taken out (one driver without parasitics).

The east hold figure at the top had no failing case of its own, since the damaged fast view raises only the inputs' hold constraints. A further damaged view, added to ``make handoff-check-fails`` after this run, takes 300 ps off every clock-to-output arc of the east ports in the FF view. Run on final 10's views at 4 threads, the whole target again ended with status 0, and the new case failed on east hold alone, as it must::

   TOP timing: the east ports miss their hold budget by 252.0 ps at FF
   TOP FAIL build/flow/handoff/isopod_hmb.lef and build/flow/handoff/damaged/short_output_FF.lib (1 findings)
   short_output: the top check failed on east hold at FF, as it must

What was not done: no run across a top with other blocks was made, since there is none here.

