// One-entry request register behind a west request port.
module hmb_port_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // West port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [3:0]   req_tag,
  input  logic [27:4]  req_offset,
  input  logic [127:0] req_wdata,
  input  logic [16:0]  mapped_pages,

  // Decisions for the next cycle
  input  logic         ready_next,
  input  logic         win_next,      // the slot wins its bank's round robin
  input  logic [3:0]   bank_bubble,   // banks taking a forced bubble this cycle

  // Held request
  output logic         granted,
  output logic         slot_valid,
  output logic [3:0]   slot_bank,     // one-hot, zero when empty
  output logic [3:0]   slot_bank_next,
  output logic         slot_write,
  output logic [3:0]   slot_tag,
  output logic [27:4]  slot_offset,
  output logic [127:0] slot_wdata,
  output logic         slot_range_error
);

  logic ready_q;
  logic range_above_q;
  logic range_equal_q;
  logic range_low_q;
  logic win_q;
  logic load;
  logic gated_clk;

  // READY
  // Every term is a flop, so the port sees about five gates. The bubble is
  // taken from the arbiter's own flop rather than a copy in the slot, because
  // a copy would depend on this cycle's port inputs through the slot's next
  // bank.
  assign granted   = win_q & ~|(slot_bank & bank_bubble);
  assign req_ready = ready_q & (~slot_valid | granted);
  assign load      = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      win_q    <= 1'b0;
    end else begin
      ready_q  <= ready_next;
      win_q    <= win_next;
    end
  end

  // VALID AND BANK
  assign slot_bank_next = load ? 4'b0001 << req_offset[7:6] : granted ? 4'b0000 : slot_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_bank  <= '0;
    end else begin
      slot_valid <= |slot_bank_next;
      slot_bank  <= slot_bank_next;
    end
  end

  // REQUEST DATA
  // The page range check is split into byte compares on the port inputs, so
  // the bank's tag check sees a registered bit. The page count changes only
  // while every slot and bank is empty. A count of 65,536 pages maps every
  // offset.
  hmb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slot_write       <= req_write;
    slot_tag         <= req_tag;
    slot_offset      <= req_offset;
    slot_wdata       <= req_wdata;
    range_above_q    <= !mapped_pages[16] && req_offset[27:20] > mapped_pages[15:8];
    range_equal_q    <= !mapped_pages[16] && req_offset[27:20] == mapped_pages[15:8];
    range_low_q      <= req_offset[19:12] >= mapped_pages[7:0];
  end

  assign slot_range_error = range_above_q || (range_equal_q && range_low_q);

endmodule
