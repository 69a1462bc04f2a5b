`timescale 1ns/1ps

module l1d_ahb_tb;

  import l1d_bench_pkg::bench_random;

  localparam int  PIPES          = 2;
  localparam int  LATENCY        = 4;
  localparam int  WAIT_LIMIT     = 16;       // hreadyout low cycles of a core-domain access
  localparam int  HANG_LIMIT     = 64;
  localparam int  READY_FIRST    = 65;
  localparam int  READY_LAST     = 72;
  localparam int  ERROR_CYCLES   = 4;        // fabric cycles from a core reset to a completion that must be ERROR
  localparam int  SEEN_LEAVE     = 4;        // fabric cycles until the fabric sees the core leave reset
  localparam int  PHASES         = 23;
  localparam int  PHASE_STEP_PS  = 100;
  localparam real FABRIC_HALF_NS = 1.111;
  localparam real FABRIC_NS      = 2.222;
  localparam real TIME_STEP_NS   = 0.0005;
  localparam real WATCHDOG_NS    = 600000.0;

  localparam logic [31:0] CACHE_STATUS = 32'h14;
  localparam logic [31:0] LOAD_HITS    = 32'h18;
  localparam logic [31:0] LOAD_REPLAYS = 32'h1C;
  localparam logic [31:0] STATUS_IDLE  = 32'h0000_1004;   // four credits, store buffer empty

  // CLOCKS
  logic core_clk        = 1'b0;
  logic fabric_clk      = 1'b0;
  real  period_ns       = 1.111;
  int   fabric_shift_ps = -1;                 // pending phase, in ps after a core_clk rising edge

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

  // The clocks are asynchronous, so each trial sets their phase afresh. The low phase of fabric_clk is then
  // stretched until fabric_shift_ps after the next rising edge of core_clk.
  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_HALF_NS);
      fabric_clk = 1'b0;
      #(FABRIC_HALF_NS);
      if (fabric_shift_ps >= 0) begin
        @(posedge core_clk);
        #(fabric_shift_ps / 1000.0);
        fabric_shift_ps = -1;
      end
    end
  end

  // DESIGN
  logic         core_rst_n  = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [7:0]   scan_out;

  logic         load_valid  [PIPES] = '{default: 1'b0};
  logic [47:0]  load_va     [PIPES] = '{default: '0};
  logic         load_ready  [PIPES];
  logic         resp_valid  [PIPES];
  logic         resp_hit    [PIPES];
  logic         resp_replay [PIPES];
  logic [1:0]   resp_cause  [PIPES];
  logic [63:0]  resp_data   [PIPES];

  logic         st_req_ready;
  logic         st_resp_valid;
  logic         st_resp_replay;
  logic [1:0]   st_resp_cause;
  logic         st_sb_empty;
  logic         tlbf_ready;

  logic         l2_req_valid;
  logic         l2_req_write;
  logic [41:0]  l2_req_pa;
  logic [1:0]   l2_req_way;
  logic [2:0]   l2_req_id;
  logic [63:0]  l2_req_data;
  logic [7:0]   l2_req_be;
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
    .ld0_req_size    (2'd3),
    .ld0_req_signed  (1'b0),
    .ld0_req_ready   (load_ready[0]),
    .ld0_resp_valid  (resp_valid[0]),
    .ld0_resp_hit    (resp_hit[0]),
    .ld0_resp_replay (resp_replay[0]),
    .ld0_resp_cause  (resp_cause[0]),
    .ld0_resp_data   (resp_data[0]),
    .ld1_req_valid   (load_valid[1]),
    .ld1_req_va      (load_va[1]),
    .ld1_req_size    (2'd3),
    .ld1_req_signed  (1'b0),
    .ld1_req_ready   (load_ready[1]),
    .ld1_resp_valid  (resp_valid[1]),
    .ld1_resp_hit    (resp_hit[1]),
    .ld1_resp_replay (resp_replay[1]),
    .ld1_resp_cause  (resp_cause[1]),
    .ld1_resp_data   (resp_data[1]),
    .st_req_valid    (1'b0),
    .st_req_va       (48'd0),
    .st_req_data     (64'd0),
    .st_req_be       (8'd0),
    .st_req_ready    (st_req_ready),
    .st_resp_valid   (st_resp_valid),
    .st_resp_replay  (st_resp_replay),
    .st_resp_cause   (st_resp_cause),
    .st_sb_empty     (st_sb_empty),
    .ctx_asid        (16'h0031),
    .tlbf_valid      (1'b0),
    .tlbf_op         (2'd0),
    .tlbf_vpn        (36'd0),
    .tlbf_asid       (16'h0031),
    .tlbf_global     (1'b0),
    .tlbf_ppn        (30'd0),
    .tlbf_attr       (16'd0),
    .tlbf_ready      (tlbf_ready),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_pa       (l2_req_pa),
    .l2_req_way      (l2_req_way),
    .l2_req_id       (l2_req_id),
    .l2_req_data     (l2_req_data),
    .l2_req_be       (l2_req_be),
    .l2_req_credit   (1'b0),
    .l2_store_ack    (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_id      (3'd0),
    .l2_fill_beat    (1'b0),
    .l2_fill_data    (256'd0),
    .l2_inv_valid    (1'b0),
    .l2_inv_set      (6'd0),
    .l2_inv_way      (2'd0),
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
  string       test_name  = "reset_read";
  int          seed       = 1;
  int          max_errors = 20;
  int          errors     = 0;
  int          trials     = 0;
  string       trial      = "start";          // parameters of the running trial, for error lines
  bench_random stimulus;

  function automatic void finish_run();
    $display("CASE trials=%0d", trials);
    if (errors == 0 && trials == 0) begin
      $display("ERROR no trial was run");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, trial, message);
    end
    if (errors == max_errors) begin
      $display("ERROR limit of %0d reached", max_errors);
      finish_run();
    end
  endfunction

  function automatic real fabric_cycles(real from_ns, real to_ns);
    return (to_ns - from_ns) / FABRIC_NS;
  endfunction

  // CORE SIDE
  // Loads find the TLB empty, so each one replays with cause TLB miss and counts in LOAD_REPLAYS.
  longint core_cycle      = 0;                 // counted at the falling edge
  bit     reset_sampled   = 1'b1;              // core_rst_n low at the last rising edge
  int     since_reset     = 0;                 // cycle after the reset, 1 in the first with core_rst_n high
  int     ready_cycle     = 0;                 // cycle in which the ready outputs rose, 0 until then
  int     loads_to_send   = 0;
  int     replays_counted = 0;                 // LOAD_REPLAYS as the responses give it
  longint response_due [PIPES][$];

  always @(posedge core_clk) begin
    reset_sampled = !core_rst_n;
  end

  always @(negedge core_clk) begin
    core_step();
  end

  function automatic void core_step();
    logic [3:0] ready;

    core_cycle++;
    foreach (load_valid[p]) begin
      load_valid[p] = 1'b0;
    end
    if (reset_sampled) begin
      since_reset     = 1;
      ready_cycle     = 0;
      replays_counted = 0;
      foreach (response_due[p]) begin
        response_due[p].delete();
      end
      return;
    end
    since_reset++;

    ready = {load_ready[0], load_ready[1], st_req_ready, tlbf_ready};
    if (ready_cycle == 0 && ready != 4'b0000) begin
      ready_cycle = since_reset;
      if (ready != 4'b1111) begin
        fail($sformatf("ready outputs rose apart in cycle %0d after the core reset: ld0 ld1 st tlbf = %b",
                       since_reset, ready));
      end
      if (since_reset < READY_FIRST || since_reset > READY_LAST) begin
        fail($sformatf("ready outputs rose in cycle %0d after the core reset, expected %0d to %0d", since_reset,
                       READY_FIRST, READY_LAST));
      end
    end

    foreach (resp_valid[p]) begin
      if (response_due[p].size() > 0 && response_due[p][0] == core_cycle) begin
        void'(response_due[p].pop_front());
        if (!resp_valid[p]) begin
          fail($sformatf("no response on pipe %0d %0d cycles after its load", p, LATENCY));
        end else if (!resp_replay[p] || resp_hit[p] || resp_cause[p] != 2'd0 || resp_data[p] != 64'd0) begin
          fail($sformatf("pipe %0d load with no TLB entry answered hit %0d replay %0d cause %0d data %h", p,
                         resp_hit[p], resp_replay[p], resp_cause[p], resp_data[p]));
        end else begin
          replays_counted++;
        end
      end else if (resp_valid[p]) begin
        fail($sformatf("response on pipe %0d with no load %0d cycles before", p, LATENCY));
      end
    end

    foreach (load_valid[p]) begin
      if (loads_to_send > 0 && ready_cycle != 0 && load_ready[p]) begin
        load_valid[p] = 1'b1;
        load_va[p]    = {36'h0_0005_1000 + 36'(core_cycle % 16), 6'(core_cycle), 3'(p), 3'd0};
        response_due[p].push_back(core_cycle + LATENCY);
        loads_to_send--;
      end
    end
  endfunction

  task automatic send_loads(int count);
    loads_to_send = count;
    while (loads_to_send > 0 || response_due[0].size() > 0 || response_due[1].size() > 0) begin
      @(negedge core_clk);
    end
    repeat (2) @(negedge core_clk);
  endtask

  // Tags cleared after a core reset
  task automatic wait_core_ready();
    int waited = 0;

    while ((reset_sampled || ready_cycle == 0) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (reset_sampled || ready_cycle == 0) begin
      fail("ready outputs still low 200 cycles after the core reset");
      finish_run();
    end
  endtask

  // core_rst_n is sampled low at `length` rising edges of core_clk, the first of them `start` edges after the
  // next one. With start 0 in a low phase of core_clk it is driven at once.
  task automatic pulse_core_reset(int start, int length, output real low_at, output real high_at);
    if (start == 0 && !core_clk) begin
      core_rst_n = 1'b0;
    end else begin
      repeat (start) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    @(posedge core_clk);
    low_at = $realtime;
    repeat (length - 1) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    high_at = $realtime;
  endtask

  // AHB-LITE MASTER
  typedef enum int {READ_OKAY, READ_ERROR, READ_DROPPED, READ_HUNG} outcome_t;

  typedef struct {
    outcome_t    outcome;
    logic [31:0] data;
    real         address_at;                   // rising edge that takes the address
    real         error_at;                     // rising edge that starts the ERROR response
    real         done_at;                      // rising edge that ends the data phase
    int          waits;
  } read_t;

  bit   hresetn_sampled = 1'b0;                // ahb_hresetn at the last rising edge of fabric_clk
  bit   fabric_checked  = 1'b0;                // outputs defined, after the first fabric reset
  bit   data_phase      = 1'b0;
  real  fabric_edge_at  = 0.0;
  event address_taken;

  always @(posedge fabric_clk) begin
    hresetn_sampled = ahb_hresetn;
    fabric_edge_at  = $realtime;
    if (!ahb_hresetn) begin
      fabric_checked = 1'b1;
    end
  end

  // Idle bus and fabric reset
  always @(negedge fabric_clk) begin
    if (fabric_checked && (!hresetn_sampled || !data_phase)
        && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'd0)) begin
      fail($sformatf("%s: hreadyout %0d hresp %0d hrdata %h, expected 1, 0 and 0",
                     hresetn_sampled ? "no transfer" : "ahb_hresetn", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      READ_OKAY:    return "OKAY";
      READ_ERROR:   return "ERROR";
      READ_DROPPED: return "dropped";
      default:      return "hung";
    endcase
  endfunction

  // The address is driven at the call, in a low phase of fabric_clk, and the next rising edge takes it
  task automatic read_register(logic [31:0] offset, output read_t result);
    result = '{READ_HUNG, 32'd0, 0.0, 0.0, 0.0, 0};
    if (!ahb_hreadyout) begin
      fail($sformatf("read of %h offered while hreadyout is low", offset));
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = offset;
    ahb_htrans = 2'b10;
    @(posedge fabric_clk);
    result.address_at = $realtime;
    data_phase = ahb_hresetn;
    -> address_taken;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;

    forever begin
      if (!hresetn_sampled) begin
        result.outcome = READ_DROPPED;
        data_phase     = 1'b0;
        return;
      end
      if (ahb_hreadyout && !ahb_hresp) begin
        result.outcome = READ_OKAY;
        result.data    = ahb_hrdata;
        break;
      end
      if (ahb_hresp) begin
        result.error_at = fabric_edge_at;
        if (ahb_hreadyout) begin
          fail($sformatf("read of %h: ERROR response without its first cycle", offset));
        end
        if (ahb_hrdata != 32'd0) begin
          fail($sformatf("read of %h: hrdata %h in the first ERROR cycle", offset, ahb_hrdata));
        end
        @(negedge fabric_clk);
        if (!hresetn_sampled) begin
          result.outcome = READ_DROPPED;
          data_phase     = 1'b0;
          return;
        end
        if (!ahb_hreadyout || !ahb_hresp || ahb_hrdata != 32'd0) begin
          fail($sformatf("read of %h: second ERROR cycle has hreadyout %0d hresp %0d hrdata %h", offset,
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
        end
        result.outcome = READ_ERROR;
        break;
      end
      if (ahb_hrdata != 32'd0) begin
        fail($sformatf("read of %h: hrdata %h in a wait cycle", offset, ahb_hrdata));
      end
      result.waits++;
      if (result.waits == WAIT_LIMIT) begin
        fail($sformatf("read of %h: hreadyout low for %0d cycles", offset, WAIT_LIMIT));
      end
      if (result.waits == HANG_LIMIT) begin
        fail($sformatf("read of %h never ended", offset));
        finish_run();
      end
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    result.done_at = $realtime;
    data_phase = 1'b0;
  endtask

  task automatic read_after_negedge(logic [31:0] offset, output read_t result);
    @(negedge fabric_clk);
    read_register(offset, result);
  endtask

  function automatic logic [31:0] register_value(logic [31:0] offset);
    case (offset)
      LOAD_REPLAYS: return 32'(replays_counted);
      CACHE_STATUS: return STATUS_IDLE;
      default:      return 32'd0;
    endcase
  endfunction

  function automatic string register_name(logic [31:0] offset);
    case (offset)
      LOAD_REPLAYS: return "LOAD_REPLAYS";
      LOAD_HITS:    return "LOAD_HITS";
      CACHE_STATUS: return "CACHE_STATUS";
      default:      return $sformatf("offset %h", offset);
    endcase
  endfunction

  task automatic expect_read(logic [31:0] offset, string when);
    read_t result;

    read_after_negedge(offset, result);
    if (result.outcome != READ_OKAY || result.data != register_value(offset)) begin
      fail($sformatf("%s read of %s: %s with %h, expected OKAY with %h", when, register_name(offset),
                     outcome_name(result.outcome), result.data, register_value(offset)));
    end
  endtask

  // Service after a trial
  task automatic check_service(string when);
    int count;

    wait_core_ready();
    expect_read(LOAD_REPLAYS, when);
    count = stimulus.between(1, 12);
    send_loads(count);
    if (replays_counted != count) begin
      fail($sformatf("%0d replays after %0d loads", replays_counted, count));
    end
    expect_read(LOAD_REPLAYS, $sformatf("%s and %0d loads", when, count));
  endtask

  // PHASES
  // Each trial starts with a rising edge of fabric_clk placed a set delay after a rising edge of core_clk. The
  // delays of a run step by 100 ps over one whole fabric_clk period (23 phases) from a base that the seed picks.
  // Every base keeps the edges of the two clocks apart at 0.909 and 1.111 ns. At 1.000 ns some edges meet.
  int phase_base_ps = 37;

  function automatic int phase_ps(int index);
    return phase_base_ps + PHASE_STEP_PS * index;
  endfunction

  // Returns at the falling edge after the placed rising edge
  task automatic align_fabric(int shift_ps);
    fabric_shift_ps = shift_ps;
    wait (fabric_shift_ps < 0);
    @(negedge fabric_clk);
  endtask

  // START
  task automatic start_block();
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8) @(negedge core_clk);
    ahb_hresetn = 1'b1;
    core_rst_n  = 1'b1;
    trial = "start";
    check_service("first");
  endtask

  // RESET READ
  // Core reset of 1 to 3 cycles, 0 to 19 core_clk cycles after the read takes its address
  int  okay_before   = 0;                      // completed before the reset was sampled
  int  okay_through  = 0;                      // completed after it
  int  error_reads   = 0;
  real okay_latest   = -100.0;                 // fabric cycles from the reset to completion
  real error_soonest = 100.0;

  task automatic reset_read_trial(int shift_ps, int length, int start);
    read_t result;
    real   low_at;
    real   high_at;
    real   lag;
    logic [31:0] value_before;

    trial  = $sformatf("reset_read phase=%0dps length=%0d start=%0d", shift_ps, length, start);
    value_before = register_value(LOAD_REPLAYS);
    align_fabric(shift_ps);
    fork
      read_register(LOAD_REPLAYS, result);
      begin
        @(address_taken);
        pulse_core_reset(start, length, low_at, high_at);
      end
    join
    trials++;

    lag = fabric_cycles(low_at, result.done_at);
    case (result.outcome)
      READ_OKAY: begin
        if (result.data != value_before) begin
          fail($sformatf("OKAY with %h, expected the value before the reset %h (completion %0.2f fabric cycles %s)",
                         result.data, value_before, lag, "after the reset"));
        end
        if (result.done_at - low_at >= ERROR_CYCLES * FABRIC_NS - TIME_STEP_NS) begin
          fail($sformatf("OKAY completion %0.2f fabric cycles after core_rst_n was sampled low, expected ERROR", lag));
        end
        if (lag > 0.0) begin
          okay_through++;
          okay_latest = lag > okay_latest ? lag : okay_latest;
        end else begin
          okay_before++;
        end
      end
      READ_ERROR: begin
        error_reads++;
        if (result.error_at <= low_at) begin
          fail($sformatf("ERROR response started %0.2f fabric cycles before the reset",
                         fabric_cycles(result.error_at, low_at)));
        end
        error_soonest = lag < error_soonest ? lag : error_soonest;
      end
      default: begin
        fail($sformatf("read %s", outcome_name(result.outcome)));
      end
    endcase

    check_service("after the trial");
  endtask

  task automatic run_reset_read();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int start = 0; start < 20; start++) begin
          reset_read_trial(phase_ps(phase), length, start);
        end
      end
    end
    $display("CASE reset_read okay_before_reset=%0d okay_through_reset=%0d error=%0d %s=%0.2f %s=%0.2f", okay_before,
             okay_through, error_reads, "latest_okay", okay_latest, "soonest_error", error_soonest);
    if (okay_through == 0 || error_reads == 0) begin
      fail("the sweep did not reach both an OKAY read completed after the reset and an ERROR read");
    end
  endtask

  // FABRIC RESET
  // ahb_hresetn low for 1 to 3 cycles, 1 to 8 cycles after the read takes its address, then a read in the
  // first cycle after it. The second read names a register whose value differs from the first one's, so that
  // a stale response shows.
  int fabric_dropped   = 0;
  int fabric_completed = 0;

  task automatic fabric_reset_trial(int shift_ps, int length, int start, int pair);
    logic [31:0] cut_register;
    logic [31:0] next_register;
    read_t       cut;
    read_t       next;
    int          count;

    case (pair)
      0:       begin cut_register = LOAD_REPLAYS; next_register = LOAD_HITS;    end
      1:       begin cut_register = LOAD_HITS;    next_register = LOAD_REPLAYS; end
      2:       begin cut_register = LOAD_REPLAYS; next_register = CACHE_STATUS; end
      default: begin cut_register = CACHE_STATUS; next_register = LOAD_REPLAYS; end
    endcase
    trial = $sformatf("ahb_reset phase=%0dps length=%0d start=%0d cut=%s next=%s", shift_ps, length, start,
                      register_name(cut_register), register_name(next_register));
    align_fabric(shift_ps);
    fork
      read_register(cut_register, cut);
      begin
        @(address_taken);
        repeat (start - 1) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b0;
        repeat (length) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
        read_register(next_register, next);
      end
    join
    trials++;

    case (cut.outcome)
      READ_DROPPED: begin
        fabric_dropped++;
      end
      READ_OKAY: begin
        fabric_completed++;
        if (cut.data != register_value(cut_register)) begin
          fail($sformatf("read completed before the fabric reset returned %h, expected %h", cut.data,
                         register_value(cut_register)));
        end
      end
      default: begin
        fail($sformatf("read cut by the fabric reset ended %s", outcome_name(cut.outcome)));
      end
    endcase
    if (next.outcome != READ_OKAY || next.data != register_value(next_register)) begin
      fail($sformatf("read in the first cycle after ahb_hresetn: %s with %h, expected OKAY with %h",
                     outcome_name(next.outcome), next.data, register_value(next_register)));
    end

    count = stimulus.between(1, 12);
    send_loads(count);
    expect_read(LOAD_REPLAYS, $sformatf("after the fabric reset and %0d loads", count));
    expect_read(cut_register, "once more after the fabric reset");
  endtask

  task automatic run_ahb_reset();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int start = 1; start <= 8; start++) begin
          fabric_reset_trial(phase_ps(phase), length, start, (phase + length + start) % 4);
        end
      end
    end
    $display("CASE ahb_reset dropped=%0d completed_before_reset=%0d", fabric_dropped, fabric_completed);
    if (fabric_dropped == 0) begin
      fail("no read was cut by the fabric reset");
    end
  endtask

  // FIRST ACCESS AFTER A CORE RESET
  // Core reset of 1 to 3 cycles, then a read taken in fabric_clk cycle 1 to 6 after core_rst_n is first
  // sampled high
  int first_okay  [1:6];
  int first_error [1:6];

  task automatic reset_first_trial(int shift_ps, int length, int cycle);
    read_t result;
    real   low_at;
    real   high_at;

    trial = $sformatf("reset_first phase=%0dps length=%0d cycle=%0d", shift_ps, length, cycle);
    align_fabric(shift_ps);
    pulse_core_reset(0, length, low_at, high_at);
    if (fabric_clk) begin
      @(negedge fabric_clk);
    end
    repeat (cycle - 1) @(negedge fabric_clk);
    read_register(LOAD_REPLAYS, result);
    trials++;

    case (result.outcome)
      READ_OKAY: begin
        first_okay[cycle]++;
        if (cycle == 1) begin
          fail("read taken in the first fabric_clk cycle after the core reset ended OKAY, expected ERROR");
        end
        if (result.data != 32'd0) begin
          fail($sformatf("OKAY with %h, expected the value after the reset 0", result.data));
        end
      end
      READ_ERROR: begin
        first_error[cycle]++;
        if (cycle > SEEN_LEAVE) begin
          fail($sformatf("ERROR for a read taken %0.2f fabric cycles after core_rst_n rose",
                         fabric_cycles(high_at, result.address_at)));
        end
      end
      default: begin
        fail($sformatf("read %s", outcome_name(result.outcome)));
      end
    endcase

    check_service("after the trial");
  endtask

  task automatic run_reset_first();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int cycle = 1; cycle <= 6; cycle++) begin
          reset_first_trial(phase_ps(phase), length, cycle);
        end
      end
    end
    for (int cycle = 1; cycle <= 6; cycle++) begin
      $display("CASE reset_first cycle=%0d okay=%0d error=%0d", cycle, first_okay[cycle], first_error[cycle]);
    end
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // MAIN
  initial begin
    int bases[6] = '{37, 81, 89, 73, 95, 29};

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    stimulus      = new(seed, 21);
    phase_base_ps = bases[(seed > 0 ? seed - 1 : 0) % 6];
    $display("l1d_ahb_tb: test=%s seed=%0d period_ns=%0.3f phase_base_ps=%0d", test_name, seed, period_ns,
             phase_base_ps);

    start_block();
    case (test_name)
      "reset_read":  run_reset_read();
      "ahb_reset":   run_ahb_reset();
      "reset_first": run_reset_first();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
