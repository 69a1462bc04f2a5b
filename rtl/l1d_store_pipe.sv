// Store pipe from the request registers through the translation check into the store buffer.
module l1d_store_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // REQUEST AND RESPONSE PINS
  input  logic        req_valid,
  input  logic [47:3] req_va,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_be,
  output logic        req_ready,
  output logic        resp_valid,
  output logic        resp_replay,
  output logic [1:0]  resp_cause,

  // TLB SEARCH
  output logic        search_valid,
  output logic [35:0] search_vpn,
  input  logic [31:0] search_match,
  input  logic        search_write_ok,

  // STORE BUFFER
  output logic        land_valid,
  output logic [4:0]  land_index,
  output logic [8:0]  land_word,
  output logic [63:0] land_data,
  output logic [7:0]  land_be,
  input  logic [4:0]  free_count,
  output logic        store_accept,
  output logic        store_busy,
  output logic        store_landing,
  output logic        store_early_valid,
  output logic [8:0]  store_early_word,

  // TLB BOOKKEEPING
  output logic [31:0] busy_index
);

  localparam logic [1:0] CAUSE_TLB_MISS = 2'd0;
  localparam logic [1:0] CAUSE_FAULT    = 2'd3;

  // READY
  logic       a_valid;
  logic       t_valid;
  logic [1:0] in_flight;
  logic [5:0] needed;

  assign store_accept = req_valid && req_ready;

  // Two entries stay in hand beyond the stores already accepted, because the buffer fills
  // two cycles after a store is taken
  assign in_flight = 2'(store_accept) + 2'(a_valid) + 2'(t_valid);
  assign needed = 6'(in_flight) + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done && 6'(free_count) >= needed;
    end
  end

  // STAGE A REGISTERS
  logic [47:3] a_va;
  logic [63:0] a_data;
  logic [7:0]  a_be;
  logic        a_clk;

  l1d_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (store_accept),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_va   <= req_va;
    a_data <= req_data;
    a_be   <= req_be;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= store_accept;
    end
  end

  assign search_valid = a_valid;
  assign search_vpn = a_va[47:12];
  assign store_early_valid = a_valid;
  assign store_early_word = a_va[11:3];

  // STAGE T REGISTERS
  logic [8:0]  t_word;
  logic [63:0] t_data;
  logic [7:0]  t_be;
  logic        t_empty;
  logic        t_clk;

  l1d_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_word  <= a_va[11:3];
    t_data  <= a_data;
    t_be    <= a_be;
    t_empty <= a_be == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= a_valid;
    end
  end

  // STAGE T: CHECK AND LAND
  logic       tlb_hit;
  logic       taken;
  logic [1:0] cause;

  assign tlb_hit = |search_match;
  assign taken = tlb_hit && search_write_ok && !t_empty;
  assign cause = (t_empty || tlb_hit) ? CAUSE_FAULT : CAUSE_TLB_MISS;

  always_comb begin
    land_index = 5'd0;
    for (int entry = 0; entry < 32; entry++) begin
      if (search_match[entry]) begin
        land_index = land_index | 5'(entry);
      end
    end
  end

  assign land_valid = t_valid && taken;
  assign land_word = t_word;
  assign land_data = t_data;
  assign land_be = t_be;
  assign store_busy = a_valid || t_valid;
  assign store_landing = t_valid;
  assign busy_index = search_match & {32{t_valid}};

  // STAGE F AND RESPONSE REGISTERS
  logic       f_valid;
  logic       f_taken;
  logic [1:0] f_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid     <= 1'b0;
      f_taken     <= 1'b0;
      f_cause     <= 2'd0;
      resp_valid  <= 1'b0;
      resp_replay <= 1'b0;
      resp_cause  <= 2'd0;
    end else begin
      f_valid     <= t_valid;
      f_taken     <= t_valid && taken;
      f_cause     <= (t_valid && !taken) ? cause : 2'd0;
      resp_valid  <= f_valid;
      resp_replay <= f_valid && !f_taken;
      resp_cause  <= f_cause;
    end
  end

endmodule
