// Host port with the AXI4 master, fill distribution and read-after-write-back hold.
module hmb_host_port #(
  parameter int MSHRS_PER_BANK = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // fills, one set per bank
  input  logic [3:0]        fill_req_valid,
  output logic [3:0]        fill_req_ready,
  input  logic [3:0][21:0]  fill_req_line,
  output logic [3:0]        fill_valid,
  input  logic [3:0]        fill_ready,
  output logic [3:0][255:0] fill_data,
  output logic [3:0]        fill_last,
  output logic [3:0]        fill_error,

  // write-backs, one set per bank
  input  logic [3:0]        wb_alloc_valid,
  output logic [3:0]        wb_alloc_ready,
  input  logic [3:0][21:0]  wb_alloc_line,
  output logic [3:0][4:0]   wb_alloc_index,
  input  logic [3:0]        wb_word_valid,
  input  logic [3:0][4:0]   wb_word_index,
  input  logic [3:0][1:0]   wb_word_sel,
  input  logic [3:0][127:0] wb_word_data,
  output logic [3:0]        wb_credit,

  // translator
  output logic              xlat_req_valid,
  input  logic              xlat_req_ready,
  output logic [21:0]       xlat_req_line,
  input  logic              xlat_rsp_valid,
  input  logic [63:6]       xlat_rsp_addr,
  input  logic              xlat_rsp_error,
  input  logic              fetch_req_valid,
  output logic              fetch_req_ready,
  input  logic [63:6]       fetch_req_addr,
  output logic              fetch_valid,
  output logic [255:0]      fetch_data,
  output logic              fetch_last,
  output logic              fetch_error,

  // status to control
  output logic              host_idle,
  output logic              fill_error_pulse,
  output logic              writeback_error,

  // AXI4 master
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [3:0]        axi_arid,
  output logic [63:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [3:0]        axi_awid,
  output logic [63:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp
);

  localparam int FILL_LIMIT = MSHRS_PER_BANK;      // reads of one bank outstanding
  localparam logic [3:0] FETCH_ID = 4'd4;
  localparam logic [3:0] WRITE_ID = 4'd5;

  typedef enum logic [2:0] {
    FILL_EMPTY,
    FILL_NEW,
    FILL_HELD,
    FILL_READY,
    FILL_XLAT,
    FILL_FAILED
  } fill_state_t;

  // R AND B INPUTS
  logic         r_valid;
  logic [3:0]   r_id;
  logic         r_err;
  logic         r_last;
  logic [255:0] r_data;
  logic         r_pop;
  logic         b_valid;
  logic [3:0]   b_id;
  logic         b_err;
  logic         b_pop;

  // Any response other than OKAY fails the transfer.
  hmb_host_rx #(
    .WIDTH (262)
  ) u_r_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rresp != 2'b00, axi_rlast, axi_rdata}),
    .out_valid (r_valid),
    .out_data  ({r_id, r_err, r_last, r_data}),
    .out_pop   (r_pop)
  );

  hmb_host_rx #(
    .WIDTH (5)
  ) u_b_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   ({axi_bid, axi_bresp != 2'b00}),
    .out_valid (b_valid),
    .out_data  ({b_id, b_err}),
    .out_pop   (b_pop)
  );

  // WRITE-BACK BUFFER
  logic [31:0]       line_busy;
  logic [31:0][21:0] line_address;
  logic              wb_xlat_want;
  logic [21:0]       wb_xlat_line;
  logic              wb_xlat_take;
  logic              wb_xlat_done;
  logic              wb_resp_take;
  logic              release_valid;
  logic [4:0]        release_index;
  logic              release_error;
  logic              wb_idle;

  hmb_host_writeback u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .wb_alloc_valid (wb_alloc_valid),
    .wb_alloc_ready (wb_alloc_ready),
    .wb_alloc_line  (wb_alloc_line),
    .wb_alloc_index (wb_alloc_index),
    .wb_word_valid  (wb_word_valid),
    .wb_word_index  (wb_word_index),
    .wb_word_sel    (wb_word_sel),
    .wb_word_data   (wb_word_data),
    .wb_credit      (wb_credit),
    .line_busy      (line_busy),
    .line_address   (line_address),
    .xlat_want      (wb_xlat_want),
    .xlat_line      (wb_xlat_line),
    .xlat_take      (wb_xlat_take),
    .xlat_done      (wb_xlat_done),
    .xlat_failed    (xlat_rsp_error),
    .resp_valid     (b_valid && b_id == WRITE_ID),
    .resp_error     (b_err),
    .resp_take      (wb_resp_take),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .release_error  (release_error),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .idle           (wb_idle)
  );

  // A response with an ID that no write uses is discarded.
  assign b_pop = b_valid && (b_id != WRITE_ID || wb_resp_take);

  // FILL REQUEST REGISTERS
  fill_state_t [3:0] fill_state_q;
  fill_state_t [3:0] fill_state_next;
  logic [3:0][21:0]  fill_line_q;
  logic [3:0][4:0]   fill_hold_q;
  logic [3:0][3:0]   fill_count_q;
  logic [3:0][3:0]   fill_count_next;
  logic [3:0]        fill_req_ready_q;
  logic [3:0]        fill_req_ready_next;
  logic [3:0]        fill_accept;

  assign fill_accept    = fill_req_valid & fill_req_ready_q;
  assign fill_req_ready = fill_req_ready_q;

  for (genvar b = 0; b < 4; b++) begin : g_fill_line
    logic        line_clk;
    logic [21:0] line_q;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_accept[b]),
      .test_enable (test_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= fill_req_line[b];
    end

    assign fill_line_q[b] = line_q;
  end

  // HOLD CHECK
  // One new fill per cycle is compared with every busy write-back line. The
  // bank allocates a victim's buffer line before it can request that line
  // again, so a later allocation never matches a fill already checked.
  // The lowest bank in FILL_NEW is checked. Its one-hot select is registered
  // from the next state, so the compare starts at flops.
  logic [3:0]        check_select_q;
  logic [3:0]        new_next;
  logic [21:0]       check_line;
  logic [31:0]       check_match;
  logic [3:0]        decide_select_q;
  logic [31:0]       decide_match_q;
  logic              early_release_q;
  logic              early_error_q;
  logic              check_hit;
  logic [4:0]        check_index;
  logic              check_released;

  always_comb begin
    for (int b = 0; b < 4; b++)
      new_next[b] = (fill_state_q[b] == FILL_EMPTY && fill_accept[b])
                    || (fill_state_q[b] == FILL_NEW && !check_select_q[b] && !decide_select_q[b]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_select_q <= '0;
    else
      check_select_q <= new_next & (~new_next + 4'd1);
  end

  always_comb begin
    check_line = '0;
    for (int b = 0; b < 4; b++)
      check_line = check_line | ({22{check_select_q[b]}} & fill_line_q[b]);
  end

  always_comb begin
    for (int i = 0; i < 32; i++)
      check_match[i] = line_busy[i] && line_address[i] == check_line;
  end

  // The compare is registered and decided a cycle later, to keep the 32
  // line compares and the fill state apart. A release in the compare cycle
  // is carried along, because its buffer line may be allocated again by the
  // time of the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_select_q <= '0;
      decide_match_q  <= '0;
      early_release_q <= 1'b0;
      early_error_q   <= 1'b0;
    end else begin
      decide_select_q <= check_select_q;
      decide_match_q  <= check_match;
      early_release_q <= release_valid && |(check_match & (32'd1 << release_index));
      early_error_q   <= release_valid && release_error && |(check_match & (32'd1 << release_index));
    end
  end

  // A line is busy in at most one buffer line, so the release is matched
  // against the one-hot compare rather than the encoded index.
  always_comb begin
    check_index = '0;
    for (int i = 0; i < 32; i++)
      if (decide_match_q[i])
        check_index = check_index | 5'(i);
    check_hit      = |decide_match_q;
    check_released = release_valid && |(decide_match_q & (32'd1 << release_index));
  end

  // TRANSLATION REQUESTS
  // Responses come back in request order, and the tag FIFO records whose
  // each one is. A fill or write-back is sent for translation only with a place
  // reserved in its AXI queue, so every response is taken at once.
  logic [2:0]   tag_entry_q [4];      // is_writeback, bank
  logic [1:0]   tag_write_q;
  logic [1:0]   tag_read_q;
  logic [2:0]   tag_count_q;
  logic         tag_is_wb;
  logic [1:0]   tag_bank;
  logic [1:0]   ar_count;
  logic [1:0]   aw_count;
  logic [1:0]   ar_reserved_q;
  logic [1:0]   aw_reserved_q;
  logic         xlat_turn_q;
  logic         fill_want;
  logic [1:0]   fill_bank;
  logic         fill_ok;
  logic         wb_ok;
  logic         pick_wb;
  logic         xlat_issue;
  logic         fill_issue;
  logic         rsp_fill;
  logic         rsp_wb;
  logic         fetch_take;

  always_comb begin
    fill_want = 1'b0;
    fill_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (fill_state_q[b] == FILL_READY) begin
        fill_want = 1'b1;
        fill_bank = 2'(b);
      end
    end
  end

  assign fill_ok = fill_want && !fetch_req_valid && ({1'b0, ar_count} + {1'b0, ar_reserved_q} < 3'd2);
  assign wb_ok   = wb_xlat_want && ({1'b0, aw_count} + {1'b0, aw_reserved_q} < 3'd2);
  assign pick_wb = wb_ok && (!fill_ok || xlat_turn_q);

  assign xlat_req_valid = (fill_ok || wb_ok) && tag_count_q != 3'd4;
  assign xlat_req_line  = pick_wb ? wb_xlat_line : fill_line_q[fill_bank];
  assign xlat_issue     = xlat_req_valid && xlat_req_ready;
  assign fill_issue     = xlat_issue && !pick_wb;
  assign wb_xlat_take   = xlat_issue && pick_wb;

  assign {tag_is_wb, tag_bank} = tag_entry_q[tag_read_q];
  assign rsp_fill     = xlat_rsp_valid && !tag_is_wb;
  assign rsp_wb       = xlat_rsp_valid && tag_is_wb;
  assign wb_xlat_done = rsp_wb;

  always_ff @(posedge clk) begin
    if (xlat_issue)
      tag_entry_q[tag_write_q] <= {pick_wb, fill_bank};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_q   <= '0;
      tag_read_q    <= '0;
      tag_count_q   <= '0;
      ar_reserved_q <= '0;
      aw_reserved_q <= '0;
      xlat_turn_q   <= 1'b0;
    end else begin
      if (xlat_issue)
        tag_write_q <= tag_write_q + 2'd1;
      if (xlat_rsp_valid)
        tag_read_q <= tag_read_q + 2'd1;
      tag_count_q   <= tag_count_q + {2'b0, xlat_issue} - {2'b0, xlat_rsp_valid};
      ar_reserved_q <= ar_reserved_q + {1'b0, fill_issue} - {1'b0, rsp_fill};
      aw_reserved_q <= aw_reserved_q + {1'b0, wb_xlat_take} - {1'b0, rsp_wb};
      if (xlat_issue)
        xlat_turn_q <= !pick_wb;
    end
  end

  // AR AND AW QUEUES
  // A fetch is taken only while no fill translation holds an AR place, so
  // at most one AR push happens per cycle.
  logic        ar_push;
  logic [60:0] ar_push_data;
  logic [60:0] ar_out;
  logic        aw_push;
  logic [57:0] aw_out;

  assign fetch_req_ready = ar_count != 2'd2 && ar_reserved_q == 2'd0;
  assign fetch_take      = fetch_req_valid && fetch_req_ready;

  assign ar_push      = fetch_take || (rsp_fill && !xlat_rsp_error);
  assign ar_push_data = fetch_take ? {FETCH_ID[2:0], fetch_req_addr}
                                   : {1'b0, tag_bank, xlat_rsp_addr};

  hmb_host_skid #(
    .WIDTH (61)
  ) u_ar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (ar_push),
    .push_data (ar_push_data),
    .count     (ar_count),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_out)
  );

  assign aw_push = rsp_wb && !xlat_rsp_error;

  hmb_host_skid #(
    .WIDTH (58)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (aw_push),
    .push_data (xlat_rsp_addr),
    .count     (aw_count),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_out)
  );

  assign axi_arid   = {1'b0, ar_out[60:58]};
  assign axi_araddr = {ar_out[57:0], 6'b0};
  assign axi_arlen  = 8'd1;
  assign axi_awid   = WRITE_ID;
  assign axi_awaddr = {aw_out, 6'b0};
  assign axi_awlen  = 8'd1;

  // FILL ORDER
  // Each bank keeps the outcome of its fills in request order: an AXI read,
  // or a failure answered here with two error beats. A local failure waits
  // behind earlier reads of its bank, because the bank expects its fills
  // back in request order.
  logic [3:0]      order_push;
  logic [3:0]      order_push_error;
  logic [3:0]      order_head_error;
  logic [3:0]      order_any;
  logic [3:0]      beat_q;
  logic [3:0]      beat_take;
  logic [3:0]      r_for_bank;
  logic            r_stray;
  logic            r_fetch;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      order_push[b]       = 1'b0;
      order_push_error[b] = 1'b0;
      if (fill_state_q[b] == FILL_FAILED) begin
        order_push[b]       = 1'b1;
        order_push_error[b] = 1'b1;
      end
      if (fill_state_q[b] == FILL_XLAT && rsp_fill && tag_bank == 2'(b)) begin
        order_push[b]       = 1'b1;
        order_push_error[b] = xlat_rsp_error;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_order
    logic [7:0] error_q;
    logic [2:0] write_q;
    logic [2:0] read_q;
    logic [3:0] count_q;
    logic       done;

    assign done = beat_take[b] && beat_q[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_q <= '0;
        write_q <= '0;
        read_q  <= '0;
        count_q <= '0;
      end else begin
        if (order_push[b]) begin
          error_q[write_q] <= order_push_error[b];
          write_q          <= write_q + 3'd1;
        end
        if (done)
          read_q <= read_q + 3'd1;
        count_q <= count_q + {3'b0, order_push[b]} - {3'b0, done};
      end
    end

    assign order_head_error[b] = error_q[read_q];
    assign order_any[b]        = count_q != 4'd0;
    assign r_for_bank[b]       = r_valid && r_id == 4'(b);
  end

  // FILL BEATS
  assign r_fetch = r_valid && r_id == FETCH_ID;
  assign r_stray = r_valid && (r_id > FETCH_ID || (r_id < FETCH_ID && !order_any[r_id[1:0]]));

  for (genvar b = 0; b < 4; b++) begin : g_fill_out
    assign fill_valid[b] = order_any[b] && (order_head_error[b] || r_for_bank[b]);
    assign fill_error[b] = order_head_error[b] || (r_valid && r_err);
    assign fill_last[b]  = beat_q[b];
    assign fill_data[b]  = r_data;
    assign beat_take[b]  = fill_valid[b] && fill_ready[b];
  end

  assign r_pop = r_fetch || r_stray || |(beat_take & ~order_head_error);

  assign fetch_valid = r_fetch;
  assign fetch_data  = r_data;
  assign fetch_last  = r_fetch && r_last;
  assign fetch_error = r_fetch && r_err;

  // FILL STATE
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_state_next[b] = fill_state_q[b];
      case (fill_state_q[b])
        FILL_EMPTY: begin
          if (fill_accept[b])
            fill_state_next[b] = FILL_NEW;
        end
        FILL_NEW: begin
          if (decide_select_q[b]) begin
            if (!check_hit)
              fill_state_next[b] = FILL_READY;
            else if (early_release_q)
              fill_state_next[b] = early_error_q ? FILL_FAILED : FILL_READY;
            else if (!check_released)
              fill_state_next[b] = FILL_HELD;
            else if (release_error)
              fill_state_next[b] = FILL_FAILED;
            else
              fill_state_next[b] = FILL_READY;
          end
        end
        FILL_HELD: begin
          if (release_valid && release_index == fill_hold_q[b])
            fill_state_next[b] = release_error ? FILL_FAILED : FILL_READY;
        end
        FILL_READY: begin
          if (fill_issue && fill_bank == 2'(b))
            fill_state_next[b] = FILL_XLAT;
        end
        FILL_XLAT: begin
          if (order_push[b])
            fill_state_next[b] = FILL_EMPTY;
        end
        FILL_FAILED: begin
          fill_state_next[b] = FILL_EMPTY;
        end
        default: begin
          fill_state_next[b] = FILL_EMPTY;
        end
      endcase
      fill_count_next[b] = fill_count_q[b] + {3'b0, fill_accept[b]}
                           - {3'b0, beat_take[b] && beat_q[b]};
    end
  end

  // Ready is the next cycle's FILL_EMPTY with room for one more read, spelled
  // out from this unit's flops so that the hold check is not in front of it.
  // The bank's request and fill-ready flops come in at the last gates.
  logic [3:0] fill_goes_empty;
  logic [3:0] fill_room;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (fill_state_q[b])
        FILL_NEW, FILL_HELD, FILL_READY: fill_goes_empty[b] = 1'b0;
        FILL_XLAT:                       fill_goes_empty[b] = order_push[b];
        default:                         fill_goes_empty[b] = 1'b1;
      endcase
      fill_room[b] = 32'(fill_count_q[b]) < FILL_LIMIT
                     || (32'(fill_count_q[b]) == FILL_LIMIT && beat_take[b] && beat_q[b]);
      fill_req_ready_next[b] = fill_goes_empty[b] && fill_room[b] && !fill_accept[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state_q     <= {4{FILL_EMPTY}};
      fill_hold_q      <= '0;
      fill_count_q     <= '0;
      fill_req_ready_q <= '0;
      beat_q           <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_state_q[b]     <= fill_state_next[b];
        fill_count_q[b]     <= fill_count_next[b];
        fill_req_ready_q[b] <= fill_req_ready_next[b];
        if (fill_state_q[b] == FILL_NEW && decide_select_q[b])
          fill_hold_q[b] <= check_index;
        if (beat_take[b])
          beat_q[b] <= !beat_q[b];
      end
    end
  end

  // STATUS
  logic [1:0] fetch_count_q;
  logic       host_idle_q;
  logic       fill_error_q;
  logic       writeback_error_q;
  logic       fills_idle;

  always_comb begin
    fills_idle = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (fill_state_q[b] != FILL_EMPTY || fill_count_q[b] != 4'd0)
        fills_idle = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count_q     <= '0;
      host_idle_q       <= 1'b0;
      fill_error_q      <= 1'b0;
      writeback_error_q <= 1'b0;
    end else begin
      fetch_count_q     <= fetch_count_q + {1'b0, fetch_take} - {1'b0, r_fetch && r_last};
      host_idle_q       <= fills_idle && wb_idle && ar_count == 2'd0 && aw_count == 2'd0
                           && tag_count_q == 3'd0 && !r_valid && !b_valid
                           && fetch_count_q == 2'd0 && !fetch_req_valid;
      fill_error_q      <= |(beat_take & fill_error);
      writeback_error_q <= release_valid && release_error;
    end
  end

  assign host_idle        = host_idle_q;
  assign fill_error_pulse = fill_error_q;
  assign writeback_error  = writeback_error_q;

endmodule
