// Tree pseudo-LRU state of the 64 sets, with one update port per load pipe.
module l1d_replacement (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0]      update_valid,
  input  logic [1:0][5:0] update_set,
  input  logic [1:0][1:0] update_way,

  input  logic [1:0][5:0] read_set,
  output logic [1:0][2:0] read_bits     // [0] points at the half to replace, [1] ways 0/1, [2] ways 2/3
);

  logic [63:0][2:0] tree;

  // UPDATE REGISTERS
  // Updates land one cycle after the access, which keeps the miss allocation off the row enables.
  // The victim choice masks ways with a fill pending by itself, so a stale row costs no correctness.
  logic [1:0]      touch_valid;
  logic [1:0][5:0] touch_set;
  logic [1:0][1:0] touch_way;
  logic            touch_clk;

  l1d_clock_gate u_touch_gate (
    .clk         (clk),
    .enable      (|update_valid),
    .test_enable (scan_en),
    .gated_clk   (touch_clk)
  );

  always_ff @(posedge touch_clk) begin
    touch_set <= update_set;
    touch_way <= update_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 2'b00;
    end else begin
      touch_valid <= update_valid;
    end
  end

  // TOUCH A WAY
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // ROWS
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic first_hit;
    logic second_hit;
    logic row_clk;
    logic [2:0] after_first;
    logic [2:0] bits;

    assign first_hit = touch_valid[0] && touch_set[0] == 6'(row);
    assign second_hit = touch_valid[1] && touch_set[1] == 6'(row);

    l1d_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (first_hit || second_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Pipe 0 is applied first, so pipe 1 ends as the most recent use
    assign after_first = first_hit ? touch(bits, touch_way[0]) : bits;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        bits <= 3'b000;
      end else if (second_hit) begin
        bits <= touch(after_first, touch_way[1]);
      end else begin
        bits <= after_first;
      end
    end

    assign tree[row] = bits;
  end

  // READ PORTS
  assign read_bits[0] = tree[read_set[0]];
  assign read_bits[1] = tree[read_set[1]];

endmodule
