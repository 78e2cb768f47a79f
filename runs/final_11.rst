Final 11: the base for metal-only fixes
=======================================

Final 11 is the first build of the layout that later metal-only fixes start from. It adds the ``REVISION`` register (RTL commit d844475), the spare-cell islands and the twin ties of the revision bits, a global route stage that keeps its best round, an ECO legalisation that keeps one site clear beside new and changed cells, a check of the access points of kept wires before each ECO route, and the closure targets of the plan (section Closure targets). It is not a release: it was built in a new checkout into an empty build folder by ``make signoff THREADS=13``, but the stages did not all come from one commit, as the next section says.

How the build ran
-----------------

Two checkouts (A and B) of commit 05b938c started ``make signoff THREADS=13`` at once, each into an empty build folder, B under ``nice -n 19``, so that B took only the cores that A left idle. Every stage ran at its pinned thread count.

- Synthesis, floorplan, power grid and placement ran at 05b938c in both. The two placement databases are byte for byte the same (MD5 ``a2529802...``).
- The clock tree stage then stopped in both: ``[ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_42_gate``. The tree builder reconnects the clock pin of every sink, and the spare clock gates were dont_touch from the placement stage on. Commit 44b0fd0 clears the flag on them for the tree session (``flow/cts.tcl``) and sets it again in the tree stage's second session (``flow/cts_mirror.tcl``), which leaves the placement stage's inputs unchanged. Both checkouts moved to 44b0fd0 and ``make`` went on from the clock tree stage. The two clock tree databases (``cts_tree.odb``, ``cts_dpl.odb`` and ``cts.odb``) are again byte for byte the same.
- While global route ran, commit 2957ebc added the access-point check to the ECO route (``flow/eco_access.tcl``). Both checkouts moved to it before their ECO stages began. Its files are inputs of the ECO stages only, so no earlier stage ran again.
- B was stopped during its third global route round, after the comparison below, to free its cores and memory for A.

Spare cells
-----------

The placement stage made 54 islands and 1,062 spare cells: 54 x 19 island cells, 4 spare clock gates and 32 twin ties of the revision bits, 1.0% of the standard cells. The layout picture draws them in black.

Where B first differs from A
----------------------------

A and B read the same clock tree database and gave the same global route and the same timing before repair (-45.5 ps, TNS -4.007 ns, 423 endpoints), and wrote the same global-route parasitics for round 1 (the SPEF files are byte for byte the same). Their logs of round 1 agree line for line through the repair steps' own tables. The first line that differs is the detailed placement after the repair, ``HPWL after 942211.7 u`` in A against ``942212.2 u`` in B, and round 1 then ends at -18.9 ps / -1.405 ns / 227 endpoints in A against -18.9 ps / -1.160 ns / 205 in B. So the flow repeats through the clock tree stage and the first global route, and first parts inside the repair and legalisation of global route round 1, as final 10 found.

Stages of A
-----------

Figures are at the end of each stage, from its timing report (setup WNS / TNS / failing endpoints of core_clk at SS; hold is the worse of SS and FF).

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Time
     - Final 11 (A)
     - Final 10
   * - synthesis
     - 52 s
     - 74,245 cells, 21,369 flops
     - 74,168 cells
   * - floorplan, power grid (8)
     - 6 s, 65 s
     -
     -
   * - placement (8)
     - 1,115 s
     - -5.6 ps / -0.048 ns / 17, hold +19.5 ps
     - -17.6 ps / -0.25 ns / 50, hold +19.8 ps
   * - clock tree (6), both sessions
     - 964 s
     - -21.9 ps / -0.112 ns / 26, hold +0.6 ps
     - -100.5 ps / -2.96 ns / 171
   * - global route (8), before repair
     -
     - -45.5 ps / -4.01 ns / 423, hold -33.3 ps
     - -63.8 ps / -5.86 ns / 459
   * - global route, round 1 (kept)
     -
     - -18.9 ps / -1.40 ns / 227, hold +3.2 ps
     - -23.8 ps / -1.46 ns / 221
   * - global route, round 2
     - 3,580 s for the stage
     - -40.0 ps / -1.60 ns / 195, hold +6.8 ps; TNS fell by less than 30%, so no round 3; the stage kept round 1
     - -32.0 ps / -1.71 ns / 233, kept as the last round
   * - detailed route (12), extracted at the start of ECO round 1
     - 2,220 s
     - -80.3 ps / -5.28 ns / 316, hold -12.5 ps; 0 violations
     - -97.6 ps / -8.80 ns / 438, hold -5.2 ps

Where the flow parts, and why
-----------------------------

The log line that first differs between A and B comes from ``optimize_mirroring``, which the global route stage runs after the detailed placement of each repair round. Both mirrored 41,453 cells from the same wire length (953,141.6 um) and ended at 942,211.7 um in A against 942,212.2 um in B. A probe then ran the start of the stage (the first global route, round 1's parasitics, repair and detailed placement) three times at 2 threads from A's clock tree database, twice under ``setarch -R`` (no address randomisation) and once without. The databases after ``repair_design``, after the first setup repair, after the whole repair and after the detailed placement are byte for byte the same in all three, and each log matches A's line for line up to the mirroring step. The mirroring step alone, in two fresh sessions at 8 threads on the probe's placed database, gave the same database twice and 942,212.2 um, B's figure.

So the repair and the legalisation repeat at 2 and at 8 threads and do not depend on address randomisation, while ``optimize_mirroring`` at the end of a long session does not repeat, as the clock tree stage found before (``runs/clean_build.rst``), and in fresh sessions it does. The global route rounds run it inside the stage's one session, so the stage parts there. The fix that this points to is to run each round's mirroring in a session of its own, which means splitting the stage into one session per round. That needs a build from global route on and was not made in this build. Detailed route and the ECO rounds of a second build could therefore not be compared with A's here: B differed before them.

The layout picture of A's placement (``runs/final_11_place.png``, ``flow/image.tcl`` and ``flow/image.py`` on ``place.odb``) shows the spare islands in black over the logic, clear of the macros and their halos.

The per-bank table at placement (ideal clocks, placement parasitics, ``flow/bank_paths.tcl`` on A's ``place.odb``) is positive in every stage of every bank (worst TC of bank 1, 6.2 ps; ready outputs 8.3 ps); the routed table comes from the final database, which this build did not reach in this session.

DRT-1231 in the ECO route
-------------------------

ECO round 1 repaired A's routed database to its target (+20.1 ps planned, hold +8.0 ps; 1,076 cells new or changed, 7,882 nets to route, 5,456 of them on the pins of neighbours of moved or new cells). Its route then stopped four times, always in the router's first three passes and on a pin that the repair had not touched:

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Stop
     - What the pin's net had
   * - 1 (2957ebc)
     - ``u_translator.g_chunk[2].page_q[3]/SE``, first pass
     - kept M2 wire with a vertex at x = 87,780, gcell 154, on the pin's M2 bar
   * - 2 (2957ebc), with the wires of the nets of that cell and its neighbours removed
     - ``u_translator.g_chunk[5].page_q[15]/SE``, first pass
     - kept M2 wire with a vertex at x = 91,770, gcell 161, on the pin's M2 bar
   * - 1 again (a93dada), with the first-pass check below
     - ``g_bank[1].u_bank.u_park_queue.g_entry[10].entry_wdata[120]/SI``, third pass
     - kept M2 wire with a vertex at x = 57,000, gcell 100, inside the pin

For each of these cells the database before the route and the detailed route's own database give the same place, orientation, neighbours, pin access index and preferred access point, so neither the one-site clearance nor a change of access points explains the stops. The preferred access points of all 334,383 pins of kept wires were compared before and after a new pin access: one pin had moved (``_116170_/Y``). What the three nets share is a vertex of their kept wire exactly on an edge of the router's worker boxes, inside their own pin: the first pass works in boxes of 7 by 7 gcells (570 nm) from the grid's origin, so its edges lie at gcells 154 and 161, and the third pass in boxes shifted by 5 gcells, whose edges lie at gcell 100. The router builds the pins of a kept net from the wire ends that touch them inside each box, and a box that gets a pin with none of its access points inside stops with DRT-1231 (the error is raised in the worker's net setup, ``FlexDRWorker::initNet_term_helper``, read in the router's source). The nets of the first two stops had wires through the middle of the pin's bar; 180 kept wires of round 1's database have such a vertex on an edge of the first three passes.

``flow/eco_access.tcl`` (commits 2957ebc, a93dada and 8873688) therefore removes, before each route of changed nets, the wires of kept nets whose preferred access point moved and of kept nets with a vertex on a box edge of the first three passes inside one of their own pins.

With both rules (commit 8873688; the make chain ran ECO round 1 again from its extraction, which gave the same repair, 1,076 cells and 7,882 nets), try 1 removed 1 more wire for a moved access point and 180 for box edges, and the router passed all its passes without a stop and ended with 0 violations:

.. list-table::
   :header-rows: 1

   * - ECO round 1
     - Final 11, try 1, changed nets only
     - Final 10, try 3, every wire
   * - Nets routed
     - 8,063 of about 105,000 (7,882 changed or on neighbours' pins, 181 by the two rules)
     - every signal net
   * - Route session
     - 26.1 min (two pin accesses of about 4.5 min each, detailed route 16.3 min)
     - 35.3 min, after two stopped tries
   * - Round, from extraction to routed database
     - 2,122 s
     - 4,200 s
   * - Planned (placement estimates for changed nets)
     - +20.1 ps / 0 / 0, hold +8.0 ps
     - -13.5 ps / -0.053 ns / 7
   * - Routed, extracted
     - -14.5 ps / -0.046 ns / 5, hold +3.5 ps
     - -46.5 ps / -0.280 ns / 24, hold -12.8 ps

The route of changed nets alone lost 34.6 ps of setup against the plan, as much as the route of every wire lost in final 10 (33 ps). So the loss comes from timing the changed nets on placement estimates, not from rerouting the rest. The worst routed path is bank 0's data macro read data to ``rsp0_rdata[62]`` (-14.5 ps), then the bank 3 arbiter select into ``tc_wdata`` (-11.4 ps). Round 1's target of 20 ps was set on final 10's loss of 33 ps and now leaves -14.5 ps for round 2 to repair, where final 10 left -46.5 ps.

Supply pins of the spare cells
------------------------------

The floorplan check, run on A's placement before this landing, failed: ``FAIL 1908 supply pins unconnected``. Every held spare and twin tie lacked VDD and VSS, while the spare flops, which are not held, had both. ``global_connect`` passes over dont_touch cells, and the placement stage's ``global_connect`` came after the spares were set dont_touch. Commit after 8873688 joins the supplies in ``flow/spares.tcl`` before the flag is set; on a trial placement of the same netlist no supply pin is left open. Final 11's databases keep the fault, so final 11 cannot be signed off and serves as the record of the repeat, global route and ECO route results above. Every other line of the check passed on A's placement: utilisation, keep-outs, macro places and orientations, pin sides and order, 16 chains of 1,335 to 1,336 flops, and the routing layers.

The early sign-off run that CI makes, ``signoff run --early`` on A's placement (with the spares, before the supply fix), passed lock, placement, exceptions, constrained and sdc: the spare flops, whose inputs are tied, add no unconstrained endpoint. The floorplan check and the early run were not repeated on a placement with the supply fix before this landing; CI builds that placement from the landed commit.

ECO round 2
-----------

Round 2 repaired round 1's routed database on its extracted parasitics to +25.0 ps planned (its target), with 2,188 cells new or changed and 14,153 nets to route (9,663 on neighbours' pins). Before its first route try the pre-pass found no moved access point among 309,131 pins of kept wires and removed 123 kept wires with a vertex on a box edge. The router passed its first three passes without a stop (44,063 violations after the first, 4,591 after the second) and had 71 violations left after its later passes when this record was written, about 30 minutes into the route session. The round had not ended at this landing, so its routed slack, the swap stage, the final stage and a sign-off run of final 11 are not recorded.
