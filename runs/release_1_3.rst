Release 1.3 build
=================

This is the build of release 1.3: ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
with an empty build folder at commit ce4568f (run release_1_3h), on a floorplan changed for this
RTL. The clone stood beside the project's folder, so the lock check applied. It misses the HCLK
insertion and skew limits, so release 1.3 is not signed off.

Cause and fix
-------------

Two repairs of release 1.2 broke what they had to keep. The first-word repair gives a RADDR that
waits more than 15 PCLK cycles in ordered_fifo a RETRY from the PCLK side and pushes a REND of 0
words behind it. When the HCLK side then found the entry's first line ready, it started a stream
for that RADDR, and the REND freed the entry with its lines. Behind a backed-up posted buffer every
RADDR waits that long, so a device repeating its read never got data while another device wrote
(bench case C9: 88 RETRYs and no data while 120 bursts were written, at CONTROL 0x17 and 0x15). The
refill-ordering repair held every fill of a streaming entry until every posted line taken before
its RADDR was visible, whatever its address (C10: 512 words in 673 PCLK cycles, 161 of them
silent, behind 24 posted lines of other addresses).

The PCLK side now marks the REND that it pushes behind a late RADDR. HCLK parks a stream that has
started for it and keeps the entry, and the PCLK side keeps the stream's first words at the head of
response_fifo for the device's next RADDR to that address, which takes them at once and goes on as
the stream's resume. RADDRs retried at once meanwhile go on marked, so they renew or allocate their
entry. A streaming fill now waits only while its own line is held by a posted line taken before the
RADDR (a compare of the refill's address with the pending posted tags at the bus port). Two more
causes turned up on the way. The bus port had loaded a posted line on the grant slot before each
refill was raised, so a stream ran a line short every five grants (590 PCLK cycles for the 512
words, the same on the RTL of release 1.1), and it now keeps posted lines and first prefetches back
while a streaming line is read out. A held stream's entry had thrown away its whole window at any
merge, and a refill held at the port had been dropped by the snoop of our own line write; merges are
now judged from the stream's head line and such hits are masked.

=================================  ==========================  ===========================
Bench case                         RTL of release 1.2          this build's RTL
=================================  ==========================  ===========================
C9, CONTROL 0x17                   88 RETRY, data after B      10 RETRY, data with 42 of
                                   ended                       120 bursts written
C9b, CONTROL 0x15                  88 RETRY, data after B      10 RETRY, data with 42 of
                                   ended                       120 bursts written
C10, 512 words                     673 cycles, 161 silent      512 cycles, 0 silent
=================================  ==========================  ===========================

The held streams of that RTL still gave up reads and could hand out stale words. HCLK raised the
void only once it had decided the late REND, so a snoop between the start of a stream and that
decision reached the PCLK side too late, and a repeat 118 ns after another master's write of the
stream's second line got the words from before the write (C20). A drop by a write or a snoop ended
with a plain REND that freed the entry, so under the same flood with a core storing to the line
read every 40 to 100 HCLK cycles every held stream was dropped and the read never completed (C21,
92 RETRYs). And the 1024-PCLK hold limit freed the entry inside the 2048-HCLK discard time, so a
device repeating every 16.5 to 21 us never got data (C22). The void is now raised from the snoop
mark whenever the owner's stream is live. The PCLK side ends every drop with a void REND, at which
HCLK rewinds the entry and fetches the read again; after a snoop it fetches only the addressed
line, as rule 8's kept second fill, which no later snoop voids. The discard timer runs while a
stream is held, and at its expiry HCLK voids the park and frees the entry.

=================================  ==========================  ===========================
Bench case                         RTL before the held-stream   this build's RTL
                                   mends (04845d0)
=================================  ==========================  ===========================
C20e, repeat 118 ns after a         held words from before      RETRY, then the written
snoop of the second line            the write                   data
C21, core stores every 40 to        92 RETRY, data after B      21 late RETRY, two words
100 HCLK cycles                     ended                       with 53 of 120 bursts
C22, repeats 1100 to 1400 PCLK      9 RETRY, data after B       data on the third try, 55
cycles apart                        ended                       of 120 bursts
=================================  ==========================  ===========================

Runs on the way
---------------

Four runs were stopped once a fault of their RTL showed, a fifth failed, and a sixth was cut off:

- release_1_3a (dee9d7a), in global placement, when C10 still read 590 cycles on the stream fix
  alone and the bus port's held posted line was found.
- release_1_3b (87ca7c4), after placement, with HCLK at -2.850 ns at ss there (release 1.2:
  -1.075 ns). The rule 10 compare sat in the launch pick, which read -6.29 ns before repair.
- release_1_3c (ccd7feb), in clock tree synthesis, when C11c and C15 showed a refill held at the
  port dropped by our own line write's snoop. Its placement had read -0.141 ns after repair.
- release_1_3d (9ce5ff2), in global placement, to keep first prefetches behind waiting posted
  lines during a stream as well.
- release_1_3e (bc5c21e) failed in the routing stage on GRT-0116. At global route the path from
  posted_valid[7] to snoop_retry read -6.29 ns at ss, since the valid bits also fed the delayed-read
  engine, and the incremental route after the repair ended with congestion. The engine now takes a
  copy of the valid bits a cycle late, and the incremental route allows congestion as the first
  route does.
- release_1_3f (16e7fc6) had routed with no violation (global route 32.82% of capacity, 5.67 m;
  detailed route 51,457 to 0 violations in twelve passes) and repaired setup at ss from -3.56 to
  +0.15 ns in the ECO round, and was stopped in the ECO reroute's antenna round. Its RTL lacked
  the held-stream mends, so it was not taken up again.

Run release_1_3g reached the routing stage in 31 minutes. Its first global route kept overflow in
the band above the upper macro row after its 30 congestion iterations, and the router then took
the rule off one congested rule net at a time and ran all 30 iterations again for each (GRT-0273):
seven spines in 60 minutes, about 10 minutes a net by then. A trial with two iterations a round
took the rule off 34 spines before it stopped with 4,389 gcells of overflow, and a trial with
clock_single taken off went on to the clock_double nets in the same way. The stage was stopped,
and its global route was run with every rule off and the rules put back afterwards (38e599a), but
the incremental route inside the repair then took them off one at a time again, so that try was
stopped too. The routing stage now keeps clock_single off, since it changes no wire, and puts
clock_double back only for the detailed router (8c39a4f). With every rule off the global route
ended after its 30 iterations in 9 minutes with 1,544 gcells of overflow, 39.41% of capacity and
6.81 m of guides, and it read -11.62 ns of setup at ss on the guides (release_1_3f: 32.82%,
5.67 m and -1.72 ns). The worst paths run from stream_address through the compare with the posted
tags, on nets that the router had sent round the crowded channel between the upper macros.

Congestion of release_1_3g
--------------------------

Run release_1_3g was stopped in the routing stage's repair on the guides after 75 minutes of it.
Its stages, against release_1_3f on the RTL before the held-stream mends:

==========================================  ========================  ========================
Stage                                       release_1_3f              release_1_3g
==========================================  ========================  ========================
Synthesized cells                           58,946 (release_1_3e)     59,220
Clock stage, latest spine                   3.320 ns                  3.394 ns
Global route, capacity used                 32.82%                    39.41% (rules off)
Global route, guides                        5.67 m                    6.81 m
Global route, overflow left                 0                         1,544 gcells
Setup at ss on the guides, before repair    -1.72 ns                  -11.62 ns
==========================================  ========================  ========================

The overflow of release_1_3g lies above posted_data_hi and in the channel between it and
prefetch_data_lo. 901 gcells of it are edges where the router found no capacity for the net at
all, 696 of them vertical, at y = 1,387 to 1,504 um over posted_data_hi, on the address nets
between the north band and the middle band (first_address and stream_address among them). The
placer sees the macro as no obstacle to wires, so such nets run straight across it: net13212 from
place13212 at (960, 1559) in the north band to _63127_ at (959, 1006) in the middle band, and
net12944 from place12944 at (944, 1575) to u_delayed_read.stream_hold at (946, 1020). With
overflow left, each incremental route inside the repair runs congestion iterations too, and the
repair on the guides had run 75 minutes when the run was stopped, nearly all of it in repair_design, where each new repeater sends the global router back into its iterations (seen in a stack sample of the running process). One
trial made it worse: global placement in routability mode (its RUDY estimate, 13.6% of inflation,
final weighted congestion 1.17) on the same netlist and floorplan, with the clock stage after it,
gave 6,066 gcells of overflow, 43.38% of capacity, 7.48 m of guides and -15.00 ns of setup at ss on
the guides, so it is not in the flow.

Floorplan for the grown north band
----------------------------------

The nets of release_1_3g's overflow run between the north band and the middle band. The upper
macro row blocks met1 to met4 over each macro and met5 runs east-west, so such a net can only
pass through a gap, and about 400 signal nets have pins on both sides (snoop address, posted and
prefetch tag addresses, tag compare results, outbound completion data). The north band's cell
area had grown from 120,000 um2 (release_1_2c) to 148,000 um2, densest between x = 400 and
1,400 um above posted_data_hi, while the south band used 29% of its area. Three floorplans were
tried on release_1_3g's netlist, each taken through placement and the clock stage with 4 threads
and then through the routing stage's first global route (every clock rule off, 30 iterations):

- release_1_3_gaps: the upper row starts 40 um from the core edge, since the HCLK trunk turns
  east below it, the gaps inside each pair and the east margin are 70 um, and the centre gap
  under the tag store takes the rest (152.5 um, was 75.4 um). The lower row keeps its 100 um
  west channel.
- release_1_3_north290: the same gaps, with the logic bands' shares at 340 (south), 280
  (middle) and 290 (north) in place of 370, 280 and 260.
- release_1_3_north320: the same gaps, with shares of 310, 280 and 320 (north band 329.5 um
  tall, was 267.7 um).

=====================================  ============  ============  ==============  ============
Global route of the clock stage         release_1_3g  _gaps         _north290       _north320
=====================================  ============  ============  ==============  ============
Overflow left                           1,544         1,061         217             0
Capacity used                           39.41%        36.72%        35.07%          33.16%
Guides                                  6.81 m        6.34 m        6.03 m          5.71 m
Setup at ss, before the repair          -11.62 ns     -11.71 ns     -8.85 ns        -1.47 ns
Total negative setup at ss              -6,592 ns     -3,352 ns     -2,997 ns       -397 ns
=====================================  ============  ============  ==============  ============

The wider centre gap alone took a third of the overflow, and the taller north band the rest, since
the tag store's compare logic could then spread out instead of crowding the band's rows above
posted_data_hi. Run release_1_3_north320's clock stage read the latest HCLK spine at 3.367 ns
(release_1_3g: 3.394 ns). Its worst setup paths on the guides are HCLK paths into the delayed-read
engine's merge hits (-1.47 ns), prefetch tag address (-1.29 ns) and stream_hold (-1.22 ns), then
into sb_maddr, posted_write's current_address and the HCLK side of outbound_fifo (about
-1.15 ns). Its PCLK tree is a level deeper than release_1_3g's, because the shorter south band
leaves 403 of the 1,116 PCLK flops above it, and the latest PCLK sink read 2.795 ns on the
placement estimate at ss (release_1_3g: 2.497 ns, limit 3.0 ns). The floorplan of run release_1_3_north320 went into the
flow (commit ce4568f), and the floorplan check now holds the upper row's west gap to 30 to 50 um
and the lower row's to 90 um or more.

