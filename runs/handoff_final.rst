Hand-off views and the top-level check, final 8
===============================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-fails`` were run at two threads and one thread on the final database of final 8 (``build/flow/final.odb``, written after the two ECO rounds and the swap stage, RTL commit 01cc8b7, flow of commit 31f104e), beside its sign-off run, which gave SIGNOFF PASS (``runs/final_8.rst``). The views come from the signed-off database.

Views
-----

Lines from the run::

   LEF PASS build/flow/handoff/isopod_hmb.lef: 2000 signal pins on their edges, VDD and VSS on M8 and M9, M1,M2,M3,M4,M5,M6,M7 obstructed
   PINS port 0: west 136.764 to 181.308 um, east 136.764 to 181.260 um
   PINS port 1: west 91.932 to 136.476 um, east 91.980 to 136.476 um
   PINS port 2: west 47.100 to 91.644 um, east 47.148 to 91.644 um
   PINS port 3: west 2.316 to 46.860 um, east 2.316 to 46.812 um
   PINS PASS build/flow/handoff/isopod_hmb_pins.txt: west 652, east 540, north 688, south 120 pins, matching build/flow/handoff/isopod_hmb.lef
   VIEW SS mean clock arrival at the registers: core_clk 392.8 ps, fabric_clk 482.3 ps
   VIEW build/flow/handoff/isopod_hmb_SS.lib: No port arc passes through a macro.
   VIEW TT mean clock arrival at the registers: core_clk 285.1 ps, fabric_clk 335.1 ps
   VIEW build/flow/handoff/isopod_hmb_TT.lib: No port arc passes through a macro.
   VIEW FF mean clock arrival at the registers: core_clk 222.9 ps, fabric_clk 250.6 ps
   VIEW build/flow/handoff/isopod_hmb_FF.lib: No port arc passes through a macro.
   VIEW netlist and parasitics extracted (build/flow/final.spef) for SS TT FF
   VIEW build/flow/handoff/isopod_hmb_func.sdc: 3988 port delays, 3988 from a reference register, mean arrival core_clk 468.1 ps slow, 248.9 ps fast; fabric_clk 488.5 ps slow, 253.3 ps fast
   VIEW build/flow/handoff/isopod_hmb_shift.sdc: 3988 port delays, 3988 from a reference register, mean arrival core_clk 471.2 ps slow, 250.2 ps fast; fabric_clk 488.4 ps slow, 253.3 ps fast

Each Liberty view was written in an OpenROAD session of its own with only its corner's libraries loaded (104 s, 106 s and 108 s). The Liberty arrivals count from the clock pin with the port undriven; the SDC arrivals count with the BUFx2 driving cell that the block's constraints place on the clock ports. The GDS is the final stage's stream.

Top-level check
---------------

A fresh OpenROAD session reads the technology LEF, the block's LEF and one Liberty view, places the block in a die of its own and times one path per interface against the port budgets. The first run of the check read the SS view alone and timed setup alone, with the figures of the SS rows below. The check now runs one session for each of the SS, TT and FF views and times setup against the budgets and hold with no time outside the block and 8 ps of hold uncertainty; ``make handoff-check THREADS=2`` on the same views (8 s in all)::

   TOP block of 275.400 x 183.600 um placed R0 at (43.200, 43.200) in a die of 362.880 x 276.480 um
   TOP 2000 signal pins on the outline and on a track of their layer

.. list-table:: Worst slack of each interface at the top, ps
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - west (445 ps outside)
     - 90.7
     - 279.3
     - 374.6
     - 101.8
     - 70.1
     - 47.9
   * - east (445 ps outside)
     - 221.9
     - 374.4
     - 459.1
     - 96.1
     - 55.9
     - 32.8
   * - AXI (610 ps outside)
     - 51.4
     - 191.3
     - 271.8
     - 90.8
     - 63.2
     - 41.5
   * - AHB (1,500 ps outside)
     - 1,262.1
     - 1,421.9
     - 1,511.2
     - 96.1
     - 61.0
     - 43.0

Each session ends ``TOP PASS``. The worst hold path at FF is ``rsp0_rdata[115]`` out of the block (32.8 ps).

