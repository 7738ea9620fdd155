Celosia-TLRX receive TLP strip
==============================

Design
------

Celosia-TLRX is the receive side of eight x4 ports of a PCIe Gen5 switch. The
strip sits between the SerDes column on its west edge and the crossbar on its
east edge. Each port takes four lanes from its PHY, finds the framed TLPs and
DLLPs, checks them at the Data Link and Transaction Layers, and hands good TLPs
to the crossbar at one 128-bit beat per core cycle (128 Gb/s per port, which
covers the Gen5 x4 line rate). A TLP leaves by cut-through when its class holds
a grant, and is stored in the port's SRAM otherwise. The switch carries four
such strips, one per SerDes quadrant.

The strip is built in ASAP7 at a core clock of 1.0 GHz as two levels:

- ``rx_port``, the partition, hardened once and placed eight times
  (``u_port_0`` to ``u_port_7``, port 0 at the north end).
- ``rx_strip``, the top, which holds the eight partitions, eight
  ``fakeram7_256x256`` macros (one per port), the per-port buffer control and
  egress stage, error-message aggregation and the APB4 register port.

The first estimate was about 24,000 cells per partition, 13,000 of the top's
own and 205,000 as placed; the plan's corrected size of the top's own logic is
about 92,000 cells (see Outline). As built at commit 08fc8a6 (run record *Clean
rebuild of both levels*), a partition has 25,433 cells synthesized and 30,305
routed, the top's own logic 91,874 synthesized and 111,412 routed, and the
whole strip 353,852 cells with its eight partitions.

The sizing parameter is ``rx_pkg::DESC_ENTRIES``, the
descriptor entries per class, planned 8 and accepted from 6 to 12. It sets the
number of TLPs in flight per class, not the beat rate.

The ports, the lane format, the egress handshake and the register map are
given in the interface specification.

Units
-----

Partition
~~~~~~~~~

The partition's units are listed in the order of the data flow. Every unit
after the FIFO runs on ``core_clk``.

``lane_capture`` (rx_clk)
  Four lanes of 36 capture flops (32 data bits and four flags each), placed in
  a column beside their pins.

``rx_fifo``
  144 bits by 8 entries between ``rx_clk`` and ``core_clk``, with Gray
  pointers, two-flop synchronizers and storage rows behind clock gates. The
  read side reads every cycle in which the FIFO holds a word and never stalls,
  because the PHY has no backpressure.

``frame_parser``
  Decodes the framing tokens (STP, SDP, IDL, EDB, EDS) at DW positions. The
  end of a TLP follows from the STP length. DLLPs go to the transmitter raw,
  in two slots per cycle, because one 16-byte word can hold two 8-byte DLLPs.

``tlp_align``
  Removes the STP token and the LCRC DW and shifts each TLP so that header DW0
  lies in DW0 of its first beat. It looks one word ahead into stage 2, so that
  the first beat (H0 to H3, which always needs the word after the STP token's)
  and the last beat with its LCRC DW are formed without a wait.

``align_buf``
  An elastic buffer of 16 aligned beats, bypassed when empty. It absorbs the
  beats by which alignment can outrun the input words.

``lcrc_check``
  LCRC-32 over 128 bits in two stages, with the four end variants (1 to 4 DW
  in the last beat).

``seq_check``
  The 12-bit modular compare of the STP sequence number with NEXT_RCV_SEQ, and
  the select that gates the 144-bit beat, in one cycle.

``ack_nak``
  NAK_SCHEDULED, the AckNak latency timer and the Ack and Nak requests.

``tlp_decode``
  Class from Fmt and Type, the length checks, the Malformed TLP check and the
  Receiver Overflow check against the advertised credits.

``ct_ctrl``
  Three descriptor queues of ``DESC_ENTRIES`` entries, the per-class request
  and the start of each TLP on a grant, credit return and the UpdateFC
  requests.

``aer``
  Status, mask, severity, the first error pointer and the four-DW header log,
  with one report per TLP and the cut-through error record.

``port_regs``
  The register-bus slave of the port's register window.

Top
~~~

``buf_ctrl`` (one per port)
  Three circular regions in the port's SRAM, one per class, with two beats to a
  word packed across TLP boundaries without padding. The SRAM makes one access
  a cycle, and writes take priority. A word is written in the cycle its upper
  beat arrives, from the beat and the class's half-word register, unless a
  class running short of beats needs the read, in which case the word is
  parked. Each access is decided a cycle ahead and driven onto the macro from
  registers. Each class reads ahead into two rings of five beats, one for
  lower and one for upper halves. A TLP whose egress has caught up with its arrival
  takes its beat from the half-word register or through the bypass from
  ``bc_`` to the beat select register. Every beat register is behind a clock
  gate.

``sram_256x256``
  The wrapper of ``fakeram7_256x256``: 256 words of 256 bits, two beats a word,
  8 KB per port.

Egress stage (one per port)
  The output registers of the ``xb_`` beat stream, a skid buffer for
  ``xb_ready``, and the registers of the requests, grants and ``tx_`` outputs.

``err_agg``
  Passes each port's error messages through the port's virtual bridge and the
  upstream bridge, and sends them on the shared message output.

``apb_bridge``
  APB4 on ``apb_clk`` to a ``core_clk`` register request by a toggle
  handshake. Read data is held and crosses as qualified data.

``reg_chain``
  Carries the register bus, the error messages and the synchronized core reset
  down the strip as a pipeline with one tap per port.

Clock muxes, reset synchronizers, clock gates and the SRAM sit behind wrapper
modules (``clk_mux``, ``rst_sync``, ``sync_2ff``, ``clk_gate`` and
``sram_256x256``).

Pipeline
--------

The pipeline is counted in core cycles. The register of stage n loads at edge
n, and edge 1 loads the FIFO read register with the word that holds the STP
token.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - Work
   * - 1
     - ``rx_fifo``
     - FIFO read register, 144 bits (128 data and 16 flags).
   * - 2
     - ``frame_parser``
     - Token decode per DW and the DLLP slots. The word that this stage is
       decoding is also the look-ahead word for stage 3.
   * - 3
     - ``tlp_align``, ``align_buf``
     - Framing and DW shift, using the stage-2 word. The aligned beat leaves on
       ``ab_`` through the bypass when ``align_buf`` is empty.
   * - 4
     - ``lcrc_check``
     - LCRC partial sums. Header fields registered for decode.
   * - 5
     - ``lcrc_check``, ``seq_check``, ``tlp_decode``
     - LCRC verdict on the last beat, sequence check and drop select, class,
       Malformed and Overflow checks. The ``cs_`` stream is registered.
   * - 6
     - ``ct_ctrl``
     - Partition output register ``bc_``, with the beat and the start command
       of a cut-through TLP.
   * - 7
     - ``buf_ctrl``
     - SRAM access and the egress beat select (read rings, half-word
       registers, bypass).
   * - 8
     - egress stage
     - Egress output register driving the ``xb_`` pins.

The cut-through latency is 8 cycles nominal and at most 9, counted from edge 1
to the edge that presents the first beat at the ``xb_`` pins. The bound holds
when the TLP's class already holds its grant, ``xb_ready`` is high, the egress
of the port is idle, ``align_buf`` is empty, no older TLP of the same class
waits, the ordering rules let the TLP leave, and no nullified TLP of its class
is still in the buffer. The ninth cycle is taken when the look-ahead word has
not reached the FIFO yet (a gearbox gap), which delays the first beat by one
cycle. It is margin for the alignment, not room for a repeater flop.

Two rules keep the request and grant out of this path:

- Grant ahead. The crossbar raises a class's grant ahead of its TLPs and holds
  it as a level, so a cut-through TLP starts without a request and grant round
  trip.
- The next TLP is started while the current one is in flight. A TLP starts when
  its first beat enters the egress beat register, with at most two in flight
  counting the take of a last beat at the same edge, so TLPs leave back to
  back at one beat a cycle.

The LCRC verdict is formed in the cycle of the last beat at stage 5, so the last
beat is never held back for it. A TLP that fails after its egress has begun
ends with ``xb_nullify``, which the egress port sends as an inverted LCRC and
EDB.

Seen from the pins, the FIFO crossing adds one ``rx_clk`` cycle for the write
and two to three core cycles for the pointer synchronizer, and one more when a
synchronizer flop resolves late. A TLP under the conditions above therefore
shows its first beat at the ``xb_`` pins at most 13 core cycles after the
``rx_clk`` edge that captured the word holding its STP token.

Flow control and buffers
------------------------

Credits and SRAM regions
~~~~~~~~~~~~~~~~~~~~~~~~

Each port's SRAM holds 512 beats in three circular regions of 85 words (170
beats), one per class. The last word is not used. Beats are packed across TLP
boundaries without padding, so a region is counted in beats.

Every class advertises ``DESC_ENTRIES`` header credits (E below) and keeps
E + 1 descriptors, with one descriptor and one maximum TLP (34 beats) of its
region in reserve.

.. list-table::
   :header-rows: 1

   * - Class
     - Base word
     - Words
     - Header credits
     - Descriptors
     - Data credits
   * - P
     - 0
     - 85
     - E
     - E + 1
     - 169 - 34 - 2E
   * - NP
     - 85
     - 85
     - E
     - E + 1
     - 169 - 34 - 2E
   * - CPL
     - 170
     - 85
     - E
     - E + 1
     - 169 - 34 - 2E

At E = 8 each class advertises 8 header credits and 119 data credits (1,904
bytes). The reserve is kept for a TLP whose egress began and which then failed.
It leaves nullified, has consumed no credit, and holds its descriptor and beats
while the link partner replays it and the TLPs behind it on credits it has
already spent. One reserve per class is enough, because while a nullified TLP
of a class is still in the buffer, ``ct_ctrl`` starts the next TLP of that class
only after its last beat has arrived good. A second failure then hits a TLP
that has not started, and that TLP is discarded.

``tlp_decode`` keeps CREDITS_RECEIVED per class (header 8 bits, data 12 bits)
and advances it at the verdict of each good TLP, with a bypass so that the next
TLP's check sees it. ``ct_ctrl`` keeps CREDIT_LIMIT per class. It starts at E
header and 169 - 34 - 2E data credits after core reset, and advances by a TLP's
credits when that TLP's last beat has left the buffer. A TLP is a Receiver
Overflow when its credits would take CREDITS_RECEIVED past CREDIT_LIMIT,
compared modulo 256 for headers and 4096 for data over half the range (PCI
Express Base Specification, Transaction Layer, Flow Control rules).

