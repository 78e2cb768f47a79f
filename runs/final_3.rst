Final 3: router options, repair rounds and the ECO stage
=========================================================

RTL of commit 8c4f304 (frozen; the park queue change of commit 01cc8b7 came later and is not in this build), flow of commit a72426f, built from an empty build folder by ``make gds`` at 8 threads up to the global route and 14 threads from the detailed route on.

What changed against final 2, each for a miss of final 2:

- Placement: the ports are buffered after the scan chains are stitched (commit 26246bf). ``signoff run --only equiv,structure`` passes on this build's placement database, where final 2 had a second driver on each ``scan_out``.
- Clock tree: each SRAM clock pin gets a leaf driver of its own beside the pin before the tree is built, so that the tree builder balances it with the register leaves. Final 2 hung the SRAMs on the nearest register leaf after the tree, which made them late by that leaf's wire.
- Global route: the worst tenth of the nets by slack go first and are kept on the low-resistance layers (``runs/route_study.rst``). The stage then repairs in rounds. Each round reads the route's parasitics back as SPEF, repairs with the touched nets on placement estimates, and routes the whole design again with the same options. Rounds stop when the total negative slack falls by less than 30% or after 40 minutes.
- ECO stage: a repair on the extracted parasitics of the routed database, with only the touched nets rerouted (incremental global route and detailed route), now sits between the detailed route and the final stage.

