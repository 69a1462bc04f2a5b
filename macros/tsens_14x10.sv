// Behavioural model of the thermal sensor, reporting the testbench's temperature code.
module tsens_14x10 (
  input  logic       en,
  input  logic [7:0] trim,
  input  logic [5:0] thresh,
  output logic       clk_out,
  output logic [9:0] code,
  output logic       valid,
  output logic       alarm
);

  import tsens_env_pkg::*;

  localparam int CODE_CYCLES = 16;      // clk_out cycles from one code to the next

  logic [9:0] held_code;
  logic       code_exists;
  int         cycle_count;

  function automatic logic [9:0] clipped_code(int value);
    if (value < 0) begin
      return '0;
    end
    if (value > 1023) begin
      return 10'd1023;
    end
    return 10'(value);
  endfunction

  // CLOCK
  initial begin
    clk_out = 1'b0;
    forever begin
      #10ns;
      clk_out = !clk_out;
    end
  end

  // CODES
  // trim has no effect here. Outside the window from 3 ns to 18 ns after the
  // rising edge, code and valid are unknown, so a capture on the wrong edge
  // shows up in simulation.
  initial begin
    code        = 'x;
    valid       = 'x;
    held_code   = '0;
    code_exists = 1'b0;
    cycle_count = 0;
  end

  always @(posedge clk_out) begin
    logic issue;

    issue = en && cycle_count == CODE_CYCLES - 1;
    cycle_count = en ? (cycle_count + 1) % CODE_CYCLES : 0;

    #3ns;
    if (issue) begin
      held_code   = clipped_code(temperature_code);
      code_exists = 1'b1;
    end
    code  = held_code;
    valid = issue;

    #15ns;
    code  = 'x;
    valid = 'x;
  end

  // ALARM
  assign alarm = code_exists && held_code[9:4] >= thresh;

endmodule
