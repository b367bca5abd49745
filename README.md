# phb_buffer

phb_buffer is the posted-write and delayed-read coherence buffer of a PCI host bridge. It sits between the snooping 64-bit system bus of a two-core processor (HCLK, 80 MHz) and a 32-bit, 66 MHz PCI interface unit (PCLK), posting inbound PCI writes into 32-byte lines, serving inbound reads as delayed transactions from a prefetch buffer, and merging outbound core writes into PCI bursts. It is one flat level on sky130_fd_sc_hd with seven SRAM macros, built by the project's own Yosys and OpenROAD scripts.

<img src="runs/full_pass_route.png" width="480" alt="Routed phb_buffer at LINES = 48 before the ECO round: two macro rows, the upper row of posted and prefetch data, the lower row of byte enables and outbound data">

The design is **not signed off**. The first full pass at LINES = 48 (run record `runs/full_pass_lines48.rst`) ran `make signoff` through placement, scan stitching, the clock trees, routing, filler and into the ECO round, which was stopped before its GDS to end the session. `signoff run` with every group, on the routed database before the ECO, gave SIGNOFF FAIL: slack, clocks and electrical fail, record had no recorded figures yet, and every other group passed or did not apply, DRC, LVS and IR drop included. The flow had estimated wires before routing with the technology LEF's capacitance, about half the real value, so placement and the clock stage sized for the wrong loads and the routed block misses HCLK setup at ss by 9.70 ns. The estimate is now taken from the extraction rules (commit 358b950), and the same netlist then places at -1.43 ns, which leaves a real miss on the outbound line match for the RTL to remove. Every miss stands in `signoff/pending` with its figure.

The design is one flat level, so its sign-off timing is the flat timing.

## Targets and results

Figures are from the full pass (run record full_pass_lines48): the sign-off run on the routed database before the ECO round, and the project's scripts on the same database with sign-off's SPEF. Timing is sign-off's, on its own extraction, in both modes at ss, tt and ff.

| Target (statement of work) | Limit | Measured | Run, commit |
|---|---|---|---|
| HCLK setup at ss, routed | 12.5 ns, 0.4 ns uncertainty, 5% OCV | worst slack -9.700 ns, 4,838 of 18,877 endpoints, TNS -23,940 ns (functional mode); shift mode +13.876 ns | full_pass_lines48, ba58a7d |
| Setup at tt | as above | -1.533 ns at tt, +1.969 ns at ff | full_pass_lines48, ba58a7d |
| Hold, every mode and corner | 0.05 ns uncertainty | functional -0.746 / -0.546 / -0.341 ns at ss / tt / ff, shift -0.904 / -0.570 / -0.390 ns, shift output hold -0.294 ns (before the ECO's 265 hold buffers) | full_pass_lines48, ba58a7d |
| Slew, capacitance and fanout | Liberty and SDC, 1.5 ns slew | 8,966 slew and 904 capacitance misses at ss (worst 6.8 ns and 0.94 pF), no fanout miss; scan_in ports without a buffer | full_pass_lines48, ba58a7d |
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
| Bench mutants and coverage | 85% and 70% of mutants, 90% of lines and branches | 29 of 30 and 18 of 20 mutants caught (96.7% and 90%), the survivors 17, 104 and 106 argued equivalent beside their bench cases; 99.7% of lines and 98.95% of branches | full_pass_lines48, ba58a7d |
| Scan | eight chains, no bit lost | eight chains of 1,360 or 1,361 HCLK flops (six) and 541 PCLK flops (two), 1,617 shift cycles, no bit lost or unknown on the routed database | full_pass_lines48, ba58a7d (scripts/scan_shift.sh) |
| Outline | rectangle, 1.3:1, 44% start | core 2322.1 x 1787.0 um (1.299:1), die 2331.3 x 1808.8 um, 43.97% at the start, 45.53% placed, 46.58% routed before the ECO with 1.02% of decap besides | full_pass_lines48, ba58a7d |
| Layers | met1 to met5, power on met4 and met5 | signal routing met1 to met5, straps met4 and met5, supply pins at the met5 strap ends on the east and west edges | full_pass_lines48, ba58a7d |
| Size | about 38,000 placed cells | 54,856 synthesized cells at LINES = 48 | full_pass_lines48, ba58a7d |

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

- Setup timing: -9.70 ns at ss and -1.53 ns at tt on the routed database, caused mostly by the low wire estimate before routing, which the flow now corrects. With the corrected estimate the outbound line match (from `u_sysbus_port.target_address` to `u_outbound.line_words`, about 31 cells) still misses by about 1.4 ns at placement, so it needs an RTL change, for example a registered match.
- Clock tree after routing: HCLK insertion 5.645 ns and skew 1.945 ns at ss, PCLK skew 0.533 ns, and HCLK port registers up to 1.41 ns from their mean. The tree has to be rebuilt with the corrected wire estimate and checked against the 3.6 ns budget again.
- Hold: -0.75 ns at ss in the functional mode and -0.90 ns in shift before the ECO round's hold buffers, which have not been signed off.
- Slew and capacitance: 8,966 and 904 misses at ss, on long nets sized with the low estimate. scan_in[7:0] have no port buffers, because the chains are stitched after the port buffers go in.
- The ECO round reroutes every signal net, which costs as much as the routing stage. Rerouting only the touched nets stopped on DRT-1010 because extraction in the same session rewrites the kept wires in a form that the router misreads. With extraction in a session of its own it routed clean, but its first detailed route of 3,702 touched nets took 96 minutes and its first antenna round did not end (run record `runs/eco_touched_nets.rst`).
- The ECO's GDS, the hand-off views and a sign-off run on the ECO database have not run at LINES = 48; `runs/signoff.csv` has no recorded figures yet.
- The final-utilization figure of scripts/check_floorplan.tcl has not yet been seen to fail on a bad input.
- The synthesized cell count is 1.4 times the statement of work's 38,000 placed cells, because the plan's unit estimates were low.
- The spines of the HCLK tree use the default routing rule, not the plan's double width and spacing, since about 80 spines leave the hub.
