  // SHARED STATE

  hmb_model  model;
  hmb_random rng;
  string     test_name;
  real       core_period;
  int        seed;
  longint    cycle;                          // core cycles since time zero
  int        failures;
  int        max_hit_latency;
  int        hits_checked;
  bit        trace;                          // print every port and host transfer

  function void fail(string text);
    failures++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (failures >= 25) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A check that can fail every cycle reports its first few cases, then counts
  int repeated[string];

  function void fail_repeated(string kind, string text);
    if (!repeated.exists(kind)) begin
      repeated[kind] = 0;
      failures++;
    end
    repeated[kind]++;
    if (repeated[kind] <= 3)
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ADDRESS MAP OF THE CACHE

  function int bank_of(bit [27:0] offset);
    return int'(offset[7:6]);
  endfunction

  function int set_key(bit [27:0] offset);
    bit [4:0] set;
    set = offset[12:8] ^ offset[17:13];
    return {25'h0, offset[7:6], set};
  endfunction

  // An offset in a chosen bank and set; 'index' picks one of many lines that share them
  function bit [27:0] line_offset(int bank, int set, int index, int word);
    bit [27:0] offset;
    bit [4:0]  upper;
    offset = '0;
    upper = 5'(index);
    offset[17:13] = upper;
    offset[27:18] = 10'(index >> 5);
    offset[12:8]  = 5'(set) ^ upper;
    offset[7:6]   = 2'(bank);
    offset[5:4]   = 2'(word);
    return offset;
  endfunction

  // ALLOWED ERRORS

  // Host port failures by offset line: a request to the line may fail if one happened
  // after it was accepted, or shortly before, while its miss could still merge
  longint line_failed_at[bit [21:0]];
  bit     parity_allowed[int];               // sets where an injected tag parity error may show
  bit     chunk_zero_fails;                  // base parity injected into chunk 0

  function void line_failure(bit [21:0] line);
    line_failed_at[line] = cycle;
  endfunction

  function bit error_allowed(bit [27:0] offset, longint accepted);
    if (line_failed_at.exists(offset[27:6]) && line_failed_at[offset[27:6]] + 200 >= accepted)
      return 1'b1;
    if (parity_allowed.exists(set_key(offset)))
      return 1'b1;
    if (chunk_zero_fails && model.chunk_count > 0 && 32'(offset[27:12]) < model.chunk_pages[0])
      return 1'b1;
    return 1'b0;
  endfunction

  // HIT PREDICTION

  // A line is surely resident when it was answered without error since the last
  // invalidation and its set has never held more than four lines since then.
  // 'exact' asks for the uncontended latency: no other port near the bank and no
  // miss work in it.
  longint line_ready[bit [21:0]];
  longint line_touched[bit [21:0]];
  int     line_busy[bit [21:0]];
  int     set_count[128];
  bit     set_overflow[128];
  int     bank_busy[4];
  longint bank_quiet_from[4];
  longint bank_port_last[4][4];
  bit     predict_enable;

  function void predictor_reset();
    line_ready.delete();
    line_touched.delete();
    line_busy.delete();
    for (int k = 0; k < 128; k++) begin
      set_count[k] = 0;
      set_overflow[k] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = 0;
      bank_quiet_from[b] = 0;
      for (int p = 0; p < 4; p++)
        bank_port_last[b][p] = -1000;
    end
  endfunction

  // After a flush or a load, forget residency but keep counting lines touched since 'since'
  function void predictor_invalidate(longint since);
    bit [21:0] keep[$];
    line_ready.delete();
    foreach (line_touched[line])
      if (line_touched[line] >= since)
        keep.push_back(line);
    line_touched.delete();
    for (int k = 0; k < 128; k++) begin
      set_count[k] = 0;
      set_overflow[k] = 1'b0;
    end
    foreach (keep[i]) begin
      int key;
      key = set_key({keep[i], 6'h00});
      line_touched[keep[i]] = since;
      set_count[key]++;
      if (set_count[key] > 4)
        set_overflow[key] = 1'b1;
    end
  endfunction

  function void predictor_note_accept(int port, bit [27:0] offset);
    bank_port_last[bank_of(offset)][port] = cycle;
  endfunction

  function void predict(int port, bit [27:0] offset, bit out_of_range, output bit hit, output bit exact);
    bit [21:0] line;
    int        key;
    int        bank;
    bit        quiet;
    line = offset[27:6];
    key  = set_key(offset);
    bank = bank_of(offset);
    hit  = 1'b0;
    if (!out_of_range) begin
      if (!line_touched.exists(line)) begin
        set_count[key]++;
        if (set_count[key] > 4) begin
          set_overflow[key] = 1'b1;
        end
      end
      line_touched[line] = cycle;
      hit = predict_enable && !set_overflow[key] && line_ready.exists(line) && line_ready[line] <= cycle &&
            !(line_busy.exists(line) && line_busy[line] > 0);
    end
    quiet = bank_busy[bank] == 0 && cycle >= bank_quiet_from[bank];
    for (int q = 0; q < 4; q++)
      if (q != port && cycle - bank_port_last[bank][q] <= 8)
        quiet = 1'b0;
    exact = (hit || out_of_range) && quiet && predict_enable;
    if (!hit && !out_of_range) begin
      if (line_busy.exists(line))
        line_busy[line]++;
      else
        line_busy[line] = 1;
      bank_busy[bank]++;
    end
  endfunction

  function void predictor_answer(bit [27:0] offset, bit predicted_hit, bit out_of_range, bit error);
    bit [21:0] line;
    int        bank;
    line = offset[27:6];
    bank = bank_of(offset);
    if (out_of_range)
      return;
    if (!predicted_hit) begin
      if (line_busy.exists(line) && line_busy[line] > 0)
        line_busy[line]--;
      if (bank_busy[bank] > 0)
        bank_busy[bank]--;
      if (bank_quiet_from[bank] < cycle + 32)
        bank_quiet_from[bank] = cycle + 32;
      if (!error && !set_overflow[set_key(offset)] && line_touched.exists(line))
        line_ready[line] = cycle + 32;
    end
    if (error)
      line_ready.delete(line);

    // A tag parity error drops whichever ways of the set failed, not only this line
    if (error && parity_allowed.exists(set_key(offset))) begin
      bit [21:0] dropped[$];
      foreach (line_ready[other])
        if (set_key({other, 6'h00}) == set_key(offset))
          dropped.push_back(other);
      foreach (dropped[i])
        line_ready.delete(dropped[i]);
    end
  endfunction

  function bit surely_resident(bit [27:0] offset);
    return line_ready.exists(offset[27:6]) && line_ready[offset[27:6]] <= cycle && !set_overflow[set_key(offset)];
  endfunction
