# phb_buffer

phb_buffer is the posted-write and delayed-read coherence buffer of a PCI host bridge. It sits between the snooping 64-bit system bus of a two-core processor (HCLK, 80 MHz) and a 32-bit, 66 MHz PCI interface unit (PCLK), posting inbound PCI writes into 32-byte lines, serving inbound reads as delayed transactions from a prefetch buffer, and merging outbound core writes into PCI bursts. It is one flat level on sky130_fd_sc_hd with seven SRAM macros, built by the project's own Yosys and OpenROAD scripts.

<img src="runs/full_pass_route.png" width="480" alt="Routed phb_buffer at LINES = 48 before the ECO round: two macro rows, the upper row of posted and prefetch data, the lower row of byte enables and outbound data">

The design is **not signed off**, and no `make signoff` has yet reached a verdict on the current RTL.

The first full pass at LINES = 48 (run record `runs/full_pass_lines48.rst`, commit ba58a7d) went through routing, and `signoff run` with every group on its routed database gave SIGNOFF FAIL: slack, clocks and electrical failed, and DRC, LVS, IR drop, equivalence, crossings and the gate-level bench passed. Its wires had been estimated before routing at about half their real capacitance, which the flow now corrects.

The second pass (run records `runs/placement_request_decode.rst` and `runs/full_pass_decode.rst`) took the corrected flow and three RTL timing changes from a clean checkout. The outbound unit now decodes a core request a cycle ahead of acting on it, merges read the open line's words through the line's own register, and posted tags load on every merge while the ring has room. Placement then reached -0.684 ns at ss (against -1.431 ns), and the clock stage's repair -0.03 ns. Global routing overflowed over the upper macro row, because the centre channel holds both the snoop tag store and every net that crosses the row, and setup there read -3.834 ns. The routing stage stopped three times on faults of its own script, which are fixed, and the pass ended in detailed routing, so the filler, the ECO round, the views and sign-off did not run on it. The floorplan has to take logic out of the macro channels before the next pass (see Open items).

The design is one flat level, so its sign-off timing is the flat timing.

## Targets and results

Sign-off figures are from the first full pass (run record full_pass_lines48): the sign-off run on the routed database before the ECO round, and the project's scripts on the same database with sign-off's SPEF. Timing there is sign-off's, on its own extraction, in both modes at ss, tt and ff. Figures of the second pass (full_pass_decode) are the flow's own, at the stage named, and are given where they replace a first-pass figure's cause.

