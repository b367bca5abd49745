phb_buffer runs
===============

The table lists the runs of the flow. ``signoff.csv`` holds the figures that sign-off's record check compares against; it is written by ``make signoff SIGNOFF_FLAGS=--record`` (now by run release_1_2c, commit bfa4a4d, the build of release 1.2) and is not edited by hand. A run that decided something, or failed, also has a record of its own under the name in the first column. WNS and TNS are setup figures at ss in the functional mode, hold is the worst hold slack at ff, overflow is the global router's, and area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 12 9 8 9 6 6 6 7 6 16 20

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Note
   * - First synthesis
     - 2026-12-20
     - caa00af
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 424,972 um2 (54,663 cells)
     - LINES set to 48. At 64 and 56: 63,067 and 59,242 cells. No timing run.
   * - Placement at LINES = 64
     - 2026-12-20
     - 2977488
     - placement
     - -0.138 ns
     - -11.5 ns
     - not run
     - not run
     - not run
     - 548,021 um2 with scan flops
     - Flow bring-up. Worst path in posted_write, 36 cells deep.
   * - placement_lines48
     - 2026-12-20
     - 487346b
     - placement
     - +0.068 ns
     - 0
     - +0.05 ns (ideal clocks)
     - not run
     - not run
     - 477,039 um2 with scan flops
     - Placed timing met at ss on both clocks. 130 SRAM pin slews over 0.06 ns.
   * - placement_pin_drivers
     - 2026-12-20
     - 2a3faad
     - placement
     - +0.303 ns
     - 0
     - not run
     - not run
     - not run
     - 1,887,418 um2 with macros (45%)
     - buf_12 SRAM pin drivers and a located scan_en tree. No SRAM pin over 0.06 ns.
   * - route_trial
     - 2026-12-20
     - 9b3e109
     - detailed route, filler, GDS
     - not meaningful (stock clock tree)
     - not meaningful
     - not run
     - 0
     - 0 router markers, 0 antenna violations
     - 46% with fill
     - LINES = 64 placement with a stock clock tree, to settle routing. 4.40 m of wire, about 3 hours.
   * - full_pass_lines48
     - 2026-12-21
     - ba58a7d
     - routing, filler, sign-off on the routed database (ECO stopped)
     - -9.700 ns (sign-off, routed, before the ECO)
     - -23,940 ns
     - -0.341 ns at ff, -0.904 ns in shift at ss
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 539,880 um2 of cells (47% with macros before filler)
     - First make signoff at LINES = 48. Wires were estimated at half their capacitance before routing, so setup misses at ss.
   * - placement_rules_rc
     - 2026-12-21
     - 358b950
     - placement
     - -1.431 ns
     - -569.9 ns
     - not run
     - not run
     - not run
     - 46.6% with macros
     - Same netlist placed with the extraction rules' wire RC. The outbound line match misses by about 1.4 ns.
   * - eco_touched_nets
     - 2026-12-21
     - b8b56ac
     - ECO detailed route and first antenna round (stopped)
     - not run
     - not run
     - not run
     - not run
     - 0 router markers after the first detailed route, 7 in the antenna round when stopped
     - not run
     - Only the 3,702 touched nets rerouted, extraction in a session of its own. First detailed route 96 min; the round keeps rerouting every wire.
   * - placement_request_decode
     - 2026-12-21
     - 578404d
     - placement
     - -0.989 ns
     - -339.4 ns
     - not run
     - not run
     - not run
     - not recorded
     - Outbound requests decoded a cycle ahead. Stopped after placement. The merge's 64-way read of the line's words and the posted tag store's enable still missed.
   * - placement_merge_read
     - 2026-12-21
     - 0bb08ea
     - placement, then the full pass
     - -0.684 ns
     - -15.0 ns
     - not run
     - not run
     - not run
     - 46% placed
     - Merges read the open line's words by its own register, and posted tags load on every merge with room. 197 endpoints missed before repair, against 2,300. The same run went on as full_pass_decode.
   * - full_pass_decode
     - 2026-12-21
     - 0bb08ea, routing 565f658
     - clock trees, global route; detailed route not finished
     - -3.834 ns at global route (-0.03 ns after the clock stage)
     - -1,101 ns
     - -0.46 ns at ss (global route)
     - 1,172 gcells
     - not run
     - 47% with the clock tree
     - Global routing overflowed over the upper macro row, where the centre channel holds the tag store and every crossing net. Routing stopped three times on script faults. No sign-off verdict.
   * - centre_channel_trial
     - 2026-12-21
     - 736b7bd with the prefetch macros moved east (not kept)
     - global route
     - -6.63 ns at global route (+0.05 ns after the clock stage, -1.413 ns placed)
     - -878 ns
     - -1.14 ns at ss (global route)
     - 831 gcells
     - not run
     - not recorded
     - Centre channel doubled to about 136 um. The overflow moved over and beside the prefetch macros, so widening one channel does not cure it.
   * - full_pass_channels
     - 2026-12-21
     - 3d2553b
     - sign-off and own checks (``make signoff`` from a clean checkout)
     - -3.208 ns at sign-off (-1.75 ns at global route, -1.20 ns routed before the ECO by the flow's extraction)
     - -185.7 ns
     - +0.017 ns functional, -0.289 ns shift
     - 0 gcells
     - 0 router markers; DRC, LVS and antenna groups pass
     - 579,799 um2 (47.56% final with macros)
     - Soft blockages over each macro channel's whole length. SIGNOFF FAIL on the stale record row alone; slack, clocks and electrical open. Figures in runs/signoff.csv.
   * - port_buffer_trial
     - 2026-12-21
     - 3d2553b with the port buffers moved to their pins after global placement (not kept)
     - global route
     - -1.71 ns at global route (+0.07 ns after the clock stage, -1.319 ns placed)
     - -783 ns
     - -0.12 ns at ss (global route)
     - 0 gcells
     - not run
     - not recorded
     - The sb_maddr paths no longer start at the port, but global-route setup is no better: the byte-enable gate's enable stays worst.
   * - closure_ports_tree (band regions)
     - 2026-12-21
     - dd64909
     - global route, stopped
     - -1.190 ns placed, -0.03 ns after the clock stage
     - -184.2 ns placed
     - +0.02 ns at ss (clock stage)
     - still in maze rounds after 40 minutes
     - not run
     - placed wirelength 3.47 m
     - Port registers held to the north and south bands by regions; the placer kept all other logic out of the bands and packed the middle band. Dropped. The clean ``make signoff`` of this commit was stopped in global routing for the same reason.
   * - closure_ports_tree (strips)
     - 2026-12-21
     - bdc0cc7 with 40 um strips (not kept)
     - global placement
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not recorded
     - Global placement diverged (GPL-0305).
   * - closure_ports_tree
     - 2026-12-21
     - ba8fe2e
     - global route
     - -1.39 ns at global route (-1.143 ns placed, -0.574 ns after the clock stage on one endpoint)
     - -715 ns at global route
     - +0.02 ns at ss (global route)
     - 0 gcells, 4.98 m
     - not run
     - placed wirelength 2.79 m
     - Port buffers fixed at their pins, new byte-enable gate enable (-0.11 ns into the gate at global route, against -1.71 ns), per-pin SRAM spines and balance to a fixed target (latest sink 4.150 ns at the clock stage's estimate).
   * - closure_ports_tree (ECO trial)
     - 2026-12-21
     - e37a816 on the routed database of full_pass_channels
     - sign-off slack, electrical and clocks groups
     - -3.498 ns at sign-off (the third pass's far port buffers)
     - -190 ns
     - every hold item passed in both modes
     - 0 gcells
     - 0 router markers, 0 antenna nets
     - not recorded
     - The three ECO sessions: functional repair with setup, shift-mode hold (-0.53 to +0.05 ns, 140 buffers), new global route and reroute.
   * - closure_ports_tree (registers fixed)
     - 2026-12-21
     - ba8fe2e with the port registers fixed under their pins for global placement (as 81aa2e0, reverted)
     - global route
     - -2.53 ns at global route (-0.074 ns placed, +0.24 ns after the clock stage)
     - -1,921 ns at global route
     - -0.12 ns at ss (global route)
     - 365 gcells, 5.13 m
     - not run
     - placed wirelength 2.83 m
     - Best placement yet, but the port logic crowded the north edge; the latest HCLK sink rose to 4.64 ns at the clock stage. Dropped.
   * - full_pass_port_buffers
     - 2026-12-21
     - 51e8591
     - ECO reroute (stopped with the machine, build folder lost)
     - -1.60 ns at global route (-0.470 ns placed, +0.17 ns after the clock stage, +0.06 ns after the ECO's functional repair on the routed extraction)
     - -519 ns at global route
     - -0.07 ns at ss (global route); shift -1.33 to +0.05 ns in the ECO
     - 0 gcells, 5.05 m
     - 0 router violations, antenna rounds to 0
     - placed HPWL 2.82 m
     - Merge window as equality tests, rebuffer chains removed at the clock stage. Figures read off the logs while it ran (run record closure_guide_repair).
   * - closure_guide_repair (repair on the guides)
     - 2026-12-21
     - 2fa59c1 on the clock-stage database of full_pass_port_buffers
     - global route with repair
     - -0.46 ns at global route after the repair (-1.60 ns before)
     - -6.88 ns
     - not recorded
     - 0 gcells
     - not run
     - 1,036 cells resized, 170 buffers, 10 clones
     - Every gate enable met (+0.17 ns worst, byte_enables). 34 minutes on two threads.
   * - closure_guide_repair (entry table)
     - 2026-12-21
     - 45e2f15 with 2fa59c1
     - global route (repair lost with the machine)
     - -2.228 ns at global route before the repair (-1.271 ns placed, +0.29 ns after the clock stage)
     - -948.8 ns
     - not recorded
     - not recorded
     - not run
     - not recorded
     - Entry's next candidate searched ahead of the launch. New worst placed path be_read_address (30 cells).
   * - clock_tree_hub
     - 2026-12-21
     - e6f8ccc to c9d30c4 on the clock-stage input of 6cc56c9
     - clock stage
     - -0.59 ns after repair, one endpoint (sb_tready)
     - not recorded
     - +0.02 ns at ss (clock stage)
     - not run
     - not run
     - not recorded
     - HCLK tree with one trunk stage and spines into their own leaves: latest sink 4.150 to 3.594 ns, gates 1.636 to 1.323 ns on the clock stage's estimate. Fourteen trials in the record.
   * - full_pass_hub
     - 2026-12-22
     - ead7ac4
     - sign-off (SIGNOFF FAIL)
     - -1.176 ns
     - -11.72 ns
     - -0.216 ns
     - 694 gcells at global route, left to the detailed router
     - 1 (npc.2)
     - not recorded
     - Hub tree and repair on the guides. The ECO reroute laid a clock spine on met1 and met2 (HCLK 4.874 ns at ss).
   * - eco_reroute
     - 2026-12-22
     - 1437b57 with 4130585, 4debba3 and ef14ce6
     - sign-off (SIGNOFF FAIL, no record)
     - -0.175 ns
     - -0.344 ns
     - -0.208 ns
     - as full_pass_hub (same routing stage)
     - 0
     - not recorded
     - ECO round alone: constraints in the reroute, estimate under the extraction, NPC pairs. Antenna and DRC passed, HCLK 4.645 ns at ss.
   * - full_pass_ports
     - 2026-12-22
     - e43d1ec built, sign-off at a8efa8c
     - sign-off (SIGNOFF PASS)
     - +0.231 ns
     - 0
     - +0.036 ns
     - 0 gcells
     - 0
     - 585,228 um2
     - Port registers at their pins and the last repair on the rerouted database. 28 groups passed. Project checks miss HCLK insertion and skew at ss (3.823 / 0.617 ns) and SRAM pin slew (33 of 130 over 0.06 ns). At c067866 electrical was open on 7 slew and 2 capacitance pins.
   * - full_pass_trunk
     - 2026-12-23
     - 4a3d992 built, sign-off at 0f99d2c
     - sign-off (SIGNOFF FAIL)
     - -0.083 ns
     - -0.083 ns
     - +0.032 ns
     - 0 gcells
     - 0
     - 587,277 um2
     - Inverting HCLK trunk, heavy spines split, inverter-driven SRAM pins. 26 groups passed; slack (one endpoint behind a shift-mode hold buffer) and electrical (one o21ai_0 at 28.37 fF) failed. Every project check passed: HCLK 3.567 / 0.504 ns at ss, SRAM pin slew worst 0.0500 ns. The last repair reran after a pull.
   * - full_pass_split
     - 2026-12-23
     - c48f183
     - sign-off (SIGNOFF FAIL)
     - +0.303 ns
     - 0.00 ns
     - -0.030 ns (shift)
     - 0 gcells
     - 0
     - 586,241 um2
     - One uninterrupted make signoff from an empty folder. Second spine split round; ECO sessions read the SDC after the parasitics; last repair in two rounds. Setup and electrical passed; hold in shift at ff missed on four PCI inputs (-0.030 ns). Clock report failed: HCLK 3.680 / 0.668 ns at ss, set by a spine that the reroute put on met1 and met2.
   * - full_pass_corners
     - 2026-12-23
     - ffaedc3
     - sign-off (SIGNOFF FAIL)
     - +0.223 ns
     - 0.00 ns
     - -0.025 ns (shift)
     - 0 gcells
     - 0
     - 586,715 um2
     - One uninterrupted make signoff from an empty folder. Shift-mode hold repaired one corner at a time. Setup and electrical passed; hold in shift at ff still missed on the same four PCI inputs (-0.025 ns), read after the reroute. Clock report failed: HCLK 3.684 / 0.653 ns at ss, same spine as run full_pass_split. The clone held stale pending rows.
   * - full_pass_shift_final
     - 2026-12-23
     - 9230efd
     - sign-off (SIGNOFF PASS)
     - +0.2225 ns
     - 0.00 ns
     - +0.047 ns (shift)
     - 0 gcells
     - 0
     - 586,900 um2
     - One uninterrupted make signoff from an empty folder. Last repair in four rounds, shift-mode hold at ff and ss on the rerouted wires between two functional rounds. SIGNOFF PASS, 28 groups. Clock report failed: HCLK 3.684 / 0.653 ns at ss, same tree and spine as run full_pass_corners.
   * - full_pass_north
     - 2026-12-23
     - b5a7f76
     - sign-off (SIGNOFF PASS)
     - +0.228 ns
     - 0.00 ns
     - +0.052 ns (shift)
     - 0 gcells
     - 0
     - 588,444 um2
     - One uninterrupted make signoff from an empty folder. North spines start above the upper row's centre gap on drivers of their own; route derating 0.55 / 0.45 / 0. SIGNOFF PASS, 28 groups. Clock report: HCLK insertion 3.583 ns at ss met, skew 0.631 ns missed.
   * - clock_south_trial
     - 2026-12-23
     - e9a5202 (branch clock-south)
     - clock stage and one global route
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - South point for the spines below the lower row, clusters within their band, half-stage balance. Latest spine 3.483 and 3.513 ns at the clock stage against 3.404 ns; dropped.
   * - full_pass_skew
     - 2026-12-23
     - eee0dd0
     - sign-off (SIGNOFF PASS)
     - +0.217 ns
     - 0.00 ns
     - +0.052 ns (shift)
     - 0 gcells
     - 0
     - 588,887 um2
     - One uninterrupted make signoff from an empty folder. Round 0 of the last repair puts ten clkbuf_4 skew stages on early spines, read on the routed database's extraction. SIGNOFF PASS, 28 groups. Clock report passed all 25 checks: HCLK 3.582 / 0.549 ns at ss.
   * - release_1_1
     - 2026-12-24
     - 8f6459a
     - sign-off (SIGNOFF PASS), release
     - +0.217 ns
     - 0.00 ns
     - +0.052 ns (shift)
     - 0 gcells
     - 0
     - 588,887 um2
     - Build of release 1.1 in a clone beside the project's folder (lock applied). Corrected make stamps, otherwise the flow of full_pass_skew, and every figure the same. SIGNOFF PASS, 29 groups, then signoff run --release and make views-check on the same build.
   * - spare_full_trial
     - 2026-12-24
     - 3c31d27 (branch spare-cells)
     - last repair, round 4 (DRT-1231)
     - -0.17 ns (routing stage)
     - -0.50 ns (routing stage)
     - +0.05 ns (round 1, own extraction)
     - not read
     - not run
     - not read
     - Full make signoff of the spare-cell branch; round 4 of the last repair stopped on DRT-1231 (a design flop's RESET_B pin without access point). Latest HCLK sink 3.634 ns at ss before the skew stages on the routed database, over 3.6 ns, against 3.584 ns in release_1_1; 18 skew stages. Spares stay out of the flow until the clock tree has more margin.
   * - spare_cells_place
     - 2026-12-24
     - 19c030a (branch spare-cells)
     - clock stage
     - +0.24 ns
     - 0.00 ns
     - +0.04 ns (clock stage)
     - not run
     - not run
     - 618,272 um2
     - Spare cells (796 and 13 ties in 13 clusters, none in a macro row) placed through the clock stage; spare-cell check 72 of 72 on the placed and clock-stage databases. Earlier kits at 066399d and 28898fa in the same record.
   * - clock_margin_trials
     - 2026-12-24
     - 688d306 (branch clock-margin)
     - clock stage, global routes and one routing stage
     - -0.14 ns (global route, after repair)
     - -0.25 ns (global route)
     - not run
     - 0 gcells
     - 0 (routing stage)
     - not read
     - Cause of the clock wire on met1 and met2: the global router's layer assignment at full hub edges and the antenna rounds' reroutes. Rule on clock nets, net332 as a clock, spine starts 100 um out and north sinks apart: HCLK 3.015 to 3.521 ns at the routing stage against 2.925 to 3.568 ns, and 3.015 to 3.394 ns with the spine split limits at 310 and 380 fF. Not in the flow.

   * - release_1_2a
     - 2026-12-25
     - 97ba973
     - last repair, round 0 (DRT-1231)
     - +0.08 ns (ECO round, own extraction)
     - 0.00 ns (ECO round)
     - +0.04 ns (ECO round)
     - 0 gcells
     - 0 (routing stage)
     - not read
     - First layout of the RTL with the ten function repairs, flow of release 1.1. Latest HCLK sink 3.738 ns at ss before the skew stages on the routed database, over 3.6 ns, against 3.584 ns in release_1_1; 26 skew stages. Round 0 stopped on DRT-1231 at u_outbound.slot_data[10]'s RESET_B, so no sign-off verdict.
   * - release_1_2b
     - 2026-12-25
     - 4127a8d (branch release-b)
     - ECO reroute (stopped by hand)
     - +0.31 ns (clock stage)
     - not read
     - +0.02 ns (clock stage)
     - 0 gcells
     - 0 (routing stage)
     - not read
     - The repaired RTL with the clock flow of clock_margin_trials, beside release_1_2a. Latest spine 3.391 ns at the clock stage; routing and antenna rounds clean. Stopped in the ECO reroute to free the cores, so no routed HCLK figure.
   * - release_1_2c
     - 2026-12-25
     - bfa4a4d
     - sign-off, SIGNOFF PASS
     - +0.053 ns
     - 0.00 ns
     - +0.038 ns (shift mode)
     - 0 gcells
     - 0
     - 590,215 um2
     - Build of release 1.2: the repaired RTL with the clock flow of release_1_2b and the last repair's rerun on DRT-1231 (used once, in round 0). HCLK 3.522 ns and 0.498 ns skew at ss on sign-off's extraction; round 0 read 2.987 to 3.493 ns before its one skew stage. Every project check passed.
   * - release_1_3f
     - 2026-12-25
     - 16e7fc6
     - sign-off, not finished
     - not read
     - not read
     - not read
     - 0 gcells
     - not read
     - not read
     - Release 1.3 RTL before the held-stream mends (held streams, rule 10 by line, bus port order). Runs release_1_3a to release_1_3d were stopped on RTL faults found meanwhile and release_1_3e failed on GRT-0116 (run record release_1_3). Global route 32.82% of capacity, -0.20 ns at ss after the repair on the guides; routed with 0 violations; ECO functional repair -3.56 to +0.15 ns at ss. Stopped in the ECO reroute, and not taken up again since its RTL lacked the held-stream mends.
   * - release_1_3g
     - 2026-12-25
     - 1f8ce45, routing stage from 8c39a4f
     - routing stage, repair on the guides (stopped)
     - -11.62 ns (global route, before repair)
     - -6,592 ns (global route, before repair)
     - -0.94 ns (global route)
     - 1,544 gcells
     - not run
     - not read
     - Release 1.3 RTL with the held-stream mends. Clock stage: latest spine 3.394 ns, +0.30 ns setup and +0.05 ns hold after its repair. The first global route with the clock rules on went into GRT-0273 rounds (seven spines in 60 minutes) and was stopped, as was a try that put the rules back before the repair. With every rule off: 39.41% of capacity and 6.81 m of guides in 9 minutes, overflow left above posted_data_hi and in the channel beside it (901 gcells of it where the router found no capacity at all). Stopped in the routing stage's repair after 75 minutes of it (run record release_1_3).
   * - release_1_3h
     - 2026-12-25
     - ce4568f
     - sign-off, failed
     - +0.042 ns
     - 0.00 ns
     - +0.050 ns (shift mode)
     - 0 gcells
     - 0
     - 635,826 um2
     - Build of release 1.3 on the new floorplan (upper row's centre gap 152.5 um, north band 330 um). Routing stage: no overflow, -1.47 ns on the guides before its repair and -0.11 ns after, routed with 0 violations; ECO reroute 0 violations; last repair through all five rounds (round 2 ran again once on DRT-1231). HCLK 4.459 ns of insertion and 1.426 ns of skew at ss on sign-off's extraction of the final database, from spines laid on met1 and met2 (12.8 mm of clock wire there); PCLK 2.800 and 0.367 ns. Sign-off failed electrical (13 spine-leaf pins over 1.5 ns of slew, one pin over its capacitance limit) and clocks (HCLK port skew 0.632 ns); every other group passed (run record release_1_3).
   * - release_1_3_gaps
     - 2026-12-25
     - 94682af
     - global route of the clock stage (trial)
     - -11.71 ns (global route, before repair)
     - -3,352 ns (global route, before repair)
     - -0.90 ns (global route, both corners loaded)
     - 1,061 gcells
     - not run
     - not read
     - Floorplan trial on release_1_3g's netlist: upper row 40 um from the core edge, 70 um gaps inside the pairs and at the east end, 152.5 um centre gap under the tag store. Global route 36.72% of capacity, 6.34 m of guides (run record release_1_3).
   * - release_1_3_north290
     - 2026-12-25
     - 94682af with band shares 340, 280, 290
     - global route of the clock stage (trial)
     - -8.85 ns (global route, before repair)
     - -2,997 ns (global route, before repair)
     - -0.12 ns (global route, both corners loaded)
     - 217 gcells
     - not run
     - not read
     - The gaps of release_1_3_gaps with a taller north band (shares 340, 280, 290). Global route 35.07% of capacity, 6.03 m of guides (run record release_1_3).
   * - release_1_3_north320
     - 2026-12-25
     - 94682af with band shares 310, 280, 320 (as ce4568f)
     - global route of the clock stage (trial)
     - -1.47 ns (global route, before repair)
     - -397 ns (global route, before repair)
     - -0.11 ns (global route, both corners loaded)
     - 0 gcells
     - not run
     - not read
     - The gaps of release_1_3_gaps with shares 310, 280, 320 (north band 329.5 um). Global route 33.16% of capacity, 5.71 m of guides; clock stage latest spine 3.367 ns. Taken into the flow (run record release_1_3).
   * - release_1_3_rules
     - 2026-12-26
     - e6e03bc
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - Clock stage of the release 1.3 netlist as in run release_1_3h (latest spine 3.367 ns at the clock stage), global route with every clock rule on: 33.12% of capacity. Latest HCLK sink on the guides 3.944 ns at ss, on hclk_tags_spine_8, whose guide ran 2,698 um (planned 699 um) down the centre gap, west through the middle band and up the gap inside the posted pair, 566 fF. Earliest 3.138 ns (run record release_1_3).
   * - release_1_3_split250
     - 2026-12-26
     - e6e03bc with spine split limits of 250 and 310 fF
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - 51 spines split (25). Latest sink on the guides 3.987 ns. Dropped.
   * - release_1_3_north110
     - 2026-12-26
     - e6e03bc with north clusters of at most 110 sinks
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - 17 north tag spines (15). Latest sink on the guides 3.971 ns. Dropped.
   * - release_1_3_west
     - 2026-12-26
     - f61a866
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - West north point above the gap inside the upper row's posted pair for north spines west of x 855 um, with region drivers of their own. Latest sink on the guides 3.781 ns, on hclk_posted_spine_4 (three leaves 760 um apart, 436 fF). Taken into the flow.
   * - release_1_3_spread
     - 2026-12-26
     - f61a866 with spines over 450 um of leaf spread split
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - 36 spines split. Latest sink on the guides 3.745 ns, on hclk_posted_spine_11, a split half left with one leaf at x 339 um on the centre north point.
   * - release_1_3_starts
     - 2026-12-26
     - 0427595
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - The spread split, and each north spine's first buffer moved to the north point on the side of its leaves after the splits (one moved). Clock stage latest spine 3.407 ns, 90 balance stages. Global route 33.15% of capacity; latest sink on the guides 3.645 ns (hclk_tags_spine_10), earliest 3.143 ns. Taken into the flow; its clock stage is byte for byte that of runs release_1_3i and release_1_3j.
   * - release_1_3i
     - 2026-12-26
     - b39d214, 0427595 from the clock stage, babc4a4 from the ECO round
     - ECO reroute, cut off
     - +0.01 ns (ECO round)
     - 0.00 ns
     - +0.03 ns
     - 0 gcells
     - not read
     - not read
     - First full run of the west north point and the rules kept on. Routing stage: no overflow, -1.46 ns before its repair and -0.33 ns after. The shift-mode ECO crashed in write_spef on a wire that still named a buffer removed by the repair (mended in babc4a4, and the make run went on from the ECO round). The machine was replaced during the ECO reroute's antenna rounds, so the run has no result (run record release_1_3).
   * - release_1_3j
     - 2026-12-26
     - 43d8ee4, 5d8c394 from the clock stage (comments only)
     - last repair, round 1, not finished
     - +0.01 ns (ECO round)
     - 0.00 ns
     - +0.03 ns
     - 0 gcells
     - 2,152 (round 1)
     - not read
     - Clean-clone make signoff of the flow with every clock rule on and the west north point. No global route overflowed or printed GRT-0273; routing stage -1.46 to -0.33 ns on the guides; ECO reroute at 33.68% of capacity with 67 router violations left, cleared in round 0 of the last repair; 6.2 mm of clock wire on met1 and met2. HCLK after the skew stages 3.628 ns of insertion and 0.651 ns of skew at ss on the flow's extraction, both over, the latest sinks on the tag store's west spines (west driver 303 fF, spine buffers at 0.49 ns of slew); PCLK 2.761 and 0.370 ns. Round 1 of the last repair began at -1.20 ns and 961 touched nets; its detailed route stood at 2,152 violations after 11 of 20 passes when the record was written, so no sign-off verdict (run record release_1_3).
   * - release_1_3j_split
     - 2026-12-26
     - 5d8c394 with late spines split in round 0
     - round 0 of the last repair (trial)
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - On release_1_3j's rerouted database, spines with a sink over 3.5 ns (hclk_tags_spine_10 and _8) got a second clkbuf_16 beside them for their far leaves. The west driver's net, routed again among the finished signal nets, grew from about 1,030 to 1,568 um (474 um on met1 and met2, 348 fF), and the latest sink moved to 3.680 ns. Dropped.
   * - release_1_3j_invert
     - 2026-12-26
     - 5d8c394 with late region drivers inverted in round 0
     - round 0 of the last repair (trial)
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - On the same database, the tag store's west driver and its five spine buffers as clkinv_16. The driver's net was routed again to 1,566 um (478 um on met1 and met2, 496 fF, 0.345 ns of wire), and the latest sink moved to 3.658 ns. Dropped; the change belongs in the clock stage.
   * - release_1_3_west_all
     - 2026-12-26
     - 5d8c394 with every west driver and its spines inverted
     - clock stage (trial)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Four west drivers and their spines as clkinv_16. Each inverter put 31 fF more on its gate or the hub net, and the latest spine at the clock stage rose from 3.407 to 3.571 ns, on prefetch spines. Dropped.
   * - release_1_3_west_tags
     - 2026-12-26
     - 49c3600
     - global route of the clock stage (trial)
     - not read
     - not read
     - not read
     - 0 gcells
     - not run
     - not read
     - Only a west driver of more than three spines inverted (the tag store's, five spines). Clock stage latest spine 3.395 ns, 84 balance stages; the gate's other spines about 0.18 ns later than with a clkbuf_16 driver. Latest sink on the guides 3.623 ns on hclk_outbound_spine_25 (3.645 ns before, on hclk_tags_spine_10), earliest 3.141 ns. On release_1_3j's extraction, with the changed nets as lumped loads, the tag store's latest sink 3.298 ns against 3.595 ns with the clkbuf_16 kept. Taken into the flow.
   * - release_1_3k
     - 2026-12-26
     - 49c3600
     - last repair, not finished
     - -0.70 ns (after the ECO reroute)
     - -1.76 ns (after the ECO reroute)
     - not read
     - 0 gcells
     - not read
     - not read
     - make signoff on a copy of release_1_3j's build folder, which reran every stage from the clock stage after the west inverters. Routing stage: HCLK 2.931 to 3.461 ns at ss on its extraction (release_1_3j 2.850 to 3.469 ns), the west tag spines at 3.268 ns (3.469 ns), the latest on the south spine hclk_tags_spine_18 behind gate_tags, which came 0.12 ns later with the inverter's input. ECO round -2.95 to +0.07 ns; after the ECO reroute, no overflow and no GRT-0273, HCLK 2.921 to 3.479 ns at ss before the skew stages (release_1_3j 2.932 to 3.623 ns), 2 skew stages. In the last repair when the record was written, no sign-off verdict (run record release_1_3).
