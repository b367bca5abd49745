Release 1.1 build
=================

This is the build of release 1.1: ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
with an empty build folder at commit 8f6459a, run once from synthesis to the project's checks
without a stop, then ``signoff run signoff/phb_buffer.toml --release -j 8`` and
``make views-check`` on the same build. The clone stood beside the project's folder, so the
lock check applied. The make run took 2 h 21 min (8,463 s) on a machine that also ran two
trials of four threads for most of that time.

Against run full_pass_skew (commit eee0dd0) the flow differs only in its make stamps. The
last repair's stamp now lists ``flow/clock_trunk.tcl``, the ECO reroute's the SRAM views'
stamp and the placement picture's the flow settings, and the route picture has a stamp in
place of file dates (design review K8, ``scripts/stamp_inputs.py``). The thread counts are
those of run full_pass_skew. No database was expected to change, and none of the figures
did: ``--record`` left ``runs/signoff.csv`` as run full_pass_skew had written it, every
project check printed the same figures, and the route picture is byte for byte that of run
full_pass_skew. The databases of run full_pass_skew were not kept, so they were not compared
byte for byte.

The clock stage and the last repair's round 0 printed the same lines as before::

    cts: latest spine 3.404 ns, balance target 3.304 ns
    cts: balance round 1, 8 stages added, sinks 3.001 to 3.404 ns
    eco: HCLK sinks 2.954 to 3.584 ns at ss over 108 spines before the skew stages
    eco: 10 skew stages ahead of 10 clock buffers
    eco: 20 nets touched and routed again, 67485 cells held

Sign-off (commit 8f6459a)
-------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 300 s
    PASS  clocks       13 of 13 items passed, 436 s
    PASS  lvs          11 of 11 items passed, 712 s
    SIGNOFF PASS phb_buffer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build::

    PASS  drc          3 of 3 items passed, 1408 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS phb_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 23 min 41 s. ``make views-check`` then passed on the same build in 4 min 28 s
(``views check: PASS``, and the check failed on its three deliberately broken inputs).

Every project check passed::

    stamp_inputs: PASS, 20 stages, 20 stamps
    scan shift: 1618 cycles, PASS
    FOUR STATE PASS: 376 checks, no control output unknown after reset
    ss HCLK insertion               3.582 ns, limit 3.600 ns: PASS
    ss HCLK skew                    0.549 ns, limit 0.600 ns: PASS
    clock report: PASS, 25 checks on build/flow/eco/patched.odb
    views check: PASS

========================== ============================== ==============================
Item                       Run full_pass_skew (eee0dd0)   This run (8f6459a)
========================== ============================== ==============================
Verdict                    SIGNOFF PASS, 28 groups        SIGNOFF PASS, 29 groups (lock)
Setup, ss / tt / ff        +0.217 / +3.313 / +4.183 ns    +0.217 / +3.313 / +4.183 ns
Setup, shift ss / tt / ff  +15.704 / +17.332 / +17.998 ns +15.704 / +17.332 / +17.998 ns
Hold, functional           +0.413 / +0.141 / +0.066 ns    +0.413 / +0.141 / +0.066 ns
Hold, shift                +0.285 / +0.112 / +0.052 ns    +0.285 / +0.112 / +0.052 ns
HCLK insertion / skew, ss  3.582 / 0.549 ns               3.582 / 0.549 ns
HCLK insertion / skew, ff  1.288 / 0.221 ns               1.288 / 0.221 ns
PCLK insertion / skew, ss  2.421 / 0.293 ns               2.421 / 0.293 ns
Port skew (sign-off), ss   HCLK 0.175, SCLK 0.211 ns      HCLK 0.175, SCLK 0.211 ns
IR drop, VPWR / VGND       passed                         0.90% / 0.81%
Power                      79.68 mW                       79.68 mW
Wire                       3.95 m                         3.95 m
Cell area                  588,887 um2                    588,887 um2
Placed cells (sign-off)    68,654                         68,654
Final utilization          47.78%                         47.78%
========================== ============================== ==============================

The route picture is ``release_1_1_route.png``. The integration notes take their clock-tree
plan, stage delays and mean arrivals from this build (``scripts/clock_stages.tcl`` and
``scripts/clock_report.tcl`` on its patched ECO database with sign-off's extraction).

Notes
-----

- HCLK still has little in hand at ss: 0.018 ns of insertion and 0.051 ns of skew. The
  latest spine, hclk_outbound_spine_9, keeps 1,113 of its 1,571 um on met1 and met2, and
  the clock nets that drive no register keep 11.8 of their 132.4 mm there, 1,181 um of it
  on net332, the scan clock.
- Global placement took 14.5 min, placement with repair 1 min 42 s, the clock stage 4 min 34 s,
  and routing through the last repair about 1 h 30 min.
