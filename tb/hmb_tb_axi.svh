  // AXI4 HOST MEMORY

  // Reads of one ID return in order, reads of different IDs are reordered and their
  // beats interleaved. Read data is taken from host memory when the address is accepted,
  // and write data reaches host memory only with its write response, so that a read that
  // overtakes a write-back returns stale data.

  // Settings
  int        ar_ready_pct;
  int        aw_ready_pct;
  int        w_ready_pct;
  int        r_gap_pct;
  int        r_latency_min;
  int        r_latency_max;
  int        b_latency_min;
  int        b_latency_max;
  int        r_fixed_latency;                // cycles from AR to the first beat, 0 for the random range
  bit        r_whole_bursts;                 // a read's second beat follows its first
  bit        r_hold[8];
  bit        b_hold;
  int        fill_error_pml;                 // random failures, per thousand
  int        writeback_error_pml;
  int        fail_fill[bit [57:0]];          // further fills of a host line to fail
  int        fail_writeback[bit [57:0]];
  int        fail_fetch;                     // further descriptor reads to fail
  int        b_latency_line[bit [57:0]];
  int        r_latency_line[bit [57:0]];

  // State
  axi_read    read_queue[8][$];               // by ID, sized 8 because Verilator loses pushes to queues in an array of 5
  axi_address aw_queue[$];
  bit [255:0] w_beats[$];
  int         w_count;
  axi_write   b_queue[$];
  int         writes_in_flight[bit [57:0]];
  int         writes_outstanding;
  int         r_id;
  axi_event   ar_log[$];
  axi_event   aw_log[$];
  longint     fill_errors_sent;
  longint     writeback_errors_sent;
  longint     fetch_errors_sent;

  // Descriptor fetch of the next load
  bit          load_expected;
  bit          load_started;
  bit [63:0]   list_address;
  int          list_count;
  bit [63:0]   next_bases[];
  int unsigned next_pages[];
  int          next_count;
  longint      load_start_cycle;

  // Handshake state at the previous edge, for the stability checks
  bit          ar_waiting;
  bit [63:0]   ar_address_seen;
  bit [3:0]    ar_id_seen;
  bit          aw_waiting;
  bit [63:0]   aw_address_seen;
  bit          w_waiting;
  bit [255:0]  w_data_seen;
  bit          w_last_seen;

  function void axi_defaults();
    ar_ready_pct = 70;
    aw_ready_pct = 70;
    w_ready_pct = 70;
    r_gap_pct = 10;
    r_latency_min = 4;
    r_latency_max = 40;
    b_latency_min = 4;
    b_latency_max = 40;
    r_fixed_latency = 0;
    r_whole_bursts = 1'b0;
    for (int i = 0; i < 5; i++)
      r_hold[i] = 1'b0;
    b_hold = 1'b0;
    fill_error_pml = 0;
    writeback_error_pml = 0;
    fail_fill.delete();
    fail_writeback.delete();
    fail_fetch = 0;
    b_latency_line.delete();
    r_latency_line.delete();
  endfunction

  // Everything in flight is dropped with the core domain
  function void axi_reset();
    for (int i = 0; i < 5; i++)
      read_queue[i].delete();
    aw_queue.delete();
    w_beats.delete();
    w_count = 0;
    b_queue.delete();
    writes_in_flight.delete();
    writes_outstanding = 0;
    r_id = -1;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    load_expected = 1'b0;
    load_started = 1'b0;
    core_in.axi_arready = 1'b0;
    core_in.axi_awready = 1'b0;
    core_in.axi_wready  = 1'b0;
    core_in.axi_rvalid  = 1'b0;
    core_in.axi_bvalid  = 1'b0;
  endfunction

  function int reads_outstanding();
    int total;
    total = 0;
    for (int i = 0; i < 4; i++)
      total += read_queue[i].size();
    return total;
  endfunction

  function bit host_idle();
    return reads_outstanding() == 0 && read_queue[FETCH_ID].size() == 0 && writes_outstanding == 0 &&
           aw_queue.size() == 0 && w_beats.size() == 0;
  endfunction

  // The model switches to the new list when its first descriptor read arrives,
  // which the specification allows only once the host port is idle
  function void begin_load();
    if (reads_outstanding() > 0 || writes_outstanding > 0 || aw_queue.size() > 0)
      fail($sformatf("descriptor fetch while %0d fills and %0d write-backs are outstanding",
                     reads_outstanding(), writes_outstanding + aw_queue.size()));
    model.load_list(next_bases, next_pages, next_count);
    model.new_epoch();
    predictor_invalidate(cycle + 1);
    load_started = 1'b1;
    load_start_cycle = cycle;
  endfunction

  function void ar_accept();
    axi_read  entry;
    axi_event logged;
    bit [63:0] address;
    int        id;
    address = core_out.axi_araddr;
    id = int'(core_out.axi_arid);
    if (core_out.axi_arlen != 8'd1)
      fail($sformatf("AR length %0d, expected 1", core_out.axi_arlen));
    if (address[5:0] != 6'h00)
      fail($sformatf("AR address %h not 64-byte aligned", address));
    entry.line = address[63:6];
    entry.beat = 0;
    entry.error_beats = 2'b00;
    entry.mapped = 1'b0;
    entry.offset_line = '0;
    if (id > FETCH_ID) begin
      fail($sformatf("AR with ID %0d", id));
      return;
    end
    if (id == FETCH_ID) begin
      bit [63:0] limit;
      int        lines;
      if (!load_expected)
        fail($sformatf("descriptor read of %h with no load started", address));
      else if (!load_started)
        begin_load();
      lines = list_count >= 1 && list_count <= 64 ? (list_count + 3) / 4 : 16;
      limit = list_address + 64'(64 * lines);
      if (address < {list_address[63:6], 6'h00} || address >= limit)
        fail($sformatf("descriptor read of %h outside the list at %h, %0d descriptors", address, list_address, list_count));
      if (fail_fetch > 0) begin
        fail_fetch--;
        entry.error_beats = 2'(rng.range(1, 3));
      end
    end
    else begin
      entry.mapped = model.inverse(entry.line, entry.offset_line);
      if (!entry.mapped)
        fail($sformatf("fill read of host address %h, which no chunk maps", address));
      else if (int'(entry.offset_line[1:0]) != id)
        fail($sformatf("fill of offset %h (bank %0d) with ID %0d", {entry.offset_line, 6'h00}, entry.offset_line[1:0], id));
      if (writes_in_flight.exists(entry.line) && writes_in_flight[entry.line] > 0)
        fail($sformatf("fill of host address %h overtakes its pending write-back", address));
      if (fail_fill.exists(entry.line) && fail_fill[entry.line] > 0) begin
        fail_fill[entry.line]--;
        entry.error_beats = 2'(rng.range(1, 3));
      end
      else if (fill_error_pml > 0 && rng.range(0, 999) < fill_error_pml)
        entry.error_beats = 2'(rng.range(1, 3));
      if (read_queue[id].size() >= 4)
        fail_repeated("reads per bank", $sformatf("%0d reads of bank %0d outstanding, more than four", read_queue[id].size() + 1, id));
    end
    entry.data = model.host_line(entry.line);
    entry.ready_at = cycle + longint'(rng.range(r_latency_min, r_latency_max));
    if (r_fixed_latency > 0)
      entry.ready_at = cycle + longint'(r_fixed_latency - 1);
    if (r_latency_line.exists(entry.line))
      entry.ready_at = cycle + longint'(r_latency_line[entry.line]);
    read_queue[id].push_back(entry);
    if (trace)
      note($sformatf("AR id %0d address %h offset %h%s", id, address, {entry.offset_line, 6'h00}, entry.error_beats != 0 ? " to fail" : ""));
    logged.cycle = cycle;
    logged.id = id;
    logged.line = entry.line;
    logged.mapped = entry.mapped;
    logged.offset_line = entry.offset_line;
    ar_log.push_back(logged);
  endfunction

  function void r_beat_done();
    axi_read entry;
    int      id;
    id = r_id;
    entry = read_queue[id][0];
    if (trace)
      note($sformatf("R id %0d beat %0d of %h", id, entry.beat, {entry.line, 6'h00}));
    if (entry.beat == 0) begin
      read_queue[id][0].beat = 1;
      return;
    end
    void'(read_queue[id].pop_front());
    if (entry.error_beats != 2'b00) begin
      if (id == FETCH_ID)
        fetch_errors_sent++;
      else begin
        fill_errors_sent++;
        if (entry.mapped) begin
          line_failure(entry.offset_line);
          model.fill_failed(entry.offset_line, cycle);
        end
      end
    end
  endfunction

  function void aw_accept();
    axi_address entry;
    axi_event   logged;
    if (core_out.axi_awid != 4'(WRITE_ID))
      fail($sformatf("AW with ID %0d, expected 5", core_out.axi_awid));
    if (core_out.axi_awlen != 8'd1)
      fail($sformatf("AW length %0d, expected 1", core_out.axi_awlen));
    if (core_out.axi_awaddr[5:0] != 6'h00)
      fail($sformatf("AW address %h not 64-byte aligned", core_out.axi_awaddr));
    entry.line = core_out.axi_awaddr[63:6];
    entry.accepted = cycle;
    if (trace)
      note($sformatf("AW address %h", core_out.axi_awaddr));
    aw_queue.push_back(entry);
    if (writes_in_flight.exists(entry.line))
      writes_in_flight[entry.line]++;
    else
      writes_in_flight[entry.line] = 1;
    writes_outstanding++;
    if (writes_outstanding > 32)
      fail_repeated("write-backs", $sformatf("%0d write-backs outstanding, more than 32", writes_outstanding));
    logged.cycle = cycle;
    logged.id = WRITE_ID;
    logged.line = entry.line;
    logged.mapped = model.inverse(entry.line, logged.offset_line);
    aw_log.push_back(logged);
  endfunction

  function void w_accept();
    if (core_out.axi_wlast != (w_count % 2 == 1))
      fail($sformatf("W beat %0d of a burst with WLAST %0d", w_count % 2, core_out.axi_wlast));
    w_beats.push_back(core_out.axi_wdata);
    w_count++;
  endfunction

  // A write-back is complete once its address and both beats are in
  function void pair_writes();
    while (aw_queue.size() > 0 && w_beats.size() >= 2) begin
      axi_address address;
      axi_write   entry;
      int         latency;
      address = aw_queue.pop_front();
      entry.line = address.line;
      entry.data[255:0] = w_beats.pop_front();
      entry.data[511:256] = w_beats.pop_front();
      entry.mapped = model.inverse(entry.line, entry.offset_line);
      if (!entry.mapped)
        fail($sformatf("write-back to host address %h, which no chunk maps", {entry.line, 6'h00}));
      else
        for (int k = 0; k < 4; k++)
          if (!model.known_value({entry.offset_line, 2'(k)}, entry.data[128*k +: 128]))
            fail($sformatf("write-back of offset %h carries %h, never a value of that word",
                           {entry.offset_line, 2'(k), 4'h0}, entry.data[128*k +: 128]));
      entry.error = 1'b0;
      if (fail_writeback.exists(entry.line) && fail_writeback[entry.line] > 0) begin
        fail_writeback[entry.line]--;
        entry.error = 1'b1;
      end
      else if (writeback_error_pml > 0 && rng.range(0, 999) < writeback_error_pml)
        entry.error = 1'b1;
      latency = rng.range(b_latency_min, b_latency_max);
      if (b_latency_line.exists(entry.line))
        latency = b_latency_line[entry.line];
      entry.ready_at = cycle + longint'(latency);
      b_queue.push_back(entry);
    end
  endfunction

  function void b_done();
    axi_write entry;
    entry = b_queue.pop_front();
    if (trace)
      note($sformatf("B of %h%s", {entry.line, 6'h00}, entry.error ? " with error" : ""));
    writes_in_flight[entry.line]--;
    writes_outstanding--;
    if (entry.error) begin
      writeback_errors_sent++;
      if (entry.mapped) begin
        model.line_restored(entry.offset_line, cycle);
        line_failure(entry.offset_line);
      end
    end
    else
      model.host_write_line(entry.line, entry.data);
  endfunction

  // ONE CORE EDGE

  function void axi_step();
    // Stability of requests that wait for ready
    if (ar_waiting && (!core_out.axi_arvalid || core_out.axi_araddr != ar_address_seen || core_out.axi_arid != ar_id_seen))
      fail_repeated("AXI stability", "AR request changed or dropped before its handshake");
    if (aw_waiting && (!core_out.axi_awvalid || core_out.axi_awaddr != aw_address_seen))
      fail_repeated("AXI stability", "AW request changed or dropped before its handshake");
    if (w_waiting && (!core_out.axi_wvalid || core_out.axi_wdata != w_data_seen || core_out.axi_wlast != w_last_seen))
      fail_repeated("AXI stability", "W beat changed or dropped before its handshake");
    ar_waiting = core_out.axi_arvalid && !core_in.axi_arready;
    ar_address_seen = core_out.axi_araddr;
    ar_id_seen = core_out.axi_arid;
    aw_waiting = core_out.axi_awvalid && !core_in.axi_awready;
    aw_address_seen = core_out.axi_awaddr;
    w_waiting = core_out.axi_wvalid && !core_in.axi_wready;
    w_data_seen = core_out.axi_wdata;
    w_last_seen = core_out.axi_wlast;

    // Handshakes at this edge
    if (core_out.axi_arvalid && core_in.axi_arready)
      ar_accept();
    if (core_in.axi_rvalid && core_out.axi_rready)
      r_beat_done();
    if (core_out.axi_awvalid && core_in.axi_awready)
      aw_accept();
    if (core_out.axi_wvalid && core_in.axi_wready)
      w_accept();
    pair_writes();
    if (core_in.axi_bvalid && core_out.axi_bready)
      b_done();

    // Ready for the next edge
    core_in.axi_arready = rng.percent(ar_ready_pct);
    core_in.axi_awready = rng.percent(aw_ready_pct);
    core_in.axi_wready  = rng.percent(w_ready_pct);

    // Next read beat, any ID whose oldest read is due
    if (!(core_in.axi_rvalid && !core_out.axi_rready)) begin
      int ready_ids[$];
      for (int i = 0; i < 5; i++)
        if (read_queue[i].size() > 0 && read_queue[i][0].ready_at <= cycle && !r_hold[i])
          ready_ids.push_back(i);
      if (ready_ids.size() > 0 && !rng.percent(r_gap_pct)) begin
        axi_read entry;
        int      beat;
        if (r_whole_bursts && r_id >= 0 && read_queue[r_id].size() > 0 && read_queue[r_id][0].beat == 1)
          ready_ids = '{r_id};
        r_id = ready_ids[rng.range(0, ready_ids.size() - 1)];
        entry = read_queue[r_id][0];
        beat = entry.beat;
        core_in.axi_rvalid = 1'b1;
        core_in.axi_rid    = 4'(r_id);
        core_in.axi_rdata  = entry.data[256*beat +: 256];
        core_in.axi_rlast  = beat == 1;
        core_in.axi_rresp  = entry.error_beats[beat] ? (rng.percent(75) ? SLVERR : DECERR) : OKAY;
      end
      else begin
        core_in.axi_rvalid = 1'b0;
        core_in.axi_rid    = 4'(rng.range(0, 15));
        core_in.axi_rdata  = {rng.word128(), rng.word128()};
        core_in.axi_rlast  = 1'(rng.range(0, 1));
        core_in.axi_rresp  = 2'(rng.range(0, 3));
      end
    end

    // Next write response, in order
    if (!(core_in.axi_bvalid && !core_out.axi_bready)) begin
      if (b_queue.size() > 0 && b_queue[0].ready_at <= cycle && !b_hold) begin
        core_in.axi_bvalid = 1'b1;
        core_in.axi_bid    = 4'(WRITE_ID);
        core_in.axi_bresp  = b_queue[0].error ? (rng.percent(75) ? SLVERR : DECERR) : OKAY;
      end
      else begin
        core_in.axi_bvalid = 1'b0;
        core_in.axi_bid    = 4'(rng.range(0, 15));
        core_in.axi_bresp  = 2'(rng.range(0, 3));
      end
    end
  endfunction

  // Every handshake at once, reads at a fixed latency with their beats back to
  // back, and write responses in a range of cycles after the last W beat
  function void axi_fixed_timing(int read_latency, int b_min, int b_max);
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    r_gap_pct = 0;
    r_fixed_latency = read_latency;
    r_whole_bursts = 1'b1;
    b_latency_min = b_min;
    b_latency_max = b_max;
  endfunction

  // UTILITY TASKS

  function bit [57:0] host_line_of(bit [27:0] offset);
    bit [63:0] address;
    address = model.translate(offset);
    return address[63:6];
  endfunction

  function int ar_count_since(bit [27:0] offset, longint since);
    int        total;
    bit [57:0] line;
    total = 0;
    line = host_line_of(offset);
    foreach (ar_log[i])
      if (ar_log[i].cycle >= since && ar_log[i].id != FETCH_ID && ar_log[i].line == line)
        total++;
    return total;
  endfunction

  function bit fill_pending(bit [27:0] offset);
    bit [57:0] line;
    line = host_line_of(offset);
    foreach (read_queue[bank_of(offset)][i])
      if (read_queue[bank_of(offset)][i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function int aw_count_since(bit [27:0] offset, longint since);
    int        total;
    bit [57:0] line;
    total = 0;
    line = host_line_of(offset);
    foreach (aw_log[i])
      if (aw_log[i].cycle >= since && aw_log[i].line == line)
        total++;
    return total;
  endfunction
