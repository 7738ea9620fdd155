// Asynchronous FIFO of captured words from rx_clk into core_clk, 8 entries of 144 bits.
module rx_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst_n,         // raw, asynchronous
  input  logic         core_clk,
  input  logic         core_rst_n,       // synchronous to core_clk
  input  logic         scan_mode,

  // capture side, rx_clk
  input  logic [127:0] cap_word,
  input  logic [3:0]   cap_valid,
  input  logic [3:0]   cap_block_start,
  input  logic [7:0]   cap_sync_hdr,
  input  logic         cap_link_up,

  // read register, core_clk
  output logic         rf_valid,
  output logic [127:0] rf_word,
  output logic [3:0]   rf_lane_valid,
  output logic [3:0]   rf_block_start,
  output logic [7:0]   rf_sync_hdr,
  output logic         rf_cut,           // rx reset or link down, in order with the words
  output logic         rx_reset_core,
  output logic         link_up
);

  // RX RESETS
  logic rx_core_rst_n;                   // core reset seen in the rx domain
  logic rx_port_rst_n;

  rst_sync u_core_rst_sync (
    .clk       (rx_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (rx_core_rst_n)
  );

  rst_sync u_rx_rst_sync (
    .clk       (rx_clk),
    .rst_n_raw (rx_rst_n),
    .rst_n     (rx_port_rst_n)
  );

  // RESET HANDSHAKE, RX SIDE
  // The request is raised only after the previous acknowledge has dropped, and it
  // is lowered only once acknowledged and released. Writing may restart in the
  // cycle the acknowledge arrives, because the core side has drained by then.
  logic reset_req;
  logic reset_ack;
  logic reset_ack_rx;
  logic write_open;
  logic write_en;

  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      reset_req <= 1'b0;
    end else if (reset_req) begin
      reset_req <= !(rx_port_rst_n && reset_ack_rx);
    end else begin
      reset_req <= !rx_port_rst_n && !reset_ack_rx;
    end
  end

  // Words captured while the link is down are dropped here, so the core side
  // finds every word written before the fall ahead of its own view of link down.
  assign write_open = rx_core_rst_n && rx_port_rst_n && (!reset_req || reset_ack_rx);
  assign write_en   = write_open && cap_link_up && (|cap_valid);

  // WRITE POINTER
  // No full flag is kept: the read side takes a word in every core cycle, and
  // rx_clk (SSC down-spread only, one gap in 65) never delivers words faster.
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;

  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_en) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // STORAGE ROWS
  logic [143:0] row_q [8];

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic         row_clk;
    logic         row_write;
    logic [143:0] row_data;

    assign row_write = write_en && (write_bin[2:0] == row);

    clk_gate u_row_gate (
      .clk     (rx_clk),
      .en      (row_write),
      .test_en (scan_mode),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= {cap_sync_hdr, cap_block_start, cap_valid, cap_word};
    end

    assign row_q[row] = row_data;
  end

  // SYNCHRONIZERS
  logic [3:0] write_gray_core;
  logic       reset_req_core;
  logic       link_up_sync;

  sync_2ff #(.WIDTH(4)) u_write_ptr_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_2ff #(.WIDTH(1)) u_reset_req_sync (
    .clk (core_clk),
    .d   (reset_req),
    .q   (reset_req_core)
  );

  sync_2ff #(.WIDTH(1)) u_reset_ack_sync (
    .clk (rx_clk),
    .d   (reset_ack),
    .q   (reset_ack_rx)
  );

  sync_2ff #(.WIDTH(1)) u_link_up_sync (
    .clk (core_clk),
    .d   (cap_link_up),
    .q   (link_up_sync)
  );

  // READ SIDE RESET
  // After a short core reset the write pointer is cleared only once core_rst_n has crossed
  // into rx_clk, and the cleared value takes two more core edges to cross back. The read
  // side stays in reset for three cycles after core_rst_n, which covers a late flop on each
  // crossing, so it never compares against the pointer from before the reset.
  logic [2:0] read_hold;
  logic       read_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_hold <= 3'd0;
    end else begin
      read_hold <= {read_hold[1:0], 1'b1};
    end
  end

  assign read_rst_n = read_hold[2];

  // READ POINTER
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [7:0] read_sel;                  // one-hot copy of read_bin[2:0]
  logic       fifo_empty;
  logic       read_en;

  assign fifo_empty    = (read_gray == write_gray_core);
  assign read_en       = !fifo_empty;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
      read_sel  <= 8'd1;
    end else if (read_en) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_sel  <= {read_sel[6:0], read_sel[7]};
    end
  end

  // RESET HANDSHAKE, CORE SIDE
  // The request and the last write pointer value cross in separate synchronizers
  // and can resolve a cycle apart, so the drain is trusted to be complete only
  // two cycles after the request is seen.
  logic reset_req_d1;
  logic reset_req_d2;
  logic discard;

  assign discard = reset_req_core && !reset_ack;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      reset_req_d1 <= 1'b0;
      reset_req_d2 <= 1'b0;
      reset_ack    <= 1'b0;
    end else begin
      reset_req_d1 <= reset_req_core;
      reset_req_d2 <= reset_req_d1;
      reset_ack    <= reset_req_core && (reset_ack || (reset_req_d2 && fifo_empty));
    end
  end

  // LINK DOWN, CORE SIDE
  // The words written before the fall are read and parsed as usual. The fall and
  // the last write pointer value can resolve a cycle apart, like the reset request,
  // so the cut waits two cycles after the fall is seen and for an empty FIFO.
  // The Data Link units see link down 24 cycles after the cut. By then the cut
  // TLP and any complete TLP ahead of it have passed a full align_buf (16 beats)
  // and stages 4 to 6, so their verdicts use the sequence and credit state from
  // before the clear.
  localparam logic [4:0] LINK_HOLD = 5'd24;

  logic       link_up_d1;
  logic       link_fall;
  logic       link_fall_d1;
  logic       link_drain;
  logic       link_cut;
  logic [4:0] link_hold;
  logic       link_up_core;

  assign link_fall = link_up_d1 && !link_up_sync;
  assign link_cut  = link_drain && !link_fall_d1 && fifo_empty;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      link_up_d1   <= 1'b0;
      link_fall_d1 <= 1'b0;
      link_drain   <= 1'b0;
      link_hold    <= 5'd0;
      link_up_core <= 1'b0;
    end else begin
      link_up_d1   <= link_up_sync;
      link_fall_d1 <= link_fall;
      link_drain   <= link_fall || (link_drain && !link_cut);

      if (link_cut) begin
        link_hold <= LINK_HOLD;
      end else if (link_hold != 5'd0) begin
        link_hold <= link_hold - 5'd1;
      end

      if (link_hold == 5'd1) begin
        link_up_core <= 1'b0;
      end else if (link_hold == 5'd0 && !link_drain && link_up_sync) begin
        link_up_core <= 1'b1;
      end
    end
  end

  // READ REGISTER
  // The row is picked by the one-hot select, which keeps the fanout of each
  // select bit to one row.
  logic [143:0] row_read;

  always_comb begin
    row_read = '0;
    for (int row = 0; row < 8; row++) begin
      row_read |= {144{read_sel[row]}} & row_q[row];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      rf_valid <= 1'b0;
      rf_cut   <= 1'b0;
    end else begin
      rf_valid <= read_en && !discard;
      rf_cut   <= (reset_req_core && !reset_req_d1) || link_cut;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_en) begin
      {rf_sync_hdr, rf_block_start, rf_lane_valid, rf_word} <= row_read;
    end
  end

  assign rx_reset_core = reset_req_core;
  assign link_up       = link_up_core;

endmodule
