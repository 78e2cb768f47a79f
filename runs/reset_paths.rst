Reset copies used as data in the other domain
=============================================

Each reset pin is also sent to the other clock domain through an ``hmb_reset_sync``, whose output falls as soon as the pin falls. Up to commit 05af615 these copies went straight into logic of the receiving clock. In the control unit the fabric reset copy gated ``capture``, which sets ``perform_q`` and opens the clock gate of the 38 captured crossing bits. In the AHB slave the core reset copy entered ``legal``, ``launch``, ``complete``, the next state and the read-data gate enable. A reset that falls inside the setup and hold window of the one edge where such a term matters can resolve differently in different flops, for example ``perform_q`` set while the capture gate stays shut, so that the previous access runs again. Nothing timed these paths against a clock edge, because the reset ports carry only a maximum delay from the pin.

The fix passes each copy through a two-flop ``hmb_sync`` in the receiving domain before any logic reads it (``u_control.u_fabric_sync``, reset by the core reset, and ``u_ahb_slave.u_core_sync``, with no reset so that the slave knows the core state during its own reset). ``hmb_reset_sync`` stays in front of each, because it stretches a short pin pulse to at least one edge of the receiving clock, and the synchroniser then cannot miss it. The held crossing bits load only while the fabric side is out of reset, so they cannot change in the two core cycles before the control unit sees a fabric reset.

We ran ``runs/reset_paths.tcl`` (OpenROAD's STA, the kit's SS libraries as ``flow/libraries.tcl`` reads them, the functional constraints) on the synthesized netlist of the base commit and of the fix, each from ``make synth`` (``RESET_NETLIST=build/flow/synth.v openroad -exit runs/reset_paths.tcl``). The script lists every path from each reset pin to a register data pin or clock gate enable of the other clock, with timing through clear and preset arcs switched on::

  RESET fabric_rst_n into core_clk logic   (before)
  u_control.u_req_sync.meta$_DFF_PN1_/D (DFFASRHQNx1_ASAP7_75t_R) 1099.16  417.10  682.05 (MET)
  u_control.u_capture_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1053.41  188.48  864.93 (MET)
  cross_ack$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R) 1098.53  201.54  896.99 (MET)
  u_control.perform_q$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R) 1095.22  188.48  906.74 (MET)

  RESET fabric_rst_n into core_clk logic   (after)
  u_control.u_req_sync.meta$_DFF_PN1_/D (DFFASRHQNx1_ASAP7_75t_R) 1099.16  427.21  671.94 (MET)
  u_control.u_fabric_sync.meta$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R) 1096.83  135.31  961.52 (MET)

.. list-table:: Endpoints in the other clock domain reached from each reset pin, besides the reset synchroniser's own flops
   :header-rows: 1

   * - From
     - Before
     - After
   * - ``fabric_rst_n``
     - ``u_req_sync.meta`` (through the clear of ``cross_req``), ``perform_q``, ``cross_ack``, the capture gate enable
     - ``u_req_sync.meta`` (through the clear of ``cross_req``), ``u_fabric_sync.meta``
   * - ``core_rst_n``
     - ``u_ack_sync.meta`` (through the clear of ``cross_ack``), ``cross_req``, four bits of ``state_q``, the write-data and read-data gate enables
     - ``u_ack_sync.meta`` (through the clear of ``cross_ack``), ``u_core_sync.meta``

After the fix every path from a reset pin into the other domain ends on the first stage of a synchroniser. The paths that remain through the clear of ``cross_req`` and ``cross_ack`` are the handshake's own crossings. The core reset's path to ``u_ack_sync.meta`` reads -12.9 ns in both netlists, because the synthesized netlist has no buffer tree on the core reset net (10.6 ns on one gate with its whole fanout). That figure says nothing about the placed design.

The commit adds 14 flops (21,369 to 21,383 after synthesis, 3,354 of them with a reset) and 13 um2 of cell area. Four of them form the two synchronisers, and ten record the AHB address phase and its response in reset, which the same commit adds to the AHB slave.

The crossing check (``signoff run --only crossings``) reads the routed database, which this change has not been built to, so we ran it on the floorplan database of each netlist with a scratch configuration that names it. Both give 12 of 13 entries passed. The one that fails in both is the scan chain end, which only exists after scan insertion. Run on the project's configuration as it stands, the check fails because ``build/flow/final.odb`` does not exist. The check treats each copy as a signal of the receiving clock, since it comes out of a flop on that clock, so it neither saw the fault nor names the new synchronisers.

Not checked: the placed and routed design, the fast corner, the metastability window itself (no simulation can show it), and gate-level simulation of the fix.
