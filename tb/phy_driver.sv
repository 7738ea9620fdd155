module phy_driver #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         start,
  input  int           cycle,
  input  logic [255:0] flags,
  input  logic [2:0]   fc_known,
  input  logic [23:0]  fc_hdr,
  input  logic [35:0]  fc_data,
  output logic [127:0] phy_data = '0,
  output logic [3:0]   phy_valid = '0,
  output logic [3:0]   phy_block_start = '0,
  output logic [7:0]   phy_sync_hdr = '0,
  output logic         phy_link_up = 1'b0,
  output logic         rx_rst_n,
  output logic         done = 1'b0,
  output logic [11:0]  stamp_tag = '0,
  output int           stamp_cycle = 0,
  output logic [11:0]  end_tag = '0,
  output int           end_cycle = 0
);

  localparam int DEPTH = 16384;
  localparam int MAX_VALID_RUN = 64;
  localparam logic [3:0] E_WORD = 4'd0;
  localparam logic [3:0] E_GATE = 4'd1;
  localparam logic [3:0] E_RX_RESET = 4'd2;
  localparam logic [3:0] E_WAIT = 4'd3;
  localparam logic [3:0] E_END = 4'd4;

  logic [175:0] stream [DEPTH];
  int           index = 0;
  int           idle_words = 0;
  logic [11:0]  launched_tag = '0;
  logic [11:0]  launched_end = '0;
  logic         reset_level = 1'b0;
  int           block_word = 0;
  int           valid_run = 0;

  // LOAD
  initial begin
    string test;
    string path;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    path = $sformatf("tests/cases/%s/phy_%0d.hex", test, PORT);
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = {E_END, 172'd0};
    end
    $readmemh(path, stream);
    if (stream[0][175:172] == E_END) begin
      $display("BENCH FAIL port %0d: no PHY stream in %s", PORT, path);
      $finish;
    end
  end

  function automatic logic gate_open(logic [59:0] need, logic [2:0] mask);
    logic open;

    open = 1'b1;
    for (int c = 0; c < 3; c++) begin
      logic [7:0]  hdr_room;
      logic [11:0] data_room;

      hdr_room = fc_hdr[8*c +: 8] - need[20*c +: 8];
      data_room = fc_data[12*c +: 12] - need[20*c + 8 +: 12];
      if (mask[c] && (!fc_known[c] || hdr_room[7] || data_room[11])) begin
        open = 1'b0;
      end
    end
    return open;
  endfunction

  // IDLE WORDS
  // Idle words go out four at a time from the current block position, so the words of the stream
  // that follow keep their place in the 128b/130b blocks.
  task automatic drive_idle();
    phy_data <= '0;
    phy_valid <= 4'hF;
    phy_block_start <= (block_word == 0) ? 4'hF : 4'h0;
    phy_sync_hdr <= 8'hAA;
    idle_words = idle_words - 1;
    block_word = (block_word + 1) % 4;
    launched_tag <= '0;
    launched_end <= '0;
  endtask

  task automatic drive_gap();
    phy_valid <= 4'h0;
    phy_block_start <= 4'h0;
    launched_tag <= '0;
    launched_end <= '0;
  endtask

  // STREAM
  assign rx_rst_n = start & reset_level;

  always @(posedge rx_clk) begin
    logic         driven;
    logic [175:0] entry;

    if (launched_tag != 0) begin
      stamp_tag <= launched_tag;
      stamp_cycle <= cycle;
    end
    if (launched_end != 0) begin
      end_tag <= launched_end;
      end_cycle <= cycle;
    end

    // A stream that opens with an rx reset holds it from the start.
    if (!start) begin
      phy_valid <= '0;
      reset_level <= !(stream[0][175:172] == E_RX_RESET && !stream[0][0]);
    end else if (valid_run >= MAX_VALID_RUN) begin
      drive_gap();
      valid_run = 0;
    end else if (idle_words != 0) begin
      drive_idle();
      valid_run = valid_run + 1;
    end else begin
      driven = 1'b0;
      while (!driven) begin
        entry = stream[index];
        case (entry[175:172])
          E_WORD: begin
            phy_data <= entry[127:0];
            phy_valid <= entry[131:128];
            phy_block_start <= entry[135:132];
            phy_sync_hdr <= entry[143:136];
            phy_link_up <= entry[144];
            launched_end <= entry[156:145];
            launched_tag <= entry[171:160];
            if (entry[128]) begin
              block_word = entry[132] ? 1 : (block_word + 1) % 4;
              valid_run = valid_run + 1;
            end else begin
              valid_run = 0;
            end
            index = index + 1;
            driven = 1'b1;
          end
          // A closed credit gate or a wait sends idle words, as a partner without credits does.
          E_GATE: begin
            if (gate_open(entry[59:0], entry[62:60])) begin
              index = index + 1;
            end else begin
              idle_words = 4;
              drive_idle();
              valid_run = valid_run + 1;
              driven = 1'b1;
            end
          end
          E_RX_RESET: begin
            reset_level <= entry[0];
            index = index + 1;
          end
          E_WAIT: begin
            if (cycle >= int'(entry[31:0]) && (entry[39:32] == 0 || flags[entry[39:32]])) begin
              index = index + 1;
            end else begin
              idle_words = 4;
              drive_idle();
              valid_run = valid_run + 1;
              driven = 1'b1;
            end
          end
          default: begin
            done <= 1'b1;
            idle_words = 4;
            drive_idle();
            valid_run = valid_run + 1;
            driven = 1'b1;
          end
        endcase
      end
    end
  end

endmodule
