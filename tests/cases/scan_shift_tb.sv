`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS        = 10.0;   // 100 MHz shift
  localparam real FABRIC_OFFSET_NS = 2.5;

  logic         core_clk   = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;
  logic [7:0]   stimulus [];
  int           cycles;
  string        stimulus_file;

  // CLOCKS
  // fabric_clk runs late by a quarter period, so a flop on the wrong clock
  // changes the chain's length.
  always #(PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // DESIGN
  toliara_l1d dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ld0_req_valid   (1'b0),
    .ld0_req_va      (48'd0),
    .ld0_req_size    (2'd0),
    .ld0_req_signed  (1'b0),
    .ld1_req_valid   (1'b0),
    .ld1_req_va      (48'd0),
    .ld1_req_size    (2'd0),
    .ld1_req_signed  (1'b0),
    .st_req_valid    (1'b0),
    .st_req_va       (48'd0),
    .st_req_data     (64'd0),
    .st_req_be       (8'd0),
    .ctx_asid        (16'd0),
    .tlbf_valid      (1'b0),
    .tlbf_op         (2'd0),
    .tlbf_vpn        (36'd0),
    .tlbf_asid       (16'd0),
    .tlbf_global     (1'b0),
    .tlbf_ppn        (30'd0),
    .tlbf_attr       (16'd0),
    .l2_req_credit   (1'b0),
    .l2_store_ack    (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_id      (3'd0),
    .l2_fill_beat    (1'b0),
    .l2_fill_data    (256'd0),
    .l2_inv_valid    (1'b0),
    .l2_inv_set      (6'd0),
    .l2_inv_way      (2'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (32'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd3),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (1'b1),
    .ahb_hwdata      (32'd0)
  );

  // SHIFT
  // Each side prints scan_out at its falling edges, after as many shifts as
  // the count shows, and then drives the next scan_in bits.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "+cycles and +stimulus are needed");
    end
    stimulus = new[cycles + 1];
    $readmemb(stimulus_file, stimulus);

    fork
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        $display("CORE %0d %b", cycle, scan_out[6:0]);
        scan_in[6:0] = stimulus[cycle][6:0];
        @(negedge core_clk);
      end
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        $display("FABRIC %0d %b", cycle, scan_out[7]);
        scan_in[7] = stimulus[cycle][7];
        @(negedge fabric_clk);
      end
    join
    $display("SHIFT DONE");
    $finish;
  end

endmodule
