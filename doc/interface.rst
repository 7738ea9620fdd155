Celosia-TLRX interface
======================

The strip ``rx_strip`` has eight ports, p = 0 to 7, and every per-port pin
carries the suffix ``_p``. The partition ``rx_port`` has the same PHY pins
without the suffix. All flops are clocked on the rising edge. A budget for a
``core_clk`` or ``apb_clk`` pin is the external delay, counted from the mean
arrival of that clock at the strip's registers. A PHY budget counts from the
``rx_clk_p`` edge at the pins.

Strip ports
-----------

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 40 16

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 1.0 GHz
     - 
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
     - 
   * - ``apb_clk``
     - 1
     - in
     - 
     - APB clock, 100 MHz
     - 
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB reset, active low
     - 
   * - ``scan_clk``
     - 1
     - in
     - 
     - shift clock, 100 MHz, muxed onto every root
     - 
   * - ``scan_mode``
     - 1
     - in
     - static
     - selects ``scan_clk`` on every root
     - 
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - shift enable
     - shift only
   * - ``scan_in``
     - 8
     - in
     - scan_clk
     - chain inputs, chain p through partition p first
     - shift only
   * - ``scan_out``
     - 8
     - out
     - scan_clk
     - chain outputs
     - shift only
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - apb_clk
     - APB4 control
     - in 4.5 ns
   * - ``apb_paddr``
     - 12
     - in
     - apb_clk
     - byte address, bits [1:0] ignored
     - in 4.5 ns
   * - ``apb_pwdata``
     - 32
     - in
     - apb_clk
     - write data
     - in 4.5 ns
   * - ``apb_pstrb``
     - 4
     - in
     - apb_clk
     - byte strobes of a write
     - in 4.5 ns
   * - ``apb_pprot``
     - 3
     - in
     - apb_clk
     - ignored
     - in 4.5 ns
   * - ``apb_prdata``
     - 32
     - out
     - apb_clk
     - read data
     - out 4.5 ns
   * - ``apb_pready``
     - 1
     - out
     - apb_clk
     - transfer complete
     - out 4.5 ns
   * - ``apb_pslverr``
     - 1
     - out
     - apb_clk
     - transfer error, with ``apb_pready``
     - out 4.5 ns

West edge, per port
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 40 16

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``rx_clk_p``
     - 1
     - in
     - 
     - forwarded PHY clock, 1.0 GHz with up to 0.5% down-spread
     - 
   * - ``rx_rst_n_p``
     - 1
     - in
     - async
     - receive reset of port p, active low
     - 
   * - ``phy_data_p``
     - 128
     - in
     - rx_clk_p
     - lane l in bits [32l+31:32l]
     - 80 to 450 ps
   * - ``phy_valid_p``
     - 4
     - in
     - rx_clk_p
     - per lane, the lane carries data this cycle
     - 80 to 450 ps
   * - ``phy_block_start_p``
     - 4
     - in
     - rx_clk_p
     - per lane, first valid cycle of a 128b/130b block
     - 80 to 450 ps
   * - ``phy_sync_hdr_p``
     - 8
     - in
     - rx_clk_p
     - per lane in bits [2l+1:2l], sync header of the block
     - 80 to 450 ps
   * - ``phy_link_up_p``
     - 1
     - in
     - rx_clk_p
     - data link up (LTSSM in L0)
     - 80 to 450 ps

PHY data is valid at the pins from 80 ps to 450 ps after the ``rx_clk_p``
rising edge that launched it, and is captured on the next rising edge.

