Isopod-HMB design plan
======================

Isopod-HMB is the host memory buffer cache of our DRAM-less NVMe SSD controller. The controller keeps its translation tables in a buffer in host memory, and this block holds 32 KiB of that buffer on chip, in front of the flash back end. The command front end sends 16-byte reads and writes by host-buffer offset on four request ports on the west edge. Each answer leaves on the response port of the same number on the east edge. Misses and write-backs go to host memory over an AXI4 master on the north edge, and firmware reaches the registers over an AHB-Lite slave on the south edge.

The block is one flat ASAP7 macro, ``isopod_hmb``, clocked at 900 MHz, with 19 SRAM macros and about 72,000 cells at synthesis, 103,000 routed (taps and fill apart), by the budget below. About 1,000 spare cells for metal-only fixes come on top. Its central promise is the hit latency. A hit leaves the east edge at most 9 cycles after it enters the west edge, in every bank, because the back end schedules flash commands on that figure. Misses return later, by tag. What is seen at the ports and registers, including the ordering rules, is in the interface specification. This plan describes how the block meets it.

We follow the Cache Controller of "CXL AnySSD: A Composable CXL SSD Using a CXL Type-2 Device and Any SSDs" for the hashed set lookup, the miss status registers, the pseudo-LRU victim choice and the rule that a dirty victim leaves before its refill (Section IV-D, Memory-Semantic Access Handling, and Section V, Implementation, paragraphs Cache and Cache Controller). We leave out its Bloom filter ahead of the tag lookup. It saves a DRAM access there (Section VI-D, Design Space Exploration), while our tags are on chip and read in one cycle.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Value
   * - Capacity
     - 32 KiB in four banks of 8 KiB
   * - Organisation
     - 4 ways, 64-byte lines, 32 sets per bank
   * - Access
     - one aligned 16-byte word
   * - Hit latency
     - 5 + w cycles, w at most 4
   * - ``MSHRS_PER_BANK``
     - 4 (4 to 8 allowed)
   * - Park queue depth
     - ``MSHRS_PER_BANK`` + 7 per bank (11 at four)
   * - Core clock ``core_clk``
     - 900 MHz (1111 ps)
   * - Fabric clock ``fabric_clk``
     - 300 MHz (3333 ps), asynchronous to the core clock
   * - Sustained load
     - at least 2.4 accesses per cycle, about 2.62 at saturation

Address use
-----------

An access is one aligned 16-byte word, so a write replaces a whole word and needs no byte mask. The 28-bit offset is used as follows.

.. list-table::
   :header-rows: 1

   * - Offset bits
     - Use
   * - 27:6
     - Line address (22 bits), stored whole in the tag
   * - 12:8 XOR 17:13
     - Set within the bank (5 bits, 32 sets)
   * - 7:6
     - Bank
   * - 5:4
     - Word within the line
   * - 3:0
     - Ignored

Consecutive lines go to consecutive banks, so a sequential stream spreads over all four.

Without the hash the set would be ``offset[12:8]``, and every pair of lines 8 KiB apart would share a set in one bank. Tables in the host buffer are often laid out at power-of-two strides, and five such lines would already thrash a 4-way set. The XOR folds ``offset[17:13]`` into the index, and 32 lines at an 8 KiB stride then fall into 32 different sets. Only strides that are multiples of 256 KiB still collide. The reference folds a high address field into its set index in the same way, to spread sequential regions across sets (Section V, Cache Controller). The cost is five XOR gates in XQ.

A tag entry is the whole 22-bit line address with an even parity bit, 23 bits, and each 46-bit tag word holds two ways. Telling the lines of one set apart would need only ``offset[27:13]`` (15 bits), but the kit's 32x46 macro has the width anyway. Storing the whole line address has two uses:

- a victim's address for its write-back is read straight from the tag, without undoing the hash,
- a tag word read from a wrong row can never match, so an addressing fault shows as a miss and not as a false hit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Count
     - Size (um)
     - Area each (um2)
     - Organisation
   * - Data
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 1,404.5
     - Two per bank, ways 0-1 and 2-3. Address {way[0], set, word}.
   * - Tag
     - ``fakeram_32x46``
     - 8
     - 6.08 x 11.20
     - 68.1
     - Two per bank, ways 0-1 and 2-3. Address set.
   * - Chunk base
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.00
     - 87.8
     - Bits 63:12 of each chunk base, 26 bits in each macro with parity, addressed by chunk number
   * - Write-back buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1,556.1
     - 32 lines of two 256-bit entries

The macros take 8 x 1,404.5 + 8 x 68.1 + 2 x 87.8 + 1,556.1 = 13,512 um2.

- Every macro is single-ported and sits behind a wrapper (``hmb_data_ram``, ``hmb_tag_ram``, ``hmb_base_ram``, ``hmb_wb_ram``) with ports ``clk``, ``enable``, ``write``, ``address``, ``write_data`` and ``read_data``. Read data is valid after the edge that samples a read and holds until the next enabled read. After a write it is undefined and is never used.
- The kit's simulation models either OR a write into the array or are empty. Each macro therefore has our own behavioural model under the kit's name and pins, used in simulation only.
- All signal pins of a macro are on M4 along its west edge in R0, and the macros block M1 to M4. A macro cannot be turned by 90 degrees, because its M4 pins would then run across the layer's horizontal direction. Only mirroring is used.
- The kit has typical-only views (0.7 V, 25 C) with a 218 ps access and 50 ps setup and hold. We apply a 10% derate on them at every corner, so every figure that passes through a macro is an estimate (see Estimates).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
     - Place
   * - West column
     - ``hmb_west``
     - Four port slots of one request each, one round-robin arbiter per bank, request crossbar, response mask, ready flops and reservations
     - West column
   * - Bank (x4)
     - ``hmb_bank``
     - Lookup pipeline (XQ, TC, DA, DR), two data and two tag macros, valid, dirty and tree pseudo-LRU flops (128 + 128 + 96 bits), MSHR file, park queue, one-line fill buffer
     - Channel of its macro pair, spreading into the bands above and below
   * - East column
     - ``hmb_east``
     - Response select and the east output registers
     - East column
   * - Host port
     - ``hmb_host_port``
     - AXI4 master, fill distribution, write-back buffer with its line match, read-after-write-back hold
     - North band
   * - Translator
     - ``hmb_translator``
     - Descriptor fetch, 64 start pages in flops, parallel range match, base macros, address add
     - North band, west end
   * - Control
     - ``hmb_control``
     - Registers, counters, enable, load, flush and disable sequence, core side of the register crossing
     - South band, west end
   * - AHB slave
     - ``hmb_ahb_slave``
     - AHB-Lite slave and the fabric side of the register crossing
     - South band, west end
   * - Wrappers
     - ``hmb_clock_gate``, ``hmb_sync``, ``hmb_reset_sync``, ``hmb_tie_bit`` and the four SRAM wrappers
     - The only modules that name kit cells or macros
     - With their users

An MSHR holds the line address, the victim way, the victim's line address and dirty flag, the write-back buffer line, its state and four read slots (port, tag, word). A park entry holds a whole request (port, write flag, tag, ``offset[27:4]`` and write data) with its valid, ready and failed flags, its place in the line's order and, from an install of its line until its next lookup, a mark with the installed way.

The spare cells belong to no unit. The placement stage adds them to the flat netlist (see Metal-only fixes).

``MSHRS_PER_BANK`` is a parameter of ``isopod_hmb`` and is passed to ``hmb_bank`` and ``hmb_host_port``. Every unit takes ``test_en`` (``scan_en``) for its clock gates.

West column and bank
~~~~~~~~~~~~~~~~~~~~

