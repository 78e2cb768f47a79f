Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it step by step: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Budgets were recomputed, and a fault was kept only with a case that shows it. The plan was then fixed. A second pass over the fixed plan found six more cases (rows 17 to 22). Later work that changes the architecture gets the same review. So do later changes to the design, and row 23 is the first of them. Rows 27 and 28 are faults found at the ports after final 14 was signed off, mended by ECO round 3.

Every fix below is part of the design plan. The last column names the testbench run (by its plusarg), the protocol model (``make model``) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bank 0 retries a parked read for port 2 in an idle cycle while bank 1 grants port 2's slot. Both responses reach port 2's east register in the same cycle and one is lost.
     - serious
     - Responding bank work issues only in a cycle in which its port has no slot grant in any bank and no other bank responds for it. The west column computes this mask from registered state.
     - ``test=contention`` (every tag answered exactly once), pipeline model
   * - 2
     - A read parks behind a parked write after the line's MSHR has retired, and no later retire wakes it. In another case a parked write waits for ever while one port streams hits to its bank.
     - serious
     - An entry parked behind a line that has no MSHR is ready at once. A ready retry is bank work and gets a forced bubble after waiting 8 cycles (see also row 18).
     - pipeline model (deadlock), ``test=contention``
   * - 3
     - Port 0 writes a word of pending line L, which parks, and then reads the same word. The read merges into the MSHR and returns the host's old data. Separately, a write miss that allocates an MSHR has nowhere to keep its data.
     - serious
     - The test for parked requests of the line comes before hit and merge. A write miss allocates and parks in the same cycle.
     - ``test=misses`` (write then read of one word from one port on a pending line), message model
   * - 4
     - Four ports stream hits to bank 0 while a fill for bank 0 arrives. The merged answers never get the bank's output, the MSHR never retires, the fill buffer stays full and the read channel stalls every bank.
     - serious
     - Merged answers are bank work through DA and DR under the response mask, with forced bubbles and the port reservation of row 18.
     - ``test=contention``
   * - 5
     - Two fills of bank 0 go out with different IDs and the slave interleaves their beats. The one-line fill buffer holds half of one line and cannot take the other's beat, so the read channel deadlocks.
     - serious
     - Fills carry the bank number as AXI ID, so one bank's data stays in order. Each bank keeps the MSHR numbers of its fills in issue order.
     - ``test=misses`` and ``test=random`` (the bench's AXI slave reorders and interleaves between IDs), message model
   * - 6
     - Offset 0x1000 is written under list L1, the block is disabled and enabled again with list L2. A read then hits L1's data, and the later write-back goes to L2's host page.
     - serious
     - Disable runs the flush sequence and reports ``disabled`` only once the host port is idle.
     - ``test=flush``
   * - 7
     - A descriptor fetch answered with SLVERR, a count above 64, or sizes beyond 65,536 pages load wrong bases or wrap the start pages.
     - serious
     - The load stops with the sticky ``load_error`` bit and the ports stay closed. A count of 0 and a descriptor of 0 pages are treated the same way.
     - ``test=errors``
   * - 8
     - With the macro row in the middle of a core 162 to 165 um tall, the bands are 39 to 41 um. The 46.8 um write-back macro cannot be turned and does not fit.
     - serious
     - The row moves south, with a south band of about 30 um and a north band of at least 51 um.
     - floorplan script and the CI placement check
   * - 9
     - A ready from flops alone refills a slot a cycle late and gives 1.82 accesses per cycle. A ready through the live arbiter inputs runs past the 445 ps output budget.
     - serious
     - Ready is the ready flop AND (slot empty OR slot granted), and every arbiter input is registered a cycle ahead.
     - ``test=workload`` (accesses per cycle), port budgets in sign-off timing
   * - 10
     - Two misses in one set install their tags into the same 46-bit tag word, which has no bit mask. Each writes the word from a stale copy, and a wrong tag is left valid.
     - serious
     - An install reads the tag word and writes it back with the new way, both cycles as bank work. One fill buffer per bank keeps the installs of a bank apart.
     - pipeline model, ``test=misses`` (two misses in one set filled in either order)
   * - 11
     - A park takes a bank from 6 free entries to 5 while six requests can still reach its TC, and the queue overflows.
     - serious
     - The throttle closes the ports below 7 free entries, counted from the next-state value of TC.
     - pipeline model (no overflow), ``test=contention`` (six writes to one pending line from four ports)
   * - 12
     - 16,500 flops alone need 4,800 to 6,000 um2, more than the cell estimate allowed for, so the outline was too small.
     - minor
     - Cell estimate of 8,700 um2 and a first-cut core of 253 x 169 um. The first synthesis sets the outline.
     - floorplan script and the CI placement check
   * - 13
     - Responses were planned over the macro row on M6 and M7, but M7 runs north to south.
     - minor
     - Only M6 carries the responses over the row, about 1,100 tracks for 411 wires.
     - global route congestion map
   * - 14
     - The SRAM hold of 50 ps against a clock-to-output of about 38 ps at the fast corner needs repair on about 1,900 macro pins, which the estimate left out.
     - minor
     - About two delay cells per pin are included in the cell budget.
     - fast-corner hold (sign-off timing)
   * - 15
     - The IR budget counted the SRAMs only, while the flop clock pins alone add about 8.6 mW.
     - minor
     - The IR check uses the power at the workload's activity.
     - ``signoff ir``
   * - 16
     - The write-back of line X gets a B error. The fill of X held behind it then reads the host's old copy and returns it without an error.
     - minor
     - The held fill fails, and its waiting requests get ``rsp_error``.
     - ``test=errors``
   * - 17
     - All 32 write-back lines wait for B, and a read miss picks dirty line V as its victim, so V's valid bit clears. A read of V then misses, allocates with a clean victim, and its fill returns the host's old copy of V.
     - serious
     - The MSHR records its dirty victim's line address at allocation. The bank holds a fill of any line that is a victim of another MSHR not yet read out, and after the read-out the write-back buffer match holds it until B.
     - ``test=misses`` (slow B channel, evict dirty V, read V at once)
   * - 18
     - Port 0 hits bank 1 every cycle, port 1 hits bank 0 every cycle, and bank 0 holds a merged answer for port 0. Bank 0's bubbles and port 0's ready drops never line up, and the fill hangs.
     - serious
     - Responding work that has waited 8 cycles reserves its port. The port's ready stays low until its slot is empty, and the bank's next bubble then issues the work.
     - ``test=contention`` (this pattern, every tag answered within a bound), pipeline model
   * - 19
     - With 8 park entries and the throttle at 7 free, two parked requests in one bank close every port. Every write miss parks, so write-miss throughput does not grow with the MSHRs.
     - serious
     - Park queue depth of ``MSHRS_PER_BANK`` + 7 (11 at the four MSHRs of this build), with the throttle at 7 free entries. The flop and area budget is redone with that depth.
     - ``test=misses`` (write misses to many lines of one bank, one outstanding for each MSHR before the ports close)
   * - 20
     - A tag read with bad parity in a valid way is still compared, so a corrupted tag can hit a wrong line or write dirty data back to a wrong address. A chunk base with bad parity sends a fill or write-back to a wrong host address.
     - serious
     - A tag failure answers the request with ``rsp_error`` at the hit time, invalidates the way without a write-back and sets ``parity_error``. A base failure fails the fill or drops the write-back, sets ``parity_error`` and makes no AXI transfer. ``CONTROL.inject_tag_parity`` and ``CONTROL.inject_base_parity`` make both testable.
     - ``test=errors``
   * - 21
     - A flush reports ``flush_done`` while write-backs still wait in the buffer, and a B error arrives after it.
     - serious
     - ``flush_done`` and ``disabled`` are set only after every write-back has its B response.
     - ``test=flush`` (slow B channel)
   * - 22
     - The fabric reset is asserted in the middle of an AHB write of ``CONTROL`` and clears the held address and data while the core side uses them, so a wrong register or value is written.
     - serious
     - The held address, write flag and data flops of the crossing have no reset and load only when a new transfer starts outside reset. Only the handshake flops are reset.
     - ``test=resets`` (fabric reset during a write of ``CONTROL``, core reset during a read)
   * - 23
     - The ``REVISION`` register at 0x20 was worked case by case, and no case failed. Every address from 0x00 to 0xFF at every ``hsize``, read and write, gets the same response as before except a word access to 0x20, which now gets OKAY. Addresses 0x21 to 0x23 and every address from 0x24 up still get ERROR, 0x80 to 0xA0 among them, whose five-bit word addresses fall on the registers. Writes of all ones, all zeros and other patterns to 0x20 change no register, counter, sticky bit or enable, because every write decode compares all five address bits. A read of 0x20 during a core reset gets ERROR, and the first read after either reset returns 0x48421300. Synthesis keeps all 32 tie cells, each driving one load whose fan-out reaches only its own bit of the read data, so moving one bit's net to its twin changes that bit alone.
     - none
     - None needed.
     - ``test=registers`` (read of ``REVISION``, ignored writes, ERROR at 0x24 and at a spread of higher addresses), ``test=resets`` (read after a core reset)
   * - 24
     - Nine write misses from three ports to nine lines of bank 1, set 10, into an empty cache, with fills 4 cycles after each AR. At each tag install the requests parked for want of an MSHR become ready a cycle before the installed line's own parked write. One of them retries first, takes the MSHR just retired and, with the other three ways reserved, evicts the line just installed, still clean. The set's lines are then fetched in rotation, one write is acknowledged and the west ports stay closed.
     - serious
     - A line that a fill installs keeps its way while requests parked on it wait: the park queue marks those entries with the way, and no allocation in the set chooses it until each has been looked up again. An entry parked for want of an MSHR or a way also waits for such a release. The plan, section Miss handling (Held way), gives the reasons it cannot deadlock.
     - ``test=set_conflict`` (the nine writes at read latencies 1 to 8, each line filled once; mixed traffic to 7 to 12 lines of one set)
   * - 25
     - The register fabric has a second slave. A write of ``LIST_ADDR_HI`` is presented while ``fabric_rst_n`` is low, and its address phase ends because HREADY comes from the other slave. The slave ignores address phases in reset, answers the data phase OKAY and never performs the write. A read there returns 0 with OKAY.
     - serious
     - The slave records every address phase that ends with HREADY high, also in reset, in flops without reset. A transfer of its own that ends its address phase in the fabric reset is held with wait states and performed after the release. ``ahb_hreadyout`` is high in reset while no such transfer is held.
     - ``test=ahb_shared_bus`` (HREADY from a second slave, writes and reads whose address phase ends in the reset or just after it), ``test=resets``
   * - 26
     - The synchronised copy of each reset falls as soon as its pin falls, at any time against the other clock, and is used there as data. A fabric reset at the core edge that captures a request can set ``perform_q`` and leave the capture gate shut, so the previous access is performed again. A core reset at a read's completing fabric edge can leave the AHB state machine at IDLE with the read-data gate shut.
     - serious
     - Each reset copy passes a two-flop ``hmb_sync`` of the receiving clock before any logic reads it. The reset synchronisers stay for the flops that each reset clears.
     - The run record "Reset copies used as data in the other domain" (paths from each reset pin before and after), ``test=resets``
   * - 27
     - ``core_rst_n`` falls and rises between two fabric edges, a pulse of one to three core cycles, and a write of ``LIST_ADDR_HI`` ends its address phase at the first fabric edge after the release. The fabric side still sees the core running, raises the request, and sees the reset only a cycle later, when the core has already left reset, captured the request and written the register. The write is answered ERROR, and the register then reads the written value.
     - serious
     - The core domain's reset synchroniser takes the fabric domain's copy of the core reset as its input, so the core leaves reset only after the fabric side has seen the reset, and the AHB slave reads the core domain's own reset through its synchroniser. A request pending when the core leaves reset is then high already and is never performed, and the slave answers it ERROR.
     - ``test=resets`` (core reset pulses of 1 to 12 core cycles at six phases against the fabric clock, a write at the first or second fabric edge after the release; pulses in cycles 1 to 6 of a write's data phase)
   * - 28
     - A transfer gets an ERROR response, and ``fabric_rst_n`` falls in its second cycle, with ``ahb_hreadyout`` and ``ahb_hresp`` high. The reset clears the state machine, the slave takes the cycle for a data phase cut by the reset, and the master samples a second first cycle at the next edge and a three-cycle ERROR.
     - moderate
     - The flop that marks the second cycle of an ERROR also marks it after ``ERROR_FIRST``, and a reset in that cycle does not cut the data phase.
     - ``test=resets`` (the reset falling 0.3, 1.65 and 3.0 ns into the second cycle and low for 1 to 3 cycles, for an unmapped read, a byte write, a write during a core reset, a data phase cut by the reset and a held read refused in core reset)