- A TLP dropped at the stage-5 gate consumes no credit.
- A TLP that fails before its egress begins is discarded and its space is
  reused at once. It consumed no credit.
- A TLP that leaves nullified returns no credit, because the receiver never
  counted it.
- Every change of a class's CREDIT_LIMIT raises an UpdateFC request for that
  class with the current cumulative values.

When a TLP is discarded, its class's write pointer goes back to the TLP's first
beat. That beat can share an SRAM word with the last beat of the good TLP
before it, so ``buf_ctrl`` saves that last beat and writes it back with the
word, to avoid corrupting it.

SRAM access
~~~~~~~~~~~

The SRAM has one port, and ``buf_ctrl`` makes at most one access per cycle,
a write or a read of one word of two beats. A write takes the SRAM unless a
read is urgent:

- A word is written in the cycle its upper beat arrives, with that beat from
  ``bc_data`` and the lower beat from the class's half-word register, where the
  even beat waits for its partner.
- When a read is urgent in that cycle (see below), the read takes the SRAM and
  the word is parked. The parked word is written in the next free cycle, or at
  the latest when the next beat of its class arrives,
  because that beat replaces the lower half that the word still needs.
- A word that completes while another is parked is written at once.
- The last beat of a discarded TLP completes no word, so it never meets a
  parked word.

Each cycle's access is decided one cycle earlier and held in the SRAM command
register (chip enable, write enable, address and the 256-bit write data), which
drives the macro's pins with no logic between, because the macro needs 50 ps of
setup at the far side of the channel. A read therefore lands two cycles after
it is decided, and the decision counts reads in flight. Each class keeps its
fetched beats in two rings of five registers, one for lower halves and one for
upper halves, so that every register loads from one fixed half of the read data
and needs no input mux. Both beats of a word read are kept, the one not yet
needed in its class's ring.

Reads follow the egress stream. ``ct_ctrl`` registers its pick while the pick
waits for a send slot (``bc_next_valid``, ``bc_next_class``), so ``buf_ctrl``
knows the classes of the two queued TLPs, of the TLP on ``bc_start`` and
otherwise of the TLP to be sent next, taken as four beats long. Each class's
held and in-flight beats cover its TLPs in stream order, and the first beat
they do not cover sets the class's deadline, the cycle by which its read must
be decided:

- for a started TLP, two cycles before that beat's turn on egress;
- for a TLP yet to start, earlier by up to two cycles, since it needs four
  beats at its start, or three right behind a TLP of its own class;
- for a class with no TLP in the stream, as for a TLP starting two beats
  behind the stream.

The deadlines are formed a cycle ahead from registers and ``bc_``, with and
without the read being decided, which only selects, so the read decision
compares registered values. The beats that the queued TLPs still have to send
are counted in registers beside the start queue, for the first TLP, for both
and for the other classes' share, so a deadline adds the held beats to a
registered count. The comparisons of the held beats with those counts then
select among sums formed side by side. Reads are then given in this order:

- a queued TLP waiting to start for its beats, or with no TLP queued, the
  class to be sent next while it holds fewer than four beats;
- otherwise the readable class with the earliest deadline, the lower class on
  a tie.

A read is urgent, and takes the SRAM from a completing or parked word, when it
is of the first kind or its deadline is the current cycle. Other reads use
free cycles, which also fill the rings.

A TLP that is still arriving and not yet sent is
fetched no further than the word that holds its third beat, because a discard
takes its beats back, and a parked word is never fetched before it is written.

With one beat a cycle arriving and leaving, writes and reads alternate, and the
class on egress gets one read in two cycles, enough to keep pace but not to
make up a read given to another class. A TLP starts
once one of the following holds, counting beats held or in flight:

- four beats of its class, or all of its own beats, or every beat of its class
  that the SRAM holds, the rest waiting in a half-word or parked register;
- three beats of its class, right behind a TLP of its own class whose last
  beat is in the egress beat register, which continues that stream;
- three beats of its class, or every beat of its class but the newest word,
  which the SRAM command register still holds, when the TLP is queued, or
  sent with no TLP queued as the class to be sent next, and its first read is
  sure.

The first read is sure when an urgent read can take the SRAM in the start
cycle, that is, no parked word must be written because its class's next beat
arrives, and no word completes while another is parked. The read order gives
such a TLP the first read, so the class reads in the cycle of the first beat
and keeps the one cycle of slack that four beats give otherwise. With two
TLPs in flight the start also waits for the take at its edge, and the read is
made all the same. A read also leaves the SRAM command register unchanged
until its word lands. The read decision takes no input from these rules.

The egress beat is a one-hot AND-OR select over the rings, the two halves of
the word landing from the SRAM, the half-word registers (an even beat that
egress has caught up with), the word of the SRAM command register, the upper
beat of the parked word and ``bc_data`` (the bypass). The SRAM command register
is a source while it holds the newest complete word of a class, or the word
just before that class's parked word, until the next write replaces it. A
beat taken from a register copy while its read is on the SRAM pins is dropped
from that read when it lands.

Each port holds the following 128-bit beat registers at the top, 5,120 data
flops in all.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Beats
     - Use
   * - half-word
     - 3
     - the even beat of each class until its word is written
   * - first-beat save
     - 1
     - the half-word register at a TLP's first beat, restored on a discard
   * - parked word
     - 1
     - the upper beat of a parked word, with its class and address
   * - read rings
     - 30
     - five lower and five upper beats per class
   * - SRAM write data
     - 2
     - the word of the SRAM command register
   * - beat select register
     - 1
     - the stage-7 beat (``eg_data``)
   * - egress stage
     - 2
     - the ``xb_data`` output register and its skid register

Every register of this table, or group that always loads together, has its own
``clk_gate`` with ``scan_mode`` as its test enable, 37 in ``buf_ctrl`` and 2 in
the egress stage per port. The gate replaces the enable mux in front of each
data flop. Why this keeps up with one beat a cycle is shown under Sizes and
margins, SRAM access rate.

Credit hold-back
~~~~~~~~~~~~~~~~

While ``ab_fill`` is at or above a threshold T, a header credit that becomes
free is held back instead of being added to CREDIT_LIMIT. While ``ab_fill`` is
below T, one held-back header credit is released per cycle. Data credits are
returned as usual, since the surplus that ``align_buf`` gathers counts TLPs,
not data. The threshold follows from the ``align_buf`` depth of 16 (see the
derivation below).

.. list-table::
   :header-rows: 1

   * - ``DESC_ENTRIES``
     - 6
     - 8
     - 12
   * - T
     - 10
     - 9
     - 6

Egress is not slowed by the hold-back, since ``align_buf`` keeps delivering one
beat per cycle while credits are held back.

Ordering
~~~~~~~~

Each class is a queue, and TLPs of one class start in arrival order. The
classes are ordered as follows:

- A posted TLP may pass non-posted and completion TLPs.
- A non-posted or completion TLP never passes an older posted TLP. This holds
  at the request (``xb_req``) and at the start on a grant the class already
  holds.
- Non-posted and completion TLPs are not ordered against each other.

When grants are held for several classes at once, the oldest eligible TLP by
arrival starts. A posted TLP is always eligible, and a non-posted or
completion TLP is eligible when no older posted TLP is still waiting.

The order between classes is kept by queue positions, not by an arrival count,
so it holds however many TLPs arrive and leave between two waiting TLPs. Each
posted descriptor records the non-posted and completion write positions at its
arrival, and a non-posted or completion TLP is blocked while the posted head
waits and the class's start pointer stands at the position that the head
recorded. Non-posted and completion descriptors record each other's write
position, and one flag tells which of the two heads arrived first. A head that
arrives in the current cycle is younger than every waiting TLP.

The bypass is taken when no older TLP of the same class is waiting and the
ordering rules let the TLP leave. A blocked TLP of another class does not stop
it, so a read held behind a write never holds later writes past the latency
bound.

Data Link Layer
---------------

The receive rules follow the PCI Express Base Specification, Data Link Layer,
receive rules, and are stated here as they apply to this design.

Forwarding is decided at the first beat of a TLP at stage 5. The TLP is
forwarded only if its sequence number equals NEXT_RCV_SEQ and it is neither
Malformed nor a Receiver Overflow. The decision is held for the rest of the
TLP, so no beat of a duplicate, out-of-sequence or dropped TLP ever leaves.

The Data Link actions are taken at the last beat, with the checks in this
order:

#. LCRC bad. The TLP is discarded and a Nak is scheduled unless NAK_SCHEDULED
   is set. Its sequence number is not used by the Data Link actions.
#. Nullified (the LCRC is the bitwise inverse of the correct value). The TLP is
   discarded silently. It never advances NEXT_RCV_SEQ, never changes
   NAK_SCHEDULED and never causes an Ack, even when its number is a duplicate,
   because the transmitter reuses the number for its next TLP.
#. Sequence equal to NEXT_RCV_SEQ. The Data Link Layer accepts the TLP, so
   NEXT_RCV_SEQ advances, NAK_SCHEDULED is cleared and an Ack is owed. This
   holds even when the Transaction Layer drops the TLP as Malformed or
   overflowing.
#. Duplicate, when (NEXT_RCV_SEQ - Seq) mod 4096 is from 1 to 2048. The TLP
   is discarded and an Ack is scheduled at once.
#. Any other number is out of sequence. The TLP is discarded and a Nak is
   scheduled unless NAK_SCHEDULED is set.

A TLP cut short by a framing error or an ordered-set block is discarded like
one with a bad LCRC, with a Nak unless NAK_SCHEDULED is set. The rule holds
from the TLP's STP token on, and a TLP cut before its first beat (STP token in
DW3 of a block's last word) forwards no beat. A TLP cut short by an rx reset or
link down is discarded silently.

Stage 5 holds one beat, so the verdict of an older TLP is never formed in the
same cycle as a younger TLP's first beat. The verdict advances NEXT_RCV_SEQ at
the edge that ends stage 5, and the next first beat compares against the
register, which is therefore the bypass. NAK_SCHEDULED, the owed Ack and the
Nak decision follow one cycle later, from the registered events. Only the full
verdict of the older TLP (LCRC good and sequence expected) may advance the
number seen by the next compare. A bypass from the sequence match alone, taken
to keep the late LCRC verdict off the compare path, loses a TLP. The Nak
decision reads NAK_SCHEDULED where it is updated, so two failing TLPs back to
back send one Nak.