Run release_1_3h
----------------

Run release_1_3h is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder at commit ce4568f, the first with the new floorplan. It reproduced trial
release_1_3_north320 up to the clock stage (latest spine 3.367 ns) and routed without trouble:

- Routing stage: no overflow at the first global route (33.16% of capacity, 5.71 m of guides),
  setup at ss on the guides -1.47 ns before the repair and -0.11 ns after it, detailed route from
  50,803 violations to none in 12 passes, and from 9,636 to none again after the antenna diodes.
- ECO round: functional repair from -1.32 to +0.05 ns at ss on the extraction, shift-mode hold
  repaired at ff and ss, and the reroute of every signal net from 48,459 violations to none.

The HCLK tree did not hold. On the extraction of the rerouted database the clock report read
the HCLK sinks at 2.905 to 4.472 ns at ss, against 3.6 ns of insertion and 0.6 ns of skew::

    ss HCLK insertion               4.472 ns, limit 3.600 ns: FAIL
    ss HCLK skew                    1.568 ns, limit 0.600 ns: FAIL
      latest   4.472 ns at u_snoop_tags.posted_tag\[43\]\[10\]$_DFFE_PP_/CLK
    ss PCLK insertion               2.802 ns, limit 3.000 ns: PASS
    ss PCLK skew                    0.367 ns, limit 0.500 ns: PASS