| Target (statement of work) | Limit | Measured | Run, commit |
|---|---|---|---|
| HCLK setup at ss, routed | 12.5 ns, 0.4 ns uncertainty, 5% OCV | worst slack -9.700 ns, 4,838 of 18,877 endpoints, TNS -23,940 ns (functional mode); shift mode +13.876 ns. Second pass, flow's own timing at ss: -0.684 ns placed, -0.03 ns after the clock stage, -3.834 ns (TNS -1,101 ns) at global route | full_pass_lines48, ba58a7d; full_pass_decode, 0bb08ea |
| Setup at tt | as above | -1.533 ns at tt, +1.969 ns at ff | full_pass_lines48, ba58a7d |
| Hold, every mode and corner | 0.05 ns uncertainty | functional -0.746 / -0.546 / -0.341 ns at ss / tt / ff, shift -0.904 / -0.570 / -0.390 ns, shift output hold -0.294 ns (before the ECO's 265 hold buffers) | full_pass_lines48, ba58a7d |
| Slew, capacitance and fanout | Liberty and SDC, 1.5 ns slew | 8,966 slew and 904 capacitance misses at ss (worst 6.8 ns and 0.94 pF), no fanout miss; scan_in ports without a buffer (the stitching now adds them, not yet signed off) | full_pass_lines48, ba58a7d |
| HCLK insertion and skew, ss and ff | 3.6 ns and 0.6 ns | insertion 5.645 ns at ss and 2.062 ns at ff, skew 1.945 and 0.722 ns (routed, before the ECO) | full_pass_lines48, ba58a7d (scripts/clock_report.tcl on sign-off's SPEF) |
| Regional gate arrivals | within 0.3 ns | spread 0.005 ns at ss, 0.003 ns at ff | as above |
| PCLK insertion and skew | 3.0 ns and 0.5 ns | insertion 2.995 ns at ss and 1.079 ns at ff, skew 0.533 and 0.184 ns | as above |
| Port registers near the mean clock arrival | 0.5 ns (sign-off's clocks check) | HCLK 1.41 ns at ss, 0.81 ns at tt, 0.49 ns at ff; PCLK 0.28 ns at ss | full_pass_lines48, ba58a7d |
| HCLK flops behind a regional gate | 85%, every macro | 91.4% (7,465 of 8,164), 14 of 14 macro clock pins | as above |
| Static IR drop per rail | 3% with 6 mW per macro | 0.89% on VPWR (14.3 mV), 0.81% on VGND, fed at the strap ends only | full_pass_lines48, ba58a7d |
| Power on the workload run | none | 78.25 mW at ss, 42 mW of it the macros | full_pass_lines48, ba58a7d |
| DRC, LVS, antennas, routing | no violation | 0 DRC markers (236 rules), LVS clean, 0 antenna violations, 0 router markers, 3.87 m of wire | full_pass_lines48, ba58a7d |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | all pass; gate-level bench 24 of 24 runs on both netlists | full_pass_lines48, ba58a7d |
| PCI data phases per PCLK, long bursts, a bus grant every 9 HCLK | 100% | inbound write 100%, inbound read 100%, outbound write 100% | full_pass_lines48, ba58a7d |
| Bench mutants and coverage | 85% and 70% of mutants, 90% of lines and branches | 28 of 30 and 18 of 20 mutants caught (93.3% and 90%), the survivors 17, 22, 103 and 105 argued equivalent beside the bench cases D6, O4, B2 and H6; 99.48% of lines and 98.66% of branches | `signoff run --only lock,design,coverage,mutants`, 0bb08ea |
| Scan | eight chains, no bit lost | eight chains of 1,360 or 1,361 HCLK flops (six) and 541 PCLK flops (two), 1,617 shift cycles, no bit lost or unknown on the routed database | full_pass_lines48, ba58a7d (scripts/scan_shift.sh) |
| Outline | rectangle, 1.3:1, 44% start | core 2321.6 x 1787.0 um (1.299:1), die 2330.8 x 1808.8 um, 43.97% at the start (476,602 um2 of cells with scan, 1,347,549 um2 of macros), 46.4% placed, 47.2% with the clock tree | full_pass_decode, 0bb08ea (floorplan, placement and clock-stage reports) |
| Layers | met1 to met5, power on met4 and met5 | signal routing met1 to met5, straps met4 and met5, supply pins at the met5 strap ends on the east and west edges | full_pass_lines48, ba58a7d |
| Size | about 38,000 placed cells | 54,976 synthesized cells at LINES = 48 | full_pass_decode, 0bb08ea |

## Building and testing

The test command, which `.ci/run` runs on every landing, is

    make ci

It runs `signoff run signoff/phb_buffer.toml --only lock,design,bench,coverage,mutants` beside the flow through placement (`make place`), then the early constraint check on the placed database (`make early`), the floorplan and scan check (`make check-floorplan`), the gated-flop share (`make gating`), the supply feed points against the grid (`make power-sources`) and the four-state reset check (`make four-state`). Each of the project's checks also runs once on a deliberately broken input, which it must fail.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with scan swap and power grid, placement with repair, under `build/flow/` |
| `make model` | the two Murphi protocol models (needs the `rumur` package) |
| `make bench` | the testbench through signoff |
| `make stitch`, `make cts`, `make route`, `make final`, `make gds`, `make views`, `make eco` | scan stitching, clock trees, routing, filler, GDS, hand-off views and the ECO round |
| `make signoff` | every stage from a clean checkout to the ECO's GDS and the views, then `signoff run signoff/phb_buffer.toml` with every group and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `make clock-report`, `make utilization` | scan shift through every chain, clock insertion, skew, gate arrivals and gated share at ss and ff, and final utilization, on the ECO database |
| `make macro-slew` | SRAM address and mask pin slews on the placed database |

Stages rerun when the content of their inputs changes. `build/` is a link to a folder outside the repository, made by hand (`ln -s /var/cache/phb_buffer build`); a plain folder works too.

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

- Routing: global routing overflows by 1,172 gcells over the upper macro row (second pass). The centre channel between posted_data_hi and prefetch_data_lo (x 1,140 to 1,215 um) holds the snoop tag store under the snoop pins, the HCLK hub at its south mouth, the spines to the north band and every net that crosses the row, and met1 to met4 are blocked over the macros on both sides. A trial that doubled the centre channel by moving the prefetch macros east only moved the overflow beside those macros (831 gcells, -6.63 ns at global route, run centre_channel_trial). The next floorplan should take logic out of the macro channels instead: the tag store into the middle band, and soft blockages over each channel's whole length. The change should be judged at global routing.
- Setup timing: -3.834 ns at ss at global route on the second pass, where the snoop address and the north spines detour through that channel (with placement parasitics after the clock stage it was -0.03 ns). The first pass's routed figure, -9.70 ns, came from the low wire estimate. The next worst logic after the RTL changes is a delayed-read entry's arbitration into `u_delayed_read.prefetch_tag_address` (-0.684 ns at placement).
- Clock tree: the first pass's routed figures (HCLK insertion 5.645 ns and skew 1.945 ns at ss, PCLK skew 0.533 ns, HCLK port registers up to 1.41 ns from their mean) came from a tree sized for the low estimate. The second pass's tree, built with the corrected estimate, has spine means of 4.070 to 4.343 ns at ss with placement parasitics, above the 3.6 ns insertion budget, and its north spines part by 1.6 ns at global route. It has not been measured after routing.
- Hold: -0.75 ns at ss in the functional mode and -0.90 ns in shift on the first pass before the ECO round; -0.46 ns at global route on the second pass. The ECO's hold repair has not been signed off.
- Slew and capacitance: 8,966 and 904 misses at ss on the first pass. The second pass's clock stage left the scan_mode net at 1.99 ns of slew into the clock muxes' select pins, and a few SRAM address pins above 0.06 ns, for the ECO round to repair.
- The ECO round reroutes every signal net, which costs as much as the routing stage. Rerouting only the touched nets stopped on DRT-1010 because extraction in the same session rewrites the kept wires in a form that the router misreads. With extraction in a session of its own it routed clean, but its first detailed route of 3,702 touched nets took 96 minutes and its first antenna round did not end (run record `runs/eco_touched_nets.rst`).
- The ECO's GDS, the hand-off views and a sign-off run on the ECO database have not run at LINES = 48; `runs/signoff.csv` has no recorded figures yet. The views script ran on the first pass's routed database (ss and func sessions) without error.
- The synthesized cell count is 1.4 times the statement of work's 38,000 placed cells, because the plan's unit estimates were low.
- The spines of the HCLK tree use the default routing rule, not the plan's double width and spacing, since about 80 spines leave the hub.