East edge, per port
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 40 16

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``xb_data_p``
     - 128
     - out
     - core_clk
     - egress beat, DW k in bits [32k+31:32k]
     - out 400 ps
   * - ``xb_valid_p``
     - 1
     - out
     - core_clk
     - a beat is presented
     - out 400 ps
   * - ``xb_sop_p``
     - 1
     - out
     - core_clk
     - first beat of a TLP
     - out 400 ps
   * - ``xb_eop_p``
     - 1
     - out
     - core_clk
     - last beat of a TLP
     - out 400 ps
   * - ``xb_nullify_p``
     - 1
     - out
     - core_clk
     - with ``xb_eop_p``: the TLP is nullified
     - out 400 ps
   * - ``xb_end_dw_p``
     - 2
     - out
     - core_clk
     - with ``xb_eop_p``: valid DW in the last beat minus 1
     - out 400 ps
   * - ``xb_class_p``
     - 2
     - out
     - core_clk
     - class on every beat: 0 P, 1 NP, 2 CPL
     - out 400 ps
   * - ``xb_ready_p``
     - 1
     - in
     - core_clk
     - the crossbar takes a beat
     - in 450 ps
   * - ``xb_req_p``
     - 3
     - out
     - core_clk
     - per class, an eligible TLP waits
     - out 400 ps
   * - ``xb_gnt_p``
     - 3
     - in
     - core_clk
     - per class, level grant
     - in 450 ps
   * - ``tx_ack_p``
     - 1
     - out
     - core_clk
     - Ack DLLP request, one cycle
     - out 550 ps
   * - ``tx_nak_p``
     - 1
     - out
     - core_clk
     - Nak DLLP request, one cycle
     - out 550 ps
   * - ``tx_ack_seq_p``
     - 12
     - out
     - core_clk
     - AckNak_Seq_Num, with ``tx_ack_p`` or ``tx_nak_p``
     - out 550 ps
   * - ``tx_fc_valid_p``
     - 1
     - out
     - core_clk
     - UpdateFC request, one cycle
     - out 550 ps
   * - ``tx_fc_class_p``
     - 2
     - out
     - core_clk
     - class of the UpdateFC
     - out 550 ps
   * - ``tx_fc_hdr_p``
     - 8
     - out
     - core_clk
     - HdrFC, header credits allocated (mod 256)
     - out 550 ps
   * - ``tx_fc_data_p``
     - 12
     - out
     - core_clk
     - DataFC, data credits allocated (mod 4096)
     - out 550 ps
   * - ``tx_dllp0_valid_p``
     - 1
     - out
     - core_clk
     - first received DLLP of the cycle
     - out 550 ps
   * - ``tx_dllp0_data_p``
     - 48
     - out
     - core_clk
     - its 6 bytes, byte 0 in [47:40]
     - out 550 ps
   * - ``tx_dllp1_valid_p``
     - 1
     - out
     - core_clk
     - second received DLLP of the cycle
     - out 550 ps
   * - ``tx_dllp1_data_p``
     - 48
     - out
     - core_clk
     - its 6 bytes, byte 0 in [47:40]
     - out 550 ps

East edge, shared
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 40 16

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``xb_msg_valid``
     - 1
     - out
     - core_clk
     - an error message is presented
     - out 400 ps
   * - ``xb_msg_sev``
     - 2
     - out
     - core_clk
     - 0 ERR_COR, 1 ERR_NONFATAL, 2 ERR_FATAL
     - out 400 ps
   * - ``xb_msg_port``
     - 3
     - out
     - core_clk
     - port that reports
     - out 400 ps
   * - ``xb_msg_ready``
     - 1
     - in
     - core_clk
     - the message is taken
     - in 450 ps

Partition ports
---------------