The latest sinks hang on north spines whose nets the router laid on met1 and met2. The clock
stage planned hclk_tags_spine_8 at 699 um, and the ECO reroute gave its net 2,434 um, 1,313 um of
it on met1 and met2. At ss the leaf buffer at its far end sees the clock 1.711 ns after the spine
buffer. The clock nets that drive no register have 10.7 mm on met1 and met2 in this run, against
6.5 mm in run release_1_2c. The cause is the change to the global routes of release 1.3: with every
non-default rule off, the clock nets no longer get their layers ahead of the signal nets, and the
taller north band, where the tag store's compare logic crowds met3 to met5, sends them down. That
change was made because the global route of release_1_3g kept overflow and then stripped the rules
one net at a time (GRT-0273). With the new floorplan that overflow is gone. Global routes of
the same clock-stage database kept no overflow with the rules on, and read the latest HCLK sink on
their guides at ss as follows:

==========================================  =========  ================  =====================
Global route of the clock stage              Overflow   Capacity used     Latest HCLK sink, ss
==========================================  =========  ================  =====================
release_1_3h, every rule off (the flow)      0          33.16%            4.202 ns
release_1_3h, clock_single on                0          33.15%            3.954 ns
release_1_3h, every rule on                  0          33.12%            3.944 ns
release_1_2c, every rule on (its flow)       0          29.12%            3.706 ns
==========================================  =========  ================  =====================