One set of these signals runs to each bank. Direction is seen from the bank.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``xq_grant``
     - in
     - A slot request is looked up by this bank in this XQ cycle
   * - ``xq_port[1:0]``, ``xq_write``, ``xq_tag[3:0]``, ``xq_offset[27:4]``, ``xq_wdata[127:0]``
     - in
     - The granted request, combinational from the west column in XQ
   * - ``xq_range_error``
     - in
     - The granted request's page is at or beyond ``mapped_pages``. The port slot compares when it loads and registers the result, so TC sees one bit.
   * - ``xq_resp_allow[3:0]``
     - in
     - One bit for each port. With ``xq_grant`` low, the bank's responding work for port p may take this XQ cycle if bit p is set. The bank selects the bit with its own ``resp_port``, so the permission does not loop through the bank's flops.
   * - ``resp_want``
     - out, flop
     - A park retry or a merged-read answer is ready for ``resp_port``
   * - ``resp_port[1:0]``
     - out, flop
     - Its port
   * - ``resp_urgent``
     - out, flop
     - That work has waited 8 cycles or more
   * - ``bubble_want``
     - out, flop
     - Other bank work has waited 8 cycles or more with no XQ cycle given to any bank work, and the bank asks for a cycle without a slot grant
   * - ``throttle``
     - out, flop
     - The next-state count of TC leaves fewer than 7 free park entries

The west column also gives ``west_idle`` (all four slots empty) to the control unit.

Bank and east column
~~~~~~~~~~~~~~~~~~~~

In DR each bank drives ``out_valid``, ``out_port[1:0]``, ``out_write``, ``out_error``, ``out_tag[3:0]`` and ``out_rdata[127:0]`` combinationally to the east column. For each east port p the east column registers the one bank whose ``out_valid`` is high with ``out_port`` equal to p, by an AND-OR select. The response mask guarantees that at most one bank matches. ``rsp<p>_rdata`` is zero unless it carries read data, and ``rsp<p>_valid`` is a reset flop.

Bank and host port
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (bank)
     - Meaning
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - Fill request handshake. The bank keeps the MSHR numbers of its fills in issue order, and its fills return in that order.
   * - ``fill_req_line[21:0]``
     - out
     - Line address
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - Fill beat handshake, exactly two beats per fill, bytes 0 to 31 first. ``fill_ready`` is a flop (fill buffer free).
   * - ``fill_data[255:0]``, ``fill_last``
     - in
     - Beat data and second beat
   * - ``fill_error``
     - in
     - The fill failed (AXI error, failed write-back ahead of it, base parity). On either beat it stops the install, and the waiting requests of the line get ``rsp_error``.
   * - ``wb_alloc_valid``, ``wb_alloc_ready``
     - out, in
     - Reserve a write-back buffer line for a dirty victim before its read-out. The host port records the line at this handshake, and its line match covers the line from then on.
   * - ``wb_alloc_line[21:0]``
     - out
     - Victim line address
   * - ``wb_alloc_index[4:0]``
     - in
     - Buffer line given, valid in the handshake cycle
   * - ``wb_word_valid``, ``wb_word_index[4:0]``, ``wb_word_sel[1:0]``, ``wb_word_data[127:0]``
     - out
     - One victim word, sent only against a credit. Words of a line go in the order 0, 1, 2, 3.
   * - ``wb_credit``
     - in
     - Pulse returning one word credit. The bank starts with 2 and issues a victim word read only while it holds a credit not yet spent.

Host port and translator
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (host port)
     - Meaning
   * - ``xlat_req_valid``, ``xlat_req_ready``, ``xlat_req_line[21:0]``
     - out, in, out
     - Translate a line address for a fill or a write-back
   * - ``xlat_rsp_valid``, ``xlat_rsp_addr[63:6]``
     - in
     - Result, in request order, a few cycles later. The host port keeps no more requests outstanding than it can take at once.
   * - ``xlat_rsp_error``
     - in
     - Base parity failure. The host port fails the fill, or drops the write-back and reports ``writeback_error``.
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_addr[63:6]``
     - in, out, in
     - Descriptor fetch, one AXI read of two beats with ID 4
   * - ``fetch_valid``, ``fetch_data[255:0]``, ``fetch_last``, ``fetch_error``
     - out
     - Fetch beats, with no backpressure

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``ports_open``
     - control, west
     - The west ports may accept
   * - ``west_idle``
     - west, control
     - All slots empty
   * - ``flush_req``
     - control, banks
     - Level, raised once the ports are closed and the slots empty
   * - ``flush_ack``
     - banks, control
     - Level while ``flush_req``, once the bank has no MSHR, no parked request, nothing in the pipeline and every read-out sent
   * - ``host_idle``
     - host port, control
     - No AXI transfer outstanding, write-back buffer empty, nothing queued
   * - ``mapped_pages[16:0]``
     - translator, west column and control
     - Total pages of the loaded list
   * - ``load_start`` with ``list_addr[63:6]`` and ``list_count[6:0]``
     - control, translator
     - Pulse that starts a load
   * - ``load_busy``, ``load_done``, ``load_error``
     - translator, control
     - Level, pulse, pulse
   * - ``inject_tag_parity``, ``tag_parity_injected[3:0]``
     - control, banks, and back
     - While high, a tag word written is stored with both parity bits inverted. The writing bank pulses back and control clears the bit.
   * - ``inject_base_parity``, ``base_parity_injected``
     - control, translator, and back
     - The same for the next chunk base written
   * - ``count_hit``, ``count_miss``
     - banks, control
     - Pulse at the first lookup of a slot request. Retries and errors count in neither.
   * - ``parity_error``
     - banks and translator, control
     - Pulse
   * - ``fill_error``, ``writeback_error``
     - host port, control
     - Pulse

Register crossing
~~~~~~~~~~~~~~~~~

The AHB slave and the control unit talk over a four-phase request and acknowledge handshake.

- The fabric side drives ``cross_req`` (a flop reset by the fabric reset) and holds ``cross_write``, ``cross_addr[4:0]`` (word address) and ``cross_wdata[31:0]``. The held flops have no reset and load only when a new transfer starts outside reset.
- The core side synchronises ``cross_req`` with ``hmb_sync``, makes the access once for each rising request, and drives the held ``cross_rdata[31:0]`` (no reset) and ``cross_ack`` (reset by the core reset). The fabric side synchronises ``cross_ack``.
- The core domain's reset goes to the fabric side, which answers ERROR while it is low. The core domain is released from the fabric domain's copy of the core reset, so the fabric side sees every core reset, however short, before the core can capture a request again, and the core never performs a request that was pending when it left reset. The synchronised fabric reset goes to the core side, which drops a handshake in progress. Each copy asserts at any time, so the receiving side passes it through ``hmb_sync`` before any logic uses it.
- The AHB slave records every address phase in flops without reset, also during the fabric reset, and holds a transfer whose address phase ended in reset with wait states until it leaves reset.

Hit pipeline
------------

Cycle 0 is the cycle that ends with the accepting edge at the west pins. The slot then waits w cycles for its bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Place
   * - 0
     - capture
     - ``req<p>_valid`` and ``req<p>_ready`` high, slot register loads
     - West column
   * - 1 to w
     - wait
     - Slot requests its bank
     - West column
   * - w + 1
     - XQ
     - Arbitration, request crossbar, wire to the bank, set hash, tag macro address
     - West column to bank
   * - w + 2
     - TC
     - Tag read (218 ps), parity, 4-way compare, way select, line state, MSHR and park match, outcome, every state update
     - Bank
   * - w + 3
     - DA
     - Data macro address and write data
     - Bank
   * - w + 4
     - DR
     - Data read (218 ps), macro select, wire to the east column, east output register
     - Bank to east column
   * - w + 5
     - out
     - ``rsp<p>_valid`` at the east pins
     - East edge

A slot grant in XQ cycle t appears at the east pins in cycle t + 4, in every bank. An uncontended hit takes 5 cycles.

The bound on w follows from the arbiter.

- The arbiter of a bank is round-robin over the slots that hold a request for it, so each of the other three slots is granted at most once ahead of a waiting slot. That is at most 3 cycles.
- A bank may also take a forced bubble, a cycle without a slot grant, for its own work. A bubble is taken only if the bank took none in the previous 4 cycles, so there is at most one bubble in any five consecutive cycles, and at most one within the wait.
- Nothing else can delay a grant. Slot requests come before bank work, and a bank never refuses a lookup.

So w is at most 3 + 1 = 4, and every hit leaves within 4 + 5 = 9 cycles.

Bank outcomes
-------------

Every lookup ends in TC with exactly one outcome. The tests are made in this order, and the first that applies decides.

