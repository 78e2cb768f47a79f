# Isopod-HMB

Isopod-HMB is the host memory buffer cache of a DRAM-less PCIe Gen5 x4 NVMe SSD controller. It maps a 28-bit host-buffer offset space onto up to 64 host memory chunks, caches 32 KiB of it in four 4-way banks with write-back and miss merging, and answers every hit within 9 cycles of the 900 MHz core clock. Four request ports enter on the west edge, four response ports leave on the east edge, an AXI4 master to host memory sits on the north edge and an AHB-Lite register slave on the south edge. It is one flat ASAP7 block of about 72,000 cells and 19 SRAM macros, built by our own Yosys and OpenROAD scripts.

![Placed layout](runs/place_4.png)

The picture is placement 4 (RTL commit 1f06d65, flow commit cb5a8b2): eight data macros in one row south of the middle, the tag macros in each bank's channel, the write-back buffer and the two translation macros in the north band, cells coloured by unit.

**Status: not signed off.** The design is placed, not routed. RTL, bench, models, constraints and the flow through placement are in place. Scan stitching, clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, every bank | at most 9 cycles | 5 cycles uncontended in every bank from every port; worst hit of any run 9 | bench, commit 1f06d65 |
| Sustained load, uniform random offsets | at least 2.4 accesses per cycle | 2.63 | bench `test=workload`, commit 1f06d65 |
| Core clock | 900 MHz (1111 ps) at SS, 5% OCV | placed WNS -3.0 ps, TNS -8.7 ps, 5 failing endpoints (estimate before clock tree and routing) | placement 4 |
| Fabric clock | 300 MHz | placed WNS +1314.9 ps | placement 4 |
| Cells | about 50,000 (ceiling 100,000) | 71,880 cells and 21,369 flops at synthesis, 86,736 cells after placement, 4 MSHRs per bank | placement 4 |
| Outline | 1.5:1, 52% starting utilization | die 275.02 x 183.33 um, core 270.70 x 179.01 um, 52.1% at the floorplan, 57% placed | placement 4 |
| Routing layers | M1 to M7 signal, M8 and M9 power | set in the flow; global route of placement 2 used M2 to M7 with no overflow | placement 2 |
| SLVT share | at most 25% of cells | 0% (41 LVT, the rest RVT) | placement 4 |
| Static IR drop | at most 2.5% | not measured | open |
| Scan | 16 chains within 10% | scan flops placed, chains not stitched | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench and mutants pass; early (constraints and taps) passes on the placed database; the rest not run | CI |

Figures that rest on the SRAM macros are estimates, because the kit's SRAM views are typical-only abstracts.

Worst setup slack of each hit pipeline stage in each bank at placement 4, in ps (estimates before the clock tree and routing):

| Bank | XQ | TC | DA | DR |
|---|---|---|---|---|
| 0 | 31.2 | 10.1 | 85.2 | 151.3 |
| 1 | 96.6 | 10.2 | 268.4 | 211.6 |
| 2 | 56.6 | 12.8 | 307.7 | 218.4 |
| 3 | 29.4 | 41.6 | 356.2 | 251.5 |

## What is closed and what is open

Closed:
- Interface specification, plan, integration notes and review table in `doc/`.
- Hand-written RTL of every unit (`rtl/`), behavioural models of the four SRAM macros (`sim/`).
- Self-checking testbench with its reference model (`tb/`, `model/`), eleven runs, all passing; mutants pass (27 of 30 and 17 of 20 caught); line coverage 98.7% and branch coverage 97.5% (commit 1f06d65).
- Two Murphi models of the protocol and of the bank pipeline (`protocol/`, `make model`), all checks passing.
- Constraints for the functional and shift modes (`constraints/`), flow through placement (`flow/`, `Makefile`), floorplan and scan-target check (`checks/`).

Open:
- Five endpoints miss setup at placement by up to 3.0 ps (see `runs/`).
- A trial global route of the placement 4 netlist ended with an overflow of 91, mostly at the pin edge of the write-back macro (521 pins on one 46.8 um side). A 5 um row cut in front of that edge brought it to 37 and cost 3 ps of setup. That change is not committed, because it has not been through CI.
- Scan chain stitching, clock tree, routing, fill, GDS, hand-off views and the full sign-off run (`make signoff`) are not built yet.
- CI takes about 45 minutes from a clean clone, 26 of them in the timing-driven placement, against an aim of 20.
- Cell count is 72,051 against the planned 50,000 with the smallest allowed MSHR count. The park queues alone (11 entries of about 160 bits in each bank) hold about 7,000 flops.
- Weaknesses of the bench are listed in `doc/verification.rst`.

## Tools

The project needs the `signoff` command (the sign-off tool of this machine, version 1.6d or later), Yosys 0.69 with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` package for `make model`.

## Use

The test command, which CI runs:

    make ci

It synthesises, floorplans and places the block, checks the placed floorplan and scan targets (and that the check fails on a bad settings file), runs `signoff run --early` on the placed database, and runs `signoff run signoff/isopod_hmb.toml --only lock,design,bench,mutants`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make congestion`, `make image`, and `make model` (the Murphi models, outside CI). Each stage reruns when the content of its inputs changes. `FLOW_DIR` and `THREADS` select the build folder and the thread count.
