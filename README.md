# phb_buffer

phb_buffer is the posted-write and delayed-read coherence buffer of a PCI host bridge. It sits between the snooping 64-bit system bus of a two-core processor (HCLK, 80 MHz) and a 32-bit, 66 MHz PCI interface unit (PCLK), posting inbound PCI writes into 32-byte lines, serving inbound reads as delayed transactions from a prefetch buffer, and merging outbound core writes into PCI bursts. It is one flat level on sky130_fd_sc_hd with seven SRAM macros, built by the project's own Yosys and OpenROAD scripts.

<img src="runs/full_pass_hub_route.png" width="480" alt="Routed phb_buffer at LINES = 48 after the ECO round of the closing pass: two macro rows, the upper row of posted and prefetch data, the lower row of byte enables and outbound data, with the HCLK hub between them">

The design is **not signed off**. The figures of record below are those of the closing pass (run record `runs/full_pass_hub.rst`, commit ead7ac4), a `make signoff` from a clean checkout, whose verdict was SIGNOFF FAIL: 23 groups passed, drc (one npc.2 marker) and clocks (shift-mode port skew, 1.203 ns against 1.2 ns) failed, and antenna (one net), slack and electrical are open. Later commits change only documents, run records, `signoff/pending` and the figures file `runs/signoff.csv` that the run wrote.

Since the third full pass (run full_pass_channels, commit 3d2553b) two closure rounds worked its misses at their causes (run records `runs/closure_ports_tree.rst`, `runs/clock_tree_hub.rst` and `runs/closure_guide_repair.rst`):

- Port buffers are fixed beside their pins before global placement. The far port buffers of sb_mack and sb_mretry gave every setup miss and most slew misses of the third pass.
- The byte-enable gate opens on the union of the posted and outbound gates' enables, and every regional gate enable met setup at global route in the closing pass.
- The HCLK tree has one trunk stage to the hub, and the gates drive their spines or a region driver for every ten spines, with each spine feeding its own leaf buffers and the spines balanced toward a fixed target.
- RTL changes with a reason from a report: the delayed-read merge window as equality tests, and the entries' next candidate searched ahead of the launch, each proved equal to the previous RTL.
- Routing repairs setup on the global-route guides before detailed routing, and the ECO round repairs setup within a bound and hold in both modes, then routes again.
- The outline is frozen at the die that the limits hold, and continuous integration stops at global placement.

The closing pass's misses share one main cause: the ECO round repairs on its own extraction and then routes every net again, and that reroute laid the clock spine `hclk_outbound_spine_6` on met1 and met2, which alone sets the HCLK insertion (4.874 ns at ss against 3.6 ns), the skew (1.356 ns against 0.6 ns), the worst hold (-0.457 ns at ss) and nine slew misses. Setup misses by 1.176 ns at ss on 32 endpoints from sb_mretry and sb_mack into `sb_maddr`, whose registers stand far from their pins. Each miss is in `signoff/pending` with its figure and cause, and under Open items.

The design is one flat level, so its sign-off timing is the flat timing.

## Targets and results

Rows not yet renewed below are from the third full pass (run full_pass_channels, commit 3d2553b). The closing pass (run full_pass_hub, commit ead7ac4) gave, on sign-off's extraction: functional setup -1.176 ns at ss (32 endpoints, TNS -11.72 ns) and +3.769 ns at ff; hold -0.457 / -0.376 / -0.216 ns at ss / tt / ff in both modes; 85 slew and 15 capacitance pins over at ss; HCLK insertion 4.874 / 1.724 ns and skew 1.356 / 0.474 ns at ss / ff, gate spread 0.004 ns, PCLK 2.418 ns and 0.288 ns; clock-pin slew at tt passed; gated share 91.4%; one antenna net, one npc.2 marker; LVS, routing, IR drop, equivalence, crossings, gate-level bench (24 of 24) passed; power 79.67 mW; 3.97 m of wire; 55,000 synthesized cells; die 4,216,000 um2; utilization 43.99% at the start, 46.37% placed, 47.65% final; scan shift through eight chains in 1,618 cycles; SRAM pin slew 31 of 130 over 0.06 ns, worst 0.0649 ns; mutants 30 of 30 and 17 of 20 control (survivor 102 proved equivalent by `make proofs`, 104 and 106 argued beside B2 and H6), coverage 99.48% of lines and 98.67% of branches. Earlier figures: sign-off's own timing on its own extraction of the ECO database, in both modes at ss, tt and ff, and the project's scripts on the same database with sign-off's SPEF.

