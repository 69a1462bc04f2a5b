// Sixteen data arrays in four way clusters, their bank arbitration and the bank select of each pipe.
module l1d_data (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // READS, STAGE A
  input  logic [1:0]            read_valid,
  input  logic [1:0][8:0]       read_word,    // VA[11:3]
  input  logic                  lookup_valid, // pipe 1 carries a store lookup, which wins its bank over pipe 0

  // FILL BEAT WRITE
  input  logic                  fill_valid,
  input  logic [1:0]            fill_way,
  input  logic [6:0]            fill_row,
  input  logic [3:0][63:0]      fill_data,

  // STORE DRAIN WRITE
  input  logic                  drain_valid,
  input  logic [1:0]            drain_way,
  input  logic [8:0]            drain_word,
  input  logic [63:0]           drain_data,
  output logic                  drain_grant,

  // STAGE T
  output logic [1:0]            bank_lost,
  output logic [1:0][3:0][63:0] way_word
);

  // ROWS AND BANKS
  logic [1:0][6:0] read_row;
  logic [1:0][1:0] read_bank;
  logic [6:0]      drain_row;
  logic [1:0]      drain_bank;

  assign read_row[0] = read_word[0][8:2];
  assign read_row[1] = read_word[1][8:2];
  assign read_bank[0] = read_word[0][1:0];
  assign read_bank[1] = read_word[1][1:0];
  assign drain_row = drain_word[8:2];
  assign drain_bank = drain_word[1:0];

  // WRITE ARBITRATION
  logic [3:0] bank_written;

  assign drain_grant = drain_valid && !(fill_valid && fill_way == drain_way);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_written[bank] = fill_valid || (drain_grant && drain_bank == 2'(bank));
    end
  end

  // READ ARBITRATION
  logic       same_bank;
  logic       same_row;
  logic [1:0] lost;

  assign same_bank = read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1];
  assign same_row = read_row[0] == read_row[1];
  assign lost[0] = bank_written[read_bank[0]] || (lookup_valid && same_bank && !same_row);
  assign lost[1] = bank_written[read_bank[1]] || (!lookup_valid && same_bank && !same_row);

  logic [3:0][6:0] bank_row;
  logic [3:0]      bank_read;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = 1'b0;
      bank_row[bank] = read_row[1];
      if (read_valid[1] && read_bank[1] == 2'(bank) && (lookup_valid || !read_valid[0] || read_bank[0] != 2'(bank))) begin
        bank_read[bank] = !bank_written[bank];
      end else if (read_valid[0] && read_bank[0] == 2'(bank)) begin
        bank_read[bank] = !bank_written[bank];
        bank_row[bank] = read_row[0];
      end
    end
  end

  // MACRO CONTROLS
  logic [3:0][3:0]       macro_enable;
  logic [3:0][3:0]       macro_write;
  logic [3:0][3:0][6:0]  macro_address;
  logic [3:0][3:0][63:0] macro_write_data;
  logic [3:0][3:0][63:0] macro_read_data;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (fill_valid && fill_way == 2'(way)) begin
          macro_write[way][bank] = 1'b1;
          macro_address[way][bank] = fill_row;
          macro_write_data[way][bank] = fill_data[bank];
        end else if (drain_grant && drain_way == 2'(way) && drain_bank == 2'(bank)) begin
          macro_write[way][bank] = 1'b1;
          macro_address[way][bank] = drain_row;
          macro_write_data[way][bank] = drain_data;
        end else begin
          macro_write[way][bank] = 1'b0;
          macro_address[way][bank] = bank_row[bank];
          macro_write_data[way][bank] = drain_data;
        end
        macro_enable[way][bank] = macro_write[way][bank] || bank_read[bank];
      end
    end
  end

  // DATA ARRAYS
  l1d_sram_data way0_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0][0]),
    .write       (macro_write[0][0]),
    .address     (macro_address[0][0]),
    .write_data  (macro_write_data[0][0]),
    .read_data   (macro_read_data[0][0])
  );

  l1d_sram_data way0_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0][1]),
    .write       (macro_write[0][1]),
    .address     (macro_address[0][1]),
    .write_data  (macro_write_data[0][1]),
    .read_data   (macro_read_data[0][1])
  );

  l1d_sram_data way0_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0][2]),
    .write       (macro_write[0][2]),
    .address     (macro_address[0][2]),
    .write_data  (macro_write_data[0][2]),
    .read_data   (macro_read_data[0][2])
  );

  l1d_sram_data way0_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0][3]),
    .write       (macro_write[0][3]),
    .address     (macro_address[0][3]),
    .write_data  (macro_write_data[0][3]),
    .read_data   (macro_read_data[0][3])
  );

  l1d_sram_data way1_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1][0]),
    .write       (macro_write[1][0]),
    .address     (macro_address[1][0]),
    .write_data  (macro_write_data[1][0]),
    .read_data   (macro_read_data[1][0])
  );

  l1d_sram_data way1_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1][1]),
    .write       (macro_write[1][1]),
    .address     (macro_address[1][1]),
    .write_data  (macro_write_data[1][1]),
    .read_data   (macro_read_data[1][1])
  );

  l1d_sram_data way1_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1][2]),
    .write       (macro_write[1][2]),
    .address     (macro_address[1][2]),
    .write_data  (macro_write_data[1][2]),
    .read_data   (macro_read_data[1][2])
  );

  l1d_sram_data way1_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1][3]),
    .write       (macro_write[1][3]),
    .address     (macro_address[1][3]),
    .write_data  (macro_write_data[1][3]),
    .read_data   (macro_read_data[1][3])
  );

  l1d_sram_data way2_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2][0]),
    .write       (macro_write[2][0]),
    .address     (macro_address[2][0]),
    .write_data  (macro_write_data[2][0]),
    .read_data   (macro_read_data[2][0])
  );

  l1d_sram_data way2_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2][1]),
    .write       (macro_write[2][1]),
    .address     (macro_address[2][1]),
    .write_data  (macro_write_data[2][1]),
    .read_data   (macro_read_data[2][1])
  );

  l1d_sram_data way2_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2][2]),
    .write       (macro_write[2][2]),
    .address     (macro_address[2][2]),
    .write_data  (macro_write_data[2][2]),
    .read_data   (macro_read_data[2][2])
  );

  l1d_sram_data way2_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2][3]),
    .write       (macro_write[2][3]),
    .address     (macro_address[2][3]),
    .write_data  (macro_write_data[2][3]),
    .read_data   (macro_read_data[2][3])
  );

  l1d_sram_data way3_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3][0]),
    .write       (macro_write[3][0]),
    .address     (macro_address[3][0]),
    .write_data  (macro_write_data[3][0]),
    .read_data   (macro_read_data[3][0])
  );

  l1d_sram_data way3_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3][1]),
    .write       (macro_write[3][1]),
    .address     (macro_address[3][1]),
    .write_data  (macro_write_data[3][1]),
    .read_data   (macro_read_data[3][1])
  );

  l1d_sram_data way3_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3][2]),
    .write       (macro_write[3][2]),
    .address     (macro_address[3][2]),
    .write_data  (macro_write_data[3][2]),
    .read_data   (macro_read_data[3][2])
  );

  l1d_sram_data way3_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3][3]),
    .write       (macro_write[3][3]),
    .address     (macro_address[3][3]),
    .write_data  (macro_write_data[3][3]),
    .read_data   (macro_read_data[3][3])
  );

  // STAGE T REGISTERS
  logic [1:0][3:0] bank_select;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    logic       select_clk;
    logic [3:0] select;

    l1d_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (read_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select <= 4'b0001 << read_bank[pipe];
    end

    assign bank_select[pipe] = select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_lost[pipe] <= 1'b0;
      end else begin
        bank_lost[pipe] <= read_valid[pipe] && lost[pipe];
      end
    end

    // Bank select inside each way cluster
    always_comb begin
      for (int way = 0; way < 4; way++) begin
        way_word[pipe][way] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          way_word[pipe][way] = way_word[pipe][way] | ({64{bank_select[pipe][bank]}} & macro_read_data[way][bank]);
        end
      end
    end
  end

endmodule
