// Descriptor queues, egress start scheduling and flow-control credits of one port.
module ct_ctrl #(
  parameter int DESC_ENTRIES = rx_pkg::DESC_ENTRIES,
  parameter int ALIGN_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_up,

  // checked stream
  input  logic         cs_valid,
  input  logic [127:0] cs_data,
  input  logic         cs_sop,
  input  logic         cs_eop,
  input  logic [1:0]   cs_end_dw,
  input  logic [1:0]   cs_class,
  input  logic         cs_bad,
  input  logic [5:0]   cs_beats,
  input  logic [7:0]   cs_data_cred,
  input  logic [4:0]   ab_fill,

  // credit limits to tlp_decode
  output logic [23:0]  cc_hdr_limit,
  output logic [35:0]  cc_data_limit,

  // partition boundary
  output logic         bc_valid,
  output logic [127:0] bc_data,
  output logic         bc_sop,
  output logic         bc_eop,
  output logic [1:0]   bc_end_dw,
  output logic [1:0]   bc_class,
  output logic         bc_bad,
  output logic         bc_discard,
  output logic         bc_start_valid,
  output logic [1:0]   bc_start_class,
  output logic [5:0]   bc_start_beats,
  output logic [1:0]   bc_start_end_dw,
  output logic [2:0]   bc_req,
  output logic         bc_next_valid,
  output logic [1:0]   bc_next_class,
  input  logic [2:0]   bc_gnt,
  input  logic         bc_free_valid,
  input  logic [1:0]   bc_free_class,
  input  logic         bc_free_nullified,
  input  logic         bc_started,

  // UpdateFC requests
  output logic         tx_fc_valid,
  output logic [1:0]   tx_fc_class,
  output logic [7:0]   tx_fc_hdr,
  output logic [11:0]  tx_fc_data
);

  // SIZES
  localparam int QUEUE_DEPTH = DESC_ENTRIES + 1;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int REGION_BEATS = 170;
  localparam int HDR_CREDITS = DESC_ENTRIES;
  // One beat short of the region, so a full region never reads as empty.
  localparam int DATA_CREDITS = REGION_BEATS - 1 - rx_pkg::MAX_TLP_BEATS - 2 * DESC_ENTRIES;
  localparam int HOLD_THRESHOLD = ALIGN_DEPTH - (3 * DESC_ENTRIES + 3) / 4 - 1;   // 9 at 8 entries
  localparam int MAX_STARTED = 2;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic index_t prev_index(input index_t index);
    return (index == '0) ? index_t'(QUEUE_DEPTH - 1) : index - 1'b1;
  endfunction

  // DESCRIPTOR QUEUES
  logic [5:0]  desc_beats    [3][QUEUE_DEPTH];
  logic [1:0]  desc_end_dw   [3][QUEUE_DEPTH];
  logic [7:0]  desc_cred     [3][QUEUE_DEPTH];
  logic        desc_done     [3][QUEUE_DEPTH];   // last beat arrived, good or cut after a send

  index_t                 alloc_ptr [3];
  index_t                 start_ptr [3];
  index_t                 free_ptr  [3];
  logic [COUNT_WIDTH-1:0] unstarted [3];
  logic [1:0]             scheduled;            // sent on bc_start and not yet freed, all classes
  logic [1:0]             waiting;              // sent on bc_start and not yet started
  logic [2:0]             nullified_pending;    // a started TLP ended bad and is not yet freed

  // write positions of the other queues at arrival
  index_t                 posted_np_mark  [QUEUE_DEPTH];
  index_t                 posted_cpl_mark [QUEUE_DEPTH];
  index_t                 np_cpl_mark     [QUEUE_DEPTH];
  index_t                 cpl_np_mark     [QUEUE_DEPTH];
  logic                   cpl_older;            // completion head arrived before non-posted head

  // arriving TLP
  logic        arriving;
  logic [1:0]  arriving_class;
  index_t      arriving_entry;
  logic [7:0]  arriving_cred;

  // ARRIVAL EVENTS
  logic       sop_event;
  logic       drop_single;
  logic       allocate;
  logic       tail_event;
  logic       tail_good;
  logic       tail_bad;
  logic       arriving_started;
  logic       arriving_sent;                    // the arriving TLP was sent on bc_start at least once
  logic       discard;
  logic       tail_cut;
  logic [1:0] end_dw_header;

  assign sop_event = cs_valid & cs_sop;
  assign drop_single = sop_event & cs_eop & cs_bad;
  assign allocate = sop_event & ~drop_single;
  assign tail_event = cs_valid & cs_eop & ~cs_sop & arriving;
  assign tail_good = tail_event & ~cs_bad;
  assign tail_bad = tail_event & cs_bad;
  assign arriving_started = (unstarted[arriving_class] == '0);
  // A TLP sent on bc_start and dropped again is no longer discarded, since buffer control has
  // already fetched past its early beats. It leaves nullified once it starts.
  assign discard = tail_bad & ~arriving_started & ~arriving_sent;
  assign tail_cut = tail_bad & ~discard;

  // The last-beat DW count comes from header DW0 (Fmt, TD, Length), because a start can leave
  // before the last beat has arrived.
  assign end_dw_header = 2'd2 + {1'b0, cs_data[29]} + (cs_data[30] ? cs_data[1:0] : 2'd0) + {1'b0, cs_data[15]};

  // START CANDIDATES
  logic [2:0]  head_valid;
  logic [2:0]  head_ready;
  logic [5:0]  head_beats [3];
  logic [1:0]  head_end_dw[3];
  logic [2:0]  blocked;
  logic [2:0]  eligible;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic head_done;
      logic own_tail;

      head_done = desc_done[c][start_ptr[c]];
      own_tail = cs_valid & cs_eop & ~cs_sop & (cs_class == 2'(c));

      if (unstarted[c] != '0) begin
        head_valid[c] = 1'b1;
        head_beats[c] = desc_beats[c][start_ptr[c]];
        head_end_dw[c] = desc_end_dw[c][start_ptr[c]];
        if (head_done)
          head_ready[c] = 1'b1;
        else if (own_tail)
          head_ready[c] = ~cs_bad;
        else
          head_ready[c] = ~nullified_pending[c];
      end else begin
        head_valid[c] = allocate & (cs_class == 2'(c));
        head_beats[c] = cs_beats;
        head_end_dw[c] = end_dw_header;
        head_ready[c] = cs_eop | ~nullified_pending[c];
      end
    end
  end

  // Non-posted and completion TLPs wait for every older posted TLP; posted ones pass both.
  // Each posted descriptor marks the other two queues' write positions at its arrival. While it
  // waits, no TLP at or behind a mark can start, so the start pointer never passes the mark, and
  // it stands on the mark once every older TLP of that class has started. The distance is at most
  // the waiting TLPs of one class, fewer than QUEUE_DEPTH, so an index compare cannot alias.
  assign blocked[0] = 1'b0;
  assign blocked[1] = (unstarted[0] != '0) & (posted_np_mark[start_ptr[0]] == start_ptr[1]);
  assign blocked[2] = (unstarted[0] != '0) & (posted_cpl_mark[start_ptr[0]] == start_ptr[2]);

  // A class whose sent TLP was dropped on a falling grant, and which has not sent one since, gives
  // way to the classes granted at the last two edges unless its own grant was high at both.
  // Otherwise a grant that toggles every cycle gets its class chosen and dropped over and over,
  // and a class granted all along never starts.
  logic [2:0] gnt_last;
  logic [2:0] dropped_class;
  logic [2:0] granted;
  logic       steady_granted;

  always_ff @(posedge core_clk) begin
    gnt_last <= bc_gnt;
  end

  assign granted = head_valid & head_ready & bc_gnt & ~blocked;
  assign steady_granted = (granted & gnt_last) != '0;
  assign eligible = granted & ~(dropped_class & ~gnt_last & {3{steady_granted}});

  // OLDEST ELIGIBLE
  // A TLP sent on bc_start is started by buffer control when its first beat leaves for the egress
  // register, on a grant that still holds. When the oldest sent TLP has not started, no TLP is
  // in progress ahead of it and its grant has fallen, buffer control drops it and every send
  // behind it. With bc_started and bc_free_valid of this cycle, the counts here stand as buffer
  // control's do, so the same drop is taken here in the same cycle, with no send.
  logic [1:0] sent_class     [2];
  logic       slot_free;
  logic       cpl_first;
  logic       start_now;
  logic [1:0] start_class;
  logic [1:0] scheduled_now;
  logic [1:0] waiting_now;
  logic [1:0] oldest_class;
  logic       dropping;

  assign slot_free = (scheduled < 2'(MAX_STARTED)) | bc_free_valid;
  assign scheduled_now = scheduled - 2'(bc_free_valid);
  assign waiting_now = waiting - 2'(bc_started);
  assign oldest_class = (waiting_now == 2'd2) ? sent_class[1] : sent_class[0];
  assign dropping = (waiting_now != '0) & (scheduled_now == waiting_now) & ~bc_gnt[oldest_class];

  // A head that is arriving in this cycle is younger than every waiting TLP.
  assign cpl_first = (unstarted[1] == '0) | (unstarted[2] != '0) & cpl_older;

  assign start_now = slot_free & (eligible != '0) & ~dropping;

  // An eligible non-posted or completion TLP has no older posted TLP waiting, so it goes first.
  always_comb begin
    if (eligible[2] & (~eligible[1] | cpl_first))
      start_class = 2'd2;
    else if (eligible[1])
      start_class = 2'd1;
    else
      start_class = 2'd0;
  end

  // SENT TLPS NOT YET STARTED
  // The two newest sends, newest first, with the head order as it stood before each. A queue that
  // was empty then had no head to compare, so its next head is the younger one.
  logic       sent_cpl_older [2];
  logic       sent_np_empty  [2];
  logic       sent_cpl_empty [2];
  logic [1:0] back           [3];               // TLPs put back into each queue
  logic       back_any_np;
  logic       back_cpl_older;
  logic       cpl_older_base;                   // cpl_older after this cycle's arrival alone

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      back[c] = '0;
      if (dropping) begin
        if (sent_class[0] == 2'(c))
          back[c] = back[c] + 2'd1;
        if (waiting_now == 2'd2 && sent_class[1] == 2'(c))
          back[c] = back[c] + 2'd1;
      end
    end
  end

  // The oldest non-posted or completion TLP put back sets the head order.
  always_comb begin
    logic [1:0] k;

    k = (waiting_now == 2'd2 && sent_class[1] != 2'd0) ? 2'd1 : 2'd0;
    back_any_np = dropping & (back[1] != '0 | back[2] != '0);
    if (sent_class[k[0]] == 2'd1)
      back_cpl_older = sent_cpl_older[k[0]] & ~sent_cpl_empty[k[0]];
    else
      back_cpl_older = sent_cpl_older[k[0]] | sent_np_empty[k[0]];
  end

  always_comb begin
    if (allocate & (cs_class == 2'd1) & (unstarted[1] == '0))
      cpl_older_base = 1'b1;
    else if (allocate & (cs_class == 2'd2) & (unstarted[2] == '0))
      cpl_older_base = 1'b0;
    else
      cpl_older_base = cpl_older;
  end

  always_ff @(posedge core_clk) begin
    if (start_now) begin
      sent_class[0] <= start_class;
      sent_class[1] <= sent_class[0];
      sent_cpl_older[0] <= cpl_older_base;
      sent_cpl_older[1] <= sent_cpl_older[0];
      sent_np_empty[0] <= (unstarted[1] == '0) & ~(allocate & (cs_class == 2'd1));
      sent_np_empty[1] <= sent_np_empty[0];
      sent_cpl_empty[0] <= (unstarted[2] == '0) & ~(allocate & (cs_class == 2'd2));
      sent_cpl_empty[1] <= sent_cpl_empty[0];
    end
  end

  // HEAD AGE
  // A head's mark is compared with the other queue's next position only while that queue's head
  // is the older one, so the two lie at most the waiting TLPs apart.
  logic np_next_younger;
  logic cpl_next_younger;

  assign np_next_younger = (next_index(start_ptr[1]) == cpl_np_mark[start_ptr[2]]);
  assign cpl_next_younger = (next_index(start_ptr[2]) == np_cpl_mark[start_ptr[1]]);

  // QUEUE UPDATE
  // Frees are registered once for the descriptor and credit side. The send count sees each free
  // at once, so that a send can follow in every cycle.
  logic       freed_valid;
  logic [1:0] freed_class;
  logic       freed_nullified;
  logic [2:0] free_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      freed_valid <= 1'b0;
    else
      freed_valid <= bc_free_valid;
  end

  always_ff @(posedge core_clk) begin
    freed_class <= bc_free_class;
    freed_nullified <= bc_free_nullified;
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      free_event[c] = freed_valid & (freed_class == 2'(c));
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        alloc_ptr[c] <= '0;
        start_ptr[c] <= '0;
        free_ptr[c] <= '0;
        unstarted[c] <= '0;
      end
      scheduled <= '0;
      waiting <= '0;
      dropped_class <= '0;
      nullified_pending <= '0;
      cpl_older <= 1'b0;
      arriving <= 1'b0;
      arriving_sent <= 1'b0;
      arriving_class <= '0;
      arriving_entry <= '0;
      arriving_cred <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic alloc_here;
        logic start_here;
        logic discard_here;

        alloc_here = allocate & (cs_class == 2'(c));
        start_here = start_now & (start_class == 2'(c));
        discard_here = discard & (arriving_class == 2'(c));

        if (alloc_here)
          alloc_ptr[c] <= next_index(alloc_ptr[c]);
        else if (discard_here)
          alloc_ptr[c] <= prev_index(alloc_ptr[c]);

        if (start_here)
          start_ptr[c] <= next_index(start_ptr[c]);
        else if (back[c] == 2'd1)
          start_ptr[c] <= prev_index(start_ptr[c]);
        else if (back[c] == 2'd2)
          start_ptr[c] <= prev_index(prev_index(start_ptr[c]));

        if (free_event[c])
          free_ptr[c] <= next_index(free_ptr[c]);

        unstarted[c] <= unstarted[c] + COUNT_WIDTH'(alloc_here) - COUNT_WIDTH'(start_here) - COUNT_WIDTH'(discard_here)
                      + COUNT_WIDTH'(back[c]);

        if (tail_cut & (arriving_class == 2'(c)))
          nullified_pending[c] <= 1'b1;
        else if (free_event[c] & freed_nullified)
          nullified_pending[c] <= 1'b0;
      end

      for (int c = 0; c < 3; c++) begin
        if (dropping & (back[c] != '0) & ~bc_gnt[c])
          dropped_class[c] <= 1'b1;
        else if (start_now & (start_class == 2'(c)))
          dropped_class[c] <= 1'b0;
      end

      // A drop puts back every TLP sent and not started.
      if (dropping) begin
        scheduled <= scheduled_now - waiting_now;
        waiting <= '0;
      end else begin
        scheduled <= scheduled + 2'(start_now) - 2'(bc_free_valid);
        waiting <= waiting + 2'(start_now) - 2'(bc_started);
      end

      // A TLP that arrives into an empty queue is the younger head.
      if (back_any_np)
        cpl_older <= back_cpl_older;
      else if (allocate & (cs_class == 2'd1) & (unstarted[1] == '0) | allocate & (cs_class == 2'd2) & (unstarted[2] == '0))
        cpl_older <= cpl_older_base;
      else if (start_now & (start_class == 2'd1))
        cpl_older <= cpl_older | np_next_younger;
      else if (start_now & (start_class == 2'd2))
        cpl_older <= cpl_older & ~cpl_next_younger;

      if (allocate) begin
        arriving <= ~cs_eop;
        arriving_class <= cs_class;
        arriving_entry <= alloc_ptr[cs_class];
        arriving_cred <= cs_data_cred;
        arriving_sent <= start_now & (start_class == cs_class) & (unstarted[cs_class] == '0);
      end else if (tail_event) begin
        arriving <= 1'b0;
      end else if (start_now & (start_class == arriving_class) & (start_ptr[arriving_class] == arriving_entry)) begin
        arriving_sent <= 1'b1;
      end
    end
  end

  // Descriptor fields are not reset, because an entry is read only after it was written.
  always_ff @(posedge core_clk) begin
    if (allocate) begin
      desc_beats[cs_class][alloc_ptr[cs_class]] <= cs_beats;
      desc_end_dw[cs_class][alloc_ptr[cs_class]] <= end_dw_header;
      desc_cred[cs_class][alloc_ptr[cs_class]] <= cs_data_cred;
      desc_done[cs_class][alloc_ptr[cs_class]] <= cs_eop;
    end
    if (tail_good | tail_cut)
      desc_done[arriving_class][arriving_entry] <= 1'b1;

    if (allocate & (cs_class == 2'd0)) begin
      posted_np_mark[alloc_ptr[0]] <= alloc_ptr[1];
      posted_cpl_mark[alloc_ptr[0]] <= alloc_ptr[2];
    end
    if (allocate & (cs_class == 2'd1))
      np_cpl_mark[alloc_ptr[1]] <= alloc_ptr[2];
    if (allocate & (cs_class == 2'd2))
      cpl_np_mark[alloc_ptr[2]] <= alloc_ptr[1];
  end

  // PARTITION OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_valid <= 1'b0;
      bc_sop <= 1'b0;
      bc_eop <= 1'b0;
      bc_bad <= 1'b0;
      bc_discard <= 1'b0;
      bc_start_valid <= 1'b0;
      bc_next_valid <= 1'b0;
      bc_next_class <= '0;
      bc_start_class <= '0;
      bc_start_beats <= '0;
      bc_start_end_dw <= '0;
      bc_req <= '0;
    end else begin
      bc_valid <= cs_valid;
      bc_sop <= cs_valid & cs_sop;
      bc_eop <= cs_valid & cs_eop;
      bc_bad <= cs_valid & cs_eop & cs_bad;
      bc_discard <= discard;
      bc_start_valid <= start_now;
      // The oldest eligible TLP while it waits for a send slot, so that buffer control can read
      // ahead for its class.
      bc_next_valid <= (eligible != '0) & ~start_now & ~dropping;
      bc_next_class <= start_class;
      if (start_now) begin
        bc_start_class <= start_class;
        bc_start_beats <= head_beats[start_class];
        bc_start_end_dw <= head_end_dw[start_class];
      end
      for (int c = 0; c < 3; c++)
        bc_req[c] <= head_valid[c] & ~blocked[c];
    end
  end

  always_ff @(posedge core_clk) begin
    bc_data <= cs_data;
    bc_end_dw <= cs_end_dw;
    bc_class <= cs_class;
  end

  // CREDITS
  logic [7:0]  limit_hdr   [3];
  logic [11:0] limit_data  [3];
  logic [4:0]  held_hdr    [3];     // credited TLPs still in the buffer
  logic [7:0]  held_data   [3];
  logic [3:0]  withheld    [3];     // header credits held back for align_buf
  logic [2:0]  fc_pending;
  logic [1:0]  fc_turn;

  logic        hold_back;
  logic [2:0]  consume;
  logic [2:0]  give_back;
  logic [7:0]  give_cred;
  logic [2:0]  release_pick;
  logic [7:0]  limit_hdr_next  [3];
  logic [11:0] limit_data_next [3];
  logic [4:0]  held_hdr_next   [3];
  logic [7:0]  held_data_next  [3];
  logic [2:0]  limit_changed;

  assign hold_back = (ab_fill >= 5'(HOLD_THRESHOLD));
  assign give_cred = desc_cred[freed_class][free_ptr[freed_class]];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      consume[c] = tail_good & (arriving_class == 2'(c)) | sop_event & cs_eop & ~cs_bad & (cs_class == 2'(c));
      give_back[c] = free_event[c] & ~freed_nullified;
    end
  end

  // one release per cycle below the threshold
  always_comb begin
    release_pick = '0;
    if (!hold_back) begin
      if (withheld[0] != '0)
        release_pick[0] = 1'b1;
      else if (withheld[1] != '0)
        release_pick[1] = 1'b1;
      else if (withheld[2] != '0)
        release_pick[2] = 1'b1;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] consume_cred;

      consume_cred = sop_event ? cs_data_cred : arriving_cred;
      held_hdr_next[c] = held_hdr[c] + 5'(consume[c]) - 5'(give_back[c]);
      held_data_next[c] = held_data[c] + (consume[c] ? consume_cred : 8'd0) - (give_back[c] ? give_cred : 8'd0);

      if (!link_up) begin
        limit_hdr_next[c] = 8'(HDR_CREDITS) - 8'(held_hdr_next[c]);
        limit_data_next[c] = 12'(DATA_CREDITS) - 12'(held_data_next[c]);
      end else begin
        limit_hdr_next[c] = limit_hdr[c] + 8'(give_back[c] & !hold_back) + 8'(release_pick[c]);
        limit_data_next[c] = limit_data[c] + (give_back[c] ? 12'(give_cred) : 12'd0);
      end
      limit_changed[c] = (limit_hdr_next[c] != limit_hdr[c]) | (limit_data_next[c] != limit_data[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        limit_hdr[c] <= 8'(HDR_CREDITS);
        limit_data[c] <= 12'(DATA_CREDITS);
        held_hdr[c] <= '0;
        held_data[c] <= '0;
        withheld[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        limit_hdr[c] <= limit_hdr_next[c];
        limit_data[c] <= limit_data_next[c];
        held_hdr[c] <= held_hdr_next[c];
        held_data[c] <= held_data_next[c];
        if (!link_up)
          withheld[c] <= '0;
        else
          withheld[c] <= withheld[c] + 4'(give_back[c] && hold_back) - 4'(release_pick[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cc_hdr_limit[8*c +: 8] = limit_hdr[c];
      cc_data_limit[12*c +: 12] = limit_data[c];
    end
  end

  // UPDATEFC REQUESTS
  // A changed limit marks its class, and the request carries the limit register of the class it
  // picks. A change in the cycle of the request marks the class again.
  logic [2:0] fc_pick;
  logic [1:0] fc_class;

  always_comb begin
    fc_pick = '0;
    fc_class = '0;
    for (int k = 2; k >= 0; k--) begin
      logic [2:0] c;
      c = {1'b0, fc_turn} + 3'(k);
      if (c >= 3'd3)
        c = c - 3'd3;
      if (fc_pending[c[1:0]]) begin
        fc_pick = 3'b001 << c[1:0];
        fc_class = c[1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fc_pending <= '0;
      fc_turn <= '0;
      tx_fc_valid <= 1'b0;
    end else if (!link_up) begin
      fc_pending <= 3'b111;
      tx_fc_valid <= 1'b0;
    end else begin
      fc_pending <= fc_pending & ~fc_pick | limit_changed;
      tx_fc_valid <= (fc_pending != '0);
      if (fc_pending != '0)
        fc_turn <= (fc_class == 2'd2) ? 2'd0 : fc_class + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_fc_class <= fc_class;
    tx_fc_hdr <= limit_hdr[fc_class];
    tx_fc_data <= limit_data[fc_class];
  end

endmodule
