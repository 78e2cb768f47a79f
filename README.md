# Isopod-HMB

Isopod-HMB is the host memory buffer cache of a DRAM-less PCIe Gen5 x4 NVMe SSD controller. It maps a 28-bit host-buffer offset space onto up to 64 host memory chunks, caches 32 KiB of it in four 4-way banks with write-back and miss merging, and answers every hit within 9 cycles of the 900 MHz core clock. Four request ports enter on the west edge, four response ports leave on the east edge, an AXI4 master to host memory sits on the north edge and an AHB-Lite register slave on the south edge. It is one flat ASAP7 block of 104,344 standard cells (taps and fill apart) and 19 SRAM macros, built by our own Yosys and OpenROAD scripts.

![Routed layout](runs/final_4.png)

The picture is run final 4 (RTL commit 01cc8b7, flow commit cece350), routed with fill: eight data macros in one row south of the middle, the tag macros in each bank's channel, the write-back buffer in the north-east and the two translation macros in the north-west, cells coloured by unit and fill in grey.

**Status: not signed off.** `make signoff SIGNOFF_FLAGS=--record` ran on final 4 at commit eb3d45c (`runs/final_4.rst`): every stage through the ECO stage, fill and GDS in one build folder, then the whole sign-off in both modes and our own checks. Its verdict is `SIGNOFF OPEN isopod_hmb (not signed off): 25 passed; open: slack, clocks, electrical`, and our own checks are open on the bank paths. Setup misses by 23.9 ps on 10 endpoints, hold by 6.5 ps and 2.5 ps on one endpoint each, 207 pins miss the slew limit, and the port skew of the clock tree misses by 6.5 ps on 2 port registers. Every miss stands in `signoff/pending`. `runs/signoff.csv` holds this run's figures.

The RTL was frozen at commit 8c4f304. One change followed the freeze, for a failing test (`test=parked_errors`): at a failed fill, the park queue now marks every entry of the line (commit 01cc8b7). Final 4 is the first layout of it, and gate simulation passes all 24 items on its final netlist.

## Targets and results

