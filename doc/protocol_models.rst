Protocol models
===============

Two Murphi models check the miss protocol of the bank and the host port ahead of their RTL. The message model follows requests, MSHRs, fills and write-backs as atomic steps, and checks ownership, data, order and deadlock. The pipeline model steps one bank through XQ, TC and DA cycle by cycle, and checks the park throttle, the response mask, the hit latency and the forced bubbles. Both are in ``protocol/`` and are checked with rumur (Debian package ``rumur``, version 2025.02.02).

``make model`` (or ``make -C protocol``) generates every checker, compiles it with ``cc -O2 -mcx16``, runs it on four threads with a limit of 300 s, and fails when any check fails or cannot run. ``protocol/set_constants.sh`` derives each configuration from its model by overriding constants, and all generated files stay under ``build/protocol/``. ``make -C protocol counterexamples`` turns off, one at a time, each rule that a counterexample below motivated, and passes only when the model then ends in the expected error.

Message model
-------------

The model (``hmb_message.m``) contains:

- two west ports. Port 0 keeps up to two requests outstanding and port 1 one. A request reads or writes one line.
- bank 0 with one set of two ways and three line addresses, so that lines are evicted. It has two MSHRs with one read-merge slot each, a park queue deep enough for every outstanding request, a one-line fill buffer and the list of its fills in issue order.
- bank 1, with one fill at a time under its own AXI ID.
- the host port, with a write-back buffer of one line (two in a second run), the fill hold and the R channel register, which a beat occupies until its fill buffer takes it.
- the host, which returns reads of different IDs in any order with their beats interleaved, reads of one ID in order, writes in order, and SLVERR on any read or write response.

A data value is not stored. Every copy of a line (way, fill buffer, R beat, write-back buffer, host) carries a flag that says whether it holds the latest write, and a write clears the flag of every other copy. A stale copy is therefore found even where two writes would restore an old value. A host read samples memory when it is accepted, and a write lands only at its B response, which is the latest point that AXI allows. A read issued while a write-back of its line is in flight therefore always sees the old data.

Acceptance and lookup are one step, because the one-entry slot keeps the order in which a port's requests reach the bank. A lookup is one step that follows the outcome order of the specification: parked requests of the line, then merge or park against an MSHR, then hit, then allocate or park. The victim is an invalid unreserved way if there is one, and otherwise any unreserved way, which covers every pseudo-LRU choice. A victim read-out is one step. Lines, ways and MSHRs are scalarsets, so symmetric states are checked once.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - One MSHR per line, one owner per way
     - Invariants. A reserved way is invalid and belongs to exactly one MSHR, and a valid line is neither pending nor held twice.
   * - Read data
     - Every read answered without ``rsp_error`` returns the latest write to its word.
   * - Fill data
     - A fill never installs data older than the latest write. Every valid or dirty way, every full write-back buffer line, and the host copy of a line held nowhere else, hold the latest data.
   * - Order within a port
     - A request takes effect only when every older request of its port to the same line has taken effect.
   * - Read after write-back
     - When a fill read is issued, no write-back buffer line and no dirty victim still in the data macro holds its line.
   * - Unexpected messages
     - A beat with no fill outstanding, for an MSHR that expects none or out of order, a B response with no write-back sent, and a read-out into another line's buffer entry are errors.
   * - Deadlock
     - Rumur liveness: from every reachable state, a state with no request outstanding can be reached.

Pipeline model
--------------

The model (``hmb_pipeline.m``) contains:

- two west ports with their slots, ready flops and request counters, a round-robin arbiter for the bank and one for a peer bank, the response mask and the port reservations.
- the bank pipeline: the op in TC, whether the op in DA uses the data macro, the bubble gap counter and the throttle flop.
- the bank tables. Line H sits in another set and always hits. Lines X and Y share the one way of their set. There is one MSHR with one merge slot, and a park queue of ``MSHRS_PER_BANK`` plus the throttle margin.
- the bank's work: the latched responding work (``resp_want``, ``resp_port``) with its wait counter, and the wait counter of other bank work.
- the peer bank, which has priority over the bank, as a lower-numbered bank would. In the peer configuration it also has responding work of its own, from a request that missed in it, which may turn urgent in any cycle.
- a requester that is not modelled, whose misses on Y in idle XQ cycles evict X, so that X misses again, and hold the MSHR while X has parked requests.
- the host, which returns a fill at any time after the victim read-out.

Victim read-out and fill words use DA cycles that the lookup leaves unused, so a free XQ cycle serves them two cycles later. The two tag install cycles take free XQ cycles. Merged answers and park retries take free XQ cycles under the response mask. Every responding op loads its east register three cycles after its XQ cycle, so the east ports are checked in TC. Only the stalls and bypasses of the specification are modelled. TC reads the tables as they were at the start of the cycle, and the throttle and the next responding work are taken from TC's next-state tables.

Ports only request X and H, so only the oldest park entry can be ready. A line holds two data words instead of four.

