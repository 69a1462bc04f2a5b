// Translation buffer with a 32-entry CAM, its PPN macro and the fill, eviction and sweep sequencer.
module l1d_tlb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic [15:0]      asid,

  // SEARCH: 0 = ld0, 1 = ld1, 2 = store
  input  logic [2:0]       search_valid,
  input  logic [2:0][35:0] search_vpn,
  output logic [2:0][31:0] search_match,
  output logic [2:0]       search_read_ok,
  output logic [2:0]       search_write_ok,

  // FILL PORT
  input  logic             tlbf_valid,
  input  logic [1:0]       tlbf_op,
  input  logic [35:0]      tlbf_vpn,
  input  logic [15:0]      tlbf_asid,
  input  logic             tlbf_global,
  input  logic [29:0]      tlbf_ppn,
  input  logic [15:0]      tlbf_attr,
  output logic             tlbf_ready,

  // PPN READ PORT: 0 = miss queue, 1 = store-buffer drain
  input  logic [1:0]       ppn_req_valid,
  input  logic [1:0][4:0]  ppn_req_index,
  output logic [1:0]       ppn_req_grant,
  output logic [29:0]      ppn_rdata,

  // EVICTION AND SWEEP
  output logic [31:0]      evict_pending,
  input  logic [31:0]      index_busy,
  output logic             sweep_valid,
  output logic [5:0]       sweep_set,
  output logic [4:0]       sweep_index,
  input  logic             sweep_grant,
  input  logic [31:0]      tag_ref_set,
  input  logic [31:0]      load_hit_index,
  output logic             busy
);

  localparam int         ENTRIES        = 32;
  localparam int         PORTS          = 3;
  localparam int         DRAIN_CYCLES   = 4;
  localparam int         PROTECT_CYCLES = 512;

  localparam logic [1:0] OP_FILL        = 2'd0;
  localparam logic [1:0] OP_INV_PAGE    = 2'd1;
  localparam logic [1:0] OP_INV_ASID    = 2'd2;
  localparam logic [1:0] OP_INV_ALL     = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    SCAN,
    GUARD,
    DRAIN,
    EVICT,
    WRITE
  } fill_state_e;

  function automatic logic [4:0] lowest_index(input logic [ENTRIES-1:0] vector);
    lowest_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_index = 5'(i);
      end
    end
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]                        entry_valid;
  logic [ENTRIES-1:0]                        entry_referenced;
  logic [ENTRIES-1:0]                        entry_protected;
  logic [ENTRIES-1:0]                        entry_write;       // fill writes this entry
  logic [ENTRIES-1:0]                        entry_read_ok;
  logic [ENTRIES-1:0]                        entry_write_ok;
  logic [ENTRIES-1:0]                        protect_expire;
  logic [PORTS-1:0][ENTRIES-1:0]             search_hit;
  logic [ENTRIES-1:0]                        page_named;        // named by the fill's own VPN and ASID search
  logic [$clog2(PROTECT_CYCLES)-1:0]         protect_clock;

  // HOLDING REGISTER
  logic                                      accept;
  logic                                      hold_clk;
  logic [1:0]                                hold_op;
  logic [35:0]                               hold_vpn;
  logic [15:0]                               hold_asid;
  logic                                      hold_global;
  logic [29:0]                               hold_ppn;
  logic [15:0]                               hold_attr;

  // SEQUENCER
  logic                                      sequencer_clk;
  logic                                      sequencer_enable;
  fill_state_e                               state;
  fill_state_e                               state_next;
  logic                                      initialized;
  logic [5:0]                                scan_count;
  logic [5:0]                                scan_count_next;
  logic                                      scan_read;
  logic                                      scan_compare_valid;
  logic [4:0]                                scan_compare_index;
  logic                                      scan_ppn_equal;
  logic [ENTRIES-1:0]                        scan_found;
  logic [$clog2(DRAIN_CYCLES)-1:0]           drain_count;
  logic [$clog2(DRAIN_CYCLES)-1:0]           drain_count_next;
  logic [4:0]                                free_index;        // first invalid entry, a cycle old
  logic [4:0]                                victim_pointer;
  logic [4:0]                                victim_pointer_next;
  logic [ENTRIES-1:0]                        blocked;           // same PPN, waiting on its protection
  logic [ENTRIES-1:0]                        blocked_next;
  logic [ENTRIES-1:0]                        evicting;          // cleared, not yet drained and swept
  logic [ENTRIES-1:0]                        evicted;
  logic [ENTRIES-1:0]                        sequencer_clear;
  logic [ENTRIES-1:0]                        retire;
  logic [ENTRIES-1:0]                        referenced_now;
  logic [ENTRIES-1:0]                        sweep_ready;
  logic                                      sweep_start;
  logic                                      sweep_done;
  logic [ENTRIES-1:0]                        sweep_clear;

  // PPN MACRO
  logic                                      ppn_read_enable;
  logic [4:0]                                ppn_read_address;
  logic                                      ppn_write_enable;
  logic [4:0]                                ppn_write_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0]                               ppn_word;          // attributes are stored, not read
  // verilator lint_on UNUSEDSIGNAL

  // FILL PORT REGISTER
  assign accept = tlbf_valid & tlbf_ready;

  l1d_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_op     <= tlbf_op;
    hold_vpn    <= tlbf_vpn;
    hold_asid   <= tlbf_asid;
    hold_global <= tlbf_global;
    hold_ppn    <= tlbf_ppn;
    hold_attr   <= tlbf_attr;
  end

  // CAM ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                              entry_clk;
    logic [35:0]                       vpn;
    logic [15:0]                       context_id;
    logic                              global_page;
    logic                              read_ok;
    logic                              write_ok;
    logic [$clog2(PROTECT_CYCLES)-1:0] stamp;
    logic                              context_hit;
    logic                              fill_vpn_equal;
    logic                              fill_asid_equal;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vpn         <= hold_vpn;
      context_id  <= hold_asid;
      global_page <= hold_global;
      read_ok     <= hold_attr[0];
      write_ok    <= hold_attr[1];
      stamp       <= protect_clock;
    end

    // The ASID compare is shared by the three ports, since all search under the one context.
    assign context_hit = global_page | (context_id == asid);

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign search_hit[p][i] = search_valid[p] & entry_valid[i] & context_hit & (vpn == search_vpn[p]);
    end

    // Fill and invalidate naming
    assign fill_vpn_equal  = vpn == hold_vpn;
    assign fill_asid_equal = context_id == hold_asid;

    always_comb begin
      case (hold_op)
        OP_FILL:     page_named[i] = entry_valid[i] & fill_vpn_equal & (fill_asid_equal | global_page | hold_global);
        OP_INV_PAGE: page_named[i] = entry_valid[i] & fill_vpn_equal & (fill_asid_equal | global_page);
        OP_INV_ASID: page_named[i] = entry_valid[i] & fill_asid_equal & ~global_page;
        OP_INV_ALL:  page_named[i] = entry_valid[i];
      endcase
    end

    assign entry_read_ok[i]  = read_ok;
    assign entry_write_ok[i] = write_ok;

    // Protection lasts until the free-running clock comes back to the stamp, 512 cycles after the write.
    assign protect_expire[i] = stamp == protect_clock;
  end

  // MATCH REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      search_match[p]    <= search_hit[p];
      search_read_ok[p]  <= |(search_hit[p] & entry_read_ok);
      search_write_ok[p] <= |(search_hit[p] & entry_write_ok);
    end
  end

  // ENTRY FLAGS
  assign referenced_now = entry_referenced | tag_ref_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_referenced <= '0;
      entry_protected  <= '0;
      protect_clock    <= '0;
    end else begin
      entry_valid      <= (entry_valid & ~sequencer_clear) | entry_write;
      entry_referenced <= referenced_now & ~sweep_clear & ~entry_write;
      entry_protected  <= (entry_protected & ~load_hit_index & ~protect_expire) | entry_write;
      protect_clock    <= protect_clock + 1'b1;
    end
  end

  // PPN READ ARBITER
  assign scan_read = (state == SCAN) & ~scan_count[5];

  always_comb begin
    ppn_req_grant    = '0;
    ppn_read_address = scan_count[4:0];
    if (!scan_read) begin
      if (ppn_req_valid[0]) begin
        ppn_req_grant[0] = 1'b1;
        ppn_read_address = ppn_req_index[0];
      end else if (ppn_req_valid[1]) begin
        ppn_req_grant[1] = 1'b1;
        ppn_read_address = ppn_req_index[1];
      end
    end
  end

  assign ppn_read_enable = scan_read | (|ppn_req_valid);

  // PPN MACRO
  assign ppn_write_enable  = state == WRITE;
  assign ppn_write_address = free_index;

  l1d_sram_ppn u_ppn (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (ppn_read_enable),
    .read_address  (ppn_read_address),
    .read_data     (ppn_word),
    .write_enable  (ppn_write_enable),
    .write_address (ppn_write_address),
    .write_data    ({hold_attr, hold_ppn})
  );

  assign ppn_rdata = ppn_word[29:0];

  // SAME-PPN COMPARE
  assign scan_ppn_equal = ppn_word[29:0] == hold_ppn;

  always_comb begin
    scan_found = '0;
    if (scan_compare_valid && scan_ppn_equal) begin
      scan_found = entry_valid & (ENTRIES'(1) << scan_compare_index);
    end
  end

  // EVICTION
  assign sweep_ready = evicting & ~index_busy & referenced_now;
  assign sweep_done  = sweep_valid & sweep_grant & (&sweep_set);
  assign sweep_clear = sweep_done ? ENTRIES'(1) << sweep_index : '0;

  // SEQUENCER NEXT STATE
  always_comb begin
    state_next          = state;
    scan_count_next     = scan_count;
    drain_count_next    = drain_count;
    victim_pointer_next = victim_pointer;
    blocked_next        = blocked;
    sequencer_clear     = '0;
    retire              = '0;
    entry_write         = '0;
    sweep_start         = 1'b0;

    case (state)
      MATCH: begin
        sequencer_clear = page_named;
        if (hold_op == OP_FILL) begin
          state_next      = SCAN;
          scan_count_next = '0;
        end else begin
          state_next       = DRAIN;
          drain_count_next = $bits(drain_count)'(DRAIN_CYCLES - 1);
        end
      end

      SCAN: begin
        sequencer_clear = scan_found & ~entry_protected;
        blocked_next    = blocked | (scan_found & entry_protected);
        if (scan_count[5]) begin
          state_next = GUARD;
        end else begin
          scan_count_next = scan_count + 1'b1;
        end
      end

      // A protected entry stays valid so that its own loads can still hit and end the protection.
      GUARD: begin
        sequencer_clear = blocked & ~entry_protected;
        blocked_next    = blocked & entry_protected;
        if (blocked_next == '0) begin
          if (evicting == '0 && sequencer_clear == '0 && (&entry_valid)) begin
            sequencer_clear     = ENTRIES'(1) << victim_pointer;
            victim_pointer_next = victim_pointer + 1'b1;
          end
          if (evicting != '0 || sequencer_clear != '0) begin
            state_next       = DRAIN;
            drain_count_next = $bits(drain_count)'(DRAIN_CYCLES - 1);
          end else begin
            state_next = WRITE;
          end
        end
      end

      // An invalidate that named nothing ends here, so the compare never reaches the state register.
      DRAIN: begin
        if (evicting == '0) begin
          state_next = IDLE;
        end else if (drain_count == '0) begin
          state_next = EVICT;
        end else begin
          drain_count_next = drain_count - 1'b1;
        end
      end

      // Unreferenced entries retire as soon as nothing holds them, referenced ones are swept one at a time.
      EVICT: begin
        retire      = (evicting & ~index_busy & ~referenced_now) | sweep_clear;
        sweep_start = ~sweep_valid & (|sweep_ready);
        if (evicting == '0) begin
          state_next = (hold_op == OP_FILL) ? WRITE : IDLE;
        end
      end

      // No valid bit changes in the cycle before WRITE, so the registered first invalid entry is current.
      WRITE: begin
        entry_write = ENTRIES'(1) << free_index;
        state_next  = IDLE;
      end

      // IDLE and the spare code
      default: begin
        state_next = accept ? MATCH : IDLE;
      end
    endcase
  end

  // SEQUENCER REGISTERS
  assign sequencer_enable = ~rst_n | accept | (state != IDLE);

  l1d_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      scan_count         <= '0;
      scan_compare_valid <= 1'b0;
      scan_compare_index <= '0;
      free_index         <= '0;
      drain_count        <= '0;
      victim_pointer     <= '0;
      blocked            <= '0;
      evicting           <= '0;
      evicted            <= '0;
      sweep_valid        <= 1'b0;
      sweep_set          <= '0;
      sweep_index        <= '0;
    end else begin
      state              <= state_next;
      scan_count         <= scan_count_next;
      scan_compare_valid <= scan_read;
      scan_compare_index <= scan_count[4:0];
      free_index         <= lowest_index(~entry_valid);
      drain_count        <= drain_count_next;
      victim_pointer     <= victim_pointer_next;
      blocked            <= blocked_next;
      evicting           <= (evicting | sequencer_clear) & ~retire;
      evicted            <= (state_next == IDLE) ? '0 : evicted | sequencer_clear;

      if (sweep_start) begin
        sweep_valid <= 1'b1;
        sweep_set   <= '0;
        sweep_index <= lowest_index(sweep_ready);
      end else if (sweep_valid && sweep_grant) begin
        sweep_valid <= ~(&sweep_set);
        sweep_set   <= sweep_set + 1'b1;
      end
    end
  end

  // READY AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialized <= 1'b0;
      tlbf_ready  <= 1'b0;
    end else begin
      initialized <= initialized | init_done;
      tlbf_ready  <= (initialized | init_done) & (state_next == IDLE);
    end
  end

  assign evict_pending = evicted;
  assign busy          = state != IDLE;

endmodule