Acks and Naks:

- An Ack is sent when one is owed and the AckNak latency timer reaches
  ``ACK_TIMER`` core cycles, or at once after a duplicate. The timer counts
  from the cycle in which the Ack becomes owed and restarts after each Ack or
  Nak. A write of ``ACK_TIMER`` below the count sends the owed Ack at once.
  Without the immediate Ack, a replay of TLPs that were all delivered, after
  the last Ack was lost, never drains the transmitter's replay buffer.
- Ack and Nak carry NEXT_RCV_SEQ - 1. A Nak also acknowledges, so it retires
  any Ack owed.
- A lost Nak is recovered only by the transmitter's REPLAY_TIMER.

``rx_rst_n`` alone preserves NEXT_RCV_SEQ, NAK_SCHEDULED and the credit state.
Link down (``phy_link_up`` low, synchronized) ends the TLP in progress first,
then clears NEXT_RCV_SEQ to 0, NAK_SCHEDULED and the timer, and restarts the
credit counters, so the first TLPs after retraining (sequence 0 onward) are
accepted.

Errors
------

Priority and the error record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``aer`` reports at most one error per TLP, the one of highest priority
(AER Design and Verification in PCIe Switches, PCI-SIG Developers Conference
2007, AER: Theory and Implementation). The Data Link Layer checks the LCRC and
the sequence before the Transaction Layer sees the TLP, so a TLP with a bad
LCRC never reports Malformed.

.. list-table::
   :header-rows: 1

   * - Priority
     - Event at stage 5
     - Report
   * - 1
     - cut short by a framing error or an ordered-set block
     - Receiver Error (correctable)
   * - 2
     - LCRC bad
     - Bad TLP (correctable)
   * - 3
     - nullified, or cut short by rx reset or link down
     - none
   * - 4
     - duplicate
     - none
   * - 5
     - out of sequence
     - Bad TLP (correctable)
   * - 6
     - Receiver Overflow
     - Receiver Overflow (uncorrectable)
   * - 7
     - Malformed TLP
     - Malformed TLP (uncorrectable)

A Receiver Error outside any TLP (a framing error between TLPs, an invalid sync
header, lanes whose flags differ) is reported on its own.

The error record follows AER Design and Verification in PCIe Switches, PCI-SIG
Developers Conference 2007, Example: TLP RX module in switch. It opens at the
first beat of every TLP at stage 5, which for a cut-through TLP is the cycle in
which its egress is started, and the header is saved. Overflow and Malformed
are noted at the first beat. The record is decided at the last beat, when the
LCRC verdict and any truncation are known, and it is discarded when the TLP is
clean or nullified.

Reporting
~~~~~~~~~

A reported error sets its status bit even when it is masked. An unmasked error
also sends a message of its severity (correctable, or the uncorrectable
severity from ``UNCOR_SEVERITY``) to ``err_agg``. An unmasked uncorrectable
error writes the first error pointer and the header log when the status bit
that the pointer names is clear, or is cleared by software in the same cycle.

``err_agg`` forwards a port's message only when both bridges on its way enable
it (AER Design and Verification in PCIe Switches, PCI-SIG Developers
Conference 2007, Switch Virtual PCI Bridge Error Handling): the port's virtual
bridge through ``PORT_DEV_CTRL_p`` and the upstream bridge through
``BRIDGE_CTRL``. Sending ERR_NONFATAL or ERR_FATAL sets SIGNALED_SYS_ERR. The
order and merging of messages from the eight ports are given in the interface
specification.

Clocking
--------

core_clk
~~~~~~~~

``core_clk`` enters at the north edge above the top channel. Its test mux
sits at the pin and drives one strong root buffer, and the root buffer drives
a balanced binary trunk down the top channel on M7, with a non-default rule
and SLVT repeaters. The trunk runs to the middle of the strip, then to the
quarters, the eighths and each port's tap. Every tap is 902.7 um of wire from
the root in the north cap (486.1 + 238.0 + 119.0 + 59.5 um). A tap feeds the
partition's ``core_clk`` pin on its east edge and the port's leaf tree in the
top channel. The north cap is clocked from a leaf of its own on port 0's tap, so
``err_agg``'s output register and the heads of the chains sit at the same
latency as every other flop.

The insertion delay is budgeted at SS with the 5% late derate, and counted
from the pin to the latest register, not to the mean. A branch is either a
partition, from its tap through its ``core_clk`` pin and its own tree, or a
top leaf from its tap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
   * - pin, test mux and root buffer (the mux is an AO22 or NAND structure,
       since the kit has no MUX2)
     - 45 ps
   * - trunk, 902.7 um of M7 at five times the minimum width and twice the
       spacing, with SLVT repeaters
     - 330 ps
   * - tap buffers
     - 30 ps
   * - branch, from the tap to its latest register
     - 180 ps
   * - sum
     - 585 ps
   * - the specification's limit
     - 595 ps
   * - margin
     - 10 ps

As built, on the routed, extracted strip of commit 08fc8a6 read flat at SS (run
record *Clean rebuild of both levels*):

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Measured
   * - pin, test mux and root buffer
     - 45 ps
     - 51.0 ps
   * - trunk
     - 330 ps
     - 333.2 to 339.5 ps
   * - tap buffers
     - 30 ps
     - 24.7 to 28.0 ps
   * - branch, to the latest register
     - 180 ps
     - 175.7 to 176.3 ps
   * - to the latest register, against 595 ps
     - 585 ps
     - 593.7 ps

The root stage and the trunk miss their shares, and the taps and branches,
which meet theirs with room, take the difference back. The trunk is routed on
M7 at its rule, since the clock nets that clock no register route on M6 and M7
alone; on M5 at the default width it had read 426.9 to 451.4 ps (run record
*Top detailed route and sign-off*). The partitions' branches meet 163 ps for
their mean (158.6 to 159.1 ps) and 180 ps for their latest register.

The registers of every branch have their mean arrival at most 163 ps from the
tap and their latest arrival at most 180 ps from it, so the partitions and the
top's leaves meet at one mean. A leaf whose gate tree would be deeper is split
into gate-group subtrees, each fed from the tap, rather than padding every
other root to it. The trunk's balance is carried by the delay at the nearer
taps, not at the tap of the latest register. The trunk's figure and the
branch's margin are derived under Sizes and margins, Clock budget.

Skew is taken over every ``core_clk`` sink with the SRAM clock pins included,
and is split as 25 ps between taps, 35 ps among the registers of a leaf or a
partition, and an SRAM lead of at most 40 ps, against the limit of 100 ps; the
lead as built is 10 ps. The
registers on port paths (``xb_``, ``tx_``, ``apb_p``) sit on branches at the
mean arrival, within 30 ps of it, since the port budgets count from the mean.

The SRAM clock pins are tapped 10 ps ahead of the top's flops at SS. With the
40 ps lead first built, the SRAM clock pins were the earliest sinks and the skew
on the routed strip was 122.5 ps; at 10 ps it is 95.9 ps (run record *Rebuild
with the shorter SRAM lead and the hold cells*). The 50 ps hold time at the SRAM
inputs that the lead leaves open is met with the kit's hold cells (HB4xp67) on
those inputs. These cells are a designed part of the SRAM interface and are
counted apart from the hold buffers of shift and functional paths.

rx_clk
~~~~~~

Each ``rx_clk_p`` enters its partition on the west edge, in the middle of the
port's lane pins, and is asynchronous to ``core_clk`` and to the other ports.
Its test mux is inside the partition beside the pin. The capture flops hang on
a branch of the mux and at most two buffer levels, and the FIFO storage on its
own branch behind the row clock gates. The limits are 350 ps of insertion delay
including the mux, and 80 ps of skew. We aim the capture branch at about 100 ps
at SS and keep every other ``rx_clk`` sink within 80 ps of it.

The PHY launches data on the rising edge of ``rx_clk``, and the data is valid
at the pins from 80 ps to 450 ps after that edge. It is captured on the next
rising edge. With a capture-branch latency L and a data-path delay d from the
pin to the flop, hold at FF needs

   d >= L + t_hold + 10 ps - 80 ps

and setup at SS has a slack of about 1000 - 450 - 30 - t_setup + L - d ps,
over 450 ps with the latency and delay cells planned here. Where the tree needs more data delay, every data bit gets the same delay
cell ahead of its capture flop, placed the same way in every lane. That keeps
the spread of data delay minus clock latency within the specification's 40 ps
across a lane's 36 capture flops and 60 ps across the port's four lanes.

apb_clk and scan_clk
~~~~~~~~~~~~~~~~~~~~

``apb_clk`` (100 MHz) clocks the APB side of ``apb_bridge`` in the north cap
and is asynchronous to every other clock. ``scan_clk`` (100 MHz, shift mode
only) is muxed by ``scan_mode`` onto every root, which means the ``core_clk``
root in the north cap, each ``rx_clk`` mux in its partition, and the
``apb_clk`` root.
Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Each clock gate is copied before a tree is built, until no copy drives more
than 16 flops, and each copy (ICGx4 in LVT) is placed among its own flops.
A gate of a whole beat register otherwise spreads about 190 flops over most of
a partition's height, and a tree of its own below the gate runs over 100 ps
behind the free branches. The copies are sinks of the tree and have no tree
below them. The tree builder gives them a tree of their own beside the
registers' tree, twelve copies to a buffer within 60 um, and balances the two
without the gate's delay, so the gated registers arrive about 18 ps after the
free ones. In the routed partition the ``core_clk`` registers arrive 153.2 ps
after the pin on average and 170.8 ps at the latest at SS
(runs/16_revised_outline.rst). With the route from the tap to the pin added,
the branch must stay within 163 ps on average and 180 ps at the latest.

In the partition the tree is built on ``core_clk`` and on the output of the
``rx_clk`` test mux. The capture flops are kept off the built tree: the mux,
in LVT, stands beside the ``rx_clk`` pin, one BUFx3 beside it drives one
BUFx12f at the middle of each lane's column, and each data bit has an HB4xp67
and an HB1xp67 delay cell in series ahead of its capture flop, placed the same
way in every lane. The first buffer is a small one so that the capture flops
arrive within 50 ps of the mean ``rx_clk`` register arrival at SS, which the
FIFO rows set. With a BUFx12f there they were 59.9 ps early, and with the
slower buffer hold at the PHY pins needs the second delay cell.

