// Data array of the register-file derivative: one 128x64 two-port register file.
module l1d_sram_data (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic read_enable;
  logic write_enable;
  logic read_clk;
  logic write_clk;

  assign read_enable = enable & ~write;
  assign write_enable = enable & write;

  // Each clock pin of the macro draws its energy on every edge, enabled or not, so both are gated.
  l1d_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  l1d_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Stores are merged into whole words, so every bit of a write is written and the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