Sign-off read release_1_2c's latest sink at 3.522 ns, 0.18 ns under its guide estimate, so with
the rules on release_1_3h would still be near 3.76 ns. Putting the rules back is not enough on
its own. The north spines also need a shorter path from the north point, such as a
repeater where a spine leaves the centre gap or a north point for each half of the band.

The round of skew stages then raised the early spines toward the late ones, which closes skew but
not insertion.

Sign-off of run release_1_3h passed every group but two, both from the same spines:

- electrical: 13 pins over the 1.5 ns slew limit at ss in both modes, the worst
  hclk_tags_spine_8_leaf_4/A at 1.956 ns, and one pin over its capacitance limit (_72617_/Y,
  28.95 fF against 26.56 fF);
- clocks: port skew on HCLK at ss of 0.632 ns against 0.5 ns, u_sysbus_port.write_response at
  3.873 ns against a mean of 3.242 ns, 36 of the 430 port registers over.

==========================================  ========================  ========================
Figure                                      release_1_2c (sign-off)   release_1_3h
==========================================  ========================  ========================
Synthesized cells                           54,988                    59,220
Global route overflow                       0                         0
Router violations after the last repair     0                         0
Setup at ss, functional                     +0.053 ns                 +0.042 ns
Hold, worst mode and corner                 +0.038 ns (shift, ff)     +0.050 ns (shift, ff)
HCLK insertion and skew at ss               3.522 and 0.498 ns        4.459 and 1.426 ns
PCLK insertion and skew at ss               2.440 and 0.367 ns        2.800 and 0.367 ns
Standard-cell area after routing            590,215 um2               635,826 um2
Power on the workload run, ss               79.52 mW                  81.44 mW
==========================================  ========================  ========================