#. Error for an offset out of range, whose page ``offset[27:12]`` is at or beyond ``mapped_pages``. The request is answered with ``rsp_error`` at the hit time and nothing changes. A retry of a request whose fill failed is answered the same way.
#. Error for tag parity, when a valid way of the set fails its parity check. The request is answered with ``rsp_error`` at the hit time, every failing valid way is invalidated without a write-back (its address cannot be trusted) and ``parity_error`` is pulsed.
#. Park behind the line. A new request to a line that has parked requests parks behind them. This test comes before hit and merge so that a read never passes an earlier write of its own port. Retries skip it, since they are the parked requests.
#. Hit. The data macro is read or written in DA, pseudo-LRU is updated and a write sets dirty. The response leaves at the hit time.
#. Merge. A read to a line with a pending MSHR that has a free read slot and whose fill has not yet arrived takes that slot.
#. Allocate. A miss finds a free MSHR and a usable way of the set, one that no other MSHR has reserved and no parked request holds (see Miss handling). The victim's valid bit clears at once. A read takes the first read slot of the new MSHR. A write allocates and parks in the same cycle, because an MSHR holds no write data.
#. Park in every other case. That is a write to a pending line, a read to a pending line whose read slots are full or whose fill has arrived, and a miss with no free MSHR or with no usable way in the set.

A parked request becomes ready to retry as follows.

- A request parked on a line with an MSHR, its own included, waits for that MSHR to retire.
- A request parked for want of a free MSHR or a usable way waits for any MSHR of the bank to retire, or for a held way of the bank to be released (see Miss handling).
- A request parked only behind other parked requests of a line that has no MSHR is ready at once.

Parked requests of one line retry in arrival order. A retry is looked up like a new request and may hit, merge, allocate or park again in its own entry.

Every change to the line state, the MSHRs and the park queue is decided in TC, and the next lookup sees it. The MSHR and park tables are written at the end of TC. The valid, dirty and pseudo-LRU row is written at the end of DA, which keeps the row decode out of TC, and is forwarded to the TC of the next lookup of the same set. As a result, requests of one port to one line take effect in acceptance order, and requests from different ports to one word take effect in their bank lookup order, as the interface specification states.

Bank work and the response mask
-------------------------------

Besides lookups of slot requests, a bank has work of its own.

.. list-table::
   :header-rows: 1

   * - Work
     - Uses
     - Responds
   * - Park retry
     - XQ cycle, then TC, DA and DR like a lookup
     - yes
   * - Merged-read answer from the fill buffer
     - XQ cycle, then DA and DR
     - yes
   * - Tag install read and tag install write
     - XQ cycle (tag macro)
     - no
   * - Retire of a failed fill, flush step
     - XQ cycle
     - no
   * - Fill word write, victim word read
     - A DA cycle in which the lookup leaves the data macros free
     - no

An XQ cycle of a bank goes to a slot grant first, then to responding work if the mask allows it, then to other work. Merged answers go before retries, because they free the fill buffer.

Every responding operation takes exactly one XQ cycle and loads its east register exactly three cycles later. Two responses can therefore meet at one east port only if they were issued in the same XQ cycle. The west column computes ``xq_resp_allow`` for each bank from registered state. Responding work for port p may issue only in a cycle in which slot p has no grant in any bank, and in which no bank ahead of it issues for p (the bank holding a reservation of p first, then the lower bank number). The east ports therefore need no queue.

Two starvation cases are closed by forced bubbles and reservations.

- Non-responding work that has waited 8 cycles raises ``bubble_want``. The count restarts whenever any bank work gets an XQ cycle before then, such as a victim read-out word, so a retire can wait through the read-outs of the other MSHRs. The bank's next permitted bubble leaves an XQ cycle free for it.
- Responding work that has waited 8 cycles raises ``resp_urgent`` and reserves its port p. The ready flop of port p goes low and stays low. Once slot p is empty, the bank takes its next permitted bubble. In that cycle no bank has a grant for p and the reserving bank comes first, so the mask is sure to allow the work. The reservation ends when the bank drops ``resp_urgent``. One bank at a time reserves a port, the lowest bank number first.

The reservation is needed because a bubble and a one-cycle drop of ready can otherwise miss each other for ever. With port 0 hitting bank 1 every cycle, port 1 hitting bank 0 every cycle and a merged answer for port 0 waiting in bank 0, bank 0's bubbles fall in cycles in which port 0 has a grant in bank 1. Holding ready low until the slot drains removes that grant.

Responding work waits at most 8 cycles before it turns urgent, 4 more for slot p to drain (w is at most 4), and 5 more for the bank's next permitted bubble, plus a cycle for each registered flag on the way. If several banks reserve the same port, their reservations run one after another.

Miss handling
-------------

#. Allocation, in TC. The MSHR records the line, the victim way and, for a dirty victim, the victim's line address. The victim is chosen by tree pseudo-LRU among the usable ways of the set, invalid ways first (the reference also chooses victims by pseudo-LRU, Section IV-D, Cache eviction).
#. Write-back reservation. A dirty victim reserves a write-back buffer line with its line address before any of its words are read. If all 32 lines are busy the MSHR waits.
#. Victim read-out. The four victim words are read from the data macro and sent to the write-back buffer against credits. Only then does the MSHR request its fill, so a dirty victim always leaves before its refill. The write-back itself need not complete first, unlike in the reference (Section IV-D, Cache eviction), because the hold rules below keep the order that matters.
#. Victim-line hold. The bank holds the fill request of any line that equals the victim line of another MSHR of the same bank whose read-out has not yet completed. Without it, a read of a dirty victim V that is still waiting for a buffer line would miss, allocate and fetch the host's old copy of V.
#. Write-back buffer hold. The host port holds a fill whose line equals a line in the write-back buffer until that line's B response. If the B response is an error, the held fill fails without an AXI read. So no host read of a line overtakes a pending write-back of that line.
#. Translation and fill. The translator finds the chunk and adds the base. The fill is one AXI read of two 256-bit beats with the bank number as its ID. Reads of one ID return in issue order, so one bank's data can neither interleave nor reorder, and beats of different banks go to different fill buffers. The host port keeps at most ``MSHRS_PER_BANK`` reads of each bank outstanding, one for each pending miss.
#. Install. The beats fill the bank's one-line buffer. The bank writes the four words into the data macro, answers the merged reads from the buffer, and then installs the tag. The tag macro has no bit mask and each word holds two ways, so the install reads the tag word and writes it back with the new way. With one fill buffer per bank, two installs of one bank never overlap. The write cycle sets valid and retires the MSHR, and the parked requests of the line then retry and hit in order.
#. Held way. In the install's write cycle the park queue marks every parked entry of the line with the installed way. Until each marked entry has been looked up again, the way is held: no allocation in the set may choose it as a victim, whether for a retry or a new lookup. A usable way is one that no MSHR of the set has reserved and that no marked entry holds.
#. Failure. An error on either beat, or a base parity failure, fails the fill. The line is not installed, merged reads and parked requests of the line get ``rsp_error`` and ``fill_error`` is reported. A write-back answered with an error sets ``writeback_error``, and a fill held behind it fails the same way.

The reference stalls a miss until an MSHR is free (Section IV-D, Cache misses). Here such a request parks instead, and the hits behind it keep their latency.

The way is held because the retire wakes the requests that wait for a free MSHR together with the line's own parked requests, and the lowest park entry retries first. Without the hold, a request of another line of the set could take the MSHR just retired and, with the other three ways reserved, evict the line before its parked write had retried. With more lines than ways in one set every line then loses its way in turn, and no parked write completes. The MSHR itself is free at once, so misses in other sets do not wait for the hold.

Each park entry compares the set of its line with the set in TC and decodes its held way. The mask comes from flops only and is ANDed into the usable ways beside the MSHR reservations, in parallel with the tag read.

The hold cannot deadlock, for these reasons.

- The marked entries need no MSHR and no way, because their line is valid. The first of them was waiting for the retire and is ready at once, the others follow in order, and each retry is responding work with a bounded wait.
- A request that found no MSHR or no usable way also becomes ready when a marked entry of its bank is looked up. With every way of its set held and no MSHR busy, no retire would wake it, and retrying at once would let such requests take every retry turn ahead of the marked entries.
- A marked retry that misses and parks again (its way was invalidated by a tag parity error) clears the marks of every entry of its line, so a way that no longer holds the line is released.
- A core reset clears the marks with the park queue. A failed fill installs nothing and marks nothing. A flush walks the sets only once the park queue is empty, so no mark is left then.

