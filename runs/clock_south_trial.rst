Clock-stage trial of a south point
==================================

This record covers two runs of the clock stage alone (``flow/cts.tcl`` on the scan
database of run full_pass_north) and one global route of the first, made as the ECO reroute
makes it. The change was never built into a full pass, because the clock stage's estimate
showed a later latest spine than the tree it was meant to replace. The code stays on branch
clock-south and is not on main.

Cause
-----

Run full_pass_north read HCLK skew at ss of 0.631 ns on sign-off's extraction against the
0.6 ns limit. Per spine, we compared the sinks' arrivals at the clock stage's estimate with
those at sign-off. Most spines moved by -0.08 to +0.11 ns, but four moved further:

=========================== ============== ============= ========================================
Spine                       Clock stage    Sign-off      Routed wire on met1 / met2
                            latest sink    latest sink
=========================== ============== ============= ========================================
hclk_outbound_spine_9       3.32 ns        3.58 ns       238 / 875 um, down the 76 um channel
                                                         between the outbound macros
hclk_posted_spine_13        3.35 ns        3.54 ns       656 / 492 um, its cluster reaches into
                                                         the north band
hclk_posted_spine_12        3.13 ns        3.32 ns       25 / 78 um, 470 um on met5
hclk_outbound_spine_13      3.19 ns        3.34 ns       0 / 16 um, 779 um on met5
=========================== ============== ============= ========================================

The earliest sink sat on hclk_outbound_spine_21, a north spine, whose latest sink the
estimate put 0.24 ns under the balance target, so it got no stage. Spines with long met5
runs also read late at sign-off, because the estimate prices clock wire as met4.

Change tried
------------

Spines to taps below the lower macro row would start at a south point 20 um under that
row's bottom edge, on region drivers of their own at the hub, in the same way as the north
spines. Cell sinks would be clustered within their band, and the balance would stop within
half a stage of its target instead of one whole stage under it. An independent reading of
the change found seven items (phb_buffer design review, Review of the south spine start).
The second trial took up two of them: five spines per point driver, and a clkbuf_8 first
buffer as the half stage.

Results
-------

=================================== =========================== ============================
Item                                First trial                 Second trial
=================================== =========================== ============================
Latest spine before the balance     3.483 ns                    3.513 ns
Sinks after the balance             3.141 to 3.474 ns           3.091 to 3.519 ns
South driver load and delay         not measured                149 to 170 fF, 0.46 to 0.50 ns
Clock guides on met1 and met2       2.1 mm                      not run
=================================== =========================== ============================

In run full_pass_north the clock stage read the latest spine at 3.404 ns and the sinks at
3.001 to 3.404 ns, and the same global route left 5.0 mm of clock guides on met1 and met2.
Both guide figures leave out net332, the scan clock, which has 1,180 um there in every
route. So the south point took the spill away but made the south spines later. Each south
driver carries the 730 um descent, and its output reached the south spines' first buffers
0.11 ns after a middle driver's. The south spines themselves, such as
hclk_outbound_spine_4 (299 fF, 0.64 ns), were no shorter than before. The clkbuf_8 half
stage added 0.2 to 0.3 ns on these loads, close to a whole stage, and put 17 of its 54
spines over the latest. With 3.6 ns at sign-off and a spread of up to +0.19 ns between
estimate and sign-off, a 3.48 to 3.51 ns latest spine leaves no margin, so the change was
dropped. The skew is instead closed after routing, on the routed database's own extraction
(run full_pass_skew).
