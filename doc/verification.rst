Verification
============

The testbench checks the block at its ports against the interface specification. It was written from the specification, not from the RTL. A reference model (``model/hmb_model_pkg.sv``) holds the host memory, the chunk list and the value of every word, and follows the ordering rules of the specification. The scoreboard checks every response for tag, write flag, error flag and data, and at the end checks that every accepted request was answered exactly once, except those that a core reset discarded. The model also records each fill that the host fails, and the scoreboard then requires an error of every request of that line that was accepted 9 or more cycles before the failing beat and was still waiting for it.

The AXI slave model reorders read data between IDs, interleaves the beats of different IDs, has random and programmable latency on every channel, and answers SLVERR on chosen fills, write-backs and descriptor reads. A directed test can instead hold every ready high and return each read at a fixed latency, with its two beats back to back. It also checks the host side: channel stability, burst lengths, IDs and bank numbers, that no fill overtakes a pending write-back of its line, and that every write-back carries only values its word has held.

In most runs the block is the only slave on its AHB bus, so its ``ahb_hready`` input is its own ``ahb_hreadyout``. For ``test=ahb_shared_bus`` the testbench adds a second slave, which holds one word and inserts a set number of wait states, and an interconnect that returns the HREADYOUT of the slave owning the current data phase. HREADY is high when that data phase is an IDLE, so an address phase to the block can end while the block is in reset. In every run the block's ``ahb_hreadyout`` must be high at every fabric edge at which no transfer of the block is in its data phase, in the fabric reset too.

Runs
----

The sign-off tool runs the bench with Verilator, once per run, and takes at most twelve runs. The three seeds of ``test=random`` therefore share one run, each seed starting from a new reference model and both resets. All twelve runs take about 5 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=hit_latency``
     - A hit to every bank from every port, read and write, exactly 5 cycles uncontended. Four simultaneous hits to one bank take 5, 6, 7 and 8 cycles. Out-of-range errors at 5 cycles. Ready does not follow valid.
   * - ``test=workload``
     - 16 KiB footprint, four ports always valid, 25% writes, a 4,000-cycle window after warm-up. Prints ``accesses_per_cycle`` and the window for power.
   * - ``test=misses``
     - Clean and dirty victims, merges of four reads, writes to a pending line, six writes to one pending line from four ports, two misses in one set filled in either order, write then read of one word from one port on a pending line, a full write-back buffer, a burst of write misses. A read of a filling line in each of the 8 cycles from its last fill beat on, with the line's MSHR in every entry of every bank and the bank's next fill waiting behind it.
   * - ``test=contention``
     - Parked retries and merged answers under a four-port hit stream, the starvation pattern of the second review, a fill arriving under a four-port stream to its bank.
   * - ``test=flush``
     - Flush in mid-traffic with a slow write-response channel, flush when quiet, flush with a failing write-back, disable and re-enable with a new list, enable written during a disable.
   * - ``test=errors``
     - Fetch error, counts 0 and 65, a zero-page chunk, totals over 65,536 pages, a 64-chunk list across a 4 KiB page, fill errors with merged and parked requests in every bank, write-back errors with the refill held in every bank, tag and base parity injection, out-of-range requests followed by a flush.
   * - ``test=resets``
     - Core reset in mid-traffic and during an AHB read, ERROR while the core is in reset, a write in the first cycle after release, fabric reset during register writes, the exact fabric release edge. With ECO round 3's bench patch, core reset pulses of 1 to 12 core cycles around a write, and a fabric reset in the second cycle of an ERROR response (see below). AHB transfers presented during a fabric reset and in the first fabric cycle after it, each accepted at the third fabric edge after the release. A flush written during a fabric reset under four-port traffic, with the ports accepting and hits answered until the release.
   * - ``test=parked_errors``
     - In every bank, with every MSHR busy, a write parks for want of one and a read and a write of the same line park behind it, from its own port and another. The write's retry allocates the line's MSHR, one more request parks on that MSHR, and the fill fails. All four must get an error, and a read sent afterwards must not.
   * - ``test=registers``
     - Reset values, writable bits, unmapped addresses and wrong sizes, IDLE and BUSY transfers, counters under traffic, write-one-to-clear bits.
   * - ``test=random`` with ``seeds=3``
     - Seeds 1, 2 and 3 in turn. Every phase of the other runs in random order with reordering hosts and random fill and write-back errors.
   * - ``test=set_conflict``
     - Nine write misses to nine lines of bank 1, set 10, from ports 0 to 2 over 7 cycles into an empty cache, with every AXI ready high, both read beats 4 cycles after the AR and B 1 to 20 cycles after the last W beat. All nine must be acknowledged within 500 cycles, each line must be filled exactly once, and the data must read back. The same pattern at fixed read latencies of 1 to 8 cycles, with a flush between cases. Then random reads and writes from all ports to 7, 8 and up to 12 lines of one set, each case answered within 1,000 cycles.
   * - ``test=ahb_shared_bus``
     - Back-to-back transfers of the block and a second slave with 0 to 2 wait states. Writes and reads of ``LIST_ADDR_HI`` whose address phase ends during a fabric reset, released 1 or 2 cycles later, and ones presented in the first cycle after the release whose address phase ends at the first or second edge after it. Each transfer sits behind an IDLE cycle or a transfer of the other slave and is followed directly by a read of the register. Each must complete with OKAY, a write must take effect exactly once and a read must return the register's value. The core reset stays high.

