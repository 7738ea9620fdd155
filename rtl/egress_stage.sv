// Egress register of one port with a skid buffer for xb_ready, and the grant and request registers.
module egress_stage (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,

  // from buf_ctrl
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic [1:0]   eg_end_dw,
  input  logic [1:0]   eg_class,
  input  logic         eg_nullify,
  output logic         eg_ready,
  output logic         eg_return,

  // crossbar
  output logic         xb_valid,
  output logic [127:0] xb_data,
  output logic         xb_sop,
  output logic         xb_eop,
  output logic [1:0]   xb_end_dw,
  output logic [1:0]   xb_class,
  output logic         xb_nullify,
  input  logic         xb_ready,
  output logic [2:0]   xb_req,
  input  logic [2:0]   xb_gnt,

  // partition
  input  logic [2:0]   bc_req,
  output logic [2:0]   bc_gnt
);

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [1:0] end_dw;
    logic [1:0] cls;
    logic       nullify;
  } tag_t;

  tag_t         in_tag;
  tag_t         out_tag;
  tag_t         skid_tag;
  logic [127:0] skid_data;
  logic         skid_valid;
  logic         accept;
  logic         advance;

  assign in_tag = {eg_sop, eg_eop, eg_end_dw, eg_class, eg_nullify};

  // xb_ready only steers the output register; buf_ctrl sees the registered skid state
  assign eg_ready = ~skid_valid;
  assign accept = eg_valid & ~skid_valid;
  assign advance = ~xb_valid | xb_ready;

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      xb_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_tag <= '0;
    end else if (advance) begin
      xb_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      out_tag <= skid_valid ? skid_tag : in_tag;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  logic output_clk;
  logic skid_load;
  logic skid_clk;

  assign skid_load = accept & ~advance;

  clk_gate u_output_gate (
    .clk     (core_clk),
    .en      (advance),
    .test_en (scan_mode),
    .gclk    (output_clk)
  );

  clk_gate u_skid_gate (
    .clk     (core_clk),
    .en      (skid_load),
    .test_en (scan_mode),
    .gclk    (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    xb_data <= skid_valid ? skid_data : eg_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= eg_data;
    skid_tag <= in_tag;
  end

  assign xb_sop = out_tag.sop;
  assign xb_eop = out_tag.eop;
  assign xb_end_dw = out_tag.end_dw;
  assign xb_class = out_tag.cls;
  assign xb_nullify = out_tag.nullify;

  // TAKE OF A LAST BEAT
  assign eg_return = xb_valid & xb_ready & out_tag.eop;

  // GRANT AND REQUEST REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_gnt <= '0;
      xb_req <= '0;
    end else begin
      bc_gnt <= xb_gnt;
      xb_req <= bc_req;
    end
  end

endmodule
