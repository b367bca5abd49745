phb_buffer integration notes
============================

phb_buffer is one flat hard block with a core of 2321.6 x 1787.0 um and a die of 2330.8 x 1808.8 um. The system bus is on its north edge, the PCI interface unit on its south edge, and the register port, scan and the HCLK entry on its west edge. These notes give what the SoC team needs to place it, clock it, power it and test it, and the rules that the chip around it must keep. Ports and protocols are in phb_buffer interface.

Every measured figure here is from the build of release 1.2, run release_1_2c: one uninterrupted `make -j3 signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder at commit bfa4a4d, which gave SIGNOFF PASS and passed every project check. That build carries the RTL with the ten function repairs made after release 1.1 and the clock flow described below. The clock figures are scripts/clock_report.tcl and scripts/clock_stages.tcl on its patched ECO database with sign-off's extraction at ss and ff. A figure of an earlier run appears only where it explains a decision, and names that run.

Clocks
------

The block has three clock pins. HCLK and PCLK run the functional mode, and SCLK runs both trees in shift. Every flop takes the rising edge, and so do the SRAM macros' inputs. The SDC defines each clock with a duty cycle of 50%, and the SRAM macros launch their read data on the falling edge of their clock pins, so the macro read paths were timed only at that duty cycle.

======= ======= ======================================= =============== ======================================== ===============
Clock   Period  Pin (centre, die coordinates)           Port buffer     Root                                     Slew at the pin
======= ======= ======================================= =============== ======================================== ===============
HCLK    12.5 ns hclk, west edge, met3, y = 30.9 um      input1, buf_4   hclk_mux (mux2_4) input A0, at the pin   0.051 / 0.021 ns
PCLK    15.0 ns pclk, south edge, met2, x = 1,165.0 um  input80, buf_4  pclk_mux (mux2_4) input A0, at the pin   0.057 / 0.023 ns
SCLK    40.0 ns sclk, west edge, met3, y = 35.0 um      input332, buf_4 hclk_mux and pclk_mux, input A1          as HCLK's
======= ======= ======================================= =============== ======================================== ===============

The clock generator stands at the southwest corner beside hclk, the PCI interface unit drives pclk from below the south edge, and the test controller drives sclk (see Clock sources). Both SDC files model each clock pin as driven by a sky130_fd_sc_hd__buf_2, which gives the slews above at ss and ff. Every arrival below counts from the edge at that driver's input, so it includes the driver and the port wire, 0.029 ns at ss (0.012 ns at ff) on hclk and 0.036 ns (0.014 ns) on pclk.

HCLK tree
~~~~~~~~~

The HCLK tree is built by the flow's clock stage from fixed rules, not by the tree builder. From the pin to a register it has these stages.

======================= ======================================== ======= ============================================================
Stage                   Cells                                    Count   Place
======================= ======================================== ======= ============================================================
port buffer, root mux   input1 (buf_4), hclk_mux (mux2_4)        1 each  beside hclk
trunk                   hclk_trunk_0 (clkinv_8), hclk_trunk_1    2       beside hclk_mux
                        (clkinv_16)
regional gates          sdlclkp_4                                6       in a row at the hub, (1,177.6, 1,108.2) um, 16 um apart
region drivers          clkbuf_16                                10      beside their gate, or 8 um south of the hub for the free flops
north drivers           clkbuf_16                                5       at the hub, one for each region with spines in the north band
balance stages          clkbuf_4                                 74      beside a spine's first buffer, ahead of it
skew stages             clkbuf_4                                 1       ahead of a spine's first buffer, put in after routing
spines                  clkbuf_16                                108     up to about 100 um out from the hub toward their cluster,
                                                                         or at the north point (1,177.6, 1,545.7) um
pin buffers             clkbuf_16                                14      at the end of each SRAM clock pin's spine, beside the pin
leaves                  clkbuf_16                                840     at the centre of about 20 sinks of a cell spine
======================= ======================================== ======= ============================================================

Together they serve 8,187 HCLK clock pins, 14 of them on the SRAM macros.

The two inverters drive the whole trunk and keep the clock's sense. The trunk runs north up the west channel and east along the north edge of the middle band to the hub below the centre gap of the upper macro row. It has no repeater, since the clock wires' resistance is low enough that one would add its own delay and save none. Both trunk nets carry a rule of double width and double spacing (clock_double) on met4 and met5. The trunk's last net ends on the six regional gates and the free flops' two region drivers, which stand together at the hub, so that the gates see the clock within a few picoseconds of each other.

Each gate is a sky130_fd_sc_hd__sdlclkp_4 behind the clock_gate wrapper. The gate opens on its region's enable (GATE), decoded in one cycle from registered request flags. It is also held open while the HCLK domain is in reset, and by scan_en through its test enable (SCE).

=================== ================================================================ ====================================== ===============================
Gate                Clocks                                                           Enable                                 Drives
=================== ================================================================ ====================================== ===============================
gate_tags           snoop tag store                                                  enable_tags, from u_snoop_tags         2 region drivers, 1 north driver
gate_posted         posted_data_lo, posted_data_hi and the posted-write logic        enable_posted, from u_posted_write     1 region driver, 1 north driver
gate_prefetch       prefetch_data_lo, prefetch_data_hi, the delayed-read entries     enable_prefetch, from u_delayed_read   3 region drivers, 1 north driver
                    and the HCLK write side of response_fifo
gate_outbound       outbound_data_lo, outbound_data_hi, the outbound merge and the   enable_outbound, from u_outbound       3 region drivers, 1 north driver
                    HCLK write side of outbound_fifo
gate_byte_enables   byte_enables                                                     enable_posted or enable_outbound       its 2 spines
gate_registers      configuration registers                                          enable_registers, from u_register_port its 4 spines
=================== ================================================================ ====================================== ===============================

The free flops (bus port flops, snoop pipeline, FIFO read sides, synchronizers, reset logic and arbiter) have no gate. They hang on hclk_free_driver and hclk_free_north_driver, which take the trunk's net directly. 91.4% of the HCLK flops are behind a gate, and every SRAM clock pin is (scripts/clock_gating_share.tcl).

A gate with at most four spines drives them itself. A gate with more drives one clkbuf_16 region driver for every ten of its south spines, and its north spines hang on a north driver of their own. Each driver takes spines that leave side by side, so that its net stays short. A north spine starts at the north point, 20 um above the top of the upper row's centre gap, so that only the five north drivers' nets climb the gap. These nets also carry the clock_double rule.

Each SRAM clock pin has a spine of its own, which ends in a clkbuf_16 beside the pin that drives it alone, because the two clock pins of a macro stand at opposite corners, about 820 um apart. The cell sinks of each region are split into clusters of about 180, each with a spine, and the sinks above the upper macro row are clustered apart from the rest. A spine that leaves from the hub starts up to 100 um out from it toward its cluster, at most half way there, and only sideways when the cluster lies north of the hub. In this build the 87 spines that leave from the hub start 19 to 108 um from it after legalization, most of them about 100 um out. A spine whose net carries more than 310 fF on the placement estimate is split in two, and a half still over 380 fF once more (21 splits in this build, none of them a second one). A cell spine's net feeds the cluster's leaves directly, one clkbuf_16 for about 20 sinks. Once both trees are balanced, every buffer and inverter in them is fixed, so that later legalization moves no clock cell.

Apart from the trunk's and the north drivers' nets, which carry clock_double, every net that the clock stage builds and that drives no register (the nets of the region drivers, spines and balance stages) carries clock_single, a rule of the default width and spacing. It changes no wire, but in the build of release 1.2 the global router assigned layers to nets with a rule before the others, so the spines got met3 to met5 before the signal nets filled them. The routing stage and the ECO reroute keep every rule on in their global routes (specification, Clock trees). The clock stage also marks net332, the scan clock's net from input332 to hclk_mux and the PCLK tree's delay cell, as a clock and gives it the same rule. In this build 203 nets got clock_single at the clock stage. The regional gates' output nets and the short nets between the clock pins and hclk_mux are still signal nets at that point and keep no rule.

=============== ======== ============ ============= ===============
Region          Spines   North spines Region        North
                                      drivers       drivers
=============== ======== ============ ============= ===============
free            15       5            1             1
tags            21       10           2             1
posted          13       3            1             1
prefetch        24       2            3             1
outbound        29       1            3             1
byte_enables    2        0            none          none
registers       4        0            none          none
=============== ======== ============ ============= ===============

The clock stage balances the spines on the placement estimate at ss. A spine whose latest sink is early gets clkbuf_4 balance stages ahead of its first buffer, until its latest sink is within one stage (about 0.26 ns) of a target fixed once. The target is 3.3 ns, or the latest spine if that is earlier, but never more than 0.1 ns below the latest spine. In this build the latest spine read 3.391 ns at the clock stage and the target was 3.300 ns. Two rounds put in 74 stages (58 and 16), and the sinks then read 2.984 to 3.391 ns.

The route moves each spine by its own amount. Round 0 of the last repair reads every spine's sinks at ss on its own extraction of the routed database (2.987 to 3.493 ns over 108 spines in this build) and puts a clkbuf_4 skew stage ahead of the first buffer of each spine whose earliest sink lies more than 0.5 ns below the latest. These cells are named after that buffer with _skew_ and a number. A stage goes only on a balance stage's net or on a net with one load, so a spine that starts on a gate's or region driver's shared net gets none. In this build only hclk_prefetch_spine_14 (2.987 to 3.022 ns) was that early, and one stage, hclk_prefetch_spine_14_0_skew_0, went in on the net of its balance stage. Counting both kinds, 61 spines have no stage, 24 have one, 18 have two and 5 have three.

PCLK tree
~~~~~~~~~

PCLK has no gates. pclk_mux stands beside pclk, and the clock stage has the tree builder build the PCLK tree from it, with a clkbuf_16 root. The tree has 96 clkbuf_16 cells on 99 nets, three levels on the latest path, and serves the 1,049 PCLK clock pins in the south band. The HCLK rules do not apply to it.

Scan clock
~~~~~~~~~~

In shift (scan_mode = 1, scan_en = 1) both muxes pass sclk and scan_en holds every regional gate open, so SCLK reaches every flop and macro clock pin of both trees, 9,236 in all. The sclk port buffer (input332) drives the A1 input of hclk_mux beside the pin and, about 1.16 mm east along the south edge, the scan input of the PCLK tree.

That scan input has one clkdlybuf4s50_1 delay cell (pclk_scan_delay_017023) beside pclk_mux, ahead of its A1 input, which only the shift mode uses. The PCLK tree is much shorter than the HCLK tree, so without the cell SCLK clocks the PCI port registers well before SCLK's mean register arrival, from which the pci\_ budgets count. The shift-mode ECO adds delay cells there until the earliest PCI port register is within 0.6 ns of that mean at ss. In this build one cell took that register from 0.962 ns to 0.270 ns before the mean on the ECO's own extraction.

Stage delays
~~~~~~~~~~~~

The latest HCLK sink at ss is u_snoop_tags.posted_tag[15][0] on hclk_tags_spine_6, a north spine behind gate_tags and hclk_tags_north_driver. At ff the latest is u_snoop_tags.posted_tag[12][2] behind the same leaf, and the ff column follows its path. A stage runs from its input pin to the next stage's input pin, so it holds the cell and the wire that it drives. Load and slew are ss figures, and the slew is at the stage's input. The stage budgets are in phb_buffer specification, Clock trees.

=============================== ============================= ======== ========= ======== ========
HCLK stage                      Cells                         Load     Slew      ss (ns)  ff (ns)
=============================== ============================= ======== ========= ======== ========
driver model and port wire      buf_2 (SDC)                   3.5 fF   0.051     0.029    0.012
port buffer                     input1, buf_4                 3.5 fF   0.051     0.175    0.060
root mux                        hclk_mux, mux2_4              22.3 fF  0.045     0.368    0.120
trunk                           hclk_trunk_0, clkinv_8        41.3 fF  0.158     0.152    0.050
trunk                           hclk_trunk_1, clkinv_16       411.0 fF 0.087     0.416    0.187
gate                            gate_tags, sdlclkp_4          29.5 fF  0.479     0.560    0.160
region driver                   hclk_tags_north_driver,       168.6 fF 0.171     0.470    0.190
                                clkbuf_16
spine                           hclk_tags_spine_6_0,          409.8 fF 0.281     0.806    0.330
                                clkbuf_16
leaf                            hclk_tags_spine_6_leaf_7,     62.2 fF  0.650     0.545    0.165
                                clkbuf_16
total, at the flop's clock pin                                                   3.522    1.274
=============================== ============================= ======== ========= ======== ========

The latest spine's load sets the insertion. hclk_tags_spine_6_0 stands at the north point and runs about 840 um west to 138 tag flops in the northwest of the north band. It drives 12 leaves and three antenna diodes, 410 fF with its wire, so the buffer itself takes 0.704 ns at ss and leaves 0.650 ns of slew at the leaves, while its wire takes only 0.103 ns (0.056 ns at ff). Its net keeps 14 of its 1,489 um on met1 and met2. The next latest spines, hclk_tags_spine_8 (latest sink 3.493 ns) and hclk_tags_spine_0 (3.443 ns), are north spines on the same driver, and every other spine ends by 3.400 ns. Of the 116.8 mm of wire on the clock nets that drive no register, 6.5 mm lies on met1 and met2 (flow/clock_layers.tcl on the patched ECO database), and net332 keeps 37 of its 1,194 um there. The largest share is the net of hclk_free_north_driver, which climbs the centre gap to the north point and lies wholly on met2 and met1 (505 um), although it carries clock_double.

=============================== ============================= ======== ========= ======== ========
PCLK stage                      Cells                         Load     Slew      ss (ns)  ff (ns)
=============================== ============================= ======== ========= ======== ========
driver model and port wire      buf_2 (SDC)                   4.4 fF   0.057     0.036    0.014
port buffer                     input80, buf_4                3.0 fF   0.057     0.175    0.060
root mux                        pclk_mux, mux2_4              68.0 fF  0.043     0.531    0.185
tree root                       clkbuf_0_pclk_free, clkbuf_16 192.9 fF 0.333     0.564    0.211
second level                    clkbuf_3_2_0_pclk_free,       299.7 fF 0.307     0.677    0.272
                                clkbuf_16
leaf                            clkbuf_leaf_29_pclk_free,     53.5 fF  0.463     0.457    0.151
                                clkbuf_16
total, at the flop's clock pin                                                   2.440    0.893
=============================== ============================= ======== ========= ======== ========

The latest PCLK sink is u_pci_port.ordered_fifo.words[7][9] at both corners.

Measured figures
~~~~~~~~~~~~~~~~

Insertion is the latest arrival at any flop or macro clock pin, skew is the latest less the earliest, and the gate spread is the spread of the six gates' clock pins. Every figure is within its limit.

======= ===================== ======== ======== ========
Clock   Figure                Limit    ss       ff
======= ===================== ======== ======== ========
HCLK    insertion             3.6 ns   3.522 ns 1.274 ns
HCLK    skew                  0.6 ns   0.498 ns 0.208 ns
HCLK    regional gate spread  0.3 ns   0.002 ns 0.001 ns
PCLK    insertion             3.0 ns   2.440 ns 0.893 ns
PCLK    skew                  0.5 ns   0.367 ns 0.140 ns
======= ===================== ======== ======== ========

The earliest HCLK sink is u_snoop_tags.prefetch_tag[0][227] on hclk_tags_spine_12 at ss (3.024 ns) and u_register_port.reg_rdata[24] at ff (1.066 ns). The gates' clock pins see the clock at 1.139 to 1.141 ns at ss (0.428 to 0.429 ns at ff), and the 14 SRAM clock pins at 3.034 to 3.312 ns (1.081 to 1.184 ns). The HCLK figures leave 0.078 ns of insertion and 0.102 ns of skew in hand at ss, so a change near the north spines of gate_tags (hclk_tags_spine_6, 8 and 0), such as a metal fix there, must be timed again.

The shift figures come from the same report with constraints/phb_buffer_shift.sdc. They have no limit, and skew covers every flop and macro clock pin of both trees.

=============================== ==================== ====================
SCLK in shift                   ss                   ff
=============================== ==================== ====================
insertion                       4.410 ns             1.551 ns
skew                            0.570 ns             0.208 ns
HCLK tree sinks                 3.912 to 4.410 ns    1.343 to 1.551 ns
PCLK tree sinks                 3.840 to 4.207 ns    1.384 to 1.524 ns
regional gate spread            0.002 ns             0.001 ns
=============================== ==================== ====================

A path from a PCLK flop to an HCLK flop, such as a Gray pointer into its synchronizer, is a same-clock path in shift, and its capture clock comes later than its launch clock wherever the PCLK tree's sink sees SCLK before the HCLK tree's. The shift-mode ECO repairs hold on those paths in a session for each corner, with the port nets held so that no delay cell lands ahead of a port buffer. In this build the ff session found 47 endpoints at -0.04 ns and ended at +0.05 ns with 47 buffers, and the ss session found none. Sign-off read shift-mode hold at +0.304 ns at ss, +0.105 ns at tt and +0.038 ns at ff.

Alignment with the bus neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sb\_ and pci\_ budgets (see Port budgets) count from the clock's mean register arrival. The SDC sets them with at_mean_arrival, which averages the arrival at every register of the clock, each taken midway between its early and late value, leaves out the SRAM macros and the clock gates, and uses as reference the register whose arrival is nearest that mean. The port registers alone, found from the sb\_ and pci\_ ports through their logic, come within 0.04 ns of it. Sign-off's clocks check read the farthest port register 0.180 ns from the mean on HCLK and 0.185 ns on PCLK at ss, against 0.5 ns.

======= ================================== ========= =========
Clock   Mean arrival over                  ss        ff
======= ================================== ========= =========
HCLK    every HCLK register (the budgets)  3.078 ns  1.107 ns
HCLK    the 430 sb\_ port registers        3.044 ns  1.107 ns
PCLK    every PCLK register (the budgets)  2.138 ns  0.782 ns
PCLK    the 896 pci\_ port registers       2.148 ns  0.786 ns
======= ================================== ========= =========

For the bus ports to line up, the chip's tree must clock the fabric's and the cores' bus-interface flops our mean HCLK arrival after the edge at the input of the buffer that drives hclk, and the PCI interface unit's flops that face pci\_ our mean PCLK arrival after the edge at the input of pclk's driver. In practice hclk is a clock sink with 3.078 ns of insertion at ss and 1.107 ns at ff, and pclk one with 2.138 ns and 0.782 ns, both taken with a buf_2 driving the pin. The alignment must hold at both corners, and our means change by a factor of about 2.7 to 2.8 between them. These means are those of the layout of run release_1_2c. A later change to either tree moves them, and the chip's tree must then be balanced to the new figures.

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
* Both resets must be asserted at power-up. The four-state reset check asserts them together and found no control output unknown after reset (376 checks, run release_1_2c).
* After power-up either reset may be asserted alone, at any time, for any width and while the other domain runs on, and it may be released at any point of either clock.
* Both clocks must run while a reset is released, because each side opens its ports only after it has seen the other side leave reset.

Inside the block, each raw reset clears its own domain through that domain's reset synchronizer, at once on assertion and two clock edges after release. It reaches the other domain only through a catcher flop on that domain's clock, which the raw reset sets asynchronously and the first edge after the reset ends clears, followed by a two-stage synchronizer. A pulse of any width, 1 ns included, is therefore seen by the other domain for at least one of its cycles. While the other side is in reset, a side clears its half of the crossings on its own clock (FIFO pointers, pointer synchronizers, ready flags and stream state). Each side also sends a blocked flag to the other through a three-stage synchronizer, and a side leaving reset raises its ready flags only after it has seen the other side's blocked flag high and then low and its link flag high. This takes a few cycles of each clock, and until then the block behaves as while the reset was asserted. A core request taken while preset_n is asserted, or in the few HCLK cycles after its release before sb_tready falls, is handled whole as during the reset, and a request taken after that is carried out in full. Any other request presented in that time waits for sb_tready, pci_in_ready or reg_ack as usual and is then carried out in full. What each port does during each reset alone is given in phb_buffer interface, Resets.

Pins
----

========================================== ====== ==================================================
Ports                                      Edge   Notes
========================================== ====== ==================================================
sb\_ (393 signals)                         north  grouped over the logic that serves them, on met2
pci\_, pclk, preset_n (159)                south  clock and reset in the middle, on met2
reg\_, scan\_, hclk, hreset_n, sclk (94)   west   clock and resets at the south end, on met3
========================================== ====== ==================================================

Every output is driven from a flop, and every synchronous input goes to a flop. Each port has a buffer within 17.7 um of its pin. Not every port register stands beside its pins: 282 of the 430 registers on system-bus port paths lie in the north band and 835 of the 896 on PCI port paths in the south band, and the others are reached through logic (scripts/check_floorplan.tcl). The port budgets below hold with that placement, since sign-off's timing of both modes passed.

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

The block keeps its static drop within 3% per rail (48 mV at 1.60 V) from those pins, with 6 mW assumed for each of the seven SRAM macros. On that basis sign-off's IR analysis read a worst drop of 14.1 mV (0.88%) on VPWR and 12.8 mV (0.80%) on VGND, both at prefetch_data_lo, with 79.52 mW of power at ss on the workload run (51.41 mW of it in the macros and 12.72 mW in the clock network). The result holds only while no macro draws more than 6 mW. The drop of the SoC grid up to the pins is outside the block's 3% and adds to it, so the chip's IR budget must leave 48 mV per rail for the block.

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

Scan uses scan_mode, scan_en, scan_in[7:0] and scan_out[7:0] on the west edge, shifted by SCLK at 25 MHz. Chains 0 to 5 hold HCLK flops and chains 6 and 7 PCLK flops. The HCLK chains hold 1,362 or 1,363 flops and the PCLK chains 524 or 525, 9,222 in all, and the shift simulation passed a pattern through every chain in 1,619 cycles with no bit lost or unknown (scripts/scan_shift.sh). A load at 25 MHz therefore takes about 1,363 x 40 ns = 54.5 us. In shift both internal resets and both reset catchers are held inactive and every regional clock gate is on. The SRAM macros are not on the chains.

In shift every port except scan_mode and scan_en is timed against SCLK, and the constraints leave the test controller 10.0 ns of the 40 ns period on each side (input and output delay 10.0 ns, minimum 0). In func the test controller must hold scan_mode and scan_en low and scan_in still, because the functional constraints hold scan_mode and scan_en at 0 and check no hold on the paths from scan_in. Each scan_out then carries the state of the last flop of its chain and has no meaning.

Hand-off views
--------------

The Makefile builds the views from a clean checkout: GDS, abstract LEF, gate-level netlist, a Liberty timing model and SPEF at ss and at ff, and the SDC of both modes. The views of release 1.2 are those of run release_1_2c, and the README gives their timing as read back by make views-check. The Liberty model is timed without the SDC's input driver, because the timing model would otherwise count the clock port's driver into every arc, so the chip's timing must add its own drivers at our inputs. The clock-tree plan is in phb_buffer specification, Clock trees. make clock-report and make clock-stages give the insertion, skew, gate arrivals and stage delays above from the ECO database. The SRAM macros' Liberty is typical only, so timing through the macros in the views is an estimate.
