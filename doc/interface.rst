Isopod-HMB interface
====================

Isopod-HMB caches the host memory buffer of the SSD controller. The command front end sends 16-byte reads and writes by host-buffer offset on four west request ports, and the flash back end receives every answer on the east response port of the same number. Misses and write-backs go to host memory over an AXI4 master on the north edge. Firmware configures the block over an AHB-Lite slave on the south edge.

Everything here is seen at the ports of ``isopod_hmb`` and is the contract that the testbench checks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz (1111 ps). Request, response and AXI ports are synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Released in the fabric domain on the second ``fabric_clk`` edge after it rises, and in the core domain on the second ``core_clk`` edge after that. ``fabric_clk`` must run for the core domain to leave reset.
   * - ``fabric_clk``
     - in
     - Fabric clock, 300 MHz (3333 ps), asynchronous to ``core_clk``. The AHB-Lite port is synchronous to it.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low, asynchronous assertion. Released inside the block on the second ``fabric_clk`` edge after it rises.

West request ports
------------------

There are four request ports, p = 0 to 3. A request is accepted on a rising edge of ``core_clk`` at which ``req<p>_valid`` and ``req<p>_ready`` are both high. ``req<p>_ready`` does not depend on ``req<p>_valid``, and the sender may hold ``req<p>_valid`` low for any number of cycles. A request that has not been accepted may be changed or withdrawn.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req<p>_valid``
     - in
     - 1
     - Request present
   * - ``req<p>_ready``
     - out
     - 1
     - Request can be accepted
   * - ``req<p>_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``req<p>_tag``
     - in
     - 4
     - Returned with the response
   * - ``req<p>_offset``
     - in
     - 28
     - Host-buffer byte offset. Bits 3:0 are ignored, so an access is one aligned 16-byte word.
   * - ``req<p>_wdata``
     - in
     - 128
     - Write data. A write replaces the whole word. Ignored for a read. Byte k of the word (offset + k) is bits 8k+7:8k, here and in ``rsp<p>_rdata``, as on the AXI data bus.

East response ports
-------------------

Port p answers the requests accepted on west port p. A response is one cycle with ``rsp<p>_valid`` high. There is no ready, because the back end always accepts.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp<p>_valid``
     - out
     - 1
     - Response present for one cycle
   * - ``rsp<p>_write``
     - out
     - 1
     - 1 for a write acknowledgement, 0 for read data. It is the request's write bit, also with ``rsp<p>_error``.
   * - ``rsp<p>_error``
     - out
     - 1
     - The request failed and changed nothing (see Errors)
   * - ``rsp<p>_tag``
     - out
     - 4
     - Tag of the request
   * - ``rsp<p>_rdata``
     - out
     - 128
     - Read data. Zero for a write acknowledgement and for an error.

Every accepted request gets exactly one response, unless a core reset discards it. The sender must not have two requests with the same tag outstanding on one port, because responses are matched by tag.

Hit latency
~~~~~~~~~~~

Cycle 0 is the cycle of the accepting edge. A request that hits, and a request that is answered with an error for its offset, is answered with ``rsp<p>_valid`` high in cycle 5 + w, where w is the number of cycles that the request waited for its bank. w is 0 when no other port addresses the same bank and the bank takes no forced bubble for its own work. w is at most 4, so the latency is at most 9 cycles, the same bound for every bank.

A request hits when its line is valid in the cache, no miss of that line is pending and no request to that line is waiting in the bank. Every other request is a miss, and its response comes later, by tag and in any order relative to other responses of the port. A line filled by a miss hits once its tag is installed, which follows the answers to its merged reads. Until then a request to it is a miss.

Address map of the cache
~~~~~~~~~~~~~~~~~~~~~~~~

