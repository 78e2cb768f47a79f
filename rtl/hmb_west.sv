// West column: port slots, bank arbiters, request crossbar and response mask.
module hmb_west (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // West request ports
  input  logic [3:0]        req_valid,
  output logic [3:0]        req_ready,
  input  logic [3:0]        req_write,
  input  logic [3:0][3:0]   req_tag,
  input  logic [3:0][27:4]  req_offset,
  input  logic [3:0][127:0] req_wdata,

  // Control
  input  logic              ports_open,
  input  logic [16:0]       mapped_pages,
  output logic              west_idle,

  // Banks, XQ stage
  output logic [3:0]        xq_grant,
  output logic [3:0][1:0]   xq_port,
  output logic [3:0]        xq_write,
  output logic [3:0][3:0]   xq_tag,
  output logic [3:0][27:4]  xq_offset,
  output logic [3:0][127:0] xq_wdata,
  output logic [3:0]        xq_range_error,
  output logic [3:0][3:0]   xq_resp_allow,    // [bank][port]

  // Banks, registered requests
  input  logic [3:0]        resp_want,
  input  logic [3:0][1:0]   resp_port,
  input  logic [3:0]        resp_urgent,
  input  logic [3:0]        bubble_want,
  input  logic [3:0]        throttle
);

  logic [3:0]        slot_valid;
  logic [3:0][3:0]   slot_bank;        // [slot][bank]
  logic [3:0][3:0]   slot_bank_next;   // [slot][bank]
  logic [3:0]        slot_write;
  logic [3:0][3:0]   slot_tag;
  logic [3:0][27:4]  slot_offset;
  logic [3:0][127:0] slot_wdata;
  logic [3:0]        slot_range_error;
  logic [3:0]        slot_granted;
  logic [3:0]        win_next;
  logic [3:0]        slot_held_next;
  logic [3:0]        bank_bubble;
  logic [3:0]        ready_next;

  logic [3:0][3:0]   request;          // [bank][slot]
  logic [3:0][3:0]   request_next;     // [bank][slot]
  logic [3:0][3:0]   select;           // [bank][slot]
  logic [3:0][3:0]   select_next;      // [bank][slot]
  logic [3:0][3:0]   grant;            // [bank][slot]
  logic [3:0]        reserve_bubble_next;

  logic [3:0][3:0]   want_for_port;    // [bank][port]
  logic [3:0][3:0]   want_by_port;     // [port][bank]
  logic [3:0][3:0]   urgent_by_port;   // [port][bank]
  logic [3:0][3:0]   reserve_q;        // [port][bank], one-hot owner
  logic [3:0][3:0]   reserve_next;     // [port][bank]
  logic [3:0][3:0]   designate_q;      // [port][bank], one-hot
  logic [3:0][3:0]   designate_next;   // [port][bank]

  // PORT SLOTS
  for (genvar p = 0; p < 4; p++) begin : g_slot
    hmb_port_slot u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_en          (test_en),
      .req_valid        (req_valid[p]),
      .req_ready        (req_ready[p]),
      .req_write        (req_write[p]),
      .req_tag          (req_tag[p]),
      .req_offset       (req_offset[p]),
      .req_wdata        (req_wdata[p]),
      .mapped_pages     (mapped_pages),
      .ready_next       (ready_next[p]),
      .win_next         (win_next[p]),
      .bank_bubble      (bank_bubble),
      .granted          (slot_granted[p]),
      .slot_valid       (slot_valid[p]),
      .slot_bank        (slot_bank[p]),
      .slot_bank_next   (slot_bank_next[p]),
      .slot_write       (slot_write[p]),
      .slot_tag         (slot_tag[p]),
      .slot_offset      (slot_offset[p]),
      .slot_wdata       (slot_wdata[p]),
      .slot_range_error (slot_range_error[p])
    );

    assign win_next[p]         = select_next[0][p] | select_next[1][p] | select_next[2][p] | select_next[3][p];
    assign slot_held_next[p]   = slot_valid[p] & ~slot_granted[p];
  end

  assign west_idle = ~|slot_valid;

  // BANK ARBITERS
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[b][p]      = slot_bank[p][b];
      assign request_next[b][p] = slot_bank_next[p][b];
    end

    hmb_bank_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (request[b]),
      .request_next   (request_next[b]),
      .bubble_request (bubble_want[b] | reserve_bubble_next[b]),
      .select         (select[b]),
      .select_next    (select_next[b]),
      .bubble         (bank_bubble[b]),
      .grant          (grant[b])
    );
  end

  // REQUEST CROSSBAR
  // The data select is the registered round-robin winner, so the AND-OR in
  // front of the long wire starts at a flop. In a bubble xq_grant is low and
  // the bank ignores the fields.
  for (genvar b = 0; b < 4; b++) begin : g_crossbar
    assign xq_grant[b]       = |grant[b];
    assign xq_port[b]        = {select[b][3] | select[b][2], select[b][3] | select[b][1]};
    assign xq_write[b]       = |(select[b] & slot_write);
    assign xq_range_error[b] = |(select[b] & slot_range_error);
    assign xq_tag[b]    = ({4{select[b][0]}} & slot_tag[0])
                        | ({4{select[b][1]}} & slot_tag[1])
                        | ({4{select[b][2]}} & slot_tag[2])
                        | ({4{select[b][3]}} & slot_tag[3]);
    assign xq_offset[b] = ({24{select[b][0]}} & slot_offset[0])
                        | ({24{select[b][1]}} & slot_offset[1])
                        | ({24{select[b][2]}} & slot_offset[2])
                        | ({24{select[b][3]}} & slot_offset[3]);
    assign xq_wdata[b]  = ({128{select[b][0]}} & slot_wdata[0])
                        | ({128{select[b][1]}} & slot_wdata[1])
                        | ({128{select[b][2]}} & slot_wdata[2])
                        | ({128{select[b][3]}} & slot_wdata[3]);
  end

  // RESPONSE MASK
  // One bank per port is designated a cycle ahead: the reservation owner, or
  // else the lowest bank number that wants the port. The designated bank may
  // answer when it still wants that port and slot p is not granted anywhere,
  // so two answers or an answer and a hit never meet at one east port. Each
  // bank gets the permission per port and applies its own want, so the
  // permission does not wait for the bank's flops.
  for (genvar b = 0; b < 4; b++) begin : g_want
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign want_for_port[b][p]  = resp_want[b] & (resp_port[b] == 2'(p));
      assign want_by_port[p][b]   = want_for_port[b][p];
      assign urgent_by_port[p][b] = want_for_port[b][p] & resp_urgent[b];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_designate
    assign designate_next[p] = (|reserve_next[p])
                             ? reserve_next[p]
                             : want_by_port[p] & (~want_by_port[p] + 4'd1);
  end

  for (genvar b = 0; b < 4; b++) begin : g_allow
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign xq_resp_allow[b][p] = designate_q[p][b] & ~slot_granted[p];
    end
  end

  // RESERVATIONS
  // An urgent bank reserves its port: the port's ready stays low, the slot
  // drains, and the bank then takes its next permitted bubble, in which it is
  // the designated bank for the port. The lowest urgent bank wins a free port.
  // The empty test leaves out this cycle's load to keep the port inputs off
  // the bubble flops. A load is possible only in the first cycle of a
  // reservation, before the ready flop falls, and then costs one bubble.
  for (genvar p = 0; p < 4; p++) begin : g_reserve
    assign reserve_next[p] = (|(reserve_q[p] & urgent_by_port[p]))
                           ? reserve_q[p]
                           : urgent_by_port[p] & (~urgent_by_port[p] + 4'd1);
  end

  for (genvar b = 0; b < 4; b++) begin : g_reserve_bubble
    logic [3:0] reserved_empty;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign reserved_empty[p] = reserve_next[p][b] & ~slot_held_next[p];
    end
    assign reserve_bubble_next[b] = |reserved_empty;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_q   <= '0;
      designate_q <= '0;
    end else begin
      reserve_q   <= reserve_next;
      designate_q <= designate_next;
    end
  end

  // READY FLOPS
  for (genvar p = 0; p < 4; p++) begin : g_ready
    assign ready_next[p] = ports_open & ~|throttle & ~|reserve_next[p];
  end

endmodule
