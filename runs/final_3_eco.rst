ECO stage tried on final 3
==========================

The reworked ECO stage was run on final 3's detailed-route database (RTL 8c4f304, flow of commit 5d51d6d for the route, with the repair of that commit), in a scratch build folder, with the final stage and the GDS stream after it. A partial sign-off run (``signoff run --only slack,electrical`` on a copy of the configuration that points at that scratch database) judged it. This is not the ``make`` chain and not a sign-off; it decided the next ECO stage.

What the stage does
-------------------

``flow/eco.tcl`` reads the routed database and the guides, reads the extracted SPEF at both corners, repairs slew, setup and hold under an incremental global route, legalises only the cells that changed, and routes the changed nets globally. It then removes the wires of the changed nets and of the nets on the pins of every cell that abuts a moved or new cell, and writes ``eco_placed.odb`` and ``eco.guide``. ``flow/eco_route.tcl`` runs the detailed router on that database. The make rule retries the router on a pin that a DRT-1231 names, with the wires around that cell removed too; the third try routes everything.

The shift-mode hold misses of final 3 sit on the AHB crossing, which func does not time for hold. ``flow/crossing_hold.tcl`` lifts the two func hold exceptions between the clocks in the repair stages, so that the repair sees the same zero-cycle check that shift times.

Run
---

::

   [INFO RSZ-0032] Inserted 152 hold buffers.          (hold -31.2 ps on u_control.captured_wdata[3] before)
   ECO 567 cells moved or added, 3563 nets to route (2242 on neighbours' pins), 2242 routed wires removed
   [INFO DRT-0267] cpu time = 02:44:52, elapsed time = 00:31:39   (6 threads, pin access included)
   FINAL 0 routing violations left by the ECO route

The router did not stop with DRT-1231; the first try completed, 0 violations after its last pass.

Sign-off figures, before and after
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (partial sign-off runs)
     - final 3 before its ECO stage
     - final 3 with the ECO stage
   * - setup, SS
     - -56.7 ps, 242 endpoints, -3.65 ns
     - -34.4 ps, 11 endpoints, -0.12 ns
   * - hold, both modes, every corner
     - -31.2 ps (shift, FF), -1.4 ps (func)
     - +4.3 ps: pass
   * - slew, pins over 320 ps (SS / TT / FF)
     - 763 / 437 / 389
     - 319 / 252 / 241
   * - worst slew
     - 1.31 ns at _072287_/A2
     - 1.29 ns at _072287_/A2

The worst setup path after the ECO is bank 0's read data to the east response register of port 3 (``g_bank[0].u_bank.u_data_ram0.u_macro/rd_out[76]`` to ``rsp3_rdata[76]``).

What the run showed
-------------------

- The repair set no parasitics source, so the nets that it touched were timed with no wire (EST-0027). It read +5.0 ps on its own figures, where sign-off read -34.4 ps.
- Slew: the net into ``_072287_/A2`` is a two-pin net from a repeater, with a bounding box of 114.1 by 1.1 um across the data-macro row. The detailed route is 436.6 um long: M2 54.1, M3 86.6, M4 122.4, M5 121.8, M6 26.9, M7 24.8 um. Its route is 3.8 times its bounding box. The repair places repeaters by the Steiner length, not by the route, so it saw nothing to fix on it. Most of the other misses are the fill data into the banks' fill buffers (``first_q`` and ``second_q``, 144 pins) and the write-back stages of the host port (40 pins). Both are long buses across the macro row.

Repair experiments on the same database
---------------------------------------

Each ran the repair steps alone, without routing, at two or three threads:

.. list-table::
   :header-rows: 1

   * - Parasitics source, route mode
     - Result
   * - placement estimates, no incremental route
     - setup +5.3 ps, hold +5.0 ps; 296 estimated slew misses left
   * - placement estimates, incremental route
     - setup repair stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
   * - placement estimates, incremental route, setup repair with ``-skip_buffer_removal``
     - setup +5.3 ps, hold +5.0 ps, incremental route completed; 295 estimated slew misses left
   * - placement estimates, repair before the incremental route, cells moved afterwards to mark their nets
     - the incremental route completed, but 374 new nets got no guides: not usable

GRT-0703 comes from the global router's merge of two nets' routes when a buffer is removed. The ECO stage (commit d990ef3) now sets placement estimates as the source before the SPEF is read, and runs setup repair with ``-skip_buffer_removal``, with 10 ps of setup margin. The slew misses on the long buses need buffering by the route's length, or routes that do not detour across the macro row. Neither is in the flow.