At the top the trunk is built by script. The test mux takes the SLVT AO22x2
and a BUFx16f_SL beside it at the pin is the root. A BUFx16f_SL stands at each
branching point on the middle line of the top channel and a BUFx24_SL at each
tap, with a BUFx12f_SL repeater wherever a run would exceed 200 um, so each of
the eight paths from the root to a tap passes the same buffers and the same
length of wire. The trunk runs on M7 at five times the minimum width and twice
the spacing. A second trunk of the same build beside it carries ``scan_clk`` to
the partitions' ``scan_clk`` pins, which clock their ``rx_clk`` flops in shift
mode. Each tap drives a BUFx12f_SL for the port's leaf tree over the free flops
of its slot, one for each tree over the port's gate copies (at most 45 copies to
a tree, rooted among them), a BUFx16f_SL beside the partition's ``core_clk`` pin
and one for the SRAM's clock. Port 0's gate trees take a second tap buffer, and
its tap also drives the north cap's two trees. The leaf trees use SLVT buffers.
The tree stage times the trunk by pi models from the measured rule (13.2 ohm
and 0.117 fF per um), since the placement estimate knows no non-default rule.

Once the trees are built, each root gets a chain of BUFx2 delay buffers from its
tap until the mean arrival of its registers at SS matches the latest root's,
the gated registers counted with their gate. Up to two buffers of a chain take
the RVT or SLVT cell, a second pass takes up what the first left, and the root
buffer's threshold voltage gives the last step, so the roots' means lie within
about 10 ps (run record *Top stitch, clock tree and north cap*). The partition's
pin is then delayed until it leads the leaves' registers by the partition's own
mean insertion (154 ps), so that the flops on both sides of the partition
boundary are clocked together, and the SRAM's clock until it leads them by
10 ps. Clock nets that clock no register (trunks, taps, the gate trees' upper
nets and the branches to the partitions and SRAMs) route on M6 and M7, and the
leaf nets on the signal layers.

Resets
------

Every reset is asynchronous at its pin, passes a ``rst_sync`` and is synchronous
inside. ``core_rst_n`` is synchronized once in the north cap and sent down the
chain, so each partition receives it synchronous to ``core_clk``. A core reset
is synchronized into each ``rx_clk`` domain and into the ``apb_clk`` domain. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect on traffic in flight
     - Transfers accepted again
   * - ``rx_rst_n_p``
     - Resets port p's capture logic and stops FIFO writes, holding the write
       pointer. The core side drains the FIFO and discards it, and ends a TLP
       in progress as cut short by reset. That TLP is discarded if its
       egress has not begun and ends with ``xb_nullify`` if it has. NEXT_RCV_SEQ, NAK_SCHEDULED,
       credits, stored TLPs and the AER registers are kept. Other ports are
       not affected.
     - PHY words are written again once the core side has drained the FIFO
       and seen the release, at most 12 ``rx_clk`` cycles after
       ``rx_rst_n_p`` rises and 20 after it falls, whichever is later. Parsing
       restarts at the first data block after an ordered-set block. Between
       two rx resets ``rx_rst_n_p`` must stay high for at least 12 ``rx_clk``
       cycles, so that the core side sees the second.
   * - ``phy_link_up_p`` low
     - Ends the TLP in progress as cut short by link down, then clears
       NEXT_RCV_SEQ, NAK_SCHEDULED and the AckNak timer, and restarts
       CREDITS_RECEIVED at 0 and CREDIT_LIMIT at the advertised credits less
       those of the TLPs still stored. Stored TLPs still leave, and return
       their credits as they do. Words received while the link is down are
       discarded without error. ``phy_link_up_p`` stays low for at least 32
       ``core_clk`` cycles.
     - Every word captured while ``phy_link_up_p`` is high is written, so an
       ordered-set block may follow its rise at once. Parsing starts at the
       first data block after an ordered-set block. Once the port's link
       state (DL_STATUS link up) is up again, one UpdateFC request per class
       gives the transmitter the restarted CREDIT_LIMIT.
   * - ``core_rst_n``
     - Resets every core-clock flop of the top and all partitions: buffers,
       descriptors, Data Link state, credits, AER and top registers,
       ``err_agg``. Holds every FIFO in reset (both pointers). ``xb_valid``,
       ``xb_req``, ``xb_msg_valid`` and the ``tx_`` valid and request outputs
       are low, and ``xb_ready``, ``xb_gnt`` and ``xb_msg_ready`` are
       ignored. The APB side holds PREADY low, and a
       transfer that was waiting for the core when the reset arrived ends
       with PSLVERR.
     - Every port is out of reset within 16 core cycles after ``core_rst_n``
       rises at the strip's pin, and every port writes PHY words into its FIFO
       again within 20 ``rx_clk`` cycles of that rise. Parsing
       starts at the first data block after an ordered-set block. An APB
       transfer started during the reset or in the first cycles after it
       waits with PREADY low and then completes normally.
   * - ``apb_rst_n``
     - Resets the APB side of the bridge alone. A register access already
       handed to the core is performed there at most once, and its answer is
       dropped.
     - Once ``apb_rst_n`` has passed its synchronizer and the two toggles
       agree.

The FIFO pointers are reset only when both sides are in reset, because
clearing one pointer alone changes several Gray bits at once and the other side
can capture a value that never existed. The rx side resumes writing only when
its own reset is released and the core side's drain acknowledge has crossed
back, so the core never discards a word written after the reset. The read side
leaves a core reset three core cycles after the partition's ``core_rst_n``
rises, so that the cleared write pointer has crossed before the first compare,
also with a synchronizer flop that resolves late on either crossing.

The APB bridge passes each access by a request toggle on the APB side and an
acknowledge toggle on the core side. Neither is reset to a fixed value on its
own, because that would repeat the last access or answer the next one with
stale data.

- During ``core_rst_n`` alone, the core toggle follows the APB toggle's
  synchronized level. A request that reaches the core in reset is absorbed
  without being performed and answered with an error. The APB side sees the
  core reset through two synchronizers, so it can send a request after
  ``core_rst_n`` has fallen. A transfer sent within three ``apb_clk`` edges
  before the APB side saw the reset is therefore sent again after the release
  when its answer is that error, and it ends with the answer to the second
  request. Any other transfer answered with the error ends with PSLVERR.
- During ``apb_rst_n`` alone, the APB toggle keeps its value. A request already
  raised is performed at most once by the core, and the bridge takes no new
  transfer until the two toggles agree.
- While both resets are asserted (at power-up), the APB toggle is forced to 0
  and the core toggle follows it, so the two agree when the resets end.

Every reset must be held low for at least 4 cycles of its own clock, and that
clock must run during the reset and for 20 cycles after it, because every
flop has a synchronous reset.
A reset reaches its flops two edges of its clock after it falls, through its
synchronizer, and until then the logic behind it keeps its state from before
the reset. At power-up that state is undefined, so no APB transfer starts in
the first 4 ``apb_clk`` cycles of the power-up reset: one that does can end
with PREADY and PSLVERR before the bridge has been reset (interface
specification, Where requests meet).

Test
----

Scan chains
~~~~~~~~~~~

Every flop is an ``SDFHx1`` scan flop. In shift mode ``scan_mode`` puts
``scan_clk`` on every root through its test mux and ``scan_en`` selects each
flop's scan input. The roots keep their own trees (``rx_clk`` of each
partition, ``core_clk`` of each partition and of the top, ``apb_clk``), so a
chain that passes from one tree to another does so through a lockup latch.

The lockup latch is a ``DLLx1``, clocked from the same net as the flop ahead of
it. It is transparent while that clock is low, so the next flop, on whichever
tree, takes the bit half a shift cycle after it was launched. Skew between the
two trees is then harmless for setup and hold up to half the 10 ns shift
period, and the latch adds no shift cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Chain
     - Order from ``scan_in`` to ``scan_out``
   * - ``rx_port``
     - 0
     - the ``rx_clk`` flops, then a lockup latch on the ``rx_clk`` tree
   * - ``rx_port``
     - 1
     - the ``core_clk`` flops, then a lockup latch on the partition's
       ``core_clk`` tree
   * - ``rx_strip``
     - p
     - partition p's chain 0, its chain 1, then the top's ``core_clk`` flops
       of port p's slot, which its leaf and gate trees clock
   * - ``rx_strip``
     - 0
     - partition 0's chains, the ``apb_clk`` flops, a lockup latch on the
       ``apb_clk`` tree, port 0's slot as in chain p, a lockup latch on
       that slot's tree, then the north cap's ``core_clk`` flops

Each partition chain ends on a lockup latch on its own tree, so the top can
join the two to each other and to its own flops without knowing the
partition's clock latency. The joins are made in the RTL of ``rx_strip``
(``scan_out[0]`` to ``scan_in[1]``, and ``scan_out[1]`` on to the top's
chain), and the partition keeps the same scan pins in RTL and layout.

Every chain of the top ends on a ``core_clk`` flop of a leaf or gate tree,
whose arrival lies at the mean that the shift budgets count from, so hold at
``scan_out[p]``, which stays timed against ``scan_clk``, does not depend on the
short ``apb_clk`` tree. Chain 0 therefore takes the ``apb_clk`` flops ahead of
its ``core_clk`` flops, and the ``apb_clk`` tree is not padded for shift mode.
A lockup latch at the end of a chain would launch ``scan_out`` on the falling
edge, which leaves it half a cycle in functional mode, where ``scan_out``
keeps 50 ps outside the strip, and the path from port 7's slot to the north
edge takes most of a cycle.

The stitch after global placement orders each domain's flops in a serpentine
of bands from north to south, ten rows (2.7 um) to a band. At the top, the
``core_clk`` flops of each port's slot go to that port's chain and the north
cap's to chain 0, so a chain never passes from one leaf to another without a
lockup latch. No part of a chain ends on a synchronizer's first stage.

The two levels order the flops within a piece of a chain differently:

