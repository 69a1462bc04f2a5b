// Write-through store buffer with merging, old-word lookups, forwarding and in-order drain.
module l1d_store_buffer #(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // STORE LANDING, STAGE T OF THE STORE PIPE
  input  logic             land_valid,
  input  logic [4:0]       land_index,
  input  logic [8:0]       land_word,
  input  logic [63:0]      land_data,
  input  logic [7:0]       land_be,
  input  logic             store_early_valid, // the landing store's word, a stage early
  input  logic [8:0]       store_early_word,
  output logic [4:0]       free_count,

  // FENCE STATUS
  input  logic             store_accept,
  input  logic             store_busy,
  input  logic             l2_store_ack,
  output logic             st_sb_empty,

  // OLD-WORD LOOKUP SLOT
  output logic             lookup_request,
  output logic [4:0]       lookup_entry,
  output logic [4:0]       lookup_index,
  output logic [8:0]       lookup_word,
  input  logic             lookup_accept,
  input  logic             lookup_done,
  input  logic [4:0]       lookup_done_entry,
  input  logic             lookup_retry,
  input  logic             lookup_hit,
  input  logic [1:0]       lookup_way,
  input  logic [63:0]      lookup_data,

  // FORWARDING, WORD COMPARE IN STAGE A AND THE REST IN STAGE T OF EACH PIPE
  input  logic [1:0]       forward_early_valid,
  input  logic [1:0][8:0]  forward_early_word,
  input  logic [1:0]       forward_valid,
  input  logic [1:0]       forward_drain_only,
  input  logic [1:0][4:0]  forward_index,
  output logic [1:0][63:0] forward_data,     // entry that has not begun draining, 0 outside its mask
  output logic [1:0][7:0]  forward_mask,
  output logic [1:0][63:0] forward_old_data, // draining head entry, 0 outside its mask
  output logic [1:0][7:0]  forward_old_mask,

  // CLEAR NOTICE
  input  logic             clear_valid,
  input  logic [5:0]       clear_set,
  input  logic [3:0]       clear_ways,
  input  logic             clear_by_index,
  input  logic [4:0]       clear_index,

  // READ HOLD FOR A MISS
  input  logic [4:0]       send_index,
  input  logic [5:0]       send_set,
  output logic             send_hold,

  // DRAIN
  output logic             ppn_req_valid,
  output logic [4:0]       ppn_req_index,
  input  logic             ppn_req_grant,
  input  logic [29:0]      ppn_rdata,
  output logic             drain_l2_valid,
  output logic [41:0]      drain_l2_pa,
  output logic [63:0]      drain_l2_data,
  output logic [7:0]       drain_l2_be,
  input  logic             drain_l2_grant,
  output logic             drain_l1_valid,
  output logic [1:0]       drain_l1_way,
  output logic [8:0]       drain_l1_word,
  output logic [63:0]      drain_l1_data,
  input  logic             drain_l1_grant,

  // STATUS
  output logic [31:0]      busy_index,
  output logic [4:0]       used
);

  localparam int POINTER = $clog2(ENTRIES);

  // ENTRY STATE
  logic [ENTRIES-1:0]         valid;
  logic [ENTRIES-1:0]         needs_lookup;
  logic [ENTRIES-1:0]         looked_up;
  logic [ENTRIES-1:0]         way_valid;
  logic [ENTRIES-1:0][1:0]    way;
  logic [ENTRIES-1:0][4:0]    index;
  logic [ENTRIES-1:0][8:0]    word;
  logic [ENTRIES-1:0][63:0]   data;
  logic [ENTRIES-1:0][7:0]    mask;

  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [4:0]         count;
  logic               draining;   // the head entry has begun to drain
  logic [ENTRIES-1:0] head_vector;
  logic [ENTRIES-1:0] drain_vector;

  assign head_vector = ENTRIES'(1) << head;
  assign drain_vector = draining ? head_vector : '0;

  // MERGE OR ALLOCATE
  logic [ENTRIES-1:0] merge_hit;
  logic               allocate;
  logic [ENTRIES-1:0] allocate_vector;

  // The word compare runs in the store's stage A, against the entry taken in that cycle too
  logic [ENTRIES-1:0] store_early_hit;
  logic [ENTRIES-1:0] store_word_hit;
  logic               store_word_clk;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      store_early_hit[entry] = allocate_vector[entry] ? land_word == store_early_word
                                                      : word[entry] == store_early_word;
    end
  end

  l1d_clock_gate u_store_word_gate (
    .clk         (clk),
    .enable      (store_early_valid),
    .test_enable (scan_en),
    .gated_clk   (store_word_clk)
  );

  always_ff @(posedge store_word_clk) begin
    store_word_hit <= store_early_hit;
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge_hit[entry] = land_valid && valid[entry] && !drain_vector[entry]
                      && store_word_hit[entry] && index[entry] == land_index;
    end
  end

  assign allocate = land_valid && !(|merge_hit);
  assign allocate_vector = allocate ? (ENTRIES'(1) << tail) : '0;

  // LOOKUP SELECTION, OLDEST FIRST
  logic [ENTRIES-1:0] lookup_candidates;
  logic [ENTRIES-1:0] from_head;
  logic [ENTRIES-1:0] upper_candidates;
  logic [POINTER-1:0] lookup_select;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      from_head[entry] = entry >= int'(head);
    end
  end

  assign lookup_candidates = valid & needs_lookup;
  assign upper_candidates = lookup_candidates & from_head;

  always_comb begin
    lookup_select = '0;
    if (|upper_candidates) begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (upper_candidates[entry]) begin
          lookup_select = POINTER'(entry);
        end
      end
    end else begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (lookup_candidates[entry]) begin
          lookup_select = POINTER'(entry);
        end
      end
    end
  end

  assign lookup_request = |lookup_candidates;
  assign lookup_entry = 5'(lookup_select);
  assign lookup_index = index[lookup_select];
  assign lookup_word = word[lookup_select];

  // DRAIN SEQUENCE OF THE HEAD ENTRY
  logic        head_ready;
  logic [1:0]  ppn_phase;    // 0 request, 1 data next cycle, 2 held
  logic [29:0] drain_ppn;
  logic        l2_sent;
  logic        l1_written;
  logic        release_head;
  logic [63:0] head_data;
  logic [7:0]  head_mask;
  logic [63:0] head_bytes;

  assign head_ready = valid[head] && looked_up[head];
  assign head_data = data[head];
  assign head_mask = mask[head];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_bytes[8*lane +: 8] = head_mask[lane] ? head_data[8*lane +: 8] : 8'd0;
    end
  end

  assign ppn_req_valid = draining && ppn_phase == 2'd0;
  assign ppn_req_index = index[head];

  assign drain_l2_valid = draining && ppn_phase == 2'd2 && !l2_sent;
  assign drain_l2_pa = {drain_ppn, word[head], 3'd0};
  assign drain_l2_data = head_bytes;
  assign drain_l2_be = head_mask;

  assign drain_l1_valid = draining && way_valid[head] && !l1_written;
  assign drain_l1_way = way[head];
  assign drain_l1_word = word[head];
  assign drain_l1_data = head_data;

  assign release_head = draining && (l2_sent || drain_l2_grant) && (l1_written || drain_l1_grant || !way_valid[head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      ppn_phase  <= 2'd0;
      l2_sent    <= 1'b0;
      l1_written <= 1'b0;
    end else if (release_head) begin
      draining   <= 1'b0;
      ppn_phase  <= 2'd0;
      l2_sent    <= 1'b0;
      l1_written <= 1'b0;
    end else if (draining) begin
      if (ppn_phase == 2'd0 && ppn_req_grant) begin
        ppn_phase <= 2'd1;
      end else if (ppn_phase == 2'd1) begin
        ppn_phase <= 2'd2;
      end
      if (drain_l2_grant) begin
        l2_sent <= 1'b1;
      end
      if (drain_l1_grant) begin
        l1_written <= 1'b1;
      end
    end else if (head_ready) begin
      draining <= 1'b1;
    end
  end

  logic ppn_clk;

  l1d_clock_gate u_ppn_gate (
    .clk         (clk),
    .enable      (draining && ppn_phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (ppn_clk)
  );

  always_ff @(posedge ppn_clk) begin
    drain_ppn <= ppn_rdata;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (release_head) begin
        head <= (head == POINTER'(ENTRIES - 1)) ? '0 : head + 1'b1;
      end
      if (allocate) begin
        tail <= (tail == POINTER'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + 5'(allocate) - 5'(release_head);
    end
  end

  // Both pointers wrap at the last entry, so codes past it never occur, and the reads that such codes would
  // index are taken as don't-care by the equivalence proof. Every bench run holds the pointers to that.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (head < POINTER'(ENTRIES) && tail < POINTER'(ENTRIES))
        else $error("store buffer pointer past the last entry: head %0d, tail %0d", head, tail);
    end
  end

  assign free_count = 5'(ENTRIES) - count;
  assign used = count;

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        take;
    logic        merge;
    logic        lookup_write;
    logic        lookup_end;
    logic        cleared;
    logic        entry_clk;
    logic        valid_bit;
    logic        needs_lookup_bit;
    logic        looked_up_bit;
    logic        way_valid_bit;
    logic [1:0]  way_field;
    logic [4:0]  index_field;
    logic [8:0]  word_field;
    logic [63:0] data_field;
    logic [7:0]  mask_field;

    assign take = allocate_vector[entry];
    assign merge = merge_hit[entry];
    assign lookup_end = lookup_done && lookup_done_entry == 5'(entry);
    assign lookup_write = lookup_end && !lookup_retry && lookup_hit;
    assign cleared = clear_valid && way_valid_bit && clear_set == word_field[8:3] && clear_ways[way_field]
                  && (!clear_by_index || clear_index == index_field);

    l1d_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take || merge),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take) begin
        index_field <= land_index;
        word_field  <= land_word;
        mask_field  <= land_be;
      end else begin
        mask_field  <= mask_field | land_be;
      end
    end

    // Each byte lane loads the landing store's byte, or the lookup's old byte where no store has
    // written it. A store merging in the lookup's cycle wins its own lanes.
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic       from_store;
      logic       from_lookup;
      logic       lane_clk;
      logic [7:0] lane_byte;

      assign from_store = take || (merge && land_be[lane]);
      assign from_lookup = lookup_write && !mask_field[lane];

      l1d_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (from_store || from_lookup),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_byte <= from_store ? land_data[8*lane +: 8] : lookup_data[8*lane +: 8];
      end

      assign data_field[8*lane +: 8] = lane_byte;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_bit        <= 1'b0;
        needs_lookup_bit <= 1'b0;
        looked_up_bit    <= 1'b0;
        way_valid_bit    <= 1'b0;
        way_field        <= 2'd0;
      end else if (take) begin
        valid_bit        <= 1'b1;
        needs_lookup_bit <= 1'b1;
        looked_up_bit    <= 1'b0;
        way_valid_bit    <= 1'b0;
      end else begin
        if (release_head && head_vector[entry]) begin
          valid_bit <= 1'b0;
        end
        if (lookup_accept && lookup_select == POINTER'(entry)) begin
          needs_lookup_bit <= 1'b0;
        end
        if (lookup_end && lookup_retry) begin
          needs_lookup_bit <= 1'b1;
        end else if (lookup_end) begin
          looked_up_bit <= 1'b1;
          way_valid_bit <= lookup_hit;
          way_field     <= lookup_way;
        end else if (cleared) begin
          way_valid_bit <= 1'b0;
        end
      end
    end

    assign valid[entry] = valid_bit;
    assign needs_lookup[entry] = needs_lookup_bit;
    assign looked_up[entry] = looked_up_bit;
    assign way_valid[entry] = way_valid_bit;
    assign way[entry] = way_field;
    assign index[entry] = index_field;
    assign word[entry] = word_field;
    assign data[entry] = data_field;
    assign mask[entry] = mask_field;
  end

  // FORWARDING
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_forward
    logic [ENTRIES-1:0]      early_hit;
    logic [ENTRIES-1:0]      word_hit;
    logic                    word_clk;
    logic [ENTRIES-1:0]      match;
    logic [ENTRIES-1:0]      younger;
    logic                    head_match;
    logic [ENTRIES-1:0][7:0] younger_lanes;
    logic [63:0]             younger_data;
    logic [7:0]              younger_mask;
    logic [7:0]              head_lanes;

    // The word compare runs a stage early, so an entry taken at the end of stage A is compared
    // with the landing store's word
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        early_hit[entry] = allocate_vector[entry] ? land_word == forward_early_word[pipe]
                                                  : word[entry] == forward_early_word[pipe];
      end
    end

    l1d_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (forward_early_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_hit <= early_hit;
    end

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[entry] = forward_valid[pipe] && valid[entry] && word_hit[entry] && index[entry] == forward_index[pipe];
      end
    end

    // At most one entry per word has not begun draining, and only the head drains
    assign younger = match & ~drain_vector & {ENTRIES{!forward_drain_only[pipe]}};
    assign head_match = |(match & drain_vector);

    always_comb begin
      younger_data = '0;
      younger_mask = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        younger_lanes[entry] = younger[entry] ? mask[entry] : 8'd0;
        younger_mask = younger_mask | younger_lanes[entry];
        for (int lane = 0; lane < 8; lane++) begin
          younger_data[8*lane +: 8] = younger_data[8*lane +: 8] | ({8{younger_lanes[entry][lane]}} & data[entry][8*lane +: 8]);
        end
      end
    end

    assign head_lanes = head_match ? head_mask : 8'd0;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        forward_old_data[pipe][8*lane +: 8] = {8{head_lanes[lane]}} & head_data[8*lane +: 8];
      end
    end

    assign forward_data[pipe] = younger_data;
    assign forward_mask[pipe] = younger_mask;
    assign forward_old_mask[pipe] = head_lanes;
  end

  // READ HOLD FOR A MISS
  logic [ENTRIES-1:0] unsent_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      unsent_match[entry] = valid[entry] && !(drain_vector[entry] && l2_sent)
                         && index[entry] == send_index && word[entry][8:3] == send_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_hold <= 1'b0;
    end else begin
      send_hold <= |unsent_match || (land_valid && land_index == send_index && land_word[8:3] == send_set);
    end
  end

  // FENCE STATUS
  // A write is counted in the cycle after its grant, while its entry still keeps the flag low
  logic       write_sent;
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;

  assign outstanding_next = outstanding + 8'(write_sent) - 8'(l2_store_ack && outstanding != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sent  <= 1'b0;
      outstanding <= 8'd0;
      st_sb_empty <= 1'b1;
    end else begin
      write_sent  <= drain_l2_grant;
      outstanding <= outstanding_next;
      st_sb_empty <= !store_accept && !store_busy && !(|valid) && outstanding_next == 8'd0;
    end
  end

  // TLB INDICES HELD
  always_comb begin
    busy_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry]) begin
        busy_index = busy_index | (32'd1 << index[entry]);
      end
    end
  end

endmodule
