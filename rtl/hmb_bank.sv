// Cache bank: lookup pipeline, tag and data stores, miss and park handling.
module hmb_bank #(
  parameter int MSHRS_PER_BANK = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // West column, XQ
  input  logic         xq_grant,
  input  logic [1:0]   xq_port,
  input  logic         xq_write,
  input  logic [3:0]   xq_tag,
  input  logic [27:4]  xq_offset,
  input  logic [127:0] xq_wdata,
  input  logic         xq_range_error,
  input  logic [3:0]   xq_resp_allow,    // per port
  output logic         resp_want,
  output logic [1:0]   resp_port,
  output logic         resp_urgent,
  output logic         bubble_want,
  output logic         throttle,

  // East column, DR
  output logic         out_valid,
  output logic [1:0]   out_port,
  output logic         out_write,
  output logic         out_error,
  output logic [3:0]   out_tag,
  output logic [127:0] out_rdata,

  // Host port
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [21:0]  fill_req_line,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_error,
  output logic         wb_alloc_valid,
  input  logic         wb_alloc_ready,
  output logic [21:0]  wb_alloc_line,
  input  logic [4:0]   wb_alloc_index,
  output logic         wb_word_valid,
  output logic [4:0]   wb_word_index,
  output logic [1:0]   wb_word_sel,
  output logic [127:0] wb_word_data,
  input  logic         wb_credit,

  // Control
  input  logic         flush_req,
  output logic         flush_ack,
  input  logic         inject_tag_parity,
  output logic         tag_parity_injected,
  output logic         count_hit,
  output logic         count_miss,
  output logic         parity_error
);

  localparam int MSHRS      = MSHRS_PER_BANK;
  localparam int PARK_DEPTH = MSHRS_PER_BANK + 7;

  typedef enum logic [2:0] {
    OP_LOOKUP    = 3'd0,
    OP_RETRY     = 3'd1,
    OP_ANSWER    = 3'd2,
    OP_TAG_READ  = 3'd3,
    OP_TAG_WRITE = 3'd4,
    OP_RETIRE    = 3'd5,
    OP_FLUSH     = 3'd6
  } op_t;

  typedef enum logic [1:0] {
    FILL_EMPTY = 2'd0,
    FILL_HALF  = 2'd1,
    FILL_FULL  = 2'd2
  } fill_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE   = 3'd0,
    FLUSH_DRAIN  = 3'd1,
    FLUSH_WALK   = 3'd2,
    FLUSH_FINISH = 3'd3,
    FLUSH_DONE   = 3'd4
  } flush_state_t;

  // Tree pseudo-LRU: bit 0 points to the older pair, bits 1 and 2 to the
  // older way of pair 0-1 and pair 2-3.
  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] result;
    result    = lru;
    result[0] = ~way[1];
    if (way[1])
      result[2] = ~way[0];
    else
      result[1] = ~way[0];
    return result;
  endfunction

  // Invalid usable ways first, then the pseudo-LRU order among usable ways
  function automatic logic [1:0] victim_pick(input logic [3:0] valid, input logic [3:0] usable,
                                             input logic [2:0] lru);
    logic [3:0] empty;
    logic       right;
    logic [1:0] result;
    empty = usable & ~valid;
    if (empty[0])
      result = 2'd0;
    else if (empty[1])
      result = 2'd1;
    else if (empty[2])
      result = 2'd2;
    else if (empty[3])
      result = 2'd3;
    else begin
      right = lru[0] ? (usable[2] || usable[3]) : !(usable[0] || usable[1]);
      if (right)
        result = (lru[2] ? usable[3] : !usable[2]) ? 2'd3 : 2'd2;
      else
        result = (lru[1] ? usable[1] : !usable[0]) ? 2'd1 : 2'd0;
    end
    return result;
  endfunction

  function automatic logic [4:0] set_hash(input logic [17:8] offset);
    return offset[12:8] ^ offset[17:13];
  endfunction

  // STATE DECLARATIONS
  // TC stage
  logic          tc_valid;
  op_t           tc_kind;
  logic [1:0]    tc_port;
  logic [3:0]    tc_tag;
  logic          tc_write;
  logic [27:4]   tc_offset;
  logic [4:0]    tc_set;
  logic [4:0]    tc_row_set;      // copy of tc_set for the line state read
  logic [3:0]    tc_index;
  logic          tc_failed;
  logic          tc_range_error;
  logic [127:0]  tc_wdata;

  // DA stage
  logic          da_resp;
  logic          da_hit;
  logic          da_write;
  logic          da_error;
  logic          da_answer;
  logic [1:0]    da_port;
  logic [3:0]    da_tag;
  logic [7:0]    da_address;
  logic          da_macro;
  logic [1:0]    da_word;
  logic [127:0]  da_wdata;
  logic          da_state_write;
  logic [4:0]    da_state_set;
  logic [3:0]    da_state_valid;
  logic [3:0]    da_state_dirty;
  logic [2:0]    da_state_lru;

  // DR stage
  logic          dr_resp;
  logic          dr_write;
  logic          dr_error;
  logic          dr_from_macro;
  logic          dr_answer;
  logic [1:0]    dr_port;
  logic [3:0]    dr_tag;
  logic [1:0]    dr_word;
  logic          dr_macro;
  logic          dr_victim;
  logic [4:0]    dr_buffer;
  logic [1:0]    dr_victim_word;

  // Fill buffer control
  fill_state_t   fill_state;
  logic          fill_failed;
  logic [2:0]    fill_owner;
  logic [2:0]    fill_written;
  logic          fill_tag_read;
  logic [45:0]   install_word;

  // Bank work scheduling
  logic          resp_answer;
  logic [3:0]    resp_index;
  logic [3:0]    resp_wait;
  logic [3:0]    bubble_wait;

  // Flush walk
  flush_state_t  flush_state;
  logic [6:0]    walk_pointer;

  // SUBMODULE CONNECTIONS
  logic [45:0]   tag_read0;
  logic [45:0]   tag_read1;
  logic [127:0]  data_read0;
  logic [127:0]  data_read1;

  logic [3:0]    row_valid;
  logic [3:0]    row_dirty;
  logic [2:0]    row_lru;
  logic [3:0]    walk_row_valid;

  logic [MSHRS-1:0]           mshr_busy;
  logic [MSHRS-1:0]           mshr_match;
  logic [MSHRS-1:0]           mshr_mergeable;
  logic [3:0]                 mshr_reserved;
  logic [2:0]                 mshr_free_index;
  logic                       mshr_free_valid;
  logic [MSHRS-1:0]           mshr_retire_ready;
  logic [2:0]                 fill_head;
  logic                       readout_want;
  logic [1:0]                 readout_way;
  logic [4:0]                 readout_set;
  logic [1:0]                 readout_word;
  logic [4:0]                 readout_buffer;
  logic [MSHRS-1:0][4:0]      mshr_set;
  logic [MSHRS-1:0][1:0]      mshr_way;
  logic [MSHRS-1:0][21:0]     mshr_line;
  logic [MSHRS-1:0][3:0]      mshr_slot_valid;
  logic [MSHRS-1:0][3:0][1:0] mshr_slot_port;
  logic [MSHRS-1:0][3:0][3:0] mshr_slot_tag;
  logic [MSHRS-1:0][3:0][1:0] mshr_slot_word;

  logic [PARK_DEPTH-1:0]      park_same_line;
  logic [3:0]                 park_held_ways;
  logic                       park_empty;
  logic [PARK_DEPTH-1:0]      park_eligible;
  logic [PARK_DEPTH-1:0][1:0] park_entry_port;
  logic [1:0]                 park_port;
  logic [3:0]                 park_tag;
  logic                       park_write;
  logic [27:4]                park_offset;
  logic [127:0]               park_wdata;
  logic                       park_failed;

  logic [127:0]  fill_write_data;
  logic [127:0]  fill_answer_data;

  // FILL BUFFER OWNER
  logic [4:0]    owner_set;
  logic [1:0]    owner_way;
  logic [21:0]   owner_line;
  logic [3:0]    owner_slot_valid;
  logic [3:0][1:0] owner_slot_port;
  logic [3:0][3:0] owner_slot_tag;
  logic [3:0][1:0] owner_slot_word;
  logic          fill_full;

  assign owner_set        = mshr_set[fill_owner];
  assign owner_way        = mshr_way[fill_owner];
  assign owner_line       = mshr_line[fill_owner];
  assign owner_slot_valid = mshr_slot_valid[fill_owner];
  assign owner_slot_port  = mshr_slot_port[fill_owner];
  assign owner_slot_tag   = mshr_slot_tag[fill_owner];
  assign owner_slot_word  = mshr_slot_word[fill_owner];
  assign fill_full        = fill_state == FILL_FULL;

  // BANK WORK WANTS
  logic          tc_bank_work;
  logic          want_tag_write;
  logic          want_tag_read;
  logic          want_retire_fill;
  logic          want_retire_flush;
  logic          want_flush;
  logic          want_bank_work;
  logic [2:0]    retire_flush_index;
  logic          want_fill_write;

  assign tc_bank_work      = tc_valid && tc_kind >= OP_TAG_READ;
  assign want_tag_write    = fill_full && !fill_failed && fill_tag_read && fill_written[2]
                             && ~|owner_slot_valid;
  assign want_tag_read     = fill_full && !fill_failed && !fill_tag_read;
  assign want_retire_fill  = fill_full && fill_failed && ~|owner_slot_valid;
  assign want_retire_flush = |mshr_retire_ready;
  assign want_flush        = flush_state == FLUSH_WALK && walk_row_valid[walk_pointer[1:0]];
  assign want_bank_work    = want_tag_write || want_tag_read || want_retire_fill
                             || want_retire_flush || want_flush;
  assign want_fill_write   = fill_full && !fill_failed && !fill_written[2];

  always_comb begin
    retire_flush_index = '0;
    for (int i = MSHRS - 1; i >= 0; i--) begin
      if (mshr_retire_ready[i])
        retire_flush_index = 3'(i);
    end
  end

  // XQ: OPERATION SELECT
  // A free XQ cycle goes to responding work when the west column allows it,
  // except that waiting non-responding work keeps it unless the response is
  // itself urgent.
  logic          issue_resp;
  logic          issue_work;
  logic          xq_valid;
  op_t           xq_kind;
  logic [1:0]    xq_op_port;
  logic [3:0]    xq_op_tag;
  logic          xq_op_write;
  logic [27:4]   xq_op_offset;
  logic [4:0]    xq_set;
  logic [3:0]    xq_index;
  logic          xq_failed;
  logic          xq_load_wdata;
  logic [127:0]  xq_op_wdata;

  assign issue_resp = !xq_grant && xq_resp_allow[resp_port] && resp_want && (resp_urgent || !bubble_want);
  assign issue_work = !xq_grant && !issue_resp && want_bank_work && !tc_bank_work;
  assign xq_valid   = xq_grant || issue_resp || issue_work;

  always_comb begin
    xq_kind      = OP_LOOKUP;
    xq_op_port   = xq_port;
    xq_op_tag    = xq_tag;
    xq_op_write  = xq_write;
    xq_op_offset = xq_offset;
    xq_set       = set_hash(xq_offset[17:8]);
    xq_index     = '0;
    xq_failed    = 1'b0;
    if (!xq_grant) begin
      xq_op_write  = 1'b0;
      xq_op_offset = park_offset;
      xq_set       = set_hash(park_offset[17:8]);
      if (issue_resp && !resp_answer) begin
        xq_kind     = OP_RETRY;
        xq_op_port  = park_port;
        xq_op_tag   = park_tag;
        xq_op_write = park_write;
        xq_index    = resp_index;
        xq_failed   = park_failed;
      end else if (issue_resp) begin
        xq_kind           = OP_ANSWER;
        xq_op_port        = owner_slot_port[resp_index[1:0]];
        xq_op_tag         = owner_slot_tag[resp_index[1:0]];
        xq_op_offset[5:4] = owner_slot_word[resp_index[1:0]];
        xq_index          = resp_index;
      end else if (want_tag_write) begin
        xq_kind  = OP_TAG_WRITE;
        xq_set   = owner_set;
        xq_index = {1'b0, fill_owner};
      end else if (want_tag_read) begin
        xq_kind  = OP_TAG_READ;
        xq_set   = owner_set;
        xq_index = {1'b0, fill_owner};
      end else if (want_retire_fill) begin
        xq_kind   = OP_RETIRE;
        xq_index  = {1'b0, fill_owner};
        xq_failed = 1'b1;
      end else if (want_retire_flush) begin
        xq_kind  = OP_RETIRE;
        xq_index = {1'b0, retire_flush_index};
      end else begin
        xq_kind  = OP_FLUSH;
        xq_set   = walk_pointer[6:2];
        xq_index = {2'b00, walk_pointer[1:0]};
      end
    end
  end

  assign xq_load_wdata = xq_grant ? xq_write : issue_resp && !resp_answer && park_write;
  assign xq_op_wdata   = xq_grant ? xq_wdata : park_wdata;

  // XQ: TAG MACROS
  logic [1:0]    tag_enable;
  logic          tag_write;
  logic [45:0]   tag_write_data;
  logic [22:0]   install_entry;
  logic          xq_tag_lookup;

  assign xq_tag_lookup = xq_grant || (issue_resp && !resp_answer);
  assign tag_write     = issue_work && want_tag_write;

  always_comb begin
    tag_enable = {2{xq_tag_lookup}};
    if (issue_work && (want_tag_write || want_tag_read))
      tag_enable[owner_way[1]] = 1'b1;
    else if (issue_work && !want_retire_fill && !want_retire_flush)
      tag_enable[walk_pointer[1]] = 1'b1;
  end

  // Install rewrites the pair word read one step earlier. Injection inverts
  // both parity bits of the word.
  assign install_entry = {^owner_line, owner_line};

  always_comb begin
    if (owner_way[0])
      tag_write_data = {install_entry, install_word[22:0]};
    else
      tag_write_data = {install_word[45:23], install_entry};
    tag_write_data[22] = tag_write_data[22] ^ inject_tag_parity;
    tag_write_data[45] = tag_write_data[45] ^ inject_tag_parity;
  end

  hmb_tag_ram u_tag_ram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write),
    .address    (xq_set),
    .write_data (tag_write_data),
    .read_data  (tag_read0)
  );

  hmb_tag_ram u_tag_ram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write),
    .address    (xq_set),
    .write_data (tag_write_data),
    .read_data  (tag_read1)
  );

  // XQ TO TC REGISTERS
  logic          tc_clk;
  logic          tc_wdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tc_valid <= 1'b0;
    else
      tc_valid <= xq_valid;
  end

  hmb_clock_gate u_tc_gate (
    .clk         (clk),
    .enable      (xq_valid),
    .test_enable (test_en),
    .gated_clk   (tc_clk)
  );

  always_ff @(posedge tc_clk) begin
    tc_kind   <= xq_kind;
    tc_port   <= xq_op_port;
    tc_tag    <= xq_op_tag;
    tc_write  <= xq_op_write;
    tc_offset <= xq_op_offset;
    tc_set    <= xq_set;
    tc_index  <= xq_index;
    tc_failed <= xq_failed;
    // A retry passed the range check at its first lookup
    tc_range_error <= xq_grant && xq_range_error;
  end

  // The line state read has its own copy of the set, loaded in every cycle
  // so that it is not merged with tc_set. The row is used only with tc_valid.
  always_ff @(posedge clk) begin
    tc_row_set <= xq_set;
  end

  hmb_clock_gate u_tc_wdata_gate (
    .clk         (clk),
    .enable      (xq_load_wdata),
    .test_enable (test_en),
    .gated_clk   (tc_wdata_clk)
  );

  always_ff @(posedge tc_wdata_clk) begin
    tc_wdata <= xq_op_wdata;
  end

  // TC: TAG CHECK
  logic [21:0]       tc_line;
  logic [1:0]        tc_word;
  logic [3:0][22:0]  tag_entry;
  logic [3:0][21:0]  tag_line;
  logic [3:0]        tag_bad;
  logic [3:0]        tag_equal;
  logic [3:0]        hit_ways;
  logic [1:0]        hit_way;
  logic              hit_any;
  logic [3:0]        bad_ways;
  logic              parity_fail;
  logic              range_error;

  assign tc_line   = tc_offset[27:6];
  assign tc_word   = tc_offset[5:4];
  assign tag_entry = {tag_read1, tag_read0};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_line[w]  = tag_entry[w][21:0];
    assign tag_bad[w]   = ^tag_entry[w];
    assign tag_equal[w] = tag_line[w] == tc_line;
  end

  assign hit_ways    = row_valid & tag_equal;
  assign hit_any     = |hit_ways;
  assign hit_way     = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
  assign bad_ways    = row_valid & tag_bad;
  assign parity_fail = |bad_ways;
  assign range_error = tc_range_error;

  // TC: MSHR, PARK AND VICTIM
  logic              tc_lookup;
  logic              tc_slot;
  logic              early_error;
  logic              park_block;
  logic              mshr_hit;
  logic              merge_ok;
  logic [3:0]        usable_ways;
  logic              victim_ok;
  logic [1:0]        victim_way;
  logic              victim_dirty;
  logic              can_alloc;

  assign tc_lookup   = tc_valid && (tc_kind == OP_LOOKUP || tc_kind == OP_RETRY);
  assign tc_slot     = tc_valid && tc_kind == OP_LOOKUP;
  assign early_error = range_error || (tc_kind == OP_RETRY && tc_failed);
  assign park_block  = tc_kind == OP_LOOKUP && |park_same_line;
  assign mshr_hit    = |mshr_match;
  assign merge_ok    = !tc_write && |(mshr_match & mshr_mergeable);

  assign usable_ways  = ~mshr_reserved & ~park_held_ways;
  assign victim_ok    = |usable_ways;
  assign victim_way   = victim_pick(row_valid, usable_ways, row_lru);
  assign victim_dirty = row_valid[victim_way] && row_dirty[victim_way];
  assign can_alloc    = mshr_free_valid && victim_ok;

  // TC: OUTCOME
  // The tag check arrives last, so every outcome is an early term from
  // flops gated by hit_any and parity_ok. A line with an MSHR is never
  // valid in a way, so merge and allocate need no hit term of their own.
  logic              parity_ok;
  logic              early_lookup;
  logic              early_proceed;
  logic              early_merge;
  logic              early_alloc;
  logic              early_block;
  logic              early_miss_park;
  logic              outcome_error;
  logic              outcome_hit;
  logic              outcome_merge;
  logic              outcome_alloc;
  logic              outcome_park;
  logic              parity_clear;

  assign parity_ok       = !parity_fail;
  assign early_lookup    = tc_lookup && !early_error;
  assign early_proceed   = early_lookup && !park_block;
  assign early_merge     = early_proceed && mshr_hit && merge_ok;
  assign early_alloc     = early_proceed && !mshr_hit && can_alloc;
  assign early_block     = early_lookup && park_block;
  assign early_miss_park = early_proceed && !(mshr_hit && merge_ok) && !(!mshr_hit && can_alloc && !tc_write);

  assign outcome_error = tc_lookup && (early_error || parity_fail);
  assign outcome_hit   = early_proceed && hit_any && parity_ok;
  assign outcome_merge = early_merge && parity_ok;
  assign outcome_alloc = early_alloc && !hit_any && parity_ok;
  assign outcome_park  = (early_block || (early_miss_park && !hit_any)) && parity_ok;
  assign parity_clear  = early_lookup && parity_fail;

  // TC: FLUSH WALK STEP
  logic              tc_flush;
  logic [1:0]        flush_way;
  logic              flush_valid;
  logic              flush_dirty;
  logic              flush_bad;
  logic              flush_alloc;
  logic              flush_clear;
  logic              flush_advance;

  assign tc_flush      = tc_valid && tc_kind == OP_FLUSH;
  assign flush_way     = tc_index[1:0];
  assign flush_valid   = row_valid[flush_way];
  assign flush_dirty   = row_dirty[flush_way];
  assign flush_bad     = tag_bad[flush_way];
  assign flush_alloc   = tc_flush && flush_valid && flush_dirty && !flush_bad && mshr_free_valid;
  assign flush_clear   = tc_flush && flush_valid && (!flush_dirty || flush_bad || mshr_free_valid);
  assign flush_advance = tc_flush && (!flush_valid || flush_clear);

  // TC: STATE UPDATES
  logic              tc_answer;
  logic              tc_tag_read;
  logic              tc_tag_write;
  logic              tc_retire;
  logic              retire;
  logic [2:0]        retire_index;
  logic [MSHRS-1:0]  retire_mask;
  logic              slot_write;
  logic [MSHRS-1:0]  park_wait;
  logic              park_wait_line;
  logic              park_wait_way;
  logic              fill_release;

  assign tc_answer    = tc_valid && tc_kind == OP_ANSWER;
  assign tc_tag_read  = tc_valid && tc_kind == OP_TAG_READ;
  assign tc_tag_write = tc_valid && tc_kind == OP_TAG_WRITE;
  assign tc_retire    = tc_valid && tc_kind == OP_RETIRE;
  assign retire       = tc_tag_write || tc_retire;
  assign retire_index = tc_index[2:0];
  assign fill_release = tc_tag_write || (tc_retire && tc_failed);

  always_comb begin
    for (int i = 0; i < MSHRS; i++)
      retire_mask[i] = retire && retire_index == 3'(i);
  end

  assign slot_write  = outcome_merge || (outcome_alloc && !tc_write);

  // A parked request waits for the MSHR of its line, for the MSHR it
  // allocates in the same cycle (a write miss), or for any retire or held
  // way release when no MSHR or way was free. Only flops select the case.
  always_comb begin
    park_wait      = '0;
    park_wait_line = 1'b0;
    park_wait_way  = 1'b0;
    if (mshr_hit) begin
      park_wait      = mshr_match;
      park_wait_line = 1'b1;
    end else if (park_block) begin
      park_wait = '0;
    end else if (can_alloc) begin
      for (int i = 0; i < MSHRS; i++)
        park_wait[i] = mshr_free_index == 3'(i);
      park_wait_line = 1'b1;
    end else begin
      park_wait     = mshr_busy;
      park_wait_way = 1'b1;
    end
  end

  // TC: LINE STATE ROW
  logic              state_write;
  logic [3:0]        state_valid;
  logic [3:0]        state_dirty;
  logic [2:0]        state_lru;

  logic [3:0]        victim_onehot;
  logic [3:0]        hit_dirty;
  logic [3:0]        work_valid;
  logic [3:0]        work_dirty;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      victim_onehot[w] = victim_way == 2'(w);
      hit_dirty[w]     = row_dirty[w] || (tc_write && hit_ways[w]);
    end
  end

  // Install and flush rows depend on flops only
  always_comb begin
    work_valid = row_valid;
    work_dirty = row_dirty;
    if (tc_tag_write) begin
      work_valid[mshr_way[retire_index]] = 1'b1;
      work_dirty[mshr_way[retire_index]] = 1'b0;
    end else if (flush_clear) begin
      work_valid[flush_way] = 1'b0;
      work_dirty[flush_way] = 1'b0;
    end
  end

  always_comb begin
    state_valid = work_valid;
    state_dirty = work_dirty;
    state_lru   = row_lru;
    if (parity_clear) begin
      state_valid = row_valid & ~bad_ways;
      state_dirty = row_dirty & ~bad_ways;
    end else if (outcome_alloc) begin
      state_valid = row_valid & ~victim_onehot;
      state_dirty = row_dirty & ~victim_onehot;
      state_lru   = lru_touch(row_lru, victim_way);
    end else if (outcome_hit) begin
      state_dirty = hit_dirty;
      state_lru   = lru_touch(row_lru, hit_way);
    end
  end

  assign state_write = outcome_hit || outcome_alloc || parity_clear || tc_tag_write || flush_clear;

  // SUBMODULES
  logic [1:0]  alloc_way;
  logic [21:0] alloc_victim_line;

  assign alloc_way         = tc_flush ? flush_way : victim_way;
  assign alloc_victim_line = tag_line[alloc_way];

  hmb_line_state u_line_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_set     (tc_row_set),
    .read_valid   (row_valid),
    .read_dirty   (row_dirty),
    .read_lru     (row_lru),
    .walk_set     (walk_pointer[6:2]),
    .walk_valid   (walk_row_valid),
    .write_enable (da_state_write),
    .write_set    (da_state_set),
    .write_valid  (da_state_valid),
    .write_dirty  (da_state_dirty),
    .write_lru    (da_state_lru)
  );

  logic readout_issue;
  logic fill_accept;
  logic fill_load_first;
  logic fill_load_second;

  hmb_mshr_file #(
    .ENTRIES (MSHRS)
  ) u_mshr_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .lookup_line       (tc_line),
    .lookup_set        (tc_set),
    .busy              (mshr_busy),
    .line_match        (mshr_match),
    .mergeable         (mshr_mergeable),
    .reserved_ways     (mshr_reserved),
    .free_index        (mshr_free_index),
    .free_valid        (mshr_free_valid),
    .retire_ready      (mshr_retire_ready),
    .alloc             (outcome_alloc || flush_alloc),
    .alloc_load        (early_alloc || (tc_flush && flush_valid && flush_dirty && mshr_free_valid)),
    .alloc_line        (tc_line),
    .alloc_set         (tc_set),
    .alloc_way         (alloc_way),
    .alloc_dirty       (tc_flush || victim_dirty),
    .alloc_victim_line (alloc_victim_line),
    .alloc_flush       (tc_flush),
    .slot_write        (slot_write),
    .slot_load         (early_merge || (early_alloc && !tc_write)),
    .slot_port         (tc_port),
    .slot_tag          (tc_tag),
    .slot_word         (tc_word),
    .answer            (tc_answer),
    .answer_index      (fill_owner),
    .answer_slot       (tc_index[1:0]),
    .retire            (retire),
    .retire_index      (retire_index),
    .fill_done         (fill_load_second),
    .fill_head         (fill_head),
    .readout_want      (readout_want),
    .readout_way       (readout_way),
    .readout_set       (readout_set),
    .readout_word      (readout_word),
    .readout_buffer    (readout_buffer),
    .readout_issue     (readout_issue),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_line     (fill_req_line),
    .wb_alloc_valid    (wb_alloc_valid),
    .wb_alloc_ready    (wb_alloc_ready),
    .wb_alloc_line     (wb_alloc_line),
    .wb_alloc_index    (wb_alloc_index),
    .wb_credit         (wb_credit),
    .entry_set         (mshr_set),
    .entry_way         (mshr_way),
    .entry_line        (mshr_line),
    .entry_slot_valid  (mshr_slot_valid),
    .entry_slot_port   (mshr_slot_port),
    .entry_slot_tag    (mshr_slot_tag),
    .entry_slot_word   (mshr_slot_word)
  );

  hmb_park_queue #(
    .DEPTH (PARK_DEPTH),
    .MSHRS (MSHRS)
  ) u_park_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .lookup_line    (tc_line),
    .lookup_set     (tc_set),
    .same_line      (park_same_line),
    .held_ways      (park_held_ways),
    .empty          (park_empty),
    .throttle       (throttle),
    .insert         (tc_slot && outcome_park),
    .load           (tc_slot),
    .insert_port    (tc_port),
    .insert_tag     (tc_tag),
    .insert_write   (tc_write),
    .insert_offset  (tc_offset),
    .insert_wdata   (tc_wdata),
    .park_wait      (park_wait),
    .park_wait_line (park_wait_line),
    .park_wait_way  (park_wait_way),
    .retry          (tc_lookup && tc_kind == OP_RETRY),
    .retry_leave    (tc_lookup && tc_kind == OP_RETRY && !outcome_park),
    .retry_index    (tc_index),
    .retire_mask    (retire_mask),
    .retire_fail    (tc_retire && tc_failed),
    .retire_install (tc_tag_write),
    .retire_way     (mshr_way[retire_index]),
    .retire_line    (mshr_line[retire_index]),
    .eligible       (park_eligible),
    .entry_port     (park_entry_port),
    .select_index   (resp_index),
    .select_port    (park_port),
    .select_tag     (park_tag),
    .select_write   (park_write),
    .select_offset  (park_offset),
    .select_wdata   (park_wdata),
    .select_failed  (park_failed)
  );

  // TC TO DA REGISTERS
  logic          da_clk;
  logic          da_wdata_clk;
  logic          tc_respond;

  assign tc_respond = outcome_error || outcome_hit || tc_answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      da_resp        <= 1'b0;
      da_hit         <= 1'b0;
      da_state_write <= 1'b0;
    end else begin
      da_resp        <= tc_respond;
      da_hit         <= outcome_hit;
      da_state_write <= state_write;
    end
  end

  hmb_clock_gate u_da_gate (
    .clk         (clk),
    .enable      (tc_valid),
    .test_enable (test_en),
    .gated_clk   (da_clk)
  );

  always_ff @(posedge da_clk) begin
    da_write       <= tc_write;
    da_error       <= outcome_error || (tc_answer && fill_failed);
    da_answer      <= tc_answer;
    da_port        <= tc_port;
    da_tag         <= tc_tag;
    da_address     <= {hit_way[0], tc_set, tc_word};
    da_macro       <= hit_way[1];
    da_word        <= tc_word;
    da_state_set   <= tc_set;
    da_state_valid <= state_valid;
    da_state_dirty <= state_dirty;
    da_state_lru   <= state_lru;
  end

  hmb_clock_gate u_da_wdata_gate (
    .clk         (clk),
    .enable      (tc_valid && tc_write),
    .test_enable (test_en),
    .gated_clk   (da_wdata_clk)
  );

  always_ff @(posedge da_wdata_clk) begin
    da_wdata <= tc_wdata;
  end

  // DA: DATA MACROS
  // Fill words and victim read-outs take the data macros in any DA cycle
  // that a hit leaves free; fill words go first.
  logic          insert_fill;
  logic [1:0]    data_enable;
  logic          data_write;
  logic [7:0]    data_address;
  logic [127:0]  data_write_data;

  assign insert_fill   = !da_hit && want_fill_write;
  assign readout_issue = !da_hit && !want_fill_write && readout_want;

  always_comb begin
    data_enable     = '0;
    data_write      = 1'b0;
    data_address    = {readout_way[0], readout_set, readout_word};
    data_write_data = fill_write_data;
    if (da_hit) begin
      data_enable[da_macro] = 1'b1;
      data_write            = da_write;
      data_address          = da_address;
      data_write_data       = da_wdata;
    end else if (insert_fill) begin
      data_enable[owner_way[1]] = 1'b1;
      data_write                = 1'b1;
      data_address              = {owner_way[0], owner_set, fill_written[1:0]};
    end else if (readout_issue) begin
      data_enable[readout_way[1]] = 1'b1;
    end
  end

  hmb_data_ram u_data_ram0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read0)
  );

  hmb_data_ram u_data_ram1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read1)
  );

  // DA TO DR REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_resp   <= 1'b0;
      dr_victim <= 1'b0;
    end else begin
      dr_resp   <= da_resp;
      dr_victim <= readout_issue;
    end
  end

  always_ff @(posedge clk) begin
    dr_write       <= da_write;
    dr_error       <= da_error;
    dr_from_macro  <= da_hit && !da_write;
    dr_answer      <= da_answer;
    dr_port        <= da_port;
    dr_tag         <= da_tag;
    dr_word        <= da_word;
    dr_macro       <= da_hit ? da_macro : readout_way[1];
    dr_buffer      <= readout_buffer;
    dr_victim_word <= readout_word;
  end

  // DR: OUTPUTS
  logic [127:0] macro_read;

  assign macro_read = dr_macro ? data_read1 : data_read0;

  assign out_valid = dr_resp;
  assign out_port  = dr_port;
  assign out_write = dr_write;
  assign out_error = dr_error;
  assign out_tag   = dr_tag;

  always_comb begin
    if (dr_from_macro)
      out_rdata = macro_read;
    else if (dr_answer && !dr_error)
      out_rdata = fill_answer_data;
    else
      out_rdata = '0;
  end

  assign wb_word_valid = dr_victim;
  assign wb_word_index = dr_buffer;
  assign wb_word_sel   = dr_victim_word;
  assign wb_word_data  = macro_read;

  // FILL BUFFER
  assign fill_accept      = fill_valid && fill_ready;
  assign fill_load_first  = fill_accept && !fill_last;
  assign fill_load_second = fill_accept && fill_last;

  hmb_fill_buffer u_fill_buffer (
    .clk         (clk),
    .test_en     (test_en),
    .load_first  (fill_load_first),
    .load_second (fill_load_second),
    .beat        (fill_data),
    .write_word  (fill_written[1:0]),
    .write_data  (fill_write_data),
    .answer_word (dr_word),
    .answer_data (fill_answer_data)
  );

  fill_state_t fill_state_next;

  always_comb begin
    fill_state_next = fill_state;
    if (fill_load_first)
      fill_state_next = FILL_HALF;
    else if (fill_load_second)
      fill_state_next = FILL_FULL;
    else if (fill_release)
      fill_state_next = FILL_EMPTY;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state    <= FILL_EMPTY;
      fill_ready    <= 1'b0;
      fill_failed   <= 1'b0;
      fill_owner    <= '0;
      fill_written  <= '0;
      fill_tag_read <= 1'b0;
    end else begin
      fill_state <= fill_state_next;
      fill_ready <= fill_state_next != FILL_FULL;
      if (fill_release) begin
        fill_failed   <= 1'b0;
        fill_written  <= '0;
        fill_tag_read <= 1'b0;
      end else begin
        if (fill_accept && fill_error)
          fill_failed <= 1'b1;
        if (fill_load_second)
          fill_owner <= fill_head;
        if (insert_fill)
          fill_written <= fill_written + 3'd1;
        if (tc_tag_read)
          fill_tag_read <= 1'b1;
      end
    end
  end

  logic install_clk;

  hmb_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (tc_tag_read),
    .test_enable (test_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_word <= owner_way[1] ? tag_read1 : tag_read0;
  end

  // RESPONDING WORK CANDIDATE
  // The candidate is held until issued. Merged answers go before park
  // retries because they free the fill buffer.
  logic [3:0]            answer_ready;
  logic [PARK_DEPTH-1:0] retry_ready;
  logic                  resp_hold;
  logic                  pick_valid;
  logic                  pick_answer;
  logic [3:0]            pick_index;
  logic [1:0]            pick_port;
  logic [3:0]            resp_wait_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      answer_ready[s] = fill_full && owner_slot_valid[s]
                        && !(tc_answer && tc_index[1:0] == 2'(s))
                        && !(resp_want && resp_answer && resp_index[1:0] == 2'(s));
    end
    for (int i = 0; i < PARK_DEPTH; i++) begin
      retry_ready[i] = park_eligible[i]
                       && !(tc_valid && tc_kind == OP_RETRY && tc_index == 4'(i))
                       && !(resp_want && !resp_answer && resp_index == 4'(i));
    end
  end

  always_comb begin
    pick_valid  = 1'b0;
    pick_answer = 1'b0;
    pick_index  = '0;
    pick_port   = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (retry_ready[i]) begin
        pick_valid = 1'b1;
        pick_index = 4'(i);
        pick_port  = park_entry_port[i];
      end
    end
    for (int s = 3; s >= 0; s--) begin
      if (answer_ready[s]) begin
        pick_valid  = 1'b1;
        pick_answer = 1'b1;
        pick_index  = 4'(s);
        pick_port   = owner_slot_port[s];
      end
    end
  end

  assign resp_hold      = resp_want && !issue_resp;
  assign resp_wait_next = resp_hold ? (resp_wait[3] ? resp_wait : resp_wait + 4'd1) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_want   <= 1'b0;
      resp_port   <= '0;
      resp_answer <= 1'b0;
      resp_index  <= '0;
      resp_wait   <= '0;
      resp_urgent <= 1'b0;
    end else begin
      resp_wait   <= resp_wait_next;
      resp_urgent <= resp_wait_next[3];
      if (!resp_hold) begin
        resp_want   <= pick_valid;
        resp_port   <= pick_port;
        resp_answer <= pick_answer;
        resp_index  <= pick_index;
      end
    end
  end

  // BUBBLE REQUEST
  logic bubble_pending;
  logic bubble_served;
  logic [3:0] bubble_wait_next;

  assign bubble_pending   = want_bank_work || want_fill_write || readout_want;
  assign bubble_served    = issue_work || insert_fill || readout_issue;
  // Work served in a forced bubble keeps the request up while more is
  // pending, so a fill drains at one word per permitted bubble.
  assign bubble_wait_next = (!bubble_pending || (bubble_served && !bubble_want)) ? 4'd0
                            : (bubble_wait[3] ? bubble_wait : bubble_wait + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble_wait <= '0;
      bubble_want <= 1'b0;
    end else begin
      bubble_wait <= bubble_wait_next;
      bubble_want <= bubble_wait_next[3];
    end
  end

  // FLUSH
  logic pipeline_empty;
  logic walk_skip;
  logic walk_step;

  assign pipeline_empty = !tc_valid && !da_resp && !da_state_write && !dr_resp && !dr_victim;
  assign walk_skip      = flush_state == FLUSH_WALK && !walk_row_valid[walk_pointer[1:0]]
                          && !tc_flush;
  assign walk_step      = walk_skip || flush_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state  <= FLUSH_IDLE;
      walk_pointer <= '0;
      flush_ack    <= 1'b0;
    end else begin
      flush_ack <= 1'b0;
      if (!flush_req) begin
        flush_state  <= FLUSH_IDLE;
        walk_pointer <= '0;
      end else begin
        case (flush_state)
          FLUSH_IDLE: begin
            flush_state <= FLUSH_DRAIN;
          end
          FLUSH_DRAIN: begin
            if (~|mshr_busy && park_empty && fill_state == FILL_EMPTY && pipeline_empty && !resp_want)
              flush_state <= FLUSH_WALK;
          end
          FLUSH_WALK: begin
            if (walk_step) begin
              walk_pointer <= walk_pointer + 7'd1;
              if (&walk_pointer)
                flush_state <= FLUSH_FINISH;
            end
          end
          FLUSH_FINISH: begin
            if (~|mshr_busy && pipeline_empty)
              flush_state <= FLUSH_DONE;
          end
          default: begin
            flush_ack <= 1'b1;
          end
        endcase
      end
    end
  end

  // CONTROL PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hit           <= 1'b0;
      count_miss          <= 1'b0;
      parity_error        <= 1'b0;
      tag_parity_injected <= 1'b0;
    end else begin
      count_hit           <= tc_slot && outcome_hit;
      count_miss          <= tc_slot && (outcome_merge || outcome_alloc || outcome_park);
      parity_error        <= parity_clear || (tc_flush && flush_valid && flush_bad);
      tag_parity_injected <= tag_write && inject_tag_parity;
    end
  end

endmodule