- In the partition the flops behind one clock gate follow each other. A piece
  starts on a free flop, because the scan input's budget counts from the mean
  arrival, which the gated flops lie behind. The gate groups follow in the
  order of their first flop, every other group reversed so that it starts
  near where the one before it ended, and the other free flops come last. A
  shift path then joins two flops of one clock arrival except at a group's
  end, where a gated flop launches into an earlier free one, which costs
  setup and not hold.
- At the top the ``core_clk`` flops of each port's slot are taken in the same
  gate-group order over the whole slot. By location alone the chains took 6 to
  7 mm a port, but a shift path then joined flops of two gate copies at most
  steps, and 24,032 of the top's scan inputs missed hold at FF before repair.
  Tiles of 5 um took 11 to 12 mm a port and put 15.8% of the top's instances
  on shift paths as hold buffers. Gate order over the slot takes 26 to 30 mm a
  port and 3.2 to 3.5% (runs/18_top_stitch_and_tree.rst). The global route's
  overflow, first put down to the chain wire of this order, came from cells
  placed in the north cap above the partition column, which is now kept free.

The top's hold buffers are counted by cause (``make hold-buffers``): shift
paths, functional paths, and the delay cells on the SRAM inputs (Clocking,
core_clk). The shift-path buffers must stay below 2% of the top's instances.
The stitch is chosen on global-route overflow and chain wire first.

``SDFHx1`` has only QN, so every flop inverts and the latches do not. A chain's
output is its input delayed by its flop count, inverted when that count is
odd.

