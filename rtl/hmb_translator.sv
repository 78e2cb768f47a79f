// Chunk translator with the descriptor list load, chunk table and line address translation.
module hmb_translator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // load control
  input  logic         load_start,
  input  logic [63:6]  list_addr,
  input  logic [6:0]   list_count,
  output logic         load_busy,
  output logic         load_done,
  output logic         load_error,
  output logic [16:0]  mapped_pages,
  input  logic         inject_base_parity,
  output logic         base_parity_injected,
  output logic         parity_error,

  // translation
  input  logic         xlat_req_valid,
  output logic         xlat_req_ready,
  input  logic [21:0]  xlat_req_line,
  output logic         xlat_rsp_valid,
  output logic [63:6]  xlat_rsp_addr,
  output logic         xlat_rsp_error,

  // descriptor fetch
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [63:6]  fetch_req_addr,
  input  logic         fetch_valid,
  input  logic [255:0] fetch_data,
  input  logic         fetch_last,
  input  logic         fetch_error
);

  localparam logic [17:0] PAGE_LIMIT = 18'd65536;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] parity_pair(input logic [25:0] half);
    return {^half[25:13], ^half[12:0]};
  endfunction

  typedef enum logic {
    LOAD_IDLE,
    LOAD_RUN
  } load_state_t;

  // LOAD STATE
  load_state_t state_q;
  logic [6:0]  count_q;
  logic [5:0]  reads_left_q;
  logic        outstanding_q;
  logic [6:0]  arrived_q;
  logic [6:0]  done_q;
  logic        failed_q;
  logic [16:0] total_q;
  logic [16:0] mapped_q;
  logic        load_done_q;
  logic        load_error_q;
  logic [63:6] read_addr_q;
  logic        read_advance_q;
  logic        start_take;
  logic        fetch_take;
  logic        queue_empty;
  logic        finish_ok;
  logic        finish_bad;
  logic        beat_push;
  logic        queue_pop;
  logic        table_write;
  logic        head_bad;
  logic [17:0] head_sum;

  assign start_take  = load_start && state_q == LOAD_IDLE;
  assign fetch_take  = fetch_req_valid && fetch_req_ready;
  assign finish_bad  = state_q == LOAD_RUN && failed_q && !outstanding_q && queue_empty;
  assign finish_ok   = state_q == LOAD_RUN && !failed_q && !outstanding_q && done_q == count_q;

  // One 64-byte read at a time, issued once the previous one has been
  // consumed, so the three-entry descriptor queue never overflows.
  assign fetch_req_valid = state_q == LOAD_RUN && !failed_q && reads_left_q != 6'd0
                           && !outstanding_q && queue_empty && !read_advance_q;
  assign fetch_req_addr  = read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= LOAD_IDLE;
      count_q       <= '0;
      reads_left_q  <= '0;
      outstanding_q <= 1'b0;
      arrived_q     <= '0;
      done_q        <= '0;
      failed_q      <= 1'b0;
      total_q       <= '0;
      mapped_q      <= '0;
      load_done_q   <= 1'b0;
      load_error_q  <= 1'b0;
    end else begin
      load_done_q  <= finish_ok;
      load_error_q <= finish_bad;
      if (start_take) begin
        state_q      <= LOAD_RUN;
        count_q      <= list_count;
        reads_left_q <= 6'((list_count + 7'd3) >> 2);
        arrived_q    <= '0;
        done_q       <= '0;
        failed_q     <= list_count == 7'd0 || list_count > 7'd64;
        total_q      <= '0;
        mapped_q     <= '0;
      end else begin
        if (finish_ok) begin
          state_q  <= LOAD_IDLE;
          mapped_q <= total_q;
        end
        if (finish_bad)
          state_q <= LOAD_IDLE;
        if (fetch_take) begin
          outstanding_q <= 1'b1;
          reads_left_q  <= reads_left_q - 6'd1;
        end
        if (fetch_valid && fetch_last)
          outstanding_q <= 1'b0;
        if (fetch_valid)
          arrived_q <= arrived_q + 7'd2;
        if (fetch_valid && fetch_error)
          failed_q <= 1'b1;
        if (queue_pop && !failed_q && head_bad)
          failed_q <= 1'b1;
        if (table_write) begin
          done_q  <= done_q + 7'd1;
          total_q <= head_sum[16:0];
        end
      end
    end
  end

  // The address steps after a fetch is taken, from a 6-bit adder and an
  // increment of the upper bits that is built in two registered halves after
  // every change. The step waits until both halves are in, and a new fetch
  // waits for the step, which in practice lands while the fetch is still
  // outstanding. No long carry chain sits in one cycle.
  logic         read_addr_clk;
  logic         read_low_clk;
  logic         read_high_clk;
  logic         read_step;
  logic         read_changed_q;
  logic         read_settle_q;
  logic [6:0]   read_lower_sum;
  logic [37:12] read_plus_low_q;
  logic         read_carry_low_q;
  logic [63:38] read_plus_high_q;

  assign read_step = read_advance_q && !read_changed_q && !read_settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_advance_q <= 1'b0;
      read_changed_q <= 1'b0;
      read_settle_q  <= 1'b0;
    end else begin
      if (fetch_take)
        read_advance_q <= 1'b1;
      else if (read_step || start_take)
        read_advance_q <= 1'b0;
      read_changed_q <= start_take || read_step;
      read_settle_q  <= read_changed_q;
    end
  end

  assign read_lower_sum = {1'b0, read_addr_q[11:6]} + 7'd1;

  hmb_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (start_take || read_step),
    .test_enable (test_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    if (start_take)
      read_addr_q <= list_addr;
    else if (read_lower_sum[6])
      read_addr_q <= {read_plus_high_q, read_plus_low_q, read_lower_sum[5:0]};
    else
      read_addr_q <= {read_addr_q[63:12], read_lower_sum[5:0]};
  end

  hmb_clock_gate u_read_low_gate (
    .clk         (clk),
    .enable      (read_changed_q),
    .test_enable (test_en),
    .gated_clk   (read_low_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_plus_low_q  <= read_addr_q[37:12] + 26'd1;
    read_carry_low_q <= &read_addr_q[37:12];
  end

  hmb_clock_gate u_read_high_gate (
    .clk         (clk),
    .enable      (read_settle_q),
    .test_enable (test_en),
    .gated_clk   (read_high_clk)
  );

  always_ff @(posedge read_high_clk) begin
    read_plus_high_q <= read_addr_q[63:38] + 26'(read_carry_low_q);
  end

  assign load_busy    = state_q != LOAD_IDLE;
  assign load_done    = load_done_q;
  assign load_error   = load_error_q;
  assign mapped_pages = mapped_q;

  // DESCRIPTOR QUEUE
  // A beat carries two descriptors, each with its base in bytes 7:0 and its
  // page count in bytes 11:8. Descriptors past the list count are dropped.
  logic [69:0] entry_q [3];         // too_big, pages[16:0], base[63:12]
  logic [1:0]  write_slot_q;
  logic [1:0]  read_slot_q;
  logic [1:0]  queue_count_q;
  logic [1:0]  push_count;
  logic [1:0]  second_slot;
  logic [69:0] incoming [2];
  logic [1:0]  incoming_valid;
  logic [69:0] head;
  logic        unused_descriptor_bits;

  assign beat_push = fetch_valid && !fetch_error && !failed_q && state_q == LOAD_RUN;

  for (genvar d = 0; d < 2; d++) begin : g_incoming
    assign incoming[d] = {|fetch_data[128*d+95:128*d+81],
                          fetch_data[128*d+80:128*d+64],
                          fetch_data[128*d+63:128*d+12]};
  end

  assign unused_descriptor_bits = ^{fetch_data[11:0], fetch_data[127:96],
                                    fetch_data[139:128], fetch_data[255:224]};

  assign incoming_valid[0] = beat_push && arrived_q < count_q;
  assign incoming_valid[1] = beat_push && arrived_q + 7'd1 < count_q;
  assign push_count        = {1'b0, incoming_valid[0]} + {1'b0, incoming_valid[1]};
  assign second_slot       = next_slot(write_slot_q);
  assign queue_empty       = queue_count_q == 2'd0;
  assign queue_pop         = !queue_empty;
  assign head              = entry_q[read_slot_q];

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic        entry_clk;
    logic        load_first;
    logic        load_second;
    logic [69:0] data_q;

    assign load_first  = incoming_valid[0] && write_slot_q == 2'(i);
    assign load_second = incoming_valid[1] && second_slot == 2'(i);

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_first ? incoming[0] : incoming[1];
    end

    assign entry_q[i] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q  <= '0;
      read_slot_q   <= '0;
      queue_count_q <= '0;
    end else begin
      if (push_count == 2'd1)
        write_slot_q <= second_slot;
      else if (push_count == 2'd2)
        write_slot_q <= next_slot(second_slot);
      if (queue_pop)
        read_slot_q <= next_slot(read_slot_q);
      queue_count_q <= queue_count_q + push_count - {1'b0, queue_pop};
    end
  end

  // DESCRIPTOR CHECK
  // One descriptor is checked per cycle. Its start page is the running
  // total before it.
  assign head_sum    = {1'b0, total_q} + {1'b0, head[68:52]};
  assign head_bad    = head[69] || head[68:52] == 17'd0 || head_sum > PAGE_LIMIT;
  assign table_write = queue_pop && !failed_q && !head_bad;

  // TABLE WRITE STAGE
  // A checked descriptor is written one cycle later from registers, so the
  // check does not drive the chunk table and the base macros. The last write
  // lands in the cycle of finish_ok, before any translation can start.
  logic        write_valid_q;
  logic [5:0]  write_index_q;
  logic [15:0] write_start_q;
  logic [27:0] write_low_q;
  logic [27:0] write_high_q;
  logic [27:0] low_write;
  logic [27:0] high_write;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= table_write;
  end

  hmb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_q <= done_q[5:0];
    write_start_q <= total_q[15:0];
    write_low_q   <= low_write;
    write_high_q  <= high_write;
  end

  // CHUNK TABLE
  logic [63:0] chunk_valid_q;
  logic [15:0] start_q [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chunk_valid_q <= '0;
    else if (start_take)
      chunk_valid_q <= '0;
    else if (write_valid_q)
      chunk_valid_q[write_index_q] <= 1'b1;
  end

  for (genvar i = 0; i < 64; i++) begin : g_chunk
    logic        start_clk;
    logic [15:0] page_q;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid_q && write_index_q == 6'(i)),
      .test_enable (test_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      page_q <= write_start_q;
    end

    assign start_q[i] = page_q;
  end

  // BASE MACROS
  // Each macro word holds 26 base bits and two parity bits, one for each
  // 13-bit half. An injection inverts all four parity bits of one base.
  logic        inject_used_q;
  logic        inject_now;
  logic        injected_q;
  logic [1:0]  inject_mask;
  logic        base_enable;
  logic [5:0]  base_address;
  logic [27:0] low_read;
  logic [27:0] high_read;
  logic        s2_valid_q;
  logic [5:0]  s2_index;

  assign inject_now  = table_write && inject_base_parity && !inject_used_q;
  assign inject_mask = {2{inject_now}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used_q <= 1'b0;
      injected_q    <= 1'b0;
    end else begin
      injected_q <= inject_now;
      if (!inject_base_parity)
        inject_used_q <= 1'b0;
      else if (inject_now)
        inject_used_q <= 1'b1;
    end
  end

  assign base_parity_injected = injected_q;

  assign low_write    = {parity_pair(head[25:0]) ^ inject_mask, head[25:0]};
  assign high_write   = {parity_pair(head[51:26]) ^ inject_mask, head[51:26]};
  assign base_enable  = write_valid_q || s2_valid_q;
  assign base_address = write_valid_q ? write_index_q : s2_index;

  hmb_base_ram u_low_ram (
    .clk        (clk),
    .enable     (base_enable),
    .write      (write_valid_q),
    .address    (base_address),
    .write_data (write_low_q),
    .read_data  (low_read)
  );

  hmb_base_ram u_high_ram (
    .clk        (clk),
    .enable     (base_enable),
    .write      (write_valid_q),
    .address    (base_address),
    .write_data (write_high_q),
    .read_data  (high_read)
  );

  // TRANSLATION PIPELINE
  // S1 registers the line, S2 holds the range compare and reads the base
  // macros, S3 checks parity and adds the page offset into the result.
  logic        s1_valid_q;
  logic [21:0] s1_line_q;
  logic [63:0] s2_ge_q;
  logic [21:0] s2_line_q;
  logic [63:0] s2_first;
  logic [15:0] s2_start;
  logic        s3_valid_q;
  logic [15:0] s3_delta_q;
  logic [5:0]  s3_low_q;
  logic [51:0] s3_base;
  logic        s3_bad;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [63:46] rsp_high_q;
  logic [45:28] rsp_middle_q;
  logic [27:6]  rsp_low_q;
  logic         rsp_carry_q;
  logic         rsp_middle_ones_q;
  logic [16:0]  s3_low_sum;
  logic        xlat_take;
  logic [63:0] compare;

  assign xlat_req_ready = state_q == LOAD_IDLE && !load_start;
  assign xlat_take      = xlat_req_valid && xlat_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q  <= 1'b0;
      s2_valid_q  <= 1'b0;
      s3_valid_q  <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
    end else begin
      s1_valid_q  <= xlat_take;
      s2_valid_q  <= s1_valid_q;
      s3_valid_q  <= s2_valid_q;
      rsp_valid_q <= s3_valid_q;
      rsp_error_q <= s3_valid_q && s3_bad;
    end
  end

  // S1
  logic s1_clk;

  hmb_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (xlat_take),
    .test_enable (test_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_line_q <= xlat_req_line;
  end

  // S2
  // Start pages rise with the chunk number, so the compare vector is a run
  // of ones whose last one marks the chunk.
  for (genvar i = 0; i < 64; i++) begin : g_compare
    assign compare[i] = chunk_valid_q[i] && s1_line_q[21:6] >= start_q[i];
  end

  logic s2_clk;

  hmb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (test_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_ge_q   <= compare;
    s2_line_q <= s1_line_q;
  end

  assign s2_first = s2_ge_q & ~{1'b0, s2_ge_q[63:1]};

  always_comb begin
    s2_index = '0;
    s2_start = '0;
    for (int i = 0; i < 64; i++) begin
      if (s2_first[i]) begin
        s2_index = s2_index | 6'(i);
        s2_start = s2_start | start_q[i];
      end
    end
  end

  logic s3_clk;

  hmb_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q),
    .test_enable (test_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_delta_q <= s2_line_q[21:6] - s2_start;
    s3_low_q   <= s2_line_q[5:0];
  end

  // S3
  assign s3_base = {high_read[25:0], low_read[25:0]};
  assign s3_bad  = (parity_pair(low_read[25:0]) != low_read[27:26])
                   || (parity_pair(high_read[25:0]) != high_read[27:26]);

  // Only the 16-bit add follows the macro read. The carry into the upper base
  // bits is added behind the result registers in two 18-bit halves, with the
  // all-ones test of the middle half made before the registers.
  logic rsp_clk;

  assign s3_low_sum = {1'b0, s3_base[15:0]} + {1'b0, s3_delta_q};

  hmb_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (s3_valid_q),
    .test_enable (test_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_high_q        <= s3_base[51:34];
    rsp_middle_q      <= s3_base[33:16];
    rsp_low_q         <= {s3_low_sum[15:0], s3_low_q};
    rsp_carry_q       <= s3_low_sum[16];
    rsp_middle_ones_q <= &s3_base[33:16];
  end

  assign xlat_rsp_valid = rsp_valid_q;
  assign xlat_rsp_addr  = {rsp_high_q + 18'(rsp_carry_q && rsp_middle_ones_q),
                           rsp_middle_q + 18'(rsp_carry_q), rsp_low_q};
  assign xlat_rsp_error = rsp_error_q;
  assign parity_error   = rsp_error_q;

endmodule
