Final 14: the first layout of the mended RTL
============================================

Final 14 is ``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` from a clean checkout into an empty build folder, every stage at its pinned thread count, with no other build beside it. It is the first layout of the RTL that holds an installed line's way for its parked requests (commit b2874a0) and holds an AHB transfer whose address phase ends in the fabric reset, with each reset copy sampled again in the receiving domain (commit 1b80c15).

The checkout started at commit 3dcbf02. During placement and the clock tree it was moved to c0bf493 and then to a75eada, which change only the bench, the documents and ``signoff/pending``, and during global route to 1f397bb, which also changes ECO round 2's fixes (below). No input of the stages up to ECO round 1 differs between them, and ECO round 2 had not started at the move. Its first sign-off run failed on port skew and on a crossing entry; with both mended at cd585cc, ECO round 2 and the later stages ran again, and the second sign-off run gave SIGNOFF PASS (section Sign-off). Every stage is what cd585cc builds.

Checks before the layout
------------------------

On the RTL and bench of a75eada, ``signoff run --only lock,design,bench,coverage,mutants`` passes all five: 12 runs, 2.63 accesses per cycle, worst hit 8 cycles, 98.8% of lines and 97.9% of branches, 27 of 30 mutants caught and 18 of 20 in control logic. The sign-off's gate simulation (``--only gatesim``, the final netlist part failing for want of a final database) passes all twelve runs on the synthesised netlist of this build from three random starts and from all ones.

Two faults of the bench showed up on the way, both from the mended AHB slave:

- The mutant check runs the bench on the RTL as Yosys writes it out, and there, with no mutant on, ``test=registers``, ``test=resets``, ``test=random`` and ``test=ahb_shared_bus`` failed (``AHB write with HSIZE 0 answered OKAY``). The slave registers the legality of an address phase from HADDR and HSIZE alone, and Verilator 5.046 does not evaluate again logic that reads only interface members written through a virtual interface. The bench's top module now copies the AHB inputs every 50 ps (commit c0bf493).
- Gate simulation from random and all-ones starts failed every run at the second and third fabric edges (``AHB HREADYOUT low while no transfer of the block is in its data phase``): the slave's record of the address phase has no reset and is cleared by the third fabric edge with both resets asserted. The interface specification now says that ``ahb_hreadyout`` is defined from that edge at power-up, and the bench judges it from the fourth edge, which samples it (commit a75eada).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result at SS (WNS / TNS / endpoints)
     - Time
   * - synthesis
     - 76,502 cells, 21,559 flops, 12,252 um2 (final 13: 74,226 cells)
     - 84 s
   * - floorplan, power grid
     - 53.0% utilization with the macros, outline as frozen
     - 11 s, 82 s
   * - placement
     - -8.3 ps / -0.054 ns / 19, hold +19.1 ps; ``place.odb`` ``dcde872c...``
     - 1,167 s
   * - clock tree
     - -45.9 ps / -0.663 ns / 52, hold +1.4 ps; ``cts.odb`` ``e59e96ef...``
     - 1,980 s
   * - global route, before repair
     - -44.9 ps / -3.23 ns, hold -10.5 ps
     - 
   * - global route, round 1
     - -21.7 ps / -0.949 ns, hold +5.3 ps
     - 
   * - global route, round 2
     - -15.9 ps / -0.404 ns, hold +2.4 ps
     - 
   * - global route, round 3 (kept)
     - -14.4 ps / -0.438 ns, hold +9.0 ps; no overflow (1,354,099 um, 34.0% of the resources); ``groute.odb`` ``477b2220...``, ``route.guide`` ``040353f4...``
     - 6,422 s for the stage
   * - detailed route
     - 0 violations; extracted -77.7 ps / -4.72 ns / 246, hold -5.4 ps (final 13: -82.1 ps, hold -16.9 ps); ``droute.odb`` ``eb3155ef...``
     - 2,316 s
   * - ECO round 1
     - plan +20.1 ps / 0 / 0, hold +6.6 ps; routed at try 1 with 0 violations, extracted -8.4 ps / -0.008 ns / 1, hold +0.3 ps; ``eco.odb`` ``77ed5774...``
     - 3,056 s

The floorplan and scan check passes on the placement (16 chains of 1,347 to 1,348 flops, 0 supply pins open) and fails on the bad settings file with 3 failures, as it must. The early sign-off run on the placement passes lock, placement, exceptions, constrained and sdc.

The clock tree stage took twice final 13's 961 s. Global route ran all three of its rounds, since round 2 took the total negative slack down by more than 30%, and round 3 kept its worst slack best though its total rose a little (final 13 kept round 1 of 2 at -15.9 ps). Gate simulation and the RTL sign-off checks above ran beside it on 4 threads.

On the clock tree database, with placement estimates, 17 load pins are over the 320 ps slew limit and 1,257 over 240 ps, most of them scan-enable pins of clock-gate clones (34 on one fill-buffer gate of bank 1). These are the nets that ECO round 2 gives repeater chains, and the net of final 13's slew miss was one of them.

ECO round 2's slew repeaters
----------------------------

Final 13 missed the slew limit at sign-off on one net that ECO round 2 had given a chain of repeaters: its last point drove 22 loads over about 60 by 55 um. A chain hangs each load on its nearest point, so on a net of many loads spread around its driver one point can keep many. We ran round 2's early repeaters on this build's clock tree database with placement estimates at the round's wire scale (1.3), followed by ``repair_design`` as the round runs it (``runs/slew_group_probe.tcl``, 2 threads). The early list held 2,226 load pins, on 46 nets of more than 16 loads and on smaller nets. As chains, the 46 nets of more than 16 loads got a point each with up to 63 loads and spans of up to 70 um, and after ``repair_design`` 110 of their load pins were between 100 and 174 ps. As groups of at most 12 loads within 25 um, split across the longer side of their box, the same nets got 319 repeaters and no load pin over 100 ps. Neither left a pin over 320 ps on estimates, but final 13's net read under the limit on estimates too and came out at 334 ps routed. Round 2 now uses groups for nets of more than 16 loads and chains for the rest (commit 1f397bb). What the groups give after the route is not yet measured.

ECO round 1
-----------

This is the first build with the round's two estimate changes: the nets that a repair touches are estimated at 1.3 times the platform's wire resistance and capacitance, and after each repair the nets whose pins are unchanged take their extracted parasitics back and the repair runs again (two passes), each pass now starting with ``repair_design``.

::

    eco_before      core_clk WNS -77.7 ps  TNS -4715.9 ps  failing endpoints 246 of 44874   hold -5.42
    eco_repaired    core_clk WNS  18.1 ps  TNS     0.0 ps  failing endpoints 0               hold  8.01
    eco_restored1   core_clk WNS -16.7 ps  TNS   -16.7 ps  failing endpoints 1               hold -2.65
    eco_restored2   core_clk WNS   6.4 ps  TNS     0.0 ps  failing endpoints 0               hold  6.56
    eco_placed      core_clk WNS  20.1 ps  TNS     0.0 ps  failing endpoints 0               hold  6.56
    routed          core_clk WNS  -8.4 ps  TNS    -8.4 ps  failing endpoints 1               hold  0.32

The first give-back showed the repaired plan to be 34.8 ps short, as on final 12's database (``runs/eco_estimate.rst``), and the passes repaired it to +20.1 ps. The plan held 1,476 new or changed cells and 9,465 nets to route (6,103 on neighbours' pins); try 1 routed them with 0 violations. The route lost 28.5 ps of setup against the plan, where final 12 A and final 13 lost 55.2 ps with neither change, so the closure target of round 1 (20 ps) still does not cover its route. Hold came out at +0.3 ps against a plan of +6.6 ps, which missed its own target of 8 ps. The one failing endpoint reads a data macro of bank 0 into the response register of port 3 (``rsp3_rdata[13]``).

After the route 8 load pins were over the 320 ps slew limit (worst 415.0 ps, fill buffer data of bank 3), against 390 ps worst in final 13 at the same point. Round 2 repairs those.

.. image:: final_14_eco.png

The picture is final 14 after ECO round 1 (``eco.odb``), drawn by ``flow/image.tcl`` and ``flow/image.py`` with ``STAGE=eco``: cells coloured by unit, the spare islands and ties in black, the macros in grey.

ECO round 2 at 1f397bb
----------------------

Round 2 read round 1's routed database (-8.4 ps / -0.008 ns / 1, hold +0.3 ps). The early list held 898 load pins; the slew groups put 262 repeaters on 40 nets of more than 16 loads and the chains 19 repeaters on smaller nets. The port skew step found 289 port registers of ``core_clk`` early on 25 leaf nets and 94 late (final 13: 20 late, none early). The plan and the route::

    eco2_repaired   core_clk WNS 25.1 ps  TNS 0.0 ps  hold 12.00
    eco2_restored1  core_clk WNS 25.2 ps  TNS 0.0 ps  hold  8.12
    eco2_restored2  core_clk WNS 25.2 ps  TNS 0.0 ps  hold  8.71
    eco2_placed     core_clk WNS 25.2 ps  TNS 0.0 ps  hold  8.71
    routed          core_clk WNS 21.7 ps  TNS 0.0 ps  hold  5.74

The plan held 2,609 cells new or changed and 16,285 nets to route (11,144 on neighbours' pins). Try 1 routed them with 0 violations in 19 min 20 s, and the round took 2,811 s in all. The route lost 3.5 ps of setup and 3.0 ps of hold against the plan. The swap stage found nothing to swap (no endpoint under 15 ps, no net over the slew limit) and the final stage read +21.7 ps and +5.7 ps.

First sign-off run
------------------

``signoff run`` on this database (41 min at 13 threads) gave::

    FAIL  crossings    9 of 11 items passed, 138 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: ahb_hrdata[30] (fabric_clk) to scan_out[15] (core_clk).
            fail other/u_core_reset_fabric.synced: u_core_reset_fabric.synced, scan_out: matches no crossing that an earlier entry has not taken
    FAIL  clocks       15 of 16 items passed, 2617 s
            fail port_skew/func/SS/core_clk: 0.061653 ns (at most 0.05555), rsp0_rdata[26]$_DFF_P_/CLK at 0.4505, mean 0.5121; 9 of 2181 port registers over
    SIGNOFF FAIL isopod_hmb (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Setup / hold at SS were +21.7 / +1.7 ps (func), TT +183.6 / +3.5 ps, FF +256.9 / +2.8 ps; the worst slew was 294.1 ps against 320 ps, so the slew groups of commit 1f397bb held after the route (final 13: 334.3 ps). The worst hold path is an input path, ``req0_offset[16]`` into its west slot register. Our own checks passed on the database.

The crossings failure is the configuration's: the entry for the end of scan chain 15 named ``u_core_reset_fabric.synced``, the chain's last flop before the reset copy synchronisers were added, and the stitch by location now ends the chain on ``ahb_hrdata[30]``. The entry names that flop now, and ``signoff run --only crossings`` on this database passes 11 of 11.

The port skew failure is the flow's. Sign-off takes each register's clock arrival as the mean of its early and late arrival at SS and compares the port registers with the mean over every register of the clock, port registers or not (512.1 ps here). Round 2 compared late arrivals, scaled by 0.94, with the mean of the port registers alone (537.3 ps late), and it moved seven of the sixteen registers of ``u_east.g_port[0].gated_clk`` behind a buffer; the nine left on that leaf net then drove less load and came 61.7 ps before the mean, against a limit of 55.6 ps. Our reading of this database with the slow corner's early and late arrivals gave the same mean (512.1 ps over 21,576 registers) and the same worst register (-61.7 ps), and 39 port registers more than 45.6 ps early. The step now reads those arrivals against the mean of all registers, buffers every port register more than the limit less 10 ps early, and repeats until none is left (up to four passes). On this database it buffered the 39 registers on 6 leaf nets, and the second pass read the worst at -45.1 ps (28 s on 4 threads). Commit cd585cc holds both changes, and the build continued from ECO round 2 at that commit.

ECO round 2 at cd585cc
----------------------

The build continued in the same build folder at commit cd585cc. Every stage up to ECO round 1 kept its stamp (the stamps hash the content of each stage's inputs), so only round 2 and the later stages ran again. The port skew step's passes::

    ECO port skew pass 1: core_clk, mean arrival 510.1 ps over 21576 registers, 2182 port registers from -69.1 to 41.2 ps of it
    ECO port skew pass 1: 328 port registers early by more than the limit less 10.0 ps, on 30 leaf nets
    ECO port skew pass 2: core_clk, mean arrival 510.7 ps over 21576 registers, 2182 port registers from -45.0 to 40.7 ps of it
    ECO port skew pass 2: 0 port registers early by more than the limit less 10.0 ps, on 0 leaf nets

Every other step did what it did at 1f397bb (the same early slew list, groups and chains), and the plan read the same figures::

    eco2_placed     core_clk WNS 25.2 ps  TNS 0.0 ps  hold  8.71
    routed          core_clk WNS 21.9 ps  TNS 0.0 ps  hold  1.88

with 2,608 cells new or changed and 16,297 nets to route. Try 1 routed them with 0 violations in 19 min 2 s; the round took 2,734 s. The route lost 3.3 ps of setup and 6.8 ps of hold against the plan. The swap stage found nothing to swap, and the final stage took 207 s.

Sign-off
--------

``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` then ran the sign-off on the new database (41 min) and our own checks::

    PASS  crossings    11 of 11 items passed, 142 s
    PASS  slack        45 of 45 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  clocks       16 of 16 items passed, 2492 s
    SIGNOFF PASS isopod_hmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ...
    OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func)
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +21.9
     - +181.8
     - +255.9
   * - hold slack (ps)
     - +2.3
     - +3.5
     - +1.8
   * - output setup / hold (ps)
     - +87.0 / +83.2
     - +227.4 / +50.6
     - +296.4 / +32.1
   * - recovery / removal (ps)
     - +296.4 / +87.6
     - +542.9 / +53.7
     - +672.1 / +36.2
   * - worst slew (ps, limit 320)
     - 318.4
     - 312.7
     - 312.4
   * - core_clk port skew (ps, bar 55.6)
     - 45.0
     - 34.0
     - 28.0