``rx_port`` has the PHY pins of the table above, without the suffix, on its
west edge with ``rx_clk`` and ``rx_rst_n``. Its other pins are on the east edge
and face the top's flops in the channel beside it. Budgets count from the mean
``core_clk`` arrival at the partition's flops. Every east input comes from a
top flop and arrives within 250 ps, and every east output must be valid within
400 ps, which keeps 600 ps of the cycle for the top's wire and logic.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock from the port's trunk tap (scan_clk in shift mode)
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - core reset, already synchronous, from the chain
   * - ``rx_clk``, ``rx_rst_n``
     - 1 each
     - in
     - 
     - as ``rx_clk_p`` and ``rx_rst_n_p``
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - 
     - test controls, ``scan_clk`` onto the ``rx_clk`` mux
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - scan_clk
     - chain 0 holds the ``rx_clk`` flops, chain 1 the ``core_clk`` flops.
       Each ends on a lockup latch, so ``scan_out`` changes on the falling
       edge
   * - ``phy_data``, ``phy_valid``, ``phy_block_start``, ``phy_sync_hdr``,
       ``phy_link_up``
     - 128, 4, 4, 8, 1
     - in
     - rx_clk
     - as on the strip, 80 to 450 ps after the ``rx_clk`` edge at the pins
   * - ``bc_valid``
     - 1
     - out
     - core_clk
     - a beat of a forwarded TLP
   * - ``bc_data``
     - 128
     - out
     - core_clk
     - the beat
   * - ``bc_sop``, ``bc_eop``
     - 1 each
     - out
     - core_clk
     - first and last beat
   * - ``bc_end_dw``
     - 2
     - out
     - core_clk
     - with ``bc_eop``: valid DW minus 1
   * - ``bc_class``
     - 2
     - out
     - core_clk
     - class, on every beat
   * - ``bc_bad``
     - 1
     - out
     - core_clk
     - with ``bc_eop``: the TLP failed after its first beat
   * - ``bc_discard``
     - 1
     - out
     - core_clk
     - with ``bc_bad``: the failed TLP was never sent, discard it
   * - ``bc_start_valid``
     - 1
     - out
     - core_clk
     - send the oldest unsent TLP of ``bc_start_class`` for its start, given
       only while that class's ``bc_gnt`` is high
   * - ``bc_start_class``
     - 2
     - out
     - core_clk
     - class of the send
   * - ``bc_start_beats``
     - 6
     - out
     - core_clk
     - beats of the sent TLP (1 to 34), as announced at its first beat
   * - ``bc_start_end_dw``
     - 2
     - out
     - core_clk
     - valid DW in its last beat minus 1, from its header
   * - ``bc_req``
     - 3
     - out
     - core_clk
     - per class, an eligible TLP waits (to ``xb_req``)
   * - ``bc_next_valid``
     - 1
     - out
     - core_clk
     - an eligible TLP waited in the cycle before and was neither sent nor
       dropped
   * - ``bc_next_class``
     - 2
     - out
     - core_clk
     - with ``bc_next_valid``: class of the TLP that would be sent next
   * - ``bc_gnt``
     - 3
     - in
     - core_clk
     - per class, ``xb_gnt`` registered once at the top
   * - ``bc_free_valid``
     - 1
     - in
     - core_clk
     - one pulse per started TLP, when its last beat has left the buffer into
       the egress beat register (``eg_data``), which returns its credits and
       its send slot
   * - ``bc_free_class``
     - 2
     - in
     - core_clk
     - class of the freed TLP
   * - ``bc_free_nullified``
     - 1
     - in
     - core_clk
     - the freed TLP left nullified, return no credit
   * - ``bc_started``
     - 1
     - in
     - core_clk
     - one pulse per started TLP, in the cycle after its first beat entered
       ``eg_data``
   * - ``tx_ack``, ``tx_nak``, ``tx_ack_seq``
     - 1, 1, 12
     - out
     - core_clk
     - Ack and Nak requests, as on the strip one cycle earlier
   * - ``tx_fc_valid``, ``tx_fc_class``, ``tx_fc_hdr``, ``tx_fc_data``
     - 1, 2, 8, 12
     - out
     - core_clk
     - UpdateFC request, as on the strip one cycle earlier
   * - ``tx_dllp0_valid``, ``tx_dllp0_data``, ``tx_dllp1_valid``,
       ``tx_dllp1_data``
     - 1, 48, 1, 48
     - out
     - core_clk
     - received DLLPs, as on the strip one cycle earlier
   * - ``reg_req_valid``
     - 1
     - in
     - core_clk
     - register request
   * - ``reg_req_write``
     - 1
     - in
     - core_clk
     - write when high
   * - ``reg_req_addr``
     - 4
     - in
     - core_clk
     - word offset in the port window (bits [5:2])
   * - ``reg_req_wdata``, ``reg_req_strb``
     - 32, 4
     - in
     - core_clk
     - write data and byte strobes
   * - ``reg_rsp_valid``
     - 1
     - out
     - core_clk
     - exactly one cycle after ``reg_req_valid``
   * - ``reg_rsp_rdata``
     - 32
     - out
     - core_clk
     - read data with ``reg_rsp_valid``, 0 for a write
   * - ``err_cor``, ``err_nonfatal``, ``err_fatal``
     - 1 each
     - out
     - core_clk
     - one-cycle message pulses after the port's mask and severity

Every ``bc_`` output is a flop in ``ct_ctrl`` (stage 6), and every ``bc_``
input comes from a flop in ``buf_ctrl`` or the egress stage, so each signal
crosses the boundary in one cycle.

- The ``bc_`` stream carries every beat of every TLP that passed the stage-5
  gate, at most one beat per cycle, in order within each class.
- A send names either a TLP already stored, in part or whole, or the TLP whose
  first beat is on ``bc_`` in the same cycle (cut-through). ``buf_ctrl``
  starts sent TLPs in the order given. A TLP starts when its first beat is
  loaded into ``eg_data``, in a cycle in which its class's ``bc_gnt`` is high
  and fewer than two TLPs are started and not yet taken by the crossbar, a
  TLP whose last beat is taken at that edge not counting (``xb_ready`` enters
  this decision directly).
- At most two TLPs are sent and not yet freed. ``ct_ctrl`` counts a
  ``bc_free_valid`` of the current cycle, so a send can follow in every
  cycle.
- When the oldest sent TLP has not started, no TLP is in progress ahead of it
  and its class's ``bc_gnt`` is low, ``buf_ctrl`` drops it and every send
  behind it, and in the same cycle ``ct_ctrl``, which reads the same state
  from its own counts, ``bc_started`` and ``bc_free_valid``, puts them back at
  the heads of their queues and sends nothing.
