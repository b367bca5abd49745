# phb_buffer

phb_buffer is the posted-write and delayed-read coherence buffer of a PCI host bridge. It sits between the snooping 64-bit system bus of a two-core processor (HCLK, 80 MHz) and a 32-bit, 66 MHz PCI interface unit (PCLK), posting inbound PCI writes into 32-byte lines, serving inbound reads as delayed transactions from a prefetch buffer, and merging outbound core writes into PCI bursts. It is one flat level on sky130_fd_sc_hd with seven SRAM macros, built by the project's own Yosys and OpenROAD scripts.

<img src="runs/release_1_2c_route.png" width="480" alt="Routed phb_buffer at LINES = 48 after the last repair of run release_1_2c, the build of release 1.2: the upper macro row of posted and prefetch data, the lower row of byte enables and outbound data, logic bands between and around them">

Release 1.3 changes the RTL of the delayed reads and of the bus port's request order, below, and is **not signed off**. Its latest layout, run release_1_3j (`make -j3 signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder at commit 43d8ee4, and from the clock stage on at 5d8c394, which changes only comments), misses the HCLK limits narrowly. On the extraction after the last repair's skew stages the project's clock report reads 3.628 ns of insertion and 0.651 ns of skew at ss, against 3.6 and 0.6 ns. PCLK passes (2.761 and 0.370 ns) and no global route overflowed. The make run had not reached sign-off when this was written, since its last repair's functional round still stood at 2,152 router violations after 11 of its 20 passes. The latest sinks hang on the tag store's west spines, behind a region driver that drives about 1,030 um of wire from the hub. The flow at the present head makes that driver and its spines' first buffers clock inverters (specification, Clock trees). Run release_1_3k, the same flow from the clock stage on with that change, reads the HCLK sinks at 2.931 to 3.461 ns at ss on the extraction of its routing stage (release_1_3j: 2.850 to 3.469 ns), and 2.921 to 3.479 ns after its ECO reroute, where release_1_3j read 2.932 to 3.623 ns. That is inside both limits before the skew stages. It had reached the last repair when this was written and has no sign-off verdict (run record `runs/release_1_3.rst`). The signed-off build is still release 1.2 (run release_1_2c, commit bfa4a4d, `SIGNOFF PASS phb_buffer: 29 passed`), on the RTL before these changes, and the figures under Targets and results and Hand-off views are that build's. Sign-off's lock, design, bench, coverage and mutant groups, the induction proofs, the stamp-input check and the four-state reset check pass on the RTL and bench of release 1.3 (sign-off's groups at commit ba5726f, and a clean-clone dry run of `.ci/run` at commit 43d8ee4, 10 of 10 steps).

Against release 1.2, release 1.3 changes the delayed reads and the bus port's request order:

- A RADDR that the PCLK side retries itself, because it waited more than 15 PCLK cycles behind writes, no longer costs its entry the lines. If the HCLK side's late answer is a stream, its first words (up to 16) are held at the head of response_fifo for the device's next RADDR to the same address, which takes them at once. RADDRs that get RETRY at once meanwhile still renew or allocate their entry. In bench case C9 a device repeating its read while another writes 120 back-to-back bursts, every RADDR late, gets its data after 10 RETRYs with 42 of the bursts written, at CONTROL 0x17 and 0x15. On the RTL of release 1.2 it got none until the bursts had ended (88 RETRYs).
- A held stream is dropped by a write into the four lines from the read address on, or by a snoop that invalidates one of them at any time after the stream began, also before the HCLK side has taken the late REND. A drop no longer gives up the read. The entry fetches it again, and after a snoop it fetches only the addressed line, which it keeps as rule 8's second fill and delivers alone, so a core storing to that line in a loop cannot starve the read. The hold has no limit of its own. The entry's discard timer runs while its stream is held and frees it when the read is not repeated within 2048 HCLK cycles. With a core storing to the line read every 40 to 100 HCLK cycles under the flood of C9, the read gets its two words after 21 late RETRYs with 53 of the bursts written (C21), and with repeats 1100 to 1400 PCLK cycles apart it gets data on the third try (C22). On the RTL before these mends (commit 04845d0) both got data only after the bursts had ended, and a repeat 118 ns after a snoop of the held stream's second line got the words from before the store (C20).
- Rule 10 past an entry's first eight lines holds a streaming refill only while a posted line taken before the RADDR holds that refill's own line. The refill waits at the bus port while its address matches one of the posted tags that were pending at the RADDR. A held stream's merges are judged from its head line, and a snoop no longer drops a refill whose request still waits at the port.
- The bus port loads neither a posted line nor a first prefetch while the streaming entry reads out a line, whose refill follows a few cycles later. With grants every 9 HCLK cycles a stream of 512 words behind 24 posted lines of other addresses now takes 512 PCLK cycles with no silent cycle (C10). It took 673 on the RTL of release 1.2 and 590 on that of release 1.1.

Each change has bench cases that fail on the RTL of release 1.2 (C9, C9b and C10) or on the RTL before the held-stream mends (C11d, C12, C13, C19a, C20 to C22), or that cover the held streams (C11 to C24, H9 and P7). No metal-only change could carry new logic of this size, so release 1.3 is a new layout from synthesis. Release 1.2 had no ECO script or metal patch of its own, since its ECO rounds are stages of the flow. The flow changed in five places. The upper macro row starts 40 um from the core edge and its centre gap, under the tag store, is 152.5 um wide, and the north logic band is 330 um tall and the south band 319 um (specification, Floorplan). The routing stage's incremental global route after its repair allows congestion, as the first global route does. The global routes of the routing stage and the ECO reroute keep every non-default rule on, so the clock nets take their layers ahead of the signal nets. And the HCLK spines bound for the west half of the north band start at a second north point above the gap inside the upper row's posted pair, with region drivers of their own, because the global router found met3 full across that half and detoured them through the middle band. The tag store's west driver and its spines' first buffers are clock inverters (specification, Clock trees, and run record `runs/release_1_3.rst`).

The flow closes the layout in these steps after routing. The ECO round repairs the functional mode, then shift-mode hold with the scan-clock delay in a session of its own, at ff and then at ss, and routes every signal net again. The last repair then runs in five rounds on the rerouted database, each with its own extraction read in a session of its own: HCLK skew stages, functional, shift-mode hold at ff, shift-mode hold at ss and functional again. Round 0 reads every HCLK spine's sinks at ss and puts clkbuf_4 stages ahead of spines whose earliest sink lies more than 0.5 ns below the latest (one in release 1.2). The routing stage and the ECO reroute derate met1 and met2 by 0.55 and 0.45 and met3 to met5 not at all.

The design is one flat level, so its sign-off timing is the flat timing.

## Releases

Release 1.3 has no signed-off layout yet (above, and run record `runs/release_1_3.rst`, with every layout run of it and why each failed or stopped). Release 1.2 is the build of run release_1_2c. The make run took 2 h 43 min and gave `SIGNOFF PASS phb_buffer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with every project check passing, `make views-check` among them. `signoff run signoff/phb_buffer.toml --release -j 8` on the same build then gave `SIGNOFF PASS phb_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 19 min 19 s, the record check holding every figure to `runs/signoff.csv`. After bench case H8 was added (commit 59898d5, bench only), the same release run at commit c44c85c on the same build gave the same verdict, with the bench, coverage, gate-level bench (24 of 24) and mutant groups passing. The hand-off views under `build/flow/views_out/` come from its patched ECO database.

Release 1.1 (commit 8f6459a, run record `runs/release_1_1.rst`) was signed off on the RTL before the ten repairs, with HCLK at 3.582 ns and 0.549 ns of skew at ss and worst setup +0.217 ns. Release 1.0 (2026-12-22, commit a8efa8c) passed `signoff run --release` with 29 groups but was not signed off, since HCLK insertion and skew at ss (3.823 and 0.617 ns) and the SRAM address and mask pin slew were still missed.

## Targets and results

Figures are sign-off's own timing on its own extraction of the patched ECO database, in both modes at ss, tt and ff, and the project's scripts on the same database with sign-off's SPEF, from run release_1_2c (commit bfa4a4d), the build of release 1.2 on the RTL before the changes of release 1.3. SRAM timing rests on the typical SRAM view, so it is an estimate.

| Target (statement of work) | Limit | Measured | Run, commit |
|---|---|---|---|
| HCLK setup at ss, routed | 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.053 ns (sb_mack into u_sysbus_port.sb_maddr[19]); shift mode +15.784 ns | release_1_2c, bfa4a4d |
| Setup at tt and ff | as above | +2.996 ns at tt, +4.210 ns at ff (functional); shift +17.374 and +18.034 ns | release_1_2c, bfa4a4d |
| Hold, every mode and corner | 0.05 ns uncertainty | functional +0.358 / +0.130 / +0.055 ns at ss / tt / ff; shift +0.304 / +0.105 / +0.038 ns | release_1_2c, bfa4a4d |
| Slew, capacitance and fanout | Liberty and SDC, 1.5 ns slew | no pin over in either mode at any corner | release_1_2c, bfa4a4d |
| HCLK insertion and skew, ss and ff | 3.6 ns and 0.6 ns | insertion 3.522 ns at ss and 1.274 ns at ff, skew 0.498 ns and 0.208 ns (latest sink u_snoop_tags.posted_tag[15][0] at 3.522 ns, earliest at 3.024 ns) | release_1_2c, bfa4a4d (scripts/clock_report.tcl and scripts/clock_stages.tcl on sign-off's SPEF) |
| Regional gate arrivals | within 0.3 ns | spread 0.002 ns at ss, 0.001 ns at ff | release_1_2c, bfa4a4d |
| PCLK insertion and skew | 3.0 ns and 0.5 ns | insertion 2.440 ns at ss and 0.893 ns at ff, skew 0.367 ns and 0.140 ns | release_1_2c, bfa4a4d |
| Port registers against the mean clock arrival | sign-off's clocks check | passed in both modes (port skew 0.180 ns on HCLK and 0.185 ns on PCLK at ss, 0.256 ns on SCLK in shift) | release_1_2c, bfa4a4d |
| Clock pin slew | 150 ps at tt (sign-off's clocks check) | passed, worst 89 ps | release_1_2c, bfa4a4d |
| HCLK flops behind a regional gate | 85%, every macro | 91.4% (7,471 of 8,173), 14 of 14 macro clock pins | release_1_2c, bfa4a4d (scripts/clock_gating_share.tcl) |
| SRAM address and mask pin slew | 0.06 ns at ss (design limit of the kit's 0.04 ns) | 0 of 130 driven pins over on the routed database, worst 0.0513 ns at ss (0.0332 ns at tt); worst 0.0494 ns on the placement estimate | release_1_2c, bfa4a4d (scripts/macro_pin_slew.tcl) |
| Static IR drop per rail | 3% with 6 mW per macro | 0.88% (14.1 mV) on VPWR and 0.80% (12.8 mV) on VGND, both at prefetch_data_lo | release_1_2c, bfa4a4d |
| Power on the workload run | none | 79.52 mW at ss | release_1_2c, bfa4a4d |
| DRC, LVS, antennas, routing | no violation | all passed; 0 router violations; 3.94 m of wire | release_1_2c, bfa4a4d |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | all pass; gate-level bench 24 of 24 runs | release_1_2c, bfa4a4d |
| Bench mutants and coverage | 85% and 70% of mutants, 90% of lines and branches | mutants and coverage groups passed at bfa4a4d; with bench case H8 (commit 59898d5) 18 of 20 control mutants are caught, 99.4% of lines and 98.8% of branches | release_1_2c, bfa4a4d; bench at 59898d5 |
| Scan | eight chains, no bit lost | six chains of 1,362 or 1,363 HCLK flops and two of 524 and 525 PCLK flops, 1,619 shift cycles, no bit lost or unknown | release_1_2c, bfa4a4d (scripts/scan_shift.sh) |
| Four-state reset | no control output unknown after reset | passed, 376 checks | release_1_2c, bfa4a4d (scripts/four_state_reset.sh) |
| Outline | rectangle, 1.3:1, 44% start | die 2330.8 x 1808.8 um (4,215,987 um2), 43.97% at the start, 46.46% placed, 47.81% final with 1.02% more in decap | release_1_2c, bfa4a4d (scripts/check_floorplan.tcl) |
| Size | about 38,000 placed cells | 54,988 synthesized cells at LINES = 48 (50,944 without buffers and ties); 68,954 placed cells in the final database by sign-off's count, taps, fill and decap aside; 590,215 um2 of standard cells after routing | release_1_2c, bfa4a4d |

## Building and testing

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs `signoff run signoff/phb_buffer.toml --only lock,design,bench,coverage,mutants -j 2` beside synthesis, floorplan and power grid (`make floorplan`) and then global placement (`make global-place`). The early constraint check (`make early`), the floorplan, port and scan check (`make check-floorplan`) and the gated-flop share (`make gating`) follow on the globally placed database (`CHECK_PLACED=build/flow/3_1_global.odb`). When the bench is done, its two threads take the stamp-input check (`make stamps-check`), the induction proofs that stand beside the bench for mutants 102 and 24 (`make proofs`), the supply feed points against the grid (`make power-sources`) and the four-state reset check (`make four-state`) while placement goes on, so CI never uses more than six threads. Detailed placement with repair stays in `make place` and `make signoff`. Each of the project's checks also runs once on a deliberately broken input, which it must fail.

A clean-clone dry run of `.ci/run` at commit 43d8ee4, with an empty HOME, passed all 10 steps in 1,392 s (23.2 minutes) beside the placement and clock stage of run release_1_3j (bench with coverage and mutants 556 s, synthesis and floorplan 80 s, global placement 1,235 s, early check 63 s, proofs 49 s). At commit a23b66c, on a quiet machine, the same steps took 1,014 s. Global placement keeps little more than one core busy, and it wrote a byte-identical database at four and six threads (837 and 823 s), so CI runs it at the flow's four threads and checks the same database that `make signoff` places.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make global-place`, `make place` | synthesis, floorplan with scan swap and power grid, global placement with the port buffers fixed at their pins, placement with repair, under `build/flow/` |
| `make model` | the two Murphi protocol models (needs the `rumur` package) |
| `make bench` | the testbench through signoff |
| `make proofs` | the induction proofs that no prefetch slot is launched while marked dropped (`tests/cases/drop_clear_at_launch.sh`) and that every prefetch hit an entry takes was compared against a valid tag (`tests/cases/prefetch_hit_valid_tag.sh`), and their failures on a variant whose retry leaves the mark set and on one that takes hits in the second cycle after a launch |
| `make stitch`, `make cts`, `make route`, `make final`, `make gds`, `make views`, `make eco` | scan stitching, clock trees, routing, filler, GDS, hand-off views and the ECO rounds (functional repair, shift-mode hold with the scan-clock delay in a session of its own and hold repaired at ff and then at ss, reroute, and the last repair on the rerouted database in five rounds, HCLK skew stages, functional, shift-mode hold at ff and at ss, and functional, which writes `build/flow/eco/patched.odb`) |
| `make signoff` | every stage from a clean checkout to the ECO's GDS and the views, then `signoff run signoff/phb_buffer.toml` with every group and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `make clock-report`, `make utilization` | scan shift through every chain, clock insertion, skew, gate arrivals and gated share at ss and ff, and final utilization, on the patched ECO database |
| `make route-rules` | the logs of the routing stage, the ECO reroute and the last repair's rounds, which must show a global route and no clock rule dropped by the global router (GRT-0273) |
| `make macro-slew`, `make macro-slew-routed` | SRAM address and mask pin slews on the placed database, and on the patched ECO database with sign-off's ss extraction (the figure of record) |
| `make clock-stages` | delay, load and slew of every HCLK and PCLK stage at ss and ff on the patched ECO database with sign-off's extraction, per spine and per stage type |
| `make stamps-check` | each flow stage's content stamp against the repository files that its scripts read, and its failure on a copy whose last-repair stamp drops a file |
| `make views-check` | the hand-off views read back in KLayout, OpenROAD and OpenSTA, and the timing model against the flat timing |

Stages rerun when the content of their inputs changes. `make stamps-check` (`scripts/stamp_inputs.py`) holds each stage's content stamp to the repository files that its scripts source or open by name, and fails on a stage that runs a script without a stamp. The kit's files are outside the stamps, since the machine fixes them, and the run-time SRAM views made from them have a stamp of their own. `build/` is a link to a folder outside the repository, made by hand (`ln -s /var/cache/phb_buffer build`); a plain folder works too.

### Hand-off views

`make views` writes the views of the patched ECO database (`build/flow/eco/patched.odb`) into `build/flow/views_out/`, and `make views-check` reads each one back in the tool that integration would use. The Liberty model and SPEF of each corner are written in an OpenROAD session of their own, so that no arc of a model mixes corners. The corners are ss_100C_1v60 (ss) and ff_n40C_1v95 (ff).

| View | Files | Written by | Read back by |
|---|---|---|---|
| Layout | `phb_buffer.gds` | the ECO round's stream (`flow/gds.py`), copied | KLayout: phb_buffer is the only top cell, its outline is the LEF's size, and every port and supply has a label |
| Abstract | `phb_buffer.lef` | `write_abstract_lef` | OpenROAD, placed under a top netlist generated from the RTL ports: every port is a pin of the same direction on the outline, with VPWR and VGND |
| Timing model | `phb_buffer_ss.lib`, `phb_buffer_ff.lib` | `write_timing_model` on the functional constraints | OpenROAD under the same top: ports against the RTL, the corner's voltage and temperature, every arc timed from the top's ports |
| Netlist | `phb_buffer.v` | `write_verilog` without fill, decap and tap cells | OpenSTA with the SPEF and SDC of each corner and mode |
| Parasitics | `phb_buffer_ss.spef`, `phb_buffer_ff.spef` | OpenRCX with the kit's max and min rules | OpenSTA: every net with a load is annotated |
| Constraints | `phb_buffer_func.sdc`, `phb_buffer_shift.sdc` | `write_sdc` after both corners' SPEF | OpenSTA at ss and ff: no warning, worst slack |

The model holds the functional mode only, with scan_mode and scan_en at 0. Its arcs contain the block's clock tree, so the top must time it with propagated clocks, since OpenSTA takes the tree back out of the clock-to-output arcs of an ideal clock. The port delays in each SDC refer to the register nearest the mean clock arrival at both corners, so one file serves ss and ff. The SRAMs have a typical view only, and every SRAM delay in these views is an estimate.

The check also times the block flat in OpenSTA from the netlist and SPEF, under the functional SDC without port delays, derates and driving cells, as the model was written, and compares the two for every one-bit port and both end bits of every bus (258 arcs a corner, every port group). Setup and hold must agree within 2 ps. Clock-to-output must not be optimistic and may be pessimistic by up to 5% of the flat figure, which is the late derate of the block's sign-off. The model charges the external load (0.02 pF) to the port driver as a lumped capacitance, while the flat timing sees it through the port net's resistance, so the model is pessimistic there. `tests/cases/views_bad.sh` removes the shift-mode SDC, removes pin sb_mack from the LEF and passes the ss model off as the ff one, and the check must fail on each.

The views of release 1.2 were written by run release_1_2c (commit bfa4a4d) from its patched ECO database and read back by `scripts/read_views.tcl` (`make views-check`):

| Mode | Corner | Worst setup | TNS | Worst hold |
|---|---|---|---|---|
| func | ss | +0.054 ns | 0 | +0.358 ns |
| func | ff | +4.210 ns | 0 | +0.055 ns |
| shift | ss | +15.784 ns | 0 | +0.302 ns |
| shift | ff | +18.034 ns | 0 | +0.038 ns |

These agree with sign-off's own timing of the same build to within 2 ps (sign-off: +0.053, +4.210, +15.784 and +18.034 ns of setup, +0.358, +0.055, +0.304 and +0.038 ns of hold). Both rest on the typical SRAM view, so they are estimates.

| Corner | Setup and hold, model minus flat | Clock-to-output, model minus flat | Worst clock-to-output arc |
|---|---|---|---|
| ss | within 0.1 ps (180 arcs) | +53 to +123 ps, at most 3.2% (78 arcs) | scan_out[0] rise, 4.280 ns against 4.156 ns |
| ff | within 0.1 ps (180 arcs) | +22 to +55 ps, at most 4.1% (78 arcs) | scan_out[0] rise, 1.485 ns against 1.431 ns |

Every model arc is timed from the top's ports (924 of 924 at each corner). No loaded net lacks parasitics. The 228 unannotated drivers are unused SRAM read outputs, unused input bits (reg_wdata[11:8], sb_taddr[2:0]) and spare tie outputs, which drive nothing.

## Tools

The project needs the installed sign-off command `signoff`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, `jq`, and `rumur` for the models. The kit is sky130A with sky130_fd_sc_hd and the sky130 SRAM macros, found through `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the plan, with the ordering and coherence rules, clocks, resets, floorplan and budgets
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the SoC integration team
- `runs/`: the runs table and a record of each run that decided something

## Open items

- Release 1.3's HCLK tree misses its limits in run release_1_3j by 0.028 ns of insertion and 0.051 ns of skew at ss (3.628 and 0.651 ns on the extraction after the skew stages). The latest sinks hang on the tag store's west spines, above. The earliest, on hclk_prefetch_spine_20 at 2.977 ns, got no skew stage, because its flops launch a path with -0.423 ns of setup slack at that point of the last repair. The clock stage at the present head makes the tag store's west driver and its spines' first buffers clock inverters, which takes about 0.30 ns off those sinks on the same wires. Run release_1_3k, which has them, reads its HCLK sinks at 2.921 to 3.479 ns at ss on the extraction after its ECO reroute, but has no finished layout yet. The guide estimate of the clock stage read the latest sink within 0.02 ns of the extraction after the reroute in run release_1_3j, but 0.26 ns early in run release_1_3h, so it is no safe offset on this floorplan. No stage fails on a GRT-0273 message, which would mean that the global router had dropped a clock rule. Run release_1_3j printed none, which was read in its logs.
- The ECO reroute of run release_1_3j left setup at -1.42 ns at ss on its extraction (-1.20 ns after the skew stages), after the ECO round had repaired it to +0.01 ns on the routing stage's wires. The last repair's functional round then touched 961 nets, mostly in the tag store's half of the north band, and its detailed route began at 31,863 violations and stood at 2,152 after 11 of its 20 passes, over three hours into the round. Run release_1_3k read -0.70 ns at the same point. A run of the present head should budget for that round or find why the reroute costs so much setup there.
- The last repair cannot mend a late region driver. A round that touches a driver's net routes it again among the finished signal nets: in two trials on run release_1_3j's database the west tag driver's net grew from about 1,030 to 1,566 um, 478 um of it on met1 and met2, and the latest sink came out later than before (run record `runs/release_1_3.rst`).
- Port registers: 282 of the 430 registers on system-bus port paths stand in the north band and 835 of the 896 on PCI port paths in the south band (run release_1_2c). Release 1.1 had 378 of 430 and 240 of 249. The PCI count grew because commands now go into ordered_fifo's words at the edge that takes them, so those registers lie on port paths. Only the registers next to a port buffer are fixed there, and the others are reached through logic. Sign-off's port-skew check passes, and the worst setup path at ss (+0.053 ns) runs from sb_mack into one of the north registers. The shortfall is listed in `signoff/pending`.
- Setup at ss has 0.053 ns in hand, against 0.217 ns in release 1.1. The three worst paths start at sb_mack and end in the master request's address and id registers.
- In release 1.2 (run release_1_2c) HCLK has 0.078 ns of insertion and 0.102 ns of skew in hand at ss. The latest sink is on hclk_tags_spine_6, a north spine, and 6.5 mm of clock wire still lies on met1 and met2, 505 um of it on hclk_free_north_driver's net, which climbs the centre gap from the hub to the north point under the wide rule and lies wholly on met1 and met2. Thirteen clock nets that drive no register carry no clock_single rule, among them the regional gates' outputs (hclk_registers, 171 um, and byte_enables.clock, 141 um), because they are not yet typed as clocks when the clock stage sets the rule. The clock layer report in the ECO reroute and the last repair prints these figures but fails no stage (design review M3). Three early spines can still be held from the skew stages when their first buffers share a gate's or region driver's net.
- The last repair's rerun on DRT-1231 covers a pin whose access the touched nets' new wires blocked. It was seen to work once, in round 0 of run release_1_2c. A round that stops twice on one pin or on any other error still fails the stage.
- Spare cells for metal-only changes are designed, reviewed (design review S1 to S10) and checked through the clock stage on the branch spare-cells (commit 510a09d, run record `runs/spare_cells_place.rst`), but are not in the flow. Their full trial (run record `runs/spare_full_trial.rst`) was made on the clock flow of release 1.1 and read the latest HCLK sink at 3.634 ns at ss. No trial has been made on the clock flow of release 1.2.
- Putting back the guides of a global route without overflow rounds for the clock nets left 70 shorts on a spine that the first route had laid across a macro (run record full_pass_trunk).
- The ECO round routes every signal net again after its first two rounds; the last repair then routes only its touched nets in five rounds, each with its extraction read from a session of its own.
- Continuous integration took 23.2 minutes in a clean-clone dry run of `.ci/run` at commit 43d8ee4 (10 of 10 steps passed, beside a layout run), of which global placement took 21 minutes on little more than one core. It is well inside the 180-minute limit, but its time follows the machine's load.
- The synthesized cell count is 1.4 times the statement of work's 38,000 placed cells, because the plan's unit estimates were low.
- The spines of the HCLK tree carry the default width and spacing, not the plan's double width and spacing, since about 120 spines leave the hub; only the trunk and the nine north drivers' nets have the wide rule.
- Two control mutants survive the bench, and neither changes an output. Mutant 102 (in delayed-read entry 5, a launch no longer clears the slot's dropped mark) needs a launch into a slot still marked dropped, which `make proofs` shows by induction never happens. Mutant 105 (`!ob_word_last` on an outbound memory-write address word) needs such a word with its last flag set, which outbound never queues. That was shown by an induction proof of the outbound unit alone, which is not committed, so 105 rests on that argument. Sign-off's own equivalence proof of both ran out of time, so it lists them as survivors. The mutants in the compare of a streaming refill with the posted tags and in the outbound drain count, which survived the bench at first, are caught by cases C16 and O11.
- While a stream is held, every other RADDR gets RETRY, for up to 2048 HCLK cycles (25.6 us) after the late RADDR reached the HCLK side if the device never repeats. A repeat taken within about 60 ns of a snoop on a held line still gets the held words (specification, Delayed reads). A device writing into the lines of another device's held read drops that held stream each time, since the read must see the write, so writes into those lines in a loop can delay the read until they pause. No bench case runs that.
- The upper macro row's west gap is 40 um, and about 400 nets between the north and middle bands must pass through the row's gaps. With the band shares of release 1.2 the same gaps left 77 nets in the west gap and 20 gcells of overflow there (run release_1_3_gaps). A netlist that grows the north band again should widen that gap before the centre gap narrows (design review G4).
- The shorter south band leaves about 400 of the 1,116 PCLK flops above it, beside the lower macro row, and the PCLK tree has four levels on its latest path. On the extraction of run release_1_3j's database after the skew stages PCLK reads 2.761 ns of insertion and 0.370 ns of skew at ss, inside the 3.0 and 0.5 ns limits with less margin than release 1.2's 2.440 ns (design review G1).
- Sign-off's mutant sample of the whole design has one survivor at commit ba5726f besides the two control mutants: mutant 24, which keeps a prefetch tag's valid bit set on every cycle (rtl/snoop_tags.sv, prefetch_valid). A tag left from before its entry was freed then matches snoops, but it changes no output. An entry takes a hit only in a live slot (valid, or in flight and not dropped), and a slot becomes live only by a launch. hit_kept masks the hits of the two cycles after the launch, and from then on the slot's tag is the new one and its valid bit is set until the entry is freed. `make proofs` shows this by induction (`tests/cases/prefetch_hit_valid_tag.sh`), so no case was added. The bench already makes such hits. On a copy of the mutant that prints them, the snoop run gives 355, of which 50 fall in an entry that was allocated again, in a slot not launched since, and 4 in the two cycles after a launch. Its log is the same as on the design. Sign-off's own proof of the mutant passed on the RTL before the held-stream mends and runs out of time on the present RTL.
- Known weaknesses of the bench: the PCI unit model fails a read only when no response word has come by its 17th PCLK edge, so it would pass a first word one cycle over the 16-cycle rule. Case C3 checks only the word written at 0x2140, not every refilled line (C15 and C16 hold the refill of that line behind its posted write in two more ways). The case of ordered_fifo's cleared write pointer reaching the HCLK side before the reset catcher does is not reached in simulation, so the freeze's margin against stale words rests on the reasoning in the specification, Resets.