Results
-------

All twelve runs pass on the RTL of commit 3dcbf02. Of that list, ``test=set_conflict`` and ``test=ahb_shared_bus`` fail on the RTL of commit d844475 and the other ten pass (below). With the three seeds of ``test=random`` as separate runs, all twelve runs of the earlier list pass on the RTL of commit 01cc8b7. ``test=parked_errors`` failed on the frozen RTL of commit 8c4f304, and the park queue was changed for it (below). The workload gives 2.63 accesses per cycle, and the worst hit of any run is 9 cycles, under four-port contention for one bank.

Sign-off (``signoff run --only lock,design,bench,coverage,mutants``) on the RTL and bench of commit 3dcbf02, with the AHB input copy below, passes all five: 27 of 30 mutants caught over all modules and 18 of 20 in control logic, 98.8% of lines and 97.9% of branches covered. On the RTL of commit 01cc8b7 it passed with 27 of 30 and 18 of 20 caught, 98.7% of lines and 97.5% of branches. Before that change the tool judged neither coverage nor mutants, since it requires every run to pass first; on the other eleven runs and the RTL of commit 8c4f304 coverage was 98.7% of lines and 97.5% of branches. The survivors, and why no port-level test reaches them:

- ``row_lru`` never reset in one set: the pseudo-LRU bits are read only once every way of the set has been allocated, and each allocation writes them.
- The B input buffer's second entry (``take`` stuck at 1): it fills only when a B response stalls, which happens only for a write-back dropped for a bad chunk base (below).
- The first stage of the core reset's synchroniser in the fabric domain never reset: the fabric side then sees the core's release one fabric edge sooner, and its own two-flop copy follows, so the core is out of reset before the AHB slave acts on it. On the RTL of commit 01cc8b7 the third survivor was the first stage of the AHB request synchroniser never reset, which the fabric side cannot reach within two core cycles of the core's release.
- A write-back whose chunk base fails parity must make no AXI write (``!xlat_rsp_error`` stuck at 1 in ``aw_push``): no sequence at the ports reaches it, because a bad base is written only by a load, the cache is empty at every load, and every fill in that chunk fails, so no line of the chunk can become dirty.
- The tag-write branch taken in place of the tag-read branch, judged in the logic of ``xq_failed``: neither branch assigns ``xq_failed``, so the mutant is equivalent there.

One former survivor is now caught. It keeps MSHR 2 of bank 2 out of ``FILLED``, so the MSHR still takes merged reads after its fill has arrived. Such a read is answered from the fill buffer, which holds the right data, and the install simply waits for its answer. The answer goes wrong only when the read merges in the TC cycle in which the tag write of the install is in XQ. The install then retires the MSHR with the read still in its slot, the answer is issued later from the fill buffer, and by then the bank's next fill may have overwritten the buffer. No run placed a read in that one cycle with another fill queued behind, so every test passed. The ``test=misses`` case of reads around an install sweeps the read over the 8 cycles from the last fill beat, for every MSHR of every bank, with the next fill waiting. In the mutants check the read sent 2 cycles after the last fill beat of MSHR 2 of bank 2 returns a word of the next line, and the run then stops on its watchdog:

::

    ERROR at 11128.3 ns, core cycle 10007: port 0 tag 1  read of offset 009d390 accepted in cycle 9998: offset 009d390 read 3c000000200002d29dd123f545501a6d, allowed: initial 3c000000200002d3954add725c03f167

Failed fill behind a parked write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=parked_errors`` failed on the frozen RTL of commit 8c4f304, in every bank. The head write and the request that parked on the line's MSHR get their errors, but the read and the write that parked behind the head before its retry are answered without one:

::

    ERROR at 476.5 ns, core cycle 428: port 2 tag 14 write of offset 0079027 accepted in cycle 295: answered without error, but it waited for a fill of its line that failed
    ERROR at 480.9 ns, core cycle 433: bank 0: request 1 parked on a line whose fill fails: error flag 0, expected 1

