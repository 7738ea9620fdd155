# Celosia-TLRX receive TLP strip

Celosia-TLRX is the receive side of eight x4 ports of a PCIe Gen5 switch, built in
ASAP7 at a 1.0 GHz core clock. Each port captures four lanes from its PHY, frames
and checks the TLPs (LCRC, sequence, Ack/Nak, flow control, AER) and hands them to
the crossbar at one 128-bit beat per core cycle, by cut-through when its class holds
a grant and through the port's 256x256 SRAM otherwise. The strip has two levels: the
partition `rx_port`, hardened once and placed eight times along the west edge, and
the top `rx_strip` with the per-port buffer control, the SRAM column on the east
edge, error-message aggregation and an APB4 register port.

<img src="runs/pictures/rx_strip_rebuilt.png" width="64" alt="rx_strip after routing">

The rebuilt strip after routing, 153 x 976.16 um (north at the top): the eight
partitions on the west edge, the top channel in the middle and the SRAM column on
the east edge, with cells coloured by threshold voltage and the M5 to M7 wiring over
them (scripts/layout_picture.py on its final stage).

The design is **not signed off**. The partition ends **SIGNOFF PASS**, rebuilt from
an empty build folder. The top was rebuilt with it (record *Rebuild with the shorter
SRAM lead and the hold cells*): routed with 0 violations in 1 h 13 min, core_clk
meets its insertion (589.1 ps against 595 ps) and now its skew (95.9 ps against
100 ps). The top misses setup at SS by 5.2 ps on one path into a partition's `reg_`
input and hold at FF by 3.8 ps on one scan input (the flow's report of each corner
alone); the ECO stage now passes its timing and repair on the routed top and stops
later, in OpenROAD's wire code. No full sign-off run of the rebuilt top has ended.
Every miss stands in signoff/pending, and the fixes are listed under Open.

## Targets

