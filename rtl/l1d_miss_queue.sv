// Eight-entry miss queue with victim choice, the shared L2 request port and fill sequencing.
module l1d_miss_queue #(
  parameter int L2_CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LINE CHECK, STAGE T OF EACH LOAD PIPE
  input  logic [1:0]       check_valid,
  input  logic [1:0][5:0]  check_set,
  input  logic [1:0][4:0]  check_index,

  // MISSES FROM THE LOAD PIPES, STAGE F
  input  logic [1:0]       miss_valid,
  input  logic [1:0][5:0]  miss_set,
  input  logic [1:0][4:0]  miss_index,
  output logic [1:0]       miss_pending,
  output logic [1:0]       miss_allocated,
  output logic [1:0][1:0]  miss_victim,
  input  logic [1:0][2:0]  plru_bits,     // for check_set

  // VICTIM TAG CLEAR
  output logic             victim_valid,
  output logic [5:0]       victim_set,
  output logic [1:0]       victim_way,
  input  logic             victim_blocked,

  // CLEAR NOTICE
  input  logic             clear_valid,
  input  logic [5:0]       clear_set,
  input  logic [3:0]       clear_ways,
  input  logic             clear_invalidate,
  input  logic [31:0]      evict_pending,

  // STORE LANDING
  input  logic             store_land_valid,
  input  logic [4:0]       store_land_index,
  input  logic [5:0]       store_land_set,

  // PPN READ
  output logic             ppn_req_valid,
  output logic [4:0]       ppn_req_index,
  input  logic             ppn_req_grant,
  input  logic [29:0]      ppn_rdata,

  // READ HOLD FOR OLDER STORES
  output logic [4:0]       send_index,
  output logic [5:0]       send_set,
  input  logic             send_hold,        // registered, for the candidate of the last cycle
  input  logic             store_landing,    // a store is in stage T of the store pipe
  input  logic [5:0]       store_set,

  // STORE DRAIN REQUEST
  input  logic             drain_valid,
  input  logic [41:0]      drain_pa,
  input  logic [63:0]      drain_data,
  input  logic [7:0]       drain_be,
  output logic             drain_grant,

  // L2 REQUEST
  output logic             l2_req_valid,
  output logic             l2_req_write,
  output logic [41:0]      l2_req_pa,
  output logic [1:0]       l2_req_way,
  output logic [2:0]       l2_req_id,
  output logic [63:0]      l2_req_data,
  output logic [7:0]       l2_req_be,
  input  logic             l2_req_credit,

  // L2 FILL
  input  logic             l2_fill_valid,
  input  logic [2:0]       l2_fill_id,
  input  logic             l2_fill_beat,
  input  logic [255:0]     l2_fill_data,

  // FILL WRITES
  output logic             fill_data_valid,
  output logic [1:0]       fill_data_way,
  output logic [6:0]       fill_data_row,
  output logic [3:0][63:0] fill_data,
  output logic             fill_tag_valid,
  output logic [5:0]       fill_tag_set,
  output logic [1:0]       fill_tag_way,
  output logic [4:0]       fill_tag_index,

  // FILL BYPASS, STAGE T
  input  logic [1:0][4:0]  bypass_index,
  input  logic [1:0][8:0]  bypass_word,
  output logic [1:0]       bypass_match,
  output logic [1:0][63:0] bypass_data,

  // STATUS
  output logic [31:0]      busy_index,
  output logic [2:0]       credits,
  output logic [3:0]       used,
  output logic             event_miss
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    PPN      = 3'd1,  // waiting for the PPN read grant
    PPN_DATA = 3'd2,  // PPN arrives this cycle
    SEND     = 3'd3,  // waiting for a credit and for older stores to the line
    WAIT     = 3'd4,  // read sent, waiting for the fill
    DONE     = 3'd5,  // tag written, held while loads that read the old tag pass F
    LAST     = 3'd6
  } state_t;

  state_t [7:0]      state;
  logic [7:0][5:0]   entry_set;
  logic [7:0][4:0]   entry_index;
  logic [7:0][1:0]   entry_way;
  logic [7:0][29:0]  entry_ppn;
  logic [7:0]        no_allocate;
  logic [7:0]        entry_valid;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_valid[entry] = state[entry] != IDLE;
    end
  end

  // FILL REGISTER
  // The entry's set, way and index are looked up as the beat arrives, so the writes into the data
  // arrays start from flops.
  logic         fill_active;
  logic [2:0]   fill_id;
  logic         fill_beat;
  logic [255:0] fill_line;
  logic [5:0]   fill_set;
  logic [1:0]   fill_way;
  logic [4:0]   fill_index;
  logic         fill_clk;

  l1d_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id    <= l2_fill_id;
    fill_beat  <= l2_fill_beat;
    fill_line  <= l2_fill_data;
    fill_set   <= entry_set[l2_fill_id];
    fill_way   <= entry_way[l2_fill_id];
    fill_index <= entry_index[l2_fill_id];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else begin
      fill_active <= l2_fill_valid && state[l2_fill_id] == WAIT;
    end
  end

  logic fill_last;

  assign fill_last = fill_active && fill_beat;

  assign fill_data_valid = fill_active;
  assign fill_data_way = fill_way;
  assign fill_data_row = {fill_set, fill_beat};
  assign fill_data = fill_line;
  assign fill_tag_valid = fill_last && !no_allocate[fill_id];
  assign fill_tag_set = fill_set;
  assign fill_tag_way = fill_way;
  assign fill_tag_index = fill_index;

  // FILL BYPASS
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_bypass
    assign bypass_match[pipe] = fill_active && !no_allocate[fill_id]
                             && fill_set == bypass_word[pipe][8:3]
                             && fill_index == bypass_index[pipe]
                             && fill_beat == bypass_word[pipe][2];
    assign bypass_data[pipe] = fill_line[64*bypass_word[pipe][1:0] +: 64];
  end

  // ALLOCATION
  logic [1:0]       line_pending;
  logic [1:0][3:0]  ways_pending;
  logic [1:0]       victim_found;
  logic             queue_full;
  logic             same_line;
  logic [2:0]       alloc_entry;
  logic [1:0]       alloc_pipe;
  logic [4:0]       victim_index;
  logic [7:0]       take_vector;

  always_comb begin
    alloc_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        alloc_entry = 3'(entry);
      end
    end
  end

  assign queue_full = &entry_valid;
  assign take_vector = (|alloc_pipe) ? (8'd1 << alloc_entry) : 8'd0;

  // The queue is searched for the load's line and set while the load is in stage T, and the
  // registered result is corrected for the miss allocated in that cycle. An entry that is freed
  // meanwhile still counts as pending, which can only cost the load a replay.
  logic [1:0][2:0] plru_row;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_check
    logic       line_next;
    logic [3:0] ways_next;
    logic       check_clk;
    logic       line_held;
    logic [3:0] ways_held;
    logic [2:0] plru_held;

    always_comb begin
      line_next = 1'b0;
      ways_next = '0;
      for (int entry = 0; entry < 8; entry++) begin
        if (entry_valid[entry] && entry_set[entry] == check_set[pipe]) begin
          ways_next[entry_way[entry]] = 1'b1;
          if (entry_index[entry] == check_index[pipe]) begin
            line_next = 1'b1;
          end
        end
      end
      if (victim_valid && victim_set == check_set[pipe]) begin
        ways_next[victim_way] = 1'b1;
        if (victim_index == check_index[pipe]) begin
          line_next = 1'b1;
        end
      end
    end

    l1d_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (check_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
      line_held <= line_next;
      ways_held <= ways_next;
      plru_held <= plru_bits[pipe];
    end

    assign line_pending[pipe] = line_held;
    assign ways_pending[pipe] = ways_held;
    assign plru_row[pipe] = plru_held;
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_alloc
    logic left_open;
    logic right_open;
    logic go_right;
    logic [1:0] choice;

    // Pseudo-LRU walk that skips ways with a fill pending
    assign left_open = !ways_pending[pipe][0] || !ways_pending[pipe][1];
    assign right_open = !ways_pending[pipe][2] || !ways_pending[pipe][3];
    assign go_right = plru_row[pipe][0] ? right_open : !left_open;
    assign choice[1] = go_right;
    assign choice[0] = go_right ? (plru_row[pipe][2] ? !ways_pending[pipe][3] : ways_pending[pipe][2])
                                : (plru_row[pipe][1] ? !ways_pending[pipe][1] : ways_pending[pipe][0]);
    assign victim_found[pipe] = left_open || right_open;
    assign miss_victim[pipe] = choice;
  end

  assign same_line = miss_valid[0] && miss_set[0] == miss_set[1] && miss_index[0] == miss_index[1];

  assign alloc_pipe[0] = miss_valid[0] && !line_pending[0] && !queue_full && victim_found[0] && !victim_blocked;
  assign alloc_pipe[1] = miss_valid[1] && !line_pending[1] && !same_line && !alloc_pipe[0]
                      && !queue_full && victim_found[1] && !victim_blocked;

  assign miss_allocated = alloc_pipe;
  assign miss_pending[0] = line_pending[0];
  assign miss_pending[1] = line_pending[1] || (same_line && alloc_pipe[0]);
  assign event_miss = |alloc_pipe;

  // VICTIM CLEAR
  assign victim_valid = |alloc_pipe;
  assign victim_set = alloc_pipe[0] ? miss_set[0] : miss_set[1];
  assign victim_way = alloc_pipe[0] ? miss_victim[0] : miss_victim[1];
  assign victim_index = alloc_pipe[0] ? miss_index[0] : miss_index[1];

  // PPN READ
  // The requesting entry is chosen a cycle ahead, from entries that will be waiting for the read.
  logic [7:0] ppn_waiting;
  logic [2:0] next_ppn_entry;
  logic [2:0] ppn_entry;
  logic       ppn_capture;
  logic [2:0] ppn_capture_entry;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      ppn_waiting[entry] = take_vector[entry]
                        || (state[entry] == PPN && !(ppn_req_valid && ppn_req_grant && ppn_entry == 3'(entry)));
    end
    next_ppn_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (ppn_waiting[entry]) begin
        next_ppn_entry = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ppn_entry     <= 3'd0;
      ppn_req_valid <= 1'b0;
    end else begin
      ppn_entry     <= next_ppn_entry;
      ppn_req_valid <= |ppn_waiting;
    end
  end

  assign ppn_req_index = entry_index[ppn_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ppn_capture <= 1'b0;
    end else begin
      ppn_capture <= ppn_req_valid && ppn_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    ppn_capture_entry <= ppn_entry;
  end

  // READ CANDIDATE
  logic [7:0] send_waiting;
  logic [2:0] next_candidate;
  logic [2:0] send_entry;
  logic       candidate_valid;
  logic       landing_hold;
  logic       read_ready;
  logic       read_grant;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      send_waiting[entry] = state[entry] == PPN_DATA || (state[entry] == SEND && !(read_grant && send_entry == 3'(entry)));
    end
    next_candidate = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (send_waiting[entry]) begin
        next_candidate = 3'(entry);
      end
    end
  end

  // The candidate is chosen a cycle ahead, from entries that will be waiting to send, and the store
  // buffer compares its line in that cycle. A store that is landing now is matched by set alone,
  // which may hold a read for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_entry      <= 3'd0;
      candidate_valid <= 1'b0;
    end else begin
      send_entry      <= next_candidate;
      candidate_valid <= |send_waiting;
    end
  end

  assign send_index = entry_index[next_candidate];
  assign send_set = entry_set[next_candidate];
  assign landing_hold = store_landing && store_set == entry_set[send_entry];
  assign read_ready = candidate_valid && state[send_entry] == SEND && !send_hold && !landing_hold;

  // L2 REQUEST ARBITER AND CREDITS
  logic [3:0] credit_count;
  logic       credit_free;
  logic       drain_first;
  logic       request_sent;

  assign credit_free = credit_count != 4'd0;
  assign read_grant = credit_free && read_ready && !(drain_valid && drain_first);
  assign drain_grant = credit_free && drain_valid && !read_grant;
  assign request_sent = read_grant || drain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'(L2_CREDITS);
      drain_first  <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      credit_count <= credit_count - 4'(request_sent) + 4'(l2_req_credit);
      if (read_ready && drain_valid && credit_free) begin
        drain_first <= !drain_grant;
      end
      l2_req_valid <= request_sent;
    end
  end

  assign credits = credit_count[2:0];

  logic request_clk;

  l1d_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_sent || l2_req_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2_req_write <= 1'b0;
      l2_req_way   <= 2'd0;
      l2_req_id    <= 3'd0;
      l2_req_be    <= 8'd0;
      l2_req_pa    <= 42'd0;
      l2_req_data  <= 64'd0;
    end else if (drain_grant) begin
      l2_req_write <= 1'b1;
      l2_req_way   <= 2'd0;
      l2_req_id    <= 3'd0;
      l2_req_be    <= drain_be;
      l2_req_pa    <= drain_pa;
      l2_req_data  <= drain_data;
    end else if (read_grant) begin
      l2_req_write <= 1'b0;
      l2_req_way   <= entry_way[send_entry];
      l2_req_id    <= send_entry;
      l2_req_be    <= 8'd0;
      l2_req_pa    <= {entry_ppn[send_entry], entry_set[send_entry], 6'd0};
      l2_req_data  <= 64'd0;
    end else begin
      l2_req_write <= 1'b0;
      l2_req_way   <= 2'd0;
      l2_req_id    <= 3'd0;
      l2_req_be    <= 8'd0;
      l2_req_pa    <= 42'd0;
      l2_req_data  <= 64'd0;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic       take;
    logic       ppn_load;
    logic       field_clk;
    state_t     current;
    state_t     next_state;
    logic       mark_by_clear;
    logic       mark_by_store;
    logic       mark_by_evict;
    logic       marked;
    logic [5:0] set_field;
    logic [4:0] index_field;
    logic [1:0] way_field;
    logic [29:0] ppn_field;

    assign take = take_vector[entry];
    assign ppn_load = ppn_capture && ppn_capture_entry == 3'(entry);

    l1d_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (take || ppn_load),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (take) begin
        set_field   <= alloc_pipe[0] ? miss_set[0] : miss_set[1];
        index_field <= alloc_pipe[0] ? miss_index[0] : miss_index[1];
        way_field   <= alloc_pipe[0] ? miss_victim[0] : miss_victim[1];
      end
      if (ppn_load) begin
        ppn_field <= ppn_rdata;
      end
    end

    always_comb begin
      next_state = current;
      case (current)
        IDLE:     if (take) next_state = PPN;
        PPN:      if (ppn_req_grant && ppn_entry == 3'(entry)) next_state = PPN_DATA;
        PPN_DATA: next_state = SEND;
        SEND:     if (read_grant && send_entry == 3'(entry)) next_state = WAIT;
        WAIT:     if (fill_last && fill_id == 3'(entry)) next_state = DONE;
        DONE:     next_state = LAST;
        default:  next_state = IDLE;
      endcase
    end

    // An invalidate or flush of the victim's set and way, a store landing after the read was
    // sent, or the eviction of the entry's translation leaves the fill uninstalled
    assign mark_by_clear = clear_valid && clear_invalidate && clear_set == set_field && clear_ways[way_field];
    assign mark_by_store = store_land_valid && current == WAIT
                        && store_land_set == set_field && store_land_index == index_field;
    assign mark_by_evict = evict_pending[index_field];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current <= IDLE;
        marked  <= 1'b0;
      end else begin
        current <= next_state;
        if (take) begin
          marked <= 1'b0;
        end else if (current != IDLE && (mark_by_clear || mark_by_store || mark_by_evict)) begin
          marked <= 1'b1;
        end
      end
    end

    assign state[entry] = current;
    assign no_allocate[entry] = marked;
    assign entry_set[entry] = set_field;
    assign entry_index[entry] = index_field;
    assign entry_way[entry] = way_field;
    assign entry_ppn[entry] = ppn_field;
  end

  // STATUS
  always_comb begin
    busy_index = '0;
    used = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (entry_valid[entry]) begin
        busy_index = busy_index | (32'd1 << entry_index[entry]);
        used = used + 4'd1;
      end
    end
  end

endmodule
