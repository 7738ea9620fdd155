# Celosia-TLRX receive TLP strip

Celosia-TLRX is the receive side of eight x4 ports of a PCIe Gen5 switch, built in
ASAP7 at a 1.0 GHz core clock. Each port captures four lanes from its PHY, frames
and checks the TLPs (LCRC, sequence, Ack/Nak, flow control, AER) and hands them to
the crossbar at one 128-bit beat per core cycle, by cut-through when its class holds
a grant and through the port's 256x256 SRAM otherwise. The strip has two levels: the
partition `rx_port`, hardened once and placed eight times along the west edge, and
the top `rx_strip` with the per-port buffer control, the SRAM column on the east
edge, error-message aggregation and an APB4 register port.

<img src="runs/pictures/rx_port_routed.png" width="160" alt="rx_port after routing">

The routed partition (78.138 x 115.02 um): cells coloured by threshold voltage, with
the M5 and M6 wiring and straps over them. The strip is 153 x 976.16 um (6.38:1).

The design is **not signed off**. The partition is routed to GDS with its abstract and
timing views, and `signoff run` on it ends **SIGNOFF PASS** with 27 checks passed,
its die-area goal among them (runs/16_revised_outline.rst). The top is placed on the
revised outline at WNS -10.2 ps and has its clock tree, with 4,683 hold buffers. Its
global route was stopped with overflow left, so it has no detailed route, GDS or
sign-off run (runs/17_top_global_route.rst). On the earlier outline its detailed route
needed 44 GB and about four hours alone on the machine (runs/14_top_detailed_route.rst).
Every miss stands in signoff/pending.

## Targets