- ``bc_bad`` with ``bc_eop`` marks a TLP that failed after its first beat (LCRC
  failure, nullified by the transmitter, or cut short). A TLP that was never
  sent by that cycle is discarded (``bc_discard``): ``buf_ctrl`` drops its
  beats and ``ct_ctrl`` its descriptor. A TLP sent once and dropped again is
  kept and later leaves nullified. ``ct_ctrl`` never sends a TLP in the cycle
  its bad last beat is on ``bc_``, and never sends a one-beat bad TLP.
- A sent TLP whose last beat carries ``bc_bad`` ends on egress at that beat
  with ``xb_nullify``, even when fewer beats arrived than
  ``bc_start_beats`` announced. It is freed with ``bc_free_nullified`` high.
- ``bc_req`` is registered from the descriptor state.
- ``bc_next_valid`` and ``bc_next_class`` give the send choice of the cycle
  before while it waits for a send slot. They steer the reads of ``buf_ctrl``
  and never start a TLP.

PHY lanes
---------

Each lane delivers 32 bits per valid ``rx_clk`` cycle, four symbols, with
symbol k (k = 0 first in time) in lane bits [8k+7:8k]. Lane l carries the
bytes 4k + l of the byte stream, so a 16-byte word is formed as

   ``word[32*k + 8*(3-l) +: 8] = phy_data[32*l + 8*k +: 8]``

and DW k of the word holds symbol time k of the four lanes, with byte 0 (the
first transmitted, on lane 0) in bits [31:24]. Header DW0 bits [31:29] are
therefore Fmt, [28:24] Type and [9:0] Length, as the PCI Express Base
Specification draws them.

A 128b/130b block is 16 symbols per lane, or four valid cycles.
``phy_block_start[l]`` is high on the first valid cycle of a block, and the sync
header is valid on that cycle: 2'b10 for a data block, 2'b01 for an ordered-set
block. The codes 00 and 11 are a Receiver Error. ``phy_valid[l]`` low means no
data this cycle (the gearbox gap of about one cycle in 65, or any other time).
The PHY deskews the lanes, so the four lanes' flags are equal. The design uses
lane 0's flags. It reports a Receiver Error when another lane's ``phy_valid``
or ``phy_block_start`` differs from lane 0's in a cycle in which any lane is
valid, or its ``phy_sync_hdr`` differs in a cycle in which lane 0 starts a
block. The PHY must leave at least one cycle in every 65 without
``phy_valid``, as 128b/130b gives.

Ordered-set blocks are not decoded. A data stream starts with the first data
block after an ordered-set block, and after a reset or link down no word is
parsed before that. An ordered-set block between TLPs is no error, with or
without an EDS token before it.

Framing tokens
~~~~~~~~~~~~~~

Tokens start at DW boundaries (PCI Express Base Specification, Physical Layer,
Framing Tokens for 128b/130b encoding).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Token
     - Bytes
     - Handling
   * - STP
     - byte 0 [3:0] = 4'hF. Length[3:0] = byte 0 [7:4], Length[10:4] = byte 1
       [6:0], frame parity byte 1 [7], frame CRC byte 2 [3:0], Seq[11:8] =
       byte 2 [7:4], Seq[7:0] = byte 3.
     - Starts a TLP. Length counts the DW of the STP token, the TLP and the
       LCRC, 5 to 135. Frame CRC and parity are not checked. A length out of
       range is a framing error (Receiver Error) like an unknown token, and
       parsing resumes at the next block start.
   * - SDP
     - byte 0 = 8'hF0, byte 1 = 8'hAC, then the 6-byte DLLP
     - The DLLP goes to ``tx_dllp``. When SDP is a block's last DW and the
       next block is an ordered-set block or has an invalid sync header, the
       DLLP is dropped and is a Receiver Error.
   * - IDL
     - byte 0 = 8'h00
     - One DW skipped.
   * - EDB
     - 8'hC0 in all four bytes
     - Follows a nullified TLP and is consumed. An EDB that follows no
       nullified TLP is consumed without error.
   * - EDS
     - 8'h1F, 8'h80, 8'h90, 8'h00
     - The rest of the block is skipped. A data block after EDS is parsed as
       usual.
   * - other
     - 
     - Framing error (Receiver Error). Parsing resumes at the next block
       start.

An ordered-set block or a block with an invalid sync header (00 or 11) inside a
TLP, from its STP token on, cuts the TLP short, with one Receiver Error for that
TLP, and parsing resumes at the next data block.

