HCLK tree at the hub: one trunk stage, spines into their own leaves
===================================================================

These runs rebuilt the HCLK tree of the clock stage (``flow/cts.tcl``) on the current flow's
placement, the scan-stitched database ``build/flow/4_scan.odb`` that the flow of commit
6cc56c9 writes, on four threads. Every figure is at ss in the functional mode on the clock
stage's own placement estimate, with the constraints' 5% late derate. On the third full
pass sign-off read about 0.3 ns more than that estimate, so the tree must come out at about
3.3 ns here to meet the 3.6 ns cap. It does not: the latest sink moved from 4.150 to
3.594 ns.

Stage delays were read with a short session script kept in the build folder (not
committed), which follows the tree from hclk to every sink as ``scripts/clock_stages.tcl``
does, but on the estimate instead of an extraction.

Cause
-----

The path to the latest sink of the tree as committed (run "before" below):

==================== ========= ====== ======= ======= ======= =======
Stage                Cell      Fanout Load    Slew in Delay   Arrival
==================== ========= ====== ======= ======= ======= =======
input1, hclk_mux     buf_4,    1      9.4 fF  0.056   0.482   0.517
                     mux2_4
hclk_trunk_0         clkbuf_16 1      204 fF  0.113   0.488   1.006
hclk_trunk_1         clkbuf_16 7      242 fF  0.324   0.631   1.637
gate_tags            sdlclkp_4 1      10 fF   0.382   0.444   2.080
hclk_tags_driver     clkbuf_16 21     118 fF  0.094   0.364   2.444
balance stage        clkbuf_4  1      8 fF    0.201   0.310   2.754
hclk_tags_spine_0_0  clkbuf_16 1      186 fF  0.074   0.448   3.202
local tree root      clkbuf_16 16     202 fF  0.299   0.555   3.758
local tree leaf      clkbuf_16 13     51 fF   0.319   0.392   4.150
==================== ========= ====== ======= ======= ======= =======

Slew, delay and arrival are in ns. The clock wires have little resistance (0.23 ohm/um
against 0.175 fF/um on met4 in the estimate), so a clkbuf_16 stage costs about 0.2 ns of its
own plus about 1.1 ns/pF of the load it drives, and its output slew adds to the next stage's
delay. A repeater splits the load but adds its own 0.2 ns, so it pays only where slew would
otherwise break a limit. The trunk's second stage, the tree builder's root buffer at each
spine's end and the repeaters of the long macro spines added delay and saved none. The gate
is weak by comparison (about 3.3 ns/pF), so its load must stay small. And the balance raised
every spine to the latest one as built (4.172 ns), with 139 clkbuf_4 stages.

Fix
---

- The trunk is one clkbuf_16 beside the mux, driving the whole 2,249 um to the hub and its
  eight loads. The gates now see the clock at 1.323 ns instead of 1.636 ns, although their
  input slew rose from 0.38 to 0.71 ns.
- Each cell cluster's spine buffer at the hub drives the cluster's leaf buffers directly,
  one clkbuf_16 for about 20 sinks, built by the stage itself. The tree builder now builds
  the PCLK tree only. A leaf group wider than 100 um (half-perimeter) is halved, which took
  the worst clock pin slew from 0.229 to 0.157 ns.
- A gate with at most four spines (registers, byte_enables) drives them itself. Other gates
  and the free flops get one clkbuf_16 region driver for every ten spines.
- Spines get a repeater only every 2 mm, so no spine has one now. The 1,763 um macro spine
  of outbound_data_hi clk1 was among the latest in run 1 of the trials, with its repeater
  (3.865 ns), and it is 3.355 ns in the kept tree.
- The balance target is the 3.3 ns budget, but never more than 0.1 ns below the latest
  spine as built. Balancing to 3.3 ns alone left the sinks 0.9 ns apart (run 1 of the
  trials), over the 0.6 ns skew limit.

Results
-------

"Before" is the stage of commit 6cc56c9 on this placement, which gave the same figures as
the kept tree of run record closure_ports_tree. The earliest sink and the skew are HCLK's
over all flops and macro pins. Setup and hold are the stage's own report after its repair,
and the runtime is wall clock on a shared machine. Commit a665997 drops unused variables
only, and its tree-and-balance run gave the same balance lines and sinks.

================================ ======================== ========================
Figure                           Before (6cc56c9)         After (e6f8ccc)
================================ ======================== ========================
HCLK latest sink                 4.150 ns                 3.594 ns
HCLK earliest sink, skew         3.831 ns, 0.319 ns       3.207 ns, 0.387 ns
Gate clock pins, spread          1.636 ns, 0.001 ns       1.323 ns, 0.001 ns
Latest spine as built, target    4.172 ns, 4.172 ns       3.642 ns, 3.542 ns
Balance stages                   139                      65
Worst clock pin slew             0.331 ns (254 pins over  0.157 ns (19 pins over
                                 0.15 ns)                 0.15 ns)
Worst clock net slew             0.424 ns                 0.765 ns
PCLK earliest / latest           2.349 / 2.594 ns         2.349 / 2.594 ns
Setup after repair, worst / TNS  -0.57 / -0.61 ns         -0.59 / -0.59 ns
Hold after repair                +0.02 ns (101 buffers)   +0.02 ns (102 buffers)
Runtime                          7 min 20 s               13 min 4 s
================================ ======================== ========================