The line address is ``offset[27:6]`` (64-byte lines), the bank is ``offset[7:6]`` and the set is ``offset[12:8] ^ offset[17:13]``. The cache holds 32 KiB: four banks of 32 sets and four ways. A victim is chosen by tree pseudo-LRU among the ways that no pending miss of the set has reserved, and invalid ways are taken first, the lowest-numbered one first. A line that a fill installs while requests to it are waiting keeps its way until each of those requests has been looked up again, so they complete without another fill of the line unless a tag parity error invalidates it. The mapping is visible only in timing and in which lines stay resident, never in data.

Ordering
~~~~~~~~

- Requests of one port to one line take effect in acceptance order. A read returns the data of the latest write to its word that the same port had accepted before it, unless a write from another port came between them as below.
- Requests from different ports to one word take effect in the order in which their banks look them up. That order is not specified between requests that are outstanding at the same time. A read returns the initial value or the data of one write to its word that was accepted before the read's response, and never a mixture.
- A write is acknowledged only once later reads from any port will see it, or a newer write.
- No host read of a line overtakes a pending write-back of that line, so data written back is never replaced in the cache by older host data.

Initial contents
~~~~~~~~~~~~~~~~

A read of a word that was never written through the block since the last enable returns the host memory's data at the translated address.

North AXI4 master
-----------------

The AXI4 master belongs to the core clock domain. Every read is a two-beat burst of 256 bits at a 64-byte aligned address (``axi_arlen`` = 1). Every write is a two-beat burst of a whole 64-byte line with all byte lanes enabled. The ports that AXI4 allows to be left out (size, burst, strobes, lock, cache, protection, QoS, region and user) are left out, so the interconnect uses AXI4's defaults: full-width beats, incrementing bursts and all strobes set.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - Read address handshake
   * - ``axi_arid``
     - out
     - 4
     - Bank number 0 to 3 for a fill, 4 for a descriptor fetch
   * - ``axi_araddr``
     - out
     - 64
     - Host byte address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - Always 1 (two beats)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - Read data handshake
   * - ``axi_rid``
     - in
     - 4
     - ID of the read
   * - ``axi_rdata``
     - in
     - 256
     - Beat data. The first beat carries bytes 0 to 31 of the line.
   * - ``axi_rresp``
     - in
     - 2
     - SLVERR or DECERR fails the read
   * - ``axi_rlast``
     - in
     - 1
     - Last beat
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - Write address handshake
   * - ``axi_awid``
     - out
     - 4
     - Always 5
   * - ``axi_awaddr``
     - out
     - 64
     - Host byte address, 64-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - Always 1 (two beats)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - Beat data, bytes 0 to 31 first
   * - ``axi_wlast``
     - out
     - 1
     - Last beat
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - Write response handshake
   * - ``axi_bid``
     - in
     - 4
     - ID of the write
   * - ``axi_bresp``
     - in
     - 2
     - SLVERR or DECERR fails the write-back

The slave may reorder read data between IDs and interleave their beats. Reads with the same ID return in issue order. Up to 32 write-backs, one descriptor fetch and one read for each pending miss of a bank may be outstanding. A bank holds ``MSHRS_PER_BANK`` pending misses, which is 4 in this build, so at most four reads of one bank are outstanding. ``axi_awvalid`` may be raised before or after ``axi_wvalid``, and the slave may accept either first.

South AHB-Lite slave
--------------------

