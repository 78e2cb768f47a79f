# Isopod-HMB

Isopod-HMB is the host memory buffer cache of a DRAM-less PCIe Gen5 x4 NVMe SSD controller. It maps a 28-bit host-buffer offset space onto up to 64 host memory chunks, caches 32 KiB of it in four 4-way banks with write-back and miss merging, and answers every hit within 9 cycles of the 900 MHz core clock. Four request ports enter on the west edge, four response ports leave on the east edge, an AXI4 master to host memory sits on the north edge and an AHB-Lite register slave on the south edge. It is one flat ASAP7 block of about 104,000 cells and 19 SRAM macros, built by our own Yosys and OpenROAD scripts.

![Placed layout](runs/place_4.png)

The picture is placement 4 (RTL commit 1f06d65, flow commit cb5a8b2): eight data macros in one row south of the middle, the tag macros in each bank's channel, the write-back buffer and the two translation macros in the north band, cells coloured by unit.

**Status: not signed off.** The RTL is frozen (commit 8c4f304) with the outline fixed. The flow runs from synthesis through scan stitching, clock tree, global and detailed route to GDS, and `make signoff` runs the whole sign-off with our own checks. The first routed run of the frozen RTL and its sign-off run are in progress, so the figures below stop at the clock tree.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, every bank | at most 9 cycles | 5 cycles uncontended in every bank from every port; worst hit of any run 9 | bench, RTL of commit 8c4f304 |
| Sustained load, uniform random offsets | at least 2.4 accesses per cycle | 2.63 | bench `test=workload`, RTL of commit 8c4f304 |
| Core clock | 900 MHz (1111 ps) at SS, 5% OCV | WNS -37.7 ps, TNS -1.5 ns, 131 failing endpoints after the clock tree (placement estimates); -615.2 ps at global route before repair | clock tree 6 and global route 6, commit 8c4f304 |
| Hold | no negative slack at either corner | -17.9 ps after the clock tree | clock tree 6 |
| Fabric clock | 300 MHz | WNS +1196.8 ps after the clock tree | clock tree 6 |
| Cells | about 50,000 | 72,109 cells and 21,369 flops at synthesis, 91,095 placed, 103,999 after the clock tree (11,986 hold buffers) | placement 6, clock tree 6 |
| Outline | 1.5:1, 52% starting utilization | die 275.022 x 183.330 um, core 270.702 x 179.010 um, fixed at RTL freeze; 52.1% at the floorplan, 60% after the clock tree | placement 6 |
| Routing layers | M1 to M7 signal, M8 and M9 power | global route of clock tree 6 on M2 to M7 with no overflow | global route 6 |
| SLVT share | at most 25% of cells | 0% (1,275 LVT, the rest RVT) | clock tree 6 |
| Scan | 16 chains within 10% | 16 chains of 1,335 to 1,336 flops, one lockup latch; every chain shifts in simulation on the stitched placed netlist | placement 5 |
| Static IR drop | at most 2.5% | not measured yet | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; early (constraints and taps) passes on the placed database | commit 8c4f304 |

Figures that rest on the SRAM macros are estimates, because the kit's SRAM views are typical-only abstracts.

## What is closed and what is open

Closed:
- Interface specification, plan, integration notes and review table in `doc/`. RTL freeze is declared in the plan, with the outline.
- Hand-written RTL of every unit (`rtl/`), behavioural models of the four SRAM macros (`sim/`).
- Self-checking testbench with its reference model (`tb/`, `model/`), eleven runs, all passing; mutants pass (27 of 30 and 17 of 20 caught); line coverage 98.7% and branch coverage 97.5%, now checked in CI (RTL of commit 8c4f304).
- Two Murphi models of the protocol and of the bank pipeline (`protocol/`, `make model`).
- Constraints for the functional and shift modes (`constraints/`), crossing schemes in the sign-off configuration, the flow from synthesis to GDS (`flow/`, `Makefile`), the floorplan and scan check (`checks/`), and our own sign-off checks (`scripts/`).

Open:
- The first routed run and its full sign-off run. Until they end, timing, DRC, LVS, IR drop and power are not judged on a routed layout.
- Setup after the clock tree misses by up to 37.7 ps on TC paths and clock-gate enables from the arbiter, and global routing adds up to 615 ps on the write-data pins of the write-back macro, whose 521 pins crowd one 46.8 um edge. This pass does no setup repair at global route (`runs/cts_trials.rst`).
- Cell count is about 72,000 at synthesis against the planned 50,000 with the smallest allowed MSHR count, and the clock-gate clones and hold repair bring it to about 104,000.
- CI takes about an hour from a clean clone, against an aim of 20 minutes.
- Weaknesses of the bench, including one unexplained mutant survivor, are listed in `doc/verification.rst`.

## Tools

The project needs the `signoff` command (the sign-off tool of this machine, version 1.6d or later), Yosys 0.69 with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` package for `make model`.

## Use

The test command, which CI runs:

    make ci

It synthesises, floorplans and places the block, checks the placed floorplan and scan chains (and that the check fails on a bad settings file), runs `signoff run --early` on the placed database, and runs `signoff run signoff/isopod_hmb.toml --only lock,design,bench,coverage,mutants`.

The whole sign-off:

    make signoff

It builds every stage that is not current (synthesis, floorplan, power grid, placement with scan stitching, clock tree, global and detailed route, extraction, GDS), runs `signoff run signoff/isopod_hmb.toml` on the result in both modes, and then our own checks of the final database (`scripts/own_checks`: scan shift through every chain, a four-state reset simulation, the SLVT share, the outline, and each bank's worst hit-path slack). `make own-checks-fail` shows each of our checks failing on a bad input. Misses stand in `signoff/pending`.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `droute`, `final`, `gds`, `congestion`, `image`, `final-image`, `bank-paths`, and `make model` (the Murphi models, outside CI). Each stage reruns when the content of its inputs changes. `FLOW_DIR` and `THREADS` select the build folder and the thread count.