Park queue and throttle
-----------------------

The park queue of each bank holds ``MSHRS_PER_BANK`` + 7 entries, 11 at four MSHRs. The ready flops of all four west ports go low while any bank's ``throttle`` is high. The throttle flop is set while the current count plus one leaves fewer than 7 free entries. The current count plus one is an upper bound of the next-state count of TC, so the ports may close a cycle early but never late, and the TC outcome stays off the throttle path. A bank never refuses a lookup, so the queue must have room for every request that can still arrive once the throttle rises.

- TC in cycle t computes the count and ``throttle`` is high in t + 1. The ready flops are low from t + 2, so ports can still accept at the ends of cycles t and t + 1.
- After TC of cycle t, the requests that can still reach this bank's TC are the one in its XQ in cycle t, the one it grants in cycle t + 1, and the four slots as they stand after the acceptances at the end of t + 1. That makes six.
- Only a request that parks takes an entry, and a retry that parks again keeps its own. A throttle at 6 free entries or fewer therefore never lets the queue overflow, while a throttle at 5 could meet six requests with five entries.

The depth sets how many write misses a bank can carry. Every write miss parks, so with ``MSHRS_PER_BANK`` + 7 entries a bank can hold one parked write for each of its MSHRs and still have 7 free. With four MSHRs, four write misses per bank are outstanding before the ports close. A depth of 8 would close every port at the second parked request in any bank.

Translator
----------

The translator maps a line address to a host address. The chunks lie end to end in the offset space, so chunk i starts at the sum of the sizes of chunks 0 to i - 1.

- Start pages of the 64 chunks are held in flops, 16 bits each. Since the total is at most 65,536 pages, a start page is at most 65,535.
- A translation compares the page ``offset[27:12]`` with all start pages at once. The compare vector is a run of ones, and its last one marks the chunk.
- The chunk number addresses both base macros. Each holds 26 bits of the base (bits 63:12) with two parity bits, one for each 13-bit half.
- The host address is ``base(i) + offset - start(i) x 4096``, line aligned. A base that fails parity gives ``xlat_rsp_error`` and no AXI transfer is made with it.

A translation takes a few cycles and is needed only for fills and write-backs, so it lies off the hit path. The out-of-range check of a lookup needs only ``mapped_pages``, a flop in the translator. Each port slot compares the page of a request with it when the slot loads, because ``mapped_pages`` changes only while every slot and bank is empty.

On a load the translator reads ``LIST_COUNT`` descriptors from the list address in 64-byte reads of four descriptors, with ID 4. It writes each base to its macros and the running total to the start page flops, one descriptor a cycle. A load stops with ``load_error``, and the ports stay closed, when a read returns an error, ``LIST_COUNT`` is 0 or above 64, a descriptor has 0 pages or the total passes 65,536 pages.

Registers, flush and disable
----------------------------

The register map is given in the interface specification. All configuration and counters live in the core domain, and each AHB access crosses by the handshake above, with wait states on the AHB side.

- Enable. A 0-to-1 write of ``enable`` while ``disabled`` is set starts a load. The ports open when it completes.
- Counters. ``HIT_COUNT`` and ``MISS_COUNT`` count slot requests at their first lookup. Errors count in neither, and a retry is never counted again.
- Parity injection. ``inject_tag_parity`` and ``inject_base_parity`` make the parity outcomes testable from the AHB port. They clear themselves once a bank or the translator reports the write.

A flush runs in this order.

#. Control drops ``ports_open`` and waits for ``west_idle``.
#. Control raises ``flush_req``. Each bank finishes its MSHRs and empties its park queue, then walks its sets. Every valid dirty line is written back through an MSHR like a victim, and every line is invalidated. A dirty line that fails tag parity is dropped without a write-back.
#. Each bank raises ``flush_ack`` when it is empty and clean. Control then waits for ``host_idle``, which includes the B response of every write-back.
#. Control sets ``flush_done`` and opens the ports again.

``flush_done`` is set only after the last B response, so ``writeback_error`` is final when ``flush_done`` is seen. A write of 0 to ``enable`` runs the same sequence and then sets ``disabled`` instead of opening the ports. A later enable therefore starts from an empty cache with the list that is programmed then.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchroniser in its own domain. Each is also sent, synchronised, to the other side of the register crossing. The core domain's synchroniser takes its input from the fabric domain's copy of the core reset, so ``fabric_clk`` must run for the core to leave reset. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - Core reset alone
     - Clears the cache, MSHRs, park queues, configuration and counters. Outstanding requests are dropped without responses, and every AXI transfer is abandoned, so the AXI slave must be reset with the core domain. The west ports stay closed until the next load. The AHB slave answers ERROR from the second ``fabric_clk`` edge after the reset asserts until it sees the core domain out of reset, for a pulse of any width.
   * - Fabric reset alone
     - Resets only the AHB slave and its side of the crossing. The cache keeps running and the configuration is kept. The held crossing flops have no reset, so a register write in flight takes effect whole or not at all. A reset in the second cycle of an ERROR response leaves that cycle to end the transfer.
   * - First cycle after a reset
     - An AHB transfer presented then, or during the fabric reset, is held in its data phase until the slave leaves reset and is then performed. In the first cycle after a core reset it completes with ERROR and has no effect.

In ``shift`` mode ``test_mode`` makes each reset synchroniser pass its pin, so the tester controls reset directly.

Clocks, scan and modes
----------------------

``core_clk`` clocks everything except the AHB slave and the fabric side of the crossing, which run on ``fabric_clk``. The two clocks are asynchronous, and they meet only in the register crossing and the reset copies.

- Crossing paths are bounded by ``set_max_delay`` of one core period, ignoring clock latency, with no hold check, rather than cut by clock groups. The held buses are stable for at least two cycles of the receiving clock before they are used, so one core period leaves margin.
- Clock gates (``hmb_clock_gate`` on ICGx1, with its test enable on ``scan_en``) sit on every register group with a load enable: slots, park entries, MSHRs, fill buffers, chunk table entries, counters and pipeline data. Groups under about 8 bits are not gated.
- The SRAM clock pins hang on the ungated register tree, so a macro and the registers that feed it see the same insertion.
- Wide data registers whose valid bit guards them (slot and park data, fill buffer, crossing data) have no reset, to save area.

Scan is inserted by our own scripts in the placement stage. Every plain flop is swapped for its scan twin (SDFH), and each of the 3,352 flops with an asynchronous reset gets an AO22 scan mux in front of D, since no scan flop has a reset. After global placement the 21,369 flops are ordered along a serpentine over 6 um stripes, core clock first, and cut into 16 chains of 1,335 or 1,336 flops, so a load takes about 13.4 us at 100 MHz. A lockup latch (DLL, open while its launching clock is low) sits where a chain passes from one clock to the other, since the two trees are balanced only in their mean arrival. This happens once, in chain 15. No chain ends on the first stage of a synchroniser. The chain order is written to ``scan_chains.tsv`` in the build folder, and the scan shift simulation reads it. The spare flops join none of the chains (see Metal-only fixes).

In the clock tree each clock gate becomes an ICGx5 and is cloned, one clone for each group of at most 16 registers within 20 um (half perimeter), as many as the clock pin slew limit allows. Each clone drives its registers with no buffer in between. A buffer tree below a gate delays its registers against the gate's own clock pin, and every gate enable path pays that delay.

- The tree builder sees a gate clone as a sink and does not count the stage below it. The ungated registers (about a tenth of them) are grouped the same way, 16 at most, and each group hangs on a leaf driver (BUFx4) at the level of the gate clones. Without it they and the SRAMs were clocked 150 to 250 ps ahead of the gated registers, and the paths from gated registers into them were the worst of the routed design.
- Each SRAM clock pin gets a leaf driver of its own beside the pin, which the tree builder balances with the other leaves. Hung on a register leaf after the tree, the SRAMs came late by that leaf's wire and missed hold at their inputs.
- The spare flops and spare clock gates are clocked like the design's own ungated registers and gates (see Metal-only fixes).
- In shift both clock ports carry the tester's clock in phase. The fabric tree is short, so a chain of clock buffers at its root brings its mean arrival at the slow corner to the core tree's. In ``func`` the crossings ignore clock latency and the fabric port budgets count from the fabric tree's own mean arrival, so the delay costs nothing there.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``core_clk`` 1111 ps, ``fabric_clk`` 3333 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Both clock ports carry the 100 MHz shift clock (10 ns)
     - ``scan_en`` = 1, ``test_mode`` = 1

