// Park queue of one bank: whole requests that wait for a line to settle.
module hmb_park_queue #(
  parameter int DEPTH = 13,
  parameter int MSHRS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // Line compare, TC
  input  logic [21:0]      lookup_line,
  input  logic [4:0]       lookup_set,
  output logic [DEPTH-1:0] same_line,
  output logic [3:0]       held_ways,        // ways of the set kept for parked requests
  output logic             empty,
  output logic             throttle,

  // New entry, TC (load may precede the decision to insert)
  input  logic             insert,
  input  logic             load,
  input  logic [1:0]       insert_port,
  input  logic [3:0]       insert_tag,
  input  logic             insert_write,
  input  logic [27:4]      insert_offset,
  input  logic [127:0]     insert_wdata,

  // Wait condition of a new or retried entry
  input  logic [MSHRS-1:0] park_wait,
  input  logic             park_wait_line,
  input  logic             park_wait_way,    // no MSHR or no way was free

  // Retried entry, TC
  input  logic             retry,
  input  logic             retry_leave,
  input  logic [3:0]       retry_index,

  // MSHR retire, TC
  input  logic [MSHRS-1:0] retire_mask,
  input  logic             retire_fail,
  input  logic             retire_install,
  input  logic [1:0]       retire_way,
  input  logic [21:0]      retire_line,

  // Retry selection
  output logic [DEPTH-1:0] eligible,
  output logic [DEPTH-1:0][1:0] entry_port,
  input  logic [3:0]       select_index,
  output logic [1:0]       select_port,
  output logic [3:0]       select_tag,
  output logic             select_write,
  output logic [27:4]      select_offset,
  output logic [127:0]     select_wdata,
  output logic             select_failed
);

  localparam int THROTTLE_LEVEL = DEPTH - 7;

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            head_q;
  logic [DEPTH-1:0]            failed_q;
  logic [DEPTH-1:0]            wait_line_q;
  logic [DEPTH-1:0][MSHRS-1:0] wait_q;
  logic [DEPTH-1:0]            next_valid_q;
  logic [DEPTH-1:0][3:0]       next_index_q;
  logic [DEPTH-1:0]            way_wait_q;
  logic [DEPTH-1:0]            held_q;
  logic [DEPTH-1:0][1:0]       held_way_q;

  logic [DEPTH-1:0][1:0]       port_q;
  logic [DEPTH-1:0][3:0]       tag_q;
  logic [DEPTH-1:0]            write_q;
  logic [DEPTH-1:0][27:4]      offset_q;
  logic [DEPTH-1:0][21:0]      line_q;
  logic [DEPTH-1:0][127:0]     wdata_q;

  logic [DEPTH-1:0]            insert_onehot;
  logic [DEPTH-1:0]            retry_onehot;
  logic [DEPTH-1:0]            tail;
  logic [DEPTH-1:0]            wake_head;
  logic [DEPTH-1:0]            retire_same;
  logic                        held_release;
  logic                        free_found;
  logic [3:0]                  free_index;
  logic [4:0]                  count_q;
  logic [4:0]                  count_next;

  // LINE COMPARE
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      same_line[i] = valid_q[i] && line_q[i] == lookup_line;
  end

  assign tail  = same_line & ~next_valid_q;
  assign empty = ~|valid_q;

  // RETIRING LINE
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      retire_same[i] = valid_q[i] && line_q[i] == retire_line;
  end

  // HELD WAYS
  // An install marks the parked entries of its line, and the way stays out
  // of victim choice until each marked entry has been looked up again. The
  // mask comes from flops only, so it settles during the tag read.
  always_comb begin
    held_ways = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (held_q[i] && (line_q[i][6:2] ^ line_q[i][11:7]) == lookup_set)
        held_ways[held_way_q[i]] = 1'b1;
    end
  end

  assign held_release = retry && |(held_q & same_line);

  // FREE ENTRY
  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!valid_q[i] && !free_found) begin
        free_index = 4'(i);
        free_found = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      insert_onehot[i] = insert && free_index == 4'(i);
      retry_onehot[i]  = retry_index == 4'(i);
    end
  end

  // The successor of a leaving entry becomes the head of its line. The
  // successor is decoded from flops, so the late leave term is the last gate.
  logic [3:0] retry_next_index;
  logic       retry_next_valid;

  always_comb begin
    retry_next_index = '0;
    retry_next_valid = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (retry_onehot[j]) begin
        retry_next_index = next_index_q[j];
        retry_next_valid = next_valid_q[j];
      end
    end
    for (int i = 0; i < DEPTH; i++)
      wake_head[i] = retry_leave && retry_next_valid && retry_next_index == 4'(i);
  end

  // ENTRY CONTROL
  // Only valid_q and next_valid_q wait for the outcome. The other fields of
  // a free entry load from every lookup, and a retried entry takes its new
  // wait whether it stays or leaves, because a free entry's fields and an
  // unlinked entry's next index are never read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= '0;
      head_q       <= '0;
      failed_q     <= '0;
      wait_line_q  <= '0;
      wait_q       <= '0;
      next_valid_q <= '0;
      next_index_q <= '0;
      way_wait_q   <= '0;
      held_q       <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_onehot[i])
          valid_q[i] <= 1'b1;
        else if (retry_leave && retry_onehot[i])
          valid_q[i] <= 1'b0;

        if (!valid_q[i] || (retry && retry_onehot[i])) begin
          wait_q[i]      <= park_wait;
          wait_line_q[i] <= park_wait_line;
        end else if (|(wait_q[i] & retire_mask) || (way_wait_q[i] && held_release)) begin
          wait_q[i] <= '0;
        end

        // An entry that found no MSHR or no way also wakes when a held way
        // is released, since no MSHR may be busy to wake it.
        if (!valid_q[i] || (retry && retry_onehot[i]))
          way_wait_q[i] <= park_wait_way;
        else if (|(wait_q[i] & retire_mask) || held_release)
          way_wait_q[i] <= 1'b0;

        if (!valid_q[i])
          failed_q[i] <= 1'b0;
        else if (!(retry && retry_onehot[i]) && retire_fail && ((|(wait_q[i] & retire_mask) && wait_line_q[i]) || retire_same[i]))
          failed_q[i] <= 1'b1;

        // A retry of the line that parks again has missed, and the way is
        // released for the entries behind it as well.
        if (!valid_q[i] || (retry && retry_onehot[i]))
          held_q[i] <= 1'b0;
        else if (retry && !retry_leave && same_line[i])
          held_q[i] <= 1'b0;
        else if (retire_install && retire_same[i])
          held_q[i] <= 1'b1;

        if (!valid_q[i])
          head_q[i] <= ~|same_line;
        if (wake_head[i])
          head_q[i] <= 1'b1;

        if (!valid_q[i])
          next_valid_q[i] <= 1'b0;
        else if (insert && tail[i])
          next_valid_q[i] <= 1'b1;

        if (!next_valid_q[i])
          next_index_q[i] <= free_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (retire_install && retire_same[i])
        held_way_q[i] <= retire_way;
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  entry_port_q;
    logic [3:0]  entry_tag;
    logic        entry_write;
    logic [27:4] entry_offset;
    logic [127:0] entry_wdata;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && free_found && free_index == 4'(i)),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_port_q <= insert_port;
      entry_tag    <= insert_tag;
      entry_write  <= insert_write;
      entry_offset <= insert_offset;
      entry_wdata  <= insert_wdata;
    end

    assign port_q[i]   = entry_port_q;
    assign tag_q[i]    = entry_tag;
    assign write_q[i]  = entry_write;
    assign offset_q[i] = entry_offset;
    assign line_q[i]   = entry_offset[27:6];
    assign wdata_q[i]  = entry_wdata;
  end

  // RETRY SELECTION
  assign entry_port = port_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      eligible[i] = valid_q[i] && head_q[i] && ~|wait_q[i] && !way_wait_q[i];
  end

  always_comb begin
    select_port   = '0;
    select_tag    = '0;
    select_write  = 1'b0;
    select_offset = '0;
    select_wdata  = '0;
    select_failed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (select_index == 4'(i)) begin
        select_port   = port_q[i];
        select_tag    = tag_q[i];
        select_write  = write_q[i];
        select_offset = offset_q[i];
        select_wdata  = wdata_q[i];
        select_failed = failed_q[i];
      end
    end
  end

  // OCCUPANCY AND THROTTLE
  // The throttle takes the current count plus one, an upper bound of the next
  // count, because the exact next count waits for the outcome of TC. The ports
  // may then close one cycle early, never late.
  always_comb begin
    count_next = count_q;
    if (insert && !retry_leave)
      count_next = count_q + 5'd1;
    else if (retry_leave && !insert)
      count_next = count_q - 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q  <= '0;
      throttle <= 1'b0;
    end else begin
      count_q  <= count_next;
      throttle <= count_q >= 5'(THROTTLE_LEVEL);
    end
  end

endmodule
