// AHB-Lite register slave and the fabric side of the register crossing.
module hmb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        core_rst_n,     // core reset, synchronised to clk

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Register crossing
  output logic        cross_req,
  output logic        cross_write,
  output logic [4:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   ack_sync;
  logic   accepting;
  logic   start;
  logic   legal;
  logic   in_map;
  logic   launch;
  logic   complete;
  logic   unused_htrans;

  // NONSEQ and SEQ are handled alike
  assign unused_htrans = ahb_htrans[0];

  hmb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // ADDRESS PHASE
  // rst_n qualifies the start because the held flops below have no reset.
  assign accepting = (state_q == IDLE) || (state_q == ERROR_LAST);
  assign start     = rst_n & accepting & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign in_map    = (ahb_haddr[7:5] == 3'd0) | (ahb_haddr[7:2] == 6'h08);
  assign legal     = (ahb_hsize == 3'd2) & in_map & (ahb_haddr[1:0] == 2'd0) & core_rst_n;

  // The held address, write flag and write data load only when a transfer
  // starts outside reset. An asynchronous fabric reset then cannot change
  // them while the core side may be sampling them.
  always_ff @(posedge clk) begin
    if (start) begin
      cross_addr  <= ahb_haddr[6:2];
      cross_write <= ahb_hwrite;
    end
  end

  // HANDSHAKE
  // A new request is raised only after the acknowledge of the previous one
  // has fallen, which completes the four-phase cycle. A read raises it with
  // the address, and a write one cycle later with the data phase.
  assign launch   = (state_q == WAIT) & core_rst_n & ~ack_sync;
  assign complete = (state_q == REQUEST) & core_rst_n & ack_sync;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR_LAST: begin
        if (start && legal && !ahb_hwrite && !ack_sync) begin
          state_next = REQUEST;
        end else if (start && legal) begin
          state_next = WAIT;
        end else if (start) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (!core_rst_n) begin
          state_next = ERROR_FIRST;
        end else if (launch) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!core_rst_n) begin
          state_next = ERROR_FIRST;
        end else if (complete) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      cross_req <= 1'b0;
    end else begin
      state_q   <= state_next;
      cross_req <= (state_next == REQUEST);
    end
  end

  // WRITE DATA
  logic wdata_clk;

  hmb_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cross_wdata <= ahb_hwdata;
  end

  // READ DATA
  logic rdata_clk;

  hmb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (complete & ~cross_write),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= cross_rdata;
    end
  end

  // RESPONSE
  assign ahb_hreadyout = rst_n & accepting;
  assign ahb_hresp     = (state_q == ERROR_FIRST) || (state_q == ERROR_LAST);

endmodule
