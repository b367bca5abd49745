phb_buffer integration notes
============================

phb_buffer is one flat hard block with a core of 2321.6 x 1787.0 um and a die of 2330.8 x 1808.8 um (run record full_pass_channels). The system bus is on its north edge, the PCI interface unit on its south edge, and the register port, scan and the HCLK entry on its west edge. These notes give what the SoC team needs to place it, clock it, power it and test it, and the rules that the chip around it must keep. Ports and protocols are in phb_buffer interface. The clock tree figures are from the closing pass (run full_pass_ports, sign-off at commit c067866), which did not sign off. The other measured figures are from the third full pass (run record full_pass_channels, commit 3d2553b), which did not sign off. The README lists what is still open.

Clocks
------

The block has three clock pins. HCLK and PCLK run the functional mode, and SCLK runs both trees in shift. Every flop takes the rising edge, and so do the SRAM macros' inputs. The SDC defines each clock with a duty cycle of 50%, and the SRAM macros launch their read data on the falling edge of their clock pins, so the macro read paths were timed only at that duty cycle.

======= ======= ======================================= =============== ========================================
Clock   Period  Pin (centre, die coordinates)           Port buffer     Root
======= ======= ======================================= =============== ========================================
HCLK    12.5 ns hclk, west edge, met3, y = 30.9 um      input1, buf_4   hclk_mux (mux2_4) input A0, at the pin
PCLK    15.0 ns pclk, south edge, met2, x = 1,165.0 um  input80, buf_4  pclk_mux (mux2_4) input A0, at the pin
SCLK    40.0 ns sclk, west edge, met3, y = 35.0 um      input332, buf_4 hclk_mux and pclk_mux, input A1
======= ======= ======================================= =============== ========================================

The clock generator stands at the southwest corner beside hclk, the PCI interface unit drives pclk from below the south edge, and the test controller drives sclk (see Clock sources). Both SDC files model each clock pin as driven by a sky130_fd_sc_hd__buf_2, and every arrival below counts from the edge at that driver's input, so it includes the driver's 0.030 ns at ss (0.012 ns at ff) on hclk.

HCLK tree
~~~~~~~~~

Two inverters beside hclk_mux drive the whole trunk: a clkinv_8 (hclk_trunk_0) and behind it a clkinv_16 (hclk_trunk_1), which keep the clock's sense. The trunk runs north up the west channel and east along the north edge of the middle band to the hub below the centre gap of the upper macro row, at about (1,177, 1,105) um. It has no repeater, since the clock wires' resistance is low enough that one would add its own delay and save none. A clkinv_16 has one stage where a clkbuf_16 has two, so it drives the trunk's 400 fF about 0.16 ns faster at ss and gives the gates a sharper edge. Both trunk nets carry a rule of double width and double spacing (clock_double) on met4 and met5. The trunk ends on the six regional gates and the free flops' region drivers, which stand together at the hub, so that the gates see the clock within a few picoseconds of each other.

Each gate is a sky130_fd_sc_hd__sdlclkp_4 behind the clock_gate wrapper. The gate opens on its region's enable (GATE), decoded in one cycle from registered request flags. It is also held open while the HCLK domain is in reset, and by scan_en through its test enable (SCE). A gate whose region has at most four spines drives their buffers itself. A gate with more drives one clkbuf_16 region driver beside it for every ten spines (hclk_tags_driver, for example, or hclk_tags_a_driver, hclk_tags_b_driver and on where there are several). The drivers are added once the spines are final, so a region's driver count follows its spines after splitting.

=================== ================================================================ =====================================
Gate                Clocks                                                           Enable
=================== ================================================================ =====================================
gate_tags           snoop tag store                                                  enable_tags, from u_snoop_tags
gate_posted         posted_data_lo, posted_data_hi and the posted-write logic        enable_posted, from u_posted_write
gate_prefetch       prefetch_data_lo, prefetch_data_hi, the delayed-read entries     enable_prefetch, from u_delayed_read
                    and the HCLK write side of response_fifo
gate_outbound       outbound_data_lo, outbound_data_hi, the outbound merge and the   enable_outbound, from u_outbound
                    HCLK write side of outbound_fifo
gate_byte_enables   byte_enables                                                     enable_posted or enable_outbound
gate_registers      configuration registers                                          enable_registers, from u_register_port
=================== ================================================================ =====================================

