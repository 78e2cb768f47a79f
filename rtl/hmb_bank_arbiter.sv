// Round-robin arbiter of one bank over the four port slots, with forced bubbles.
module hmb_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,         // slots holding a request for this bank
  input  logic [3:0] request_next,    // the same after this clock edge
  input  logic       bubble_request,  // bank work or a reservation wants a free cycle
  output logic [3:0] select,          // round-robin winner, zero without requests
  output logic [3:0] select_next,
  output logic       bubble,          // this cycle is a forced bubble
  output logic [3:0] grant
);

  // Slots from k up to p, k included, cyclically
  function automatic logic [3:0] ahead_of(input int k, input int p);
    logic [3:0] mask;
    mask = '0;
    for (int j = 0; j < 3; j++) begin
      if (j < ((p - k + 4) % 4)) begin
        mask[(k + j) % 4] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [3:0]      priority_q;      // one-hot, slot served first
  logic [3:0]      priority_next;
  logic [3:0][3:0] win_from;        // [slot][priority slot]
  logic [2:0]      history_q;       // blocking bubbles of the last three cycles
  logic            blocking;
  logic            quiet_next;
  logic            bubble_next;     // the next cycle is a forced bubble

  // The winner and the bubble are decided a cycle ahead from next-state values,
  // so that the grant, the crossbar select and the port ready come from flops.
  assign grant         = select & {4{~bubble}};
  assign priority_next = (|grant) ? {grant[2:0], grant[3]} : priority_q;

  // ROUND ROBIN
  for (genvar p = 0; p < 4; p++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_priority
      assign win_from[p][k] = priority_next[k] & ~|(request_next & ahead_of(k, p));
    end
    assign select_next[p] = request_next[p] & (|win_from[p]);
  end

  // BUBBLE SPACING
  // Only a bubble that turns away a waiting slot counts, so at most one slot
  // grant is lost in any five cycles and the wait stays within four cycles.
  assign blocking    = bubble & (|request);
  assign quiet_next  = ~(blocking | (|history_q));
  assign bubble_next = bubble_request & quiet_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q <= 4'b0001;
      select     <= '0;
      bubble     <= 1'b0;
      history_q  <= '0;
    end else begin
      priority_q <= priority_next;
      select     <= select_next;
      bubble     <= bubble_next;
      history_q  <= {history_q[1:0], blocking};
    end
  end

endmodule
