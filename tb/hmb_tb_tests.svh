  // COMMON STEPS

  task cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // Power-up with both resets, then the ports closed and the block disabled
  task bring_up();
    vif.core_rst_n   = 1'b0;
    vif.fabric_rst_n = 1'b0;
    vif.scan_en      = 1'b0;
    vif.test_mode    = 1'b0;
    vif.scan_in      = '0;
    for (int p = 0; p < 4; p++) begin
      core_in.req_valid[p]  = 1'b0;
      core_in.req_write[p]  = 1'b0;
      core_in.req_tag[p]    = '0;
      core_in.req_offset[p] = '0;
      core_in.req_wdata[p]  = '0;
    end
    core_in.axi_rid   = '0;
    core_in.axi_rdata = '0;
    core_in.axi_rresp = '0;
    core_in.axi_rlast = 1'b0;
    core_in.axi_bid   = '0;
    core_in.axi_bresp = '0;
    ports_reset();
    axi_defaults();
    axi_reset();
    predictor_reset();
    drive_enable = 1'b0;
    ports_closed = 1'b1;
    predict_enable = 1'b1;
    repeat (6) fabric_wait();
    #0.9;
    vif.fabric_rst_n = 1'b1;
    cycles(7);
    #0.3;
    vif.core_rst_n = 1'b1;
    wait_core_visible();
  endtask

  // AHB answers ERROR until the core reset release has crossed
  task wait_core_visible();
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    int        tries;
    tries = 0;
    do begin
      ahb_transfer(1'b0, STATUS, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 100);
    if (error || aborted)
      fail("AHB still answers ERROR long after the core reset ended");
  endtask

  task bring_up_enabled();
    bring_up();
    main_list();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();
  endtask

  // Core reset asserted now; everything outstanding is discarded
  function void core_reset_assert();
    vif.core_rst_n = 1'b0;
    ports_discard();
    drive_enable = 1'b0;
    ports_closed = 1'b1;
    model.new_epoch();
    predictor_reset();
    axi_reset();
  endfunction

  task core_reset_pulse(int hold);
    @(core_tick);
    #(core_period * 0.3);
    core_reset_assert();
    cycles(hold);
    #(core_period * 0.45);
    vif.core_rst_n = 1'b1;
  endtask

  task clear_status();
    reg_write(STATUS, 32'hFFFF_FFFF);
  endtask

  // Reads lines of one set, one at a time, until a write-back of 'victim' is seen
  task evict(bit [27:0] victim, int first_index, int port, output int used);
    request_result result;
    longint        since;
    since = cycle;
    used = 0;
    for (int i = first_index; i < first_index + 16; i++) begin
      access(port, 1'b0, line_offset(bank_of(victim), set_key(victim) % 32, i, 0), result);
      used++;
      cycles(10);
      if (aw_count_since(victim, since) > 0)
        return;
    end
    fail($sformatf("offset %h never written back", victim));
  endtask

  function int accepted_from_queue(int port, int queued);
    return queued - port_queue[port].size() - (drive_valid[port] ? 1 : 0);
  endfunction

  // HIT LATENCY

  task test_hit_latency();
    bit [27:0]     lines[$];
    request_result result;
    int            serials[4];
    int            latencies[$];
    int            bank_fastest[4];
    int            bank_slowest[4];

    bring_up_enabled();

    // Two lines in each bank, one in a low chunk and one in the far one
    for (int b = 0; b < 4; b++) begin
      lines.push_back(line_offset(b, 3 + 5 * b, b, 0));
      lines.push_back(28'h010_0000 | line_offset(b, 20 + b, 1, 2));
    end
    foreach (lines[i])
      access(i % 4, 1'b0, lines[i], result);
    cycles(40);

    // Every port to every bank, read and write, uncontended
    for (int b = 0; b < 4; b++) begin
      bank_fastest[b] = 100;
      bank_slowest[b] = 0;
    end
    for (int p = 0; p < 4; p++)
      foreach (lines[i]) begin
        access(p, 1'b0, lines[i], result);
        if (result.latency < bank_fastest[bank_of(lines[i])])
          bank_fastest[bank_of(lines[i])] = result.latency;
        if (result.latency > bank_slowest[bank_of(lines[i])])
          bank_slowest[bank_of(lines[i])] = result.latency;
        if (!result.predicted_hit)
          fail($sformatf("bench: offset %h from port %0d not taken as a hit", lines[i], p));
        else if (result.latency != 5 || result.error)
          fail($sformatf("hit of offset %h (bank %0d) from port %0d: latency %0d, error %0d", lines[i], bank_of(lines[i]), p, result.latency, result.error));
        access(p, 1'b1, lines[i] + 28'h10, result);
        if (result.latency != 5 || result.error)
          fail($sformatf("write hit of offset %h (bank %0d) from port %0d: latency %0d, error %0d", lines[i], bank_of(lines[i]), p, result.latency, result.error));
        cycles(3);
      end
    for (int b = 0; b < 4; b++)
      note($sformatf("bank %0d: uncontended hits from every port took %0d to %0d cycles", b, bank_fastest[b], bank_slowest[b]));

    // Four ports to one bank in the same cycle: one lookup per cycle, 5 to 8 cycles
    for (int b = 0; b < 4; b++) begin
      cycles(20);
      for (int p = 0; p < 4; p++)
        serials[p] = enqueue(p, p % 2, {lines[2 * b + p % 2][27:6], 2'(p), 4'h0});
      latencies.delete();
      for (int p = 0; p < 4; p++) begin
        wait_result(serials[p], result);
        latencies.push_back(result.latency);
      end
      latencies.sort();
      if (latencies[0] != 5 || latencies[1] != 6 || latencies[2] != 7 || latencies[3] != 8)
        fail($sformatf("four simultaneous hits to bank %0d took %0d %0d %0d %0d cycles, expected 5 6 7 8",
                       b, latencies[0], latencies[1], latencies[2], latencies[3]));
    end

    // Four ports streaming hits to one bank, then to all banks
    for (int b = 0; b < 4; b++) begin
      bit [27:0] bank_lines[$];
      bank_lines.delete();
      bank_lines.push_back(lines[2 * b]);
      bank_lines.push_back(lines[2 * b + 1]);
      for (int p = 0; p < 4; p++)
        stream_lines_of(p, bank_lines, 30);
      cycles(250);
      drain();
    end
    for (int p = 0; p < 4; p++)
      stream_lines_of(p, lines, 30);
    cycles(400);
    drain();
    cycles(40);

    // Out-of-range offsets answer with an error at the hit latency
    access(1, 1'b0, {16'(model.mapped_pages), 12'h0C0}, result);
    access(2, 1'b1, {16'(model.mapped_pages), 12'h400}, result);
    access(3, 1'b0, 28'hFFF_FFF0, result);
    access(0, 1'b1, {16'(model.mapped_pages + 7), 12'h840}, result);

    // Ready must not depend on valid; the top level probes between two edges
    cycles(5);
    probe_ready = 1'b1;
    cycles(3);
    if (probe_ready)
      fail("bench: ready probe never ran");
  endtask

  // SUSTAINED WORKLOAD

  task test_workload();
    real rate;

    bring_up_enabled();

    // Warm the 16 KiB footprint: 256 lines, two in each set
    for (int i = 0; i < 256; i++)
      void'(enqueue(i % 4, 1'b0, 28'(64 * i)));
    drain();
    cycles(50);

    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 256, 25);
    cycles(400);
    measuring = 1'b1;
    measured_accepts = 0;
    measured_cycles = 0;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(4000);
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(measured_accepts) / real'(measured_cycles);
    $display("FIGURE accesses_per_cycle %0.2f", rate);
    note($sformatf("%0d requests accepted in %0d cycles", measured_accepts, measured_cycles));
    if (rate < 2.4)
      note("throughput below the 2.4 accesses per cycle target");
    drain();
  endtask

  // MISSES

  task test_misses();
    request_result result;
    int            serials[$];
    bit [27:0]     target;
    int            queued;
    int            written;
    longint        since;

    bring_up_enabled();

    // Clean victims: six lines through one four-way set, read twice
    for (int i = 0; i < 6; i++)
      access(i % 4, 1'b0, line_offset(0, 5, i, i % 4), result);
    for (int i = 0; i < 6; i++)
      access((i + 1) % 4, 1'b0, line_offset(0, 5, i, i % 4), result);

    // Dirty victims: six written lines through one set, then read back
    since = cycle;
    for (int i = 0; i < 6; i++)
      access(i % 4, 1'b1, line_offset(1, 7, i, i % 4), result);
    for (int i = 0; i < 6; i++)
      access((i + 2) % 4, 1'b0, line_offset(1, 7, i, i % 4), result);
    written = 0;
    for (int i = 0; i < 6; i++)
      written += aw_count_since(line_offset(1, 7, i, 0), since);
    if (written < 2)
      fail($sformatf("six dirty lines through a four-way set gave %0d write-backs", written));

    // Then random traffic over eight lines of that set from every port
    for (int round = 0; round < 40; round++)
      void'(enqueue(rng.range(0, 3), rng.percent(50), line_offset(1, 7, rng.range(0, 7), rng.range(0, 3))));
    drain();
    note("victims done");

    // Merges: four ports read one missing line in the same cycle, one port six times
    r_latency_min = 60;
    r_latency_max = 60;
    target = line_offset(2, 11, 0, 0);
    for (int p = 0; p < 4; p++)
      void'(enqueue(p, 1'b0, target + 28'(16 * p)));
    target = line_offset(2, 12, 0, 0);
    for (int i = 0; i < 6; i++)
      void'(enqueue(1, 1'b0, target + 28'(16 * (i % 4))));
    drain();

    // Writes and reads from every port to a pending line
    target = line_offset(3, 2, 0, 0);
    void'(enqueue(0, 1'b0, target));
    cycles(2);
    void'(enqueue(1, 1'b1, target + 28'h10));
    void'(enqueue(2, 1'b1, target));
    void'(enqueue(3, 1'b0, target + 28'h10));
    void'(enqueue(0, 1'b0, target + 28'h10));
    void'(enqueue(1, 1'b0, target));
    drain();

    // Six writes to one pending line from four ports, then every word read from every port
    target = line_offset(0, 9, 0, 0);
    void'(enqueue(0, 1'b0, target + 28'h30));
    cycles(2);
    for (int p = 0; p < 4; p++)
      void'(enqueue(p, 1'b1, target + 28'(16 * p)));
    void'(enqueue(0, 1'b1, target + 28'h10));
    void'(enqueue(1, 1'b1, target));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        void'(enqueue(p, 1'b0, target + 28'(16 * k)));
    drain();
    note("pending-line writes done");

    // Two misses in one set, filled back to back, in either order
    r_latency_min = 2;
    r_latency_max = 3;
    r_gap_pct = 0;
    for (int order = 0; order < 2; order++) begin
      bit [27:0] first;
      bit [27:0] second;
      first  = line_offset(3, 14 + order, 0, 0);
      second = line_offset(3, 14 + order, 1, 1);
      if (order == 0) begin
        void'(enqueue(0, 1'b0, first));
        void'(enqueue(1, 1'b0, second));
      end
      else begin
        void'(enqueue(1, 1'b0, second));
        cycles(1);
        void'(enqueue(0, 1'b1, first));
      end
      drain();
      cycles(40);
      access(2, 1'b0, first, result);
      if (!result.predicted_hit || result.latency != 5)
        fail($sformatf("line %h after a fill beside another: latency %0d", first, result.latency));
      access(3, 1'b0, second, result);
      if (!result.predicted_hit || result.latency != 5)
        fail($sformatf("line %h after a fill beside another: latency %0d", second, result.latency));
    end

    // Two more into a set that already holds two lines
    access(0, 1'b0, line_offset(3, 16, 0, 0), result);
    access(0, 1'b1, line_offset(3, 16, 1, 0), result);
    void'(enqueue(2, 1'b0, line_offset(3, 16, 2, 0)));
    void'(enqueue(3, 1'b1, line_offset(3, 16, 3, 0)));
    drain();
    cycles(40);
    for (int i = 0; i < 4; i++) begin
      access(i, 1'b0, line_offset(3, 16, i, 0), result);
      if (!result.predicted_hit || result.latency != 5)
        fail($sformatf("line %h of a full set: latency %0d", line_offset(3, 16, i, 0), result.latency));
    end
    note("install order done");

    // A read of a filling line in each cycle around its install, with the
    // line's MSHR in every entry of every bank. Earlier misses hold the lower
    // entries, and the next fill of the bank waits behind this one, so it
    // takes the fill buffer as soon as the install frees it. A read that joins
    // an MSHR whose fill has arrived would then be answered late, from the
    // next line's data, or not at all.
    r_latency_min = 4;
    r_latency_max = 4;
    r_gap_pct = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int entry = 0; entry < 4; entry++)
        for (int delay = 0; delay < 8; delay++) begin
          int     index;
          int     serial;
          longint stop;
          index = 60 + 8 * entry + delay;
          for (int k = 0; k < entry; k++)
            void'(enqueue(k, 1'b0, line_offset(bank, 24 + k, index, 0)));
          cycles(8);
          target = line_offset(bank, 29, index, 0);
          r_latency_line[host_line_of(target)] = 40;
          since = cycle;
          void'(enqueue(3, 1'b0, target));
          cycles(8);
          void'(enqueue(2, 1'b0, line_offset(bank, 28, index, 0)));
          stop = cycle + 300;
          while ((ar_count_since(target, since) == 0 || fill_pending(target)) && cycle < stop)
            cycles(1);
          cycles(delay);
          serial = enqueue(entry == 0 ? 1 : 0, 1'b0, target + 28'h10);
          stop = cycle + 300;
          while (!results.exists(serial) && cycle < stop)
            cycles(1);
          if (!results.exists(serial)) begin
            fail($sformatf("bank %0d, MSHR %0d: read sent %0d cycles after the last fill beat of its line was never answered",
                           bank, entry, delay));
            return;
          end
          drain();
        end
    note("reads around an install done");

    // Write then read of one word from one port on a pending line
    r_latency_min = 60;
    r_latency_max = 60;
    r_gap_pct = 10;
    target = line_offset(1, 20, 0, 0);
    void'(enqueue(0, 1'b0, target + 28'h10));
    void'(enqueue(0, 1'b1, target));
    serials.delete();
    serials.push_back(enqueue(0, 1'b0, target));
    target = line_offset(2, 21, 0, 0);
    void'(enqueue(2, 1'b1, target + 28'h20));
    serials.push_back(enqueue(2, 1'b0, target + 28'h20));
    drain();
    foreach (serials[i])
      if (results[serials[i]].error)
        fail("read after a write on a pending line answered with an error");

    // A dirty victim waiting for a write-back buffer line, then read again at once.
    // Set 0 of bank 2 holds dirty V and three clean lines; 32 dirty victims of the
    // other banks fill the buffer while write responses are held.
    r_latency_min = 4;
    r_latency_max = 30;
    target = line_offset(2, 0, 0, 0);
    access(0, 1'b1, target, result);
    access(0, 1'b1, target + 28'h10, result);
    for (int i = 1; i < 4; i++)
      access(1, 1'b0, line_offset(2, 0, i, 0), result);
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 11; s++)
        if (b != 2 && !(b == 3 && s == 10))
          for (int i = 0; i < 4; i++)
            void'(enqueue((s + i) % 4, 1'b1, line_offset(b, s, i, i)));
    drain();

    // A set that held an older line may give a clean victim, so a second round
    // of reads follows when the buffer is not yet full
    b_hold = 1'b1;
    for (int round = 4; round < 6 && writes_outstanding < 32; round++) begin
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 11; s++)
          if (b != 2 && !(b == 3 && s == 10))
            void'(enqueue(s % 4, 1'b0, line_offset(b, s, round, 0)));
      for (int wait_cycles = 0; wait_cycles < 1500 && writes_outstanding < 32; wait_cycles++)
        cycles(1);
    end
    note($sformatf("%0d write-backs wait for their response", writes_outstanding));
    if (writes_outstanding < 32)
      fail("32 dirty victims did not fill the write-back buffer");
    cycles(30);
    for (int i = 4; i < 8; i++)
      void'(enqueue(i % 4, 1'b0, line_offset(2, 0, i, 0)));
    cycles(100);
    serials.delete();
    for (int p = 0; p < 4; p++)
      serials.push_back(enqueue(p, 1'b0, target + 28'(16 * (p % 2))));
    cycles(300);
    b_hold = 1'b0;
    drain();
    foreach (serials[i])
      if (results[serials[i]].error)
        fail("read of a dirty victim waiting for the write-back buffer answered with an error");
    note("write-back buffer case done");

    // A burst of write misses to one bank while its fills are held
    r_hold[0] = 1'b1;
    queued = 20;
    for (int i = 0; i < queued; i++)
      void'(enqueue(0, 1'b1, line_offset(0, 12 + i % 20, 40 + i, 0)));
    cycles(300);
    note($sformatf("%0d write misses to one bank accepted while its fills are held", accepted_from_queue(0, queued)));
    if (accepted_from_queue(0, queued) < 6)
      fail($sformatf("only %0d write misses to one bank accepted before the ports closed, expected at least 6",
                     accepted_from_queue(0, queued)));
    r_hold[0] = 1'b0;
    drain();
  endtask

  // CONTENTION

  task test_contention();
    request_result result;
    bit [27:0]     hot[$];
    bit [27:0]     bank_zero[$];
    bit [27:0]     one_line[$];
    int            serials[$];
    int            cold;
    longint        stop;

    bring_up_enabled();

    // Eight resident lines, two in each bank
    for (int b = 0; b < 4; b++) begin
      hot.push_back(line_offset(b, 1, 0, 0));
      hot.push_back(line_offset(b, 2, 0, 0));
    end
    foreach (hot[i])
      access(i % 4, 1'b0, hot[i], result);
    cycles(40);

    // Misses, merges and parked writes slipped into a four-port hit stream
    r_latency_min = 10;
    r_latency_max = 60;
    for (int p = 0; p < 4; p++)
      stream_lines_of(p, hot, 30);
    cold = 0;
    stop = cycle + 2500;
    while (cycle < stop) begin
      bit [27:0] line;
      int        kind;
      cycles(rng.range(10, 40));
      line = line_offset(rng.range(0, 3), rng.range(4, 31), cold++, 0);
      kind = rng.range(0, 3);
      if (kind == 0)
        void'(enqueue(rng.range(0, 3), rng.percent(50), line + 28'(16 * rng.range(0, 3))));
      else if (kind == 1)
        for (int p = 0; p < 4; p++)
          void'(enqueue(p, 1'b0, line + 28'(16 * p)));
      else if (kind == 2) begin
        int port;
        port = rng.range(0, 3);
        void'(enqueue(port, 1'b0, line + 28'h10));
        void'(enqueue(port, 1'b1, line));
        void'(enqueue(port, 1'b0, line));
        void'(enqueue((port + 1) % 4, 1'b1, line + 28'h10));
      end
      else
        for (int p = 0; p < 4; p++)
          void'(enqueue(p, 1'b1, line + 28'(16 * p)));
    end
    drain();
    note("misses under hit streams done");

    // Port 0 streams hits to bank 1, port 1 to bank 0, and bank 0 owes port 0 a merged answer
    r_latency_min = 40;
    r_latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      bit [27:0] bank_one[$];
      bank_one.delete();
      bank_zero.delete();
      bank_one.push_back(hot[2]);
      bank_zero.push_back(hot[0]);
      serials.delete();
      serials.push_back(enqueue(0, 1'b0, line_offset(0, 20 + round, 0, 1)));
      if (round == 1)
        serials.push_back(enqueue(0, 1'b1, line_offset(0, 20 + round, 0, 2)));
      cycles(1);
      stream_lines_of(0, bank_one, 0);
      stream_lines_of(1, bank_zero, 0);
      stop = cycle + 1500;
      while (cycle < stop && !(results.exists(serials[0]) && results.exists(serials[serials.size() - 1])))
        cycles(1);
      foreach (serials[i])
        if (!results.exists(serials[i]))
          fail("a miss of bank 0 for port 0 was never answered while port 0 hit bank 1 and port 1 hit bank 0");
        else if (results[serials[i]].latency > 300)
          fail($sformatf("a miss of bank 0 for port 0 took %0d cycles under crossed hit streams", results[serials[i]].latency));
      drain();
    end
    note("crossed streams done");

    // A fill arriving under a four-port hit stream to its bank, with a merged read and a parked write
    bank_zero.delete();
    bank_zero.push_back(hot[0]);
    bank_zero.push_back(hot[1]);
    for (int round = 0; round < 3; round++) begin
      bit [27:0] line;
      line = line_offset(0, 24 + round, 0, 0);
      for (int p = 0; p < 4; p++)
        stream_lines_of(p, bank_zero, 20);
      cycles(30);
      serials.delete();
      serials.push_back(enqueue(0, 1'b0, line));
      serials.push_back(enqueue(2, 1'b1, line + 28'h10));
      serials.push_back(enqueue(3, 1'b0, line + 28'h10));
      serials.push_back(enqueue(1, 1'b0, line + 28'h20));
      stop = cycle + 1500;
      while (cycle < stop && !results.exists(serials[3]))
        cycles(1);
      cycles(100);
      foreach (serials[i])
        if (!results.exists(serials[i]))
          fail($sformatf("request %0d to a missing line of bank 0 unanswered under a four-port hit stream to bank 0", i));
        else if (results[serials[i]].latency > 400)
          fail($sformatf("request %0d to a missing line of bank 0 took %0d cycles under a four-port hit stream", i, results[serials[i]].latency));
      drain();
    end
    note("fill under hit stream done");
  endtask

  // FLUSH AND DISABLE

  task test_flush();
    request_result result;
    bit [27:0]     lines[$];
    longint        since;
    bit [31:0]     status;
    int            written;

    bring_up_enabled();

    // Flush in mid-traffic with a slow write response channel
    b_latency_min = 150;
    b_latency_max = 300;
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 1024, 40);
    cycles(1500);
    since = cycle;
    flush_block();
    written = 0;
    foreach (aw_log[i])
      if (aw_log[i].cycle >= since)
        written++;
    note($sformatf("%0d write-backs during the flush", written));
    if (written == 0)
      fail("flush of dirty lines wrote nothing back");
    cycles(500);
    drain();

    // Flush when quiet: every line must miss afterwards
    for (int i = 0; i < 8; i++) begin
      lines.push_back(line_offset(i % 4, 9 + i, 2, 0));
      access(i % 4, 1'b1, lines[i], result);
    end
    cycles(40);
    flush_block();
    since = cycle;
    foreach (lines[i]) begin
      access(i % 4, 1'b0, lines[i], result);
      if (ar_count_since(lines[i], since) == 0)
        fail($sformatf("offset %h hit after the flush", lines[i]));
    end

    // A write-back that fails during a flush: writeback_error is final at flush_done
    drain();
    clear_status();
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(line_offset(i, 17, 3, i));
      access(i, 1'b1, lines[i], result);
    end
    fail_writeback[host_line_of(lines[2])] = 1;
    b_latency_line[host_line_of(lines[2])] = 400;
    flush_block(1);
    for (int i = 0; i < 4; i++)
      access(i, 1'b0, lines[i], result);
    clear_status();

    // Disable and enable with a new list in mid-traffic
    b_latency_min = 20;
    b_latency_max = 200;
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 512, 40);
    access(0, 1'b1, 28'h000_1000, result);
    cycles(600);
    disable_block();
    cycles(100);
    other_list();
    prepare_list(OTHER_LIST, other_bases, other_pages, 4);
    enable_block();
    access(0, 1'b0, 28'h000_1000, result);
    if (result.rdata != model.host_word(model.translate(28'h000_1000)) && !result.error)
      note("read of 0x1000 after the new list differs from its new host page");
    cycles(800);

    // Enable written while the disable still writes back
    b_latency_min = 400;
    b_latency_max = 500;
    cycles(200);
    predict_enable = 1'b0;
    reg_write(CONTROL, 32'h0);
    main_list();
    prepare_list(SPARE_LIST, main_bases, main_pages, 8);
    reg_read(STATUS, status);
    if (status & STATUS_DISABLED)
      fail("bench: the disable ended before the enable could be written during it");
    start_load(32'h1);
    wait_status(STATUS_OPEN, STATUS_OPEN, 2000, status);
    if (!load_started)
      fail("no descriptor fetch after enable during a disable");
    predict_enable = 1'b1;
    reg_expect(MAPPED_PAGES, 512);
    cycles(600);
    drain();
  endtask

  // ERRORS

  // A load that must fail, with the ports closed afterwards
  task failing_load(string what);
    bit [31:0] status;
    start_load(32'h1, 1'b0);
    wait_status(STATUS_LOAD_ERROR, STATUS_LOAD_ERROR, 400, status);
    if (status & (STATUS_OPEN | STATUS_LOADING))
      fail($sformatf("%s: STATUS %h after the load error", what, status));
    ports_closed = 1'b1;
    cycles(100);
    reg_write(CONTROL, 32'h0);
    wait_status(STATUS_DISABLED, STATUS_DISABLED, 400, status);
    reg_write(STATUS, STATUS_LOAD_ERROR);
    reg_expect(STATUS, 32'h0, STATUS_LOAD_ERROR);
    note($sformatf("%s: load failed as expected", what));
  endtask

  task test_errors();
    request_result result;
    bit [63:0]     bases[];
    int unsigned   pages[];
    bit [27:0]     target;
    bit [27:0]     other;
    int            serials[$];
    int            used;
    bit [31:0]     before_hits;
    bit [31:0]     before_misses;
    bit [31:0]     status;
    longint        since;

    bring_up();
    main_list();

    // Descriptor fetch answered with an error; a request waits at the closed port
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    fail_fetch = 1;
    drive_enable = 1'b1;
    serials.push_back(enqueue(0, 1'b0, 28'h40));
    failing_load("fetch error");
    if (results.exists(serials[0]))
      fail("request accepted after a failed load");

    // Counts of 0 and 65
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    reg_write(LIST_COUNT, 0);
    list_count = 0;
    next_count = 0;
    failing_load("count 0");
    bases = new[65];
    pages = new[65];
    for (int i = 0; i < 65; i++) begin
      bases[i] = 64'h0000_0005_0000_0000 + 64'(i) * 64'h10_0000;
      pages[i] = 2;
    end
    prepare_list(SPARE_LIST, bases, pages, 65);
    failing_load("count 65");

    // A chunk of zero pages
    bases = new[6];
    pages = new[6];
    for (int i = 0; i < 6; i++) begin
      bases[i] = 64'h0000_0006_0000_0000 + 64'(i) * 64'h100_0000;
      pages[i] = i == 3 ? 0 : 5;
    end
    prepare_list(SPARE_LIST, bases, pages, 6);
    failing_load("zero-page chunk");

    // Totals beyond 65,536 pages, one of them wrapping 32 bits
    bases = new[2];
    pages = new[2];
    bases[0] = 64'h0000_0100_0000_0000;  pages[0] = 40000;
    bases[1] = 64'h0000_0200_0000_0000;  pages[1] = 30000;
    prepare_list(SPARE_LIST, bases, pages, 2);
    failing_load("70,000 pages");
    pages[0] = 32'hFFFF_FFFF;
    pages[1] = 2;
    prepare_list(SPARE_LIST, bases, pages, 2);
    failing_load("pages wrapping 32 bits");
    bases = new[3];
    pages = new[3];
    bases[0] = 64'h0000_0100_0000_0000;  pages[0] = 65535;
    bases[1] = 64'h0000_0200_0000_0000;  pages[1] = 1;
    bases[2] = 64'h0000_0300_0000_0000;  pages[2] = 1;
    prepare_list(SPARE_LIST, bases, pages, 3);
    failing_load("65,537 pages");

    // Exactly 65,536 pages in 64 chunks: every offset is mapped
    bases = new[64];
    pages = new[64];
    for (int i = 0; i < 64; i++) begin
      bases[i] = 64'h0000_0100_0000_0000 + 64'(i) * 64'h1_0000_0000;
      pages[i] = 1024;
    end
    prepare_list(EDGE_LIST, bases, pages, 64);
    enable_block();
    access(0, 1'b0, 28'hFFF_FFC0, result);
    access(1, 1'b1, 28'hFFF_FFD0, result);
    access(2, 1'b0, 28'hFFF_FFD0, result);
    access(3, 1'b0, 28'h800_0000, result);
    access(0, 1'b0, 28'h03F_FFF0, result);
    access(1, 1'b0, 28'h040_0000, result);

    // One line in every chunk, read and written back through every bank
    for (int i = 0; i < 64; i++)
      void'(enqueue(i % 4, i % 3 == 0, {6'(i), 22'(rng.range(0, 65535) * 64)}));
    drain();
    for (int i = 0; i < 64; i++)
      void'(enqueue((i + 1) % 4, 1'b0, {6'(i), 16'(rng.range(0, 65535)), 6'h00}));
    drain();
    disable_block();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();
    note("load errors done");

    // Fill error: merged reads and a parked write all fail, then the line loads
    clear_status();
    r_latency_min = 40;
    r_latency_max = 40;
    target = line_offset(1, 4, 0, 0);
    fail_fill[host_line_of(target)] = 1;
    serials.delete();
    for (int p = 0; p < 4; p++)
      serials.push_back(enqueue(p, p == 2, target + 28'(16 * p)));
    foreach (serials[i])
      expect_result(serials[i], 1'b1, -1, $sformatf("request %0d to a line whose fill fails", i));
    reg_expect(STATUS, STATUS_FILL_ERROR, STATUS_FILL_ERROR | STATUS_WRITEBACK_ERROR | STATUS_PARITY_ERROR);
    since = cycle;
    access(0, 1'b0, target, result);
    if (result.error)
      fail("read after a failed fill answered with an error");
    if (ar_count_since(target, since) == 0)
      fail("a line whose fill failed was installed");
    clear_status();

    // Four misses per bank with their fills held, the first two to fail. Reads
    // from every port merge into each line, then reads of other lines and writes
    // to the pending lines wait, the last four sent from all ports at once.
    // Only the requests for the failing lines may end in error.
    r_latency_min = 4;
    r_latency_max = 20;
    for (int round = 0; round < 16; round++) begin
      bit [27:0] pending_lines[4];
      int        failing[$];
      int        bank;
      int        writer[2];
      int        writer_pairs[4][2];
      writer_pairs = '{'{0, 2}, '{0, 1}, '{1, 3}, '{2, 3}};
      bank = round % 4;
      writer = writer_pairs[round / 4];
      for (int i = 0; i < 4; i++)
        pending_lines[i] = line_offset(bank, 20 + i, 30 + round, 0);
      fail_fill[host_line_of(pending_lines[0])] = 1;
      fail_fill[host_line_of(pending_lines[1])] = 1;
      r_hold[bank] = 1'b1;
      failing.delete();
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < 4; p++) begin
          int serial;
          serial = enqueue(p, 1'b0, pending_lines[i] + 28'(16 * ((p + i) % 4)));
          if (i < 2)
            failing.push_back(serial);
        end
      cycles(40);

      // Two parked writes to each failing line, the second chained behind the
      // first. They park before any other write, so the throttle cannot hold
      // one of them in its slot until after the failure.
      for (int p = 0; p < 4; p++)
        if (p == writer[0] || p == writer[1])
          failing.push_back(enqueue(p, 1'b1, pending_lines[p == writer[1]] + 28'(16 * p)));
        else
          void'(enqueue(p, 1'b0, line_offset(bank, 26 + p, 30 + round, p)));
      cycles(4);
      failing.push_back(enqueue(writer[1], 1'b1, pending_lines[0] + 28'(16 * ((writer[1] + 1) % 4))));
      failing.push_back(enqueue(writer[0], 1'b1, pending_lines[1] + 28'(16 * ((writer[0] + 1) % 4))));
      cycles(8);
      for (int k = 0; k < 4; k++) begin
        if (k < 2)
          void'(enqueue(k, 1'b0, line_offset(bank, 24 + k, 30 + round, k)));
        else
          void'(enqueue(k, 1'b1, pending_lines[k] + 28'(16 * k)));
        cycles(4);
      end
      cycles(100);

      // Reads of the good lines keep coming while their fills arrive
      begin
        bit [27:0] good_lines[$];
        good_lines.push_back(pending_lines[2]);
        good_lines.push_back(pending_lines[3]);
        for (int p = 0; p < 4; p++)
          stream_lines_of(p, good_lines, 0, 30);
      end
      r_hold[bank] = 1'b0;
      cycles(80);
      streams_off();
      foreach (failing[i])
        expect_result(failing[i], 1'b1, -1, $sformatf("request %0d to a line of bank %0d whose held fill fails", i, bank));
      drain();
      reg_expect(STATUS, STATUS_FILL_ERROR, STATUS_FILL_ERROR | STATUS_WRITEBACK_ERROR | STATUS_PARITY_ERROR);
      clear_status();
    end

    // Write-back error with the refill of the same line held behind it
    // in every bank, with slow write-backs of other lines still outstanding
    r_latency_min = 4;
    r_latency_max = 20;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        b_latency_line[host_line_of(line_offset(b, 13, 4 * b + i, 0))] = 700;
        access(i, 1'b1, line_offset(b, 13, 4 * b + i, i), result);
      end
      target = line_offset(b, 6, 0, 0);
      access(0, 1'b1, target, result);
      access(0, 1'b1, target + 28'h10, result);
      b_latency_line[host_line_of(target)] = 300;
      fail_writeback[host_line_of(target)] = 1;
      since = cycle;
      for (int i = 0; i < 4; i++)
        access((i + 1) % 4, 1'b0, line_offset(b, 13, 20 + 4 * b + i, 0), result);
      evict(target, 1 + 10 * b, 3, used);
      note($sformatf("bank %0d: %0d write-backs outstanding when the refill is requested", b, writes_outstanding));
      serials.delete();
      serials.push_back(enqueue(1, 1'b0, target));
      serials.push_back(enqueue(2, 1'b0, target + 28'h10));
      foreach (serials[i])
        expect_result(serials[i], 1'b1, -1, $sformatf("read of a line of bank %0d whose write-back fails after its refill was held", b));
      reg_expect(STATUS, STATUS_WRITEBACK_ERROR | STATUS_FILL_ERROR, STATUS_WRITEBACK_ERROR | STATUS_FILL_ERROR);
      access(1, 1'b0, target, result);
      if (result.error)
        fail("read after a failed write-back answered with an error");
      drain();
      clear_status();
    end
    note("host errors done");

    // Tag parity: the next tag written carries bad parity
    flush_block();
    clear_status();
    target = line_offset(1, 3, 0, 0);
    parity_allowed[set_key(target)] = 1'b1;
    reg_write(CONTROL, 32'h5);
    access(0, 1'b0, target, result);
    begin
      bit first_error;
      first_error = result.error;
      cycles(40);
      access(1, 1'b0, target, result);
      if (first_error && result.error)
        fail("tag parity: two errors in a row for one line");
      if (!first_error && !result.error)
        fail("tag parity: a line installed with bad parity was looked up without error");
      if (!first_error && result.latency != 5)
        fail($sformatf("tag parity error answered after %0d cycles, expected 5", result.latency));
    end
    cycles(40);
    access(2, 1'b0, target, result);
    if (result.error)
      fail("tag parity: error after the line was loaded again");
    reg_expect(CONTROL, 32'h1);
    reg_expect(STATUS, STATUS_PARITY_ERROR, STATUS_PARITY_ERROR);
    clear_status();

    // A dirty line beside a tag written with bad parity: its data stays or is dropped, never written back
    target = line_offset(3, 8, 0, 0);
    other  = line_offset(3, 8, 1, 0);
    parity_allowed[set_key(target)] = 1'b1;
    access(0, 1'b1, target, result);
    cycles(40);
    since = cycle;
    reg_write(CONTROL, 32'h5);
    access(1, 1'b0, other, result);
    cycles(40);
    access(2, 1'b0, target, result);
    if (result.error)
      model.line_maybe_lost(target[27:6], cycle);
    access(3, 1'b0, other, result);
    cycles(40);
    access(0, 1'b0, target, result);
    access(1, 1'b0, other, result);
    if (aw_count_since(target, since) > 0)
      fail("line dropped for a tag parity error was written back");
    parity_allowed.delete();
    reg_expect(CONTROL, 32'h1);
    predictor_invalidate(cycle);
    clear_status();
    note("tag parity done");

    // Base parity: chunk 0 loaded with bad parity fails its fills with no host read
    disable_block();
    prepare_list(OTHER_LIST, main_bases, main_pages, 8);
    chunk_zero_fails = 1'b1;
    enable_block(32'h8);
    reg_expect(CONTROL, 32'h1);
    since = cycle;
    serials.delete();
    serials.push_back(enqueue(0, 1'b0, 28'h40));
    serials.push_back(enqueue(1, 1'b1, 28'h80));
    foreach (serials[i])
      expect_result(serials[i], 1'b1, -1, "request in a chunk whose base failed parity");
    access(2, 1'b0, 28'h000_5000, result);
    if (result.error)
      fail("request beyond the failing chunk answered with an error");
    access(3, 1'b0, 28'h000_3F00, result);
    if (result.error)
      fail("request to the chunk after the failing one answered with an error");
    foreach (ar_log[i])
      if (ar_log[i].cycle >= since && ar_log[i].line[57:6] == main_bases[0][63:12])
        fail("host read made with a base that failed parity");
    reg_expect(STATUS, STATUS_PARITY_ERROR | STATUS_FILL_ERROR, STATUS_PARITY_ERROR | STATUS_FILL_ERROR);

    // Failing and good fills alternate in each bank, with one extra good fill
    // halfway to shift their phase
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 17; k++) begin
        if (k != 8) begin
          target = line_offset(b, 0, 0, 0) + 28'(256 * (k % 16));
          expect_result(enqueue(b, 1'b0, target), 1'b1, -1, $sformatf("read of offset %h in a chunk whose base failed parity", target));
        end
        access((b + k) % 4, k % 2, 28'h000_1000 + line_offset(b, 0, 0, 0) + 28'(256 * k), result);
      end
    drain();
    disable_block();
    chunk_zero_fails = 1'b0;
    clear_status();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();
    access(0, 1'b0, 28'h40, result);
    if (result.error)
      fail("chunk 0 still fails after a clean load");

    // Out-of-range requests: error at the hit latency, counted nowhere
    cycles(40);
    reg_read(HIT_COUNT, before_hits);
    reg_read(MISS_COUNT, before_misses);
    access(0, 1'b0, {16'(model.mapped_pages), 12'h000}, result);
    access(1, 1'b1, {16'(model.mapped_pages), 12'hFF0}, result);
    access(2, 1'b0, {16'(model.mapped_pages + 1), 12'h040}, result);
    access(3, 1'b1, 28'hFFF_FFF0, result);
    access(0, 1'b0, 28'h800_0000, result);
    reg_expect(HIT_COUNT, before_hits);
    reg_expect(MISS_COUNT, before_misses);
    access(1, 1'b0, {16'(model.mapped_pages - 1), 12'hFC0}, result);
    if (result.error)
      fail("last mapped page answered with an error");

    // The block must still flush after answering out-of-range requests
    flush_block();
  endtask

  // PARKED REQUESTS BEHIND A FAILING FILL

  // With every MSHR of the bank busy, a write parks for want of one, and a read
  // and a write park behind it with no MSHR of the line to wait for. The write's
  // retry allocates the line's MSHR and parks again, and one more request parks
  // behind on that MSHR. The fill fails, so all four were parked on the line at
  // the failure and must get an error. A read sent once they are answered is a
  // new miss and must not. Four parked requests raise the throttle, so the
  // fourth is sent only once the first three have parked.
  task test_parked_errors();
    bit [27:0] target;
    int        failing[$];
    int        writer;
    int        bank;
    longint    since;
    longint    stop;

    bring_up_enabled();
    r_latency_min = 4;
    r_latency_max = 12;

    for (int round = 0; round < 4; round++) begin
      bank = round;
      writer = (3 * round + 1) % 4;
      target = line_offset(bank, 12, 60 + round, 0);
      fail_fill[host_line_of(target)] = 1;
      clear_status();

      // Every MSHR of the bank waits for a held fill
      r_hold[bank] = 1'b1;
      for (int i = 0; i < 4; i++)
        void'(enqueue(i, 1'b0, line_offset(bank, 2 + i, 60 + round, i)));
      cycles(30);

      // The head write, then a read and a write behind it, one of them from its port
      failing.delete();
      failing.push_back(enqueue(writer, 1'b1, target + 28'h10));
      cycles(4);
      if (round % 2 == 0) begin
        failing.push_back(enqueue(writer, 1'b0, target + 28'h10));
        failing.push_back(enqueue((writer + 1) % 4, 1'b1, target + 28'h20));
      end
      else begin
        failing.push_back(enqueue((writer + 1) % 4, 1'b0, target + 28'h20));
        failing.push_back(enqueue(writer, 1'b1, target + 28'h30));
      end
      cycles(30);

      // Fills go on until the line's own read is issued, then wait again
      since = cycle;
      r_hold[bank] = 1'b0;
      stop = cycle + 400;
      while (ar_count_since(target, since) == 0 && cycle < stop)
        cycles(1);
      r_hold[bank] = 1'b1;
      if (ar_count_since(target, since) == 0)
        fail($sformatf("bank %0d: the parked write never fetched its line", bank));
      failing.push_back(enqueue((writer + 2) % 4, round % 2, target));
      cycles(30);
      r_hold[bank] = 1'b0;

      foreach (failing[i])
        expect_result(failing[i], 1'b1, -1, $sformatf("bank %0d: request %0d parked on a line whose fill fails", bank, i));
      reg_expect(STATUS, STATUS_FILL_ERROR, STATUS_FILL_ERROR);
      expect_result(enqueue((writer + 1) % 4, 1'b0, target + 28'h30), 1'b0, -1,
                    $sformatf("bank %0d: read sent after the failed fill was answered", bank));
      drain();
    end
  endtask

  // RESETS

  task test_resets();
    request_result result;
    bit [31:0]     value;
    bit [31:0]     rdata;
    bit            error;
    bit            aborted;
    longint        answered;
    longint        accepted_before;
    longint        accepted_late;
    int            hits_before;
    int            address_edge;
    longint        flush_started;
    longint        errors_before;

    // Power-up: AHB answers ERROR while the core is in reset
    vif.core_rst_n   = 1'b0;
    vif.fabric_rst_n = 1'b0;
    vif.scan_en      = 1'b0;
    vif.test_mode    = 1'b0;
    vif.scan_in      = '0;
    ports_reset();
    axi_defaults();
    axi_reset();
    predictor_reset();
    drive_enable = 1'b0;
    ports_closed = 1'b1;
    predict_enable = 1'b1;
    repeat (8) fabric_wait();
    #1.1;
    vif.fabric_rst_n = 1'b1;
    repeat (4) fabric_wait();
    ahb_transfer(1'b0, STATUS, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
    if (!error)
      fail("AHB read during core reset answered OKAY");
    #0.4;
    vif.core_rst_n = 1'b1;
    wait_core_visible();
    reg_expect(STATUS, STATUS_DISABLED);

    main_list();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();

    // Core reset alone in mid-traffic, during an AHB read
    b_latency_max = 100;
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 1024, 30);
    cycles(600);
    fork
      begin
        ahb_transfer(1'b0, HIT_COUNT, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
        if (aborted)
          fail("AHB read cut by a core reset");
      end
      begin
        repeat (2) fabric_wait();
        #0.7;
        core_reset_assert();
      end
    join
    repeat (2) fabric_wait();
    ahb_transfer(1'b0, CONTROL, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
    if (!error)
      fail("AHB read during core reset answered OKAY");
    cycles(30);

    // Release, then a write in the first fabric cycle after it
    #(core_period * 0.45);
    vif.core_rst_n = 1'b1;
    ahb_transfer(1'b1, LIST_ADDR_HI, 32'h5A5A_1234, 3'd2, NONSEQ, rdata, error, aborted);
    wait_core_visible();
    reg_read(LIST_ADDR_HI, value);
    if (value != 32'h0 && value != 32'h5A5A_1234)
      fail($sformatf("LIST_ADDR_HI %h after a write at the end of a core reset", value));
    if (!error && value != 32'h5A5A_1234)
      fail("write at the end of a core reset answered OKAY but not done");
    reg_expect(STATUS, STATUS_DISABLED);
    reg_expect(CONTROL, 32'h0);
    reg_expect(HIT_COUNT, 32'h0);
    reg_expect(MISS_COUNT, 32'h0);
    reg_expect(MAPPED_PAGES, 32'h0);
    reg_expect(REVISION, model.revision());

    // Ports stay closed until the next load
    drive_enable = 1'b1;
    for (int p = 0; p < 4; p++)
      void'(enqueue(p, 1'b0, 28'(64 * p)));
    cycles(100);
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 1024, 30);
    cycles(600);

    // Fabric reset alone in the middle of an AHB write of CONTROL
    answered = answered_total;
    fork
      begin
        ahb_transfer(1'b1, CONTROL, 32'h9, 3'd2, NONSEQ, rdata, error, aborted);
      end
      begin
        repeat (2) fabric_wait();
        #0.8;
        vif.fabric_rst_n = 1'b0;
        repeat (3) fabric_wait();
        #1.2;
        vif.fabric_rst_n = 1'b1;
      end
    join
    ahb_transfer(1'b0, CONTROL, 32'h0, 3'd2, NONSEQ, value, error, aborted);
    if (error || aborted)
      fail("AHB read in the first cycle after a fabric reset did not complete normally");
    if (value != 32'h1 && value != 32'h9)
      fail($sformatf("CONTROL %h after a fabric reset during its write, expected 1 or 9", value));
    if (answered_total == answered)
      fail("no response during the fabric reset");
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, STATUS_OPEN, STATUS_OPEN | STATUS_DISABLED | STATUS_FLUSHING | STATUS_LOADING);

    // And of LIST_ADDR_HI
    reg_write(LIST_ADDR_HI, 32'h0000_0041);
    fork
      ahb_transfer(1'b1, LIST_ADDR_HI, 32'hC3C3_0F0F, 3'd2, NONSEQ, rdata, error, aborted);
      begin
        repeat (3) fabric_wait();
        #0.5;
        vif.fabric_rst_n = 1'b0;
        repeat (2) fabric_wait();
        #2.0;
        vif.fabric_rst_n = 1'b1;
      end
    join
    ahb_transfer(1'b0, LIST_ADDR_HI, 32'h0, 3'd2, NONSEQ, value, error, aborted);
    if (error || aborted)
      fail("AHB read in the first cycle after a fabric reset did not complete normally");
    if (value != 32'h0000_0041 && value != 32'hC3C3_0F0F)
      fail($sformatf("LIST_ADDR_HI %h after a fabric reset during its write", value));
    cycles(300);
    drain();

    // A flush written while the fabric domain is in reset, with traffic going
    // on. The write is held in its data phase, so the ports stay open until
    // the release and the flush starts only after it. The 256 lines are
    // brought in first, since miss traffic may close the ports for longer than
    // the window checked.
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 256, 30);
    cycles(1500);
    fabric_wait();
    #0.9;
    vif.fabric_rst_n = 1'b0;
    accepted_before = accepted_total;
    answered = answered_total;
    hits_before = hits_checked;
    repeat (2) fabric_wait();
    fork
      ahb_reset_transfer(1'b1, CONTROL, 32'h3, rdata, error, address_edge);
      begin
        repeat (20) fabric_wait();
        accepted_late = accepted_total;
        repeat (10) fabric_wait();
        if (accepted_total == accepted_late)
          fail("west ports accepted nothing in the last 10 fabric cycles of a fabric reset with a flush written in it");
        if (answered_total == answered || hits_checked == hits_before)
          fail("no response or no checked hit during a fabric reset");
        note($sformatf("%0d requests accepted and %0d answered during a fabric reset of 32 fabric cycles",
                       accepted_total - accepted_before, answered_total - answered));
        #1.3;
        flush_started = cycle;
        errors_before = writeback_errors_sent;
        predict_enable = 1'b0;
        vif.fabric_rst_n = 1'b1;
      end
    join
    if (error)
      fail("AHB write of CONTROL presented during a fabric reset answered ERROR");
    if (address_edge != 0)
      fail($sformatf("AHB write presented during a fabric reset: address phase ended at fabric edge %0d after the release, expected in the reset", address_edge));
    flush_finish(flush_started, errors_before, 0);
    reg_expect(CONTROL, 32'h1);

    // A read presented in the cycle the reset asserts
    fabric_wait();
    #1.6;
    vif.fabric_rst_n = 1'b0;
    fork
      ahb_reset_transfer(1'b0, MAPPED_PAGES, 32'h0, value, error, address_edge);
      begin
        repeat (5) fabric_wait();
        #0.6;
        vif.fabric_rst_n = 1'b1;
      end
    join
    if (error || value != model.mapped_pages)
      fail($sformatf("AHB read of MAPPED_PAGES presented during a fabric reset gave %0d, error %0d", value, error));
    if (address_edge != 0)
      fail($sformatf("AHB read presented during a fabric reset: address phase ended at fabric edge %0d after the release, expected in the reset", address_edge));

    // A write presented in the first fabric cycle after the release
    fabric_wait();
    #0.5;
    vif.fabric_rst_n = 1'b0;
    repeat (4) fabric_wait();
    #1.4;
    vif.fabric_rst_n = 1'b1;
    ahb_reset_transfer(1'b1, LIST_ADDR_HI, 32'h0BAD_CAFE, rdata, error, address_edge);
    if (error)
      fail("AHB write presented in the first fabric cycle after a fabric reset answered ERROR");
    if (address_edge != 1)
      fail($sformatf("AHB write presented in the first fabric cycle after a fabric reset: address phase ended at edge %0d, expected 1", address_edge));
    reg_expect(LIST_ADDR_HI, 32'h0BAD_CAFE);
    reg_expect(STATUS, STATUS_OPEN, STATUS_OPEN | STATUS_DISABLED | STATUS_FLUSHING | STATUS_LOADING);
    drain();

    // Second core reset with dirty lines, then the data comes from host memory
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 256, 50);
    cycles(400);
    core_reset_pulse(20);
    wait_core_visible();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    enable_block();
    for (int p = 0; p < 4; p++)
      stream_range(p, 28'h0, 256, 20);
    cycles(500);
    drain();
  endtask

  // REGISTERS

  task test_registers();
    request_result result;
    bit [31:0]     rdata;
    bit [31:0]     value;
    bit [31:0]     previous;
    bit            error;
    bit            aborted;
    bit            seen_loading;
    bit [27:0]     lines[$];
    int            serials[$];
    longint        accepted_before;

    bring_up();

    // Reset values
    reg_expect(CONTROL, 32'h0);
    reg_expect(STATUS, STATUS_DISABLED);
    reg_expect(LIST_ADDR_LO, 32'h0);
    reg_expect(LIST_ADDR_HI, 32'h0);
    reg_expect(LIST_COUNT, 32'h0);
    reg_expect(HIT_COUNT, 32'h0);
    reg_expect(MISS_COUNT, 32'h0);
    reg_expect(MAPPED_PAGES, 32'h0);
    reg_expect(REVISION, model.revision());

    // Writable bits
    reg_write(LIST_ADDR_LO, 32'hFFFF_FFFF);
    reg_expect(LIST_ADDR_LO, 32'hFFFF_FFC0);
    reg_write(LIST_ADDR_LO, 32'h1234_5678);
    reg_expect(LIST_ADDR_LO, 32'h1234_5640);
    reg_write(LIST_ADDR_HI, 32'hFFFF_FFFF);
    reg_expect(LIST_ADDR_HI, 32'hFFFF_FFFF);
    reg_write(LIST_ADDR_HI, 32'hA5A5_5A5A);
    reg_expect(LIST_ADDR_HI, 32'hA5A5_5A5A);
    reg_write(LIST_COUNT, 32'hFFFF_FFFF);
    reg_expect(LIST_COUNT, 32'h7F);
    reg_write(LIST_COUNT, 32'h45);
    reg_expect(LIST_COUNT, 32'h45);
    reg_write(CONTROL, 32'hC);
    reg_expect(CONTROL, 32'hC);
    reg_write(CONTROL, 32'hFFFF_FFF0);
    reg_expect(CONTROL, 32'h0);
    reg_write(CONTROL, 32'h2);
    reg_expect(CONTROL, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, STATUS_DISABLED);
    reg_write(HIT_COUNT, 32'h1234);
    reg_expect(HIT_COUNT, 32'h0);
    reg_write(MISS_COUNT, 32'h1234);
    reg_expect(MISS_COUNT, 32'h0);
    reg_write(MAPPED_PAGES, 32'hFFFF);
    reg_expect(MAPPED_PAGES, 32'h0);

    // REVISION ignores writes
    reg_write(REVISION, 32'hFFFF_FFFF);
    reg_expect(REVISION, model.revision());
    reg_write(REVISION, 32'h0);
    reg_expect(REVISION, model.revision());

    // ERROR for a size other than a word and for addresses outside the map
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, LIST_ADDR_HI, 32'h1111_2222, 3'(size), NONSEQ, rdata, error, aborted);
      if (!error)
        fail($sformatf("AHB write with HSIZE %0d answered OKAY", size));
      ahb_transfer(1'b0, LIST_ADDR_HI, 32'h0, 3'(size), NONSEQ, rdata, error, aborted);
      if (!error)
        fail($sformatf("AHB read with HSIZE %0d answered OKAY", size));
    end
    reg_expect(LIST_ADDR_HI, 32'hA5A5_5A5A);
    ahb_transfer(1'b0, 8'h24, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
    if (!error)
      fail("AHB read of unmapped address 24 answered OKAY");
    ahb_transfer(1'b1, 8'h24, 32'hFFFF_FFFF, 3'd2, NONSEQ, rdata, error, aborted);
    if (!error)
      fail("AHB write of unmapped address 24 answered OKAY");
    for (int address = 'h20; address < 'h100; address += 'h14) begin
      if (address == REVISION)
        continue;
      ahb_transfer(1'b0, 8'(address & 8'hFC), 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
      if (!error)
        fail($sformatf("AHB read of unmapped address %h answered OKAY", address & 8'hFC));
      ahb_transfer(1'b1, 8'(address & 8'hFC), 32'hFFFF_FFFF, 3'd2, NONSEQ, rdata, error, aborted);
      if (!error)
        fail($sformatf("AHB write of unmapped address %h answered OKAY", address & 8'hFC));
    end
    reg_expect(CONTROL, 32'h0);
    reg_expect(STATUS, STATUS_DISABLED);
    ahb_transfer(1'b0, STATUS, 32'h0, 3'd2, IDLE, rdata, error, aborted);
    ahb_transfer(1'b1, CONTROL, 32'h1, 3'd2, BUSY, rdata, error, aborted);
    reg_expect(CONTROL, 32'h0);
    ahb_transfer(1'b1, LIST_COUNT, 32'h8, 3'd2, SEQ, rdata, error, aborted);
    if (error)
      fail("SEQ write answered ERROR");

    // A slow descriptor fetch shows loading
    main_list();
    prepare_list(MAIN_LIST, main_bases, main_pages, 8);
    r_latency_min = 150;
    r_latency_max = 150;
    start_load(32'h1);
    seen_loading = 1'b0;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, value);
      if ((value & STATUS_LOADING) && !(value & STATUS_OPEN))
        seen_loading = 1'b1;
      if (value & STATUS_OPEN)
        break;
    end
    if (!seen_loading)
      fail("STATUS never showed loading during a slow fetch");
    if (value != STATUS_OPEN)
      fail($sformatf("STATUS %h after the load, expected %h", value, STATUS_OPEN));
    reg_expect(MAPPED_PAGES, 512);
    reg_expect(CONTROL, 32'h1);
    ports_closed = 1'b0;
    drive_enable = 1'b1;
    r_latency_min = 10;
    r_latency_max = 30;

    // The list registers are read only at a load
    reg_write(LIST_COUNT, 32'h0);
    reg_write(LIST_ADDR_LO, 32'h0);
    reg_expect(MAPPED_PAGES, 512);

    // Counters: eight misses, then eight hits and two write hits
    for (int i = 0; i < 8; i++)
      lines.push_back(line_offset(i % 4, 4 + i, 0, 0));
    foreach (lines[i])
      access(i % 4, 1'b0, lines[i], result);
    reg_expect(MISS_COUNT, 8);
    reg_expect(HIT_COUNT, 0);
    cycles(40);
    foreach (lines[i])
      access((i + 1) % 4, 1'b0, lines[i], result);
    access(0, 1'b1, lines[0], result);
    access(1, 1'b1, lines[5], result);
    reg_expect(HIT_COUNT, 10);
    reg_expect(MISS_COUNT, 8);
    access(2, 1'b0, {16'(model.mapped_pages), 12'h0}, result);
    reg_expect(HIT_COUNT, 10);
    reg_expect(MISS_COUNT, 8);

    // Three reads of one missing line: all three miss
    r_latency_min = 50;
    r_latency_max = 50;
    for (int p = 0; p < 3; p++)
      serials.push_back(enqueue(p, 1'b0, line_offset(2, 30, 0, p)));
    drain();
    reg_expect(MISS_COUNT, 11);
    reg_write(HIT_COUNT, 32'h0);
    reg_expect(HIT_COUNT, 32'h0);
    reg_expect(MISS_COUNT, 11);
    reg_write(MISS_COUNT, 32'hFFFF_FFFF);
    reg_expect(MISS_COUNT, 32'h0);

    // Counting under traffic across the crossing
    cycles(40);
    accepted_before = accepted_total;
    for (int p = 0; p < 4; p++)
      stream_lines_of(p, lines, 30, 10);
    previous = 0;
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(HIT_COUNT, value);
      if (value < previous)
        fail($sformatf("HIT_COUNT went back from %0d to %0d", previous, value));
      previous = value;
    end
    drain();
    reg_expect(HIT_COUNT, 32'(accepted_total - accepted_before));
    reg_expect(MISS_COUNT, 32'h0);

    // Sticky status bits clear by writing one only
    r_latency_min = 10;
    r_latency_max = 20;
    fail_fill[host_line_of(line_offset(1, 31, 0, 0))] = 1;
    access(0, 1'b0, line_offset(1, 31, 0, 0), result);
    reg_expect(STATUS, STATUS_FILL_ERROR, STATUS_FILL_ERROR);
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, STATUS_FILL_ERROR, STATUS_FILL_ERROR);
    reg_write(STATUS, STATUS_FILL_ERROR);
    reg_expect(STATUS, 32'h0, STATUS_FILL_ERROR);
    reg_expect(STATUS, STATUS_OPEN);
  endtask

  // RANDOM TRAFFIC

  // Each kind of phase once, in a random order, with random host timing and errors
  task test_random();
    bit [31:0] value;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        on_main;
    int        kinds[$];

    bring_up_enabled();
    ar_ready_pct = rng.range(30, 100);
    aw_ready_pct = rng.range(30, 100);
    w_ready_pct = rng.range(30, 100);
    r_gap_pct = rng.range(0, 40);
    r_latency_min = rng.range(1, 10);
    r_latency_max = r_latency_min + rng.range(0, 120);
    b_latency_min = rng.range(1, 20);
    b_latency_max = b_latency_min + rng.range(0, 200);
    fill_error_pml = rng.range(0, 8);
    writeback_error_pml = rng.range(0, 8);
    note($sformatf("AXI ready %0d %0d %0d%%, R %0d..%0d, B %0d..%0d, errors %0d and %0d per thousand",
                   ar_ready_pct, aw_ready_pct, w_ready_pct, r_latency_min, r_latency_max,
                   b_latency_min, b_latency_max, fill_error_pml, writeback_error_pml));
    on_main = 1'b1;

    for (int kind = 0; kind < 12; kind++)
      kinds.push_back(kind);
    for (int i = kinds.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end

    foreach (kinds[phase]) begin
      int kind;
      kind = kinds[phase];
      note($sformatf("phase %0d: kind %0d", phase, kind));
      case (kind)
        // Hot footprint
        0, 1: begin
          bit [27:0] base;
          base = 28'(64 * rng.range(0, 8000));
          for (int p = 0; p < 4; p++)
            stream_range(p, base, 128, rng.range(0, 60), rng.range(0, 40));
        end

        // Wide footprint with evictions and a few offsets out of range
        2, 3: begin
          for (int p = 0; p < 4; p++) begin
            stream_range(p, 28'(64 * rng.range(0, 4000)), rng.range(256, 4096), 35, rng.range(0, 30));
            stream_outside_pct[p] = 2;
          end
        end

        // Mixed ports and bursts to one missing line
        4, 5: begin
          for (int p = 0; p < 4; p++)
            if (rng.percent(70))
              stream_range(p, 28'(64 * rng.range(0, 200)), rng.range(16, 600), rng.range(10, 70), rng.range(0, 60));
            else
              stream_mode[p] = STREAM_OFF;
          for (int burst = 0; burst < 8; burst++) begin
            bit [27:0] line;
            line = line_offset(rng.range(0, 3), rng.range(0, 31), rng.range(0, 100), 0);
            for (int p = 0; p < 4; p++)
              if (rng.percent(70))
                void'(enqueue(p, rng.percent(40), line + 28'(16 * rng.range(0, 3))));
            cycles(rng.range(5, 60));
          end
        end

        // Flush in mid-traffic
        6: begin
          for (int p = 0; p < 4; p++)
            stream_range(p, 28'h0, 2048, 40, 20);
          cycles(rng.range(100, 400));
          clear_status();
          flush_block(2);
        end

        // Disable and enable with the other list
        7: begin
          for (int p = 0; p < 4; p++)
            stream_range(p, 28'h0, 1024, 40, 20);
          cycles(rng.range(100, 400));
          disable_block();
          if (on_main) begin
            other_list();
            prepare_list(OTHER_LIST, other_bases, other_pages, 4);
          end
          else
            prepare_list(MAIN_LIST, main_bases, main_pages, 8);
          on_main = !on_main;
          enable_block();
        end

        // Core reset in mid-traffic, then a fresh load
        8: begin
          for (int p = 0; p < 4; p++)
            stream_range(p, 28'h0, 1024, 40, 10);
          cycles(rng.range(100, 400));
          core_reset_pulse(rng.range(2, 20));
          wait_core_visible();
          prepare_list(MAIN_LIST, main_bases, main_pages, 8);
          on_main = 1'b1;
          enable_block();
        end

        // Fabric reset in the middle of a register write, traffic going on
        9: begin
          reg_read(LIST_ADDR_HI, value);
          for (int p = 0; p < 4; p++)
            stream_range(p, 28'h0, 512, 30, 10);
          cycles(rng.range(50, 200));
          fork
            ahb_transfer(1'b1, LIST_ADDR_HI, ~value, 3'd2, NONSEQ, rdata, error, aborted);
            begin
              repeat (rng.range(1, 4)) fabric_wait();
              #(rng.range(1, 30) * 0.1);
              vif.fabric_rst_n = 1'b0;
              repeat (rng.range(1, 4)) fabric_wait();
              #(rng.range(1, 30) * 0.1);
              vif.fabric_rst_n = 1'b1;
            end
          join
          ahb_transfer(1'b0, LIST_ADDR_HI, 32'h0, 3'd2, NONSEQ, rdata, error, aborted);
          if (error || aborted)
            fail("AHB read after a fabric reset did not complete normally");
          if (rdata != value && rdata != ~value)
            fail($sformatf("LIST_ADDR_HI %h after a fabric reset during its write, expected %h or %h", rdata, value, ~value));
          reg_expect(STATUS, STATUS_OPEN, STATUS_OPEN | STATUS_DISABLED | STATUS_LOADING);
        end

        // Anything else over the whole mapped range
        default: begin
          for (int p = 0; p < 4; p++)
            stream_range(p, 28'(64 * rng.range(0, 30000)), rng.range(64, 2048), rng.range(0, 100), rng.range(0, 90));
        end
      endcase
      cycles(rng.range(300, 700));
    end
    drain();
  endtask

  // SET CONFLICT

  // A list of 2,048 pages in four chunks, so that every offset below 0x0800000 maps
  task enable_wide_list();
    bit [63:0]   bases[];
    int unsigned pages[];
    bases = new[4];
    pages = new[4];
    bases[0] = 64'h0000_0021_0000_0000;  pages[0] = 512;
    bases[1] = 64'h0000_0007_4000_0000;  pages[1] = 512;
    bases[2] = 64'hFFFF_8000_0020_0000;  pages[2] = 512;
    bases[3] = 64'h0000_0000_1000_0000;  pages[3] = 512;
    prepare_list(SPARE_LIST, bases, pages, 4);
    enable_block();
  endtask

  function longint accept_cycle_of(int serial);
    if (results.exists(serial))
      return results[serial].accepted;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 16; t++)
        if (pending[p][t].active && pending[p][t].serial == serial)
          return pending[p][t].accepted;
    return -1;
  endfunction

  // A stuck bank would hold every later case, so the run ends there
  task stop_run(string what);
    note($sformatf("stopping after %s, %0d requests outstanding", what, outstanding));
    $display("BENCH FAIL");
    $finish;
  endtask

  // Nine write misses to lines of bank 1, set 10, presented over 7 cycles into an
  // empty cache. The bound allows each line 50 cycles in turn: the lookup, the
  // fill at up to 8 cycles, the install and the replayed write, and a victim's
  // write-back with its response at up to 20 cycles.
  localparam int CONFLICT_BOUND = 500;

  task set_conflict_case(int read_latency);
    bit [27:0] offsets[9] = '{28'h06e1a7b, 28'h0498664, 28'h007507e, 28'h006fd44, 28'h018af5f,
                              28'h06fd456, 28'h000484f, 28'h07de548, 28'h027125f};
    int        ports[9]   = '{0, 1, 2, 0, 1, 2, 0, 1, 2};
    int        slots[9]   = '{0, 0, 0, 1, 2, 3, 4, 5, 6};
    int        serials[9];
    int        reads[9];
    int        answered;
    int        refills;
    string     missing;
    longint    since;
    longint    first;
    string     what;
    request_result result;

    what = $sformatf("set conflict at read latency %0d", read_latency);
    note(what);
    axi_fixed_timing(read_latency, 1, 20);
    since = cycle;

    // Presentation, one group per cycle
    @(core_tick);
    for (int slot = 0; slot < 7; slot++) begin
      for (int i = 0; i < 9; i++)
        if (slots[i] == slot)
          serials[i] = enqueue(ports[i], 1'b1, offsets[i]);
      @(core_tick);
    end

    // Acknowledgements within the bound
    first = -1;
    do begin
      @(core_tick);
      answered = 0;
      foreach (serials[i])
        if (results.exists(serials[i]))
          answered++;
      if (first < 0)
        first = accept_cycle_of(serials[0]);
    end while (answered < 9 && cycle - (first < 0 ? since : first) < CONFLICT_BOUND);

    missing = "";
    foreach (serials[i]) begin
      longint accepted;
      accepted = accept_cycle_of(serials[i]);
      if (accepted >= 0 && accepted - first != slots[i])
        note($sformatf("%s: port %0d write of offset %h accepted in cycle %0d of the pattern, presented in cycle %0d",
                       what, ports[i], offsets[i], accepted - first, slots[i]));
      if (!results.exists(serials[i]))
        missing = {missing, $sformatf(" %h", offsets[i])};
      reads[i] = ar_count_since(offsets[i], since);
    end
    if (answered < 9)
      fail($sformatf("%s: %0d of 9 writes acknowledged within %0d cycles, none for offsets%s", what, answered,
                     CONFLICT_BOUND, missing));
    refills = 0;
    foreach (reads[i])
      if (reads[i] != 1)
        refills++;
    if (refills > 0)
      fail($sformatf("%s: the nine lines were filled %0d %0d %0d %0d %0d %0d %0d %0d %0d times, expected once each", what,
                     reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6], reads[7], reads[8]));
    if (answered < 9)
      stop_run(what);

    // Read back from another port
    for (int i = 0; i < 9; i++)
      serials[i] = enqueue((ports[i] + 1 + i % 3) % 4, 1'b0, offsets[i]);
    for (int i = 0; i < 9; i++)
      wait_result(serials[i], result);

    // Empty cache for the next case
    flush_block();
  endtask

  // Reads and writes from every port to 7 to 12 lines of one set
  task set_mixed_case(int lines);
    bit [27:0] line_list[$];
    int        bank;
    int        set;
    int        base;
    int        read_latency;
    longint    started;
    string     what;

    bank = rng.range(0, 3);
    set = rng.range(0, 31);
    base = rng.range(0, 1000);
    read_latency = rng.range(1, 8);
    what = $sformatf("mixed case on %0d lines of bank %0d set %0d at read latency %0d", lines, bank, set, read_latency);
    note(what);
    axi_fixed_timing(read_latency, 1, 20);
    for (int k = 0; k < lines; k++)
      line_list.push_back(line_offset(bank, set, base + k, 0));

    started = cycle;
    for (int slot = 0; slot < 8; slot++) begin
      for (int p = 0; p < 4; p++)
        if (rng.percent(60))
          void'(enqueue(p, rng.percent(50), line_list[rng.range(0, lines - 1)] + 28'(16 * rng.range(0, 3))));
      @(core_tick);
    end
    while (!ports_idle() && cycle - started < 2 * CONFLICT_BOUND)
      @(core_tick);
    if (!ports_idle()) begin
      fail($sformatf("%s: %0d requests unanswered after %0d cycles", what, outstanding, 2 * CONFLICT_BOUND));
      stop_run(what);
    end
  endtask

  task test_set_conflict();
    int latencies[8] = '{4, 1, 2, 3, 5, 6, 7, 8};
    bring_up();
    enable_wide_list();
    foreach (latencies[i])
      set_conflict_case(latencies[i]);
    for (int lines = 7; lines <= 12; lines++)
      set_mixed_case(lines);
    drain();
  endtask

  // SHARED AHB BUS

  // Register writes and reads around a fabric reset on a bus with a second slave,
  // whose own HREADYOUT ends the block's address phase while the block is in reset
  bit [31:0] list_high;

  // Returns 0 when the transfer failed
  function bit shared_bus_check(string what, int index, bit [31:0] value);
    bus_transfer entry;
    string       phase;
    entry = bus_transfers[index];
    if (!entry.done) begin
      fail($sformatf("%s: transfer never completed", what));
      return 1'b0;
    end
    phase = "";
    if (entry.address_in_reset)
      phase = " in reset";
    note($sformatf("%s: address phase at fabric edge %0d%s, data phase of %0d cycles", what, entry.address_edge, phase,
                   entry.data_edge - entry.address_edge));
    if (entry.error) begin
      fail($sformatf("%s: answered ERROR", what));
      return 1'b0;
    end
    if (!entry.write && entry.slave == OWNER_BLOCK && entry.rdata != value) begin
      fail($sformatf("%s: returned %h with OKAY, expected %h", what, entry.rdata, value));
      return 1'b0;
    end
    if (!entry.write && entry.slave == OWNER_OTHER && entry.rdata != value) begin
      fail($sformatf("%s: the other slave returned %h, expected %h", what, entry.rdata, value));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // One case: 'place' 0 presents the transfer in reset and releases it 'delay'
  // cycles after its address phase; 1 presents it in the first cycle after the
  // release. Ahead of it is an IDLE cycle ('leader' -1) or a write to the other
  // slave with 'leader' wait states, and behind it a read of the same register.
  task shared_bus_case(int place, int delay, int leader, bit write);
    bit [31:0] value;
    bit [31:0] readback;
    int        target;
    string     what;
    string     kind;
    string     where;

    value = write ? rng.next32() : list_high;
    if (write && place == 0 && delay == 1 && leader < 0)
      value = 32'h0EFC_DA01;
    kind = "read";
    if (write)
      kind = "write";
    if (leader < 0)
      where = "an IDLE cycle";
    else if (leader == 1)
      where = "a transfer of the other slave with 1 wait state";
    else
      where = $sformatf("a transfer of the other slave with %0d wait states", leader);
    if (place == 0 && delay == 1)
      what = $sformatf("LIST_ADDR_HI %s presented in fabric reset behind %s, released 1 cycle after its address phase",
                       kind, where);
    else if (place == 0)
      what = $sformatf("LIST_ADDR_HI %s presented in fabric reset behind %s, released %0d cycles after its address phase",
                       kind, where, delay);
    else
      what = $sformatf("LIST_ADDR_HI %s presented in the first cycle after fabric reset behind %s", kind, where);

    fabric_wait();
    #1.0;
    vif.fabric_rst_n = 1'b0;
    repeat (3) fabric_wait();

    bus_transfers.delete();
    if (leader < 0)
      bus_add(OWNER_NONE, 1'b0, 8'h00, 32'h0);
    else
      bus_add(OWNER_OTHER, 1'b1, 8'h40, rng.next32(), leader);
    target = bus_transfers.size();
    bus_add(OWNER_BLOCK, write, LIST_ADDR_HI, value);
    bus_add(OWNER_BLOCK, 1'b0, LIST_ADDR_HI, 32'h0);

    // The release is placed from the edge that ends an address phase
    fork
      bus_run();
      begin
        while (bus_transfers[place == 0 ? target : target - 1].address_edge == 0) begin
          fabric_wait();
          #0.1;
        end
        if (place == 0) begin
          repeat (delay) fabric_wait();
          #1.1;
        end
        vif.fabric_rst_n = 1'b1;
      end
    join

    if (place == 0 && !bus_transfers[target].address_in_reset)
      fail($sformatf("%s: address phase ended after the release", what));
    if (place == 1 && bus_transfers[target].address_edge - bus_transfers[target - 1].address_edge > 2)
      fail($sformatf("%s: address phase ended later than the second edge after the release", what));
    if (write)
      list_high = value;
    if (shared_bus_check(what, target, value) && shared_bus_check({what, ", then a read"}, target + 1, list_high)) begin
      repeat (12) fabric_wait();
      reg_read(LIST_ADDR_HI, readback);
      if (readback != list_high)
        fail($sformatf("%s: LIST_ADDR_HI reads %h some cycles later, expected %h", what, readback, list_high));
    end

    // A known value for the next case, which also shows that the write above is not repeated
    list_high = rng.next32();
    reg_write(LIST_ADDR_HI, list_high);
    repeat (12) fabric_wait();
    reg_expect(LIST_ADDR_HI, list_high);
  endtask

  task test_ahb_shared_bus();
    bit [31:0] other_value;
    bring_up_enabled();
    for (int p = 0; p < 2; p++)
      stream_range(p, 28'h0, 256, 30, 50);
    vif.ahb_shared = 1'b1;
    list_high = rng.next32();
    reg_write(LIST_ADDR_HI, list_high);

    // Back-to-back transfers of both slaves, out of reset
    for (int waits = 0; waits <= 2; waits++) begin
      other_value = rng.next32();
      list_high = rng.next32();
      bus_transfers.delete();
      bus_add(OWNER_OTHER, 1'b1, 8'h40, other_value, waits);
      bus_add(OWNER_BLOCK, 1'b1, LIST_ADDR_HI, list_high);
      bus_add(OWNER_OTHER, 1'b0, 8'h40, 32'h0, waits);
      bus_add(OWNER_BLOCK, 1'b0, LIST_ADDR_HI, 32'h0);
      bus_add(OWNER_BLOCK, 1'b0, REVISION, 32'h0);
      bus_add(OWNER_NONE, 1'b0, 8'h00, 32'h0);
      bus_add(OWNER_OTHER, 1'b0, 8'h40, 32'h0, waits);
      bus_run();
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, write of the other slave", waits), 0, 0));
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, write of LIST_ADDR_HI", waits), 1, 0));
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, read of the other slave", waits), 2, other_value));
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, read of LIST_ADDR_HI", waits), 3, list_high));
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, read of REVISION", waits), 4, model.revision()));
      void'(shared_bus_check($sformatf("shared bus with %0d wait states, read of the other slave after IDLE", waits), 6, other_value));
    end

    // Write, then read, in reset and in the first cycle after it
    for (int write = 1; write >= 0; write--) begin
      for (int delay = 1; delay <= 2; delay++) begin
        shared_bus_case(0, delay, -1, 1'(write));
        shared_bus_case(0, delay, 0, 1'(write));
        shared_bus_case(0, delay, 2, 1'(write));
      end
      for (int leader = -1; leader <= 1; leader++)
        shared_bus_case(1, 0, leader, 1'(write));
    end

    // Back to the block alone on the bus
    vif.ahb_shared = 1'b0;
    drain();
  endtask

  // One run of several seeds, each from a fresh model and both resets. The
  // first seed draws exactly as a run of that seed alone.
  task test_random_seeds();
    int seeds;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    for (int count = 0; count < seeds; count++) begin
      if (count > 0) begin
        bit [63:0] mix;
        seed++;
        mix = 64'(seed);
        for (int i = 0; i < test_name.len(); i++)
          mix = mix * 64'd131 + 64'(test_name[i]);
        rng = new(mix);
        model = new();
        line_failed_at.delete();
        cycle_limit += 80000;
        note($sformatf("test %s, seed %0d", test_name, seed));
      end
      test_random();
    end
  endtask

  // MAIN

  task run();
    bit [63:0] mix;
    model = new();
    cycle_limit = 80000;
    last_answer_cycle = 0;
    core_reset_edges = 0;
    probe_ready = 1'b0;
    ahb_init();
    failures = 0;
    cycle = 0;
    max_hit_latency = 0;
    hits_checked = 0;
    next_serial = 0;
    write_serial = 0;
    outstanding = 0;
    accepted_total = 0;
    answered_total = 0;
    measuring = 1'b0;
    measured_accepts = 0;
    measured_cycles = 0;
    chunk_zero_fails = 1'b0;
    fill_errors_sent = 0;
    writeback_errors_sent = 0;
    fetch_errors_sent = 0;
    r_id = -1;
    drive_enable = 1'b0;
    ports_closed = 1'b1;
    predict_enable = 1'b1;
    for (int p = 0; p < 4; p++)
      drive_valid[p] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    mix = 64'(seed);
    for (int i = 0; i < test_name.len(); i++)
      mix = mix * 64'd131 + 64'(test_name[i]);
    rng = new(mix);
    vif.core_rst_n = 1'b0;
    vif.fabric_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    fork
      watchdog();
    join_none

    case (test_name)
      "hit_latency":   test_hit_latency();
      "workload":      test_workload();
      "misses":        test_misses();
      "contention":    test_contention();
      "flush":         test_flush();
      "errors":        test_errors();
      "parked_errors": test_parked_errors();
      "resets":        test_resets();
      "registers":     test_registers();
      "random":        test_random_seeds();
      "set_conflict":  test_set_conflict();
      "ahb_shared_bus": test_ahb_shared_bus();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
