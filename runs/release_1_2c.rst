Release 1.2 build
=================

This is the build of release 1.2: ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
with an empty build folder at commit bfa4a4d, run once from synthesis to the project's checks
without a stop, then ``signoff run signoff/phb_buffer.toml --release -j 8`` on the same build.
The clone stood beside the project's folder, so the lock check applied. The make run took
2 h 43 min (9,797 s, ``make_rc=0``), with a 17-minute ``make ci`` beside it at the start.

It carries the RTL with the ten function repairs made after release 1.1 (merged at 97ba973)
and two flow changes against runs release_1_2a and release_1_2b:

- the clock flow of run release_1_2b (commit 4127a8d, merged at 3fb04d7): a rule of the
  default width and spacing on every clock net that drives no register, so that layer
  assignment takes them first, the scan clock's net marked as a clock, spines that start up
  to 100 um out from the hub, the sinks above the upper row clustered apart, and spine split
  limits of 310 and 380 fF;
- a round of the last repair whose detailed route stops on DRT-1231 (a pin without access
  point) is run again from its input with that pin's net rerouted as well
  (``flow/eco_patch_round.sh``, commit bfa4a4d).

Clock stage and routing
-----------------------

The clock stage printed the lines of run release_1_2b, whose stages up to there had the same
inputs::

    cts: 21 heavy spines split
    cts: latest spine 3.391 ns, balance target 3.300 ns
    cts: balance round 1, 16 stages added, sinks 2.984 to 3.391 ns
    cts: clock_single on 203 clock nets that drive no register, net332 among them

Global routing had no overflow (29.12% of capacity, 5.04 m of wire), and detailed routing
and its antenna rounds ended with no violation. After the ECO reroute the clock nets that
drive no register kept 6.5 of their 116.8 mm on met1 and met2, against 11.1 of 128.7 mm in
run release_1_2a. The largest is the net of the free flops' north driver, from the hub up the
centre gap to the north point, which carries the wide rule and still lies wholly there::

    eco:   hclk_free_north_driver_clock                504.7 of    504.7
    eco:   hclk_registers_spine_2_0_clock              472.6 of   1171.4
    eco:   hclk_free_spine_10_0_clock                  341.7 of   1901.0

Last repair
-----------

Round 0 read the HCLK sinks on the routed database's own extraction::

    eco: HCLK sinks 2.987 to 3.493 ns at ss over 108 spines before the skew stages
    eco:   hclk_prefetch_spine_14_0           2.987 to 3.022 ns, launch slack 7.674 ns, 1 stages
    eco: 1 skew stages ahead of 1 clock buffers

against 2.942 to 3.738 ns in run release_1_2a and 2.954 to 3.584 ns in release 1.1. Its
detailed route then stopped on DRT-1231, as that of run release_1_2a had, on another flop's
reset pin. The round ran again with the pin's net among the touched nets and ended clean::

    [ERROR DRT-1231] Pin u_delayed_read.g_entry\[5\].u_entry.head_slot\[0\]$_DFFE_PN0P_/RESET_B does not have access point
    eco_patch_round: round 0 stopped on DRT-1231 at u_delayed_read.g_entry\[5\].u_entry.head_slot\[0\]$_DFFE_PN0P_/RESET_B; routing that net again
    eco: net net13949 of pin u_delayed_read.g_entry\[5\].u_entry.head_slot\[0\]$_DFFE_PN0P_/RESET_B without access point routed again
    eco: 3 nets touched and routed again, 67772 cells held

Rounds 1 to 4 touched 554, 24, 0 and 27 nets and stopped on nothing. Round 0 met no
GRT-0183 with the rule on the clock nets.

Sign-off (commit bfa4a4d)
-------------------------

::

    PASS  slack        42 of 42 items passed, 336 s
    PASS  clocks       13 of 13 items passed, 486 s
    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1301 s
    SIGNOFF PASS phb_buffer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed::

    stamp_inputs: PASS, 20 stages, 20 stamps
    scan shift: 1619 cycles, PASS
    FOUR STATE PASS: 376 checks, no control output unknown after reset
    ss HCLK insertion               3.522 ns, limit 3.600 ns: PASS
    ss HCLK skew                    0.498 ns, limit 0.600 ns: PASS
    clock report: PASS, 25 checks on build/flow/eco/patched.odb
    views check: PASS

========================== ============================== ==============================
Item                       Release 1.1 (8f6459a)          This run (bfa4a4d)
========================== ============================== ==============================
Verdict                    SIGNOFF PASS, 29 groups        SIGNOFF PASS, 29 groups
Setup, ss / tt / ff        +0.217 / +3.313 / +4.183 ns    +0.053 / +2.996 / +4.210 ns
Setup, shift ss / tt / ff  +15.704 / +17.332 / +17.998 ns +15.784 / +17.374 / +18.034 ns
Hold, functional           +0.413 / +0.141 / +0.066 ns    +0.358 / +0.130 / +0.055 ns
Hold, shift                +0.285 / +0.112 / +0.052 ns    +0.304 / +0.105 / +0.038 ns
HCLK insertion / skew, ss  3.582 / 0.549 ns               3.522 / 0.498 ns
HCLK insertion / skew, ff  1.288 / 0.221 ns               1.274 / 0.208 ns
PCLK insertion / skew, ss  2.421 / 0.293 ns               2.440 / 0.367 ns
Port skew (sign-off), ss   HCLK 0.175, SCLK 0.211 ns      HCLK 0.180, SCLK 0.256 ns
Clock pin slew, tt         102 ps                         89 ps
IR drop, VPWR / VGND       0.90% / 0.81%                  0.88% / 0.80%
Power                      79.68 mW                       79.52 mW
Wire                       3.95 m                         3.94 m
Cell area                  588,887 um2                    590,215 um2
Synthesized cells          55,000                         54,988
Placed cells (sign-off)    68,654                         68,954
Final utilization          47.78%                         47.81%
========================== ============================== ==============================

The worst setup path at ss runs from the input sb_mack into
``u_sysbus_port.sb_maddr[19]`` (+0.053 ns), and the worst hold is in the shift mode at ff
from pci_oc_data[22] into ``u_pci_port.oc_data[22]`` (+0.038 ns). The latest HCLK sink is
``u_snoop_tags.posted_tag[15][0]`` on hclk_tags_spine_6, a north spine behind gate_tags and
its north driver, at 3.522 ns at ss (``make clock-stages``).

The release run on the same build, with ``runs/signoff.csv`` as the make run had recorded
it::

    PASS  drc          3 of 3 items passed, 1148 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS phb_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 19 min 19 s. Bench case H8 came in afterwards (commit 59898d5, which changes only the
bench), and the same release run at commit c44c85c on this build again gave
``SIGNOFF PASS phb_buffer: 30 passed``.

The route picture is ``release_1_2c_route.png``.

Notes
-----

- Setup at ss has less in hand than in release 1.1 (+0.053 against +0.217 ns). The three
  worst paths all start at the input sb_mack and end in the master request's address and id
  registers, so they rest on the system bus port's input budget.
- The last repair's rerun on DRT-1231 was seen once, in round 0. A round that stops on any
  other error, or twice on one pin, still fails the stage.
- Global placement took 14.9 min, placement with repair 1 min 51 s, the clock stage 6 min,
  routing 38.5 min, the ECO reroute 31.6 min, the last repair 34 min with its rerun, and
  sign-off 25 min.