The free flops (bus port flops, snoop pipeline, FIFO read sides, synchronizers, reset logic and arbiter) hang on clkbuf_16 region drivers of their own on the trunk's net, one for every ten of their spines (hclk_free_driver, or hclk_free_a_driver and on). 91.4% of the HCLK flops are behind a gate, and every SRAM clock pin is (scripts/clock_gating_share.tcl on the patched ECO database of run full_pass_ports, the same share as in run full_pass_channels).

Below the gates and region drivers, each SRAM clock pin has a spine of its own, and the cell sinks of each region are split into clusters of about 180, each with a spine. A spine is a clkbuf_16 up to 100 um out from the hub toward its cluster (hclk_tags_spine_3_0, for example) and its wire to the cluster. Sinks above the upper macro row are clustered apart from the others. A spine into the north band starts instead at the north point above the upper row's centre gap, on a region driver of its own at the hub (hclk_tags_north_driver, for example), so that only those drivers' nets climb the gap. The flow adds a repeater only for every 2 mm of spine, rounded, so no spine on this floorplan has one. A cell spine whose net carries more than 310 fF on the placement estimate is split: the half of its leaves on the far side of their spread gets a spine of its own from the same driver. A second round splits any spine, halves included, that still carries more than 380 fF. A cell spine's net feeds the cluster's leaf buffers directly, one clkbuf_16 for about 20 sinks (hclk_tags_spine_3_leaf_0 and on), at the centre of its sinks. A macro pin's spine ends in a clkbuf_16 beside the pin that drives it alone, because the two clock pins of a macro stand at opposite corners, about 820 um apart. The spines and leaves keep the default width and spacing, and every clock net that drives no register carries a rule of exactly those (clock_single), so that the global router assigns its layers ahead of the signal nets. The scan clock's net from input332 to both muxes is marked as a clock net for the same reason. The tree builder builds the PCLK tree only. Once both trees are balanced, every buffer and inverter in them is fixed, so that later legalization moves no clock cell.

A spine whose latest sink sees the clock early gets clkbuf_4 balance stages ahead of its first buffer, until its latest sink at ss is within one stage (about 0.26 ns) of a target fixed once. The target is 3.3 ns, the insertion budget, or the latest spine as built if that is earlier, but never more than 0.1 ns below the latest spine, which keeps the skew under its limit while the latest spine is over budget. The stage budgets and the reasons for this structure are in phb_buffer specification, Clock trees.

After routing, round 0 of the last repair reads every spine's sinks at ss on its own extraction and puts a further clkbuf_4 stage ahead of the first buffer of each spine whose earliest sink lies more than 0.5 ns below the latest sink. These cells are named after that buffer with _skew_ and a number (hclk_outbound_spine_21_0_skew_0, for example). A stage goes only on a balance stage's short net or on a net with one load, never on a gate's or region driver's shared net, and never where the spine's flops launch a path with too little setup slack for it.

The structure above is that of runs full_pass_split and full_pass_corners; the second read HCLK insertion 3.684 ns and skew 0.653 ns at ss with the same latest sink. In run full_pass_split scripts/clock_report.tcl on the patched ECO database with sign-off's extraction read HCLK insertion 3.680 ns and skew 0.668 ns at ss, over their 3.6 ns and 0.6 ns limits (1.322 and 0.244 ns at ff), gate spread 0.003 ns, and PCLK 2.442 and 0.302 ns (run record full_pass_split). Its latest sink hangs on hclk_tags_spine_23, whose net the ECO's reroute left with 1,166 of its 1,592 um on met1 and met2, so that its wire took 0.491 ns at ss; ten other spines ended between 3.44 and 3.65 ns (scripts/clock_stages.tcl on the same database), and the clock nets that drive no register had about 20 of their 146 mm of wire on met1 and met2. Run full_pass_trunk, whose tree lacked only the second split round, read 3.567 ns and 0.504 ns at ss (run record full_pass_trunk). The stage and measured tables in this section are still those of the previous tree (run full_pass_ports, commit c067866), measured with scripts/clock_report.tcl and scripts/clock_stages.tcl on its patched ECO database with sign-off's extraction at ss and ff. Its tree has 80 spines and 60 balance stages and serves 8,184 HCLK clock pins, 14 of them on the SRAM macros. Half of the spines have no balance stage, 24 have one, 12 have two and 4 have three.

