Clock-stage and global-route trials for HCLK margin
===================================================

Run full_pass_skew met HCLK insertion and skew at ss with little in hand (3.582 ns against
3.6 ns, 0.549 ns against 0.6 ns). Its latest sink hangs on hclk_outbound_spine_9, whose net
ended with 1,113 of its 1,571 um on met1 and met2, although every routing stage gives clock
nets met3 to met5. This record finds where that wire comes from and compares remedies at the
clock stage and on global routes, with two routing stages and their extraction for the
change we keep. No ECO round, full pass or sign-off was run on the change.

The databases come from a rebuild of commit 8f6459a in a build folder of its own. Its
clock-stage database is the one of run full_pass_skew, and its ECO reroute reported the same
layer figures (hclk_posted_spine_13 1,148.0 of 2,144.7 um on met1 and met2,
hclk_outbound_spine_9 1,113.0 of 1,571.0 um, net332 1,181.3 um). Each global route below is
made as ``flow/route.tcl`` or ``flow/eco_route.tcl`` makes it (clock layers met3 to met5,
derating 0.55, 0.45 and 0, 30 overflow rounds), at four threads, and the trials' global
routes of the rebuild's databases gave the same wire length and congestion as its own logs.
Guide lengths count each guide's extent along its layer beyond one gcell (6.9 um), so pin
access does not count. Routed lengths are read from the wires with ``flow/clock_layers.tcl``
and include pin access. Spine arrivals are at ss, on ``estimate_parasitics -global_routing``
unless a row says otherwise.

Cause
-----

The detailed router keeps to its guides. Over the clock nets that drive no register, the
routed length on met1 and met2 follows the guides net by net:

=============================== ========================= ========================= =========================
Net                             Routing stage, guide /    ECO reroute's global      After the reroute's antenna
                                routed (um on met1+met2)  route, guide (um)         rounds, guide / routed (um)
=============================== ========================= ========================= =========================
hclk_outbound_spine_9_0_clock   0 / 6                     221 of 1,511              1,028 / 1,113 of 1,571
hclk_posted_spine_13_0_clock    166 / 214                 1,132 of 2,146            1,132 / 1,148 of 2,145
hclk_posted_spine_1_0_clock     497 / 491                 462 of 1,076              462 / 464 of 1,078
hclk_prefetch_spine_11_0_clock  0 / 33                    386 of 973                386 / 409 of 987
net332                          1,180 / 1,172             34 of 1,187               1,187 / 1,181 of 1,181
=============================== ========================= ========================= =========================

So the wire on met1 and met2 is laid out by the global router, in two ways. Every route had
no overflow, and the congestion report lists only a few edges over by one track.

OpenROAD's global router (FastRoute) keeps a clock net on met3 to met5 only while the edge
it crosses has a free track there. Where it has none, and the two-dimensional route has no
overflow, the edge goes to the nearest lower layer with room, and the net's lower layer
limit is lowered to that layer for the rest of the net. The assignment's via cost then
keeps the later edges on met1 and met2 wherever those have room. Layers are assigned net by
net: nets with a routing rule first, then the others from the shortest wire per pin, so
the spines, long with few pins, come nearly last. A route without overflow rounds never
takes that branch, which is why such a route once left every clock net in its range.

The full edges are mostly at the hub. About 90 spines leave a cluster of 131 clock cells
(250 x 85 um) under the upper macro row, which closes it to the north. On the routing
stage's global route, the gcell at (1,173, 1,111) um had met3 10 of 10 tracks used, met4 7 of
7 and met5 2 of 2, with met1 at 19 of 21 and met2 at 14 of 15, and in the row under the
macros between x = 966 and 1,235 um many gcells were full on met3 and met5. With the
clock nets routed alone, and no signal net at all, 20 of them still had 5.7 mm of guide on
met1 and met2. For example, hclk_outbound_spine_6 found met4 full in the hub's column and
ran 710 um on met2 straight down from it.

