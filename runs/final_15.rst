Final 15: ECO round 3 on final 14
=================================

Final 15 is final 14's database with ECO round 3, the mends of two faults of the register fabric found at the ports after final 14 was signed off (the design review, rows 27 and 28):

- A core reset that falls and rises between two fabric edges let a write answered ERROR take effect. The AHB slave saw the core reset through its synchroniser two fabric edges after the pin fell, while the core domain left reset two core edges after the pin rose, so the slave raised the request of a write presented just after the release, the core performed it, and the slave then saw the reset and answered ERROR.
- A fabric reset in the second cycle of an ERROR response gave a second first cycle. The reset cleared the state machine from ``ERROR_LAST`` to ``IDLE``, and the slave took the cycle for a data phase cut by the reset.

The core domain's reset synchroniser now takes the fabric domain's copy of the core reset as its input, and the slave reads the core domain's own reset through its synchroniser, so the slave sees every core reset before the core can capture a request again. The flop that marks the second cycle of an ERROR is also set after ``ERROR_FIRST``, and a reset in that cycle no longer cuts the data phase. The frozen RTL, bench and flow stay as final 14 built them; the changes are ``eco/rtl.patch`` and ``eco/tb.patch`` (the plan, section ECO round 3).

The build folder is final 14's (``runs/final_14.rst``), whose stamps are all current at the head, so ``make signoff`` ran only the ECO's stages and its sign-off.

Checks before the layout
------------------------

On the frozen RTL the two new checks of ``test=resets`` fail and the other eleven runs pass (the checks are described in the verification notes, section Short core reset and ERROR in a fabric reset). Every failing pulse falls and rises between two fabric edges, with the address phase at the first edge after the release: the write is answered ERROR and the register then reads the written value. The ERROR cases fail for the unmapped read, the byte write and the write during a core reset, each with a three-cycle ERROR; the data phase cut by the reset and the held read refused in core reset pass, as do the core resets in cycles 1 to 6 of a write's data phase. With the bench's cap of 25 failures lifted, all 27 cases of the first three ERROR causes failed:

::

    ERROR at 1592.4 ns, core cycle 1432: core reset of 1.0 core cycles released 1.64 ns after a fabric edge, LIST_ADDR_HI write of 70844e67 with its address phase at the 1st fabric edge after the release: answered ERROR, then reads 70844e67, expected ERROR and 0 or OKAY and 70844e67
    ERROR at 20389.4 ns, core cycle 18336: read of unmapped address 24, fabric reset falling 0.30 ns after E1 and low for 1 cycles: HREADYOUT/HRESP E1 0/1, E2 0/1, E3 1/1, E4 1/0, E5 1/0, expected 1/1 at E2 and HREADYOUT high after it

A pulse of three core cycles, the case first found, does not fail in the bench: its delays are rounded to 1 ps, so three of its core cycles are 3.336 ns, longer than its fabric period of 3.334 ns. The sweep holds a pulse of 2.9 cycles for that reason. On the patched RTL and bench, ``signoff run signoff/isopod_hmb_eco.toml --only lock,design,bench`` passes (16 of 16 bench items), and ``--only coverage,mutants`` passes: 98.9% of lines, 98.1% of branches, 28 of 30 mutants caught over all modules and 18 of 20 in control logic. The survivors are the ones the verification notes explain (``row_lru`` never reset, ``take`` stuck at 1 in the B input buffer, ``!xlat_rsp_error`` stuck at 1 in ``aw_push``, the tag-write branch in ``xq_failed``).

The patched RTL synthesises to 76,477 cells and 21,559 flops (final 14: 76,502 and 21,559). ``eco/cones.py`` took from that netlist the cones of the six endpoints, 8 cells with 10 leaves: seven registers of the slave (``core_running``, ``held_q``, ``error_q``, ``owned_q`` and three state bits) and the nets ``fabric_reset_n``, ``core_reset_n`` and ``core_reset_fabric_n``.

Patch
-----

``eco/patch.tcl`` read final 14's swap-stage database with ECO round 2's extraction (the swap stage changed no wire)::

    ECO target ahb_hresp: from net34347 to eco3_net_3
    ECO target ahb_hreadyout: from net34346 to eco3_net_13
    ECO target u_ahb_slave.error_q$_DFF_P_/D: from _000771_ to eco3_net_16
    ECO target u_ahb_slave.u_core_sync.meta$_DFF_P_/D: from core_reset_fabric_n to core_reset_n
    ECO target u_core_reset.meta$_DFF_PN0_/RESETN: from net33664 to core_reset_fabric_n
    ECO target u_core_reset.synced$_DFF_PN0_/RESETN: from net33664 to core_reset_fabric_n
    ECO 8 cells added, 6 cells removed

The six removed gates are the old logic of ``ahb_hresp``, ``ahb_hreadyout`` and ``error_q`` (``eco3_removed.txt``: two INVx1, AND3x1, AND4x1, OA21x2, OR3x1). The flow's timing before and after::

    eco3_before     core_clk WNS 21.9 ps  TNS 0.0 ps  hold  1.88
    eco3_patched    core_clk WNS 21.9 ps  TNS 0.0 ps  hold -15.51
    eco3_placed     core_clk WNS 21.9 ps  TNS 0.0 ps  hold  0.39