Floorplan
---------

Every request enters on the west edge and every response leaves on the east edge, so each hit path crosses the die once from west to east. The floorplan puts the banks in a row along that direction, so that the four banks see about the same wire length. The long wire falls in XQ for the eastern banks and in DR for the western ones.

Outline
~~~~~~~

The starting utilization of 52% counts macros and cells together. With 13,512 um2 of macros and a cell estimate of 8,700 um2:

- (13,512 + 8,700) / 0.52 = 42,715 um2 of core,
- at 1.5:1 the height is sqrt(42,715 / 1.5) = 168.8 um and the width 253.1 um,
- so the first-cut core is 253 x 169 um, long side west to east.

The recomputed cell budget below comes to about 10,400 um2, which would give about 263 x 175 um. The synthesis of the frozen RTL gave 11,746 um2 of cells, and the outline was fixed from it (see RTL freeze below). The sizes below are the first cut, and the larger outline adds to the north band and the east column.

RTL freeze
~~~~~~~~~~

The RTL is frozen. Four changes followed the freeze. The first fixed a failing test. At a failed fill the park queue now marks every entry of the line, not only those waiting on its MSHR (``test=parked_errors``, see the verification notes). The second added the ``REVISION`` register, whose bits come from tie cells (see Metal-only fixes). The third keeps the way of an installed line out of victim choice until the requests parked on the line have been looked up again (see Miss handling), which added four flops per park entry (a mark, the way and a wait flag). At four MSHRs per bank that is 176 flops, and the flat synthesis grew from 74,245 to 76,194 cells. The fourth holds an AHB transfer whose address phase ends in the fabric reset until the release, and passes each reset copy through a synchroniser of the receiving clock before logic reads it (see Register crossing), which added 14 flops. With all four the synthesis gives 76,502 cells and 12,252 um2, 53.0% of the core with the macros at the floorplan. A fifth change came after final 14 was signed off and is made as ECO round 3 on its database (see ECO round 3): the core domain is released from the fabric copy of the core reset, and a fabric reset in the second cycle of an ERROR response no longer starts another. It adds no flop, and the patched RTL synthesises to 76,477 cells. The last change before the freeze came from the first clock tree: a park queue entry now loads its fields from every lookup in TC and only its valid bit waits for the park decision, which took the entry clock-gate enables off the slowest TC paths. The outline is fixed from the synthesis of the frozen RTL at 52% starting utilization, with a 2.16 um margin on every side:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 275.400 x 183.600 um (50,563 um2)
   * - Core
     - 271.080 x 179.280 um (48,599 um2)
   * - Macros
     - 13,512 um2 (19 SRAMs)
   * - Cells at synthesis
     - 11,746 um2, 52.0% of the core with the macros

The flow settings hold the core size from here on, so a later netlist no longer moves the outline.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - South band
     - 253 x 30
     - Request buses from the west column to the bank channels, park queues under their bank pairs, control and AHB slave at the west end
   * - Macro row
     - 84 tall, from y = 30 to 114
     - Eight data macros in four pairs, bank 0 in the west to bank 3 in the east
   * - Bank channel (x4)
     - about 20 x 84
     - Between the two macros of a pair. Two tag macros, the lookup pipeline, line state and MSHRs.
   * - West column
     - about 15 wide
     - Port slots, arbiters, crossbar, response mask, ready flops
   * - East column
     - about 18 wide
     - Response select and east output registers
   * - North band
     - 253 x 55
     - Host port under the AXI pins, write-back buffer macro, translator with its two base macros at the west end, fill buffers above their bank pairs

The sizes follow from the macros.

- Across the row: 15 (west column) + 4 x (16.72 + 20 + 16.72) (pairs with channels) + 3 x 2 (seams between pairs) + 18 (east column) = 252.8 um. Adjacent pairs meet back to back, where the macros have no pins.
- Up the die: 30 (south band) + 84 (row) + 55 (north band) = 169 um.
- The north band must be at least 51 um. The write-back macro is 46.8 um tall, cannot be turned, and needs a few microns of halo to the row. This is why the row sits south of the middle.
- In each pair the west macro is mirrored (MY), so that both pin edges face the bank's channel. The channel width of about 20 um holds the 6.08 um tag macros and the bank logic beside the 2 x 84 um of data macro pins.
- The cells fill about 8,700 / (42,715 - 13,512) = 30% of the free area. A bank's logic does not fit its channel alone, so the park queue spreads into the south band below its pair, where the requests arrive, and the fill buffer into the north band above it, where the fills arrive.

Pins
~~~~

- West edge, north to south: ``req0`` to ``req3``.
- East edge, north to south: ``rsp0`` to ``rsp3``.
- North edge, west to east: AXI channels AR, R, AW, W, B. The translator at the west end feeds AR, and the write-back macro sits under W.
- South edge: AHB in the west next to the control unit, clocks and resets in the middle, so the tree root is central, and scan in the east.

West and east pins are on M4 and north and south pins on M5, each on the layer that runs across its edge. The integration notes give the order within each group.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - V, H
     - Cell rails and local routing
   * - M3, M4
     - V, H
     - Local routing, blocked over the macros (macro pins on M4). M4 carries west and east pins.
   * - M5
     - V
     - Power straps (also over the macros, onto their M4 power pins), vertical signals, north and south pins
   * - M6
     - H
     - Power straps, the response buses over the macro row, long buses in the bands
   * - M7
     - V
     - Power straps every 5.4 um, joining M6 to M8. Top signal layer, vertical links between the bands and the channels
   * - M8, M9
     - H, V
     - Power straps only. They are the block's supply pins.

The three wide flows are kept apart.

- Requests run in the south band. Each bank gets a 160-wire bus (grant, port, write, tag, ``offset[27:4]``, write data), so 640 wires leave the west column. The band offers 30 / 0.048 + 30 / 0.064 = 1,094 horizontal tracks on M4 and M6, about 1,000 after the straps. The load falls by 160 at each bank, so the south-west corner is the one to watch in the congestion map.
- Responses run over the macro row on M6, the only horizontal layer there that the macros leave free (M5 and M7 run north to south). Banks 0 to 2 need 3 x 137 = 411 wires, against 84 / 0.064 = 1,312 M6 tracks, about 1,100 after the straps.
- Fill data (256 bits to every bank) and victim words (a 128-bit bus from each bank) run in the north band on M4 and M6.

Metal-only fixes
----------------

The base layers of the block are meant to take later fixes made in metal alone. The placement stage therefore adds spare cells over the standard-cell area, and every bit of the ``REVISION`` register comes from a tie cell with a tie of the other polarity beside it.

Spare cells
~~~~~~~~~~~

The spare cells are created after global placement and after scan stitching (``flow/spares.tcl``, sourced by the placement stage), so no spare flop joins a scan chain and the 16 chains are unchanged. They stand in islands, which follow the logic:

- an island on each site of a 30 um grid over the standard-cell rows where placed cells cover more than 5% of the 30 x 30 um window around the site,
- an extra island between four grid sites where that cover is above 30%, so the islands are denser where the logic is dense,
- no island within the macro halo plus 2 um (4 um in all) of any macro.

Legalisation spreads the cells of an island around its site. A trial placement of this netlist gave 53 islands and 1,043 spare cells, about 1% of the routed cell count. The 1,043 are the 19 cells of each island, the 4 spare clock gates and the 32 twin ties of the revision register. The islands fell in the south band (registers and crossing), the four bank channels, the park queue and fill buffer areas, the north band (host port and translator) and the east column. The run record of each build gives its own count.