Timing through the stages (slow corner for setup, the worse corner for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Core WNS (ps)
     - Core TNS (ns)
     - Failing endpoints
     - Hold WNS (ps)
     - Cells
   * - placement, ideal clocks
     - -3.3
     - -0.06
     - 26
     - +20.5
     - 93,040
   * - clock tree, placement estimates
     - -99.5
     - -2.7
     - 89
     - -1.1
     - 108,035
   * - global route, stock options (study on a copy)
     - -799.6
     - -60.9
     - 1,050
     - -109.0
     - 108,035
   * - global route, critical nets first and resistance-aware layers
     - -71.7
     - -7.6
     - 517
     - -13.6
     - 108,035
   * - round 1 (repair, whole global route)
     - -17.0
     - -0.80
     - 146
     - -2.7
     - 109,015
   * - round 2, end of the global route stage
     - -28.4
     - -1.69
     - 199
     - +7.7
     - 109,235

The first round took the worst slack from -71.7 ps to -17.0 ps, where final 2's one round ended at -462.7 ps after its reroute. The second round moved the worst slack to another path (TC of bank 2 into the MSHR victim line, 18 levels, -28.4 ps) and doubled the total, so the stage stopped there. A trial of the rounds with an incremental reroute (commit 025fdff) had gone from -71.7 ps to -417.6 ps in its first round, because the incremental route ran without the options and the buffered fill-select nets went back to M2 and M3.

The global route stage ends with 524 pins over the slew limit on its own parasitics and no capacitance or fanout miss (worst 1.38 ns slew at ``_072287_/A2``, then the fill data of bank 3 and the write-back stages of the host port): the whole reroute after the last repair lengthened some repaired nets. The ECO stage repairs them on the extracted parasitics.

Detailed route
--------------

The detailed router took 38 minutes at 14 threads (87 for final 2) and ended with no violation, from 48,353 after its first iteration.

ECO stage, first attempt
------------------------

The ECO stage (commit a72426f) read the extracted parasitics of the routed database and repaired it: 206 buffers in 394 nets for slew, setup from -56.7 ps to +5.0 ps on its own figures, and 818 hold buffers (hold from -10.1 ps to +10.0 ps). It removed the wires of the 2,670 changed nets (1,644 of them had wires) and routed them again. The detailed router stopped in its second optimisation pass, at 722 violations::

   ECO 2670 nets changed, 1644 routed wires removed
   [ERROR DRT-1231] Pin g_bank\[0\].u_bank.u_park_queue.g_entry\[0\].entry_wdata\[73\]$_DFF_P_/SE does not have access point

The pin is a scan enable of a flop that the repair did not touch. Two faults of the stage also showed in its log. The repair warned ``EST-0027 no estimated parasitics. Using wire load models``, because the stage set no parasitics source before reading the SPEF, so the nets that it touched were timed with no wire. Its repaired figures were therefore optimistic.

The second attempt (commit a733547) set placement estimates as the source before the SPEF is read, and removed every signal wire before the detailed route, so that the router works from the guides of the global route stage and the new ones of the incremental route, as the detailed route stage did. Its setup repair stopped at once under the incremental route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The third attempt (commit 758e230) leaves the estimates out again, so the touched nets are timed without wire, and keeps the removal of every wire. Its repair and incremental route completed (102,746 wires removed). Its detailed route had reached 47,926 violations after its first pass, about as many as the detailed route stage had at that point, and was stopped unfinished with the build, so final 3 has no ECO result. A whole detailed route inside the ECO stage costs about as long as the detailed route stage. The next attempt should remove only the wires of the changed nets and of the nets on pins next to moved or new cells, and retry the router on the nets that a DRT-1231 names.

Final stage on the detailed-route database
------------------------------------------

With the ECO stage unfinished, the final stage (fill, database, extraction, reports) and the GDS stream were run by hand on a copy of the detailed-route database, named as the ECO stage's output in a scratch build folder, and judged by a partial sign-off run (``signoff run --only structure,equiv,rtl,slack,electrical,placement,routing`` on a copy of the configuration that points at that database) and by ``scripts/own_checks``. This is not the ``make`` chain, which has the ECO stage in it. Placement and routing pass in that run, and structure, equiv and rtl fail only on their stale final 2 rows in ``signoff/pending``, which are removed.

Extracted timing of the final stage (``final_timing.rpt``)::

   CLOCK core_clk   WNS    -56.7 ps  TNS    -3633.2 ps  failing endpoints 238 of 44519
   CLOCK fabric_clk WNS   1184.0 ps  TNS        0.0 ps  failing endpoints 0 of 157
   worst slack min -10.07

Sign-off figures of the partial run::

   setup/func/SS: -0.056709 ns, u_host_port.u_writeback.low_valid_q[0]$_DFFE_PN0P_/QN to u_host_port.u_writeback.u_ram.u_macro/wd_in[124]; 242 of 43739 endpoints miss, by 3.652 ns in all
   hold/func/SS: -0.001191 ns, scan_in[7] to g_bank[3].u_bank.u_fill_buffer.second_q[197]$_DFF_P_/SI; 1 of 43664 endpoints miss
   hold/func/FF: -0.001427 ns, g_bank[3].u_bank.install_word[28]$_DFF_P_/QN to u_host_port.u_writeback.g_stage[3].high_word_q[28]$_DFF_P_/SI; 2 of 43664 endpoints miss
   hold/shift/FF: -0.031186 ns, cross_wdata[3]$_DFF_P_/QN to u_control.captured_wdata[3]$_DFF_P_/D; 38 of 43741 endpoints miss
   slew/func/SS: 763 pins over; worst _072287_/A2 1.305 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Final 2
     - Final 3 before ECO
   * - Setup WNS at SS (sign-off)
     - -431.4 ps
     - -56.7 ps
   * - Setup TNS, failing endpoints
     - -55.1 ns, 1,066
     - -3.65 ns, 242
   * - Hold WNS, functional mode
     - -88.9 ps (1,154 endpoints)
     - -1.4 ps (3 endpoints)
   * - Hold WNS, shift mode
     - in the line above
     - -31.2 ps at FF (38 endpoints)
   * - Slew misses at SS
     - 1,512 (worst 1.83 ns)
     - 763 (worst 1.31 ns)
   * - Hit-path stages missing (own check)
     - 11 of 19 (worst -412.9 ps)
     - 6 of 19 (worst -52.3 ps)
   * - structure, equiv, rtl
     - fail (doubled scan_out drivers)
     - pass

The functional hold misses at the SRAM inputs are gone in this build, which has both the SRAM leaf drivers and the repair rounds with a hold repair before each whole route. The two were not tried apart. The shift-mode hold miss on the AHB write-data crossing is new and is a fabric-to-core path in shift, where both clocks come from the tester in phase. Own checks: scan shift passes through all 16 chains of the final netlist, the four-state simulation passes, the SLVT share is 0% (1,438 LVT of 101,716 cells), the outline matches, and 6 of 19 hit-path stages miss.

A second partial run on the same database (``--only drc,lvs,gatesim,power,ir,antenna,grid``) passed lvs, grid, power and IR drop, the last two failing only on their stale final 2 rows in ``signoff/pending``, which are removed. Static IR drop with the bench workload's activity and the specification's macro powers, which are estimates::

   VDD  Worstcase IR drop: 1.28e-02 V  Percentage drop: 1.82 %  (total power 1.00e-01 W)
   VSS  Worstcase IR drop: 1.24e-02 V  Percentage drop: 1.77 %

Gate simulation passed 22 of its 24 items. ``test=parked_errors`` fails on the synthesised and the final netlist, as it does on the frozen RTL that final 3 was built from (the fix of commit 01cc8b7 is not in this build). drc passed in the 107 of 532 windows that it draws (100,455 markers lie in the 19 rules that stock blocks break too), and antenna is not applicable, since the kit has no antenna rules. Power came to 100.51 mW.
