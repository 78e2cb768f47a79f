Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Up to placement the clocks are ideal and parasitics are estimated from placement; from the clock tree on, clocks are propagated, parasitics come from placement estimates (tree), global routes (global route) or extraction (final), and hold is the worse of the slow and fast corners. A dash means the step was not run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - placement 1
     - 79da324
     - placement
     - -494.4
     - -361.3
     - -5.5
     - -
     - -
     - 80,836 (synthesis)
     - 29,481
   * - placement 2
     - 79da324
     - placement, global route
     - -398.8
     - -276.7
     - -5.7
     - 0
     - -
     - 80,836 (synthesis)
     - 29,259
   * - placement 3
     - 1a4e17a
     - placement
     - -138.2
     - -11.9
     - -4.9
     - -
     - -
     - 87,092
     - 27,598
   * - placement 4
     - 1f06d65
     - placement
     - -3.0
     - -0.009
     - -5.8
     - -
     - -
     - 86,736
     - 27,571
   * - placement 5 (scan)
     - 1f06d65
     - placement, clock tree (lost)
     - -2.7 placed, -67.3 after the tree
     - -0.009 placed, -3.4 after the tree
     - -4.9 placed, -13.8 after the tree
     - -
     - -
     - 90,822 placed, 103,942 after the tree
     - 28,099 placed
   * - placement 6 (frozen RTL)
     - 8c4f304
     - placement
     - -17.2
     - -0.19
     - -4.9
     - -
     - -
     - 91,095
     - 28,131
   * - clock tree 6
     - 8c4f304
     - clock tree
     - -37.7
     - -1.5
     - -17.9
     - -
     - -
     - 103,999
     - 29,229
   * - global route 6
     - 8c4f304
     - global route, before repair
     - -615.2
     - -182.8
     - -146.6
     - 0
     - -
     - 103,999
     - 29,229
   * - global route 6, repaired
     - 8c4f304
     - global route, electrical and hold repair
     - -398.7
     - -135.7
     - -92.0
     - 0
     - -
     - 105,861
     - 29,452
   * - final 1
     - 8c4f304
     - detailed route, fill, extraction, GDS
     - -405.3
     - -199.3
     - -92.3
     - 0
     - 0 (detailed router)
     - 105,861 and 125,410 fill
     - 29,452
   * - final 2, placement
     - 8c4f304
     - placement with port buffers
     - -2.2
     - -0.03
     - +19.3
     - -
     - -
     - 91,903
     - 27,953
   * - final 2, clock tree
     - 8c4f304
     - clock tree with leaf drivers and 16-register groups
     - -51.6
     - -0.5
     - -10.4
     - -
     - -
     - 108,619
     - 29,811
   * - final 2, global route
     - 8c4f304
     - global route, before repair
     - -358.7
     - -65.7
     - -42.6
     - 0
     - -
     - 108,619
     - 29,811
   * - final 2, repaired
     - 8c4f304
     - repair on global-route SPEF (touched nets on placement estimates)
     - +5.0
     - 0
     - +10.0
     - -
     - -
     - 110,792
     - 29,998
   * - final 2, rerouted
     - 8c4f304
     - global route after repair
     - -462.7
     - -38.6
     - -88.4
     - 0
     - -
     - 110,792
     - 29,998
   * - final 2
     - 8c4f304
     - detailed route, fill, extraction, GDS, sign-off
     - -431.4
     - -54.5
     - -88.9
     - 0
     - 0 (detailed router), none in sign-off drc
     - 110,792 and fill
     - 29,998
   * - final 3, placement
     - 8c4f304
     - placement, port buffers after scan stitching
     - -3.3
     - -0.06
     - +20.5
     - -
     - -
     - 93,040
     - 28,276
   * - final 3, clock tree
     - 8c4f304
     - clock tree with a leaf driver for each SRAM
     - -99.5
     - -2.7
     - -1.1
     - -
     - -
     - 108,035
     - 29,984
   * - final 3, stock route (study)
     - 8c4f304
     - global route of the clock-tree database, stock options
     - -799.6
     - -60.9
     - -109.0
     - 0
     - -
     - 108,035
     - 29,984
   * - final 3, global route
     - 8c4f304
     - global route, critical nets first and resistance-aware layers
     - -71.7
     - -7.6
     - -13.6
     - 0
     - -
     - 108,035
     - 29,984
   * - final 3, incremental round (trial)
     - 8c4f304
     - repair round with incremental reroute (commit 025fdff)
     - -417.6
     - -16.9
     - -22.3
     - -
     - -
     - 109,015
     - 30,077
   * - final 3, round 1
     - 8c4f304
     - repair round ending with a whole global route
     - -17.0
     - -0.80
     - -2.7
     - 0
     - -
     - 109,015
     - 30,077
   * - final 3, round 2
     - 8c4f304
     - second round, end of the global route stage
     - -28.4
     - -1.69
     - +7.7
     - 0
     - -
     - 109,235
     - 30,101
   * - final 3 before ECO
     - 8c4f304
     - detailed route, final stage on the detailed-route database by hand, GDS, partial sign-off
     - -56.7
     - -3.65
     - -31.2 (shift), -1.4 (func)
     - 0
     - 0 (detailed router), none in sign-off drc
     - 101,716 and fill
     - 30,101
   * - final 3 with ECO (trial)
     - 8c4f304
     - ECO stage of commit 5d51d6d on the final 3 detailed-route database, final stage and GDS in a scratch folder, partial sign-off (runs/final_3_eco.rst)
     - -34.4
     - -0.12
     - +4.3
     - 0
     - 0 (ECO route)
     - 102,076 and fill
     - 30,130
   * - final 4
     - 01cc8b7
     - make signoff: ECO stage in the chain, final stage, GDS, full sign-off (runs/final_4.rst)
     - -23.9
     - -0.08
     - -6.5
     - 0
     - 0 (ECO route), none in sign-off drc
     - 104,344 and fill
     - 30,487
   * - final 5
     - 01cc8b7
     - ECO round 2 on final 4's routed database (a route of every wire) and the swap stage; make signoff (runs/final_5.rst)
     - +6.1
     - 0
     - +5.6
     - 0
     - 0 (ECO route), none in sign-off drc
     - 104,746 and fill
     - 30,533
   * - final 6 (not kept)
     - 01cc8b7
     - ECO round 2 against a 288 ps slew limit and the swap stage; stopped in the final stage, reverted (runs/final_6.rst)
     - +5.8
     - 0
     - +3.7
     - 0
     - 0 (ECO route)
     - -
     - -
   * - final 7
     - 01cc8b7
     - ECO round 2 with repeaters against 288 ps before any repair, swap stage, GDS; make signoff: SIGNOFF OPEN, electrical open (runs/final_7.rst)
     - +5.0
     - 0
     - +0.7
     - 0
     - 0 (ECO route)
     - -
     - -
   * - final 8
     - 01cc8b7
     - ECO round 2 with repeaters from 240 ps on nets of more than 16 loads, swap stage, GDS; make signoff --record at 31f104e and --release at 2a91fc5: SIGNOFF PASS (runs/final_8.rst)
     - +6.3
     - 0
     - +4.8
     - 0
     - 0 (ECO route)
     - 104,809
     - -
   * - clean build at 349cd9c
     - 01cc8b7
     - every stage from an empty build folder; ECO round 2 -29.5 ps, swap stage out of RVT cells; make signoff --record: SIGNOFF FAIL on setup alone (runs/clean_build.rst)
     - -6.9
     - -0.012
     - +1.6
     - 0
     - 0 (ECO route)
     - 104,983
     - -
   * - final 9 (clean build, swap stage of 1cee9cd)
     - 01cc8b7
     - the clean build's stages to ECO round 2, swap stage with clock gates to LVT, final, GDS; make signoff --record at 1cee9cd: SIGNOFF PASS (runs/clean_build.rst)
     - +2.9
     - 0
     - +1.9
     - 0
     - 0 (ECO route)
     - 104,983
     - -
   * - final 10 (one make signoff from a clean checkout at 2970345)
     - 01cc8b7
     - every stage from an empty build folder by one make signoff --record, the clock tree's mirroring in a session of its own; ECO round 1 -46.5 ps, round 2 -6.8 ps, swap +5.8 ps: SIGNOFF PASS; release run at 812bd01: SIGNOFF PASS, release 1.2, hand-off views and top check pass (runs/final_10.rst)
     - +5.7
     - 0
     - +0.2
     - 0
     - 0 (ECO route)
     - 105,072
     - -
   * - final 11 (base for metal-only fixes, from an empty build folder, commits 05b938c to 8873688)
     - d844475
     - spare cells and revision ties at placement, global route keeping round 1 of 2, detailed route, ECO round 1 routing its changed nets alone; ECO round 2 routing when recorded; not signed off (runs/final_11.rst)
     - -14.5 (ECO round 1)
     - -0.046
     - +3.5
     - 0
     - 0 (ECO route)
     - -
     - -
   * - final 12 (two builds A and B from empty build folders, commits a22f975 and fe3b904)
     - d844475
     - A and B the same through global route (two sessions a round, kept round 1 of 2, -15.9 ps); A: detailed route -82.1 ps, ECO round 1 routed its changed nets alone; ECO round 2's route stopped before landing; not signed off (runs/final_12.rst)
     - -35.2 (ECO round 1)
     - -0.103
     - -1.5
     - 0
     - 0 (ECO round 1 route)
     - -
     - -
   * - ECO round 1 with the scaled estimate (final 12 A's detailed route, flow of commit f95e6d9 with ``eco_wire_rc_scale`` 1.3, 8 threads)
     - d844475
     - ECO round 1 plan (+19.5 ps) and route of its changed nets alone, 0 violations (runs/eco_estimate.rst)
     - -16.1 (ECO round 1)
     - -0.023
     - -0.8
     - 0
     - 0 (ECO round 1 route)
     - -
     - -
   * - final 13 (one make signoff from a clean checkout of f95e6d9)
     - d844475
     - whole flow and sign-off; same databases as final 12 A through ECO round 2's first try; SIGNOFF FAIL on electrical (3 slew pins), 27 checks passed (runs/final_13.rst)
     - +16.5 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0 (ECO round 2 second try)
     - -
     - -
   * - final 14 (clean checkout and empty build folder; ECO round 2 on at cd585cc)
     - cd585cc
     - sign-off: SIGNOFF PASS, 28 passed, own checks pass; first sign-off run at 1f397bb FAIL on crossings and port skew (runs/final_14.rst)
     - +21.9 (sign-off)
     - 0
     - +1.8 (sign-off, FF)
     - 0 (global route round 3)
     - 0 (ECO round 2 try 1)
     - 76,502 (synthesis), 109,945 routed
     - 30,871 (routed)
   * - final 15 (final 14's database with ECO round 3, at b6d1f27)
     - cd585cc with eco/rtl.patch
     - sign-off: SIGNOFF PASS, 29 passed with the frozen table, own checks pass (runs/final_15.rst)
     - +21.6 (sign-off)
     - 0
     - +1.4 (sign-off, SS)
     - -
     - 0 (ECO round 3 route)
     - 76,477 (synthesis), 109,947 routed
     - 30,872 (routed)
   * - final 15 from a clean checkout (every stage at 45886bf, empty build folder; sign-off at 2c7eab7)
     - cd585cc with eco/rtl.patch
     - make signoff: SIGNOFF PASS, 30 passed with the frozen table, goals and record, own checks pass (runs/final_15_clean.rst)
     - +21.6 (sign-off)
     - 0
     - +1.4 (sign-off, SS)
     - -
     - 0 (ECO round 3 route)
     - 76,477 (synthesis), 109,947 routed
     - 30,872 (routed)

Area is cells and macros after placement. The records of each run are beside this file.
