// Toliara-L1D: 16 KB four-way prevalidated-tag L1 data cache.
module toliara_l1d #(
  parameter int STB_ENTRIES = 16,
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

endmodule
