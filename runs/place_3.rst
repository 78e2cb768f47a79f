Placement 3: four MSHRs per bank and the first RTL timing fixes
===============================================================

RTL of commit 1a4e17a with ``MSHRS_PER_BANK`` at 4. Synthesis gave 72,051 cells and 21,335 flops (11,728 um2), so the outline at 52% became a die of 275.40 x 183.60 um with a core of 271.08 x 179.28 um. After placement and electrical repair there were 87,092 cells (27,598 um2 with the macros, 57% of the core), all RVT but 21 LVT.

::

   CLOCK core_clk   WNS   -138.2 ps  TNS   -11917.5 ps  failing endpoints 235 of 42352
   CLOCK fabric_clk WNS   1298.2 ps  TNS        0.0 ps  failing endpoints 0 of 121
    slack levels from_unit    to_unit      startpoint -> endpoint
   -138.2     11 top          u_west       req0_valid -> u_west.g_slot[1].u_slot.bubble_q
   -129.5     20 u_host_port  u_host_port  u_host_port.check_select_q[3] -> u_host_port.fill_state_q[8]
   -102.9     22 g_bank[3]    g_bank[3]    g_bank[3].u_bank.tc_row_set[0] -> g_bank[3].u_bank.throttle
    -86.2     21 g_bank[3]    g_bank[3]    g_bank[3].u_bank.tc_row_set[0] -> g_bank[3].u_bank.u_mshr_file.g_entry[2].victim_line[19]

The fixes of placement 2 took the worst slack from -399 to -138 ps and the failing endpoints from 2,897 to 235. Three groups were left:

- The west column decided each bank's bubble a cycle ahead from next-state slot contents, which include this cycle's port inputs. With the 445 ps input budget, eleven levels behind ``req_valid`` did not fit.
- The host port compared the new fill with all 32 write-back lines and decided its hold in one cycle (20 levels).
- The park throttle waited for the TC outcome to count the next occupancy (22 levels), and the MSHR's victim line waited for the victim choice.

Fixes (commit 1f06d65): the slots take the bubble from the arbiters' own flops, and the reservation's empty test leaves out this cycle's load; the host port registers the 32 compares and decides the hold a cycle later; the throttle takes the current count plus one, an upper bound of the next count. The victim line path (-86 ps) is left for the next round.

Hold at placement was -4.9 ps with ideal clocks; hold is repaired after the clock tree, which is not built yet.
