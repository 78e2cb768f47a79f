Placement 1: first full-size trial
==================================

The first synthesis of the complete RTL with six MSHRs per bank gave 80,836 cells and 23,506 flops (13,067 um2 of cells), against the planned 50,000 cells. With 13,512 um2 of macros at 52% the core came to 278.4 x 184.1 um. Placement reached a core WNS of -494 ps with 2,996 failing endpoints.

::

   CLOCK core_clk   WNS   -494.4 ps  TNS  -361250.8 ps  failing endpoints 2996 of 46319
   CLOCK fabric_clk WNS   1338.5 ps  TNS        0.0 ps  failing endpoints 0 of 121
   Startpoint: fetch_req_addr[7]$_DFF_P_
   Endpoint: fetch_req_addr[62]$_DFF_P_      -494.4   slack (VIOLATED)

The worst paths were the 58-bit increment of the descriptor fetch address, which Yosys had mapped as a ripple carry of about 23 levels. Synthesis now maps every carry chain to a Kogge-Stone prefix structure.

Not run: global route, clock tree, hold repair.