On damaged abstracts (``make handoff-check-fails``) every check failed, as it must, and the top check failed on hold at FF with an FF view whose hold constraints were all set to 1 ns::

   TOP FAIL build/flow/handoff/damaged/no_pin.lef and build/flow/handoff/isopod_hmb_SS.lib (1 findings)
   LEF FAIL build/flow/handoff/damaged/no_pin.lef (1 findings)
   PINS FAIL build/flow/handoff/damaged/isopod_hmb_pins.txt against build/flow/handoff/damaged/no_pin.lef (1 findings)
   TOP FAIL build/flow/handoff/damaged/half_height.lef and build/flow/handoff/isopod_hmb_SS.lib (1284 findings)
   LEF FAIL build/flow/handoff/damaged/half_height.lef (690 findings)
   PINS FAIL build/flow/handoff/damaged/isopod_hmb_pins.txt against build/flow/handoff/damaged/half_height.lef (688 findings)
   TOP timing: the west ports miss their hold budget by 783.9 ps at FF
   TOP timing: the axi ports miss their hold budget by 784.0 ps at FF
   TOP timing: the ahb ports miss their hold budget by 756.3 ps at FF
   TOP FAIL build/flow/handoff/isopod_hmb.lef and build/flow/handoff/damaged/long_hold_FF.lib (3 findings)

Flat timing of the hand-off views
---------------------------------

``make handoff-flat THREADS=4`` reads, in a fresh OpenROAD session for each corner and mode, the kit's LEF and libraries of the corner, the hand-off netlist, the SPEF and the SDC of the mode, and no database of the flow; it checks that every driver with a load has parasitics and times setup and hold over all path groups (257 s for the six sessions)::

   FLAT parasitics: every driver with a load annotated; 17 input ports drive nothing (ahb_htrans[0], req0_offset[0], req0_offset[1], req0_offset[2] ...)

.. list-table:: Worst slack of the hand-off views timed flat, ps, against the sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup, flat
     - Hold, flat
     - Setup, sign-off
     - Hold, sign-off
   * - func, SS
     - 6.3
     - 9.9
     - 6.3
     - 9.9
   * - func, TT
     - 165.5
     - 14.0
     - 166.0
     - 14.0
   * - func, FF
     - 244.6
     - 4.4
     - 246.0
     - 4.8
   * - shift, SS
     - 3,197.1
     - 26.3
     - 3,197.1 (worst path of the setup report)
     - 9.9
   * - shift, TT
     - 3,294.0
     - 17.2
     - -
     - 14.0
   * - shift, FF
     - 3,348.9
     - 7.5
     - -
     - 4.8

Every session ends ``FLAT PASS``. The hand-off SPEF of each corner is the one extraction of the final stage, since the kit has one set of extraction rules. The flat func figures at SS are the sign-off's to the tenth of a ps, on the same two paths. Elsewhere the flat run is up to 1.4 ps more pessimistic in func setup at FF, 0.4 ps more pessimistic in func hold at FF (an AXI read data input), and 16.4 ps more optimistic in shift hold at SS. The sign-off timing session reads its own copies of the kit's sequential libraries, in which the clock-gate cells' clock arcs carry no ``when`` condition; the kit's libraries condition them on ``(ENA) + (!ENA * SE)``. A probe that read those copies in place of the kit's sequential libraries gave the sign-off's 9.9 ps in shift hold at SS, on the sign-off's path. So a top that times the block flat with the kit's libraries as they are sees shift hold up to 16 ps better than it is (the integration notes say so). The sign-off setup figure in shift is read from its setup report at SS (a reset input to an AHB output, under its maximum delay); the +4,400.3 ps of the final 8 record is that of the core clock's paths.

On a SPEF with its first net taken out (``make handoff-check-fails``) the check failed, as it must::

   FLAT parasitics: 1 drivers with loads and without parasitics from build/flow/handoff/damaged/one_net_less_SS.spef, g_bank\[2\].u_bank.resp_answer$_DFFE_PN0N_/QN first
   FLAT FAIL build/flow/handoff/isopod_hmb.v, build/flow/handoff/damaged/one_net_less_SS.spef and build/flow/handoff/isopod_hmb_func.sdc at SS (1 findings)

Not run or not tested
----------------------

- The east hold figure at the top has no failing case of its own: the damaged fast view raises the hold constraints of the inputs only, so it fails the west, AXI and AHB inputs, and no view with short clock-to-output arcs was made in this run. A later commit adds one to ``make handoff-check-fails`` (run record "Final 10: one make signoff from a clean checkout", section Hand-off views of final 10).
- The flat run times the block alone with its hand-off views; no run across a top with other blocks was made, since there is none here.
- The flat run's figures at TT and FF in func and in shift differ from the sign-off's by the amounts above; only the shift hold difference was traced to its cause.
