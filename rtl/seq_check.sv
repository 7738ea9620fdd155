// Sequence check and forward gate of aligned TLP beats, stages 4 and 5.
module seq_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ab_valid,
  input  logic [127:0] ab_data,
  input  logic         ab_sop,
  input  logic         ab_eop,
  input  logic [1:0]   ab_end_dw,
  input  logic [11:0]  ab_seq,
  input  logic         ab_trunc,
  input  logic         ab_trunc_reset,

  input  logic         lc_good,
  input  logic         lc_nullified,
  input  logic         td_malformed,
  input  logic         td_overflow,
  input  logic [11:0]  next_rcv_seq,

  output logic         sc_accept,     // stage 5: the Data Link Layer accepts the TLP
  output logic         sc_consume,    // stage 5: a forwarded TLP ends good, credits taken

  output logic         cs_valid,
  output logic [127:0] cs_data,
  output logic         cs_sop,
  output logic         cs_eop,
  output logic [1:0]   cs_end_dw,
  output logic         cs_bad,

  output logic         ev_sop,
  output logic [127:0] ev_header,
  output logic         ev_eop,
  output logic         ev_lcrc_bad,
  output logic         ev_nullified,
  output logic         ev_trunc_framing,
  output logic         ev_trunc_reset,
  output logic         ev_seq_dup,
  output logic         ev_seq_ooo,
  output logic         ev_overflow,
  output logic         ev_malformed
);

  // STAGE 4 REGISTERS
  logic         valid_s4;
  logic         sop_s4;
  logic         eop_s4;
  logic [1:0]   end_dw_s4;
  logic         trunc_s4;
  logic         trunc_reset_s4;
  logic [11:0]  seq_s4;
  logic [127:0] data_s4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_s4 <= 1'b0;
    else
      valid_s4 <= ab_valid;
  end

  always_ff @(posedge clk) begin
    if (ab_valid) begin
      sop_s4 <= ab_sop;
      eop_s4 <= ab_eop;
      end_dw_s4 <= ab_end_dw;
      trunc_s4 <= ab_trunc;
      trunc_reset_s4 <= ab_trunc_reset;
      data_s4 <= ab_data;
    end
    if (ab_valid && ab_sop)
      seq_s4 <= ab_seq;
  end

  // SEQUENCE COMPARE
  // Only the equal compare feeds the forward select. Duplicate and out of sequence
  // are needed at the last beat and stay off that path.
  logic        seq_equal;
  logic [11:0] seq_distance;
  logic        seq_duplicate;

  assign seq_equal = (seq_s4 == next_rcv_seq);
  assign seq_distance = next_rcv_seq - seq_s4;
  assign seq_duplicate = !seq_equal && (seq_distance <= 12'd2048);

  // TLP FLAGS
  // Decided on the first beat and held to the last. A one-beat TLP uses them directly.
  logic equal_held;
  logic duplicate_held;
  logic malformed_held;
  logic overflow_held;
  logic equal;
  logic duplicate;
  logic malformed;
  logic overflow;
  logic forward;
  logic last;

  // The equal flag is cleared at every last beat. A TLP cut right after its STP token
  // arrives as a last beat with no first beat, which must then forward nothing.
  always_ff @(posedge clk) begin
    if (!rst_n || last) begin
      equal_held <= 1'b0;
    end else if (valid_s4 && sop_s4) begin
      equal_held <= seq_equal;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_held <= 1'b0;
      malformed_held <= 1'b0;
      overflow_held <= 1'b0;
    end else if (valid_s4 && sop_s4) begin
      duplicate_held <= seq_duplicate;
      malformed_held <= td_malformed;
      overflow_held <= td_overflow;
    end
  end

  always_comb begin
    if (sop_s4) begin
      equal = seq_equal;
      duplicate = seq_duplicate;
      malformed = td_malformed;
      overflow = td_overflow;
    end else begin
      equal = equal_held;
      duplicate = duplicate_held;
      malformed = malformed_held;
      overflow = overflow_held;
    end
  end

  assign forward = equal && !malformed && !overflow;

  // VERDICT
  logic passed;

  assign last = valid_s4 && eop_s4;
  assign passed = !trunc_s4 && lc_good;

  assign sc_accept = last && passed && equal;
  assign sc_consume = last && passed && forward;

  // STAGE 5: CHECKED STREAM
  // The data register loads every beat and also serves as ev_header, so only the
  // flags see the forward decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
      cs_sop <= 1'b0;
      cs_eop <= 1'b0;
    end else begin
      cs_valid <= valid_s4 && forward;
      cs_sop <= valid_s4 && sop_s4 && forward;
      cs_eop <= last && forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_end_dw <= 2'd0;
      cs_bad <= 1'b0;
    end else if (valid_s4) begin
      cs_end_dw <= end_dw_s4;
      cs_bad <= eop_s4 && !passed;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s4)
      cs_data <= data_s4;
  end

  assign ev_header = cs_data;

  // STAGE 5: EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sop <= 1'b0;
      ev_eop <= 1'b0;
      ev_lcrc_bad <= 1'b0;
      ev_nullified <= 1'b0;
      ev_trunc_framing <= 1'b0;
      ev_trunc_reset <= 1'b0;
      ev_seq_dup <= 1'b0;
      ev_seq_ooo <= 1'b0;
      ev_overflow <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      ev_sop <= valid_s4 && sop_s4;
      ev_eop <= last;
      ev_lcrc_bad <= last && !trunc_s4 && !lc_good && !lc_nullified;
      ev_nullified <= last && !trunc_s4 && lc_nullified;
      ev_trunc_framing <= last && trunc_s4 && !trunc_reset_s4;
      ev_trunc_reset <= last && trunc_s4 && trunc_reset_s4;
      ev_seq_dup <= last && duplicate;
      ev_seq_ooo <= last && !equal && !duplicate;
      ev_overflow <= last && overflow;
      ev_malformed <= last && malformed;
    end
  end

endmodule
