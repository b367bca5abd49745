Layout of the repaired RTL
==========================

Ten function repairs changed the RTL after release 1.1 (commits 612a983 to b8d940d, merged
at 97ba973). They touch ``delayed_read``, ``delayed_read_entry``, ``outbound``,
``pci_port``, ``posted_write`` and ``dual_clock_fifo``, so no metal-only change could carry
them, and we built a new layout from synthesis. Two clean clones of 97ba973 stood beside the
project's folder, so the lock check applied, and ran ``make -j3 signoff
SIGNOFF_FLAGS=--record`` side by side from 22:41:

- run release_1_2a, the flow of release 1.1 unchanged;
- run release_1_2b, the same RTL with the clock flow of run clock_margin_trials (commit
  4127a8d on branch release-b: a default-width rule on the clock nets that drive no register,
  the scan clock's net as a clock, spines that start up to 100 um out from the hub, north
  sinks clustered apart and spine split limits of 310 and 380 fF).

Synthesis gave 54,995 cells (50,953 without buffers and ties), against 55,000 for release
1.1. A clean-clone dry run of ``.ci/run`` at 6779c81 passed beside both runs.

Run release_1_2a
----------------

Placement read the HCLK worst slack at ss as -1.075 ns before repair (a path from the PCLK
reset catcher's synchronizer through the outbound request decode into ``line_full``), which
is in the range of earlier full passes. After the clock stage the repair left +0.30 ns. The
clock stage printed::

    cts: 22 heavy spines split
    cts: latest spine 3.384 ns, balance target 3.300 ns
    cts: balance round 1, 9 stages added, sinks 2.995 to 3.384 ns

against 3.404 ns in release 1.1. Global routing had no overflow (29.27% of capacity, 5.06 m
of wire), and detailed routing and the antenna rounds ended with no violation. After the ECO
reroute the clock nets that drive no register kept 11.1 of their 128.7 mm on met1 and met2,
with three spines above 870 um there::

    eco:   hclk_outbound_spine_4_0_clock               904.8 of   1452.1
    eco:   hclk_tags_spine_9_0_clock                   893.0 of   1810.4
    eco:   hclk_outbound_spine_5_0_clock               878.4 of   1602.8

Round 0 of the last repair then read the HCLK sinks on the routed database's own extraction::

    eco: HCLK sinks 2.942 to 3.738 ns at ss over 109 spines before the skew stages
    eco: 26 skew stages ahead of 25 clock buffers

Release 1.1 read 2.954 to 3.584 ns at the same point. Round 0 then stopped in its detailed
route, after 51 touched nets had lost their wires, on a flop's reset pin::

    [ERROR DRT-1231] Pin u_outbound.slot_data\[10\]$_DFFE_PN0P_/RESET_B does not have access point

The make run ended there after 3 h 31 min (``make_rc=2``), so there is no sign-off verdict.
The spare-cell trial (run spare_full_trial) stopped on the same error in round 4. The known
remedy is to destroy that net's wires as well and route the round again, which the last
repair does not do yet.

Even without that stop the run could not have met the HCLK target. Skew stages only delay
early spines, so the latest sink stays about 0.14 ns over the HCLK insertion limit of 3.6 ns
at ss. The cause is the one run clock_margin_trials found: the global router's layer
assignment drops a spine to met1 and met2 at a full edge and keeps it there, and the antenna
rounds reroute the spines that got diodes among the signal nets.

Run release_1_2b
----------------

At the clock stage it read the latest spine at 3.391 ns (21 spines split, 74 balance stages
against 64) and put the default-width rule on 203 clock nets. Routing and the antenna rounds
ended clean, as in run release_1_2a. It was stopped by hand at 01:58 in the ECO reroute's
antenna round, to give run release_1_2a the cores, and resumed at 02:10 from the ECO reroute
(the earlier stages' stamps held). It was stopped again at 02:42, in the ECO reroute's third
detailed-route iteration (13,704 violations left), so its HCLK figures were not read past the
clock stage.

What is open
------------

- HCLK insertion at ss on the repaired RTL: 3.738 ns on the routed database of run
  release_1_2a against 3.6 ns. The clock flow of run release_1_2b, the planned answer, has not
  been read past its clock stage on this RTL.
- DRT-1231 in the last repair's detailed route.
- No sign-off verdict, project check, view or route picture of the repaired RTL exists, and
  none of this run's figures replaces those of release 1.1.