Shift hold is the same as func (+2.3 / +3.5 / +1.8 ps) and shift setup is +4,494.7 ps at SS. The clock pin slew is 39.6 ps at TT, the worst capacitance 17.04 fF against 23.04 fF, power 101.6 mW on the workload at TT, IR drop 1.82% on VDD and 1.77% on VSS. The hold minimum is the input path ``req0_offset[16]`` into its west slot register, whose clock arrives 97 ps after the reference register of the port's budget. The worst slew is a data pin of bank 3's fill buffer, 1.6 ps under the limit; it was 294.1 ps in the first sign-off run, so this round's changed route moved it by 24 ps.

Our own checks on the same database: the scan shift passes through all 16 chains (4,074 cycles, 1,347 to 1,348 flops a chain, one lockup latch), the four-state reset simulation passes, the SLVT share is 0% (2,629 LVT of 109,945 standard cells), the outline matches the frozen one, and every hit-path stage of every bank is positive (worst DR of bank 1, 23.3 ps; west ports 52.3 ps).

What this build is
------------------

Final 14 is one build folder, started empty from a clean checkout, in which every stage ran once at its pinned thread count except ECO round 2 and the stages after it, which ran twice: at 1f397bb, and at cd585cc after the first sign-off run. Three ``make signoff`` commands built it: the first ran synthesis to ECO round 1 and was stopped in round 2 by a landing, the second resumed at round 2 (the stamps judged the earlier stages current) and ran the first sign-off, and the third ran after the fix. Every stamp is current at cd585cc, so the database is what cd585cc builds in that folder. No second build of cd585cc has run, so whether it repeats is not shown here.

