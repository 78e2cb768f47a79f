// AHB-Lite register slave and the fabric side of the register crossing.
module hmb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        core_rst_n,     // core reset copy, stretched to clk edges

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

  state_t     state_q;
  state_t     state_next;
  logic       ack_sync;
  logic       core_running;
  logic       accepting;
  logic       start;
  logic       take;
  logic       reject;
  logic       abandon;
  logic       begin_access;
  logic       access_write;
  logic       access_legal;
  logic       launch;
  logic       complete;
  logic       owned_q;          // data phase belongs to this slave
  logic       held_q;           // address phase ended in reset, not yet taken
  logic       error_q;          // second cycle of an ERROR given in reset
  logic [4:0] phase_addr;
  logic       phase_write;
  logic       phase_legal;
  logic       unused_htrans;

  // NONSEQ and SEQ are handled alike
  assign unused_htrans = ahb_htrans[0];

  // Terms of the bus inputs alone are written out in each use, because a
  // wire of them was evaluated only at time zero by the testbench simulator
  // (Verilator 5.046).
  function automatic logic legal_address(logic [7:0] address, logic [2:0] size);
    return (size == 3'd2) & (address[1:0] == 2'd0) & ((address[7:5] == 3'd0) | (address[7:2] == 6'h08));
  endfunction

  hmb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // The core reset copy falls at any time, so it is sampled again before use.
  // This synchroniser has no reset because the slave must know the core state
  // during its own reset.
  hmb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // ADDRESS PHASE
  assign accepting = (state_q == IDLE) || (state_q == ERROR_LAST);
  assign start     = rst_n & accepting & ahb_hsel & ahb_htrans[1] & ahb_hready;

  // The bus ends an address phase whenever HREADY is high, also while this
  // slave is in reset. The phase is recorded without reset and a transfer
  // that ends in reset is held, with wait states, until the release.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_addr  <= ahb_haddr[6:2];
      phase_write <= ahb_hwrite;
      phase_legal <= legal_address(ahb_haddr, ahb_hsize);
    end
  end

  // A held transfer is answered ERROR at once while the core is in reset, and
  // so is one whose data phase was open when the fabric reset asserted. The
  // core term also clears an unknown power-up value while HREADY is low.
  assign take    = held_q & rst_n & core_running;
  assign reject  = held_q & ~core_running;
  assign abandon = owned_q & ~held_q & ~rst_n;

  always_ff @(posedge clk) begin
    owned_q <= ahb_hready ? (ahb_hsel & ahb_htrans[1]) : (owned_q & (rst_n | (held_q & core_running)));
    held_q  <= ahb_hready ? (ahb_hsel & ahb_htrans[1] & ~rst_n) : (held_q & ~rst_n & core_running);
    error_q <= reject | abandon;
  end

  assign begin_access = start | take;
  assign access_write = held_q ? phase_write : ahb_hwrite;
  assign access_legal = (held_q ? phase_legal : legal_address(ahb_haddr, ahb_hsize)) & core_running;

  // The held address and write flag load only outside reset, so they stay
  // put while the core may still capture a request cut by a fabric reset.
  always_ff @(posedge clk) begin
    if (begin_access) begin
      cross_addr  <= held_q ? phase_addr : ahb_haddr[6:2];
      cross_write <= access_write;
    end
  end

  // HANDSHAKE
  // A new request is raised only after the acknowledge of the previous one
  // has fallen, which completes the four-phase cycle. A read raises it with
  // the access, and a write one cycle later with the data phase.
  assign launch   = (state_q == WAIT) & core_running & ~ack_sync;
  assign complete = (state_q == REQUEST) & core_running & ack_sync;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR_LAST: begin
        if (begin_access && access_legal && !access_write && !ack_sync) begin
          state_next = REQUEST;
        end else if (begin_access && access_legal) begin
          state_next = WAIT;
        end else if (begin_access) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (launch) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!core_running) begin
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
  // In reset the state is IDLE, so HREADYOUT is high unless a transfer of
  // this slave owns the data phase.
  assign ahb_hreadyout = accepting & ~held_q & ~abandon;
  assign ahb_hresp     = (state_q == ERROR_FIRST) || (state_q == ERROR_LAST) || reject || abandon || error_q;

endmodule