.. list-table:: Chain lengths (``make stitch-rx_port`` and ``make stitch-rx_strip``)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Output
   * - ``rx_port`` 0
     - 1,311
     - 1
     - inverted
   * - ``rx_port`` 1
     - 5,743
     - 1
     - inverted
   * - ``rx_strip`` 0
     - 11,947 (7,054 in ``u_port_0``, 91 on ``apb_clk``, 3,639 in port 0's
       slot and 1,163 in the north cap)
     - 4
     - inverted
   * - ``rx_strip`` 1 to 7
     - 11,077 to 11,282 (7,054 in the partition, the rest in the port's slot)
     - 2
     - inverted or not, with the count

The longest chain sets the shift time of one pattern: 11,947 cycles, or
about 120 us at 100 MHz.

In shift mode both sides of ``apb_bridge`` take ``scan_clk``, through the
``apb_clk`` tree in the north cap and the ``core_clk`` trunk and leaves, which
differ by several hundred ps. The words that cross the bridge (the held
request into the core side, the read data, error and toggles back) reach D
pins of flops whose ``SE`` is held at 1 by ``scan_en`` throughout the mode,
and a scan flop with ``SE`` at 1 takes SI and ignores D. These paths therefore
have no hold check in the shift constraints, and setup on them stays timed on
the 10 ns shift period. The same holds for the D pin of every synchronizer's
first stage. In the partition the ``rx_clk`` root and the ``core_clk`` pin
both take ``scan_clk``, but in the strip the partition's ``core_clk`` arrives
through the top's trunk several hundred ps after its ``rx_clk`` rows, so those
D pins carry the same exception in the partition's shift constraints and in
the top's. So do the D pins of the FIFO read register, which the ``rx_clk``
rows feed through the row select. The kit's scan flop checks D whatever ``SE`` is, which is why the
exceptions are written at all. Every SI path keeps both checks, and every
clocked port keeps its hold check in both modes, apart from the strip's
functional outputs below.

In shift mode the functional outputs (``xb_``, ``tx_`` and ``apb_p``) are
launched by chain flops that shift pattern data, and nothing captures them,
since the blocks that receive them load their own scan inputs while
``scan_en`` is 1. The shift constraints of the strip therefore drop their
hold check, with that reason written beside the exception. This holds only if
every block that receives these outputs has its ``scan_en`` at 1 whenever the
strip shifts, which is a condition on the chip.

The exceptions rest on ``scan_en`` being 1 on every shift edge, which the
shift mode's case analysis states and the shift simulation below shows at the
pins: every flop on a chain must take SI on every edge for the pattern to come
out intact.

The port budgets of the shift constraints count from the mean ``scan_clk``
arrival over every flop of the partition, the ``rx_clk`` rows included, which
lies earlier than the mean ``core_clk`` arrival that the functional budgets
count from. An input that reaches a D pin of a ``core_clk`` flop through a few
cells can therefore meet hold in functional mode and miss it in shift mode.
After global routing the partition's flow repairs hold once more with the
shift constraints loaded (``flow/shift_hold.tcl``), with the same 15 ps margin
as the functional repair, and routes from that database. The PHY inputs' nets
are left out of that repair: their capture flops take their scan inputs in
this mode, and a buffer on some bits of a lane and not on others would widen
the lane's capture spread, which the delay cells of the tree stage match.

The floorplan check walks every chain in the database. It fails on a change of
tree without a lockup latch on the tree before it, on a partition chain that
does not end on one, and on a segment that ends on a synchronizer's first
stage.

``make scan-shift-rx_port`` and ``make scan-shift-rx_strip`` write the
stitched netlist from the database and shift every chain in Verilator, with
cell models built from the kit's Liberty by Yosys. Yosys skips the clock
gate's state table, so the script writes that model itself. With ``scan_mode``
and ``scan_en`` high, each ``scan_in`` gets its own pseudo-random sequence for
the longest chain's length plus 128 cycles, and every ``scan_out`` bit after
its chain has filled must equal the input delayed and inverted as above. The
length and polarity come from the chain order written by the stitch and the
cells it names in the netlist. At the top every partition runs from its own
netlist. ``make scan-shift-cases`` shows the check failing on a partition in
which one flop is left out of its chain.

Floorplan
---------

The strip is 153 um wide and 976.16 um tall (6.38:1), 149,352 um2.
Coordinates are from the south-west corner, and port p counts from 0 at the
north.

.. figure:: ../runs/pictures/rx_strip_final.png
   :width: 80px

   The routed strip, north at the top: the partitions on the west edge, the
   top channel and the SRAM column on the east edge. Cells are coloured by
   threshold voltage, with the M5 to M7 wiring over them, and the M6 buses of
   the ports cross the SRAMs to the east pins (``make picture LEVEL=rx_strip
   STAGE=final``).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - north cap
     - 0 to 153
     - 952.16 to 976.16
     - clock muxes, ``apb_bridge``, ``err_agg``, top registers, reset
       synchronizers. APB, clock, reset and scan pins.
   * - partitions
     - 0 to 75.600
     - port p from 837.12 - 119.02p to 952.14 - 119.02p (on the 0.048 um
       track grid)
     - ``rx_port``, 75.600 x 115.02 um each, a 4 um channel below each
   * - top channel
     - 76.600 to 117.984
     - 0 to 952.16
     - ``buf_ctrl`` and egress stage of each port beside its partition, the
       ``core_clk`` trunk, ``reg_chain``
   * - SRAM column
     - 117.984 to 151.234
     - port p from 852.62 - 119.02p to 936.62 - 119.02p
     - ``fakeram7_256x256`` (33.25 x 84 um) in R0 with its pins facing west,
       centred on its partition

Pins
~~~~

Every pin is placed by script, each port's group at its own partition's
height.

- West edge, per port: 147 pins (128 data, 16 flags, ``rx_clk_p``,
  ``rx_rst_n_p``, ``phy_link_up_p``) on the partition's 115.02 um, with
  ``rx_clk_p`` in the middle.
- East edge, per port: 278 pins (egress 137, requests and grants 6,
  transmitter requests 37, two DLLP slots of 49). The 7 pins of the shared
  error-message output sit at port 0's height.
- North edge: about 110 pins (APB 88, clocks, resets and scan 23).

Layers
~~~~~~

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
up to M7, and M8 and M9 carry power. The top grid joins the partitions on
their M6 pins. The egress and transmitter buses cross the SRAMs on M6, the only
free horizontal layer there (the macro blocks M1 to M4, and M5 and M7 run north
to south). Each port's 278 signals stay within their own 119.02 um slot and
take about a fifth of the 1,312 M6 tracks over one SRAM.

Power
~~~~~

The IR-drop limit of 3% per rail is split into 0.75% in a partition and 2.25%
at the top, since the drops of the two levels add. We assume the chip's bumps
on a 50 um pitch for each rail, about 50 per rail over the strip. Each bump
feeds the M9 straps under its 16 um pad, and the top is fed only there, because
a grid fed at every strap shows nothing. The M8 and M9 straps are sized for the
SRAM column. M9 carries a strap of each rail every 10 um, so every pad covers at
least one strap of its own rail. The bump array is the chip's and runs on across
the strip's edges, so every bump whose centre lies inside the outline feeds the
strip. The VDD bumps stand at x = 25, 75 and 125 um and every 50 um from
y = 25 um, the VSS bumps half a pitch away in both directions (x = 50, 100 and
150 um, the last over the east edge), and each feeds its rail's M9 straps under
the pad at three points 7 um apart (the sign-off configuration of the strip
lists them).

Sizes and margins
-----------------

FIFO depth
~~~~~~~~~~

A word written at an ``rx_clk`` edge is seen by the first synchronizer flop
within one core cycle, by the second one cycle later, and loads the read
register on the next edge, so it is read at most 3 core cycles after its write,
or 4 when the first flop resolves late. The writer reuses a slot 8 writes
later, which leaves 4 cycles of margin with 8 entries. With 4 entries the
margin would be 0.

The margin must also cover a write clock that runs faster than the read clock.
The PHY delivers at most 64 valid words in every 65 cycles (the 128b/130b
gearbox gap). With ``rx_clk`` 300 ppm fast, ``core_clk`` 300 ppm slow and
``core_clk`` spread down by 0.5% while ``rx_clk`` is not, a burst of 64 words
gains about 0.36 word on the reader, which the next gap removes. SSC
down-spread on ``rx_clk`` only lowers the write rate. The occupancy therefore
stays at 5 entries or fewer, and 8 entries (the smallest power of two for the
Gray pointers with margin) are used.

align_buf depth
~~~~~~~~~~~~~~~

A TLP of N DW (header, data and digest) takes N + 2 DW on the wire and
ceil(N / 4) beats after alignment. Back-to-back TLPs are packed at DW
boundaries, so a TLP with N = 4k + 1 gains a quarter beat on its input words,
and every other length gains nothing. Four back-to-back 5-DW TLPs (for example
64-bit-address writes with one DW of data) take seven FIFO words and give eight
beats, while every stage after ``tlp_align`` takes one beat a cycle.

Credited burst. Before it needs a credit return, the link partner can send the
TLPs of the 3E header credits of all classes, 36 at E = 12. Each adds at most a
quarter beat. A cycle-by-cycle count over every DW start position and mixes of
lengths gives at most floor(n / 4) + 1 beats stored after n back-to-back TLPs
from an empty buffer. The extra beat is the step of the fill within one TLP,
whose last two beats can complete in the same word.

Sustained traffic. When credits are returned as TLPs leave and are spent again
at once, the surplus has no end. Back-to-back 5-DW TLPs bring 8/7 beat per
word, and with the gearbox gap that is about 1.125 beats per cycle against one
leaving, so 16 entries would be full after about 130 cycles. The hold-back stops
this. Once ``ab_fill`` reaches T, no header credit leaves the port, so only TLPs
whose credits are already outside can arrive. These add at most ceil(3E / 4)
beats, and one more beat covers the step within a TLP and the register delay of
``ab_fill`` into ``ct_ctrl``. The fill therefore stays within

   T + ceil(3E / 4) + 1 <= A

and with A = 16 entries this gives T = A - ceil(3E / 4) - 1, the values in the
table under Credit hold-back. The gearbox gap and SKP ordered sets only remove
beats and are not counted.

Duplicates. The bound holds for credited TLPs. Duplicate TLPs consume no
credit, and a long replay after lost Acks can bring many back to back. Beats
take at most 15 entries of ``align_buf``, and the sixteenth is kept for a cut
marker. A beat that would take the sixteenth entry is stored there as the last
beat of its TLP with ``ab_trunc`` set, and the rest of that TLP is dropped. The
TLP is then reported and Nak'd as for a framing error, also when that beat was
its first. Framing is kept, so the next TLP is taken as usual, even when it
starts in the same word. A TLP whose first beat arrives in the same cycle
behind such a marker is dropped without a record, since the TLP cut just
before it is Nak'd and the replay sends it again. The Nak acknowledges every TLP up to
NEXT_RCV_SEQ - 1, so the transmitter purges the duplicates from its replay
buffer, and a TLP that was new comes again in the replay.

SRAM regions
~~~~~~~~~~~~

A TLP with d data credits carries at most 4d DW of data, a 4-DW header and a
digest, so it takes at most ceil((4d + 5) / 4) = d + 2 beats after alignment.
E credited TLPs holding D data credits in all take at most D + 2E beats, and the
reserve adds 34 beats. One beat of each 170-beat region stays unused, so that a
full region is never read as empty. The other 169 must hold D + 2E + 34, which
gives D = 169 - 34 - 2E, or 123, 119 and 111 data credits at E = 6, 8 and 12.

The credits also set the throughput. With a credit loop of about 80 core cycles
(from a TLP's arrival through the buffer and the UpdateFC to the link partner
and back), the data credits cover the loop for one class alone (119 beats
against 80). Header credits limit short TLPs, since full rate needs about 80 / b TLPs
in the loop when they are b beats long. At E = 8 one class alone runs at full
rate from b = 10 upward, and the three classes together from an average of
about 3.3 beats.

SRAM access rate
~~~~~~~~~~~~~~~~

Each cycle allows one SRAM access, and at most one beat arrives and one beat
leaves. Over any window of n cycles in which a beats arrive and e beats leave:

- Writes are at most (a + 3) / 2, since each write takes two beats and at most
  one unpaired even beat per class is waiting at the start of the window.
- Reads are about e / 2, since each read brings two beats and both are used,
  the second from its class's ring. A read of a lower half alone happens only
  at the fetch limit of a TLP still arriving.

With a and e at most n, writes and reads together need at most n + 1.5
accesses, so the read side falls at most about 3 beats behind. The framing
overhead (STP token, LCRC, DLLPs and the gearbox gap) leaves cycles without an
arriving beat, which give the slack to recover. Up to ten beats held per class
and the parked word ride out the deficit in the meantime, and cover the two
cycles between a read's decision and its data.

In the workload window of the bench, a version without the parked word
showed per port 1,967 to 2,004 beats arrived, 984 to 1,002 writes, about 1,047
reads and 50 to 60 idle SRAM cycles out of 2,100. The ring sizes were chosen by
the workload figure, measured by bench run workload on each variant:

.. list-table::
   :header-rows: 1

   * - Read registers per class (lower + upper)
     - Parked word
     - Workload figure
   * - 2 + 2
     - no
     - 996
   * - 3 + 3
     - no
     - 1000
   * - 1 + 1 or 2 + 1
     - yes
     - 980
   * - 1 + 2
     - yes
     - 997
   * - 2 + 2, SRAM pins driven by logic (commit cd515a4)
     - yes
     - 1000
   * - 2 + 2, registered SRAM command
     - yes
     - 995
   * - 3 + 3, registered SRAM command (built, commit 7f5d553)
     - yes
     - 1000
   * - 3 + 3, the workload of four in five TLPs 4k+1 DW long, start wait of
       four beats (built, commit 0c32244)
     - yes
     - 989
   * - 5 + 5, that workload, start wait by length, read order by fixed
       levels of beats held (commit b276047)
     - yes
     - 999
   * - 5 + 5, that workload with port 2 on the stream of seed 57, start on
       three beats when the first read is sure (commit f00b13a)
     - yes
     - 999
   * - 5 + 5, that workload, reads by deadline along the egress stream with
       ``ct_ctrl``'s next pick (commit 8bed6c9)
     - yes
     - 1000

The single committed run is too short to compare variants that differ by a few
idle cycles, so these were also measured on the workload generator with
seeds 2 to 81 on every port (a scratch set, 640 port windows of 3,100 cycles):

.. list-table::
   :header-rows: 1

   * - RTL
     - Figure, lowest to highest
     - Seeds at 1000
     - Idle cycles with a TLP waiting
     - Idle cycles inside a stored TLP
   * - commit b276047
     - 998 to 1000
     - 25
     - 109
     - 1 (seed 57)
   * - commits f00b13a, a4fcd0e and 99502ea
     - 999 to 1000
     - 74
     - 8
     - 0
   * - commit 8bed6c9
     - 1000
     - 80
     - 0
     - 0

At commit 99502ea the 8 idle cycles all fell between TLPs, before a TLP whose
class held one to three beats. In seven, the class on egress already held
every beat its TLP still needed and still read urgently by the fixed levels.
That read parked a word, so the next cycle was a forced write, and the
class of the next TLP, which ``buf_ctrl`` learned only from ``bc_start``, got
its read a cycle late or could not use the sure start. The eighth was a TLP
sent with no TLP queued and two in flight, which the sure start did not cover.
Reads by deadline give such a class's read to the class that the stream
reaches first, and ``bc_next`` names that class before it is sent.

Seed 49 ends with a bench failure at every commit alike, because port 3 has
no fully received TLP waiting for 4 cycles near the end of its window, so its
stream is too short for the window.

Clock budget
~~~~~~~~~~~~

The ``core_clk`` budget is in the table under Clocking. The trunk runs
486.1 um from the root in the north cap to the middle of the partition column
at y = 478.1 um, then 238.0 um to a quarter, 119.0 um to an eighth and 59.5 um
to the tap at the middle of a port's partition, 902.7 um in all. With a
repeater wherever a run would exceed 200 um, a path to a tap passes three
pieces of 162.0 um, three of 119.0 um and one of 59.5 um, and the buffers at
the middle, the quarters and the eighths each drive two pieces. Each um that
the partition grows in height adds 8 um to the strip and about 7.5 um to the
trunk.

The first full pass, with the partition 132.30 um tall, had 1,046 um of trunk
with a BUFx16f every 200 um on M7, estimated at the layer's default width. The
trunk took about 420 ps (0.40 ps per um), and the rest of the path from the
test mux through the tap and the leaf to the latest register another 410 ps,
830 ps in all, with 156 ps of skew. That is why the budget counts to the
latest register and gives each stage its own figure.

The trunk's figure comes from routed and extracted lines of the wide rule
(runs/16_revised_outline.rst, core_clk trunk). The kit's extraction gives M7
13.1 to 14.3 ohm/um at every width, so the wide rule gains only through its
lower capacitance, and its best figure is 35.4 ps per 100 um with a BUFx16f
every 200 um. Pieces shorter than 200 um cost more per um, because each
carries a whole repeater delay. Read from that table with LVT repeaters, the pieces as built
come to:

.. list-table::
   :header-rows: 1

   * - Pieces
     - Rate (ps per 100 um)
     - Delay
   * - 3 x 162.0 um, root to middle
     - 35.8, between the 150 and 200 um columns
     - 174 ps
   * - 3 x 119.0 um, middle to eighth
     - 39.5, the 100 um column
     - 141 ps
   * - 1 x 59.5 um, eighth to tap
     - 39.5, the shortest column measured
     - 23.5 ps
   * - trunk
     - 
     - 338 ps

The table's repeaters each drive one piece, so the branching buffers make the
trunk as built slower still, and it reads 338 ps or more. With the earlier
50 ps root stage, 30 ps of tap and a 180 ps branch that is at least 598 ps,
over the 595 ps limit. The trunk is therefore budgeted at 330 ps, which SLVT
repeaters and stage lengths chosen from the same table must reach on the
extracted trunk as built. SLVT has room under its limit, since the strip's
share is 3.9% against 28%. The clock-tree stage estimates the trunk with the
measured rule's resistance and capacitance instead of the layer's default, so
that the balance it builds still holds after extraction, and the trunk is
judged on the routed, extracted strip. The root stage read 84.0 ps with the
input's driving cell in the top's clock tree on the revised outline
(runs/17_top_global_route.rst), and falls to about 45 ps with the test mux at
the pin driving one strong root buffer. The sum is then
45 + 330 + 30 + 180 = 585 ps, 10 ps under the limit.

The branch limits of 163 ps for the mean and 180 ps for the latest register
leave 17 ps between the two. In the routed partition the latest register is
17.6 ps after the mean (153.2 and 170.8 ps from the pin), so with that gap a
partition meets both limits only with its mean at most 162.4 ps from its tap,
which leaves 9.2 ps between the tap and the pin. A partition that needs more
narrows the gap between its gated and free registers instead (161.7 against
143.7 ps from the pin).

IR drop
~~~~~~~

The drop is judged at the typical supply of 0.7 V, where the 3% limit is
21 mV, or 5.25 mV in a partition and 15.75 mV at the top. The partition's
current travels only from its M6 pins to its rows, whereas the top carries all
eight partitions and the SRAM column from the bumps through M9 and M8. The SRAMs are the densest load, 6 mW over
33.25 x 84 um or about 2.15 W/mm2. With one feed point per bump, a grid at this
density reads up to 3.6% at the top, which is why each bump feeds the straps
under its whole 16 um pad.

Outline
~~~~~~~

The partition's outline is set from routed area, since the clock tree with its
gate copies, hold repair and the capture delay cells add about 10% to the
placed cells. The first outlines kept the planned width of 68.04 um and grew in
height: 116.64 um from the synthesized cells at 58%, which routed at 65.5%,
then 132.30 um, which routed 33,916 cells in 5,346 um2 at 60.1% of its core
(scripts/check_cells.tcl) and made the strip 140 x 1,114.4 um (8.0:1). At 58%
those cells would have made the strip 1,153 um tall, 180 um more than 6:1
needs.

The partition is therefore widened. Its height is set for the strip's ratio
and its width follows its area:

- Eight partitions of height h with their 4 um channels under the 24 um north
  cap make the strip 8 (h + 4) + 24 um tall. At h = 115.02 um (424 rows in the
  core) the strip is 976.16 um tall.
- A first build at 81.054 um of width, sized from the 132.30 um outline's
  5,346 um2, came out at 5,149 um2 of cells after global routing and the
  shift-mode hold repair, 56% of its core, since the clock-gate order of the
  scan chains halved the hold buffers (Scan chains). Those cells need
  5,149 / 0.58 = 8,878 um2 of core, 77.55 um of width in a core 114.48 um tall,
  and the outline was 78.138 um wide on the 0.054 um site grid, 8,987 um2
  against the die area goal of that time, 8,900 to 9,700 um2.
- The RTL's later mends made the scan netlist 1.75% smaller (4,454.6 against
  4,534.1 um2). The partition routed on them holds 4,980.3 um2 of cells
  (sign-off, run record *Commitments, early starts and the start wait*) in
  the 77.382 um outline that the least die area of 8,900 um2 then set, 56.6%
  of its 76.842 x 114.48 um core.