LCRC and nullified TLPs
~~~~~~~~~~~~~~~~~~~~~~~

The LCRC is the 32-bit CRC of the PCI Express Base Specification, Data Link
Layer, LCRC, with the reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF and final XOR 0xFFFFFFFF (the same CRC as the Ethernet FCS). It covers the two bytes
{4'b0000, Seq[11:8]} and Seq[7:0], followed by every TLP byte in order. The
LCRC DW is sent least significant byte first, so its byte 0 is crc[7:0] and
byte 3 is crc[31:24].

A TLP whose LCRC is the bitwise inverse of the correct value is nullified. It
is discarded silently, with no error, no Nak and no credit.

Classes and checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - TLP
     - Fmt
     - Type
     - Class
   * - MWr
     - 010, 011
     - 00000
     - P
   * - Msg, MsgD
     - 001, 011
     - 10rrr
     - P
   * - MRd, MRdLk
     - 000, 001
     - 00000, 00001
     - NP
   * - IORd, IOWr
     - 000, 010
     - 00010
     - NP
   * - CfgRd0/1, CfgWr0/1
     - 000, 010
     - 00100, 00101
     - NP
   * - FetchAdd, Swap, CAS
     - 010, 011
     - 01100, 01101, 01110
     - NP
   * - Cpl, CplD, CplLk, CplDLk
     - 000, 010
     - 01010, 01011
     - CPL

Every other Fmt and Type is Malformed. A TLP is also Malformed when its data
Length is over 128 DW (the Max_Payload_Size is 512 bytes), or when STP Length
minus 2 differs from the header DW (3 or 4) plus the data DW (the Length field,
0 meaning 1024, only when Fmt has data) plus one DW of digest when TD (DW0 bit
15) is set. A TLP takes ceil((STP Length - 2) / 4) beats, at most 34.

Egress
------

A beat moves on ``xb_`` when ``xb_valid_p`` and ``xb_ready_p`` are both high at
a rising edge of ``core_clk``. While ``xb_valid_p`` is high and
``xb_ready_p`` low, every ``xb_`` output of the port holds its value. The
crossbar may lower ``xb_ready_p`` at any time.

- ``xb_sop_p`` marks the first beat and ``xb_eop_p`` the last. A one-beat TLP
  has both.
- ``xb_class_p`` is valid on every beat. ``xb_end_dw_p`` and ``xb_nullify_p``
  are meaningful only with ``xb_eop_p``. DW beyond ``xb_end_dw_p`` in the last
  beat are undefined.
- TLPs of one port never interleave. Once started, a TLP always completes,
  whatever the grants do.
- ``xb_valid_p`` may be low between the first and the last beat of a TLP,
  when a cut-through TLP's next beat has not arrived yet.
- A TLP that fails after its egress has begun ends with ``xb_eop_p`` and
  ``xb_nullify_p``. Its last beat still carries a valid ``xb_end_dw_p``, and
  its data beyond the failure is undefined.

Requests and grants
~~~~~~~~~~~~~~~~~~~

``xb_req_p[c]`` is high while a TLP of class c waits for its start and is
eligible under the ordering rules. It is registered twice from the descriptor
state, so it lags the queues by two cycles. ``xb_gnt_p[c]`` is a level, and while
it is high the port may start TLPs of class c. The crossbar raises it ahead of
a TLP and may keep it high without a request, which is how a cut-through TLP
leaves in 8 cycles.

A TLP of class c is started only while ``xb_gnt_p[c]``, registered once at the
top, is high: its first beat is loaded into the port's egress beat register in
a cycle in which that copy is high, so the last start on the grant is made at
the edge after the last edge at which ``xb_gnt_p[c]`` was sampled high. A TLP is
in flight from its start until its last beat is taken. A TLP starts only with
fewer than two TLPs in flight, one whose last beat is taken at the start's edge
not counting, so after ``xb_gnt_p[c]`` falls the port can still send one more
TLP of class c behind the one in flight, and the crossbar must take it. Its
first beat appears either within 2 cycles after the last edge at which
``xb_gnt_p[c]`` was sampled high, or right behind the TLP that was in flight
then, which can be up to one maximum TLP (34 beats) later plus the cycles in
which ``xb_ready_p`` is low. Since a take frees its slot at the same edge, TLPs
of every length, one beat included, leave back to back.

The port chooses the next TLP as soon as fewer than two TLPs are sent and not
freed, which can be up to one maximum TLP before its start. The order rules
below apply at that choice, with the grants as registered then. A TLP chosen on
a grant that falls before the start, or while the TLP waits behind the one in
flight or for its beats, is not started and waits for its grant again. A grant
high for one cycle therefore starts no TLP, and after any grant falls the next
start can take two cycles more. Until a class whose TLP was put back in this way
sends another TLP, it gives way to every class with an eligible TLP whose grant
was registered high at the last two edges, unless its own grant was high at both
as well. A class whose grant toggles every cycle therefore holds back no class
that is granted all along.

A TLP's first beat reaches the pins at the edge after its start unless
``xb_ready_p`` holds the TLP before it. A stored TLP starts once four beats of
its class have been read from the SRAM, or all of its own beats, or every beat
of its class that the SRAM holds, so that the TLP leaves without a gap. Three
beats are enough right behind a TLP of its own class, or when the port can read
the SRAM for that class in the cycle of the first beat.

A port chooses TLPs in this order:

- TLPs of one class start in arrival order.
- A posted TLP may start ahead of older non-posted and completion TLPs.
- A non-posted or completion TLP never starts ahead of an older posted TLP,
  even on a grant that its class already holds. Its request stays low while
  such a posted TLP waits.
- When several granted classes have an eligible TLP, the oldest by arrival is
  chosen first, apart from a class that gives way as above.

Transmitter requests
--------------------

Every ``tx_`` output is the partition's output registered once more at the top.

- ``tx_ack_p`` and ``tx_nak_p`` are one-cycle requests. ``tx_ack_seq_p`` holds
  NEXT_RCV_SEQ - 1 with either. They are never high together. When a Nak is
  due, an Ack owed in the same cycle is retired by it.
- ``tx_fc_valid_p`` is a one-cycle UpdateFC request with the class and the
  cumulative credits allocated (CREDIT_LIMIT). Every change of a class's
  CREDIT_LIMIT leads to a request for that class, carrying the class's value in
  the cycle of the request. At most one class is requested per cycle, and the
  classes with a change pending take turns, so a class waits at most two
  cycles behind the others however often their limits change. After link down,
  each class is requested with the restarted limit, the three in consecutive
  cycles.
- ``tx_dllp0`` and ``tx_dllp1`` carry the raw 6 bytes of each received DLLP
  (type byte 0 to CRC byte 5, byte 0 in [47:40]). The DLLP CRC is not checked
  here. The DLLPs of one cycle are those that complete in one received word.
  When two DLLPs complete in one word, slot 0 holds the earlier one and slot 1
  the later. Slot 1 is never valid without slot 0. Across cycles,
  DLLPs appear in the order received.

Error messages
--------------

Each port's ``aer`` sends one-cycle pulses (``err_cor``, ``err_nonfatal``,
``err_fatal``) after its own mask and severity. They climb ``reg_chain`` one
stage per port, so a pulse of port p reaches ``err_agg`` in the north cap
p + 1 core cycles after it leaves the partition. A pulse is kept only when both
bridges on its way enable it (AER Design and Verification in PCIe Switches,
PCI-SIG Developers Conference 2007, Switch Virtual PCI Bridge Error Handling).

