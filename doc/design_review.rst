phb_buffer design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the statement of work and the plan. They worked in three passes, on ordinary operation, on limits and mode changes, and on budgets, and reported only faults they could show with a concrete case worked step by step through the plan. The plan was then fixed. A second review later read the fixed plan and the statement of work for hazards, and its cases carry the ids S1 to S6. Nothing in either review was run.

A bench case is named by its run and its CASE name, so ordering O1 is case O1 of the ordering run. A case marked as passing passed in the sign-off run of the third full pass (run record full_pass_channels, commit 3d2553b), where every bench item passed on the RTL (17 of 17, twelve runs) and the gate-level bench on both netlists (24 of 24), as it had in the first full pass (run record full_pass_lines48, commit ba58a7d). Model checks are those of the protocol models, in the runs messages_inbound, messages_outbound and snoop_pipeline, and model counterexamples are named as there. "owed" marks a test or run that does not exist yet. A run that exists and fails at present would be listed in signoff/pending with its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A core writes a command block to a device (still buffered outbound), then sets a flag in memory. The device reads the flag by a delayed read and sees it before the command block arrives.
     - serious
     - Rule 3. Line data waits until every outbound memory write accepted before its fill's address phase has been handed to PCI.
     - ordering O1 (passes). Message model, rule 3 check in messages_inbound and messages_outbound (passes).
   * - O2
     - A core stores to line X every few cycles. Every fill of X for a delayed read is snooped in flight, dropped and fetched again, forever.
     - serious
     - Rule 8. The line is fetched again once, and the second fill is delivered as the next line, after which the transaction disconnects. Rule 11 narrows when it may be kept.
     - snoop O2, with a bench core storing to the polled line every 10 HCLK (passes). Message model, delayed read under a core storing in a loop (passes).
   * - O3
     - Byte writes to I/O ports N and N + 1 merge and reach the device as one data phase.
     - serious
     - Only writes in the outbound prefetchable window merge. I/O and non-prefetchable writes go one double word per transaction, in order.
     - ordering O3 and outbound B4 (both pass).
   * - O4
     - A device reads B, stops after B + 1, writes B + 3 and reads B + 2 again, getting the old B + 3 from the first entry.
     - serious
     - Rule 7, and an entry's leftover lines are discarded when its transaction ends.
     - ordering O4 and snoop R7 (both pass). Message model, device reads its own writes (passes).
   * - O5
     - A device writes a 4-byte status and then reads. The read waits for the age limit to close the open line.
     - minor
     - A RADDR or outbound completion at the head of ordered_fifo closes the youngest open line.
     - ordering O5, with the age limit at its maximum and the first bus read held to the specification's bound (passes).
   * - L1
     - hreset_n alone clears a FIFO write pointer while PCLK samples it. PCLK sees a mixed Gray value and phantom words, ready stays high for up to 3 PCLK, and a pulse shorter than a PCLK is missed.
     - serious
     - Replaced by the fix of S1. The far side learns of the reset through a catcher and clears its own side synchronously, and both keep ready low until the clearing has ended.
     - reset_hclk H1, H2 and L1, reset_pclk P1 and P2 (all pass).
   * - L2
     - hreset_n alone forgets an open core read (the core hangs) and a fill in flight whose ID is reused after release.
     - serious
     - hreset_n is the system bus's own reset, so no bus tenure spans it. PCI-side outcomes are stated in the interface document, Resets.
     - reset_hclk L2 and H3 (passes).
   * - L3
     - Eight delayed reads wait, each asking 2 x v0 lines. The streaming entry's refills queue behind about 50 lines and PCI waits for microseconds.
     - serious
     - Refills of the streaming entry are granted first (rule 13).
     - workload L3 (FIGURE inbound_read_phase_pct must be 100) and reads8 D5 (both pass). The block is built at LINES = 48, so both run with six entries.
   * - L4
     - Device 1 stops mid-stream, and its words still in the read-response FIFO are delivered as device 2's first data phases.
     - serious
     - Each word carries its entry number and stream count, and the PCLK side drops words of any other stream.
     - streams L4 and L4b (passes).
   * - L5
     - v0 written as 0 (the entry never fills) or 5 to 7 (the ring overwrites lines not yet read).
     - minor
     - v0 is stored as v0 - 1 in two bits, and slices are 8 lines.
     - registers L5 and L5b (passes).
   * - B1
     - A hub in the middle of the die gives about 4.6 ns of HCLK insertion against 3.6 ns.
     - serious
     - Hub at the north edge of the middle band, long clock wires on met4 and met5 with a double-width, double-spacing rule and clkbuf_16 every millimetre, budget 3.3 ns, enable window 9.8 ns.
     - scripts/clock_report.tcl (make clock-report). On the 48-line clock-tree database of the full pass it gave 3.362 ns insertion and 0.273 ns skew at ss with placement parasitics, the six gates' arrivals equal. On the first pass's routed database with sign-off's extraction it gave 5.645 ns insertion and 1.945 ns skew at ss (run record full_pass_lines48), from a tree sized with wire capacitance about half the real value. On the third pass's ECO database it gave 4.724 ns insertion (a miss, listed in signoff/pending) and 0.577 ns skew at ss, 1.697 and 0.208 ns at ff, the gates within 0.007 ns, and PCLK 2.910 ns and 0.431 ns at ss (run record full_pass_channels).
   * - B2
     - The SRAM address and mask pins have a 0.04 ns slew limit that no cell meets at ss, so 141 pins fail.
     - serious
     - A buf_12 with a buf_4 pre-driver within about 18 um of each pin (a buf_8 or buf_16 rises too slowly into the bare pin once the view's 10 to 90% slew is taken into account), a 0.06 ns limit held by the flow's copy of the view, and [[timing.macro_pin]] entries with that reason.
     - scripts/macro_pin_slew.tcl at ss and tt: every one of the 130 driven pins under 0.06 ns on the placement of the first full pass (worst 0.0587 ns at ss), but 102 of them over on the third pass's placement with the corrected wire estimate (worst 0.183 ns, listed in signoff/pending), where sign-off's macro pin items on the routed extraction passed (run record full_pass_channels). Sign-off's electrical check on the routed database lists the pins under [[timing.macro_pin]] and holds them to the SDC's limits (run record full_pass_lines48).
   * - B3
     - The HCLK write sides of the read-response and outbound FIFOs are free flops, which brings the gated share to 73 to 84%.
     - serious
     - Those write sides sit behind gate_prefetch and gate_outbound with the push in the enable.
     - scripts/clock_gating_share.tcl. It passes on the first synthesis at every LINES (91.5% at 48, run record First synthesis), runs in CI on the placed database, and gave 91.4% with all 14 macro clock pins gated on the ECO databases of the first and third full passes (make clock-report).
   * - B4
     - With scan flops the cells are about 475,000 um2, so the planned 2,285 x 1,757 um core starts at 45.4%.
     - minor
     - The outline and bands are sized from the first synthesis's area with scan flops.
     - scripts/check_floorplan.tcl in CI (utilization, aspect, bands, gaps). On the 48-line floorplan of the full pass: 43.97% at the start, 1.299:1, 31 of 31 checks.
   * - B5
     - Seven HCLK chains and one PCLK chain of 1,500 flops, so the PCLK chain sets the shift time.
     - minor
     - Six HCLK chains and two PCLK chains.
     - scripts/scan_shift.sh, which shifts through every chain and checks its length. It passes on the routed 48-line database of the first full pass (six HCLK chains of 1,360 or 1,361 flops and two PCLK chains of 541, 1,617 shift cycles, run record full_pass_lines48) and on the ECO database of the third (chains of 1,361 or 1,362 and 541, 1,618 shift cycles, no bit lost, run record full_pass_channels).
   * - S1
     - preset_n clears HCLK flops that feed running HCLK logic asynchronously, and hreset_n does the same to PCLK logic.
     - serious
     - Each raw reset clears only its own domain. The other domain sees it through a catcher and a two-stage synchronizer and clears its crossing state on its own clock.
     - reset_pclk S1 (passes). Sign-off's crossings check passes on the routed database of the full pass, with the reset entries limited to the functional mode.
   * - S2
     - A device writes a line that its pending delayed read has already prefetched, then repeats the read and gets the data from before its own write.
     - serious
     - Rule 10. The merge invalidates the entry's lines from that address on and holds its next fill until the posted line is visible.
     - ordering S2 (passes), and ordering S2b, where every grant is held for 1500 HCLK cycles from before the device's write so that only the merge can drop the old copy (passes in the bench group on the RTL of commit 3d2553b, not yet in a full pass). Model counterexample case_own_write_between_read_and_repeat, and messages_inbound with rule 10 (passes).
   * - S3
     - Inbound read data waits for an outbound I/O write that a PCI-to-PCI bridge holds until its own read completes, so both wait forever.
     - serious
     - Rule 12. I/O writes are left out of rule 3's counts, and memory writes may pass a retried non-posted request.
     - ordering S3 (passes). Message model, rule 12 check in messages_outbound (passes).
   * - S4
     - A PCI transaction that spans an HCLK reset alone resumes with missing or wrong context.
     - serious
     - Outcomes fixed in the interface document, Resets: pci_in_stop and discard to the next address command, RETRY for a waiting read, an outbound burst ended with an all-zero byte-enable word, and a stale status taken and discarded.
     - reset_hclk S4 (passes).
   * - S5
     - A second fill, snooped in flight while an earlier line was still undelivered, delivers old data after a newer flag.
     - serious
     - Rule 11. The snooped second fill is kept only if it was the next line to deliver at its address phase.
     - snoop S5 (passes). Model counterexample case_snooped_refill_not_next_line, and messages_inbound with rule 11 (passes).
   * - S6
     - One device writes without pause, and fixed priority never grants the first prefetch of another device's read.
     - serious
     - Rule 13. One first-prefetch line after every 16 posted line writes. At 9 cycles a grant, 17 grants take 153 cycles, within the 153.6 cycles in which PCI supplies 16 lines.
     - fairness F1 (passes).

The reviewers also recomputed these budgets and found them closing: macro port and byte-enable bandwidth, the 8-line slice against 2 x v0, the snoop compare (4.5 to 4.9 ns) and its response at edge 3, the port budgets, PCLK insertion (about 2.3 ns), the SRAM read margin (about 5.2 ns, an estimate on typical-only Liberty), the macro row widths, and static IR drop. The specification derives the strap widths again from an estimated 80 mW.

Review of the HCLK tree behind the gates and the byte-enable gate enable
------------------------------------------------------------------------

Before the tree and the gate enable of the closure work were built, they were read by a reviewer who had no part in them and was given only the statement of work, the plan, a note of the proposed change with the stage delays of the third full pass, and the code. The reviewer traced the enable terms through the RTL and worked each finding as a case. Nothing in the review was run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A spine of 845 um at a 650 um pitch still gets one segment, since the repeater count was rounded, so its one clkbuf_16 drives 443 fF and hands the local tree 0.77 ns of slew.
     - fault
     - Tried with the count rounded up and a 700 um pitch. On the third pass's placement the extra repeaters made the spines and the trunk slower (the gates moved from 1.65 to 1.90 ns at the clock stage), so the pitch went back to about 1 mm, rounded. Spine slew is left to the local tree's first level.
     - clock-stage trials on the third full pass's placement (run record closure_ports_tree). Clock pin slew at tt is sign-off's clocks group.
   * - C2
     - The trunk's last stage drives 317 fF and gives every gate 0.51 ns of input slew at ss, and nothing at the clock stage measures slew at tt against the 150 ps limit.
     - fault
     - A third trunk repeater was tried and added 0.26 ns at the gates. The clock stage still reads ss and ff only; the tt limit is judged by sign-off.
     - sign-off's clocks group in the next full pass.
   * - C3
     - The gate arrives at 1.6 ns and gate plus region driver take 0.79 ns, the local tree about 1.0 ns, so any cell cluster more than about 200 um from the hub ends above 3.6 ns. Balance then raises the free bus-port flops to the same level.
     - fault
     - Not fixed in this structure. The plan's structure (one spine per region on the double rule, the gate driving its spine, no region driver) is the next attempt. The HCLK insertion stays in signoff/pending.
     - scripts/clock_report.tcl and scripts/clock_stages.tcl on the next full pass.
   * - C4
     - At 0.25 ns a stage against a measured 0.2675 ns, a spine 2.00 ns early gets eight stages and ends 0.14 ns above the target, at a macro pin.
     - fault
     - Stages are counted at 0.26 ns and rounded down, the target is fixed once, and up to three rounds add stages only while a spine stays one stage below the target.
     - clock-stage trial, run record closure_ports_tree (latest sink 4.170 ns against a target of 4.179 ns).
   * - C5
     - Balancing each spine's latest sink leaves the other sinks of a wide cluster up to 0.65 ns below the latest macro pin.
     - risk
     - None yet. The clock report holds skew over every flop and macro pin at ss and ff.
     - scripts/clock_report.tcl on the next full pass.
   * - C6
     - Arrivals of later spines were read after stages went in for earlier ones, on stale estimates of the shared region driver net.
     - risk
     - Every spine's arrivals are read before any stage goes in, and the parasitics are estimated again after each round.
     - by reading; the balance rounds of run record closure_ports_tree added 99, 35 and 5 stages on the no-region placement.
   * - C7
     - Padded spines run on cell delay and the long ones on wire, so at ff and in shift mode a path from a padded spine into a long one loses hold margin.
     - risk
     - The ECO now repairs hold in the shift mode in a session of its own, and sign-off times hold in both modes at every corner.
     - ECO trial on the third pass's routed database, run record closure_ports_tree: sign-off passed every hold item in both modes on it.
   * - C8
     - A spine whose loads include no recognized clock pin makes the balance stop on an empty list with a Tcl error.
     - remark
     - The balance stops with an error that names the spine.
     - by reading.
   * - C9
     - The end buffer of a macro pin's spine stands 8 um clear of the macro, which in a 14 um gap can fall inside the neighbour's keep-out, and legalization then moves it.
     - remark
     - None. The SRAM clock pins face the bands and the channels, where no second macro stands within 8 um.
     - clock stage on the no-region placement, run record closure_ports_tree: each of the 14 end buffers drives its pin alone from 10.3 to 16.8 um away.
   * - C10
     - The byte-enable macro selected in a cycle in which neither the posted nor the outbound gate enable is high.
     - none found
     - Every access carries a term of its buffer's own enable (a merge with operation_valid, a beat with data_grant or beat_active, a queued outbound write with be_count, a fetch with fetch_active). The assertion byte_enable_access_clocked holds it in the bench.
     - every bench run (17 of 17); with the outbound term left out the assertion failed in every run.
   * - C11
     - The new enable launches from the same late leaf flops as the old one, so its slack into the gate must still be shown.
     - risk
     - The clock stage reports the slack into every gate.
     - run record closure_ports_tree: with the new enable, +0.42 ns into the byte-enable gate after the clock stage and -0.11 ns at global route, against -1.71 ns at global route before; the tags gate is now the worst at -0.42 ns. Not yet closed.

Review of the HCLK tree at the hub
----------------------------------

The tree of run record clock_tree_hub (one trunk stage, gates driving their spines or a region driver for every ten, spines feeding their own leaves) was read after it had been built and merged, by a reviewer who had no part in it. The reviewer was given the statement of work, the plan, the clock stage's scripts, the clock constraints and the run record of the tree, and traced the clock path through the RTL of the muxes and gates. Nothing in the review was run except syntax checks of the scripts and a few Tcl expressions. Figures are the clock stage's estimate at ss from that run record, or the reviewer's hand estimates from it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The latest sink is 3.594 ns on the estimate, and sign-off read about 0.3 ns above the estimate in the third full pass, so about 3.9 ns is expected against the 3.6 ns cap. The latest path runs through gate_outbound, a region driver (0.361 ns) and a 1,414 um spine to 160 outbound FIFO flops (0.749 ns), whose leaves see 0.63 ns of slew.
     - fault
     - Not fixed in the closing pass. Hanging the farthest spines on their gate, without a region driver, would save about 0.3 ns on that path at about 0.025 ns of gate delay for each spine moved. The insertion stays in signoff/pending.
     - scripts/clock_report.tcl and scripts/clock_stages.tcl on the closing pass (run record full_pass_ports).
   * - H2
     - One clkbuf_16 drives the whole 2.25 mm trunk, and the six gates' clock pins see 0.71 ns of slew at ss, about 0.47 ns at tt against the 150 ps clock-pin limit, if that limit covers a gate's clock pin.
     - risk
     - None. In the third full pass the gates saw 0.512 ns at ss on sign-off's extraction, about 0.34 ns at tt, while the worst pin that sign-off's clock-pin slew check listed was 275 ps, so the check does not count the gates' clock pins. A buffer at the hub would cost about 0.1 ns at every sink.
     - sign-off's clocks group on the closing pass.
   * - H3
     - The S nets of hclk_mux and pclk_mux read 1.74 and 1.81 ns of slew with scan_mode free, over the 1.5 ns limit. scan_mode is a constant in both modes, so repair_design never buffers its net.
     - fault
     - None. scan_mode is static in both modes, and sign-off times it as a constant. The net stays as placed, and the integration notes require scan_mode to change only with the clocks stopped.
     - by reading.
   * - H4
     - Skew is 0.387 ns on the estimate, and the late spines are the long ones whose wire the estimate understates, so about 0.7 ns is possible after extraction.
     - risk
     - None before the closing pass.
     - scripts/clock_report.tcl on the closing pass.
   * - H5
     - In shift, the Gray pointers and FIFO words cross from PCLK-tree to HCLK-tree flops under one clock, and the clock stage repairs hold in the functional mode only.
     - risk
     - The ECO round repairs hold with the shift constraints in a session of its own, at ss and ff.
     - sign-off's slack group, shift mode, on the closing pass.
   * - H6
     - Scan-chain links between spines balanced by cell delay and spines loaded by wire lose hold margin at ff once extracted.
     - risk
     - As H5.
     - as H5.
   * - H7
     - A cluster over 180 sinks is cut once and settled again without a second check (posted_spine_8 has 211 sinks and 26 leaves).
     - remark
     - None. The leaves are sized to their sinks, and the spine's load is what the balance reads.
     - the clock stage's log.
   * - H8
     - A balance stage is counted at 0.26 ns, but the one ahead of a spine buffer takes 0.31 ns, and the third balance round still added a stage, so the loop stops on its cap.
     - remark
     - None. The overshoot stays below the latest spine.
     - the clock stage's log.
   * - H9
     - About 80 spine buffers and 65 balance stages stand at one point at the hub, and the spines reach their clusters through the macro channels, which the estimate does not see.
     - risk
     - None before the closing pass.
     - global route congestion and the routed layout of the closing pass.
   * - H10
     - The spine buffers switch about 3 to 4 mW at the hub, the point farthest from the supply pins.
     - risk
     - None. Sign-off's IR drop analysis includes the clock nets' activity.
     - sign-off's ir group on the closing pass.
   * - H11
     - The byte-enable gate's enable has 0.60 ns of slack on the estimate, and extraction can take about 0.3 ns of it.
     - risk
     - The setup repair on the global-route guides and the ECO round repair the gate enables with the other endpoints.
     - sign-off's slack group on the closing pass.
   * - H12
     - The tree script stops on inputs that the design does not have: no free flops (a division by zero), more than six region drivers in one region (a name without a letter), an upper macro row with unequal yMin.
     - remark
     - None. The stage stops with a Tcl error, which fails the make target.
     - by reading.
   * - H13
     - The split of spines among region drivers follows the netlist's order, so a small netlist change reshuffles the drivers' loads.
     - remark
     - None. The tree is the same for the same input.
     - by reading.
   * - H14
     - Leaf clock-pin slew was read at ss only (0.157 ns, about 0.105 ns at tt).
     - remark
     - None.
     - sign-off's clocks group on the closing pass.
   * - H15
     - The trunk's double-width rule covers met4 and met5, while clocks may route on met3.
     - remark
     - None.
     - by reading.
   * - H16
     - The run record's figures were taken before the rebuffer-chain pass joined the clock stage.
     - remark
     - None. The tree's code is the same, and the closing pass runs the committed stage.
     - the closing pass.
   * - H17
     - The clock muxes are plain mux2_4 cells, so a change of scan_mode with a clock running can send a runt pulse into both trees.
     - remark
     - The integration notes require scan_mode to change only while hclk, pclk and sclk are held low.
     - by reading.
   * - H18
     - Balance stages are placed after the other tree cells are made firm, so later legalization can move them.
     - remark
     - None.
     - by reading.

Review of the HCLK tree with the inverting trunk
------------------------------------------------

The tree of run record full_pass_trunk (a clkinv_8 and a clkinv_16 at the mux driving the trunk, heavy spines split once, region drivers added after the spines) was read after it had been built and merged, by a reviewer who had no part in it and was given only the statement of work, the plan and the clock and routing scripts. The tree then still kept the guides of a first global route for the clock nets that drive no register. The reviewer ran short scripts on a clock-stage database built by these scripts from an older placement, and found that every flop and SRAM clock pin is reached through an even number of inversions from hclk and from sclk, that no region driver has more than ten loads, and that the six gates see the clock at the same time. Figures in the failing cases are from that database, on the placement estimate at ss.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The balance stages are made after the other clock cells are fixed, so the detailed placement after the clock stage's repair can move them and change their delay after balancing.
     - fault
     - Every buffer and inverter of both trees, the balance stages and the PCLK tree builder's cells included, is fixed once the trees are balanced (1,127 cells in run full_pass_trunk).
     - the clock stage's log of run full_pass_trunk.
   * - T2
     - The routing stage kept the clock nets' first-route guides by pin name only. A cell that moved after the first route, or a diode added on the net, leaves a pin outside the guides, and the detailed router then stops (DRT-0218).
     - fault
     - The first-route guides were no longer put back at all (see T3).
     - run full_pass_trunk routed with the full route's guides.
   * - T3
     - The first route's guides were laid without overflow rounds, so they can use edges that have no room, and the full route gave that room to other nets.
     - fault
     - Shown by a detailed route of run full_pass_ports' clock-stage database with the first-route guides put back: 70 shorts were left after 20 rounds, all on hclk_outbound_spine_9_0_clock, whose guide crossed outbound_data_lo on met2 to met4. The full route's guides stand again, and the clock nets keep whatever the global router's overflow rounds leave them.
     - that trial, and run full_pass_trunk.
   * - T4
     - In shift both trees run on SCLK and the clock stage repairs hold with the functional constraints only (62 hold misses at ff in shift on the estimate).
     - risk
     - As H5. The shift-mode ECO repairs hold with the shift constraints at ss and ff.
     - sign-off's slack group, shift mode, in run full_pass_trunk.
   * - T5
     - Balance counts whole stages down from the target and reads only each spine's latest late arrival, so with the early derate the spread of arrivals is about 0.65 ns on the estimate.
     - remark
     - None. The project's skew figure is the spread of the late arrivals over every flop and macro clock pin, which is what the statement of work's skew means here. Sign-off applies the 5% derate to every path on its own.
     - scripts/clock_report.tcl in run full_pass_trunk.
   * - T6
     - The clock stage wrote its database before connecting the supplies of the PCLK tree, the balance stages and the repair's cells (270 cells), and the routing stage sizes decap from the grid analysis before it connects them.
     - fault
     - The clock stage connects every supply before it writes the database.
     - run full_pass_trunk.
   * - T7
     - Splitting does not help a spine whose load is mostly its own wire from the hub (two registers spines at 367 and 378 fF after the split), and each split adds a spine at the hub.
     - risk
     - None. The split is made once, for spines over 330 fF.
     - the clock stage's log and scripts/clock_stages.tcl in run full_pass_trunk.

Review of the north spine start
-------------------------------

Before the north spine start was built into a full pass, a note of the change (north spines start above the upper row's centre channel, on region drivers of their own at the hub) with the measured figures of runs full_pass_split and full_pass_corners was read by a reviewer who had no part in it. The reviewer was given the statement of work, the plan, the note and the clock and routing scripts, and worked each finding from the logs of run full_pass_corners and the stage report of run full_pass_split. Nothing in the review was run except read-only text searches of those logs and of that run's DEF.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - South spines that never enter the channel spill onto met1 and met2 too: hclk_posted_spine_12 (tap 418 um from the hub) had 716 of 1,854 um there and its latest sink at 3.644 ns in run full_pass_split, over the 3.6 ns cap even with every north spine mended.
     - fault
     - The spill comes from the global router, which routes over every layer's capacity and then assigns layers. The routing stage and the ECO reroute derate met1 and met2 more (0.55 and 0.45) and met3 to met5 not at all. On the clock stage's database of the north spine start, a global route made as the ECO reroute makes it left 7.4 mm of clock guides on met1 and met2 with the old derating (704 um on hclk_outbound_spine_9) and 5.0 mm with the new (no cell spine over 310 um).
     - run full_pass_north.
   * - N2
     - A north driver's net that spills onto met2 in the channel delays all its spines together, and the balance, which works on the placement estimate, cannot see it.
     - risk
     - None beyond the trunk's wide rule on those nets. In the global route above, the tags and free north driver nets lay on met4 up the channel. The layer report of the ECO reroute lists the clock nets with the most met1 and met2.
     - run full_pass_north, ECO reroute log.
   * - N3
     - The north point is a new meeting place for about 26 spine nets, 18 of them running west beside the row that had spilled onto met1.
     - risk
     - Measured by the same global route: no north spine was among the nets with guides on met1 and met2.
     - that global route.
   * - N4
     - A region with four spines or fewer is driven by its gate, and if one of them were north the gate would drive the climb of about 435 um (up to about 82 fF, about 0.27 ns at 3.3 ns/pF on every spine of the region) and the north spine would lack a stage.
     - fault
     - North spines always get a driver of their own. No region with four spines or fewer has a north spine in the current placement.
     - the clock stage's log.
   * - N5
     - The top clock pins of the posted and prefetch macros lie on the row's top edge (y 1,524.64 to 1,525.7 um), so a test on the pin would leave those four macro spines climbing the channel.
     - remark
     - The test is on the spine's tap, which is moved 8 um out of the macro, and on its first buffer. The clock stage's log gives two north spines for posted and three for prefetch, which are the four macro spines and prefetch spine 14.
     - the clock stage's log.
   * - N6
     - The note counted about five north driver nets where its own list gives six, and each region with north spines gains one driver on its gate.
     - remark
     - The clock stage made five north drivers (tags has nine north spines once the shorter north spines need fewer splits). The gates of posted, prefetch, outbound and tags each gained one clkbuf_16 input.
     - the clock stage's log.

Review of the south spine start
-------------------------------

A south point for the spines below the lower macro row, with spine clusters kept within their band and a balance that stops within half a stage of its target, was proposed from the per-spine arrivals of run full_pass_north. Before it was built, a note of the change with those figures and its code was read by a reviewer who had no part in it. The reviewer was given the statement of work, the plan, the note, the figures and the clock scripts, and ran nothing. The change was then tried at the clock stage only and dropped, because the latest spine moved from 3.404 ns to 3.483 ns and 3.513 ns (run record clock_south_trial), so no finding below is covered by a full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With a latest spine over 3.3 ns the target is 0.1 ns below it, so rounding to the nearest stage capped at the latest spine is the same as whole stages below the latest. Every balanced spine rises by 0.1 ns, and hclk_posted_spine_12 (3.128 ns at the clock stage, 3.316 ns at sign-off) would get a stage and reach about 3.57 ns.
     - fault
     - The second trial kept whole stages below the target and tried a clkbuf_8 first buffer as the half stage. That added 0.2 to 0.3 ns and put 17 of its 54 spines over the latest, so neither rule was kept.
     - clock_south_trial.
   * - P2
     - A clkbuf_4 stage measures 0.21 to 0.32 ns at the clock stage, so a cap that counts 0.26 ns can put a spine over the latest (hclk_registers_spine_3 would end at 3.452 ns against 3.404 ns).
     - fault
     - The HCLK skew stages of the last repair count 0.32 ns against the latest sink and 0.24 ns toward the goal.
     - flow/eco_patch.tcl, run full_pass_skew.
   * - P3
     - The note left out four spines that sign-off read 0.11 to 0.19 ns later than the clock stage (posted 12, outbound 13, prefetch 15, posted 5), which the change leaves at the hub. With them, the expected skew is 0.5 to 0.6 ns, not well under 0.6 ns.
     - fault
     - Their routes have 470 to 865 um of met5, which the estimate prices as met4. The skew is now closed on the routed database's extraction, which sees them.
     - run full_pass_skew.
   * - P4
     - The middle band as cut in y also holds the 76 um channel between the outbound macros and the strips beside the lower row, so a sink there joins a cluster that starts at the hub.
     - risk
     - The placed database of run full_pass_north has 9 registers in that channel and 22 beside byte_enables, and none beside outbound_data_hi. Not pursued, since the change was dropped.
     - none.
   * - P5
     - A band with no 500 um tile of 24 sinks falls back to one cluster over the whole band, and more small clusters can push the registers gate past four spines.
     - risk
     - The second trial's log shows no cell spine under 18 sinks (hclk_posted_spine_9), and the registers gate kept its three middle spines. Not pursued.
     - clock_south_trial logs.
   * - P6
     - A south driver carries the 732 um descent and up to ten spine inputs, about 200 fF, the heaviest driver net of the tree.
     - risk
     - The second trial gave each south driver at most five spines. Its drivers read 149 to 170 fF and 0.46 to 0.50 ns, 0.11 ns later than a middle driver, which is the reason the change was dropped.
     - clock_south_trial.
   * - P7
     - The specification and the integration notes still described the north point only.
     - fault
     - Not needed once the change was dropped. The specification now describes the HCLK skew stages of the last repair instead.
     - doc/specification.rst.

Review of the HCLK skew stages
------------------------------

The HCLK skew stages of the last repair were read before the full pass by a reviewer who had no part in them. The reviewer was given the statement of work, the plan, the code, the per-spine arrivals of run full_pass_north at sign-off and the plan that a first trial of the step printed on that run's routed database, and ran nothing. That reading covered the first form of the step, which put its stages ahead of any spine, with a fallback to the leaves of a spine held by its launch slack. A second trial, taken through all five rounds on the same database, had already shown the rerouted shared nets, so the step then took stages only on a balance stage's stub or on a net of one load. The findings are given against that form. The trial's figures below are from OpenRCX at ss and ff on its final database, read by scripts/clock_report.tcl.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The setup guard counts 0.26 ns a stage plus 0.05 ns, while the same plan allows a stage up to 0.32 ns. hclk_free_spine_1 and hclk_free_spine_11 (launch slack 0.336 and 0.335 ns) pass and could keep 0.015 ns, under the round's 0.15 ns setup margin.
     - fault
     - Not changed. Round 1 repairs setup with its 0.15 ns margin on the new arrivals. In the trial, round 1 read +0.06 ns before its repair and +0.23 ns after it, and round 4 ended at +0.22 ns.
     - the trial, run full_pass_skew.
   * - K2
     - A stage on hclk_outbound_spine_1 would reroute hclk_outbound_a_driver_clock, which also drives hclk_outbound_spine_9, the latest sink (0.016 ns under 3.6 ns).
     - fault
     - Stages now go only on a balance stage's stub or a net of one load. hclk_outbound_spine_1's stage went on its balance stage's stub, and the driver net was not touched. The trial's latest sink stayed at 3.582 ns.
     - the trial, run full_pass_skew.
   * - K3
     - Stages on north spines reroute the north drivers' nets, which climb the centre channel under the wide rule, and the round sets none of the reroute's layer derating.
     - fault
     - Same rule. The only climb net rerouted is hclk_outbound_north_driver_clock, which has one load. In the trial it went from 446 to 469 um, 56 um of it on met1 and met2. The free and prefetch north drivers' nets were not touched.
     - the trial.
   * - K4
     - The leaf fallback reroutes the whole spine net, up to about 2 mm, and its stage delays were never measured at a leaf.
     - fault
     - The fallback was taken out. A held spine is reported and left as it is.
     - flow/eco_patch.tcl.
   * - K5
     - Nothing in the flow reads the HCLK arrivals after the stages are routed, so a stage over 0.32 ns or a spill shows first in the clock report after the whole run.
     - remark
     - Not added. The clock report on sign-off's extraction of the final database is the measure. The trial was taken through all five rounds and read 3.033 to 3.582 ns at ss (skew 0.549 ns).
     - the trial, run full_pass_skew.
   * - K6
     - The raised free spines hold 326 system-bus port flops. Their input hold loses about 0.11 ns at ff, and the functional hold repair may put a delay cell ahead of a port buffer.
     - risk
     - Not changed. The hold of both modes at every corner is held by sign-off on the final database.
     - run full_pass_skew.
   * - K7
     - The log does not say when the cap at the latest sink binds, nor give the expected skew after the plan.
     - remark
     - Not changed. No spine was capped in the trial.
     - the trial's round 0 log.
   * - K8
     - The make stamp of the last repair does not list flow/clock_trunk.tcl, which round 0 now reads.
     - remark
     - The stamp now lists it. A change to that file already reruns the clock stage and every stage after it, but a stage must not rest on that. scripts/stamp_inputs.py now compares every stage's stamp with the repository files that its scripts source or open, and it found three more gaps: the ECO reroute's stamp lacked the SRAM views' stamp, the placement picture's stamp lacked the flow settings, and the route picture went by file dates. All four are fixed.
     - make stamps-check, which runs in continuous integration and fails on a copy of the make files whose last-repair stamp drops flow/clock_trunk.tcl (tests/cases/stamps_bad.sh).
   * - K9
     - The skew stages stay PLACED, where every other clock cell is FIRM.
     - remark
     - Not changed. Rounds 1 to 4 lock every cell that they did not make while they legalize.
     - none.

Review of the spare cells
-------------------------

The spare cells were read before they went into a full run by a reviewer who had no part in them. The reviewer was given the statement of work, the plan and the Spare cells section of the specification as first written (thirteen clusters of 58 or 30 cells, drive-2 gates, a clkbuf_4 and a spare conb_1 in each kit), ran small OpenSTA sums on the kit's Liberty, and read no flow script. The fixes were made in the specification first and then in the flow and the check. The spare cells are on the branch spare-cells (commit 510a09d), which main's history holds, and are not yet in main's flow, because a full trial with them put the latest HCLK sink over its limit (run record spare_full_trial).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A used flop branched 200 um onto a leaf whose latest sink is at 3.55 ns puts that leaf's sinks at 3.597 ns. Through the kit's clkbuf_4 (0.31 to 0.38 ns at ss) any leaf later than about 3.2 to 3.3 ns breaks the 3.6 ns HCLK cap, with the latest sink at 3.582 ns and the earliest at 3.033 ns (run full_pass_skew).
     - fault
     - The clkbuf_4 left the kit. A fix may branch a leaf only while the leaf's latest sink at ss plus the leaf buffer's delay per load times the added load (0.2 fF/um of wire and 2.4 fF a flop) stays at or below 3.59 ns on HCLK and 2.99 ns on PCLK, and the clock report is run again. scripts/spare_clock_leaves.tcl (make spare-clock-leaves) lists, per cluster, the leaves within 150 um with their gate or free spine, latest sink at ss and the branch the rule allows.
     - tests/cases/spare_clock_leaves_bad.sh; run spare_cells_place (344 leaves, every cluster has some).
   * - S2
     - "The clkbuf_4 eases hold into them" is backwards. At ff a path from another spine keeps -0.015 to +0.036 ns of hold directly (clock-to-output 0.2 to 0.25 ns, hold -0.056 ns, skew 0.221 ns, uncertainty 0.05 ns) and misses by about 0.1 ns behind a clkbuf_4.
     - fault
     - The sentence is corrected and the kit has no clock buffer. Each data input of a used flop fed from another spine gets a spare buf_4 (0.07 to 0.1 ns at ff) or an inverter pair, and hold at ff is signed off on the fix's database.
     - sign-off hold at ff on a fix's database; none made yet.
   * - S3
     - nor3_2 reaches only about 250 um at ss (54.9 fF of maximum capacitance), and a21oi_2, xor2_2, o21ai_2 and nor2_2 360 to 400 um. A metal fix cannot resize a cell.
     - fault
     - The kit table gives each cell's reach, and a fix puts a buf_4 no farther than its driver's reach, then one every 1,700 um. Eight buf_4 in a full kit and four in a half kit. Drive 4 would reach only about 1.7 times as far (nor3_4 about 430 um) for 1.6 times the width, so the gates stay at drive 2.
     - sign-off's electrical check on a fix's database; none made yet.
   * - S4
     - A frozen-check exception except = ["spare*"] fails the check when the spares are only rewired, since a pattern that matches nothing fails, and it would hide a resized or moved spare.
     - fault
     - A metal fix's configuration keeps base_layers, pins, pin_order and outline with no exception. Spare flops are dont_touch from the clock stage on, and a fix clears dont_touch only on the spares that it uses and their tie net.
     - the spare-cell check's base item; the frozen check of a fix.
   * - S5
     - The first check would fail any fix that uses a spare, and could not catch a scattered or displaced cluster.
     - fault
     - The check takes a list of used spares and a base database. Unused spares must stay tied and free, every spare of the base must keep its cell, place and orientation, and each cluster must fit in 80 x 80 um, stand within 250 um of the centroid of its logic and stay out of both macro rows. It prints the spares left per cluster.
     - tests/cases/spare_cells_bad.sh (count, input, box, distance, macro row, base and used cases); run spare_cells_place.
   * - S6
     - The registers cluster stood 199 um from the configuration registers, which sit in the open stretch of the lower macro row, and their read-back flops are 1.1 to 1.3 mm away.
     - risk
     - Not moved into the row, because no spare may stand inside a macro row. The cluster is a full kit at the middle band's south edge, directly above the registers and 10 um clear of the lower row's halo, 214.5 um from their centroid (115 to 408 um from the registers). A wire beyond its driver's reach takes a spare buf_4.
     - the spare-cell check's place and distance items; tests/cases/spare_cells_bad.sh with the cluster moved into the open stretch; run spare_cells_place.
   * - S7
     - A full kit could not build the four example fixes at once (nine inverters against six, every nand2 and a21oi used, no buf_4 left), had no flop that resets to 1, and the register port's half kit could not build a 4-bit field.
     - risk
     - A full kit has 12 inv_2, 8 nand2_2 and two sdfstp_2 besides its eight sdfrtp_2, 72 cells in all (half kit 37), and the register port has a full kit.
     - the spare-cell check's count items; the floorplan check (every flop a scan flop).
   * - S8
     - The Scan section said that scan replaces every flop, and a used spare flop would be off every chain and capture an unknown in shift.
     - risk
     - The Scan section names the spares as the exception. A fix that uses a spare flop splices it into a chain in the same metal change and reruns the scan shift simulation.
     - the spare-cell check's used item (a used flop off the chains fails it).
   * - S9
     - The share (1.14%) was counted against the synthesized cells, and the claim that the routed count includes fill, tap and decap was wrong (the final database has 396,394 instances, 288,901 of them fill).
     - remark
     - The check computes the share over the database's logic cells (no fill, tap, decap or diode) and holds it to 1 to 2%.
     - the spare-cell check's share item (1.30% placed, 1.28% at the clock stage).
   * - S10
     - The kit's spare conb_1 adds nothing beside the cluster tie's free HI output, and a metal fix cannot add an antenna diode.
     - remark
     - Each kit has two unconnected diode_2 in place of the spare conb_1.
     - the spare-cell check's count and output items.

Review of the clock-net routing rule and the earlier spine starts
-----------------------------------------------------------------

A change for more HCLK margin was read before any full run by a reviewer who had no part in it. It gives every clock net that drives no register a rule of the default width and spacing, so that the global router assigns their layers before the signal nets' (a), marks net332, the scan clock's net to the PCLK tree, as a clock (d), starts each spine that leaves the hub up to 100 um out toward its cluster, with each region driver taking spines that leave side by side (c), and clusters the sinks above the upper macro row apart from the others (e). The reviewer was given the statement of work, the plan, the Clock trees section of the specification, the change's record (run record clock_margin_trials) and its diffs, and ran nothing. The change went into the flow at commit 3fb04d7 with the spine split limits lowered to 310 and 380 fF, and run release_1_2c, the build of release 1.2 (commit bfa4a4d), is the full run that reads it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - On the record's own figures the change does not reach 0.1 ns in hand. The routing stage read 3.521 ns and 0.506 ns at ss before any skew stage, against 3.582 and 0.549 ns for release 1.1 after its skew stages, so the comparable gain is about 0.06 ns of insertion and 0.04 ns of skew.
     - fault
     - The full run showed the gain. On the routed database's own extraction round 0 read 2.987 to 3.493 ns at ss before its skew stage (release 1.1: 2.954 to 3.584 ns), and sign-off's extraction read 3.522 ns and 0.498 ns of skew (release 1.1: 3.582 and 0.549 ns).
     - run release_1_2c.
   * - M2
     - The routing-to-reroute moves of single spines span -0.09 to +0.08 ns, so hclk_outbound_spine_21 at 3.521 ns can end at 3.60 ns. Round 0 cannot help a spine whose sinks spread more than about 0.19 ns, and an early spine on a shared net is held.
     - risk
     - Round 0 lists each such spine with its sink range and launch slack. In run release_1_2c one spine qualified (hclk_prefetch_spine_14_0, 2.987 to 3.022 ns) and took one stage, and the latest sink ended 0.078 ns under the cap.
     - run release_1_2c, round 0 of the last repair.
   * - M3
     - The antenna rounds still reroute clock nets onto met1 and met2: the routing stage of the change put hclk_outbound_spine_22 back down the outbound channel (435 um of met2 guide) after a diode. The same spill on hclk_outbound_spine_21 would add about 0.07 to 0.12 ns.
     - fault
     - Open. After the ECO reroute of run release_1_2c the clock nets that drive no register kept 6.5 of 116.8 mm on met1 and met2, and the ten worst nets of the report 92 to 505 um each (the most on hclk_free_north_driver's net). The clock layer report prints these but fails no stage, and neither remedy is in the flow.
     - the clock layer report of run release_1_2c; no stage fails on it.
   * - M4
     - With the start up to 100 um out, up to about 25 fF of each spine moves onto its driver's net, but the 330 and 400 fF split limits still weigh only the spine's own net. hclk_outbound_spine_21, which sets the insertion, was split once where the tree as built split it twice.
     - fault
     - The limits were lowered to 310 and 380 fF before the change went into the flow. The clock stage of run release_1_2c split 21 spines, and the latest sink on sign-off's extraction is on hclk_tags_spine_6, a north spine that was not split (409.8 fF extracted at ss).
     - run release_1_2c.
   * - M5
     - The rule turns a partial spill into a whole-net spill where clock demand alone fills met3 to met5: with the rule alone, hclk_outbound_spine_23 had 1,414 of its 1,421 um on met1 and met2.
     - risk
     - No whole-net spill of a spine was seen. The ECO reroute of run release_1_2c left no spine with more than 473 of its um on met1 and met2 (hclk_registers_spine_2, of 1,171 um), and the only net that lies wholly there is hclk_free_north_driver's net (505 um), which climbs the centre gap from the hub to the north point under the wide rule.
     - the ECO reroute of run release_1_2c.
   * - M6
     - Round 0 puts its skew stages on nets that now carry the rule and routes them incrementally. The clock stage had met GRT-0183 while repairing with rules on clock nets, and the incremental route's end is not inside the repair step's error handling.
     - risk
     - Round 0 of run release_1_2c met no GRT-0183. Its detailed route stopped once on DRT-1231 at a flop's reset pin, and the round ran again with that pin's net among the touched nets (flow/eco_patch_round.sh). The incremental route's end is still outside the repair step's error handling.
     - run release_1_2c, round 0.
   * - M7
     - Marking net332 a clock moves it from met1 to met3 and brings SCLK about 0.08 to 0.10 ns earlier to the PCLK tree at ss. The PCI port registers then sit about 0.22 ns before SCLK's mean after one delay cell, inside both limits, and shift hold at ff on the PCLK-to-HCLK paths starts about 0.06 ns worse before its repair.
     - remark
     - No fault found. In run release_1_2c the shift-mode ECO put in one delay cell (earliest PCI port register 0.962 ns before SCLK's mean before it, 0.270 ns after it), and shift-mode hold signed off at every corner (worst +0.038 ns at ff).
     - run release_1_2c.
   * - M8
     - The trials were ranked on global-route estimates 0.015 ns apart, below the estimate's scatter against extraction (0.037 to 0.051 ns), and the change's routing stage ran at four threads against eight for the baseline.
     - remark
     - The full run decided on sign-off's extraction (M1).
     - run release_1_2c.
   * - M9
     - The free flops' region drivers sort their spines by angle from a point 8 um below the hub, while sideways starts sit at the hub's height, so a west start sorts beside the east ones and the last driver's net can span both sides (about 200 um, 35 fF, +0.04 ns).
     - remark
     - Open. The angles are still taken from the driver's point. The free flops' drivers took 135.5 fF (hclk_free_driver) and 85.8 fF (hclk_free_north_driver) at ss on sign-off's extraction in run release_1_2c, and neither is on the latest path.
     - make clock-stages on run release_1_2c; no net length is logged.
   * - M10
     - The specification's stage rows (spine at the hub, region driver beside its spines) and the integration notes' counts and mean arrivals no longer hold under the change, and the registers and byte_enables gates now drive their wire out to the starts themselves (about 25 to 50 fF, 0.08 to 0.16 ns).
     - remark
     - The specification's Clock trees section and the integration notes were rewritten from run release_1_2c.
     - run release_1_2c.

Review of the upper row's gaps and the north band
-------------------------------------------------

The floorplan of run release_1_3_north320 (upper row 40 um from the core edge, 70 um gaps inside the pairs and at the east end, a 152.5 um centre gap under the tag store, and logic band shares of 310, 280 and 320) was read before its full run by a reviewer who had no part in it. The reviewer was given the statement of work, the plan, a note of the change with the three trials' global-route figures, the diff, the trials' logs, the floorplan, placement, clock and routing scripts and the floorplan check, and ran short read-only OpenROAD scripts on the trials' databases and the floorplan check on each. Figures below are from the clock stage's placement estimate at ss.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - The south band shrinks from 381 to 319 um, so 403 of the 1,116 PCLK flops stand above it (182 in run release_1_3g), and the PCLK tree gets a fourth level. Its latest sink reads 2.795 ns against 2.497 ns, with 0.35 ns of spread, under a 3.0 ns limit.
     - risk
     - None in the floorplan, since the band shares that kept the south band at 350 um left 217 gcells of overflow. In run release_1_2c sign-off read PCLK 0.07 ns below this estimate (2.509 against 2.440 ns).
     - scripts/clock_report.tcl on the rerouted database of run release_1_3h: PCLK 2.802 ns of insertion and 0.367 ns of skew at ss, both inside their limits.
   * - G2
     - The run record named the first paths of the report, which meet timing, as the trial's worst. The failing ones are HCLK paths into the delayed-read engine (merge hits at -1.47 ns, prefetch tag address, stream_hold).
     - note
     - The run record names them.
     - the routing stage's report of run release_1_3h.
   * - G3
     - The Clock trees section still gives the trunk's lengths and the hub's place from the old floorplan.
     - note
     - The trunk's lengths and the PCLK tree's reach were rewritten from the clock stage of run release_1_3h.
     - none, a document fault.
   * - G4
     - A 40 um west gap has room for posted_data_lo's side pins and their drivers but little for detours. With the old band shares the global route sent 77 nets through it and left 20 gcells of overflow there.
     - note
     - None. With the new shares only two nets cross it. A netlist that grows the north band again should widen this gap before the centre gap narrows.
     - the first global route of each full run.
   * - G5
     - The floorplan check passed the trials with the old and middle band shares, which overflowed, because it held no band height.
     - note
     - The check holds each band's height to within 8 um of the plan, and its broken copy raises the lower row.
     - make check-floorplan (tests/cases/floorplan_bad.sh).

Review of the clock rules and the west north point
--------------------------------------------------

The clock changes of release 1.3 after run release_1_3h (every rule kept on in the global routes, a west north point above the gap inside the upper row's posted pair with region drivers of its own, the spread split, and the starts chosen again after the splits) were read before their full run by a reviewer who had no part in them. The reviewer was given the statement of work, the plan, the diffs, the clock and routing scripts, the Clock trees section of the specification and the release 1.3 run record, replayed the split rule in a short Tcl copy, and ran no OpenROAD. Figures are from the repository or the reviewer's hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - With overflow left after its congestion iterations the global router drops the rule of one congested net at a time (GRT-0273) and keeps the rule in the database, so a clock net can lose its layers while the detailed router still draws its width. No stage reads its log for that message, and no recorded route with every rule on had gone through the repair's incremental route, the antenna reroutes or the ECO reroute.
     - risk
     - make route-rules fails on a routing log with GRT-0273 or without a global route, as one of the project's checks.
     - make route-rules (tests/cases/route_rules_bad.sh); the routing stage, ECO reroute and round 0 logs of run release_1_3j hold no GRT-0273.
   * - K2
     - The expected sign-off figure rests on the guide estimate reading 0.15 to 0.18 ns above sign-off, which came from release 1.2 alone. Run release_1_3h read 0.26 ns later at sign-off than on its guides.
     - risk
     - The estimate's note and the run record give each measured offset. Run release_1_3j read its latest sink at 3.645 ns on the guides and 3.628 ns after the ECO reroute, so the margin was never there.
     - run release_1_3j (run record release_1_3).
   * - K3
     - The west region drivers' nets, about 1,030 um from the hub with up to ten spines, are the longest driver nets of the tree, and no figure of them was recorded.
     - risk
     - Run release_1_3j confirmed it. The tag store's west driver drove 303 fF in 0.635 ns, its spines then saw 0.49 ns of slew, and they set the latest sink. A west driver of more than three spines and its spines' first buffers are now clkinv_16 (commit 49c3600).
     - the next full run; at the clock stage and on the guides in the run record.
   * - K4
     - The second split round weighs a half against the north point of the whole cluster, since the starts are chosen again only after both rounds, and may split a half that the moved start would not need.
     - note
     - None yet. The clock stage of run release_1_3j has 36 split halves, and none of the late spines is a second-round half.
     - the split lines of the clock stage's log.
   * - K5
     - The spread split halves by count, so five leaves at x 100, 120, 140, 1,000 and 1,600 um end in a spine still 600 um wide after two rounds, with nothing in the log.
     - note
     - None. The starts chosen again after the splits mend the north case, and no such south spine has set a figure.
     - none.
   * - K6
     - "West gap" named both the 40 um gap at the core edge and the 70 um gap inside the posted pair, where the second north point stands.
     - note
     - The documents and comments now call the second one the gap inside the posted pair.
     - none, a document fault.
   * - K7
     - The specification credited 3.645 ns on the guides to the west north point alone, which read 3.781 ns by itself.
     - note
     - The specification gives both steps.
     - none, a document fault.
   * - K8
     - The comment on the second split round named only its load limit, not the spread rule.
     - note
     - Mended.
     - none, a document fault.
   * - K9
     - Run release_1_3i, the first full run of this clock stage, had no record.
     - note
     - The run record gives its history with run release_1_3j.
     - run record release_1_3.
