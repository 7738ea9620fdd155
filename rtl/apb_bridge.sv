// APB4 slave on apb_clk that hands each transfer to the core_clk register bus by toggle handshake.
module apb_bridge (
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_rst_n,          // synchronous to apb_clk
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,          // word aligned, [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,         // synchronous to core_clk
  output logic        req_valid,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  logic        req_toggle;                // apb_clk
  logic        ack_toggle;                // core_clk
  logic        req_toggle_core;
  logic        ack_toggle_apb;
  logic        core_rst_n_apb;

  // held request, changed only at a flip of req_toggle
  logic        held_live;                 // 0 for the flip forced at power-up
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;

  // held response, changed only at a flip of ack_toggle
  logic [31:0] held_rdata;
  logic        held_err;

  // SYNCHRONIZERS

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (req_toggle_core)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_toggle_apb)
  );

  sync_2ff #(.WIDTH(1)) u_core_rst_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_apb)
  );

  // APB TRANSFER

  logic       agree;
  logic       busy;
  logic       start;
  logic       finish;
  logic       retry;
  logic       ending;
  logic       force_low;
  logic [2:0] fresh;
  logic       retry_due;

  assign agree = (req_toggle == ack_toggle_apb);
  assign start = apb_rst_n && apb_psel && apb_penable && !apb_pready && !busy && core_rst_n_apb && agree;
  assign finish = busy && core_rst_n_apb && agree;
  assign retry = finish && held_err && retry_due;
  assign ending = finish && !retry;
  assign force_low = !apb_rst_n && !core_rst_n_apb;

  // apb_rst_n alone holds the toggle, so an access already with the core finishes there
  // before the next one starts. With the core reset seen as well the toggle is forced to 0,
  // and the core may already be out of reset when that flip arrives, so the flip carries
  // held_live low and the core acknowledges it without an access.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (force_low)
        req_toggle <= 1'b0;
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= ending;
      apb_pslverr <= ending && held_err;

      if (start || retry)
        req_toggle <= ~req_toggle;

      if (start)
        busy <= 1'b1;
      else if (ending)
        busy <= 1'b0;

      if (ending)
        apb_prdata <= held_rdata;
    end
  end

  // RETRY AFTER A LATE-SEEN CORE RESET
  // This side sees the core reset up to three edges late, so a transfer it has just sent
  // may have met the reset before the core took it. When the core reset is seen within
  // those edges and the core answers with an error, the held request is sent once more
  // after the release. The reset has cleared anything the first attempt wrote.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      fresh <= 3'd0;
      retry_due <= 1'b0;
    end else if (start || retry) begin
      fresh <= 3'b111;
      retry_due <= 1'b0;
    end else begin
      fresh <= {fresh[1:0], 1'b0};
      if (fresh[2] && !core_rst_n_apb)
        retry_due <= 1'b1;
    end
  end

  // The core reads these while the toggles differ, so they change only in the cycle that
  // flips req_toggle and stay put through apb_rst_n.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      held_live <= 1'b1;
      held_write <= apb_pwrite;
      held_addr <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
      held_strb <= apb_pwrite ? apb_pstrb : 4'd0;
    end else if (force_low && req_toggle) begin
      held_live <= 1'b0;
    end
  end

  // CORE REQUEST

  logic toggled;
  logic capture;
  logic captured;
  logic core_busy;
  logic request_live;

  assign toggled = (req_toggle_core != ack_toggle);
  assign capture = !core_busy && toggled;

  // The held request is loaded first and judged a cycle later from the core's own copy,
  // so no APB register steers core control directly.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      request_live <= held_live;
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
      req_strb <= held_strb;
    end
  end

  // In core reset the toggle follows the APB side, so no access repeats after release.
  // An access caught in flight is answered with an error.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_toggle <= req_toggle_core;
      core_busy <= 1'b0;
      captured <= 1'b0;
      req_valid <= 1'b0;
      if (toggled) begin
        held_rdata <= 32'd0;
        held_err <= 1'b1;
      end
    end else begin
      captured <= capture;
      req_valid <= captured && request_live;

      if (capture)
        core_busy <= 1'b1;

      if (captured && !request_live) begin
        ack_toggle <= ~ack_toggle;
        core_busy <= 1'b0;
      end

      if (core_busy && rsp_valid) begin
        held_rdata <= rsp_rdata;
        held_err <= rsp_err;
        ack_toggle <= ~ack_toggle;
        core_busy <= 1'b0;
      end
    end
  end

endmodule