The hold miss after the patch is the removal check from ``u_core_reset_fabric.synced`` (``fabric_clk``) into the core domain's reset synchroniser at FF. The flow's backend sessions time the crossing's hold as shift mode does, with the func exceptions removed (``flow/crossing_hold.tcl``). The sign-off does not time this path: in func the crossing has no hold check, and in shift ``test_mode`` selects the pin at that mux. The repair added no cell; the path read +0.39 ps after it only because the repair estimated the launching register's output net again. The first try of the patch stopped on EST-0104 (inconsistent parasitics state) in ``repair_design``, because nets that the patch had edited were still marked for estimation; every net is now estimated once and the extraction read back before the repair.

The 8 cells were legalised with every other cell locked (largest move 1.0 um). 48 nets lost their wires or had none (25 on the pins of neighbours), and the stage took 331 s.

Route and final stage
---------------------

``eco/route.tcl`` kept the access points of all 399,216 pins of kept wires, removed 162 kept wires that end on a worker box edge inside their own pin, and routed with 0 violations (1,465 s at 13 threads, 10 min in the router's passes). Extracted, the flow read +21.6 ps with the crossing's removal path again at -14.8 ps in its own view; the final stage, which times as the sign-off does, read +21.6 ps and hold +1.87 ps at SS and FF.

Before the route the sign-off's logic checks ran on the patched, placed database with a temporary configuration: equiv 6 of 6 (against the patched RTL's netlist), crossings 13 of 13, structure 7 of 7 and rtl 6 of 6 passed.

Sign-off
--------

``make eco-signoff THREADS=13 SIGNOFF_FLAGS=--record`` at commit b6d1f27 (the target that ``make signoff`` runs) built the final stage (fill, outputs and extraction) and the GDS and ran ``signoff run signoff/isopod_hmb_eco.toml`` in 51 min::

    PASS  frozen       5 of 5 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  slack        45 of 45 items passed, 609 s
    PASS  gatesim      24 of 24 items passed, 1884 s
    PASS  rtl          6 of 6 items passed, 2027 s
    PASS  clocks       16 of 16 items passed, 3055 s
    SIGNOFF PASS isopod_hmb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks then passed on the final database: the scan shift through all 16 chains, the four-state reset simulation of the final and the patched synthesised netlists, the SLVT share (0 of 109,947 cells), the outline and the bank hit paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final 14
     - Final 15
   * - Setup, func, SS / TT / FF
     - +21.9 / +181.8 / +255.9 ps
     - +21.6 / +180.9 / +255.6 ps
   * - Hold, func, SS / TT / FF
     - +2.3 / +3.5 / +1.8 ps
     - +1.4 / +2.8 / +1.6 ps
   * - Worst slew at SS
     - 318.4 ps
     - 318.5 ps
   * - Port skew, core_clk at SS
     - 45.0 ps
     - 45.0 ps
   * - Shift output setup at SS (``fabric_rst_n`` to ``ahb_hresp``)
     - +3,033.9 ps
     - +2,884.6 ps
   * - Standard cells routed / size count / synthesis
     - 109,945 / 70,866 / 76,502
     - 109,947 / 70,840 / 76,477
   * - Power at TT, IR drop VDD / VSS
     - 101.61 mW, 1.82% / 1.77%
     - 101.61 mW, 1.82% / 1.77%

The frozen table against final 14's final database: 0 changes to the ports, pins, pin order, outline and clock tree; 8 cells added, 6 removed, none moved or resized, 193 nets rerouted. The worst hold path at every corner is the input path ``req0_offset[16]`` into its west slot register, as in final 14; the patch did not touch it, and the 0.9 ps it lost at SS is not traced. The shift output path from ``fabric_rst_n`` to ``ahb_hresp`` now passes through the copied cone, against a shift period of 10 ns.

The configuration gained the ECO's own targets as goals after this run (cells added at most 16, removed at most 12, none moved or resized), and the sign-off ran again on the same database with them (below).

Hand-off views
--------------

``make eco-handoff`` built the views of the patched database with 2 threads beside the sign-off run. The top check passes at SS, TT and FF (setup at SS: west 129.4 ps, east 229.2 ps, AXI 36.3 ps, AHB 1,076.4 ps; hold at SS: west 78.3 ps, AXI 97.0 ps, AHB 108.6 ps). The flat timing passes at every corner and mode but func at SS, where hold misses by 0.3 ps on ``req0_offset[16]``, as on final 14's views::

    FLAT hold  WNS     -0.3 ps  TNS     -0.3 ps  req0_offset[16] -> u_west.g_slot[0].u_slot.slot_offset[16]$_DFF_P_/D
    FLAT FAIL build/eco/handoff/isopod_hmb.v, build/eco/handoff/isopod_hmb_SS.spef and build/eco/handoff/isopod_hmb_func.sdc at SS (1 findings)

``make handoff-check-fails`` on these views fails every damaged input as it must: the abstract with a pin deleted and the one with half its height, the fast view whose hold constraints are 1 ns and the one whose east outputs change 300 ps earlier (east hold 254.8 ps short at FF), and the SPEF with one net taken out.

Second sign-off run
-------------------

With the goals added, ``signoff run signoff/isopod_hmb_eco.toml`` ran again on the same database at commit 4e854b3 (11 threads, 55 min) and gave ``SIGNOFF PASS isopod_hmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``. The goals pass 8 of 8 (the specification's four and the ECO's four), and the record check finds its 19 figures within 2% of ``runs/signoff.csv`` as the first run wrote them.