The register slave is synchronous to ``fabric_clk``. It supports 32-bit single transfers. The registers take the word addresses 0x00 to 0x20. A transfer with ``ahb_hsize`` other than 2 (word), or to any other address, gets an ERROR response. The slave inserts wait states while each access crosses to the core clock and back, typically 3 to 5 fabric cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address within the register map
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ or SEQ starts a transfer; IDLE and BUSY are answered OKAY with no wait state
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready, from the slave that owns the data phase. An address phase ends at every edge where it is high, also while the fabric domain is in reset.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - High when no transfer of this slave is in its data phase. Low for wait states and in the first cycle of an ERROR response. During the fabric reset it is high unless a transfer of this slave is held (see Resets).
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR, with the usual two-cycle response

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - 0 ``enable``
     - RW
     - 0
     - 1 loads the descriptor list and opens the ports. 0 flushes and closes them.
   * -
     -
     - 1 ``flush``
     - W1
     - 0
     - Writing 1 while the ports are open starts a flush. Reads as 0.
   * -
     -
     - 2 ``inject_tag_parity``
     - RW
     - 0
     - Tag words written while this bit is set are stored with their parity bits inverted. The bit clears itself one or two cycles after the first such write, so more than one tag word can be affected.
   * -
     -
     - 3 ``inject_base_parity``
     - RW
     - 0
     - The next chunk base written by a load is stored with its parity bits inverted. Clears itself after that write.
   * - 0x04
     - ``STATUS``
     - 0 ``open``
     - RO
     - 0
     - The west ports accept requests
   * -
     -
     - 1 ``loading``
     - RO
     - 0
     - The descriptor list is being fetched
   * -
     -
     - 2 ``flushing``
     - RO
     - 0
     - A flush or a disable is in progress
   * -
     -
     - 3 ``disabled``
     - RO
     - 1 after core reset
     - ``enable`` is 0, the cache is empty and the host port is idle
   * -
     -
     - 8 ``load_error``
     - W1C
     - 0
     - The last load failed. Sticky.
   * -
     -
     - 9 ``flush_done``
     - W1C
     - 0
     - A flush has completed. Sticky.
   * -
     -
     - 10 ``parity_error``
     - W1C
     - 0
     - A tag or chunk base failed its parity check. Sticky.
   * -
     -
     - 11 ``writeback_error``
     - W1C
     - 0
     - A write-back got an error response or was dropped. Sticky.
   * -
     -
     - 12 ``fill_error``
     - W1C
     - 0
     - A fill got an error response or was failed. Sticky.
   * - 0x08
     - ``LIST_ADDR_LO``
     - 31:6
     - RW
     - 0
     - Host address bits 31:6 of the descriptor list. Bits 5:0 read as 0.
   * - 0x0C
     - ``LIST_ADDR_HI``
     - 31:0
     - RW
     - 0
     - Host address bits 63:32 of the descriptor list
   * - 0x10
     - ``LIST_COUNT``
     - 6:0
     - RW
     - 0
     - Number of descriptors, 1 to 64
   * - 0x14
     - ``HIT_COUNT``
     - 31:0
     - RO, write clears
     - 0
     - Requests that hit at their first lookup. Wraps.
   * - 0x18
     - ``MISS_COUNT``
     - 31:0
     - RO, write clears
     - 0
     - Requests that did not hit at their first lookup, errors at that lookup excluded. A miss whose fill fails later is counted. Wraps.
   * - 0x1C
     - ``MAPPED_PAGES``
     - 16:0
     - RO
     - 0
     - Total size of the loaded list in 4 KiB pages. Reads 0 from the start of a load until it completes, and after a failed load. A flush or a disable leaves it unchanged.
   * - 0x20
     - ``REVISION``
     - 31:16 ``part_number``
     - RO
     - 0x4842
     - Part number of the block
   * -
     -
     - 15:8 ``base_revision``
     - RO
     - 0x13
     - Release of the base layers, major in bits 15:12 and minor in bits 11:8. 0x13 is release 1.3.
   * -
     -
     - 7:0 ``metal_revision``
     - RO
     - 0x00
     - Incremented by each metal-only fix

Unused bits read as 0 and ignore writes. ``LIST_ADDR_LO``, ``LIST_ADDR_HI`` and ``LIST_COUNT`` are read only when a load starts. ``HIT_COUNT`` and ``MISS_COUNT`` are cleared only by a write to them or by a core reset, and keep their values through a flush, a disable and a load.

The sticky error bits of ``STATUS`` are set no later than the points below, and an AHB read of ``STATUS`` whose address phase ends later returns them:

