Integration notes
=================

``isopod_hmb`` is placed once in the controller's top level as a hard block. The command front end abuts its west edge and the flash back end its east edge. The PCIe controller's host-memory path sits across the die to the north, and the register fabric and the test controller connect on the south edge. What the ports do is specified in the interface specification. These notes give what the top needs to place the block, connect it and time the connections.

Outline and placement
---------------------

The outline is fixed at RTL freeze (the design plan, section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 275.400 x 183.600 um (50,563 um2), 1.5:1, long side west to east
   * - Core
     - 271.080 x 179.280 um, 2.16 um inside every edge of the die
   * - Orientation
     - R0 only
   * - Origin
     - On a multiple of 8.64 um in x and y
   * - Signal pins
     - 2,000, every one a single shape at the outline

Any other orientation would move a port group off the edge of its neighbour, so the block is placed in R0. An origin on the 8.64 um grid keeps the block on the top's sites and rows and every pin on a track of its layer, for a top that takes the kit's track definitions from its die origin and starts its rows at the same margin as the block. The hand-off check builds its top that way and placed the block at (43.200, 43.200).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - West
     - M4
     - 652
     - ``req0`` to ``req3``, north to south, 163 pins a port
   * - East
     - M4
     - 540
     - ``rsp0`` to ``rsp3``, north to south, 135 pins a port
   * - North
     - M5
     - 688
     - AXI channels AR, R, AW, W and B, west to east, from x = 2.364 to 273.036 um
   * - South
     - M5
     - 120
     - AHB (x = 16.284 to 110.028 um), then the clocks and resets, then the test ports (x = 166.188 to 258.300 um), west to east

Within each group the signals follow the order below, and every bus runs from bit 0 up, north to south on the side edges and west to east on the others.

- Request port: ``valid``, ``ready``, ``write``, ``tag[3:0]``, ``offset[27:0]``, ``wdata[127:0]``.
- Response port: ``valid``, ``write``, ``error``, ``tag[3:0]``, ``rdata[127:0]``.
- AXI: ``arvalid``, ``arready``, ``arid``, ``araddr``, ``arlen``, then ``rvalid``, ``rready``, ``rid``, ``rdata``, ``rresp``, ``rlast``, then ``awvalid``, ``awready``, ``awid``, ``awaddr``, ``awlen``, then ``wvalid``, ``wready``, ``wdata``, ``wlast``, then ``bvalid``, ``bready``, ``bid``, ``bresp``.
- AHB: ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``.
- Clocks and resets: ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n`` at x = 134.700, 136.716, 138.684 and 140.700 um.
- Test ports: ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``.

The pins of each group are spread evenly over its span of the edge, each centred on a track of its layer (0.012 um plus a multiple of 0.048 um from the block's origin). The exact position of every pin is in the pin order file of the hand-off, which is generated from the database and lists, edge by edge and in the order above, the pin, its layer and the centre of its shape in um from the block's lower left corner. Its comment lines, which begin with ``#``, name the database that it came from. The file is checked against the LEF abstract.

West and east edges
-------------------

The front end and the back end abut the block, so their pins meet the block's at the common boundary. Request port p and response port p span the same height, which the pin order check enforces (``req0`` spans y = 136.764 to 181.308 um and ``rsp0`` 136.764 to 181.260 um in the development run of the hand-off). The front end and the back end should order their own pins the same way, so that the abutting wires run straight across the boundary.

.. list-table::
   :header-rows: 1

   * - Item
     - West edge
     - East edge
   * - Neighbour
     - Command front end
     - Flash back end
   * - Pin layer
     - M4, horizontal
     - M4, horizontal
   * - Pin shape
     - 0.024 um wide, reaching 0.200 um into the block
     - the same
   * - Pin pitch
     - 0.240 or 0.288 um
     - 0.288 or 0.336 um
   * - Pin span
     - y = 2.316 to 181.308 um
     - y = 2.316 to 181.260 um
   * - Cells and rows
     - None in the margin between the core and the edge
     - the same
   * - Obstruction in the LEF
     - M1 to M7 over the whole outline, up to the edge
     - the same
   * - Halo or blockage outside the outline
     - None
     - None

- The block's own margin keeps its cells away from the boundary, so it needs no halo, and a neighbour's outline may touch the block's.
- No neighbour wire may enter the block on M1 to M7 except at a pin.
- The M4 spacing of 0.024 um holds between neighbouring pins along each edge, and the pin order check fails otherwise. A neighbour's pin on a different track from the block's pin needs a jog on its own side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Mean arrival at the registers in func, slow / fast corner
   * - ``core_clk``
     - 900 MHz (1111 ps)
     - 100 MHz tester clock
     - 30 ps
     - 470.2 / 250.0 ps
   * - ``fabric_clk``
     - 300 MHz (3333 ps), asynchronous to ``core_clk``
     - The same tester clock, in phase with ``core_clk``
     - 100 ps
     - 489.2 / 253.8 ps

Both clocks have 8 ps of hold uncertainty. The top's jitter and skew at the block's clock pins must fit within these uncertainties.

- ``core_clk`` and ``fabric_clk`` meet only in the register crossing and the reset copies inside the block, which need no phase relation between them. The AHB port is timed against ``fabric_clk`` at the block's own pin, so the top delivers the fabric clock itself to that pin, and not a core clock with an enable, also when it divides the fabric clock from the core clock's source.
- In ``shift`` the block times the paths between its two trees as synchronous.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's registers. The top must therefore clock the front end, the back end and the AXI path at the mean arrival of ``core_clk``, and the register fabric at that of ``fabric_clk``. Any skew between them comes out of the port budgets.

The arrivals in the table come from the final database of final 10 (the run record "Final 10: one make signoff from a clean checkout", section Hand-off views of final 10), extracted, as the header of each hand-off SDC file gives them: they are counted as in the block's own constraints, with a BUFx2 driving the clock port. The header of each Liberty view gives the arrival counted from the clock pin with the port undriven (SS: ``core_clk`` 394.6 ps, ``fabric_clk`` 483.0 ps; TT: 286.3 and 335.6 ps; FF: 223.9 and 251.0 ps). Final 10 is the signed-off database of release 1.2 (the README, section Release 1.2); another database may move them. Final 8's, of release 1.0, were within 2.1 ps of these.

The development run of the hand-off found two ways in which the Liberty view can mislead the top (the run record "Hand-off views and the top-level check, development run", section Clock arrival and the Liberty arcs):

- The Liberty views are written with the clock ports undriven, so their arrival counts from the clock pin and leaves out the driving cell that the block's constraints place on the port, about 88 ps on ``core_clk``. The top adds its own arrival at the pin, with its own driver, to the Liberty figure.
- ``write_timing_model`` drops the derates and folds the capturing register's clock arrival into each setup arc. A 5% derate at the top then derates that arrival late instead of early, so the inputs read about a tenth of the register's arrival (40 to 60 ps on the clock-tree views) better than in the block, and the outputs about 36 ps worse.

The top should therefore keep about 60 ps of margin on the west and AXI inputs when it times the block by its Liberty view, or time those paths flat with the block's netlist, SPEF and SDC.

Resets
------

Both resets are active low and asynchronous in assertion. ``fabric_rst_n`` is released inside the block on the second rising edge of ``fabric_clk`` after the pin rises. ``core_rst_n`` is released first in the fabric domain, on the second ``fabric_clk`` edge, and the core domain then on the second ``core_clk`` edge after that, so ``fabric_clk`` must run for the core domain to leave reset. Each reset is also passed, synchronised, to the other clock domain, so the top needs no synchroniser of its own. Either reset may be asserted alone at any time. No port accepts a transfer while the logic behind it is in reset (the interface specification, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - What the block does
     - What the top must do
   * - ``core_rst_n`` alone
     - Clears the cache, pending misses, waiting requests, configuration and counters. Drops every outstanding request without a response and abandons every AXI transfer. AHB transfers complete with ERROR until the fabric side sees the core domain out of reset, for a pulse of any width.
     - Reset the AXI slave of the host-memory path together with the core domain, and the front end's and back end's record of outstanding requests. Firmware enables the block again after the release, which reloads the descriptor list.
   * - ``fabric_rst_n`` alone
     - Resets only the AHB slave and its side of the register crossing. The cache keeps running and keeps its configuration. A register write in flight takes effect whole or not at all, and its transfer is answered ERROR. ``ahb_hreadyout`` stays high in reset, except that a transfer to the slave whose address phase ends in reset is held with wait states and performed after the release.
     - Nothing beyond the register fabric's own reset. The fabric may run while the slave is in reset. At power-up both resets must be asserted together, because the slave's record of the address phase has no reset and is cleared while the core domain is in reset.

The block bounds the spread of each reset pin to every register it reaches, ignoring clock latency, and checks no hold on it. In shift mode ``test_mode`` makes both reset synchronisers pass their pins, so the test controller drives the resets directly and changes them only with the clocks stopped.

Port budgets
------------

The outside budgets are the specification's. Input and output delays count from the mean clock arrival at the block's registers, at every corner, and the block is timed against them in both modes. The minimum delay is 0 on every port. Every input, the clock, reset and test pins included, is driven by a BUFx2_ASAP7_75t_R in the block's constraints, and the outputs carry the loads below. The design plan, section Timing budgets, derives what each budget leaves inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Outside, ``shift``
     - Load on outputs
   * - ``req<p>_*``, ``rsp<p>_*``
     - ``core_clk``
     - 445 ps
     - as ``func``
     - 4 fF
   * - ``axi_*``
     - ``core_clk``
     - 610 ps
     - as ``func``
     - 10 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.5 ns
     - as ``func``
     - 5 fF
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 445 ps (40% of the period)
     - 4.0 ns (40% of the period)
     - 5 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - one core period from the pin, no hold
     - 5 ns from the pin, no hold
     -

- The west and east neighbours abut, so their budget is almost all their own logic, and their launching and capturing registers must sit near the boundary.
- The AXI budget has to cover the top-level wire across the die and its repeaters as well as the PCIe controller's own paths.
- A larger load on an output, or a weaker driver on an input, must be agreed before hand-off, because the block is timed against these.

Scan
----

The block has 16 scan chains, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In ``shift`` the test controller sets ``scan_en`` and ``test_mode`` to 1 and drives both clock ports with its clock. In functional mode the top holds both at 0, and ``scan_out`` is not used. The block has constraints for these two modes only.

Chain lengths in the current build (flow commit 95a429b, chain order written by the placement stage):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
   * - 0, 2, 4, 6, 9, 11, 13
     - 1,335
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15
     - 1,336

Chain 15 holds 1,254 ``core_clk`` flops, then the block's one lockup latch, then the 82 ``fabric_clk`` flops, and ends on a ``fabric_clk`` flop. The latch is not a shift stage, so every chain loads in at most 1,336 shift cycles. The spare flops for metal-only fixes (below) are on no chain.

Power
-----

The supply pins are the block's straps of ``VDD`` and ``VSS`` on M8 and M9, in pairs of one strap of each net. The top connects its grid to them. They cover the core only, and nothing else of the block's grid reaches its outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Gap in a pair
     - Pitch of the pairs
     - First ``VSS`` strap
     - First ``VDD`` strap
     - Pairs
   * - M8
     - Horizontal, across the core
     - 1.6 um
     - 0.4 um
     - 20.0 um
     - y = 5.36 um
     - y = 7.36 um
     - 9
   * - M9
     - Vertical, across the core
     - 1.6 um
     - 0.4 um
     - 20.0 um
     - x = 5.36 um
     - x = 7.36 um
     - 14

The positions are the lower left edges of the straps in the LEF abstract of the development run. Below M8 the grid is the block's own (the design plan, section Power and IR drop).

Static IR drop, from the sign-off run of final 10: 1.83% on ``VDD`` and 1.77% on ``VSS`` at 100.9 mW, with ideal supplies at the block's 14 M9 pin shapes of each net, the switching activity of the bench workload and the specification's macro powers, which are estimates (below). The limit of 2.5% on each rail holds for the block with ideal supplies at its straps. In the top the drop of the top's grid down to the straps adds to the block's own, so the limit must be divided between the levels. If the die as a whole is held to 2.5%, the block's share must be set below it and the block checked again against that share.

Macros
------

The block contains 19 SRAM macros of the kit, placed at the floorplan and fixed there (positions from the floorplan of the current build). The design plan, section Memories, gives their sizes and organisation.

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Count
     - Orientation
     - Lower left corner (um)
   * - Data, 256 x 128
     - ``fakeram_256x128``
     - 8
     - MY west of each bank channel, R0 east of it
     - One row at y = 32.160, x = 24.786 (bank 0) to 233.820 (bank 3)
   * - Tag, 32 x 46
     - ``fakeram_32x46``
     - 8
     - R0 and MY, two in each bank channel
     - y = 60.768 and 76.176
   * - Translation, 64 x 28
     - ``fakeram7_64x28``
     - 2
     - R0
     - (22.140, 165.264) and (22.140, 175.248)
   * - Write-back, 64 x 256
     - ``fakeram7_64x256``
     - 1
     - MX
     - (202.608, 134.472)

The kit has no layout of these macros, so the block's GDS holds each as an empty cell under its kit name, to be filled at the top level by the same macros.

The kit's SRAM views are typical only and are derated by 10% at every corner. The following figures rest on them and are estimates:

- every path into or out of a macro, and with them the hit-path slack of each bank,
- hold at the macro inputs and the delay cells added to fix it,
- the SRAM power, the current drawn and the IR drop.

In the views written so far no port arc passes through a macro, so the Liberty port timing does not rest on the SRAM estimates.

Metal-only fixes
----------------

The base layers carry spare cells and a ``REVISION`` register for fixes made in metal alone (the design plan, section Metal-only fixes). Both come with the present RTL and flow, and a layout built from them reads 0x13 in ``base_revision``. The databases of release 1.2 have neither. The following holds for a fix on a layout that has them.

- The placement log lists every island and its position in um (lines beginning ``SPARES``), and names the four islands that hold a bank's spare clock gate. Island n holds ``spare_<n>_0`` to ``spare_<n>_15`` in the order of the island table of the design plan, the tie cells ``spare_<n>_tie_lo_0_cell``, ``spare_<n>_tie_lo_1_cell`` and ``spare_<n>_tie_hi_cell`` on the nets of those names without ``_cell``, and, in four islands, ``spare_<n>_gate``.
- The spare logic cells and clock gates (all but the flops), the tie cells, the tie nets, the revision ties with their twins and the revision bit nets are dont_touch. odb refuses to connect a dont_touch cell (ODB-0369), so a fix clears the flag on the cells and nets that it changes.
- A spare flop is already on a leaf driver of the clock tree. A fix connects its D, QN and reset pins and changes no clock net. Such a flop is not scanned (see Scan).
- A spare clock gate's clock pin is already a balanced sink of the tree. A fix connects ENA, connects SE to ``scan_en`` and hangs at most 16 registers on GCLK, which then arrive one gate delay after the gate's clock pin like every gated register.
- Bit i of ``REVISION`` comes from the tie cell under ``u_control.g_revision[i].u_bit`` (``g_low.u_tie`` or ``g_high.u_tie``), and a tie of the other polarity stands beside it under the same name with ``_twin`` added. A fix sets ``metal_revision`` to its new value by moving the net of each bit that changes from its tie to the twin. The first fix flips bit 0 only.

Hand-off views
--------------

The top places and routes the block with the LEF abstract and the pin order, and times it as one cell with the Liberty view of each corner. A flat timing run across both levels uses the block's netlist and SPEF with the SDC of each mode. The kit's sequential libraries condition the clock arcs of the clock-gate cells on ``(ENA) + (!ENA * SE)``; with them as they are, a flat run in ``shift`` reports hold up to 16 ps better than the block's sign-off, which times those arcs without the condition (9.9 ps at SS against 26.3 ps; the run record "Hand-off views and the top-level check, final 8"). On final 10 the flat run in ``shift`` at SS reads hold +22.7 ps against the sign-off's +0.2 ps, and +0.2 ps on the sign-off's path once it reads the sign-off's own copies of the sequential libraries, which differ from the kit's only in that condition; with the condition the flat run does not clock the path's launching register, which sits behind a clock gate (the run record "Final 10: one make signoff from a clean checkout", section Hand-off views of final 10). The cause is the timer's reading of the cell and not the netlist. Every one of the 2,475 clock gates and gate clones of the design takes SE from ``scan_en`` through buffers only, with no inversion, and SE is 1 in ``shift`` (read on the clock-tree database of the build of commit 44b0fd0, with the kit's slow libraries and the shift SDC). With SE held at 1, OpenSTA disables each gate's unconditioned rising CLK to GCLK arc as constant (``report_disabled_edges`` gives ``CLK GCLK constant SE=1`` for all 2,475) and its second falling arc by its condition ``!ENA*!SE``. So no rising edge passes any gate in ``shift``, and every gated register is unclocked there, the launching register of the sign-off's path among them (``u_host_port.u_r_buffer.entry_q[364]``, behind ``u_host_port.u_r_buffer.g_entry[0].g_gated.u_gate.u_icg_clone14``). The probe is ``runs/gate_arc_probe.tcl``. The top should time shift hold with the clock-gate cells' clock arcs unconditional, and keep in mind that the block's own hold margin in both modes at SS is 0.2 ps beyond its 8 ps of hold uncertainty.

Building the views
~~~~~~~~~~~~~~~~~~

``make handoff`` builds every view from the final database (``build/flow/final.odb``, written after the ECO rounds and the swap stage) into ``build/flow/handoff``, and brings the flow up to date first. ``HANDOFF_DIR`` sends the views elsewhere, and ``HANDOFF_DB`` takes another stage's database, for example a placement to let the top start early. The extraction and GDS are then looked for beside that database. A database that is not routed gets placement estimates instead of extraction, and one from before the clock tree gets ideal clocks. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - How it is made
   * - ``isopod_hmb.gds``
     - Copy of ``final.gds`` from ``make gds``
   * - ``isopod_hmb.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the obstructions then set to M1 to M7 over the whole outline. The LEF is read back and checked: every signal pin is one shape on its edge and layer, ``VDD`` and ``VSS`` are on M8 and M9.
   * - ``isopod_hmb_pins.txt``
     - Pin order generated from the database by ``flow/handoff_pins.tcl``: edge, order, pin, layer and centre in um. It is checked against the LEF, for spacing along each edge, and for ``req<p>`` and ``rsp<p>`` spanning one height within 0.5 um.
   * - ``isopod_hmb_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model``, one OpenROAD session a corner with only that corner's libraries loaded, one after the other. The constraints are ``constraints/isopod_hmb_views.sdc``, the func constraints with the clock ports undriven. The header gives the mean clock arrival at the registers and marks the SRAM figures as estimates. Output pins carry no capacitance: the tool writes the block's own net behind each output there, which the arcs already include, and a top-level timer would add it to the load again (the record of the clean-checkout build).
   * - ``isopod_hmb.v``
     - ``write_verilog`` without taps, fill and decaps
   * - ``isopod_hmb_SS.spef``, ``_TT``, ``_FF``
     - The final stage's extraction. The kit has one set of extraction rules, so the three files are the same extraction.
   * - ``isopod_hmb_func.sdc``, ``_shift``
     - ``write_sdc`` of each mode's constraints once the design and its parasitics are loaded. Each port delay keeps the reference register near the mean clock arrival that the constraints chose, so the file sources nothing and gives the sign-off port slacks at every corner. The header gives the mean arrival at each corner.

``make handoff-check`` builds a top of its own around the LEF and one Liberty view, once for each of SS, TT and FF, places the block in R0 on the row, site and track grid, checks the placement and that every pin is reachable on a track of its layer, and times the worst setup path of the west, east, AXI and AHB ports against their budgets and the worst hold path with no time outside the block and the block's 8 ps of hold uncertainty. The top clocks are propagated and derated by 5%, because the view's arcs count from the block's clock tree path and carry no derate. ``make handoff-check-fails`` runs that check, the LEF check and the pin order check on an abstract with one pin deleted and on one with half its height, and the top check on a fast view whose hold constraints are all 1 ns and on a fast view whose east outputs change 300 ps earlier than the block's, and each must fail.

Open items
----------

The block is signed off: the release run gave SIGNOFF PASS on final 10 (the README, section Release 1.2). What is still open at the level of the top is listed in the README, section What is closed and what is open. The views of release 1.2 come from the final database of final 10, and ``make handoff-check`` passes on them (the run record "Final 10: one make signoff from a clean checkout", section Hand-off views of final 10). The top check times setup and hold at SS, TT and FF, with the worst setup slack at the top 53.7 ps (AXI, SS) and the worst hold slack 33.0 ps (east, FF). ``make handoff-flat`` times the hand-off netlist, SPEF and SDC in a fresh session at each corner and mode and passes; in func at SS it gives the sign-off's figures. No run across a top with other blocks has been made. The layout at the head of the repository is final 15, final 14's database with ECO round 3 (the plan, section ECO round 3). Final 14 added the RTL mends after release 1.2 and the spare cells, and final 15 the mends of the core reset release and of the ERROR response in a fabric reset. Final 15 is signed off but not released. Its hand-off views (``make eco-handoff``) pass the top check at every corner, but their flat timing misses hold by 0.3 ps at SS on one west input, as final 14's did, because the hand-off SDC takes its port budgets from another reference register near the mean arrival than the sign-off session did (the run records "Final 14" and "Final 15", sections Hand-off views). With ECO round 3 the core domain leaves reset only while ``fabric_clk`` runs (Resets, above). Its clock arrivals differ from the table above by a few picoseconds (``core_clk`` 509.6 ps at SS in its hand-off SDC), and its chains hold 1,347 to 1,348 flops, chain 15 with 1,254 ``core_clk`` flops, the lockup latch and 94 ``fabric_clk`` flops, ending on ``ahb_hrdata[30]``.
