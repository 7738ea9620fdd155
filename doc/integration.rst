Celosia-TLRX integration notes
==============================

The strip
---------

Celosia-TLRX is the receive side of eight x4 ports of a PCIe Gen5 switch, and
the switch carries four such strips, one per SerDes quadrant. Each port takes
four lanes from its PHY on a forwarded clock, checks the TLPs at the Data Link
and Transaction Layers, and hands them to the crossbar at one 128-bit beat per
core cycle. A TLP leaves by cut-through when its class holds a grant and is
stored in the SRAM of the port otherwise. The strip is built in ASAP7 at a
core clock of 1.0 GHz as two levels. The partition ``rx_port`` is hardened
once and placed eight times (``u_port_0`` to ``u_port_7``, port 0 at the north
end). The top ``rx_strip`` holds the partitions, eight ``fakeram7_256x256``
macros (one per port), the buffer control and egress stage of each port,
error-message aggregation and the APB4 register port. Ports and registers are
given in the interface specification. A port starts a TLP only on a grant that
is high for two cycles or more, since it chooses the TLP at least one cycle
before the start (Interface specification, Requests and grants).

Outline and origin
~~~~~~~~~~~~~~~~~~

The strip is 153 um wide and 976.16 um tall (6.38:1, 149,352 um2), with the
origin at its south-west corner. Each port has a slot of 119.02 um, counted
from port 0 at the north. The regions that the chip sees are listed below
(specification, Floorplan).

==================  ===================  =====================================  ==========================================
Region              x (um)               y (um)                                 Contents
==================  ===================  =====================================  ==========================================
north cap           0 to 153             952.16 to 976.16                       clock muxes, APB bridge, reset
                                                                                synchronizers, north pins
partition, port p   0 to 75.600          837.12 - 119.02p to 952.14 - 119.02p   ``rx_port`` (75.600 x 115.02 um) with a
                                                                                4 um channel below it
top channel         76.600 to 117.984    0 to 952.16                            buffer control and egress stage of each
                                                                                port, ``core_clk`` trunk
SRAM, port p        117.984 to 151.234   852.62 - 119.02p to 936.62 - 119.02p   ``fakeram7_256x256`` (33.25 x 84 um) in
                                                                                R0, pins facing west
==================  ===================  =====================================  ==========================================

Layers
~~~~~~

- The top routes signals up to M7, and its clock nets use M5 to M7.
- M8 and M9 carry power, and the supply pins of the strip are on M9.
- The partitions route on M1 to M6 and have their supply pins on M6, where
  the top grid joins them. Their signal pins are on M4 (partition flow
  settings).
- The SRAM blocks M1 to M4. The egress and transmitter buses cross the SRAM
  column on M6 and stay within the slot of their port.

Pins
----

The pins are placed by script, and the group of each port stands at the
height of its slot (specification, Floorplan, Pins). The west pins lie on M4,
on the partition's own pins, the east pins on M6, which is the horizontal
layer free over the SRAMs, and the north pins on M5.

=================  =========  ==============================================================
Edge               Count      Pins
=================  =========  ==============================================================
west, per port     147        ``phy_data_p`` (128), ``phy_valid_p`` and ``phy_block_start_p``
                              (4 each), ``phy_sync_hdr_p`` (8), ``rx_clk_p``,
                              ``rx_rst_n_p`` and ``phy_link_up_p``, on the 115.02 um of
                              the partition with ``rx_clk_p`` in the middle
east, per port     278        egress 137 (``xb_data_p``, its flags and ``xb_ready_p``),
                              requests and grants 6, transmitter requests 37, and two DLLP
                              slots of 49, within the slot of the port
east, shared       7          ``xb_msg_valid``, ``xb_msg_sev``, ``xb_msg_port`` and
                              ``xb_msg_ready``, at the height of port 0
north              about 110  APB 88, and clocks, resets and scan 23
=================  =========  ==============================================================

The PHY pins are wired straight to the pins of their partition, with no top
logic between them (top flow settings).

Power
-----

The top grid carries VDD and VSS straps on M8 and M9, sized for the SRAM
column. M9 has a strap of each rail every 10 um. The specification gives no
pitch for the M8 straps. The partitions take their supply from the top grid
on their M6 pins.

The IR-drop limit of 3% per rail is split between the levels, because their
drops add, and is judged at the typical supply of 0.7 V.

==========  =======  ========  ===============================================
Level       Share    At 0.7 V  Last measured
==========  =======  ========  ===============================================
partition   0.75%    5.25 mV   0.30% on the 78.138 x 115.02 um outline
                               (sign-off, run record *Clean rebuild of
                               both levels*)
