// Framing-token parser of the 128b/130b word stream, stage 2.
module frame_parser (
  input  logic         clk,
  input  logic         rst_n,

  // stage 1, FIFO read register
  input  logic         rf_valid,
  input  logic [127:0] rf_word,
  input  logic [3:0]   rf_lane_valid,
  input  logic [3:0]   rf_block_start,
  input  logic [7:0]   rf_sync_hdr,
  input  logic         rf_cut,

  // look-ahead qualifier for tlp_align, from stage 1
  output logic         fp_next_ok,

  // stage 2 word and its beat marks
  output logic         fp_valid,
  output logic [127:0] fp_word,
  output logic         fp_cut,           // TLP in progress ends before this word
  output logic         fp_cut_reset,     // with fp_cut: caused by rx reset or link down
  output logic         fp_run_valid,     // beat of the running TLP starts in this word
  output logic         fp_run_sop,
  output logic         fp_run_eop,
  output logic         fp_run_next,      // beat or its LCRC reaches into the next word
  output logic [1:0]   fp_run_shift,
  output logic [1:0]   fp_run_end_dw,
  output logic [2:0]   fp_run_lcrc_pos,
  output logic         fp_new_valid,     // first beat of a TLP started in this word
  output logic         fp_new_eop,
  output logic [1:0]   fp_new_shift,
  output logic [1:0]   fp_new_end_dw,
  output logic [2:0]   fp_new_lcrc_pos,
  output logic [11:0]  fp_seq,
  output logic [10:0]  fp_tlp_dw,

  // DLLPs and errors
  output logic         fp_dllp0_valid,
  output logic [47:0]  fp_dllp0_data,
  output logic         fp_dllp1_valid,
  output logic [47:0]  fp_dllp1_data,
  output logic         fp_rx_err
);

  // BLOCK FLAGS
  logic       word_ok;
  logic       block_start;
  logic [1:0] sync_hdr;
  logic       data_start;
  logic       other_start;
  logic       ordered_set_start;
  logic       bad_sync;
  logic       lane_mismatch;

  assign word_ok     = rf_valid && rf_lane_valid[0];
  assign block_start = word_ok && rf_block_start[0];
  assign sync_hdr    = rf_sync_hdr[1:0];
  assign data_start  = block_start && (sync_hdr == 2'b10);
  assign other_start = block_start && (sync_hdr != 2'b10);
  assign ordered_set_start = block_start && (sync_hdr == 2'b01);
  assign bad_sync    = block_start && (sync_hdr[1] == sync_hdr[0]);

  assign lane_mismatch = rf_valid && ((rf_lane_valid != {4{rf_lane_valid[0]}})
                                   || (rf_block_start != {4{rf_block_start[0]}})
                                   || (rf_block_start[0] && (rf_sync_hdr != {4{sync_hdr}})));

  assign fp_next_ok = word_ok && !rf_cut && !other_start;

  // PARSER STATE
  logic        in_block;                 // parsing tokens of a data block
  logic [7:0]  tlp_left;                 // DWs of the running TLP beyond the last word, LCRC included
  logic [1:0]  tlp_shift;
  logic        tlp_first;                // STP was the last DW of a word, no beat placed yet
  logic [3:0]  token_offset;             // one-hot position of the first token in the next word
  logic        dllp_half;
  logic [15:0] dllp_hold;
  logic        wait_ordered_set;         // after a reset or a cut, until an ordered-set block

  logic tlp_running;
  logic tlp_started;                     // a beat of the running TLP is marked, so a reset cut ends it
  logic busy;
  logic cut_frame;
  logic cut_tlp;
  logic continuing;
  logic scan;

  assign tlp_running = (tlp_left != 8'd0);
  assign tlp_started = tlp_running && !tlp_first;
  assign busy        = tlp_running || dllp_half;
  assign cut_frame   = word_ok && !rf_cut && busy && other_start;
  assign cut_tlp     = cut_frame && tlp_running;
  assign continuing  = word_ok && !rf_cut && !other_start && tlp_running;
  assign scan        = word_ok && !rf_cut && !wait_ordered_set && (data_start || (in_block && !block_start));

  // TOKEN DECODE
  logic [31:0] dw [4];
  logic [3:0]  token_eds;
  logic [3:0]  token_stp;
  logic [3:0]  token_sdp;
  logic [3:0]  token_single;             // IDL or EDB
  logic [3:0]  length_ok;
  logic [10:0] stp_length [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dw[k]           = rf_word[32*k +: 32];
      stp_length[k]   = {dw[k][22:16], dw[k][31:28]};
      token_eds[k]    = (dw[k] == 32'h1F80_9000);
      token_stp[k]    = (dw[k][27:24] == 4'hF) && !token_eds[k];
      token_sdp[k]    = (dw[k][31:16] == 16'hF0AC);
      token_single[k] = (dw[k][31:24] == 8'h00) || (dw[k] == 32'hC0C0_C0C0);
      length_ok[k]    = (stp_length[k] >= 11'd5) && (stp_length[k] <= 11'd135);
    end
  end

  // TOKEN POSITIONS
  logic [3:0] token_at;
  logic [3:0] stp_at;
  logic [3:0] sdp_at;
  logic [3:0] bad_at;
  logic [3:0] stop_at;
  logic       stp_found;
  logic       framing_error;
  logic       block_end;

  assign token_at[0] = scan && token_offset[0];
  assign token_at[1] = scan && (token_offset[1] || (token_at[0] && token_single[0]));
  assign token_at[2] = scan && (token_offset[2] || (token_at[0] && token_sdp[0]) || (token_at[1] && token_single[1]));
  assign token_at[3] = scan && (token_offset[3] || (token_at[1] && token_sdp[1]) || (token_at[2] && token_single[2]));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stp_at[k]  = token_at[k] && token_stp[k] && length_ok[k];
      sdp_at[k]  = token_at[k] && token_sdp[k];
      bad_at[k]  = token_at[k] && !(token_single[k] || token_sdp[k] || token_eds[k] || (token_stp[k] && length_ok[k]));
      stop_at[k] = bad_at[k] || (token_at[k] && token_eds[k]);
    end
  end

  assign stp_found     = |stp_at;
  assign framing_error = |bad_at;
  assign block_end     = |stop_at;

  // NEW TLP
  // Every per-position value is formed from its own DW and then picked by the
  // one-hot STP position, which keeps the adders off the token chain.
  logic [7:0]  new_left   [4];
  logic [3:0]  new_offset [4];
  logic [3:0]  new_eop_at;
  logic [1:0]  new_end_dw [4];
  logic [2:0]  new_lcrc   [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_left[k]   = stp_length[k][7:0] + 8'(k) - 8'd4;
      new_offset[k] = (new_left[k] < 8'd4) ? (4'b0001 << new_left[k][1:0]) : 4'b0000;
      new_eop_at[k] = (stp_length[k] <= 11'd6);
      new_end_dw[k] = stp_length[k][1:0] - 2'd3;
      new_lcrc[k]   = stp_length[k][2:0] + 3'(k) - 3'd1;
    end
  end

  logic [7:0]  stp_left;
  logic [3:0]  stp_offset;
  logic [11:0] stp_seq;
  logic [10:0] stp_tlp_dw;
  logic        new_valid;
  logic        new_eop;
  logic [1:0]  new_shift;
  logic [1:0]  new_end_dw_sel;
  logic [2:0]  new_lcrc_sel;

  always_comb begin
    stp_left       = '0;
    stp_offset     = '0;
    stp_seq        = '0;
    stp_tlp_dw     = '0;
    new_eop        = 1'b0;
    new_end_dw_sel = '0;
    new_lcrc_sel   = '0;
    for (int k = 0; k < 4; k++) begin
      stp_left   |= {8{stp_at[k]}} & new_left[k];
      stp_offset |= {4{stp_at[k]}} & new_offset[k];
      stp_seq    |= {12{stp_at[k]}} & {dw[k][15:12], dw[k][7:0]};
      stp_tlp_dw |= {11{stp_at[k]}} & (stp_length[k] - 11'd2);
    end
    for (int k = 0; k < 3; k++) begin
      new_eop        |= stp_at[k] && new_eop_at[k];
      new_end_dw_sel |= {2{stp_at[k]}} & new_end_dw[k];
      new_lcrc_sel   |= {3{stp_at[k]}} & new_lcrc[k];
    end
  end

  assign new_valid    = |stp_at[2:0];
  assign new_shift[0] = stp_at[0] || stp_at[2];
  assign new_shift[1] = stp_at[1] || stp_at[2];

  // RUNNING TLP
  logic [7:0] shift_wide;
  logic       run_exists;
  logic       run_eop;
  logic       run_next;
  logic [1:0] run_end_dw;
  logic [2:0] run_lcrc_pos;
  logic [7:0] run_left;
  logic [3:0] run_offset;

  assign shift_wide   = {6'd0, tlp_shift};
  assign run_exists   = (tlp_left >= shift_wide + 8'd2);
  assign run_eop      = (tlp_left <= shift_wide + 8'd5);
  assign run_next     = run_eop ? (tlp_left >= 8'd5) : (tlp_shift != 2'd0);
  assign run_end_dw   = tlp_left[1:0] - tlp_shift - 2'd2;
  assign run_lcrc_pos = tlp_left[2:0] - 3'd1;
  assign run_left     = (tlp_left > 8'd4) ? (tlp_left - 8'd4) : 8'd0;

  always_comb begin
    if (tlp_left >= 8'd8) begin
      run_offset = 4'b0000;
    end else if (tlp_left > 8'd4) begin
      run_offset = 4'b0001 << tlp_left[1:0];
    end else begin
      run_offset = 4'b0001;
    end
  end

  // STATE UPDATE
  // The words that follow a reset or a cut can start inside a TLP, so they are
  // dropped without error up to the next ordered-set block.
  always_ff @(posedge clk) begin
    if (!rst_n || rf_cut) begin
      wait_ordered_set <= 1'b1;
    end else if (ordered_set_start) begin
      wait_ordered_set <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rf_cut) begin
      in_block     <= 1'b0;
      tlp_left     <= 8'd0;
      tlp_first    <= 1'b0;
      token_offset <= 4'b0001;
      dllp_half    <= 1'b0;
    end else if (other_start) begin
      in_block     <= 1'b0;
      tlp_left     <= 8'd0;
      tlp_first    <= 1'b0;
      token_offset <= 4'b0001;
      dllp_half    <= 1'b0;
    end else if (scan) begin
      in_block  <= !block_end;
      dllp_half <= sdp_at[3];
      if (stp_found) begin
        tlp_left     <= stp_left;
        tlp_first    <= stp_at[3];
        token_offset <= stp_offset;
      end else begin
        tlp_left     <= run_left;
        tlp_first    <= 1'b0;
        token_offset <= sdp_at[3] ? 4'b0010 : run_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan && stp_found) begin
      tlp_shift <= new_shift;
      fp_seq    <= stp_seq;
      fp_tlp_dw <= stp_tlp_dw;
    end
    if (scan && sdp_at[3]) begin
      dllp_hold <= dw[3][15:0];
    end
  end

  // DLLP SLOTS
  logic        held_done;
  logic [47:0] dllp_held;
  logic [47:0] dllp_at [3];

  assign held_done  = word_ok && !rf_cut && !other_start && dllp_half;
  assign dllp_held  = {dllp_hold, dw[0]};
  assign dllp_at[0] = {dw[0][15:0], dw[1]};
  assign dllp_at[1] = {dw[1][15:0], dw[2]};
  assign dllp_at[2] = {dw[2][15:0], dw[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_dllp0_valid <= 1'b0;
      fp_dllp1_valid <= 1'b0;
    end else begin
      fp_dllp0_valid <= held_done || (|sdp_at[2:0]);
      fp_dllp1_valid <= (held_done && (sdp_at[1] || sdp_at[2])) || (sdp_at[0] && sdp_at[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (held_done) begin
      fp_dllp0_data <= dllp_held;
    end else if (sdp_at[0]) begin
      fp_dllp0_data <= dllp_at[0];
    end else if (sdp_at[1]) begin
      fp_dllp0_data <= dllp_at[1];
    end else begin
      fp_dllp0_data <= dllp_at[2];
    end
    fp_dllp1_data <= sdp_at[1] ? dllp_at[1] : dllp_at[2];
  end

  // STAGE 2 REGISTER
  // A block that cuts a TLP short is reported once, as that TLP's Receiver Error at
  // its last beat, so the faults of the cutting word raise no error of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid     <= 1'b0;
      fp_cut       <= 1'b0;
      fp_run_valid <= 1'b0;
      fp_new_valid <= 1'b0;
      fp_rx_err    <= 1'b0;
    end else begin
      fp_valid     <= word_ok;
      fp_cut       <= (rf_cut && tlp_started) || cut_tlp;
      fp_run_valid <= continuing && run_exists;
      fp_new_valid <= new_valid;
      fp_rx_err    <= (framing_error || bad_sync || lane_mismatch || cut_frame) && !cut_tlp;
    end
  end

  always_ff @(posedge clk) begin
    fp_word         <= rf_word;
    fp_cut_reset    <= rf_cut;
    fp_run_sop      <= tlp_first;
    fp_run_eop      <= run_eop;
    fp_run_next     <= run_next;
    fp_run_shift    <= tlp_shift;
    fp_run_end_dw   <= run_end_dw;
    fp_run_lcrc_pos <= run_lcrc_pos;
    fp_new_eop      <= new_eop;
    fp_new_shift    <= new_shift;
    fp_new_end_dw   <= new_end_dw_sel;
    fp_new_lcrc_pos <= new_lcrc_sel;
  end

endmodule