Each island holds the cells below. The mix follows the fixes this design would need.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - Polarity and drive
   * - ``INVx4_ASAP7_75t_R``
     - 1
     - Polarity and drive
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - Hold delay and repeaters
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - Hold delay and repeaters
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - Enable and decode fixes
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - Enable and decode fixes
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - Enable and decode fixes
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - Enable and decode fixes
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - Parity and compare fixes
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 select, with a spare inverter. The kit has no mux cell, and the scan muxes of the reset flops use the same pair.
   * - ``DFFASRHQNx1_ASAP7_75t_R``
     - 2
     - Flops with asynchronous set and reset, the design's own reset kind
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - Ties for D and the gate inputs
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - Tie for SETN and RESETN

Each bank also has one spare ``ICGx5_ASAP7_75t_R`` clock gate, at the island nearest the middle of the bank's channel, 4 in all.

Every input other than a clock pin is tied (D and the gate inputs low, SETN and RESETN high), and every output is open. The gates, the tie cells and the tie nets are dont_touch, so no repair, resizing, Vt swap or buffer removal changes them. The spare clock gates are freed for the clock tree session and held again in the tree stage's second session, because the tree builder reconnects their clock pins and stops on a dont_touch cell (ODB-0370). The spare flops are left free for the same reason. They sit on no timing path (constant D, open output), so no repair sizes them either.

Clocks of the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins of the spare flops are on ``core_clk`` before the tree. The clock tree stage puts them on leaf drivers with the other ungated registers and balances them like any register. A fix that uses a spare flop connects only its D, QN and reset pins and changes no clock net.

The spare clock gates take CLK from ``core_clk``, and the tree balances that pin as a sink like that of every design gate. ENA and SE are tied low and GCLK is open. A fix that uses a spare gate connects its ENA to the new enable and its SE to ``scan_en``, and hangs up to 16 registers on GCLK directly, as the tree does with each clone of a design gate. Those registers then arrive one gate delay after the gate's clock pin like every gated register, and the tree above the gate is not changed.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` at 0x20 identifies the layout (the interface specification, section Registers).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - ``part_number``
     - 0x4842
   * - 15:8
     - ``base_revision``
     - 0x13
   * - 7:0
     - ``metal_revision``
     - 0x00

Each of the 32 bits comes from its own tie cell in an ``hmb_tie_bit`` wrapper. These are the only kit tie cells named in the RTL. The placement stage sets the 32 tie cells dont_touch before it removes the synthesis buffers and repairs the tie fanout, so that both leave them alone. After global placement it places a tie of the other polarity at the spot of each, and legalisation puts the two next to each other. The twins and the bit nets are dont_touch from then on.

A metal-only fix that changes a bit disconnects the bit's net from its tie and connects it to the twin, which is one short net. The first such fix sets ``metal_revision`` to 1 in this way, which flips bit 0 only.

ECO round 3
-----------

Two faults of the register fabric were found at the ports after final 14 was signed off (the design review, rows 27 and 28). Their mends change a few gates of the AHB slave and the input of the core domain's reset synchroniser, so they are made as an ECO on final 14's database rather than a new layout.

- The frozen RTL, bench and flow stay as they are, so ``make`` rebuilds final 14's database. The RTL and bench changes are patches in ``eco/`` (``rtl.patch``, ``tb.patch``), which ``make eco-sources`` applies to copies under ``build/eco/src``.
- The patched RTL is synthesised by the flow's own synthesis script. ``eco/cones.py`` takes from that netlist the fan-in cones of the six endpoints that the mends change, down to registers, ports and the named reset nets, with buffers left out. The endpoints are ``ahb_hresp``, ``ahb_hreadyout``, the D pins of ``error_q`` and of the slave's core reset synchroniser, and the reset pins of the core domain's reset synchroniser.
- ``eco/patch.tcl`` reads final 14's database after the Vt swap, copies the cone cells, moves the endpoints onto them and removes the gates left without a load. Each leaf is taken from the copy of its net, behind buffers, nearest the cells that read it. Only misses are repaired, every other cell is locked while the new ones are legalised, and the nets of new cells and of their neighbours lose their wires. ``eco/route.tcl`` routes them and ``eco/final.tcl`` adds the fill and writes the outputs.
- The ECO has its own sign-off configuration, ``signoff/isopod_hmb_eco.toml``, with the same limits, the patched RTL and bench, the patched RTL's netlist as the synthesised one, and a frozen table that keeps the ports, pins, pin order, outline and clock tree of final 14's final database. The ECO starts from the database after the Vt swap, and its sign-off compares the result with the final stage's database, so ``make signoff`` builds both from the frozen flow.
- The spare cells are not used. The cones hold an OA211, an OR3 and an AND3, which the islands do not have, and the change may use the base layers since the block has not been taped out.
- ``REVISION`` stays 0x4842_1300. Final 14 was never released, so the patched layout is the first to carry that value.

Timing budgets
--------------

The core period is 1111 ps. Less the 30 ps setup uncertainty and the 5% OCV derate, a register-to-register path has about (1111 - 30) / 1.05 = 1,030 ps.

Ports
~~~~~

Port budgets count from the clock arrival at a reference register near the mean arrival over all registers of the clock. Each port register must be clocked within 5% of the period of that mean (55.6 ps for ``core_clk``), so ECO round 2 puts a clock buffer ahead of port registers that arrive early.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside the block
   * - ``req<p>_*`` inputs
     - 445 ps
     - 1111 - 445 - 30 = 636 ps to the slot registers at the west edge
   * - ``req<p>_ready``
     - 445 ps
     - 636 ps less the insertion delay of the ready flop beyond the reference arrival
   * - ``rsp<p>_*``
     - 445 ps
     - 636 ps less the insertion delay of the east output registers beyond the reference arrival. They sit at the east edge.
   * - ``axi_*``
     - 610 ps
     - 1111 - 610 - 30 = 471 ps, registered on both sides under the north pins
   * - ``ahb_*``
     - 1.5 ns
     - 3333 - 1500 - 100 = 1,733 ps

Ready is the only output with logic behind its register. It is ``req<p>_ready`` = ready flop AND (slot empty OR slot granted this cycle). The grant comes from the arbiter, whose inputs (slot valid and bank, bubble, mask and throttle state) are all registered in the west column a cycle ahead. The path is about seven gate levels with no long wire. The budgets assume that the top level delivers the neighbours' clocks at that mean arrival. Against the clock at the block's pin, the whole insertion delay would come off the 636 ps of the ready path.

Hit path stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Fixed part (derated)
     - Logic
     - Wire
     - Left for the wire or the logic
   * - XQ
     - Tag macro setup, 55 ps
     - Arbiter, crossbar, hash, about 350 ps
     - Up to about 200 um (eastern banks)
     - About 575 ps for the wire
   * - TC
     - Tag access, 218 + 10% = 240 ps
     - Parity, compare and way select about 250 ps, then outcome and next state
     - Within the channel
     - About 490 ps for outcome and state update
   * - DA
     - Data macro setup, 55 ps
     - Address and write data select
     - Within the channel
     - Large
   * - DR
     - Data access, 240 ps
     - Macro select and east select, about 150 ps
     - Up to about 200 um (western banks)
     - About 590 ps for the wire

Each row takes about 50 ps for clock-to-output and setup of the flops. The MSHR and park matches start from the request's line address, which is in a flop at the start of TC, so they run beside the tag read and do not add to it. The tag read and the compare are fixed to one cycle in TC. Its deepest path runs from the tag macro output through the compare and the outcome into the throttle count.

Hold
~~~~

Hold is checked at the fast corner with 8 ps uncertainty. The SRAM hold of 50 ps, derated to 55 ps, is the main cost. A register that feeds a macro pin has a clock-to-output of about 38 ps at the fast corner, so each such pin needs about 25 ps more, that is, about two delay cells. The register-fed macro input pins number 8 x 138 (data) + 8 x 53 (tag) + 2 x 36 (base) + 264 (write-back buffer) = 1,864, so hold repair adds about 3,700 cells after placement.

Closure targets
~~~~~~~~~~~~~~~

Sign-off asks for zero slack beyond the uncertainties above. The ECO rounds and the swap stage aim higher (``flow/backend_settings.tcl``, CLOSURE TARGETS), because the ECO rounds time the nets they create on placement estimates before they route them, and because two builds of one design do not end at the same slack. These targets are the flow's own aims and not sign-off limits. The setup targets apply at SS and the hold targets at SS and FF.

