Final 8
=======

Final 8 is final 7's flow with one change in ECO round 2 (commit 31f104e, ``flow/eco_fixes.tcl``). Final 7's one miss was the scan-enable net of bank 0's park-queue clock-gate clones (``net32476``: 74 loads, a BUFx24 driver at one corner of a 20 by 45 um box). On round 2's input (final 7's round 1, extracted) its worst load read 274.2 ps at FF, under the 288 ps at which round 2 put repeaters, and round 2's route of every wire took it to 322.4 ps (+18%): its path resistance rose from 4.2 to 4.6 kohm and its coupling capacitance by 9%. Every other load pin over 230 ps at FF moved by +10% at most on that route (median +2%). These figures come from a single-corner FF session on each database, read after final 7's sign-off.

So round 2 now lists, before any repair, every load pin over 288 ps and every load pin over 240 ps (25% under the limit) of a net of more than 16 loads, both on the extraction of its input, and puts the chains of repeaters of final 5 on them. ``make gds THREADS=13`` built round 2, the swap stage, the final stage and the GDS from final 7's round 1 (which is unchanged).

Round 2
-------

- Early list: 1,130 of 1,913 load pins over 240 ps kept, 49 nets of more than 16 loads under 288 ps among them; 145 repeaters on 136 nets (final 7: 110 on 101). Port skew buffers as in final 7 (35 port registers on 5 leaf nets).
- Repair: setup resized 92 cells, inserted 9 buffers and cloned 1 cell; hold inserted 305 buffers; no hold leftover. 548 cells moved or added, 4,173 nets to route.
- Route of every wire from the guides: 37.9 minutes at 13 threads, 0 violations after 11 iterations. The round took 2,997 s.
- The round's extraction read setup -3.3 ps (1 endpoint) and hold +4.8 ps. The swap stage moved 13 cells on paths under 5 ps to LVT and found no slew miss; the final stage read setup +6.3 ps, hold +4.8 ps.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` (its own folder) judged final 8 first: electrical passed every item and failed only on its pending row, which had nothing left to hold; slack passed. The run was stopped before clocks ended, the row was removed (commit 31f104e), and ``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` ran on that commit, building nothing (1,886 s for the sign-off)::

   SIGNOFF PASS isopod_hmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures (commit 2a91fc5).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - +6.3
     - +166.0
     - +246.0
   * - setup WNS, shift (ps)
     - +4,400.3
     - +4,594.1
     - +4,705.4
   * - hold WNS, func and shift (ps)
     - +9.9
     - +14.0
     - +4.8
   * - worst slew (ps, limit 320)
     - 304.7
     - 280.6
     - 275.7
   * - worst capacitance (fF, limit 23.04)
     - 11.25
     - 11.40
     - 11.63
   * - port skew, core_clk func (ps, bar 55.6)
     - 49.0
     - 35.7
     - 28.5

TNS is 0 at every corner in both modes. Recovery +324.1 ps and removal +76.7 ps at SS (removal +29.9 ps at FF); output setup +64.3 ps and output hold +94.8 ps at SS. Clock pin slew 41.1 ps at TT (bar 60 ps), 0 of 21,370 pins over; fabric_clk port skew 4.3 ps. Static IR drop 1.83% on VDD and 1.77% on VSS at 100.9 mW (the workload, func, TT; macro powers are the specification's estimates). Cells: 104,809 standard cells, taps and fill apart, 1,739 of them LVT and none SLVT; cell area 16,819 um2.

The setup path at SS is ``u_west.g_arbiter[1].u_arbiter.bubble`` to ``g_bank[1].u_bank.tc_wdata[112]``; the hold path at SS is ``u_host_port.u_r_buffer.entry_q[495]`` to ``g_bank[1].u_bank.u_fill_buffer.second_q[233]``, and at FF a scan input of bank 0's park queue.

Our own checks after it all pass (``OWN CHECKS PASS``): scan shift through the 16 chains (4,038 cycles), four-state reset, SLVT share 0% of 104,809 cells, outline, and the bank paths, whose worst stage is bank 0's DR at 7.6 ps; the west request ports have 4.3 ps, the ready outputs 75.4 ps and the east response ports 284.5 ps.

Worst setup slack of each hit pipeline stage, ps, extracted, SS:

.. list-table::
   :header-rows: 1

   * - Bank
     - XQ
     - TC
     - DA
     - DR
   * - 0
     - 33.5
     - 19.5
     - 26.9
     - 7.6
   * - 1
     - 16.9
     - 33.8
     - 51.5
     - 14.6
   * - 2
     - 18.4
     - 45.6
     - 184.0
     - 20.8
   * - 3
     - 14.1
     - 17.8
     - 200.3
     - 72.4

Release run
-----------

``make signoff THREADS=13 SIGNOFF_FLAGS=--release`` ran on commit 2a91fc5 (the recorded run's commit, same flow and database; 1,738 s for the sign-off)::

   SIGNOFF PASS isopod_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared ``runs/signoff.csv`` with the run and passed 19 of 19 items; every figure above is the same in it (setup +6.3 ps, hold +4.8 ps, 100.86 mW, 96,467 timed endpoints). Our own checks after it passed again (``OWN CHECKS PASS``, the same bank paths table).

Left as it is
-------------

- The margins are thin: setup 6.3 ps at SS, hold 4.8 ps at FF, port skew 6.6 ps under its bar, the west request ports 4.3 ps. A route of every wire moves a net's slew by up to 18% and a path's slack by several ps, so a later change to round 2 can lose any of them.
- The 240 ps list reads both corners of the ECO session, so it kept more nets (49 of more than 16 loads) than the single FF session above suggested (14).
