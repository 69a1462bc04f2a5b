// Tag vectors of both copies, their shared write port and the way hits of each pipe.
module l1d_tag (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // READ, STAGE A (copy c serves pipe c)
  input  logic [1:0]       read_valid,
  input  logic [1:0][5:0]  read_set,

  // HIT, STAGE T
  input  logic [1:0][31:0] match,
  output logic [1:0][3:0]  way_hit,

  // FILL TAG WRITE
  input  logic             fill_valid,
  input  logic [5:0]       fill_set,
  input  logic [1:0]       fill_way,
  input  logic [4:0]       fill_index,

  // VICTIM CLEAR (only asked while victim_blocked is low)
  input  logic             victim_valid,
  input  logic [5:0]       victim_set,
  input  logic [1:0]       victim_way,
  output logic             victim_blocked,

  // L2 INVALIDATE
  input  logic             l2_inv_valid,
  input  logic [5:0]       l2_inv_set,
  input  logic [1:0]       l2_inv_way,
  output logic             l2_inv_ready,

  // TLB SWEEP
  input  logic             sweep_valid,
  input  logic [5:0]       sweep_set,
  input  logic [4:0]       sweep_index,
  output logic             sweep_grant,

  // FLUSH AND RESET CLEAR
  input  logic             flush_start,
  output logic             flush_busy,
  output logic             init_done,

  // CLEAR NOTICE
  output logic             clear_valid,
  output logic [5:0]       clear_set,
  output logic [3:0]       clear_ways,
  output logic             clear_invalidate, // l2 invalidate or flush

  // CLEAR NOTICE, ONE CYCLE LATER
  output logic             notice_valid,
  output logic [5:0]       notice_set,
  output logic [3:0]       notice_ways,
  output logic             notice_by_index,
  output logic [4:0]       notice_index      // a sweep clears only vectors naming it
);

  // RESET CLEAR AND FLUSH SEQUENCER
  logic       inv_pending;
  logic       clearing;
  logic [5:0] clear_count;
  logic       clear_step;
  logic       flush_active;

  assign clear_step = clearing && !fill_valid && !inv_pending && !victim_valid && !sweep_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing     <= 1'b1;
      clear_count  <= 6'd0;
      init_done    <= 1'b0;
      flush_active <= 1'b0;
    end else begin
      if (clear_step) begin
        clear_count <= clear_count + 6'd1;
      end
      if (clear_step && clear_count == 6'd63) begin
        clearing     <= 1'b0;
        init_done    <= 1'b1;
        flush_active <= 1'b0;
      end else if (flush_start && init_done && !clearing) begin
        clearing     <= 1'b1;
        flush_active <= 1'b1;
      end
    end
  end

  assign flush_busy = flush_active;

  // L2 INVALIDATE HOLDING REGISTER
  logic [5:0] inv_set;
  logic [1:0] inv_way;
  logic       inv_take;
  logic       inv_grant;
  logic       inv_pending_next;
  logic       inv_clk;

  assign inv_take = l2_inv_valid && l2_inv_ready;
  assign inv_grant = inv_pending && !fill_valid;
  assign inv_pending_next = inv_take || (inv_pending && !inv_grant);

  l1d_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_take),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_set <= l2_inv_set;
    inv_way <= l2_inv_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending  <= 1'b0;
      l2_inv_ready <= 1'b0;
    end else begin
      inv_pending  <= inv_pending_next;
      l2_inv_ready <= init_done && !inv_pending_next;
    end
  end

  // PORT ORDER: FILL, INVALIDATE, VICTIM, SWEEP, CLEAR
  assign victim_blocked = fill_valid || inv_pending;
  assign sweep_grant = sweep_valid && !fill_valid && !inv_pending && !victim_valid;

  // WRITE PORT
  logic             write_enable;
  logic [5:0]       write_set;
  logic [3:0][31:0] write_data;
  logic [3:0][31:0] write_mask;
  logic [31:0]      fill_vector;
  logic [31:0]      sweep_vector;

  assign fill_vector = 32'd1 << fill_index;
  assign sweep_vector = 32'd1 << sweep_index;

  always_comb begin
    write_enable = 1'b1;
    write_set = clear_count;
    write_data = '0;
    write_mask = '0;
    if (fill_valid) begin
      write_set = fill_set;
      write_data[fill_way] = fill_vector;
      write_mask[fill_way] = '1;
    end else if (inv_pending) begin
      write_set = inv_set;
      write_mask[inv_way] = '1;
    end else if (victim_valid) begin
      write_set = victim_set;
      write_mask[victim_way] = '1;
    end else if (sweep_valid) begin
      write_set = sweep_set;
      write_mask = {4{sweep_vector}};
    end else if (clearing) begin
      write_mask = '1;
    end else begin
      write_enable = 1'b0;
    end
  end

  // CLEAR NOTICE
  logic       clear_by_index;
  logic [4:0] clear_index;

  always_comb begin
    clear_valid = victim_valid || clear_step || inv_grant || sweep_grant;
    clear_set = write_set;
    clear_ways = 4'b1111;
    clear_by_index = sweep_grant;
    clear_index = sweep_index;
    clear_invalidate = clear_step || inv_grant;
    if (inv_grant) begin
      clear_ways = 4'b0001 << inv_way;
    end else if (victim_valid) begin
      clear_ways = 4'b0001 << victim_way;
    end
  end

  // Store-buffer way records and store lookups see each clear one cycle late, which keeps the
  // victim choice off their paths. A drain write in that cycle lands in a line that is already
  // invalid and that no fill has reached yet, so it is harmless.
  logic notice_clk;

  l1d_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (clear_valid),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    notice_set      <= clear_set;
    notice_ways     <= clear_ways;
    notice_by_index <= clear_by_index;
    notice_index    <= clear_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= clear_valid;
    end
  end

  // TAG ARRAYS
  logic [1:0][63:0] low_ways;   // ways 0 and 1 of each copy
  logic [1:0][63:0] high_ways;  // ways 2 and 3
  logic             low_write;
  logic             high_write;

  assign low_write = write_enable && |{write_mask[1], write_mask[0]};
  assign high_write = write_enable && |{write_mask[3], write_mask[2]};

  l1d_sram_tag copy0_ways01 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_valid[0]),
    .read_address  (read_set[0]),
    .read_data     (low_ways[0]),
    .write_enable  (low_write),
    .write_address (write_set),
    .write_data    ({write_data[1], write_data[0]}),
    .write_mask    ({write_mask[1], write_mask[0]})
  );

  l1d_sram_tag copy0_ways23 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_valid[0]),
    .read_address  (read_set[0]),
    .read_data     (high_ways[0]),
    .write_enable  (high_write),
    .write_address (write_set),
    .write_data    ({write_data[3], write_data[2]}),
    .write_mask    ({write_mask[3], write_mask[2]})
  );

  l1d_sram_tag copy1_ways01 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_valid[1]),
    .read_address  (read_set[1]),
    .read_data     (low_ways[1]),
    .write_enable  (low_write),
    .write_address (write_set),
    .write_data    ({write_data[1], write_data[0]}),
    .write_mask    ({write_mask[1], write_mask[0]})
  );

  l1d_sram_tag copy1_ways23 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_valid[1]),
    .read_address  (read_set[1]),
    .read_data     (high_ways[1]),
    .write_enable  (high_write),
    .write_address (write_set),
    .write_data    ({write_data[3], write_data[2]}),
    .write_mask    ({write_mask[3], write_mask[2]})
  );

  // WAY HITS
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_hit
    assign way_hit[pipe][0] = |(low_ways[pipe][31:0] & match[pipe]);
    assign way_hit[pipe][1] = |(low_ways[pipe][63:32] & match[pipe]);
    assign way_hit[pipe][2] = |(high_ways[pipe][31:0] & match[pipe]);
    assign way_hit[pipe][3] = |(high_ways[pipe][63:32] & match[pipe]);
  end

endmodule
