Final 12: release 1.3 candidate, two builds
===========================================

Final 12 is the first build of the base for metal-only fixes in which every stage comes from the flow at the head of that work: the ``REVISION`` register and the spare-cell islands of final 11 with their supplies joined, the global route stage in two fresh sessions a round, and an ECO route that goes on to the route of every wire when a route of the changed nets ends with violations. Two checkouts (A and B) built it side by side, each into an empty build folder, with ``make signoff THREADS=13 SIGNOFF_FLAGS=--record``; B ran under ``nice -n 19`` so that it took only the cores that A left idle. Every stage ran at its pinned thread count.

How the builds ran
------------------

- Both checkouts started at commit a22f975. Synthesis, floorplan, power grid, placement and clock tree ran there. The placement databases of A and B are byte for byte the same (MD5 ``498531ca...``), and so are the clock tree databases (``99659236...``).
- The global route stage then stopped at once in both: its first session sourced the timing setup inside a procedure, where the flow's global settings are not seen (``can't read "macro_libs"``). Commit fe3b904 sources it at the top level. It changes only ``flow/groute_common.tcl``, an input of the global route stage alone, so both checkouts moved to fe3b904 and ``make signoff`` went on from the global route stage; no earlier stage ran again, since their inputs' content is the same at both commits.
- So the stages from synthesis to the clock tree ran at a22f975 and every later stage at fe3b904, in the same build folders. Final 12 is therefore not one ``make signoff`` from a clean checkout at one commit, though its first five stages gave the same databases in both builds.

The placement (A): -5.6 ps / -0.048 ns / 17 at SS on placement estimates, hold +19.5 ps; 54 spare islands with 1,062 spare cells, 32 revision bits each with a twin tie. The floorplan check (``checks/floorplan_check.tcl``) on A's placement passes with 0 failures, ``0 supply pins unconnected`` among its lines (final 11 failed it with 1,908), and the early sign-off run on the same placement passes lock, placement, exceptions, constrained and sdc.

Global route in two sessions a round
------------------------------------

Each round now runs in two OpenROAD sessions: route, repair and legalise in the first, then, in a fresh session on the first's database, mirror, route again, repair antennas and save. In final 11 the two builds parted at the mirroring step of round 1, run inside the stage's one session.

In final 12 the two builds gave the same round 1: the legalised databases before mirroring are the same (MD5 ``2555f7d7...``), the mirroring in the fresh session ended at 942,212.2 um in both, and the saved round 1 databases are byte for byte the same (``eef191ac...``). Round 1 ended at -15.9 ps / -1.18 ns, hold +4.0 ps, in both (final 11: -18.9 ps in A, with a different TNS in B).

