// Core-domain registers, counters and the enable, load, flush and disable sequence.
module hmb_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        fabric_rst_n,      // fabric reset copy, stretched to clk edges

  // Register crossing
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [4:0]  cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // West column
  output logic        ports_open,
  input  logic        west_idle,

  // Banks
  output logic        flush_req,
  input  logic [3:0]  flush_ack,
  output logic        inject_tag_parity,
  input  logic [3:0]  tag_parity_injected,
  input  logic [3:0]  count_hit,
  input  logic [3:0]  count_miss,
  input  logic [4:0]  parity_error,      // banks 3..0, translator in bit 4

  // Host port
  input  logic        host_idle,
  input  logic        fill_error,
  input  logic        writeback_error,

  // Translator
  output logic        load_start,
  output logic [63:6] list_addr,
  output logic [6:0]  list_count,
  input  logic        load_busy,
  input  logic        load_done,
  input  logic        load_error,
  input  logic [16:0] mapped_pages,
  output logic        inject_base_parity,
  input  logic        base_parity_injected
);

  localparam logic [4:0] ADDR_CONTROL      = 5'd0;
  localparam logic [4:0] ADDR_STATUS       = 5'd1;
  localparam logic [4:0] ADDR_LIST_ADDR_LO = 5'd2;
  localparam logic [4:0] ADDR_LIST_ADDR_HI = 5'd3;
  localparam logic [4:0] ADDR_LIST_COUNT   = 5'd4;
  localparam logic [4:0] ADDR_HIT_COUNT    = 5'd5;
  localparam logic [4:0] ADDR_MISS_COUNT   = 5'd6;
  localparam logic [4:0] ADDR_MAPPED_PAGES = 5'd7;
  localparam logic [4:0] ADDR_REVISION     = 5'd8;

  // Part number, base revision and metal revision of this layout
  localparam logic [31:0] REVISION = 32'h4842_1300;

  typedef enum logic [2:0] {
    DISABLED,
    LOADING,
    OPEN,
    FAILED,
    CLOSING,
    DRAINING,
    FLUSHING
  } state_t;

  // CROSSING, CORE SIDE
  // The synchroniser and the edge flop reset to one, so a request that was
  // already high when the core left reset is never performed. The fabric side
  // has answered it with ERROR.
  logic        req_sync;
  logic        fabric_running;
  logic        req_seen_q;
  logic        capture;
  logic        perform_q;
  logic        captured_write;
  logic [4:0]  captured_addr;
  logic [31:0] captured_wdata;
  logic        capture_clk;
  logic        write_access;
  logic        read_access;

  hmb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // The fabric reset copy falls at any time, so it is sampled again before
  // it reaches the capture, which sets perform_q and opens the gate.
  hmb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fabric_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_running)
  );

  assign capture = req_sync & ~req_seen_q & fabric_running;

  // The held fabric bus is loaded only through this gate, whose enable comes
  // from the request synchroniser, and the access runs a cycle later from
  // the local copy.
  hmb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write <= cross_write;
    captured_addr  <= cross_addr;
    captured_wdata <= cross_wdata;
  end

  assign write_access = perform_q & captured_write;
  assign read_access  = perform_q & ~captured_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b1;
      perform_q  <= 1'b0;
      cross_ack  <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      perform_q  <= capture;
      cross_ack  <= fabric_running & req_sync & (cross_ack | perform_q);
    end
  end

  logic write_control;
  logic write_status;
  logic write_list_lo;
  logic write_list_hi;
  logic write_list_count;
  logic write_hit_count;
  logic write_miss_count;

  assign write_control    = write_access & (captured_addr == ADDR_CONTROL);
  assign write_status     = write_access & (captured_addr == ADDR_STATUS);
  assign write_list_lo    = write_access & (captured_addr == ADDR_LIST_ADDR_LO);
  assign write_list_hi    = write_access & (captured_addr == ADDR_LIST_ADDR_HI);
  assign write_list_count = write_access & (captured_addr == ADDR_LIST_COUNT);
  assign write_hit_count  = write_access & (captured_addr == ADDR_HIT_COUNT);
  assign write_miss_count = write_access & (captured_addr == ADDR_MISS_COUNT);

  // CONTROL
  logic enable_q;
  logic flush_write;

  assign flush_write = write_control & captured_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q           <= 1'b0;
      inject_tag_parity  <= 1'b0;
      inject_base_parity <= 1'b0;
    end else begin
      if (write_control) begin
        enable_q <= captured_wdata[0];
      end

      if (write_control) begin
        inject_tag_parity <= captured_wdata[2];
      end else if (|tag_parity_injected) begin
        inject_tag_parity <= 1'b0;
      end

      if (write_control) begin
        inject_base_parity <= captured_wdata[3];
      end else if (base_parity_injected) begin
        inject_base_parity <= 1'b0;
      end
    end
  end

  // LIST ADDRESS AND COUNT
  logic        list_lo_clk;
  logic        list_hi_clk;
  logic [31:6] list_addr_lo_q;
  logic [31:0] list_addr_hi_q;

  hmb_clock_gate u_list_lo_gate (
    .clk         (clk),
    .enable      (write_list_lo),
    .test_enable (test_en),
    .gated_clk   (list_lo_clk)
  );

  hmb_clock_gate u_list_hi_gate (
    .clk         (clk),
    .enable      (write_list_hi),
    .test_enable (test_en),
    .gated_clk   (list_hi_clk)
  );

  always_ff @(posedge list_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_addr_lo_q <= '0;
    end else begin
      list_addr_lo_q <= captured_wdata[31:6];
    end
  end

  always_ff @(posedge list_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_addr_hi_q <= '0;
    end else begin
      list_addr_hi_q <= captured_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (write_list_count) begin
      list_count <= captured_wdata[6:0];
    end
  end

  assign list_addr = {list_addr_hi_q, list_addr_lo_q};

  // COUNTERS
  // Bank pulses are registered first, to keep the bank outputs off the adder.
  logic [3:0]  hit_q;
  logic [3:0]  miss_q;
  logic [2:0]  hit_increment;
  logic [2:0]  miss_increment;
  logic        hit_clk;
  logic        miss_clk;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:8] hit_upper_plus_q;
  logic [31:8] miss_upper_plus_q;
  logic [8:0]  hit_lower_sum;
  logic [8:0]  miss_lower_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q  <= '0;
      miss_q <= '0;
    end else begin
      hit_q  <= count_hit;
      miss_q <= count_miss;
    end
  end

  assign hit_increment  = 3'(hit_q[0]) + 3'(hit_q[1]) + 3'(hit_q[2]) + 3'(hit_q[3]);
  assign miss_increment = 3'(miss_q[0]) + 3'(miss_q[1]) + 3'(miss_q[2]) + 3'(miss_q[3]);

  hmb_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      ((|hit_q) | write_hit_count),
    .test_enable (test_en),
    .gated_clk   (hit_clk)
  );

  hmb_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      ((|miss_q) | write_miss_count),
    .test_enable (test_en),
    .gated_clk   (miss_clk)
  );

  // A write clears the count but keeps the pulses of the same cycle.
  // The low byte has its own adder, and a carry out of it loads the upper
  // bits from a registered increment. The next carry comes at least 63
  // counting cycles after the upper bits change, so that increment is ready.
  assign hit_lower_sum  = {1'b0, hit_count_q[7:0]} + 9'(hit_increment);
  assign miss_lower_sum = {1'b0, miss_count_q[7:0]} + 9'(miss_increment);

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count_q <= '0;
    end else if (write_hit_count) begin
      hit_count_q <= 32'(hit_increment);
    end else begin
      hit_count_q <= {hit_lower_sum[8] ? hit_upper_plus_q : hit_count_q[31:8], hit_lower_sum[7:0]};
    end
  end

  always_ff @(posedge hit_clk) begin
    hit_upper_plus_q <= hit_count_q[31:8] + 24'd1;
  end

  always_ff @(posedge miss_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count_q <= '0;
    end else if (write_miss_count) begin
      miss_count_q <= 32'(miss_increment);
    end else begin
      miss_count_q <= {miss_lower_sum[8] ? miss_upper_plus_q : miss_count_q[31:8], miss_lower_sum[7:0]};
    end
  end

  always_ff @(posedge miss_clk) begin
    miss_upper_plus_q <= miss_count_q[31:8] + 24'd1;
  end

  // SEQUENCE
  state_t     state_q;
  state_t     state_next;
  logic       disable_mode_q;   // the sequence ends in DISABLED
  logic [1:0] settle_q;
  logic       drained;
  logic       finish;

  // Banks, host port and translator must all report empty for three cycles in
  // a row, to cover a write-back word that is between a bank and the host port.
  assign drained = (&flush_ack) & host_idle & ~load_busy;
  assign finish  = (state_q == FLUSHING) & drained & (settle_q == 2'd2);

  always_comb begin
    state_next = state_q;
    load_start = 1'b0;
    case (state_q)
      DISABLED: begin
        if (enable_q) begin
          load_start = 1'b1;
          state_next = LOADING;
        end
      end
      LOADING: begin
        if (load_error && enable_q) begin
          state_next = FAILED;
        end else if (load_done && enable_q) begin
          state_next = OPEN;
        end else if (load_error || load_done) begin
          state_next = CLOSING;
        end
      end
      OPEN: begin
        if (!enable_q || flush_write) begin
          state_next = CLOSING;
        end
      end
      FAILED: begin
        if (!enable_q) begin
          state_next = CLOSING;
        end
      end
      CLOSING: begin
        state_next = DRAINING;
      end
      DRAINING: begin
        if (west_idle) begin
          state_next = FLUSHING;
        end
      end
      FLUSHING: begin
        if (finish && (disable_mode_q || !enable_q)) begin
          state_next = DISABLED;
        end else if (finish) begin
          state_next = OPEN;
        end
      end
      default: begin
        state_next = DISABLED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= DISABLED;
      disable_mode_q <= 1'b0;
      settle_q       <= '0;
    end else begin
      state_q <= state_next;

      if (state_q != CLOSING && state_next == CLOSING) begin
        disable_mode_q <= !enable_q;
      end

      if (state_q == FLUSHING && drained) begin
        settle_q <= (settle_q == 2'd2) ? settle_q : settle_q + 2'd1;
      end else begin
        settle_q <= '0;
      end
    end
  end

  // CLOSING is one cycle long because a request can still be accepted in the
  // cycle after ports_open falls; west_idle is trusted only from DRAINING on.
  assign ports_open = (state_q == OPEN);
  assign flush_req  = (state_q == FLUSHING);

  // STATUS
  logic status_open;
  logic status_loading;
  logic status_flushing;
  logic status_disabled;
  logic load_error_q;
  logic flush_done_q;
  logic parity_error_q;
  logic writeback_error_q;
  logic fill_error_q;

  assign status_open     = (state_q == OPEN);
  assign status_loading  = (state_q == LOADING);
  assign status_flushing = (state_q == CLOSING) || (state_q == DRAINING) || (state_q == FLUSHING);
  assign status_disabled = (state_q == DISABLED);

  // Sticky bits: a new event wins over a clear in the same cycle. A disable
  // runs the flush sequence, so it sets flush_done as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_error_q      <= 1'b0;
      flush_done_q      <= 1'b0;
      parity_error_q    <= 1'b0;
      writeback_error_q <= 1'b0;
      fill_error_q      <= 1'b0;
    end else begin
      load_error_q      <= load_error | (load_error_q & ~(write_status & captured_wdata[8]));
      flush_done_q      <= finish | (flush_done_q & ~(write_status & captured_wdata[9]));
      parity_error_q    <= (|parity_error) | (parity_error_q & ~(write_status & captured_wdata[10]));
      writeback_error_q <= writeback_error | (writeback_error_q & ~(write_status & captured_wdata[11]));
      fill_error_q      <= fill_error | (fill_error_q & ~(write_status & captured_wdata[12]));
    end
  end

  // REVISION
  // Each bit comes from its own tie cell, so that a metal-only fix can
  // change the metal revision field by moving one bit's connection.
  logic [31:0] revision;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_revision
    hmb_tie_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  // READ DATA
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    case (captured_addr)
      ADDR_CONTROL:      read_value = {28'd0, inject_base_parity, inject_tag_parity, 1'b0, enable_q};
      ADDR_STATUS:       read_value = {19'd0, fill_error_q, writeback_error_q, parity_error_q, flush_done_q,
                                       load_error_q, 4'd0, status_disabled, status_flushing, status_loading,
                                       status_open};
      ADDR_LIST_ADDR_LO: read_value = {list_addr_lo_q, 6'd0};
      ADDR_LIST_ADDR_HI: read_value = list_addr_hi_q;
      ADDR_LIST_COUNT:   read_value = {25'd0, list_count};
      ADDR_HIT_COUNT:    read_value = hit_count_q;
      ADDR_MISS_COUNT:   read_value = miss_count_q;
      ADDR_MAPPED_PAGES: read_value = {15'd0, mapped_pages};
      ADDR_REVISION:     read_value = revision;
      default:           read_value = '0;
    endcase
  end

  hmb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  // Held for the fabric side, so no reset
  always_ff @(posedge rdata_clk) begin
    cross_rdata <= read_value;
  end

endmodule