.. list-table::
   :header-rows: 1

   * - Severity
     - ``PORT_DEV_CTRL_p``
     - ``BRIDGE_CTRL``
   * - ERR_COR
     - COR_EN [0]
     - COR_EN [1]
   * - ERR_NONFATAL
     - NONFATAL_EN [1]
     - SERR_EN [0]
   * - ERR_FATAL
     - FATAL_EN [2]
     - SERR_EN [0]

The enables are applied in the cycle the pulse arrives at ``err_agg``. A pulse
that is filtered out is lost, and a message already pending is sent even if
software clears an enable afterwards.

``err_agg`` keeps one pending flag per port and severity, 24 in all.

- A pulse that passes the filters sets its flag. A pulse whose flag is already
  set merges into the pending message and adds none.
- A flag is cleared when its message is loaded into the output register. A
  pulse that arrives in that same cycle or later sets it again and makes a new
  message.
- Ports are served round robin. After a message of port p, the next comes from
  the first port after p (p + 1 to 7, then 0 onward) with a flag set. After
  reset the search starts at port 0.
- Within the chosen port, ERR_FATAL goes before ERR_NONFATAL, which goes before
  ERR_COR. Each turn sends one message, so a message waits behind at most seven
  messages of other ports.

With all 24 flags set and port 7 served last, the order is the fatal messages
of ports 0 to 7, then their nonfatal messages, then their correctable ones.

``xb_msg_valid``, ``xb_msg_sev`` and ``xb_msg_port`` are flop outputs. A
message moves when ``xb_msg_valid`` and ``xb_msg_ready`` are both high at a
rising edge, and the outputs hold until then. The next message is loaded in the
cycle the previous one moves, so one message can leave every cycle.
SIGNALED_SYS_ERR is set in the cycle an ERR_NONFATAL or ERR_FATAL message
moves.

