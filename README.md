# Celosia-TLRX receive TLP strip

Celosia-TLRX is the receive side of eight x4 ports of a PCIe Gen5 switch, built in
ASAP7 at a 1.0 GHz core clock. Each port captures four lanes from its PHY, frames
and checks the TLPs (LCRC, sequence, Ack/Nak, flow control, AER) and hands them to
the crossbar at one 128-bit beat per core cycle, by cut-through when its class holds
a grant and through the port's 256x256 SRAM otherwise. The strip has two levels: the
partition `rx_port`, hardened once and placed eight times along the west edge, and
the top `rx_strip` with the per-port buffer control, the SRAM column on the east
edge, error-message aggregation and an APB4 register port.

<img src="runs/pictures/rx_strip_final.png" width="64" alt="rx_strip after routing">

The strip after routing, 153 x 976.16 um (north at the top): the eight partitions
on the west edge, the top channel in the middle and the SRAM column on the east
edge, with cells coloured by threshold voltage and the M5 to M7 wiring over them
(scripts/layout_picture.py on the final stage of the clean rebuild of commit
08fc8a6, record *Clean rebuild of both levels*; the picture came out byte for byte
the same as that of the earlier route of the record *Leaf buffers for the cut gate
copies and the trunk's layers*).

## State

The RTL at this commit holds the mends of the defects found after the last
layouts of the top (run records *RTL defects and the partition rebuilt on
them*, *Commitments, early starts and the start wait* and the records since),
and every bench run passes at both levels. A TLP starts when its first beat enters
the egress beat register, on its grant and with at most two TLPs in flight,
counting the take of a last beat at the same edge, so one-beat TLPs leave back
to back and the commitment after a grant falls holds. The read rings hold five
beats a half, each class reads by a deadline along the egress stream with
`ct_ctrl`'s next pick (`bc_next`), and a queued TLP starts on three beats when
its first read is sure. The workload reads 1000 beats per 1,000 cycles, the
goal, and so does every one of 80 seeds of the workload generator, with no
idle cycle (design review, R43). The deadlines add the held beats to
registered counts of the queued TLPs' beats. A class whose sent TLP was
dropped on a falling grant gives way to steadily granted classes until it
sends again, so a grant that toggles holds back no other class. A TLP cut
right after its STP token is Nak'd.

The partition is laid out and signed off on this RTL: **SIGNOFF PASS** (26
passed), setup +11.9 ps at SS and hold +10.9 ps at FF, on the database of the
scripted ECO stage, which its final stage reads (record *Give-way after a
drop, registered counts and the partition's ECO*). Its two chains shift and
its hand-off views were written and read back. The top's floorplan opens
each gap of the SRAM column to the top's cells for 18 um from the channel and
puts each port's east pins at the middle of its SRAM. On it the top's
placement meets setup with ideal clocks at every endpoint but `scan_out[7]`
(-69.9 ps), its clock tree ends at -3.5 ps with hold +9.2 ps, and its first
global route converges, with no overflow after 10 extra iterations (record
*The SRAM gaps opened to the top's cells, and the top's global route*). After
its repairs the global route reads -67.4 ps of setup and -3.6 ps of hold,
below the stage's slack floor of -20 ps, with 101 max-slew misses, most at
the `tx_` outputs, so no detailed route began. The top's detailed route,
sign-off, scan shift, own checks and hand-off views on this RTL are still to
run. The top's last finished layout, sign-off and
hand-off views are those of the clean rebuild of commit 08fc8a6 (record
*Clean rebuild of both levels*), where `rx_strip` read **SIGNOFF OPEN** on
the tool rows alone; its RTL is that of commit 6393480 and lacks the mends
of the records since *RTL defects and the partition rebuilt on them*, so a
strip built from those hand-off views has the defects that they mend. The
layout of record *Commitments, early starts and the start wait* on commit
0c32244 routed with 0 violations but missed setup at SS by 12.9 ps on one
path before any ECO.

**Release 1.0 is not yet cut.** It waits for the top's layout, sign-off and
hand-off views on this RTL, and for the open items below.

The partition's final stage reads the database of the scripted ECO stage
(`make eco-rx_port`), which repairs the routed database at a hold margin of
12 ps (flow/eco_margins.tcl). The top's ECO stage (`make eco-rx_strip`) is not
a step of the build or of CI, and its route has not yet ended on a top: its
first session's route grew to 25.3 GB at 40% of the first iteration (record
*Repair margins at the partition pins and the ECO's allocator*).

## Targets

The throughput is from this commit (make bench). The partition's figures and
the top's synthesized cells are from the run of record *Give-way after a drop,
registered counts and the partition's ECO* on this RTL (the partition's ECO
and sign-off at commit a740d6d), unless the row names another. The top's other figures
are from the clean rebuild of commit 08fc8a6 on earlier RTL, unless the row
names another. Timing is at SS with 5%
OCV and 30 ps uncertainty, on extracted parasitics. The flat checks read every
partition under the top from the netlists and SPEF of both levels.

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput per port | 1000 beats per 1000 cycles | 1000; 1000 on each of seeds 2 to 81 of the workload generator (scratch set, record *Reads by deadline and the take in the fetch state*) | make bench, run workload |
| cut-through latency, FIFO read to egress pins | 9 cycles | 8 on every port, every stage meets setup at SS | scripts/check_cut_through.tcl |
| partition setup and hold | 0 ps | setup +11.9 ps at SS, hold +10.9 ps at FF | signoff rx_port |
| top setup and hold | 0 ps | func: setup +7.8 ps at SS, +174.3 ps at TT, +246.3 ps at FF; hold +19.2 ps at SS, +13.0 ps at TT, +1.0 ps at FF; shift: setup +949.4 ps at SS, hold +1.0 ps at FF | signoff rx_strip (slack) |
| flat timing of the strip | 0 ps | func SS setup +3.0 ps, hold +19.2 ps; func FF setup +232.2 ps, hold +1.0 ps; shift SS setup +949.4 ps, hold +31.4 ps; shift FF setup +973.0 ps, hold +6.5 ps; SRAM output hold +135.1 ps at FF | scripts/check_flat_timing.tcl |
| capture-flop skew | 40 ps a lane, 60 ps a port | 4.3 ps and 5.3 ps at SS, 3.3 ps and 4.6 ps at FF, every port | scripts/check_capture_skew.tcl |
| PHY ports on the partitions' pins | joined with no wire, one buffer behind each | 1,176 of 1,176 joined, 1,176 buffered (rx_clk: its test mux) | scripts/check_phy_ports.tcl |
| rx_clk insertion and skew | 350 ps, 80 ps | 199.6 ps, 70.5 ps, every port | scripts/check_clock_insertion.tcl |
| core_clk insertion and skew | 595 ps, 100 ps | 593.7 ps (partition 1), 94.7 ps with the SRAM clock pins (earliest 499.0 ps); the top's registers end at 573.7 ps | scripts/check_clock_insertion.tcl |
| core_clk stages | root 45 ps, trunk 330 ps, tap 30 ps, branch 180 ps | root 51.0 ps and trunk 333.2 to 339.5 ps, **over their shares**; partitions' taps 24.7 to 28.0 ps and branches 175.7 to 176.3 ps (mean 158.6 to 159.1 ps); the top's leaves 66.6 to 137.3 ps behind taps of 33.2 to 87.1 ps with their balancing delay | scripts/check_clock_insertion.tcl |
| SLVT share | at most 28% of cells | 3.5% of the partition, 4.5% of the top, 3.8% in all | scripts/check_cells.tcl |
| static IR drop | 0.75% in a partition, 2.25% at the top | 0.37% VDD and 0.39% VSS in the partition; top (08fc8a6) 1.62% VDD and 1.07% VSS | signoff rx_port, rx_strip (ir) |
| partition utilization | 58% | 58.8% routed: 5,048.5 um2 of cells in 8,592.9 um2 of core (scripts/check_cells.tcl on the final database) | signoff rx_port, scripts/check_cells.tcl |
| partition die area | 8,400 to 9,700 um2 | 8,695.5 um2 (75.600 x 115.02 um) | signoff rx_port |
| strip outline | at most 165,000 um2, at least 6:1 | set for the next run: 149,352 um2, 6.38:1 (153 x 976.16 um), with a top channel of 41.38 um beside the 75.600 um partitions | make check-floorplan-rx_port |
| partition cells | about 24,000 | 25,353 synthesized | signoff rx_port |
| top's own cells | about 92,000; limit 184,000 synthesized | **157,864** synthesized on this RTL, over the plan for the read rings of five beats a half and the read deadlines with their registered counts (Specification, Outline); 123,156 instances at global route on commit 0c32244; 111,412 routed at 08fc8a6 | make synth-rx_strip, make hold-buffers, scripts/check_cells.tcl |
| top's shift-path hold buffers | below 2% of the top's instances | **5,121**, 4.16% of 123,156 at global route on commit 0c32244; functional 2,053 and SRAM inputs 32 | make hold-buffers (scripts/count_hold_buffers.tcl) |
| scan shift through every chain | every chain | 2 of 2 partition chains (1,311 and 5,718 flops); 8 of 8 strip chains (08fc8a6) (11,077 to 11,947 flops) | make scan-shift-rx_port, make scan-shift-rx_strip |
| shift-mode exceptions on register pins | each proved | 2 of 2 in the partition's shift constraints, 4 of 4 in the strip's (lines 70, 73, 74 and 85): every pin a scan flop's D with SE held at 1 | scripts/check_shift_exceptions.tcl |
| power | none | 10.51 mW a partition; 207.9 mW for the strip (08fc8a6) | signoff rx_port, rx_strip |
| DRC, LVS, routing | clean | partition clean; top (08fc8a6) routed with 0 violations, LVS 7 of 7, drc 3 of 3 (the deck on 314 of 1,568 windows), routing 6 of 6 | signoff rx_port, rx_strip |
| top's detailed route | fits the machine | 0 violations after 6 iterations, 2,129 s on 14 threads, 21.4 GB peak (jemalloc), alone on the machine | make signoff, step detail-route-rx_strip |

Figures that rest on the SRAM's abstract `fakeram7_256x256` model, which has only a
typical view, are estimates: the SRAM power (6 mW each, assumed), the top's IR drop,
setup and hold at the SRAM pins, the SRAM clock lead and with it the core_clk skew,
and the top's setup and hold.

## Closed and open

Closed on this RTL: every bench run and the throughput goal; coverage and
mutants at both levels in CI; the partition's layout through its scripted ECO,
sign-off (gate-level runs, power and IR drop among them), utilization, scan
shift and hand-off views.

Closed on the RTL before the mends (clean rebuild of commit 08fc8a6): the
partition's sign-off; the top's stitch, clock tree and global route
without overflow; the top's detailed route with 0 violations; setup and hold in
func and shift mode at every corner, read by sign-off and flat; core_clk insertion
and skew; the clock and data slew limits; the cut-through stage; the SRAM output
hold at FF; scan shift at both levels; the proof of the shift-mode exceptions on
register pins; the ECO stage on the partition, which routes clean in a second
session; the gate-level simulation of both netlists from every start; the
rebuild of both levels from a clean checkout; the hand-off views (`make handoff`).

Open:

- The top's layout on this RTL, with its sign-off, scan shift, own checks and
  hand-off views.
- The top's timing on this RTL (R43, R45): the paths from `xb_ready` through
  the start into the read counts, through the take into the fetch state and
  into the egress beat register's clock gate, and from the start queue into
  the read deadlines, each of which missed setup at the top's placement or
  clock tree on an earlier RTL, are restructured. On this floorplan the
  clock tree ends at -3.5 ps; at the global route setup reads -90.8 ps
  before its repairs and -67.4 ps after them (hold -3.6 ps, 101 max-slew
  misses, most at the `tx_` outputs), below the stage's slack floor of
  -20 ps. The failing paths are still to be read and mended.
- `scan_out[7]` misses setup by 69.9 ps at placement: port 7's chain ends at
  the south end of its slot, about 1,040 um from its pin on the north edge.
- Hold buffers at the top's clock tree rose from 3,649 to 6,688 on this
  floorplan.
- Tool rows (signoff/pending), tried again on signoff 1.6d on the clean rebuild of 08fc8a6: the PHY
  ports are drawn on the partitions' pins, since the partitions abut the west
  edge, so sign-off reads them with no buffer and no parasitics
  (scripts/check_phy_ports.tcl stands in); the aspect-ratio goal reads a height
  and width that the command does not measure at the strip
  (`make check-floorplan-rx_strip` stands in, 6.38:1).
- Shift-path hold buffers: 4.16% of the top's instances at global route against
  2%, missed by every stitch tried (signoff/pending lists the attempts).
- core_clk shares: the trunk (333.2 to 339.5 ps against 330 ps) and the root stage
  (51.0 ps against 45 ps) miss their shares on three routes, though the insertion
  (593.7 ps) meets 595 ps (signoff/pending).
- The top's ECO stage is not a step of the build, and its route has not yet
  ended on a top (above).
- Release 1.0 (State, above).
- Sign-off takes one Liberty set for a macro in every mode, so its shift-mode timing
  of the strip reads the partitions' functional models; the flat shift sessions
  stand in for the partitions' shift paths.
- The partition's timing model is optimistic by up to 77 ps for setup at its
  `reg_` and `core_rst_n` inputs and 19 ps for hold at its outputs
  (`make check-boundary-model`, earlier route); the top's repairs keep that error
  as margin.
- Weaknesses listed in the design review: a link-down pulse shorter than 32
  core_clk cycles breaks the credit and sequence state (R36), and an APB transfer
  begun in the first 4 apb_clk cycles of the power-up reset meets the bridge's
  undefined start-up state (R37); the interface specification rules both out.
  The APB retry at a core reset can perform an access twice (R39), the FIFO's
  read hold after a core reset is tested only without late synchronizer flops
  (R40), two bench cases rest on fixed clock and pipeline timing (R41), and no
  directed case reproduces the gap once reported inside a stored 33-beat TLP
  behind a long run of one-beat TLPs (R46).
- With `DESC_ENTRIES` = 6 the workload showed single idle cycles inside stored
  TLPs on an earlier RTL with read rings of two plus two beats per class; that
  size (planned size 8) was not run on this RTL.
- Four surviving mutants that no legal stimulus reaches, listed in the design review.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python
module, Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, the Debian package libjemalloc2 for the top's detailed route, and for
`make model` the Debian package rumur.

## Commands

The test command, which CI runs, is `make ci`. It runs `signoff run` with
`lock,design,bench,mutants,coverage` at both levels, the four-state simulation and
its failing case, the partition's flow through global placement with its design and
floorplan checks, the top's synthesis, and `signoff run --early` at both levels, and
ends with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make bench`, `make cases` | the eight bench runs in Verilator; the cases from the reference model |
| `make place-rx_port`, `make gds-rx_port`, `make abstract-rx_port` | the partition through placement, to GDS, and its abstract and timing views |
| `make global-route-rx_strip`, `make gds-rx_strip` | the top to global route, and on to GDS |
| `make signoff` | rebuilds both levels and runs `signoff run` at each and every own check, with each step's time and peak memory; `PERIOD=1` ends at the top's global route, `PERIOD=2` starts at its detailed route |
| `make checks`, `make check-cases` | the own target checks on the databases of `CHECK_STAGE` (default `final`), among them the proof of the shift-mode exceptions, and each on its broken case |
| `make handoff` | the hand-off views of both levels into build/handoff, each read back once, with MANIFEST.txt |
| `make eco-rx_port`, `make eco-rx_strip` | the scripted ECO on a routed database, routed again in a session of its own |
| `make hold-buffers LEVEL=... STAGE=...` | the hold buffers of one checkpoint by cause |
| `make check-boundary-model` | the partition's timing model against the flat session at its pins |
| `make scan-shift-rx_port`, `make scan-shift-rx_strip` | shifts a pattern through every chain in Verilator |
| `make xcheck`, `make model` | the four-state simulation; the Murphi models of the replay rules |
| `make picture LEVEL=... STAGE=...` | the layout picture of a checkpoint into runs/pictures |

The run table and records are in runs/, and the specification, interface
specification, design review and integration notes in doc/.
