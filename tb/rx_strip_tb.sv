module rx_strip_tb;

  localparam int PORTS = 8;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int ERROR_LIMIT = 20;

  localparam int OP_WAIT = 1;
  localparam int OP_WAITFLAG = 2;
  localparam int OP_FLAG = 3;
  localparam int OP_GNT = 4;
  localparam int OP_PAUSE = 5;
  localparam int OP_READY = 6;
  localparam int OP_MSGREADY = 7;
  localparam int OP_CORE_RST = 8;
  localparam int OP_APB_RST = 9;
  localparam int OP_REQ = 10;
  localparam int OP_DRAIN = 11;
  localparam int OP_WIN_START = 12;
  localparam int OP_WIN_END = 13;
  localparam int OP_END = 15;
  localparam int OP_ORDER = 16;
  localparam int OP_START = 17;
  localparam int OP_MSGORDER = 18;
  localparam int OP_FC = 19;
  localparam int OP_MSG = 30;
  localparam int OP_PULSE = 31;
  localparam int OP_BACK_TO_BACK = 44;
  localparam int WINDOW_MIN = 2000;
  localparam int MAX_MESSAGES = 64;

  function automatic real period_plusarg();
    real value;

    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 1.0;
    end
    return value;
  endfunction

  // CLOCKS AND RESETS
  // Start-up values are set in the declarations, which run ahead of every initial block, so no
  // thread reads a random start value at time 0.
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n;
  logic         apb_rst_n_ctrl = 1'b0;
  logic         apb_rst_n_master;
  logic [PORTS-1:0] start = '0;
  logic         rx_clk [PORTS] = '{default: 1'b0};
  logic         rx_rst_n [PORTS];
  real          period_ns = period_plusarg();
  int           cycle = 0;

  // NORTH EDGE
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         xb_msg_valid;
  logic [1:0]   xb_msg_sev;
  logic [2:0]   xb_msg_port;
  logic         xb_msg_ready = 1'b0;

  // PORTS
  logic [127:0] phy_data [PORTS];
  logic [3:0]   phy_valid [PORTS];
  logic [3:0]   phy_block_start [PORTS];
  logic [7:0]   phy_sync_hdr [PORTS];
  logic         phy_link_up [PORTS];
  logic [127:0] xb_data [PORTS];
  logic         xb_valid [PORTS];
  logic         xb_sop [PORTS];
  logic         xb_eop [PORTS];
  logic         xb_nullify [PORTS];
  logic [1:0]   xb_end_dw [PORTS];
  logic [1:0]   xb_class [PORTS];
  logic         xb_ready [PORTS];
  logic [2:0]   xb_req [PORTS];
  logic [2:0]   xb_gnt [PORTS];
  logic         tx_ack [PORTS];
  logic         tx_nak [PORTS];
  logic [11:0]  tx_ack_seq [PORTS];
  logic         tx_fc_valid [PORTS];
  logic [1:0]   tx_fc_class [PORTS];
  logic [7:0]   tx_fc_hdr [PORTS];
  logic [11:0]  tx_fc_data [PORTS];
  logic         tx_dllp0_valid [PORTS];
  logic [47:0]  tx_dllp0_data [PORTS];
  logic         tx_dllp1_valid [PORTS];
  logic [47:0]  tx_dllp1_data [PORTS];

  // BENCH STATE
  logic [255:0] flags = '0;
  logic [255:0] ctrl_flags = '0;
  logic [255:0] apb_flags;
  logic [1:0]   ready_mode [PORTS] = '{default: 2'd1};
  logic [5:0]   gnt_mode [PORTS] = '{default: 6'b010101};
  logic         order_mode [PORTS] = '{default: 1'b0};
  logic         back_to_back [PORTS] = '{default: 1'b0};
  logic [2:0]   back_classes [PORTS] = '{default: 3'b111};
  logic         back_at_once [PORTS] = '{default: 1'b0};
  logic         window = 1'b0;
  logic         final_check = 1'b0;
  logic [1:0]   msg_ready_mode = 2'd1;
  logic         done [PORTS];
  logic         pending [PORTS];
  int           port_errors [PORTS];
  int           window_beats [PORTS];
  int           window_short [PORTS];
  int           window_idle [PORTS];
  logic [2:0]   msg_expect [PORTS];
  logic [2:0]   msg_seen [PORTS] = '{default: 3'b000};
  int           apb_errors;
  int           egress_beats = 0;
  int           apb_accesses;
  int           top_errors = 0;
  logic         apb_idle;
  logic         msg_prev_valid;
  logic         msg_prev_ready;
  logic [4:0]   msg_prev;
  logic         msg_ordered = 1'b0;
  int           msg_order_count = 0;
  int           msg_order_ptr = 0;
  logic [2:0]   msg_order_port [MAX_MESSAGES];
  logic [1:0]   msg_order_sev [MAX_MESSAGES];

  // one-cycle grant per port, timed from the capture of a TLP's STP word
  int           pulse_count [PORTS] = '{default: 0};
  logic [1:0]   pulse_class [PORTS] = '{default: 2'd0};
  logic [11:0]  pulse_tag [PORTS] = '{default: 12'd0};
  int           pulse_delay [PORTS] = '{default: 0};

  assign apb_rst_n = apb_rst_n_ctrl & apb_rst_n_master;
  assign scan_clk = 1'b0;
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // A continuous assignment is evaluated at time 0 in no fixed order against the initial blocks,
  // so flags is a variable with its own start value that follows its two sources.
  always @(ctrl_flags, apb_flags) begin
    flags = ctrl_flags | apb_flags;
  end

  function automatic int error_count();
    int total;

    total = top_errors + apb_errors;
    for (int p = 0; p < PORTS; p++) begin
      total = total + port_errors[p];
    end
    return total;
  endfunction

  task automatic fail(string text);
    top_errors = top_errors + 1;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // CLOCK GENERATION
  initial begin
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 apb_clk = !apb_clk;
  end

  // Each rx_clk runs up to 0.5% slow against core_clk, as SSC down-spread allows, with its own phase.
  for (genvar p = 0; p < PORTS; p++) begin : rx_clock
    initial begin
      real slow [PORTS];
      real half;

      slow = '{0.0, 0.005, 0.002, 0.004, 0.001, 0.005, 0.003, 0.0};
      half = period_ns * (1.0 + slow[p]) / 2.0;
      #(0.113 * (p + 1));
      forever #(half) rx_clk[p] = !rx_clk[p];
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // RESET LENGTH
  // Every reset must be held low for at least 4 cycles of its own clock (specification,
  // "Resets"), since the design's reset synchronizers take two of them before
  // any flop sees the reset. The bench counts the rising edges of each reset's clock while
  // the reset is low and fails a release that comes earlier, so that no test rests on a
  // reset shorter than the design is made for.
  localparam int RESET_CYCLES = 4;

  task automatic check_reset_length(string name, int edges);
    if (edges < RESET_CYCLES) begin
      fail($sformatf("%s held low for %0d cycles of its clock, fewer than %0d", name, edges,
                     RESET_CYCLES));
    end
  endtask

  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges = core_reset_edges + 1;
  end
  always @(negedge core_rst_n) core_reset_edges = 0;
  always @(posedge core_rst_n) check_reset_length("core_rst_n", core_reset_edges);

  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_reset_edges = apb_reset_edges + 1;
  end
  always @(negedge apb_rst_n) apb_reset_edges = 0;
  always @(posedge apb_rst_n) check_reset_length("apb_rst_n", apb_reset_edges);

  for (genvar p = 0; p < PORTS; p++) begin : rx_reset_length
    int edges = 0;

    always @(posedge rx_clk[p]) begin
      if (!rx_rst_n[p]) edges = edges + 1;
    end
    always @(negedge rx_rst_n[p]) edges = 0;
    always @(posedge rx_rst_n[p]) check_reset_length($sformatf("rx_rst_n_%0d", p), edges);
  end

  // FIRST APB TRANSFER
  // Until apb_rst_n has passed the bridge's synchronizer (two apb_clk edges), the bridge runs
  // on the state it powered up with, which is undefined, so the requester starts no transfer
  // before apb_rst_n has been low for 4 apb_clk cycles after power-up (interface
  // specification, "Where requests meet"). The bench fails a transfer that starts earlier.
  int   apb_power_up_edges = 0;
  logic apb_powered_up = 1'b0;

  always @(posedge apb_clk) begin
    if (!apb_powered_up) begin
      if (apb_psel) begin
        fail($sformatf("APB transfer started after %0d apb_clk cycles of the power-up reset, fewer than %0d",
                       apb_power_up_edges, RESET_CYCLES));
        apb_powered_up = 1'b1;
      end else begin
        if (!apb_rst_n) apb_power_up_edges = apb_power_up_edges + 1;
        if (apb_power_up_edges >= RESET_CYCLES) apb_powered_up = 1'b1;
      end
    end
  end

  // DESIGN
  rx_strip dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .xb_msg_ready(xb_msg_ready),
    .scan_out(scan_out),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .xb_msg_valid(xb_msg_valid),
    .xb_msg_sev(xb_msg_sev),
    .xb_msg_port(xb_msg_port),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .phy_data_0(phy_data[0]),
    .phy_valid_0(phy_valid[0]),
    .phy_block_start_0(phy_block_start[0]),
    .phy_sync_hdr_0(phy_sync_hdr[0]),
    .phy_link_up_0(phy_link_up[0]),
    .xb_ready_0(xb_ready[0]),
    .xb_gnt_0(xb_gnt[0]),
    .xb_data_0(xb_data[0]),
    .xb_valid_0(xb_valid[0]),
    .xb_sop_0(xb_sop[0]),
    .xb_eop_0(xb_eop[0]),
    .xb_nullify_0(xb_nullify[0]),
    .xb_end_dw_0(xb_end_dw[0]),
    .xb_class_0(xb_class[0]),
    .xb_req_0(xb_req[0]),
    .tx_ack_0(tx_ack[0]),
    .tx_nak_0(tx_nak[0]),
    .tx_ack_seq_0(tx_ack_seq[0]),
    .tx_fc_valid_0(tx_fc_valid[0]),
    .tx_fc_class_0(tx_fc_class[0]),
    .tx_fc_hdr_0(tx_fc_hdr[0]),
    .tx_fc_data_0(tx_fc_data[0]),
    .tx_dllp0_valid_0(tx_dllp0_valid[0]),
    .tx_dllp0_data_0(tx_dllp0_data[0]),
    .tx_dllp1_valid_0(tx_dllp1_valid[0]),
    .tx_dllp1_data_0(tx_dllp1_data[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .phy_data_1(phy_data[1]),
    .phy_valid_1(phy_valid[1]),
    .phy_block_start_1(phy_block_start[1]),
    .phy_sync_hdr_1(phy_sync_hdr[1]),
    .phy_link_up_1(phy_link_up[1]),
    .xb_ready_1(xb_ready[1]),
    .xb_gnt_1(xb_gnt[1]),
    .xb_data_1(xb_data[1]),
    .xb_valid_1(xb_valid[1]),
    .xb_sop_1(xb_sop[1]),
    .xb_eop_1(xb_eop[1]),
    .xb_nullify_1(xb_nullify[1]),
    .xb_end_dw_1(xb_end_dw[1]),
    .xb_class_1(xb_class[1]),
    .xb_req_1(xb_req[1]),
    .tx_ack_1(tx_ack[1]),
    .tx_nak_1(tx_nak[1]),
    .tx_ack_seq_1(tx_ack_seq[1]),
    .tx_fc_valid_1(tx_fc_valid[1]),
    .tx_fc_class_1(tx_fc_class[1]),
    .tx_fc_hdr_1(tx_fc_hdr[1]),
    .tx_fc_data_1(tx_fc_data[1]),
    .tx_dllp0_valid_1(tx_dllp0_valid[1]),
    .tx_dllp0_data_1(tx_dllp0_data[1]),
    .tx_dllp1_valid_1(tx_dllp1_valid[1]),
    .tx_dllp1_data_1(tx_dllp1_data[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .phy_data_2(phy_data[2]),
    .phy_valid_2(phy_valid[2]),
    .phy_block_start_2(phy_block_start[2]),
    .phy_sync_hdr_2(phy_sync_hdr[2]),
    .phy_link_up_2(phy_link_up[2]),
    .xb_ready_2(xb_ready[2]),
    .xb_gnt_2(xb_gnt[2]),
    .xb_data_2(xb_data[2]),
    .xb_valid_2(xb_valid[2]),
    .xb_sop_2(xb_sop[2]),
    .xb_eop_2(xb_eop[2]),
    .xb_nullify_2(xb_nullify[2]),
    .xb_end_dw_2(xb_end_dw[2]),
    .xb_class_2(xb_class[2]),
    .xb_req_2(xb_req[2]),
    .tx_ack_2(tx_ack[2]),
    .tx_nak_2(tx_nak[2]),
    .tx_ack_seq_2(tx_ack_seq[2]),
    .tx_fc_valid_2(tx_fc_valid[2]),
    .tx_fc_class_2(tx_fc_class[2]),
    .tx_fc_hdr_2(tx_fc_hdr[2]),
    .tx_fc_data_2(tx_fc_data[2]),
    .tx_dllp0_valid_2(tx_dllp0_valid[2]),
    .tx_dllp0_data_2(tx_dllp0_data[2]),
    .tx_dllp1_valid_2(tx_dllp1_valid[2]),
    .tx_dllp1_data_2(tx_dllp1_data[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .phy_data_3(phy_data[3]),
    .phy_valid_3(phy_valid[3]),
    .phy_block_start_3(phy_block_start[3]),
    .phy_sync_hdr_3(phy_sync_hdr[3]),
    .phy_link_up_3(phy_link_up[3]),
    .xb_ready_3(xb_ready[3]),
    .xb_gnt_3(xb_gnt[3]),
    .xb_data_3(xb_data[3]),
    .xb_valid_3(xb_valid[3]),
    .xb_sop_3(xb_sop[3]),
    .xb_eop_3(xb_eop[3]),
    .xb_nullify_3(xb_nullify[3]),
    .xb_end_dw_3(xb_end_dw[3]),
    .xb_class_3(xb_class[3]),
    .xb_req_3(xb_req[3]),
    .tx_ack_3(tx_ack[3]),
    .tx_nak_3(tx_nak[3]),
    .tx_ack_seq_3(tx_ack_seq[3]),
    .tx_fc_valid_3(tx_fc_valid[3]),
    .tx_fc_class_3(tx_fc_class[3]),
    .tx_fc_hdr_3(tx_fc_hdr[3]),
    .tx_fc_data_3(tx_fc_data[3]),
    .tx_dllp0_valid_3(tx_dllp0_valid[3]),
    .tx_dllp0_data_3(tx_dllp0_data[3]),
    .tx_dllp1_valid_3(tx_dllp1_valid[3]),
    .tx_dllp1_data_3(tx_dllp1_data[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .phy_data_4(phy_data[4]),
    .phy_valid_4(phy_valid[4]),
    .phy_block_start_4(phy_block_start[4]),
    .phy_sync_hdr_4(phy_sync_hdr[4]),
    .phy_link_up_4(phy_link_up[4]),
    .xb_ready_4(xb_ready[4]),
    .xb_gnt_4(xb_gnt[4]),
    .xb_data_4(xb_data[4]),
    .xb_valid_4(xb_valid[4]),
    .xb_sop_4(xb_sop[4]),
    .xb_eop_4(xb_eop[4]),
    .xb_nullify_4(xb_nullify[4]),
    .xb_end_dw_4(xb_end_dw[4]),
    .xb_class_4(xb_class[4]),
    .xb_req_4(xb_req[4]),
    .tx_ack_4(tx_ack[4]),
    .tx_nak_4(tx_nak[4]),
    .tx_ack_seq_4(tx_ack_seq[4]),
    .tx_fc_valid_4(tx_fc_valid[4]),
    .tx_fc_class_4(tx_fc_class[4]),
    .tx_fc_hdr_4(tx_fc_hdr[4]),
    .tx_fc_data_4(tx_fc_data[4]),
    .tx_dllp0_valid_4(tx_dllp0_valid[4]),
    .tx_dllp0_data_4(tx_dllp0_data[4]),
    .tx_dllp1_valid_4(tx_dllp1_valid[4]),
    .tx_dllp1_data_4(tx_dllp1_data[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .phy_data_5(phy_data[5]),
    .phy_valid_5(phy_valid[5]),
    .phy_block_start_5(phy_block_start[5]),
    .phy_sync_hdr_5(phy_sync_hdr[5]),
    .phy_link_up_5(phy_link_up[5]),
    .xb_ready_5(xb_ready[5]),
    .xb_gnt_5(xb_gnt[5]),
    .xb_data_5(xb_data[5]),
    .xb_valid_5(xb_valid[5]),
    .xb_sop_5(xb_sop[5]),
    .xb_eop_5(xb_eop[5]),
    .xb_nullify_5(xb_nullify[5]),
    .xb_end_dw_5(xb_end_dw[5]),
    .xb_class_5(xb_class[5]),
    .xb_req_5(xb_req[5]),
    .tx_ack_5(tx_ack[5]),
    .tx_nak_5(tx_nak[5]),
    .tx_ack_seq_5(tx_ack_seq[5]),
    .tx_fc_valid_5(tx_fc_valid[5]),
    .tx_fc_class_5(tx_fc_class[5]),
    .tx_fc_hdr_5(tx_fc_hdr[5]),
    .tx_fc_data_5(tx_fc_data[5]),
    .tx_dllp0_valid_5(tx_dllp0_valid[5]),
    .tx_dllp0_data_5(tx_dllp0_data[5]),
    .tx_dllp1_valid_5(tx_dllp1_valid[5]),
    .tx_dllp1_data_5(tx_dllp1_data[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .phy_data_6(phy_data[6]),
    .phy_valid_6(phy_valid[6]),
    .phy_block_start_6(phy_block_start[6]),
    .phy_sync_hdr_6(phy_sync_hdr[6]),
    .phy_link_up_6(phy_link_up[6]),
    .xb_ready_6(xb_ready[6]),
    .xb_gnt_6(xb_gnt[6]),
    .xb_data_6(xb_data[6]),
    .xb_valid_6(xb_valid[6]),
    .xb_sop_6(xb_sop[6]),
    .xb_eop_6(xb_eop[6]),
    .xb_nullify_6(xb_nullify[6]),
    .xb_end_dw_6(xb_end_dw[6]),
    .xb_class_6(xb_class[6]),
    .xb_req_6(xb_req[6]),
    .tx_ack_6(tx_ack[6]),
    .tx_nak_6(tx_nak[6]),
    .tx_ack_seq_6(tx_ack_seq[6]),
    .tx_fc_valid_6(tx_fc_valid[6]),
    .tx_fc_class_6(tx_fc_class[6]),
    .tx_fc_hdr_6(tx_fc_hdr[6]),
    .tx_fc_data_6(tx_fc_data[6]),
    .tx_dllp0_valid_6(tx_dllp0_valid[6]),
    .tx_dllp0_data_6(tx_dllp0_data[6]),
    .tx_dllp1_valid_6(tx_dllp1_valid[6]),
    .tx_dllp1_data_6(tx_dllp1_data[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .phy_data_7(phy_data[7]),
    .phy_valid_7(phy_valid[7]),
    .phy_block_start_7(phy_block_start[7]),
    .phy_sync_hdr_7(phy_sync_hdr[7]),
    .phy_link_up_7(phy_link_up[7]),
    .xb_ready_7(xb_ready[7]),
    .xb_gnt_7(xb_gnt[7]),
    .xb_data_7(xb_data[7]),
    .xb_valid_7(xb_valid[7]),
    .xb_sop_7(xb_sop[7]),
    .xb_eop_7(xb_eop[7]),
    .xb_nullify_7(xb_nullify[7]),
    .xb_end_dw_7(xb_end_dw[7]),
    .xb_class_7(xb_class[7]),
    .xb_req_7(xb_req[7]),
    .tx_ack_7(tx_ack[7]),
    .tx_nak_7(tx_nak[7]),
    .tx_ack_seq_7(tx_ack_seq[7]),
    .tx_fc_valid_7(tx_fc_valid[7]),
    .tx_fc_class_7(tx_fc_class[7]),
    .tx_fc_hdr_7(tx_fc_hdr[7]),
    .tx_fc_data_7(tx_fc_data[7]),
    .tx_dllp0_valid_7(tx_dllp0_valid[7]),
    .tx_dllp0_data_7(tx_dllp0_data[7]),
    .tx_dllp1_valid_7(tx_dllp1_valid[7]),
    .tx_dllp1_data_7(tx_dllp1_data[7])
  );

  // PORT DRIVERS AND MONITORS
  for (genvar p = 0; p < PORTS; p++) begin : port
    logic [2:0]  fc_known;
    logic [23:0] fc_hdr;
    logic [35:0] fc_data;
    logic [11:0] stamp_tag;
    int          stamp_cycle;
    logic [11:0] end_tag;
    int          end_cycle;

    phy_driver #(.PORT(p)) u_driver (
      .rx_clk          (rx_clk[p]),
      .start           (start[p]),
      .cycle           (cycle),
      .flags           (flags),
      .fc_known        (fc_known),
      .fc_hdr          (fc_hdr),
      .fc_data         (fc_data),
      .phy_data        (phy_data[p]),
      .phy_valid       (phy_valid[p]),
      .phy_block_start (phy_block_start[p]),
      .phy_sync_hdr    (phy_sync_hdr[p]),
      .phy_link_up     (phy_link_up[p]),
      .rx_rst_n        (rx_rst_n[p]),
      .done            (done[p]),
      .stamp_tag       (stamp_tag),
      .stamp_cycle     (stamp_cycle),
      .end_tag         (end_tag),
      .end_cycle       (end_cycle)
    );

    egress_monitor #(.PORT(p)) u_monitor (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .cycle          (cycle),
      .xb_data        (xb_data[p]),
      .xb_valid       (xb_valid[p]),
      .xb_sop         (xb_sop[p]),
      .xb_eop         (xb_eop[p]),
      .xb_nullify     (xb_nullify[p]),
      .xb_end_dw      (xb_end_dw[p]),
      .xb_class       (xb_class[p]),
      .xb_ready       (xb_ready[p]),
      .xb_gnt         (xb_gnt[p]),
      .xb_req         (xb_req[p]),
      .tx_ack         (tx_ack[p]),
      .tx_nak         (tx_nak[p]),
      .tx_ack_seq     (tx_ack_seq[p]),
      .tx_fc_valid    (tx_fc_valid[p]),
      .tx_fc_class    (tx_fc_class[p]),
      .tx_fc_hdr      (tx_fc_hdr[p]),
      .tx_fc_data     (tx_fc_data[p]),
      .tx_dllp0_valid (tx_dllp0_valid[p]),
      .tx_dllp0_data  (tx_dllp0_data[p]),
      .tx_dllp1_valid (tx_dllp1_valid[p]),
      .tx_dllp1_data  (tx_dllp1_data[p]),
      .phy_link_up    (phy_link_up[p]),
      .rx_rst_n       (rx_rst_n[p]),
      .stamp_tag      (stamp_tag),
      .stamp_cycle    (stamp_cycle),
      .end_tag        (end_tag),
      .end_cycle      (end_cycle),
      .ready_mode     (ready_mode[p]),
      .gnt_mode       (gnt_mode[p]),
      .order_mode     (order_mode[p]),
      .back_to_back   (back_to_back[p]),
      .back_classes   (back_classes[p]),
      .back_at_once   (back_at_once[p]),
      .window         (window),
      .final_check    (final_check),
      .pulse_count    (pulse_count[p]),
      .pulse_class    (pulse_class[p]),
      .pulse_tag      (pulse_tag[p]),
      .pulse_delay    (pulse_delay[p]),
      .window_short   (window_short[p]),
      .window_idle    (window_idle[p]),
      .fc_known       (fc_known),
      .fc_hdr         (fc_hdr),
      .fc_data        (fc_data),
      .msg_expect     (msg_expect[p]),
      .pending        (pending[p]),
      .errors         (port_errors[p]),
      .window_beats   (window_beats[p])
    );
  end

  apb_master u_apb (
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .cycle       (cycle),
    .flags       (flags),
    .apb_rst_n   (apb_rst_n_master),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .flags_out   (apb_flags),
    .errors      (apb_errors),
    .accesses    (apb_accesses),
    .idle        (apb_idle)
  );

  // ERROR MESSAGES
  // Where the script lists messages, each one that moves must be the next of the list.
  initial begin
    string path;
    string line;
    string test;
    int    fd;
    int    n;
    int    thread;
    int    op;
    int    a;
    int    b;
    int    c;
    int    d;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    path = $sformatf("tests/cases/%s/script.txt", test);
    fd = $fopen(path, "r");
    if (fd != 0) begin
      n = $fgets(line, fd);
      while (!$feof(fd)) begin
        n = $fscanf(fd, "%d %d %h %h %h %h\n", thread, op, a, b, c, d);
        if (n != 6) begin
          break;
        end
        if (thread == 2 && op == OP_MSG && msg_order_count < MAX_MESSAGES) begin
          msg_order_port[msg_order_count] = a[2:0];
          msg_order_sev[msg_order_count] = b[1:0];
          msg_order_count = msg_order_count + 1;
        end
      end
      $fclose(fd);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      msg_prev_valid <= 1'b0;
    end else begin
      if (msg_prev_valid && !msg_prev_ready && (!xb_msg_valid || {xb_msg_port, xb_msg_sev} != msg_prev)) begin
        fail("error message changed or withdrawn while xb_msg_ready was low");
      end
      if (xb_msg_valid && xb_msg_ready) begin
        if (xb_msg_sev > 2'd2) begin
          fail($sformatf("message of severity 3 from port %0d", xb_msg_port));
        end else if (!msg_expect[xb_msg_port][xb_msg_sev]) begin
          fail($sformatf("unexpected message of severity %0d from port %0d", xb_msg_sev, xb_msg_port));
        end else begin
          msg_seen[xb_msg_port][xb_msg_sev] <= 1'b1;
        end
        if (msg_ordered) begin
          if (msg_order_ptr >= msg_order_count) begin
            fail($sformatf("message %0d (port %0d, severity %0d) beyond the %0d listed", msg_order_ptr,
                           xb_msg_port, xb_msg_sev, msg_order_count));
          end else if (xb_msg_port != msg_order_port[msg_order_ptr] ||
                       xb_msg_sev != msg_order_sev[msg_order_ptr]) begin
            fail($sformatf("message %0d from port %0d of severity %0d, expected port %0d severity %0d",
                           msg_order_ptr, xb_msg_port, xb_msg_sev, msg_order_port[msg_order_ptr],
                           msg_order_sev[msg_order_ptr]));
          end
          msg_order_ptr = msg_order_ptr + 1;
        end
      end
      msg_prev_valid <= xb_msg_valid;
      msg_prev_ready <= xb_msg_ready;
      msg_prev <= {xb_msg_port, xb_msg_sev};
    end
    case (msg_ready_mode)
      2'd0: xb_msg_ready <= 1'b0;
      2'd1: xb_msg_ready <= 1'b1;
      default: xb_msg_ready <= ($urandom % 3) == 0;
    endcase
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (xb_valid[p] && xb_ready[p]) begin
        egress_beats <= egress_beats + 1;
      end
    end
  end

  // The credits that the PHY driver knows are the last UpdateFC of each class.
  function automatic logic [7:0] port_fc_hdr(int p, int c);
    case (p)
      0: return port[0].fc_hdr[8*c +: 8];
      1: return port[1].fc_hdr[8*c +: 8];
      2: return port[2].fc_hdr[8*c +: 8];
      3: return port[3].fc_hdr[8*c +: 8];
      4: return port[4].fc_hdr[8*c +: 8];
      5: return port[5].fc_hdr[8*c +: 8];
      6: return port[6].fc_hdr[8*c +: 8];
      default: return port[7].fc_hdr[8*c +: 8];
    endcase
  endfunction

  function automatic logic [11:0] port_fc_data(int p, int c);
    case (p)
      0: return port[0].fc_data[12*c +: 12];
      1: return port[1].fc_data[12*c +: 12];
      2: return port[2].fc_data[12*c +: 12];
      3: return port[3].fc_data[12*c +: 12];
      4: return port[4].fc_data[12*c +: 12];
      5: return port[5].fc_data[12*c +: 12];
      6: return port[6].fc_data[12*c +: 12];
      default: return port[7].fc_data[12*c +: 12];
    endcase
  endfunction

  // FIRST BEAT AGAINST A REFERENCE
  // On a port whose rx_clk keeps its phase to core_clk, every STP word takes the same number of
  // core cycles from its capture to the FIFO read register, so two TLPs' first-beat latencies from
  // capture differ as they do from edge 1. The next start on a port belongs to the TLP whose STP
  // word was captured last, which holds for TLPs sent to an idle port one at a time.
  localparam int OP_LATENCY_SAME = 41;
  localparam int REFERENCE_TIMEOUT = 2000;

  logic [11:0] capture_tag [PORTS];
  int          capture_cycle [PORTS];
  logic [11:0] capture_seen [PORTS] = '{default: '0};
  logic [11:0] capture_open [PORTS] = '{default: '0};
  int          capture_at [PORTS];
  int          start_latency [PORTS][4096] = '{default: '{default: -1}};

  for (genvar p = 0; p < PORTS; p++) begin : capture
    assign capture_tag[p] = port[p].stamp_tag;
    assign capture_cycle[p] = port[p].stamp_cycle;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (capture_tag[p] != capture_seen[p]) begin
        capture_seen[p] = capture_tag[p];
        capture_open[p] = capture_tag[p];
        capture_at[p] = capture_cycle[p];
      end
      if (capture_open[p] != 0 && xb_valid[p] && xb_ready[p] && xb_sop[p]) begin
        start_latency[p][capture_open[p]] = cycle - capture_at[p];
        capture_open[p] = '0;
      end
    end
  end

  task automatic latency_same(int p, int reference, int tag, int extra);
    int waited;

    waited = 0;
    while ((start_latency[p][reference] < 0 || start_latency[p][tag] < 0) &&
           waited < REFERENCE_TIMEOUT) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (start_latency[p][reference] < 0 || start_latency[p][tag] < 0) begin
      fail($sformatf("port %0d: no first beat seen for tag %0d or its reference tag %0d", p, tag,
                     reference));
    end else if (start_latency[p][tag] > start_latency[p][reference] + extra) begin
      fail($sformatf("port %0d tag %0d: first beat %0d core cycles from PHY capture, reference tag %0d %0d, at most %0d more allowed",
                     p, tag, start_latency[p][tag], reference, start_latency[p][reference], extra));
    end
  endtask

  // CORE RESET PULSE
  // core_rst_n falls 0.1 ns after the next core_clk edge, or after the first one that follows an
  // apb_clk edge when asked, and rises 0.1 ns after the core_clk edge that ends the given number
  // of cycles. Away from the edges the pulse holds exactly that many edges, and a transfer whose
  // setup phase begins 1 ns after the apb_clk edge begins 0.7 ns into the reset.
  localparam int OP_CORE_PULSE = 42;

  task automatic core_pulse(int cycles, logic after_apb_edge);
    if (after_apb_edge) begin
      @(posedge apb_clk);
    end
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run still going after %0d core cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count() > ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count());
      $finish;
    end
  end

  // CONTROL SCRIPT
  task automatic set_port_mode(int p, int c, int mode, logic grant);
    for (int q = 0; q < PORTS; q++) begin
      if (p == q || p == PORTS) begin
        if (!grant) begin
          ready_mode[q] = mode[1:0];
        end else begin
          for (int k = 0; k < 3; k++) begin
            if (c == k || c == 3) begin
              gnt_mode[q][2*k +: 2] = mode[1:0];
            end
          end
        end
      end
    end
  endtask

  // The drain gives up only after DRAIN_CYCLES without an egress beat or an APB transfer.
  task automatic drain(int extra);
    int   waited;
    int   seen;
    logic busy;

    waited = 0;
    seen = egress_beats + apb_accesses;
    busy = 1'b1;
    while (busy && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited = seen == egress_beats + apb_accesses ? waited + 1 : 0;
      seen = egress_beats + apb_accesses;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        busy = busy | !done[p] | pending[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!done[p] || pending[p]) begin
        fail($sformatf("port %0d did not drain (stream ended %0d, TLPs pending %0d)", p, done[p],
                       pending[p]));
      end
    end
    repeat (extra) @(posedge core_clk);
  endtask

  task automatic finish_run();
    final_check = 1'b1;
    repeat (3) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 3; s++) begin
        if (msg_expect[p][s] && !msg_seen[p][s]) begin
          fail($sformatf("no message of severity %0d from port %0d", s, p));
        end
      end
    end
    if (!apb_idle) begin
      fail("APB script did not finish");
    end
    if (error_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count());
    end
    $finish;
    forever @(posedge core_clk);
  endtask

  initial begin
    string test;
    string path;
    string line;
    int    fd;
    int    n;
    int    thread;
    int    op;
    int    a;
    int    b;
    int    c;
    int    d;
    int    window_start;

    window_start = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    $display("test %s, core_clk period %0.3f ns", test, period_ns);
    path = $sformatf("tests/cases/%s/script.txt", test);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    n = $fgets(line, fd);
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%d %d %h %h %h %h\n", thread, op, a, b, c, d);
      if (n != 6) begin
        break;
      end
      if (thread != 0) begin
        continue;
      end
      case (op)
        OP_WAIT: begin
          while (cycle < a) begin
            @(posedge core_clk);
          end
        end
        OP_WAITFLAG: begin
          while (!flags[a[7:0]]) begin
            @(posedge core_clk);
          end
        end
        OP_PAUSE: repeat (a) @(posedge core_clk);
        OP_FLAG: ctrl_flags[a[7:0]] = 1'b1;
        OP_GNT: set_port_mode(a, b, c, 1'b1);
        OP_READY: set_port_mode(a, b, c, 1'b0);
        OP_MSGREADY: msg_ready_mode = a[1:0];
        OP_CORE_RST: core_rst_n = a[0];
        OP_APB_RST: apb_rst_n_ctrl = a[0];
        OP_START: start = start | a[PORTS-1:0];
        OP_MSGORDER: begin
          msg_ordered = a[0];
          if (!a[0] && msg_order_ptr != msg_order_count) begin
            fail($sformatf("%0d of %0d listed messages seen", msg_order_ptr, msg_order_count));
          end
        end
        OP_ORDER: order_mode[a] = b[0];
        OP_BACK_TO_BACK: begin
          for (int p = 0; p < PORTS; p++) begin
            if (a == PORTS || a == p) begin
              back_to_back[p] = b[0];
              back_classes[p] = ~c[2:0];
              back_at_once[p] = d[0];
            end
          end
        end
        OP_PULSE: begin
          pulse_class[a] = b[1:0];
          pulse_tag[a] = c[11:0];
          pulse_delay[a] = d;
          pulse_count[a] = pulse_count[a] + 1;
        end
        OP_FC: begin
          logic [7:0]  hdr;
          logic [11:0] data;

          hdr = port_fc_hdr(a, b);
          data = port_fc_data(a, b);
          if (hdr != c[7:0] || data != d[11:0]) begin
            fail($sformatf("port %0d class %0d last UpdateFC %02x/%03x, expected %02x/%03x", a, b, hdr,
                           data, c[7:0], d[11:0]));
          end
        end
        OP_REQ: begin
          if (xb_req[a] != b[2:0]) begin
            fail($sformatf("port %0d xb_req %03b, expected %03b", a, xb_req[a], b[2:0]));
          end
        end
        OP_LATENCY_SAME: latency_same(a, b, c, d);
        OP_CORE_PULSE: core_pulse(a, b[0]);
        OP_DRAIN: drain(a);
        OP_WIN_START: begin
          window = 1'b1;
          window_start = cycle;
        end
        OP_WIN_END: begin
          int lowest;
          int span;

          window = 1'b0;
          span = cycle - window_start;
          lowest = 1000000;
          if (span < WINDOW_MIN) begin
            fail($sformatf("throughput window of %0d cycles, at least %0d needed", span, WINDOW_MIN));
          end
          for (int p = 0; p < PORTS; p++) begin
            int rate;

            rate = window_beats[p] * 1000 / span;
            $display("port %0d: %0d egress beats in %0d core cycles, idle %0d with a TLP waiting, %0d with none",
                     p, window_beats[p], span, window_idle[p], window_short[p]);
            if (rate < lowest) begin
              lowest = rate;
            end
            if (window_short[p] != 0) begin
              fail($sformatf("port %0d had no fully received TLP waiting in %0d cycles of the throughput window",
                             p, window_short[p]));
            end
            if (done[p]) begin
              fail($sformatf("port %0d ran out of traffic inside the throughput window", p));
            end
          end
          $display("FIGURE egress_beats_per_kcycle %0d", lowest);
        end
        OP_END: finish_run();
        default: begin
          $display("BENCH FAIL: bad control op %0d", op);
          $finish;
        end
      endcase
    end
    $fclose(fd);
    fail("control script has no end");
    finish_run();
  end

endmodule
