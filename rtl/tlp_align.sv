// TLP alignment, stage 3: strips STP and LCRC and moves header DW0 to beat DW0.
module tlp_align (
  input  logic         clk,
  input  logic         rst_n,

  // stage 2 word and beat marks
  input  logic         fp_valid,
  input  logic [127:0] fp_word,
  input  logic         fp_cut,
  input  logic         fp_cut_reset,
  input  logic         fp_run_valid,
  input  logic         fp_run_sop,
  input  logic         fp_run_eop,
  input  logic         fp_run_next,
  input  logic [1:0]   fp_run_shift,
  input  logic [1:0]   fp_run_end_dw,
  input  logic [2:0]   fp_run_lcrc_pos,
  input  logic         fp_new_valid,
  input  logic         fp_new_eop,
  input  logic [1:0]   fp_new_shift,
  input  logic [1:0]   fp_new_end_dw,
  input  logic [2:0]   fp_new_lcrc_pos,
  input  logic [11:0]  fp_seq,
  input  logic [10:0]  fp_tlp_dw,

  // look-ahead, stage 1
  input  logic         fp_next_ok,
  input  logic [127:0] rf_word,

  // aligned beats, first and second of the cycle
  output logic         ta0_valid,
  output logic [127:0] ta0_data,
  output logic         ta0_sop,
  output logic         ta0_eop,
  output logic [1:0]   ta0_end_dw,
  output logic [11:0]  ta0_seq,
  output logic [10:0]  ta0_tlp_dw,
  output logic [31:0]  ta0_lcrc,
  output logic         ta0_trunc,
  output logic         ta0_trunc_reset,
  output logic         ta1_valid,
  output logic [127:0] ta1_data,
  output logic         ta1_sop,
  output logic         ta1_eop,
  output logic [1:0]   ta1_end_dw,
  output logic [11:0]  ta1_seq,
  output logic [10:0]  ta1_tlp_dw,
  output logic [31:0]  ta1_lcrc
);

  // PENDING BEAT
  // A beat whose tail or LCRC lies in a word that was not yet read waits here
  // with its own word, and completes in the cycle that word reaches the
  // look-ahead. Stage 2 holds no word then, so slot 1 only ever takes a first
  // beat behind a last beat of the same word.
  logic         pend_valid;
  logic [127:0] pend_word;
  logic         pend_sop;
  logic         pend_eop;
  logic [1:0]   pend_shift;
  logic [1:0]   pend_end_dw;
  logic [2:0]   pend_lcrc_pos;
  logic [11:0]  pend_seq;
  logic [10:0]  pend_tlp_dw;

  // BEAT SOURCES
  logic hold;                            // slot 0 is the pending beat or the cut
  logic lead;                            // pending beat completes, or a cut closes the TLP
  logic run_go;
  logic new_go;
  logic run_wait;
  logic new_wait;

  assign hold     = pend_valid || fp_cut;
  assign lead     = fp_cut || (pend_valid && fp_next_ok);
  assign run_go   = fp_run_valid && (!fp_run_next || fp_next_ok);
  assign new_go   = fp_new_valid && fp_next_ok;
  assign run_wait = fp_run_valid && fp_run_next && !fp_next_ok;
  assign new_wait = fp_new_valid && !fp_next_ok;

  // SLOT SELECTS
  // The data selects use only registered marks, and the look-ahead qualifier only
  // gates the valid bits, to keep it off the wide muxes.
  logic [255:0] window0;
  logic [255:0] window1;
  logic [1:0]   shift0;
  logic [2:0]   lcrc_pos0;

  assign window0 = {rf_word, hold ? pend_word : fp_word};
  assign window1 = {rf_word, fp_word};

  always_comb begin
    if (hold) begin
      shift0    = pend_shift;
      lcrc_pos0 = pend_lcrc_pos;
    end else if (fp_run_valid) begin
      shift0    = fp_run_shift;
      lcrc_pos0 = fp_run_lcrc_pos;
    end else begin
      shift0    = fp_new_shift;
      lcrc_pos0 = fp_new_lcrc_pos;
    end
  end

  // DW SHIFT
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ta0_data[32*j +: 32] = window0[32*(j + 32'(shift0)) +: 32];
      ta1_data[32*j +: 32] = window1[32*(j + 32'(fp_new_shift)) +: 32];
    end
  end

  assign ta0_lcrc = window0[32*lcrc_pos0 +: 32];
  assign ta1_lcrc = window1[32*fp_new_lcrc_pos +: 32];

  // SLOT 0
  assign ta0_valid = lead || run_go || new_go;

  always_comb begin
    if (hold) begin
      ta0_sop    = pend_valid && pend_sop;
      ta0_eop    = pend_eop || fp_cut;
      ta0_end_dw = pend_end_dw;
      ta0_seq    = pend_seq;
      ta0_tlp_dw = pend_tlp_dw;
    end else if (fp_run_valid) begin
      ta0_sop    = fp_run_sop;
      ta0_eop    = fp_run_eop;
      ta0_end_dw = fp_run_end_dw;
      ta0_seq    = fp_seq;
      ta0_tlp_dw = fp_tlp_dw;
    end else begin
      ta0_sop    = 1'b1;
      ta0_eop    = fp_new_eop;
      ta0_end_dw = fp_new_end_dw;
      ta0_seq    = fp_seq;
      ta0_tlp_dw = fp_tlp_dw;
    end
  end

  assign ta0_trunc       = fp_cut;
  assign ta0_trunc_reset = fp_cut && fp_cut_reset;

  // SLOT 1
  // Only a first beat that follows the running TLP's last beat in one word
  // takes the second slot.
  assign ta1_valid  = run_go && new_go;
  assign ta1_sop    = 1'b1;
  assign ta1_eop    = fp_new_eop;
  assign ta1_end_dw = fp_new_end_dw;
  assign ta1_seq    = fp_seq;
  assign ta1_tlp_dw = fp_tlp_dw;

  // PENDING UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || fp_cut) begin
      pend_valid <= 1'b0;
    end else if (fp_valid || fp_next_ok) begin
      pend_valid <= run_wait || new_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_valid && run_wait) begin
      pend_word     <= fp_word;
      pend_sop      <= fp_run_sop;
      pend_eop      <= fp_run_eop;
      pend_shift    <= fp_run_shift;
      pend_end_dw   <= fp_run_end_dw;
      pend_lcrc_pos <= fp_run_lcrc_pos;
      pend_seq      <= fp_seq;
      pend_tlp_dw   <= fp_tlp_dw;
    end else if (fp_valid && new_wait) begin
      pend_word     <= fp_word;
      pend_sop      <= 1'b1;
      pend_eop      <= fp_new_eop;
      pend_shift    <= fp_new_shift;
      pend_end_dw   <= fp_new_end_dw;
      pend_lcrc_pos <= fp_new_lcrc_pos;
      pend_seq      <= fp_seq;
      pend_tlp_dw   <= fp_tlp_dw;
    end
  end

endmodule