Figures are from the runs named, on the RTL of commit a3853c1 (frozen), the partition
built with the flow of commit 542902d and the top with that of commit c228005. Timing is at SS with 5% OCV and 30 ps uncertainty. The partition's
figures are signoff's, on extracted parasitics. The top's are the flow's at its clock-tree
stage, with parasitics estimated from placement, since its global route did not finish,
and the own checks read the signed-off partitions flat under the top at that stage
(runs/17_top_global_route.rst). SRAM-based figures rest on the abstract
`fakeram7_256x256` model, which has only a typical view, and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput per port | 1000 beats per 1000 cycles | 1000 | bench run workload (signoff bench) |
| cut-through latency, FIFO read to egress pins | 9 cycles | 8 on all eight ports, every stage meeting setup (top at its tree stage) | scripts/check_cut_through.tcl |
| partition setup and hold | 0 ps | setup +30.1 ps at SS; hold +2.1 ps at FF in both modes | signoff rx_port |
| top setup and hold | 0 ps | at the tree stage after repair, setup +18.6 ps and hold +9.3 ps (SS and FF together); not globally routed | make global-route-rx_strip |
| flat timing of the strip | 0 ps | func SS setup **-57.1 ps** (top into partition 0), hold **-53.6 ps** (partition `bc_data` into the top's `park_beat`); func FF hold **-42.8 ps**; shift hold **-277.5 ps** SS and **-219.0 ps** FF on the APB outputs and `scan_out[0]`; the partitions' own registers meet hold in shift mode (+38.8 ps) with their exceptions applied; 654 drivers without parasitics (top at its tree stage) | scripts/check_flat_timing.tcl |
| capture-flop skew | 40 ps a lane, 60 ps a port | 28.5 ps a lane (one bit of lane 2) and 29.8 ps a port at SS, on all eight instances; the other lanes 2.7 to 4.4 ps | scripts/check_capture_skew.tcl |
| rx_clk insertion and skew | 350 ps, 80 ps | 200.5 ps, 71.2 ps | scripts/check_clock_insertion.tcl |
| core_clk insertion and skew | 595 ps, 100 ps | **775.7 ps**, **145.9 ps** with the SRAM clock pins (top at its tree stage, placement estimates); mux and root 84.0, trunk 400.5 to 406.5, tap 29.0 to 98.1, tree 158.0 to 255.4 ps | scripts/check_clock_insertion.tcl |
| SLVT share | at most 28% of cells | 3.5% of the partition, 4.9% of the top, 3.9% in all | scripts/check_cells.tcl |
| static IR drop | 0.75% in a partition | 0.30% | signoff rx_port |
| partition utilization | 58% | 57.2% routed (78.138 x 115.02 um), within the check's one point | scripts/check_cells.tcl |
| partition die area | 8,900 to 9,700 um2 | 8,987 um2 | signoff rx_port (goals) |
| strip outline | at most 165,000 um2, at least 6:1 | 149,352 um2, 6.38:1 (153 x 976.16 um) | make check-floorplan-rx_port |
| partition cells | about 24,000 | 25,433 synthesized, 30,449 routed | signoff rx_port, scripts/check_cells.tcl |
| top's own cells | about 92,000; sign-off limit 184,000 synthesized | 91,890 synthesized | make synth-rx_strip |
| top hold buffers | below 3% of the top's instances | **4,683** at the tree stage, 4.3% of the top's 108,053 cells (28,411 in the second pass) | make global-route-rx_strip |
| scan shift through every chain | every chain | 2 of 2 partition chains pass on the new order (1,311 and 5,743 flops); 8 of 8 strip chains pass on the new order (11,009 to 12,524 flops, 2 or 4 lockup latches each, 12,652 shift cycles) | make scan-shift-rx_port, make scan-shift-rx_strip |
| DRC, LVS, routing | clean | partition clean; top not detail-routed | signoff rx_port |

The sizing parameter `rx_pkg::DESC_ENTRIES` is 8. At 6 the partition is 24,852 cells,
nearer the estimate, but the workload figure falls to 998 (runs/01_first_synthesis.rst).

## Open items

- The top is not detail-routed and has no GDS, so it has no sign-off run, and every
  group of its sign-off that needs a routed database is pending. The second pass's
  route needed about 44 GB on eight threads, in proportion to its 143,271 instances
  (about 0.3 MB each, as in the partition); the gate-ordered chains cut the top's hold
  buffers from 28,411 to 4,683 at the tree stage, which is the first lever on that memory.
- core_clk: 775.7 ps of insertion and 145.9 ps of skew at the top's tree stage against 595 and 100 ps. By stage for the latest register: mux and root 84.0 ps (50 planned), trunk about 403 ps on the flow's estimate (250), tap 29 to 98 ps with the balance's delay buffers (30), and the top leaf 158 to 255 ps (180); port 0's gate tree, with 420 gate copies, sets the latest register and every other root is padded to it (runs/17_top_global_route.rst).
- The trunk's 250 ps share cannot be met on M7 with the kit's extraction, which gives
  M7 one resistance at every width: the best rule measured reads 35.4 ps per 100 um,
  about 320 ps for the 902.7 um to a tap (runs/16_revised_outline.rst).
- The partition's tree arrives at 153.2 ps on average from its pin, 3.2 ps over the
  150 ps of the budget; its latest register (170.8 ps) meets 180 ps.
- Flat timing misses in both modes (runs/17_top_global_route.rst). In functional mode
  the boundary paths miss by up to 57 ps, where the top's repair against the partition's
  timing model read them as met. In shift mode the APB outputs and `scan_out[0]` miss
  hold by up to 277.5 ps: the APB flops sit on their own short tree, and the shift
  budgets count from the mean `scan_clk` arrival, which the core_clk trunk sets about
  600 ps later. Padding the APB tree to the core leaves' mean would remove it. The
  synchronizers and FIFO read register inside the partitions, which missed by 470.6 ps
  in the previous pass, now carry their shift-mode exception and meet hold.
- The partition timing model's error against the flat session has not been measured
  per interface, so the top's repair keeps no margin of its own at the partition pins.
- Shift-mode timing at the top does not reach into the partitions, because their
  timing views are written from the functional constraints only. The flat check applies
  the partition's shift-mode exceptions under every instance instead.
- The skew split leaves no share for the 25 ps step of the leaf balance (design review,
  R25), and SRAM output hold at FF is checked only in the flat session (R27).
- Three surviving mutants at the partition and one at the strip cannot be reached by a
  legal stimulus; the reasons are in the design review's table of surviving mutants.
- With `DESC_ENTRIES` = 6 the workload shows single idle cycles inside stored TLPs, so
  the read rings of two plus two beats per class do not cover every mix of lengths.
- The run `errors` checks at `DESC_ENTRIES` = 8 that a completion taking exactly the
  last data credits is accepted and that one DW more overflows. The bench builds the
  RTL as it stands, so another value needs `rx_pkg.sv` and the model's `DESC_ENTRIES`
  changed together and the cases regenerated. Changed so, all seven runs pass at 6 and
  at 12.
- The four-state simulation (`make xcheck`) passes: no control output is unknown in
  74,536 checks over 820 core cycles after reset. An X on a reset input is not seen by
  this RTL simulation, since an `if` with an unknown condition takes its else branch.
  Icarus Verilog 13 takes no packed-array parameter and no variable select of an
  element of a multi-dimensional packed array, so those declarations in `lcrc_check`,
  `buf_ctrl` and `tlp_decode` are flattened, which Yosys proves equivalent.
- Coverage is in CI and is 100% of lines and branches at both levels.
- The bench catches 28 of 30 mutants and 19 of 20 in control logic at the partition,
  and 29 of 30 and 20 of 20 at the strip, against bars of 85% and 70%. No legal
  stimulus shows the four survivors:
  - a bit of `tx_ack_seq` forced between requests, which the interface specification
    defines only with `tx_ack` or `tx_nak`, and every request loads whole;
  - FIFO row 5 also written at pointer 4, which overwrites an unread word only with
    seven words in the FIFO, while a legal `rx_clk` keeps it at five or fewer;
  - the UpdateFC class turn held while the link is up, which gives the classes a fixed
    order, free in the interface specification, and loses no request, since no class's
    limit can change in every cycle for long;
  - a high bit of the header limit restarted at link down on port 6, which is set only
    when more credited TLPs are stored than a class advertises.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rx_pkg.sv` holds the shared sizes and codes |
| tb/, tests/cases/ | the strip testbench and its cases, generated by `model/rx_model.py` |
| model/ | the reference model and two Murphi models of the Data Link replay rules |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | the run table and records of the runs that decided something |
| scripts/ | floorplan and scan check, scan shift simulation, own target checks, four-state simulation, CI steps, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python
module, Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and for `make model` the Debian package rumur.

## Commands

The test command, which CI runs, is `make ci`. It runs `signoff run` with
`lock,design,bench,mutants,coverage` at both levels, the four-state simulation and
its failing case, the partition's flow through global
placement with its design and floorplan checks, the top's synthesis, and
`signoff run --early` at both levels, and ends with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make bench` | builds and runs the seven bench runs with Verilator |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make xcheck` | the four-state simulation of the strip in Icarus Verilog (outside CI) |
| `make xcheck-cases` | shows the four-state simulation failing on each case in tests/cases |
| `make place-rx_port`, `make place-rx_strip` | the flow through placement of one level |
| `make shift-hold-rx_port` | the partition's hold repair with the shift constraints, between global and detailed routing |
| `make gds-rx_port`, `make abstract-rx_port` | the partition to GDS, and its abstract and timing views from the routed database |
| `make cts-rx_strip`, `make global-route-rx_strip`, `make gds-rx_strip` | the top's clock tree, global route, and the rest of its flow to GDS |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each level and every own check |
| `make handoff`, `make handoff-rx_port`, `make handoff-rx_strip` | the hand-off views of both levels or one (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) from the final databases into build/handoff, each read back once, with MANIFEST.txt |
| `make scan-shift-rx_port`, `make scan-shift-rx_strip` | shifts a pattern through every chain of the level's netlist in Verilator |
| `make scan-shift-cases` | shows the scan shift failing on a partition with a flop left out of its chain |
| `make ci` | the landing checks |
| `make checks` | the own target checks on the databases of `CHECK_STAGE` (default `final`), with rows for signoff/pending in build/checks/pending_rows.txt |
| `make check-cases` | each own target check on its broken design under tests/cases, which must fail |
| `openroad -no_init -exit -threads 4 scripts/measure_trunk.tcl` | routes and extracts repeated runs of the core_clk trunk's candidate rules on M7 and prints their delay per 100 um at SS (outside CI, about 16 minutes) |