The figures behind them come from final 10 and final 9, two builds of the same design (the run records "Final 10: one make signoff from a clean checkout" and "Build from a clean checkout").

- In final 10 the route of every wire in ECO round 1 lost 33 ps of setup against the round's plan (-13.5 ps planned, -46.5 ps routed). In round 2 it lost 22 ps of setup (+15.2 ps planned, -6.8 ps routed) and 7.8 ps of hold (+8.0 ps planned, +0.2 ps routed).
- The two builds differed by 11.4 ps of setup at detailed route (-86.2 ps in final 9 against -97.6 ps in final 10) and by 22.7 ps after ECO round 2 (-29.5 ps against -6.8 ps).

Round 2 is the last stage that routes, so its targets must cover a route of every wire. Less the losses of final 10, 25 ps of setup leaves about 3 ps and 12 ps of hold about 4 ps. Round 1 need not cover its whole loss, because round 2 repairs again on the extracted parasitics of round 1's route. Its 20 ps less a loss like final 10's 33 ps leaves about -13 ps for round 2 to repair, where final 10's round 1 left -46.5 ps, and its 8 ps of hold covers the 7.8 ps that round 2's route lost. The swap stage changes no wire, so what it times is what the layout keeps at sign-off. Its target only needs to cover the sign-off extraction and the spread between builds, and 15 ps covers the 11.4 ps measured at detailed route with a few ps for the extraction. The spread grew to 22.7 ps through the ECO routes. Final 9's round 2 lost 44.5 ps (+15.0 ps planned, -29.5 ps routed), and in both builds the swap stage took up what round 2 left (final 9 from -29.5 ps to +2.9 ps, final 10 from -6.8 ps to +5.8 ps). Final 13, with the route of the changed nets alone, lost 55.2 ps in round 1 (+20.0 ps planned, -35.2 ps routed) and 20.4 ps of setup and 6.7 ps of hold in round 2 (+25.3 ps and +12.0 ps planned, +4.9 ps and +5.3 ps routed), and the swap stage took setup to +16.5 ps; sign-off read +16.5 ps setup and +7.0 ps hold (the run record "Final 13"). The targets are unchanged; round 1's loss is now met by the ECO rounds' scaled estimate and the give-back of extracted parasitics below rather than by a higher target. With both, final 14's round 1 lost 28.5 ps (+20.1 ps planned, -8.4 ps routed), so the target still leaves round 2 a few ps to repair (the run record "Final 14").

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup target
     - Hold target
     - What it covers
   * - ECO round 1
     - 20 ps
     - 8 ps
     - Its own route, down to what round 2 can repair (33 ps of setup lost in final 10)
   * - ECO round 2
     - 25 ps
     - 12 ps
     - Its route of every wire (22 ps of setup and 7.8 ps of hold lost in final 10)
   * - Swap stage
     - 15 ps
     - 5 ps
     - Sign-off extraction and the spread between builds (11.4 ps at detailed route)

These stage rules serve the same end.

