// Write-back buffer with line allocation, word staging, the buffer macro and the AXI W channel.
module hmb_host_writeback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // line allocation
  input  logic [3:0]        wb_alloc_valid,
  output logic [3:0]        wb_alloc_ready,
  input  logic [3:0][21:0]  wb_alloc_line,
  output logic [3:0][4:0]   wb_alloc_index,

  // victim words
  input  logic [3:0]        wb_word_valid,
  input  logic [3:0][4:0]   wb_word_index,
  input  logic [3:0][1:0]   wb_word_sel,
  input  logic [3:0][127:0] wb_word_data,
  output logic [3:0]        wb_credit,

  // buffer lines for the fill hold
  output logic [31:0]       line_busy,
  output logic [31:0][21:0] line_address,

  // translation
  output logic              xlat_want,
  output logic [21:0]       xlat_line,
  input  logic              xlat_take,
  input  logic              xlat_done,
  input  logic              xlat_failed,

  // write response
  input  logic              resp_valid,
  input  logic              resp_error,
  output logic              resp_take,

  // line release
  output logic              release_valid,
  output logic [4:0]        release_index,
  output logic              release_error,

  // AXI W channel
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic              axi_wlast,

  output logic              idle
);

  // ALLOCATION
  // A line is offered to one waiting bank at a time, so that ready is a
  // flop and only one line address is recorded per cycle.
  logic [3:0]        offer_q;
  logic [4:0]        offer_index_q;
  logic [1:0]        offer_turn_q;
  logic [31:0]       busy_q;
  logic [21:0]       line_q [32];
  logic [3:0]        alloc_take;
  logic              alloc_any;
  logic [21:0]       alloc_line;
  logic [31:0]       free_lines;
  logic              free_any;
  logic [4:0]        free_index;
  logic [3:0]        waiting;
  logic              waiting_any;
  logic [1:0]        next_bank;

  assign alloc_take = wb_alloc_valid & offer_q;
  assign alloc_any  = |alloc_take;

  always_comb begin
    alloc_line = '0;
    for (int b = 0; b < 4; b++) begin
      if (offer_q[b])
        alloc_line = wb_alloc_line[b];
    end
  end

  always_comb begin
    free_lines = ~busy_q;
    if (alloc_any)
      free_lines[offer_index_q] = 1'b0;
    free_any   = |free_lines;
    free_index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (free_lines[i])
        free_index = 5'(i);
    end
  end

  always_comb begin
    waiting     = wb_alloc_valid & ~alloc_take;
    waiting_any = |waiting;
    next_bank   = offer_turn_q;
    for (int k = 3; k >= 0; k--) begin
      if (waiting[2'(offer_turn_q + 2'(k))])
        next_bank = offer_turn_q + 2'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q       <= '0;
      offer_index_q <= '0;
      offer_turn_q  <= '0;
    end else begin
      offer_q       <= '0;
      offer_index_q <= free_index;
      if (waiting_any && free_any) begin
        offer_q[next_bank] <= 1'b1;
        offer_turn_q       <= next_bank + 2'd1;
      end
    end
  end

  assign wb_alloc_ready = offer_q;

  for (genvar b = 0; b < 4; b++) begin : g_alloc_index
    assign wb_alloc_index[b] = offer_index_q;
  end

  // LINE ADDRESSES
  for (genvar i = 0; i < 32; i++) begin : g_line
    logic        line_clk;
    logic [21:0] address_q;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_any && offer_index_q == 5'(i)),
      .test_enable (test_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      address_q <= alloc_line;
    end

    assign line_q[i] = address_q;

    assign line_address[i] = line_q[i];
  end

  assign line_busy = busy_q;

  // STAGING
  // Words 0 and 1 (or 2 and 3) of a line form one 256-bit macro entry, and
  // the macro has no bit mask, so both are held until the pair is complete.
  logic [3:0][127:0] low_q;
  logic [3:0][127:0] high_q;
  logic [3:0][4:0]   stage_index_q;
  logic [3:0]        stage_half_q;
  logic [3:0]        low_valid_q;
  logic [3:0]        high_valid_q;
  logic [3:0][1:0]   owed_q;
  logic [3:0]        credit_q;
  logic [3:0]        pair_ready;
  logic              write_want;
  logic [1:0]        write_bank;
  logic              grant_read;
  logic              grant_write;
  logic              read_want;
  logic              read_turn_q;

  for (genvar b = 0; b < 4; b++) begin : g_stage
    logic         low_clk;
    logic         high_clk;
    logic [127:0] low_word_q;
    logic [127:0] high_word_q;
    logic [4:0]   index_q;
    logic         half_q;

    hmb_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (wb_word_valid[b] && !wb_word_sel[b][0]),
      .test_enable (test_en),
      .gated_clk   (low_clk)
    );

    hmb_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (wb_word_valid[b] && wb_word_sel[b][0]),
      .test_enable (test_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word_q <= wb_word_data[b];
      index_q    <= wb_word_index[b];
      half_q     <= wb_word_sel[b][1];
    end

    always_ff @(posedge high_clk) begin
      high_word_q <= wb_word_data[b];
    end

    assign low_q[b]         = low_word_q;
    assign high_q[b]        = high_word_q;
    assign stage_index_q[b] = index_q;
    assign stage_half_q[b]  = half_q;

    assign pair_ready[b] = low_valid_q[b] && high_valid_q[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_valid_q[b]  <= 1'b0;
        high_valid_q[b] <= 1'b0;
        owed_q[b]       <= 2'd0;
        credit_q[b]     <= 1'b0;
      end else begin
        if (grant_write && write_bank == 2'(b)) begin
          low_valid_q[b]  <= 1'b0;
          high_valid_q[b] <= 1'b0;
        end else if (wb_word_valid[b]) begin
          if (wb_word_sel[b][0])
            high_valid_q[b] <= 1'b1;
          else
            low_valid_q[b] <= 1'b1;
        end
        credit_q[b] <= owed_q[b] != 2'd0;
        owed_q[b]   <= owed_q[b] - {1'b0, owed_q[b] != 2'd0}
                       + ((grant_write && write_bank == 2'(b)) ? 2'd2 : 2'd0);
      end
    end
  end

  assign wb_credit = credit_q;

  always_comb begin
    write_want = |pair_ready;
    write_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (pair_ready[b])
        write_bank = 2'(b);
    end
  end

  // ORDER QUEUE
  // Lines enter in the order their data completes. Translation, W beats and
  // B responses follow that order. A line whose translation failed is
  // skipped by W and released when the B pointer reaches it.
  logic [4:0]  queue_index_q [32];
  logic [31:0] queue_dropped_q;
  logic [5:0]  tail_q;
  logic [5:0]  xreq_q;
  logic [5:0]  xrsp_q;
  logic [5:0]  wptr_q;
  logic [5:0]  bptr_q;
  logic        queue_push;
  logic        w_pending;
  logic        w_skip;
  logic [4:0]  w_line;
  logic        w_beat_q;
  logic        b_pending;
  logic        b_skip;
  logic        b_answer;
  logic [4:0]  b_line;

  assign queue_push = grant_write && stage_half_q[write_bank];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_index_q[tail_q[4:0]] <= stage_index_q[write_bank];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_dropped_q <= '0;
    else if (xlat_done)
      queue_dropped_q[xrsp_q[4:0]] <= xlat_failed;
  end

  assign xlat_want = xreq_q != tail_q;
  assign xlat_line = line_q[queue_index_q[xreq_q[4:0]]];

  assign w_pending = wptr_q != xrsp_q;
  assign w_line    = queue_index_q[wptr_q[4:0]];
  assign w_skip    = w_pending && queue_dropped_q[wptr_q[4:0]];

  assign b_pending = bptr_q != xrsp_q;
  assign b_line    = queue_index_q[bptr_q[4:0]];
  assign b_skip    = b_pending && queue_dropped_q[bptr_q[4:0]];
  assign b_answer  = resp_valid && b_pending && !b_skip && bptr_q != wptr_q;

  // A response with no line to answer is discarded.
  assign resp_take = b_answer || (resp_valid && !b_pending);

  assign release_valid = b_skip || b_answer;
  assign release_index = b_line;
  assign release_error = b_skip || resp_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q   <= '0;
      xreq_q   <= '0;
      xrsp_q   <= '0;
      wptr_q   <= '0;
      bptr_q   <= '0;
      w_beat_q <= 1'b0;
    end else begin
      if (queue_push)
        tail_q <= tail_q + 6'd1;
      if (xlat_take)
        xreq_q <= xreq_q + 6'd1;
      if (xlat_done)
        xrsp_q <= xrsp_q + 6'd1;
      if (w_skip)
        wptr_q <= wptr_q + 6'd1;
      else if (grant_read) begin
        w_beat_q <= !w_beat_q;
        if (w_beat_q)
          wptr_q <= wptr_q + 6'd1;
      end
      if (release_valid)
        bptr_q <= bptr_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy_q <= '0;
    else begin
      if (alloc_any)
        busy_q[offer_index_q] <= 1'b1;
      if (release_valid)
        busy_q[release_index] <= 1'b0;
    end
  end

  // BUFFER MACRO
  // A beat is read only while the W register is empty and no read is in
  // flight, so rd_out is always taken in the cycle after its read and a
  // staging write may follow at once.
  logic         inflight_q;
  logic         inflight_last_q;
  logic         wvalid_q;
  logic         wlast_q;
  logic [255:0] wdata_q;
  logic [255:0] ram_read_data;
  logic         wdata_clk;

  assign read_want   = w_pending && !queue_dropped_q[wptr_q[4:0]] && !wvalid_q && !inflight_q;
  assign grant_read  = read_want && (!write_want || read_turn_q);
  assign grant_write = write_want && !grant_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_turn_q <= 1'b0;
    else if (grant_write)
      read_turn_q <= 1'b1;
    else if (grant_read)
      read_turn_q <= 1'b0;
  end

  hmb_wb_ram u_ram (
    .clk        (clk),
    .enable     (grant_read || grant_write),
    .write      (grant_write),
    .address    (grant_write ? {stage_index_q[write_bank], stage_half_q[write_bank]}
                             : {w_line, w_beat_q}),
    .write_data ({high_q[write_bank], low_q[write_bank]}),
    .read_data  (ram_read_data)
  );

  // W CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q      <= 1'b0;
      inflight_last_q <= 1'b0;
      wvalid_q        <= 1'b0;
      wlast_q         <= 1'b0;
    end else begin
      inflight_q <= grant_read;
      if (grant_read)
        inflight_last_q <= w_beat_q;
      if (inflight_q) begin
        wvalid_q <= 1'b1;
        wlast_q  <= inflight_last_q;
      end else if (axi_wready)
        wvalid_q <= 1'b0;
    end
  end

  hmb_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (inflight_q),
    .test_enable (test_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= ram_read_data;
  end

  assign axi_wvalid = wvalid_q;
  assign axi_wdata  = wdata_q;
  assign axi_wlast  = wlast_q;

  // STATUS
  assign idle = busy_q == '0 && low_valid_q == '0 && high_valid_q == '0 && owed_q == '0
                && !wvalid_q && !inflight_q;

endmodule