The throttle margin is the number of requests that can still reach TC after the throttle decision, plus the one that TC parks in the decision cycle. They are the request in XQ, one in each port slot, and one slot refilled in the cycle after, which is ``PORTS + 2``. The ports therefore close below ``PORTS + 3`` free entries, which is 7 with four ports and 5 in the model, and the model's queue has 6 entries.

The model runs in three configurations, because the arbitration with an active peer does not fit the time limit at the real timing.

.. list-table:: Pipeline model configurations
   :header-rows: 1

   * - Configuration
     - Traffic
     - Urgency, bubble gap
     - Waits
   * - throttle
     - only reads and writes of X, with no limit
     - 8, 5
     - saturate at 8, not checked
   * - arbitration
     - hits to the bank and the peer, one outstanding request to X per port
     - 8, 5
     - checked: 13 and 13 cycles
   * - peer
     - as arbitration, and the peer's own responding work
     - 4, 3
     - checked: 8 and 7 cycles, latency not counted

With two ports a gap of 3 gives the same hit bound as the real gap of 5.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Property
     - Check
   * - Park queue
     - Never overflows.
   * - East ports
     - No two responses meet at one east port.
   * - Hit latency
     - Every slot request is granted after at most ``PORTS`` waiting cycles (round-robin, then one bubble), so its response leaves at 5 + w.
   * - Responding work
     - Latched responding work (a merged answer or a park retry) issues within the bound.
   * - Other bank work
     - Pending fill words, victim words and tag install cycles make progress within the bound.
   * - Retries and merges
     - A retry in TC refers to an entry that is still ready, and no MSHR retires with a merged read left.

Decisions
---------

The specification leaves these points open. The models take them as follows, and the RTL must do the same or repeat the checks.

- Merging into an MSHR closes when the whole fill is in the fill buffer. Later reads to the line park and retry after the retire.
- A bank presents one responding work at a time and keeps it until it issues. It is chosen from TC's next-state tables, merged answers first.
- At most one responding op of a bank is between XQ and TC, so XQ never picks a merge slot or park entry that TC is about to consume.
- A free XQ cycle goes first to urgent responding work, then to the tag install, then to other responding work.
- A forced bubble is taken, and counted for the gap, only in a cycle in which a slot wants the bank.
- A reservation is held until the holder's own work is no longer urgent. At release the fixed bank priority picks the next urgent bank.
- The host port issues a bank's fills in the order in which the bank sent them, so a held fill also holds the later fills of that bank.
- The hold of a fill behind a dirty victim starts in the allocating TC cycle, not at the write-back buffer reservation.
- A retry that parks again keeps its place. A read retry that allocates moves to the merge slot, and a write retry that allocates stays parked.
- A failed fill answers every parked request of its line with ``rsp_error``.
- After a failed write-back the line's value is the host's old data, since the host copy is lost.
- One tag install per bank is in progress at a time. The fill buffer is released at the tag write, which keeps the read and rewrite of one tag word together.

Results
-------

.. list-table:: Runs of ``make -C protocol`` (four threads)
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Time
   * - message, one write-back line
     - 822,765
     - 3,697,942
     - 52 s
   * - message, two write-back lines, no liveness
     - 2,309,187
     - 11,425,457
     - 42 s
   * - pipeline, throttle
     - 734,390
     - 1,180,312
     - 6 s
   * - pipeline, arbitration
     - 2,585,780
     - 17,843,018
     - 54 s
   * - pipeline, peer
     - 4,480,690
     - 29,824,710
     - 93 s

Every check passes and every cover is reached. The times exclude generating and compiling the checkers, which take about 11 s each. The whole run takes 5 minutes, about two for the message model and three for the pipeline model.

At the real timing, latched responding work issues within 13 cycles, and pending bank work makes progress at least every 13 cycles. Both bounds are exact, since the arbitration configuration fails with 12 for either. In the peer configuration the bounds are 8 and 7 cycles, and it fails with 7 and 6. In the worst case, responding work turns urgent after 8 cycles just after a forced bubble for fill words, waits for its port's slot to drain, and then waits for the next permitted bubble. With four ports the slot can take two cycles longer to drain, so we expect up to 15 cycles in the design, which is an estimate that no model has checked.

Counterexamples
---------------

Each case below was found with the rule named in brackets turned off, and is reproduced by ``make -C protocol counterexamples``. The models keep the rule turned on.

Dirty victim not yet read out (``VICTIM_HOLD``)
   Port 0 writes line A. A read miss to C takes A's way as its victim and clears A's valid bit. Before A's write-back line is reserved, port 1 reads A, which misses, takes the other way, whose line is clean, and sends its fill at once. The host read of A goes out before A's data is read out, and returns old data. This happens even when the write-back buffer has free lines. The bank must hold the fill of a line that equals the victim of another MSHR whose read-out has not ended, from the allocating TC cycle on. Testbench case: read a dirty victim in the cycle after the miss that evicts it, once with free write-back lines and once with all 32 awaiting a slow B. The read must return the written data.