- The global route stage runs up to three repair rounds and keeps the best of them by setup WNS, then TNS. Every round ends with its own antenna repair and a saved database, so the kept round is complete. The rounds stop on their own figures only (setup and hold met, or TNS improved by less than 30% in a round) and never on elapsed time, so that builds at the same thread count run the same rounds. In final 10 round 2 ended at -32.0 ps after round 1's -23.8 ps, and the stage, which then kept its last round, handed on the worse one. Each round runs in two OpenROAD sessions: the first routes the whole design, repairs on that route's parasitics and legalises, and the second, a fresh session on the first's database, mirrors cells, routes the whole design again, repairs antennas and saves the round. ``optimize_mirroring`` at the end of the stage's one long session parted two builds of final 11 in round 1, while in fresh sessions it gave the same database each time; the clock tree stage runs it in a session of its own for the same reason. A later round's first session routes the saved round again, since a database holds no global route.
- ECO legalisation keeps one site clear on either side of new and changed cells, so that no new cell abuts an untouched one.
- The ECO rounds time the nets that their repair touches on placement estimates with 1.3 times the platform's wire resistance and capacitance per micron (``eco_wire_rc_scale``). On final 12's round 1 the nets that the round rerouted came out with 1.25 times the estimated wire capacitance (1.30 for nets of two to four pins) and 1.40 times the estimated resistance, so the repair had read paths through them as faster than they were routed. On the same database round 1 with the scaled estimate routed at -16.1 ps against the platform's estimate's -35.2 ps, for a plan of +19.5 ps against +20.0 ps (the run record "ECO round estimates against extraction").
- A net is timed on its estimate from the moment that the repair touches a cell on it, even when its pins stay the same (a resized or threshold-swapped driver or load). After each repair the ECO rounds therefore give every net whose pins are unchanged its extracted parasitics back, keep estimates only on the nets that the repair made or reconnected, and repair again, twice (``eco_restore_passes``). On final 12's round 1 the plan then read +4.3 ps after the first repair where it had read +19.5 ps, and the further repairs took it back to +20.0 ps. The route of a plan made so has not yet been measured.
- Each ECO route removes, besides the wires of the changed nets and their neighbours, the wire of every net that would stop the router with DRT-1231. The router's first three passes work in boxes of 7 by 7 gcells (shifted by 0, 2 and 5 gcells) and keep the wires of unchanged nets. A kept wire with a vertex exactly on a box edge inside one of its own pins makes the box beyond the edge take that pin, and when none of the pin's access points lies in that box the router stops. Final 11 showed it on all three stops of its first ECO round (two scan-enable pins and one scan-input pin, none touched by the repair, each with its kept wire's vertex on a box edge), while the cells' neighbours, places and preferred access points were unchanged. The same route also compares every kept pin's preferred access point before and after a new pin access and removes the wire of a pin whose point moved (one pin of 334,383 in final 11's round 1). Both rounds take the same tries: the changed nets first, then their neighbours as well, then every wire. A first try that ends with violations is saved with its violation report, and a second try starts from its routed database: it removes the wires of the nets that each violation names and of every net on the standard cells within 2 um of it, and routes them again around the kept rest. A second try that ends with violations, or any try that fails in another way, is followed by the route of every wire, and only a failed route of every wire stops the stage. In final 12 the first try of round 2 ended after all its passes with one violation (M2 spacing between a net and the write-back macro's edge), and the route of every wire then followed, since the second try from the routed database came later; a probe of that second try with this violation on final 12's round 1 database routed clean in 20 minutes (the run record "Final 12").

Power and IR drop
-----------------

The SRAM power figures of the specification are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram_256x128``
     - 8
     - 2.5
     - 20.0
   * - ``fakeram_32x46``
     - 8
     - 0.6
     - 4.8
   * - ``fakeram7_64x28``
     - 2
     - 0.4
     - 0.8
   * - ``fakeram7_64x256``
     - 1
     - 2.0
     - 2.0
   * - Total
     -
     -
     - 27.6

The clock and the logic at the workload's activity come on top. The flop clock pins alone add about 8.6 mW at 16,500 flops, about 10.6 mW at the recomputed count, before gating. The IR check therefore uses the power of the workload run and not the SRAM figures alone.

The static drop limit is 2.5% of 0.63 V, 15.75 mV, on VDD and on VSS each. The SRAMs and the flop clock pins alone take about 38 mW, or about 61 mA, so the grid from the M9 pins to the worst cell must stay near 0.26 ohm on each rail. The data macros draw 20 mW along one row, and the M5 straps over them land on their M4 power pins directly.

The grid runs from the M9 and M8 pins through M7 straps (0.544 um every 5.4 um) to the M6 straps, and from M6 through the M5 straps to the M2 and M1 rails. Over the macros the M5 straps are 0.216 um wide every 1.08 um. In the first routed design M6 reached M8 only through stacked vias on the M5 straps, and the static drop was 9.1% on VDD, worst at the tag macros in the bank channels. A grid analysis of that placement with the same power assumptions for both grids gave 8.0% for it and 1.8% for the present one.

Throughput
----------

Each port has one slot, and each bank looks up one request per cycle. A slot whose bank is busy blocks its port, as in an input-queued switch with one buffer per input. For four ports over four banks with uniformly random bank choice, saturation is 0.655 accesses per bank per cycle, so about 2.62 accesses per cycle. That is 9% above the 2.4 target.

- A slot is refilled in the cycle it is granted, because ready includes the slot's own grant. Without that, throughput falls to 1.82.
- Forced bubbles come only from misses. A workload whose footprint fits the cache stops missing once warm and keeps the full 2.62.
- At saturation 4 - 2.62 = 1.38 XQ cycles per cycle are idle over the four banks, so bank work normally finds a free cycle long before it forces a bubble.

Cell and flop budget
--------------------

The budget is the frozen RTL at four MSHRs per bank. Its flat synthesis (``flow/synth.tcl``) has 72,090 standard cells besides the 19 macros, 21,369 of them flops and 374 of them clock gates, in 11,746 um2. The first budget came to about 20,300 flops and 55,000 cells at six MSHRs per bank, near the requirement's estimate of 50,000 cells. It was short in two places:

- The host port has 3,372 flops against 1,400 in the first budget. Its write-back buffer alone holds 2,299, mostly the 32 line addresses (704 bits) and a 256-bit word pair staged for each bank (1,024 bits), because the buffer macro has no bit mask.
- The logic is about 2.4 cells per flop against about 1.7. The lookup pipelines and the response select of the east column are the densest, at six to seven cells per flop, because they steer 128-bit words with few registers of their own (word select in the banks, the bank-to-port crossbar in the east column).

Cells by unit at synthesis (bank 0 shown, the other banks are within two cells of it):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Macros
   * - West column
     - 2,935
     - 748
     - 4
     -
   * - Bank: lookup pipeline and macro wrappers
     - 3,540
     - 455
     - 5
     - 4
   * - Bank: park queue
     - 4,282
     - 1,898
     - 11
     -
   * - Bank: MSHR file
     - 2,055
     - 430
     - 8
     -
   * - Bank: line state
     - 1,365
     - 352
     - 32
     -
   * - Bank: fill buffer
     - 2,096
     - 512
     - 2
     -
   * - Four banks
     - 53,347
     - 14,588
     - 232
     - 16
   * - East column
     - 4,018
     - 544
     - 4
     -
   * - Host port: write-back buffer
     - 7,018
     - 2,299
     - 41
     - 1
   * - Host port: AXI channels and fill distribution
     - 6,205
     - 1,073
     - 10
     -
   * - Translator
     - 7,079
     - 1,760
     - 75
     - 2
   * - Control
     - 883
     - 278
     - 6
     -
   * - AHB slave
     - 196
     - 78
     - 2
     -
   * - Reset synchronisers (four) and top level
     - 41
     - 8
     -
     -
   * - Sum of the units
     - 81,722
     - 21,376
     - 374
     - 19
   * - Flat synthesis
     - 72,090
     - 21,369
     - 374
     - 19

The four banks hold about two thirds of the cells, and their park queues a fifth. The unit figures come from ``flow/synth_units.tcl`` (commit ebbd9c0, run as ``RTL_FILES="$(ls rtl/*.sv)" UNITS_DIR=build/units yosys -c flow/synth_units.tcl``), which repeats the synthesis with each unit kept as a module of its own and writes ``synth_units.tsv``. Inside a bank the park queue, MSHR file, line state and fill buffer are kept apart, and inside the host port its write-back buffer. Nothing is optimised across those boundaries, so the units add up to 13% more cells than the flat netlist, while the flops agree within seven.

After synthesis
~~~~~~~~~~~~~~~

The flow adds about 31,000 standard cells after synthesis, and the tap cells besides. The figures are those of final 2 (flow commit 53e6ad0), counted with taps and without fill and macros:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after it
     - Added
     - What is added
   * - Synthesis
     - 72,090
     -
     -
   * - Floorplan
     - 79,609
     - 7,519
     - Tap cells
   * - Placement
     - 91,903
     - 12,294
     - Tie cells, scan muxes, port buffers and repair buffers, less the synthesis buffers (below)
   * - Clock tree
     - 108,619
     - 16,716
     - 2,160 clock gate clones (374 gates become 2,534), 235 leaf drivers, the tree buffers, 11 delay buffers at the ``fabric_clk`` root, setup repair and hold buffers
   * - Global route
     - 110,792
     - 2,173
     - Setup and hold repair on global-route parasitics
   * - Detailed route and final
     - 110,792
     - 0
     - Fill only

Final 4 (RTL commit 01cc8b7, the park queue change after the freeze) has 74,168 cells at synthesis by the sign-off count and 104,344 standard cells in its final netlist, without taps, fill and macros. Its ECO stage, on the routed database, added 227 buffers for slew, 81 repeaters by slew, 4 buffers for setup and 224 hold buffers, and resized 139 cells (the run record "Final 4"). Final 5 has 104,746: its second ECO round added 5 clock buffers for port registers, 10 buffers for slew, 25 repeaters and 46 chain repeaters by slew, 9 buffers for setup, 1 clone and 306 hold buffers, and resized 95 cells; the swap stage then moved 51 cells to LVT (the run record "Final 5"). Final 8, the signed-off release, has 104,809: its second ECO round added 5 clock buffers for port registers, 145 repeaters by slew before any repair, 9 buffers for setup, 1 clone and 305 hold buffers, and resized 92 cells; the swap stage then moved 13 cells to LVT (the run record "Final 8"). Final 10, built by one ``make signoff`` from a clean checkout and released as 1.2, has 105,072, with the same 74,168 at synthesis: its second ECO round moved or added 657 cells, among them 141 repeaters in chains and clock buffers ahead of 40 early port registers, and the swap stage moved 32 cells to LVT (the run record "Final 10: one make signoff from a clean checkout"). Final 14, the first layout of the RTL with the three post-release mends and the spare cells, has 109,945, with 76,502 at synthesis: its second ECO round moved or added 2,608 cells, among them 281 slew repeaters in groups and chains and 30 clock buffers ahead of 328 early port registers, and the swap stage moved none (the run record "Final 14").

The placement stage was counted again on a placement of the present flow (flow commit 9bc817e), which has 85,521 standard cells against 84,384 in final 2:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Synthesis
     - 72,090
   * - Synthesis buffers removed
     - -5,281
   * - Tie cells, one for each tied pin (3,323 of them on the unused set input of a flop with asynchronous reset)
     - +3,387
   * - Scan: 18,017 flops swapped one for one for their scan twins, an AO22 scan mux for each of the 3,352 flops with asynchronous reset, which have no scan twin, and one ``scan_en`` inverter
     - +3,353
   * - Lockup latch
     - +1
   * - Port buffers
     - +1,981
   * - Buffers of electrical and setup repair
     - +9,990
   * - Placed
     - 85,521

Routed, the block has 103,273 standard cells besides the taps, with 2,026 hold buffers among them, and 110,792 cells besides fill. We plan on these figures, about 72,000 cells at synthesis and about 103,000 routed, well above the requirement's estimate of 50,000. The spare cells add about 1,000 more at placement (see Metal-only fixes). The synthesised netlist is well within the sign-off size check, which allows 1.5 times the locked figure of 100,000 cells.

Miss registers per bank
~~~~~~~~~~~~~~~~~~~~~~~

``MSHRS_PER_BANK`` is 4, and 4 to 8 are allowed. Miss throughput scales with it, as the reference shows for its own MSHR count (Section VI-D, Number of MSHRs). A step of one MSHR per bank also moves the park depth by one, so it changes about 4 x (95 + 165) = 1,040 flops. The host port can keep a read on AXI for every pending miss of a bank, so each added MSHR lets one more miss overlap the host latency.

The first synthesis with six MSHRs per bank gave 80,836 cells and 23,506 flops, and with four it gave 72,051 cells and 21,335 flops, so one step of one MSHR per bank costs about 4,400 cells. Four is the smallest allowed value and the nearest to the requirement's estimate of 50,000 cells, and the budget above is set at four. No function was cut to come closer to the estimate.

Estimates
---------

The kit's SRAM views are typical only, and we derate them by 10% at every corner. These figures therefore rest on estimates:

- the TC and DR paths and the XQ and DA setup at the macro pins, and so the worst hit-path slack of every bank,
- hold at the macro inputs and the repair it needs,
- SRAM power, and the IR drop that includes it.

Everything reported from these carries the mark of an estimate.