The worst setup path at ss runs from u_posted_write.write_line[0] into u_sysbus_port.sb_maddr[29].
The clock figures are the project's clock report on sign-off's extraction of the final database.
Its latest HCLK sink is u_snoop_tags.posted_tag[43][10] at 4.459 ns and its earliest
u_delayed_read.snoop_seen_line[5] at 3.034 ns, and the clock nets that drive no register have
12.8 mm of their 141 mm on met1 and met2. The make run took 4 h 37 min and ended with
``SIGNOFF FAIL phb_buffer (not signed off): 27 passed; failed: clocks, electrical``. The project's
other checks passed: scan shift through every chain (1,640 cycles), the SRAM pin slew (worst
0.0494 ns at ss on sign-off's extraction), final utilization (48.91%, and 1.03% of decap), the
floorplan check and the views check. The routed picture is ``release_1_3h_route.png``. Release 1.2
(run release_1_2c) stays the signed-off build.

North spines
------------

With the rules back on, the global route of release_1_3h's clock stage still read the latest
HCLK sink at 3.944 ns at ss on its guides. The latest sinks hang on hclk_tags_spine_8, which the
clock stage planned at 699 um from the north point to a cluster near (721, 1753). Its guide ran
2,698 um and carried 566 fF: from the north point it went down the centre gap on met4, west along
the middle band on met3 to x 573 um, and up the gap between posted_data_lo and posted_data_hi
into the north band. The tag store's compare logic fills met3 across the west half of the north
band, so every spine bound there took that way (hclk_tags_spine_6 2,111 um, hclk_tags_spine_21
2,229 um, hclk_prefetch_spine_5 2,346 um), while an east spine such as hclk_tags_spine_1 kept
897 um. The path to the latest sink at ss on the guides::

    u_clock_reset.gate_tags.cell/CLK     1.237 ns
    hclk_tags_north_b_driver/A           1.824 ns
    hclk_tags_spine_8_0/A                2.288 ns   (north point)
    hclk_tags_spine_8_leaf_6/A           3.300 ns   slew 0.930 ns, net 566 fF
    u_snoop_tags.posted_tag[43][18]/CLK  3.944 ns

Since the router takes the gap inside the posted pair anyway, the tree now does so on purpose.
North spines whose leaves lie west of x 855 um start at a second north point, 20 um above that
gap (559, 1484), and hang on region drivers of their own, whose nets run that way once under
the wide rule. Two more rules came from the trials below. A spine whose leaves spread over
450 um is split whatever its load, and after the splits each north spine's first buffer goes to
the north point on the side of its own leaves. Each trial rebuilt the clock stage from the same
scan database and was routed globally as the routing stage routes, with every rule on
(``scripts/clock_guides.tcl``). Every route kept no overflow.

==================================================  ===========  =================  ===================
Clock stage                                          Latest spine Latest sink on     Latest spine on
                                                     (placement)  the guides, ss     the guides
==================================================  ===========  =================  ===================
release_1_3_rules, the tree of release_1_3h          3.367 ns     3.944 ns           hclk_tags_spine_8
release_1_3_split250, split limits 250 and 310 fF    3.331 ns     3.987 ns           a tag store spine
release_1_3_north110, north clusters of 110 sinks    3.367 ns     3.971 ns           a tag store spine
release_1_3_west, west north point                   3.392 ns     3.781 ns           hclk_posted_spine_4
release_1_3_spread, and spread split                 3.405 ns     3.745 ns           hclk_posted_spine_11
release_1_3_starts, and starts after the splits      3.407 ns     3.645 ns           hclk_tags_spine_10
==================================================  ===========  =================  ===================

More and smaller spines made things worse, since each one still crossed the west half alone and
the region drivers took more load. With the west north point, hclk_posted_spine_4 (three leaves
760 um apart, 436 fF on the guides) became the latest. Splitting it left one half with a leaf at
x 339 um on the centre north point, 820 um away, until the starts were chosen again after the
splits. In release_1_3_starts the earliest sink reads 3.143 ns, so the spread on the guides is
0.50 ns. Earlier builds read sign-off 0.15 to 0.18 ns below this estimate (release_1_2c: 3.706
against 3.522 ns).

Run release_1_3j
----------------

Run release_1_3j is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder, started at commit 43d8ee4. Before its clock stage the clone moved to commit 5d8c394,
which changes only comments in ``flow/cts.tcl``, and later only documents. Its clock stage is the
one of trial release_1_3_starts, byte for byte. Run release_1_3i had built the same clock stage
(synthesis to scan stitching at commit b39d214, the rest at 0427595), stopped in the shift-mode
ECO when ``write_spef`` crashed on a wire that still named a removed buffer (mended in commit
babc4a4), and was lost in its ECO reroute when the machine was replaced.

The rules held through every global route. No route overflowed and none printed GRT-0273:

- Clock stage: 123 spines (36 of them halves of split spines), 90 balance stages, latest spine
  3.407 ns at ss on the placement estimate, clock_double on the 2 trunk nets and the 9 north
  driver nets, clock_single on 238 clock nets.
- Routing stage: 33.15% of capacity, setup at ss on the guides -1.46 ns before the repair and
  -0.33 ns after it, 14 router violations left after the antenna rounds, which the ECO reroute
  takes over. On its extraction the HCLK sinks read 2.850 to 3.469 ns at ss.
- ECO round: functional repair from -2.99 to +0.01 ns at ss on the extraction (245 nets), one
  delay cell for shift-mode hold at the PCI port registers, and the reroute of every signal net
  at 33.68% of capacity. Its detailed route left 67 violations, all in the tag store's half of
  the north band, after five antenna rounds (520, 21, 4, 1 and 0 nets). Round 0 of the last
  repair cleared them. The clock nets that drive no register have 6.2 of their 125 mm on met1
  and met2 (12.8 mm in release_1_3h, 6.5 mm in release_1_2c).

The HCLK tree still misses both limits, by much less than in release_1_3h. Round 0 read the sinks
at 2.932 to 3.623 ns and put in 22 skew stages, and held twelve spines, eight for a shared input net
and four for their launch slack. The clock report on the extraction after round 0 then read::

    ss HCLK insertion               3.628 ns, limit 3.600 ns: FAIL
    ss HCLK skew                    0.651 ns, limit 0.600 ns: FAIL
      earliest 2.977 ns at u_delayed_read.stream_address\[25\]$_DFFE_PP_/CLK
      latest   3.628 ns at u_snoop_tags.posted_tag\[35\]\[10\]$_DFFE_PP_/CLK
    ss PCLK insertion               2.761 ns, limit 3.000 ns: PASS
    ss PCLK skew                    0.370 ns, limit 0.500 ns: PASS

The earliest sink hangs on hclk_prefetch_spine_20, which round 0 held for its launch slack
(-0.423 ns). The latest hangs on the tag store's spines from the west north point, whose region
driver stands at the hub and drives about 1,030 um of wire to that point. The reroute made that
net heavier, and its slow edge slows every spine buffer behind it::

    Stage at ss                           Routing stage             After the reroute
    trunk (clkinv_16)                     382 fF, 0.396 ns          417 fF, 0.426 ns
    gate_tags                             0.547 ns                  0.563 ns
    hclk_tags_north_west_driver           251 fF, 0.570 ns          303 fF, 0.635 ns
    hclk_tags_spine_10_0                  324 fF, 0.740 ns          322 fF, 0.787 ns
      (slew at its input)                 0.404 ns                  0.489 ns
    hclk_tags_spine_10_leaf_4             0.492 ns                  0.493 ns
    latest sink                           3.469 ns                  3.628 ns

The guide estimate of trial release_1_3_starts read this sink at 3.645 ns, close to the 3.628 ns
after the reroute, and not 0.15 to 0.18 ns above it as in release 1.2. Run release_1_3h had read
0.26 ns later at sign-off than on its guides. The estimate is not a safe offset from sign-off on
this floorplan.

Two repairs in round 0 were tried on this run's database and dropped. Each touched the west
driver's net, which the round then routed again on its own among the finished signal nets. The
net grew from about 1,030 to 1,566 um, 478 um of it on met1 and met2, and its wire alone took up
to 0.345 ns:

=====================================================  ==================  ==================
Round 0 of the last repair                              Latest HCLK sink    West driver's net
=====================================================  ==================  ==================
as in the flow                                          3.628 ns            303 fF
split spines over 3.5 ns (10 and 8) beside themselves   3.680 ns            348 fF
west tag driver and its five spines as clkinv_16        3.658 ns            496 fF
=====================================================  ==================  ==================

The inverters belong in the clock stage, where the routing stage and the ECO reroute give the
driver's net its layers ahead of the signal nets. A clkbuf_16 has an inner stage of its own, and
into a long wire from a slow input it is slow, as on the trunk. Timed on this run's extraction
with the changed nets taken as lumped loads, so that no wire changes, the west tag driver and its
spines as clkinv_16 put the latest sink at 3.298 ns, against 3.595 ns for the same lumped
treatment with the clkbuf_16 kept. The gate then carries 31 fF more. The clock stage now does
this for a west driver of more than three spines, which is only the tag store's (commit 49c3600):

==================================================  ===========  =================  =========================
Clock stage                                          Latest spine Latest sink on     Latest spine on
                                                     (placement)  the guides, ss     the guides
==================================================  ===========  =================  =========================
release_1_3_starts (run release_1_3j)                3.407 ns     3.645 ns           hclk_tags_spine_10
every west driver inverted                           3.571 ns     not routed         prefetch spines
west drivers of more than three spines inverted      3.395 ns     3.623 ns           hclk_outbound_spine_25
==================================================  ===========  =================  =========================

Inverting every west driver put the same 31 fF on three more gates and on the hub net, where
the free flops' west driver hangs, and raised every spine behind them, and the balance target
with them. Even with the tag driver alone the gate's other spines come about 0.18 ns later at
the clock stage than with a clkbuf_16 there (hclk_tags_spine_18 3.387 against 3.205 ns), so the
gain on the guides is 0.02 ns, not 0.30 ns. With the tag driver alone the latest sink on the guides moves
to hclk_outbound_spine_25, which read 3.456 ns on run release_1_3j's extraction after round 0.
The trial used 84 balance stages against 90.

The reroute's extraction read setup at -1.42 ns at ss (the ECO round had left +0.01 ns on the
routing stage's wires). Round 1 of the last repair started from -1.20 ns, split 44 slow
nets and repaired 961 nets. Its detailed route began at 31,863 violations and stood at 2,152
after 11 of its 20 passes when this record was written, over three hours into the round, so the make
run has no sign-off verdict. The route picture ``release_1_3j_route.png`` shows the database
after round 0.

Run release_1_3k
----------------

Run release_1_3k is ``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit 49c3600 on a copy of
run release_1_3j's build folder, so its stages up to scan stitching are release_1_3j's and every
stage from the clock stage ran again with the west inverters. Commit 41ef733 changes only how the
clock stage keeps its instance handles, and its clock stage is byte for byte this run's. The
routing stage kept no overflow and printed no GRT-0273, with setup at ss on the guides -1.44 ns
before its repair and -0.32 ns after it. On the extraction of its routing stage, the same point at
which release_1_3j read 3.469 ns::

    Spines at ss                        release_1_3j       release_1_3k
    hclk_tags_spine_10 (west)           3.469 ns           3.268 ns
    hclk_tags_spine_8 (west)            3.417 ns           3.239 ns
    hclk_tags_spine_18 (south)          3.217 ns           3.461 ns
    hclk_outbound_spine_25              3.412 ns           3.433 ns
    HCLK sinks                          2.850 to 3.469 ns  2.931 to 3.461 ns
    PCLK latest                         2.790 ns           2.807 ns

The west driver now takes 0.524 ns into 429 fF and its spine buffers 0.42 to 0.51 ns. The latest
sink moved to a south tag spine behind the same gate, whose output comes 0.12 ns later with the
inverter's input on it (gate_tags 0.671 ns against 0.547 ns), and whose south driver then sees a
slower edge too, so that spine ends 0.24 ns later than in release_1_3j. The change traded the
west outlier for the rest of the tag tree, and the insertion at this stage is the same. The ECO reroute added 0.16 ns to
release_1_3j's latest sink, mostly on the west driver's net, and 0.04 ns to
hclk_outbound_spine_25.

The ECO round repaired setup at ss from -2.95 to +0.07 ns on the routing stage's wires, and the
reroute of every signal net kept no overflow and printed no GRT-0273. Round 0 of the last repair
then read its extraction::

    eco: HCLK sinks 2.921 to 3.479 ns at ss over 123 spines before the skew stages
    eco: 2 skew stages ahead of 2 clock buffers

against 2.932 to 3.623 ns in run release_1_3j at the same point, with setup at -0.70 ns instead
of -1.42 ns. The latest sink is 0.12 ns inside the insertion limit and the spread 0.04 ns inside
the skew limit before the skew stages. The clock nets that drive no register have 8.6 mm on
met1 and met2, more than release_1_3j's 6.2 mm, mostly on outbound spines. The run was in the
last repair when this record was written, so it has no sign-off verdict.
