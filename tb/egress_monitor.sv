module egress_monitor #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int           cycle,
  // egress
  input  logic [127:0] xb_data,
  input  logic         xb_valid,
  input  logic         xb_sop,
  input  logic         xb_eop,
  input  logic         xb_nullify,
  input  logic [1:0]   xb_end_dw,
  input  logic [1:0]   xb_class,
  output logic         xb_ready = 1'b0,
  output logic [2:0]   xb_gnt = '0,
  input  logic [2:0]   xb_req,
  // transmitter requests
  input  logic         tx_ack,
  input  logic         tx_nak,
  input  logic [11:0]  tx_ack_seq,
  input  logic         tx_fc_valid,
  input  logic [1:0]   tx_fc_class,
  input  logic [7:0]   tx_fc_hdr,
  input  logic [11:0]  tx_fc_data,
  input  logic         tx_dllp0_valid,
  input  logic [47:0]  tx_dllp0_data,
  input  logic         tx_dllp1_valid,
  input  logic [47:0]  tx_dllp1_data,
  // bench
  input  logic         phy_link_up,
  input  logic         rx_rst_n,
  input  logic [11:0]  stamp_tag,
  input  int           stamp_cycle,
  input  logic [11:0]  end_tag,
  input  int           end_cycle,
  input  logic [1:0]   ready_mode,
  input  logic [5:0]   gnt_mode,
  input  logic         order_mode,
  input  logic         back_to_back,
  input  logic [2:0]   back_classes,
  input  logic         back_at_once,
  input  logic         window,
  input  logic         final_check,
  input  int           pulse_count,
  input  logic [1:0]   pulse_class,
  input  logic [11:0]  pulse_tag,
  input  int           pulse_delay,
  output int           window_short = 0,
  output int           window_idle = 0,
  output logic [2:0]   fc_known = '1,
  output logic [23:0]  fc_hdr = '0,
  output logic [35:0]  fc_data = '0,
  output logic [2:0]   msg_expect = '0,
  output logic         pending,
  output int           errors = 0,
  output int           window_beats = 0
);

  localparam int MAX_TLPS = 2048;
  localparam int MAX_LIST = 8192;
  localparam int GRANT_BEATS = 36;
  localparam int GRANT_IDLE = 8;
  localparam int RECEIVE_CYCLES = 13;    // capture to xb_ pins, the cut-through bound
  localparam int ACK_ALLOWANCE = 20;     // capture of the last word to tx_ack, timer aside
  localparam int GAP_REPORTS = 12;

  // egress expectation codes
  localparam int GOOD = 0;
  localparam int NULL_FULL = 1;
  localparam int OPT_NULL_FULL = 2;
  localparam int OPT_NULL_TRUNC = 3;
  localparam int OPT_GOOD = 4;
  localparam int NULL_TRUNC = 5;

  // EXPECTED RESULTS
  int          x_flags [3][MAX_TLPS];
  int          x_beats [3][MAX_TLPS];
  logic [1:0]  x_end [3][MAX_TLPS];
  logic [31:0] x_dw [3][MAX_TLPS][4];
  logic [31:0] x_hash [3][MAX_TLPS];
  int          x_pbefore [3][MAX_TLPS];
  int          x_tag [3][MAX_TLPS];
  int          x_arrival [3][MAX_TLPS];
  int          x_bound [3][MAX_TLPS];
  int          tlp_count [3] = '{0, 0, 0};
  int          head [3] = '{0, 0, 0};
  logic [47:0] x_dllp [MAX_LIST];
  logic [11:0] x_nak [MAX_LIST];
  logic [11:0] x_ack [MAX_LIST];
  logic [11:0] x_ack_tag [MAX_LIST];
  logic [11:0] x_dup_tag [MAX_LIST];
  int          x_dup_index [MAX_LIST];
  int          dup_count = 0;
  logic        dup_end [4096] = '{default: 1'b0};
  int          ack_timer = 256;
  int          dllp_count = 0;
  int          nak_count = 0;
  int          ack_count = 0;
  logic        has_last = 1'b0;
  logic [11:0] x_last;
  logic [7:0]  x_fc_hdr [3] = '{default: '0};
  logic [11:0] x_fc_data [3] = '{default: '0};
  logic        x_fc_any [3] = '{default: 1'b0};
  logic [23:0] adv_hdr = '0;
  logic [35:0] adv_data = '0;
  int          must_total = 0;

  // OBSERVED STATE
  int          must_done = 0;
  int          dllp_ptr = 0;
  int          nak_ptr = 0;
  int          ack_ptr = 0;
  logic        acknak_seen = 1'b0;
  logic [11:0] last_acknak = '0;
  logic        fc_seen [3] = '{default: 1'b0};
  logic [7:0]  fc_last_hdr [3] = '{default: '0};
  logic [11:0] fc_last_data [3] = '{default: '0};
  logic        fc_accept = 1'b1;
  logic        link_q = 1'b0;
  logic        in_tlp = 1'b0;
  int          tlp_class;
  int          tlp_index;
  int          tlp_beats;
  logic [31:0] tlp_hash;
  int          beats_since_gnt [3] = '{0, 0, 0};
  int          idle_since_gnt [3] = '{0, 0, 0};
  int          stamp_at [4096] = '{default: 0};
  logic        stamp_seen [4096] = '{default: 1'b0};
  logic [11:0] stamp_last = '0;
  int          end_at [4096] = '{default: 0};
  logic        end_seen [4096] = '{default: 1'b0};
  logic [11:0] end_last = '0;
  int          dup_ptr = 0;
  int          ack_floor = 0;
  int          ack_late_index = -1;
  int          dup_late_index = -1;
  int          dup_delay_max = 0;
  int          dup_unanswered = 0;
  logic        repeat_known = 1'b0;
  logic [11:0] repeat_seq = '0;
  int          gap_length = 0;
  int          gap_after_class = -1;
  int          gap_after_beats = 0;
  logic        gap_inside = 1'b0;
  int          gap_reports = 0;
  int          gap_between [3][3] = '{default: '{0, 0, 0}};
  int          gap_within [3] = '{0, 0, 0};
  int          gap_kinds [string];
  int          region_beats [3] = '{0, 0, 0};
  int          tlp_parity;
  int          latency_max = 0;
  int          latency_count = 0;
  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic [135:0] prev_beat = '0;
  logic        checked = 1'b0;

  function automatic logic optional(int flags);
    return flags == OPT_NULL_FULL || flags == OPT_NULL_TRUNC || flags == OPT_GOOD;
  endfunction

  function automatic logic nullified(int flags);
    return flags != GOOD && flags != OPT_GOOD;
  endfunction

  function automatic logic [31:0] fold(logic [31:0] hash, logic [31:0] dw);
    return (hash ^ dw) * 32'h01000193;
  endfunction

  task automatic fail(string text);
    errors = errors + 1;
    $display("ERROR port %0d cycle %0d: %s", PORT, cycle, text);
  endtask

  // LOAD
  initial begin
    string       test;
    string       path;
    string       line;
    int          fd;
    int          n;
    logic [63:0] f [14];

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    path = $sformatf("tests/cases/%s/expect_%0d.txt", test, PORT);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL port %0d: cannot open %s", PORT, path);
      $finish;
    end
    n = $fgets(line, fd);
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3],
                  f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13]);
      if (n != 14) begin
        break;
      end
      case (int'(f[0]))
        1: begin
          int c;
          int i;

          c = int'(f[1]);
          i = tlp_count[c];
          x_flags[c][i] = int'(f[2]);
          x_beats[c][i] = int'(f[3]);
          x_end[c][i] = f[4][1:0];
          for (int k = 0; k < 4; k++) begin
            x_dw[c][i][k] = f[5 + k][31:0];
          end
          x_hash[c][i] = f[9][31:0];
          x_pbefore[c][i] = int'(f[10]);
          x_tag[c][i] = int'(f[11]);
          x_arrival[c][i] = int'(f[12]);
          x_bound[c][i] = int'(f[13]);
          tlp_count[c] = i + 1;
          if (!optional(x_flags[c][i])) begin
            must_total = must_total + 1;
          end
        end
        2: begin
          x_dllp[dllp_count] = f[1][47:0];
          dllp_count = dllp_count + 1;
        end
        3: begin
          x_nak[nak_count] = f[1][11:0];
          nak_count = nak_count + 1;
        end
        4: begin
          x_ack[ack_count] = f[1][11:0];
          x_ack_tag[ack_count] = f[2][11:0];
          ack_count = ack_count + 1;
        end
        5: begin
          has_last = 1'b1;
          x_last = f[1][11:0];
        end
        6: begin
          x_fc_hdr[int'(f[1])] = f[2][7:0];
          x_fc_data[int'(f[1])] = f[3][11:0];
          x_fc_any[int'(f[1])] = f[4][0];
        end
        7: begin
          msg_expect[int'(f[1])] = 1'b1;
        end
        8: begin
          adv_hdr[8*int'(f[1]) +: 8] = f[2][7:0];
          adv_data[12*int'(f[1]) +: 12] = f[3][11:0];
        end
        9: begin
          x_dup_tag[dup_count] = f[1][11:0];
          x_dup_index[dup_count] = int'(f[2]);
          dup_count = dup_count + 1;
        end
        10: begin
          ack_timer = int'(f[1]);
        end
        11: begin
          dup_end[int'(f[1][11:0])] = 1'b1;
        end
        default: begin
          $display("BENCH FAIL port %0d: bad record in %s", PORT, path);
          $finish;
        end
      endcase
    end
    $fclose(fd);
    fc_hdr = adv_hdr;
    fc_data = adv_data;
  end

  assign pending = must_done < must_total || in_tlp;

  // GRANTS, REQUESTS AND ORDER
  localparam int START_EDGES = 2;        // last high grant edge to the first beat it started
  localparam int STALL_EDGES = 4;        // idle edges allowed with a granted stored TLP waiting
  localparam int REQUEST_SETTLE = 40;    // STP capture to the request it moves, align_buf full
  localparam int STORED_CYCLES = 40;     // capture of the last word to its beat in the buffer
  localparam int FAULT_LINES = 6;
  localparam int FLIGHT_NONE = 0;
  localparam int FLIGHT_OPEN = 1;
  localparam int FLIGHT_KEPT = 2;
  localparam int FLIGHT_ENDED = 3;

  logic        gnt_prev [3] = '{default: 1'b0};
  int          gnt_rise [3] = '{default: 0};
  int          gnt_fall = 0;                // last edge at which any grant was seen falling
  int          gnt_high_at [3] = '{default: -1};
  logic        fall_active [3] = '{default: 1'b0};
  int          fall_edge [3] = '{default: 0};
  int          fall_flight [3] = '{default: FLIGHT_NONE};
  int          fall_starts [3] = '{default: 0};
  logic        open_prev = 1'b0;
  int          end_edge = -1;
  int          reset_at = 0;
  int          posted_left_at [MAX_TLPS] = '{default: -1};
  int          req_high_told [3] = '{default: -1};
  int          req_low_told [3] = '{default: -1};
  int          late_starts = 0;
  int          extra_starts = 0;
  int          stored_idle = 0;
  int          stored_idle_told = -1;
  int          pulses_fired = 0;
  int          stall_edges = 0;
  int          stall_told = -1;

  // The first fault of a kind fails the run, the next few are listed and the rest counted.
  task automatic violation(inout int total, input string text);
    if (total == 0) begin
      fail(text);
    end else if (total < FAULT_LINES) begin
      $display("port %0d cycle %0d: %s", PORT, cycle, text);
    end
    total = total + 1;
  endtask

  function automatic int first_must(int c, int i);
    while (i < tlp_count[c] && optional(x_flags[c][i])) begin
      i = i + 1;
    end
    return i;
  endfunction

  // COMMITMENTS AFTER A GRANT FALLS
  // After xb_gnt[c] falls, the TLP in flight ends and at most one more TLP of class c follows. Its
  // first beat appears within START_EDGES edges of the grant's last high edge, or right behind
  // the TLP in flight then. A TLP counts as in flight when its first beat was on the pins at that
  // edge and its last beat is taken two or more edges later. A TLP whose last beat leaves at the
  // next edge does not count, whether or not its first beat was on the pins, since its take may
  // already have let the next start follow.
  task automatic grant_step();
    for (int c = 0; c < 3; c++) begin
      if (xb_gnt[c]) begin
        if (!gnt_prev[c]) begin
          gnt_rise[c] = cycle;
        end
        gnt_high_at[c] = cycle;
        fall_active[c] = 1'b0;
      end else if (gnt_prev[c]) begin
        gnt_fall = cycle;
        fall_active[c] = 1'b1;
        fall_edge[c] = cycle - 1;
        fall_flight[c] = open_prev ? FLIGHT_OPEN : FLIGHT_NONE;
        fall_starts[c] = 0;
      end
      gnt_prev[c] = xb_gnt[c];
    end
  endtask

  task automatic committed_start();
    for (int c = 0; c < 3; c++) begin
      if (fall_active[c]) begin
        int   edges;
        int   allowed;
        logic behind;

        fall_starts[c] = fall_starts[c] + 1;
        edges = cycle - 1 - fall_edge[c];
        allowed = fall_flight[c] == FLIGHT_KEPT ? 1 : 2;
        behind = end_edge == cycle - 1;
        if (int'(xb_class) == c && fall_starts[c] > allowed) begin
          string flight;

          flight = fall_flight[c] == FLIGHT_KEPT ? "behind the TLP in flight then" : "with no TLP in flight then";
          violation(extra_starts, $sformatf("class %0d TLP (header %08x) starts as TLP %0d since xb_gnt[%0d] was last high at cycle %0d, %s; one more TLP of the class may follow",
                                            c, xb_data[31:0], fall_starts[c], c, fall_edge[c], flight));
          fall_active[c] = 1'b0;
        end else if (int'(xb_class) == c && edges > START_EDGES && !behind) begin
          violation(late_starts, $sformatf("class %0d TLP (header %08x) first beat %0d edges after xb_gnt[%0d] was last high at cycle %0d, not within %0d and not right behind the TLP in flight then",
                                           c, xb_data[31:0], edges, c, fall_edge[c], START_EDGES));
        end
      end
    end
  endtask

  task automatic committed_end();
    for (int c = 0; c < 3; c++) begin
      if (fall_active[c] && fall_flight[c] == FLIGHT_OPEN) begin
        fall_flight[c] = cycle >= fall_edge[c] + 2 ? FLIGHT_KEPT : FLIGHT_ENDED;
      end else if (fall_active[c] && fall_flight[c] == FLIGHT_NONE && cycle == fall_edge[c] + 1) begin
        fall_flight[c] = FLIGHT_ENDED;
        fall_starts[c] = fall_starts[c] - 1;
      end
    end
    end_edge = cycle;
    if (xb_class == 2'd0 && head[0] > 0) begin
      posted_left_at[head[0] - 1] = cycle;
    end
  endtask

  // REQUESTS
  // A TLP surely waits in its queue, unstarted, once its STP word was captured REQUEST_SETTLE
  // cycles ago, after the last core reset, and its class has not been granted since.
  function automatic logic unstarted_waiting(int c, int i);
    int tag;

    if (i >= tlp_count[c] || optional(x_flags[c][i])) begin
      return 1'b0;
    end
    tag = x_tag[c][i];
    return tag != 0 && stamp_seen[tag] && stamp_at[tag] > reset_at &&
           cycle - stamp_at[tag] >= REQUEST_SETTLE && gnt_high_at[c] < stamp_at[tag];
  endfunction

  task automatic request_step();
    int p;

    // no request of a class whose TLPs are all younger than a waiting posted TLP
    p = first_must(0, next_waiting(0));
    if (unstarted_waiting(0, p)) begin
      for (int c = 1; c < 3; c++) begin
        int j;

        j = next_waiting(c);
        if (xb_req[c] && req_high_told[c] != p && (j >= tlp_count[c] || x_arrival[c][j] > x_arrival[0][p])) begin
          fail($sformatf("xb_req[%0d] high while the older posted TLP %0d (arrival %0d) waits", c, p,
                         x_arrival[0][p]));
          req_high_told[c] = p;
        end
      end
    end

    // a request for every waiting TLP with no older posted TLP waiting
    for (int c = 0; c < 3; c++) begin
      int j;

      j = next_waiting(c);
      if (unstarted_waiting(c, j) && !xb_req[c] && req_low_told[c] != j && eligible_now(c, j)) begin
        fail($sformatf("xb_req[%0d] low while class %0d TLP %0d (arrival %0d) waits with no older posted TLP waiting",
                       c, c, j, x_arrival[c][j]));
        req_low_told[c] = j;
      end
    end
  endtask

  // A non-posted or completion TLP is eligible once every older posted TLP has started; the
  // monitor knows that only once they have left, with two edges for the request to follow.
  function automatic logic eligible_now(int c, int j);
    int older;

    older = x_pbefore[c][j];
    return c == 0 || head[0] >= older && (older == 0 || cycle - posted_left_at[older - 1] > 2);
  endfunction

  function automatic logic stored_waiting(int c, int j);
    int tag;

    if (j >= tlp_count[c] || optional(x_flags[c][j])) begin
      return 1'b0;
    end
    tag = x_tag[c][j];
    return tag != 0 && end_seen[tag] && end_at[tag] > reset_at && cycle - end_at[tag] >= STORED_CYCLES;
  endfunction

  // STALLS
  // A class granted for more than STALL_EDGES edges with a stored eligible TLP waiting must start
  // a TLP, so the port stays idle for at most STALL_EDGES edges. A grant that falls may
  // take a TLP sent on it before it starts, so the count also begins again at every fall.
  task automatic stall_step();
    int idle_class;

    idle_class = -1;
    if (!xb_valid && !in_tlp) begin
      for (int c = 0; c < 3; c++) begin
        int j;

        j = next_waiting(c);
        if (xb_gnt[c] && cycle - gnt_rise[c] > STALL_EDGES && cycle - gnt_fall > STALL_EDGES &&
            stored_waiting(c, j) && eligible_now(c, j)) begin
          idle_class = c;
        end
      end
    end
    stall_edges = idle_class >= 0 ? stall_edges + 1 : 0;
    if (stall_edges > STALL_EDGES && stall_told != next_waiting(idle_class) + MAX_TLPS * idle_class) begin
      fail($sformatf("port idle for %0d edges while class %0d is granted and its TLP %0d (arrival %0d) waits stored and eligible",
                     stall_edges, idle_class, next_waiting(idle_class), x_arrival[idle_class][next_waiting(idle_class)]));
      stall_told = next_waiting(idle_class) + MAX_TLPS * idle_class;
    end
  endtask

  // ORDER
  // A start while grants of several classes are held must take the oldest eligible TLP. The check
  // runs in order mode, where the script raises the grants together and holds them, so every
  // start in it was decided with each class granted since at least the grant of its own class.
  task automatic oldest_first(int c, int i);
    for (int other = 0; other < 3; other++) begin
      int j;

      j = first_must(other, head[other]);
      if (other != c && xb_gnt[c] && xb_gnt[other] && gnt_rise[other] <= gnt_rise[c] &&
          j < tlp_count[other] && x_arrival[other][j] < x_arrival[c][i] &&
          (other == 0 || head[0] >= x_pbefore[other][j])) begin
        fail($sformatf("class %0d TLP %0d (arrival %0d) started ahead of the older eligible class %0d TLP %0d (arrival %0d)",
                       c, i, x_arrival[c][i], other, j, x_arrival[other][j]));
        break;
      end
    end
  endtask

  // STORED TLPS
  // xb_valid may drop inside a TLP only while its next beat has not arrived, so a TLP whose last
  // word was captured STORED_CYCLES ago leaves back to back.
  task automatic stored_step();
    if (in_tlp && !xb_valid && tlp_class < 3 && tlp_index >= 0 && !optional(x_flags[tlp_class][tlp_index])) begin
      int tag;

      tag = x_tag[tlp_class][tlp_index];
      if (tag != 0 && end_seen[tag] && cycle - end_at[tag] >= STORED_CYCLES) begin
        if (stored_idle_told != tag) begin
          violation(stored_idle, $sformatf("idle cycle inside class %0d TLP %0d of %0d beats after beat %0d, its last word captured %0d cycles before",
                                           tlp_class, tlp_index, x_beats[tlp_class][tlp_index], tlp_beats,
                                           cycle - end_at[tag]));
          stored_idle_told = tag;
        end else begin
          stored_idle = stored_idle + 1;
        end
      end
    end
  endtask

  // MATCHING
  function automatic logic header_match(int c, int i, logic [127:0] beat);
    int valid;

    valid = x_beats[c][i] == 1 ? int'(x_end[c][i]) + 1 : 4;
    for (int k = 0; k < valid; k++) begin
      if (beat[32*k +: 32] != x_dw[c][i][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic same_header(int c, int i, int j);
    for (int k = 0; k < 4; k++) begin
      if (x_dw[c][i][k] != x_dw[c][j][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic start_tlp(logic [127:0] beat, int c);
    int i;

    i = head[c];
    while (i < tlp_count[c] && !header_match(c, i, beat) && optional(x_flags[c][i])) begin
      i = i + 1;
    end
    if (i >= tlp_count[c]) begin
      fail($sformatf("unexpected class %0d TLP, header %08x %08x %08x %08x", c, beat[31:0],
                     beat[63:32], beat[95:64], beat[127:96]));
      tlp_index = -1;
      return;
    end
    if (!header_match(c, i, beat)) begin
      fail($sformatf("class %0d TLP %0d: expected header %08x %08x %08x %08x, seen %08x %08x %08x %08x",
                     c, i, x_dw[c][i][0], x_dw[c][i][1], x_dw[c][i][2], x_dw[c][i][3],
                     beat[31:0], beat[63:32], beat[95:64], beat[127:96]));
      tlp_index = -1;
      return;
    end
    tlp_index = i;

    // read and completion never pass an older posted TLP
    if (c != 0) begin
      for (int j = head[0]; j < x_pbefore[c][i] && j < tlp_count[0]; j++) begin
        if (!optional(x_flags[0][j])) begin
          fail($sformatf("class %0d TLP %0d left ahead of the older posted TLP %0d", c, i, j));
          break;
        end
      end
    end

    // grant
    if (beats_since_gnt[c] > GRANT_BEATS || idle_since_gnt[c] > GRANT_IDLE) begin
      fail($sformatf("class %0d TLP %0d started without a grant", c, i));
    end

    // oldest eligible TLP first while the script holds several grants
    if (order_mode) begin
      oldest_first(c, i);
    end

    // cut-through latency from the capture of the STP word
    if (x_bound[c][i] != 0) begin
      int latency;

      if (!stamp_seen[x_tag[c][i]]) begin
        fail($sformatf("class %0d TLP %0d left before its STP word was captured", c, i));
      end else begin
        latency = cycle - stamp_at[x_tag[c][i]];
        latency_count = latency_count + 1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > x_bound[c][i]) begin
          fail($sformatf("class %0d TLP %0d latency %0d core cycles from PHY capture, limit %0d",
                         c, i, latency, x_bound[c][i]));
        end
      end
    end
  endtask

  task automatic end_tlp(int c, logic null_seen, logic [1:0] end_dw);
    int i;

    i = tlp_index;
    if (i < 0) begin
      return;
    end

    // a replay that follows an optional copy carries the same header
    if (nullified(x_flags[c][i]) != null_seen && optional(x_flags[c][i])) begin
      int j;

      j = i + 1;
      while (j < tlp_count[c] && optional(x_flags[c][j]) &&
             !(nullified(x_flags[c][j]) == null_seen && same_header(c, i, j))) begin
        j = j + 1;
      end
      if (j < tlp_count[c] && same_header(c, i, j)) begin
        i = j;
      end
    end

    if (nullified(x_flags[c][i]) != null_seen) begin
      fail($sformatf("class %0d TLP %0d ended with nullify %0d, expected %0d", c, i, null_seen,
                     nullified(x_flags[c][i])));
    end else if (x_flags[c][i] == NULL_TRUNC || x_flags[c][i] == OPT_NULL_TRUNC) begin
      if (tlp_beats > x_beats[c][i]) begin
        fail($sformatf("class %0d TLP %0d nullified after %0d beats, it has %0d", c, i,
                       tlp_beats, x_beats[c][i]));
      end
    end else if (tlp_beats != x_beats[c][i] || end_dw != x_end[c][i]) begin
      fail($sformatf("class %0d TLP %0d: %0d beats ending at DW %0d, expected %0d ending at DW %0d",
                     c, i, tlp_beats, end_dw, x_beats[c][i], x_end[c][i]));
    end else if (tlp_hash != x_hash[c][i]) begin
      fail($sformatf("class %0d TLP %0d header %08x: data differs", c, i, x_dw[c][i][0]));
    end
    if (!optional(x_flags[c][i])) begin
      must_done = must_done + 1;
    end
    head[c] = i + 1;
  endtask

  // BACKLOG
  // A TLP waits fully received once its last word was captured at least RECEIVE_CYCLES ago and
  // its first beat has not left. The window needs one such TLP in every cycle.
  function automatic logic received(int c, int i);
    return i < tlp_count[c] && x_tag[c][i] != 0 && end_seen[x_tag[c][i]] &&
           cycle - end_at[x_tag[c][i]] >= RECEIVE_CYCLES;
  endfunction

  function automatic int next_waiting(int c);
    return (in_tlp && tlp_class == c && tlp_index >= head[c]) ? tlp_index + 1 : head[c];
  endfunction

  function automatic logic backlog(logic [2:0] classes = 3'b111);
    logic waiting;

    waiting = 1'b0;
    for (int c = 0; c < 3; c++) begin
      waiting = waiting | classes[c] & received(c, next_waiting(c));
    end
    return waiting;
  endfunction

  // BACK TO BACK
  // From the first beat after back_to_back rises, or from its rise with back_at_once, every cycle
  // in which a fully received TLP of back_classes waits carries a beat, between TLPs as well as
  // inside them.
  logic back_seen = 1'b0;
  int   back_idle = 0;

  task automatic back_to_back_step();
    if (!back_to_back) begin
      back_seen = 1'b0;
    end else if (xb_valid && xb_ready) begin
      back_seen = 1'b1;
    end else if ((back_seen || back_at_once) && backlog(back_classes)) begin
      violation(back_idle, $sformatf("idle cycle while a fully received TLP waits and every beat must follow the last (%s)",
                                     in_tlp ? "inside a TLP" : "between TLPs"));
    end
  endtask

  // Idle cycles with a backlog are gathered into gaps, each named by the TLP before it and the
  // TLP whose beat ends it. This runs ahead of the beat of the same edge.
  task automatic window_step();
    if (window) begin
      if (!backlog()) begin
        if (window_short == 0) begin
          $display("port %0d cycle %0d: no fully received TLP waits", PORT, cycle);
        end
        window_short = window_short + 1;
      end else if (!(xb_valid && xb_ready)) begin
        window_idle = window_idle + 1;
        if (gap_length == 0) begin
          gap_inside = in_tlp;
        end
        gap_length = gap_length + 1;
      end
      if (xb_valid && xb_ready && gap_length != 0) begin
        string kind;

        if (gap_inside) begin
          gap_within[tlp_class] = gap_within[tlp_class] + gap_length;
          kind = $sformatf("%0d idle inside class %0d TLPs of %0d beats after beat %0d, first beat %s in its SRAM word",
                           gap_length, tlp_class, tlp_index >= 0 ? x_beats[tlp_class][tlp_index] : 0,
                           tlp_beats, tlp_parity ? "odd" : "even");
        end else if (gap_after_class >= 0 && xb_class < 2'd3) begin
          gap_between[gap_after_class][xb_class] = gap_between[gap_after_class][xb_class] + gap_length;
          kind = $sformatf("%0d idle from class %0d TLPs of %0d beats to class %0d TLPs of %0d beats, first beat %s in its SRAM word",
                           gap_length, gap_after_class, gap_after_beats, xb_class,
                           x_beats[xb_class][next_waiting(int'(xb_class))],
                           region_beats[xb_class] % 2 ? "odd" : "even");
        end
        gap_kinds[kind] = gap_kinds.exists(kind) ? gap_kinds[kind] + 1 : 1;
        if (gap_reports < GAP_REPORTS) begin
          gap_reports = gap_reports + 1;
          if (gap_inside) begin
            $display("port %0d cycle %0d: %0d idle inside a class %0d TLP of %0d beats after beat %0d",
                     PORT, cycle, gap_length, tlp_class, tlp_index >= 0 ? x_beats[tlp_class][tlp_index] : 0,
                     tlp_beats);
          end else begin
            $display("port %0d cycle %0d: %0d idle between a class %0d TLP of %0d beats and a class %0d TLP of %0d beats",
                     PORT, cycle, gap_length, gap_after_class, gap_after_beats, xb_class,
                     x_beats[xb_class][next_waiting(int'(xb_class))]);
          end
        end
        gap_length = 0;
      end
      if (xb_valid && xb_ready && xb_eop) begin
        gap_after_class = int'(xb_class);
        gap_after_beats = xb_sop ? 1 : tlp_beats + 1;
      end
    end
  endtask

  always @(negedge window) begin
    report_gaps();
  end

  task automatic report_gaps();
    foreach (gap_kinds[kind]) begin
      $display("port %0d: %0d times %s", PORT, gap_kinds[kind], kind);
    end
    for (int c = 0; c < 3; c++) begin
      if (gap_within[c] != 0) begin
        $display("port %0d: %0d idle cycles inside class %0d TLPs", PORT, gap_within[c], c);
      end
      for (int k = 0; k < 3; k++) begin
        if (gap_between[c][k] != 0) begin
          $display("port %0d: %0d idle cycles from a class %0d TLP to a class %0d TLP", PORT,
                   gap_between[c][k], c, k);
        end
      end
    end
  endtask

  // EGRESS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_tlp = 1'b0;
      prev_valid = 1'b0;
      open_prev = 1'b0;
      reset_at = cycle;
      for (int c = 0; c < 3; c++) begin
        fall_active[c] = 1'b0;
      end
    end else begin
      window_step();
      back_to_back_step();
      grant_step();
      if (pending) begin
        request_step();
        stored_step();
        stall_step();
      end
      if (prev_valid && !prev_ready &&
          (!xb_valid || {xb_data, xb_sop, xb_eop, xb_nullify, xb_end_dw, xb_class} != prev_beat)) begin
        fail("beat changed or withdrawn while xb_ready was low");
      end
      if (xb_valid && xb_sop && !(prev_valid && !prev_ready)) begin
        committed_start();
      end
      if (xb_valid && xb_ready) begin
        int valid;

        if (window) begin
          window_beats = window_beats + 1;
        end
        if (xb_sop) begin
          if (in_tlp) begin
            fail("start of a TLP inside a TLP");
          end
          in_tlp = 1'b1;
          tlp_class = int'(xb_class);
          tlp_beats = 0;
          tlp_parity = region_beats[int'(xb_class) % 3] % 2;
          tlp_hash = 32'h811C9DC5;
          if (xb_class == 2'd3) begin
            fail("class 3 on xb_class");
            tlp_index = -1;
          end else begin
            start_tlp(xb_data, tlp_class);
          end
        end
        if (!in_tlp) begin
          fail("beat outside a TLP");
        end else begin
          if (int'(xb_class) != tlp_class) begin
            fail("xb_class changed inside a TLP");
          end
          tlp_beats = tlp_beats + 1;
          valid = xb_eop ? int'(xb_end_dw) + 1 : 4;
          for (int k = 0; k < valid; k++) begin
            tlp_hash = fold(tlp_hash, xb_data[32*k +: 32]);
          end
          if (tlp_beats > 34) begin
            fail("TLP longer than 34 beats");
          end
          if (xb_eop) begin
            if (tlp_class < 3) begin
              end_tlp(tlp_class, xb_nullify, xb_end_dw);
              region_beats[tlp_class] = region_beats[tlp_class] + tlp_beats;
            end
            in_tlp = 1'b0;
          end
        end
      end
      if (xb_valid && xb_ready && xb_eop) begin
        committed_end();
      end
      open_prev = in_tlp || xb_valid && !xb_ready;
      prev_valid = xb_valid;
      prev_ready = xb_ready;
      prev_beat = {xb_data, xb_sop, xb_eop, xb_nullify, xb_end_dw, xb_class};
    end
  end

  // READY AND GRANTS
  always @(posedge core_clk) begin
    logic [2:0] grant;

    case (ready_mode)
      2'd0: xb_ready <= 1'b0;
      2'd1: xb_ready <= 1'b1;
      default: xb_ready <= ($urandom % 4) != 0;
    endcase
    grant = xb_gnt;
    for (int c = 0; c < 3; c++) begin
      case (gnt_mode[2*c +: 2])
        2'd0: grant[c] = 1'b0;
        2'd1: grant[c] = 1'b1;
        2'd3: grant[c] = !grant[c];
        default: begin
          if ($urandom % 16 == 0) begin
            grant[c] = !grant[c];
          end
        end
      endcase
      if (xb_gnt[c]) begin
        beats_since_gnt[c] = 0;
        idle_since_gnt[c] = 0;
      end else if (xb_valid && xb_ready) begin
        beats_since_gnt[c] = beats_since_gnt[c] + 1;
      end else if (xb_ready && !in_tlp) begin
        idle_since_gnt[c] = idle_since_gnt[c] + 1;
      end
    end
    // One-cycle grant timed from the capture of a TLP's STP word. stamp_at is written at the same
    // edge by another block, so the script keeps pulse_delay at 2 or more.
    if (pulse_count > pulses_fired && stamp_seen[pulse_tag] && cycle >= stamp_at[pulse_tag] + pulse_delay) begin
      grant[pulse_class] = 1'b1;
      pulses_fired = pulses_fired + 1;
    end
    xb_gnt <= grant;
  end

  // ACK AND NAK TIMING
  // An Ack or Nak may name a sequence number only after the last word of the TLP that was
  // accepted with it has been captured, and it also answers every duplicate received before.
  task automatic acknowledged(string kind, int i);
    logic [11:0] tag;

    tag = x_ack_tag[i];
    if (tag != 0 && !(end_seen[tag] && end_at[tag] < cycle)) begin
      fail($sformatf("%s %03x before the last word of the TLP it names was received", kind,
                     x_ack[i]));
    end
    while (dup_ptr < dup_count && x_dup_index[dup_ptr] <= i && end_seen[x_dup_tag[dup_ptr]] &&
           end_at[x_dup_tag[dup_ptr]] < cycle) begin
      if (cycle - end_at[x_dup_tag[dup_ptr]] > dup_delay_max) begin
        dup_delay_max = cycle - end_at[x_dup_tag[dup_ptr]];
      end
      dup_ptr = dup_ptr + 1;
    end
  endtask

  // Links down, rx resets and core resets clear the owed Ack, so TLPs captured before the last
  // of them are not followed.
  task automatic ack_deadlines();
    int j;

    while (dup_ptr < dup_count && end_seen[x_dup_tag[dup_ptr]] &&
           end_at[x_dup_tag[dup_ptr]] <= ack_floor) begin
      dup_ptr = dup_ptr + 1;
    end
    if (dup_ptr < dup_count && end_seen[x_dup_tag[dup_ptr]] && dup_late_index != dup_ptr &&
        cycle - end_at[x_dup_tag[dup_ptr]] > ACK_ALLOWANCE) begin
      fail($sformatf("no Ack or Nak within %0d cycles of the last word of a duplicate, expected %03x",
                     ACK_ALLOWANCE, x_ack[x_dup_index[dup_ptr]]));
      dup_late_index = dup_ptr;
    end

    j = ack_ptr + 1;
    while (j < ack_count && (x_ack_tag[j] == 0 ||
                             (end_seen[x_ack_tag[j]] && end_at[x_ack_tag[j]] <= ack_floor))) begin
      j = j + 1;
    end
    if (j < ack_count && end_seen[x_ack_tag[j]] && ack_late_index != j &&
        cycle - end_at[x_ack_tag[j]] > ack_timer + ACK_ALLOWANCE) begin
      fail($sformatf("no Ack or Nak names %03x within ACK_TIMER %0d + %0d cycles of its last word",
                     x_ack[j], ack_timer, ACK_ALLOWANCE));
      ack_late_index = j;
    end
  endtask

  // TRANSMITTER REQUESTS
  always @(posedge core_clk) begin
    if (stamp_tag != stamp_last) begin
      stamp_seen[stamp_tag] = 1'b1;
      stamp_at[stamp_tag] = stamp_cycle;
      stamp_last = stamp_tag;
    end
    if (end_tag != end_last) begin
      end_seen[end_tag] = 1'b1;
      end_at[end_tag] = end_cycle;
      end_last = end_tag;
      if (dup_end[end_tag]) begin
        dup_unanswered = dup_unanswered + 1;
      end
    end
    if (!core_rst_n || !phy_link_up || !rx_rst_n) begin
      ack_floor = cycle;
    end
    if (!core_rst_n || !phy_link_up) begin
      repeat_known = 1'b0;
    end

    if (!core_rst_n) begin
      fc_known <= '1;
      fc_hdr <= adv_hdr;
      fc_data <= adv_data;
      fc_accept = 1'b1;
      for (int c = 0; c < 3; c++) begin
        fc_seen[c] = 1'b0;
      end
    end else begin
      // UpdateFCs from link down until link up belong to neither epoch
      if (link_q && !phy_link_up) begin
        fc_known <= '0;
        fc_accept = 1'b0;
      end else if (!link_q && phy_link_up && !fc_accept) begin
        fc_accept = 1'b1;
        for (int c = 0; c < 3; c++) begin
          fc_seen[c] = 1'b0;
        end
      end

      if (tx_ack && tx_nak) begin
        fail("Ack and Nak requested in one cycle");
      end
      if (tx_ack) begin
        int i;

        i = ack_ptr;
        while (i < ack_count && x_ack[i] != tx_ack_seq) begin
          i = i + 1;
        end
        if (i >= ack_count) begin
          fail($sformatf("Ack %03x out of the order of accepted sequence numbers", tx_ack_seq));
        end else begin
          ack_ptr = i;
          acknowledged("Ack", i);
        end
        acknak_seen = 1'b1;
        last_acknak = tx_ack_seq;

        // An Ack naming the number of the Ack or Nak before it is owed only to a duplicate.
        if (repeat_known && tx_ack_seq == repeat_seq) begin
          if (dup_unanswered == 0) begin
            fail($sformatf("Ack %03x repeats the last Ack or Nak with no duplicate received since",
                           tx_ack_seq));
          end else begin
            dup_unanswered = dup_unanswered - 1;
          end
        end
        repeat_known = 1'b1;
        repeat_seq = tx_ack_seq;
      end
      if (tx_nak) begin
        int i;

        if (nak_ptr < nak_count && x_nak[nak_ptr] == tx_ack_seq) begin
          nak_ptr = nak_ptr + 1;
        end else if (nak_ptr < nak_count) begin
          fail($sformatf("Nak %03x, expected Nak %03x", tx_ack_seq, x_nak[nak_ptr]));
          nak_ptr = nak_ptr + 1;
        end else begin
          fail($sformatf("Nak %03x, no Nak expected", tx_ack_seq));
        end
        i = ack_ptr;
        while (i < ack_count && x_ack[i] != tx_ack_seq) begin
          i = i + 1;
        end
        if (i < ack_count) begin
          ack_ptr = i;
          acknowledged("Nak", i);
        end
        acknak_seen = 1'b1;
        last_acknak = tx_ack_seq;
        repeat_known = 1'b1;
        repeat_seq = tx_ack_seq;
      end

      ack_deadlines();

      if (tx_fc_valid && fc_accept) begin
        int c;

        c = int'(tx_fc_class);
        if (c > 2) begin
          fail("UpdateFC of class 3");
        end else begin
          if (fc_seen[c]) begin
            logic [7:0]  hdr_step;
            logic [11:0] data_step;

            hdr_step = tx_fc_hdr - fc_last_hdr[c];
            data_step = tx_fc_data - fc_last_data[c];
            if (hdr_step[7] || data_step[11]) begin
              fail($sformatf("class %0d CREDIT_LIMIT went back from %02x/%03x to %02x/%03x", c,
                             fc_last_hdr[c], fc_last_data[c], tx_fc_hdr, tx_fc_data));
            end
          end
          fc_seen[c] = 1'b1;
          fc_last_hdr[c] = tx_fc_hdr;
          fc_last_data[c] = tx_fc_data;
          fc_known[c] <= 1'b1;
          fc_hdr[8*c +: 8] <= tx_fc_hdr;
          fc_data[12*c +: 12] <= tx_fc_data;
        end
      end

      if (tx_dllp0_valid) begin
        if (dllp_ptr >= dllp_count) begin
          fail($sformatf("DLLP %012x on slot 0, none expected", tx_dllp0_data));
        end else if (tx_dllp0_data != x_dllp[dllp_ptr]) begin
          fail($sformatf("DLLP %012x on slot 0, expected %012x", tx_dllp0_data, x_dllp[dllp_ptr]));
        end
        dllp_ptr = dllp_ptr + 1;
      end
      if (tx_dllp1_valid) begin
        if (dllp_ptr >= dllp_count) begin
          fail($sformatf("DLLP %012x on slot 1, none expected", tx_dllp1_data));
        end else if (tx_dllp1_data != x_dllp[dllp_ptr]) begin
          fail($sformatf("DLLP %012x on slot 1, expected %012x", tx_dllp1_data, x_dllp[dllp_ptr]));
        end
        dllp_ptr = dllp_ptr + 1;
      end
    end
    link_q = phy_link_up;
  end

  // UPDATEFC DEADLINES
  // The classes take turns at the UpdateFC requests, so a class whose CREDIT_LIMIT changes is
  // requested within FC_TURNS cycles. A good TLP with data changes its class's limit when its last
  // beat leaves the buffer. When the egress register moved at each of the three edges before
  // that beat's first cycle on xb_, it left the buffer two cycles earlier, and its class is owed a
  // request FC_FIRST to FC_FIRST + 2 cycles after. After a core reset, or a link down long enough
  // for the link-down clear, the first request opens the restart, and the other two classes
  // follow within the same three cycles.
  localparam int FC_FIRST = 3;
  localparam int FC_TURNS = 3;
  localparam int LINK_SETTLE = 100;      // no departure windows this close after a link down or a reset
  localparam int LINK_CLEARED = 36;      // phy_link_up low to the last request of the old link

  int         fc_due [3][8];             // window starts, oldest first
  int         fc_due_tlp [3][8];         // last beat of the TLP owed, or -1 for the restart
  int         fc_owed [3] = '{0, 0, 0};
  logic       fc_restart = 1'b1;         // the next request opens the restart
  logic [2:0] egress_stalled = '1;
  logic       egress_data = 1'b0;
  int         disturbed_at = 0;
  int         link_fell_at = 0;
  logic       link_seen = 1'b0;

  task automatic fc_owe(int c, int from, int tlp_at);
    fc_due[c][fc_owed[c]] = from;
    fc_due_tlp[c][fc_owed[c]] = tlp_at;
    fc_owed[c] = fc_owed[c] + 1;
  endtask

  task automatic fc_settle(int c, int count);
    for (int k = count; k < fc_owed[c]; k++) begin
      fc_due[c][k - count] = fc_due[c][k];
      fc_due_tlp[c][k - count] = fc_due_tlp[c][k];
    end
    fc_owed[c] = fc_owed[c] - count;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n || !phy_link_up || !rx_rst_n) begin
      disturbed_at = cycle;
      fc_owed = '{0, 0, 0};
      if (!core_rst_n) begin
        fc_restart = 1'b1;
      end else if (!phy_link_up && link_seen) begin
        link_fell_at = cycle;
        fc_restart = 1'b0;
      end else if (!phy_link_up && cycle - link_fell_at >= LINK_CLEARED) begin
        fc_restart = 1'b1;
      end
    end else begin
      if (tx_fc_valid && tx_fc_class != 2'd3) begin
        int c;
        int count;

        if (fc_restart) begin
          fc_restart = 1'b0;
          for (int k = 0; k < 3; k++) begin
            fc_owe(k, cycle, -1);
          end
        end
        c = int'(tx_fc_class);
        count = 0;
        while (count < fc_owed[c] && fc_due[c][count] <= cycle) begin
          count = count + 1;
        end
        fc_settle(c, count);
      end
      for (int c = 0; c < 3; c++) begin
        if (fc_owed[c] != 0 && cycle > fc_due[c][0] + FC_TURNS - 1) begin
          string owed;

          owed = fc_due_tlp[c][0] < 0 ? "for the restarted limit"
                 : $sformatf("for the data credits of its TLP whose last beat left at cycle %0d", fc_due_tlp[c][0]);
          fail($sformatf("no class %0d UpdateFC in cycles %0d to %0d %s (a changed CREDIT_LIMIT is requested within %0d cycles)",
                         c, fc_due[c][0], fc_due[c][0] + FC_TURNS - 1, owed, FC_TURNS));
          fc_settle(c, 1);
        end
      end

      if (xb_valid && xb_sop) begin
        egress_data = xb_data[30];
      end
      if (xb_valid && xb_eop && !xb_nullify && xb_class != 2'd3 && egress_data && egress_stalled == '0 &&
          cycle - disturbed_at > LINK_SETTLE) begin
        fc_owe(int'(xb_class), cycle + FC_FIRST, cycle);
      end
    end
    egress_stalled = {egress_stalled[1:0], xb_valid && !xb_ready};
    link_seen = core_rst_n && phy_link_up;
  end

  // END OF RUN
  always @(posedge core_clk) begin
    if (final_check && !checked) begin
      checked = 1'b1;
      for (int c = 0; c < 3; c++) begin
        for (int i = head[c]; i < tlp_count[c]; i++) begin
          if (!optional(x_flags[c][i])) begin
            fail($sformatf("class %0d TLP %0d (header %08x %08x %08x) never left, %0d of %0d left",
                           c, i, x_dw[c][i][0], x_dw[c][i][1], x_dw[c][i][2], head[c],
                           tlp_count[c]));
            break;
          end
        end
      end
      if (in_tlp) begin
        fail("a TLP on egress has no end");
      end
      if (pulses_fired != pulse_count) begin
        fail($sformatf("%0d of %0d grant pulses given", pulses_fired, pulse_count));
      end
      if (late_starts + extra_starts + stored_idle + back_idle > 1) begin
        $display("port %0d: %0d late first beats and %0d starts beyond the commitment after a grant fell, %0d idle cycles inside stored TLPs, %0d idle cycles where beats must leave back to back",
                 PORT, late_starts, extra_starts, stored_idle, back_idle);
      end
      if (dllp_ptr != dllp_count) begin
        fail($sformatf("%0d of %0d DLLPs seen", dllp_ptr, dllp_count));
      end
      if (nak_ptr != nak_count) begin
        fail($sformatf("%0d of %0d Naks seen", nak_ptr, nak_count));
      end
      if (has_last && (!acknak_seen || last_acknak != x_last)) begin
        fail($sformatf("last Ack or Nak %03x (seen %0d), expected %03x", last_acknak, acknak_seen,
                       x_last));
      end
      for (int c = 0; c < 3; c++) begin
        if (fc_seen[c] && (fc_last_hdr[c] != x_fc_hdr[c] || fc_last_data[c] != x_fc_data[c])) begin
          fail($sformatf("class %0d last UpdateFC %02x/%03x, expected %02x/%03x", c,
                         fc_last_hdr[c], fc_last_data[c], x_fc_hdr[c], x_fc_data[c]));
        end else if (!fc_seen[c] && x_fc_any[c]) begin
          fail($sformatf("class %0d: no UpdateFC, expected %02x/%03x", c, x_fc_hdr[c],
                         x_fc_data[c]));
        end
      end
      if (dup_count != 0) begin
        $display("ACK port %0d: %0d duplicates, at most %0d core cycles from the last word to the Ack",
                 PORT, dup_count, dup_delay_max);
      end
      if (latency_count != 0) begin
        $display("LATENCY port %0d: %0d TLPs, at most %0d core cycles from PHY capture to xb_",
                 PORT, latency_count, latency_max);
      end
    end
  end

endmodule
