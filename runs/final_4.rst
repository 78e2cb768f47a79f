Final 4
=======

Final 4 is the first layout of the RTL of commit 01cc8b7, the change that ``test=parked_errors`` asked for after the freeze. It was built by ``make`` in one build folder, stage by stage; the stages up to the clock tree were built with the flow as it stands in commit df80955 and the rest with the commits named below. Each stage's stamp is a hash of its inputs' content, and every stamp matches the files of the commit that the README names for this run, so ``make signoff`` on a checkout of that commit rebuilds nothing up to the GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Core WNS (ps)
     - Core TNS (ns)
     - Failing endpoints
     - Hold WNS (ps)
   * - synthesis
     - 1
     - 68 s
     - -
     - -
     - -
     - -
   * - placement (ideal clocks)
     - 8
     - 1,379 s
     - -17.6
     - -0.25
     - 50
     - +19.8
   * - clock tree
     - 8
     - 1,905 s
     - -100.5
     - -3.08
     - 184
     - 0.0
   * - global route, before repair
     - 8
     - 1,252 s (first global route)
     - -64.5
     - -7.10
     - 494
     - -30.0
   * - global route, round 1
     - 8
     - 1,232 s of global route in it
     - -20.8
     - -1.22
     - 197
     - +1.7
   * - global route, round 2 (end of the stage)
     - 8
     - 1,448 s of global route in it; 4,695 s for the stage
     - -24.8
     - -1.03
     - 158
     - -0.1
   * - detailed route, extracted (start of the ECO stage)
     - 12
     - 2,670 s
     - -76.8
     - -8.46
     - 356
     - -10.9

The global route stage (commit 25e06a0) now repairs hold on the AHB crossing too: ``flow/crossing_hold.tcl`` lifts the func hold exceptions between the two clocks, so that the stage sees the zero-cycle check that shift times. That is why hold at its start reads -30.0 ps (``u_control.captured_wdata``), where final 3 read about -2 ps. Round 2 did not lower TNS by 30%, so the stage ended after it. No overflow: M2 40.0%, M3 45.5%, M4 36.9%, M5 28.4%, M6 37.0% and M7 15.2% of their resources. The detailed route ended with no violation.

ECO stage
---------

The stage (commit 67eefc8) reads the extracted parasitics of the routed database, with placement estimates as the source for the nets that the repair touches::

   [INFO RSZ-0038] Inserted 227 buffers in 411 nets.
   ECO slew repeaters: 81 repeaters on 80 of 124 nets with load pins over the limit
   [INFO RSZ-0051] Resized 139 instances: 34 up, 0 up match, 0 down, 105 VT
   [INFO RSZ-0032] Inserted 224 hold buffers.
   CLOCK core_clk   WNS     10.0 ps  TNS        0.0 ps  failing endpoints 0 of 44682
   ECO 697 cells moved or added, 5161 nets to route (3670 on neighbours' pins), 3670 routed wires removed

Its detailed route took three tries:

- Try 1 stopped in the router's first pass with ``[ERROR DRT-1231] Pin g_bank\[1\].u_bank.u_line_state.g_row\[7\].row_valid\[0\]$_DFF_PN0_/RESETN does not have access point``, and the same for a scan enable pin in the host port's write-back stage. Neither cell was touched by the repair.
- Try 2 removed 337 more wires around those two cells, and stopped in its third pass on a third untouched pin (``g_bank\[2\].u_bank.u_park_queue.g_entry\[4\].entry_wdata\[39\]$_DFF_P_/D``).
- Try 3 removed every signal wire and routed the whole design from the guides.

On final 3's database the first try had completed (``runs/final_3_eco.rst``), so the router's failure depends on the change and is not settled by removing wires around the named pins.
