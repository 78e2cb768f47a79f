Placement 4: the trial netlist within the period
================================================

RTL of commit 1f06d65, flow of commit cb5a8b2 (placement with ``repair_timing -setup`` after ``repair_design``). Synthesis gave 71,880 cells and 21,369 flops (11,720 um2). The floorplan sizes the core from this synthesis: die 275.02 x 183.33 um, core 270.70 x 179.01 um, 52.1% at the floorplan. After placement there were 86,736 cells (27,571 um2 with the macros, 57% of the core), all RVT but 41 LVT.

::

   CLOCK core_clk   WNS     -3.0 ps  TNS       -8.7 ps  failing endpoints 5 of 42386
   CLOCK fabric_clk WNS   1314.9 ps  TNS        0.0 ps  failing endpoints 0 of 121
   worst slack min -5.77
    slack levels from_unit    to_unit      startpoint -> endpoint
     -3.0     20 g_bank[0]    g_bank[0]    g_bank[0].u_bank.tc_line[2] -> g_bank[0].u_bank.u_park_queue.count_q[4]
     -1.7     21 u_host_port  u_host_port  u_host_port.u_writeback.bptr_q[1] -> u_host_port.fill_state_q[2]

The three path groups of placement 3 are gone. The worst slack is 0.3% of the period, inside the 5% that the trial netlist was held to. The five failing endpoints are the park count of TC and the host port's fill state behind a B pointer compare. Placement is at the slow corner with 5% OCV, 30 ps uncertainty, ideal clocks and estimated parasitics, so every figure here is an estimate before the clock tree and routing, and those resting on the SRAM macros use their typical-only views with a 10% derate.

Worst slack of each hit pipeline stage in each bank (``make bank-paths``):

.. list-table::
   :header-rows: 1

   * - Bank
     - XQ (ps)
     - TC (ps)
     - DA (ps)
     - DR (ps)
   * - 0
     - 31.2
     - 10.1
     - 85.2
     - 151.3
   * - 1
     - 96.6
     - 10.2
     - 268.4
     - 211.6
   * - 2
     - 56.6
     - 12.8
     - 307.7
     - 218.4
   * - 3
     - 29.4
     - 41.6
     - 356.2
     - 251.5

TC, which starts at the tag macro output, is the tightest stage in every bank, as the plan expected. The ready outputs have 47 ps left against the 445 ps output budget.

Hold at placement was -5.8 ps with ideal clocks. Hold is repaired after the clock tree, which is not built yet. A trial global route of this netlist, outside make, ended with an overflow of 91 after 10 rip-up iterations, mostly at the pin edge of the write-back macro (521 pins on one 46.8 um side). A 5 um row cut in front of that edge brought the overflow to 37 and the placed WNS to -5.9 ps. That change is not in this run.