The second way is the ECO reroute's antenna rounds. A net that gets a diode after detailed
routing is routed globally again with every other net in place. hclk_outbound_spine_9 got
four diodes and net332 ten. The spine went from 221 to 1,028 um of guide on met1 and met2,
east along the macro row on met1 and down the channel between the outbound macros on met2.
net332, which is no clock in the functional constraints, went from met3 to met1, the
cheapest layer for a signal. Topology is not the cause. The spine's leaves lie under the
channel, so the channel is its shortest way, but the routing stage laid it there on met4
(623 um on met3, 890 um on met4, 6 um on met2).

The route picture ``clock_margin_spine.png`` shows hclk_outbound_spine_9 after the reroute:
met1 (red) along the bottom of the upper row from the hub, then met2 (green) down the
channel.

Trials
------

Clock guides count the clock nets that drive no register, net332 apart. Every finished
route had no overflow. Clock-stage trials were run with ``flow/cts.tcl`` on the rebuild's
scan database and routed as the routing stage routes. A diode round is one round of
``repair_antennas`` (diodes only, 10% margin) on the guides, with its global reroute, as a
stand-in for the reroute's antenna rounds after detailed routing.

============================================ =========== ======= ================================ ========= =========== ===========
Idea and database                            Clock       net332  Worst net (um on met1+met2 of    Nets with Latest      Earliest
                                             guides on   on met1 all)                             met1/met2 spine (ns)  spine (ns)
                                             met1+met2   +met2
============================================ =========== ======= ================================ ========= =========== ===========
Routing stage, clock stage as built          4,161 um    1,194   hclk_posted_spine_0, 552 of 662  29        3.689       3.147
ECO reroute, as built                        4,837 um    34      hclk_posted_spine_13, 1,132 of   36        3.697       3.176
                                                                 2,146
ECO reroute and a diode round                5,368 um    48      hclk_outbound_spine_6, 704 of    35        3.766       3.177
                                                                 1,566
Routing stage, clock nets alone              5,651 um    1,194   hclk_outbound_spine_11, 862 of   20        no signal   no signal
                                                                 1,566                                      nets        nets
(a) rule on clock nets, routing stage        3,574 um    1,194   hclk_outbound_spine_23, 1,414    10        3.746       3.147
                                                                 of 1,421
(a)+(d) rule and net332, ECO reroute         787 um      0       hclk_prefetch_spine_18, 166 of   9         3.682       3.177
                                                                 1,270
(a)+(d) ECO reroute and a diode round        759 um      0       hclk_prefetch_spine_18, 166 of   9         3.710       3.178
                                                                 1,270
(a) resistance-aware route, (d)              2,291 um    0       hclk_tags_spine_0, 745 of 897    10        3.640       3.150
(a) met1 and met2 derated 0.95 at the hub    12,482 um   1,194   hclk_posted_spine_13, 1,456 of   27        5.127       3.160
                                                                 4,526
(b) double spacing on all 108 spines         stopped     \-      not measured                     \-        \-          \-
(b) double spacing on 18 spines over 1.4 mm  4,513 um    1,194   hclk_outbound_spine_0, 586 of    33        3.715       3.151
                                                                 1,311
(c) spine starts 100 um out, clock stage     2,242 um    1,194   hclk_posted_spine_0, 566 of 662  10        3.685       3.181
(c)+(a)+(d)                                  552 um      0       hclk_posted_spine_12, 531 of     2         3.682       3.186
                                                                 2,015
(c)+(e)+(a)+(d), clock stage                 34 um       0       hclk_posted_north_driver, 34 of  1         3.674       3.188
                                                                 483
(c)+(e)+(a)+(d)+(f), clock stage             34 um       0       hclk_posted_north_driver, 34 of  1         3.595       3.164
                                                                 490
============================================ =========== ======= ================================ ========= =========== ===========

(a) The rule is a non-default rule of the default width and spacing on every clock net that
drives no register and has no rule yet (197 to 204 nets). It changes no wire, but the router
assigns rule nets' layers first. On the ECO database it cut the clock guides on met1 and met2
from 4,837 to 787 um, and a round of diodes with its global reroute left them there (759 um).
A spine torn up for a diode seems to find its own tracks free again, since it took them
before the signals, but the routing stage below has an exception. On the routing stage's
database alone it helped less (3,574 um), and the nets that still met a full edge at the hub lost nearly all their wire to met1 and met2. The router's
resistance-aware mode, which also puts clock nets first, gave 2,291 um and routes every
critical signal net differently. Derating met1 and met2 at the hub only pushed the routes
round it.

