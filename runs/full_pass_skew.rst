Full pass with the HCLK skew stages
===================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit eee0dd0, run once from synthesis to the project's checks without a stop.
It took 2 h 51 min to the sign-off verdict and 3 h 0 min in all, beside a trial of the same
rounds for its first 35 minutes. Against run full_pass_north, it changes only the last
repair. A round 0 of its own now reads every HCLK spine's sinks at ss on its own extraction
of the routed database, puts clkbuf_4 stages ahead of the early spines and routes them.
Every stage before the last repair wrote the same databases as run full_pass_north:
``5_cts.odb`` and ``eco/final.odb`` are byte for byte the same.

Cause
-----

Run full_pass_north read HCLK skew at ss of 0.631 ns against 0.6 ns on sign-off's
extraction (earliest sink 2.952 ns, latest 3.583 ns). The clock stage had balanced the
spines on its placement estimate to 3.001 to 3.404 ns, and the route moved each spine by
its own amount, -0.08 to +0.26 ns. The early end was hclk_outbound_spine_21, a north spine
that got no balance stage. The late end was hclk_outbound_spine_9, with 875 um of met2 down
the channel between the outbound macros. A south point for the spines below the lower row
was tried at the clock stage and dropped, because it made the latest spine later (run record
clock_south_trial).

Fix
---

Round 0 of the last repair (``flow/eco_patch.tcl``, HCLK skew) reads the arrivals on the
same kind of extraction that sign-off times. The round's extraction read 2.954 to 3.584 ns,
and sign-off read 2.952 to 3.583 ns. Each spine whose earliest sink lies more than 0.5 ns
below the latest gets stages ahead of its first buffer. A stage counts 0.24 ns toward that
goal and 0.32 ns against the latest sink. A spine is held when its launch slack is short,
or when its first buffer shares its input net with other spines. In a trial that first
allowed shared nets, their reroutes through the hub made every spine behind them about
0.3 ns later (hclk_registers grew from 133 to 419 um, hclk_prefetch_north_driver_clock from
486 to 808 um). The change was read beforehand by a reviewer who had no part in it (phb_buffer
design review, Review of the HCLK skew stages, K1 to K9).

The round's own lines::

    eco: HCLK sinks 2.954 to 3.584 ns at ss over 108 spines before the skew stages
    eco:   hclk_outbound_spine_21_0           2.954 to 2.989 ns, launch slack 9.391 ns, 1 stages
    eco:   hclk_prefetch_spine_14_0 held, its input net hclk_prefetch_north_driver_clock is shared
    eco:   hclk_registers_spine_0_0 held, its input net hclk_registers is shared
    eco:   hclk_tags_spine_7_0 held, its input net hclk_tags_b_driver_clock is shared
    eco: 10 skew stages ahead of 10 clock buffers
    eco: 20 nets touched and routed again, 67485 cells held

The ten stages went on hclk_free_spine_0, 1, 4, 7, 11 and 12, hclk_outbound_spine_1 and
21, and hclk_tags_spine_4 and 8. Nine of them sit on a balance stage's stub. The tenth,
outbound spine 21's, sits on the outbound north driver's net, which has one load and grew
from 446 to 469 um. Round 1 read setup at ss at +0.06 ns before its repair and +0.23 ns
after it.

Sign-off (commit eee0dd0)
-------------------------

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    SIGNOFF PASS phb_buffer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed, the clock report with all 25 of its checks::

    ss HCLK insertion               3.582 ns, limit 3.600 ns: PASS
    ss HCLK skew                    0.549 ns, limit 0.600 ns: PASS
      earliest 3.033 ns at u_delayed_read.first_address\[19\]$_DFFE_PP_/CLK
      latest   3.582 ns at u_pci_port.outbound_fifo.words\[1\]\[22\]$_DFFE_PP_/CLK
    clock report: PASS, 25 checks on build/flow/eco/patched.odb

=========================== ================================ ==============================
Item                        Run full_pass_north (b5a7f76)    This run (commit eee0dd0)
=========================== ================================ ==============================
Verdict                     SIGNOFF PASS, 28 groups          SIGNOFF PASS, 28 groups
Setup, ss / tt / ff         +0.228 / +3.305 / +4.102 ns      +0.217 / +3.313 / +4.183 ns
Setup, shift ss / tt / ff   +15.464 / +17.207 / +17.917 ns   +15.704 / +17.332 / +17.998 ns
Hold, functional            +0.359 / +0.133 / +0.055 ns      +0.413 / +0.141 / +0.066 ns
Hold, shift                 +0.270 / +0.125 / +0.052 ns      +0.285 / +0.112 / +0.052 ns
HCLK insertion / skew, ss   3.583 / 0.631 ns, skew over      3.582 / 0.549 ns
HCLK insertion / skew, ff   1.288 / 0.232 ns                 1.288 / 0.221 ns
Gate spread, ss / ff        0.002 / 0.001 ns                 0.002 / 0.001 ns
PCLK insertion / skew, ss   2.421 / 0.293 ns                 2.421 / 0.293 ns
PCLK insertion / skew, ff   0.885 / 0.109 ns                 0.886 / 0.109 ns
Port skew (sign-off), ss    HCLK 0.250, SCLK 0.254 ns        HCLK 0.175, SCLK 0.211 ns
Clock pin slew, tt          102 ps                           102 ps
SRAM pin slew, routed, ss   0 over, worst 0.0505 ns          0 over, worst 0.0505 ns
Scan shift                  1,618 cycles, passed             1,618 cycles, passed
Four-state reset            376 checks, passed               376 checks, passed
Gated share                 91.4%                            91.4%
Final utilization           47.76%                           47.78%
Power                       79.63 mW                         79.68 mW
Wire                        3.95 m                           3.95 m
Cell area                   588,444 um2                      588,887 um2
=========================== ================================ ==============================

The route picture is ``full_pass_skew_route.png``.

Notes
-----

- HCLK insertion at ss has 0.018 ns in hand and skew 0.051 ns. The latest sink is still on
  hclk_outbound_spine_9, whose net keeps 1,113 of its 1,571 um on met1 and met2, and
  hclk_posted_spine_13 keeps 1,148 of 2,145 um there. After the last repair the clock nets
  that drive no register had 11.8 mm of their 132.4 mm on met1 and met2. That figure
  includes net332, the scan clock, with its 1,181 um.
- Three early spines were held because their input nets are shared (prefetch 14,
  registers 0, tags 7). The earliest sink at sign-off is on hclk_prefetch_spine_14
  (3.033 to 3.096 ns on sign-off's extraction).
- A trial of the same five rounds on run full_pass_north's routed database read the same
  figures at ss and ff with OpenRCX, before this run reached the last repair.
- The clock stage report counts the skew stages with the balance stages.
- Sign-off's HCLK port skew at ss fell from 0.250 to 0.175 ns. Its farthest port register
  was u_sysbus_port.fill_data[3] at 2.844 ns against a mean of 3.095 ns, and is now
  u_sysbus_port.target_address[24] at 2.938 ns against 3.113 ns. That register is on
  hclk_free_spine_8, which got no stage.
