Clock tree trials: the gate enable paths
========================================

Three clock trees were built on the placement 4 database (RTL of commit 1f06d65) with ``flow/cts.tcl`` at its state of the time, outside make, to choose how the tree meets the 374 clock gates. Each was timed at the slow corner with propagated clocks and parasitics estimated from placement. None of them was routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree below each gate
     - Core WNS (ps)
     - Failing endpoints
     - Worst endpoint
   * - 1
     - the tree builder's own subtree below each ICGx1
     - -446.6 before electrical repair
     - 1,422
     - park queue entry gate enable
   * - 2
     - ICGx3 clones of at most 24 registers, no buffer below a gate
     - -612.1 before electrical repair
     - 1,367
     - park queue entry gate enable
   * - 3
     - ICGx4 clones of at most 12 registers, no buffer below a gate
     - -358.3 after electrical repair
     - 1,659
     - park queue entry gate enable

In trial 1 the registers of a park queue entry were clocked 385 ps after their gate, four buffer levels below an ICGx1. A gate's enable is launched by registers that sit below some gate and is checked at a gate's own clock pin, so that depth came straight off every enable path. Cloning the gates removed the levels below them. With clones of 12 the enable of one park entry drove 14 gates, and its buffer chain cost 220 ps on the worst path. The flow now clones per 32 registers (ICGx4) as a compromise and caps the leaf clusters at 25 um, because one long leaf wire in trial 3 put 130 ps between two leaves.

Trial 3, worst path (slow corner)::

   clkbuf_leaf_414_core_clk/Y (BUFx8)          531.6
   u_tc_gate.u_icg_clone2/GCLK (ICGx4)         586.1
   tc_line[3]/QN (SDFHx2)                      696.8   launch
   ... 22 levels ...
   u_park_queue.g_entry[1].u_gate.u_icg_clone12/ENA   1796.7
   clock at the gate's CLK                     1516.3   capture, one period later
   library setup time                           -72.3
   slack                                       -358.3

The failing endpoints of trial 3, grouped by endpoint and start register (worst slack, count):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Worst (ps)
     - Paths
   * - park queue entry gate enable
     - ``tc_line``
     - -358.3
     - 344
   * - park queue entry gate enable
     - ``mshr_line``
     - -280.1
     - 110
   * - park queue entry gate enable
     - MSHR ``state_q``
     - -239.4
     - 143
   * - TC write-data gate enable
     - arbiter ``select``
     - -187.8
     - 11
   * - TC gate enable
     - arbiter ``bubble``
     - -184.1
     - 17
   * - MSHR allocation gate enable
     - ``tc_line``, ``tc_row_set``
     - -141.1
     - 73
   * - park ``count_q``
     - ``tc_line``
     - -126.0
     - 13
   * - MSHR ``victim_line``
     - ``tc_row_set``
     - -98.6
     - 345

The park entry gate was enabled by the park decision of TC, which waits for the line compares against the park queue and the MSHRs. A free entry's fields are never read, so the entry can load from every lookup and only its valid bit needs the decision. That change to the bank's ``load`` term removes the first three groups (597 paths). The TC gate enables and the MSHR allocation gates stay, and so does the skew that the tree adds to every TC path, which had 10 to 42 ps at placement.

With that change (the frozen RTL of commit 8c4f304) the same tree, before timing repair, has no park entry gate among its failing paths:

.. list-table::
   :header-rows: 1

   * - RTL
     - Core WNS before repair (ps)
     - Core TNS before repair (ns)
     - Failing endpoints
     - Worst endpoint
   * - 1f06d65 with the scan build (flow of commit 813cb16)
     - -303.6
     - -80.1
     - 1,112
     - park queue entry gate enable, from ``tc_line``
   * - 8c4f304
     - -220.3
     - -48.5
     - 1,054
     - TC write-data gate enable, from the arbiter's ``bubble``

The timing repair after the tree took the first of these from -303.6 ps to -67.3 ps at the slow corner, mostly by swapping 1,530 cells to LVT, and hold repair added 12,184 buffers (3.1% of area). A report error after that run's database was written made make delete the database, so it was not routed; the per-corner reports now use ``report_checks``.