PCLK tree
~~~~~~~~~

PCLK has no gates. pclk_mux stands beside pclk, and the clock stage has the tree builder build the PCLK tree from it with clkbuf_4, clkbuf_8 and clkbuf_16 cells and a clkbuf_16 root. The rebuild of the HCLK tree left it unchanged (PCLK sinks 2.349 to 2.594 ns on the estimate at ss in run clock_tree_hub, before and after). In run full_pass_ports it serves the 1,082 PCLK clock pins in the south band on 105 nets, with three clkbuf_16 levels on the latest path, and its sinks see the clock at 2.123 to 2.449 ns at ss (0.771 to 0.900 ns at ff) on sign-off's extraction.

Scan clock
~~~~~~~~~~

In shift (scan_mode = 1, scan_en = 1) both muxes pass sclk and scan_en holds every regional gate open, so SCLK reaches every flop and macro clock pin of both trees, 9,266 in all in run full_pass_ports. The sclk port buffer (input332) drives the A1 input of hclk_mux beside the pin and, about 1.2 mm east along the south edge, the scan input of the PCLK tree.

That scan input has one clkdlybuf4s50_1 delay cell beside pclk_mux, ahead of its A1 input, which only the shift mode uses. The PCLK tree is much shorter than the HCLK tree, so without the cell SCLK clocks the PCI port registers well before SCLK's mean register arrival, from which the pci\_ budgets count. The shift-mode ECO adds delay cells there until the earliest PCI port register is within 0.6 ns of that mean at ss. In run full_pass_ports one cell was enough. It moved that register from 0.996 ns to 0.388 ns before the mean on the ECO's own extraction, and sign-off's port skew check passed in shift.

SCLK's insertion is 4.495 ns at ss against HCLK's 3.822 ns (1.582 and 1.371 ns at ff), from the figures below.

Stage delays
~~~~~~~~~~~~

