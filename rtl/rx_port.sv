// Receive partition of one switch port: PHY lanes in, checked TLP beats and Data Link requests out.
module rx_port #(
  parameter int DESC_ENTRIES = rx_pkg::DESC_ENTRIES
) (
  // CLOCKS, RESETS, TEST
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronous to core_clk
  input  logic         rx_clk,
  input  logic         rx_rst_n,          // raw, asynchronous
  input  logic         scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,           // joined when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,           // joined when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // PHY
  input  logic [127:0] phy_data,
  input  logic [3:0]   phy_valid,
  input  logic [3:0]   phy_block_start,
  input  logic [7:0]   phy_sync_hdr,
  input  logic         phy_link_up,

  // BUFFER CONTROL
  output logic         bc_valid,
  output logic [127:0] bc_data,
  output logic         bc_sop,
  output logic         bc_eop,
  output logic [1:0]   bc_end_dw,
  output logic [1:0]   bc_class,
  output logic         bc_bad,
  output logic         bc_discard,
  output logic         bc_start_valid,
  output logic [1:0]   bc_start_class,
  output logic [5:0]   bc_start_beats,
  output logic [1:0]   bc_start_end_dw,
  output logic [2:0]   bc_req,
  output logic         bc_next_valid,
  output logic [1:0]   bc_next_class,
  input  logic [2:0]   bc_gnt,
  input  logic         bc_free_valid,
  input  logic [1:0]   bc_free_class,
  input  logic         bc_free_nullified,
  input  logic         bc_started,

  // TRANSMITTER
  output logic         tx_ack,
  output logic         tx_nak,
  output logic [11:0]  tx_ack_seq,
  output logic         tx_fc_valid,
  output logic [1:0]   tx_fc_class,
  output logic [7:0]   tx_fc_hdr,
  output logic [11:0]  tx_fc_data,
  output logic         tx_dllp0_valid,
  output logic [47:0]  tx_dllp0_data,
  output logic         tx_dllp1_valid,
  output logic [47:0]  tx_dllp1_data,

  // REGISTER BUS
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [5:2]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  input  logic [3:0]   reg_req_strb,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  // ERROR MESSAGES
  output logic         err_cor,
  output logic         err_nonfatal,
  output logic         err_fatal
);

  // RX CLOCK TEST MUX
  logic rx_clk_root;

  clk_mux u_rx_clk_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_root)
  );

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // LANE CAPTURE
  logic [127:0] cap_word;
  logic [3:0]   cap_valid;
  logic [3:0]   cap_block_start;
  logic [7:0]   cap_sync_hdr;
  logic         cap_link_up;

  lane_capture u_lane_capture (
    .rx_clk          (rx_clk_root),
    .phy_data        (phy_data),
    .phy_valid       (phy_valid),
    .phy_block_start (phy_block_start),
    .phy_sync_hdr    (phy_sync_hdr),
    .phy_link_up     (phy_link_up),
    .cap_word        (cap_word),
    .cap_valid       (cap_valid),
    .cap_block_start (cap_block_start),
    .cap_sync_hdr    (cap_sync_hdr),
    .cap_link_up     (cap_link_up)
  );

  // RX FIFO, STAGE 1
  logic         rf_valid;
  logic [127:0] rf_word;
  logic [3:0]   rf_lane_valid;
  logic [3:0]   rf_block_start;
  logic [7:0]   rf_sync_hdr;
  logic         rf_cut;
  logic         link_up;

  rx_fifo u_rx_fifo (
    .rx_clk          (rx_clk_root),
    .rx_rst_n        (rx_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .cap_word        (cap_word),
    .cap_valid       (cap_valid),
    .cap_block_start (cap_block_start),
    .cap_sync_hdr    (cap_sync_hdr),
    .cap_link_up     (cap_link_up),
    .rf_valid        (rf_valid),
    .rf_word         (rf_word),
    .rf_lane_valid   (rf_lane_valid),
    .rf_block_start  (rf_block_start),
    .rf_sync_hdr     (rf_sync_hdr),
    .rf_cut          (rf_cut),
    /* verilator lint_off PINCONNECTEMPTY */
    .rx_reset_core   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .link_up         (link_up)
  );

  // FRAME PARSER, STAGE 2
  logic         fp_next_ok;
  logic         fp_valid;
  logic [127:0] fp_word;
  logic         fp_cut;
  logic         fp_cut_reset;
  logic         fp_run_valid;
  logic         fp_run_sop;
  logic         fp_run_eop;
  logic         fp_run_next;
  logic [1:0]   fp_run_shift;
  logic [1:0]   fp_run_end_dw;
  logic [2:0]   fp_run_lcrc_pos;
  logic         fp_new_valid;
  logic         fp_new_eop;
  logic [1:0]   fp_new_shift;
  logic [1:0]   fp_new_end_dw;
  logic [2:0]   fp_new_lcrc_pos;
  logic [11:0]  fp_seq;
  logic [10:0]  fp_tlp_dw;
  logic         fp_rx_err;

  frame_parser u_frame_parser (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rf_valid        (rf_valid),
    .rf_word         (rf_word),
    .rf_lane_valid   (rf_lane_valid),
    .rf_block_start  (rf_block_start),
    .rf_sync_hdr     (rf_sync_hdr),
    .rf_cut          (rf_cut),
    .fp_next_ok      (fp_next_ok),
    .fp_valid        (fp_valid),
    .fp_word         (fp_word),
    .fp_cut          (fp_cut),
    .fp_cut_reset    (fp_cut_reset),
    .fp_run_valid    (fp_run_valid),
    .fp_run_sop      (fp_run_sop),
    .fp_run_eop      (fp_run_eop),
    .fp_run_next     (fp_run_next),
    .fp_run_shift    (fp_run_shift),
    .fp_run_end_dw   (fp_run_end_dw),
    .fp_run_lcrc_pos (fp_run_lcrc_pos),
    .fp_new_valid    (fp_new_valid),
    .fp_new_eop      (fp_new_eop),
    .fp_new_shift    (fp_new_shift),
    .fp_new_end_dw   (fp_new_end_dw),
    .fp_new_lcrc_pos (fp_new_lcrc_pos),
    .fp_seq          (fp_seq),
    .fp_tlp_dw       (fp_tlp_dw),
    .fp_dllp0_valid  (tx_dllp0_valid),
    .fp_dllp0_data   (tx_dllp0_data),
    .fp_dllp1_valid  (tx_dllp1_valid),
    .fp_dllp1_data   (tx_dllp1_data),
    .fp_rx_err       (fp_rx_err)
  );

  // TLP ALIGN, STAGE 3
  logic         ta0_valid;
  logic [127:0] ta0_data;
  logic         ta0_sop;
  logic         ta0_eop;
  logic [1:0]   ta0_end_dw;
  logic [11:0]  ta0_seq;
  logic [10:0]  ta0_tlp_dw;
  logic [31:0]  ta0_lcrc;
  logic         ta0_trunc;
  logic         ta0_trunc_reset;
  logic         ta1_valid;
  logic [127:0] ta1_data;
  logic         ta1_sop;
  logic         ta1_eop;
  logic [1:0]   ta1_end_dw;
  logic [11:0]  ta1_seq;
  logic [10:0]  ta1_tlp_dw;
  logic [31:0]  ta1_lcrc;

  tlp_align u_tlp_align (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fp_valid        (fp_valid),
    .fp_word         (fp_word),
    .fp_cut          (fp_cut),
    .fp_cut_reset    (fp_cut_reset),
    .fp_run_valid    (fp_run_valid),
    .fp_run_sop      (fp_run_sop),
    .fp_run_eop      (fp_run_eop),
    .fp_run_next     (fp_run_next),
    .fp_run_shift    (fp_run_shift),
    .fp_run_end_dw   (fp_run_end_dw),
    .fp_run_lcrc_pos (fp_run_lcrc_pos),
    .fp_new_valid    (fp_new_valid),
    .fp_new_eop      (fp_new_eop),
    .fp_new_shift    (fp_new_shift),
    .fp_new_end_dw   (fp_new_end_dw),
    .fp_new_lcrc_pos (fp_new_lcrc_pos),
    .fp_seq          (fp_seq),
    .fp_tlp_dw       (fp_tlp_dw),
    .fp_next_ok      (fp_next_ok),
    .rf_word         (rf_word),
    .ta0_valid       (ta0_valid),
    .ta0_data        (ta0_data),
    .ta0_sop         (ta0_sop),
    .ta0_eop         (ta0_eop),
    .ta0_end_dw      (ta0_end_dw),
    .ta0_seq         (ta0_seq),
    .ta0_tlp_dw      (ta0_tlp_dw),
    .ta0_lcrc        (ta0_lcrc),
    .ta0_trunc       (ta0_trunc),
    .ta0_trunc_reset (ta0_trunc_reset),
    .ta1_valid       (ta1_valid),
    .ta1_data        (ta1_data),
    .ta1_sop         (ta1_sop),
    .ta1_eop         (ta1_eop),
    .ta1_end_dw      (ta1_end_dw),
    .ta1_seq         (ta1_seq),
    .ta1_tlp_dw      (ta1_tlp_dw),
    .ta1_lcrc        (ta1_lcrc)
  );

  // ALIGN BUFFER, STAGE 3 REGISTER
  logic         ab_valid;
  logic [127:0] ab_data;
  logic         ab_sop;
  logic         ab_eop;
  logic [1:0]   ab_end_dw;
  logic [11:0]  ab_seq;
  logic [10:0]  ab_tlp_dw;
  logic [31:0]  ab_lcrc;
  logic         ab_trunc;
  logic         ab_trunc_reset;
  logic [4:0]   ab_fill;

  align_buf u_align_buf (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .ta0_valid       (ta0_valid),
    .ta0_data        (ta0_data),
    .ta0_sop         (ta0_sop),
    .ta0_eop         (ta0_eop),
    .ta0_end_dw      (ta0_end_dw),
    .ta0_seq         (ta0_seq),
    .ta0_tlp_dw      (ta0_tlp_dw),
    .ta0_lcrc        (ta0_lcrc),
    .ta0_trunc       (ta0_trunc),
    .ta0_trunc_reset (ta0_trunc_reset),
    .ta1_valid       (ta1_valid),
    .ta1_data        (ta1_data),
    .ta1_sop         (ta1_sop),
    .ta1_eop         (ta1_eop),
    .ta1_end_dw      (ta1_end_dw),
    .ta1_seq         (ta1_seq),
    .ta1_tlp_dw      (ta1_tlp_dw),
    .ta1_lcrc        (ta1_lcrc),
    .ab_valid        (ab_valid),
    .ab_data         (ab_data),
    .ab_sop          (ab_sop),
    .ab_eop          (ab_eop),
    .ab_end_dw       (ab_end_dw),
    .ab_seq          (ab_seq),
    .ab_tlp_dw       (ab_tlp_dw),
    .ab_lcrc         (ab_lcrc),
    .ab_trunc        (ab_trunc),
    .ab_trunc_reset  (ab_trunc_reset),
    .ab_fill         (ab_fill)
  );

  // LCRC CHECK, STAGES 4 AND 5
  logic lc_good;
  logic lc_nullified;

  lcrc_check u_lcrc_check (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ab_valid     (ab_valid),
    .ab_data      (ab_data),
    .ab_sop       (ab_sop),
    .ab_eop       (ab_eop),
    .ab_end_dw    (ab_end_dw),
    .ab_seq       (ab_seq),
    .ab_lcrc      (ab_lcrc),
    .lc_good      (lc_good),
    .lc_nullified (lc_nullified)
  );

  // TLP DECODE, STAGES 4 AND 5
  logic [23:0]  cc_hdr_limit;
  logic [35:0]  cc_data_limit;
  logic         sc_consume;
  logic         td_malformed;
  logic         td_overflow;
  logic [1:0]   cs_class;
  logic [5:0]   cs_beats;
  logic [7:0]   cs_data_cred;

  tlp_decode u_tlp_decode (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .link_up       (link_up),
    .ab_valid      (ab_valid),
    .ab_sop        (ab_sop),
    .ab_dw0        (ab_data[31:0]),
    .ab_tlp_dw     (ab_tlp_dw),
    .cc_hdr_limit  (cc_hdr_limit),
    .cc_data_limit (cc_data_limit),
    .sc_consume    (sc_consume),
    .td_malformed  (td_malformed),
    .td_overflow   (td_overflow),
    .cs_class      (cs_class),
    .cs_beats      (cs_beats),
    .cs_data_cred  (cs_data_cred)
  );

  // SEQUENCE CHECK, STAGES 4 AND 5
  logic [11:0]  next_rcv_seq;
  logic         nak_scheduled;
  logic         sc_accept;
  logic         cs_valid;
  logic [127:0] cs_data;
  logic         cs_sop;
  logic         cs_eop;
  logic [1:0]   cs_end_dw;
  logic         cs_bad;
  logic         ev_sop;
  logic [127:0] ev_header;
  logic         ev_eop;
  logic         ev_lcrc_bad;
  logic         ev_nullified;
  logic         ev_trunc_framing;
  logic         ev_trunc_reset;
  logic         ev_seq_dup;
  logic         ev_seq_ooo;
  logic         ev_overflow;
  logic         ev_malformed;

  seq_check u_seq_check (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ab_valid         (ab_valid),
    .ab_data          (ab_data),
    .ab_sop           (ab_sop),
    .ab_eop           (ab_eop),
    .ab_end_dw        (ab_end_dw),
    .ab_seq           (ab_seq),
    .ab_trunc         (ab_trunc),
    .ab_trunc_reset   (ab_trunc_reset),
    .lc_good          (lc_good),
    .lc_nullified     (lc_nullified),
    .td_malformed     (td_malformed),
    .td_overflow      (td_overflow),
    .next_rcv_seq     (next_rcv_seq),
    .sc_accept        (sc_accept),
    .sc_consume       (sc_consume),
    .cs_valid         (cs_valid),
    .cs_data          (cs_data),
    .cs_sop           (cs_sop),
    .cs_eop           (cs_eop),
    .cs_end_dw        (cs_end_dw),
    .cs_bad           (cs_bad),
    .ev_sop           (ev_sop),
    .ev_header        (ev_header),
    .ev_eop           (ev_eop),
    .ev_lcrc_bad      (ev_lcrc_bad),
    .ev_nullified     (ev_nullified),
    .ev_trunc_framing (ev_trunc_framing),
    .ev_trunc_reset   (ev_trunc_reset),
    .ev_seq_dup       (ev_seq_dup),
    .ev_seq_ooo       (ev_seq_ooo),
    .ev_overflow      (ev_overflow),
    .ev_malformed     (ev_malformed)
  );

  // ACK AND NAK
  logic [9:0] ack_timer;

  ack_nak u_ack_nak (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .link_up          (link_up),
    .sc_accept        (sc_accept),
    .ev_eop           (ev_eop),
    .ev_lcrc_bad      (ev_lcrc_bad),
    .ev_nullified     (ev_nullified),
    .ev_trunc_framing (ev_trunc_framing),
    .ev_trunc_reset   (ev_trunc_reset),
    .ev_seq_dup       (ev_seq_dup),
    .ev_seq_ooo       (ev_seq_ooo),
    .ack_timer_limit  (ack_timer),
    .next_rcv_seq     (next_rcv_seq),
    .nak_scheduled    (nak_scheduled),
    .tx_ack           (tx_ack),
    .tx_nak           (tx_nak),
    .tx_ack_seq       (tx_ack_seq)
  );

  // CUT-THROUGH CONTROL, STAGE 6
  ct_ctrl #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_ct_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_up           (link_up),
    .cs_valid          (cs_valid),
    .cs_data           (cs_data),
    .cs_sop            (cs_sop),
    .cs_eop            (cs_eop),
    .cs_end_dw         (cs_end_dw),
    .cs_class          (cs_class),
    .cs_bad            (cs_bad),
    .cs_beats          (cs_beats),
    .cs_data_cred      (cs_data_cred),
    .ab_fill           (ab_fill),
    .cc_hdr_limit      (cc_hdr_limit),
    .cc_data_limit     (cc_data_limit),
    .bc_valid          (bc_valid),
    .bc_data           (bc_data),
    .bc_sop            (bc_sop),
    .bc_eop            (bc_eop),
    .bc_end_dw         (bc_end_dw),
    .bc_class          (bc_class),
    .bc_bad            (bc_bad),
    .bc_discard        (bc_discard),
    .bc_start_valid    (bc_start_valid),
    .bc_start_class    (bc_start_class),
    .bc_start_beats    (bc_start_beats),
    .bc_start_end_dw   (bc_start_end_dw),
    .bc_req            (bc_req),
    .bc_next_valid     (bc_next_valid),
    .bc_next_class     (bc_next_class),
    .bc_gnt            (bc_gnt),
    .bc_free_valid     (bc_free_valid),
    .bc_free_class     (bc_free_class),
    .bc_free_nullified (bc_free_nullified),
    .bc_started        (bc_started),
    .tx_fc_valid       (tx_fc_valid),
    .tx_fc_class       (tx_fc_class),
    .tx_fc_hdr         (tx_fc_hdr),
    .tx_fc_data        (tx_fc_data)
  );

  // ERROR REPORTING AND REGISTERS
  logic [1:0]   uncor_status_clear;
  logic         uncor_mask_write;
  logic [1:0]   uncor_mask_wdata;
  logic         uncor_severity_write;
  logic [1:0]   uncor_severity_wdata;
  logic [1:0]   cor_status_clear;
  logic         cor_mask_write;
  logic [1:0]   cor_mask_wdata;
  logic [1:0]   uncor_status;
  logic [1:0]   uncor_mask;
  logic [1:0]   uncor_severity;
  logic [1:0]   cor_status;
  logic [1:0]   cor_mask;
  logic [4:0]   first_error_pointer;
  logic [127:0] header_log;

  aer u_aer (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .ev_sop               (ev_sop),
    .ev_header            (ev_header),
    .ev_end_dw            (cs_end_dw),
    .ev_eop               (ev_eop),
    .ev_lcrc_bad          (ev_lcrc_bad),
    .ev_nullified         (ev_nullified),
    .ev_trunc_framing     (ev_trunc_framing),
    .ev_trunc_reset       (ev_trunc_reset),
    .ev_seq_dup           (ev_seq_dup),
    .ev_seq_ooo           (ev_seq_ooo),
    .ev_overflow          (ev_overflow),
    .ev_malformed         (ev_malformed),
    .ev_rx_err            (fp_rx_err),
    .uncor_status_clear   (uncor_status_clear),
    .uncor_mask_write     (uncor_mask_write),
    .uncor_mask_wdata     (uncor_mask_wdata),
    .uncor_severity_write (uncor_severity_write),
    .uncor_severity_wdata (uncor_severity_wdata),
    .cor_status_clear     (cor_status_clear),
    .cor_mask_write       (cor_mask_write),
    .cor_mask_wdata       (cor_mask_wdata),
    .uncor_status         (uncor_status),
    .uncor_mask           (uncor_mask),
    .uncor_severity       (uncor_severity),
    .cor_status           (cor_status),
    .cor_mask             (cor_mask),
    .first_error_pointer  (first_error_pointer),
    .header_log           (header_log),
    .err_cor              (err_cor),
    .err_nonfatal         (err_nonfatal),
    .err_fatal            (err_fatal)
  );

  port_regs u_port_regs (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .reg_req_valid        (reg_req_valid),
    .reg_req_write        (reg_req_write),
    .reg_req_addr         (reg_req_addr),
    .reg_req_wdata        (reg_req_wdata),
    .reg_req_strb         (reg_req_strb),
    .reg_rsp_valid        (reg_rsp_valid),
    .reg_rsp_rdata        (reg_rsp_rdata),
    .uncor_status_clear   (uncor_status_clear),
    .uncor_mask_write     (uncor_mask_write),
    .uncor_mask_wdata     (uncor_mask_wdata),
    .uncor_severity_write (uncor_severity_write),
    .uncor_severity_wdata (uncor_severity_wdata),
    .cor_status_clear     (cor_status_clear),
    .cor_mask_write       (cor_mask_write),
    .cor_mask_wdata       (cor_mask_wdata),
    .uncor_status         (uncor_status),
    .uncor_mask           (uncor_mask),
    .uncor_severity       (uncor_severity),
    .cor_status           (cor_status),
    .cor_mask             (cor_mask),
    .first_error_pointer  (first_error_pointer),
    .header_log           (header_log),
    .next_rcv_seq         (next_rcv_seq),
    .nak_scheduled        (nak_scheduled),
    .link_up              (link_up),
    .ack_timer            (ack_timer)
  );

endmodule
