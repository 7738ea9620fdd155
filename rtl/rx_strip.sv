// Receive TLP strip of eight switch ports with its register, reset and error paths.
module rx_strip
  import rx_pkg::*;
(
  // NORTH EDGE
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // EAST EDGE, ERROR MESSAGES
  output logic          xb_msg_valid,
  output logic [1:0]    xb_msg_sev,                 // 0 ERR_COR, 1 ERR_NONFATAL, 2 ERR_FATAL
  output logic [2:0]    xb_msg_port,
  input  logic          xb_msg_ready,

  // PORT 0, WEST EDGE
  input  logic          rx_clk_0,
  input  logic          rx_rst_n_0,
  input  logic [127:0]  phy_data_0,
  input  logic [3:0]    phy_valid_0,
  input  logic [3:0]    phy_block_start_0,
  input  logic [7:0]    phy_sync_hdr_0,
  input  logic          phy_link_up_0,

  // PORT 0, EAST EDGE
  output logic [127:0]  xb_data_0,
  output logic          xb_valid_0,
  output logic          xb_sop_0,
  output logic          xb_eop_0,
  output logic          xb_nullify_0,
  output logic [1:0]    xb_end_dw_0,
  output logic [1:0]    xb_class_0,
  input  logic          xb_ready_0,
  output logic [2:0]    xb_req_0,
  input  logic [2:0]    xb_gnt_0,
  output logic          tx_ack_0,
  output logic          tx_nak_0,
  output logic [11:0]   tx_ack_seq_0,
  output logic          tx_fc_valid_0,
  output logic [1:0]    tx_fc_class_0,
  output logic [7:0]    tx_fc_hdr_0,
  output logic [11:0]   tx_fc_data_0,
  output logic          tx_dllp0_valid_0,
  output logic [47:0]   tx_dllp0_data_0,
  output logic          tx_dllp1_valid_0,
  output logic [47:0]   tx_dllp1_data_0,

  // PORT 1, WEST EDGE
  input  logic          rx_clk_1,
  input  logic          rx_rst_n_1,
  input  logic [127:0]  phy_data_1,
  input  logic [3:0]    phy_valid_1,
  input  logic [3:0]    phy_block_start_1,
  input  logic [7:0]    phy_sync_hdr_1,
  input  logic          phy_link_up_1,

  // PORT 1, EAST EDGE
  output logic [127:0]  xb_data_1,
  output logic          xb_valid_1,
  output logic          xb_sop_1,
  output logic          xb_eop_1,
  output logic          xb_nullify_1,
  output logic [1:0]    xb_end_dw_1,
  output logic [1:0]    xb_class_1,
  input  logic          xb_ready_1,
  output logic [2:0]    xb_req_1,
  input  logic [2:0]    xb_gnt_1,
  output logic          tx_ack_1,
  output logic          tx_nak_1,
  output logic [11:0]   tx_ack_seq_1,
  output logic          tx_fc_valid_1,
  output logic [1:0]    tx_fc_class_1,
  output logic [7:0]    tx_fc_hdr_1,
  output logic [11:0]   tx_fc_data_1,
  output logic          tx_dllp0_valid_1,
  output logic [47:0]   tx_dllp0_data_1,
  output logic          tx_dllp1_valid_1,
  output logic [47:0]   tx_dllp1_data_1,

  // PORT 2, WEST EDGE
  input  logic          rx_clk_2,
  input  logic          rx_rst_n_2,
  input  logic [127:0]  phy_data_2,
  input  logic [3:0]    phy_valid_2,
  input  logic [3:0]    phy_block_start_2,
  input  logic [7:0]    phy_sync_hdr_2,
  input  logic          phy_link_up_2,

  // PORT 2, EAST EDGE
  output logic [127:0]  xb_data_2,
  output logic          xb_valid_2,
  output logic          xb_sop_2,
  output logic          xb_eop_2,
  output logic          xb_nullify_2,
  output logic [1:0]    xb_end_dw_2,
  output logic [1:0]    xb_class_2,
  input  logic          xb_ready_2,
  output logic [2:0]    xb_req_2,
  input  logic [2:0]    xb_gnt_2,
  output logic          tx_ack_2,
  output logic          tx_nak_2,
  output logic [11:0]   tx_ack_seq_2,
  output logic          tx_fc_valid_2,
  output logic [1:0]    tx_fc_class_2,
  output logic [7:0]    tx_fc_hdr_2,
  output logic [11:0]   tx_fc_data_2,
  output logic          tx_dllp0_valid_2,
  output logic [47:0]   tx_dllp0_data_2,
  output logic          tx_dllp1_valid_2,
  output logic [47:0]   tx_dllp1_data_2,

  // PORT 3, WEST EDGE
  input  logic          rx_clk_3,
  input  logic          rx_rst_n_3,
  input  logic [127:0]  phy_data_3,
  input  logic [3:0]    phy_valid_3,
  input  logic [3:0]    phy_block_start_3,
  input  logic [7:0]    phy_sync_hdr_3,
  input  logic          phy_link_up_3,

  // PORT 3, EAST EDGE
  output logic [127:0]  xb_data_3,
  output logic          xb_valid_3,
  output logic          xb_sop_3,
  output logic          xb_eop_3,
  output logic          xb_nullify_3,
  output logic [1:0]    xb_end_dw_3,
  output logic [1:0]    xb_class_3,
  input  logic          xb_ready_3,
  output logic [2:0]    xb_req_3,
  input  logic [2:0]    xb_gnt_3,
  output logic          tx_ack_3,
  output logic          tx_nak_3,
  output logic [11:0]   tx_ack_seq_3,
  output logic          tx_fc_valid_3,
  output logic [1:0]    tx_fc_class_3,
  output logic [7:0]    tx_fc_hdr_3,
  output logic [11:0]   tx_fc_data_3,
  output logic          tx_dllp0_valid_3,
  output logic [47:0]   tx_dllp0_data_3,
  output logic          tx_dllp1_valid_3,
  output logic [47:0]   tx_dllp1_data_3,

  // PORT 4, WEST EDGE
  input  logic          rx_clk_4,
  input  logic          rx_rst_n_4,
  input  logic [127:0]  phy_data_4,
  input  logic [3:0]    phy_valid_4,
  input  logic [3:0]    phy_block_start_4,
  input  logic [7:0]    phy_sync_hdr_4,
  input  logic          phy_link_up_4,

  // PORT 4, EAST EDGE
  output logic [127:0]  xb_data_4,
  output logic          xb_valid_4,
  output logic          xb_sop_4,
  output logic          xb_eop_4,
  output logic          xb_nullify_4,
  output logic [1:0]    xb_end_dw_4,
  output logic [1:0]    xb_class_4,
  input  logic          xb_ready_4,
  output logic [2:0]    xb_req_4,
  input  logic [2:0]    xb_gnt_4,
  output logic          tx_ack_4,
  output logic          tx_nak_4,
  output logic [11:0]   tx_ack_seq_4,
  output logic          tx_fc_valid_4,
  output logic [1:0]    tx_fc_class_4,
  output logic [7:0]    tx_fc_hdr_4,
  output logic [11:0]   tx_fc_data_4,
  output logic          tx_dllp0_valid_4,
  output logic [47:0]   tx_dllp0_data_4,
  output logic          tx_dllp1_valid_4,
  output logic [47:0]   tx_dllp1_data_4,

  // PORT 5, WEST EDGE
  input  logic          rx_clk_5,
  input  logic          rx_rst_n_5,
  input  logic [127:0]  phy_data_5,
  input  logic [3:0]    phy_valid_5,
  input  logic [3:0]    phy_block_start_5,
  input  logic [7:0]    phy_sync_hdr_5,
  input  logic          phy_link_up_5,

  // PORT 5, EAST EDGE
  output logic [127:0]  xb_data_5,
  output logic          xb_valid_5,
  output logic          xb_sop_5,
  output logic          xb_eop_5,
  output logic          xb_nullify_5,
  output logic [1:0]    xb_end_dw_5,
  output logic [1:0]    xb_class_5,
  input  logic          xb_ready_5,
  output logic [2:0]    xb_req_5,
  input  logic [2:0]    xb_gnt_5,
  output logic          tx_ack_5,
  output logic          tx_nak_5,
  output logic [11:0]   tx_ack_seq_5,
  output logic          tx_fc_valid_5,
  output logic [1:0]    tx_fc_class_5,
  output logic [7:0]    tx_fc_hdr_5,
  output logic [11:0]   tx_fc_data_5,
  output logic          tx_dllp0_valid_5,
  output logic [47:0]   tx_dllp0_data_5,
  output logic          tx_dllp1_valid_5,
  output logic [47:0]   tx_dllp1_data_5,

  // PORT 6, WEST EDGE
  input  logic          rx_clk_6,
  input  logic          rx_rst_n_6,
  input  logic [127:0]  phy_data_6,
  input  logic [3:0]    phy_valid_6,
  input  logic [3:0]    phy_block_start_6,
  input  logic [7:0]    phy_sync_hdr_6,
  input  logic          phy_link_up_6,

  // PORT 6, EAST EDGE
  output logic [127:0]  xb_data_6,
  output logic          xb_valid_6,
  output logic          xb_sop_6,
  output logic          xb_eop_6,
  output logic          xb_nullify_6,
  output logic [1:0]    xb_end_dw_6,
  output logic [1:0]    xb_class_6,
  input  logic          xb_ready_6,
  output logic [2:0]    xb_req_6,
  input  logic [2:0]    xb_gnt_6,
  output logic          tx_ack_6,
  output logic          tx_nak_6,
  output logic [11:0]   tx_ack_seq_6,
  output logic          tx_fc_valid_6,
  output logic [1:0]    tx_fc_class_6,
  output logic [7:0]    tx_fc_hdr_6,
  output logic [11:0]   tx_fc_data_6,
  output logic          tx_dllp0_valid_6,
  output logic [47:0]   tx_dllp0_data_6,
  output logic          tx_dllp1_valid_6,
  output logic [47:0]   tx_dllp1_data_6,

  // PORT 7, WEST EDGE
  input  logic          rx_clk_7,
  input  logic          rx_rst_n_7,
  input  logic [127:0]  phy_data_7,
  input  logic [3:0]    phy_valid_7,
  input  logic [3:0]    phy_block_start_7,
  input  logic [7:0]    phy_sync_hdr_7,
  input  logic          phy_link_up_7,

  // PORT 7, EAST EDGE
  output logic [127:0]  xb_data_7,
  output logic          xb_valid_7,
  output logic          xb_sop_7,
  output logic          xb_eop_7,
  output logic          xb_nullify_7,
  output logic [1:0]    xb_end_dw_7,
  output logic [1:0]    xb_class_7,
  input  logic          xb_ready_7,
  output logic [2:0]    xb_req_7,
  input  logic [2:0]    xb_gnt_7,
  output logic          tx_ack_7,
  output logic          tx_nak_7,
  output logic [11:0]   tx_ack_seq_7,
  output logic          tx_fc_valid_7,
  output logic [1:0]    tx_fc_class_7,
  output logic [7:0]    tx_fc_hdr_7,
  output logic [11:0]   tx_fc_data_7,
  output logic          tx_dllp0_valid_7,
  output logic [47:0]   tx_dllp0_data_7,
  output logic          tx_dllp1_valid_7,
  output logic [47:0]   tx_dllp1_data_7
);

  // CLOCK MUXES

  logic core_clk_root;
  logic apb_clk_root;

  clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_root)
  );

  clk_mux u_apb_clk_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (apb_clk_root)
  );

  // RESET SYNCHRONIZERS

  logic core_rst_n_sync;
  logic apb_rst_n_sync;

  rst_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_rst_n_sync)
  );

  rst_sync u_apb_rst_sync (
    .clk       (apb_clk_root),
    .rst_n_raw (apb_rst_n),
    .rst_n     (apb_rst_n_sync)
  );

  // SCAN CHAINS
  // Chain p enters partition p on scan_in[0] and leaves it on scan_out[1]. The top's own
  // flops are stitched in ahead of scan_out[p] after placement, where scan_en is joined too.
  logic [PORTS-1:0] scan_link;                  // partition chain 0 into chain 1

  // APB BRIDGE

  logic        req_valid;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk_root),
    .apb_rst_n   (apb_rst_n_sync),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n_sync),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err)
  );

  // TOP REGISTERS

  logic               top_rsp_valid;
  logic [31:0]        top_rsp_rdata;
  logic               top_rsp_err;
  logic               signaled_sys_err_set;
  logic               serr_en;
  logic               cor_en;
  logic [3*PORTS-1:0] port_dev_ctrl;

  top_regs u_top_regs (
    .core_clk             (core_clk_root),
    .core_rst_n           (core_rst_n_sync),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_strb             (req_strb),
    .rsp_valid            (top_rsp_valid),
    .rsp_rdata            (top_rsp_rdata),
    .rsp_err              (top_rsp_err),
    .signaled_sys_err_set (signaled_sys_err_set),
    .serr_en              (serr_en),
    .cor_en               (cor_en),
    .port_dev_ctrl        (port_dev_ctrl)
  );

  // REGISTER CHAIN

  logic                chain_rsp_valid;
  logic [31:0]         chain_rsp_rdata;
  logic                chain_rsp_err;
  logic [PORTS-1:0]    port_rst_n;
  logic [PORTS-1:0]    reg_req_valid;
  logic [PORTS-1:0]    reg_req_write;
  logic [4*PORTS-1:0]  reg_req_addr;
  logic [32*PORTS-1:0] reg_req_wdata;
  logic [4*PORTS-1:0]  reg_req_strb;
  logic [PORTS-1:0]    reg_rsp_valid;
  logic [32*PORTS-1:0] reg_rsp_rdata;
  logic [PORTS-1:0]    port_err_cor;
  logic [PORTS-1:0]    port_err_nonfatal;
  logic [PORTS-1:0]    port_err_fatal;
  logic [PORTS-1:0]    err_cor;
  logic [PORTS-1:0]    err_nonfatal;
  logic [PORTS-1:0]    err_fatal;

  reg_chain u_reg_chain (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n_sync),
    .port_rst_n        (port_rst_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .rsp_valid         (chain_rsp_valid),
    .rsp_rdata         (chain_rsp_rdata),
    .rsp_err           (chain_rsp_err),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_req_strb      (reg_req_strb),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .port_err_cor      (port_err_cor),
    .port_err_nonfatal (port_err_nonfatal),
    .port_err_fatal    (port_err_fatal),
    .err_cor           (err_cor),
    .err_nonfatal      (err_nonfatal),
    .err_fatal         (err_fatal)
  );

  // one request is open at a time, so at most one side answers in a cycle
  assign rsp_valid = top_rsp_valid || chain_rsp_valid;
  assign rsp_rdata = chain_rsp_valid ? chain_rsp_rdata : top_rsp_rdata;
  assign rsp_err = top_rsp_err || chain_rsp_err;

  // ERROR AGGREGATION

  err_agg u_err_agg (
    .core_clk             (core_clk_root),
    .core_rst_n           (core_rst_n_sync),
    .err_cor              (err_cor),
    .err_nonfatal         (err_nonfatal),
    .err_fatal            (err_fatal),
    .serr_en              (serr_en),
    .cor_en               (cor_en),
    .port_dev_ctrl        (port_dev_ctrl),
    .xb_msg_valid         (xb_msg_valid),
    .xb_msg_sev           (xb_msg_sev),
    .xb_msg_port          (xb_msg_port),
    .xb_msg_ready         (xb_msg_ready),
    .signaled_sys_err_set (signaled_sys_err_set)
  );

  // PORT WIRES

  logic         bc_valid          [PORTS];
  logic [127:0] bc_data           [PORTS];
  logic         bc_sop            [PORTS];
  logic         bc_eop            [PORTS];
  logic [1:0]   bc_end_dw         [PORTS];
  logic [1:0]   bc_class          [PORTS];
  logic         bc_bad            [PORTS];
  logic         bc_discard        [PORTS];
  logic         bc_start_valid    [PORTS];
  logic [1:0]   bc_start_class    [PORTS];
  logic [5:0]   bc_start_beats    [PORTS];
  logic [1:0]   bc_start_end_dw   [PORTS];
  logic [2:0]   bc_req            [PORTS];
  logic         bc_next_valid     [PORTS];
  logic [1:0]   bc_next_class     [PORTS];
  logic [2:0]   bc_gnt            [PORTS];
  logic         bc_free_valid     [PORTS];
  logic [1:0]   bc_free_class     [PORTS];
  logic         bc_free_nullified [PORTS];
  logic         bc_started        [PORTS];

  logic         sram_ce           [PORTS];
  logic         sram_we           [PORTS];
  logic [7:0]   sram_addr         [PORTS];
  logic [255:0] sram_wdata        [PORTS];
  logic [255:0] sram_rdata        [PORTS];

  logic         eg_valid          [PORTS];
  logic [127:0] eg_data           [PORTS];
  logic         eg_sop            [PORTS];
  logic         eg_eop            [PORTS];
  logic [1:0]   eg_end_dw         [PORTS];
  logic [1:0]   eg_class          [PORTS];
  logic         eg_nullify        [PORTS];
  logic         eg_ready          [PORTS];
  logic         eg_return         [PORTS];

  // partition transmitter requests, registered once more below
  logic         port_tx_ack         [PORTS];
  logic         port_tx_nak         [PORTS];
  logic [11:0]  port_tx_ack_seq     [PORTS];
  logic         port_tx_fc_valid    [PORTS];
  logic [1:0]   port_tx_fc_class    [PORTS];
  logic [7:0]   port_tx_fc_hdr      [PORTS];
  logic [11:0]  port_tx_fc_data     [PORTS];
  logic         port_tx_dllp0_valid [PORTS];
  logic [47:0]  port_tx_dllp0_data  [PORTS];
  logic         port_tx_dllp1_valid [PORTS];
  logic [47:0]  port_tx_dllp1_data  [PORTS];

  // BUFFER CONTROL, SRAM AND EGRESS

  for (genvar p = 0; p < PORTS; p++) begin : g_east

    buf_ctrl u_buf_ctrl (
      .core_clk          (core_clk_root),
      .core_rst_n        (port_rst_n[p]),
      .scan_mode         (scan_mode),
      .bc_valid          (bc_valid[p]),
      .bc_data           (bc_data[p]),
      .bc_sop            (bc_sop[p]),
      .bc_eop            (bc_eop[p]),
      .bc_end_dw         (bc_end_dw[p]),
      .bc_class          (bc_class[p]),
      .bc_bad            (bc_bad[p]),
      .bc_discard        (bc_discard[p]),
      .bc_start_valid    (bc_start_valid[p]),
      .bc_start_class    (bc_start_class[p]),
      .bc_start_beats    (bc_start_beats[p]),
      .bc_start_end_dw   (bc_start_end_dw[p]),
      .bc_free_valid     (bc_free_valid[p]),
      .bc_free_class     (bc_free_class[p]),
      .bc_free_nullified (bc_free_nullified[p]),
      .bc_started        (bc_started[p]),
      .bc_gnt            (bc_gnt[p]),
      .bc_next_valid     (bc_next_valid[p]),
      .bc_next_class     (bc_next_class[p]),
      .sram_ce           (sram_ce[p]),
      .sram_we           (sram_we[p]),
      .sram_addr         (sram_addr[p]),
      .sram_wdata        (sram_wdata[p]),
      .sram_rdata        (sram_rdata[p]),
      .eg_valid          (eg_valid[p]),
      .eg_data           (eg_data[p]),
      .eg_sop            (eg_sop[p]),
      .eg_eop            (eg_eop[p]),
      .eg_end_dw         (eg_end_dw[p]),
      .eg_class          (eg_class[p]),
      .eg_nullify        (eg_nullify[p]),
      .eg_ready          (eg_ready[p]),
      .eg_return         (eg_return[p])
    );

    sram_256x256 u_sram (
      .clk   (core_clk_root),
      .ce    (sram_ce[p]),
      .we    (sram_we[p]),
      .addr  (sram_addr[p]),
      .wdata (sram_wdata[p]),
      .rdata (sram_rdata[p])
    );

  end

  // PORT 0

  rx_port u_port_0 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[0]),
    .rx_clk            (rx_clk_0),
    .rx_rst_n          (rx_rst_n_0),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[0], scan_in[0]}),
    .scan_out          ({scan_out[0], scan_link[0]}),
    .phy_data          (phy_data_0),
    .phy_valid         (phy_valid_0),
    .phy_block_start   (phy_block_start_0),
    .phy_sync_hdr      (phy_sync_hdr_0),
    .phy_link_up       (phy_link_up_0),
    .bc_valid          (bc_valid[0]),
    .bc_data           (bc_data[0]),
    .bc_sop            (bc_sop[0]),
    .bc_eop            (bc_eop[0]),
    .bc_end_dw         (bc_end_dw[0]),
    .bc_class          (bc_class[0]),
    .bc_bad            (bc_bad[0]),
    .bc_discard        (bc_discard[0]),
    .bc_start_valid    (bc_start_valid[0]),
    .bc_start_class    (bc_start_class[0]),
    .bc_start_beats    (bc_start_beats[0]),
    .bc_start_end_dw   (bc_start_end_dw[0]),
    .bc_req            (bc_req[0]),
    .bc_next_valid     (bc_next_valid[0]),
    .bc_next_class     (bc_next_class[0]),
    .bc_gnt            (bc_gnt[0]),
    .bc_free_valid     (bc_free_valid[0]),
    .bc_free_class     (bc_free_class[0]),
    .bc_free_nullified (bc_free_nullified[0]),
    .bc_started        (bc_started[0]),
    .tx_ack            (port_tx_ack[0]),
    .tx_nak            (port_tx_nak[0]),
    .tx_ack_seq        (port_tx_ack_seq[0]),
    .tx_fc_valid       (port_tx_fc_valid[0]),
    .tx_fc_class       (port_tx_fc_class[0]),
    .tx_fc_hdr         (port_tx_fc_hdr[0]),
    .tx_fc_data        (port_tx_fc_data[0]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[0]),
    .tx_dllp0_data     (port_tx_dllp0_data[0]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[0]),
    .tx_dllp1_data     (port_tx_dllp1_data[0]),
    .reg_req_valid     (reg_req_valid[0]),
    .reg_req_write     (reg_req_write[0]),
    .reg_req_addr      (reg_req_addr[4*0 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*0 +: 32]),
    .reg_req_strb      (reg_req_strb[4*0 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[0]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*0 +: 32]),
    .err_cor           (port_err_cor[0]),
    .err_nonfatal      (port_err_nonfatal[0]),
    .err_fatal         (port_err_fatal[0])
  );

  egress_stage u_egress_0 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[0]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[0]),
    .eg_data    (eg_data[0]),
    .eg_sop     (eg_sop[0]),
    .eg_eop     (eg_eop[0]),
    .eg_end_dw  (eg_end_dw[0]),
    .eg_class   (eg_class[0]),
    .eg_nullify (eg_nullify[0]),
    .eg_ready   (eg_ready[0]),
    .eg_return  (eg_return[0]),
    .xb_valid   (xb_valid_0),
    .xb_data    (xb_data_0),
    .xb_sop     (xb_sop_0),
    .xb_eop     (xb_eop_0),
    .xb_end_dw  (xb_end_dw_0),
    .xb_class   (xb_class_0),
    .xb_nullify (xb_nullify_0),
    .xb_ready   (xb_ready_0),
    .bc_req     (bc_req[0]),
    .xb_req     (xb_req_0),
    .xb_gnt     (xb_gnt_0),
    .bc_gnt     (bc_gnt[0])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_0 <= port_tx_ack[0];
    tx_nak_0 <= port_tx_nak[0];
    tx_ack_seq_0 <= port_tx_ack_seq[0];
    tx_fc_valid_0 <= port_tx_fc_valid[0];
    tx_fc_class_0 <= port_tx_fc_class[0];
    tx_fc_hdr_0 <= port_tx_fc_hdr[0];
    tx_fc_data_0 <= port_tx_fc_data[0];
    tx_dllp0_valid_0 <= port_tx_dllp0_valid[0];
    tx_dllp0_data_0 <= port_tx_dllp0_data[0];
    tx_dllp1_valid_0 <= port_tx_dllp1_valid[0];
    tx_dllp1_data_0 <= port_tx_dllp1_data[0];
  end

  // PORT 1

  rx_port u_port_1 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[1]),
    .rx_clk            (rx_clk_1),
    .rx_rst_n          (rx_rst_n_1),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[1], scan_in[1]}),
    .scan_out          ({scan_out[1], scan_link[1]}),
    .phy_data          (phy_data_1),
    .phy_valid         (phy_valid_1),
    .phy_block_start   (phy_block_start_1),
    .phy_sync_hdr      (phy_sync_hdr_1),
    .phy_link_up       (phy_link_up_1),
    .bc_valid          (bc_valid[1]),
    .bc_data           (bc_data[1]),
    .bc_sop            (bc_sop[1]),
    .bc_eop            (bc_eop[1]),
    .bc_end_dw         (bc_end_dw[1]),
    .bc_class          (bc_class[1]),
    .bc_bad            (bc_bad[1]),
    .bc_discard        (bc_discard[1]),
    .bc_start_valid    (bc_start_valid[1]),
    .bc_start_class    (bc_start_class[1]),
    .bc_start_beats    (bc_start_beats[1]),
    .bc_start_end_dw   (bc_start_end_dw[1]),
    .bc_req            (bc_req[1]),
    .bc_next_valid     (bc_next_valid[1]),
    .bc_next_class     (bc_next_class[1]),
    .bc_gnt            (bc_gnt[1]),
    .bc_free_valid     (bc_free_valid[1]),
    .bc_free_class     (bc_free_class[1]),
    .bc_free_nullified (bc_free_nullified[1]),
    .bc_started        (bc_started[1]),
    .tx_ack            (port_tx_ack[1]),
    .tx_nak            (port_tx_nak[1]),
    .tx_ack_seq        (port_tx_ack_seq[1]),
    .tx_fc_valid       (port_tx_fc_valid[1]),
    .tx_fc_class       (port_tx_fc_class[1]),
    .tx_fc_hdr         (port_tx_fc_hdr[1]),
    .tx_fc_data        (port_tx_fc_data[1]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[1]),
    .tx_dllp0_data     (port_tx_dllp0_data[1]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[1]),
    .tx_dllp1_data     (port_tx_dllp1_data[1]),
    .reg_req_valid     (reg_req_valid[1]),
    .reg_req_write     (reg_req_write[1]),
    .reg_req_addr      (reg_req_addr[4*1 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*1 +: 32]),
    .reg_req_strb      (reg_req_strb[4*1 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[1]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*1 +: 32]),
    .err_cor           (port_err_cor[1]),
    .err_nonfatal      (port_err_nonfatal[1]),
    .err_fatal         (port_err_fatal[1])
  );

  egress_stage u_egress_1 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[1]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[1]),
    .eg_data    (eg_data[1]),
    .eg_sop     (eg_sop[1]),
    .eg_eop     (eg_eop[1]),
    .eg_end_dw  (eg_end_dw[1]),
    .eg_class   (eg_class[1]),
    .eg_nullify (eg_nullify[1]),
    .eg_ready   (eg_ready[1]),
    .eg_return  (eg_return[1]),
    .xb_valid   (xb_valid_1),
    .xb_data    (xb_data_1),
    .xb_sop     (xb_sop_1),
    .xb_eop     (xb_eop_1),
    .xb_end_dw  (xb_end_dw_1),
    .xb_class   (xb_class_1),
    .xb_nullify (xb_nullify_1),
    .xb_ready   (xb_ready_1),
    .bc_req     (bc_req[1]),
    .xb_req     (xb_req_1),
    .xb_gnt     (xb_gnt_1),
    .bc_gnt     (bc_gnt[1])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_1 <= port_tx_ack[1];
    tx_nak_1 <= port_tx_nak[1];
    tx_ack_seq_1 <= port_tx_ack_seq[1];
    tx_fc_valid_1 <= port_tx_fc_valid[1];
    tx_fc_class_1 <= port_tx_fc_class[1];
    tx_fc_hdr_1 <= port_tx_fc_hdr[1];
    tx_fc_data_1 <= port_tx_fc_data[1];
    tx_dllp0_valid_1 <= port_tx_dllp0_valid[1];
    tx_dllp0_data_1 <= port_tx_dllp0_data[1];
    tx_dllp1_valid_1 <= port_tx_dllp1_valid[1];
    tx_dllp1_data_1 <= port_tx_dllp1_data[1];
  end

  // PORT 2

  rx_port u_port_2 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[2]),
    .rx_clk            (rx_clk_2),
    .rx_rst_n          (rx_rst_n_2),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[2], scan_in[2]}),
    .scan_out          ({scan_out[2], scan_link[2]}),
    .phy_data          (phy_data_2),
    .phy_valid         (phy_valid_2),
    .phy_block_start   (phy_block_start_2),
    .phy_sync_hdr      (phy_sync_hdr_2),
    .phy_link_up       (phy_link_up_2),
    .bc_valid          (bc_valid[2]),
    .bc_data           (bc_data[2]),
    .bc_sop            (bc_sop[2]),
    .bc_eop            (bc_eop[2]),
    .bc_end_dw         (bc_end_dw[2]),
    .bc_class          (bc_class[2]),
    .bc_bad            (bc_bad[2]),
    .bc_discard        (bc_discard[2]),
    .bc_start_valid    (bc_start_valid[2]),
    .bc_start_class    (bc_start_class[2]),
    .bc_start_beats    (bc_start_beats[2]),
    .bc_start_end_dw   (bc_start_end_dw[2]),
    .bc_req            (bc_req[2]),
    .bc_next_valid     (bc_next_valid[2]),
    .bc_next_class     (bc_next_class[2]),
    .bc_gnt            (bc_gnt[2]),
    .bc_free_valid     (bc_free_valid[2]),
    .bc_free_class     (bc_free_class[2]),
    .bc_free_nullified (bc_free_nullified[2]),
    .bc_started        (bc_started[2]),
    .tx_ack            (port_tx_ack[2]),
    .tx_nak            (port_tx_nak[2]),
    .tx_ack_seq        (port_tx_ack_seq[2]),
    .tx_fc_valid       (port_tx_fc_valid[2]),
    .tx_fc_class       (port_tx_fc_class[2]),
    .tx_fc_hdr         (port_tx_fc_hdr[2]),
    .tx_fc_data        (port_tx_fc_data[2]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[2]),
    .tx_dllp0_data     (port_tx_dllp0_data[2]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[2]),
    .tx_dllp1_data     (port_tx_dllp1_data[2]),
    .reg_req_valid     (reg_req_valid[2]),
    .reg_req_write     (reg_req_write[2]),
    .reg_req_addr      (reg_req_addr[4*2 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*2 +: 32]),
    .reg_req_strb      (reg_req_strb[4*2 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[2]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*2 +: 32]),
    .err_cor           (port_err_cor[2]),
    .err_nonfatal      (port_err_nonfatal[2]),
    .err_fatal         (port_err_fatal[2])
  );

  egress_stage u_egress_2 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[2]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[2]),
    .eg_data    (eg_data[2]),
    .eg_sop     (eg_sop[2]),
    .eg_eop     (eg_eop[2]),
    .eg_end_dw  (eg_end_dw[2]),
    .eg_class   (eg_class[2]),
    .eg_nullify (eg_nullify[2]),
    .eg_ready   (eg_ready[2]),
    .eg_return  (eg_return[2]),
    .xb_valid   (xb_valid_2),
    .xb_data    (xb_data_2),
    .xb_sop     (xb_sop_2),
    .xb_eop     (xb_eop_2),
    .xb_end_dw  (xb_end_dw_2),
    .xb_class   (xb_class_2),
    .xb_nullify (xb_nullify_2),
    .xb_ready   (xb_ready_2),
    .bc_req     (bc_req[2]),
    .xb_req     (xb_req_2),
    .xb_gnt     (xb_gnt_2),
    .bc_gnt     (bc_gnt[2])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_2 <= port_tx_ack[2];
    tx_nak_2 <= port_tx_nak[2];
    tx_ack_seq_2 <= port_tx_ack_seq[2];
    tx_fc_valid_2 <= port_tx_fc_valid[2];
    tx_fc_class_2 <= port_tx_fc_class[2];
    tx_fc_hdr_2 <= port_tx_fc_hdr[2];
    tx_fc_data_2 <= port_tx_fc_data[2];
    tx_dllp0_valid_2 <= port_tx_dllp0_valid[2];
    tx_dllp0_data_2 <= port_tx_dllp0_data[2];
    tx_dllp1_valid_2 <= port_tx_dllp1_valid[2];
    tx_dllp1_data_2 <= port_tx_dllp1_data[2];
  end

  // PORT 3

  rx_port u_port_3 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[3]),
    .rx_clk            (rx_clk_3),
    .rx_rst_n          (rx_rst_n_3),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[3], scan_in[3]}),
    .scan_out          ({scan_out[3], scan_link[3]}),
    .phy_data          (phy_data_3),
    .phy_valid         (phy_valid_3),
    .phy_block_start   (phy_block_start_3),
    .phy_sync_hdr      (phy_sync_hdr_3),
    .phy_link_up       (phy_link_up_3),
    .bc_valid          (bc_valid[3]),
    .bc_data           (bc_data[3]),
    .bc_sop            (bc_sop[3]),
    .bc_eop            (bc_eop[3]),
    .bc_end_dw         (bc_end_dw[3]),
    .bc_class          (bc_class[3]),
    .bc_bad            (bc_bad[3]),
    .bc_discard        (bc_discard[3]),
    .bc_start_valid    (bc_start_valid[3]),
    .bc_start_class    (bc_start_class[3]),
    .bc_start_beats    (bc_start_beats[3]),
    .bc_start_end_dw   (bc_start_end_dw[3]),
    .bc_req            (bc_req[3]),
    .bc_next_valid     (bc_next_valid[3]),
    .bc_next_class     (bc_next_class[3]),
    .bc_gnt            (bc_gnt[3]),
    .bc_free_valid     (bc_free_valid[3]),
    .bc_free_class     (bc_free_class[3]),
    .bc_free_nullified (bc_free_nullified[3]),
    .bc_started        (bc_started[3]),
    .tx_ack            (port_tx_ack[3]),
    .tx_nak            (port_tx_nak[3]),
    .tx_ack_seq        (port_tx_ack_seq[3]),
    .tx_fc_valid       (port_tx_fc_valid[3]),
    .tx_fc_class       (port_tx_fc_class[3]),
    .tx_fc_hdr         (port_tx_fc_hdr[3]),
    .tx_fc_data        (port_tx_fc_data[3]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[3]),
    .tx_dllp0_data     (port_tx_dllp0_data[3]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[3]),
    .tx_dllp1_data     (port_tx_dllp1_data[3]),
    .reg_req_valid     (reg_req_valid[3]),
    .reg_req_write     (reg_req_write[3]),
    .reg_req_addr      (reg_req_addr[4*3 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*3 +: 32]),
    .reg_req_strb      (reg_req_strb[4*3 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[3]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*3 +: 32]),
    .err_cor           (port_err_cor[3]),
    .err_nonfatal      (port_err_nonfatal[3]),
    .err_fatal         (port_err_fatal[3])
  );

  egress_stage u_egress_3 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[3]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[3]),
    .eg_data    (eg_data[3]),
    .eg_sop     (eg_sop[3]),
    .eg_eop     (eg_eop[3]),
    .eg_end_dw  (eg_end_dw[3]),
    .eg_class   (eg_class[3]),
    .eg_nullify (eg_nullify[3]),
    .eg_ready   (eg_ready[3]),
    .eg_return  (eg_return[3]),
    .xb_valid   (xb_valid_3),
    .xb_data    (xb_data_3),
    .xb_sop     (xb_sop_3),
    .xb_eop     (xb_eop_3),
    .xb_end_dw  (xb_end_dw_3),
    .xb_class   (xb_class_3),
    .xb_nullify (xb_nullify_3),
    .xb_ready   (xb_ready_3),
    .bc_req     (bc_req[3]),
    .xb_req     (xb_req_3),
    .xb_gnt     (xb_gnt_3),
    .bc_gnt     (bc_gnt[3])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_3 <= port_tx_ack[3];
    tx_nak_3 <= port_tx_nak[3];
    tx_ack_seq_3 <= port_tx_ack_seq[3];
    tx_fc_valid_3 <= port_tx_fc_valid[3];
    tx_fc_class_3 <= port_tx_fc_class[3];
    tx_fc_hdr_3 <= port_tx_fc_hdr[3];
    tx_fc_data_3 <= port_tx_fc_data[3];
    tx_dllp0_valid_3 <= port_tx_dllp0_valid[3];
    tx_dllp0_data_3 <= port_tx_dllp0_data[3];
    tx_dllp1_valid_3 <= port_tx_dllp1_valid[3];
    tx_dllp1_data_3 <= port_tx_dllp1_data[3];
  end

  // PORT 4

  rx_port u_port_4 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[4]),
    .rx_clk            (rx_clk_4),
    .rx_rst_n          (rx_rst_n_4),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[4], scan_in[4]}),
    .scan_out          ({scan_out[4], scan_link[4]}),
    .phy_data          (phy_data_4),
    .phy_valid         (phy_valid_4),
    .phy_block_start   (phy_block_start_4),
    .phy_sync_hdr      (phy_sync_hdr_4),
    .phy_link_up       (phy_link_up_4),
    .bc_valid          (bc_valid[4]),
    .bc_data           (bc_data[4]),
    .bc_sop            (bc_sop[4]),
    .bc_eop            (bc_eop[4]),
    .bc_end_dw         (bc_end_dw[4]),
    .bc_class          (bc_class[4]),
    .bc_bad            (bc_bad[4]),
    .bc_discard        (bc_discard[4]),
    .bc_start_valid    (bc_start_valid[4]),
    .bc_start_class    (bc_start_class[4]),
    .bc_start_beats    (bc_start_beats[4]),
    .bc_start_end_dw   (bc_start_end_dw[4]),
    .bc_req            (bc_req[4]),
    .bc_next_valid     (bc_next_valid[4]),
    .bc_next_class     (bc_next_class[4]),
    .bc_gnt            (bc_gnt[4]),
    .bc_free_valid     (bc_free_valid[4]),
    .bc_free_class     (bc_free_class[4]),
    .bc_free_nullified (bc_free_nullified[4]),
    .bc_started        (bc_started[4]),
    .tx_ack            (port_tx_ack[4]),
    .tx_nak            (port_tx_nak[4]),
    .tx_ack_seq        (port_tx_ack_seq[4]),
    .tx_fc_valid       (port_tx_fc_valid[4]),
    .tx_fc_class       (port_tx_fc_class[4]),
    .tx_fc_hdr         (port_tx_fc_hdr[4]),
    .tx_fc_data        (port_tx_fc_data[4]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[4]),
    .tx_dllp0_data     (port_tx_dllp0_data[4]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[4]),
    .tx_dllp1_data     (port_tx_dllp1_data[4]),
    .reg_req_valid     (reg_req_valid[4]),
    .reg_req_write     (reg_req_write[4]),
    .reg_req_addr      (reg_req_addr[4*4 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*4 +: 32]),
    .reg_req_strb      (reg_req_strb[4*4 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[4]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*4 +: 32]),
    .err_cor           (port_err_cor[4]),
    .err_nonfatal      (port_err_nonfatal[4]),
    .err_fatal         (port_err_fatal[4])
  );

  egress_stage u_egress_4 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[4]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[4]),
    .eg_data    (eg_data[4]),
    .eg_sop     (eg_sop[4]),
    .eg_eop     (eg_eop[4]),
    .eg_end_dw  (eg_end_dw[4]),
    .eg_class   (eg_class[4]),
    .eg_nullify (eg_nullify[4]),
    .eg_ready   (eg_ready[4]),
    .eg_return  (eg_return[4]),
    .xb_valid   (xb_valid_4),
    .xb_data    (xb_data_4),
    .xb_sop     (xb_sop_4),
    .xb_eop     (xb_eop_4),
    .xb_end_dw  (xb_end_dw_4),
    .xb_class   (xb_class_4),
    .xb_nullify (xb_nullify_4),
    .xb_ready   (xb_ready_4),
    .bc_req     (bc_req[4]),
    .xb_req     (xb_req_4),
    .xb_gnt     (xb_gnt_4),
    .bc_gnt     (bc_gnt[4])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_4 <= port_tx_ack[4];
    tx_nak_4 <= port_tx_nak[4];
    tx_ack_seq_4 <= port_tx_ack_seq[4];
    tx_fc_valid_4 <= port_tx_fc_valid[4];
    tx_fc_class_4 <= port_tx_fc_class[4];
    tx_fc_hdr_4 <= port_tx_fc_hdr[4];
    tx_fc_data_4 <= port_tx_fc_data[4];
    tx_dllp0_valid_4 <= port_tx_dllp0_valid[4];
    tx_dllp0_data_4 <= port_tx_dllp0_data[4];
    tx_dllp1_valid_4 <= port_tx_dllp1_valid[4];
    tx_dllp1_data_4 <= port_tx_dllp1_data[4];
  end

  // PORT 5

  rx_port u_port_5 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[5]),
    .rx_clk            (rx_clk_5),
    .rx_rst_n          (rx_rst_n_5),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[5], scan_in[5]}),
    .scan_out          ({scan_out[5], scan_link[5]}),
    .phy_data          (phy_data_5),
    .phy_valid         (phy_valid_5),
    .phy_block_start   (phy_block_start_5),
    .phy_sync_hdr      (phy_sync_hdr_5),
    .phy_link_up       (phy_link_up_5),
    .bc_valid          (bc_valid[5]),
    .bc_data           (bc_data[5]),
    .bc_sop            (bc_sop[5]),
    .bc_eop            (bc_eop[5]),
    .bc_end_dw         (bc_end_dw[5]),
    .bc_class          (bc_class[5]),
    .bc_bad            (bc_bad[5]),
    .bc_discard        (bc_discard[5]),
    .bc_start_valid    (bc_start_valid[5]),
    .bc_start_class    (bc_start_class[5]),
    .bc_start_beats    (bc_start_beats[5]),
    .bc_start_end_dw   (bc_start_end_dw[5]),
    .bc_req            (bc_req[5]),
    .bc_next_valid     (bc_next_valid[5]),
    .bc_next_class     (bc_next_class[5]),
    .bc_gnt            (bc_gnt[5]),
    .bc_free_valid     (bc_free_valid[5]),
    .bc_free_class     (bc_free_class[5]),
    .bc_free_nullified (bc_free_nullified[5]),
    .bc_started        (bc_started[5]),
    .tx_ack            (port_tx_ack[5]),
    .tx_nak            (port_tx_nak[5]),
    .tx_ack_seq        (port_tx_ack_seq[5]),
    .tx_fc_valid       (port_tx_fc_valid[5]),
    .tx_fc_class       (port_tx_fc_class[5]),
    .tx_fc_hdr         (port_tx_fc_hdr[5]),
    .tx_fc_data        (port_tx_fc_data[5]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[5]),
    .tx_dllp0_data     (port_tx_dllp0_data[5]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[5]),
    .tx_dllp1_data     (port_tx_dllp1_data[5]),
    .reg_req_valid     (reg_req_valid[5]),
    .reg_req_write     (reg_req_write[5]),
    .reg_req_addr      (reg_req_addr[4*5 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*5 +: 32]),
    .reg_req_strb      (reg_req_strb[4*5 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[5]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*5 +: 32]),
    .err_cor           (port_err_cor[5]),
    .err_nonfatal      (port_err_nonfatal[5]),
    .err_fatal         (port_err_fatal[5])
  );

  egress_stage u_egress_5 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[5]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[5]),
    .eg_data    (eg_data[5]),
    .eg_sop     (eg_sop[5]),
    .eg_eop     (eg_eop[5]),
    .eg_end_dw  (eg_end_dw[5]),
    .eg_class   (eg_class[5]),
    .eg_nullify (eg_nullify[5]),
    .eg_ready   (eg_ready[5]),
    .eg_return  (eg_return[5]),
    .xb_valid   (xb_valid_5),
    .xb_data    (xb_data_5),
    .xb_sop     (xb_sop_5),
    .xb_eop     (xb_eop_5),
    .xb_end_dw  (xb_end_dw_5),
    .xb_class   (xb_class_5),
    .xb_nullify (xb_nullify_5),
    .xb_ready   (xb_ready_5),
    .bc_req     (bc_req[5]),
    .xb_req     (xb_req_5),
    .xb_gnt     (xb_gnt_5),
    .bc_gnt     (bc_gnt[5])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_5 <= port_tx_ack[5];
    tx_nak_5 <= port_tx_nak[5];
    tx_ack_seq_5 <= port_tx_ack_seq[5];
    tx_fc_valid_5 <= port_tx_fc_valid[5];
    tx_fc_class_5 <= port_tx_fc_class[5];
    tx_fc_hdr_5 <= port_tx_fc_hdr[5];
    tx_fc_data_5 <= port_tx_fc_data[5];
    tx_dllp0_valid_5 <= port_tx_dllp0_valid[5];
    tx_dllp0_data_5 <= port_tx_dllp0_data[5];
    tx_dllp1_valid_5 <= port_tx_dllp1_valid[5];
    tx_dllp1_data_5 <= port_tx_dllp1_data[5];
  end

  // PORT 6

  rx_port u_port_6 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[6]),
    .rx_clk            (rx_clk_6),
    .rx_rst_n          (rx_rst_n_6),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[6], scan_in[6]}),
    .scan_out          ({scan_out[6], scan_link[6]}),
    .phy_data          (phy_data_6),
    .phy_valid         (phy_valid_6),
    .phy_block_start   (phy_block_start_6),
    .phy_sync_hdr      (phy_sync_hdr_6),
    .phy_link_up       (phy_link_up_6),
    .bc_valid          (bc_valid[6]),
    .bc_data           (bc_data[6]),
    .bc_sop            (bc_sop[6]),
    .bc_eop            (bc_eop[6]),
    .bc_end_dw         (bc_end_dw[6]),
    .bc_class          (bc_class[6]),
    .bc_bad            (bc_bad[6]),
    .bc_discard        (bc_discard[6]),
    .bc_start_valid    (bc_start_valid[6]),
    .bc_start_class    (bc_start_class[6]),
    .bc_start_beats    (bc_start_beats[6]),
    .bc_start_end_dw   (bc_start_end_dw[6]),
    .bc_req            (bc_req[6]),
    .bc_next_valid     (bc_next_valid[6]),
    .bc_next_class     (bc_next_class[6]),
    .bc_gnt            (bc_gnt[6]),
    .bc_free_valid     (bc_free_valid[6]),
    .bc_free_class     (bc_free_class[6]),
    .bc_free_nullified (bc_free_nullified[6]),
    .bc_started        (bc_started[6]),
    .tx_ack            (port_tx_ack[6]),
    .tx_nak            (port_tx_nak[6]),
    .tx_ack_seq        (port_tx_ack_seq[6]),
    .tx_fc_valid       (port_tx_fc_valid[6]),
    .tx_fc_class       (port_tx_fc_class[6]),
    .tx_fc_hdr         (port_tx_fc_hdr[6]),
    .tx_fc_data        (port_tx_fc_data[6]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[6]),
    .tx_dllp0_data     (port_tx_dllp0_data[6]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[6]),
    .tx_dllp1_data     (port_tx_dllp1_data[6]),
    .reg_req_valid     (reg_req_valid[6]),
    .reg_req_write     (reg_req_write[6]),
    .reg_req_addr      (reg_req_addr[4*6 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*6 +: 32]),
    .reg_req_strb      (reg_req_strb[4*6 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[6]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*6 +: 32]),
    .err_cor           (port_err_cor[6]),
    .err_nonfatal      (port_err_nonfatal[6]),
    .err_fatal         (port_err_fatal[6])
  );

  egress_stage u_egress_6 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[6]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[6]),
    .eg_data    (eg_data[6]),
    .eg_sop     (eg_sop[6]),
    .eg_eop     (eg_eop[6]),
    .eg_end_dw  (eg_end_dw[6]),
    .eg_class   (eg_class[6]),
    .eg_nullify (eg_nullify[6]),
    .eg_ready   (eg_ready[6]),
    .eg_return  (eg_return[6]),
    .xb_valid   (xb_valid_6),
    .xb_data    (xb_data_6),
    .xb_sop     (xb_sop_6),
    .xb_eop     (xb_eop_6),
    .xb_end_dw  (xb_end_dw_6),
    .xb_class   (xb_class_6),
    .xb_nullify (xb_nullify_6),
    .xb_ready   (xb_ready_6),
    .bc_req     (bc_req[6]),
    .xb_req     (xb_req_6),
    .xb_gnt     (xb_gnt_6),
    .bc_gnt     (bc_gnt[6])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_6 <= port_tx_ack[6];
    tx_nak_6 <= port_tx_nak[6];
    tx_ack_seq_6 <= port_tx_ack_seq[6];
    tx_fc_valid_6 <= port_tx_fc_valid[6];
    tx_fc_class_6 <= port_tx_fc_class[6];
    tx_fc_hdr_6 <= port_tx_fc_hdr[6];
    tx_fc_data_6 <= port_tx_fc_data[6];
    tx_dllp0_valid_6 <= port_tx_dllp0_valid[6];
    tx_dllp0_data_6 <= port_tx_dllp0_data[6];
    tx_dllp1_valid_6 <= port_tx_dllp1_valid[6];
    tx_dllp1_data_6 <= port_tx_dllp1_data[6];
  end

  // PORT 7

  rx_port u_port_7 (
    .core_clk          (core_clk_root),
    .core_rst_n        (port_rst_n[7]),
    .rx_clk            (rx_clk_7),
    .rx_rst_n          (rx_rst_n_7),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_link[7], scan_in[7]}),
    .scan_out          ({scan_out[7], scan_link[7]}),
    .phy_data          (phy_data_7),
    .phy_valid         (phy_valid_7),
    .phy_block_start   (phy_block_start_7),
    .phy_sync_hdr      (phy_sync_hdr_7),
    .phy_link_up       (phy_link_up_7),
    .bc_valid          (bc_valid[7]),
    .bc_data           (bc_data[7]),
    .bc_sop            (bc_sop[7]),
    .bc_eop            (bc_eop[7]),
    .bc_end_dw         (bc_end_dw[7]),
    .bc_class          (bc_class[7]),
    .bc_bad            (bc_bad[7]),
    .bc_discard        (bc_discard[7]),
    .bc_start_valid    (bc_start_valid[7]),
    .bc_start_class    (bc_start_class[7]),
    .bc_start_beats    (bc_start_beats[7]),
    .bc_start_end_dw   (bc_start_end_dw[7]),
    .bc_req            (bc_req[7]),
    .bc_next_valid     (bc_next_valid[7]),
    .bc_next_class     (bc_next_class[7]),
    .bc_gnt            (bc_gnt[7]),
    .bc_free_valid     (bc_free_valid[7]),
    .bc_free_class     (bc_free_class[7]),
    .bc_free_nullified (bc_free_nullified[7]),
    .bc_started        (bc_started[7]),
    .tx_ack            (port_tx_ack[7]),
    .tx_nak            (port_tx_nak[7]),
    .tx_ack_seq        (port_tx_ack_seq[7]),
    .tx_fc_valid       (port_tx_fc_valid[7]),
    .tx_fc_class       (port_tx_fc_class[7]),
    .tx_fc_hdr         (port_tx_fc_hdr[7]),
    .tx_fc_data        (port_tx_fc_data[7]),
    .tx_dllp0_valid    (port_tx_dllp0_valid[7]),
    .tx_dllp0_data     (port_tx_dllp0_data[7]),
    .tx_dllp1_valid    (port_tx_dllp1_valid[7]),
    .tx_dllp1_data     (port_tx_dllp1_data[7]),
    .reg_req_valid     (reg_req_valid[7]),
    .reg_req_write     (reg_req_write[7]),
    .reg_req_addr      (reg_req_addr[4*7 +: 4]),
    .reg_req_wdata     (reg_req_wdata[32*7 +: 32]),
    .reg_req_strb      (reg_req_strb[4*7 +: 4]),
    .reg_rsp_valid     (reg_rsp_valid[7]),
    .reg_rsp_rdata     (reg_rsp_rdata[32*7 +: 32]),
    .err_cor           (port_err_cor[7]),
    .err_nonfatal      (port_err_nonfatal[7]),
    .err_fatal         (port_err_fatal[7])
  );

  egress_stage u_egress_7 (
    .core_clk   (core_clk_root),
    .core_rst_n (port_rst_n[7]),
    .scan_mode  (scan_mode),
    .eg_valid   (eg_valid[7]),
    .eg_data    (eg_data[7]),
    .eg_sop     (eg_sop[7]),
    .eg_eop     (eg_eop[7]),
    .eg_end_dw  (eg_end_dw[7]),
    .eg_class   (eg_class[7]),
    .eg_nullify (eg_nullify[7]),
    .eg_ready   (eg_ready[7]),
    .eg_return  (eg_return[7]),
    .xb_valid   (xb_valid_7),
    .xb_data    (xb_data_7),
    .xb_sop     (xb_sop_7),
    .xb_eop     (xb_eop_7),
    .xb_end_dw  (xb_end_dw_7),
    .xb_class   (xb_class_7),
    .xb_nullify (xb_nullify_7),
    .xb_ready   (xb_ready_7),
    .bc_req     (bc_req[7]),
    .xb_req     (xb_req_7),
    .xb_gnt     (xb_gnt_7),
    .bc_gnt     (bc_gnt[7])
  );

  always_ff @(posedge core_clk_root) begin
    tx_ack_7 <= port_tx_ack[7];
    tx_nak_7 <= port_tx_nak[7];
    tx_ack_seq_7 <= port_tx_ack_seq[7];
    tx_fc_valid_7 <= port_tx_fc_valid[7];
    tx_fc_class_7 <= port_tx_fc_class[7];
    tx_fc_hdr_7 <= port_tx_fc_hdr[7];
    tx_fc_data_7 <= port_tx_fc_data[7];
    tx_dllp0_valid_7 <= port_tx_dllp0_valid[7];
    tx_dllp0_data_7 <= port_tx_dllp0_data[7];
    tx_dllp1_valid_7 <= port_tx_dllp1_valid[7];
    tx_dllp1_data_7 <= port_tx_dllp1_data[7];
  end

endmodule