Registers
---------

APB byte addresses are 12 bits. The top's registers take 0x000 to 0x0FF and
port p's window starts at 0x100 + 0x40 * p. Every register is 32 bits, and bits
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - BRIDGE_CTRL
     - RW
     - 0x0000_0000
     - [0] SERR_EN forwards ERR_NONFATAL and ERR_FATAL, [1] COR_EN forwards
       ERR_COR
   * - 0x004
     - BRIDGE_STATUS
     - RW1C
     - 0x0000_0000
     - [0] SIGNALED_SYS_ERR, set when ERR_NONFATAL or ERR_FATAL is sent
   * - 0x010 + 4p
     - PORT_DEV_CTRL_p
     - RW
     - 0x0000_0000
     - [0] COR_EN, [1] NONFATAL_EN, [2] FATAL_EN of port p's virtual bridge

The port registers are at these offsets in the port's window.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - UNCOR_STATUS
     - RW1C
     - 0x0000_0000
     - [17] RX_OVERFLOW, [18] MALFORMED
   * - 0x04
     - UNCOR_MASK
     - RW
     - 0x0000_0000
     - [17], [18]: the error sends no message and is not logged
   * - 0x08
     - UNCOR_SEVERITY
     - RW
     - 0x0006_0000
     - [17], [18]: 1 fatal, 0 nonfatal
   * - 0x0C
     - COR_STATUS
     - RW1C
     - 0x0000_0000
     - [0] RECEIVER_ERROR, [6] BAD_TLP
   * - 0x10
     - COR_MASK
     - RW
     - 0x0000_0000
     - [0], [6]: the error sends no message
   * - 0x14
     - AER_CTRL
     - RO
     - 0x0000_0000
     - [4:0] first error pointer, the bit number of the first uncorrectable
       error (17 or 18)
   * - 0x18 to 0x24
     - HEADER_LOG0 to 3
     - RO
     - 0x0000_0000
     - header DW0 to DW3 of that error, as on ``xb_data`` (byte 0 in [31:24])
   * - 0x28
     - DL_STATUS
     - RO
     - 0x0000_0000
     - [11:0] NEXT_RCV_SEQ, [16] NAK_SCHEDULED, [17] link up, the port's
       Data Link link state. NAK_SCHEDULED follows a verdict one cycle after
       NEXT_RCV_SEQ, so for that cycle the two fields can disagree. Link up
       rises 3 to 4 core cycles after ``phy_link_up_p`` rises. It falls when
       the link-down clear begins, 29 to 30 core cycles after
       ``phy_link_up_p`` falls and one cycle before NEXT_RCV_SEQ and
       NAK_SCHEDULED clear.
   * - 0x2C
     - ACK_TIMER
     - RW
     - 0x0000_0100
     - [9:0] AckNak latency limit in core cycles

- All registers are reset by ``core_rst_n`` alone. ``rx_rst_n_p`` and link
  down change only DL_STATUS, through NEXT_RCV_SEQ, NAK_SCHEDULED and link up.
- A write updates only the bytes whose ``apb_pstrb`` bit is set, and a RW1C
  bit is cleared only by a 1 in a strobed byte.
- An unmapped address (0x008, 0x00C, 0x030 to 0x0FF, offsets 0x30 to 0x3F of a
  port window, 0x300 to 0xFFF) reads 0, ignores writes and answers with
  PSLVERR. A write to a RO register is ignored without PSLVERR.
- The header log holds the first four DW of the TLP as received, so
  HEADER_LOG3 of a TLP with a 3-DW header holds its first data DW or its
  digest. A TLP of three DW (STP Length 5) leaves HEADER_LOG3 at 0.
- A status bit is set by an error even when it is masked. A masked error sends
  no message and does not write the first error pointer or the header log.

Register access
~~~~~~~~~~~~~~~

