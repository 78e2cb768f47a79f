# Isopod-HMB

Isopod-HMB is the host memory buffer cache of a DRAM-less PCIe Gen5 x4 NVMe SSD controller. It maps a 28-bit host-buffer offset space onto up to 64 host memory chunks, caches 32 KiB of it in four 4-way banks with write-back and miss merging, and answers every hit within 9 cycles of the 900 MHz core clock. Four request ports enter on the west edge, four response ports leave on the east edge, an AXI4 master to host memory sits on the north edge and an AHB-Lite register slave on the south edge. It is one flat ASAP7 block of 109,947 standard cells in final 15's netlist (every logic, clock, repair, tie and antenna cell, with taps, fillers and decaps left out) and 19 SRAM macros, built by our own Yosys and OpenROAD scripts.

![Routed layout](runs/final_15.png)

The picture is run final 15 (final 14's database with ECO round 3, built at commit b6d1f27), routed with fill: eight data macros in one row south of the middle, the tag macros in each bank's channel, the write-back buffer in the north-east and the two translation macros in the north-west, cells coloured by unit, the spare-cell islands and revision ties in black, and fill in grey.

**Status: the layout of the head is final 15, final 14's database (built at commit cd585cc) with ECO round 3, which mends two faults of the register fabric: a core reset shorter than a fabric cycle let a register write answered ERROR take effect, and a fabric reset in the second cycle of an ERROR response gave a three-cycle ERROR (the design review, rows 27 and 28). At commit b6d1f27, `make eco-patch`, `make eco-route` and `make eco-signoff THREADS=13 SIGNOFF_FLAGS=--record` (the target that `make signoff` now runs) built the ECO's stages in final 14's build folder and ran `signoff run signoff/isopod_hmb_eco.toml`, which gave `SIGNOFF PASS isopod_hmb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and our own checks pass on its final database (`runs/final_15.rst`). With the ECO's own goals added to its configuration, a second run on the same database at commit 4e854b3 gave `SIGNOFF PASS isopod_hmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, the record check among them. Final 15 is not a release: its margins are thin (hold +1.4 ps at SS, the worst slew 1.5 ps under its limit), and the flat timing of its hand-off views misses hold by 0.3 ps at SS on one input path, as final 14's did. A second build, one `make signoff THREADS=13` from a clean checkout of commit 45886bf into an empty build folder (`runs/final_15_clean.rst`), built every stage of final 14, its final stage and ECO round 3 with the same figures as final 15's build; in that build folder `make signoff THREADS=13` at commit 2c7eab7, whose stage inputs are 45886bf's, built nothing and gave `SIGNOFF PASS isopod_hmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` (frozen 5 of 5 against final 14's final database of that build, goals 8 of 8: 8 cells added, 6 removed, none moved or resized; record 19 of 19), and our own checks pass on it. Release 1.2 (commit 812bd01, final 10) is the last release; it has neither the RTL mends after it nor ECO round 3.** The RTL in `rtl/` and the bench in `tb/` are final 14's, the RTL of commit cd585cc, and stay as they are so that `make` rebuilds final 14's database; ECO round 3's changes are `eco/rtl.patch` and `eco/tb.patch`, which `make` applies to copies under `build/eco/src` (the plan, section ECO round 3). Final 14 itself was signed off at cd585cc with 28 passed (`runs/final_14.rst`, `make signoff-frozen`), built in one build folder from a clean checkout, every stage at its pinned thread count, and every stage's stamp is current at the head. `runs/signoff.csv` holds the figures of both. `signoff/pending` holds one row of our own: the cell count misses the requirement's about 50,000, which the locked size setting (100,000 cells, up to 1.5 times that at synthesis) does not judge. Release 1.2 is final 10, one `make signoff` from a clean checkout of 2970345: its release run gave SIGNOFF PASS with 29 passed, and its hand-off views build and pass the top-level check (below). Release 1.1 (commit 15e9725) is final 9, whose stages came from two commits (349cd9c up to ECO round 2, 1cee9cd after it; `runs/clean_build.rst`): its record run and its release run gave SIGNOFF PASS. Release 1.0 (commit 2a91fc5, final 8) stands as it was.

The RTL was frozen at commit 8c4f304. Four changes followed the freeze. The first fixed a failing test (`test=parked_errors`): at a failed fill, the park queue now marks every entry of the line (commit 01cc8b7). Gate simulation passes all 24 items on the netlists of final 14 and final 15. The second, after release 1.2, added the read-only `REVISION` register at 0x20, whose bits come from tie cells so that a metal-only fix can change them (commit d844475, with its own row in the review table). The third keeps the way of an installed line out of victim choice until the requests parked on the line have been looked up again, so that no other miss of the set can take it before them (the plan, Miss handling; `test=set_conflict`, where nine write misses to one set had livelocked the bank). The fourth makes the AHB slave record every address phase, also in the fabric reset, and hold a transfer of its own whose address phase ends there until the release, with `ahb_hreadyout` high in reset otherwise (`test=ahb_shared_bus`, where such transfers had been dropped and answered OKAY), and passes each reset copy of the other clock domain through a two-flop synchroniser before any logic reads it (`runs/reset_paths.rst`). The third and fourth are commits b2874a0 and 1b80c15, with rows 24 to 26 of the review table, and final 14's RTL is that of commit cd585cc, which holds both; with them the synthesis gives 76,502 cells (74,226 before) and the floorplan 53.0% utilization. A fifth change, after final 14 was signed off, is ECO round 3 (`eco/rtl.patch`): the core domain's reset synchroniser takes the fabric domain's copy of the core reset, so the AHB slave sees every core reset before the core can capture a request again, and a fabric reset in the second cycle of an ERROR response leaves that cycle to end the transfer. The patched RTL synthesises to 76,477 cells.

## Targets and results

Every figure below is from the `make eco-signoff SIGNOFF_FLAGS=--record` run of final 15 at commit b6d1f27 (final 14's RTL of cd585cc with `eco/rtl.patch`), unless it names another run. Final 14's figures (commit cd585cc) are in `runs/final_14.rst`. Release 1.2's figures (final 10 at 2970345) are in `runs/final_10.rst`, release 1.1's figures (final 9, record run at 1cee9cd, release run at 15e9725) are in `runs/clean_build.rst`. Release 1.0's figures (final 8, record run at 31f104e) are in `runs/final_8.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, every bank | at most 9 cycles | 5 cycles uncontended in every bank from every port; sign-off bench figure 8 cycles (5 to 9 over the twelve runs) | bench (16 items pass) |
| Sustained load, uniform random offsets | at least 2.4 accesses per cycle | 2.63 | bench `test=workload` |
| Core clock | 900 MHz (1111 ps) at SS, 5% OCV | extracted WNS +21.6 ps at SS, +180.9 ps at TT, +255.6 ps at FF in func (shift +4,457.6 ps at SS); TNS 0, no endpoint misses (final 2: -431 ps) | slack |
| Hold | no negative slack at any corner | +1.4 ps at SS, +2.8 ps at TT, +1.6 ps at FF in func and in shift; TNS 0 (final 2: -89 ps) | slack |
| Recovery, removal, outputs | met at every corner | recovery +297.5 ps, removal +90.8 ps at SS (+36.3 ps at FF); output setup +87.8 ps, output hold +84.1 ps at SS (+32.2 ps at FF) | slack |
| Fabric clock | 300 MHz | extracted WNS +1,081.7 ps at SS | final stage report |
| Electrical | no slew, capacitance or fanout miss | no miss; worst slew 318.5 ps at SS, 312.8 ps at TT, 312.5 ps at FF against 320 ps (final 2: 1,512 misses); worst capacitance 17.04 fF against 23.04 fF | electrical |
| Clock pin slew | 60 ps at TT (the kit's bar) | 39.6 ps at TT, 0 of 21,670 clock pins over (final 1: 379 ps) | clocks |
| Port skew | within the sign-off bar | core_clk 45.0 ps at SS in func against 55.6 ps, no port register over; 34.0 ps at TT, 28.0 ps at FF; fabric_clk 11.9 ps | clocks |
| Cells | about 50,000 cell instances | missed: 76,502 cells at synthesis of final 14's RTL (1.5 times; 76,477 with ECO round 3's patch), 70,840 in the sign-off's size count and 109,947 standard cells routed, taps and fill apart (2.2 times). The cause is that the planned 21,400 flops, 3,372 of them in the host port because the write-back buffer macro has no bit mask, take about 2.4 logic cells each to steer 128-bit words, and the flow then adds scan, tie, port buffer, repair and clock tree cells. | size, final netlist |
| Outline | 1.5:1, 52% starting utilization | die 275.400 x 183.600 um (50,563 um2), core 271.080 x 179.280 um, fixed at RTL freeze; 52.0% at the floorplan of the frozen RTL (53.0% with the mends), 64% routed | size, goals, own outline check |
| Routing layers | M1 to M7 signal, M8 and M9 power | routed on M2 to M7, no overflow at global route, no violation after the ECO routes; routing, drc and lvs pass | routing, drc, lvs |
| SLVT share | at most 25% of cells | 0% (2,629 LVT of 109,947, the rest RVT) | own check |
| Scan | 16 chains within 10% | 16 chains of 1,347 to 1,348 flops, one lockup latch; the scan shift passes through every chain of the final netlist | own check |
| Power | the workload's activity | 101.61 mW, func, TT | power |
| Static IR drop | at most 2.5% | 1.82% on VDD and 1.77% on VSS at 101.61 mW, the workload's power, and the specification's macro powers (estimates) | ir |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass with the frozen table of ECO round 3 (record run of final 15), 30 with the record check in its second run; 28 for final 14; 29 in the release runs of releases 1.2, 1.1 and 1.0 | `make signoff` |

Figures that rest on the SRAM macros are estimates, because the kit's SRAM views are typical-only abstracts.

`MSHRS_PER_BANK` is 4, where the requirements plan 6 and allow 4 to 8. Each MSHR per bank costs about 4,400 cells at synthesis, so we chose the smallest allowed value as the nearest to the 50,000-cell estimate. Miss throughput scales with it.

The sign-off run, check by check:

| Result | Checks |
|---|---|
| Pass | lock, size, structure, placement, grid, bench, design, crossings, coverage, frozen, equiv, mutants, parasitics, electrical, corners, slack, lvs, macros, power, drc, ir, gatesim, routing, rtl, exceptions, clocks, constrained, sdc, goals |
| Not applicable | antenna (no antenna rules in the kit), rebuilt (no rebuilt view), levels (no hardened block), faults (none listed), record in the record run (that run wrote the figures) |

Our own checks on final 15's database (`scripts/own_checks`, run by `make signoff`) all pass: the scan shift passes through all 16 chains (4,074 cycles; 1,347 to 1,348 flops a chain), the four-state reset simulation passes on the synthesised and the final netlist, the SLVT share is 0%, the outline matches the frozen one, and every hit-path stage of every bank has positive slack (below; final 2: 11 of 19 negative).

Worst setup slack of each hit pipeline stage in each bank in final 15, in ps, extracted, at the slow corner (`scripts/own_checks` on final 15's database at b6d1f27):

| Bank | XQ | TC | DA | DR |
|---|---|---|---|---|
| 0 | 67.2 | 28.0 | 66.6 | 28.6 |
| 1 | 27.9 | 50.6 | 52.6 | 23.2 |
| 2 | 41.6 | 27.8 | 65.0 | 63.9 |
| 3 | 30.2 | 47.6 | 150.7 | 102.6 |

The west request ports have 52.4 ps, the ready outputs 81.9 ps and the east response ports 275.2 ps.

## What is closed and what is open

Closed:
- Interface specification, plan, integration notes and review table in `doc/`. RTL freeze is declared in the plan, with the outline, the four later changes and ECO round 3.
- Hand-written RTL of every unit (`rtl/`), behavioural models of the four SRAM macros (`sim/`).
- Self-checking testbench with its reference model (`tb/`, `model/`), twelve runs (the sign-off tool's most), all passing on the RTL of the head, among them directed tests of AHB transfers during and just after a fabric reset (`test=resets`), of transfers whose address phase ends in the fabric reset on a bus with a second slave (`test=ahb_shared_bus`), of nine write misses to one set (`test=set_conflict`), of the parked request behind a failed fill (`test=parked_errors`) and of the read that the bank 2 MSHR mutant answers wrongly (`test=misses`); the three seeds of `test=random` share one run. Mutants pass (27 of 30 killed in the sign-off's draw, 18 of 20 in control logic), line coverage 98.8% and branch coverage 97.9% (RTL and bench of the head, `signoff run --only lock,design,bench,coverage,mutants`); gate simulation passes all twelve runs on the head's synthesised netlist from random and all-ones starts. With ECO round 3's patches, `test=resets` also sweeps core reset pulses of 1 to 12 core cycles around a register write and a fabric reset in the second cycle of an ERROR response; both checks fail on the RTL in `rtl/` and pass on the patched RTL, where all twelve runs pass, 28 of 30 mutants are caught (18 of 20 in control logic) and coverage is 98.9% of lines and 98.1% of branches (`runs/final_15.rst`).
- Two Murphi models of the protocol and of the bank pipeline (`protocol/`, `make model`).
- Constraints for the functional and shift modes (`constraints/`) and crossing schemes in the sign-off configuration.
- The flow from synthesis to GDS (`flow/`, `Makefile`): scan insertion and stitching, port buffers after stitching, a clock tree with cloned clock gates, leaf drivers for registers and SRAMs and a shift-balanced fabric root, a power grid up to M9 with M7 straps, global route with critical nets first and resistance-aware layers and repair rounds, each round in two fresh OpenROAD sessions, keeping its best round (`runs/route_study.rst`), hold repair on the AHB crossing as shift times it, detailed route, two ECO rounds on the routed database in the make chain (repair on the extracted parasitics, repeaters by slew for detoured nets and chains of repeaters for nets of more than four loads, and in round 2 repeaters from 240 ps on nets of more than 16 loads before the route of every wire, clock buffers for port registers clocked early, reroute of the changed nets and their neighbours with the kept wires that would stop the router with DRT-1231, retried on DRT-1231, and a route of every wire after a try that ends with violations), a swap stage that moves cells on paths under 5 ps and drivers of slew misses to LVT without touching a wire, fill, extraction and streaming. The backend stages share one timing setup file. ECO round 3 (`eco/`) copies the changed endpoints' fan-in cones from the patched RTL's netlist into final 14's routed database, removes the logic left without a load, reroutes the changed nets and signs off with its own configuration and frozen table.
- Netlist: structure, equiv, rtl and gatesim pass on the final netlist, and the workload runs for power; power and IR drop pass.
- Timing and electrical: setup, hold, recovery and removal, output budgets and pulse widths are met at SS, TT and FF in func and shift with no slew, capacitance or fanout miss; port skew and clock pin slew pass; every hit-path stage of every bank has positive slack (final 15, `runs/final_15.rst`; final 14, `runs/final_14.rst`; final 10, `runs/final_10.rst`; final 9, `runs/clean_build.rst`; release 1.0, `runs/final_8.rst`).
- The layout of the head: final 15, final 14's database with ECO round 3, signed off at b6d1f27 (above); final 14 was signed off at cd585cc. One `make signoff` from a clean checkout, every stage at one commit: final 10, signed off (above), and final 15's second build from a clean checkout of 45886bf, signed off with 30 passed at 2c7eab7 in the same build folder (`runs/final_15_clean.rst`). Final 9, built from an empty build folder over two commits, is signed off and released as 1.1.
- Hand-off views and the top-level placement check, from the signed-off database: for final 15 (`make eco-handoff`) and for final 14 the views build and `make handoff-check` passes at SS, TT and FF (flat timing, see Open); for release 1.2 from final 10 (`runs/final_10.rst`), for release 1.0 from final 8 (`runs/handoff_final.rst`). From final 9's database the views build, the flat timing passes at every corner and mode, and the top check passes at every corner once the views' output pins carry no capacitance (commit 2d6882e; before it the top check read the AXI write data 40.6 ps short at SS, `runs/clean_build.rst`).
- The floorplan and scan check (`checks/`) and our own sign-off checks (`scripts/`), each seen to fail on a bad input.

Open:
- The margins are thin. In final 15 hold is +1.4 ps at SS and +1.6 ps at FF, the worst slew is 318.5 ps against 320 ps, setup is +21.6 ps and core_clk port skew 10.6 ps under its bar. The worst hold path is the same input path as in final 14 (+2.3 ps at SS there), which the patch did not touch; its 0.9 ps loss at SS is not traced. In final 14 the worst slew was 318.4 ps (294.1 ps on the same net class in the first sign-off run of the same build, before ECO round 2 ran again). The hold minimum is an input path whose capture register is clocked 97 ps after the port budget's reference register, and ECO round 2's route took 6.8 ps of hold from its plan of +8.7 ps (`runs/final_14.rst`). In release 1.2 (final 10) hold was 0.2 ps at SS and setup 5.7 ps.
- The flow does not repeat exactly. Commit 2970345 runs the clock tree stage's `optimize_mirroring` in a session of its own, where a probe had found it repeatable; run twice from the same placement, the stage now gives the same cell locations and orientations but databases that still differ in 37 bytes (the order of objects), and the global route stage on the two parts at its first repair round (-23.8 ps against -35.2 ps). The placement stage's own `optimize_mirroring` runs at the end of a long session too, and final 10's placement mirrored one cell more than final 9's from the same inputs; a later probe gave final 9's placement database byte for byte in two runs of the stage and in the mirroring step alone in two fresh sessions, so the one-cell difference of final 10 is not explained and the stage is not changed (`runs/final_10.rst`). In release 1.2 the global route stage keeps its last round rather than its best: in final 10 round 2 ended at -32.0 ps after round 1's -23.8 ps (`runs/final_10.rst`); the flow at the head keeps its best. Final 11's two builds were the same through the clock tree and parted in global route round 1 at `optimize_mirroring`, which the stage ran at the end of each round inside one long session (`runs/final_11.rst`). The stage now runs each round in two fresh sessions, the mirroring in the second, and final 12's two builds gave the same global route database and route guides, byte for byte, after the same two rounds (`runs/final_12.rst`). Final 12's second build was stopped early in detailed route, since the two routes held 42 of the machine's 47 GB; final 13, built alone later from the same design and flow, gave final 12 A's databases byte for byte through detailed route, ECO round 1 and ECO round 2's plan and first try (`runs/final_13.rst`). Whether round 2's second try repeats is not yet shown. Final 14 planned ECO round 2 twice at 1f397bb, before and after a stop, with the same figures. The build from a clean checkout of 45886bf, whose flow is final 14's, gave every figure that final 14's and final 15's records give, from placement to ECO round 3's final stage, but one: the flow's crossing-hold view read -15.49 ps after the patch against -15.51 ps (not traced); its databases were not compared byte for byte with final 14's, and its placement database differs from final 14's by hash (`runs/final_15_clean.rst`).
- On final 15, as on final 14, the flat timing of the hand-off views (`make handoff-flat`) fails: hold misses by 0.3 ps at SS in func, on the input path `req0_offset[16]` into its west slot register, where the sign-off read +2.3 ps on final 14 and reads +1.4 ps on final 15. The hand-off SDC keeps the reference register that its own session chose near the mean clock arrival (`g_bank[2]` park queue), and the sign-off's session chose another (`g_bank[0]` MSHR file) whose early arrival is 2.6 ps later; with an input hold budget of 0 from that register, the path's margin is smaller than that difference. Every other corner and mode of the flat run passes (final 15: func TT +2.9 ps hold). A top that times the block flat with the hand-off SDC sees this miss; more hold margin on the input paths in the ECO rounds would cover it, and no build has it yet.
- On release 1.2 the flat timing of the hand-off netlist, SPEF and SDC (`make handoff-flat`) passes at every corner in both modes and gives the sign-off's figures in func at SS, but differs elsewhere: on final 10 by up to 1.5 ps in func at TT and FF (not traced) and by 22.5 ps in shift hold at SS, where the flat run reads +22.7 ps and the sign-off +0.2 ps. With the sign-off's own copies of the kit's sequential libraries the flat run reads +0.2 ps on the sign-off's path, so a top that times the block flat with the kit's libraries as they are sees shift hold better than it is (16.4 ps on final 8; on both the two library sets differ only in the clock-gate cells' condition on their clock arcs, and on final 10 the flat run with the kit's libraries does not clock the sign-off's launching register in shift). This is the timer's reading of the kit's cells, not a netlist fault: every gate and gate clone takes SE from `scan_en` through buffers alone, and with SE at 1 OpenSTA disables each gate's rising clock arc as constant, so no gated register is clocked in a flat shift run with the kit's libraries (`doc/integration.rst`, `runs/gate_arc_probe.tcl`).
- In release 1.2 the reroute of the changed nets alone did not complete after final 3: route tries stopped on DRT-1231 at pins of cells that the repair had not touched, and round 1 routed every wire at its third try, round 2 from the start. The cause is now found (a kept wire with a vertex exactly on an edge of the router's worker boxes inside its own pin, `runs/final_11.rst`), and the flow at the head of the repository reroutes those wires too, which let the first rounds of final 11, 12 and 13 route their changed nets alone at their first try; in final 13 round 2's first try ended with one violation and its second try rerouted 155 nets around it clean. That flow is not yet in a signed-off build.
- Final 13 failed sign-off on slew (334.3 ps against 320 ps on one net that ECO round 2's slew chain left with a BUFx12f driving 22 pins, `runs/final_13.rst`). ECO round 2 now splits nets of more than 16 loads into groups of at most 12 loads within 25 um, one repeater each, and final 14 passes, though its worst slew, on a data pin of bank 3's fill buffer, is 1.6 ps under the limit.
- The ECO rounds' routes lose slack against their plans: final 13 lost 55.2 ps of setup in round 1 and 20.4 ps in round 2; final 14, with the scaled estimate and the give-back of extracted parasitics, lost 28.5 ps in round 1 (+20.1 ps planned, -8.4 ps routed) and 3.3 ps of setup and 6.8 ps of hold in round 2 (+25.2 / +8.7 ps planned, +21.9 / +1.9 ps routed), so round 1's target of 20 ps and round 2's hold target of 12 ps, which its plan missed, do not cover their routes (`runs/final_14.rst`).
- CI passed in 1,071 s on the landing of commit 2a91fc5, under the aim of 20 minutes, but in 1,260 s on the landing of 812bd01 and 1,666 s on an earlier one with the same CI target (`runs/ci_time.rst`): the aim is met only when the CI machine is lightly loaded, since placement alone takes about 22 minutes on a busy one.
- The duplicates tool lists the two own testbenches sharing their DUT hookup, the behavioural SRAM models sharing their header, the per-unit synthesis script repeating the steps of the synthesis stage, the register and SRAM leaf-driver loops of the clock tree stage, the reading of the slew report in the ECO round's repeaters and in round 2's chains, and the six lines of end-of-stage corner reports that the clock tree's mirroring session and the global route stage share (moved with the mirroring step from the clock tree script, where they stood before). ECO round 3's patch and final scripts repeat the changed-net, neighbour and wire steps of `flow/eco.tcl` and the outputs and reports of `flow/final.tcl`, because the frozen flow's scripts stay as they are.
- The cell count misses the requirement's about 50,000 cell instances (Targets and results). The locked size setting is 100,000 cells, and the sign-off's size check passes up to 1.5 times that at synthesis, so it does not judge the requirement; the miss stands in `signoff/pending` as a row of our own.
- Weaknesses of the bench are listed in `doc/verification.rst`; on the patched RTL 2 of the 30 mutants of the sign-off's draw survive, and 2 of the 20 in control logic. The interface specification gives ERROR for a transfer in the first fabric cycle after a core reset, but the short-reset check also accepts OKAY with the write performed, and at the ports it cannot tell a write answered ERROR and never performed from one performed before the reset and cleared by it.
- ECO round 3 is a patch on final 14's database. No layout has been built from the patched RTL as a whole, and the RTL in `rtl/` stays without the mends, so a flow run on it alone gives final 14.

## Release 1.3 base, in progress

Release 1.3 is to be the base for metal-only fixes. Its design is signed off in final 15 (the figures above), final 14 with ECO round 3, but it is not released: that needs a second build that signs off too and hand-off views whose flat timing passes. What is in the repository for it:

- The `REVISION` register at 0x20 (part number 0x4842, base revision 0x13, metal revision 0), each bit from its own tie cell with a tie of the other polarity beside it (RTL commit d844475, review table row 23; `test=registers` and `test=resets` read it and compare it with the reference model's value, and the CI side of the sign-off passes on it: lock, design, bench, coverage and mutants, with the same 3 survivors).
- Spare-cell islands over the standard-cell rows, made after global placement: 54 islands and 1,062 spare cells in final 11 (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 as the 2:1 select, DFFASRHQNx1 flops, ties, and one ICGx5 spare clock gate in each bank), the gates dont_touch, off every scan chain; the plan (section Metal-only fixes) gives their mix, placement and clocks.
- Closure targets at SS for the ECO rounds and the swap stage (plan, section Closure targets), a global route stage that keeps its best round and stops its rounds on their figures only, and an ECO route that also reroutes the kept wires that stop the router with DRT-1231.

Final 11 (`runs/final_11.rst`) was the first build of that base; three faults found on the way were fixed between its stages, and it could not be signed off, since its placement left the held spares' supply pins open.

Final 12 (`runs/final_12.rst`) built it again in two checkouts side by side, A and B, each into an empty build folder, the synthesis to clock tree stages at commit a22f975 and the later stages at fe3b904 (a fault of the new global route sessions stopped both builds at the start of that stage). It is therefore not one `make signoff` at one commit, and it did not reach sign-off:

- The spare cells' supplies are joined: the floorplan check passes on A's placement with 0 supply pins open, and the early sign-off run passes on it (lock, placement, exceptions, constrained, sdc).
- A and B gave byte-identical databases through placement, the clock tree and the whole global route stage, which now runs each round in two fresh sessions (kept round 1 of 2 at -15.9 ps). B was stopped in detailed route, for memory and cores, so whether detailed route and the ECO rounds repeat was not compared.
- In A, detailed route extracted at -82.1 ps, hold -16.9 ps. ECO round 1 planned +20.0 ps, routed its changed nets alone at its first try (0 violations, about 30 minutes) and extracted at -35.2 ps, hold -1.5 ps: the route lost 55.2 ps against the plan (final 11: 34.6 ps), more than the closure targets allow for. ECO round 2 planned +25.3 ps, hold +12.0 ps; its route of the changed nets ended after all its passes with one violation, and the route of every wire that then followed was stopped before this landing, so round 2 has no routed result, and the swap stage, the final stage and the sign-off run of final 12 did not run.

Since then the ECO route keeps a first try that ends with violations and routes again from it around each violation (commit 96d2ecb; a probe on final 12's round 1 database with round 2's violation is in `runs/final_12.rst`).

Final 13 (`runs/final_13.rst`) is one `make signoff THREADS=13 SIGNOFF_FLAGS=--record` from a clean checkout of commit f95e6d9 into an empty build folder, with no other build beside it:

- It repeated final 12 A byte for byte through placement, clock tree, global route, detailed route, ECO round 1 and ECO round 2's plan; round 2's first try ended with the same one violation. So at the pinned thread counts the flow now repeats through detailed route and the ECO rounds as far as final 12 A went; a second build of f95e6d9 has not run.
- ECO round 1 routed its changed nets alone (7,751 nets, 0 violations) at -35.2 ps against +20.0 ps planned. Round 2 planned +25.3 ps, hold +12.0 ps; its first try (13,927 nets) ended with one violation, and its second try rerouted the named net and the box-edge wires (155 nets) around it with 0 violations in about 22 minutes: +4.9 ps, hold +5.3 ps (loss 20.4 ps). The swap stage moved 23 cells to LVT: +16.5 ps, hold +5.3 ps at SS in the flow's own timing.
- `signoff run` gave `SIGNOFF FAIL isopod_hmb (not signed off): 27 passed; failed: electrical`: slew of 334.3 ps against 320 ps on three SE pins of write-back clock-gate clones at SS (and at TT and FF, in both modes), all on one net that ECO round 2's slew chain left with one BUFx12f driving 22 pins spread over about 60 by 55 um. The flow's own reports showed the miss at every stage, and the swap stage reported it left over without stopping. Everything else passed; func setup / hold at SS +16.5 / +8.4 ps, TT +166.3 / +10.0 ps, FF +241.3 / +7.0 ps.
- Hand-off views of final 13 were built and `make handoff-check` passes at every corner; `make handoff-flat` and the last case of `make handoff-check-fails` failed at f95e6d9 because the flat check took the spare cells' unconnected outputs for drivers with missing parasitics. The check is fixed at the head (commit dd96f2b), and on final 13's views it then passes at every corner in both modes, and fails the damaged SPEF on its missing net.

After final 13 the ECO rounds changed in two ways, measured on final 12 A's databases but not yet in a build (`runs/eco_estimate.rst`): the nets that a repair touches are estimated with 1.3 times the platform's wire resistance and capacitance (rerouted nets came out 1.25 times the estimated capacitance and 1.40 times the resistance), which took round 1's routed result on the same database from -35.2 ps to -16.1 ps; and after each repair the nets whose pins are unchanged take their extracted parasitics back and the repair runs again, which showed a plan of +19.5 ps to be +4.3 ps and repaired it to +20.0 ps. Final 14 (below) is the first build with both.

Final 14 (`runs/final_14.rst`) is the first layout of the mended RTL, built from a clean checkout into an empty build folder at the pinned thread counts. Synthesis gave 76,502 cells and the floorplan 53.0%; placement -8.3 ps; the clock tree -45.9 ps; global route ran three rounds and kept round 3 at -14.4 ps with no overflow; detailed route ended with 0 violations at -77.7 ps extracted; ECO round 1, the first with both estimate changes in a build, planned +20.1 ps, routed its changed nets clean at the first try and extracted at -8.4 ps / -0.008 ns / 1 endpoint, hold +0.3 ps. ECO round 2 at 1f397bb (262 repeaters in slew groups on 40 nets) routed clean at the first try at +21.7 ps, hold +5.7 ps, and the first sign-off run failed two checks: crossings, since the entry for the end of scan chain 15 still named the flop that had ended it before the reset copy synchronisers, and port skew at SS (61.7 ps against 55.6 ps on nine east port 0 registers), since round 2 read late arrivals against the port registers' own mean where the sign-off reads the mean of early and late arrival against the mean over every register. With both mended at cd585cc, round 2 ran again (39 port registers moved behind 30 clock buffers), routed clean at +21.9 ps, hold +1.9 ps, and the sign-off run gave SIGNOFF PASS with 28 passed, our own checks passing.

Final 15 (`runs/final_15.rst`) is final 14's database with ECO round 3, made after two faults of the register fabric were found at the ports (the design review, rows 27 and 28). The patched RTL synthesised to 76,477 cells; the cones of the six changed endpoints are 8 cells, and the patch removed 6. The patch and its route took about 30 minutes (331 s and 1,465 s), the route of 48 changed nets and 162 box-edge wires ended with 0 violations, and the sign-off run gave SIGNOFF PASS with 29 passed, the frozen table among them (0 changes to ports, pins, pin order, outline and clock tree; 8 cells added, 6 removed, none moved or resized, 193 nets rerouted), at +21.6 ps and hold +1.4 ps.

Release 1.3 still needs: a second build (of final 14's stages and ECO round 3, or a new layout of the patched RTL) that signs off too, one at a time since two routes at once need more memory than the machine has; more hold margin on the input paths, so that the flat timing of the hand-off views passes; and the release run.

## Release 1.2

Release 1.2 is commit 812bd01: RTL 01cc8b7, flow 2970345 (from there to 812bd01 only records, documents and a comment in the CI make file changed), and final 10's figures in `runs/signoff.csv`. `make signoff THREADS=13 SIGNOFF_FLAGS=--release` at 812bd01, in final 10's build folder, found every stage's stamp equal to its inputs, built nothing, and gave `SIGNOFF PASS isopod_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing pending and the record check's 19 items matching `runs/signoff.csv`; our own checks passed after it (`runs/final_10.rst`, section Release run on final 10). This database is the one that one `make signoff` built from a clean checkout of 2970345 (final 10); since the flow does not repeat exactly past the global route's first repair round (What is closed and what is open), a second such build would give another database.

What was signed off: the block in both modes (func and shift) at SS, TT and FF, every check above, and our own checks. What stays open is listed under What is closed and what is open; the thinnest margins are hold 0.2 ps and setup 5.7 ps at SS.

Views handed over with release 1.2, built by `make handoff` from final 10's database into `build/flow/handoff/` and none committed: the same set as release 1.0 (below), with the Liberty views' output pins carrying no capacitance. `make handoff-check` passes at SS, TT and FF (setup at SS: west 87.1 ps, east 232.8 ps, AXI 53.7 ps, AHB 1,262.7 ps; worst hold 33.0 ps, east at FF), `make handoff-flat` passes at every corner and mode (func SS setup +5.7 ps, hold +0.2 ps, as sign-off), and `make handoff-check-fails` fails on every damaged input, as it must (`runs/final_10.rst`, section Hand-off views of final 10).

## Release 1.1

Release 1.1 is commit 15e9725: RTL 01cc8b7, the database of final 9 (stages to ECO round 2 built from an empty build folder at 349cd9c, the swap and final stages and the GDS at 1cee9cd), the hand-off views of 2d6882e, and final 9's figures in `runs/signoff.csv`. `make signoff THREADS=7 SIGNOFF_FLAGS=--release` at 15e9725 rebuilt nothing and gave `SIGNOFF PASS isopod_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing pending and the record check's 19 items within 2% of the recorded figures; our own checks passed after it (`runs/clean_build.rst`). The next commit, 2970345, changes the clock tree stage, so the present flow does not build release 1.1's database.

What was signed off: the block in both modes (func and shift) at SS, TT and FF, every check above, and our own checks. What stays open is listed under What is closed and what is open; the thinnest margins are setup 2.9 ps at SS and hold 1.9 ps at FF.

Views handed over with release 1.1, built by `make handoff` from final 9's database into `build/flow/handoff/` and none committed: the same set as release 1.0 (below), with the Liberty views' output pins carrying no capacitance (commit 2d6882e). `make handoff-flat` passes at every corner and mode (func SS setup +2.9 ps, hold +7.6 ps, as sign-off), `make handoff-check` passes at SS, TT and FF (setup at SS: west 112.4 ps, east 227.8 ps, AXI 33.2 ps, AHB 1,266.9 ps; worst hold 35.2 ps, east at FF), and `make handoff-check-fails` fails on every damaged input, as it must (`runs/clean_build.rst`).

## Release 1.0

Release 1.0 is commit 2a91fc5: RTL 01cc8b7, flow 31f104e, and the figures of final 8 in `runs/signoff.csv`. `signoff run --release` gave SIGNOFF PASS on it with nothing pending. Later commits up to 349cd9c change documents and records, add the hand-off checks at every corner and the flat timing of the views, and pin the backend stages' thread counts; no stage's input files changed in them. Commit 1cee9cd changed the swap stage and 2d6882e the Liberty views' output pins (both for final 9, release 1.1 above), so the release's database and views are not what the present flow builds. The database it judged was built by `make` in one build folder, stage by stage as each stage's inputs changed (`runs/final_4.rst` to `runs/final_8.rst`), at 6 threads up to the clock tree, 8 for global route, 12 for detailed route, 8 for ECO round 1 and 13 from ECO round 2 on; it was not built from an empty build folder. Final 9 is (`runs/clean_build.rst`).

What was signed off: the block in both modes (func and shift) at SS, TT and FF, every check above, and our own checks.

Views handed over with release 1.0, all built by `make handoff` from its signed-off final database into `build/flow/handoff/` and none committed: the GDS; the LEF abstract (outline, every signal pin with its layer and shape on its edge, the supply pins on M8 and M9, obstructions over the routed layers); Liberty timing models at SS, TT and FF, each written in a session with its corner alone; the Verilog netlist; SPEF for each corner; a self-contained SDC for each mode; and the pin order. `make handoff-check` places the block in a top-level die from the LEF and one Liberty view, once for each corner, checks placement and pin access and times one setup and one hold path per interface against the port budgets: it passes at every corner (setup at SS: west 90.7 ps, east 221.9 ps, AXI 51.4 ps, AHB 1,262.1 ps; worst hold 32.8 ps, east at FF) and fails on two damaged abstracts and on a fast view with 1 ns hold constraints, as it must. `make handoff-flat` times the hand-off netlist, SPEF and SDC in a fresh session at each corner and mode: it passes, with setup +6.3 ps and hold +9.9 ps in func at SS as at sign-off, and fails on a SPEF with a net taken out (`runs/handoff_final.rst`). The integration notes are in `doc/integration.rst`.

What stays open is listed under What is closed and what is open.

## Tools

The project needs the `signoff` command (the sign-off tool of this machine, version 1.6d or later), Yosys 0.69 with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` package for `make model`.

## Use

The test command, which CI runs:

    make ci

It runs two sides at once and fails when either fails. The flow side synthesises, floorplans and places the block, then checks the placed floorplan and scan chains (and that the check fails on a bad settings file) and runs `signoff run --early` on the placed database. Beside it, `signoff run signoff/isopod_hmb.toml --only lock,design,bench,coverage,mutants` judges the RTL on 7 of the 15 cores (`CI_RTL_THREADS`), while the flow keeps its 8 (`PLACE_THREADS`), and then `make eco-ci` applies ECO round 3's patches to copies of the RTL and bench and runs `signoff run signoff/isopod_hmb_eco.toml --only lock,design,bench` on them. Each side writes its own log (`build/signoff/ci_flow.log`, `build/signoff/ci_rtl.log`), and both are printed in full when either side fails.

The whole sign-off:

    make signoff

It builds every stage that is not current (synthesis, floorplan, power grid, placement with scan stitching and port buffers, clock tree, global route with repair rounds, detailed route, the two ECO rounds, the swap stage, and the final stage's fill, extraction and final database, which is final 14's and the start that the frozen check compares with; then ECO round 3: the patched copies of the RTL and bench, their synthesis, the copied cones, the patch, its route, fill and extraction, GDS), runs `signoff run signoff/isopod_hmb_eco.toml` on the result in both modes, and then our own checks of the final database (`scripts/own_checks`: scan shift through every chain, a four-state reset simulation, the SLVT share, the outline, and each bank's worst hit-path slack). From an empty build folder the stages took about 5.3 hours on 15 cores at commit 45886bf (`runs/final_15_clean.rst`); the sign-off run takes about 50 minutes at 13 threads and our own checks about 6 more. `make own-checks-fail` shows each of our checks failing on a bad input. A miss that stays open stands in `signoff/pending` with its reason; the one row there now is the cell count (Targets and results). `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv` from the run's figures, and `make signoff SIGNOFF_FLAGS=--release` makes the release run, which is a run of its own (the two flags do not combine).

`make signoff-frozen` signs off final 14's database as it was, with `signoff/isopod_hmb.toml`. Other targets: `make eco-sources`, `eco-synth`, `eco-patch`, `eco-route`, `eco-final`, `eco-gds`, `eco-own-checks` and `eco-handoff` (the steps of ECO round 3 in `build/eco`), `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `droute`, `final`, `gds`, `eco` and `eco2` (the two repair rounds on the routed database), `swap` (flavour swaps on round 2's database), `congestion`, `image`, `final-image`, `bank-paths`, `handoff`, `handoff-check`, `handoff-flat`, `handoff-check-fails` (the hand-off views, the top-level check at each corner and the flat timing of the views, see the integration notes), and `make model` (the Murphi models, outside CI). Each stage reruns when the content of its inputs changes. `FLOW_DIR` and `THREADS` select the build folder and the sign-off run's thread count; every stage that writes a database keeps its own pinned count (`flow/config.mk`: floorplan, power grid and placement 8, clock tree 6, global route 8, detailed route 12, both ECO rounds 13, swap and final 13), since results depend on it. Up to commit 15e9725 ECO round 1 was pinned at 8 threads and the first three stages followed `THREADS`.