Hand-off views
--------------

``make handoff`` wrote the views of final 14's database one session at a time (each Liberty view in a session with its corner alone), and the checks on them gave:

- ``make handoff-check``: passes at SS, TT and FF. Setup at SS: west 129.3 ps, east 229.3 ps, AXI 36.3 ps, AHB 1,157.3 ps; the worst hold is 30.2 ps, east at FF.
- ``make handoff-check-fails``: each damaged input fails, as it must (two damaged abstracts, a fast view with a short output hold, a SPEF with one net taken out).
- ``make handoff-flat``: FAIL. Every corner and mode passes except func at SS, where hold misses by 0.3 ps::

      FLAT setup WNS     21.9 ps  TNS      0.0 ps  g_bank[0].u_bank.resp_index[1]$_DFFE_PN0N_/QN -> g_bank[0].u_bank.u_tc_wdata_gate.u_icg_clone16/ENA
      FLAT hold  WNS     -0.3 ps  TNS     -0.3 ps  req0_offset[16] -> u_west.g_slot[0].u_slot.slot_offset[16]$_DFF_P_/D
      FLAT timing: hold misses by 0.3 ps at SS

  The sign-off reads this path at +2.3 ps. Both runs take the input's hold budget (0 ps) from a reference register near the mean clock arrival, which the SDC chooses in the session that reads it. The sign-off's session chose ``g_bank[0].u_bank.u_mshr_file``'s ``mshr_line[74]`` (early arrival 472.0 ps), and the hand-off SDC keeps what its own session chose, ``g_bank[2].u_bank.u_park_queue.g_entry[5].entry_wdata[115]``, about 2.6 ps later. The path's margin is smaller than the difference between two registers that are both near the mean, so the hand-off constraints show a miss that the sign-off does not. Func hold reads +2.9 ps at TT and +2.1 ps at FF in the flat run, and shift passes at every corner. More hold margin on input paths in the ECO rounds is the fix; no build has it yet.

The layout picture of the final database is ``final_14.png`` (``make final-image``).
