`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS   = 1.111;
  localparam real FABRIC_PERIOD_NS = 2.222;
  localparam int  CORE_RESET       = 8;      // cycles of each clock
  localparam int  FABRIC_RESET     = 4;
  localparam int  RUN_CYCLES       = 3000;   // core cycles after each release

  logic core_clk    = 1'b0;
  logic fabric_clk  = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ahb_hresetn = 1'b0;
  bit   checking    = 1'b0;
  int   unknown     = 0;
  int   samples     = 0;

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // CONTROL OUTPUTS
  logic        ld0_req_ready, ld0_resp_valid, ld0_resp_hit, ld0_resp_replay;
  logic [1:0]  ld0_resp_cause;
  logic        ld1_req_ready, ld1_resp_valid, ld1_resp_hit, ld1_resp_replay;
  logic [1:0]  ld1_resp_cause;
  logic        st_req_ready, st_resp_valid, st_resp_replay, st_sb_empty;
  logic [1:0]  st_resp_cause;
  logic        tlbf_ready, l2_inv_ready;
  logic        l2_req_valid, l2_req_write;
  logic [41:0] l2_req_pa;
  logic [1:0]  l2_req_way;
  logic [2:0]  l2_req_id;
  logic [63:0] l2_req_data;
  logic [7:0]  l2_req_be;
  logic        ahb_hreadyout, ahb_hresp, ts_alarm;

  // DESIGN
  // Inputs stay at known idle values. The bus has no other slave, so hready
  // follows hreadyout.
  toliara_l1d dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (),
    .ld0_req_valid   (1'b0),
    .ld0_req_va      (48'd0),
    .ld0_req_size    (2'd0),
    .ld0_req_signed  (1'b0),
    .ld0_req_ready   (ld0_req_ready),
    .ld0_resp_valid  (ld0_resp_valid),
    .ld0_resp_hit    (ld0_resp_hit),
    .ld0_resp_replay (ld0_resp_replay),
    .ld0_resp_cause  (ld0_resp_cause),
    .ld0_resp_data   (),
    .ld1_req_valid   (1'b0),
    .ld1_req_va      (48'd0),
    .ld1_req_size    (2'd0),
    .ld1_req_signed  (1'b0),
    .ld1_req_ready   (ld1_req_ready),
    .ld1_resp_valid  (ld1_resp_valid),
    .ld1_resp_hit    (ld1_resp_hit),
    .ld1_resp_replay (ld1_resp_replay),
    .ld1_resp_cause  (ld1_resp_cause),
    .ld1_resp_data   (),
    .st_req_valid    (1'b0),
    .st_req_va       (48'd0),
    .st_req_data     (64'd0),
    .st_req_be       (8'd0),
    .st_req_ready    (st_req_ready),
    .st_resp_valid   (st_resp_valid),
    .st_resp_replay  (st_resp_replay),
    .st_resp_cause   (st_resp_cause),
    .st_sb_empty     (st_sb_empty),
    .ctx_asid        (16'd0),
    .tlbf_valid      (1'b0),
    .tlbf_op         (2'd0),
    .tlbf_vpn        (36'd0),
    .tlbf_asid       (16'd0),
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
    .ahb_hsel        (1'b0),
    .ahb_haddr       (32'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd3),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hwdata      (32'd0),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    .ts_alarm        (ts_alarm)
  );

  // CHECKS
  // Each output is sampled at the falling edge of its clock and reported the
  // first time it is unknown.
  bit reported [string];

  function automatic void check(string name, logic [63:0] value, int width);
    logic [63:0] mask;

    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      $display("UNKNOWN %s = %0h at %0t ps", name, value & mask, $time);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check("ld0_req_ready", ld0_req_ready, 1);
      check("ld0_resp_valid", ld0_resp_valid, 1);
      check("ld0_resp_hit", ld0_resp_hit, 1);
      check("ld0_resp_replay", ld0_resp_replay, 1);
      check("ld0_resp_cause", ld0_resp_cause, 2);
      check("ld1_req_ready", ld1_req_ready, 1);
      check("ld1_resp_valid", ld1_resp_valid, 1);
      check("ld1_resp_hit", ld1_resp_hit, 1);
      check("ld1_resp_replay", ld1_resp_replay, 1);
      check("ld1_resp_cause", ld1_resp_cause, 2);
      check("st_req_ready", st_req_ready, 1);
      check("st_resp_valid", st_resp_valid, 1);
      check("st_resp_replay", st_resp_replay, 1);
      check("st_resp_cause", st_resp_cause, 2);
      check("st_sb_empty", st_sb_empty, 1);
      check("tlbf_ready", tlbf_ready, 1);
      check("l2_inv_ready", l2_inv_ready, 1);
      check("l2_req_valid", l2_req_valid, 1);
      check("l2_req_write", l2_req_write, 1);
      check("l2_req_pa", l2_req_pa, 42);
      check("l2_req_way", l2_req_way, 2);
      check("l2_req_id", l2_req_id, 3);
      check("l2_req_data", l2_req_data, 64);
      check("l2_req_be", l2_req_be, 8);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      check("ahb_hreadyout", ahb_hreadyout, 1);
      check("ahb_hresp", ahb_hresp, 1);
      check("ts_alarm", ts_alarm, 1);
    end
  end

  // RESETS
  // Both resets start low together. Once both have been released, each is
  // pulsed again on its own while the other side runs.
  task automatic pulse_core_reset();
    @(posedge core_clk) core_rst_n <= 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(posedge fabric_clk) ahb_hresetn <= 1'b0;
    repeat (FABRIC_RESET) @(posedge fabric_clk);
    ahb_hresetn <= 1'b1;
  endtask

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET) @(posedge fabric_clk);
        ahb_hresetn <= 1'b1;
      end
    join
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    pulse_core_reset();
    repeat (RUN_CYCLES) @(posedge core_clk);
    pulse_fabric_reset();
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("RESET X DONE samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
