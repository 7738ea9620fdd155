// Per-port TLP buffer: three class regions in one SRAM, read-ahead rings, bypass and egress beat register.
module buf_ctrl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,

  // from the partition
  input  logic         bc_valid,
  input  logic [127:0] bc_data,
  input  logic         bc_sop,
  input  logic         bc_eop,
  input  logic [1:0]   bc_end_dw,
  input  logic [1:0]   bc_class,
  input  logic         bc_bad,
  input  logic         bc_discard,
  input  logic         bc_start_valid,
  input  logic [1:0]   bc_start_class,
  input  logic [5:0]   bc_start_beats,
  input  logic [1:0]   bc_start_end_dw,
  output logic         bc_free_valid,
  output logic [1:0]   bc_free_class,
  output logic         bc_free_nullified,
  output logic         bc_started,
  input  logic [2:0]   bc_gnt,
  input  logic         bc_next_valid,
  input  logic [1:0]   bc_next_class,

  // SRAM
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,

  // egress beat
  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [1:0]   eg_end_dw,
  output logic [1:0]   eg_class,
  output logic         eg_nullify,
  input  logic         eg_ready,
  input  logic         eg_return
);

  // SIZES
  localparam int REGION_WORDS = 85;
  localparam int REGION_BEATS = 2 * REGION_WORDS;
  localparam int RING_SLOTS = 5;                 // per class and half
  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  localparam int COUNT_BITS = $clog2(RING_SLOTS + 1);
  localparam int TOTAL_BITS = $clog2(RING_SLOTS + 2);
  localparam int HELD_BITS = $clog2(2 * RING_SLOTS + 1);
  localparam int EARLY_BEATS = 3;                // at least, of a TLP still arriving unstarted, fetched ahead

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [TOTAL_BITS-1:0] total_t;
  typedef logic [HELD_BITS-1:0] held_t;

  typedef logic [7:0] beat_ptr_t;                // beat index within a region
  typedef logic [6:0] span_t;                    // beats along the stream

  function automatic beat_ptr_t step(input beat_ptr_t ptr);
    return (ptr == beat_ptr_t'(REGION_BEATS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic slot_t slot_step(input slot_t slot);
    return (slot == slot_t'(RING_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // slot behind the newest beat of a ring
  function automatic slot_t slot_free(input slot_t head, input count_t count);
    logic [SLOT_BITS:0] sum;

    sum = (SLOT_BITS+1)'(head) + (SLOT_BITS+1)'(count);
    return (sum >= (SLOT_BITS+1)'(RING_SLOTS)) ? slot_t'(sum - (SLOT_BITS+1)'(RING_SLOTS)) : slot_t'(sum);
  endfunction

  function automatic logic [7:0] word_address(input int cls, input logic [6:0] word);
    return 8'(cls * REGION_WORDS) + {1'b0, word};
  endfunction

  // INCOMING BEAT
  logic       beat_in;
  logic       discard;
  logic [2:0] beat_class_hit;
  logic [2:0] fetch_limited;                     // class has an unstarted TLP still arriving, never sent

  beat_ptr_t    wr_ptr    [3];
  logic [3:0]   unstarted [3];
  beat_ptr_t    sop_ptr;
  beat_ptr_t    sop_distance;                  // beats of the arriving TLP already counted in wr_ptr
  logic         wr_busy;
  logic [1:0]   wr_class;
  logic         wr_sent;                         // the arriving TLP was sent on bc_start at least once
  logic [2:0][127:0] half_beat;                  // last even beat of the class, lower half of its word
  logic [127:0] sop_save;                        // half_beat of the class at the current first beat

  // a one-beat TLP that failed was never given a descriptor and is dropped here as well
  assign beat_in = bc_valid & ~(bc_sop & bc_eop & bc_bad);

  // A send that would start while its grant has fallen is dropped with the sends behind it, in the
  // same cycle as ct_ctrl, which takes the drop from the same state.
  logic       start_in;
  logic       drop_now;
  logic [1:0] dropped [3];

  assign start_in = bc_start_valid & ~drop_now;

  always_comb begin
    for (int c = 0; c < 3; c++)
      beat_class_hit[c] = beat_in & (bc_class == 2'(c));
  end

  // ct_ctrl decides the discard, because only it knows whether the TLP was ever sent.
  assign discard = bc_discard;

  // WORD COMPLETION
  // A word completes when its upper beat arrives. The last beat of a discarded TLP completes
  // nothing, so it never meets a parked word of its own class.
  logic         word_done;
  logic [127:0] arrival_lower;                   // half-word register of the arriving class
  logic [7:0]   arrival_address;

  assign word_done = |(beat_class_hit & {wr_ptr[2][0], wr_ptr[1][0], wr_ptr[0][0]}) & ~discard;

  always_comb begin
    arrival_lower = '0;
    arrival_address = '0;
    for (int c = 0; c < 3; c++) begin
      arrival_lower = arrival_lower | ({128{bc_class == 2'(c)}} & half_beat[c]);
      arrival_address = arrival_address | ({8{bc_class == 2'(c)}} & word_address(c, wr_ptr[c][7:1]));
    end
  end

  // WRITE POINTERS
  logic [3:0] unstarted_next [3];
  logic [2:0] limited_next;
  logic [2:0] wr_odd_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic       start_here;
      logic       discard_here;
      logic       busy_next;
      logic [1:0] class_next;

      start_here = start_in & (bc_start_class == 2'(c));
      discard_here = discard & (bc_class == 2'(c));
      unstarted_next[c] = unstarted[c] + 4'(beat_class_hit[c] & bc_sop) - 4'(start_here) - 4'(discard_here)
                        + 4'(dropped[c]);
      busy_next = beat_in ? ~bc_eop : wr_busy;
      class_next = (beat_in & bc_sop) ? bc_class : wr_class;
      limited_next[c] = busy_next & (class_next == 2'(c)) & (unstarted_next[c] != '0) & ~(wr_sent & ~(beat_in & bc_sop));
      wr_odd_next[c] = discard_here ? sop_ptr[0] : wr_ptr[c][0] ^ beat_class_hit[c];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        wr_ptr[c] <= '0;
        unstarted[c] <= '0;
      end
      fetch_limited <= '0;
      wr_busy <= 1'b0;
      wr_class <= '0;
      wr_sent <= 1'b0;
      sop_ptr <= '0;
      sop_distance <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        unstarted[c] <= unstarted_next[c];
        fetch_limited[c] <= limited_next[c];

        if (discard & (bc_class == 2'(c)))
          wr_ptr[c] <= sop_ptr;
        else if (beat_class_hit[c])
          wr_ptr[c] <= step(wr_ptr[c]);
      end

      if (beat_in)
        wr_busy <= ~bc_eop;
      wr_sent <= (beat_in ? ~bc_eop : wr_busy) & (wr_sent & ~(beat_in & bc_sop) | (unstarted_next[(beat_in & bc_sop) ? bc_class : wr_class] == '0));
      if (beat_in & bc_sop) begin
        sop_ptr <= wr_ptr[bc_class];
        sop_distance <= 8'd1;
        wr_class <= bc_class;
      end else if (beat_in) begin
        sop_distance <= sop_distance + 1'b1;
      end
    end
  end

  // HALF-WORD REGISTERS
  // A discard puts back the register as it was at the failed TLP's first beat. When that beat sat
  // in an upper half, the register holds the last beat of the TLP before, which the next write
  // of that word needs again.
  logic [127:0] half_next;
  logic         sop_load;

  assign half_next = discard ? sop_save : bc_data;
  assign sop_load = beat_in & bc_sop;

  for (genvar c = 0; c < 3; c++) begin : g_half
    logic         half_load;
    logic         half_clk;
    logic [127:0] beat;

    assign half_load = beat_class_hit[c] & (~wr_ptr[c][0] | discard);

    clk_gate u_gate (
      .clk     (core_clk),
      .en      (half_load),
      .test_en (scan_mode),
      .gclk    (half_clk)
    );

    always_ff @(posedge half_clk) begin
      beat <= half_next;
    end

    assign half_beat[c] = beat;
  end

  logic sop_clk;

  clk_gate u_sop_gate (
    .clk     (core_clk),
    .en      (sop_load),
    .test_en (scan_mode),
    .gclk    (sop_clk)
  );

  always_ff @(posedge sop_clk) begin
    sop_save <= arrival_lower;
  end

  // READ-AHEAD STATE
  // Each class holds its next beats in two rings, one for lower halves and one for upper halves,
  // so every register loads from one fixed half of sram_rdata.
  beat_ptr_t    rd_ptr      [3];                 // next beat to leave
  beat_ptr_t    fetch_ptr   [3];                 // next beat to fetch
  beat_ptr_t    fetch_back  [3];                 // beats from fetch_ptr up to wr_ptr
  beat_ptr_t    rd_back     [3];                 // beats from rd_ptr up to wr_ptr
  logic [4:0]   rd_near     [3];                 // rd_back equals 0, 1, 2, 3 or 4
  beat_ptr_t    fetch_to_limit [3];              // beats from fetch_ptr up to the end of the early beats, while fetch_limited
  logic [2:0]   early_now;                       // the beat at fetch_ptr is one of those early beats
  logic [2:0]   early_next;                      // the beat after it is
  logic [2:0]   past_bound;                      // a beat lies between fetch_ptr and the fetch bound
  logic [2:0]   past_bound_next;                 // two beats do
  logic [2:0]   back_over_two;                   // fetch_back above 2
  logic [2:0]   back_over_three;
  logic [3*RING_SLOTS-1:0][127:0] ahead_lower;
  logic [3*RING_SLOTS-1:0][127:0] ahead_upper;
  slot_t        lower_head  [3];                 // ring slot of the oldest beat
  count_t       lower_count [3];
  slot_t        upper_head  [3];
  count_t       upper_count [3];
  total_t       lower_total [3];                 // lower halves in the ring, landing or on the pins
  total_t       upper_total [3];
  held_t        held        [3];                 // both totals

  // read decided in the last cycle, on the SRAM pins now
  logic         issue;
  logic [1:0]   issue_class;
  logic         issue_lower;
  logic         issue_upper;

  // read on the SRAM pins in the last cycle, its word on sram_rdata now
  logic         landing;
  logic [1:0]   landing_class;
  logic         landing_lower;
  logic         landing_upper;

  // Early beats, those of the arriving TLP fetched before its start, in flight and in the rings of
  // its class. A discard takes them back.
  logic         issue_early_lower;
  logic         issue_early_upper;
  logic         landing_early_lower;
  logic         landing_early_upper;
  logic [1:0]   ring_early_lower;
  logic [1:0]   ring_early_upper;

  // START QUEUE
  logic         in_flight_full;                  // two TLPs in flight, so a start needs a take at its edge
  logic [2:0]   head_sure;                       // a queued head, or with none the class sent next, and fewer than two TLPs in flight
  logic         write_free;                      // no write is forced on the SRAM in this cycle
  logic         start_valid  [2];
  logic [1:0]   start_class  [2];
  logic [5:0]   start_beats  [2];
  logic [1:0]   start_end_dw [2];
  logic [5:0]   sent;
  span_t        head_left;                       // beats of the first queued TLP still to leave, zero with none queued
  span_t        queue_left;                      // and of both queued TLPs
  span_t        other_left   [3];                // queued beats of the other classes still to leave

  // PARKED AND WRITTEN WORDS
  logic         park_valid;
  logic [1:0]   park_class;
  logic [2:0]   park_owner;                      // park_valid for that class
  logic [127:0] park_beat;
  logic [2:0]   written_latest;                  // sram_wdata holds the newest complete word of the class
  logic [2:0]   written_behind;                  // sram_wdata holds the word before the class's parked word

  // CUT RECORDS
  logic         cut_valid  [3];
  beat_ptr_t    cut_ptr    [3];
  logic [1:0]   cut_end_dw [3];

  // BEAT SOURCES PER CLASS
  logic [2:0] land_hit;
  logic [2:0] land_lower;
  logic [2:0] land_upper;
  logic [2:0] issue_hit;
  logic [2:0] from_lower;
  logic [2:0] from_upper;
  logic [2:0] from_land_lower;
  logic [2:0] from_land_upper;
  logic [2:0] from_half;
  logic [2:0] from_written_lower;
  logic [2:0] from_written_upper;
  logic [2:0] from_park;
  logic [2:0] from_copy;                         // one of the four above
  logic [2:0] from_bypass;
  logic [2:0] fetched;                           // beats read and not yet taken
  logic [2:0] copy_drop;                         // a copy leaves while the read of its beat is on the pins
  logic [2:0] beat_stored;                       // ready without the beat on bc_data
  logic [2:0] beat_ready;
  logic [2:0] primed;                            // a first beat may leave
  logic [2:0] primed_base;
  logic [2:0] primed_sure;                       // a first beat may leave while write_free holds
  logic [2:0] primed_queued;                     // as primed, for the TLP queued at the head
  logic [5:0] egress_beats;                      // beats of the TLP to leave next
  logic [2:0] cut_here;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic       odd;
      logic       wr_odd;
      logic       none_fetched;
      logic       lower_empty;
      logic       upper_empty;

      odd = rd_ptr[c][0];
      wr_odd = wr_ptr[c][0];
      fetched[c] = (held[c] != '0);
      land_hit[c] = landing & (landing_class == 2'(c));
      land_lower[c] = land_hit[c] & landing_lower;
      land_upper[c] = land_hit[c] & landing_upper;
      issue_hit[c] = issue & (issue_class == 2'(c));
      none_fetched = (lower_count[c] == '0) & (upper_count[c] == '0) & ~land_hit[c] & ~issue_hit[c];
      lower_empty = (lower_count[c] == '0) & ~land_lower[c];
      upper_empty = (upper_count[c] == '0) & ~land_upper[c];

      from_lower[c] = ~odd & (lower_count[c] != '0);
      from_upper[c] = odd & (upper_count[c] != '0);
      from_land_lower[c] = ~odd & (lower_count[c] == '0) & land_lower[c];
      from_land_upper[c] = odd & (upper_count[c] == '0) & land_upper[c];

      // Near the arrival the next beat can still be in a register while its word is being
      // written or read: the half-word register holds beat wr_ptr - 1 or wr_ptr - 2, whichever
      // is even, sram_wdata the newest word written or the one before a parked word, and park_beat
      // the upper half of a parked word. A read of that beat on the SRAM pins then loses the beat
      // on landing.
      from_half[c] = ~odd & lower_empty & (wr_odd ? rd_near[c][1] : rd_near[c][2]);
      from_written_lower[c] = ~odd & lower_empty & (wr_odd & rd_near[c][3] & written_latest[c]
                                                  | ~wr_odd & rd_near[c][4] & written_behind[c]);
      from_written_upper[c] = odd & upper_empty & ((wr_odd ? rd_near[c][2] : rd_near[c][1]) & written_latest[c]
                                                 | ~wr_odd & rd_near[c][3] & written_behind[c]);
      from_park[c] = odd & upper_empty & ~wr_odd & rd_near[c][1] & park_owner[c];
      from_copy[c] = from_half[c] | from_written_lower[c] | from_written_upper[c] | from_park[c];
      from_bypass[c] = none_fetched & (fetch_back[c] == '0) & beat_class_hit[c];

      beat_stored[c] = from_lower[c] | from_upper[c] | from_land_lower[c] | from_land_upper[c] | from_copy[c];
      beat_ready[c] = beat_stored[c] | from_bypass[c];

      // A TLP starts only with four beats of its class held, or all of its beats, or with every
      // stored beat of its class fetched but those that only a half-word or parked register holds.
      // At one beat a cycle each way a class on egress gets one read in two cycles, so a read lost
      // near the start would leave a gap inside the TLP. Three are enough right behind a TLP of
      // its own class, which keeps that stream's pace, or when the first read is sure. With the
      // first read sure, the class may also have its newest word still on the SRAM command
      // register, since that read keeps the register unchanged until the word lands. All of a
      // TLP's own beats count only below four, and the read decision takes the queued TLP's
      // length, the only one it looks at. The read decision leaves out the sure start, which it
      // sees as a head waiting for its beats and so gives the urgent read all the same.
      primed_base[c] = (held[c] >= held_t'(4)) | (fetch_back[c] <= {6'd0, park_owner[c], wr_odd})
                     | (held[c] >= held_t'(3)) & eg_valid & eg_eop & (eg_class == 2'(c));
      primed_sure[c] = head_sure[c] & ((held[c] >= held_t'(3)) | ~back_over_two[c] & ~wr_odd & written_latest[c]);
      primed[c] = primed_base[c] | (egress_beats[5:2] == '0) & (held[c][1:0] >= egress_beats[1:0]);
      primed_queued[c] = primed_base[c] | (start_beats[0][5:2] == '0) & (held[c][1:0] >= start_beats[0][1:0]);
      cut_here[c] = cut_valid[c] & (rd_ptr[c] == cut_ptr[c]);
    end
  end

  // EGRESS SEQUENCING
  // A TLP starts when its first beat is loaded into the egress register, on its grant and with at
  // most two TLPs started and not taken, counting the take of a last beat at the same edge. The
  // take comes straight from xb_ready, so that TLPs of one beat leave back to back.
  logic       arrive_valid;
  logic [1:0] in_flight;
  logic       need_take;                         // a first beat that starts only with a take at this edge
  logic       fire_early;                        // a beat would leave, with that take
  logic       egress_valid;
  logic       egress_queued;
  logic [1:0] egress_class;
  logic [2:0] egress_hot;
  logic [1:0] egress_end_dw;
  logic       egress_last;
  logic       load;
  logic       fire;
  logic [2:0] take;
  logic       bypass_cut;
  logic       cut_hit;
  logic       last;

  // An empty start queue lets the send arrive with its first beat, which keeps cut-through at stage 7.
  assign arrive_valid = bc_start_valid;
  assign egress_queued = start_valid[0];
  assign egress_valid = start_valid[0] | start_in;
  assign egress_class = egress_queued ? start_class[0] : bc_start_class;
  assign egress_beats = egress_queued ? start_beats[0] : bc_start_beats;
  assign egress_end_dw = egress_queued ? start_end_dw[0] : bc_start_end_dw;
  assign egress_last = egress_queued ? (sent + 1'b1 == start_beats[0]) : (bc_start_beats == 6'd1);

  always_comb begin
    for (int c = 0; c < 3; c++)
      egress_hot[c] = (egress_class == 2'(c));
  end

  assign in_flight_full = in_flight[1] & ~in_flight[0];
  assign need_take = (sent == '0) & in_flight_full;
  assign drop_now = (egress_queued | arrive_valid) & (sent == '0) & ~|(egress_hot & bc_gnt);

  always_comb begin
    for (int c = 0; c < 3; c++)
      dropped[c] = {1'b0, drop_now & start_valid[0] & (start_class[0] == 2'(c))}
                 + {1'b0, drop_now & start_valid[1] & (start_class[1] == 2'(c))};
  end

  assign load = ~eg_valid | eg_ready;
  assign fire_early = load & egress_valid & (|(egress_hot & beat_ready & (primed & bc_gnt | {3{sent != '0}}))
                                           | write_free & |(egress_hot & beat_ready & primed_sure & bc_gnt));
  assign fire = fire_early & (~need_take | eg_return);
  assign take = {3{fire}} & egress_hot;
  assign copy_drop = take & from_copy & fetched;
  assign bypass_cut = |(egress_hot & from_bypass) & bc_eop & bc_bad;
  assign cut_hit = |(egress_hot & cut_here) | bypass_cut;
  assign last = cut_hit | egress_last;

  // EGRESS BEAT SELECT
  // One-hot AND-OR over every beat register, the read data and the bypass.
  logic [127:0] egress_beat;

  always_comb begin
    egress_beat = ({128{|(egress_hot & from_land_lower)}} & sram_rdata[127:0])
                | ({128{|(egress_hot & from_land_upper)}} & sram_rdata[255:128])
                | ({128{|(egress_hot & from_written_lower)}} & sram_wdata[127:0])
                | ({128{|(egress_hot & from_written_upper)}} & sram_wdata[255:128])
                | ({128{|(egress_hot & from_park)}} & park_beat)
                | ({128{|(egress_hot & from_bypass)}} & bc_data);
    for (int c = 0; c < 3; c++) begin
      egress_beat = egress_beat | ({128{egress_hot[c] & from_half[c]}} & half_beat[c]);
      for (int k = 0; k < RING_SLOTS; k++) begin
        egress_beat = egress_beat
                    | ({128{egress_hot[c] & from_lower[c] & (lower_head[c] == slot_t'(k))}} & ahead_lower[RING_SLOTS*c + k])
                    | ({128{egress_hot[c] & from_upper[c] & (upper_head[c] == slot_t'(k))}} & ahead_upper[RING_SLOTS*c + k]);
      end
    end
  end

  // EGRESS REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_valid <= 1'b0;
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_class <= '0;
      eg_nullify <= 1'b0;
      eg_end_dw <= '0;
      bc_free_valid <= 1'b0;
      bc_free_class <= '0;
      bc_free_nullified <= 1'b0;
      bc_started <= 1'b0;
      in_flight <= '0;
      sent <= '0;
    end else begin
      if (load)
        eg_valid <= fire;
      bc_free_valid <= fire & last;
      bc_started <= fire & (sent == '0);
      in_flight <= in_flight + 2'(fire & (sent == '0)) - 2'(eg_return);
      if (fire) begin
        sent <= last ? '0 : sent + 1'b1;
        eg_sop <= (sent == '0);
        eg_eop <= last;
        eg_class <= egress_class;
        eg_nullify <= cut_hit;
        if (bypass_cut)
          eg_end_dw <= bc_end_dw;
        else if (cut_hit)
          eg_end_dw <= cut_end_dw[egress_class];
        else
          eg_end_dw <= egress_end_dw;
        bc_free_class <= egress_class;
        bc_free_nullified <= cut_hit;
      end
    end
  end

  // The beat register's gate opens on fire_early, ahead of the take at this edge, which would
  // reach the gate's enable from xb_ready too late. A beat loaded without fire follows an
  // egress register that is empty or being taken, so eg_valid is low behind it.
  logic egress_clk;

  clk_gate u_egress_gate (
    .clk     (core_clk),
    .en      (fire_early),
    .test_en (scan_mode),
    .gclk    (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    eg_data <= egress_beat;
  end

  // START QUEUE UPDATE
  // The partition keeps at most two TLPs sent and not freed.
  logic done;
  logic start_push;

  assign done = fire & last;
  assign start_push = start_in & ~(done & ~egress_queued);

  // QUEUED BEATS LEFT
  // The counts after each outcome are formed from registers and bc_start, and drop_now, fire and
  // last only select. With the queue empty sent is zero, so a send pushed as the head keeps its
  // whole length, or one beat less when its first beat leaves.
  span_t head_left_next;
  span_t queue_left_next;
  span_t other_left_next [3];

  always_comb begin
    span_t arrive_beats;
    span_t tail_beats;

    arrive_beats = span_t'(bc_start_beats);
    tail_beats = span_t'(start_beats[1]);

    if (drop_now)
      head_left_next = '0;
    else if (!fire)
      head_left_next = (~start_valid[0] & bc_start_valid) ? arrive_beats : head_left;
    else if (!last)
      head_left_next = start_valid[0] ? head_left - 7'd1 : arrive_beats - 7'd1;
    else if (start_valid[0])
      head_left_next = start_valid[1] ? tail_beats : {7{bc_start_valid}} & arrive_beats;
    else
      head_left_next = head_left;

    if (drop_now)
      queue_left_next = '0;
    else if (!fire)
      queue_left_next = ~bc_start_valid ? queue_left : start_valid[0] ? head_left + arrive_beats : arrive_beats;
    else if (!last)
      queue_left_next = ~start_valid[0] ? arrive_beats - 7'd1
                      : bc_start_valid ? (head_left - 7'd1) + arrive_beats : queue_left - 7'd1;
    else if (start_valid[0])
      queue_left_next = ({7{start_valid[1]}} & tail_beats) + ({7{bc_start_valid}} & arrive_beats);
    else
      queue_left_next = queue_left;

    for (int c = 0; c < 3; c++) begin
      logic  head_other;
      logic  tail_other;
      logic  arrive_other;
      span_t arrive_part;
      span_t hold;
      span_t step;
      span_t pop;

      head_other = start_valid[0] & (start_class[0] != 2'(c));
      tail_other = start_valid[1] & (start_class[1] != 2'(c));
      arrive_other = bc_start_valid & (bc_start_class != 2'(c));
      arrive_part = {7{arrive_other}} & arrive_beats;

      if (start_valid[0]) begin
        hold = bc_start_valid ? ({7{head_other}} & head_left) + arrive_part : other_left[c];
        step = bc_start_valid ? ({7{head_other}} & (head_left - 7'd1)) + arrive_part : other_left[c] - 7'(head_other);
        pop = ({7{tail_other}} & tail_beats) + arrive_part;
      end else begin
        hold = bc_start_valid ? arrive_part : other_left[c];
        step = {7{arrive_other}} & (arrive_beats - 7'd1);
        pop = other_left[c];
      end

      if (drop_now)
        other_left_next[c] = '0;
      else if (!fire)
        other_left_next[c] = hold;
      else
        other_left_next[c] = last ? pop : step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_valid[0] <= 1'b0;
      start_valid[1] <= 1'b0;
      head_left <= '0;
      queue_left <= '0;
      for (int c = 0; c < 3; c++)
        other_left[c] <= '0;
    end else begin
      head_left <= head_left_next;
      queue_left <= queue_left_next;
      for (int c = 0; c < 3; c++)
        other_left[c] <= other_left_next[c];

      if (drop_now) begin
        start_valid[0] <= 1'b0;
        start_valid[1] <= 1'b0;
      end else if (done & egress_queued) begin
        start_valid[0] <= start_valid[1] | start_push;
        start_valid[1] <= start_valid[1] & start_push;
      end else if (start_push) begin
        start_valid[0] <= 1'b1;
        start_valid[1] <= start_valid[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (done & egress_queued) begin
      if (start_valid[1]) begin
        start_class[0] <= start_class[1];
        start_beats[0] <= start_beats[1];
        start_end_dw[0] <= start_end_dw[1];
      end else begin
        start_class[0] <= bc_start_class;
        start_beats[0] <= bc_start_beats;
        start_end_dw[0] <= bc_start_end_dw;
      end
      start_class[1] <= bc_start_class;
      start_beats[1] <= bc_start_beats;
      start_end_dw[1] <= bc_start_end_dw;
    end else if (start_push) begin
      if (start_valid[0]) begin
        start_class[1] <= bc_start_class;
        start_beats[1] <= bc_start_beats;
        start_end_dw[1] <= bc_start_end_dw;
      end else begin
        start_class[0] <= bc_start_class;
        start_beats[0] <= bc_start_beats;
        start_end_dw[0] <= bc_start_end_dw;
      end
    end
  end

  // CUT RECORD UPDATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++)
        cut_valid[c] <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (beat_class_hit[c] & bc_eop & bc_bad & ~discard & ~(fire & bypass_cut))
          cut_valid[c] <= 1'b1;
        else if (take[c] & cut_hit)
          cut_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_in & bc_eop & bc_bad & ~discard) begin
      cut_ptr[bc_class] <= wr_ptr[bc_class];
      cut_end_dw[bc_class] <= bc_end_dw;
    end
  end

  // READ SPACE
  // The read decision sees only registers, so a take is counted only for a start already queued.
  // A start still on bc_start is left out and its class just looks one beat fuller for a cycle.
  logic [2:0] want_lower;
  logic [2:0] want_upper;
  logic [2:0] can_read;
  logic [2:0] on_egress;
  logic [2:0] on_next;                           // class of the TLP that ct_ctrl sends next
  logic       next_valid;
  logic [1:0] next_class;

  logic [2:0] surely_fires;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= bc_next_valid;
  end

  always_ff @(posedge core_clk) begin
    next_class <= bc_next_class;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      surely_fires[c] = (sent != '0) | bc_gnt[c] & (in_flight != 2'd2) & primed_queued[c];
      on_egress[c] = start_valid[0] & (start_class[0] == 2'(c));
      on_next[c] = next_valid & (next_class == 2'(c));
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic      past_limit;
      logic      past_limit_next;
      logic      lower_leaves;
      logic      upper_leaves;
      logic      lower_full;
      logic      upper_full;

      // Distances are counted back from the write pointer, which every other pointer trails. Of a
      // TLP still arriving unstarted only the early beats are fetched, which a discard takes back,
      // and a parked word is not fetched before it is written. The comparisons are made on
      // the next counts and registered, so the decision starts from flags.
      past_limit = past_bound[c] & (~park_owner[c] | back_over_two[c]);
      past_limit_next = past_bound_next[c] & (~park_owner[c] | back_over_three[c]);

      want_lower[c] = ~fetch_ptr[c][0] & past_limit;
      want_upper[c] = fetch_ptr[c][0] ? past_limit : past_limit_next;

      // A read lands two cycles after the decision, so a half counts as full when its ring
      // slots are all taken by beats held or in flight after this cycle's take. A fetched beat
      // is always ready, so its take needs only the queued start, the egress register and, for a
      // first beat, the grant and a slot that is open without a take at this edge.
      lower_leaves = load & on_egress[c] & surely_fires[c] & (from_lower[c] | from_land_lower[c]);
      upper_leaves = load & on_egress[c] & surely_fires[c] & (from_upper[c] | from_land_upper[c]);
      lower_full = (lower_total[c] > total_t'(RING_SLOTS)) | (lower_total[c] == total_t'(RING_SLOTS)) & ~lower_leaves;
      upper_full = (upper_total[c] > total_t'(RING_SLOTS)) | (upper_total[c] == total_t'(RING_SLOTS)) & ~upper_leaves;

      can_read[c] = (want_lower[c] | want_upper[c]) & ~(want_lower[c] & lower_full) & ~(want_upper[c] & upper_full);
    end
  end

  // READ DEADLINES
  // Every class gets the cycle by which its next read must be decided, counted in beats along the
  // egress stream: the two queued TLPs, then the TLP on bc_start or, failing that, a TLP of the
  // class that ct_ctrl sends next (bc_next), taken as NEXT_BEATS long. A class's held beats cover
  // its TLPs in that order, and the first beat they do not cover sets the deadline. A started
  // TLP needs that beat two cycles ahead of its slot. A TLP yet to start needs four beats at its
  // start, or three right behind a TLP of its own class, so its deadline comes earlier. A class
  // with nothing in the stream is taken to start a TLP UNKNOWN_GAP beats behind it.
  //
  // The deadlines are formed from registers and bc_ a cycle ahead, without and with the two beats
  // of this cycle's read, which only selects (a read of one beat counts as two). The queued TLPs'
  // beats still to leave are kept in registers beside the start queue. Each deadline is kept with
  // three added (due), saturated at 31, so that it stays unsigned. The stream moves one beat a
  // cycle, which takes one from every deadline alike and leaves their order as it was.
  localparam int NEXT_BEATS = 4;                 // assumed length of the class sent next
  localparam int UNKNOWN_GAP = 2;                // beats assumed between the stream and a TLP behind it
  localparam int DUE_NEAR = 4;                   // due at or below this must read now

  typedef logic [4:0] due_t;

  due_t       due      [3];
  logic [2:0] due_near;

  function automatic due_t due_of(input span_t value);
    return (value > span_t'(31)) ? due_t'(31) : due_t'(value);
  endfunction

  // READ PRIORITY
  // A queued TLP that waits to start for its beats reads first, and with no TLP queued so does
  // the class sent next while it holds fewer than four, so that a TLP started in the cycle of its
  // first beat finds the read it counts on. Otherwise the class with the earliest deadline reads,
  // the lower class first on a tie, and the read is urgent when its deadline is now.
  //
  // With one beat a cycle arriving and leaving, reads and writes alternate, so the class on
  // egress gets one read in two cycles and cannot make up a read given to another class. The
  // deadlines give each read to the class whose beats the stream reaches first.
  logic [2:0] waiting;
  logic [2:0] earliest;
  logic       urgent;
  logic [2:0] read_pick;
  logic [7:0] read_address;

  always_comb begin
    for (int c = 0; c < 3; c++)
      waiting[c] = can_read[c] & (on_egress[c] & ~primed_queued[c] & (sent == '0)
                                  | ~start_valid[0] & on_next[c] & (held[c] < held_t'(4)));

    earliest[0] = can_read[0] & (~can_read[1] | due[0] <= due[1]) & (~can_read[2] | due[0] <= due[2]);
    earliest[1] = can_read[1] & (~can_read[0] | due[1] < due[0]) & (~can_read[2] | due[1] <= due[2]);
    earliest[2] = can_read[2] & (~can_read[0] | due[2] < due[0]) & (~can_read[1] | due[2] < due[1]);

    // The earliest class is near whenever any readable class is, so urgent skips the comparisons.
    urgent = (waiting != '0) | ((can_read & due_near) != '0);
    read_pick = (waiting != '0) ? waiting : earliest;

    read_address = '0;
    for (int c = 0; c < 3; c++)
      read_address = read_address | ({8{read_pick[c]}} & word_address(c, fetch_ptr[c][7:1]));
  end

  // SRAM PORT
  // An urgent read, one of the short levels above, takes the SRAM from a completed word, which is
  // parked. The parked word waits for a free cycle and is written at the latest when its class's
  // next beat arrives, because that beat replaces the lower half the word needs. A word completing
  // while another is parked is written at once, unless it ends a TLP and an urgent read waits. The
  // parked word is then written and the new one parked, because the class of the parked word can
  // resume at this TLP boundary and would force a second write right behind this one.
  logic [7:0]   park_address;
  logic [1:0]   write_class;
  logic [127:0] write_lower;
  logic         park_forced;
  logic         park_swap;
  logic         park_load;
  logic         park_write;
  logic         read_urgent;
  logic         read_now;

  assign park_forced = park_valid & |(beat_class_hit & {park_class == 2'd2, park_class == 2'd1, park_class == 2'd0});

  // Unless the parked word must be written or a second word completes, an urgent read takes the
  // SRAM, so a queued head that starts in this cycle gets its read in the cycle of its first beat.
  // Both cases are read from the class of the arriving beat alone, and join the start in its last
  // gates, to keep bc_ off a long path into the egress register.
  logic [2:0] park_blocks;                       // a beat of the class arriving now forces a write

  always_comb begin
    for (int c = 0; c < 3; c++)
      park_blocks[c] = park_valid & ((park_class == 2'(c)) | wr_ptr[c][0]);
  end

  // With no TLP queued, a send of the class that ct_ctrl was to send next gets the same read.
  assign head_sure = {3{start_valid[0]}} | on_next;
  assign write_free = ~|(beat_class_hit & park_blocks);

  assign park_swap = word_done & park_valid & urgent & bc_eop;
  assign read_urgent = urgent & ~park_forced & ~(word_done & park_valid);
  assign read_now = read_urgent | (read_pick != '0) & ~park_valid & ~word_done;
  assign park_load = word_done & read_urgent | park_swap;
  assign park_write = park_forced | park_valid & ~read_urgent & ~word_done | park_swap;

  // Both writes take their lower half from a half-word register. Each write's half is selected
  // ahead of the late choice between them.
  logic [127:0] park_lower;

  assign write_class = park_write ? park_class : bc_class;

  always_comb begin
    park_lower = '0;
    for (int c = 0; c < 3; c++)
      park_lower = park_lower | ({128{park_class == 2'(c)}} & half_beat[c]);
  end

  assign write_lower = park_write ? park_lower : arrival_lower;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_valid <= 1'b0;
      park_owner <= '0;
    end else begin
      park_valid <= park_load | park_valid & ~park_write;
      for (int c = 0; c < 3; c++)
        park_owner[c] <= park_load ? (bc_class == 2'(c)) : park_owner[c] & ~park_write;
    end
  end

  logic park_clk;

  clk_gate u_park_gate (
    .clk     (core_clk),
    .en      (park_load),
    .test_en (scan_mode),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_class <= bc_class;
    park_address <= arrival_address;
    park_beat <= bc_data;
  end

  // SRAM COMMAND REGISTER
  // Every SRAM pin is driven by a flop, because the macro pins sit across the channel from the
  // decision logic. Reads and writes are delayed alike, so their order is kept.
  logic         write_now;
  logic         command_clk;

  assign write_now = park_write | word_done & ~read_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_now | write_now;
      sram_we <= ~read_now;
    end
  end

  always_ff @(posedge core_clk) begin
    sram_addr <= read_now ? read_address : (park_write ? park_address : arrival_address);
  end

  clk_gate u_command_gate (
    .clk     (core_clk),
    .en      (write_now),
    .test_en (scan_mode),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    sram_wdata <= {park_write ? park_beat : bc_data, write_lower};
  end

  // A parked word or a discard leaves the written word behind the newest of its class. Behind a
  // parked word it is still the word before, and its beats can be the next to leave while their
  // read is on the SRAM pins, because the parked word took that read's slot.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_latest <= '0;
      written_behind <= '0;
    end else begin
      written_latest <= (write_now ? 3'b001 << write_class : written_latest) & ~({3{park_load | discard}} & beat_class_hit);
      written_behind <= {3{~write_now}} & (written_behind | written_latest & {3{park_load}} & beat_class_hit)
                      & ~({3{discard}} & beat_class_hit);
    end
  end

  // DEADLINE UPDATE
  // With three added, a deadline is the other classes' beats ahead of the class's first uncovered
  // beat, plus its held beats, plus one. A TLP yet to start counts its first beats for less, since
  // it needs four at its start, or three right behind its own class: holding none, two or three
  // of them (none or two behind its own class) it gets no plus one, and holding one it gets minus
  // one. Each class's deadline is formed without the third TLP, with it of that class and with it
  // of another, so that bc_ only selects and adds the length. The beats still to leave of the
  // queued TLPs come from registers, and each sum is formed for every step from minus one to plus
  // three, so that the comparisons of the held beats only select.
  always_ff @(posedge core_clk) begin
    logic       third_valid;
    logic [1:0] third_class;
    span_t      third_beats;

    third_valid = bc_start_valid | bc_next_valid;
    third_class = bc_start_valid ? bc_start_class : bc_next_class;
    third_beats = bc_start_valid ? span_t'(bc_start_beats) : span_t'(NEXT_BEATS);

    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        due[c] <= '1;
        due_near[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic  mine0;
        logic  mine1;
        logic  follows;                          // the last queued TLP is of this class
        logic [3:0] own2_low;                    // own beats in both queued TLPs, low bits
        span_t other1;
        due_t  due_by  [2][3];                   // without or with a read, then without, own or other third TLP
        logic  near_by [2][3];

        mine0 = start_valid[0] & (start_class[0] == 2'(c));
        mine1 = start_valid[1] & (start_class[1] == 2'(c));
        follows = start_valid[1] ? mine1 : mine0;
        own2_low = mine0 ? (mine1 ? queue_left[3:0] : head_left[3:0]) : (mine1 ? start_beats[1][3:0] : 4'd0);
        other1 = {7{start_valid[0] & ~mine0}} & head_left;

        for (int r = 0; r < 2; r++) begin
          logic [3:0] h;
          logic       in0;
          logic       in1;
          logic       in_third;
          logic [3:0] past;                      // own beats held past the queued TLPs
          logic [3:0] past_first;                // past the first
          logic       base_down;                 // one beat held of the TLP behind the queued ones
          logic       base_up;                   // its start beats held
          logic       past_down;
          logic       past_up;
          span_t      lead_queued;
          span_t      rest [UNKNOWN_GAP + 3];    // other classes' queued beats plus h, less one and upward
          span_t      rest_third [3];            // the last three of rest, plus the third TLP
          due_t       rest_due [UNKNOWN_GAP + 3];
          logic       rest_near [UNKNOWN_GAP + 3];
          due_t       third_due [3];
          logic       third_near [3];
          due_t       lead_due [3];
          logic       lead_near [3];

          h = 4'(held[c]) + 4'(2 * r);
          in0 = mine0 & (span_t'(h) < head_left);
          in1 = ~in0 & mine1 & (mine0 ? (span_t'(h) < queue_left) : (span_t'(h) < span_t'(start_beats[1])));

          // A distance past the queued TLPs' own beats counts only once the held beats reach that
          // far, so four bits hold it.
          past_first = h - head_left[3:0];
          past = h - own2_low;

          // a queued TLP: started, right behind its own class, or fresh
          if (in0)
            lead_queued = span_t'(h) + ((sent != '0) ? 7'd1 : (span_t'(h) == 7'd1) ? 7'd0 - 7'd1
                                        : (span_t'(h) >= 7'd4) ? 7'd1 : 7'd0);
          else if (mine0)
            lead_queued = span_t'(h) + ((past_first == 4'd1) ? 7'd0 - 7'd1 : (past_first >= 4'd3) ? 7'd1 : 7'd0);
          else
            lead_queued = other1 + (span_t'(h) + ((h == 4'd1) ? 7'd0 - 7'd1 : (h >= 4'd4) ? 7'd1 : 7'd0));

          in_third = span_t'(past) < third_beats;
          base_down = (past == 4'd1);
          base_up = ~base_down & (past >= (follows ? 4'd3 : 4'd4));
          past_down = (span_t'(past) == third_beats + 1'b1);
          past_up = ~past_down & (span_t'(past) >= third_beats + 7'd3);

          for (int k = 0; k < UNKNOWN_GAP + 3; k++) begin
            rest[k] = other_left[c] + (span_t'(h) + span_t'(k) - 7'd1);
            rest_due[k] = due_of(rest[k]);
            rest_near[k] = (rest[k] <= span_t'(DUE_NEAR));
          end
          for (int k = 0; k < 3; k++) begin
            rest_third[k] = rest[k + UNKNOWN_GAP] + third_beats;
            third_due[k] = due_of(rest_third[k]);
            third_near[k] = (rest_third[k] <= span_t'(DUE_NEAR));
          end

          // behind the queued TLPs, continuing the last one's class or fresh
          lead_due[0] = base_down ? rest_due[UNKNOWN_GAP] : base_up ? rest_due[UNKNOWN_GAP + 2] : rest_due[UNKNOWN_GAP + 1];
          lead_near[0] = base_down ? rest_near[UNKNOWN_GAP] : base_up ? rest_near[UNKNOWN_GAP + 2] : rest_near[UNKNOWN_GAP + 1];
          lead_due[2] = base_down ? third_due[0] : base_up ? third_due[2] : third_due[1];
          lead_near[2] = base_down ? third_near[0] : base_up ? third_near[2] : third_near[1];
          if (in_third) begin
            lead_due[1] = base_down ? rest_due[0] : base_up ? rest_due[2] : rest_due[1];
            lead_near[1] = base_down ? rest_near[0] : base_up ? rest_near[2] : rest_near[1];
          end else begin
            lead_due[1] = past_down ? rest_due[UNKNOWN_GAP] : past_up ? rest_due[UNKNOWN_GAP + 2] : rest_due[UNKNOWN_GAP + 1];
            lead_near[1] = past_down ? rest_near[UNKNOWN_GAP] : past_up ? rest_near[UNKNOWN_GAP + 2] : rest_near[UNKNOWN_GAP + 1];
          end

          for (int t = 0; t < 3; t++) begin
            due_by[r][t] = (in0 | in1) ? due_of(lead_queued) : lead_due[t];
            near_by[r][t] = (in0 | in1) ? (lead_queued <= span_t'(DUE_NEAR)) : lead_near[t];
          end
        end

        // The read, the latest input, selects last.
        begin
          int   t;
          logic read_here;

          t = ~third_valid ? 0 : (third_class == 2'(c)) ? 1 : 2;
          read_here = read_now & read_pick[c];
          due[c] <= read_here ? due_by[1][t] : due_by[0][t];
          due_near[c] <= read_here ? near_by[1][t] : near_by[0][t];
        end
      end
    end
  end

  // READS IN FLIGHT
  // A beat can leave from a register copy in the cycle its read is decided or while the read is on
  // the SRAM pins, and its half of the read is then dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue <= 1'b0;
      landing <= 1'b0;
    end else begin
      issue <= read_now;
      landing <= issue;
    end
  end

  // DROPPED HALVES
  logic [2:0] early_lower;
  logic [2:0] early_upper;
  logic       limiting;
  logic [2:0] rd_odd;
  logic [2:0] copy_now;                          // a copy leaves and its beat was not read

  assign rd_odd = {rd_ptr[2][0], rd_ptr[1][0], rd_ptr[0][0]};
  assign copy_now = take & from_copy & ~fetched;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      early_lower[c] = want_lower[c] & early_now[c];
      early_upper[c] = want_upper[c] & (fetch_ptr[c][0] ? early_now[c] : early_next[c]);
    end
  end

  assign limiting = |limited_next;

  always_ff @(posedge core_clk) begin
    issue_class <= read_pick[2] ? 2'd2 : {1'b0, read_pick[1]};
    issue_lower <= |(read_pick & want_lower & ~(copy_now & ~rd_odd) & ~({3{discard}} & early_lower));
    issue_upper <= |(read_pick & want_upper & ~(copy_now & rd_odd) & ~({3{discard}} & early_upper));
    landing_class <= issue_class;
    landing_lower <= issue_lower & ~|(copy_drop & ~rd_odd) & ~(discard & issue_early_lower);
    landing_upper <= issue_upper & ~|(copy_drop & rd_odd) & ~(discard & issue_early_upper);
  end

  // EARLY BEAT MARKS
  // Only the arriving class has early beats, and the marks clear when it has none left to take back.
  logic early_stays_lower;
  logic early_stays_upper;

  assign early_stays_lower = landing & landing_lower & landing_early_lower & ~|(take & from_land_lower);
  assign early_stays_upper = landing & landing_upper & landing_early_upper & ~|(take & from_land_upper);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_early_lower <= 1'b0;
      issue_early_upper <= 1'b0;
      landing_early_lower <= 1'b0;
      landing_early_upper <= 1'b0;
      ring_early_lower <= '0;
      ring_early_upper <= '0;
    end else begin
      issue_early_lower <= limiting & |(read_pick & early_lower);
      issue_early_upper <= limiting & |(read_pick & early_upper);
      landing_early_lower <= limiting & issue_early_lower;
      landing_early_upper <= limiting & issue_early_upper;
      ring_early_lower <= limiting ? ring_early_lower + 2'(early_stays_lower) : '0;
      ring_early_upper <= limiting ? ring_early_upper + 2'(early_stays_upper) : '0;
    end
  end

  // READ POINTERS AND RINGS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        rd_ptr[c] <= '0;
        fetch_ptr[c] <= '0;
        fetch_back[c] <= '0;
        rd_back[c] <= '0;
        rd_near[c] <= 5'b00001;
        fetch_to_limit[c] <= '0;
        early_now[c] <= 1'b0;
        early_next[c] <= 1'b0;
        past_bound[c] <= 1'b0;
        past_bound_next[c] <= 1'b0;
        back_over_two[c] <= 1'b0;
        back_over_three[c] <= 1'b0;
        lower_head[c] <= '0;
        upper_head[c] <= '0;
        lower_count[c] <= '0;
        upper_count[c] <= '0;
        lower_total[c] <= '0;
        upper_total[c] <= '0;
        held[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic      lower_leaves;
        logic      upper_leaves;
        logic      lower_stays;
        logic      upper_stays;
        logic      fetch_two;
        logic      fetch_one;
        logic      fetch_none;
        logic      take_fetch;
        logic      lower_in;
        logic      upper_in;
        logic      lower_out;
        logic      upper_out;
        logic      discard_here;
        logic      rewind;
        logic      lower_landing_early;
        logic      upper_landing_early;
        logic      lower_issue_early;
        logic      upper_issue_early;
        total_t    lower_total_alt [2];
        total_t    upper_total_alt [2];
        held_t     held_alt        [2];
        count_t    lower_count_alt [2];
        count_t    upper_count_alt [2];
        total_t    lower_cancel;
        total_t    upper_cancel;
        beat_ptr_t back_base;
        beat_ptr_t near_base;
        logic [4:0] near_stays;
        logic [4:0] near_steps;
        beat_ptr_t limit_base;
        beat_ptr_t early_count;
        logic      sop_here;
        logic      sop_even;
        beat_ptr_t limit_after;
        logic [2:0] bound_by;
        logic [2:0] bound_next_by;
        logic [2:0] early_by;
        logic [2:0] early_next_by;
        logic [2:0] over_two_by;
        logic [2:0] over_three_by;

        if (take[c])
          rd_ptr[c] <= step(rd_ptr[c]);

        // The distance from rd_ptr to wr_ptr and its small values are formed before the take is
        // known, which then only selects.
        if (discard & (bc_class == 2'(c)))
          near_base = rd_back[c] - sop_distance;
        else
          near_base = rd_back[c] + 8'(beat_class_hit[c]);
        for (int k = 0; k < 5; k++) begin
          near_stays[k] = (near_base == 8'(k));
          near_steps[k] = (near_base == 8'(k + 1));
        end
        rd_back[c] <= take[c] ? near_base - 8'd1 : near_base;
        rd_near[c] <= take[c] ? near_steps : near_stays;

        // The fetch distance is kept as a count, so the read decision needs no pointer arithmetic.
        discard_here = discard & (bc_class == 2'(c));
        if (discard_here)
          back_base = fetch_back[c] - sop_distance;
        else
          back_base = fetch_back[c] + 8'(beat_class_hit[c]);

        // Every candidate value is formed from registers, and the late read decision only selects.
        // A take that fetches a beat, from a register copy or the bypass, selects after it, since
        // the take can wait on xb_ready at the pins. It comes only in a cycle without a read.
        fetch_two = read_now & read_pick[c] & want_lower[c] & want_upper[c];
        fetch_one = read_now & read_pick[c] & ~(want_lower[c] & want_upper[c]);
        fetch_none = ~fetch_two & ~fetch_one;
        take_fetch = take[c] & ~(read_now & read_pick[c]) & (from_copy[c] & ~fetched[c] | from_bypass[c]);

        // A first beat moves sop_ptr up to the old wr_ptr. The early beats end with the word that
        // holds the third one, so that no read at the limit takes a lower half alone and leaves
        // the class a one-beat read later.
        sop_here = beat_in & bc_sop & (bc_class == 2'(c));
        sop_even = ~(sop_here ? wr_ptr[c][0] : sop_ptr[0]);
        early_count = 8'(EARLY_BEATS) + 8'(sop_even);
        limit_base = sop_here ? fetch_back[c] + early_count : fetch_to_limit[c];
        limit_after = ({8{fetch_two}} & (limit_base - 8'd2))
                    | ({8{fetch_one}} & (limit_base - 8'd1))
                    | ({8{fetch_none}} & limit_base);
        fetch_to_limit[c] <= take_fetch ? limit_base - 8'd1 : limit_after;

        // A discard with early beats fetched, before or in this cycle, puts fetch_ptr back on the
        // discarded first beat, which is also where wr_ptr goes. A discard is a last beat, so
        // early_count is that of sop_ptr here.
        rewind = discard_here & ((fetch_to_limit[c] < early_count) | read_now & read_pick[c] & (early_lower[c] | early_upper[c]));

        if (take_fetch & ~rewind)
          fetch_ptr[c] <= step(fetch_ptr[c]);
        else if (rewind)
          fetch_ptr[c] <= sop_ptr;
        else
          fetch_ptr[c] <= ({8{fetch_two}} & step(step(fetch_ptr[c])))
                        | ({8{fetch_one}} & step(fetch_ptr[c]))
                        | ({8{fetch_none}} & fetch_ptr[c]);
        if (take_fetch)
          fetch_back[c] <= {8{~rewind}} & (back_base - 8'd1);
        else
          fetch_back[c] <= {8{~rewind}} & (({8{fetch_two}} & (back_base - 8'd2))
                                         | ({8{fetch_one}} & (back_base - 8'd1))
                                         | ({8{fetch_none}} & back_base));

        // bound flags for each number of beats fetched
        for (int k = 0; k < 3; k++) begin
          beat_ptr_t back_left;
          beat_ptr_t limit_left;

          back_left = back_base - 8'(k);
          limit_left = limit_base - 8'(k);
          bound_by[k] = (back_left > {7'd0, wr_odd_next[c]}) & (~limited_next[c] | (limit_left != '0));
          bound_next_by[k] = (back_left > {6'd0, wr_odd_next[c], ~wr_odd_next[c]}) & (~limited_next[c] | (limit_left > 8'd1));
          early_by[k] = limited_next[c] & (limit_left <= early_count);
          early_next_by[k] = limited_next[c] & (limit_left <= early_count + 8'd1);
          over_two_by[k] = (back_left > 8'd2);
          over_three_by[k] = (back_left > 8'd3);
        end

        past_bound[c] <= ~rewind & (take_fetch ? bound_by[1]
                                   : fetch_two & bound_by[2] | fetch_one & bound_by[1] | fetch_none & bound_by[0]);
        past_bound_next[c] <= ~rewind & (take_fetch ? bound_next_by[1]
                                        : fetch_two & bound_next_by[2] | fetch_one & bound_next_by[1] | fetch_none & bound_next_by[0]);
        early_now[c] <= take_fetch ? early_by[1] : fetch_two & early_by[2] | fetch_one & early_by[1] | fetch_none & early_by[0];
        early_next[c] <= take_fetch ? early_next_by[1]
                       : fetch_two & early_next_by[2] | fetch_one & early_next_by[1] | fetch_none & early_next_by[0];
        back_over_two[c] <= ~rewind & (take_fetch ? over_two_by[1]
                                      : fetch_two & over_two_by[2] | fetch_one & over_two_by[1] | fetch_none & over_two_by[0]);
        back_over_three[c] <= ~rewind & (take_fetch ? over_three_by[1]
                                        : fetch_two & over_three_by[2] | fetch_one & over_three_by[1] | fetch_none & over_three_by[0]);

        // Both outcomes of the take are formed ahead of it, since the take of a first beat can
        // wait on xb_ready at the pins, and the take then only selects.
        lower_landing_early = land_lower[c] & landing_early_lower;
        upper_landing_early = land_upper[c] & landing_early_upper;
        lower_issue_early = issue_hit[c] & issue_lower & issue_early_lower;
        upper_issue_early = issue_hit[c] & issue_upper & issue_early_upper;
        lower_cancel = {TOTAL_BITS{discard_here}} & (total_t'(ring_early_lower) + total_t'(lower_landing_early) + total_t'(lower_issue_early));
        upper_cancel = {TOTAL_BITS{discard_here}} & (total_t'(ring_early_upper) + total_t'(upper_landing_early) + total_t'(upper_issue_early));

        for (int t = 0; t < 2; t++) begin
          logic tk;
          logic copy_here;

          tk = 1'(t);
          copy_here = tk & from_copy[c];

          // A discard drops the early beats in the rings, landing and on the SRAM pins, and those
          // of this cycle's read.
          lower_leaves = tk & from_lower[c];
          upper_leaves = tk & from_upper[c];
          lower_stays = land_lower[c] & ~(tk & from_land_lower[c]) & ~(discard_here & landing_early_lower);
          upper_stays = land_upper[c] & ~(tk & from_land_upper[c]) & ~(discard_here & landing_early_upper);
          lower_in = read_now & read_pick[c] & want_lower[c] & ~(copy_here & ~fetched[c] & ~rd_odd[c]) & ~(discard_here & early_lower[c]);
          upper_in = read_now & read_pick[c] & want_upper[c] & ~(copy_here & ~fetched[c] & rd_odd[c]) & ~(discard_here & early_upper[c]);
          lower_out = tk & (from_lower[c] | from_land_lower[c]) | copy_here & fetched[c] & ~rd_odd[c];
          upper_out = tk & (from_upper[c] | from_land_upper[c]) | copy_here & fetched[c] & rd_odd[c];
          lower_total_alt[t] = lower_total[c] + total_t'(lower_in) - total_t'(lower_out) - lower_cancel;
          upper_total_alt[t] = upper_total[c] + total_t'(upper_in) - total_t'(upper_out) - upper_cancel;
          held_alt[t] = held[c] + held_t'(lower_in) + held_t'(upper_in) - held_t'(lower_out) - held_t'(upper_out) - held_t'(lower_cancel) - held_t'(upper_cancel);
          lower_count_alt[t] = lower_count[c] - count_t'(lower_leaves) + count_t'(lower_stays) - count_t'({2{discard_here}} & ring_early_lower);
          upper_count_alt[t] = upper_count[c] - count_t'(upper_leaves) + count_t'(upper_stays) - count_t'({2{discard_here}} & ring_early_upper);
        end

        lower_leaves = take[c] & from_lower[c];
        upper_leaves = take[c] & from_upper[c];
        lower_total[c] <= take[c] ? lower_total_alt[1] : lower_total_alt[0];
        upper_total[c] <= take[c] ? upper_total_alt[1] : upper_total_alt[0];
        held[c] <= take[c] ? held_alt[1] : held_alt[0];

        if (lower_leaves)
          lower_head[c] <= slot_step(lower_head[c]);
        lower_count[c] <= take[c] ? lower_count_alt[1] : lower_count_alt[0];
        if (upper_leaves)
          upper_head[c] <= slot_step(upper_head[c]);
        upper_count[c] <= take[c] ? upper_count_alt[1] : upper_count_alt[0];
      end
    end
  end

  // A landing beat goes to the slot behind the newest beat, which follows from the head and the
  // count alone. With every slot held, the landing was allowed only because the oldest beat
  // leaves in this cycle.
  for (genvar c = 0; c < 3; c++) begin : g_ring
    for (genvar k = 0; k < RING_SLOTS; k++) begin : g_slot
      logic         lower_load;
      logic         upper_load;
      logic         lower_clk;
      logic         upper_clk;
      logic [127:0] lower_beat;
      logic [127:0] upper_beat;

      assign lower_load = land_lower[c] & (slot_free(lower_head[c], lower_count[c]) == slot_t'(k));
      assign upper_load = land_upper[c] & (slot_free(upper_head[c], upper_count[c]) == slot_t'(k));

      clk_gate u_lower_gate (
        .clk     (core_clk),
        .en      (lower_load),
        .test_en (scan_mode),
        .gclk    (lower_clk)
      );

      clk_gate u_upper_gate (
        .clk     (core_clk),
        .en      (upper_load),
        .test_en (scan_mode),
        .gclk    (upper_clk)
      );

      always_ff @(posedge lower_clk) begin
        lower_beat <= sram_rdata[127:0];
      end

      always_ff @(posedge upper_clk) begin
        upper_beat <= sram_rdata[255:128];
      end

      assign ahead_lower[RING_SLOTS*c + k] = lower_beat;
      assign ahead_upper[RING_SLOTS*c + k] = upper_beat;
    end
  end

endmodule
