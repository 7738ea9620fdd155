module apb_master (
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  int           cycle,
  input  logic [255:0] flags,
  output logic         apb_rst_n = 1'b1,
  output logic         apb_psel = 1'b0,
  output logic         apb_penable = 1'b0,
  output logic         apb_pwrite = 1'b0,
  output logic [11:0]  apb_paddr = '0,
  output logic [31:0]  apb_pwdata = '0,
  output logic [3:0]   apb_pstrb = '0,
  output logic [2:0]   apb_pprot = '0,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic [255:0] flags_out = '0,
  output int           errors = 0,
  output int           accesses = 0,
  output logic         idle = 1'b0
);

  localparam int OP_WAIT = 1;
  localparam int OP_WAITFLAG = 2;
  localparam int OP_FLAG = 3;
  localparam int OP_PAUSE = 5;
  localparam int OP_WR = 20;
  localparam int OP_RD = 21;
  localparam int OP_RSTWR = 22;
  localparam int OP_RDEITHER = 23;
  localparam int TIMEOUT = 2000;

  int   core_reset_cycles = 0;
  logic aligned = 1'b0;

  task automatic fail(string text);
    errors = errors + 1;
    $display("ERROR apb cycle %0d: %s", cycle, text);
  endtask

  always @(posedge apb_clk) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
  end

  // WRITE AT A CORE RESET'S START
  // The setup phase begins at the first point 1 ns after an apb_clk edge once core_rst_n has
  // fallen, and the bench fails the op if that is not within 1 ns of the fall.
  localparam int OP_RESET_WR = 43;

  realtime apb_edge_at = 0.0;

  always @(posedge apb_clk) begin
    apb_edge_at = $realtime;
  end

  task automatic write_at_reset(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input logic slverr_expected);
    realtime fall_at;
    realtime setup_at;
    logic [31:0] rdata;
    logic        slverr;
    logic        completed;

    @(negedge core_rst_n);
    fall_at = $realtime;
    setup_at = apb_edge_at + 1.0;
    if (setup_at <= fall_at) begin
      setup_at = setup_at + 10.0;
    end
    #(setup_at - fall_at);
    if (setup_at - fall_at >= 1.0) begin
      fail($sformatf("write to %03x begins %0.2f ns after core_rst_n fell, not within 1 ns", addr,
                     setup_at - fall_at));
    end
    aligned = 1'b1;
    access(1'b1, addr, data, strb, 0, rdata, slverr, completed);
    if (completed && slverr != slverr_expected) begin
      fail($sformatf("write %08x to %03x begun %0.2f ns into a core reset: PSLVERR %0d, expected %0d",
                     data, addr, setup_at - fall_at, slverr, slverr_expected));
    end
  endtask

  // ONE TRANSFER
  // Signals change 1 ns after the apb_clk edge and PREADY is sampled at the falling edge, so the
  // bench never races the edge that the bridge samples.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [3:0] strb, input int abort_after, output logic [31:0] rdata,
                        output logic slverr, output logic completed);
    int waited;

    if (!aligned) begin
      @(posedge apb_clk);
      #1;
    end
    aligned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'b010;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    while (!completed) begin
      @(negedge apb_clk);
      if (abort_after != 0 && waited == abort_after) begin
        break;
      end
      if (apb_pready) begin
        completed = 1'b1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (!slverr && core_reset_cycles > 3) begin
          fail($sformatf("transfer at %03x completed during core reset", addr));
        end
      end else begin
        waited = waited + 1;
        if (waited > TIMEOUT) begin
          fail($sformatf("transfer at %03x got no PREADY", addr));
          break;
        end
      end
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses = accesses + 1;
  endtask

  // SCRIPT
  initial begin
    string       test;
    string       path;
    string       line;
    int          fd;
    int          n;
    int          thread;
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] rdata;
    logic        slverr;
    logic        completed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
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
      if (thread != 1) begin
        continue;
      end
      case (op)
        OP_WAIT: begin
          while (cycle < int'(a)) begin
            @(posedge apb_clk);
          end
        end
        OP_WAITFLAG: begin
          while (!flags[a[7:0]]) begin
            @(posedge apb_clk);
          end
        end
        OP_PAUSE: begin
          int resume;

          resume = cycle + int'(a);
          while (cycle < resume) begin
            @(posedge apb_clk);
          end
        end
        OP_FLAG: begin
          flags_out[a[7:0]] = 1'b1;
        end
        OP_WR: begin
          access(1'b1, a[11:0], b, c[3:0], 0, rdata, slverr, completed);
          if (completed && d != 2 && slverr != d[0]) begin
            fail($sformatf("write %08x to %03x: PSLVERR %0d, expected %0d", b, a[11:0], slverr,
                           d[0]));
          end
        end
        OP_RD, OP_RDEITHER: begin
          access(1'b0, a[11:0], 32'h0, 4'h0, 0, rdata, slverr, completed);
          if (completed && d != 2 && slverr != d[0]) begin
            fail($sformatf("read of %03x: PSLVERR %0d, expected %0d", a[11:0], slverr, d[0]));
          end else if (completed && op == OP_RD && !(d == 2 && slverr) && (rdata & c) != (b & c)) begin
            fail($sformatf("read of %03x: %08x, expected %08x under mask %08x", a[11:0], rdata,
                           b, c));
          end else if (completed && op == OP_RDEITHER && rdata != b && rdata != c) begin
            fail($sformatf("read of %03x: %08x, expected %08x or %08x", a[11:0], rdata, b, c));
          end
        end
        OP_RESET_WR: write_at_reset(a[11:0], b, c[3:0], d[0]);
        OP_RSTWR: begin
          // The transfer is cut by apb_rst_n in its access phase and the next op starts in the
          // first apb_clk cycle after the release. apb_rst_n is held low for 4 apb_clk cycles,
          // the least that the specification allows.
          fork
            access(1'b1, a[11:0], b, c[3:0], 1, rdata, slverr, completed);
            begin
              repeat (3) @(posedge apb_clk);
              #1;
              apb_rst_n = 1'b0;
              repeat (4) @(posedge apb_clk);
              #1;
              apb_rst_n = 1'b1;
            end
          join
          aligned = 1'b1;
        end
        default: begin
          $display("BENCH FAIL: bad APB op %0d", op);
          $finish;
        end
      endcase
    end
    $fclose(fd);
    idle = 1'b1;
  end

endmodule