- ``load_error`` at most 6 core cycles after the last R beat of the failing descriptor read.
- ``writeback_error`` at most 2 core cycles after the failing B response, and one cycle later for each write-back ahead of it that was dropped for a base parity failure and is not yet released.
- ``fill_error`` and ``parity_error`` before the first ``rsp<p>_error`` that the failure causes. A failing fill beat can wait in the host port for a bank's fill buffer, so no delay from the beat is given.

``REVISION`` is a constant of the layout and reads 0x48421300 in this one. Neither reset changes it, and a write is answered OKAY and has no effect. Each of its bits is driven by its own tie cell, with a tie of the other polarity placed beside it, so a metal-only fix can change any bit of the register. Firmware reads ``metal_revision`` to see whether a metal-only fix is present.

Descriptor list and translation
-------------------------------

The list holds ``LIST_COUNT`` descriptors of 16 bytes each, in host memory at the list address.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Description
   * - 7:0
     - ``base``
     - Host byte address of the chunk. Bits 11:0 are ignored (4 KiB aligned).
   * - 11:8
     - ``pages``
     - Chunk size in 4 KiB pages, 1 or more
   * - 15:12
     -
     - Ignored

The chunks are laid end to end in the offset space: chunk 0 starts at offset 0 and chunk i at the sum of the sizes of chunks 0 to i - 1. An offset whose page (``offset[27:12]``) is at or beyond ``MAPPED_PAGES`` is out of range. The host address of an offset in chunk i is ``base(i) + offset - start(i)``.

The block fetches the list in 64-byte reads (four descriptors each) with ID 4. A load fails, sets ``load_error`` and leaves the ports closed when a read returns SLVERR or DECERR, when ``LIST_COUNT`` is 0 or above 64, when a descriptor has 0 pages, or when the total exceeds 65,536 pages.

Operation
---------

Enable and load
~~~~~~~~~~~~~~~

Writing ``enable`` from 0 to 1 while ``disabled`` is set starts a load. ``loading`` is set until the list is in, then ``open`` is set and the ports accept requests. The cache starts empty. If ``enable`` is written to 1 while a disable is still in progress, the load starts once ``disabled`` is set. After a load error the ports stay closed until ``enable`` is written to 0 and then to 1 again, and none of ``open``, ``loading``, ``flushing`` and ``disabled`` is set until ``enable`` is written to 0. If ``enable`` is written to 0 while a load runs, the load first ends, with ``load_error`` if it fails, and then the disable sequence runs. The ports do not open.

Flush and disable
~~~~~~~~~~~~~~~~~

A flush closes the ports, answers every outstanding request, writes back every dirty line, waits for the write response of every write-back, invalidates the cache, sets ``flush_done`` and opens the ports again. ``flush_done`` is set only after every write-back has been answered, so ``writeback_error`` is final when ``flush_done`` is seen. No request is accepted after the AHB write that starts a flush or a disable has completed, until the ports open again.

Writing ``enable`` to 0 runs the same sequence and then sets ``disabled`` instead of reopening. A later enable starts from an empty cache with the list that is then programmed.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Seen at the ports
   * - Offset out of range
     - ``rsp<p>_error`` at the hit latency. Nothing changes and no counter counts it.
   * - Fill answered with SLVERR or DECERR
     - Every request waiting for that line gets ``rsp<p>_error``. These are the reads merged into its miss and every request parked on the line, including one that waits only behind another parked request of the line. A request accepted 9 or more cycles before the last beat of the failing read and not answered by then is one of them. A request of the line accepted 110 or more core cycles after the last of these error responses is answered from a new fill, and one accepted earlier may fail as well. The line is not installed. ``fill_error`` is set.
   * - Write-back answered with SLVERR or DECERR
     - ``writeback_error`` is set. The host copy of the line is lost. A fill of the same line that was held behind the write-back fails as above. A fill of that line that reaches the host port after the error response reads the host's old copy and returns it without an error.
   * - Tag parity failure in a valid way of the looked-up set
     - The request gets ``rsp<p>_error`` at the hit latency. The failing way is invalidated without a write-back, because its address cannot be trusted, so its dirty data is lost. ``parity_error`` is set.
   * - Chunk base parity failure at a fill or a write-back
     - The fill fails as above, or the write-back is dropped and ``writeback_error`` is set. ``parity_error`` is set. No AXI transfer is made with the failing base.

