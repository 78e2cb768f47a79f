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

The ECO stage took 4,028 s in all: extraction, repair, three route tries (try 3 about 44 minutes at 12 threads) and the reports. Its own extracted figures after the route: setup -23.9 ps (10 endpoints, -0.081 ns), hold -8.4 ps; the final stage wrote the same setup figure. The ECO route and the final stage report no routing violation.

Sign-off
--------

``make signoff THREADS=13`` ran on the database at commit cece350: the final stage and the GDS, then ``signoff run`` in both modes (1,848 s), then our own checks. Its verdict was ``SIGNOFF FAIL``: slack, electrical and clocks open, and record failed because ``runs/signoff.csv`` still held final 2's figures. The run was then repeated with ``SIGNOFF_FLAGS=--record`` (below) so that the record comes from this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup WNS (ps)
     - -23.9
     - +161.7
     - +241.9
     - +3,197.7
     - +3,294.3
     - +3,348.9
   * - hold WNS (ps)
     - -6.5
     - +3.3
     - -2.5
     - -6.5
     - +3.3
     - -2.5

Setup misses only in func at SS: 10 of 43,902 endpoints, 0.081 ns in all, the worst bank 0's read data to ``rsp3_rdata[41]``. Hold misses on one endpoint at SS (``scan_in[5]`` to ``u_host_port.u_writeback.g_stage[1].low_word_q[24]``/SI) and one at FF (a fill-buffer scan input), in both modes. The AHB crossing's shift-mode hold misses of final 3 are gone.

- Slew: 207 pins over 320 ps at SS, 174 at TT, 184 at FF; no capacitance or fanout miss. The worst, 1.37 ns, are the SE pins of the write-back stage 1 clock-gate clones. Their net has 20 pins in an 81 by 49 um box, driven by a BUFx24, and is routed 447 um: M2 55, M3 256, M4 72, M5 58, M6 6, M7 1 um. ``_073890_/A2`` (1.05 ns) hangs on a 2-pin net from a hold buffer, 49 by 10 um, routed 367 um, 208 um of it on M3. Detailed routes near the data-macro row run to several times their box on M3, and the ECO repeaters by slew take nets of up to four loads only.
- Clocks: clock pin slew 39.2 ps at TT (bar 60 ps). Port skew on core_clk 62.0 ps at SS in func against 55.6 ps, with 2 of 2,179 port registers over (``u_host_port.u_b_buffer.count_q[1]`` at 406.9 ps, mean 469.0 ps). It passes at TT (44.7 ps) and FF (35.4 ps), and in shift.
- IR drop 1.83% on VDD and 1.77% on VSS at 100.8 mW (macros 76.2 mW, estimates).
- Pass: lock, design, bench, coverage, mutants, gatesim (24 of 24), size, structure, equiv, rtl, crossings, placement, macros, grid, routing, drc (107 of 532 windows), lvs, corners, parasitics, power, ir, sdc, constrained, exceptions, goals. The audit checks (clocks, sdc, constrained, exceptions) ended last, at 1,848 s into the run.
- Own checks: scan shift through all 16 chains, four-state, SLVT 0% (1,657 LVT of 104,344 cells), outline: pass. Bank paths: 1 of 19 stages misses (DR of bank 0, -23.9 ps); west ports 12.3 ps.

The repeat, ``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` at commit eb3d45c (the pending rows updated to final 4's figures, nothing in the flow changed, so no stage was rebuilt), gave the same figures and wrote them to ``runs/signoff.csv``::

   SIGNOFF OPEN isopod_hmb (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks after it gave the same results as above, and are open on the bank paths alone.

Worst setup path
----------------

From the sign-off run's ``timing/func/SS/setup.rpt`` (times in ns; the clock network of the capture side and the summary shortened)::

   Startpoint: g_bank[0].u_bank.u_data_ram0.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: rsp3_rdata[41]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   17.7098    0.1439    0.0715    0.0715 ^ core_clk (in)
        2   17.8380    0.0351    0.0579    0.1294 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2   12.8256    0.0247    0.0475    0.1768 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.8512    0.0210    0.0386    0.2154 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2   10.6125    0.0261    0.0441    0.2595 ^ clkbuf_3_2_0_core_clk/Y (BUFx12_ASAP7_75t_R)
       11   31.2330    0.0538    0.0573    0.3168 ^ clkbuf_4_4__f_core_clk/Y (BUFx12_ASAP7_75t_R)
       30   67.1368    0.1420    0.1083    0.4252 ^ clkbuf_leaf_19_core_clk/Y (BUFx8_ASAP7_75t_R)
        1   25.3424    0.1056    0.1273    0.5525 ^ clkleaf_sram_1/Y (BUFx4_ASAP7_75t_R)
                       0.0793    0.0025    0.5550 ^ g_bank[0].u_bank.u_data_ram0.u_macro/clk (fakeram_256x12
        1    3.2098    0.0082    0.2398    0.7948 v g_bank[0].u_bank.u_data_ram0.u_macro/rd_out[41] (fakeram
        1    0.5892    0.0157    0.0301    0.8249 v _081339_/Y (AND2x2_ASAP7_75t_R)
        1    0.6805    0.0165    0.0402    0.8651 v _081340_/Y (AO21x2_ASAP7_75t_R)
        1   20.4743    0.0633    0.0509    0.9160 v place25954/Y (BUFx5_ASAP7_75t_R)
        3   44.2721    0.1180    0.1019    1.0179 v place25953/Y (BUFx5_ASAP7_75t_R)
        1    0.6558    0.0225    0.1526    1.1706 v _096653_/Y (AO32x1_ASAP7_75t_L)
        4   24.5616    0.1238    0.0537    1.2243 v place24628/Y (BUFx2_ASAP7_75t_L)
        1    0.6939    0.0248    0.1511    1.3754 v _096655_/Y (AO222x2_ASAP7_75t_R)
        1    0.6462    0.0173    0.0374    1.4128 v _096656_/Y (AO21x1_ASAP7_75t_R)
        1   27.2045    0.1155    0.0520    1.4647 v place23046/Y (BUFx3_ASAP7_75t_R)
                       0.1719    0.0469    1.5117 v rsp3_rdata[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.5117   data arrival time
   
                                 1.1110    1.1110   clock core_clk (rise edge)
        9   22.0704    0.0414    0.0455    1.4147 ^ clkbuf_4_10__f_core_clk/Y (BUFx12_ASAP7_75t_R)
       27   34.7950    0.0781    0.0728    1.4875 ^ clkbuf_leaf_96_core_clk/Y (BUFx8_ASAP7_75t_R)
       16    6.3035    0.0295    0.0587    1.5462 ^ u_east.g_port[3].u_rdata_gate.u_icg_clone5/GCLK (ICGx5_A
                       0.0295    0.0004    1.5466 ^ rsp3_rdata[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.5166   clock uncertainty
                                 0.0139    1.5305   clock reconvergence pessimism
                                -0.0428    1.4877   library setup time
                                           1.4877   data required time
                                          -0.0239   slack (VIOLATED)

The SRAM's clock pin is reached through its own leaf driver after a register leaf of 30 sinks (0.555 ns), and the macro's clock-to-output is 0.240 ns. The data then crosses the die from bank 0's west data macro to the port 3 response register on the east edge through four repeaters, 0.717 ns in all.
