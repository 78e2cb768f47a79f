Placement 2: parallel-prefix adders
===================================

Same RTL as placement 1, with the adders mapped to a prefix structure. The worst slack improved by 96 ps, and the failing paths now pointed at the RTL itself.

::

   CLOCK core_clk   WNS   -398.8 ps  TNS  -276662.7 ps  failing endpoints 2897 of 46319
    slack levels from_unit    to_unit      startpoint -> endpoint
   -398.8     26 u_host_port  g_bank[0]    u_host_port.fill_state_q[3] -> g_bank[0].u_bank.fill_req_ready
   -266.5     20 g_bank[0]    g_bank[2]    g_bank[0].u_bank.mapped_pages[3] -> g_bank[2].u_bank.da_state_dirty[2]

Global route of this placement had no overflow (28% of the M2 to M7 resources used, 1.24 m of wire), so congestion did not limit the floorplan.

Diagnosis, by path group:

- The fill request handshake ran through the host port's write-back hold check into a ready flop in the bank (26 levels).
- The out-of-range compare sat in TC in series with the outcome logic, and synthesis had merged the four banks' copies of ``mapped_pages`` into one register set in bank 0 that drove all four banks across the die (1,189 endpoints).
- TC state updates of the MSHR file and the park queue went through encoded slot indices and priority chains.
- The translator wrote its tables straight from the descriptor check, and its address add and the hit and miss counters were full-width adds in one cycle.

Fixes (one RTL change): the range compare moved to the port slot, registered when the slot loads; the ready is a shallow decode of host-port flops; MSHR and park entries decode their own selects; the translator writes from registers a cycle later and splits its adds; the counters increment their upper bits a cycle ahead; the response permission goes to the bank per port. The first synthesis also set ``MSHRS_PER_BANK`` to 4, the allowed value nearest the 50,000-cell plan. At synthesis without wires the core failing endpoints fell from 545 to 4 and the WNS from -407 to -22 ps.