Round 2 repeated too: its legalised databases are the same in A and B (``68fedd35...``). It ended at -31.0 ps / -1.50 ns, hold +4.6 ps. TNS fell by less than 30%, so no round 3 ran, and the stage kept round 1 (``groute.odb`` is round 1's database). The route of round 1 had no overflow on any layer (1,387,873 um, 34.9% of the resources).

.. list-table:: Global route stage of A (8 threads)
   :header-rows: 1

   * - Session
     - Time
     - Result at SS (WNS / TNS / endpoints)
   * - round 1, route, repair, legalise
     - 1,222 s
     - before repair -45.5 ps / -4.01 ns / 423, hold -33.3 ps (final 11: the same)
   * - round 1, mirror, route, antennas, save
     - 1,196 s
     - -15.9 ps / -1.18 ns / 222, hold +4.0 ps, kept
   * - round 2, route, repair, legalise
     - 1,197 s
     -
   * - round 2, mirror, route, antennas, save
     - 1,038 s
     - -31.0 ps / -1.50 ns / 216, hold +4.6 ps
   * - the stage
     - 4,653 s
     - keeps round 1

The stage took 4,653 s against final 11's 3,580 s: round 2's first session routes the saved round 1 again, since a database holds no global route, and every session reads the database and sets up timing afresh.

Both builds ended the stage with the same ``groute.odb`` (``eef191ac...``, round 1's database) and the same ``route.guide`` (``7d5510fe...``), and the logs of the four sessions give the same figures. With the rounds split, the flow repeats through the whole of global route at 8 threads, where final 11's builds parted in round 1.

B's detailed route was stopped half an hour in, after its first pass (49,249 violations; up to there the two logs agree line for line but for times and memory): the two detailed routes at 12 threads each held 21 GB apiece of the machine's 47 GB and shared its 15 cores, which would have doubled A's route time. Whether detailed route and the ECO rounds repeat was therefore not compared in this build; B's build folder keeps its global route database for that.

Detailed route and ECO round 1 (A)
----------------------------------

Detailed route (12 threads) took 2,685 s, the first half hour beside B's, and ended with 0 violations. Extracted at the start of ECO round 1 it gave -82.1 ps / -4.49 ns / 261 at SS, hold -16.9 ps (final 11: -80.3 ps, hold -12.5 ps).

ECO round 1 repaired on the extracted parasitics to its target: +20.0 ps / 0 / 0, hold +8.0 ps on placement estimates for the nets it touched, with 78 slew repeaters on 76 nets; 1,073 cells new or changed, 7,751 nets to route (5,369 of them on the pins of neighbours). Try 1 routed the changed nets alone: the access-point comparison found 0 of 335,165 preferred points moved, the box-edge rule removed 183 more kept wires, and the router ended with 0 violations after 19.6 minutes of detailed route (about 30 minutes for the route session with its two pin accesses). Extracted: -35.2 ps / -0.103 ns / 9, hold -1.5 ps. The round took 2,359 s from extraction to the routed database.

The route lost 55.2 ps of setup against the plan (final 11: 34.6 ps; final 10, route of every wire: 33 ps). The worst paths all start at the bank 3 arbiter's ``select[3]`` and end at ``tc_wdata`` bits of bank 3 (-35.2, -21.9, -20.1 and -15.5 ps), where final 11's worst routed path of round 1 (-11.4 ps) had the same start and end.

ECO round 2 (A)
---------------

ECO round 2 repaired round 1's routed database on its extracted parasitics (-35.2 ps / -0.103 ns / 9, hold -1.5 ps) to +25.3 ps / 0 / 0, hold +12.0 ps on placement estimates: 113 repeaters in chains on 111 nets, 20 port registers of core_clk late and none early (no clock buffer added), 2,133 cells new or changed, 13,807 nets to route (9,481 on neighbours' pins). Before try 1 the access-point comparison found 2 of 311,393 preferred points moved (both on ``scan_mux_3319``) and removed their wires, and the box-edge rule removed 118 more kept wires.

Try 1 routed the changed nets alone and passed the router's first three passes without a stop. Its violations fell from 43,401 after the first pass to 101 after the tenth; the eleventh pass took 11.7 minutes in one worker and left 18 (8 shorts and 6 end-of-line keep-outs on M6 among them), and from the thirteenth pass on one violation stayed through every later pass: an M2 spacing between ``net34252`` and the edge of the write-back macro ``u_host_port.u_writeback.u_ram.u_macro``, at (202.595, 153.000) um. The route session took 58 minutes, and the try ended with that one violation.

By the flow of commit fe3b904 a try that ends with violations is followed by try 3, the route of every wire from the guides, and try 3 started at once. The try-1 database was not kept, since that flow writes none for a try that ends with violations.

ECO rounds against their plans
------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets rerouted
     - Route session
     - Planned at SS (placement estimates)
     - Routed, extracted
   * - 1, try 1
     - 7,934 (7,751 changed or on neighbours' pins, 183 by the box-edge rule)
     - about 30 minutes (detailed route 19.6 minutes); round 2,359 s
     - +20.0 ps / 0 / 0, hold +8.0 ps
     - -35.2 ps / -0.103 ns / 9, hold -1.5 ps (loss 55.2 ps)
   * - 2, try 1
     - 13,927 (13,807 changed or on neighbours' pins, 2 by the access-point rule, 118 by the box-edge rule)
     - 58 minutes, ended with 1 violation, not kept
     - +25.3 ps / 0 / 0, hold +12.0 ps
     - not extracted
   * - 2, try 3
     - every signal net (95,280 wires removed)
     - stopped after 9 minutes, since it could not end before this landing, to free the cores for the probe below
     - 
     - 

The closure targets of the plan (round 1: 20 ps, round 2: 25 ps) rest on losses of 22 to 34.6 ps; round 1's loss here, 55.2 ps, is larger than any before. In final 12 the worst routed paths of round 1 all run from the bank 3 arbiter's ``select`` to ``tc_wdata``; in final 11 the same pair gave round 1's second worst path (-11.4 ps). Where along those paths the route lost against the plan was not read out in this build. The targets are not changed in this landing: one more measurement of round 2 is needed before they can be set from both rounds.

A second try from the routed database
-------------------------------------

A try that ends with violations now writes its database and report (``eco2_try1.odb``, ``eco2_drc_try1.rpt``), and the next try (``ECO_AFTER=1``) starts from that database, removes the wires of the nets that each violation names and of every net on the standard cells within 2 um of it, and routes them again with the access-point and box-edge rules of a first try. A report line that it cannot read, a named net that the database lacks, or a report with no violation stops the try.

Round 2's try-1 database was not kept in this build, so the try was probed on the nearest database that has the same violation report's net: A's routed round 1 database (``eco.odb``, 0 violations) as ``eco2_try1.odb``, round 1's guides, and round 2's real violation report (``net34252`` against the write-back macro's edge) as ``eco2_drc_try1.rpt``, at 13 threads with ``ECO_ROUND=2 ECO_TRY=2 ECO_AFTER=1`` (``flow/eco_route.tcl`` of commit 96d2ecb)::

   ECO ROUTE try 2: 1 violations of try 1 read, 1 wires removed
   ECO ACCESS 385620 pins of kept wires, 0 with a new preferred access point, 0 more wires removed
   ECO EDGE 156 kept wires with a vertex on a box edge of the first three passes inside their own pin removed
   ECO ROUTE try 2 ended with 0 violations

The router's passes went from 1,238 violations to 0 in six passes, and the session took 20 minutes; the extracted result was -35.7 ps / -0.103 ns / 6, hold -1.3 ps, against the input's -35.2 ps / -0.103 ns / 9, hold -1.5 ps. No cell lies within 2 um of that violation (the write-back macro's pins have a 5 um keep-out), so only the named net lost its wire besides the box-edge rule's 156. The same try with the report's net renamed to one that the database lacks stopped with ``ECO ROUTE net no_such_net of the violation report is not in the database``, as it must. The probe shows the mechanics on a routed database of this design; it is not round 2's own second try, which needs its first try's database.

Layout picture
--------------

``runs/final_12_eco.png`` is A's routed ECO round 1 database (``flow/image.tcl`` with ``STAGE=eco`` and ``flow/image.py``, run on ``eco.odb`` after this build): cells coloured by unit, the macros grey, the spare islands black over the logic and clear of the macros and their halos. It is not a sign-off layout; final 12 has no final database.
