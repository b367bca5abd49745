Full trial with spare cells
===========================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of branch spare-cells at
commit 3c31d27, from an empty build folder, started beside two trials of four threads. That
commit has the spare kits after the design review of the spare cells (796 spares and 13 ties
in 13 clusters), with the registers cluster still in the open stretch of the lower macro row,
which commit 19c030a later moved into the middle band. The run stopped after 2 h 20 min in
round 4 of the last repair, whose detailed route ended with an error::

    [ERROR DRT-1231] Pin u_snoop_tags.posted_valid\[37\]$_DFFE_PN0P_/RESET_B does not have access point

so it has no sign-off verdict. The pin is a design flop's, not a spare's, and whether a spare
beside it took its access was not examined. Its figures below come from the stage logs.

The spare cells moved the placement enough to change the HCLK tree. The clock stage split 30
heavy spines (28 in run release_1_1) and built 110 spines (108). On its estimate the latest
spine read 3.409 ns (3.404 ns) and the sinks 3.005 to 3.409 ns after balancing (3.001 to
3.404 ns), so at the clock stage the tree looked as good as before.

On the routed database the picture is different. Round 0 of the last repair read::

    eco: HCLK sinks 2.929 to 3.634 ns at ss over 110 spines before the skew stages
    eco: 18 skew stages ahead of 18 clock buffers
    eco: 36 nets touched and routed again, 67894 cells held

The latest sink, at 3.634 ns, is over the 3.6 ns insertion limit, and round 0 only makes
early spines later, so this build would fail the clock report's HCLK insertion at ss. In
run release_1_1 the same round read 2.954 to 3.584 ns. After the ECO reroute the clock nets
that drive no register still had long runs on met1 and met2, now on other spines
(hclk_outbound_spine_7 715 of 1,613 um, hclk_outbound_spine_22 673 of 1,372 um,
hclk_posted_spine_13 546 of 2,066 um, net332 1,183 of 1,183 um).

The routing stage read setup at -0.17 ns (TNS -0.50 ns) after its repair on the guides, and
round 1 of the last repair ended at +0.42 ns of setup and +0.05 ns of hold on its own
extraction. Nothing about the spare cells themselves failed in the stages that ran.

Conclusion: the spare cells cannot go into the flow while the HCLK tree has 0.018 ns of
insertion in hand, since any change of placement moves the late spines by a few tens of
picoseconds. They wait for the clock change that gives margin (run record
clock_margin_trials), and the two are to be closed together in one full run.
