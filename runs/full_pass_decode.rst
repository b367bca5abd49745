Second full pass at LINES = 48
==============================

This pass took the netlist of commit 0bb08ea (the outbound request decode, the merge reads
and the posted tag loads) from a clean checkout with ``make route``, on the extraction rules'
wire estimate. Synthesis, floorplan, placement, scan stitching and the clock trees ran once,
with four threads. Routing stopped three times on faults of its own script, each fixed by a
commit before the stage was run again from the clock-tree database, and the fourth routing
run (commit 565f658, twelve threads) was stopped in detailed routing. The
filler, the ECO round, the GDS, the views and sign-off did not run, so this pass has no
sign-off verdict.

Placement and clock trees
-------------------------

Placement ended at -0.684 ns and -15.0 ns of TNS on HCLK at ss (PCLK +1.936 ns), with 197
endpoints short before repair, against 2,424 on the netlist of commit 358b950 (run record
placement_request_decode). The worst paths now run from a delayed-read entry's busy flag
through the entry arbitration and the prefetch address increment to
``u_delayed_read.prefetch_tag_address``. Scan stitching made eight chains (six of 1,361 or
1,362 HCLK flops, two of 541 PCLK flops, 9,252 in all) and gave the eight scan_in ports their
buffers.

The clock stage's three balance rounds added 172 clkbuf_4 stages ahead of the early spines,
and brought the spines' mean arrivals at ss from 3.004 to 4.314 ns down to 4.070 to 4.343 ns.
Its setup repair, with placement parasitics, took the worst slack from -1.091 ns to -0.03 ns
(TNS -0.04 ns), and 68 hold buffers went in.

Routing
-------

The first routing run stopped in global routing::

    met3            517479        152248           29.42%             5 /  1 / 220
    met4            354955         63970           18.02%             0 /  4 / 211
    Total          1878080        597660           31.82%             9 /  8 / 694
    [ERROR GRT-0116] Global routing finished with congestion.

Overall use was 32%, but 365 of the 440 congested gcells had no capacity at all. They lie
over the upper macro row (x 1,049 to 1,808 um, y 1,125 to 1,518 um), where the macros block
met1 to met4, and only 32 nets use them, twelve of them HCLK spines, which may only use met3
to met5. The same floorplan routed globally without overflow in the first pass, but the
placement with the corrected estimate is 9% longer (legalized HPWL 2.94 m against 2.69 m) and
the extra iterations stopped at round 59 (GRT-0230). Global routing now allows the overflow
after 30 rounds, and the detailed router finds the detours.

The second run stopped in antenna repair with ``[ERROR ODB-0373] Attempt to connect iterm to
dont_touch net sram_output_net_60``. The short SRAM pin nets are kept from repair, so a diode
could not join them. Their dont_touch is now lifted while antennas are repaired, in routing
and in the ECO, and set again before the database is written. The third run's antenna repair
was still maze routing its dirty nets 45 minutes after the first jumpers. A stack trace showed
``grt::GlobalRouter::updateDirtyRoutes`` under ``repairAntennas``, which keeps removing
overflow unless told otherwise, so repair_antennas now takes ``-allow_congestion`` too.

At global route, setup at ss read -3.834 ns and -1,101 ns of TNS, against -0.03 ns after the
clock stage with placement parasitics. The worst path, from ``u_sysbus_port.snoop_address[17]``
to ``u_snoop_tags.prefetch_hit[19]``, climbs through a chain of placement buffers that carries
the snoop address from the north edge across the upper macro row, through the channel at
x 1,140 to 1,215 um, to the tag comparators below it. Two of its buffers take 2.21 and 4.05 ns.
The launching flop's clock comes through free spine 6 at 5.747 ns, the capturing flop's
through free spine 4 at 4.169 ns, so the spines balanced with placement parasitics also part
by 1.6 ns once their routes detour.

Detailed routing
----------------

The fourth run's detailed router went from 41,056 violations after its first iteration to
20,631, 18,172, 2,477, 624, 504, 481, 458, 393, 381 and 319 after the eleventh, where the
first pass reached none after its seventh. The sixth to tenth iterations took one to two minutes
each and the eleventh 4.6 minutes. Its 319 violations were shorts (66 on met2, 132 on met3,
52 on met4, 43 on met5) and 26 met5 spacing faults, where the guides overflow. The run was
stopped there, since it could run on to the limit of 64 iterations, with up to three
antenna rounds after them.

Cause and next step
-------------------

Most of the overflowing nets start or end in the centre channel between posted_data_hi and
prefetch_data_lo (x 1,140 to 1,215 um). The floorplan puts the snoop tag store there, under
the snoop pins on the north edge, so the channel holds the tag comparators and their buffers
(for example ``_78228_`` at 1,160, 1,388 um) as well as every net that crosses the upper
macro row between the north band and the middle band, the HCLK spines to the north band
among them. With met1 to met4 blocked over the macros on both sides, the channel's 75 um of
met2 and met4 are the only vertical tracks there, and 9% more wire than in the first pass
was enough to fill them.

One remedy was tried and judged at global routing (run centre_channel_trial, a worktree of
commit 736b7bd with only the floorplan changed, not kept). The two prefetch macros moved east
until the eastern margin was 15 um, which doubled the centre channel to about 136 um. From
the same netlist, placement ended at -1.413 ns (114 endpoints short before repair) and the
clock stage's repair at +0.05 ns. Global routing then overflowed by 831 gcells instead of
1,172, but 359 of the 459 congested gcells again had no capacity, now over and beside the
prefetch macros (x 1,600 to 2,000 um), and setup read -6.63 ns at ss, on a path from
``u_snoop_tags.prefetch_valid[33]`` to ``u_snoop_tags.prefetch_hit[33]`` with 5.6 and
4.2 ns steps. A wider centre channel moves the overflow rather than removing it.

The next pass therefore has to take logic out of the macro channels rather than widen one
of them. The tag store can move into the middle band below the row, so that only the snoop
address and hit lines cross it, and soft blockages can cover each channel's whole length
rather than its mouths, keeping the channels for crossing wires and repair buffers. That
should be judged at global routing, as here. Allowing the spines onto met2 would only trade
clock for data tracks in the same channels. The spines that leave the hub for the north band
should also be balanced with global-routing parasitics, since their routes lengthen most
there.

Figures
-------

==================================== ============== ====================================
Figure                               Value          Where
==================================== ============== ====================================
Synthesized cells                    54,976         synthesis statistics
HCLK worst setup slack, ss           -0.684 ns      placement, placement parasitics
HCLK total negative slack, ss        -15.0 ns       placement
PCLK worst setup slack, ss           +1.936 ns      placement
Utilization                          46% placed,    placement and clock-stage reports
                                     47% with tree
Scan chains                          6 x 1,361 or   scan stitching
                                     1,362 HCLK,
                                     2 x 541 PCLK
HCLK worst setup slack, ss           -0.03 ns       after the clock stage's repair
Hold buffers                         68             clock stage
Global-route overflow                1,172 gcells   fourth routing run
HCLK worst setup slack, ss           -3.834 ns      global route parasitics
HCLK total negative slack, ss        -1,101 ns      global route parasitics
Worst hold slack, ss                 -0.46 ns       global route parasitics
==================================== ============== ====================================

Unchecked: the routed database, its DRC and antenna state, extraction, the ECO round, the
views, the clock figures after routing, IR drop and every sign-off group on this netlist. The
sign-off figures in the README are still those of the first pass.
