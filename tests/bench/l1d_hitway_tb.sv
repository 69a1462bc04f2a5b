`timescale 1ns/1ps

module l1d_hitway_tb;

  import l1d_bench_pkg::bench_random;
  import l1d_bench_pkg::initial_word;
  import l1d_bench_pkg::extract_load;
  import l1d_bench_pkg::merge_bytes;
  import l1d_bench_pkg::aligned;

  localparam int PIPES      = 2;
  localparam int LATENCY    = 4;
  localparam int CREDITS    = 4;
  localparam int MAX_ERRORS = 20;
  localparam longint NEVER  = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [15:0] ASID = 16'h0031;

  // CLOCKS
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  real  period_ns  = 1.111;

  initial begin
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Fabric edges sit 0.3 ns off the core grid, so the two never meet
  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #1.111;
      fabric_clk = 1'b0;
      #1.111;
    end
  end

  // DESIGN
  logic         core_rst_n  = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [7:0]   scan_out;

  logic         load_valid  [PIPES] = '{default: 1'b0};
  logic [47:0]  load_va     [PIPES] = '{default: '0};
  logic [1:0]   load_size   [PIPES] = '{default: '0};
  logic         load_signed [PIPES] = '{default: 1'b0};
  logic         load_ready  [PIPES];
  logic         resp_valid  [PIPES];
  logic         resp_hit    [PIPES];
  logic         resp_replay [PIPES];
  logic [1:0]   resp_cause  [PIPES];
  logic [63:0]  resp_data   [PIPES];

  logic         st_req_valid = 1'b0;
  logic [47:0]  st_req_va    = '0;
  logic [63:0]  st_req_data  = '0;
  logic [7:0]   st_req_be    = '0;
  logic         st_req_ready;
  logic         st_resp_valid;
  logic         st_resp_replay;
  logic [1:0]   st_resp_cause;
  logic         st_sb_empty;

  logic         tlbf_valid = 1'b0;
  logic [35:0]  tlbf_vpn   = '0;
  logic [29:0]  tlbf_ppn   = '0;
  logic [15:0]  tlbf_attr  = '0;
  logic         tlbf_ready;

  logic         l2_req_valid;
  logic         l2_req_write;
  logic [41:0]  l2_req_pa;
  logic [1:0]   l2_req_way;
  logic [2:0]   l2_req_id;
  logic [63:0]  l2_req_data;
  logic [7:0]   l2_req_be;
  logic         l2_req_credit = 1'b0;
  logic         l2_store_ack  = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [2:0]   l2_fill_id    = '0;
  logic         l2_fill_beat  = 1'b0;
  logic [255:0] l2_fill_data  = '0;
  logic         l2_inv_valid  = 1'b0;
  logic [5:0]   l2_inv_set    = '0;
  logic [1:0]   l2_inv_way    = '0;
  logic         l2_inv_ready;

  logic         ahb_hsel   = 1'b0;
  logic [31:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ts_alarm;

  toliara_l1d dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .ld0_req_valid   (load_valid[0]),
    .ld0_req_va      (load_va[0]),
    .ld0_req_size    (load_size[0]),
    .ld0_req_signed  (load_signed[0]),
    .ld0_req_ready   (load_ready[0]),
    .ld0_resp_valid  (resp_valid[0]),
    .ld0_resp_hit    (resp_hit[0]),
    .ld0_resp_replay (resp_replay[0]),
    .ld0_resp_cause  (resp_cause[0]),
    .ld0_resp_data   (resp_data[0]),
    .ld1_req_valid   (load_valid[1]),
    .ld1_req_va      (load_va[1]),
    .ld1_req_size    (load_size[1]),
    .ld1_req_signed  (load_signed[1]),
    .ld1_req_ready   (load_ready[1]),
    .ld1_resp_valid  (resp_valid[1]),
    .ld1_resp_hit    (resp_hit[1]),
    .ld1_resp_replay (resp_replay[1]),
    .ld1_resp_cause  (resp_cause[1]),
    .ld1_resp_data   (resp_data[1]),
    .st_req_valid    (st_req_valid),
    .st_req_va       (st_req_va),
    .st_req_data     (st_req_data),
    .st_req_be       (st_req_be),
    .st_req_ready    (st_req_ready),
    .st_resp_valid   (st_resp_valid),
    .st_resp_replay  (st_resp_replay),
    .st_resp_cause   (st_resp_cause),
    .st_sb_empty     (st_sb_empty),
    .ctx_asid        (ASID),
    .tlbf_valid      (tlbf_valid),
    .tlbf_op         (2'd0),
    .tlbf_vpn        (tlbf_vpn),
    .tlbf_asid       (ASID),
    .tlbf_global     (1'b0),
    .tlbf_ppn        (tlbf_ppn),
    .tlbf_attr       (tlbf_attr),
    .tlbf_ready      (tlbf_ready),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_pa       (l2_req_pa),
    .l2_req_way      (l2_req_way),
    .l2_req_id       (l2_req_id),
    .l2_req_data     (l2_req_data),
    .l2_req_be       (l2_req_be),
    .l2_req_credit   (l2_req_credit),
    .l2_store_ack    (l2_store_ack),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .l2_inv_valid    (l2_inv_valid),
    .l2_inv_set      (l2_inv_set),
    .l2_inv_way      (l2_inv_way),
    .l2_inv_ready    (l2_inv_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'b0011),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hwdata      (32'd0),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ts_alarm        (ts_alarm)
  );

  // RUN STATE
  string       test_name = "fill_collision";
  int          seed      = 1;
  longint      cycle     = 0;                  // core_clk cycle, counted at its falling edge
  longint      watchdog  = 20000;
  int          errors    = 0;
  bit          running   = 1'b0;               // block out of reset and its tags cleared
  bit          verbose   = 1'b0;
  bench_random stimulus;
  bench_random l2_random;
  bench_random idle_random;

  function automatic void finish_run();
    $display("CASE cycles=%0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("ERROR limit of %0d reached", MAX_ERRORS);
      finish_run();
    end
  endfunction

  // PAGES
  typedef struct {
    logic [35:0] vpn;
    logic [29:0] ppn;
    logic        readable;
    logic        writable;
  } mapping_t;

  mapping_t maps[$];
  int       page_of_vpn[logic [35:0]];
  int       pages_to_map[$];

  function automatic int new_page(logic readable = 1'b1, logic writable = 1'b1);
    mapping_t mapping;
    int       index;

    index            = maps.size();
    mapping.vpn      = 36'h0_0004_2000 + 36'(index) * 36'h11;
    mapping.ppn      = 30'h0018_0000 + 30'(index) * 30'h25;
    mapping.readable = readable;
    mapping.writable = writable;
    maps.push_back(mapping);
    page_of_vpn[mapping.vpn] = index;
    return index;
  endfunction

  function automatic logic [47:0] address(int page, int set, int word, int offset = 0);
    return {maps[page].vpn, 6'(set), 3'(word), 3'(offset)};
  endfunction

  function automatic logic [35:0] line_at(int page, int set);
    return {maps[page].ppn, 6'(set)};
  endfunction

  function automatic int page_at(logic [47:0] va);
    return page_of_vpn.exists(va[47:12]) ? page_of_vpn[va[47:12]] : -1;
  endfunction

  function automatic logic [41:0] physical(int page, logic [47:0] va);
    return {maps[page].ppn, va[11:0]};
  endfunction

  // Translation of a page for an access accepted in cycle at: 2 surely, 1 perhaps, 0 not. A TLB fill
  // may match from two cycles before tlbf_ready rises, and surely does from the rise on. A core reset
  // empties the TLB.
  longint mapped_at[int];

  function automatic int translated(int page, longint at);
    if (page < 0 || !mapped_at.exists(page) || at < mapped_at[page] - 2) begin
      return 0;
    end
    return at >= mapped_at[page] ? 2 : 1;
  endfunction

  // MEMORIES
  // l2_memory is what the L2 holds, reference what every load must see
  logic [63:0] l2_memory [logic [38:0]];
  logic [63:0] reference [logic [38:0]];

  function automatic logic [63:0] l2_word(logic [38:0] word);
    return l2_memory.exists(word) ? l2_memory[word] : initial_word(word);
  endfunction

  function automatic logic [63:0] reference_word(logic [38:0] word);
    return reference.exists(word) ? reference[word] : initial_word(word);
  endfunction

  // LINE MODEL
  // Each copy of a line that a read installs, with the acceptance cycles in
  // which a load is sure to find it. A window marks a set whose lines are all
  // unsure, from a line miss that may have allocated a miss there until the
  // read shows which way it took.
  typedef struct {
    logic [35:0] line;
    int          way;
    bit          certain;                      // false when the fill may have been no-allocate
    longint      pending;                      // read seen
    longint      since;                        // first acceptance sure to find it
    longint      leaves;                       // first acceptance that may miss it
    longint      gone;                         // first acceptance sure to miss it
  } copy_t;

  typedef struct {
    logic [35:0] line;
    longint      start;
    longint      stop;
  } window_t;

  copy_t   copies  [64][$];
  window_t windows [int];
  int      set_windows [64][$];
  int      next_window = 0;

  typedef enum int {RESIDENT, ABSENT, UNSURE} view_t;

  function automatic int copy_way(logic [35:0] line, longint at);
    int set = int'(line[5:0]);

    foreach (copies[set][i]) begin
      if (copies[set][i].line == line && copies[set][i].certain
          && copies[set][i].since <= at && at < copies[set][i].leaves) begin
        return copies[set][i].way;
      end
    end
    return -1;
  endfunction

  function automatic bit set_window(int set, longint at);
    foreach (set_windows[set][i]) begin
      if (windows[set_windows[set][i]].start <= at && at <= windows[set_windows[set][i]].stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic view_t line_view(logic [35:0] line, longint at);
    int set = int'(line[5:0]);

    if (set_window(set, at)) begin
      return UNSURE;
    end
    foreach (copies[set][i]) begin
      if (copies[set][i].line == line && copies[set][i].pending <= at && at < copies[set][i].gone) begin
        return (copies[set][i].certain && copies[set][i].since <= at && at < copies[set][i].leaves)
               ? RESIDENT : UNSURE;
      end
    end
    return ABSENT;
  endfunction

  function automatic void open_window(logic [35:0] line, longint start);
    int set = int'(line[5:0]);

    windows[next_window] = '{line, start, NEVER};
    set_windows[set].push_back(next_window);
    next_window++;
  endfunction

  // The read shows the way: the copy there is gone, and the set is settled.
  // The victim was cleared at allocation, before the read, so its copy turns
  // unsure a few cycles ahead of it.
  function automatic void line_read(logic [35:0] line, int way, longint at);
    int set = int'(line[5:0]);

    foreach (set_windows[set][i]) begin
      int id = set_windows[set][i];
      if (windows[id].line == line && windows[id].stop == NEVER && windows[id].start <= at) begin
        windows[id].stop = at + 1;
      end
    end
    foreach (copies[set][i]) begin
      if ((copies[set][i].way == way || copies[set][i].line == line) && copies[set][i].gone == NEVER) begin
        if (copies[set][i].line == line && copies[set][i].certain && copies[set][i].since != NEVER
            && !set_window(set, at - 8)) begin
          fail($sformatf("L2 read for line %h, which is installed in way %0d", line, copies[set][i].way));
        end
        copies[set][i].leaves = copies[set][i].leaves < at - 3 ? copies[set][i].leaves : at - 3;
        copies[set][i].gone   = at + 2;
      end
    end
    copies[set].push_back('{line, way, 1'b0, at, NEVER, NEVER, NEVER});
  endfunction

  function automatic void line_filled(logic [35:0] line, int way, bit certain, longint last_beat);
    int set = int'(line[5:0]);

    foreach (copies[set][i]) begin
      if (copies[set][i].line == line && copies[set][i].way == way && copies[set][i].gone == NEVER) begin
        copies[set][i].certain = certain;
        copies[set][i].since   = last_beat + 2;
      end
    end
  endfunction

  function automatic void prune_lines();
    for (int set = 0; set < 64; set++) begin
      for (int i = copies[set].size() - 1; i >= 0; i--) begin
        if (copies[set][i].gone < cycle - 64) begin
          copies[set].delete(i);
        end
      end
      for (int i = set_windows[set].size() - 1; i >= 0; i--) begin
        if (windows[set_windows[set][i]].stop < cycle - 64) begin
          windows.delete(set_windows[set][i]);
          set_windows[set].delete(i);
        end
      end
    end
  endfunction

  // STORE RECORDS
  typedef struct {
    logic [38:0] word;
    logic [7:0]  be;
    logic [63:0] data;
    longint      accepted;
    bit          answered;
    bit          replayed;
    longint      gone;                         // st_sb_empty seen high after it
  } store_note_t;

  store_note_t store_notes[$];
  longint      write_cycles[logic [38:0]];     // last L2 write of each word

  // A store still in the buffer may supply the whole word, so a load may hit
  // with its line absent or its bank lost; which bytes it covers is not told
  function automatic bit store_covered(logic [38:0] word, longint at);
    foreach (store_notes[i]) begin
      if (store_notes[i].word == word && store_notes[i].accepted < at
          && !store_notes[i].replayed && store_notes[i].gone > at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit store_on_bank(logic [1:0] bank, longint at);
    foreach (store_notes[i]) begin
      if (store_notes[i].word[1:0] == bank && store_notes[i].accepted <= at + 1
          && !store_notes[i].replayed && store_notes[i].gone > at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // L2 MODEL
  typedef struct {
    logic [2:0]        id;
    logic [35:0]       line;
    logic [1:0]        way;
    logic [1:0][255:0] beat;
    longint            requested;
    longint            due;                    // NEVER while the test holds it
    longint            first_beat;
    int                episode;
  } read_t;

  typedef struct {
    longint      first_beat;
    longint      last_beat;
    logic [35:0] line;
    int          way;
    bit          certain;
  } fill_note_t;

  read_t      reads[$];
  read_t      fill_now;
  bit         second_beat = 1'b0;
  bit         hold_fills  = 1'b0;
  int         fill_delay_min = 2;
  int         fill_delay_max = 12;
  int         beat_kind[longint];              // 1 beat of a sure fill, 2 of one that may be no-allocate
  fill_note_t fill_notes[$];
  fill_note_t episode_fill[int];

  longint     credit_due[$];                   // NEVER while held
  bit         hold_credits = 1'b0;
  int         credit_delay_min = 1;
  int         credit_delay_max = 6;
  int         credits_out = 0;
  longint     credit_pulse_at = -1;            // last cycle with l2_req_credit driven high
  longint     ack_due[$];
  int         l2_reads  = 0;
  int         l2_writes = 0;
  longint     read_seen[logic [35:0]];         // last read of each line, and its way
  int         read_seen_way[logic [35:0]];

  function automatic bit read_open(logic [35:0] line);
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        return 1'b1;
      end
    end
    return second_beat && fill_now.line == line;
  endfunction

  function automatic longint last_fill_of(logic [35:0] line);
    for (int i = fill_notes.size() - 1; i >= 0; i--) begin
      if (fill_notes[i].line == line) begin
        return fill_notes[i].last_beat;
      end
    end
    return -NEVER;
  endfunction

  function automatic void take_l2_request();
    logic [38:0] word;
    read_t       read;

    if (!l2_req_valid) begin
      if (l2_req_write || l2_req_pa != 0 || l2_req_way != 0 || l2_req_id != 0 || l2_req_data != 0 || l2_req_be != 0) begin
        fail("L2 request fields not 0 while l2_req_valid is low");
      end
      return;
    end
    if (credits_out >= CREDITS) begin
      fail($sformatf("L2 request for %h without a credit", l2_req_pa));
    end
    credits_out++;
    credit_due.push_back(hold_credits ? NEVER : cycle + l2_random.between(credit_delay_min, credit_delay_max));

    if (!l2_req_write) begin
      l2_reads++;
      if (l2_req_pa[5:0] != 0 || l2_req_be != 0 || l2_req_data != 0) begin
        fail($sformatf("L2 read pa=%h be=%h data=%h", l2_req_pa, l2_req_be, l2_req_data));
      end
      foreach (reads[i]) begin
        if (reads[i].id == l2_req_id || reads[i].line == l2_req_pa[41:6]
            || (reads[i].line[5:0] == l2_req_pa[11:6] && reads[i].way == l2_req_way)) begin
          fail($sformatf("L2 read id=%0d pa=%h way=%0d meets outstanding read id=%0d line=%h way=%0d",
                         l2_req_id, l2_req_pa, l2_req_way, reads[i].id, reads[i].line, reads[i].way));
        end
      end
      if (second_beat && (fill_now.id == l2_req_id || fill_now.line == l2_req_pa[41:6])) begin
        fail($sformatf("L2 read id=%0d pa=%h while beat 1 of id %0d is still due", l2_req_id, l2_req_pa,
                       fill_now.id));
      end
      read.id        = l2_req_id;
      read.line      = l2_req_pa[41:6];
      read.way       = l2_req_way;
      read.requested = cycle;
      read.due       = hold_fills ? NEVER : cycle + l2_random.between(fill_delay_min, fill_delay_max);
      read.episode   = -1;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 4; k++) begin
          read.beat[b][64*k +: 64] = l2_word({read.line, 1'(b), 2'(k)});
        end
      end
      reads.push_back(read);
      read_seen[read.line]     = cycle;
      read_seen_way[read.line] = int'(read.way);
      if (verbose) begin
        $display("TRACE %0d L2 read id=%0d line=%h way=%0d", cycle, read.id, read.line, read.way);
      end
      line_read(read.line, int'(read.way), cycle);
    end else begin
      l2_writes++;
      word = l2_req_pa[41:3];
      if (l2_req_pa[2:0] != 0 || l2_req_way != 0 || l2_req_id != 0 || l2_req_be == 0) begin
        fail($sformatf("L2 write pa=%h way=%0d id=%0d be=%h", l2_req_pa, l2_req_way, l2_req_id, l2_req_be));
      end
      for (int k = 0; k < 8; k++) begin
        if (!l2_req_be[k] && l2_req_data[8*k +: 8] != 8'd0) begin
          fail($sformatf("L2 write data %h has bytes outside be %h", l2_req_data, l2_req_be));
          break;
        end
      end
      if (verbose) begin
        $display("TRACE %0d L2 write word=%h be=%h", cycle, word, l2_req_be);
      end
      l2_memory[word]   = merge_bytes(l2_word(word), l2_req_data, l2_req_be);
      write_cycles[word] = cycle;
      ack_due.push_back(cycle + l2_random.between(1, 5));
    end
  endfunction

  function automatic void release_credits(int count);
    foreach (credit_due[i]) begin
      if (count > 0 && credit_due[i] == NEVER) begin
        credit_due[i] = cycle + 1;
        count--;
      end
    end
  endfunction

  // A store that lands for the line from its read to beat 0 may make the fill no-allocate
  function automatic bit fill_uncertain(read_t read);
    foreach (store_notes[i]) begin
      if (store_notes[i].word[38:3] == read.line && !store_notes[i].replayed
          && store_notes[i].accepted >= read.requested - 6 && store_notes[i].accepted <= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_l2();
    l2_req_credit = 1'b0;
    l2_store_ack  = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id    = 3'(idle_random.next());
    l2_fill_beat  = 1'(idle_random.next());
    l2_fill_data  = {4{idle_random.next()}};

    // credits
    foreach (credit_due[i]) begin
      if (credit_due[i] <= cycle) begin
        credit_due.delete(i);
        l2_req_credit   = 1'b1;
        credit_pulse_at = cycle;
        credits_out--;
        break;
      end
    end

    // acknowledgements
    foreach (ack_due[i]) begin
      if (ack_due[i] <= cycle) begin
        ack_due.delete(i);
        l2_store_ack = 1'b1;
        break;
      end
    end

    // fill beats
    if (second_beat) begin
      bit certain = !fill_uncertain(fill_now);

      l2_fill_valid     = 1'b1;
      l2_fill_id        = fill_now.id;
      l2_fill_beat      = 1'b1;
      l2_fill_data      = fill_now.beat[1];
      second_beat       = 1'b0;
      beat_kind[cycle]  = certain ? 1 : 2;
      if (!certain) begin
        beat_kind[cycle - 1] = 2;
      end
      line_filled(fill_now.line, int'(fill_now.way), certain, cycle);
      if (verbose) begin
        $display("TRACE %0d L2 fill done id=%0d line=%h way=%0d certain=%0d", cycle, fill_now.id, fill_now.line,
                 fill_now.way, certain);
      end
      fill_notes.push_back('{fill_now.first_beat, cycle, fill_now.line, int'(fill_now.way), certain});
      if (fill_notes.size() > 64) begin
        void'(fill_notes.pop_front());
      end
      if (fill_now.episode >= 0) begin
        episode_fill[fill_now.episode] = fill_notes[$];
      end
    end else begin
      foreach (reads[i]) begin
        if (reads[i].due <= cycle) begin
          fill_now            = reads[i];
          fill_now.first_beat = cycle;
          reads.delete(i);
          l2_fill_valid    = 1'b1;
          l2_fill_id       = fill_now.id;
          l2_fill_beat     = 1'b0;
          l2_fill_data     = fill_now.beat[0];
          second_beat      = 1'b1;
          beat_kind[cycle] = 1;
          break;
        end
      end
    end
  endfunction

  // Beat 0 of the held read of a line goes out in cycle at, or as soon after as the link is free
  function automatic bit schedule_fill(logic [35:0] line, longint at, int episode);
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        reads[i].due     = at;
        reads[i].episode = episode;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int read_way(logic [35:0] line);
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        return int'(reads[i].way);
      end
    end
    return -1;
  endfunction

  // L2 INVALIDATES
  typedef struct {
    int     set;
    int     way;
    longint target;
    longint accepted;
  } invalidate_t;

  invalidate_t invalidate_queue[$];
  invalidate_t invalidates_done[$];
  bit          inv_wait_ready = 1'b0;          // offer only in cycles with l2_inv_ready high

  // Loads accepted from n+2 on miss the line, and those of n and n+1 may still hit it
  function automatic void line_invalidated(int set, int way, longint at);
    foreach (copies[set][i]) begin
      if (copies[set][i].way == way && copies[set][i].gone == NEVER) begin
        copies[set][i].leaves = copies[set][i].leaves < at ? copies[set][i].leaves : at;
        copies[set][i].gone   = at + 2;
      end
    end
  endfunction

  function automatic void drive_invalidate();
    l2_inv_valid = 1'b0;
    l2_inv_set   = 6'(idle_random.next());
    l2_inv_way   = 2'(idle_random.next());
    if (!l2_inv_ready && (invalidates_done.size() == 0 || invalidates_done[$].accepted < cycle - 2)) begin
      fail("l2_inv_ready low out of reset and not within two cycles of an invalidate");
    end
    if (invalidate_queue.size() > 0 && invalidate_queue[0].target <= cycle && (l2_inv_ready || !inv_wait_ready)) begin
      l2_inv_valid = 1'b1;
      l2_inv_set   = 6'(invalidate_queue[0].set);
      l2_inv_way   = 2'(invalidate_queue[0].way);
      if (l2_inv_ready) begin
        invalidate_queue[0].accepted = cycle;
        invalidates_done.push_back(invalidate_queue.pop_front());
        line_invalidated(invalidates_done[$].set, invalidates_done[$].way, cycle);
        if (verbose) begin
          $display("TRACE %0d L2 invalidate set=%0d way=%0d", cycle, invalidates_done[$].set,
                   invalidates_done[$].way);
        end
      end
    end
  endfunction

  // TLB FILLS
  int     tlb_page = -1;
  longint tlb_accepted = -1;

  function automatic void drive_tlb();
    tlbf_valid = 1'b0;
    tlbf_vpn   = 36'(idle_random.next());
    tlbf_ppn   = 30'(idle_random.next());
    tlbf_attr  = 16'(idle_random.next());
    if (tlb_accepted >= 0) begin
      if (tlbf_ready && cycle > tlb_accepted) begin
        tlb_accepted = -1;
        mapped_at[tlb_page] = cycle;
        void'(pages_to_map.pop_front());
      end
      return;
    end
    if (pages_to_map.size() > 0) begin
      tlb_page   = pages_to_map[0];
      tlbf_valid = 1'b1;
      tlbf_vpn   = maps[tlb_page].vpn;
      tlbf_ppn   = maps[tlb_page].ppn;
      tlbf_attr  = {14'd0, maps[tlb_page].writable, maps[tlb_page].readable};
      if (tlbf_ready) begin
        tlb_accepted = cycle;
      end
    end
  endfunction

  // LOADS
  typedef enum int {
    PROBE_NONE,
    PROBE_FILL,                                // resident line in the fill's way, around the beats
    PROBE_INSTALL,                             // the line being filled, after its second beat
    PROBE_READBACK,                            // filled or stored words, read back
    PROBE_DRAIN,                               // same way and bank as a draining store
    PROBE_ROW,                                 // same row as a store lookup, other way
    PROBE_OTHER,                               // other bank, must hit
    PROBE_STORED,                              // the stored word around its acceptance
    PROBE_CLEAR,                               // same bank as a held store whose way is cleared
    PROBE_FIRST,                               // offered from the first cycle after a core reset
    PROBE_CLEARED                              // line named by an L2 invalidate, around its acceptance
  } probe_t;

  typedef struct {
    logic [47:0] va;
    logic [1:0]  size;
    logic        signed_load;
    longint      target;                       // first cycle to offer it
    probe_t      probe;
    int          episode;
    bit          pair;                         // shares bank and row with the other pipe
    int          tag;
  } load_t;

  typedef struct {
    load_t       request;
    longint      accepted;
    int          page;
    logic [41:0] pa;
  } flight_t;

  typedef struct {
    int          pipe;
    load_t       request;
    longint      accepted;
    logic        hit;
    logic [1:0]  cause;
    logic [63:0] data;
    view_t       view;
    int          way;                          // way of the line when it was sure
  } result_t;

  load_t   load_queue  [PIPES][$];
  flight_t load_flights[PIPES][$];
  result_t results[int];
  result_t probe_log[$];
  int      next_tag = 1;
  logic [47:0] ld0_va_at [longint];
  logic [1:0]  ld0_size_at [longint];
  int      loads_answered = 0;
  int      load_hits = 0;
  int      causes[4] = '{default: 0};
  int      must_conflicts = 0;
  int      strict_hits = 0;

  function automatic int queue_load(int pipe, logic [47:0] va, logic [1:0] size, logic signed_load,
                                    longint target, probe_t probe = PROBE_NONE, int episode = -1,
                                    bit pair = 1'b0);
    load_queue[pipe].push_back('{va, size, signed_load, target, probe, episode, pair, next_tag});
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic void drive_loads();
    for (int p = 0; p < PIPES; p++) begin
      if (load_queue[p].size() > 0 && load_queue[p][0].target <= cycle) begin
        load_t   request = load_queue[p][0];
        flight_t flight;

        load_valid[p]  = 1'b1;
        load_va[p]     = request.va;
        load_size[p]   = request.size;
        load_signed[p] = request.signed_load;
        if (load_ready[p]) begin
          flight.request  = request;
          flight.accepted = cycle;
          flight.page     = page_at(request.va);
          flight.pa       = flight.page >= 0 ? physical(flight.page, request.va) : '0;
          load_flights[p].push_back(flight);
          void'(load_queue[p].pop_front());
          if (p == 0) begin
            ld0_va_at[cycle]   = request.va;
            ld0_size_at[cycle] = request.size;
          end
        end
      end else begin
        load_valid[p]  = 1'b0;
        load_va[p]     = 48'(idle_random.next());
        load_size[p]   = 2'(idle_random.next());
        load_signed[p] = 1'(idle_random.next());
      end
    end
  endfunction

  // Bank taken in the load's A cycle: 2 surely, 1 perhaps, 0 not. A load
  // accepted in cycle n is in A in n+1, and a beat on the pins in cycle m is
  // registered and written into all four banks in m+1, so the loads accepted
  // in the cycles of the two beats replay.
  function automatic int bank_taken(int pipe, logic [47:0] va, longint at);
    if (beat_kind.exists(at) && beat_kind[at] == 1) begin
      return 2;
    end
    if (pipe == 1 && ld0_va_at.exists(at) && ld0_va_at[at][4:3] == va[4:3]
        && ld0_va_at[at][11:5] != va[11:5]) begin
      return 2;
    end
    if (beat_kind.exists(at) || store_on_bank(va[4:3], at)) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_load(int pipe, flight_t flight);
    load_t       request = flight.request;
    longint      at = flight.accepted;
    logic        hit = resp_hit[pipe];
    logic [1:0]  cause = resp_cause[pipe];
    logic [63:0] data = resp_data[pipe];
    string       what;
    result_t     result;
    view_t       view;
    int          taken;
    bit          covered;
    bit          ok;

    what = $sformatf("ld%0d va=%h size=%0d accepted in %0d", pipe, request.va, request.size, at);
    if (request.probe != PROBE_NONE) begin
      what = {what, " ", request.probe.name()};
    end
    if (request.episode >= 0 && episode_fill.exists(request.episode)) begin
      what = {what, $sformatf(" (A cycle %0d, beats in %0d and %0d)", at + 1,
                              episode_fill[request.episode].first_beat, episode_fill[request.episode].last_beat)};
    end
    if (pipe == 1 && ld0_va_at.exists(at)) begin
      what = {what, $sformatf(" beside ld0 va=%h size=%0d", ld0_va_at[at], ld0_size_at[at])};
    end
    loads_answered++;
    if (hit == resp_replay[pipe]) begin
      fail($sformatf("%s: hit=%0d replay=%0d", what, hit, resp_replay[pipe]));
      return;
    end
    if (hit) begin
      load_hits++;
    end else begin
      causes[cause]++;
    end
    if (hit && cause != 0) begin
      fail($sformatf("%s: hit with cause %0d", what, cause));
    end
    if (!hit && data != 0) begin
      fail($sformatf("%s: replay with data %h", what, data));
    end

    view  = ABSENT;
    taken = 0;
    if (!aligned(request.va, request.size)) begin
      ok = !hit && cause == 3;
    end else if (translated(flight.page, at) == 0) begin
      ok = !hit && cause == 0;
    end else if (translated(flight.page, at) == 1 && !hit && cause == 0) begin
      ok = 1'b1;
    end else if (!maps[flight.page].readable) begin
      ok = !hit && cause == 3;
    end else begin
      view    = line_view(flight.pa[41:6], at);
      taken   = bank_taken(pipe, request.va, at);
      covered = store_covered(flight.pa[41:3], at);
      if (hit) begin
        ok = view == UNSURE || covered || (view == RESIDENT && taken != 2);
      end else if (cause == 1) begin
        ok = view != RESIDENT;
      end else if (cause == 2) begin
        ok = view != RESIDENT || taken != 0;
      end else begin
        ok = 1'b0;
      end
      if (view == RESIDENT && taken == 0 && !covered) begin
        strict_hits++;
      end
      if (view == RESIDENT && taken == 2 && !covered) begin
        must_conflicts++;
      end
    end
    if (!ok) begin
      fail($sformatf("%s: got %s cause %0d, line %s, bank %s%s", what, hit ? "hit" : "replay", cause,
                     view.name(), taken == 2 ? "taken" : taken == 1 ? "perhaps taken" : "free",
                     taken == 2 ? " (interface: the load must replay with conflict)" :
                     view == RESIDENT && taken == 0 ? " (interface: the load must hit)" : ""));
    end
    if (hit) begin
      logic [63:0] expected;

      expected = extract_load(reference_word(flight.pa[41:3]), request.va[2:0], request.size, request.signed_load);
      if (data !== expected) begin
        fail($sformatf("%s: data %h, expected %h (word %h of pa %h)", what, data, expected,
                       reference_word(flight.pa[41:3]), flight.pa));
      end
    end

    // A line miss may have allocated a miss whose victim is not known until its read
    if (!hit && cause == 1 && !read_open(flight.pa[41:6]) && last_fill_of(flight.pa[41:6]) < at - 1) begin
      open_window(flight.pa[41:6], at + 1);
    end

    result = '{pipe, request, at, hit, cause, data, view, copy_way(flight.pa[41:6], at)};
    results[request.tag] = result;
    if (request.probe != PROBE_NONE) begin
      probe_log.push_back(result);
    end
  endfunction

  function automatic void take_load_responses();
    for (int p = 0; p < PIPES; p++) begin
      bit due = load_flights[p].size() > 0 && load_flights[p][0].accepted + LATENCY == cycle;

      if (resp_valid[p] && due) begin
        check_load(p, load_flights[p].pop_front());
      end else if (resp_valid[p]) begin
        fail($sformatf("ld%0d response with no load accepted 4 cycles before", p));
      end else if (due) begin
        fail($sformatf("ld%0d load va=%h accepted in %0d got no response in %0d", p,
                       load_flights[p][0].request.va, load_flights[p][0].accepted, cycle));
        void'(load_flights[p].pop_front());
      end else if (resp_hit[p] || resp_replay[p] || resp_cause[p] != 0 || resp_data[p] != 0) begin
        fail($sformatf("ld%0d response fields not 0 while resp_valid is low", p));
      end
    end
  endfunction

  // STORES
  typedef struct {
    logic [47:0] va;
    logic [63:0] data;
    logic [7:0]  be;
    longint      target;
    longint      accepted;
    int          tag;
  } store_t;

  store_t store_queue[$];
  store_t store_flights[$];
  longint store_accepted_at[int];
  int     stores_taken = 0;
  longint ready_low[$];                        // cycles with ld1_req_ready low

  function automatic int queue_store(logic [47:0] va, logic [63:0] data, logic [7:0] be, longint target);
    store_queue.push_back('{va, data, be, target, -1, next_tag});
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic void drive_store();
    if (store_queue.size() > 0 && store_queue[0].target <= cycle) begin
      st_req_valid = 1'b1;
      st_req_va    = store_queue[0].va;
      st_req_data  = store_queue[0].data;
      st_req_be    = store_queue[0].be;
      if (st_req_ready) begin
        int          page = page_at(st_req_va);
        logic [41:0] pa = page >= 0 ? physical(page, st_req_va) : '0;

        store_queue[0].accepted = cycle;
        store_flights.push_back(store_queue[0]);
        store_accepted_at[store_queue[0].tag] = cycle;
        store_notes.push_back('{pa[41:3], st_req_be, st_req_data, cycle, 1'b0, 1'b0, NEVER});
        if (verbose) begin
          $display("TRACE %0d store line=%h word=%h be=%h", cycle, pa[41:6], pa[41:3], st_req_be);
        end
        void'(store_queue.pop_front());
      end
    end else begin
      st_req_valid = 1'b0;
      st_req_va    = 48'(idle_random.next());
      st_req_data  = idle_random.next();
      st_req_be    = 8'(idle_random.next());
    end
  endfunction

  function automatic void take_store_response();
    store_t     store;
    int         page;
    int         mapped;
    bit         replay_expected;
    logic [1:0] cause_expected;
    bit         due = store_flights.size() > 0 && store_flights[0].accepted + LATENCY == cycle;

    if (!st_resp_valid && !due) begin
      return;
    end
    if (!(st_resp_valid && due)) begin
      fail($sformatf("store response %0d, store due %0d", st_resp_valid, due));
      if (due) begin
        void'(store_flights.pop_front());
      end
      return;
    end

    store           = store_flights.pop_front();
    page            = page_at(store.va);
    mapped          = translated(page, store.accepted);
    replay_expected = store.be == 0 || mapped == 0 || !maps[page].writable;
    cause_expected  = store.be == 0 || (mapped != 0 && !maps[page].writable) ? 2'd3 : 2'd0;
    if (store.be != 0 && mapped == 1 && st_resp_replay && st_resp_cause == 0) begin
      replay_expected = 1'b1;
      cause_expected  = 2'd0;
    end
    if (st_resp_replay != replay_expected || st_resp_cause != (st_resp_replay ? cause_expected : 2'd0)) begin
      fail($sformatf("store va=%h be=%h accepted in %0d: replay %0d cause %0d", store.va, store.be,
                     store.accepted, st_resp_replay, st_resp_cause));
    end
    foreach (store_notes[i]) begin
      if (store_notes[i].accepted == store.accepted) begin
        store_notes[i].answered = 1'b1;
        store_notes[i].replayed = st_resp_replay;
        if (!st_resp_replay) begin
          reference[store_notes[i].word] = merge_bytes(reference_word(store_notes[i].word),
                                                       store_notes[i].data, store_notes[i].be);
          stores_taken++;
        end
      end
    end
  endfunction

  // st_sb_empty high in cycle c clears every store accepted before c
  function automatic void note_store_empty();
    if (!st_sb_empty) begin
      return;
    end
    for (int i = store_notes.size() - 1; i >= 0; i--) begin
      if (store_notes[i].accepted < cycle && store_notes[i].gone == NEVER) begin
        store_notes[i].gone = cycle;
      end
      if (store_notes[i].gone < cycle - 64 && store_notes[i].answered) begin
        store_notes.delete(i);
      end
    end
  endfunction

  // Records that no load in flight can still need
  function automatic void prune_history();
    int     old_tags[$];
    longint old_cycles[$];

    prune_lines();
    foreach (results[tag]) begin
      if (tag < next_tag - 4096) begin
        old_tags.push_back(tag);
      end
    end
    foreach (old_tags[i]) begin
      results.delete(old_tags[i]);
    end
    foreach (ld0_va_at[c]) begin
      if (c < cycle - 16) begin
        old_cycles.push_back(c);
      end
    end
    foreach (old_cycles[i]) begin
      ld0_va_at.delete(old_cycles[i]);
      ld0_size_at.delete(old_cycles[i]);
    end
    old_cycles.delete();
    foreach (beat_kind[c]) begin
      if (c < cycle - 64) begin
        old_cycles.push_back(c);
      end
    end
    foreach (old_cycles[i]) begin
      beat_kind.delete(old_cycles[i]);
    end
  endfunction

  // CORE RESET
  // core_rst_n goes low for the cycles reset_at to reset_at + reset_length - 1, and cycle 1 after the
  // reset is the first with it sampled high. The L2 end is reset in the same cycles, so the bench's L2
  // drops its reads, credits, acknowledgements and a fill half sent, and a request on the pins in
  // reset_at is not taken. Stores that the L2 had not taken are lost, so every load after the reset
  // must see what the L2 holds.
  longint reset_at     = NEVER;
  int     reset_length = 1;
  longint reset_start  = -1;
  bit     resetting    = 1'b0;
  int     reset_rise   = 0;                    // cycle after the reset in which the ready outputs rose
  int     resets_done  = 0;

  // Pins of the first reset cycle that a run sets in place of noise
  int          reset_credit_pin  = -1;         // l2_req_credit, or -1 for noise
  bit          reset_beat_on     = 1'b0;       // a beat of the read of reset_beat_line
  logic [35:0] reset_beat_line;
  bit          reset_beat_number;
  longint      reset_beat_at     = -1;
  longint      reset_beat_first  = -1;         // beat 0 of that read, if it went before the reset

  // Inputs that the block ignores while core_rst_n is sampled low carry noise there
  function automatic void drive_reset_noise();
    l2_req_credit = 1'(idle_random.next());
    l2_store_ack  = 1'(idle_random.next());
    l2_fill_valid = 1'(idle_random.next());
    l2_fill_id    = 3'(idle_random.next());
    l2_fill_beat  = 1'(idle_random.next());
    l2_fill_data  = {4{idle_random.next()}};
    l2_inv_valid  = 1'(idle_random.next());
    l2_inv_set    = 6'(idle_random.next());
    l2_inv_way    = 2'(idle_random.next());
  endfunction

  function automatic void drive_reset_pins();
    read_t read;
    bit    found = 1'b0;

    if (reset_credit_pin >= 0) begin
      l2_req_credit    = 1'(reset_credit_pin);
      reset_credit_pin = -1;
    end
    if (!reset_beat_on) begin
      return;
    end
    reset_beat_on    = 1'b0;
    reset_beat_first = -1;
    if (second_beat && fill_now.line == reset_beat_line) begin
      read             = fill_now;
      found            = 1'b1;
      reset_beat_first = fill_now.first_beat;
    end
    foreach (reads[i]) begin
      if (reads[i].line == reset_beat_line) begin
        read  = reads[i];
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no read of line %h outstanding for a beat in the reset cycle", reset_beat_line));
      return;
    end
    l2_fill_valid = 1'b1;
    l2_fill_id    = read.id;
    l2_fill_beat  = reset_beat_number;
    l2_fill_data  = read.beat[reset_beat_number];
    reset_beat_at = cycle;
    if (verbose) begin
      $display("TRACE %0d beat %0d of id %0d for line %h in the reset cycle", cycle, reset_beat_number, read.id,
               read.line);
    end
  endfunction

  function automatic void drive_quiet_l2();
    l2_req_credit = 1'b0;
    l2_store_ack  = 1'b0;
    l2_fill_valid = 1'b0;
    l2_inv_valid  = 1'b0;
  endfunction

  function automatic void begin_reset();
    core_rst_n  = 1'b0;
    resetting   = 1'b1;
    running     = 1'b0;
    reset_start = cycle;
    reset_at    = NEVER;
    for (int p = 0; p < PIPES; p++) begin
      load_valid[p] = 1'b0;
      load_flights[p].delete();
    end
    st_req_valid = 1'b0;
    tlbf_valid   = 1'b0;
    drive_reset_noise();
    drive_reset_pins();
    if (verbose) begin
      $display("TRACE %0d core reset for %0d cycles", cycle, reset_length);
    end

    // Dropped at both ends
    store_flights.delete();
    store_notes.delete();
    reads.delete();
    second_beat = 1'b0;
    credit_due.delete();
    credits_out = 0;
    ack_due.delete();
    invalidate_queue.delete();
    tlb_accepted = -1;
    pages_to_map.delete();
    mapped_at.delete();
    ready_low.delete();
    beat_kind.delete();
    ld0_va_at.delete();
    ld0_size_at.delete();
    for (int set = 0; set < 64; set++) begin
      copies[set].delete();
      set_windows[set].delete();
    end
    windows.delete();
    reference.delete();
    foreach (l2_memory[word]) begin
      reference[word] = l2_memory[word];
    end
  endfunction

  // Every valid and ready output is low from the first edge of the reset until the ready outputs rise
  // together, st_sb_empty is high, and the response and request fields are 0.
  function automatic void step_reset();
    longint after = cycle - (reset_start + reset_length - 1);
    bit     ready[5];
    int     high = 0;

    ready = '{load_ready[0], load_ready[1], st_req_ready, l2_inv_ready, tlbf_ready};
    foreach (ready[i]) begin
      high += ready[i];
    end
    if (high > 0) begin
      if (high != 5) begin
        fail($sformatf("ready outputs rose apart in cycle %0d after the reset: ld0 %0d ld1 %0d st %0d inv %0d tlbf %0d",
                       after, ready[0], ready[1], ready[2], ready[3], ready[4]));
      end
      if (after < 65 || after > 72) begin
        fail($sformatf("ready outputs rose in cycle %0d after the reset, not in 65 to 72", after));
      end
      reset_rise = int'(after);
      resetting  = 1'b0;
      running    = 1'b1;
      resets_done++;
      drive_quiet_l2();
      return;
    end

    if (cycle > reset_start) begin
      for (int p = 0; p < PIPES; p++) begin
        if (resp_valid[p] || resp_hit[p] || resp_replay[p] || resp_cause[p] != 0 || resp_data[p] != 0) begin
          fail($sformatf("ld%0d response output not 0 in cycle %0d after the reset", p, after));
        end
      end
      if (st_resp_valid || st_resp_replay || st_resp_cause != 0) begin
        fail($sformatf("store response output not 0 in cycle %0d after the reset", after));
      end
      if (!st_sb_empty) begin
        fail($sformatf("st_sb_empty low in cycle %0d after the reset", after));
      end
      if (l2_req_valid || l2_req_write || l2_req_pa != 0 || l2_req_way != 0 || l2_req_id != 0 || l2_req_data != 0
          || l2_req_be != 0) begin
        fail($sformatf("L2 request output not 0 in cycle %0d after the reset", after));
      end
    end

    if (after < 1) begin
      drive_reset_noise();
      return;
    end
    core_rst_n = 1'b1;
    drive_quiet_l2();
    drive_loads();
    drive_store();
  endfunction

  // CYCLE STEP
  // At each falling edge the outputs of the cycle are read and the inputs
  // that its closing rising edge samples are set.
  always @(negedge core_clk) begin
    step();
  end

  function automatic void step();
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (loads queued %0d %0d, stores %0d, reads %0d, credits out %0d)",
                     test_name, watchdog, load_queue[0].size(), load_queue[1].size(), store_queue.size(),
                     reads.size(), credits_out));
      finish_run();
    end
    if (resetting) begin
      step_reset();
      if (resetting) begin
        return;
      end
    end
    if (!running) begin
      return;
    end

    take_load_responses();
    take_store_response();
    note_store_empty();
    if (!load_ready[1]) begin
      if (store_notes.size() == 0 || store_notes[$].accepted < cycle - 64) begin
        fail("ld1_req_ready low with no store accepted in the last 64 cycles");
      end
      ready_low.push_back(cycle);
      if (ready_low.size() > 256) begin
        void'(ready_low.pop_front());
      end
    end
    if (!load_ready[0]) begin
      fail("ld0_req_ready low out of reset");
    end
    if (cycle == reset_at) begin
      begin_reset();
      return;
    end
    take_l2_request();
    drive_l2();
    drive_tlb();
    drive_invalidate();
    drive_loads();
    drive_store();
    if (cycle % 128 == 0) begin
      prune_history();
    end
  endfunction

  // COMMON TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The cycle whose inputs the next falling edge sets
  function automatic longint next_cycle();
    return cycle + 1;
  endfunction

  task automatic start_block();
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8) @(negedge core_clk);
    ahb_hresetn = 1'b1;
    core_rst_n  = 1'b1;
    repeat (100) begin
      @(negedge core_clk);
      if (load_ready[0]) begin
        break;
      end
    end
    if (!load_ready[0]) begin
      fail("ld0_req_ready still low 100 cycles after reset");
    end
    running = 1'b1;
    @(posedge core_clk);
  endtask

  task automatic map_pages(int list[$]);
    foreach (list[i]) begin
      pages_to_map.push_back(list[i]);
    end
    while (pages_to_map.size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_load(int tag, output result_t result);
    while (!results.exists(tag)) begin
      @(posedge core_clk);
    end
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic wait_loads_done();
    while (load_queue[0].size() > 0 || load_queue[1].size() > 0
           || load_flights[0].size() > 0 || load_flights[1].size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_reads_done();
    while (reads.size() > 0 || second_beat) begin
      @(posedge core_clk);
    end
    wait_cycles(3);
  endtask

  // Stores drained, acknowledged and every credit home
  task automatic fence();
    hold_credits = 1'b0;
    release_credits(CREDITS);
    wait_cycles(2);
    while (store_queue.size() > 0 || store_flights.size() > 0 || !st_sb_empty || credits_out > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
  endtask

  // AHB-LITE READS
  // A core-domain register is read by one NONSEQ transfer, driven after a falling edge of fabric_clk
  localparam logic [31:0] CACHE_STATUS = 32'h14;

  task automatic read_register(logic [31:0] offset, output logic [31:0] value);
    int waits = 0;

    @(negedge fabric_clk);
    while (!ahb_hreadyout && waits < 16) begin
      @(negedge fabric_clk);
      waits++;
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = offset;
    ahb_htrans = 2'b10;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    waits      = 0;
    while (!ahb_hreadyout && waits < 16) begin
      @(negedge fabric_clk);
      waits++;
    end
    value = ahb_hrdata;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("AHB-Lite read of offset %h: hreadyout %0d hresp %0d after %0d wait cycles", offset,
                     ahb_hreadyout, ahb_hresp, waits));
    end
  endtask

  // A line is loaded until it hits, with fills answered by the L2 on their own
  task automatic load_until_hit(logic [47:0] va, int pipe = 0);
    result_t result;
    int      tag;

    for (int attempt = 0; attempt < 40; attempt++) begin
      tag = queue_load(pipe, va, 2'd3, 1'b0, next_cycle());
      wait_load(tag, result);
      if (result.hit) begin
        return;
      end
      wait_cycles(4);
    end
    fail($sformatf("load of %h did not hit in 40 attempts", va));
  endtask

  // Lines of one set are missed back to back, so that each takes its own way
  task automatic install_set(int page_list[$], int set);
    int tags[$];
    result_t result;

    foreach (page_list[i]) begin
      tags.push_back(queue_load(0, address(page_list[i], set, i), 2'd3, 1'b0, next_cycle()));
    end
    foreach (tags[i]) begin
      wait_load(tags[i], result);
    end
    wait_reads_done();
    foreach (page_list[i]) begin
      load_until_hit(address(page_list[i], set, 0));
    end
  endtask

  function automatic int resident_page(int page_list[$], int set, int way);
    foreach (page_list[i]) begin
      if (copy_way(line_at(page_list[i], set), cycle) == way) begin
        return page_list[i];
      end
    end
    return -1;
  endfunction

  task automatic check_ways(int page_list[$], int sets[$]);
    foreach (sets[s]) begin
      for (int w = 0; w < 4; w++) begin
        if (resident_page(page_list, sets[s], w) < 0) begin
          fail($sformatf("set %0d has no bench line in way %0d after four misses", sets[s], w));
        end
      end
    end
  endtask

  // Every word of the given lines, two a cycle on different banks
  task automatic read_back(int page_list[$], int sets[$]);
    foreach (sets[s]) begin
      foreach (page_list[i]) begin
        for (int k = 0; k < 8; k += 2) begin
          void'(queue_load(0, address(page_list[i], sets[s], k), 2'd3, 1'b0, next_cycle(), PROBE_READBACK));
          void'(queue_load(1, address(page_list[i], sets[s], k + 1), 2'd3, 1'b0, next_cycle(), PROBE_READBACK));
        end
      end
    end
    wait_loads_done();
  endtask

  // RANDOM LOAD SHAPE
  // Mostly whole words, which show every byte of a stale read
  function automatic void shape(output logic [1:0] size, output logic [2:0] offset, output logic signed_load);
    size        = stimulus.chance(70) ? 2'd3 : 2'(stimulus.below(3));
    offset      = 3'(stimulus.below(8)) & ~3'((1 << size) - 1);
    signed_load = stimulus.chance(30);
  endfunction

  // FILL EPISODES
  int warm_pages[$];
  int warm_sets[$]  = '{2, 3, 4, 5, 6, 7, 8, 9};
  int fill_pages[$];
  int fill_sets[$]  = '{40, 41, 42, 43, 44, 45, 46, 47};
  int slot_count = 0;

  task automatic warm_up(int fill_page_count);
    int list[$];

    for (int i = 0; i < 4; i++) begin
      warm_pages.push_back(new_page());
    end
    for (int i = 0; i < fill_page_count; i++) begin
      fill_pages.push_back(new_page());
    end
    list = warm_pages;
    foreach (fill_pages[i]) begin
      list.push_back(fill_pages[i]);
    end
    map_pages(list);
    foreach (warm_sets[s]) begin
      install_set(warm_pages, warm_sets[s]);
    end
    check_ways(warm_pages, warm_sets);
  endtask

  // Misses a new line of a fill set and holds its fill; returns the line's page and way
  task automatic start_fill(int episode, output int page, output int set, output int way);
    result_t result;
    int      tag;

    set  = fill_sets[episode % fill_sets.size()];
    page = -1;
    for (int i = 0; i < fill_pages.size(); i++) begin
      int candidate = fill_pages[(episode / fill_sets.size() + i) % fill_pages.size()];
      if (line_view(line_at(candidate, set), cycle) == ABSENT) begin
        page = candidate;
        break;
      end
    end
    if (page < 0) begin
      fail($sformatf("no absent line left in set %0d", set));
      page = fill_pages[0];
    end

    way = -1;
    for (int attempt = 0; attempt < 20 && way < 0; attempt++) begin
      tag = queue_load(0, address(page, set, 0), 2'd3, 1'b0, next_cycle());
      wait_load(tag, result);
      repeat (16) begin
        way = read_way(line_at(page, set));
        if (way >= 0) begin
          break;
        end
        @(posedge core_clk);
      end
    end
    if (way < 0) begin
      fail($sformatf("no L2 read for line %h", line_at(page, set)));
    end
  endtask

  // FILL BEATS AGAINST LOADS ON THEIR WAY
  // Loads hit lines of other sets in the fill's way. Cells are counted per
  // beat, offset (the load's A cycle less the beat's arrival, -3 to +3), bank
  // and way.
  int fill_cells   [2][7][4][4];
  int planned_cells[2][7][4][4];
  int fill_pipes   [2][2][7];
  int fill_pairs   [2][7];
  int fill_outcome [2][7][3];                  // hit, conflict, other
  int fill_episodes = 0;

  function automatic int cell_cost(int t, int bank, int way);
    int cost = 0;

    cost += (t >= -3 && t <= 3) ? planned_cells[0][t + 3][bank][way] : 8;
    cost += (t - 1 >= -3 && t - 1 <= 3) ? planned_cells[1][t + 2][bank][way] : 8;
    return cost;
  endfunction

  function automatic void plan_cell(int t, int bank, int way);
    if (t >= -3 && t <= 3) begin
      planned_cells[0][t + 3][bank][way]++;
    end
    if (t - 1 >= -3 && t - 1 <= 3) begin
      planned_cells[1][t + 2][bank][way]++;
    end
  endfunction

  function automatic logic [47:0] way_address(int way, int bank, int set_index, output int set);
    int page;

    set  = warm_sets[set_index % warm_sets.size()];
    page = resident_page(warm_pages, set, way);
    if (page < 0) begin
      fail($sformatf("no resident line in set %0d way %0d", set, way));
      page = warm_pages[0];
    end
    return address(page, set, 4 * stimulus.below(2) + bank, 0);
  endfunction

  task automatic fill_episode(int episode);
    int     page;
    int     set;
    int     way;
    longint first_beat;

    start_fill(episode, page, set, way);
    if (way < 0) begin
      return;
    end
    first_beat = next_cycle() + 6;
    void'(schedule_fill(line_at(page, set), first_beat, episode));

    // A cycles first_beat-3 to first_beat+4, accepted one cycle before
    for (int t = -3; t <= 4; t++) begin
      int         bank[2];
      int         best;
      int         row_set;
      logic [47:0] va[2];
      logic [1:0] size;
      logic [2:0] offset;
      logic       signed_load;
      bit         pair;

      pair = (episode + t) % 3 == 0;
      for (int p = 0; p < 2; p++) begin
        best = 1 << 30;
        for (int j = 0; j < 4; j++) begin
          int b = (j + episode + t + p) % 4;
          if (p == 1 && b == bank[0]) begin
            continue;
          end
          if (cell_cost(t, b, way) < best) begin
            best    = cell_cost(t, b, way);
            bank[p] = b;
          end
        end
        if (p == 1 && pair) begin
          bank[1] = bank[0];
        end
        plan_cell(t, bank[p], way);
      end

      va[0] = way_address(way, bank[0], slot_count, row_set);
      slot_count++;
      if (pair) begin
        int other = resident_page(warm_pages, row_set, (way + stimulus.below(4)) % 4);
        va[1] = {maps[other].vpn, va[0][11:3], 3'd0};
      end else begin
        va[1] = way_address(way, bank[1], slot_count, row_set);
        slot_count++;
      end
      for (int p = 0; p < 2; p++) begin
        shape(size, offset, signed_load);
        void'(queue_load(p, {va[p][47:3], offset}, size, signed_load, first_beat + t - 1,
                         PROBE_FILL, episode, pair));
      end
    end

    wait_reads_done();
    wait_loads_done();
    fill_episodes++;

    // Every word of the new line, where a lost beat shows
    for (int k = 0; k < 8; k += 2) begin
      void'(queue_load(0, address(page, set, k), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
      void'(queue_load(1, address(page, set, k + 1), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
    end
    wait_loads_done();
    count_fill_probes(episode, way);
  endtask

  function automatic void count_fill_probes(int episode, int way);
    fill_note_t note;

    if (!episode_fill.exists(episode)) begin
      fail($sformatf("fill of episode %0d was not sent", episode));
      return;
    end
    note = episode_fill[episode];
    foreach (probe_log[i]) begin
      result_t r = probe_log[i];
      longint  a_cycle = r.accepted + 1;

      if (r.request.episode != episode || r.request.probe != PROBE_FILL) begin
        continue;
      end
      if (r.view != RESIDENT || r.way != way) begin
        continue;
      end
      for (int beat = 0; beat < 2; beat++) begin
        longint offset = a_cycle - (beat == 0 ? note.first_beat : note.last_beat);
        if (offset >= -3 && offset <= 3) begin
          fill_cells[beat][offset + 3][r.request.va[4:3]][way]++;
          fill_pipes[r.pipe][beat][offset + 3]++;
          if (r.request.pair) begin
            fill_pairs[beat][offset + 3]++;
          end
          fill_outcome[beat][offset + 3][r.hit ? 0 : r.cause == 2 ? 1 : 2]++;
        end
      end
    end
    probe_log.delete();
  endfunction

  function automatic bit fill_covered();
    for (int beat = 0; beat < 2; beat++) begin
      for (int o = 0; o < 7; o++) begin
        if (fill_pairs[beat][o] == 0 || fill_pipes[0][beat][o] == 0 || fill_pipes[1][beat][o] == 0) begin
          return 1'b0;
        end
        for (int b = 0; b < 4; b++) begin
          for (int w = 0; w < 4; w++) begin
            if (fill_cells[beat][o][b][w] == 0) begin
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic run_fill_collision();
    warm_up(6);
    hold_fills = 1'b1;
    for (int e = 0; e < 128 && !(fill_covered() && e >= 48); e++) begin
      fill_episode(e);
      if (e % 16 == 15) begin
        read_back(warm_pages, warm_sets);
      end
    end
    read_back(warm_pages, warm_sets);
    report_fill();
  endtask

  function automatic void report_fill();
    int missing = 0;

    $display("CASE fill_collision episodes=%0d", fill_episodes);
    for (int beat = 0; beat < 2; beat++) begin
      for (int o = 0; o < 7; o++) begin
        int cells = 0;
        int loads = 0;

        for (int b = 0; b < 4; b++) begin
          for (int w = 0; w < 4; w++) begin
            cells += fill_cells[beat][o][b][w] > 0;
            loads += fill_cells[beat][o][b][w];
          end
        end
        missing += 16 - cells;
        $display("CASE fill beat=%0d offset=%0d loads=%0d bank_way_cells=%0d/16 ld0=%0d ld1=%0d pairs=%0d hit=%0d conflict=%0d other=%0d",
                 beat, o - 3, loads, cells, fill_pipes[0][beat][o], fill_pipes[1][beat][o], fill_pairs[beat][o],
                 fill_outcome[beat][o][0], fill_outcome[beat][o][1], fill_outcome[beat][o][2]);
        if (fill_pipes[0][beat][o] == 0 || fill_pipes[1][beat][o] == 0 || fill_pairs[beat][o] == 0) begin
          fail($sformatf("fill case beat %0d offset %0d not reached on both pipes and as a pair", beat, o - 3));
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          $display("CASE fill collision beat=%0d bank=%0d way=%0d loads=%0d", beat, b, w, fill_cells[beat][3][b][w]);
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("fill case: %0d of 224 beat, offset, bank and way cells not reached", missing));
    end
    if (fill_outcome[0][4][0] != 0 || fill_outcome[0][5][0] != 0 || fill_outcome[1][3][0] != 0
        || fill_outcome[1][4][0] != 0) begin
      fail("fill case: a load in a beat's write cycle hit");
    end
  endfunction

  // LOADS TO THE NEW LINE AFTER ITS SECOND BEAT
  int install_counts [7][3];                   // per cycle after beat 1: hit, line miss, conflict
  int install_pipes  [2][7];
  int install_ways   [4] = '{default: 0};      // hits two cycles after beat 1, by way
  int install_episodes = 0;

  task automatic install_episode(int episode);
    int     page;
    int     set;
    int     way;
    longint first_beat;

    start_fill(episode, page, set, way);
    if (way < 0) begin
      return;
    end
    first_beat = next_cycle() + 4;
    void'(schedule_fill(line_at(page, set), first_beat, episode));
    for (int k = 0; k <= 6; k++) begin
      int word = (2 * k + episode) % 8;
      void'(queue_load(episode % 2, address(page, set, word), 2'd3, 1'b0, first_beat + 1 + k,
                       PROBE_INSTALL, episode));
      void'(queue_load(1 - episode % 2, address(page, set, (word + 1) % 8), 2'd3, 1'b0, first_beat + 1 + k,
                       PROBE_INSTALL, episode));
    end
    wait_reads_done();
    wait_loads_done();
    install_episodes++;
    count_install_probes(episode, way);
  endtask

  function automatic void count_install_probes(int episode, int way);
    fill_note_t note;

    if (!episode_fill.exists(episode)) begin
      fail($sformatf("fill of episode %0d was not sent", episode));
      return;
    end
    note = episode_fill[episode];
    foreach (probe_log[i]) begin
      result_t r = probe_log[i];
      longint  k = r.accepted - note.last_beat;

      if (r.request.episode != episode || r.request.probe != PROBE_INSTALL || k < 0 || k > 6) begin
        continue;
      end
      install_counts[k][r.hit ? 0 : r.cause == 1 ? 1 : 2]++;
      install_pipes[r.pipe][k]++;
      if (k == 2 && r.hit) begin
        install_ways[way]++;
      end
      // Before the line is installed the miss is still outstanding, so a replay names the line miss. A
      // conflict here means the load read the new tag while beat 1 still held its bank.
      if (!r.hit && k < 2 && r.cause != 1) begin
        fail($sformatf("load %0d cycles after beat 1 replayed with cause %0d, not line miss (interface: a load before the install hits by bypass or replays with line miss)",
                       k, r.cause));
      end else if (!r.hit && r.cause != 1 && r.cause != 2) begin
        fail($sformatf("load %0d cycles after beat 1 replayed with cause %0d", k, r.cause));
      end
    end
    probe_log.delete();
  endfunction

  function automatic bit install_covered();
    for (int k = 0; k < 7; k++) begin
      if (install_pipes[0][k] == 0 || install_pipes[1][k] == 0) begin
        return 1'b0;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (install_ways[w] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_install();
    warm_up(6);
    hold_fills = 1'b1;
    for (int e = 0; e < 64 && !(install_covered() && e >= 16); e++) begin
      install_episode(e);
    end
    read_back(warm_pages, warm_sets);
    $display("CASE install episodes=%0d", install_episodes);
    for (int k = 0; k < 7; k++) begin
      $display("CASE install cycles_after_beat1=%0d hit=%0d line_miss=%0d conflict=%0d ld0=%0d ld1=%0d",
               k, install_counts[k][0], install_counts[k][1], install_counts[k][2],
               install_pipes[0][k], install_pipes[1][k]);
      if (install_pipes[0][k] == 0 || install_pipes[1][k] == 0) begin
        fail($sformatf("install case %0d cycles after beat 1 not reached on both pipes", k));
      end
      if (k >= 2 && install_counts[k][0] != install_pipes[0][k] + install_pipes[1][k]) begin
        fail($sformatf("install case: a load %0d cycles after beat 1 did not hit", k));
      end
    end
    for (int w = 0; w < 4; w++) begin
      $display("CASE install way=%0d hits_two_after=%0d", w, install_ways[w]);
      if (install_ways[w] == 0) begin
        fail($sformatf("install case: no fill of way %0d was loaded two cycles after beat 1", w));
      end
    end
  endtask

  // STORE LOOKUPS AND DRAIN WRITES AGAINST LOADS ON THEIR WAY AND BANK
  int drain_cells  [4][7];                     // way, load A cycle less the drain's L2 write, -3 to +3
  int drain_pipes  [2][7];
  int drain_outcome[7][2];                     // hit, conflict
  int lookup_cells [4][5];                     // way, ld0 A cycle less the lookup's ready-low cycle, -2 to +2
  int lookup_rows  = 0;                        // ld0 hits in the lookup's A cycle on its row, other way
  int lookup_drain [7] = '{default: 0};        // lookup cycle less the drain's L2 write, -3 to +3
  int lookup_retries = 0;
  int drain_slots  [13] = '{default: 0};       // same-bank conflicts off the lookup, -6 to +6 from the L2 write
  int stored_before = 0;
  int stored_after  = 0;
  int store_episodes = 0;
  int dummy_page = -1;

  function automatic logic [7:0] partial_mask();
    logic [7:0] be;

    be = 8'(stimulus.next());
    if (be == 8'hFF || be == 8'h00) begin
      be = 8'h3C;
    end
    return be;
  endfunction

  task automatic store_episode(int episode);
    int          way = episode % 4;
    int          pipe = (episode / 4) % 2;
    int          bank = (episode / 8) % 4;
    int          shift = episode % 11 - 7;     // the second store's acceptance less the credit cycle
    int          x_set;
    int          z_set;
    int          x_page;
    int          z_page;
    int          row_page;
    logic [47:0] x_va;
    logic [47:0] z_va;
    longint      x_accepted;
    longint      z_accepted;
    longint      release_at;
    longint      drain_write = -1;
    longint      lookup = -1;
    int          tag;
    int          y_sets[$];

    fence();

    // Four stores to lines not in the L1 take every credit
    hold_credits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      void'(queue_store(address(dummy_page, 60 + i / 2, 4 * (i % 2) + bank), stimulus.next(), 8'hFF, next_cycle()));
    end
    while (credits_out < CREDITS) begin
      @(posedge core_clk);
    end
    wait_cycles(2);

    // X: a full-word store to a resident word of (way, bank), checked by loads around it
    x_set  = warm_sets[episode % warm_sets.size()];
    z_set  = warm_sets[(episode + 1) % warm_sets.size()];
    x_page = resident_page(warm_pages, x_set, way);
    z_page = resident_page(warm_pages, z_set, way);
    x_va   = address(x_page, x_set, 4 * stimulus.below(2) + bank);
    z_va   = address(z_page, z_set, 4 * stimulus.below(2) + bank);
    x_accepted = next_cycle() + 3;
    tag = queue_store(x_va, stimulus.next(), 8'hFF, x_accepted);
    for (int d = -2; d <= 3; d++) begin
      void'(queue_load(0, x_va, 2'd3, 1'b0, x_accepted + d, PROBE_STORED, episode));
    end
    wait_loads_done();
    if (store_accepted_at[tag] != x_accepted) begin
      fail($sformatf("store X was accepted in %0d, not %0d", store_accepted_at[tag], x_accepted));
    end
    count_stored_probes(episode, store_accepted_at[tag]);
    wait_cycles(4);

    // Z: a partial store to the same way and bank, its lookup swept across X's drain
    release_at = next_cycle() + 14;
    z_accepted = release_at + shift;
    tag = queue_store(z_va, stimulus.next(), partial_mask(), z_accepted);

    for (int i = 0; i < warm_sets.size(); i++) begin
      if (warm_sets[i] != x_set && warm_sets[i] != z_set) begin
        y_sets.push_back(warm_sets[i]);
      end
    end
    for (longint a = release_at - 12; a <= release_at + 8; a++) begin
      int          slot;
      int          y_set;
      int          y_page;
      logic [47:0] y_va;
      int          other_bank;
      int          o_set;
      int          o_page;
      probe_t      probe;

      slot       = int'(a - release_at + 12);
      y_set      = y_sets[slot % y_sets.size()];
      y_page     = resident_page(warm_pages, y_set, way);
      y_va       = address(y_page, y_set, 4 * (slot % 2) + bank);
      other_bank = (bank + 1 + slot % 3) % 4;
      o_set      = y_sets[(slot + 3) % y_sets.size()];
      o_page     = warm_pages[slot % 4];
      probe      = PROBE_DRAIN;

      // In every other ld0 episode, ld0 reads Z's own row in another way while Z looks up
      if (pipe == 0 && (episode / 8) % 2 == 1 && a > z_accepted && a <= z_accepted + 5) begin
        row_page = resident_page(warm_pages, z_set, (way + 1 + slot % 3) % 4);
        y_va     = {maps[row_page].vpn, z_va[11:0]};
        probe    = PROBE_ROW;
      end
      void'(queue_load(pipe, y_va, 2'd3, 1'b0, a, probe, episode));
      void'(queue_load(1 - pipe, address(o_page, o_set, 4 * (slot % 2) + other_bank), 2'd3, 1'b0, a,
                       PROBE_OTHER, episode));
    end

    while (next_cycle() < release_at) begin
      @(posedge core_clk);
    end
    release_credits(1);
    while (load_queue[0].size() > 0 || load_queue[1].size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(6);
    fence();
    wait_loads_done();

    // The first L2 write of X's word after the credit, and Z's first lookup cycle
    if (write_cycles.exists(word_address(x_va))) begin
      drain_write = write_cycles[word_address(x_va)];
    end
    foreach (ready_low[i]) begin
      if (ready_low[i] > store_accepted_at[tag] && lookup < 0) begin
        lookup = ready_low[i];
      end else if (lookup >= 0 && ready_low[i] > lookup && ready_low[i] <= lookup + 4) begin
        lookup_retries++;
      end
    end
    if (drain_write < release_at) begin
      fail($sformatf("store X's L2 write not seen after the credit of cycle %0d", release_at));
    end
    if (lookup < 0) begin
      fail("store Z borrowed no pipe 1 slot");
    end
    count_store_probes(episode, way, drain_write, lookup);

    // Both words and the loads' lines, read from the array
    load_until_hit(x_va, 1 - pipe);
    load_until_hit(z_va, pipe);
    foreach (y_sets[i]) begin
      for (int k = 0; k < 8; k++) begin
        void'(queue_load(k % 2, address(resident_page(warm_pages, y_sets[i], way), y_sets[i], k), 2'd3, 1'b0,
                         next_cycle(), PROBE_READBACK, episode));
      end
    end
    wait_loads_done();
    store_episodes++;
  endtask

  function automatic logic [38:0] word_address(logic [47:0] va);
    return physical(page_at(va), va) >> 3;
  endfunction

  function automatic void count_stored_probes(int episode, longint stored);
    foreach (probe_log[i]) begin
      result_t r = probe_log[i];
      if (r.request.episode == episode && r.request.probe == PROBE_STORED && r.hit) begin
        if (r.accepted <= stored) begin
          stored_before++;
        end else begin
          stored_after++;
        end
      end
    end
    probe_log.delete();
  endfunction

  function automatic void count_store_probes(int episode, int way, longint drain_write, longint lookup);
    if (verbose) begin
      string lows = "";
      foreach (ready_low[i]) begin
        if (ready_low[i] >= drain_write - 12) begin
          lows = {lows, $sformatf(" %0d", ready_low[i] - drain_write)};
        end
      end
      $display("TRACE store episode %0d way %0d drain_write %0d lookup %0d (offset %0d) ready_low%s", episode, way,
               drain_write, lookup, lookup - drain_write, lows);
      foreach (probe_log[i]) begin
        if (probe_log[i].request.episode == episode && probe_log[i].pipe == 0) begin
          $display("TRACE   ld0 %s A-lookup %0d hit %0d view %s way %0d", probe_log[i].request.probe.name(),
                   probe_log[i].accepted + 1 - lookup, probe_log[i].hit, probe_log[i].view.name(), probe_log[i].way);
        end
        if (probe_log[i].request.episode == episode && !probe_log[i].hit) begin
          $display("TRACE   replay ld%0d %s A offset %0d cause %0d bank %0d", probe_log[i].pipe,
                   probe_log[i].request.probe.name(), probe_log[i].accepted + 1 - drain_write, probe_log[i].cause,
                   probe_log[i].request.va[4:3]);
        end
      end
    end
    if (lookup >= 0 && lookup - drain_write >= -3 && lookup - drain_write <= 3) begin
      lookup_drain[lookup - drain_write + 3]++;
    end
    foreach (probe_log[i]) begin
      result_t r = probe_log[i];
      longint  a_cycle = r.accepted + 1;

      if (r.request.episode != episode) begin
        continue;
      end
      if (r.request.probe == PROBE_DRAIN && r.view == RESIDENT && r.way == way) begin
        longint d = a_cycle - drain_write;
        longint l = a_cycle - lookup;
        if (d >= -3 && d <= 3) begin
          drain_cells[way][d + 3]++;
          drain_pipes[r.pipe][d + 3]++;
          drain_outcome[d + 3][r.hit ? 0 : 1]++;
        end
        if (r.pipe == 0 && lookup >= 0 && l >= -2 && l <= 2) begin
          lookup_cells[way][l + 2]++;
        end
        if (!r.hit && r.cause == 2 && !(r.pipe == 0 && l == 1) && d >= -6 && d <= 6) begin
          drain_slots[d + 6]++;
        end
      end
      if (r.request.probe == PROBE_ROW && r.hit && lookup >= 0 && a_cycle == lookup + 1) begin
        lookup_rows++;
      end
    end
    probe_log.delete();
  endfunction

  task automatic run_store_collision();
    int list[$];

    warm_up(0);
    dummy_page = new_page();
    list.push_back(dummy_page);
    map_pages(list);
    for (int e = 0; e < 44; e++) begin
      store_episode(e);
    end
    fence();
    read_back(warm_pages, warm_sets);
    compare_memories();

    $display("CASE store episodes=%0d stored_word_hits before=%0d after=%0d same_row_hits=%0d lookup_retries=%0d",
             store_episodes, stored_before, stored_after, lookup_rows, lookup_retries);
    for (int d = 0; d < 7; d++) begin
      $display("CASE store drain offset=%0d ways=%0d/%0d/%0d/%0d ld0=%0d ld1=%0d hit=%0d conflict=%0d lookup_at_offset=%0d",
               d - 3, drain_cells[0][d], drain_cells[1][d], drain_cells[2][d], drain_cells[3][d],
               drain_pipes[0][d], drain_pipes[1][d], drain_outcome[d][0], drain_outcome[d][1], lookup_drain[d]);
      for (int w = 0; w < 4; w++) begin
        if (drain_cells[w][d] == 0) begin
          fail($sformatf("store case: no load on way %0d at offset %0d from a drain", w, d - 3));
        end
      end
      if (drain_pipes[0][d] == 0 || drain_pipes[1][d] == 0) begin
        fail($sformatf("store case: drain offset %0d not reached on both pipes", d - 3));
      end
    end
    for (int d = 0; d < 13; d++) begin
      $display("CASE store drain_slot offset=%0d conflicts=%0d", d - 6, drain_slots[d]);
    end
    for (int l = 0; l < 5; l++) begin
      $display("CASE store lookup offset=%0d ways=%0d/%0d/%0d/%0d", l - 2,
               lookup_cells[0][l], lookup_cells[1][l], lookup_cells[2][l], lookup_cells[3][l]);
      for (int w = 0; w < 4; w++) begin
        if (lookup_cells[w][l] == 0) begin
          fail($sformatf("store case: no ld0 load on way %0d at offset %0d from a lookup", w, l - 2));
        end
      end
    end
    for (int d = 1; d < 6; d++) begin
      if (lookup_drain[d] == 0) begin
        fail($sformatf("store case: no lookup at offset %0d from a drain write", d - 3));
      end
    end
    if (stored_before == 0 || stored_after == 0 || lookup_rows == 0) begin
      fail("store case: loads of the stored word before and after it, or same-row loads at a lookup, not reached");
    end
  endtask

  // After a fence the L2 must hold what the loads see
  task automatic compare_memories();
    int compared = 0;

    foreach (reference[word]) begin
      compared++;
      if (l2_word(word) !== reference[word]) begin
        fail($sformatf("after the fence the L2 holds %h at word %h, the stores give %h",
                       l2_word(word), word, reference[word]));
      end
    end
    $display("CASE memory words_compared=%0d", compared);
  endtask

  // STORE LOOKUPS AROUND FILL BEATS
  // A partial store to a resident line of a warm set takes a new entry while a
  // fill is held, and its lookup slot is placed around the beats. A slot seen
  // as ld1_req_ready low in cycle s puts the lookup in A in s+1, and a beat on
  // the pins in m takes its bank in m+1, so the offset of a slot from a beat
  // is s - m. Cells are counted per beat, offset (-3 to +3), bank, and whether
  // the stored line sits in the fill's victim way or in another way.
  int lookup_fill_cells [2][7][4][2];          // beat, offset, bank, victim way or other
  int lookup_fill_slots [2][7];
  int lookup_fill_victims [4];                 // episodes by the fill's victim way
  int lookup_fill_delay = 3;                   // acceptance to first lookup slot, as last seen
  int lookup_fill_retries = 0;
  int lookup_fill_words = 0;
  int lookup_fill_episodes = 0;

  // Position is the first lookup slot less beat 0's arrival, -3 to +4
  function automatic int lookup_fill_cost(int position, int bank, int kind);
    int cost = 1 << 30;

    if (position <= 3) begin
      cost = lookup_fill_cells[0][position + 3][bank][kind];
    end
    if (position >= -2 && lookup_fill_cells[1][position + 2][bank][kind] < cost) begin
      cost = lookup_fill_cells[1][position + 2][bank][kind];
    end
    return cost;
  endfunction

  function automatic void choose_lookup_cell(int episode, output int position, output int bank, output int kind);
    int best = 1 << 30;

    for (int j = 0; j < 64; j++) begin
      int i = (j + episode) % 64;
      if (lookup_fill_cost(i % 8 - 3, (i / 8) % 4, i / 32) < best) begin
        best     = lookup_fill_cost(i % 8 - 3, (i / 8) % 4, i / 32);
        position = i % 8 - 3;
        bank     = (i / 8) % 4;
        kind     = i / 32;
      end
    end
  endfunction

  task automatic lookup_fill_episode(int episode);
    int          position;
    int          bank;
    int          kind;
    int          page;
    int          set;
    int          way;
    int          store_set;
    int          store_way;
    logic [47:0] store_va;
    longint      first_beat;
    longint      target;
    longint      accepted;
    longint      slots[$];
    fill_note_t  note;
    result_t     result;
    int          tag;

    choose_lookup_cell(episode, position, bank, kind);
    fence();
    start_fill(episode, page, set, way);
    if (way < 0) begin
      return;
    end
    first_beat = next_cycle() + lookup_fill_delay + 6;
    void'(schedule_fill(line_at(page, set), first_beat, episode));
    lookup_fill_victims[way]++;

    // Partial store, so that the old bytes of the word matter
    store_way = kind == 0 ? way : (way + 1 + stimulus.below(3)) % 4;
    store_set = warm_sets[episode % warm_sets.size()];
    store_va  = address(resident_page(warm_pages, store_set, store_way), store_set, 4 * stimulus.below(2) + bank);
    target    = first_beat + position - lookup_fill_delay;
    tag       = queue_store(store_va, stimulus.next(), partial_mask(), target);

    wait_reads_done();
    fence();
    lookup_fill_episodes++;

    // Lookup slots of the store
    accepted = store_accepted_at[tag];
    if (accepted != target) begin
      fail($sformatf("lookup_fill store was accepted in %0d, not %0d", accepted, target));
    end
    if (!episode_fill.exists(episode)) begin
      fail($sformatf("fill of episode %0d was not sent", episode));
      return;
    end
    note = episode_fill[episode];
    foreach (ready_low[i]) begin
      if (ready_low[i] > accepted && ready_low[i] <= accepted + 32) begin
        slots.push_back(ready_low[i]);
      end
    end
    if (slots.size() == 0) begin
      fail($sformatf("store accepted in %0d took no lookup slot", accepted));
    end else begin
      lookup_fill_delay = int'(slots[0] - accepted);
    end
    if (verbose) begin
      $display("TRACE lookup_fill episode %0d way %0d store way %0d bank %0d accepted %0d beats %0d %0d slots %p",
               episode, way, store_way, bank, accepted, note.first_beat, note.last_beat, slots);
    end

    // Only a fill beat or a store-buffer write can take the lookup's bank, and
    // no other store is in the buffer. A slot in a beat's arrival cycle must
    // therefore be retried, and any other slot must be the store's last.
    foreach (slots[i]) begin
      bit collided = slots[i] == note.first_beat || slots[i] == note.last_beat;

      for (int beat = 0; beat < 2; beat++) begin
        longint offset = slots[i] - (beat == 0 ? note.first_beat : note.last_beat);
        if (offset >= -3 && offset <= 3) begin
          lookup_fill_cells[beat][offset + 3][bank][kind]++;
          lookup_fill_slots[beat][offset + 3]++;
        end
      end
      if (i > 0) begin
        lookup_fill_retries++;
      end
      if (collided && i == slots.size() - 1) begin
        fail($sformatf("lookup slot in %0d, the arrival of a beat (%0d, %0d), was not retried", slots[i],
                       note.first_beat, note.last_beat));
      end
      if (!collided && i < slots.size() - 1) begin
        fail($sformatf("lookup slot in %0d retried in %0d with no beat in that cycle (beats %0d, %0d)", slots[i],
                       slots[i + 1], note.first_beat, note.last_beat));
      end
    end

    // The merged word and the filled line, from the array
    tag = queue_load(episode % 2, store_va, 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode);
    wait_load(tag, result);
    if (result.hit) begin
      lookup_fill_words++;
    end else begin
      fail($sformatf("stored word %h replayed with cause %0d after the fence", store_va, result.cause));
    end
    for (int k = 0; k < 8; k += 2) begin
      void'(queue_load(0, address(page, set, k), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
      void'(queue_load(1, address(page, set, k + 1), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
    end
    wait_loads_done();
    probe_log.delete();
  endtask

  function automatic bit lookup_fill_covered();
    foreach (lookup_fill_cells[beat, offset, bank, kind]) begin
      if (lookup_fill_cells[beat][offset][bank][kind] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_lookup_fill();
    int missing = 0;

    warm_up(6);
    hold_fills = 1'b1;
    for (int e = 0; e < 160 && !(lookup_fill_covered() && e >= 64); e++) begin
      lookup_fill_episode(e);
      if (e % 16 == 15) begin
        read_back(warm_pages, warm_sets);
      end
    end
    fence();
    read_back(warm_pages, warm_sets);
    compare_memories();

    $display("CASE lookup_fill episodes=%0d stored_words_hit=%0d retries=%0d victim_ways=%0d/%0d/%0d/%0d",
             lookup_fill_episodes, lookup_fill_words, lookup_fill_retries, lookup_fill_victims[0],
             lookup_fill_victims[1], lookup_fill_victims[2], lookup_fill_victims[3]);
    for (int beat = 0; beat < 2; beat++) begin
      for (int o = 0; o < 7; o++) begin
        int victim = 0;
        int other  = 0;

        for (int b = 0; b < 4; b++) begin
          victim += lookup_fill_cells[beat][o][b][0] > 0;
          other  += lookup_fill_cells[beat][o][b][1] > 0;
        end
        missing += 8 - victim - other;
        $display("CASE lookup_fill beat=%0d offset=%0d slots=%0d victim_way_banks=%0d/4 other_way_banks=%0d/4",
                 beat, o - 3, lookup_fill_slots[beat][o], victim, other);
      end
    end
    if (missing > 0) begin
      fail($sformatf("lookup_fill case: %0d of 112 beat, offset, bank and way cells not reached", missing));
    end
    if (lookup_fill_words != lookup_fill_episodes) begin
      fail($sformatf("lookup_fill case: %0d of %0d stored words hit when read back", lookup_fill_words,
                     lookup_fill_episodes));
    end
  endtask

  // HELD DRAINS AROUND A CLEAR OF THEIR WAY
  // A full-word store X to a resident line waits in the buffer behind stores to lines that are not in
  // the L1, which hold no way and wait for credits. One credit released in cycle q lets the head's L2
  // write go, and X then takes its bank in q + drain_delay. An L2 invalidate of X's set and way, or the
  // victim clear of a miss that picks that way, is placed so that X's bank slot falls from 2 cycles
  // before to 3 cycles after the tag clear. An invalidate accepted in n clears the tags at the end of
  // n + 1, and a miss accepted in a clears its victim in a + 3, when it is allocated. Way records see
  // the clear a cycle late, so a drain granted up to one cycle after the clear still writes the L1, and
  // a later one must not take its bank. Probe loads on X's bank show the slot as the one that replays
  // with conflict.
  int clear_sets[$] = '{24, 25, 26, 27, 28, 29, 30, 31};
  int clear_pages[$];
  int clear_cells  [2][6];                     // invalidate or victim, slot less clear, -2 to +3
  int clear_refills[2];                        // new lines filled into the cleared way and read back
  int clear_late   [2];                        // new line installed while X still waited
  int clear_off_target = 0;
  int clear_episodes = 0;
  int drain_delay = 3;                         // credit pulse to the held store's bank slot
  int head_write_delay = 2;                    // credit pulse to the head's L2 write on the pins
  int dummy_word = 0;

  function automatic int queue_dummy_store(longint target);
    logic [47:0] va = address(dummy_page, 60 + (dummy_word / 8) % 4, dummy_word % 8);

    dummy_word++;
    return queue_store(va, stimulus.next(), 8'hFF, target);
  endfunction

  task automatic take_every_credit();
    fence();
    hold_credits = 1'b1;
    for (int i = 0; i < CREDITS; i++) begin
      void'(queue_dummy_store(next_cycle()));
    end
    while (credits_out < CREDITS) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
  endtask

  // A set of the list whose four ways all hold a known line; the way to clear rotates
  function automatic bit pick_way(int sets[$], int page_list[$], int episode, output int set, output int way,
                                  output int pages[4]);
    for (int i = 0; i < sets.size(); i++) begin
      bit whole = 1'b1;

      set = sets[(episode + i) % sets.size()];
      for (int v = 0; v < 4; v++) begin
        pages[v] = resident_page(page_list, set, v);
        whole &= pages[v] >= 0;
      end
      if (whole) begin
        way = (episode / sets.size() + i) % 4;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit read_since(logic [35:0] line, longint since);
    return read_seen.exists(line) && read_seen[line] >= since;
  endfunction

  function automatic int absent_page(int page_list[$], int set);
    foreach (page_list[i]) begin
      if (line_view(line_at(page_list[i], set), cycle) == ABSENT && !read_open(line_at(page_list[i], set))) begin
        return page_list[i];
      end
    end
    return -1;
  endfunction

  // Hits on the three other ways, the sibling first, leave the tree pointing at the way
  function automatic void steer_victim(int set, int way, int pages[4], int bank, longint target);
    int order[3] = '{way ^ 1, way ^ 2, way ^ 3};

    foreach (order[i]) begin
      void'(queue_load(0, address(pages[order[i]], set, 4 * (i % 2) + (bank + 2) % 4), 2'd3, 1'b0, target + i));
    end
  endfunction

  function automatic void read_line(int page, int set, int episode);
    for (int k = 0; k < 8; k += 2) begin
      void'(queue_load(0, address(page, set, k), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
      void'(queue_load(1, address(page, set, k + 1), 2'd3, 1'b0, next_cycle(), PROBE_READBACK, episode));
    end
  endfunction

  // Kind 0 clears by an L2 invalidate, kind 1 by the victim choice of a miss, and kind 2 clears nothing
  // and only measures the delays. A late episode keeps X behind two heads until the cleared way holds a
  // new line, which X must then leave alone.
  task automatic clear_drain_episode(int episode, int kind, int offset, bit late);
    int          set;
    int          way;
    int          pages[4];
    int          page_list[$];
    int          new_page_index;
    int          bank;
    int          x_word;
    int          miss_tag = -1;
    logic [47:0] x_va;
    logic [47:0] new_va;
    logic [35:0] new_line;
    logic [38:0] head_word;
    longint      q;
    longint      started = cycle;
    longint      slot = -1;
    longint      cleared = -1;
    longint      clear_target;

    page_list = kind == 2 ? warm_pages : clear_pages;
    if (!pick_way(kind == 2 ? warm_sets : clear_sets, page_list, episode, set, way, pages)) begin
      fail($sformatf("clear_drain episode %0d: no set with a known line in every way", episode));
      return;
    end
    new_page_index = absent_page(page_list, set);
    if (kind != 2 && new_page_index < 0) begin
      fail($sformatf("clear_drain episode %0d: no absent line left in set %0d", episode, set));
      return;
    end
    x_word   = 4 * stimulus.below(2) + stimulus.below(4);
    bank     = x_word % 4;
    x_va     = address(pages[way], set, x_word);
    new_va   = address(new_page_index < 0 ? pages[way] : new_page_index, set, (x_word + 2) % 8);
    new_line = line_at(new_page_index < 0 ? pages[way] : new_page_index, set);

    take_every_credit();
    for (int i = 0; i < (late ? 2 : 1); i++) begin
      void'(queue_dummy_store(next_cycle()));
    end
    head_word = word_address(address(dummy_page, 60 + ((dummy_word - 1) / 8) % 4, (dummy_word - 1) % 8));
    void'(queue_store(x_va, stimulus.next(), 8'hFF, next_cycle()));
    wait_cycles(16);

    if (late) begin
      clear_drain_late(episode, kind, set, way, pages, bank, x_va, new_va, new_line, head_word, started);
      return;
    end

    // Timed clear, probes on X's bank and the credit
    q            = next_cycle() + 14;
    clear_target = q + drain_delay - offset;
    if (kind == 0) begin
      invalidate_queue.push_back('{set, way, clear_target - 1, -1});
      void'(queue_load(0, address(pages[way], set, (x_word & 4) | (bank + 1) % 4), 2'd3, 1'b0, clear_target + 2));
    end else if (kind == 1) begin
      steer_victim(set, way, pages, bank, q - 12);
      miss_tag = queue_load(0, new_va, 2'd3, 1'b0, clear_target - 3);
    end
    for (longint a = q + drain_delay - 3; a <= q + drain_delay + 4; a++) begin
      int probe_set;
      logic [47:0] probe_va = way_address(int'(a % 4), bank, slot_count, probe_set);

      slot_count++;
      void'(queue_load(1, probe_va, 2'd3, 1'b0, a - 1, PROBE_CLEAR, episode));
    end
    while (next_cycle() < q) begin
      @(posedge core_clk);
    end
    release_credits(1);
    wait_loads_done();

    // The slot is the A cycle of the one probe that lost its bank
    foreach (probe_log[i]) begin
      result_t r = probe_log[i];
      if (r.request.episode == episode && r.request.probe == PROBE_CLEAR && !r.hit && r.view == RESIDENT) begin
        if (r.cause != 2 || slot >= 0) begin
          fail($sformatf("clear_drain episode %0d: probe accepted in %0d replayed with cause %0d (slot %0d)", episode,
                         r.accepted, r.cause, slot));
        end
        slot = r.accepted + 1;
      end
    end
    probe_log.delete();
    if (kind == 0 && invalidates_done.size() > 0 && invalidates_done[$].set == set) begin
      cleared = invalidates_done[$].accepted + 1;
    end else if (kind == 1 && results.exists(miss_tag)) begin
      cleared = results[miss_tag].accepted + 3;
    end

    if (!write_cycles.exists(head_word) || write_cycles[head_word] < q) begin
      fail($sformatf("clear_drain episode %0d: no L2 write of the head after the credit of %0d", episode, q));
    end else if (kind == 2) begin
      head_write_delay = int'(write_cycles[head_word] - q);
    end else if (write_cycles[head_word] - q != head_write_delay) begin
      clear_off_target++;
    end
    if (slot >= 0) begin
      drain_delay = int'(slot - q);
    end
    if (verbose) begin
      $display("TRACE clear_drain episode %0d kind %0d set %0d way %0d bank %0d credit %0d head write %0d slot %0d clear %0d",
               episode, kind, set, way, bank, q, write_cycles.exists(head_word) ? write_cycles[head_word] : -1, slot,
               cleared);
    end
    if (kind == 2) begin
      if (slot < 0) begin
        fail($sformatf("clear_drain episode %0d: the held store took no bank", episode));
      end
      fence();
      return;
    end

    if (cleared < 0) begin
      fail($sformatf("clear_drain episode %0d: the clear was not sent", episode));
    end else begin
      longint d = (slot >= 0 ? slot : q + drain_delay) - cleared;

      if (d <= 1 && slot < 0) begin
        fail($sformatf("clear_drain episode %0d: a drain granted %0d cycles after the clear of its way took no bank",
                       episode, d));
      end
      if (slot >= 0 && d >= 2) begin
        fail($sformatf("clear_drain episode %0d: a drain granted %0d cycles after the clear of its way (cycle %0d) wrote the L1",
                       episode, d, cleared));
      end
      if (d >= -2 && d <= 3) begin
        clear_cells[kind][d + 2]++;
      end else begin
        clear_off_target++;
      end
    end

    // A new line into the cleared way, read back whole, then X's word from the L2
    fence();
    if (kind == 0) begin
      wait_reads_done();

      // The load of the invalidated line brought it back into some way of the set
      for (int v = 0; v < 4; v++) begin
        if (v != way && resident_page(page_list, set, v) >= 0) begin
          pages[v] = resident_page(page_list, set, v);
        end
      end
      steer_victim(set, way, pages, bank, next_cycle());
      void'(queue_load(0, new_va, 2'd3, 1'b0, next_cycle() + 6));
    end
    wait_loads_done();
    refill_check(episode, kind, way, new_line, new_va, started);
    load_until_hit(x_va, 1);
    clear_episodes++;
  endtask

  task automatic refill_check(int episode, int kind, int way, logic [35:0] new_line, logic [47:0] new_va,
                              longint started);
    for (int i = 0; i < 64 && !read_since(new_line, started); i++) begin
      @(posedge core_clk);
    end
    wait_reads_done();
    load_until_hit(new_va);
    read_line(page_at(new_va), int'(new_line[5:0]), episode);
    wait_loads_done();
    if (!read_since(new_line, started)) begin
      fail($sformatf("clear_drain episode %0d: no L2 read of the new line %h", episode, new_line));
    end else if (read_seen_way[new_line] == way) begin
      clear_refills[kind]++;
    end else begin
      clear_off_target++;
    end
  endtask

  task automatic clear_drain_late(int episode, int kind, int set, int way, int pages[4], int bank, logic [47:0] x_va,
                                  logic [47:0] new_va, logic [35:0] new_line, logic [38:0] head_word,
                                  longint started);
    result_t result;
    int      tag;
    bit      waited;

    if (kind == 0) begin
      invalidate_queue.push_back('{set, way, next_cycle(), -1});
      wait_cycles(4);
    end
    steer_victim(set, way, pages, bank, next_cycle());
    tag = queue_load(0, new_va, 2'd3, 1'b0, next_cycle() + 6);
    wait_load(tag, result);
    wait_cycles(4);

    // Credits one at a time until the new line's read goes; the first may go to the head's write
    for (int i = 0; i < 3 && !read_since(new_line, started); i++) begin
      release_credits(1);
      wait_cycles(10);
    end
    waited = read_since(new_line, started)
             && !(write_cycles.exists(head_word) && write_cycles[head_word] >= started
                  && write_cycles[head_word] < read_seen[new_line]);
    wait_reads_done();
    load_until_hit(new_va);
    read_line(page_at(new_va), set, episode);
    wait_loads_done();

    // X leaves, and the new line must still read back whole
    fence();
    wait_cycles(4);
    read_line(page_at(new_va), set, episode);
    wait_loads_done();
    if (waited && read_seen_way[new_line] == way) begin
      clear_late[kind]++;
    end else begin
      clear_off_target++;
    end
    if (verbose) begin
      $display("TRACE clear_drain late episode %0d kind %0d set %0d way %0d new line way %0d waited %0d", episode, kind,
               set, way, read_since(new_line, started) ? read_seen_way[new_line] : -1, waited);
    end
    load_until_hit(x_va, 1);
    clear_episodes++;
  endtask

  function automatic bit clear_covered();
    for (int kind = 0; kind < 2; kind++) begin
      if (clear_late[kind] < 2 || clear_refills[kind] == 0) begin
        return 1'b0;
      end
      for (int d = 0; d < 6; d++) begin
        if (clear_cells[kind][d] == 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic run_clear_drain();
    int list[$];
    int episode = 0;

    warm_up(0);
    for (int i = 0; i < 6; i++) begin
      clear_pages.push_back(new_page());
    end
    dummy_page = new_page();
    list = clear_pages;
    list.push_back(dummy_page);
    map_pages(list);
    foreach (clear_sets[s]) begin
      install_set(clear_pages[0:3], clear_sets[s]);
    end
    check_ways(clear_pages, clear_sets);
    fill_delay_min = 1;
    fill_delay_max = 4;

    clear_drain_episode(episode++, 2, 0, 1'b0);
    for (int round = 0; round < 4 && !(clear_covered() && round >= 2); round++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int d = -2; d <= 3; d++) begin
          clear_drain_episode(episode++, kind, d, 1'b0);
        end
      end
      for (int i = 0; i < 4; i++) begin
        clear_drain_episode(episode++, i % 2, 0, 1'b1);
      end
    end
    fence();
    read_back(warm_pages, warm_sets);
    read_back(clear_pages, clear_sets);
    compare_memories();

    $display("CASE clear_drain episodes=%0d drain_delay=%0d head_write_delay=%0d off_target=%0d", clear_episodes,
             drain_delay, head_write_delay, clear_off_target);
    for (int kind = 0; kind < 2; kind++) begin
      $display("CASE clear_drain %s slot_less_clear=-2..3 episodes=%0d/%0d/%0d/%0d/%0d/%0d refills=%0d late=%0d",
               kind == 0 ? "invalidate" : "victim", clear_cells[kind][0], clear_cells[kind][1], clear_cells[kind][2],
               clear_cells[kind][3], clear_cells[kind][4], clear_cells[kind][5], clear_refills[kind], clear_late[kind]);
      for (int d = 0; d < 6; d++) begin
        if (clear_cells[kind][d] == 0) begin
          fail($sformatf("clear_drain case: no %s episode with the slot %0d cycles after the clear",
                         kind == 0 ? "invalidate" : "victim", d - 2));
        end
      end
      if (clear_refills[kind] == 0 || clear_late[kind] < 2) begin
        fail($sformatf("clear_drain case: %s refills %0d, late episodes %0d (2 needed)",
                       kind == 0 ? "invalidate" : "victim", clear_refills[kind], clear_late[kind]));
      end
    end
  endtask

  // CORE RESET AROUND DELAYED WRITES
  // core_rst_n falls in the cycle after fill beat 0 or fill beat 1 takes its banks, or after a held drain
  // takes its bank, so that the write lands at the first edge of the reset. The run checks the outputs
  // through the reset, offers two loads and a store from cycle 1, and maps the pages again in a rotated
  // order, so that a tag left from before the reset would name another page. Every line loaded
  // afterwards must miss before it hits, with what the L2 holds.
  int reset_kinds [3];                         // beat 0, beat 1, drain
  int reset_first = 0;                         // accesses offered in cycle 1, answered as a TLB miss
  int reset_refetched = 0;                     // lines that missed after a reset, then hit

  task automatic reset_episode(int episode);
    int          kind = episode % 3;
    int          page;
    int          set;
    int          way;
    int          pages[4];
    int          list[$];
    int          tags[$];
    logic [47:0] x_va;
    logic [38:0] head_word;
    longint      q = -1;
    longint      first;
    result_t     result;

    if (kind < 2) begin
      longint first_beat;

      hold_fills = 1'b1;
      start_fill(episode, page, set, way);
      first_beat = next_cycle() + 6;
      void'(schedule_fill(line_at(page, set), first_beat, episode));
      reset_at = first_beat + 2 + kind;
    end else begin
      if (!pick_way(warm_sets, warm_pages, episode, set, way, pages)) begin
        fail("reset_write: no warm set with a known line in every way");
        return;
      end
      x_va = address(pages[way], set, stimulus.below(8));
      take_every_credit();
      void'(queue_dummy_store(next_cycle()));
      head_word = word_address(address(dummy_page, 60 + ((dummy_word - 1) / 8) % 4, (dummy_word - 1) % 8));
      void'(queue_store(x_va, stimulus.next(), 8'hFF, next_cycle()));
      wait_cycles(16);
      q = next_cycle() + 4;
      reset_at = q + drain_delay + 1;
      while (next_cycle() < q) begin
        @(posedge core_clk);
      end
      release_credits(1);
    end
    reset_length = 1 + (episode / 3) % 3;

    first = reset_at + reset_length;
    tags.push_back(queue_load(0, address(warm_pages[episode % 4], warm_sets[0], 0), 2'd3, 1'b0, first, PROBE_FIRST));
    tags.push_back(queue_load(1, address(warm_pages[(episode + 1) % 4], warm_sets[0], 1), 2'd3, 1'b0, first,
                              PROBE_FIRST));
    tags.push_back(queue_store(address(warm_pages[(episode + 2) % 4], warm_sets[1], 2), stimulus.next(), 8'hFF,
                               first));
    while (reset_at != NEVER || resetting) begin
      @(posedge core_clk);
    end
    if (kind == 2 && (!write_cycles.exists(head_word) || write_cycles[head_word] != q + head_write_delay)) begin
      fail($sformatf("reset_write episode %0d: the head's L2 write was not seen %0d cycles after the credit", episode,
                     head_write_delay));
    end

    // The accesses of cycle 1 are taken in the cycle the ready outputs rise, with an empty TLB
    wait_load(tags[0], result);
    reset_first += result.accepted == reset_start + reset_length - 1 + reset_rise && !result.hit && result.cause == 0;
    wait_load(tags[1], result);
    reset_first += result.accepted == reset_start + reset_length - 1 + reset_rise && !result.hit && result.cause == 0;
    wait_cycles(6);
    reset_first += store_accepted_at.exists(tags[2])
                   && store_accepted_at[tags[2]] == reset_start + reset_length - 1 + reset_rise;
    reset_kinds[kind]++;
    hold_credits = 1'b0;
    hold_fills   = 1'b0;

    // Pages again, rotated by one more each time
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back((i + episode + 1) % maps.size());
    end
    map_pages(list);

    // Lines that were in the L1 miss first, then come back whole from the L2
    foreach (warm_sets[s]) begin
      foreach (warm_pages[i]) begin
        int tag = queue_load(i % 2, address(warm_pages[i], warm_sets[s], i), 2'd3, 1'b0, next_cycle());

        wait_load(tag, result);
        if (result.hit) begin
          fail($sformatf("reset_write episode %0d: a line of set %0d hit before it was filled again", episode,
                         warm_sets[s]));
        end else if (result.cause == 1 || result.cause == 2) begin
          reset_refetched++;
        end
        if (verbose) begin
          $display("TRACE %0d after reset: %h accepted in %0d hit %0d cause %0d", cycle, result.request.va,
                   result.accepted, result.hit, result.cause);
        end
        for (int c = 0; c < 32 && !read_since(line_at(warm_pages[i], warm_sets[s]), result.accepted); c++) begin
          @(posedge core_clk);
        end
        wait_reads_done();
      end
      install_set(warm_pages, warm_sets[s]);
    end
    if (kind < 2) begin
      load_until_hit(address(page, set, 0));
      read_line(page, set, episode);
      wait_loads_done();
    end
    read_back(warm_pages, warm_sets);
    check_ways(warm_pages, warm_sets);
  endtask

  task automatic run_reset_write();
    warm_sets = '{2, 3};
    warm_up(2);
    dummy_page = new_page();
    map_pages('{dummy_page});
    fill_delay_min = 1;
    fill_delay_max = 4;

    clear_drain_episode(0, 2, 0, 1'b0);
    for (int e = 0; e < 9; e++) begin
      reset_episode(e);
    end
    fence();
    read_back(warm_pages, warm_sets);
    compare_memories();

    $display("CASE reset_write resets=%0d beat0=%0d beat1=%0d drain=%0d first_cycle_accesses=%0d/%0d refetched=%0d rise=%0d drain_delay=%0d",
             resets_done, reset_kinds[0], reset_kinds[1], reset_kinds[2], reset_first, 3 * resets_done,
             reset_refetched, reset_rise, drain_delay);
    if (reset_kinds[0] == 0 || reset_kinds[1] == 0 || reset_kinds[2] == 0) begin
      fail("reset_write case: a reset after beat 0, beat 1 or a drain was not reached");
    end
    if (reset_first != 3 * resets_done) begin
      fail($sformatf("reset_write case: %0d of %0d accesses offered in cycle 1 were not taken at the rise",
                     3 * resets_done - reset_first, 3 * resets_done));
    end
    if (reset_refetched != resets_done * warm_sets.size() * warm_pages.size()) begin
      fail($sformatf("reset_write case: %0d of %0d lines replayed as absent after a reset", reset_refetched,
                     resets_done * warm_sets.size() * warm_pages.size()));
    end
  endtask

  function automatic string outcome(logic hit);
    if (hit) begin
      return "hit";
    end
    return "replay";
  endfunction

  // BACK-TO-BACK L2 INVALIDATES AROUND A FILL'S TAG WRITE
  // Invalidate A is accepted in cycle n and B is offered from n + 1, either held high or raised only in
  // cycles with l2_inv_ready high, so that B is taken in the first cycle the block allows. Beat 1 of a held
  // fill is placed from n - 2 to n + 3, so that its tag write meets A or B at the tag write port. A and B
  // name resident lines of two sets, or one of them names the fill's own set and way. Loads to a named line
  // from two cycles after its acceptance must miss, and the filled line must hit unless an invalidate named
  // it. l2_inv_ready is low for at most two cycles after A, so B must be taken by n + 3.
  int inv_sets[$] = '{32, 33, 34, 35, 36, 37, 38, 39};
  int inv_pages[$];
  int inv_cells [3][2][6];                     // A or B on the fill, B held or raised on ready, beat 1 less n
  int inv_taken [6][4];                        // beat 1 less n, B's acceptance less A's
  int inv_ways  [2][4];                        // ways of the resident lines named by A and B
  int inv_off_target = 0;
  int inv_episodes = 0;

  // A resident line of the list in the given way of one of the sets, else in any way
  function automatic bit pick_line(int sets[$], int page_list[$], int way, int skip_set, int start, output int set,
                                   output int line_way, output int page);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < sets.size(); i++) begin
        set = sets[(start + i) % sets.size()];
        if (set == skip_set) begin
          continue;
        end
        foreach (page_list[p]) begin
          line_way = copy_way(line_at(page_list[p], set), cycle);
          if (line_way >= 0 && (pass == 1 || line_way == way)
              && line_view(line_at(page_list[p], set), cycle) == RESIDENT) begin
            page = page_list[p];
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // A probe accepted from cycle since that replayed as a line miss while the line was surely absent
  function automatic bit shown_absent(int tags[$], longint since);
    foreach (tags[i]) begin
      if (results.exists(tags[i]) && results[tags[i]].accepted >= since && results[tags[i]].view == ABSENT
          && !results[tags[i]].hit && results[tags[i]].cause == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit shown_resident(int tags[$]);
    foreach (tags[i]) begin
      if (!results.exists(tags[i]) || results[tags[i]].view != RESIDENT || !results[tags[i]].hit) begin
        return 1'b0;
      end
    end
    return tags.size() > 0;
  endfunction

  // Kind 0 names two resident lines, kind 1 has A and kind 2 has B name the fill's set and way
  task automatic inv_episode(int episode, int kind, bit held, int offset);
    int          fill_page;
    int          fill_set;
    int          fill_way;
    int          set [2];
    int          way [2];
    int          page[2];
    int          probes[3][$];                 // lines of A and B, the filled line
    int          earlier[2][$];
    int          done = invalidates_done.size();
    longint      n;
    longint      beat;
    longint      taken[2];
    logic [35:0] fill_line;
    bit          on_target;

    wait_reads_done();
    hold_fills = 1'b1;
    start_fill(episode, fill_page, fill_set, fill_way);
    hold_fills = 1'b0;
    if (fill_way < 0) begin
      return;
    end
    fill_line = line_at(fill_page, fill_set);
    for (int i = 0; i < 2; i++) begin
      if (kind == i + 1) begin
        set[i]  = fill_set;
        way[i]  = fill_way;
        page[i] = fill_page;
      end else if (!pick_line(inv_sets, inv_pages, i == 0 ? episode % 4 : (episode + 1 + episode / 4) % 4,
                              i == 1 ? set[0] : -1, episode + 3 * i, set[i], way[i], page[i])) begin
        fail($sformatf("inv_back_to_back episode %0d: no resident line for invalidate %s", episode,
                       i == 0 ? "A" : "B"));
        return;
      end
    end

    n    = next_cycle() + 12;
    beat = n + offset;
    void'(schedule_fill(fill_line, beat - 1, episode));
    inv_wait_ready = !held;
    invalidate_queue.push_back('{set[0], way[0], n, -1});
    invalidate_queue.push_back('{set[1], way[1], n + 1, -1});

    // A's line on pipe 0 in banks 0 and 1, B's on pipe 1 in banks 2 and 3, so the pipes never share a bank
    for (int i = 0; i < 2; i++) begin
      if (kind != i + 1) begin
        earlier[i].push_back(queue_load(i, address(page[i], set[i], 2 * i + 4 * (episode % 2)), 2'd3, 1'b0, n - 4,
                                       PROBE_CLEARED, episode));
      end
    end
    for (int t = 2; t <= 5; t++) begin
      probes[0].push_back(queue_load(0, address(page[0], set[0], t % 2 + 4 * (t / 2 % 2)), 2'd3, 1'b0, n + t,
                                     PROBE_CLEARED, episode));
    end
    for (int t = 7; t <= 8; t++) begin
      probes[2].push_back(queue_load(0, address(fill_page, fill_set, t % 2 + 4 * (t / 2 % 2)), 2'd3, 1'b0, n + t,
                                     PROBE_INSTALL, episode));
    end

    // B's probes start two cycles after its acceptance, since a line miss before then hides the set
    while (invalidates_done.size() < done + 2) begin
      @(posedge core_clk);
    end
    taken[1] = invalidates_done[done + 1].accepted;
    for (int t = 2; t <= 4; t++) begin
      probes[1].push_back(queue_load(1, address(page[1], set[1], 2 + t % 2 + 4 * (t / 2 % 2)), 2'd3, 1'b0,
                                     taken[1] + t, PROBE_CLEARED, episode));
    end
    wait_loads_done();
    wait_reads_done();
    inv_wait_ready = 1'b0;
    probe_log.delete();
    inv_episodes++;

    taken[0] = invalidates_done[done].accepted;
    if (taken[1] - taken[0] > 3) begin
      fail($sformatf("inv_back_to_back episode %0d: B accepted %0d cycles after A, offered from the next cycle (interface: l2_inv_ready low for at most two cycles after an invalidate)",
                     episode, taken[1] - taken[0]));
    end
    on_target = taken[0] == n && episode_fill.exists(episode) && episode_fill[episode].last_beat == beat;
    for (int i = 0; i < 2; i++) begin
      if (kind != i + 1) begin
        on_target &= shown_resident(earlier[i]) && shown_absent(probes[i], taken[i] + 2);
      end
    end
    if (kind == 0) begin
      on_target &= shown_resident(probes[2]);
    end else begin
      int named[$] = probes[kind - 1];

      foreach (probes[2][i]) begin
        named.push_back(probes[2][i]);
      end
      on_target &= shown_absent(named, taken[kind - 1] > beat ? taken[kind - 1] + 2 : beat + 2);
    end
    if (verbose) begin
      $display("TRACE inv_back_to_back episode %0d kind %0d held %0d A %0d/%0d in %0d, B %0d/%0d in %0d, fill %0d/%0d beat 1 in %0d, on target %0d",
               episode, kind, held, set[0], way[0], taken[0], set[1], way[1], taken[1], fill_set, fill_way,
               episode_fill.exists(episode) ? episode_fill[episode].last_beat : -1, on_target);
    end
    if (!on_target) begin
      inv_off_target++;
    end else begin
      inv_cells[kind][held][offset + 2]++;
      if (taken[1] - taken[0] <= 3) begin
        inv_taken[offset + 2][taken[1] - taken[0]]++;
      end
      for (int i = 0; i < 2; i++) begin
        if (kind != i + 1) begin
          inv_ways[i][way[i]]++;
        end
      end
    end

    // The filled line whole, or its refill after the invalidate
    if (kind != 0) begin
      load_until_hit(address(fill_page, fill_set, 0));
    end
    read_line(fill_page, fill_set, episode);
    wait_loads_done();
    probe_log.delete();
  endtask

  task automatic run_inv_back_to_back();
    int    list[$];
    int    episode = 0;
    string kind_names[3]  = '{"resident_lines", "A_on_fill", "B_on_fill"};
    string offer_names[2] = '{"on_ready", "held"};

    for (int i = 0; i < 4; i++) begin
      inv_pages.push_back(new_page());
    end
    for (int i = 0; i < 6; i++) begin
      fill_pages.push_back(new_page());
    end
    fill_sets = '{48, 49, 50, 51, 52, 53, 54, 55};
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back(i);
    end
    map_pages(list);
    foreach (inv_sets[s]) begin
      install_set(inv_pages, inv_sets[s]);
    end
    check_ways(inv_pages, inv_sets);
    fill_delay_min = 2;
    fill_delay_max = 8;

    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < 36; e++) begin
        int kind   = e % 3;
        bit held   = e / 3 % 2;
        int offset = e / 6 - 2;

        if (round == 0 || inv_cells[kind][held][offset + 2] == 0) begin
          inv_episode(episode++, kind, held, offset);
        end
      end
    end
    read_back(inv_pages, inv_sets);

    $display("CASE inv_back_to_back episodes=%0d off_target=%0d", inv_episodes, inv_off_target);
    for (int kind = 0; kind < 3; kind++) begin
      for (int held = 0; held < 2; held++) begin
        $display("CASE inv_back_to_back %s B_%s beat1_less_n=-2..3 episodes=%0d/%0d/%0d/%0d/%0d/%0d", kind_names[kind],
                 offer_names[held], inv_cells[kind][held][0], inv_cells[kind][held][1], inv_cells[kind][held][2],
                 inv_cells[kind][held][3], inv_cells[kind][held][4], inv_cells[kind][held][5]);
        for (int o = 0; o < 6; o++) begin
          if (inv_cells[kind][held][o] == 0) begin
            fail($sformatf("inv_back_to_back case: %s with B %s and beat 1 at n%s%0d not reached", kind_names[kind],
                           offer_names[held], o < 2 ? "-" : "+", o < 2 ? 2 - o : o - 2));
          end
        end
      end
    end
    for (int o = 0; o < 6; o++) begin
      $display("CASE inv_back_to_back beat1_less_n=%0d B_taken_after_A=1/2/3 episodes=%0d/%0d/%0d", o - 2,
               inv_taken[o][1], inv_taken[o][2], inv_taken[o][3]);
    end
    $display("CASE inv_back_to_back ways A=%0d/%0d/%0d/%0d B=%0d/%0d/%0d/%0d", inv_ways[0][0], inv_ways[0][1],
             inv_ways[0][2], inv_ways[0][3], inv_ways[1][0], inv_ways[1][1], inv_ways[1][2], inv_ways[1][3]);
    for (int w = 0; w < 4; w++) begin
      if (inv_ways[0][w] == 0 || inv_ways[1][w] == 0) begin
        fail($sformatf("inv_back_to_back case: way %0d never named by A and by B", w));
      end
    end
  endtask

  // CORE RESET WITH A CREDIT ON THE PINS
  // core_rst_n is low for exactly one edge. In half the episodes l2_req_credit is high in that cycle, which
  // the block must ignore, and in the others a held credit returns in the cycle before, which the reset then
  // overrides. Before the reset the block has spent 4, 2 or 1 credits on stores. After the tag clear the L2
  // returns no credit and six misses wait to be sent: exactly four reads must leave, and a fifth request
  // fails as one without a credit. CACHE_STATUS must show 4 credits before the misses and none after. A
  // pulse in the cycle after the reset would return a credit that was never spent, which the interface
  // makes a protocol error, so no episode drives one.
  int cred_sets[$] = '{10, 11, 12, 13, 14, 15};
  int cred_pages[$];
  int cred_cells[2][3];                        // credit in the reset cycle or the one before, 4, 2 or 1 spent
  int cred_sent[$];                            // requests after each reset with no credit returned

  task automatic reset_credit_episode(int episode);
    int          kind  = episode % 2;
    int          spent_index = episode / 2 % 3;
    int          spent = 4 >> spent_index;
    int          sent;
    int          list[$];
    bit          on_target;
    logic [31:0] status;
    logic [47:0] va[$];
    result_t     result;

    fence();
    hold_credits = 1'b1;
    for (int i = 0; i < spent; i++) begin
      void'(queue_dummy_store(next_cycle()));
    end
    while (credits_out < spent) begin
      @(posedge core_clk);
    end
    wait_cycles(4);

    reset_length = 1;
    reset_at     = next_cycle() + 4;
    if (kind == 0) begin
      reset_credit_pin = 1;
    end else begin
      reset_credit_pin = 0;
      credit_due[0]    = reset_at - 1;
    end
    while (reset_at != NEVER || resetting) begin
      @(posedge core_clk);
    end
    on_target = kind == 0 || credit_pulse_at == reset_start - 1;

    // From here on no credit comes back
    read_register(CACHE_STATUS, status);
    if (status[2:0] != 3'(CREDITS) || status[11:8] != 4'd0) begin
      fail($sformatf("reset_credit episode %0d: CACHE_STATUS %h after the reset, %0d credits and %0d miss-queue entries",
                     episode, status, status[2:0], status[11:8]));
    end
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back(i);
    end
    map_pages(list);

    sent = l2_reads + l2_writes;
    for (int i = 0; i < cred_sets.size(); i++) begin
      va.push_back(address(cred_pages[(episode + i) % cred_pages.size()], cred_sets[i], i));
      for (int attempt = 0; attempt < 4; attempt++) begin
        int tag = queue_load(0, va[i], 2'd3, 1'b0, next_cycle());

        wait_load(tag, result);
        if (!result.hit && result.cause == 1) begin
          break;
        end
      end
      if (result.hit || result.cause != 1) begin
        fail($sformatf("reset_credit episode %0d: load of %h after the reset got %s cause %0d, not a line miss",
                       episode, va[i], outcome(result.hit), result.cause));
      end
    end
    wait_cycles(64);
    sent = l2_reads + l2_writes - sent;
    cred_sent.push_back(sent);
    if (sent != CREDITS) begin
      fail($sformatf("reset_credit episode %0d: %0d requests with no credit returned after the reset, not %0d",
                     episode, sent, CREDITS));
    end
    read_register(CACHE_STATUS, status);
    if (status[2:0] != 3'd0 || status[11:8] != 4'(cred_sets.size() - CREDITS)) begin
      fail($sformatf("reset_credit episode %0d: CACHE_STATUS %h after %0d requests, %0d credits and %0d miss-queue entries",
                     episode, status, sent, status[2:0], status[11:8]));
    end

    hold_credits = 1'b0;
    release_credits(CREDITS);
    wait_reads_done();
    foreach (va[i]) begin
      load_until_hit(va[i]);
    end
    if (on_target) begin
      cred_cells[kind][spent_index]++;
    end
    if (verbose) begin
      $display("TRACE reset_credit episode %0d kind %0d spent %0d sent %0d on target %0d", episode, kind, spent, sent,
               on_target);
    end
  endtask

  task automatic run_reset_credit();
    int    list[$];
    string sent;
    string names[2] = '{"in_reset", "before_reset"};
    string cycles[2] = '{"in the reset cycle", "in the cycle before"};

    for (int i = 0; i < 2; i++) begin
      cred_pages.push_back(new_page());
    end
    dummy_page = new_page();
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back(i);
    end
    map_pages(list);
    fill_delay_min = 2;
    fill_delay_max = 8;

    for (int e = 0; e < 6; e++) begin
      reset_credit_episode(e);
    end
    fence();

    foreach (cred_sent[i]) begin
      sent = i == 0 ? $sformatf("%0d", cred_sent[i]) : $sformatf("%s/%0d", sent, cred_sent[i]);
    end
    $display("CASE reset_credit resets=%0d requests_without_credit=%s", resets_done, sent);
    for (int kind = 0; kind < 2; kind++) begin
      $display("CASE reset_credit credit_%s spent=4/2/1 episodes=%0d/%0d/%0d", names[kind], cred_cells[kind][0],
               cred_cells[kind][1], cred_cells[kind][2]);
      for (int s = 0; s < 3; s++) begin
        if (cred_cells[kind][s] == 0) begin
          fail($sformatf("reset_credit case: credit %s with %0d spent not reached", cycles[kind], 4 >> s));
        end
      end
    end
  endtask

  // CORE RESET WITH A FILL BEAT ON THE PINS
  // A set holds four lines, and a miss for a fifth waits for its fill. core_rst_n is then low for exactly one
  // edge with l2_fill_valid high for that read's id: beat 0, beat 1 alone, or beat 1 after beat 0 went in the
  // cycle before. The pages are mapped again in their first order, so that a stale tag or miss entry would
  // name the same line. After the tag clear CACHE_STATUS must show an empty miss queue, and every line of the
  // set must replay as a line miss, be read from the L2 again and read back whole. The first four misses
  // take one way each, so the dropped beat's way gets a new fill.
  int rf_sets[$] = '{0, 33, 63};
  int rf_pages[$];
  int rf_cells[3][3];                          // beat 0, beat 1 alone, beat 1 after beat 0; set
  int rf_refetched = 0;                        // lines read again after a reset and read back
  int rf_way_refilled = 0;                     // dropped beat's way filled again and read back

  task automatic reset_fill_episode(int episode);
    int          kind = episode % 3;
    int          set_index = (episode + episode / 3) % rf_sets.size();
    int          set = rf_sets[set_index];
    int          miss_page = rf_pages[episode % rf_pages.size()];
    int          old_pages[$];
    int          order[$];
    int          tags[$];
    int          list[$];
    int          way = -1;
    bit          ways_taken[4] = '{default: 1'b0};
    bit          on_target;
    logic [35:0] line = line_at(miss_page, set);
    logic [31:0] status;
    longint      asked[$];
    result_t     result;

    foreach (rf_pages[i]) begin
      if (rf_pages[i] != miss_page) begin
        old_pages.push_back(rf_pages[i]);
      end
    end
    fence();
    wait_reads_done();
    install_set(old_pages, set);
    check_ways(old_pages, '{set});

    // The fifth line's read is held
    hold_fills = 1'b1;
    tags.push_back(queue_load(0, address(miss_page, set, 0), 2'd3, 1'b0, next_cycle()));
    wait_load(tags[0], result);
    for (int c = 0; c < 32 && way < 0; c++) begin
      @(posedge core_clk);
      way = read_way(line);
    end
    hold_fills = 1'b0;
    if (way < 0) begin
      fail($sformatf("reset_fill episode %0d: no L2 read for line %h", episode, line));
      return;
    end

    reset_length = 1;
    reset_at     = next_cycle() + 6;
    if (kind == 2) begin
      void'(schedule_fill(line, reset_at - 1, episode));
    end
    reset_beat_on     = 1'b1;
    reset_beat_line   = line;
    reset_beat_number = kind != 0;
    while (reset_at != NEVER || resetting) begin
      @(posedge core_clk);
    end
    on_target = reset_beat_at == reset_start && (kind != 2 || reset_beat_first == reset_start - 1);

    read_register(CACHE_STATUS, status);
    if (status[11:8] != 4'd0 || status[2:0] != 3'(CREDITS)) begin
      fail($sformatf("reset_fill episode %0d: CACHE_STATUS %h after the reset, %0d miss-queue entries and %0d credits",
                     episode, status, status[11:8], status[2:0]));
    end
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back(i);
    end
    map_pages(list);

    // The fifth line and three others back to back, then the last one
    order.push_back(miss_page);
    for (int i = 0; i < 4; i++) begin
      order.push_back(old_pages[(i + episode) % 4]);
    end
    tags.delete();
    for (int i = 0; i < 4; i++) begin
      tags.push_back(queue_load(0, address(order[i], set, i), 2'd3, 1'b0, next_cycle() + i));
    end
    for (int i = 0; i < 5; i++) begin
      logic [35:0] other = line_at(order[i], set);

      if (i == 4) begin
        wait_reads_done();
        tags.push_back(queue_load(0, address(order[i], set, i), 2'd3, 1'b0, next_cycle()));
      end
      wait_load(tags[i], result);
      asked.push_back(result.accepted);
      if (result.hit || result.cause != 1) begin
        fail($sformatf("reset_fill episode %0d: first load of line %h after the reset got %s cause %0d, not a line miss",
                       episode, other, outcome(result.hit), result.cause));
      end
      for (int c = 0; c < 64 && !read_since(other, asked[i]); c++) begin
        @(posedge core_clk);
      end
      if (!read_since(other, asked[i])) begin
        fail($sformatf("reset_fill episode %0d: no new L2 read of line %h after its line miss", episode, other));
      end else if (i < 4) begin
        ways_taken[read_seen_way[other]] = 1'b1;
      end
      if (i == 3 && !(ways_taken[0] && ways_taken[1] && ways_taken[2] && ways_taken[3])) begin
        fail($sformatf("reset_fill episode %0d: four misses to set %0d after the reset did not take one way each",
                       episode, set));
      end
    end
    wait_reads_done();
    foreach (order[i]) begin
      logic [35:0] other = line_at(order[i], set);

      if (line_view(other, cycle) != RESIDENT) begin
        continue;
      end
      read_line(order[i], set, episode);
      wait_loads_done();
      rf_refetched++;
      if (read_since(other, asked[0]) && read_seen_way[other] == way) begin
        rf_way_refilled++;
      end
    end
    if (on_target) begin
      rf_cells[kind][set_index]++;
    end
    if (verbose) begin
      $display("TRACE reset_fill episode %0d kind %0d set %0d way %0d beat in %0d reset in %0d on target %0d", episode,
               kind, set, way, reset_beat_at, reset_start, on_target);
    end
  endtask

  task automatic run_reset_fill();
    int    list[$];
    string names[3] = '{"beat0", "beat1_alone", "beat1_after_beat0"};

    for (int i = 0; i < 5; i++) begin
      rf_pages.push_back(new_page());
    end
    for (int i = 0; i < maps.size(); i++) begin
      list.push_back(i);
    end
    map_pages(list);
    fill_delay_min = 2;
    fill_delay_max = 8;

    for (int e = 0; e < 6; e++) begin
      reset_fill_episode(e);
    end
    fence();

    $display("CASE reset_fill resets=%0d refetched=%0d dropped_way_refilled=%0d", resets_done, rf_refetched,
             rf_way_refilled);
    for (int kind = 0; kind < 3; kind++) begin
      $display("CASE reset_fill %s sets=%0d/%0d/%0d episodes=%0d/%0d/%0d", names[kind], rf_sets[0], rf_sets[1],
               rf_sets[2], rf_cells[kind][0], rf_cells[kind][1], rf_cells[kind][2]);
      if (rf_cells[kind][0] + rf_cells[kind][1] + rf_cells[kind][2] != 2) begin
        fail($sformatf("reset_fill case: %0d of 2 episodes with %s on target", rf_cells[kind][0] + rf_cells[kind][1]
                       + rf_cells[kind][2], names[kind]));
      end
    end
    if (rf_way_refilled != resets_done) begin
      fail($sformatf("reset_fill case: the dropped beat's way was filled again and read back after %0d of %0d resets",
                     rf_way_refilled, resets_done));
    end
  endtask

  // RANDOM MIX
  int random_pages[$];
  int random_sets[$] = '{16, 17, 18, 19, 20, 21, 22, 23};
  int fault_page = -1;

  // Four pages are hot in every set and a fifth evicts now and then
  function automatic int random_page();
    return random_pages[stimulus.chance(88) ? stimulus.below(4) : 4];
  endfunction

  function automatic logic [47:0] random_address();
    int page = random_page();
    int set  = random_sets[stimulus.below(random_sets.size())];
    int roll = stimulus.below(100);

    if (roll < 2) begin
      return {36'h0_0FF0_0000 + 36'(stimulus.below(4)), 6'(set), 6'(stimulus.below(64))};
    end
    if (roll < 4) begin
      page = fault_page;
    end
    return address(page, set, stimulus.below(8), stimulus.below(8));
  endfunction

  task automatic run_random(int length);
    longint stop;
    int     list[$];

    for (int i = 0; i < 5; i++) begin
      random_pages.push_back(new_page());
    end
    fault_page = new_page(1'b0, 1'b1);
    list = random_pages;
    list.push_back(fault_page);
    map_pages(list);
    fill_delay_min = 1;
    fill_delay_max = 24;

    stop = cycle + length;
    while (cycle < stop) begin
      @(posedge core_clk);
      for (int p = 0; p < PIPES; p++) begin
        if (load_queue[p].size() == 0 && stimulus.chance(60)) begin
          logic [47:0] va = random_address();
          logic [1:0]  size = 2'(stimulus.below(4));

          if (stimulus.chance(95)) begin
            va[2:0] = va[2:0] & ~3'((1 << size) - 1);
          end
          void'(queue_load(p, va, size, stimulus.chance(40), next_cycle()));
        end
      end
      if (store_queue.size() == 0 && stimulus.chance(14)) begin
        logic [47:0] va = address(random_page(), random_sets[stimulus.below(random_sets.size())], stimulus.below(8));
        void'(queue_store(va, stimulus.next(), stimulus.chance(40) ? 8'hFF : 8'(stimulus.between(1, 255)),
                          next_cycle()));
      end
      if (!hold_credits && stimulus.chance(1)) begin
        hold_credits = 1'b1;
      end else if (hold_credits && stimulus.chance(4)) begin
        hold_credits = 1'b0;
        release_credits(CREDITS);
      end
      if (stimulus.chance(2)) begin
        credit_delay_max = stimulus.between(1, 16);
      end
    end
    wait_loads_done();
    fence();
    wait_reads_done();
    compare_memories();
    read_back(random_pages, random_sets);
    if (must_conflicts == 0 || causes[0] == 0 || causes[1] == 0 || causes[2] == 0 || causes[3] == 0 || l2_writes == 0) begin
      fail("random mix: a replay cause, a fill-write conflict or a store drain never occurred");
    end
  endtask

  // Counters are cleared here, because a netlist run starts the bench's
  // variables at random values
  function automatic void clear_counts();
    foreach (fill_cells[i, j, k, l]) begin
      fill_cells[i][j][k][l]    = 0;
      planned_cells[i][j][k][l] = 0;
    end
    foreach (fill_pipes[i, j, k]) begin
      fill_pipes[i][j][k] = 0;
    end
    foreach (fill_outcome[i, j, k]) begin
      fill_outcome[i][j][k] = 0;
    end
    foreach (fill_pairs[i, j]) begin
      fill_pairs[i][j] = 0;
    end
    foreach (install_counts[i, j]) begin
      install_counts[i][j] = 0;
    end
    foreach (install_pipes[i, j]) begin
      install_pipes[i][j] = 0;
    end
    foreach (drain_cells[i, j]) begin
      drain_cells[i][j] = 0;
    end
    foreach (drain_pipes[i, j]) begin
      drain_pipes[i][j] = 0;
    end
    foreach (drain_outcome[i, j]) begin
      drain_outcome[i][j] = 0;
    end
    foreach (lookup_cells[i, j]) begin
      lookup_cells[i][j] = 0;
    end
    foreach (lookup_fill_cells[i, j, k, l]) begin
      lookup_fill_cells[i][j][k][l] = 0;
    end
    foreach (lookup_fill_slots[i, j]) begin
      lookup_fill_slots[i][j] = 0;
    end
    foreach (lookup_fill_victims[i]) begin
      lookup_fill_victims[i] = 0;
    end
    foreach (clear_cells[i, j]) begin
      clear_cells[i][j] = 0;
    end
    foreach (clear_refills[i]) begin
      clear_refills[i] = 0;
      clear_late[i]    = 0;
    end
    foreach (reset_kinds[i]) begin
      reset_kinds[i] = 0;
    end
    foreach (inv_cells[i, j, k]) begin
      inv_cells[i][j][k] = 0;
    end
    foreach (inv_taken[i, j]) begin
      inv_taken[i][j] = 0;
    end
    foreach (inv_ways[i, j]) begin
      inv_ways[i][j] = 0;
    end
    foreach (cred_cells[i, j]) begin
      cred_cells[i][j] = 0;
    end
    foreach (rf_cells[i, j]) begin
      rf_cells[i][j] = 0;
    end
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose     = $test$plusargs("verbose");
    stimulus    = new(seed, 11);
    l2_random   = new(seed, 12);
    idle_random = new(seed, 13);
    $display("l1d_hitway_tb: test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    clear_counts();
    start_block();
    case (test_name)
      "fill_collision": begin
        watchdog = cycle + 60000;
        run_fill_collision();
      end
      "install": begin
        watchdog = cycle + 40000;
        run_install();
      end
      "store_collision": begin
        watchdog = cycle + 60000;
        run_store_collision();
      end
      "lookup_fill": begin
        watchdog = cycle + 60000;
        run_lookup_fill();
      end
      "clear_drain": begin
        watchdog = cycle + 40000;
        run_clear_drain();
      end
      "reset_write": begin
        watchdog = cycle + 40000;
        run_reset_write();
      end
      "inv_back_to_back": begin
        watchdog = cycle + 40000;
        run_inv_back_to_back();
      end
      "reset_credit": begin
        watchdog = cycle + 20000;
        run_reset_credit();
      end
      "reset_fill": begin
        watchdog = cycle + 20000;
        run_reset_fill();
      end
      "random": begin
        watchdog = cycle + 40000;
        run_random(10000);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("CASE totals loads=%0d hits=%0d replays_by_cause=%0d/%0d/%0d/%0d strict_hits=%0d must_conflicts=%0d stores=%0d l2_reads=%0d l2_writes=%0d",
             loads_answered, load_hits, causes[0], causes[1], causes[2], causes[3], strict_hits, must_conflicts,
             stores_taken, l2_reads, l2_writes);
    finish_run();
  end

endmodule