(b) A rule of double spacing on all spines overflowed, and the router began to drop the rule
net by net (GRT-0273 on two nets), as the double-width rule had done. The route was stopped
after 74 overflow rounds and 10 minutes. On the 18 longest spines it made no difference
to the spill. The estimate does not price the lower coupling, so its effect on
delay is not known.

(c) Each spine that leaves from the hub starts up to 100 um from it toward its cluster (at
most half way, and sideways only when its cluster lies north of the hub), and each region
driver takes spines that leave side by side. This halved the spill of the routing stage's
route and took the hub out of it, with or without the rule. The north spines are unchanged.

(d) net332 marked as a clock (sigType CLOCK) moves the scan clock's 1,187 um to met3 in every
route, and the rule keeps it there through the diode round.

(e) What was left after (c), (a) and (d) was hclk_posted_spine_12, a split half with leaves
in the middle band and two in the north band, which climbed the upper row's centre gap on
met2 beside the north drivers' wide nets. Clustering the sinks above the upper row apart
from the others removed it. Three such spines were in the tree as built
(hclk_posted_spine_8, 12 and 13), and hclk_posted_spine_13 is the second latest spine of run
full_pass_skew.

At the clock stage, (c) and (e) read the latest spine at 3.435 ns before the balance
(3.404 ns as built), the balance target at 3.335 ns and the sinks at 3.043 to 3.423 ns (3.001
to 3.404 ns), with 76 balance stages (56) and 101 spines (108).

(f) The shorter starts took up to about 20 fF of wire off each spine, and the far spine in
the west of the lower band then stayed under the second split limit (400 fF) and was split
once where the tree as built split it twice. It became the latest spine of the routing
stage below. With both split limits 20 fF lower (310 and 380 fF), the clock stage split 28
spines (20), read the latest spine at 3.370 ns before the balance, balanced to the 3.3 ns
budget and put the sinks at 3.003 to 3.358 ns, with 66 balance stages and 109 spines.

Routing stage of the change
---------------------------

The clock stages of (c), (e), (a) and (d), without and with (f), were routed with
``flow/route.tcl`` at four threads (the rebuild's routing stage ran at eight), and the three
routing stages' databases were extracted with the kit's max rules as the last repair
extracts at ss. None went through the ECO rounds.

======================================== ====================== ====================== ======================
Routing stage                            Tree as built          (c), (e), (a), (d)     (c), (e), (a), (d),
                                         (rebuild)                                     (f)
======================================== ====================== ====================== ======================
HCLK sinks at ss, extraction             2.925 to 3.568 ns      3.015 to 3.521 ns      3.015 to 3.394 ns
HCLK skew at ss, extraction              0.642 ns               0.506 ns               0.379 ns
Latest spine                             hclk_posted_spine_13,  hclk_outbound_spine_21 hclk_tags_spine_0,
                                         3.568 ns               3.521 ns               3.394 ns
Next latest spines                       3.509, 3.501 ns        3.456, 3.456 ns        3.391, 3.384 ns
Spines over 3.35 ns                      20 of 108              13 of 101              6 of 109
PCLK sinks at ss, extraction             2.143 to 2.463 ns      2.162 to 2.475 ns      2.157 to 2.471 ns
Clock guides on met1 and met2            5,182 um               524 um                 126 um
Routed on met1 and met2, pin access in   9,743 um               5,341 um               4,810 um
net332 routed on met1 and met2           1,172 um               5 um                   5 um
Worst clock net, routed on met1 and met2 hclk_posted_spine_0,   hclk_outbound_spine_22 hclk_posted_spine_1,
                                         560 of 663 um          503 of 1,537 um        139 of 988 um
Setup at global route after its repair   -0.28 ns, TNS -0.44 ns -0.14 ns, TNS -0.25 ns -0.13 ns, TNS -0.18 ns
Router violations, antenna nets left     0, 0                   0, 0                   13, 0
Wire                                     3.948 m                3.929 m                3.937 m
======================================== ====================== ====================== ======================

Without (f), one spine stayed on met1 and met2: hclk_outbound_spine_22 got an antenna diode
in the routing stage and was routed again down the channel between the outbound macros on
met2 (435 um of guide there), so the rule does not stop the antenna rounds' reroutes in
every case. Its latest spine was the far one in the west of the lower band, split once.
With (f) that spine reads 3.391 ns, and no spine is over 3.40 ns. The 13 router violations
left by its third antenna round are shorts and spacing between signal nets and the met5
straps (net15397, outbound_write_data0[13]) and one met1 short between two signal nets. The
ECO reroute routes every signal net again. The extraction read each spine's latest sink
0.151 ns (standard deviation 0.037 ns) and 0.158 ns (0.035 ns) below the global route's
estimate in the two trials.

Estimate and sign-off
---------------------

The global-route estimate reads high. On the rebuild's ECO database, its extraction with the
kit's max rules (the last repair's round 0 extraction, which run full_pass_skew's sign-off
matched within 2 ps) read each spine's latest sink 0.163 ns below the estimate on average
(standard deviation 0.051 ns) over the 91 spines with under 100 um on met1 and met2. The
extraction read 2.954 to 3.584 ns before the skew stages. Its latest spines are the two that
spilled, hclk_outbound_spine_9 (3.584 ns) and hclk_posted_spine_13 (3.532 ns), and then
hclk_outbound_spine_20 (3.484 ns), hclk_tags_spine_20 (3.474 ns), hclk_tags_spine_18
(3.473 ns) and hclk_outbound_spine_6 (3.471 ns), none of which had more than 160 um there.
The rebuild's own sign-off extraction of its patched database read 3.033 to 3.582 ns at ss,
the figures of run full_pass_skew, with the same two spines latest (3.582 and 3.537 ns) and
hclk_outbound_spine_20 next (3.486 ns).