The balance lines of the two logs::

    cts: balance target 4.172 ns
    cts: balance round 2, 5 stages added, sinks 3.831 to 4.150 ns

    cts: latest spine 3.642 ns, balance target 3.542 ns
    cts: balance round 2, 1 stages added, sinks 3.207 to 3.594 ns

The latest path of the kept tree runs through gate_outbound, its first region driver
(91 fF, 0.361 ns) and the spine of a cluster of 160 outbound FIFO flops at the south edge,
1,414 um from the hub (401 fF, 0.749 ns), whose leaves then see 0.63 ns of slew and take
0.545 ns. The setup miss in both runs is ``u_sysbus_port.sb_tready``, the port path from
sb_treq that the placer leaves in the middle band. The gate enables have 0.60 ns (byte
enables) to 3.69 ns of slack, against 0.42 to 3.18 ns before.

Trials
------

Tree and balance only, without repair, except run 12. Each row changes the one before it
unless it says otherwise. Figures are in ns.

==== ======================================================== ====== ============ ==============
Run  Tree                                                     Gates  Latest spine Sinks after
                                                                     as built     balance
==== ======================================================== ====== ============ ==============
1    leaves on the spines, gates with up to four spines drive 1.635  3.895        2.989 to 3.895
     them, target 3.3 ns
2    a driver for every eight spines, clusters of 120         1.645  3.863        3.011 to 3.863
3    one driver again, clusters of 120, spine repeaters every 1.635  3.950        2.995 to 3.950
     2 mm
4    3 with buf_16 for every HCLK buffer                      1.573  4.077        2.979 to 4.077
5    1 with spine repeaters every 2 mm, target within 0.2 ns  1.635  3.895        3.367 to 3.881
     of the latest
6    5 with one trunk stage                                   1.313  3.682        3.172 to 3.668
7    leaf groups at most 100 um wide, target within 0.1 ns    1.313  3.680        3.252 to 3.656
8    7 with buf_16 on the trunk and drivers                   1.300  3.632        3.207 to 3.608
9    7 with a driver for every ten spines (kept)              1.323  3.642        3.207 to 3.594
10   9 with buf_16 drivers                                    1.342  3.634        3.211 to 3.628
11   9 with clusters of 120                                   1.323  3.642        3.214 to 3.624
12   9 with every cluster over 180 sinks halved again (full   1.323  3.631        3.205 to 3.631
     run)
13   9 with leaf seeds from 70 um tiles, groups up to 120 um  1.323  3.626        3.195 to 3.603
14   9 with buf_16 spine buffers on spines over 1.2 mm        1.327  3.705        3.287 to 3.640
==== ======================================================== ====== ============ ==============

Four drivers of eight spines put 43 fF on the gate, which then took 0.574 ns against
0.458 ns, so the gate's loss ate the drivers' gain. A buf_16 is about 0.05 ns faster than a
clkbuf_16 at the same load, but its 13.3 fF input (7.5 fF for a clkbuf_16) loaded the
drivers and spines that feed it. Smaller clusters made more spines for the same drivers.
Run 12 went through the repair as well: setup -0.57 ns worst, hold +0.03 ns with 71
buffers, 0.752 ns of worst clock net slew and 11 min 31 s. Its halves gave the prefetch
region 20 spines and two drivers, and one of its spines (146 sinks, 17 leaves, 401 fF) set
3.631 ns, so the cap was dropped. Larger leaves (run 13) saved no time at the latest sink
and put 224 clock pins over 0.15 ns. With buf_16 on the long spines (run 14) the latest sink
moved to posted_spine_8, a cluster of 211 sinks whose spine drives 26 leaves (502 fF).

Not done and not checked
------------------------

- The 3.3 ns target is missed by about 0.3 ns, and with the 0.3 ns that sign-off has read
  above the estimate the tree should land near 3.9 ns at ss, over the 3.6 ns cap. The late
  spines are the ones more than about 1.2 mm from the hub (outbound FIFO flops at the south
  edge, the tag store and prefetch clusters), whose spine wire alone is 0.2 to 0.25 pF. The
  next step needs the architecture's review: a gate fed off the trunk nearer its far
  sinks, or clones of the large regions' gates. Clones would also break
  ``scripts/clock_report.tcl``, which counts exactly six gates below hclk.
- Nothing was routed, so the gap to sign-off is not known for this tree. It may differ from
  the third pass's, since the spines now carry their leaves and no spine has a repeater. The
  worst spine net had 0.765 ns of slew on the estimate, and sign-off had read up to about
  twice the estimate's capacitance on long spines.
- Clock pin slew was read at ss only. At tt a clkbuf_16's slew is about two thirds of its
  slew at ss, which puts the worst pin near 0.105 ns against the 150 ps limit. The shift
  mode, ff and the gates' own clock pins at tt were not read.
- The specification (section Clock trees) and the integration notes (section Clocks) still
  describe two trunk repeaters, a region driver for every gate, spine repeaters about a
  millimetre apart and local trees from the tree builder.