That is 8 requests in the 4 banks, each reported by the model's rule and by the case itself. The cause is in the park queue. A request that parks behind another parked request of a line with no MSHR waits for nothing (``park_wait`` is 0 in ``hmb_bank``), and only the head's own wait takes the MSHR that its retry allocates. At a failed retire ``hmb_park_queue`` marks ``failed_q`` only in entries whose wait holds the retiring MSHR, so the entries behind the head keep no mark. Once the head has left with its error they retry as new lookups, miss and fetch the line again, and the new fill succeeds.

Commit 01cc8b7 marks every valid entry of the retiring line at a failed retire: the park queue compares each entry's line with the retiring MSHR's line. With it all twelve runs pass, and so does ``test=random`` with seeds 4 to 20. The frozen RTL also failed ``test=random`` with seed 6, which is not among the listed runs, by the same rule. This was the first change to the RTL after the freeze. The second added the ``REVISION`` register for metal-only fixes (commit d844475), which ``test=registers`` and ``test=resets`` read and compare with the reference model's ``revision()``, the value that the interface specification gives. With the model's metal revision set to 1 as a probe, both runs failed ("register 20 reads 48421300, expected 48421301") and the other ten passed. Final 4 was its first layout; the sign-off gate simulation passes all 24 items, test=parked_errors among them, on the final netlists of final 4, final 5 and final 8 (the run records "Final 4", "Final 5" and "Final 8").

Set conflict and shared AHB bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs fail on the RTL of commit d844475 and pass on that of commit 3dcbf02, which holds an installed line's way for its parked requests and holds an AHB transfer whose address phase ends in the fabric reset (the plan, sections Miss handling and Register crossing).

In ``test=set_conflict`` the bank refills the lines of the set in rotation. At a read latency of 4 cycles all nine writes are acknowledged, the last one about 250 cycles after the first acceptance, but eight of the nine lines are fetched two to four times. At 5 cycles only the first write is acknowledged within 500 cycles and the rotation does not end, so the run stops there:

::

    ERROR at 515.4 ns, core cycle 464: set conflict at read latency 4: the nine lines were filled 1 3 3 2 3 2 4 3 2 times, expected once each
    ERROR at 3523.4 ns, core cycle 3169: set conflict at read latency 5: 1 of 9 writes acknowledged within 500 cycles, none for offsets 06e1a7b 0498664 006fd44 018af5f 06fd456 000484f 07de548 027125f
    ERROR at 3523.4 ns, core cycle 3169: set conflict at read latency 5: the nine lines were filled 10 4 1 9 9 1 10 9 4 times, expected once each

After the first case, which follows a flush, ports 0 and 1 drop ready for one cycle after an accepted write, so four of the nine writes are accepted one cycle after the pattern's cycle. The run notes this and goes on, since ready may be low at any time. The mixed cases on 7 to 12 lines are not reached on this RTL. With the nine-line cases left out they pass on it, for seeds 1 to 4.

In ``test=ahb_shared_bus`` the transfers of both slaves pass when no reset is involved. Every case around the fabric reset fails. A write whose address phase ends during the reset, or at the first or second edge after the release, is answered OKAY and lost, and such a read returns 0 with OKAY:

::

    ERROR at 602.4 ns, core cycle 542: LIST_ADDR_HI write presented in fabric reset behind an IDLE cycle, released 1 cycle after its address phase, then a read: returned ce74208b with OKAY, expected 0efcda01
    ERROR at 1865.9 ns, core cycle 1678: LIST_ADDR_HI read presented in fabric reset behind an IDLE cycle, released 1 cycle after its address phase: returned 00000000 with OKAY, expected 2b5d6907

The block holds the data phase for 4 or 5 cycles when the address phase ended in reset and for 1 or 2 cycles when it ended after the release, and then answers OKAY without performing the transfer. Nine writes and nine reads fail in all. The block's ``ahb_hreadyout`` was never low outside a data phase of its own.

With the mended AHB slave, ``ahb_hreadyout`` is high in the fabric reset, so the checks of the other runs changed with the interface specification: the bench now requires it high at every edge without a data phase of the block, and a transfer presented in the reset ends its address phase there. ``test=resets`` also brings its 256 lines in for 1,500 cycles, in place of 300, before the fabric reset in which a flush is written, because with held ways the miss traffic had closed the ports for the whole 10-cycle window that the run checks.

Short core reset and ERROR in a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks of ``test=resets`` come with ECO round 3, in the bench patch ``eco/tb.patch``, which ``make eco-sources`` applies to a copy of the bench together with the RTL patch. The first gives core reset pulses of 1 to 12 core cycles, released at six points across the fabric period, and a write of ``LIST_ADDR_HI`` whose address phase ends at the first or second fabric edge after the release, 120 cases. After each it waits until reads get OKAY again and accepts only ERROR with the register at 0 or OKAY with the written value. It also pulses the core reset in cycles 1 to 6 of a write's data phase, 42 cases, where ERROR must leave 0 and OKAY may leave 0 or the written value. The second finds the first cycle of an ERROR response, drops ``fabric_rst_n`` 0.3, 1.65 or 3.0 ns later for 1 to 3 fabric cycles, and requires HREADYOUT and HRESP high at the next edge and HREADYOUT high after it, for five causes of ERROR, 45 cases. The run then takes 24 us of simulation in place of 9 us.

