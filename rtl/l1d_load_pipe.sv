// One load pipe, stages A, T and F after the request registers, with the store lookup slot in pipe 1.
module l1d_load_pipe #(
  parameter bit LOOKUP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,

  // REQUEST AND RESPONSE PINS
  input  logic             req_valid,
  input  logic [47:0]      req_va,
  input  logic [1:0]       req_size,
  input  logic             req_signed,
  output logic             req_ready,
  output logic             resp_valid,
  output logic             resp_hit,
  output logic             resp_replay,
  output logic [1:0]       resp_cause,
  output logic [63:0]      resp_data,

  // STORE LOOKUP SLOT
  input  logic             lookup_request,
  input  logic [4:0]       lookup_entry,
  input  logic [4:0]       lookup_index,
  input  logic [8:0]       lookup_word,
  output logic             lookup_accept,
  output logic             lookup_done,
  output logic [4:0]       lookup_done_entry,
  output logic             lookup_retry,
  output logic             lookup_hit,
  output logic [1:0]       lookup_way,
  output logic [63:0]      lookup_data,

  // TLB SEARCH
  output logic             search_valid,
  output logic [35:0]      search_vpn,
  input  logic [31:0]      search_match,
  input  logic             search_read_ok,

  // TAG ARRAYS
  output logic             tag_read_valid,
  output logic [5:0]       tag_read_set,
  output logic [31:0]      tag_match,
  input  logic [3:0]       way_hit,

  // DATA ARRAYS, STAGES A TO F
  output logic             data_read_valid,
  output logic [8:0]       data_read_word,
  output logic             data_lookup,
  input  logic             bank_lost,
  input  logic [3:0][63:0] way_word,

  // BYPASS COMPARES, STAGES A AND T
  output logic             forward_early_valid,
  output logic [8:0]       forward_early_word,
  output logic             forward_valid,
  output logic             forward_drain_only,
  output logic [4:0]       forward_index,
  output logic [8:0]       forward_word,
  input  logic [63:0]      forward_data,
  input  logic [7:0]       forward_mask,
  input  logic [63:0]      forward_old_data,
  input  logic [7:0]       forward_old_mask,
  input  logic             fill_match,
  input  logic [63:0]      fill_data,

  // CLEAR NOTICE
  input  logic             clear_valid,
  input  logic [5:0]       clear_set,
  input  logic [3:0]       clear_ways,
  input  logic             clear_by_index,
  input  logic [4:0]       clear_index,

  // MISS, LINE CHECK IN STAGE T AND ALLOCATION IN STAGE F
  output logic             check_valid,
  output logic [5:0]       check_set,
  output logic [4:0]       check_index,
  output logic             miss_valid,
  output logic [5:0]       miss_set,
  output logic [4:0]       miss_index,
  input  logic             miss_pending,
  input  logic             miss_allocated,
  input  logic [1:0]       miss_victim,

  // REPLACEMENT UPDATE
  output logic             touch_valid,
  output logic [5:0]       touch_set,
  output logic [1:0]       touch_way,

  // TLB BOOKKEEPING
  output logic [31:0]      busy_index,
  output logic [31:0]      hit_index
);

  localparam logic [1:0] CAUSE_TLB_MISS  = 2'd0;
  localparam logic [1:0] CAUSE_LINE_MISS = 2'd1;
  localparam logic [1:0] CAUSE_CONFLICT  = 2'd2;
  localparam logic [1:0] CAUSE_FAULT     = 2'd3;

  // READY AND LOOKUP SLOT
  logic slot_reserved;
  logic slot_reserve_next;
  logic load_accept;

  assign slot_reserve_next = LOOKUP && init_done && lookup_request && !slot_reserved;
  assign load_accept = req_valid && req_ready;
  assign lookup_accept = slot_reserved && lookup_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= 1'b0;
      req_ready     <= 1'b0;
    end else begin
      slot_reserved <= slot_reserve_next;
      req_ready     <= init_done && !slot_reserve_next;
    end
  end

  // STAGE A REGISTERS
  logic        a_valid;
  logic        a_lookup;
  logic [47:0] a_va;
  logic [1:0]  a_size;
  logic        a_signed;
  logic [4:0]  a_entry;
  logic [4:0]  a_index;
  logic        a_clk;

  l1d_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (load_accept || lookup_accept),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (lookup_accept) begin
      a_va     <= {36'd0, lookup_word, 3'd0};
      a_size   <= 2'd3;
      a_signed <= 1'b0;
    end else begin
      a_va     <= req_va;
      a_size   <= req_size;
      a_signed <= req_signed;
    end
    a_entry <= lookup_entry;
    a_index <= lookup_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_lookup <= 1'b0;
    end else begin
      a_valid  <= load_accept;
      a_lookup <= lookup_accept;
    end
  end

  // STAGE A
  logic       a_misaligned;

  always_comb begin
    case (a_size)
      2'd0:    a_misaligned = 1'b0;
      2'd1:    a_misaligned = a_va[0];
      2'd2:    a_misaligned = |a_va[1:0];
      default: a_misaligned = |a_va[2:0];
    endcase
  end

  assign search_valid = a_valid;
  assign search_vpn = a_va[47:12];
  assign tag_read_valid = a_valid || a_lookup;
  assign tag_read_set = a_va[11:6];
  assign data_read_valid = a_valid || a_lookup;
  assign data_read_word = a_va[11:3];
  assign data_lookup = a_lookup;
  assign forward_early_valid = a_valid || a_lookup;
  assign forward_early_word = a_va[11:3];

  // STAGE T REGISTERS
  logic        t_valid;
  logic        t_lookup;
  logic [11:0] t_va;
  logic [1:0]  t_size;
  logic        t_signed;
  logic        t_misaligned;
  logic [4:0]  t_entry;
  logic [4:0]  t_index;
  logic        t_clk;

  l1d_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (a_valid || a_lookup),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_va         <= a_va[11:0];
    t_size       <= a_size;
    t_signed     <= a_signed;
    t_misaligned <= a_misaligned;
    t_entry      <= a_entry;
    t_index      <= a_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid  <= 1'b0;
      t_lookup <= 1'b0;
    end else begin
      t_valid  <= a_valid;
      t_lookup <= a_lookup;
    end
  end

  // STAGE T: MATCH LINES AND INDEX
  logic [31:0] slot_vector;
  logic        tlb_hit;
  logic [4:0]  match_index;
  logic [4:0]  t_tlb_index;

  assign slot_vector = t_lookup ? (32'd1 << t_index) : 32'd0;
  assign tag_match = (search_match & {32{t_valid}}) | slot_vector;
  assign tlb_hit = |search_match;

  always_comb begin
    match_index = 5'd0;
    for (int entry = 0; entry < 32; entry++) begin
      if (search_match[entry]) begin
        match_index = match_index | 5'(entry);
      end
    end
  end

  assign t_tlb_index = t_lookup ? t_index : match_index;

  // STAGE T: BYPASS COMPARES
  logic [63:0] older_data;
  logic [7:0]  older_mask;
  logic        t_fill_hit;

  assign forward_valid = t_valid || t_lookup;
  assign forward_drain_only = t_lookup;
  assign forward_index = t_tlb_index;
  assign forward_word = t_va[11:3];
  assign t_fill_hit = t_valid && fill_match;
  assign check_valid = t_valid;
  assign check_set = t_va[11:6];
  assign check_index = match_index;

  // The draining entry's bytes arrive as 0 outside its mask, so the fill's bytes are ORed in. The
  // entry that has not begun draining takes precedence over both in stage F.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      older_data[8*lane +: 8] = forward_old_data[8*lane +: 8] | ({8{t_fill_hit && !forward_old_mask[lane]}} & fill_data[8*lane +: 8]);
    end
  end

  assign older_mask = forward_old_mask | {8{t_fill_hit}};

  // STAGE T: CLEARS IN FLIGHT
  logic [3:0]  t_clear;

  assign t_clear = (clear_valid && clear_set == t_va[11:6] && (!clear_by_index || clear_index == t_index)) ? clear_ways : 4'd0;

  // STAGE T: LANE SELECTS FOR STAGE F
  logic [7:0] shift_select;
  logic [7:0] keep_lanes;
  logic [7:0] sign_lane;
  logic [2:0] top_lane;

  assign shift_select = 8'd1 << t_va[2:0];
  assign keep_lanes = 8'hff >> (4'd8 - (4'd1 << t_size));
  assign top_lane = t_va[2:0] + 3'((4'd1 << t_size) - 4'd1);
  assign sign_lane = (t_signed && t_size != 2'd3) ? (8'd1 << top_lane) : 8'd0;

  // STAGE F REGISTERS
  logic        f_valid;
  logic        f_lookup;
  logic [4:0]  f_entry;
  logic [5:0]  f_set;
  logic [4:0]  f_index;
  logic        f_misaligned;
  logic        f_tlb_miss;
  logic        f_no_permission;
  logic [3:0]  f_hits;
  logic        f_bank_lost;
  logic        f_fill_hit;
  logic [7:0]  f_shift;
  logic [7:0]  f_keep;
  logic [7:0]  f_sign_lane;
  logic [63:0] f_younger_data;
  logic [7:0]  f_younger_mask;
  logic [63:0] f_older_data;
  logic [7:0]  f_older_mask;
  logic [3:0]  f_cancel;
  logic        f_clk;

  l1d_clock_gate u_f_gate (
    .clk         (clk),
    .enable      (t_valid || t_lookup),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_entry         <= t_entry;
    f_set           <= t_va[11:6];
    f_shift         <= shift_select;
    f_keep          <= keep_lanes;
    f_sign_lane     <= sign_lane;
    f_index         <= t_tlb_index;
    f_misaligned    <= t_misaligned;
    f_tlb_miss      <= t_valid && !tlb_hit;
    f_no_permission <= t_valid && !search_read_ok;
    f_hits          <= way_hit;
    f_bank_lost     <= bank_lost;
    f_fill_hit      <= t_fill_hit;
    f_younger_data  <= forward_data;
    f_younger_mask  <= forward_mask;
    f_older_data    <= older_data;
    f_older_mask    <= older_mask;
    f_cancel        <= t_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid  <= 1'b0;
      f_lookup <= 1'b0;
    end else begin
      f_valid  <= t_valid;
      f_lookup <= t_lookup;
    end
  end

  // STAGE F: WAY SELECT
  // Only the hit way's macro is read, at the end of stage T, so its word is selected here by the way
  // hits registered at that edge.
  logic [63:0] array_data;
  logic        f_way_hit;
  logic [1:0]  f_way;

  always_comb begin
    array_data = '0;
    for (int way = 0; way < 4; way++) begin
      array_data = array_data | ({64{f_hits[way]}} & way_word[way]);
    end
  end

  assign f_way_hit = |f_hits;
  assign f_way = {f_hits[3] || f_hits[2], f_hits[3] || f_hits[1]};

  // STAGE F: OUTCOME
  logic       array_hit;
  logic       hit;
  logic       miss_path;
  logic [1:0] cause;

  assign array_hit = f_way_hit && !f_bank_lost;
  assign miss_path = !f_misaligned && !f_tlb_miss && !f_no_permission && !f_way_hit && !f_fill_hit;

  always_comb begin
    hit = 1'b0;
    cause = CAUSE_CONFLICT;
    if (f_misaligned) begin
      cause = CAUSE_FAULT;
    end else if (f_tlb_miss) begin
      cause = CAUSE_TLB_MISS;
    end else if (f_no_permission) begin
      cause = CAUSE_FAULT;
    end else if (array_hit || f_fill_hit) begin
      hit = 1'b1;
      cause = CAUSE_TLB_MISS;
    end else if (!f_way_hit && (miss_pending || miss_allocated)) begin
      cause = CAUSE_LINE_MISS;
    end
  end

  assign miss_valid = f_valid && miss_path;
  assign miss_set = f_set;
  assign miss_index = f_index;

  // STAGE F: BYPASS, ROTATE AND EXTEND
  logic [63:0] merged;
  logic [63:0] rotated;
  logic [63:0] extended;
  logic        sign;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (f_younger_mask[lane]) begin
        merged[8*lane +: 8] = f_younger_data[8*lane +: 8];
      end else if (f_older_mask[lane]) begin
        merged[8*lane +: 8] = f_older_data[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = array_data[8*lane +: 8];
      end
    end
  end

  // Naturally aligned accesses never wrap, so a one-hot rotate stands in for the shift
  always_comb begin
    rotated = '0;
    for (int offset = 0; offset < 8; offset++) begin
      for (int lane = 0; lane < 8; lane++) begin
        rotated[8*lane +: 8] = rotated[8*lane +: 8] | ({8{f_shift[offset]}} & merged[8*((lane + offset) % 8) +: 8]);
      end
    end
  end

  always_comb begin
    sign = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      sign = sign | (f_sign_lane[lane] & merged[8*lane + 7]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      extended[8*lane +: 8] = f_keep[lane] ? rotated[8*lane +: 8] : {8{sign}};
    end
  end

  // RESPONSE REGISTERS
  logic response_clk;

  l1d_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (f_valid || resp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      resp_data <= '0;
    end else begin
      resp_data <= (f_valid && hit) ? extended : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid  <= 1'b0;
      resp_hit    <= 1'b0;
      resp_replay <= 1'b0;
      resp_cause  <= 2'd0;
    end else begin
      resp_valid  <= f_valid;
      resp_hit    <= f_valid && hit;
      resp_replay <= f_valid && !hit;
      resp_cause  <= f_valid ? cause : 2'd0;
    end
  end

  // STORE LOOKUP RESULT
  logic [3:0] f_clear;
  logic [3:0] cancelled;

  assign f_clear = (clear_valid && clear_set == f_set && (!clear_by_index || clear_index == f_index)) ? clear_ways : 4'd0;
  assign cancelled = f_cancel | f_clear;

  assign lookup_done = f_lookup;
  assign lookup_done_entry = f_entry;
  assign lookup_retry = f_way_hit && f_bank_lost;
  assign lookup_hit = f_way_hit && !cancelled[f_way];
  assign lookup_way = f_way;
  assign lookup_data = merged;

  // REPLACEMENT UPDATE
  assign touch_valid = f_valid && ((miss_path && miss_allocated) || (!f_misaligned && !f_tlb_miss && !f_no_permission && array_hit));
  assign touch_set = f_set;
  assign touch_way = miss_path ? miss_victim : f_way;

  // TLB BOOKKEEPING
  logic [31:0] f_vector;

  assign f_vector = 32'd1 << f_index;
  assign busy_index = (search_match & {32{t_valid}}) | slot_vector | (f_vector & {32{(f_valid && !f_tlb_miss) || f_lookup}});
  assign hit_index = f_vector & {32{f_valid && hit}};

endmodule