top         2.25%    15.75 mV  1.62% VDD, 1.07% VSS on the routed strip
                               (sign-off, run record *Clean rebuild of
                               both levels*)
==========  =======  ========  ===============================================

These figures assume the chip's bumps on a regular array of a 50 um pitch for
each rail, which runs on across the strip's edges. Each bump whose centre lies
inside the outline feeds the M9 straps of its rail under its 16 um pad at three
points 7 um apart, and the top is fed only there. The VDD bumps stand at x = 25,
75 and 125 um and every 50 um from y = 25 um, and the VSS bumps half a pitch away
in both directions, at x = 50, 100 and 150 um from y = 50 um; the column at
x = 150 um stands over the east edge and feeds the VSS straps over the SRAM
column. Without that column, VSS reads 2.39% at the SRAM of port 7 on the routed
strip, against 1.06% with it, and VDD 1.61% either way (run record *Trunk on M7
and the routed top's ECO*). Fed at one point per bump, the grid reads up to 3.6%
at the top, which is why the whole pad must connect to the straps. A bump map
that differs from this needs the top's drop read again.

Each SRAM is assumed to draw 6 mW, about 2.15 W/mm2 over its outline, which
makes the SRAM column the densest load of the strip. One partition draws
11.14 mW in the sign-off workload, and the whole strip 207.9 mW with the
SRAMs at their assumed 6 mW (sign-off of each level, run record *Clean rebuild
of both levels*).

Clocks
------

The core clock (``core_clk``) runs at 1.0 GHz. Each port has a receive
clock (``rx_clk_p``), forwarded by its PHY at 1.0 GHz with up to 0.5% SSC
down-spread and asynchronous to ``core_clk`` and to the other ports.
``apb_clk`` and ``scan_clk`` run at 100 MHz, ``scan_clk`` in shift mode only.
Setup uncertainty is 30 ps and hold uncertainty 10 ps for all clocks in both
modes.

core_clk
~~~~~~~~

``core_clk`` enters on the north edge above the top channel. Its test mux
(an SLVT AO22, since the kit has no MUX2) sits at the pin and drives one
BUFx16f_SL root buffer. The root drives a balanced binary trunk down the top
channel on M7, at five times the minimum width and twice the spacing, with
BUFx16f_SL at the branching points, BUFx12f_SL repeaters at most 200 um apart
and a BUFx24_SL at each port's tap. Every tap is 902.7 um of wire from the
root. A tap drives a BUFx16f_SL beside the partition's ``core_clk`` pin, the
port's leaf and gate trees in the top channel and the SRAM's clock. Port 0's
tap also clocks the north cap. Once the trees are built, delay buffers from
each tap bring the mean arrival of every leaf to that of the latest one, and
the partition's pin is delayed until it leads the top's registers by the
partition's own mean insertion. The budget counts at SS with the 5% late
derate, from the pin to the latest register (specification, Clocking).

=====================================================  ========  ==============
Stage                                                  Budget    Measured
=====================================================  ========  ==============
pin, test mux and root buffer                          45 ps     51.0 ps
trunk, 902.7 um with repeaters                         330 ps    333.2 to 339.5 ps
tap buffers                                            30 ps     24.7 to 28.0 ps
branch, partition or top leaf, to the latest register  180 ps    175.7 to 176.3 ps
sum, against the limit of 595 ps                       585 ps    593.7 ps
=====================================================  ========  ==============

The measured column is the routed, extracted strip read flat at SS, with the
latest register in partition 1 (run record *Clean rebuild of both
levels*). The root stage and the trunk miss their shares by 6.0 ps and up
to 9.5 ps, and the taps and branches take it back, so the insertion meets
595 ps with 1.3 ps to spare. The trunk runs on M7 at its wide rule, since the
top's clock nets that clock no register route on M6 and M7 alone. Skew is taken
over all ``core_clk`` sinks with the SRAM clock pins included, against the limit
of 100 ps, and measures 94.7 ps: the SRAM clock pins, balanced 10 ps ahead of
the registers that write them, arrive first (499.0 to 507.2 ps) and the partitions'
registers last (593.7 ps). The top's own registers end at 573.7 ps.

The ``core_clk`` budgets of the strip's ports count from the mean arrival of
``core_clk`` at its registers, not from the pin. The chip's clock tree must
therefore balance the registers that talk to the strip against that mean
insertion, which the sign-off command computes for each mode and corner from the
routed strip. The registers on port paths (``xb_``, ``tx_``,
``apb_p``) lie within 30 ps of the mean. The ``apb_p`` budgets count in the
same way from the mean ``apb_clk`` arrival.

rx_clk
~~~~~~

Each ``rx_clk_p`` enters on the west edge in the middle of the lane pins of
its port. Its test mux stands inside the partition beside the pin, and the
capture flops hang on a branch of the mux with at most two buffer levels. The
PHY launches data on the rising edge, the data is valid at the pins of the
strip from 80 ps to 450 ps after that edge, and it is captured on the next
rising edge. Any skew between ``rx_clk_p`` and its data on the chip's wiring
from the PHY comes out of this window.

=======================================================  =======  ==============
Figure                                                   Limit    Measured
=======================================================  =======  ==============
``rx_clk`` insertion, test mux included                  350 ps   199.6 ps
``rx_clk`` skew                                          80 ps    70.5 ps
capture spread (data delay less clock latency), a lane   40 ps    4.3 ps at SS, 3.3 ps at FF
capture spread over the four lanes of a port             60 ps    5.3 ps at SS, 4.6 ps at FF
=======================================================  =======  ==============

The figures are the worst port of the routed strip read flat, and every port
meets its limits (run record *Clean rebuild of both levels*).

apb_clk and scan_clk
~~~~~~~~~~~~~~~~~~~~

Both enter on the north edge. ``apb_clk`` clocks only the APB side of
``apb_bridge`` in the north cap, which crosses to ``core_clk`` by a toggle
handshake. In shift mode ``scan_mode`` puts ``scan_clk`` on the ``core_clk``
root in the north cap, on the ``rx_clk`` mux in each partition and on the
``apb_clk`` root.

Resets
------

Each reset is asynchronous at its pin, passes a synchronizer and is
synchronous inside. It must be held low for at least 4 cycles of its clock,
and that clock must run during the reset and for 20 cycles after it. At
power-up ``core_rst_n`` and ``apb_rst_n`` are asserted together. No port
accepts a transfer while the logic behind it is in reset (specification,
Resets). A reset reaches its flops two edges of its clock after it falls, so
until then the outputs keep the state from before the reset, which at power-up
is undefined: the APB requester starts no transfer before ``apb_rst_n`` has
been low for 4 ``apb_clk`` cycles after power-up (interface specification,
Where requests meet), and the crossbar and transmit side read no output in the
first 4 ``core_clk`` cycles of the power-up reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Alone
     - Effect
     - Transfers accepted again
   * - ``rx_rst_n_p``
     - Resets the capture logic of port p and stops its FIFO writes. A TLP in
       progress is discarded, or ends with ``xb_nullify`` when its egress has
       begun. Data Link state, credits, stored TLPs and AER registers are
       kept, and the other ports are not affected.
     - PHY words are written again at most 12 ``rx_clk`` cycles after
       ``rx_rst_n_p`` rises and 20 after it falls, whichever is later.
       Parsing restarts at the first data block after an ordered-set block.
   * - ``core_rst_n``
     - Resets the ``core_clk`` flops of the top and the partitions and holds
       the FIFOs in reset. ``xb_valid``, ``xb_req``, ``xb_msg_valid`` and the
       ``tx_`` requests are low, and ``xb_ready``, ``xb_gnt`` and
       ``xb_msg_ready`` are ignored. PREADY is held low, and a transfer
       waiting for the core ends with PSLVERR.
     - All ports are out of reset within 16 core cycles after ``core_rst_n``
       rises, and their FIFOs accept words within 20 ``rx_clk`` cycles. An
       APB transfer started during the reset waits with PREADY low and then
       completes normally.
   * - ``apb_rst_n``
     - Resets the APB side of the bridge alone. An access already handed to
       the core is performed at most once and its answer is dropped.
     - Once ``apb_rst_n`` has passed its synchronizer and the two toggles of
       the bridge agree.

Link down is not a reset, but it restarts the Data Link state of its port
(specification, Link down). Once low, ``phy_link_up_p`` must stay low for at
least 32 ``core_clk`` cycles. The port cuts the TLP in progress, waits 24 cycles
for the TLPs ahead of the cut to take their verdicts, and only then clears the
sequence and credit state. A pulse shorter than that wait lets the link come back
while the clear is pending. In a bench run with a scratch stimulus of 4 words low,
one TLP was counted after the clear, the port then offered 9 header credits
for its 8 entries, and it accepted sequence 0 twice. Retraining after a real link
down takes microseconds, so a legal PHY never produces such a pulse.

Scan
----

All flops are ``SDFHx1`` scan flops. The strip has eight chains, from
``scan_in[p]`` to ``scan_out[p]``, shifted by ``scan_clk`` at 100 MHz (10 ns).
``scan_mode`` is static. At 1 it puts ``scan_clk`` on the roots through the
test muxes and enables the clock gates of the top through their test enables.
``scan_en`` selects the scan input of each flop and must be 1 on each shift
edge, because the shift constraints drop the hold check on D pins that capture
only while it is 0. In functional mode both are 0 and ``scan_clk`` is held
low.

While the strip shifts, its functional outputs (``xb_``, ``tx_`` and
``apb_p``) toggle with the pattern data of the chain flops that drive them.
The shift constraints of the strip do not time these outputs, which is safe
only under one condition: every block that receives ``xb_``, ``tx_`` or
``apb_p`` outputs must hold its scan enable at 1 for the whole shift, so that
none of its flops captures them. A receiving block that captures from these
pins while the strip shifts needs them timed again in the chip's shift
analysis. ``scan_in[p]`` and ``scan_out[p]`` stay timed against ``scan_clk``.

The same holds for the ``xb_`` and ``apb_p`` inputs: the blocks that drive them
shift their own chains at the same time, and every scan flop of the strip that
they reach loads its scan input while ``scan_en`` is 1. The shift constraints
therefore do not time the paths from these inputs to the scan flops' D pins, and
``make check-shift-exceptions`` proves on the final database that each pin of
that exception is the D pin of a scan flop whose scan enable the shift
constraints hold at 1. Their paths to every other pin stay timed.

A chain that passes from one clock tree to another does so through a
``DLLx1`` lockup latch, clocked from the same net as the flop ahead of it and
transparent while that clock is low. The next flop takes the bit half a shift
cycle after launch, which makes skew between the trees harmless up to 5 ns,
and the latch adds no shift cycle. ``SDFHx1`` has only QN, and a chain's
output is its input delayed by its flop count, inverted when that count is
odd.

=====  ==========================================================================
Chain  Order from ``scan_in`` to ``scan_out``
=====  ==========================================================================
p      chain 0 of partition p (its ``rx_clk`` flops, ending on a lockup latch),
       its chain 1 (its ``core_clk`` flops, ending on a lockup latch), then the
       ``core_clk`` flops of the top in the slot of port p
0      the chains of partition 0, the ``apb_clk`` flops, a lockup latch, the
       ``core_clk`` flops of port 0's slot, a lockup latch and the ``core_clk``
       flops of the north cap
=====  ==========================================================================

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Latches
   * - 0
     - 11,947 (7,054 in ``u_port_0``, 91 on ``apb_clk``, 3,639 in port 0's
       slot and 1,163 in the north cap)
     - 4
   * - 1 to 7
     - 11,077 to 11,282 (7,054 in the partition, the rest in the slot)
     - 2

Each partition holds 1,311 flops on ``rx_clk`` and 5,743 on ``core_clk``.
Every chain ends on a ``core_clk`` flop at the mean arrival, with no lockup
latch at ``scan_out``, so ``scan_out[p]`` is launched on the rising edge of
``scan_clk``. The longest chain sets the shift of one pattern at 11,947
cycles, about 120 us at 100 MHz (specification, Test). A pattern shifts
intact through all eight chains of the strip in simulation, over 12,075
cycles (run record *Top stitch, clock tree and north cap*).

Timing views and constraints
----------------------------

``make handoff`` writes the hand-off set into build/handoff from the final
databases of both levels, with a manifest (MANIFEST.txt) that names the command
and commit behind each file, and reads each view back once: the GDS against
the DEF, the LEF and Liberty in OpenROAD and OpenSTA, and a session of each
level built from the hand-off netlist, SPEF and SDC against the sign-off's
worst slack within 2 ps. On the databases of the run record *Clean rebuild of both
levels* the hand-off views gave the sign-off's worst slack exactly at SS for
both levels, and within 0.21 ps (partition) and 0.46 ps (strip) for setup at FF,
with hold at FF exact. The strip's SPEF has no net for the 1,176 PHY, ``rx_clk``
and ``rx_rst_n`` ports, since each is drawn on its partition's pin with no wire;
the read-back counts them apart, and ``make check-phy-ports`` proves the shapes.

.. list-table::
   :header-rows: 1

   * - File
     - Constraints
   * - ``rx_strip.gds``, ``rx_port.gds``
     - none. The strip's GDS holds the partitions' layout merged in, and each
       SRAM as an empty cell of its name, since the kit's ``fakeram7_256x256``
       has an abstract and no layout; the chip merges the SRAM's layout.
   * - ``rx_strip.lef``, ``rx_port.lef``
     - none
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - functional constraints of the level, one corner per session
   * - ``LEVEL.v``
     - functional and shift constraints of the level
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - as the netlist. The three are identical, since the kit has one set of
       extraction rules.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints as the flow reads them, with the PHY timing written
       out against the pins

The partition has one set of Liberty models for each mode, written from its
routed database and extracted parasitics without driving cells. Each mode's
models go with the constraints of that mode at the strip:

- ``rx_port_SS.lib``, ``rx_port_TT.lib`` and ``rx_port_FF.lib`` with the
  functional constraints, together with the LEF abstract;
- ``rx_port_shift_SS.lib``, ``rx_port_shift_TT.lib`` and
  ``rx_port_shift_FF.lib`` with the shift constraints.

The shift models are written from the partition's shift constraints, so they
leave out the paths that its shift exceptions remove. Their arcs refer to the
``scan_clk`` pin for the flops behind the ``rx_clk`` test mux (chain 0 and the
PHY capture flops) and to the ``core_clk`` pin for the rest, which the
``core_clk`` test mux of the strip drives from ``scan_clk`` while shifting.
Both sets name the cell ``rx_port``, and a session reads the set of its own
mode alone. The shift models are built by ``make shift-views-rx_port``. They
are not yet read by the top's flow, and the sign-off of the strip takes one
Liberty set for a macro in every mode, so it times shift mode on the
functional models.

A flat shift session reads the partitions as netlists with SPEF instead. The
shift exceptions of the partition (the synchronizer first stages and the FIFO
read register) must then be applied under each instance, because the shift
constraints of the strip name only the APB bridge. Without them the last flat
session read -470.6 ps of hold at SS on the synchronizer D pins (run record
*Own checks with the top at global route*). The SDC files take
``at_mean_arrival`` from the SDC library of the sign-off command, which sets
the reference of each budget at the mean arrival of its clock.

The functional constraints of the strip give these port budgets.

=================================================  ========  ==================  ================================
Ports                                              Clock     Budget              Counted from
=================================================  ========  ==================  ================================
``phy_*_p``                                        rx_clk_p  valid 80 to 450 ps  the ``rx_clk_p`` edge at the pin
``xb_`` and ``xb_msg_`` outputs                    core_clk  out 400 ps          mean ``core_clk`` arrival
``xb_ready_p``, ``xb_gnt_p`` and ``xb_msg_ready``  core_clk  in 450 ps           mean ``core_clk`` arrival
``tx_*_p``                                         core_clk  out 550 ps          mean ``core_clk`` arrival
``apb_p*``                                         apb_clk   in and out 4.5 ns   mean ``apb_clk`` arrival
=================================================  ========  ==================  ================================

The shift constraints time ``scan_in``, ``scan_out`` and the data inputs at
5 ns against the mean ``scan_clk`` arrival, leave the functional outputs
untimed (see Scan), hold ``core_clk``, ``apb_clk`` and the ``rx_clk_p`` pins
low and the ``rx_rst_n_p`` pins high. Both modes apply 5% OCV, a
BUFx4_ASAP7_75t_R driver on the inputs and 10 fF on the outputs. In
functional mode the crossings between ``apb_clk``, ``core_clk`` and each
``rx_clk_p`` are bounded to 1 ns without a hold check, as are the reset
inputs in both modes.

Estimates
---------

The SRAM has only the abstract ``fakeram7_256x256`` model with a typical view,
and the constraints of the strip derate its delays by 10% each way in both
modes. The following figures rest on it and are estimates:

- the SRAM power of 6 mW each and its density of about 2.15 W/mm2
- the IR drop of the top against its 2.25% share, and the sizing of the M8
  and M9 straps over the SRAM column
- setup and hold at the SRAM pins at SS and FF, with the 50 ps of setup at
  the far side of the channel, the 50 ps of hold at the SRAM inputs and the
  delay cells that meet that hold at FF
- the SRAM clock lead of 10 ps at SS, and with it the ``core_clk`` skew,
  which counts the SRAM clock pins (94.7 ps on the rebuilt strip)
- the setup and hold figures of the top, which include the SRAM paths
  (func: setup +7.8 ps at SS, +174.3 ps at TT, +246.3 ps at FF; hold +19.2 ps at SS, +13.0 ps at TT, +1.0 ps at FF; shift: setup +949.4 ps at SS, hold +1.0 ps at FF, run record *Clean rebuild of both levels*), and the Liberty
  models of the strip