Both checks fail on the RTL in ``rtl/`` and pass on the patched RTL (the run record "Final 15"). The bench rounds its delays to 1 ps, so its core period is 1.112 ns and three core cycles never fit between two fabric edges; the sweep therefore holds a pulse of 2.9 cycles.

Netlist checks of our own
-------------------------

The sign-off tool does not trace scan chains or look for unknowns after reset, so ``make signoff`` ends with our own scripts on the final database (``scripts/own_checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Miss
   * - ``scan_shift``
     - shift simulation of all 16 chains of the final netlist
     - a chain that does not shift, chains more than 10% apart
   * - ``four_state``
     - four-state reset simulation of the final and the synthesised netlists
     - any of the 23 handshake and response outputs unknown after reset
   * - ``slvt_share``
     - counts standard cells by Vt flavour
     - SLVT above 25%
   * - ``outline``
     - die, core and utilization of the final database against the frozen outline
     - another outline or aspect ratio
   * - ``bank_paths``
     - worst setup slack of each hit pipeline stage in each bank, with the extracted parasitics
     - negative slack

The scan shift simulation (``scripts/scan_shift`` and ``scripts/scan_shift_tb.sv``) builds the final netlist with Verilator, with cell models read from the kit's Liberty files and our SRAM models. Both clock ports carry one 10 ns clock, and ``scan_en`` and ``test_mode`` are 1. It drives one random sequence into all 16 ``scan_in`` ports for 3 x (longest chain + 10) cycles and requires each ``scan_out`` to repeat its input, delayed by that chain's flop count in ``scan_chains.tsv``, plain or inverted for the whole run. A malformed chain file fails the check.

The four-state simulation (``scripts/four_state`` and ``scripts/four_state_tb.sv``) builds the final and the synthesised netlists with Icarus and the same cell models. Both resets are held for 48 core cycles with both clocks running and every other input at 0, then released for 64 cycles. The 23 handshake and response outputs are sampled at every falling core edge from the last reset cycle on, and one X or Z in any sample fails the check, as does a netlist that does not build or simulate.

``make own-checks-fail`` plants one fault for each (a chain one flop short, an undriven ``req0_ready``, one SLVT cell past the limit, a die 10% taller, a 555 ps clock) and requires each check to fail for that reason. Verilator is two-state, so the shift compares only the bits after the first pass through each chain, and the clock gate's model is our own.

Weaknesses
----------

- Misses are checked only for a latency of at least 5 cycles.
- Exact 5-cycle checks apply only where the bench is sure the line is resident and the bank idle. Elsewhere a hit is only held to 9 cycles.
- Errors caused by host failures are accepted for requests accepted up to 200 cycles after the failure. An error is required only after a failed fill, of a request accepted 9 or more cycles before its last beat.
- Reads from different ports to one word are checked only against a floor set by earlier reads, and chains of more than one "took effect earlier" step are not checked.
- Counter wrap is not tested.
- The shared-bus cases write and read only ``LIST_ADDR_HI``, and the second slave is never reset.
- After a core reset the interface specification gives ERROR for a transfer in the first fabric cycle after the release, but the short-reset check accepts OKAY with the written value as well. At the ports it cannot tell a write that was answered ERROR and never performed from one performed before the reset and cleared by it.
- ``test=set_conflict`` places the nine writes by cycle. Where the block drops ready the pattern shifts by a cycle, and the run only notes it.
- The ``test=misses`` case that fills the write-back buffer depends on which lines earlier traffic left resident. It needed a second round of reads after an RTL change shifted fill timing.
- The reads around an install are placed by cycle from the last AXI beat. A change in the fill path's depth can move the one cycle that matters out of the 8 that are swept.
- Verilator 5.046 can return from an event wait at once when the event fired before the wait began. The bench waits for fabric edges by counting them to avoid this.
- Verilator 5.046 does not evaluate again logic that reads only interface members written through a virtual interface. The AHB inputs therefore reach the block through a copy that the testbench's top module makes every 50 ps. Without it, the sign-off's mutant check, which runs the bench on the RTL as Yosys writes it out, failed ``test=registers``, ``test=resets``, ``test=random`` and ``test=ahb_shared_bus`` with no mutant on ("AHB write with HSIZE 0 answered OKAY"), because the legality of an address phase is registered from HADDR and HSIZE alone.
