// AHB-Lite register slave for the sensor controls and the core-domain counters.
module l1d_ahb_regs (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // SENSOR, FABRIC_CLK
  output logic        sensor_enable,
  output logic [7:0]  sensor_trim,
  output logic [5:0]  sensor_threshold,
  input  logic        sensor_code_valid,
  input  logic [9:0]  sensor_code,
  input  logic        sensor_alarm,
  output logic        ts_alarm,

  // CORE DOMAIN, CORE_CLK
  input  logic [1:0]  event_load_hit,
  input  logic [1:0]  event_load_replay,
  input  logic        event_miss,
  input  logic        event_store,
  input  logic        event_tlb_op,
  input  logic [31:0] cache_status,
  input  logic        flush_busy,
  output logic        flush_start
);

  localparam logic [31:0] ID_VALUE = 32'h4C31_4430;

  // word offsets, haddr[7:2]
  localparam logic [5:0] WORD_ID            = 6'h00;
  localparam logic [5:0] WORD_SENSOR_CTRL   = 6'h01;
  localparam logic [5:0] WORD_SENSOR_STATUS = 6'h02;
  localparam logic [5:0] WORD_SENSOR_COUNT  = 6'h03;
  localparam logic [5:0] WORD_CACHE_CTRL    = 6'h04;
  localparam logic [5:0] WORD_CACHE_STATUS  = 6'h05;
  localparam logic [5:0] WORD_LOAD_HITS     = 6'h06;
  localparam logic [5:0] WORD_LOAD_REPLAYS  = 6'h07;
  localparam logic [5:0] WORD_MISSES        = 6'h08;
  localparam logic [5:0] WORD_STORES        = 6'h09;
  localparam logic [5:0] WORD_TLB_OPS       = 6'h0A;

  // RESET CROSSINGS
  logic [1:0] core_reset_history;
  logic       core_ready;
  logic       core_reset_seen_n;        // core_ready in fabric_clk
  logic       fabric_reset_seen_n;      // ahb_hresetn in core_clk
  logic       fabric_handshake_reset;
  logic       core_handshake_reset;

  // core_ready stays low two cycles longer than core_rst_n, so that a
  // one-cycle core reset still outlasts a fabric_clk period.
  always_ff @(posedge core_clk) begin
    core_reset_history <= {core_reset_history[0], core_rst_n};
    core_ready         <= core_rst_n && &core_reset_history;
  end

  l1d_sync u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_ready),
    .q   (core_reset_seen_n)
  );

  l1d_sync u_fabric_reset_sync (
    .clk (core_clk),
    .d   (ahb_hresetn),
    .q   (fabric_reset_seen_n)
  );

  assign fabric_handshake_reset = !ahb_hresetn || !core_reset_seen_n;
  assign core_handshake_reset = !core_rst_n || !fabric_reset_seen_n;

  // ADDRESS PHASE
  logic       transfer;
  logic [5:0] address_word;
  logic       address_core;
  logic       core_transfer;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_word = ahb_haddr[7:2];
  assign address_core = address_word >= WORD_CACHE_CTRL && address_word <= WORD_TLB_OPS;
  assign core_transfer = transfer && address_core;

  // RESPONSE STATE
  // The response flops double as the state: both low is a core-domain data
  // phase waiting for the handshake, resp without ready the first ERROR cycle.
  // A core access that finds the core in reset waits one cycle before ERROR.
  logic waiting;
  logic error_first;
  logic request;
  logic acknowledge_seen;
  logic complete;

  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign error_first = !ahb_hreadyout && ahb_hresp;
  assign complete = waiting && request && acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (waiting) begin
      if (!core_reset_seen_n) begin
        ahb_hresp <= 1'b1;
      end else if (complete) begin
        ahb_hreadyout <= 1'b1;
      end
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= !core_transfer;
      ahb_hresp     <= 1'b0;
    end
  end

  // SENSOR_CTRL
  logic        control_write;             // data phase of a SENSOR_CTRL write
  logic        control_clk;
  logic [31:0] control_value;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      control_write <= 1'b0;
    end else begin
      control_write <= transfer && ahb_hwrite && address_word == WORD_SENSOR_CTRL;
    end
  end

  l1d_clock_gate u_control_gate (
    .clk         (fabric_clk),
    .enable      (control_write || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!ahb_hresetn) begin
      sensor_enable    <= 1'b0;
      sensor_trim      <= '0;
      sensor_threshold <= '0;
    end else begin
      sensor_enable    <= ahb_hwdata[0];
      sensor_trim      <= ahb_hwdata[15:8];
      sensor_threshold <= ahb_hwdata[21:16];
    end
  end

  // A read right behind a write to SENSOR_CTRL sees the data being written.
  always_comb begin
    if (control_write) begin
      control_value = {10'b0, ahb_hwdata[21:16], ahb_hwdata[15:8], 7'b0, ahb_hwdata[0]};
    end else begin
      control_value = {10'b0, sensor_threshold, sensor_trim, 7'b0, sensor_enable};
    end
  end

  // SENSOR_STATUS AND SENSOR_COUNT
  logic        status_clk;
  logic [9:0]  last_code;
  logic        code_seen;
  logic [15:0] code_count;

  l1d_clock_gate u_status_gate (
    .clk         (fabric_clk),
    .enable      (sensor_code_valid || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!ahb_hresetn) begin
      last_code  <= '0;
      code_seen  <= 1'b0;
      code_count <= '0;
    end else begin
      last_code  <= sensor_code;
      code_seen  <= 1'b1;
      code_count <= code_count + 16'd1;
    end
  end

  // ALARM OUTPUT
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ts_alarm <= 1'b0;
    end else begin
      ts_alarm <= sensor_alarm;
    end
  end

  // ALARM SEEN
  logic status_lane3;                    // the transfer's byte lanes include bit 25
  logic status_write;                    // data phase of such a SENSOR_STATUS write
  logic alarm_clear;
  logic alarm_seen;

  assign status_lane3 = ahb_hsize[1] || (ahb_haddr[1] && (ahb_hsize[0] || ahb_haddr[0]));

  // No reset: a clear carried out of reset meets a flag that reset has
  // already cleared, so it has no effect.
  always_ff @(posedge fabric_clk) begin
    status_write <= transfer && ahb_hwrite && address_word == WORD_SENSOR_STATUS && status_lane3;
  end

  assign alarm_clear = status_write && ahb_hwdata[25];

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      alarm_seen <= 1'b0;
    end else begin
      alarm_seen <= sensor_alarm || (alarm_seen && !alarm_clear);
    end
  end

  // FABRIC READ DATA
  logic [31:0] fabric_read_data;

  always_comb begin
    case (address_word)
      WORD_ID:            fabric_read_data = ID_VALUE;
      WORD_SENSOR_CTRL:   fabric_read_data = control_value;
      WORD_SENSOR_STATUS: fabric_read_data = {6'b0, alarm_seen && !alarm_clear, sensor_alarm, 7'b0, code_seen, 6'b0, last_code};
      WORD_SENSOR_COUNT:  fabric_read_data = {16'b0, code_count};
      default:            fabric_read_data = '0;
    endcase
  end

  // CORE ACCESS, FABRIC END
  logic       access_clk;
  logic [3:0] access_word;                // core-domain offset of the data phase
  logic       access_write;
  logic       launch;
  logic       request_clk;
  logic [3:0] request_word;               // sampled by core_clk while request is high
  logic       request_flush;
  logic [31:0] response;

  l1d_clock_gate u_access_gate (
    .clk         (fabric_clk),
    .enable      (core_transfer),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word  <= address_word[3:0];
    access_write <= ahb_hwrite;
  end

  // The payload is loaded only while request and its acknowledge are both
  // low, so the core end never samples it while it changes, even across a
  // reset of either side.
  assign launch = waiting && !request && !acknowledge_seen;

  l1d_clock_gate u_request_gate (
    .clk         (fabric_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word  <= access_word;
    request_flush <= access_write && access_word == WORD_CACHE_CTRL[3:0] && ahb_hwdata[0];
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_handshake_reset) begin
      request <= 1'b0;
    end else begin
      request <= waiting && !acknowledge_seen;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (waiting) begin
      ahb_hrdata <= complete && core_reset_seen_n && !access_write ? response : '0;
    end else if (transfer && !ahb_hwrite && !address_core) begin
      ahb_hrdata <= fabric_read_data;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  // CORE ACCESS, CORE END
  logic request_seen;
  logic request_cleared;                  // request seen low since the last reset
  logic acknowledge;
  logic serve;
  logic response_clk;
  logic [31:0] core_read_data;

  l1d_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  l1d_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // After a reset of its own, the core end serves only once it has seen
  // request low. A request still held from before the reset may already have
  // been served, and serving it again would reload response while the fabric
  // end can be completing the access with it.
  assign serve = request_seen && request_cleared && !acknowledge && !core_handshake_reset;

  always_ff @(posedge core_clk) begin
    if (core_handshake_reset) begin
      request_cleared <= 1'b0;
      acknowledge     <= 1'b0;
      flush_start     <= 1'b0;
    end else begin
      request_cleared <= request_cleared || !request_seen;
      acknowledge     <= request_seen && request_cleared;
      flush_start     <= serve && request_flush && !flush_busy;
    end
  end

  // EVENT COUNTERS
  logic [31:0] load_hits;
  logic [31:0] load_replays;
  logic [31:0] misses;
  logic [31:0] stores;
  logic [31:0] tlb_ops;
  logic        hits_clk;
  logic        replays_clk;
  logic        misses_clk;
  logic        stores_clk;
  logic        tlb_ops_clk;

  l1d_clock_gate u_hits_gate (
    .clk         (core_clk),
    .enable      ((|event_load_hit) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    if (!core_rst_n) begin
      load_hits <= '0;
    end else begin
      load_hits <= load_hits + 32'(event_load_hit[0]) + 32'(event_load_hit[1]);
    end
  end

  l1d_clock_gate u_replays_gate (
    .clk         (core_clk),
    .enable      ((|event_load_replay) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (replays_clk)
  );

  always_ff @(posedge replays_clk) begin
    if (!core_rst_n) begin
      load_replays <= '0;
    end else begin
      load_replays <= load_replays + 32'(event_load_replay[0]) + 32'(event_load_replay[1]);
    end
  end

  l1d_clock_gate u_misses_gate (
    .clk         (core_clk),
    .enable      (event_miss || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (misses_clk)
  );

  always_ff @(posedge misses_clk) begin
    if (!core_rst_n) begin
      misses <= '0;
    end else begin
      misses <= misses + 32'd1;
    end
  end

  l1d_clock_gate u_stores_gate (
    .clk         (core_clk),
    .enable      (event_store || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stores_clk)
  );

  always_ff @(posedge stores_clk) begin
    if (!core_rst_n) begin
      stores <= '0;
    end else begin
      stores <= stores + 32'd1;
    end
  end

  l1d_clock_gate u_tlb_ops_gate (
    .clk         (core_clk),
    .enable      (event_tlb_op || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tlb_ops_clk)
  );

  always_ff @(posedge tlb_ops_clk) begin
    if (!core_rst_n) begin
      tlb_ops <= '0;
    end else begin
      tlb_ops <= tlb_ops + 32'd1;
    end
  end

  // CORE READ DATA
  // The response register keeps the value of one core_clk cycle, which is
  // the CACHE_STATUS snapshot. It is loaded once for each request and holds
  // until the next one, across a core reset too.
  always_comb begin
    case ({2'b0, request_word})
      WORD_CACHE_CTRL:   core_read_data = {31'b0, flush_busy};
      WORD_CACHE_STATUS: core_read_data = cache_status;
      WORD_LOAD_HITS:    core_read_data = load_hits;
      WORD_LOAD_REPLAYS: core_read_data = load_replays;
      WORD_MISSES:       core_read_data = misses;
      WORD_STORES:       core_read_data = stores;
      WORD_TLB_OPS:      core_read_data = tlb_ops;
      default:           core_read_data = '0;
    endcase
  end

  l1d_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= core_read_data;
  end

endmodule
