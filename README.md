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

The design is **not signed off**. The partition was rebuilt from a clean checkout with
its PHY paths kept out of repair, and `signoff run` on it ends **SIGNOFF PASS** with 27
checks passed (runs/18_top_stitch_and_tree.rst). The top has its revised clock tree on the
revised outline, with the north cap above the partitions kept free of cells, and
its global route has no overflow (25.3% usage), with setup -10.3 ps and hold +27.4 ps
at SS on the global routes (runs/18_top_stitch_and_tree.rst). It has no detailed
route, GDS or sign-off run yet. Every miss stands in signoff/pending.

## Targets

Figures are from the runs named, on the RTL of commit a3853c1 (frozen). The partition
was built with the flow of commit 92688e0 and the top with that of commit ce79c14.
Timing is at SS with 5% OCV and 30 ps uncertainty. The partition's figures are
signoff's, on extracted parasitics. The top's are the flow's at its clock-tree stage,
with parasitics estimated from placement, and the own checks read the signed-off
partitions flat under the top at that stage (`make checks CHECK_STAGE=cts`), so the
top's figures are estimates until it is routed. SRAM-based figures rest on the abstract
`fakeram7_256x256` model, which has only a typical view, and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput per port | 1000 beats per 1000 cycles | 1000 | bench run workload (signoff bench) |
| cut-through latency, FIFO read to egress pins | 9 cycles | 8 on all eight ports, every stage meeting setup (top at its tree stage) | scripts/check_cut_through.tcl |
| partition setup and hold | 0 ps | setup +29.5 ps at SS; hold +3.3 ps at FF in both modes | signoff rx_port |
| top setup and hold | 0 ps | at the tree stage after repair, setup +19.6 ps and hold +9.2 ps (SS and FF together); after global route and its repair +7.5 and +7.6 ps with no overflow, and -10.3 ps of setup read at SS alone | make global-route-rx_strip |
| flat timing of the strip | 0 ps | func SS setup **-84.3 ps** (`scan_in[7]` into partition 7's first scan input, timed in functional mode) and -23.7 ps (the register chain into port 3's AER header log), hold +24.9 ps; func FF setup +212.2, hold +3.3 ps; shift SS setup +948.2, hold +31.7 ps; shift FF setup +972.5, hold +9.4 ps; 637 drivers without parasitics in the top's estimated views (rebuilt databases, top at its tree stage, boundary nets read joined) | scripts/check_flat_timing.tcl |
| capture-flop skew | 40 ps a lane, 60 ps a port | 4.3 ps a lane and 5.3 ps a port at SS, 3.3 and 4.6 ps at FF, on all eight instances of the rebuilt partition (28.5 and 29.8 ps before its PHY paths were kept out of repair) | scripts/check_capture_skew.tcl |
| rx_clk insertion and skew | 350 ps, 80 ps | 199.6 ps, 70.5 ps | scripts/check_clock_insertion.tcl |
| core_clk insertion and skew | 595 ps, 100 ps | **601.8 ps**, 83.0 ps with the SRAM clock pins (top at its tree stage, placement estimates with the trunk at M7's default rule, which the tree stage's models of the measured rule put about 45 ps lower); to the latest register, root 55.8, trunk 354.3 to 356.7, tap 25.2 to 27.6 and partition 161.4 to 161.6 ps | scripts/check_clock_insertion.tcl |
| SLVT share | at most 28% of cells | 3.5% of the partition, 3.8% of the top, 3.6% in all | scripts/check_cells.tcl |
| static IR drop | 0.75% in a partition | 0.30% | signoff rx_port |
| partition utilization | 58% | 57.1% routed (78.138 x 115.02 um), within the check's one point | scripts/check_cells.tcl |
| partition die area | 8,900 to 9,700 um2 | 8,987 um2 | signoff rx_port (goals) |
| strip outline | at most 165,000 um2, at least 6:1 | 149,352 um2, 6.38:1 (153 x 976.16 um) | make check-floorplan-rx_port |
| partition cells | about 24,000 | 25,433 synthesized, 30,305 routed | signoff rx_port, scripts/check_cells.tcl |
| top's own cells | about 92,000; sign-off limit 184,000 synthesized | 91,890 synthesized | make synth-rx_strip |
| top's shift-path hold buffers | below 2% of the top's instances (design review, R33) | **3,843**, 3.46% of 110,916 after global route (3,548 at the tree stage); 1,642 delay cells on SRAM inputs and 3,327 buffers on functional paths besides | make hold-buffers |
| scan shift through every chain | every chain | 2 of 2 partition chains pass (1,311 and 5,743 flops, 5,871 cycles); 8 of 8 strip chains pass on the rebuilt stitch (11,077 to 11,947 flops, 2 or 4 lockup latches each, 12,075 cycles) | make scan-shift-rx_port, make scan-shift-rx_strip |
| DRC, LVS, routing | clean | partition clean; top not detail-routed | signoff rx_port |