``apb_bridge`` passes one access at a time to ``core_clk`` and holds
``apb_pready`` low until its answer has crossed back, which takes several
``apb_clk`` cycles. Accesses to a port window travel down ``reg_chain`` to the
port and back. Inside the partition, ``reg_rsp_valid`` follows
``reg_req_valid`` by exactly one cycle. A read returns the register as it was
in the cycle of the access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Messages of several ports, or several severities of one port, wait for
       the shared output
     - Ports round robin, and within a port fatal, then nonfatal, then
       correctable. One pending message per port and severity, and more of
       them merge into it.
   * - A pulse arrives in the cycle its pending message is loaded into the
       output register
     - It sets the flag again and makes a new message.
   * - Software clears SIGNALED_SYS_ERR in the cycle a nonfatal or fatal
       message moves
     - The set wins and the bit stays 1.
   * - Software clears (RW1C) an AER or BRIDGE_STATUS bit in the cycle that
       hardware sets it
     - The set wins and the bit stays 1. An unmasked error still sends its
       message.
   * - An unmasked uncorrectable error in the cycle that software clears the
       status bit named by the first error pointer
     - The error writes the first error pointer and the header log, since the
       clear takes effect for the logging in the same cycle.
   * - Two uncorrectable errors of one port
     - They never share a cycle, because a port decides at most one TLP per
       cycle. The first writes the pointer and the log, and the second finds
       the named bit set and is not logged.
   * - A correctable and an uncorrectable error of one port in one cycle (a
       Receiver Error outside a TLP with a TLP's Overflow)
     - Both status bits are set, one message of each severity is sent, and
       the uncorrectable one is logged.
   * - Two correctable errors of one port in one cycle
     - Both status bits are set and one ERR_COR is sent.
   * - Grants held for several classes at once
     - The oldest eligible TLP by arrival starts. A posted TLP is eligible at
       once, and a non-posted or completion TLP when no older posted TLP
       waits.
   * - A grant falls while a TLP of that class is already committed
     - The committed TLP is sent, within 3 cycles or right behind the TLP in
       flight. A started TLP always completes.
   * - Two DLLPs complete in one word
     - Both are output in the same cycle, the earlier in slot 0 and the later
       in slot 1.
   * - An Ack and a Nak are due in the same cycle
     - Only the Nak is requested, and it retires the Ack owed.
   * - Several classes need an UpdateFC in one cycle
     - One per cycle, the classes taking turns. Each request carries its
       class's current CREDIT_LIMIT, so a later request supersedes an earlier
       one.
   * - APB transfer during ``core_rst_n``
     - PREADY stays low until the bridge sees the reset released, and the
       transfer then completes normally. This holds when ``core_rst_n`` falls
       at least 3 ns before the ``apb_clk`` edge that ends the transfer's
       first access cycle, the edge at which the bridge takes it.
   * - APB transfer waiting for the core when ``core_rst_n`` is asserted
     - A transfer waits for the core from the edge at which the bridge takes
       it until the core answers, at most 23 ns (2.3 ``apb_clk`` cycles)
       after that edge. The request toggle passes its two-flop synchronizer
       by the second ``core_clk`` edge after the take edge (the third when the
       first flop resolves late), and the answer is registered 4 cycles later
       for the strip's own registers and 2p + 6 cycles later for those of
       port p, down the register chain and back, which is 23 cycles for
       port 7. A transfer that the core has answered when ``core_rst_n``
       falls ends normally with that answer, after the release if the bridge
       sees the reset first. A read returns the data from before the reset,
       and a write is cleared by the reset. A transfer still waiting for the
       answer when the reset reaches the bridge, two or three ``core_clk``
       edges after ``core_rst_n`` falls, ends after the reset with PSLVERR,
       and a read returns 0. A write that reached its register first is
       cleared by the reset. When ``core_rst_n`` falls from 3 ns before the
       take edge to one ``apb_clk`` cycle after it, a transfer still waiting
       can instead be sent again after the release and then completes
       normally.
   * - APB transfer in the first ``apb_clk`` cycle after ``core_rst_n`` rises
     - It waits with PREADY low while the bridge still sees the reset, then
       completes normally, with data read after the reset.
   * - ``apb_rst_n`` while an access is with the core
     - The access is performed at most once and its answer is dropped. No new
       transfer is taken until it has finished.
   * - APB transfer while ``apb_rst_n`` is asserted or in the first
       ``apb_clk`` cycles after it rises
     - PREADY stays low until the bridge's own reset has passed its
       synchronizer and the toggles agree, and the transfer then completes
       normally. This holds from the third ``apb_clk`` edge after
       ``apb_rst_n`` falls: the reset passes a two-flop synchronizer, and
       until then the bridge runs on its state from before the reset.
   * - APB transfer in the first 4 ``apb_clk`` cycles of the power-up reset
     - Not allowed. Until ``apb_rst_n`` has passed the synchronizer the
       bridge's state is the undefined one that it powered up with, and such
       a transfer can end with PREADY and PSLVERR before the reset. The
       requester starts no transfer before ``apb_rst_n`` has been low for 4
       ``apb_clk`` cycles, the least that every reset is held.
   * - Register access to a port during that port's ``rx_rst_n_p`` or link
       down
     - Normal, since the registers are in the core domain.
