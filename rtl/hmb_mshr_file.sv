// Miss status registers of one bank with their host-side sequencing.
module hmb_mshr_file #(
  parameter int ENTRIES = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // Lookup compare, TC
  input  logic [21:0]                  lookup_line,
  input  logic [4:0]                   lookup_set,
  output logic [ENTRIES-1:0]           busy,
  output logic [ENTRIES-1:0]           line_match,
  output logic [ENTRIES-1:0]           mergeable,
  output logic [3:0]                   reserved_ways,
  output logic [2:0]                   free_index,
  output logic                         free_valid,
  output logic [ENTRIES-1:0]           retire_ready,

  // Allocation, TC
  input  logic                         alloc,
  input  logic                         alloc_load,
  input  logic [21:0]                  alloc_line,
  input  logic [4:0]                   alloc_set,
  input  logic [1:0]                   alloc_way,
  input  logic                         alloc_dirty,
  input  logic [21:0]                  alloc_victim_line,
  input  logic                         alloc_flush,

  // Read slot write, TC (allocating read or merge)
  input  logic                         slot_write,
  input  logic                         slot_load,
  input  logic [1:0]                   slot_port,
  input  logic [3:0]                   slot_tag,
  input  logic [1:0]                   slot_word,

  // Answered slot and retire, TC
  input  logic                         answer,
  input  logic [2:0]                   answer_index,
  input  logic [1:0]                   answer_slot,
  input  logic                         retire,
  input  logic [2:0]                   retire_index,

  // Fill order
  input  logic                         fill_done,
  output logic [2:0]                   fill_head,

  // Victim read-out, DA
  output logic                         readout_want,
  output logic [1:0]                   readout_way,
  output logic [4:0]                   readout_set,
  output logic [1:0]                   readout_word,
  output logic [4:0]                   readout_buffer,
  input  logic                         readout_issue,

  // Host port
  output logic                         fill_req_valid,
  input  logic                         fill_req_ready,
  output logic [21:0]                  fill_req_line,
  output logic                         wb_alloc_valid,
  input  logic                         wb_alloc_ready,
  output logic [21:0]                  wb_alloc_line,
  input  logic [4:0]                   wb_alloc_index,
  input  logic                         wb_credit,

  // Entry contents
  output logic [ENTRIES-1:0][4:0]      entry_set,
  output logic [ENTRIES-1:0][1:0]      entry_way,
  output logic [ENTRIES-1:0][21:0]     entry_line,
  output logic [ENTRIES-1:0][3:0]      entry_slot_valid,
  output logic [ENTRIES-1:0][3:0][1:0] entry_slot_port,
  output logic [ENTRIES-1:0][3:0][3:0] entry_slot_tag,
  output logic [ENTRIES-1:0][3:0][1:0] entry_slot_word
);

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    WB_ALLOC  = 3'd1,
    READOUT   = 3'd2,
    FILL_REQ  = 3'd3,
    FILL_WAIT = 3'd4,
    FILLED    = 3'd5,
    DONE      = 3'd6
  } state_t;

  state_t [ENTRIES-1:0]        state_q;
  logic [ENTRIES-1:0][4:0]     buffer_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] hold_q;
  logic [ENTRIES-1:0]          dirty_q;
  logic [ENTRIES-1:0]          flush_q;
  logic [ENTRIES-1:0][21:0]    victim_line_q;

  logic [ENTRIES-1:0]          alloc_onehot;
  logic [ENTRIES-1:0]          victim_match;
  logic [ENTRIES-1:0]          readout_done;
  logic                        wb_alloc_fire;
  logic                        fill_req_fire;
  logic [2:0]                  wb_alloc_entry;
  logic [2:0]                  fill_req_entry;

  logic                        readout_active;
  logic [2:0]                  readout_entry;
  logic [1:0]                  credits;

  logic [ENTRIES-1:0][2:0]     order_q;
  logic [2:0]                  order_head;
  logic [2:0]                  order_tail;

  // LOOKUP COMPARE
  logic [3:0] slots;
  logic [ENTRIES-1:0][1:0] free_slot;

  always_comb begin
    reserved_ways = '0;
    slots         = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      busy[i]         = state_q[i] != FREE;
      line_match[i]   = busy[i] && !flush_q[i] && entry_line[i] == lookup_line;
      mergeable[i]    = busy[i] && !flush_q[i] && state_q[i] != FILLED && ~&entry_slot_valid[i];
      victim_match[i] = (state_q[i] == WB_ALLOC || state_q[i] == READOUT) && dirty_q[i]
                        && victim_line_q[i] == lookup_line;
      retire_ready[i] = state_q[i] == DONE;
      if (busy[i] && entry_set[i] == lookup_set)
        reserved_ways[entry_way[i]] = 1'b1;
      slots = entry_slot_valid[i];
      free_slot[i] = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (!slots[s])
          free_slot[i] = 2'(s);
      end
    end
  end

  always_comb begin
    free_index = '0;
    free_valid = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 3'(i);
        free_valid = 1'b1;
      end
    end
  end

  // READ SLOT SELECT
  // A merge goes to the matching entry, at most one, and a new read to slot 0
  // of the free entry. Each entry decodes its own select from its match bit,
  // so no entry number is encoded in front of the slot registers.
  logic [ENTRIES-1:0]      slot_entry;
  logic [ENTRIES-1:0][1:0] slot_number;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_entry[i]  = line_match[i] || (~|line_match && free_index == 3'(i));
      slot_number[i] = line_match[i] ? free_slot[i] : 2'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_onehot[i] = alloc && free_index == 3'(i);
      readout_done[i] = readout_issue && readout_word == 2'd3 && readout_entry == 3'(i);
    end
  end

  assign wb_alloc_fire = wb_alloc_valid && wb_alloc_ready;
  assign fill_req_fire = fill_req_valid && fill_req_ready;

  // READ SLOT VALID BITS
  logic [ENTRIES-1:0][3:0] slot_valid_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_valid_next[i] = alloc_onehot[i] ? 4'b0000 : entry_slot_valid[i];
      if (slot_write && slot_entry[i])
        slot_valid_next[i] = slot_valid_next[i] | (4'b0001 << slot_number[i]);
      if (answer && answer_index == 3'(i))
        slot_valid_next[i] = slot_valid_next[i] & ~(4'b0001 << answer_slot);
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        state_q[i] <= FREE;
      buffer_q         <= '0;
      hold_q           <= '0;
      entry_slot_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        // A fill of a line whose dirty copy is still being read out waits.
        // Every free entry loads the hold of the current lookup, because a
        // free entry's hold is never read and the allocation comes too late.
        if (!busy[i])
          hold_q[i] <= alloc_flush ? '0 : victim_match & ~readout_done;
        else
          hold_q[i] <= hold_q[i] & ~readout_done;

        // Only an entry in WB_ALLOC takes a buffer line
        if (wb_alloc_fire && wb_alloc_entry == 3'(i))
          buffer_q[i] <= wb_alloc_index;

        if (retire && retire_index == 3'(i)) begin
          state_q[i] <= FREE;
        end else if (alloc_onehot[i]) begin
          state_q[i] <= alloc_dirty ? WB_ALLOC : FILL_REQ;
        end else if (wb_alloc_fire && wb_alloc_entry == 3'(i)) begin
          state_q[i] <= READOUT;
        end else if (readout_done[i]) begin
          state_q[i] <= flush_q[i] ? DONE : FILL_REQ;
        end else if (fill_req_fire && fill_req_entry == 3'(i)) begin
          state_q[i] <= FILL_WAIT;
        end else if (fill_done && fill_head == 3'(i)) begin
          state_q[i] <= FILLED;
        end

        entry_slot_valid[i] <= slot_valid_next[i];
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        alloc_clk;
    logic        slot_clk;
    logic [21:0] line;
    logic [4:0]  set;
    logic [1:0]  way;
    logic        dirty;
    logic        flush;
    logic [21:0] victim_line;
    logic [3:0][1:0] port;
    logic [3:0][3:0] tag;
    logic [3:0][1:0] word;

    // Data groups load on the early condition into a free entry or slot;
    // only the state bits wait for the tag check.
    hmb_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_load && free_index == 3'(i)),
      .test_enable (test_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      line        <= alloc_line;
      set         <= alloc_set;
      way         <= alloc_way;
      dirty       <= alloc_dirty;
      flush       <= alloc_flush;
      victim_line <= alloc_victim_line;
    end

    hmb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load && slot_entry[i]),
      .test_enable (test_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_number[i] == 2'(s)) begin
          port[s] <= slot_port;
          tag[s]  <= slot_tag;
          word[s] <= slot_word;
        end
      end
    end

    assign entry_line[i]      = line;
    assign entry_set[i]       = set;
    assign entry_way[i]       = way;
    assign dirty_q[i]         = dirty;
    assign flush_q[i]         = flush;
    assign victim_line_q[i]   = victim_line;
    assign entry_slot_port[i] = port;
    assign entry_slot_tag[i]  = tag;
    assign entry_slot_word[i] = word;
  end

  // WRITE-BACK BUFFER RESERVATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_alloc_valid <= 1'b0;
      wb_alloc_entry <= '0;
    end else if (!wb_alloc_valid) begin
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (state_q[i] == WB_ALLOC) begin
          wb_alloc_valid <= 1'b1;
          wb_alloc_entry <= 3'(i);
        end
      end
    end else if (wb_alloc_ready) begin
      wb_alloc_valid <= 1'b0;
    end
  end

  assign wb_alloc_line = victim_line_q[wb_alloc_entry];

  // VICTIM READ-OUT
  // One line at a time, words in order, each read only with a free credit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_entry  <= '0;
      readout_word   <= '0;
    end else if (!readout_active) begin
      readout_word <= '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (state_q[i] == READOUT) begin
          readout_active <= 1'b1;
          readout_entry  <= 3'(i);
        end
      end
    end else if (readout_issue) begin
      readout_word <= readout_word + 2'd1;
      if (readout_word == 2'd3)
        readout_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 2'd2;
    else if (wb_credit && !readout_issue)
      credits <= credits + 2'd1;
    else if (readout_issue && !wb_credit)
      credits <= credits - 2'd1;
  end

  assign readout_want   = readout_active && credits != 2'd0;
  assign readout_way    = entry_way[readout_entry];
  assign readout_set    = entry_set[readout_entry];
  assign readout_buffer = buffer_q[readout_entry];

  // FILL REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      fill_req_entry <= '0;
    end else if (!fill_req_valid) begin
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (state_q[i] == FILL_REQ && ~|hold_q[i]) begin
          fill_req_valid <= 1'b1;
          fill_req_entry <= 3'(i);
        end
      end
    end else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  assign fill_req_line = entry_line[fill_req_entry];

  // FILL ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (fill_req_fire)
        order_tail <= order_tail == 3'(ENTRIES - 1) ? 3'd0 : order_tail + 3'd1;
      if (fill_done)
        order_head <= order_head == 3'(ENTRIES - 1) ? 3'd0 : order_head + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_req_fire && order_tail == 3'(i))
        order_q[i] <= fill_req_entry;
    end
  end

  assign fill_head = order_q[order_head];

endmodule