Change kept
-----------

We keep (a), (d), (c), (e) and (f) together, on branch clock-margin: commit de2afd7 for the
rule and net332, commit 688d306 for the spine starts, the region drivers' order and the
clusters above the upper row, and commit 59d13e5 for the split limits. The branch's clock
stage writes the trial's database byte for byte. At the routing stage, before any skew
stage, they took the latest HCLK sink at ss from 3.568 to 3.394 ns and the skew from 0.642 to
0.379 ns, and left PCLK where it was (2.471 ns, 0.314 ns).

What sign-off will read is an estimate. Between the routing stage and the ECO reroute of the
tree as built, the spines that stayed off met1 and met2 moved by -0.09 to +0.08 ns at ss
(mean 0.00 ns, standard deviation 0.03 ns). If the reroute leaves every spine off met1 and
met2, as its global route with the rule did on the rebuild's ECO database, we expect the
latest sink at about 3.40 to 3.47 ns at sign-off, against 3.582 ns in run full_pass_skew, and
a skew near 0.4 ns, so that round 0 of the last repair should have no stage to put in. That
is 0.13 to 0.20 ns in hand on insertion and about 0.2 ns on skew. An antenna diode on one of
the latest spines, with its reroute onto met1 and met2, would take back up to about 0.2 ns
on that spine.

Notes
-----

- None of the three commits has been through a full pass or sign-off, and the tree change
  has had no independent reading.
- An antenna diode can still send a clock net to met1 and met2 (hclk_outbound_spine_22 in
  the trial without (f)). Diodes at the spines' leaf inputs from the clock stage, so that
  the antenna rounds leave the clock nets alone, were not tried.
- The router has no layer range of its own for a net, only one for all clock nets, and a
  global route of the clock nets alone still spilled at the hub, so a separate clock route
  ahead of the signals was not pursued further.
- The three spines held from the skew stages (shared input nets) were not looked at again.
  With a skew near 0.4 ns round 0 should not need them.
- Shift-mode timing with net332 on met3 (an earlier SCLK at the PCLK tree) was not run. The
  shift-mode ECO sets the scan-clock delay cells on its own extraction.
- The clock stage's estimate still prices clock wire as met4, and balancing on a global
  route's estimate was not tried.
- Other spine reaches than 100 um and other split limits were not tried.
