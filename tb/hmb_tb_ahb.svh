  // AHB-LITE MASTER

  bit     ahb_busy;
  longint fabric_cycle;
  bit     ahb_previous_error_wait;           // the last edge saw the first cycle of an ERROR
  int     fabric_reset_edges;                // edges seen with the fabric reset low
  bit     fabric_reset_seen;                 // bus state is known once a reset has been seen
  bus_outputs fabric_bus;                    // interconnect as sampled at the last fabric edge

  function void ahb_init();
    vif.ahb_hsel   = 1'b0;
    vif.ahb_haddr  = '0;
    vif.ahb_htrans = IDLE;
    vif.ahb_hwrite = 1'b0;
    vif.ahb_hsize  = 3'd2;
    vif.ahb_hwdata = '0;
    vif.ahb_hsel_other = 1'b0;
    vif.ahb_shared = 1'b0;
    vif.other_wait_states = 0;
    ahb_busy   = 1'b0;
    fabric_cycle = 0;
    ahb_previous_error_wait = 1'b0;
    fabric_reset_edges = 0;
    fabric_reset_seen = 1'b0;
  endfunction

  // The master is in the fabric domain and goes idle with its reset
  function void ahb_idle();
    vif.ahb_hsel   = 1'b0;
    vif.ahb_hsel_other = 1'b0;
    vif.ahb_htrans = IDLE;
  endfunction

  // The bus is driven shortly after an edge, once the bench has sampled it
  task ahb_drive(bit select, bit [7:0] address, bit [1:0] trans, bit write, bit [2:0] size, bit [31:0] wdata);
    #0.2;
    vif.ahb_hsel   = select;
    vif.ahb_haddr  = address;
    vif.ahb_htrans = trans;
    vif.ahb_hwrite = write;
    vif.ahb_hsize  = size;
    vif.ahb_hwdata = wdata;
  endtask

  // Response shape and reset behaviour of the slave, at each fabric edge
  function void fabric_edge(block_outputs sampled, bus_outputs bus_sampled);
    bit block_data_phase;
    fabric_out = sampled;
    fabric_bus = bus_sampled;
    block_data_phase = fabric_bus.owner == OWNER_BLOCK;
    fabric_cycle++;
    if (fabric_out.ahb_hresp && fabric_out.ahb_hreadyout && !ahb_previous_error_wait && vif.fabric_rst_n && fabric_reset_edges == 0)
      fail_repeated("ERROR shape", "AHB ERROR without its first, waiting cycle");
    if (ahb_previous_error_wait && vif.fabric_rst_n && !(fabric_out.ahb_hresp))
      fail_repeated("ERROR shape", "AHB ERROR response dropped HRESP in its second cycle");
    ahb_previous_error_wait = fabric_out.ahb_hresp && !fabric_out.ahb_hreadyout;

    // HREADYOUT is high at every edge where no transfer of the block is in its
    // data phase, in the fabric reset too, as AHB-Lite asks of a slave. At
    // power-up it is defined from the third edge of the reset, so it is judged
    // from the fourth, which samples it.
    if (!vif.fabric_rst_n && fabric_reset_edges >= 3)
      fabric_reset_seen = 1'b1;
    if (fabric_reset_seen && !block_data_phase && !fabric_out.ahb_hreadyout)
      fail_repeated("HREADYOUT idle", "AHB HREADYOUT low while no transfer of the block is in its data phase");
    fabric_reset_edges = vif.fabric_rst_n ? 0 : fabric_reset_edges + 1;
    -> fabric_tick;
  endfunction

  // Wait for the next fabric edge. Verilator 5.046 can return from @(event) at
  // once when the event fired before the wait began, so the edge count is checked.
  task fabric_wait();
    longint start;
    start = fabric_cycle;
    do
      @(fabric_tick);
    while (fabric_cycle == start);
  endtask

  // One transfer; 'aborted' when the fabric reset cuts it
  task ahb_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata, input bit [2:0] size,
                    input bit [1:0] trans, output bit [31:0] rdata, output bit error, output bit aborted);
    int waits;
    while (ahb_busy)
      fabric_wait();
    ahb_busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    fabric_wait();
    ahb_drive(1'b1, address, trans, write, size, rng.next32());

    // Address phase ends at the first edge with HREADY high, which is the slave's own
    waits = 0;
    do begin
      fabric_wait();
      waits++;
      if (!vif.fabric_rst_n) begin
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
    end while (!fabric_out.ahb_hreadyout && waits < 400);
    if (waits >= 400) begin
      fail($sformatf("AHB address phase of %h never accepted", address));
      ahb_busy = 1'b0;
      return;
    end

    ahb_drive(1'b0, 8'(rng.next32()), IDLE, 1'(rng.range(0, 1)), 3'(rng.range(0, 7)), wdata);

    // Data phase ends at the first edge with HREADYOUT high
    waits = 0;
    do begin
      fabric_wait();
      waits++;
      if (!vif.fabric_rst_n) begin
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
    end while (!fabric_out.ahb_hreadyout && waits < 400);
    if (waits >= 400)
      fail($sformatf("AHB transfer to %h never completed", address));
    if ((trans == IDLE || trans == BUSY) && (waits != 1 || fabric_out.ahb_hresp))
      fail($sformatf("AHB %s transfer answered after %0d cycles with HRESP %0d, expected OKAY at once",
                     trans == IDLE ? "IDLE" : "BUSY", waits, fabric_out.ahb_hresp));
    rdata = fabric_out.ahb_hrdata;
    error = fabric_out.ahb_hresp;
    if (trace)
      note($sformatf("AHB %s %h data %h%s", write ? "write" : "read", address, write ? wdata : rdata, error ? " ERROR" : ""));
    ahb_busy = 1'b0;
  endtask

  // A transfer presented now, shortly after a fabric edge, that is not given up
  // in a fabric reset. 'address_edge' is the number of fabric edges from the
  // last rise of the reset pin to the edge that ends the address phase.
  task ahb_reset_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output int address_edge);
    int waits;
    while (ahb_busy)
      fabric_wait();
    ahb_busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    address_edge = 0;
    ahb_drive(1'b1, address, NONSEQ, write, 3'd2, rng.next32());

    waits = 0;
    do begin
      fabric_wait();
      waits++;
      address_edge = vif.fabric_rst_n ? address_edge + 1 : 0;
    end while (!fabric_out.ahb_hreadyout && waits < 400);
    if (waits >= 400) begin
      fail($sformatf("AHB address phase of %h presented around a fabric reset never accepted", address));
      ahb_busy = 1'b0;
      return;
    end

    ahb_drive(1'b0, 8'(rng.next32()), IDLE, 1'(rng.range(0, 1)), 3'(rng.range(0, 7)), wdata);
    waits = 0;
    do begin
      fabric_wait();
      waits++;
    end while (!fabric_out.ahb_hreadyout && waits < 400);
    if (waits >= 400)
      fail($sformatf("AHB transfer to %h presented around a fabric reset never completed", address));
    rdata = fabric_out.ahb_hrdata;
    error = fabric_out.ahb_hresp;
    if (trace)
      note($sformatf("AHB %s %h data %h%s, address phase at release edge %0d", write ? "write" : "read", address,
                     write ? wdata : rdata, error ? " ERROR" : "", address_edge));
    ahb_busy = 1'b0;
  endtask

  // SHARED BUS

  // Transfers run back to back, each address phase in the data phase of the one
  // before. HREADY is the bus's, so an address phase can end while the block is
  // in reset. Entries with OWNER_NONE are single IDLE cycles.
  bus_transfer bus_transfers[$];

  function void bus_drive(int address_index, int data_index);
    bus_transfer entry;
    vif.ahb_hsel = 1'b0;
    vif.ahb_hsel_other = 1'b0;
    vif.ahb_htrans = IDLE;
    vif.ahb_haddr = 8'(rng.next32());
    vif.ahb_hwrite = 1'(rng.range(0, 1));
    vif.ahb_hsize = 3'd2;
    if (address_index >= 0 && bus_transfers[address_index].slave != OWNER_NONE) begin
      entry = bus_transfers[address_index];
      vif.ahb_hsel = entry.slave == OWNER_BLOCK;
      vif.ahb_hsel_other = entry.slave == OWNER_OTHER;
      vif.ahb_htrans = NONSEQ;
      vif.ahb_haddr = entry.address;
      vif.ahb_hwrite = entry.write;
      vif.other_wait_states = entry.waits;
    end
    vif.ahb_hwdata = data_index >= 0 ? bus_transfers[data_index].wdata : rng.next32();
  endfunction

  task bus_run();
    int next;
    int address_index;
    int data_index;
    int edges;
    while (ahb_busy)
      fabric_wait();
    ahb_busy = 1'b1;

    next = 1;
    address_index = 0;
    data_index = -1;
    #0.2;
    bus_drive(address_index, data_index);

    edges = 0;
    while ((address_index >= 0 || data_index >= 0) && edges < 400) begin
      fabric_wait();
      edges++;
      if (!fabric_bus.hready)
        continue;

      // Data phase ends
      if (data_index >= 0) begin
        bus_transfers[data_index].done = 1'b1;
        bus_transfers[data_index].data_edge = fabric_cycle;
        bus_transfers[data_index].rdata = bus_transfers[data_index].slave == OWNER_BLOCK ? fabric_out.ahb_hrdata : fabric_bus.other_hrdata;
        bus_transfers[data_index].error = bus_transfers[data_index].slave == OWNER_BLOCK && fabric_out.ahb_hresp;
      end

      // Address phase ends
      data_index = address_index;
      if (data_index >= 0) begin
        bus_transfers[data_index].address_edge = fabric_cycle;
        bus_transfers[data_index].address_in_reset = !vif.fabric_rst_n;
      end
      address_index = -1;
      if (next < bus_transfers.size()) begin
        address_index = next;
        next++;
      end
      #0.2;
      bus_drive(address_index, data_index);
    end
    if (edges >= 400)
      fail("AHB transfers on the shared bus never completed");
    ahb_busy = 1'b0;
  endtask

  function void bus_add(bit [1:0] slave, bit write, bit [7:0] address, bit [31:0] wdata, int waits = 0);
    bus_transfer entry;
    entry.slave = slave;
    entry.write = write;
    entry.address = address;
    entry.wdata = wdata;
    entry.waits = waits;
    entry.done = 1'b0;
    entry.address_edge = 0;
    entry.data_edge = 0;
    entry.rdata = '0;
    entry.error = 1'b0;
    entry.address_in_reset = 1'b0;
    bus_transfers.push_back(entry);
  endfunction

  task reg_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    ahb_transfer(1'b1, address, value, 3'd2, NONSEQ, rdata, error, aborted);
    if (error)
      fail($sformatf("AHB write of %h to %h answered ERROR", value, address));
    if (aborted)
      fail($sformatf("AHB write to %h cut by a fabric reset", address));
  endtask

  task reg_read(bit [7:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, NONSEQ, value, error, aborted);
    if (error)
      fail($sformatf("AHB read of %h answered ERROR", address));
    if (aborted)
      fail($sformatf("AHB read of %h cut by a fabric reset", address));
  endtask

  task reg_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // Polls STATUS until (STATUS & mask) == value
  task wait_status(bit [31:0] mask, bit [31:0] value, int polls, output bit [31:0] status);
    int count;
    count = 0;
    do begin
      reg_read(STATUS, status);
      count++;
    end while ((status & mask) != (value & mask) && count < polls);
    if ((status & mask) != (value & mask))
      fail($sformatf("STATUS stays %h, waiting for %h under mask %h", status, value, mask));
  endtask
