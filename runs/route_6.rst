Run 6: the frozen RTL from placement to routing
===============================================

RTL of commit 8c4f304, the first run of the whole flow on one netlist. Synthesis gave 72,109 cells and 21,369 flops (11,746 um2). The floorplan derived the outline from this synthesis, die 275.400 x 183.600 um (core 271.080 x 179.280 um) at 52.0%, and that outline is the frozen one.

Placement stitched 16 chains of 1,335 to 1,336 flops with one lockup latch and ended at -17.2 ps (ideal clocks, 60 failing endpoints). The clock tree cloned the 374 gates into 752 and took the SRAM clock pins off until the register tree was built. Repair after the tree reached -37.7 ps at the slow corner, mostly by 977 LVT swaps, and inserted 11,986 hold buffers. The park entry gates are gone from the failing paths (see the clock tree trials).

Global routing on M2 to M7 ended with no overflow after 23 rip-up iterations, but timing with routed parasitics fell to -615.2 ps::

   CLOCK core_clk   WNS   -398.7 ps  TNS  -135714.6 ps  failing endpoints 1941 of 42783
   worst slack min -91.98
    slack levels from_unit    to_unit      startpoint -> endpoint
   -398.7     15 u_host_port  g_bank[3]    u_host_port.g_order[3].read_q[0] -> g_bank[3].u_bank.fill_ready
   -356.4     11 u_host_port  u_host_port  u_host_port.u_writeback.low_valid_q[0] -> u_host_port.u_writeback.u_ram.u_macro/wd_in[15]

These are after electrical repair and hold repair at global route. The worst paths run from the host port to the write-data pins of the write-back macro, whose 521 pins sit on one 46.8 um edge, and from the host port's fill order to the fill-ready flags of the far banks. Both are long wires that placement estimates did not show.

Two attempts at repair with global-route parasitics were stopped. Setup repair took about 40 minutes, and hold repair then rerouted the nets of every buffer it inserted and had not ended after a further 30. The flow now repairs hold on placement estimates and routes the buffers once at the end. That left 92 ps of hold misses under routed parasitics, because the routed clock tree differs from its estimate. This pass does no setup repair at global route, and both are left to an ECO on the routed database.

The clock tree stage of this run ended with an error in its per-corner report after it had written its database, and make deleted the database. A copy taken when it was written was put back, and the stage stamp was renewed by hand: the report lines were mended afterwards, and nothing before ``write_db`` changed.
