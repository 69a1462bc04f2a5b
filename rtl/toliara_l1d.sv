// Toliara-L1D: 16 KB four-way prevalidated-tag L1 data cache.
module toliara_l1d #(
  parameter int STB_ENTRIES = 21,
  parameter int L2_CREDITS  = 4
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         ahb_hresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // LOAD PIPE 0
  input  logic         ld0_req_valid,
  input  logic [47:0]  ld0_req_va,
  input  logic [1:0]   ld0_req_size,
  input  logic         ld0_req_signed,
  output logic         ld0_req_ready,
  output logic         ld0_resp_valid,
  output logic         ld0_resp_hit,
  output logic         ld0_resp_replay,
  output logic [1:0]   ld0_resp_cause,
  output logic [63:0]  ld0_resp_data,

  // LOAD PIPE 1
  input  logic         ld1_req_valid,
  input  logic [47:0]  ld1_req_va,
  input  logic [1:0]   ld1_req_size,
  input  logic         ld1_req_signed,
  output logic         ld1_req_ready,
  output logic         ld1_resp_valid,
  output logic         ld1_resp_hit,
  output logic         ld1_resp_replay,
  output logic [1:0]   ld1_resp_cause,
  output logic [63:0]  ld1_resp_data,

  // STORE PIPE
  input  logic         st_req_valid,
  input  logic [47:0]  st_req_va,
  input  logic [63:0]  st_req_data,
  input  logic [7:0]   st_req_be,
  output logic         st_req_ready,
  output logic         st_resp_valid,
  output logic         st_resp_replay,
  output logic [1:0]   st_resp_cause,
  output logic         st_sb_empty,

  // CONTEXT
  input  logic [15:0]  ctx_asid,

  // TLB FILL
  input  logic         tlbf_valid,
  input  logic [1:0]   tlbf_op,
  input  logic [35:0]  tlbf_vpn,
  input  logic [15:0]  tlbf_asid,
  input  logic         tlbf_global,
  input  logic [29:0]  tlbf_ppn,
  input  logic [15:0]  tlbf_attr,
  output logic         tlbf_ready,

  // L2 REQUEST
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [41:0]  l2_req_pa,
  output logic [1:0]   l2_req_way,
  output logic [2:0]   l2_req_id,
  output logic [63:0]  l2_req_data,
  output logic [7:0]   l2_req_be,
  input  logic         l2_req_credit,
  input  logic         l2_store_ack,

  // L2 FILL
  input  logic         l2_fill_valid,
  input  logic [2:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // L2 INVALIDATE
  input  logic         l2_inv_valid,
  input  logic [5:0]   l2_inv_set,
  input  logic [1:0]   l2_inv_way,
  output logic         l2_inv_ready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SENSOR ALARM
  output logic         ts_alarm
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;
  assign scan_out = 8'd0;

  // CONTEXT
  logic [15:0] asid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asid <= 16'd0;
    end else begin
      asid <= ctx_asid;
    end
  end

  // INTERNAL NETS
  logic             init_done;
  logic             flush_start;
  logic             flush_busy;

  logic [2:0]       search_valid;
  logic [2:0][35:0] search_vpn;
  logic [2:0][31:0] search_match;
  logic [2:0]       search_read_ok;
  logic [2:0]       search_write_ok;

  logic [1:0]       ppn_req_valid;
  logic [1:0][4:0]  ppn_req_index;
  logic [1:0]       ppn_req_grant;
  logic [29:0]      ppn_rdata;

  logic [31:0]      evict_pending;
  logic [31:0]      index_busy;
  logic             sweep_valid;
  logic [5:0]       sweep_set;
  logic [4:0]       sweep_index;
  logic             sweep_grant;
  logic [31:0]      tag_ref_set;
  logic [31:0]      load_hit_index;
  logic             tlb_busy;

  logic [1:0]       tag_read_valid;
  logic [1:0][5:0]  tag_read_set;
  logic [1:0][31:0] tag_match;
  logic [1:0][3:0]  way_hit;

  logic [1:0]       data_read_valid;
  logic [1:0][8:0]  data_read_word;
  logic             data_lookup;
  logic [1:0]       bank_lost;
  logic [1:0][3:0][63:0] way_word;

  logic [1:0]       forward_early_valid;
  logic [1:0][8:0]  forward_early_word;
  logic [1:0]       forward_valid;
  logic [1:0]       forward_drain_only;
  logic [1:0][4:0]  forward_index;
  logic [1:0][8:0]  forward_word;
  logic [1:0][63:0] forward_data;
  logic [1:0][7:0]  forward_mask;
  logic [1:0][63:0] forward_old_data;
  logic [1:0][7:0]  forward_old_mask;
  logic [1:0]       fill_match;
  logic [1:0][63:0] fill_bypass_data;

  logic             clear_valid;
  logic [5:0]       clear_set;
  logic [3:0]       clear_ways;
  logic             clear_invalidate;
  logic             notice_valid;
  logic [5:0]       notice_set;
  logic [3:0]       notice_ways;
  logic             notice_by_index;
  logic [4:0]       notice_index;

  logic [1:0]       check_valid;
  logic [1:0][5:0]  check_set;
  logic [1:0][4:0]  check_index;
  logic [1:0]       miss_valid;
  logic [1:0][5:0]  miss_set;
  logic [1:0][4:0]  miss_index;
  logic [1:0]       miss_pending;
  logic [1:0]       miss_allocated;
  logic [1:0][1:0]  miss_victim;

  logic [1:0]       touch_valid;
  logic [1:0][5:0]  touch_set;
  logic [1:0][1:0]  touch_way;
  logic [1:0][2:0]  plru_bits;

  logic [1:0][31:0] pipe_busy_index;
  logic [1:0][31:0] pipe_hit_index;

  logic             lookup_request;
  logic [4:0]       lookup_entry;
  logic [4:0]       lookup_index;
  logic [8:0]       lookup_word;
  logic             lookup_accept;
  logic             lookup_done;
  logic [4:0]       lookup_done_entry;
  logic             lookup_retry;
  logic             lookup_hit;
  logic [1:0]       lookup_way;
  logic [63:0]      lookup_data;

  logic             victim_valid;
  logic             victim_blocked;
  logic [5:0]       victim_set;
  logic [1:0]       victim_way;

  logic             fill_data_valid;
  logic [1:0]       fill_data_way;
  logic [6:0]       fill_data_row;
  logic [3:0][63:0] fill_data;
  logic             fill_tag_valid;
  logic [5:0]       fill_tag_set;
  logic [1:0]       fill_tag_way;
  logic [4:0]       fill_tag_index;

  logic             land_valid;
  logic [4:0]       land_index;
  logic [8:0]       land_word;
  logic [63:0]      land_data;
  logic [7:0]       land_be;
  logic [4:0]       store_free;
  logic             store_accept;
  logic             store_busy;
  logic             store_landing;
  logic             store_early_valid;
  logic [8:0]       store_early_word;
  logic [31:0]      store_busy_index;

  logic [4:0]       send_index;
  logic [5:0]       send_set;
  logic             send_hold;

  logic             drain_l2_valid;
  logic [41:0]      drain_l2_pa;
  logic [63:0]      drain_l2_data;
  logic [7:0]       drain_l2_be;
  logic             drain_l2_grant;
  logic             drain_l1_valid;
  logic [1:0]       drain_l1_way;
  logic [8:0]       drain_l1_word;
  logic [63:0]      drain_l1_data;
  logic             drain_l1_grant;

  logic [31:0]      buffer_busy_index;
  logic [31:0]      queue_busy_index;
  logic [4:0]       buffer_used;
  logic [3:0]       queue_used;
  logic [2:0]       credits;
  logic             event_miss;

  // TLB
  l1d_tlb u_tlb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .asid            (asid),
    .search_valid    (search_valid),
    .search_vpn      (search_vpn),
    .search_match    (search_match),
    .search_read_ok  (search_read_ok),
    .search_write_ok (search_write_ok),
    .tlbf_valid      (tlbf_valid),
    .tlbf_op         (tlbf_op),
    .tlbf_vpn        (tlbf_vpn),
    .tlbf_asid       (tlbf_asid),
    .tlbf_global     (tlbf_global),
    .tlbf_ppn        (tlbf_ppn),
    .tlbf_attr       (tlbf_attr),
    .tlbf_ready      (tlbf_ready),
    .ppn_req_valid   (ppn_req_valid),
    .ppn_req_index   (ppn_req_index),
    .ppn_req_grant   (ppn_req_grant),
    .ppn_rdata       (ppn_rdata),
    .evict_pending   (evict_pending),
    .index_busy      (index_busy),
    .sweep_valid     (sweep_valid),
    .sweep_set       (sweep_set),
    .sweep_index     (sweep_index),
    .sweep_grant     (sweep_grant),
    .tag_ref_set     (tag_ref_set),
    .load_hit_index  (load_hit_index),
    .busy            (tlb_busy)
  );

  // Indices held anywhere past stage A, registered on their way to the TLB. The one-cycle delay
  // is safe because every holder hands its index on without a gap and no new holder appears
  // once the entry's valid bit is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_busy <= 32'd0;
    end else begin
      index_busy <= pipe_busy_index[0] | pipe_busy_index[1] | store_busy_index | buffer_busy_index | queue_busy_index;
    end
  end

  assign tag_ref_set = fill_tag_valid ? (32'd1 << fill_tag_index) : 32'd0;
  assign load_hit_index = pipe_hit_index[0] | pipe_hit_index[1];

  // TAG ARRAYS
  l1d_tag u_tag (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (tag_read_valid),
    .read_set         (tag_read_set),
    .match            (tag_match),
    .way_hit          (way_hit),
    .fill_valid       (fill_tag_valid),
    .fill_set         (fill_tag_set),
    .fill_way         (fill_tag_way),
    .fill_index       (fill_tag_index),
    .victim_valid     (victim_valid),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .victim_blocked   (victim_blocked),
    .l2_inv_valid     (l2_inv_valid),
    .l2_inv_set       (l2_inv_set),
    .l2_inv_way       (l2_inv_way),
    .l2_inv_ready     (l2_inv_ready),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .sweep_index      (sweep_index),
    .sweep_grant      (sweep_grant),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .init_done        (init_done),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .clear_ways       (clear_ways),
    .clear_invalidate (clear_invalidate),
    .notice_valid     (notice_valid),
    .notice_set       (notice_set),
    .notice_ways      (notice_ways),
    .notice_by_index  (notice_by_index),
    .notice_index     (notice_index)
  );

  // DATA ARRAYS
  l1d_data u_data (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_valid   (data_read_valid),
    .read_word    (data_read_word),
    .lookup_valid (data_lookup),
    .fill_valid   (fill_data_valid),
    .fill_way     (fill_data_way),
    .fill_row     (fill_data_row),
    .fill_data    (fill_data),
    .drain_valid  (drain_l1_valid),
    .drain_way    (drain_l1_way),
    .drain_word   (drain_l1_word),
    .drain_data   (drain_l1_data),
    .drain_grant  (drain_l1_grant),
    .way_hit      (way_hit),
    .bank_lost    (bank_lost),
    .way_word     (way_word)
  );

  // LOAD PIPE 0
  l1d_load_pipe #(
    .LOOKUP (1'b0)
  ) u_load0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .req_valid           (ld0_req_valid),
    .req_va              (ld0_req_va),
    .req_size            (ld0_req_size),
    .req_signed          (ld0_req_signed),
    .req_ready           (ld0_req_ready),
    .resp_valid          (ld0_resp_valid),
    .resp_hit            (ld0_resp_hit),
    .resp_replay         (ld0_resp_replay),
    .resp_cause          (ld0_resp_cause),
    .resp_data           (ld0_resp_data),
    .lookup_request      (1'b0),
    .lookup_entry        (5'd0),
    .lookup_index        (5'd0),
    .lookup_word         (9'd0),
    .lookup_accept       (),
    .lookup_done         (),
    .lookup_done_entry   (),
    .lookup_retry        (),
    .lookup_hit          (),
    .lookup_way          (),
    .lookup_data         (),
    .search_valid        (search_valid[0]),
    .search_vpn          (search_vpn[0]),
    .search_match        (search_match[0]),
    .search_read_ok      (search_read_ok[0]),
    .tag_read_valid      (tag_read_valid[0]),
    .tag_read_set        (tag_read_set[0]),
    .tag_match           (tag_match[0]),
    .way_hit             (way_hit[0]),
    .data_read_valid     (data_read_valid[0]),
    .data_read_word      (data_read_word[0]),
    .data_lookup         (),
    .bank_lost           (bank_lost[0]),
    .way_word            (way_word[0]),
    .forward_early_valid (forward_early_valid[0]),
    .forward_early_word  (forward_early_word[0]),
    .forward_valid       (forward_valid[0]),
    .forward_drain_only  (forward_drain_only[0]),
    .forward_index       (forward_index[0]),
    .forward_word        (forward_word[0]),
    .forward_data        (forward_data[0]),
    .forward_mask        (forward_mask[0]),
    .forward_old_data    (forward_old_data[0]),
    .forward_old_mask    (forward_old_mask[0]),
    .fill_match          (fill_match[0]),
    .fill_data           (fill_bypass_data[0]),
    .clear_valid         (notice_valid),
    .clear_set           (notice_set),
    .clear_ways          (notice_ways),
    .clear_by_index      (notice_by_index),
    .clear_index         (notice_index),
    .check_valid         (check_valid[0]),
    .check_set           (check_set[0]),
    .check_index         (check_index[0]),
    .miss_valid          (miss_valid[0]),
    .miss_set            (miss_set[0]),
    .miss_index          (miss_index[0]),
    .miss_pending        (miss_pending[0]),
    .miss_allocated      (miss_allocated[0]),
    .miss_victim         (miss_victim[0]),
    .touch_valid         (touch_valid[0]),
    .touch_set           (touch_set[0]),
    .touch_way           (touch_way[0]),
    .busy_index          (pipe_busy_index[0]),
    .hit_index           (pipe_hit_index[0])
  );

  // LOAD PIPE 1, WITH THE STORE LOOKUP SLOT
  l1d_load_pipe #(
    .LOOKUP (1'b1)
  ) u_load1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .req_valid           (ld1_req_valid),
    .req_va              (ld1_req_va),
    .req_size            (ld1_req_size),
    .req_signed          (ld1_req_signed),
    .req_ready           (ld1_req_ready),
    .resp_valid          (ld1_resp_valid),
    .resp_hit            (ld1_resp_hit),
    .resp_replay         (ld1_resp_replay),
    .resp_cause          (ld1_resp_cause),
    .resp_data           (ld1_resp_data),
    .lookup_request      (lookup_request),
    .lookup_entry        (lookup_entry),
    .lookup_index        (lookup_index),
    .lookup_word         (lookup_word),
    .lookup_accept       (lookup_accept),
    .lookup_done         (lookup_done),
    .lookup_done_entry   (lookup_done_entry),
    .lookup_retry        (lookup_retry),
    .lookup_hit          (lookup_hit),
    .lookup_way          (lookup_way),
    .lookup_data         (lookup_data),
    .search_valid        (search_valid[1]),
    .search_vpn          (search_vpn[1]),
    .search_match        (search_match[1]),
    .search_read_ok      (search_read_ok[1]),
    .tag_read_valid      (tag_read_valid[1]),
    .tag_read_set        (tag_read_set[1]),
    .tag_match           (tag_match[1]),
    .way_hit             (way_hit[1]),
    .data_read_valid     (data_read_valid[1]),
    .data_read_word      (data_read_word[1]),
    .data_lookup         (data_lookup),
    .bank_lost           (bank_lost[1]),
    .way_word            (way_word[1]),
    .forward_early_valid (forward_early_valid[1]),
    .forward_early_word  (forward_early_word[1]),
    .forward_valid       (forward_valid[1]),
    .forward_drain_only  (forward_drain_only[1]),
    .forward_index       (forward_index[1]),
    .forward_word        (forward_word[1]),
    .forward_data        (forward_data[1]),
    .forward_mask        (forward_mask[1]),
    .forward_old_data    (forward_old_data[1]),
    .forward_old_mask    (forward_old_mask[1]),
    .fill_match          (fill_match[1]),
    .fill_data           (fill_bypass_data[1]),
    .clear_valid         (notice_valid),
    .clear_set           (notice_set),
    .clear_ways          (notice_ways),
    .clear_by_index      (notice_by_index),
    .clear_index         (notice_index),
    .check_valid         (check_valid[1]),
    .check_set           (check_set[1]),
    .check_index         (check_index[1]),
    .miss_valid          (miss_valid[1]),
    .miss_set            (miss_set[1]),
    .miss_index          (miss_index[1]),
    .miss_pending        (miss_pending[1]),
    .miss_allocated      (miss_allocated[1]),
    .miss_victim         (miss_victim[1]),
    .touch_valid         (touch_valid[1]),
    .touch_set           (touch_set[1]),
    .touch_way           (touch_way[1]),
    .busy_index          (pipe_busy_index[1]),
    .hit_index           (pipe_hit_index[1])
  );

  // STORE PIPE
  l1d_store_pipe u_store_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .req_valid         (st_req_valid),
    .req_va            (st_req_va[47:3]),
    .req_data          (st_req_data),
    .req_be            (st_req_be),
    .req_ready         (st_req_ready),
    .resp_valid        (st_resp_valid),
    .resp_replay       (st_resp_replay),
    .resp_cause        (st_resp_cause),
    .search_valid      (search_valid[2]),
    .search_vpn        (search_vpn[2]),
    .search_match      (search_match[2]),
    .search_write_ok   (search_write_ok[2]),
    .land_valid        (land_valid),
    .land_index        (land_index),
    .land_word         (land_word),
    .land_data         (land_data),
    .land_be           (land_be),
    .free_count        (store_free),
    .store_accept      (store_accept),
    .store_busy        (store_busy),
    .store_landing     (store_landing),
    .store_early_valid (store_early_valid),
    .store_early_word  (store_early_word),
    .busy_index        (store_busy_index)
  );

  // STORE BUFFER
  l1d_store_buffer #(
    .ENTRIES (STB_ENTRIES)
  ) u_store_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .land_valid          (land_valid),
    .land_index          (land_index),
    .land_word           (land_word),
    .land_data           (land_data),
    .land_be             (land_be),
    .store_early_valid   (store_early_valid),
    .store_early_word    (store_early_word),
    .free_count          (store_free),
    .store_accept        (store_accept),
    .store_busy          (store_busy),
    .l2_store_ack        (l2_store_ack),
    .st_sb_empty         (st_sb_empty),
    .lookup_request      (lookup_request),
    .lookup_entry        (lookup_entry),
    .lookup_index        (lookup_index),
    .lookup_word         (lookup_word),
    .lookup_accept       (lookup_accept),
    .lookup_done         (lookup_done),
    .lookup_done_entry   (lookup_done_entry),
    .lookup_retry        (lookup_retry),
    .lookup_hit          (lookup_hit),
    .lookup_way          (lookup_way),
    .lookup_data         (lookup_data),
    .forward_early_valid (forward_early_valid),
    .forward_early_word  (forward_early_word),
    .forward_valid       (forward_valid),
    .forward_drain_only  (forward_drain_only),
    .forward_index       (forward_index),
    .forward_data        (forward_data),
    .forward_mask        (forward_mask),
    .forward_old_data    (forward_old_data),
    .forward_old_mask    (forward_old_mask),
    .clear_valid         (notice_valid),
    .clear_set           (notice_set),
    .clear_ways          (notice_ways),
    .clear_by_index      (notice_by_index),
    .clear_index         (notice_index),
    .send_index          (send_index),
    .send_set            (send_set),
    .send_hold           (send_hold),
    .ppn_req_valid       (ppn_req_valid[1]),
    .ppn_req_index       (ppn_req_index[1]),
    .ppn_req_grant       (ppn_req_grant[1]),
    .ppn_rdata           (ppn_rdata),
    .drain_l2_valid      (drain_l2_valid),
    .drain_l2_pa         (drain_l2_pa),
    .drain_l2_data       (drain_l2_data),
    .drain_l2_be         (drain_l2_be),
    .drain_l2_grant      (drain_l2_grant),
    .drain_l1_valid      (drain_l1_valid),
    .drain_l1_way        (drain_l1_way),
    .drain_l1_word       (drain_l1_word),
    .drain_l1_data       (drain_l1_data),
    .drain_l1_grant      (drain_l1_grant),
    .busy_index          (buffer_busy_index),
    .used                (buffer_used)
  );

  // MISS QUEUE
  l1d_miss_queue #(
    .L2_CREDITS (L2_CREDITS)
  ) u_miss_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_set        (check_set),
    .check_index      (check_index),
    .miss_valid       (miss_valid),
    .miss_set         (miss_set),
    .miss_index       (miss_index),
    .miss_pending     (miss_pending),
    .miss_allocated   (miss_allocated),
    .miss_victim      (miss_victim),
    .plru_bits        (plru_bits),
    .victim_valid     (victim_valid),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .victim_blocked   (victim_blocked),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .clear_ways       (clear_ways),
    .clear_invalidate (clear_invalidate),
    .evict_pending    (evict_pending),
    .store_land_valid (land_valid),
    .store_land_index (land_index),
    .store_land_set   (land_word[8:3]),
    .ppn_req_valid    (ppn_req_valid[0]),
    .ppn_req_index    (ppn_req_index[0]),
    .ppn_req_grant    (ppn_req_grant[0]),
    .ppn_rdata        (ppn_rdata),
    .send_index       (send_index),
    .send_set         (send_set),
    .send_hold        (send_hold),
    .store_landing    (store_landing),
    .store_set        (land_word[8:3]),
    .drain_valid      (drain_l2_valid),
    .drain_pa         (drain_l2_pa),
    .drain_data       (drain_l2_data),
    .drain_be         (drain_l2_be),
    .drain_grant      (drain_l2_grant),
    .l2_req_valid     (l2_req_valid),
    .l2_req_write     (l2_req_write),
    .l2_req_pa        (l2_req_pa),
    .l2_req_way       (l2_req_way),
    .l2_req_id        (l2_req_id),
    .l2_req_data      (l2_req_data),
    .l2_req_be        (l2_req_be),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data),
    .fill_data_valid  (fill_data_valid),
    .fill_data_way    (fill_data_way),
    .fill_data_row    (fill_data_row),
    .fill_data        (fill_data),
    .fill_tag_valid   (fill_tag_valid),
    .fill_tag_set     (fill_tag_set),
    .fill_tag_way     (fill_tag_way),
    .fill_tag_index   (fill_tag_index),
    .bypass_index     (forward_index),
    .bypass_word      (forward_word),
    .bypass_match     (fill_match),
    .bypass_data      (fill_bypass_data),
    .busy_index       (queue_busy_index),
    .credits          (credits),
    .used             (queue_used),
    .event_miss       (event_miss)
  );

  // REPLACEMENT
  l1d_replacement u_replacement (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (touch_valid),
    .update_set   (touch_set),
    .update_way   (touch_way),
    .read_set     (check_set),
    .read_bits    (plru_bits)
  );

  // EVENTS AND STATUS
  logic [1:0]  event_load_hit;
  logic [1:0]  event_load_replay;
  logic        event_store;
  logic        event_tlb_op;
  logic        tlb_op_open;
  logic        tlb_ready_before;
  logic [31:0] cache_status;

  assign event_load_hit = {ld1_resp_valid && ld1_resp_hit, ld0_resp_valid && ld0_resp_hit};
  assign event_load_replay = {ld1_resp_valid && ld1_resp_replay, ld0_resp_valid && ld0_resp_replay};
  assign event_store = st_resp_valid && !st_resp_replay;

  // A TLB operation completes when tlbf_ready rises again after taking it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_op_open      <= 1'b0;
      tlb_ready_before <= 1'b0;
    end else begin
      tlb_ready_before <= tlbf_ready;
      if (tlbf_valid && tlbf_ready) begin
        tlb_op_open <= 1'b1;
      end else if (event_tlb_op) begin
        tlb_op_open <= 1'b0;
      end
    end
  end

  assign event_tlb_op = tlb_op_open && tlbf_ready && !tlb_ready_before;

  assign cache_status = {18'd0, tlb_busy, st_sb_empty, queue_used, buffer_used, credits};

  // CONTROL REGISTERS AND SENSOR
  logic       sensor_enable;
  logic [7:0] sensor_trim;
  logic [5:0] sensor_threshold;
  logic       sensor_clk;
  logic [9:0] sensor_code;
  logic       sensor_valid;
  logic       sensor_alarm;
  logic       code_valid;
  logic [9:0] code_q;
  logic       alarm_sync;

  l1d_ahb_regs u_ahb_regs (
    .fabric_clk        (fabric_clk),
    .ahb_hresetn       (ahb_hresetn),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .sensor_enable     (sensor_enable),
    .sensor_trim       (sensor_trim),
    .sensor_threshold  (sensor_threshold),
    .sensor_code_valid (code_valid),
    .sensor_code       (code_q),
    .sensor_alarm      (alarm_sync),
    .ts_alarm          (ts_alarm),
    .event_load_hit    (event_load_hit),
    .event_load_replay (event_load_replay),
    .event_miss        (event_miss),
    .event_store       (event_store),
    .event_tlb_op      (event_tlb_op),
    .cache_status      (cache_status),
    .flush_busy        (flush_busy),
    .flush_start       (flush_start)
  );

  tsens_14x10 u_tsens (
    .en      (sensor_enable),
    .trim    (sensor_trim),
    .thresh  (sensor_threshold),
    .clk_out (sensor_clk),
    .code    (sensor_code),
    .valid   (sensor_valid),
    .alarm   (sensor_alarm)
  );

  l1d_sensor_if u_sensor_if (
    .fabric_clk  (fabric_clk),
    .ahb_hresetn (ahb_hresetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .sensor_clk  (sensor_clk),
    .code        (sensor_code),
    .valid       (sensor_valid),
    .alarm       (sensor_alarm),
    .code_valid  (code_valid),
    .code_q      (code_q),
    .alarm_sync  (alarm_sync)
  );

endmodule
