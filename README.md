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

The strip after routing, 153 x 976.16 um (north at the top; the route of the record
*Leaf buffers for the cut gate copies and the trunk's layers*): the eight partitions on the west edge, the top channel in the middle and the
SRAM column on the east edge, with cells coloured by threshold voltage and the M5 to
M7 wiring over them (scripts/layout_picture.py on its final stage).

The design is **not signed off**. The partition ends **SIGNOFF PASS**. The top was
rebuilt from its global route with the cut clock-gate copies hung on copies of their
leaf buffer, the copies still over 30 um given the larger gate, and every net routed
in full after the repairs so that the core_clk trunk stays on M6 and M7 (record
*Leaf buffers for the cut gate copies and the trunk's layers*). It routed with 0 violations in 36 min and meets setup and hold in func mode at
every corner (setup +7.8 ps at SS, hold +1.0 ps at FF), core_clk insertion
(593.7 ps) and skew (94.7 ps), the clock slew limit (52.3 ps at TT) and every own
check. Its sign-off run ended SIGNOFF FAIL with 23 items passed: hold in shift mode
at FF misses by 0.556 ps at one endpoint, the final netlist's simulation fails three
tests from one random start (seed3), and the clocks item failed only on the pending
row that it no longer needs, since removed. Every miss stands in signoff/pending,
and the fixes are listed under Open.

## Targets

Figures are from the runs named, on the RTL of commit a3853c1 (frozen). The partition
was rebuilt from an empty build folder by `make signoff PERIOD=1 THREADS=14` (commit
eac072f; record *Repair margins at the partition pins and the ECO's allocator*). The
top was rebuilt from its global route by `make THREADS=14 global-route-rx_strip` and
`make signoff PERIOD=2 THREADS=14` (both at commit 7113f19), with its sign-off and the
own checks (`make checks CHECK_STAGE=final`) in that second period (record *Leaf buffers for the cut gate copies and the trunk's layers*). Timing is at SS with 5%
OCV and 30 ps uncertainty, on extracted parasitics. The flat checks read every
partition under the top from the netlists and SPEF of both levels.

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput per port | 1000 beats per 1000 cycles | 1000 | signoff rx_port and rx_strip, bench |
| cut-through latency, FIFO read to egress pins | 9 cycles | 8 on every port, every stage meets setup at SS | scripts/check_cut_through.tcl |
| partition setup and hold | 0 ps | setup +29.5 ps at SS, hold +3.3 ps at FF | signoff rx_port |
| top setup and hold | 0 ps | func: setup met at every corner (+7.8 ps at SS), hold +19.2 ps at SS, +13.0 ps at TT, +1.0 ps at FF; shift: hold **-0.556 ps** at FF at 1 of 72,212 endpoints (input `xb_ready_2` to `u_egress_2.out_tag[2]`) | signoff rx_strip (slack), flow/report.tcl |
| flat timing of the strip | 0 ps | func SS setup +3.0 ps, hold +19.2 ps; func FF setup +232.2 ps, hold +1.0 ps; shift SS and FF setup and hold met (hold +31.4 and +6.5 ps); SRAM output hold +135.1 ps at FF | scripts/check_flat_timing.tcl |
| capture-flop skew | 40 ps a lane, 60 ps a port | 4.3 ps and 5.3 ps at SS, 3.3 ps and 4.6 ps at FF | scripts/check_capture_skew.tcl |
| PHY ports on the partitions' pins | joined with no wire, one buffer behind each | 1,176 of 1,176 joined, 1,176 buffered (rx_clk: its test mux) | scripts/check_phy_ports.tcl |
| rx_clk insertion and skew | 350 ps, 80 ps | 199.6 ps, 70.5 ps | scripts/check_clock_insertion.tcl |
| core_clk insertion and skew | 595 ps, 100 ps | 593.7 ps (partition 1), 94.7 ps with the SRAM clock pins (earliest 499.0 ps); the top's registers end at 573.7 ps | scripts/check_clock_insertion.tcl |
| SLVT share | at most 28% of cells | 3.5% of the partition, 4.5% of the top, 3.8% in all | scripts/check_cells.tcl |
| static IR drop | 0.75% in a partition, 2.25% at the top | 0.30% in the partition; top 1.61% VDD and 1.06% VSS (earlier routed strip, same grid and cells) | signoff rx_port; signoff rx_strip --only ir |
| partition utilization | 58% | 57.1% routed, within the check's one point | scripts/check_cells.tcl |
| partition die area | 8,900 to 9,700 um2 | 8,987 um2 | signoff rx_port |
| strip outline | at most 165,000 um2, at least 6:1 | 149,352 um2, 6.38:1 (153 x 976.16 um) | make check-floorplan-rx_strip |
| partition cells | about 24,000 | 25,433 synthesized, 30,305 routed | signoff rx_port, scripts/check_cells.tcl |
| top's own cells | about 92,000; limit 184,000 synthesized | 91,874 synthesized, 111,412 routed | signoff rx_strip (size), scripts/check_cells.tcl |
| top's shift-path hold buffers | below 2% of the top's instances | **5,091**, 4.57% of 111,428 at global route, with the wide gate copies cut after the tree and 619 given the larger gate | make hold-buffers (scripts/count_hold_buffers.tcl) |
| scan shift through every chain | every chain | 2 of 2 partition chains, 8 of 8 strip chains (11,077 to 11,947 flops, 12,075 cycles) | make scan-shift-rx_port, make scan-shift-rx_strip |
| shift-mode exceptions on register pins | each proved | 2 of 2 in the partition's shift constraints, 3 of 3 in the strip's: every pin a scan flop's D with SE held at 1 | scripts/check_shift_exceptions.tcl |
| ECO on a routed database | routes clean | partition: 461 hold and 13 slew buffers, 884 nets rerouted, 0 router violations after the second session (42 min on 4 threads, 12.4 GB); top not run | make eco-rx_port |
| power | none | 11.14 mW a partition | signoff rx_port |
| DRC, LVS, routing | clean | partition clean; top routed with 0 violations, LVS 7 of 7, drc clean (the deck on 314 of 1,568 windows), routing rules clean | signoff rx_port, rx_strip |

Figures that rest on the SRAM's abstract `fakeram7_256x256` model, which has only a
typical view, are estimates: the SRAM power (6 mW each, assumed), the top's IR drop,
setup and hold at the SRAM pins, the SRAM clock lead and with it the core_clk skew,
and the top's setup and hold.

## Closed and open

Closed: the partition's sign-off, rebuilt twice from an empty build folder with the
same figures; the top's stitch, clock tree and global route without overflow; the
top's detailed route with 0 violations (36 min on 14 threads, 21.4 GB peak with
jemalloc); setup at every corner and hold in func mode at every corner, read by
sign-off and flat; core_clk insertion and skew; the clock and data slew limits at
every pin and corner; the cut-through stage; the SRAM output hold at FF
(+135.1 ps); scan shift at both levels; the proof of the shift-mode exceptions on
register pins; the ECO stage on the partition, which routes clean in a second
session; the top's IR drop; the hand-off views of the partition.

Open:

- The final netlist's gate-level simulation from the random start seed3 answers the
  first APB write with PSLVERR in the tests dll, errors and rxreset, which then
  fail; every other start, and the synthesized netlist from every start, pass. The
  cause is not yet found.
- Hold in shift mode at FF: -0.556 ps at one endpoint (input `xb_ready_2`), for
  the top's ECO stage, which is not yet in `make signoff`.
- core_clk margin: 1.3 ps to the 595 ps budget; the trunk (333.2 to 339.5 ps)
  and the root stage (51.0 ps) still miss their 330 ps and 45 ps shares.
- Shift-path hold buffers: 4.57% of the top's instances at global route against 2%
  (2.92% at the tree stage before the cut).
- The aspect-ratio goal reads a height and width that signoff 1.6d does not
  measure: a tool row, with `make check-floorplan-rx_strip` standing in (6.38:1).
- The ECO stage joins `make signoff` in a later rebuild, since the partition's
  final views feed every stage of the top; the top's ECO route (past 25 GB in its
  first session on an earlier route) was not run again.
- The PHY ports are drawn on the partitions' pins, since the partitions abut the
  west edge, so sign-off reads them with no buffer and no parasitics: tool rows in
  signoff/pending, with scripts/check_phy_ports.tcl standing in.
- With `DESC_ENTRIES` = 6 the workload shows single idle cycles inside stored TLPs,
  so the read rings of two plus two beats per class do not cover every mix of
  lengths at that size (planned size 8).
- The partition's timing model is optimistic by up to 77 ps for setup at its
  `reg_` and `core_rst_n` inputs and 19 ps for hold at its outputs
  (`make check-boundary-model`, earlier route); the top's repairs keep that error
  as margin.
- Sign-off notes the shift constraints' false paths on register pins (strip lines
  70, 73 and 74, partition lines 52 and 59) as in need of the project's proof:
  `make check-shift-exceptions` gives it on the final databases.
- Sign-off takes one Liberty set for a macro in every mode, so its shift-mode timing
  of the strip reads the partitions' functional models (tried on signoff 1.6d);
  the flat shift sessions stand in for the partitions' shift paths.
- A link-down pulse shorter than 32 core_clk cycles breaks the credit and sequence
  state (design review, R36); the interface notes rule it out.
- Four surviving mutants that no legal stimulus reaches, listed in the design review.
- Release 1.0 waits for a `make signoff` run that passes at both levels.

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
| `make bench`, `make cases` | the seven bench runs in Verilator; the cases from the reference model |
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