Figures are from the runs named, on the RTL of commit a3853c1 (frozen). Both levels
were rebuilt from an empty build folder by `make signoff PERIOD=1` and `PERIOD=2` with
`THREADS=14`, every stage on the files of commit 680b9a7 (record *Rebuild with the
shorter SRAM lead and the hold cells*); the own checks ran in that period
(`make checks CHECK_STAGE=final`). Rows marked *earlier route* keep the figures of
the record *Trunk on M7 and the routed top's ECO* until the rebuilt top's sign-off
has run. Timing is at SS with 5% OCV and 30 ps uncertainty, on extracted
parasitics. The flat checks read every partition under the top from the netlists
and SPEF of both levels.

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput per port | 1000 beats per 1000 cycles | 1000 | signoff rx_port and rx_strip, bench |
| cut-through latency, FIFO read to egress pins | 9 cycles | 8 on every port; the stage into `eg_data` misses setup on port 4 | scripts/check_cut_through.tcl |
| partition setup and hold | 0 ps | setup +29.5 ps at SS, hold +3.3 ps at FF | signoff rx_port |
| top setup and hold | 0 ps | setup **-5.2 ps** at SS (one path), hold +6.8 ps at SS, +0.8 ps at TT and **-3.8 ps** at FF, by the flow's report of each corner alone on the final stage; sign-off of this route not run yet | flow/report.tcl |
| flat timing of the strip | 0 ps | func SS setup **-52.1 ps** inside partition 3 (`u_aer.header_log`, from the top through the partition's `reg_` inputs) and -7.3 ps inside partition 7; func SS hold +6.8 ps, func FF setup +239.5 ps and hold **-3.8 ps**; shift sessions of this build not ended | scripts/check_flat_timing.tcl |
| capture-flop skew | 40 ps a lane, 60 ps a port | 4.3 ps and 5.3 ps at SS, 3.3 ps and 4.6 ps at FF | scripts/check_capture_skew.tcl |
| PHY ports on the partitions' pins | joined with no wire, one buffer behind each | 1,176 of 1,176 joined, 1,176 buffered (rx_clk: its test mux) | scripts/check_phy_ports.tcl |
| rx_clk insertion and skew | 350 ps, 80 ps | 199.6 ps, 70.5 ps | scripts/check_clock_insertion.tcl |
| core_clk insertion and skew | 595 ps, 100 ps | 589.1 ps, 95.9 ps with the SRAM clock pins (493.2 to 503.9 ps); root 51.7, trunk 326.7 to 334.4, tap 24.7 to 27.6, partition 175.7 to 176.2 ps to its latest register | scripts/check_clock_insertion.tcl |
| SLVT share | at most 28% of cells | 3.5% of the partition, 4.5% of the top, 3.8% in all | scripts/check_cells.tcl |
| static IR drop | 0.75% in a partition, 2.25% at the top | 0.30% in the partition; top 1.61% VDD and 1.06% VSS (earlier routed strip, same grid and cells) | signoff rx_port; signoff rx_strip --only ir |
| partition utilization | 58% | 57.1% routed, within the check's one point | scripts/check_cells.tcl |
| partition die area | 8,900 to 9,700 um2 | 8,987 um2 | signoff rx_port |
| strip outline | at most 165,000 um2, at least 6:1 | 149,352 um2, 6.38:1 (153 x 976.16 um) | make check-floorplan-rx_strip |
| partition cells | about 24,000 | 25,433 synthesized, 30,305 routed | signoff rx_port, scripts/check_cells.tcl |
| top's own cells | about 92,000; limit 184,000 synthesized | 91,890 synthesized, 107,673 routed | signoff rx_strip (earlier route), scripts/check_cells.tcl |
| top's shift-path hold buffers | below 2% of the top's instances | **3,094**, 2.87% of 107,689 at global route (besides 1,877 functional and 611 on SRAM inputs), all HB4xp67 | make hold-buffers |
| scan shift through every chain | every chain | 2 of 2 partition chains, 8 of 8 strip chains (11,077 to 11,947 flops, 12,075 cycles) | make scan-shift-rx_port, make scan-shift-rx_strip |
| power | none | 11.14 mW a partition | signoff rx_port |
| DRC, LVS, routing | clean | partition clean; top routed with 0 violations; LVS, antenna and routing clean on the earlier route; drc not run on the rebuilt route | signoff rx_port, rx_strip |

Figures that rest on the SRAM's abstract `fakeram7_256x256` model, which has only a
typical view, are estimates: the SRAM power (6 mW each, assumed), the top's IR drop,
setup and hold at the SRAM pins, the SRAM clock lead and with it the core_clk skew,
and the top's setup and hold.

## Closed and open

Closed: the partition's sign-off, rebuilt from an empty build folder with the same
figures; the top's stitch, clock tree and global route without overflow; the top's
detailed route with 0 violations (1 h 13 min on 14 threads, 21.1 GB peak with
jemalloc); core_clk insertion and skew; scan shift at both levels; the top's IR
drop with the chip's bump array (earlier route); the hand-off views of the
partition.

Open:

- Setup at SS (-5.2 ps, `u_reg_chain.down_target[3][2]` into `u_port_3/reg_req_valid`;
  -52.1 ps read flat inside partition 3, since the partition's model is up to 77 ps
  optimistic at its `reg_` inputs), hold at FF (-3.8 ps, a scan input in `u_egress_0`)
  and the flat path into `eg_data` of port 4. The top's repair keeps no margin for
  the model's error at the partition pins yet. The ECO stage on the routed top
  (`make eco-rx_strip`) now passes its timing and repair on one thread and puts the
  held wires back; it then stopped in the detailed router's pin access, reading the
  design (record *Rebuild with the shorter SRAM lead and the hold cells*).
- The top's clock-gate margin (`flow/clock_gate_margin.tcl`) reached 136 of the
  1,808 clock gates in this build: it named the pins by instance name, which
  `get_pins` does not find for names with escaped brackets. The fix reruns the top
  from its tree stage.
- The PHY ports are drawn on the partitions' pins, since the partitions abut the
  west edge, so sign-off reads them with no buffer and no parasitics: tool rows in
  signoff/pending, with scripts/check_phy_ports.tcl standing in.
- Sign-off of the rebuilt top: drc (the trunk rule is now five times M7's width, as
  M7.W.3 asks; M4.S.1 at 2 places on the earlier route), slew, and the constraint
  audits (`patience = 3`), which had not ended within their time-out on the earlier
  route.
- With `DESC_ENTRIES` = 6 the workload shows single idle cycles inside stored TLPs,
  so the read rings of two plus two beats per class do not cover every mix of
  lengths at that size (planned size 8).
- Shift-path hold buffers: 2.87% against 2%, after three stitch orders and the hold
  cells.
- The trunk reads 331.6 to 334.4 ps to the taps of ports 0 to 3 against its 330 ps
  share; the whole insertion is met.
- The partition's timing model is optimistic by up to 77 ps for setup at its
  `reg_` and `core_rst_n` inputs and 19 ps for hold at its outputs
  (`make check-boundary-model`, earlier route).
- Sign-off takes one Liberty set for a macro in every mode, so its shift-mode timing
  of the strip reads the partitions' functional models (tried on signoff 1.6d);
  the flat shift sessions stand in for the partitions' shift paths.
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
| `make checks`, `make check-cases` | the own target checks on the databases of `CHECK_STAGE` (default `final`), and each on its broken case |
| `make handoff` | the hand-off views of both levels into build/handoff, each read back once, with MANIFEST.txt |
| `make eco-rx_port`, `make eco-rx_strip` | the scripted ECO on a routed database |
| `make hold-buffers LEVEL=... STAGE=...` | the hold buffers of one checkpoint by cause |
| `make check-boundary-model` | the partition's timing model against the flat session at its pins |
| `make scan-shift-rx_port`, `make scan-shift-rx_strip` | shifts a pattern through every chain in Verilator |
| `make xcheck`, `make model` | the four-state simulation; the Murphi models of the replay rules |
| `make picture LEVEL=... STAGE=...` | the layout picture of a checkpoint into runs/pictures |

The run table and records are in runs/, and the specification, interface
specification, design review and integration notes in doc/.
