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

A fresh OpenROAD session reads the technology LEF, the block's LEF and its SS Liberty view, places the block in a die of its own and times one path per interface against the port budgets::

   TOP block of 275.400 x 183.600 um placed R0 at (43.200, 43.200) in a die of 362.880 x 276.480 um
   TOP 2000 signal pins on the outline and on a track of their layer
   TOP interface clock       outside    slack  path
   TOP west      core_clk      445.0     90.7  req1_valid -> u_hmb/req1_valid
   TOP east      core_clk      445.0    221.9  u_hmb/rsp2_rdata[125] -> rsp2_rdata[125]
   TOP axi       core_clk      610.0     51.4  u_hmb/axi_wdata[135] -> axi_wdata[135]
   TOP ahb       fabric_clk   1500.0   1262.1  ahb_haddr[6] -> u_hmb/ahb_haddr[6]
   TOP PASS build/flow/handoff/isopod_hmb.lef and build/flow/handoff/isopod_hmb_SS.lib

On damaged abstracts (``make handoff-check-fails``) every check failed, as it must::

   TOP FAIL build/flow/handoff/damaged/no_pin.lef and build/flow/handoff/isopod_hmb_SS.lib (1 findings)
   LEF FAIL build/flow/handoff/damaged/no_pin.lef (1 findings)
   PINS FAIL build/flow/handoff/damaged/isopod_hmb_pins.txt against build/flow/handoff/damaged/no_pin.lef (1 findings)
   TOP FAIL build/flow/handoff/damaged/half_height.lef and build/flow/handoff/isopod_hmb_SS.lib (1284 findings)
   LEF FAIL build/flow/handoff/damaged/half_height.lef (690 findings)
   PINS FAIL build/flow/handoff/damaged/isopod_hmb_pins.txt against build/flow/handoff/damaged/half_height.lef (688 findings)

Not run
-------

- The top check times setup at the slow corner only. Hold at the top from the fast view, and the TT and FF views, were written but not loaded in a top.
- No flat timing run across a top and the block's netlist, SPEF and SDC was made.
