# Isopod-HMB

Isopod-HMB is the host memory buffer cache of a DRAM-less PCIe Gen5 x4 NVMe SSD controller. It maps a 28-bit host-buffer offset space onto up to 64 host memory chunks, caches 32 KiB of it in four 4-way banks with write-back and miss merging, and answers every hit within 9 cycles of the 900 MHz core clock. Four request ports enter on the west edge, four response ports leave on the east edge, an AXI4 master to host memory sits on the north edge and an AHB-Lite register slave on the south edge. It is one flat ASAP7 block of 105,861 cells and 19 SRAM macros, built by our own Yosys and OpenROAD scripts.

![Routed layout](runs/final_1.png)

The picture is run final 1 (RTL commit 8c4f304, flow commit f9a0040), routed with fill: eight data macros in one row south of the middle, the tag macros in each bank's channel, the write-back buffer in the north-east and the two translation macros in the north-west, cells coloured by unit and fill in grey.

**Status: not signed off.** The RTL is frozen (commit 8c4f304) with the outline fixed, and the first full pass is built: scan chains, clock tree, routing with no router violation, fill, extraction and GDS. Its sign-off run (`make signoff`) is open: setup misses by 405 ps and hold by 92 ps after routing, and the items that fail stand in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, every bank | at most 9 cycles | 5 cycles uncontended in every bank from every port; worst hit of any run 9 | bench, RTL of commit 8c4f304 |
| Sustained load, uniform random offsets | at least 2.4 accesses per cycle | 2.63 | bench `test=workload`, RTL of commit 8c4f304 |
| Core clock | 900 MHz (1111 ps) at SS, 5% OCV | extracted WNS -405.3 ps, TNS -199.3 ns, 2,167 failing endpoints; -37.7 ps after the clock tree | final 1, clock tree 6 |
| Hold | no negative slack at either corner | extracted -92.3 ps (fast corner, a scan input) | final 1 |
| Fabric clock | 300 MHz | extracted WNS +1201.9 ps | final 1 |
| Cells | about 50,000 | 72,109 cells and 21,369 flops at synthesis, 105,861 routed (374 clock gates cloned into 752, about 13,300 hold buffers), 125,410 fill | final 1 |
| Outline | 1.5:1, 52% starting utilization | die 275.400 x 183.600 um, core 271.080 x 179.280 um, fixed at RTL freeze; 52.0% at the floorplan, 61% routed | final 1 |
| Routing layers | M1 to M7 signal, M8 and M9 power | routed on M2 to M7, no overflow at global route, no violation after detailed route, no antenna violation | final 1 |
| SLVT share | at most 25% of cells | 0% (2,799 LVT, the rest RVT) | final 1 |
| Scan | 16 chains within 10% | 16 chains of 1,335 to 1,336 flops, one lockup latch, every flop a scan cell | final 1 |
| Static IR drop | at most 2.5% | 9.1% on VDD and 7.0% on VSS, worst at the tag macros in the bank channels | sign-off run of final 1 |
| Sign-off (`signoff run`) | SIGNOFF PASS | not signed off: lock, size, bench, coverage, mutants, design, structure, placement, grid, equiv, rtl, gatesim, parasitics, corners, macros and power pass; slack, electrical, lvs, drc and ir fail (in `signoff/pending`), crossings failed on one entry since listed; routing, clocks, sdc, constrained, exceptions, goals, faults and record had not ended when this was written | `make signoff` of final 1, commit f9a0040 |

Figures that rest on the SRAM macros are estimates, because the kit's SRAM views are typical-only abstracts.

Worst setup slack of each hit pipeline stage in each bank in final 1, in ps, extracted, at the slow corner (`scripts/own_checks`):

| Bank | XQ | TC | DA | DR |
|---|---|---|---|---|
| 0 | -96.0 | -2.0 | -63.3 | -69.9 |
| 1 | -83.6 | -6.1 | 77.2 | -17.7 |
| 2 | -149.0 | 40.8 | -76.7 | 142.8 |
| 3 | -147.1 | 66.9 | -92.9 | 206.8 |

The west request ports have -27.7 ps, the ready outputs 78.6 ps and the east response ports 235.5 ps.

## What is closed and what is open

Closed:
- Interface specification, plan, integration notes and review table in `doc/`. RTL freeze is declared in the plan, with the outline.
- Hand-written RTL of every unit (`rtl/`), behavioural models of the four SRAM macros (`sim/`).
- Self-checking testbench with its reference model (`tb/`, `model/`), eleven runs, all passing; mutants pass (27 of 30 and 17 of 20 caught); line coverage 98.7% and branch coverage 97.5%, checked in CI (RTL of commit 8c4f304).
- Two Murphi models of the protocol and of the bank pipeline (`protocol/`, `make model`).
- Constraints for the functional and shift modes (`constraints/`) and crossing schemes in the sign-off configuration.
- The flow from synthesis to GDS (`flow/`, `Makefile`): scan insertion and stitching, clock tree with cloned clock gates, global and detailed routing, fill, extraction and streaming. The floorplan and scan check (`checks/`) and our own sign-off checks (`scripts/`) are each seen to fail on a bad input.

Open:
- The sign-off run of final 1 (`make signoff` at commit f9a0040) is not clean. Its misses, each with its figure, are in `signoff/pending`: setup (-405 ps) and hold (-92 ps in func, -295 ps in shift) slack, 374 slew misses and 60 unbuffered input ports, 21 short M2 wires that the GDS stream drops, about 31,000 DRC markers in the routed vias and wires, a static IR drop of 9.1%, and the hit-path table of our own checks. Routing, clocks, sdc, constrained, exceptions, goals, faults and record were still running when these results were written down, so they are not judged here.
- In that run, crossings failed on one unlisted crossing: chain 15 ends on a fabric-clock flop whose `scan_out[15]` is timed on the core clock. The crossing is now listed for the functional mode, and crossings alone passes on the same database (`build/signoff/crossings`). A later pass should end that chain on a core-clock flop.
- Timing closure: the flow needs setup repair with routed parasitics, hold repair that sees the routed clock tree, port buffering and an ECO stage on the routed database. The long wires to the write-back macro's 521-pin edge and from the host port to the far banks are where the slack goes (`runs/final_1.rst`).
- Cell count is 72,109 at synthesis against the planned 50,000 with the smallest allowed MSHR count; the clock-gate clones and about 13,300 hold buffers bring the routed block to 105,861 cells besides fill.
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