Every figure below is from the `make signoff` run of final 4 at commit eb3d45c (RTL 01cc8b7, flow cece350) unless the row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, every bank | at most 9 cycles | 5 cycles uncontended in every bank from every port; worst hit of any run 9 (sign-off bench figures: hit latency 8 cycles, 5 to 9 over the runs) | bench (16 items pass) |
| Sustained load, uniform random offsets | at least 2.4 accesses per cycle | 2.63 | bench `test=workload` |
| Core clock | 900 MHz (1111 ps) at SS, 5% OCV | extracted WNS -23.9 ps, TNS -0.081 ns, 10 of 43,902 endpoints at SS (final 3: -56.7 ps, -3.65 ns, 242); no miss at TT or FF | slack |
| Hold | no negative slack at any corner | -6.5 ps at SS (`scan_in[5]` to a write-back stage scan input) and -2.5 ps at FF (a fill-buffer scan input), one endpoint each, in func and shift alike; none at TT. The shift-mode crossing misses of final 3 (-31.2 ps) are gone | slack |
| Fabric clock | 300 MHz | extracted WNS +1189.7 ps | final stage report |
| Electrical | no slew, capacitance or fanout miss | 207 pins over the 320 ps slew limit at SS, 174 at TT, 184 at FF (final 3: 763, 437, 389); worst 1.37 ns; no capacitance or fanout miss | electrical |
| Clock pin slew | 60 ps at TT (the kit's bar) | 39.2 ps at TT, no clock pin over (final 1: 379 ps) | clocks |
| Port skew | within the sign-off bar | 62.0 ps at SS in func on core_clk against 55.6 ps, 2 of 2,179 port registers over; 44.7 ps at TT, 35.4 ps at FF; fabric_clk 4.5 ps | clocks |
| Cells | planned budget of the plan | 74,168 cells and 21,369 registers at synthesis (the sign-off count); 104,344 standard cells routed, taps and fill apart | final netlist |
| Outline | 1.5:1, 52% starting utilization | die 275.400 x 183.600 um, core 271.080 x 179.280 um, fixed at RTL freeze; 52.0% at the floorplan, 63% routed | size, own outline check |
| Routing layers | M1 to M7 signal, M8 and M9 power | routed on M2 to M7, no overflow at global route, no violation after the ECO route; routing, drc and lvs pass | routing, drc, lvs |
| SLVT share | at most 25% of cells | 0% (1,657 LVT of 104,344, the rest RVT) | own check |
| Scan | 16 chains within 10% | 16 chains of 1,335 to 1,336 flops, one lockup latch; the scan shift passes through every chain of the final netlist | own check |
| Static IR drop | at most 2.5% | 1.83% on VDD and 1.77% on VSS, with the bench workload's activity and the specification's macro powers (estimates) | ir |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack, clocks and electrical open | `make signoff` |

Figures that rest on the SRAM macros are estimates, because the kit's SRAM views are typical-only abstracts.

The sign-off run, check by check:

| Result | Checks |
|---|---|
| Pass | lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, routing, drc (in 107 of 532 windows), lvs, corners, parasitics, power, ir, sdc, constrained, exceptions, goals |
| Open, in `signoff/pending` | slack, electrical, clocks |
| Not applicable | antenna (no antenna rules in the kit), frozen (nothing frozen), rebuilt (no rebuilt view), levels (no hardened block), faults (none listed), record (this run wrote the figures) |

Our own checks on the final database (`scripts/own_checks`, run by `make signoff`): the scan shift passes through all 16 chains, the four-state reset simulation passes on the synthesised and the final netlist, the SLVT share is 0%, and the outline matches the frozen one. The hit paths miss in 1 of 19 places (below; final 3: 6), which leaves the own checks open on `bank_paths`.

Worst setup slack of each hit pipeline stage in each bank in final 4, in ps, extracted, at the slow corner (`scripts/own_checks`):

| Bank | XQ | TC | DA | DR |
|---|---|---|---|---|
| 0 | 36.2 | 19.4 | 24.2 | -23.9 |
| 1 | 13.7 | 34.8 | 52.1 | 5.3 |
| 2 | 15.8 | 42.5 | 181.2 | 19.1 |
| 3 | 21.8 | 9.8 | 196.8 | 70.3 |

The west request ports have 12.3 ps, the ready outputs 62.1 ps and the east response ports 280.4 ps.

## What is closed and what is open

Closed:
- Interface specification, plan, integration notes and review table in `doc/`. RTL freeze is declared in the plan, with the outline and the one later change.
- Hand-written RTL of every unit (`rtl/`), behavioural models of the four SRAM macros (`sim/`).
- Self-checking testbench with its reference model (`tb/`, `model/`), twelve runs, all passing; mutants pass (the sign-off's draw), line coverage 98.7% and branch coverage 97.5%, checked in CI and in the sign-off run.
- Two Murphi models of the protocol and of the bank pipeline (`protocol/`, `make model`).
- Constraints for the functional and shift modes (`constraints/`) and crossing schemes in the sign-off configuration.
- The flow from synthesis to GDS (`flow/`, `Makefile`): scan insertion and stitching, port buffers after stitching, a clock tree with cloned clock gates, leaf drivers for registers and SRAMs and a shift-balanced fabric root, a power grid up to M9 with M7 straps, global route with critical nets first and resistance-aware layers and repair rounds (`runs/route_study.rst`), hold repair on the AHB crossing as shift times it, detailed route, an ECO stage on the routed database in the make chain (repair on the extracted parasitics, repeaters by slew for detoured nets, reroute of the changed nets and their neighbours, retried on DRT-1231), fill, extraction and streaming. The backend stages share one timing setup file.
- Netlist: structure, equiv, rtl and gatesim pass on the final netlist, and the workload runs for power; power and IR drop pass.
- Hand-off: `make handoff` builds the GDS, LEF abstract, Liberty views at SS, TT and FF (one session a corner), netlist, SPEF, SDC for each mode and the pin order from the final database, and `make handoff-check` places the block in a top-level die and times each interface; it passes on the final 4 views and fails on damaged abstracts (`runs/handoff_final.rst`). The views come from a database that is not signed off.
- The floorplan and scan check (`checks/`) and our own sign-off checks (`scripts/`), each seen to fail on a bad input.

Open:
- Setup misses by 23.9 ps on 10 endpoints at SS: bank 0's read data to the east response registers of port 3 (`g_bank[0].u_bank.u_data_ram0.u_macro/rd_out[41]` to `rsp3_rdata[41]`). The path crosses the die from the west data macro to the east edge in one cycle.
- Hold misses by 6.5 ps at SS and 2.5 ps at FF, one scan input each; the ECO stage repaired hold to +5.0 ps on its own figures, which read about 9 ps more pessimistic than sign-off on final 3.
- 207 pins over the slew limit at SS. The worst are the SE pins of the write-back stage 1 clock-gate clones (a 20-pin net, 81 by 49 um, routed 447 um, 256 um of it on M3) and nets that the detailed router detours to several times their bounding box near and across the data-macro row (`runs/final_4.rst`). The ECO stage's repeaters by slew take nets of up to four loads only.
- Port skew on core_clk misses by 6.5 ps at SS on 2 of 2,179 port registers (`u_host_port.u_b_buffer.count_q[1]` is clocked 62.0 ps before the mean); the clock tree does not balance the port registers against the mean arrival. Clock pin slew passes at 39.2 ps.
- The ECO stage's detailed route did not complete on its first two tries: DRT-1231 named three pins of cells the repair had not touched, and the third try routed every wire (`runs/final_4.rst`), so only the first two tries reroute the changed nets alone.
- Release 1.0 is not made: items are pending.
- CI took 1,666 s on the last landing against an aim of 20 minutes (`runs/ci_time.rst`); placement alone takes 22 minutes.
- The duplicates tool lists the two own testbenches sharing their DUT hookup, the per-unit synthesis script repeating the steps of the synthesis stage, and the register and SRAM leaf-driver loops of the clock tree stage.
- Weaknesses of the bench are listed in `doc/verification.rst`.

## Tools

The project needs the `signoff` command (the sign-off tool of this machine, version 1.6d or later), Yosys 0.69 with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` package for `make model`.

## Use

The test command, which CI runs:

    make ci

It runs two sides at once and fails when either fails. The flow side synthesises, floorplans and places the block, then checks the placed floorplan and scan chains (and that the check fails on a bad settings file) and runs `signoff run --early` on the placed database. Beside it, `signoff run signoff/isopod_hmb.toml --only lock,design,bench,coverage,mutants` judges the RTL on 7 of the 15 cores (`CI_RTL_THREADS`), while the flow keeps its 8 (`THREADS`). Each side writes its own log (`build/signoff/ci_flow.log`, `build/signoff/ci_rtl.log`), and both are printed in full when either side fails.

The whole sign-off:

    make signoff

It builds every stage that is not current (synthesis, floorplan, power grid, placement with scan stitching and port buffers, clock tree, global route with repair rounds, detailed route, the ECO stage, fill and extraction, GDS), runs `signoff run signoff/isopod_hmb.toml` on the result in both modes, and then our own checks of the final database (`scripts/own_checks`: scan shift through every chain, a four-state reset simulation, the SLVT share, the outline, and each bank's worst hit-path slack). `make own-checks-fail` shows each of our checks failing on a bad input. Misses stand in `signoff/pending`. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv` from the run's figures.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `droute`, `final`, `gds`, `eco` (a repair round on the routed database, between the detailed route and the final stage), `congestion`, `image`, `final-image`, `bank-paths`, `handoff`, `handoff-check`, `handoff-check-fails` (the hand-off views and the top-level check, see the integration notes), and `make model` (the Murphi models, outside CI). Each stage reruns when the content of its inputs changes. `FLOW_DIR` and `THREADS` select the build folder and the thread count.
