Runs
====

One line per run that reached a checkpoint. Timing is at SS with 5% OCV and
30 ps setup uncertainty; before the clock tree it uses ideal clocks and
parasitics estimated from placement. From the clock tree on, hold is given at
SS and FF, each read in a session with that corner alone, and the parasitics
are those of the stage (placement, global routes, extraction). Runs before the
clock tree have no hold, overflow or DRC figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - rx_port
     - synthesis
     -
     -
     -
     -
     -
     - 25,996 cells, 4,044 um2
     - 01_first_synthesis.rst
   * - first placement
     - rx_port
     - global placement, legalized, no repair
     - -388.7
     - -18,305.8
     -
     -
     -
     - 4,026 um2, 68.04 x 103.41 um
     - 02_partition_placement.rst
   * - credit release registered
     - rx_port
     - global placement, legalized, no repair
     - -118.6
     - -2,278.0
     -
     -
     -
     - 4,026 um2, 68.04 x 103.41 um
     - 02_partition_placement.rst
   * - scan and repair (make ci-flow)
     - rx_port
     - placement with scan flops, chains and repair
     - +14.3
     - 0.0
     -
     -
     -
     - 4,720 um2 placed, 68.04 x 116.64 um
     - 02_partition_placement.rst
   * - first top
     - rx_strip
     - global placement failed (GPL-0301, 153.8%)
     -
     -
     -
     -
     -
     - 191,176 cells, 23,900 um2
     - 03_top_size.rst
   * - write priority and read rings
     - rx_strip
     - synthesis
     -
     -
     -
     -
     -
     - 119,193 cells, 16,254 um2
     - 03_top_size.rst
   * - clock-gated beat registers
     - rx_strip
     - synthesis
     -
     -
     -
     -
     -
     - 76,522 cells, 12,293 um2
     - 03_top_size.rst
   * - first top placement
     - rx_strip
     - placement with scan flops, chains and repair
     - -337.1
     - -526,189.8
     -
     -
     -
     - 101,555 um2 with macros, 83%
     - 04_top_placement.rst
   * - scan ports given the whole cycle
     - rx_strip
     - placement with scan flops, chains and repair
     - -303.1
     - -488,606.8
     -
     -
     -
     - 101,563 um2 with macros, 83%
     - 04_top_placement.rst
   * - registered SRAM command
     - rx_strip
     - repair done, detailed placement not finished (98.5% of free area)
     - +20.0 before legalization
     - 0.0 before legalization
     -
     -
     -
     - 15,504 um2 synthesized, 91,819 cells
     - 04_top_placement.rst
   * - strip widened to 140 um
     - rx_strip
     - placement with scan flops, chains and repair, legalized
     - +12.5
     - 0.0
     -
     -
     -
     - 18,866 um2 of own cells, 53.6% of the free rows at global placement
     - 05_top_widened.rst
   * - lockup latches, chains joined
     - rx_port
     - placement with scan flops, chains and repair
     - +14.3
     - 0.0
     -
     -
     -
     - 4,724 um2 placed, 68.04 x 116.64 um
     - 06_scan_chains.rst
   * - chains joined through the partitions
     - rx_strip
     - stitch after global placement (124 um strip, 98.7% of the free area)
     -
     -
     -
     -
     -
     - 92,058 cells synthesized
     - 06_scan_chains.rst
   * - clock tree, split gates (make cts-rx_port, commit 24952a9 RTL)
     - rx_port
     - clock tree, setup repair at SS and hold repair at FF
     - +18.6
     - 0.0
     - +14.3 SS, +5.0 FF
     -
     -
     - 5,079 um2, 65%
     - 07_partition_clock_tree.rst
   * - global route (make global-route-rx_port)
     - rx_port
     - global route with repair
     - +20.3
     - 0.0
     - +9.2 SS, +5.0 FF
     - 0
     -
     - 5,093 um2, 65%
     - 07_partition_clock_tree.rst
   * - routed, extracted (make route-rx_port final-rx_port, signoff timing)
     - rx_port
     - detailed route, fill, GDS
     - +21.0
     - 0.0
     - -1.2 SS, -0.7 FF
     - 0
     - 0 router markers, deck not run
     - 5,093 um2, 65%
     - 07_partition_clock_tree.rst
   * - trial top route (placed partition views, no repair)
     - rx_strip
     - global route failed with overflow
     -
     -
     -
     - 215,927 (M2 128,628, M3 77,240)
     -
     -
     - 08_top_route.rst
   * - partition, chains joined, routed (make final-rx_port gds-rx_port)
     - rx_port
     - GDS and routed views, signoff run in full
     - +26.6 (signoff, extracted)
     - 0.0
     - +15.0 SS, -3.2 FF
     - 0
     - 0 router markers, signoff drc passes
     - 5,137 um2, 31,032 cells, 66.0%
     - 09_partition_routed.rst
   * - top, clock tree (make cts-rx_strip)
     - rx_strip
     - clock tree, setup repair at SS and hold repair at FF
     - -386.5 (scan inputs in functional mode)
     - -1,382.7
     - -57.3
     -
     -
     - 107,628 um2 with macros, 78%
     - 10_top_clock_tree.rst
   * - top, global route (make global-route-rx_strip)
     - rx_strip
     - global route, repair unfinished
     - -340.1 before repair
     -
     - -62.9 before repair
     - 0
     -
     -
     - 10_top_clock_tree.rst
   * - partition, second pass (make gds-rx_port abstract-rx_port final-rx_port)
     - rx_port
     - GDS and routed views, signoff run in full
     - +24.4 (signoff, extracted)
     - 0.0
     - +25.6 SS, +3.3 FF; shift -3.2 FF
     - 0
     - 0 router markers, signoff drc passes
     - 5,342 um2, 33,867 cells, 60.6%
     - 11_partition_second_pass.rst
   * - top, second pass, clock tree (make cts-rx_strip)
     - rx_strip
     - clock tree with balanced leaves, setup repair at SS, two hold passes at FF
     - +0.1
     - 0.0
     - +8.7
     -
     -
     - 116,470 um2 with macros, 75%
     - 12_top_second_pass.rst
   * - top, second pass, global route (make global-route-rx_strip)
     - rx_strip
     - global route, setup and hold repaired
     - -31.5 before repair, +2.2 after (own session, SS)
     - 0.0
     - -10.2 before repair; +21.6 SS, +9.6 FF after (own sessions)
     - 0
     -
     - 116,599 um2 with macros, 75%
     - 12_top_second_pass.rst
   * - partition, third pass, first build (make shift-hold-rx_port final-rx_port gds-rx_port abstract-rx_port)
     - rx_port
     - shift-mode hold repair on every port, GDS and routed views, signoff run in full
     - +24.1 (signoff, extracted)
     - 0.0
     - +27.7 SS, +2.2 FF in both modes
     - 0
     - 0 router markers, signoff drc passes
     - 5,354 um2, 34,026 cells, 60.7%
     - 13_partition_shift_hold.rst
   * - partition, third pass, kept (same targets, PHY paths out of the shift repair)
     - rx_port
     - GDS and routed views, SIGNOFF PASS
     - +26.3 (signoff, extracted)
     - 0.0
     - +3.1 FF in both modes
     - 0
     - 0 router markers, signoff drc passes
     - 5,346 um2, 33,916 cells, 60.6%
     - 13_partition_shift_hold.rst
   * - top, detailed route (flow/detail_route.tcl, eight threads)
     - rx_strip
     - first iteration of detailed routing, stopped
     -
     -
     -
     - 0
     - 45,255 router violations after the first iteration
     - 44.4 GB peak
     - 14_top_detailed_route.rst
   * - partition, revised outline, first build (make gds-rx_port abstract-rx_port, 81.054 um wide)
     - rx_port
     - shift-mode hold repair, stopped before detailed route
     - +24.4 (global routes)
     - 0.0
     - +15.0 (global routes); 3,032 + 132 + 66 hold buffers
     - 0
     -
     - 5,149 um2, 56%
     - 16_revised_outline.rst
   * - partition, 78.138 um, chains with gated groups first
     - rx_port
     - GDS and routed views
     - +26.6 (extracted)
     - 0.0
     - -5.7 SS, -3.5 FF on scan_in[1]; 3,032 + 108 + 44 hold buffers
     - 0
     - 0 router markers
     - 5,125 um2, 58%
     - 16_revised_outline.rst
   * - partition, 78.138 um, kept (one free flop heads each chain piece)
     - rx_port
     - GDS and routed views, SIGNOFF PASS
     - +30.1 (signoff, extracted)
     - 0.0
     - +2.1 FF in both modes; 3,080 + 96 + 47 hold buffers
     - 0
     - 0 router markers, signoff drc passes
     - 5,080 um2 by check_cells, 57.2%; 8,987 um2 die
     - 16_revised_outline.rst
   * - top, revised outline, placement (make place-rx_strip)
     - rx_strip
     - placement with repair, legalized in a second, wider pass
     - -10.2
     - -86.6
     -
     -
     -
     - 113,503 um2 with macros, 76%, 153 x 976.16 um
     - 17_top_global_route.rst
   * - top, revised outline, clock tree (make cts-rx_strip)
     - rx_strip
     - gate trees per leaf, hold repair
     - +18.6
     - 0.0
     - +9.3 (SS and FF together); 4,683 hold buffers
     -
     -
     - 114,730 um2 with macros, 77%
     - 17_top_global_route.rst
   * - top, revised outline, global route (make global-route-rx_strip)
     - rx_strip
     - global route with overflow after its first pass, stopped at 20 of 50 extra iterations
     -
     -
     -
     - not cleared
     -
     -
     - 17_top_global_route.rst
   * - own checks, top at its tree stage (make checks CHECK_STAGE=cts)
     - both
     - the signed-off partition read flat under the top's clock tree
     - func SS -57.1 (flat)
     - -1,886.0
     - func -53.6 SS, -42.8 FF; shift -277.5 SS, -219.0 FF (flat)
     -
     -
     - core_clk 775.7 ps, skew 145.9 ps
     - 17_top_global_route.rst
   * - partition rebuilt with its PHY nets kept out of repair (make final-rx_port gds-rx_port abstract-rx_port)
     - rx_port
     - signed off (signoff run signoff/rx_port.toml)
     - +29.5
     - 0.0
     - +3.3 FF
     -
     - 0
     - 5,069.7 um2 of cells, 57.1%
     - 18_top_stitch_and_tree.rst
   * - top stitched by location (make cts-rx_strip)
     - rx_strip
     - clock tree, hold repair stopped
     -
     -
     - 24,032 endpoints under the margin, WNS -43.9 FF, before repair
     -
     -
     - chain wire 5.9 to 7.1 mm a port
     - 18_top_stitch_and_tree.rst
   * - top in gate groups within 5 um tiles (make cts-rx_strip)
     - rx_strip
     - clock tree and repair; global route, one pass with its report
     - +0.4
     - 0.0
     - +8.7 (SS and FF together); 24,449 hold buffers (20,150 shift, 2,757 functional, 1,542 SRAM)
     - 64,669 after one pass, at the north end
     -
     - 116,158 um2 with macros, 78%; chain wire 10.6 to 12.4 mm a port
     - 18_top_stitch_and_tree.rst
   * - top in gate groups, north cap kept out above the partitions (make global-route-rx_strip)
     - rx_strip
     - global route with repair
     - +7.5
     - 0.0
     - +7.6 (SS and FF together); 8,407 hold buffers at the tree stage (3,548 shift, 3,217 functional, 1,642 SRAM), 8,812 after global route (3,843 shift, 3,327 functional, 1,642 SRAM)
     - 0, 25.3% usage
     -
     - 114,837 um2 with macros, 77%; chain wire 26.1 to 29.6 mm a port
     - 18_top_stitch_and_tree.rst
   * - own checks, rebuilt top at its tree stage (make checks CHECK_STAGE=cts; flat timing with joined boundary nets)
     - both
     - the rebuilt partition read flat under the top's clock tree
     - func SS -84.3 (flat)
     - -665.5
     - func +24.9 SS, +3.3 FF; shift +31.7 SS, +9.4 FF (flat)
     -
     -
     - core_clk 601.8 ps, skew 83.0 ps
     - 18_top_stitch_and_tree.rst
   * - top detailed route and final stage (make signoff PERIOD=2, commit 60e99c5)
     - rx_strip
     - detailed route on 14 threads with jemalloc, fill, extraction, GDS
     - -16.3
     - -80.5
     - -1.0 FF, +19.1 SS; 8,812 hold buffers (3,843 shift, 3,327 functional, 1,642 SRAM)
     -
     - router 0 violations
     - 114,837 um2 with macros, 77%; route 1 h 30 min, 21.2 GB peak
     - 20_top_route_and_signoff.rst
   * - top global route with its clock nets that clock no register on M6 and M7 (make global-route-rx_strip, commit 5ea30bf)
     - rx_strip
     - global route with repair, on the unchanged tree stage
     - -4.9
     - -12.4
     - +26.3 SS, +9.7 FF
     - 0, M7 at 3.2%
     -
     - 114,853 um2 with macros, 77%; 35 min, 5.5 GB
     - 21_trunk_on_m7_and_eco.rst
   * - top detailed route with the trunks on M7 (make detail-route-rx_strip), final stage run from it by hand
     - rx_strip
     - detailed route on 14 threads with jemalloc; fill, extraction, GDS
     - -16.8
     - -193.6
     - +23.1 SS, +2.5 FF
     -
     - router 0; drc 2 rules (M7.W.3 10, M4.S.1 2) on 314 of 1,568 windows
     - route 1 h 37 min, 21.2 GB peak
     - 21_trunk_on_m7_and_eco.rst
   * - own checks on the routed top (make checks CHECK_STAGE=routed)
     - both
     - routed databases of both levels read flat
     - func SS -34.2 (flat)
     - -642.2
     - func +23.1 SS, +2.5 FF; shift +30.5 SS, +5.9 FF (flat)
     -
     -
     - core_clk 588.5 ps, skew 122.5 ps
     - 21_trunk_on_m7_and_eco.rst
   * - partition rebuilt from an empty build folder (make signoff PERIOD=1 THREADS=14, files of commit 680b9a7)
     - rx_port
     - GDS, views, sign-off
     - +29.5
     - 0.0
     - +34.3 SS, +3.3 FF; 3,079 hold buffers (2,888 shift)
     -
     - router 0; SIGNOFF PASS
     - 40 min to its views, 14.2 GB peak; sign-off 941 s
     - 22_rebuild_shorter_sram_lead.rst
   * - top tree stage with a 10 ps SRAM lead and the hold cells (same run)
     - rx_strip
     - clock tree with repair
     - +19.3
     - 0.0
     - 0.0; 5,464 hold buffers (2,988 shift, 1,865 functional, 611 SRAM)
     -
     -
     - 114,749 um2 with macros, 77%; 49 min
     - 22_rebuild_shorter_sram_lead.rst
   * - top global route (same run)
     - rx_strip
     - global route with repair
     - +19.9
     - 0.0
     - +9.5 SS, +0.3 FF; 5,582 hold buffers (3,094 shift, 1,877 functional, 611 SRAM)
     - 0, M7 at 3.1%
     -
     - 114,765 um2 with macros, 77%; 28 min, 5.5 GB
     - 22_rebuild_shorter_sram_lead.rst
   * - top detailed route and final stage (make signoff PERIOD=2 THREADS=14, files of commit 680b9a7)
     - rx_strip
     - detailed route on 14 threads with jemalloc; fill, extraction, GDS
     - -5.2
     - -5.2
     - +6.8 SS, +0.8 TT, -3.8 FF
     -
     - router 0 violations
     - route 1 h 13 min, 21.1 GB peak; final 27 min
     - 22_rebuild_shorter_sram_lead.rst
   * - sign-off of the routed strip of commit 3e6717a (signoff 1.6d, -j 8)
     - rx_strip
     - signoff run with --record
     - -5.2
     - -5.2
     - -3.8 FF (func and shift, 6 endpoints)
     -
     - drc and sdc without a failure of their own (pending rows to remove); slew over 0.32 ns at 284 pins at SS
     -
     - 23_repair_margins_and_eco_allocator.rst
   * - rebuild, first period (make signoff PERIOD=1 THREADS=14, commit eac072f)
     - rx_port
     - routed, signed off
     - +29.5
     - 0.0
     - +3.3 FF
     - 0
     - router 0 violations
     - 1420 s, 14.1 GB; SIGNOFF PASS, 27 passed
     - 23_repair_margins_and_eco_allocator.rst
   * - top tree stage with the repair margins (same run)
     - rx_strip
     - clock tree with repair
     - +33.7
     - 0.0
     - 0.0; 3,157 hold buffers (367 shift, 2,126 functional, 664 SRAM)
     -
     -
     - 114,516 um2 with macros, 77%; 45 min
     - 23_repair_margins_and_eco_allocator.rst
   * - top global route with the test-enable tree and the second hold pass (same run)
     - rx_strip
     - global route with repair
     - +34.2
     - 0.0
     - +4.2 SS, +0.0 FF; 3,228 hold buffers (433 shift, 2,131 functional, 664 SRAM)
     - 0, M7 at 3.1%
     -
     - 114,537 um2 with macros, 77%; 46 min, 5.8 GB
     - 23_repair_margins_and_eco_allocator.rst
   * - rebuild, second period (make signoff PERIOD=2 THREADS=14, commit 525a922)
     - rx_strip
     - detailed route on 14 threads with jemalloc; fill, extraction, GDS; sign-off
     - +11.5
     - 0.0
     - +3.0 SS, -0.9 TT, -4.7 FF (scan inputs of ring registers)
     -
     - router 0 violations
     - route 51 min, 21.0 GB peak; final 6 min 32 s
     - 23_repair_margins_and_eco_allocator.rst
   * - top tree stage with the hold uncertainty kept (make cts-rx_strip, commit ef4a56c)
     - rx_strip
     - clock tree with repair
     - +33.0
     - 0.0
     - +9.5; 5,647 hold buffers (3,151 shift = 2.92%, 1,885 functional, 611 SRAM)
     -
     -
     - 114,771 um2 with macros, 77%; 11 min 46 s, 3.1 GB
     - 24_gate_copy_slew_and_eco_second_session.rst
   * - top global route with 1,075 gate copies cut (commit d5bd09d; tree stage rerun, same figures)
     - rx_strip
     - global route with repair
     - +31.7
     - 0.0
     - +23.7 SS, +10.0 FF; 7,099 hold buffers (4,377 shift = 3.96%, 2,111 functional, 611 SRAM)
     - 0, M3 at 45.1%, M7 at 3.4%
     -
     - 115,344 um2 with macros, 78%; 53 min 27 s with the tree stage, 5.9 GB
     - 24_gate_copy_slew_and_eco_second_session.rst
   * - partition ECO in two sessions (make THREADS=4 eco-rx_port, commit d050c1c)
     - rx_port
     - ECO on the routed database
     - +29.8
     - 0.0
     - +13.1 FF; 461 hold buffers, 13 slew buffers
     -
     - router 333 after the first session, 0 after the second
     - 42 min 18 s, 12.4 GB
     - 24_gate_copy_slew_and_eco_second_session.rst
   * - top route, final and sign-off (make signoff PERIOD=2 THREADS=14, commit 0866154)
     - rx_strip
     - detailed route on 14 threads with jemalloc; fill, extraction, GDS; sign-off
     - +10.3
     - 0.0
     - +17.6 SS, +5.3 TT, -7.2 FF (8 endpoints, scan inputs on port 0's gate tree gates_0_1)
     -
     - router 0 violations; drc and routing clean
     - route 46 min, 21.4 GB peak; final 13 min; sign-off 98 min, 21.6 GB
     - 24_gate_copy_slew_and_eco_second_session.rst
   * - top global route with the cut copies on leaf-buffer copies, ICGx5 over 30 um and full routes after the repairs (make THREADS=14 global-route-rx_strip, commit 7113f19)
     - rx_strip
     - global route with repair, from the standing tree stage
     - +28.2
     - 0.0
     - +7.2 FF; 7,715 hold buffers (5,091 shift = 4.57%, 2,013 functional, 611 SRAM)
     - 0, M3 at 45.1%, M7 at 3.3%; trunk nets on M6 and M7
     -
     - 115,460 um2 with macros, 78%; 41 min, peak memory not measured
     - 25_leaf_clones_and_trunk_layers.rst
   * - top route, final and sign-off (make signoff PERIOD=2 THREADS=14, commit 7113f19)
     - rx_strip
     - detailed route on 14 threads with jemalloc; fill, extraction, GDS; sign-off
     - +7.8
     - 0.0
     - +19.2 SS, +13.0 TT, +1.0 FF in func; -0.556 FF in shift (1 endpoint)
     -
     - router 0 violations; drc, routing and clock slew clean; core_clk 593.7 ps, skew 94.7 ps
     - route 36 min, 21.4 GB peak; final 12 min; sign-off 115 min, 21.6 GB
     - 25_leaf_clones_and_trunk_layers.rst
   * - sign-off of both levels on the standing stages, with the bench's reset checks (make signoff THREADS=14, commit 2aaba7b)
     - both
     - sign-off, scan shift and own checks on the route of record 25
     - +7.8
     - 0.0
     - +19.2 SS, +13.0 TT, +1.0 FF in func; shift met (hold-only exception on the ``xb_`` and ``apb_p`` inputs)
     -
     - rx_port SIGNOFF PASS; rx_strip SIGNOFF FAIL on constrained (port_hold, 74 ports); gatesim 14 of 14
     - 104 min 31 s; top sign-off 21.6 GB
     - 26_bench_resets_and_shift_inputs.rst
   * - clean rebuild, first period (make signoff PERIOD=1 THREADS=14, from commit 6871a80, checkout at 08fc8a6 from the top's global route on)
     - both
     - partition to sign-off; top to global route with repair
     - +29.5 rx_port; +28.2 rx_strip at global route
     - 0.0
     - +3.3 FF rx_port; +7.2 FF rx_strip; 7,715 hold buffers at the top (5,091 shift = 4.57%, 2,013 functional, 611 SRAM)
     - 0, M3 at 45.1%, M7 at 3.3%
     - rx_port router 0, SIGNOFF PASS (26 passed)
     - 117 min; partition build 27 min, 14.2 GB; top to global route 82 min, 6.1 GB
     - 27_clean_rebuild.rst
   * - clean rebuild, second period (make signoff PERIOD=2 THREADS=14, commit 08fc8a6)
     - rx_strip
     - detailed route alone on 14 threads with jemalloc; final, GDS; sign-off, scan shift, own checks, xcheck
     - +7.8
     - 0.0
     - +19.2 SS, +13.0 TT, +1.0 FF in func; shift met (+1.0 FF)
     -
     - router 0 violations; drc, lvs, routing clean; SIGNOFF OPEN (25 passed, open only on tool rows); every own check passes
     - 144 min; route 35 min 29 s, 21.4 GB peak; final 13 min; sign-off 95 min, 21.6 GB
     - 27_clean_rebuild.rst
   * - hand-off views of the clean rebuild (make handoff THREADS=4, commit b17d2b1; first make handoff-rx_strip at 08fc8a6)
     - both
     - GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC func and shift, each read back
     - +7.842 SS from the views, as sign-off
     -
     - +0.971 FF from the views, as sign-off
     -
     - every read-back passes; at 08fc8a6 handoff_parasitics failed on the 1,176 PHY port nets with no wire
     - 1,504 s, 5.6 GB; 1.3 GB of views
     - 27_clean_rebuild.rst
   * - partition on the mended RTL (make final-rx_port gds-rx_port abstract-rx_port THREADS=14 from a clean checkout at commit 3aa3dfb; sign-off at 7ddf7dc)
     - rx_port
     - synthesis to GDS, abstract and views; sign-off; scan shift
     - +17.6
     - 0.0
     - +1.0 FF
     - 0
     - router 0 violations; drc, lvs, routing clean; SIGNOFF OPEN (20 passed; open only on the rows of the two open buffer-control mends); 56.6% utilization in 8,900.5 um2
     - 2,905 s, 14.0 GB; sign-off 1,518 s, 7.7 GB
     - 28_rtl_defects_and_partition.rst
   * - partition with the early start (make final-rx_port gds-rx_port abstract-rx_port THREADS=14 at commit b8487e5; sign-off at ecc4c4a)
     - rx_port
     - synthesis to GDS, abstract and views; sign-off; scan shift; hand-off views
     - +19.0
     - 0.0
     - +0.8 FF
     - 0
     - router 0 violations; drc, lvs, routing clean; SIGNOFF PASS (26 passed); 57.1% placed in 8,900.5 um2
     - 3,523 s, 18.1 GB with bench work beside it; sign-off 2,271 s, 7.8 GB; hand-off 402 s
     - 29_commitments_and_start_wait.rst
   * - top with the early start (make signoff PERIOD=1 and the steps of PERIOD=2 by hand, THREADS=14, commit d9ac1b4)
     - rx_strip
     - synthesis to final and GDS; sign-off begun
     - -12.9
     - -12.9
     - +19.3 SS, +0.5 FF
     - 0
     - router 0 violations after 8 iterations
     - global route 9,520 s, 6.3 GB; detailed route 5,747 s, 22.6 GB at the lowest priority; final and GDS 1,530 s
     - 29_commitments_and_start_wait.rst
   * - partition on the start at the egress register (make final-rx_port gds-rx_port abstract-rx_port THREADS=8 at commit a1674f5; sign-off -j 6)
     - rx_port
     - synthesis to GDS, abstract and views; sign-off; scan shift; hand-off views
     - +29.2
     - 0.0
     - +1.6 FF
     - 0
     - router 0 violations; drc, lvs, routing clean; SIGNOFF PASS (26 passed); 58.9% placed, 58.4% routed in 8,695.5 um2
     - 4,504 s, 12.1 GB with CI beside it; sign-off 2,040 s, 7.7 GB; hand-off 378 s
     - 30_start_at_the_egress_register.rst
   * - top on the start at the egress register (make global-route-rx_strip THREADS=8, commit ad95a73)
     - rx_strip
     - placement
     - -247.6
     -
     -
     -
     -
     - 123,842 cells synthesized; 4,818 endpoints failing after repair
     - 30_start_at_the_egress_register.rst
   * - top on the take in the last gate and the read decision's stages ahead (make global-route-rx_strip THREADS=14, commit f59300b)
     - rx_strip
     - clock tree (placement +7.9 ps); global route stopped
     - -27.0
     - -140.3
     -
     -
     -
     - 126,904 cells synthesized; 120,807 um2 at the tree; -40.6 ps and 213 endpoints read alone at SS
     - 30_start_at_the_egress_register.rst
   * - top on the sure start and the take's last select (make global-route-rx_strip THREADS=14, commit 99502ea, r31)
     - rx_strip
     - placement; clock tree stopped in its repair
     - +11.8
     - 0.0
     -
     -
     -
     - 125,992 cells synthesized; repair from -293.5 ps; the tree's repair began at -187.3 ps
     - 31_reads_by_deadline.rst
   * - partition on reads by deadline (make final-rx_port gds-rx_port abstract-rx_port THREADS=14 at commit 4af8a99, r33; sign-off -j 4)
     - rx_port
     - synthesis to GDS, abstract and views; sign-off; scan shift; hand-off views
     - +23.6
     - 0.0
     - +2.1 FF
     - 0
     - router 0 violations; drc, lvs, routing clean; SIGNOFF PASS (26 passed); 5,034.9 um2 of cells in 8,695.5 um2
     - 2,568 s, 14.2 GB; sign-off 2,233 s, 7.7 GB; hand-off 375 s
     - 31_reads_by_deadline.rst
   * - top on reads by deadline (make global-route-rx_strip THREADS=14, commit 4af8a99, r33)
     - rx_strip
     - placement; clock tree stopped
     - -122.6
     - -46,248.3
     -
     -
     -
     - 145,703 cells synthesized; repair from -240.6 ps; 1,773 endpoints failing, the worst at the deadline registers
     - 31_reads_by_deadline.rst
   * - partition on the give-way after a drop (make final-rx_port gds-rx_port abstract-rx_port THREADS=10 at commit 7542feb, r34; sign-off -j 6)
     - rx_port
     - synthesis to GDS, abstract and views; sign-off
     - -13.5
     - -34.7
     - +3.3 FF
     - 0
     - router 0 violations; SIGNOFF FAIL on slack alone (25 passed), 4 endpoints from bc_gnt
     - 3,524 s, 13.1 GB; sign-off 1,370 s
     - 32_give_way_and_registered_counts.rst
   * - partition from the scripted ECO at 15 ps hold margin (make eco-rx_port THREADS=6, final stage reading eco.odb, commit 970c011, r34)
     - rx_port
     - ECO, final, GDS, abstract and views; sign-off
     - +12.6
     - 0.0
     - +13.4 FF
     - 0
     - SIGNOFF PASS (26 passed); 423 hold buffers added, 59.02% routed, over 58% within one point
     - ECO 21:22 to 22:13 UTC
     - 32_give_way_and_registered_counts.rst
   * - partition from the scripted ECO at 12 ps hold margin (make eco-rx_port THREADS=8, commit a740d6d, r34; sign-off -j 6)
     - rx_port
     - ECO, final, GDS, abstract and views; sign-off; scan shift; hand-off views
     - +11.9
     - 0.0
     - +10.9 FF
     - 0
     - router 0 violations; drc, lvs, routing clean; SIGNOFF PASS (26 passed); 5,048.5 um2 of cells, 58.8% routed
     - ECO 2,815 s, 13.7 GB; final 483 s; sign-off 1,418 s, 7.8 GB; hand-off 1,468 s
     - 32_give_way_and_registered_counts.rst
   * - top on the registered counts (make place-rx_strip THREADS=8, then make global-route-rx_strip THREADS=14, commit a740d6d, r34)
     - rx_strip
     - placement; clock tree and global route running
     - +10.5
     - 0.0
     -
     -
     -
     - 157,864 cells synthesized; 5,277 repair buffers at placement
     - 32_give_way_and_registered_counts.rst
   * - top on the registered counts, clock tree and global route (make global-route-rx_strip THREADS=14, commit a740d6d, r34)
     - rx_strip
     - clock tree; global route stopped in its first route's extra iterations
     - -20.3
     - -96.7
     - +5.0
     - not removed in 49 extra iterations; 45,089 in one route without them, 82% beside the trunk at the taps
     -
     - 124,703 um2 at the tree, 84%; 3,649 hold buffers; -17.2 ps and 109 endpoints read alone at SS
     - 33_top_tree_and_trunk_congestion.rst
   * - trial floorplan with the SRAM column's gaps open (make global-route-rx_strip THREADS=12 on a scratch copy of the floorplan, commit 779b115, r35)
     - rx_strip
     - placement; clock tree running
     - -72.1
     - -2,079.9
     -
     - 209 in one route without extra iterations at placement (565 with the column kept out)
     -
     - placement density 0.65 (0.80); all 111 failing endpoints are east output ports
     - 33_top_tree_and_trunk_congestion.rst
   * - partition rebuilt on a new machine (make THREADS=10 final-rx_port gds-rx_port abstract-rx_port, commit 5e5c3e2, r37)
     - rx_port
     - final, from the scripted ECO; GDS and views
     - +11.9
     - 0.0
     - +10.9 at FF
     -
     - 0 router violations after the ECO
     - final reports as in record 32; sign-off not run again
     - 34_sram_gaps_and_top_route.rst
   * - trial A, gaps open to the east edge, pins over the SRAM's height (scratch build with the partition's routed views before its ECO, r37a)
     - rx_strip
     - placement
     - -67.6
     - -1,558.7
     -
     - 298 in one route without extra iterations
     -
     - placement density 0.65; the 20 worst endpoints are tx_ outputs
     - 34_sram_gaps_and_top_route.rst
   * - trial C, gaps open for 18 um, pins over the whole slot (same scratch build, r37a)
     - rx_strip
     - placement
     - -153.7
     - -275.5
     -
     -
     -
     - placement density 0.71; worst scan_out[7], then buf_ctrl at -12.8
     - 34_sram_gaps_and_top_route.rst
   * - top on the floorplan with the SRAM gaps open (make THREADS=10 place-rx_strip, commit 1efc72f, r37)
     - rx_strip
     - placement
     - -69.9
     - -69.9
     -
     - 102 in one route without extra iterations
     -
     - placement density 0.71; scan_out[7] the only failing endpoint; 122,801 um2, 83%
     - 34_sram_gaps_and_top_route.rst
   * - top on the SRAM gaps, clock tree and global route (make THREADS=14 global-route-rx_strip, commit 1efc72f, r37)
     - rx_strip
     - clock tree
     - -3.5
     - -32.2
     - +9.2
     - 3,833 in one route without extra iterations on the tree's database
     -
     - 124,749 um2 at the tree, 84%; 6,688 hold buffers
     - 34_sram_gaps_and_top_route.rst
   * - top on the SRAM gaps, global route (same make, commit 1efc72f, r37)
     - rx_strip
     - global route; stopped at its slack floor after its repairs
     - -67.4
     - -1,023.9
     - -3.6
     - 0 after 10 extra iterations
     -
     - 125,920 um2, 85%; 2,222 hold buffers more; 101 max-slew misses, most at tx_ outputs; -90.8 ps before repair
     - 34_sram_gaps_and_top_route.rst