The sizing parameter `rx_pkg::DESC_ENTRIES` is 8. At 6 the partition is 24,852 cells,
nearer the estimate, but the workload figure falls to 998 (runs/01_first_synthesis.rst).

## Open items

- The top is not detail-routed and has no GDS, so it has no sign-off run, and every
  group of its sign-off that needs a routed database is pending. Most of the detailed
  router's memory was allocator retention: on the partition at 30% of the first
  iteration it held 7.6 GB with glibc's allocator and 2.3 GB with jemalloc, so the top
  now routes with jemalloc. Bounded runs of the top's route with it peaked at 15.3 GB
  on 8 threads and 15.5 GB on 14 to 30% of the first iteration, against 32 to 44 GB
  with glibc on the second pass (runs/18_top_stitch_and_tree.rst). The top's
  global-routed database is ready for its detailed route on 14 threads.
- Stitch: no order kept the top's shift-path hold buffers under 2% on the split gate
  trees. Gate groups over each slot give 3.21% and 26 to 30 mm of chain wire a port;
  tiles of 5 um gave 15.8% and 11 to 12 mm; the serpentine left 24,032 scan inputs short
  of hold before repair (runs/18_top_stitch_and_tree.rst).
- core_clk: the partitions' pins arrive about 30 ps after the top's leaves less the
  partition's own insertion, since the leaves' mean (510 to 520 ps at the tree stage)
  now lies below what the tap and the pin buffer reach; the partitions then set the
  latest register. Driving the pin straight from the tap would close the gap.
- The partition's timing model is optimistic against the flat session by up to 77 ps
  for setup at the `reg_` and `core_rst_n` inputs, 45 ps at the `bc_` inputs and up to
  19 ps elsewhere (`make check-boundary-model` on the rebuilt strip's tree stage): its
  input checks are written with ideal input edges, and its clock-to-output arcs come
  from the late analysis only. The top's repair keeps no margin of its own at the
  partition pins yet.
- The flat sessions read each boundary net in one piece only until this pass. Read
  joined, the rebuilt strip at its tree stage misses only func SS setup, by 84.3 ps
  from `scan_in[7]` to partition 7's first scan input, which the functional
  constraints time with 50 ps outside, and by 23.7 ps into port 3's AER header log
  from the register chain; shift mode meets setup and hold at SS and FF. 637 drivers
  of the top's estimated views have no parasitics.
- Sign-off takes one Liberty set for a macro in every mode, so its shift-mode timing of
  the strip reads the partitions' functional models; the partition's shift-mode models
  (`make shift-views-rx_port`) serve the own flat check and the chip's shift analysis.
- The ECO stage on a routed database works on the partition (0 violations, 111 nets
  rerouted) but is no faster than a full route and rewired the clock roots, so it has
  not joined `make signoff` (runs/19_partition_eco.rst).
- The skew split leaves no share for the step of the leaf balance (design review,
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
`$FLOW_HOME`, the Debian package libjemalloc2 for the top's detailed route, and for
`make model` the Debian package rumur.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each level and every own check, with each step's time and peak memory; `PERIOD=1` stops after the top's global route and `PERIOD=2` starts at its detailed route |
| `make shift-views-rx_port` | the partition's shift-mode timing views, one corner a session |
| `make eco-rx_port`, `make eco-rx_strip` | the scripted ECO on the level's routed database, written as eco.odb |
| `make hold-buffers LEVEL=... STAGE=...` | the hold buffers of one checkpoint by cause: shift paths, SRAM inputs, functional paths |
| `make check-boundary-model` | the partition's timing model against the flat session at every `bc_`, `reg_`, `err_`, `tx_` and `core_rst_n` pin, at SS and FF |
| `make handoff`, `make handoff-rx_port`, `make handoff-rx_strip` | the hand-off views of both levels or one (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) from the final databases into build/handoff, each read back once, with MANIFEST.txt |
| `make scan-shift-rx_port`, `make scan-shift-rx_strip` | shifts a pattern through every chain of the level's netlist in Verilator |
| `make scan-shift-cases` | shows the scan shift failing on a partition with a flop left out of its chain |
| `make ci` | the landing checks |
| `make checks` | the own target checks on the databases of `CHECK_STAGE` (default `final`), with rows for signoff/pending in build/checks/pending_rows.txt |
| `make check-cases` | each own target check on its broken design under tests/cases, which must fail |
| `openroad -no_init -exit -threads 4 scripts/measure_trunk.tcl` | routes and extracts repeated runs of the core_clk trunk's candidate rules on M7 and prints their delay per 100 um at SS (outside CI, about 16 minutes) |