- The least die area is now 8,400 um2, so the width follows the cells again.
  They need 4,980.3 / 0.58 = 8,587 um2 of core, 75.01 um of width in a core
  114.48 um tall, and the outline is 75.600 um wide on the 0.054 um site grid
  (1,400 sites), 8,695.5 um2 against the goal of 8,400 to 9,700 um2. Those
  cells fill 58.0% of its 75.06 um core. The routed figure comes with the
  partition's next run.
- The strip keeps its width of 153 um: the 75.600 um partition, a 1 um halo,
  a top channel of 41.38 um, the 33.25 um SRAM column and a 1.75 um gap. It is
  6.38:1 and 149,352 um2, against at least 6:1 and at most 165,000 um2. The
  channel was 39.60 um wide beside the 77.382 um partition. Narrowing the
  strip by the 1.78 um that the partition lost would save 1,740 um2 (1.2%),
  but we give that area to the channel instead, because the top's own cells
  sit there and have grown past their plan (100,424 synthesized in run
  record *Commitments, early starts and the start wait*, against 92,000), and
  the SRAM column and the east pins then stay where they were routed.
- A partition of the same area 108.5 um tall would leave the strip below 6:1,
  so the height is held and the width takes any growth. Each um of width adds
  about 115 um2 to a partition and 976 um2 to the strip.

The floorplan check (make check-floorplan-rx_port, in CI) holds the
partition's height, its die area and the ratio and area of the strip that it
makes. The routed utilization is measured by scripts/check_cells.tcl, which
passes within one point of 58%, since a row or a site column is 0.2% of the
core and the routed cell area moves by about 1% from one pass to the next.

The top's own cells sit in the top channel and the north cap. The estimate of
13,000 cells, about 2,000 um2, left room for only a few 128-bit registers per
port, each of which counts eight times. Full rate needs more of them (Design
review, R3 and R9). The beat registers listed under SRAM access are 5,120 data
flops a port and 40,960 in the strip, and the top's own logic is several times
its estimate even with write priority, the read rings and a clock gate in place
of every enable mux:

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 10 24

   * - Top's own logic (make synth-rx_strip)
     - Cells
     - Flops
     - Clock gates
     - Cell area
   * - word queue and even/odd alternation, builds before commit f005e27
     - 156,090 to 191,176
     - 29,102 to 30,756
     - 0
     - 
   * - write priority and read rings, commit f005e27
     - 119,193
     - 24,318
     - 0
     - 16,254 um2
   * - the same with clock gates, commit cd515a4
     - 76,522
     - 24,318
     - 160
     - 12,293 um2

   * - SRAM command registered, read rings of three and three beats,
       commit 7f5d553
     - 91,819
     - 33,486
     - 216
     - 15,504 um2
   * - read rings of five and five beats, the start at the egress register
     - 123,795
     - 46,305
     - 312
     - 21,500 um2
   * - and the read counts formed for both outcomes of the take (commit
       f59300b)
     - 126,904
     -
     -
     - 21,942 um2
   * - and the start on three beats when the first read is sure, with the
       take selecting last in the fetch state (commit 99502ea)
     - 125,992
     -
     -
     - 21,908 um2

With scan flops the top's own cells take 18,509 um2 at global placement. The
planned 20 um channel and the north cap hold about 18,800 um2 at 124 um of
width, so those cells filled 98.5% of the free area there and could not be
legalized. The top channel was therefore widened to 33.96 um, and it has grown
with each narrower partition since, to 41.38 um. The planned size of the top's
own logic is now 92,000 cells, with a sign-off limit of twice that. The read
rings of five beats a half, which the workload figure needs, bring synthesis to
125,992 cells (make synth-rx_strip on commit 99502ea).

Protocol model
--------------

The Data Link receive rules are model-checked in Murphi with two models at the
smallest size at which requests collide. ``make model`` builds and runs them
outside CI (rumur, the verifier compiled with ``-O2 -mcx16``, 4 threads). A run
fails on an assertion, an invariant, a liveness violation or a 300 s timeout.

The message model (``model/dll_link.m``) has a transmitter with
NEXT_TRANSMIT_SEQ, ACKD_SEQ, a replay buffer and REPLAY_TIMER, a link that
carries TLPs and DLLPs in order and can lose or corrupt them, and the receiver
with NEXT_RCV_SEQ, NAK_SCHEDULED, the owed Ack and the immediate Ack after a
duplicate. Sequence numbers are modulo 8 with at most 3 TLPs outstanding (the
PCIe limit scaled down). Nine TLPs are sent from sequence 6, so the numbers
wrap twice. At most 4 faults and one nullified TLP occur, and the link holds 3
TLPs and 2 DLLPs. It checks that every TLP is delivered exactly once and in
order, that the duplicate and out-of-sequence split is right, that an Ack or
Nak purges only delivered TLPs, and that all nine TLPs can still be delivered
and acknowledged from every reachable state (the deadlock check).

The pipeline model (``model/rx_pipeline.m``) runs one core cycle per rule.
``align_buf`` takes up to two beats a cycle and releases one. TLPs of one or
two beats are duplicates, expected or ahead, good, bad or nullified, and may be
dropped by the Transaction Layer. A reference applies the receive rules to each
TLP in order, and the pipeline must agree with it. Both arrangements of the
verdict, acting on NEXT_RCV_SEQ at the edge that ends stage 5 or registered
first with a bypass into the compare, are explored in one run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``dll_link``
     - 2,380,762
     - 11,073,008
     - 17 s
     - pass
   * - ``rx_pipeline``
     - 1,223,368
     - 25,674,184
     - 22 s
     - pass

``rx_pipeline`` with a two-entry ``align_buf`` also passed but took 520 s, so
the model keeps one entry. A deeper buffer changes only the gaps between beats,
which the source already chooses freely.

Each rule that the models decide was checked by breaking it in a scratch copy
and seeing a property fail. Every such counterexample is a bench test.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Test
     - Model change that fails
     - Stimulus and expected result
   * - B1
     - the receiver also accepts NEXT_RCV_SEQ - 1, or the verdict is
       registered without a bypass
     - seq N good, then the same TLP again, back to back and with gaps of 1
       and 2 cycles. The copy forwards no beat, ``tx_ack`` is raised at once
       with N, and NEXT_RCV_SEQ is N + 1.
   * - B2
     - verdict registered without a bypass
     - seq N and N + 1, both good and back to back, of one and two beats.
       Both are forwarded whole and NEXT_RCV_SEQ is N + 2.
   * - B3
     - bypass from the sequence match without the LCRC verdict
     - seq N with a bad LCRC, then N + 1 good, back to back. N + 1 is dropped,
       one Nak names N - 1, and NEXT_RCV_SEQ stays N. Then N bad followed by
       its good copy, which is forwarded and accepted.
   * - B4
     - drop select not held after the first beat
     - a two-beat duplicate and a two-beat TLP ahead. No beat of either
       leaves.
   * - B5
     - Nak decided from a stale NAK_SCHEDULED
     - two one-beat TLPs with bad LCRCs back to back. Exactly one Nak.
   * - B6
     - none, bench only (the clear is not needed for progress)
     - a bad TLP, its good replay, another bad TLP. Two Naks, because the
       accepted TLP clears NAK_SCHEDULED.
   * - B7
     - a nullified TLP advances NEXT_RCV_SEQ
     - a nullified TLP with seq N, then a good TLP with seq N. No Ack, Nak or
       error for the first, NEXT_RCV_SEQ advances once, and no Ack names N
       before the good TLP's last beat.
   * - B8
     - no Ack after a duplicate
     - TLPs N to N + 3 delivered, every Ack ignored, all four replayed. Each
       duplicate raises ``tx_ack`` naming N + 3 without waiting for
       ``ACK_TIMER``.
   * - B9
     - the Ack names NEXT_RCV_SEQ
     - after N is accepted and before N + 1 arrives, every Ack and Nak names
       N.
   * - B10
     - more than half the sequence space outstanding
     - with NEXT_RCV_SEQ = N, seq N - 2048 is a duplicate (Ack) and N + 2047
       out of sequence (Nak), once with N near 4095 so that the compare
       wraps.
   * - B11
     - none, bench only
     - a Malformed one-beat TLP with seq N back to back with a good N + 1. The
       first is accepted but not forwarded, and N + 1 is forwarded.