The stage delays are those of the path to the latest HCLK sink, u_snoop_tags.posted_hit[15] on hclk_free_spine_3, which is the same flop at ss and ff (scripts/clock_stages.tcl on the patched ECO database of run full_pass_ports with sign-off's extraction). A stage runs from its input pin to the next stage's input pin, so it holds the cell and the wire that it drives. The stage budgets are in phb_buffer specification, Clock trees.

=============================== ================================================= ======== ========
HCLK stage                      Cells                                             ss (ns)  ff (ns)
=============================== ================================================= ======== ========
driver model and port wire      buf_2 (SDC)                                       0.030    0.012
port buffer                     input1, buf_4                                     0.172    0.059
root mux                        hclk_mux, mux2_4                                  0.304    0.096
trunk                           hclk_trunk_0, clkbuf_16, no repeater              0.726    0.305
region driver                   hclk_free_driver, clkbuf_16                       0.520    0.151
balance                         two clkbuf_4 (hclk_free_spine_3_0_delay_00, _20)  0.508    0.179
spine                           hclk_free_spine_3_0, clkbuf_16, no repeater       0.874    0.385
leaf                            hclk_free_spine_3_leaf_1, clkbuf_16               0.688    0.183
total, u_snoop_tags.posted_hit                                                    3.822    1.371
=============================== ================================================= ======== ========

This path has no gate, since the free flops' region driver hangs on the trunk's net. hclk_free_driver takes 0.517 to 0.520 ns at ss (0.149 to 0.151 ns at ff) with 0.648 ns of input slew from the trunk's net (0.300 ns at ff). The six gates on the same net take 0.544 to 0.639 ns at ss (0.134 to 0.172 ns at ff) with 0.646 to 0.649 ns of input slew, and the region drivers behind them 0.319 to 0.385 ns (0.122 to 0.148 ns at ff).

hclk_free_spine_3 sets the insertion. Its spine and leaf take 1.562 ns of the latest path at ss. hclk_free_spine_3_0 drives 13 leaves and 451 fF at ss, and its wire alone takes 0.490 ns at ss (0.247 ns at ff), against at most 0.214 ns on the path to any other spine's latest sink. The leaf on the latest path sees 1.087 ns of input slew at ss (0.523 ns at ff). The spine also carries two balance stages, which the clock stage put in because the spine was early on its estimate. After the ECO's reroute, 10.8 of the 112.2 mm of wire on the clock nets that drive no register was still on met1 and met2 (run record full_pass_ports). This spine's own net, hclk_free_spine_3_0_clock, kept 820.9 of its 1,606.5 um on met1 and met2, measured with the reroute's layer report on that run's rerouted database (the last repair does not touch clock nets). The next latest spine, hclk_posted_spine_8 (latest sink 3.778 ns), is late by load instead. Its spine buffer drives 680 fF at ss, five antenna diodes included, and the leaf on its latest path sees 1.038 ns of input slew.

=============================== ================================================= ======== ========
PCLK stage                      Cells                                             ss (ns)  ff (ns)
=============================== ================================================= ======== ========
driver model and port wire      buf_2 (SDC)                                       0.034    0.013
port buffer                     input80, buf_4                                    0.174    0.060
root mux                        pclk_mux, mux2_4                                  0.566    0.201
tree root                       clkbuf_0_pclk_free, clkbuf_16                     0.598    0.222
second level                    clkbuf_3_2_0_pclk_free, clkbuf_16                 0.637    0.258
leaf                            clkbuf_16                                         0.440    0.146
total                                                                             2.449    0.900
=============================== ================================================= ======== ========

The latest PCLK sink is u_pci_port.ordered_fifo.words[14][30] behind clkbuf_leaf_42_pclk_free at ss, and u_pci_port.ordered_fifo.words[1][21] behind clkbuf_leaf_29_pclk_free at ff. Both paths run through the same root and second level.

Measured figures
~~~~~~~~~~~~~~~~

The figures are scripts/clock_report.tcl on the patched ECO database of run full_pass_ports (commit c067866) with sign-off's extraction at ss and ff. Insertion is the latest arrival at any flop or macro clock pin, skew is the latest less the earliest, and the gate spread is the spread of the six gates' clock pins. The report failed at ss on the HCLK insertion, 3.822 ns against its 3.6 ns limit, and on the HCLK skew, 0.625 ns against 0.6 ns. Every other figure is within its limit, and the gated share passed at 91.4% against 85%.

======= ===================== ======== ================== ========
Clock   Figure                Limit    ss                 ff
======= ===================== ======== ================== ========
HCLK    insertion             3.6 ns   3.822 ns, over     1.371 ns
HCLK    skew                  0.6 ns   0.625 ns, over     0.216 ns
HCLK    regional gate spread  0.3 ns   0.004 ns           0.003 ns
PCLK    insertion             3.0 ns   2.449 ns           0.900 ns
PCLK    skew                  0.5 ns   0.326 ns           0.129 ns
======= ===================== ======== ================== ========

The latest HCLK sink is u_snoop_tags.posted_hit[15] on hclk_free_spine_3 at both corners, and the earliest is on hclk_free_spine_5 (3.197 ns at ss, 1.155 ns at ff). The 14 SRAM clock pins see the clock at 3.353 to 3.664 ns at ss (1.183 to 1.272 ns at ff). Without hclk_free_spine_3 the latest sink would be that of hclk_posted_spine_8 at 3.778 ns, so the insertion at ss would still be over its limit. Twelve of the 80 spines end later than 3.6 ns at ss (3.603 to 3.822 ns), and the rest between 3.268 and 3.598 ns.

The shift figures come from the same report, which measures the shift mode with constraints/phb_buffer_shift.sdc on the same database and extraction. They are reported without a limit, and skew covers every flop and macro clock pin of both trees.

=============================== ==================== ====================
SCLK in shift                   ss                   ff
=============================== ==================== ====================
insertion                       4.495 ns             1.582 ns
skew                            0.687 ns             0.216 ns
regional gate spread            0.004 ns             0.003 ns
=============================== ==================== ====================

A path from a PCLK flop to an HCLK flop, such as a Gray pointer into its synchronizer, is a same-clock path in shift, and its capture clock comes later than its launch clock wherever the PCLK tree's sink sees SCLK before the HCLK tree's. Those paths are where the third full pass missed hold in shift (-0.544 ns at ss, run record full_pass_channels). In run full_pass_ports the shift-mode ECO took hold in shift from -0.64 ns to +0.05 ns with 88 buffers on its own extraction, and sign-off read +0.325 ns at ss, +0.117 ns at tt and +0.032 ns at ff.

Alignment with the bus neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sb\_ and pci\_ budgets (see Port budgets) count from the clock's mean register arrival. The SDC sets them with at_mean_arrival, which averages the arrival at every register of the clock, each taken midway between its early and late value, leaves out the SRAM macros and the clock gates, and uses as reference the register whose arrival is nearest that mean. The port registers alone, found from the sb\_ and pci\_ ports through their logic, come within 0.06 ns of it in run full_pass_ports. The figures below are from scripts/clock_report.tcl on that run, as above.

======= ================================== ========= =========
Clock   Mean arrival over                  ss        ff
======= ================================== ========= =========
HCLK    every HCLK register (the budgets)  3.291 ns  1.174 ns
HCLK    the 430 sb\_ port registers        3.231 ns  1.169 ns
PCLK    every PCLK register (the budgets)  2.212 ns  0.812 ns
PCLK    the 249 pci\_ port registers       2.170 ns  0.797 ns
======= ================================== ========= =========

For the bus ports to line up, the chip's tree must clock the fabric's and the cores' bus-interface flops our mean HCLK arrival after the edge at the input of the buffer that drives hclk, and the PCI interface unit's flops that face pci\_ our mean PCLK arrival after the edge at the input of pclk's driver. In practice hclk is a clock sink with 3.291 ns of insertion at ss and 1.174 ns at ff, and pclk one with 2.212 ns and 0.812 ns, both taken with a buf_2 driving the pin (run full_pass_ports). The alignment must hold at both corners, and our means change by a factor of about 2.7 to 2.8 between them. The HCLK tree of this pass is over its insertion and skew limits at ss, so any change to it will move the HCLK means, and the chip's tree must then be balanced to the new figures.

Any offset of a neighbour's flop from that arrival comes out of the neighbour's own share of the budget. A flop clocked s late has 5.6 - s ns (sb\_) or 6.0 - s ns (pci\_) to bring its data to our pin, and its wire from our outputs must cover s more of its hold time, because our outputs may change from the mean arrival on. A flop clocked s early keeps 5.6 - s ns (sb\_) or 6.8 - s ns (pci\_) for the wire and setup of our outputs, and its own outputs must take at least s to reach our pins, because the minimum input delays are zero.

Clock sources
-------------

======= ====== ======================================= ==============================
Clock   Pin    Source                                  Drives
======= ====== ======================================= ==============================
HCLK    hclk   clock generator at the southwest corner the HCLK tree in func
PCLK    pclk   PCI interface unit                      the PCLK tree in func
SCLK    sclk   test controller                         both trees in shift
======= ====== ======================================= ==============================

HCLK and PCLK come from separate sources and are asynchronous to each other. The block assumes no phase relation between them, and every crossing between the two domains is inside the block. The clock muxes pass hclk and pclk while scan_mode is low, and sclk alone while it is high. They are plain mux2_4 cells, not glitch-free switches, so scan_mode may change only while hclk, pclk and sclk are all held low.

The clock pins are held to the same driver as every other input (see Port budgets), and the clock figures above were measured with it.

Resets
------

hreset_n resets the HCLK domain and preset_n the PCLK domain. Both are active low, asserted asynchronously and released inside the block, so the chip needs no reset synchronizer for them. The chip must keep these rules:

* hreset_n must be the system bus's reset. The fabric and the cores' bus interfaces are reset with it, so no bus tenure spans an HCLK reset.
* preset_n must also reset the PCI interface unit.
* Both resets must be asserted at power-up. The four-state reset check asserts them together and found no control output unknown after reset (376 checks, run record full_pass_channels).
* After power-up either reset may be asserted alone, at any time, for any width and while the other domain runs on, and it may be released at any point of either clock.
* Both clocks must run while a reset is released, because each side opens its ports only after it has seen the other side leave reset.

Inside the block, each raw reset clears its own domain through that domain's reset synchronizer, at once on assertion and two clock edges after release. It reaches the other domain only through a catcher flop on that domain's clock, which the raw reset sets asynchronously and the first edge after the reset ends clears, followed by a two-stage synchronizer. A pulse of any width, 1 ns included, is therefore seen by the other domain for at least one of its cycles. While the other side is in reset, a side clears its half of the crossings on its own clock (FIFO pointers, pointer synchronizers, ready flags and stream state). Each side also sends a blocked flag to the other through a three-stage synchronizer, and a side leaving reset raises its ready flags only after it has seen the other side's blocked flag high and then low and its link flag high. This takes a few cycles of each clock. Until then the block behaves as while the reset was asserted, and a request presented meanwhile waits for sb_tready, pci_in_ready or reg_ack as usual and is then carried out in full. What each port does during each reset alone is given in phb_buffer interface, Resets.

Pins
----

========================================== ====== ==================================================
Ports                                      Edge   Notes
========================================== ====== ==================================================
sb\_ (393 signals)                         north  grouped over the logic that serves them, on met2
pci\_, pclk, preset_n (159)                south  clock and reset in the middle, on met2
reg\_, scan\_, hclk, hreset_n, sclk (94)   west   clock and resets at the south end, on met3
========================================== ====== ==================================================

Every output is driven from a flop and every synchronous input goes to a flop near its pin. In the layout of the third full pass that does not yet hold for every input: sb_mack and sb_mretry reach the bus port's address flops through logic whose port buffers stand about 830 um from their pins, which is the setup miss listed in the README.

Port budgets
------------

Every input, the clock pins included, is timed as driven by a sky130_fd_sc_hd__buf_2, and every output into 0.020 pF. A neighbour or clock source that drives an input more weakly, or puts more than 0.020 pF of pin and wire on an output, must add a buffer beside our pin, because the block's timing holds only for that driver and load.

The sb\_ and pci\_ budgets of the functional mode count from the mean arrival of the clock at our port registers (see Clocks). An input delay is the time that the neighbour may take after that arrival to bring its data to our pin. An output delay is the time that the neighbour keeps for its wire and setup before the next edge, and the setup uncertainty comes off our side. The minimum delays are zero, so neither side may change an output at the pins before the mean arrival of the edge that launches it, and each side meets the hold time of its own flops with its own wire.

======= ====== ============= ============== ==========================================================
Ports   Clock  Input delay   Output delay   For the neighbour
======= ====== ============= ============== ==========================================================
sb\_    HCLK   5.6 ns, min 0 5.6 ns, min 0  The fabric brings each sb\_ input to our pin within 5.6 ns
                                            of the arrival. Our sb\_ outputs are valid within
                                            12.5 - 5.6 - 0.4 = 6.5 ns of it.
pci\_   PCLK   6.0 ns, min 0 6.8 ns, min 0  The PCI interface unit brings each pci\_ input within
                                            6.0 ns. Our pci\_ outputs are valid within
                                            15.0 - 6.8 - 0.45 = 7.75 ns.
======= ====== ============= ============== ==========================================================

In the functional mode the other ports have no clock at the boundary. Their paths inside the block are bounded instead, each with its reason in the SDC.

=========================================== ================================================= ================
Ports                                       Constraint in func                                Rules
=========================================== ================================================= ================
reg_req, reg_write, reg_addr, reg_wdata     set_max_delay 12.5 ns from the pin, no hold check Register port
reg_ack, reg_rdata                          set_max_delay 12.5 ns to the pin, no hold check   Register port
hreset_n, preset_n                          set_max_delay 12.5 ns from the pin, no hold check Resets
scan_in, scan_out                           set_max_delay 12.5 ns, no hold check              Scan
scan_mode, scan_en                          held at 0                                         Scan
=========================================== ================================================= ================

System bus
----------

The block relies on the fabric for one ordering rule that it cannot enforce itself. When a core retries an address phase of the block because it holds the line modified, the fabric must grant that core's castout of the line before it grants the block's request again. After the castout, the fabric must grant the block's reissued request before the same core's next claim of the line. Without this rule a core that claims, stores and casts out in a loop can retry a prefetch read of the block forever, so a delayed read never completes. The block's line writes do not depend on the rule, because a claim that hits a pending posted line is retried.

The fabric must also answer each address phase of the block at least one and at most eight cycles after it, and the inbound rates hold only while it grants the block a line every 9 cycles. The rest of the bus protocol, which the fabric must keep as written, is in phb_buffer interface, System bus.

Register port
-------------

The register port has no clock at the boundary and uses a four-phase handshake (phb_buffer interface, Register port). The requester must keep these rules:

* reg_write, reg_addr and reg_wdata are stable at our pins before reg_req rises, and are held from the rise of reg_req until reg_ack rises.
* reg_req falls only after reg_ack has risen, and rises for the next request only after reg_ack has fallen.
* reg_ack is synchronized into the requester's clock before it is used.
* reg_rdata is read while reg_ack is high, and no earlier than 13.1 ns after reg_ack rises at our pin.

The block synchronizes reg_req into HCLK with two flops, samples the held inputs no earlier than the third HCLK edge after reg_req rises, and raises reg_ack about four HCLK cycles after reg_req. It loads reg_rdata no later than the edge that raises reg_ack and holds it while reg_ack is high. The SDC bounds reg_ack and reg_rdata separately, each to one HCLK period from its flop to the pin, so at the pins reg_rdata can settle up to 12.5 ns after reg_ack rises, and up to 0.6 ns more from the HCLK skew between the two flops. That is the reason for the 13.1 ns above. While hreset_n is asserted reg_ack is low and the registers return to their reset values.

Supply
------

VPWR and VGND are met5 horizontal straps whose ends on the east and west edges are the supply pins. There is one 1.6 um strap of each rail every 108.8 um, 16 of VPWR and 17 of VGND, and each strap end is a 1.6 x 1.6 um met5 pin on the die edge. The VPWR straps are centred at y = 92.48 um and every 108.8 um above it up to 1,724.48 um, and the VGND straps at y = 38.08 um up to 1,778.88 um, in die coordinates. The hand-off LEF gives the pin positions, and the sign-off configuration lists the strap ends as the IR analysis's feed points. The SoC grid must join every strap end on both edges, 32 of VPWR and 34 of VGND, since the IR analysis feeds the block there alone. The block uses met1 to met5 and leaves no routing resource above met5.

The block keeps its static drop within 3% per rail (48 mV at 1.60 V) from those pins, with 6 mW assumed for each of the seven SRAM macros. Sign-off's IR analysis passed on that basis in run full_pass_channels, with 79.57 mW of power at ss on the workload run. The result holds only while no macro draws more than 6 mW. The drop of the SoC grid up to the pins is outside the block's 3% and adds to it, so the chip's IR budget must leave 48 mV per rail for the block.

Modes and constraints
---------------------

===== ========== ======== ==================================== ===================================
Mode  scan_mode  scan_en  Clocks                               Constraints
===== ========== ======== ==================================== ===================================
func  0          0        HCLK on hclk, PCLK on pclk           constraints/phb_buffer_func.sdc
shift 1          1        SCLK on both trees                   constraints/phb_buffer_shift.sdc
===== ========== ======== ==================================== ===================================

Both files are read as they are. Their exceptions are the crossing bounds (set_max_delay 12.5 ns on Gray pointers and held words, with hold not checked) and the bounds on the register port, the raw resets and the scan ports (see Port budgets), each with its reason in the file. There is no separate capture mode.

Scan
----

Scan uses scan_mode, scan_en, scan_in[7:0] and scan_out[7:0] on the west edge, shifted by SCLK at 25 MHz. Chains 0 to 5 hold HCLK flops and chains 6 and 7 PCLK flops. In the third full pass the HCLK chains hold 1,361 or 1,362 flops and the PCLK chains 541, and the shift simulation passed a pattern through every chain in 1,618 cycles with no bit lost (run record full_pass_channels). A load at 25 MHz therefore takes about 1,362 x 40 ns = 54.5 us. In shift both internal resets and both reset catchers are held inactive and every regional clock gate is on. The SRAM macros are not on the chains.

In shift every port except scan_mode and scan_en is timed against SCLK, and the constraints leave the test controller 10.0 ns of the 40 ns period on each side (input and output delay 10.0 ns, minimum 0). In func the test controller must hold scan_mode and scan_en low and scan_in still, because the functional constraints hold scan_mode and scan_en at 0 and check no hold on the paths from scan_in. Each scan_out then carries the state of the last flop of its chain and has no meaning.

Hand-off views
--------------

The Makefile builds the views from a clean checkout: GDS, abstract LEF, gate-level netlist, a Liberty timing model and SPEF at ss and at ff, and the SDC of both modes. The Liberty model is timed without the SDC's input driver, because the timing model would otherwise count the clock port's driver into every arc, so the chip's timing must add its own drivers at our inputs. The clock-tree plan is in phb_buffer specification, Clock trees, and make clock-report gives its measured insertion, skew and gate arrivals on the ECO database. The SRAM macros' Liberty is typical only, so timing through the macros in the views is an estimate.