Fill behind a write-back (``WB_HOLD``)
   Port 0 writes A, and a write miss to C evicts A into the write-back buffer. Port 1 reads A, and its fill reaches the host before A's write response, so it returns old data. The host port holds the fill until the B response. Testbench case: evict a dirty line with B delayed and read it back at once.

Parked write and a later read (``PARK_FIRST``)
   Port 0 writes pending line A (the write allocates and parks), then reads A. If the MSHR is tested before the park queue, the read merges and takes effect before the write. The park queue is tested first. Testbench case: write then read of one word from one port on a pending line.

Write-back error race (``LOST_IS_ERROR``)
   Port 1 writes C, and a read of A evicts C, whose write-back is sent. Port 0 reads C, which allocates, but its fill request has not reached the host port when the B response of C returns SLVERR. The fill is then not held, goes out, and returns the host's old data without ``rsp_error``. The design follows the specification, which fails only a fill held behind the write-back. We propose that the interface specification (Errors) states that a request to the line that is waiting when the write-back fails gets either ``rsp_error`` or the host's old data, with ``writeback_error`` set. Testbench case: a B error on line C with a read of C accepted just before it. Either outcome passes, and the status bit must be set.

Throttle margin (``MARGIN``)
   A write miss to X allocates and parks, and both ports then send reads of X, which park behind it. With the ports closing below ``PORTS + 2`` free entries, the throttle trips at three entries, four more requests are already past the ready flops, and the seventh park overflows the six-entry queue. With ``PORTS + 3`` the queue can fill exactly but never overflows, so the margin has no slack. Testbench case: six writes to one pending line from four ports, with an assertion in the bank that the park queue never overflows.

Throttle from the current count (``THROTTLE_NEXT``)
   If the throttle flop is computed from the park count at the start of the cycle instead of TC's next-state count, the same traffic overflows the queue by one entry. Testbench case: as for the margin.

Merge in the install cycle (``CLOSE_AT_FILL``)
   If merging stays open until the tag install starts, a read merges in TC in the same cycle as the install read leaves XQ, which had seen the merge slot empty. The MSHR retires with the read in its slot, and the read is never answered. Merging closes when the fill is complete. Testbench case: reads to a pending line in every cycle around the fill's last beat and the tag install, with every tag answered and an assertion that no MSHR retires with a valid merge slot.

Forced bubble and ready drop (``RESERVATION``)
   With a single ready drop instead of the reservation, the bank's merged answer for port 0 waits while port 1 hits the bank and port 0 sends requests to the peer. The one cycle in which port 0's ready is low does not meet a bank bubble, and from then on port 0 has a peer grant in every bubble, so the answer waits past any bound. A park retry starves in the same way. The reservation holds port 0's ready low until its slot is empty, and the bank issues the work in its next permitted bubble. Testbench case: exactly that traffic, with every tag answered within a bound.

Livelock
--------

The deadlock check asks only that a state with no request outstanding can be reached from every state. A livelock in which the bank always makes the same choice of retry passes it, because another choice would have ended the run. Neither model therefore shows that every parked request completes.

Without a hold on the installed line the RTL has such a livelock. Take more write misses to one set than it has ways, with every MSHR busy. At an install the requests that wait for a free MSHR become ready together with the line's own parked write, and the bank retries the lowest park entry first. A request of another line then takes the MSHR just freed and, with the other three ways reserved, evicts the line just installed, still clean, before its write has retried. The write misses and parks again, and the same happens to every line of the set in turn. The bank keeps fetching the set's lines in rotation and the park queue keeps the ports closed.

The RTL therefore keeps the way of an installed line out of victim choice until every request parked on the line at the install has been looked up again (the plan, Miss handling). The models do not have this hold. Both let another miss take the installed way before the line's parked requests retry, so their checks do not cover it.

In the RTL a request that parks for want of a free MSHR or a usable way waits for any MSHR of its bank to retire or for a held way to be released. The pipeline model makes such a request ready at once. Its retry then parks again in every free cycle, and under hit traffic it turns urgent every eight cycles, reserves its port and costs the bank a forced bubble, for as long as the other fills take.

Left out
--------

- Four ports, four words per line, four merge slots, more than two MSHRs in the message model and more than one in the pipeline model.
- The AXI address channels, the independence of AW and W, write-back word credits, the translator and the chunk base, parity errors, out-of-range errors, flush, disable and resets.
- The second tag word per set, so the read and rewrite of a tag word by two installs is covered only by the one-install rule above.
- A pipeline model of the peer bank's own tables. The peer stands for the other banks.
- The real urgency and gap in the peer configuration, and an active peer at the real timing.
- The pseudo-LRU state, which the nondeterministic victim choice covers.
- The held way of an installed line, and so any check that every parked request completes (see Livelock).
