// Capture of the thermal sensor's outputs and their crossing into fabric_clk.
module l1d_sensor_if (
  input  logic       fabric_clk,
  input  logic       ahb_hresetn,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       sensor_clk,
  input  logic [9:0] code,
  input  logic       valid,
  input  logic       alarm,
  output logic       code_valid,
  output logic [9:0] code_q,
  output logic       alarm_sync
);

  // CAPTURE CLOCK
  // Sensor outputs are stable from 3 ns to 18 ns after the rising edge of
  // sensor_clk, so they are captured on its falling edge. In scan mode the
  // capture flops run on fabric_clk with chain 7.
  logic inverted_sensor_clk;
  logic capture_clk;

  l1d_clock_inverter u_sensor_clock_inverter (
    .clk          (sensor_clk),
    .inverted_clk (inverted_sensor_clk)
  );

  l1d_clock_mux u_capture_clock_mux (
    .functional_clk (inverted_sensor_clk),
    .test_clk       (fabric_clk),
    .test_select    (scan_mode),
    .muxed_clk      (capture_clk)
  );

  // CAPTURE RESET
  // The toggle is cleared only while capture_ready is already low, and
  // capture_ready rises only once the toggle is clear, so from any start state
  // the fabric side masks the change that a clear makes.
  logic capture_reset_n;
  logic capture_ready;
  logic code_toggle;

  l1d_sync u_capture_reset_sync (
    .clk (capture_clk),
    .d   (ahb_hresetn),
    .q   (capture_reset_n)
  );

  always_ff @(posedge capture_clk) begin
    capture_ready <= capture_reset_n && (capture_ready || !code_toggle);
  end

  // CODE CAPTURE
  logic code_clk;

  always_ff @(posedge capture_clk) begin
    if (!capture_ready) begin
      code_toggle <= 1'b0;
    end else begin
      code_toggle <= code_toggle ^ valid;
    end
  end

  l1d_clock_gate u_code_gate (
    .clk         (capture_clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // code_q holds for 16 sensor_clk cycles, far longer than the toggle takes
  // to cross, so the fabric side can load it as qualified data.
  always_ff @(posedge code_clk) begin
    code_q <= code;
  end

  // CROSSING INTO FABRIC_CLK
  logic toggle_seen;
  logic toggle_last;
  logic ready_seen;
  logic sensor_ready;

  l1d_sync u_toggle_sync (
    .clk (fabric_clk),
    .d   (code_toggle),
    .q   (toggle_seen)
  );

  l1d_sync u_ready_sync (
    .clk (fabric_clk),
    .d   (capture_ready),
    .q   (ready_seen)
  );

  always_ff @(posedge fabric_clk) begin
    toggle_last <= toggle_seen;
  end

  // Written as a set and a clear so that an unknown ready_seen after a short
  // power-up reset leaves the mask closed in simulation.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hresetn && ready_seen) begin
      sensor_ready <= 1'b1;
    end else begin
      sensor_ready <= 1'b0;
    end
  end

  assign code_valid = sensor_ready && toggle_seen != toggle_last;

  // ALARM
  l1d_sync u_alarm_sync (
    .clk (fabric_clk),
    .d   (alarm),
    .q   (alarm_sync)
  );

endmodule