| Target (statement of work) | Limit | Measured | Run, commit |
|---|---|---|---|
| HCLK setup at ss, routed | 12.5 ns, 0.4 ns uncertainty, 5% OCV | functional mode -3.208 ns, 73 of 19,018 endpoints, TNS -185.7 ns, all in the cone of sb_mack and sb_mretry; shift mode +15.980 ns | full_pass_channels, 3d2553b |
| Setup at tt and ff | as above | +1.550 ns at tt, +3.483 ns at ff (functional); shift +17.549 and +18.194 ns | full_pass_channels, 3d2553b |
| Hold, every mode and corner | 0.05 ns uncertainty | functional +0.222 / +0.061 / +0.017 ns at ss / tt / ff; shift -0.544 / -0.394 / -0.289 ns (24 to 39 endpoints); shift output hold -0.043 ns at tt and -0.053 ns at ff at pci_in_stop | full_pass_channels, 3d2553b |
| Slew, capacitance and fanout | Liberty and SDC, 1.5 ns slew | 22 slew and 15 capacitance pins over at ss (worst 3.81 ns at input118/A and 209 fF at wire16565/X, both on the sb_mack port net), 13 and 12 at tt, 3 and 9 at ff (the posted_data_hi read pins at up to 43.6 fF), no fanout miss | full_pass_channels, 3d2553b |
| HCLK insertion and skew, ss and ff | 3.6 ns and 0.6 ns | insertion 4.724 ns at ss (miss) and 1.697 ns at ff, skew 0.577 and 0.208 ns | full_pass_channels, 3d2553b (scripts/clock_report.tcl on sign-off's SPEF) |
| Regional gate arrivals | within 0.3 ns | spread 0.007 ns at ss, 0.004 ns at ff | as above |
| PCLK insertion and skew | 3.0 ns and 0.5 ns | insertion 2.910 ns at ss and 1.058 ns at ff, skew 0.431 and 0.152 ns | as above |
| Clock pin slew | 150 ps at tt (sign-off's clocks check) | 52 of 9,252 clock pins over, worst 275 ps, on the tag store's local trees; the port register arrival item passed | full_pass_channels, 3d2553b |
| HCLK flops behind a regional gate | 85%, every macro | 91.4% (7,471 of 8,170), 14 of 14 macro clock pins | full_pass_channels, 3d2553b (scripts/clock_gating_share.tcl) |
| Static IR drop per rail | 3% with 6 mW per macro | passed, fed at the 32 VPWR and 34 VGND strap-end points | full_pass_channels, 3d2553b |
| Power on the workload run | none | 79.57 mW at ss | full_pass_channels, 3d2553b |
| DRC, LVS, antennas, routing | no violation | DRC, LVS, antenna and routing groups passed; 0 router violations; 4.02 m of wire | full_pass_channels, 3d2553b |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | all pass; gate-level bench 24 of 24 runs | full_pass_channels, 3d2553b |
| PCI data phases per PCLK, long bursts, a bus grant every 9 HCLK | 100% | inbound write 100%, inbound read 100%, outbound write 100% | full_pass_channels, 3d2553b |
| Bench mutants and coverage | 85% and 70% of mutants, 90% of lines and branches | mutants group passed, survivors 17, 22, 103 and 105 argued equivalent beside the bench cases D6, O4, B2 and H6 (28 of 30 and 18 of 20 on 0bb08ea, same RTL); coverage group passed (99.48% of lines and 98.66% of branches on 0bb08ea) | full_pass_channels, 3d2553b; `signoff run --only lock,design,coverage,mutants`, 0bb08ea |
| Scan | eight chains, no bit lost | six chains of 1,361 or 1,362 HCLK flops and two of 541 PCLK flops, 1,618 shift cycles, no bit lost or unknown on the ECO database | full_pass_channels, 3d2553b (scripts/scan_shift.sh) |
| Outline | rectangle, 1.3:1, 44% start | core 2321.6 x 1787.0 um (1.299:1), die 2330.8 x 1808.8 um, 43.97% at the start (476,602 um2 of cells with scan, 1,347,549 um2 of macros), 46.42% placed, 47.56% final with 1.02% more in decap | full_pass_channels, 3d2553b (scripts/check_floorplan.tcl) |
| Layers | met1 to met5, power on met4 and met5 | signal routing met1 to met5, straps met4 and met5, supply pins at the met5 strap ends on the east and west edges | full_pass_channels, 3d2553b |
| Size | about 38,000 placed cells | 54,969 synthesized cells at LINES = 48 | full_pass_channels, 3d2553b |

## Building and testing

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs `signoff run signoff/phb_buffer.toml --only lock,design,bench,coverage,mutants -j 2` beside synthesis, floorplan and power grid (`make floorplan`) and then global placement (`make global-place`). The early constraint check (`make early`), the floorplan, port and scan check (`make check-floorplan`) and the gated-flop share (`make gating`) follow on the globally placed database (`CHECK_PLACED=build/flow/3_1_global.odb`). When the bench is done, its two threads take the induction proof that stands beside the bench for mutant 102 (`make proofs`), the supply feed points against the grid (`make power-sources`) and the four-state reset check (`make four-state`) while placement goes on, so CI never uses more than six threads. Detailed placement with repair stays in `make place` and `make signoff`. Each of the project's checks also runs once on a deliberately broken input, which it must fail.

From an empty build folder at commit 82b23f5, `make ci` took 1,051 s (17.5 minutes) while two routing runs of eight threads each started on the same machine (load average 3.7 at the start, 25.6 at the end). Global placement took 916 s of it, synthesis and floorplan 66 s, the early check 60 s and the floorplan and gating checks 9 s, and the bench ended beside placement after 405 s. Global placement keeps little more than one core busy, and it wrote a byte-identical database at four and six threads (837 and 823 s), so CI runs it at the flow's four threads and checks the same database that `make signoff` places.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make global-place`, `make place` | synthesis, floorplan with scan swap and power grid, global placement with the port buffers fixed at their pins, placement with repair, under `build/flow/` |
| `make model` | the two Murphi protocol models (needs the `rumur` package) |
| `make bench` | the testbench through signoff |
| `make proofs` | the induction proof that no prefetch slot is launched while marked dropped (`tests/cases/drop_clear_at_launch.sh`), and its failure on a variant whose retry leaves the mark set |
| `make stitch`, `make cts`, `make route`, `make final`, `make gds`, `make views`, `make eco` | scan stitching, clock trees, routing, filler, GDS, hand-off views and the ECO rounds (functional repair, shift-mode hold, reroute) |
| `make signoff` | every stage from a clean checkout to the ECO's GDS and the views, then `signoff run signoff/phb_buffer.toml` with every group and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `make clock-report`, `make utilization` | scan shift through every chain, clock insertion, skew, gate arrivals and gated share at ss and ff, and final utilization, on the ECO database |
| `make macro-slew`, `make macro-slew-routed` | SRAM address and mask pin slews on the placed database, and on the ECO database with sign-off's ss extraction (the figure of record) |
| `make clock-stages` | delay, load and slew of every HCLK and PCLK stage at ss and ff on the ECO database with sign-off's extraction, per spine and per stage type |
| `make views-check` | the hand-off views read back in KLayout, OpenROAD and OpenSTA, and the timing model against the flat timing |

Stages rerun when the content of their inputs changes. `build/` is a link to a folder outside the repository, made by hand (`ln -s /var/cache/phb_buffer build`); a plain folder works too.

### Hand-off views

`make views` writes the views of the ECO database (`build/flow/eco/final.odb`) into `build/flow/views_out/`, and `make views-check` reads each one back in the tool that integration would use. The Liberty model and SPEF of each corner are written in an OpenROAD session of their own, so that no arc of a model mixes corners. The corners are ss_100C_1v60 (ss) and ff_n40C_1v95 (ff).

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

Views written again from the database of run full_pass_channels (commit 3d2553b) and read back by `scripts/read_views.tcl`:

| Mode | Corner | Worst setup | TNS | Worst hold |
|---|---|---|---|---|
| func | ss | -3.208 ns | -185.73 ns | +0.222 ns |
| func | ff | +3.484 ns | 0 | +0.017 ns |
| shift | ss | +15.980 ns | 0 | -0.544 ns |
| shift | ff | +18.194 ns | 0 | -0.289 ns |

These agree with sign-off's own timing of that run to within 1 ps. Sign-off gives +3.483 ns for functional setup at ff, where its port delays refer to registers picked at ff alone. Both rest on the typical SRAM view, so they are estimates.

| Corner | Setup and hold, model minus flat | Clock-to-output, model minus flat | Worst clock-to-output arc |
|---|---|---|---|
| ss | within 0.1 ps (180 arcs) | +30 to +125 ps, at most 2.9% (78 arcs) | scan_out[0] rise, 5.726 ns against 5.601 ns |
| ff | within 0.1 ps (180 arcs) | +12 to +56 ps, at most 3.6% (78 arcs) | scan_out[0] rise, 2.029 ns against 1.973 ns |

No loaded net lacks parasitics. The 228 unannotated drivers are unused SRAM read outputs, unused input bits (reg_wdata[11:8], sb_taddr[2:0]) and spare tie outputs, which drive nothing.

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

- Setup at ss, functional mode. Third pass: -3.208 ns on 73 endpoints behind sb_mack and sb_mretry, whose port buffers stood about 830 um from their pins. The buffers are now fixed beside their pins. On the new netlist the clock stage ends with one miss, sb_treq into `u_sysbus_port.sb_tready` (-0.574 ns), and global route reads -1.39 ns (TNS -715 ns) on `u_delayed_read.merge_hit_2`, `u_pci_port.marks_pushed` and sb_mretry into `sb_maddr` (run closure_ports_tree). Setup into the tags gate is -0.42 ns there.
- Port registers. 237 of the 430 registers on system-bus port paths stand in the north band, all 249 PCI port registers in the south band. Three attempts to hold the rest failed (run closure_ports_tree): regions over the whole bands packed the middle band and global routing did not converge, 40 um strips made the placer diverge (GPL-0305), and fixing every port register under its pins during global placement gave -0.074 ns at placement but 365 gcells of overflow along the north edge and -2.53 ns at global route. The flow holds only the port buffers. A next attempt would need room for the port logic along the north edge, for example fewer port registers under the pins (only those that sb_mack, sb_mretry and sb_treq reach).
- HCLK insertion: 4.724 ns at ss against 3.6 ns in the third pass. The kept tree lowers the clock stage's estimate by 0.28 ns, but the gates sit at 1.6 ns and gate, region driver and local trees take about 1.8 ns more. The plan's structure (one spine a region on the double rule, driven by its gate) is the next attempt (design review C3).
- Clock slew: 52 clock pins of the tag store's local trees over 150 ps at tt (worst 275 ps) in the third pass; the local trees are unchanged.
- SRAM pin slew on the routed database with sign-off's ss extraction, the figure of record (`make macro-slew-routed`): 90 of 130 pins over 0.06 ns in the third pass, worst 0.188 ns, because improve_placement had moved the pin drivers. With the drivers fixed through that step the new placement reads 42 over, worst 0.0635 ns, on the placement estimate.
- Continuous integration took 17.5 minutes at commit 82b23f5, inside the 20-minute aim, but global placement alone took 15 of them on little more than one core, so the margin is small on a busy machine.
- The ECO round routes every signal net again (2 h 8 min on six threads in the trial), since its sessions add cells that have no guides. Rerouting only the touched nets stopped on DRT-1010 before (run record `runs/eco_touched_nets.rst`).
- The synthesized cell count is 1.4 times the statement of work's 38,000 placed cells, because the plan's unit estimates were low.
- The spines of the HCLK tree use the default routing rule, not the plan's double width and spacing, since about 90 spines leave the hub.
- Release 1.0 is not marked: the closing pass's verdict is SIGNOFF FAIL, so `signoff run --release` cannot pass while the rows of `signoff/pending` are open.
- The closing pass (run full_pass_hub) is the figure of record for every item above where it differs; the clock nets must be kept through the ECO round's reroute before the next pass.