Resets
------

No port accepts a transfer while the logic behind it is in reset. ``req<p>_ready`` is low while the core domain is in reset and until the next load completes.

The AHB slave cannot refuse an address phase, because it ends at every edge where ``ahb_hready`` is high, and that comes from the slave that owns the data phase. The slave therefore records every address phase, also in reset. A transfer to it whose address phase ends while the fabric domain is in reset is held in its data phase with wait states until the slave has left reset and the access has crossed to the core and back. As AHB-Lite asks of a slave in reset, ``ahb_hreadyout`` stays high during the fabric reset except while such a transfer is held. At power-up both resets must be asserted together, and ``ahb_hreadyout`` is defined from the third ``fabric_clk`` edge after that.

Core reset alone
~~~~~~~~~~~~~~~~

The cache, the pending misses, the waiting requests, the configuration and the counters are cleared, and every outstanding request is discarded without a response. All AXI state is abandoned, so the AXI slave must be reset together with the core domain. ``rsp<p>_valid`` is low during the reset. ``STATUS`` reads ``disabled`` after it. The fabric domain keeps running. It sees the core reset at the second ``fabric_clk`` edge after ``core_rst_n`` falls, and the core running again at the second ``fabric_clk`` edge after the core domain has left reset. In between, AHB transfers complete with an ERROR response. The core domain leaves reset only after the fabric side has seen the reset, so this holds for a reset pulse of any width. The core performs no register access that was pending when it left reset. A transfer in its wait states when ``core_rst_n`` falls is answered ERROR unless its access has already completed. If the core had performed such a write before the reset asserted, the reset clears the register again.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Only the AHB slave and its side of the crossing are reset. The cache keeps running and the configuration is kept. A register write that was in flight when the reset asserted either takes effect whole or not at all, and never as a mixture of old and new bits. The core side sees the fabric reset at the second ``core_clk`` edge after ``fabric_rst_n`` falls and captures no request after that edge. The held address and write data do not change before the slave has left reset, so a request captured before that edge is performed whole.

A transfer of this slave that is in its data phase when ``fabric_rst_n`` falls is answered ERROR. ``ahb_hresp`` rises and ``ahb_hreadyout`` falls at once, and ``ahb_hreadyout`` rises again at the next ``fabric_clk`` edge. A transfer already in the second cycle of an ERROR response keeps that cycle, with ``ahb_hreadyout`` and ``ahb_hresp`` high, and ends at the next ``fabric_clk`` edge.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB transfer may be presented while ``fabric_rst_n`` is low or in the first ``fabric_clk`` cycle after it rises. Its address phase ends at the first edge where ``ahb_hready`` is high, and the slave then holds it with ``ahb_hreadyout`` low. The access starts at the third ``fabric_clk`` edge after ``fabric_rst_n`` rises and completes normally, with the usual wait states. Nothing of it reaches the registers before that edge, so a write presented during the reset takes effect once, after the release, and a read returns the register. A transfer that is held while the core domain is in reset is answered ERROR at once.

An AHB transfer presented while ``core_rst_n`` is low or in the first ``fabric_clk`` cycle after it rises completes with ERROR, whatever the width of the reset pulse, and has no effect on the registers. Transfers complete normally again once the fabric side sees the core running.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Must be 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Makes the reset synchronisers pass their pins. Must be 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs

In shift mode both clock ports carry the 100 MHz shift clock and ``scan_en`` and ``test_mode`` are 1.
