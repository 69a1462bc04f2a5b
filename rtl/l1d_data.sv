// Sixteen data arrays in four way clusters, their bank arbitration and the bank select of each pipe.
module l1d_data (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // READS, STAGE A
  input  logic [1:0]            read_valid,
  input  logic [1:0][8:0]       read_word,    // VA[11:3]
  input  logic                  lookup_valid, // pipe 1 carries a store lookup, which wins its bank over pipe 0

  // FILL BEAT WRITE, STAGE A
  input  logic                  fill_valid,
  input  logic [1:0]            fill_way,
  input  logic [6:0]            fill_row,
  input  logic [3:0][63:0]      fill_data,

  // STORE DRAIN WRITE, STAGE A
  input  logic                  drain_valid,
  input  logic [1:0]            drain_way,
  input  logic [8:0]            drain_word,
  input  logic [63:0]           drain_data,
  output logic                  drain_grant,

  // STAGE T
  input  logic [1:0][3:0]       way_hit,
  output logic [1:0]            bank_lost,

  // STAGE F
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
  logic [3:0] drain_banks;

  assign drain_grant = drain_valid && !(fill_valid && fill_way == drain_way);
  assign drain_banks = drain_grant ? (4'b0001 << drain_bank) : 4'd0;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_written[bank] = fill_valid || drain_banks[bank];
    end
  end

  // READ ARBITRATION
  logic            same_bank;
  logic            same_row;
  logic [1:0]      lost;
  logic [1:0][3:0] read_won;

  assign same_bank = read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1];
  assign same_row = read_row[0] == read_row[1];
  assign lost[0] = bank_written[read_bank[0]] || (lookup_valid && same_bank && !same_row);
  assign lost[1] = bank_written[read_bank[1]] || (!lookup_valid && same_bank && !same_row);

  // Both pipes win a bank only when they read one row of it.
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      read_won[pipe] = (read_valid[pipe] && !lost[pipe]) ? (4'b0001 << read_bank[pipe]) : 4'd0;
    end
  end

  // ROW REGISTERS
  // Each bank keeps the row of its drain write or of its winning read for the macro access at the end
  // of stage T. A fill beat writes one row in all four banks and has its own row register below, because
  // a drain into another way may take one of those banks in the same cycle.
  logic [3:0][6:0] bank_row;

  for (genvar bank = 0; bank < 4; bank++) begin : g_row
    logic       row_load;
    logic       row_clk;
    logic [6:0] row;

    assign row_load = drain_banks[bank] || read_won[0][bank] || read_won[1][bank];

    l1d_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (drain_banks[bank]) begin
        row <= drain_row;
      end else if (read_won[1][bank]) begin
        row <= read_row[1];
      end else begin
        row <= read_row[0];
      end
    end

    assign bank_row[bank] = row;
  end

  // WRITE DATA REGISTERS
  // A write lands one edge after the cycle in which it takes its bank, at the stage-T edge of the loads
  // that lost the bank to it, so that no macro is read and written at one edge. The fill beat and the
  // drain word wait here for that cycle. Beats come back to back, so the beat needs a register of its
  // own behind the miss queue's fill register.
  logic [3:0][63:0] beat_data;
  logic [6:0]       beat_row;
  logic [63:0]      drain_word_data;
  logic             beat_clk;
  logic             drain_clk;

  l1d_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
    beat_row  <= fill_row;
  end

  l1d_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_grant),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_word_data <= drain_data;
  end

  // WAY CLUSTERS
  // Each cluster registers its own write enables and the banks that each pipe won, so that in stage T
  // the late way hits meet a flop beside the cluster and pass one AND-OR to the macro enables. The
  // bank selects for stage F are the same bits a cycle later.
  logic [3:0]            fill_write;
  logic [3:0][3:0]       drain_write;
  logic [3:0][1:0][3:0]  cluster_reads;   // stage T, banks won by each pipe
  logic [3:0][1:0][3:0]  cluster_select;  // stage F, the same bits a cycle later

  for (genvar way = 0; way < 4; way++) begin : g_cluster
    logic            fill_bit;
    logic [3:0]      drain_bits;
    logic [1:0][3:0] reads;
    logic [1:0][3:0] select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_bit   <= 1'b0;
        drain_bits <= 4'd0;
        reads      <= '0;
        select     <= '0;
      end else begin
        fill_bit   <= fill_valid && fill_way == 2'(way);
        drain_bits <= (drain_way == 2'(way)) ? drain_banks : 4'd0;
        reads      <= read_won;
        select     <= reads;
      end
    end

    assign fill_write[way] = fill_bit;
    assign drain_write[way] = drain_bits;
    assign cluster_reads[way] = reads;
    assign cluster_select[way] = select;
  end

  // MACRO CONTROLS, STAGE T
  logic [3:0][3:0]       macro_enable;
  logic [3:0][3:0]       macro_write;
  logic [3:0][3:0][6:0]  macro_address;
  logic [3:0][3:0][63:0] macro_write_data;
  logic [3:0][3:0][63:0] macro_read_data;

  // A bank that a write holds has no read, so the write and read terms never meet.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        macro_write[way][bank] = fill_write[way] || drain_write[way][bank];
        macro_enable[way][bank] = macro_write[way][bank]
                               || (cluster_reads[way][0][bank] && way_hit[0][way])
                               || (cluster_reads[way][1][bank] && way_hit[1][way]);
        macro_address[way][bank] = fill_write[way] ? beat_row : bank_row[bank];
        macro_write_data[way][bank] = fill_write[way] ? beat_data[bank] : drain_word_data;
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

  // BANK SELECT OF EACH PIPE, STAGE F
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int way = 0; way < 4; way++) begin
        way_word[pipe][way] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          way_word[pipe][way] = way_word[pipe][way] | ({64{cluster_select[way][pipe][bank]}} & macro_read_data[way][bank]);
        end
      end
    end
  end

  // STAGE T REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_lost <= 2'd0;
    end else begin
      bank_lost <= read_valid & lost;
    end
  end

endmodule