The models leave out link down and retraining, REPLAY_NUM rollover, flow
control, the length of either timer (each may expire at any time), more than 4
faults, and the 12-bit width. The pipeline model also leaves out the AckNak
timer, truncated TLPs, resets, TLPs longer than two beats, sequence distances
other than -1, 0 and +1, and the credit check. The credit check has the same
structure as the sequence check, with its own verdict bypass and the same
hazards as B1 and B3, and is covered by the bench alone.

Reference model and verification
--------------------------------

The specification and a Python reference model (``model/rx_model.py``) come
before the RTL. For each bench run the model generates the PHY lanes, the
grants, ``xb_ready`` and the APB accesses, and predicts the ``xb_`` beats, the
``tx_`` requests, the error messages and the register contents. ``make cases``
writes them to ``tests/cases``, where the bench reads them.

The self-checking top-level testbench (``tb/rx_strip_tb.sv``) is written from
this specification, apart from the RTL, and compares the strip against the
model. It has eight runs, which take about 34 s together against the 40 s
allowed. Each run drives all eight ports at once, with its own scenario on each
port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Ports and scenarios
   * - ``+test=basic``
     - Port 0 sends every TLP type with the STP token at each DW position and
       lengths of each residue modulo 4, and checks the latency bound. Port 1
       sends a granted posted write behind a blocked read, which must still
       meet the bound. Port 2 sends an Ack and three UpdateFCs back to back
       and DLLPs at every DW position. Port 3 stores and forwards interleaved
       one-beat TLPs with an unpaired beat in every class. Port 4 holds
       several grants at once and checks egress in arrival order. Port 5
       sends back-to-back 4k + 1 DW TLPs up to the credit limit, and port 6
       sustained 21-DW posted and completion traffic with the credits spent
       again. Port 7 sends a read behind a waiting posted write while the
       non-posted class already holds its grant.
   * - ``+test=dll``
     - Port 0 has LCRC failures after forwarding has started and before it
       starts, port 1 nullified TLPs cut through and stored, port 2
       duplicates at both ends of the duplicate range, and port 3 out of
       sequence TLPs with NAK_SCHEDULED. Port 4 has a nullified cut-through
       TLP and its replay with egress stalled. Port 5 has a stored nullified
       TLP in the last descriptor entry of its queue, whose number a longer
       TLP reuses after the discard, and then a failed stored TLP right behind
       a good one of each size. Port 6 has a short AckNak latency, and port 7
       random failures and replays under random grants and stalls. Later,
       port 4 has 48 delivered 5-DW writes replayed back to back, which take
       ``align_buf`` to about ten beats and must not be cut, and port 5 has a
       cut-through TLP with a bad LCRC stored behind its first beat while
       ``xb_ready`` is low, once for each nonzero end DW.
   * - ``+test=errors``
     - Port 0 sends Malformed TLPs of every kind and then a Receiver Overflow
       of non-posted header credits at a non-posted header CREDITS_RECEIVED of
       12, whose bit 2 is set. Port 1 has Receiver Overflows of header and of
       data credits, with a completion that takes exactly the last data credits
       and is accepted and one of a single DW behind it that overflows, port 2
       framing faults between and inside TLPs, and port 3 several errors in one
       TLP. Ports 4 to 7 exercise masks, severity, the first error pointer and
       header log, and a closed virtual bridge, and all eight meet on the
       message output. Ports 0, 2 and 3 then have TLPs cut short by an
       ordered-set block and by blocks with sync header 00 and 11, ten words
       in and with the STP token in DW3 and in DW2 of a block's last word,
       each replayed, while the bench checks the message order.
   * - ``+test=rxreset``
     - Port 3 has its rx reset inside a long TLP at eight word offsets while
       the other ports carry traffic.
   * - ``+test=resets``
     - Both resets before traffic, after one APB write, with a 12-cycle
       ``core_rst_n`` inside ``apb_rst_n``. The APB side forces its toggle
       back while the core is already out of reset, the write is cleared and
       not repeated, and a read started during ``apb_rst_n`` completes after
       it. Then ``apb_rst_n`` alone and ``core_rst_n`` alone in mid-traffic,
       each with an access in the first cycle after it. Port 6 goes down and
       retrains at NEXT_RCV_SEQ 57 while the others carry traffic, and port 5
       checks that a TLP complete just before link down still leaves.
   * - ``+test=apb``
     - Reset values, read-write fields with strobes, read-only fields,
       unmapped addresses, the virtual bridge enables under each upstream
       setting, and an access while only ``apb_rst_n`` has been released,
       which waits for the core.
   * - ``+test=workload``
     - The sustained workload, which prints the throughput figure and gives
       the activity for power. Port 2 carries the stream that the generator's
       seed 57 gives it, in which a stored posted TLP's last beat must leave
       from the word on the SRAM command register behind a parked word. Through
       the window every port must carry a beat in every cycle in which a fully
       received TLP waits, so the run fails where the figure would read below
       1000.
   * - ``+test=egress``
     - Order and commitments at the crossbar: a write waiting ungranted with
       63 to 128 discarded or departed TLPs between it and a read or a
       completion, a read arriving against a waiting completion, completions
       and one-beat reads stored with ``xb_ready`` low when a grant falls,
       one-cycle grants over partly stored TLPs and one-beat reads, and stored
       one-beat TLPs of all classes, alone and between TLPs of 2 to 6 beats,
       which must leave back to back once every class is granted. Then, with
       the same back-to-back check, a stored one-beat read whose word the next
       read completes just before its start (the next read timed 4 to 11
       cycles after the grant, one offset a port), and a completion that holds
       three beats when it is to start behind posted writes arriving back to
       back, so that SRAM writes and reads alternate. Then every port stores
       a TLP of one class and six of another behind it, and the second class
       is granted at every edge while the first class's grant toggles at every
       edge. From 12 cycles after the grants, every cycle in which a TLP of
       the second class waits fully received must carry a beat. Last, port p
       stores eight one-beat TLPs of class p mod 3, and its link goes down.
       The class is granted just before the link is up again, so that its
       TLPs leave back to back while the restart requests all three classes.

The tests B1 to B10 from the protocol model belong to the run ``dll`` and B11
to the run ``errors``.

The workload run prints ``FIGURE egress_beats_per_kcycle N``, the lowest port's
egress beats per 1,000 core cycles over a window of at least 2,000 cycles in
which every port has a backlog and is granted and ready, with a mix of TLPs
from one to 34 beats in all three classes, four in five of them 4k+1 DW long.
The goal is 1000. The monitor of every run fails an idle cycle inside a TLP
whose last word was captured 40 cycles or more before, a second TLP of a class
behind the TLP in flight after the class's grant falls, a first beat later than
2 cycles after the grant's last edge unless it follows the TLP in flight, and a
port idle for more than 4 cycles while a class granted for longer, with no
grant fall in that time, has a stored eligible TLP waiting. Where a case asks
for it, an idle cycle while a fully received TLP waits also fails. The
monitor also fails an UpdateFC later than the turns among classes allow. A
good TLP with data is owed a request of its class 3 to 5 cycles after its last
beat reaches ``xb_``, when the egress stage did not stall in the three cycles
before. After a core reset or a link down, the other two classes are owed a
request within two cycles of the first.

Besides the sign-off command, the project's own scripts check the capture-flop
skew and the cut-through latency on all eight placed instances, the ``rx_clk``
and ``core_clk`` insertion delay and skew, the SLVT share (at most 28% of
cells), flat timing of the whole strip, scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, and
the floorplan in CI.

RTL freeze
~~~~~~~~~~

The RTL under rtl/ was frozen at commit a3853c1. At that point the bench passed
from a zero start, from random starts and from all ones, the partition's
synthesized and final netlists passed it from the same starts, and the final
netlist matched the RTL register by register (signoff rx_port, run record
*Partition second pass*). Coverage is 100% of lines and branches at both levels.
Since then, every change to the RTL has a reason from a report, a review row or
a failing test, named in its commit, and each is followed by a run of both
levels.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` compiles the strip in Icarus Verilog with its own driver
(``tb/xcheck_tb.sv``) and the SRAM model of the bench. Every input is defined
from time zero and every clock runs. All resets are held for 60 core cycles
(six ``apb_clk`` cycles) and released together. The driver then replays the
PHY words of the bench run ``basic`` on all eight ports with every grant and
``xb_ready`` high, and makes five APB transfers, one of them to an unmapped
address. From core cycle 40, still in reset, until 800 cycles after the
release, none of the following may be X or Z at a falling edge of
``core_clk``:

- ``xb_valid``, ``xb_sop``, ``xb_eop``, ``xb_nullify`` and ``xb_req`` of every
  port
- ``tx_ack``, ``tx_nak``, ``tx_fc_valid``, ``tx_dllp0_valid`` and
  ``tx_dllp1_valid`` of every port
- ``xb_msg_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``

Data outputs are checked only with their valid: ``xb_class`` and ``xb_data``
with ``xb_valid`` (on a last beat only the DW up to ``xb_end_dw``, and not at
all when it is nullified), ``xb_end_dw`` with ``xb_eop``, ``tx_ack_seq``, the
UpdateFC fields, the DLLP data, the message fields, and ``apb_prdata`` with
``apb_pready``. ``make xcheck-cases`` runs the same driver with ``apb_rst_n``
left undriven and passes only when that run reports an unknown output.

RTL simulation takes the else branch of an ``if`` whose condition is unknown,
so a synchronized reset that stays X looks released. With ``rx_rst_n_3`` left
undriven the check therefore passes, and only a gate-level run can show that
fault.

Icarus Verilog 13 takes no packed-array parameter and no variable select of an
element of a multi-dimensional packed array, so those declarations in
``lcrc_check``, ``buf_ctrl`` and ``tlp_decode`` are written flat, which Yosys
proves equivalent to the packed form.

Estimates
---------

Every figure that rests on the SRAM (power, IR drop, and timing at the SRAM
pins) uses the abstract ``fakeram7_256x256`` model and its assumed 6 mW, and is
an estimate.
