Full pass with the north point and the new route derating
=========================================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit b5a7f76, run once from synthesis to the project's checks without a stop
(2 h 15 min to the sign-off verdict, beside another run). Against run full_pass_shift_final
it changes the HCLK tree and the routing: spines into the north band start at a north point
20 um above the upper row's centre gap, on region drivers of their own at the hub, whose
five nets take the trunk's wide rule, and the routing stage and the ECO reroute derate met1
and met2 by 0.55 and 0.45 and met3 to met5 not at all (0.45, 0.35 and 0.1 before). The last
repair also lets a repair step that stops with an error keep what it did and go on.

Cause
-----

In runs full_pass_split, full_pass_corners and full_pass_shift_final the HCLK insertion at
ss (3.680 to 3.684 ns) was set by hclk_tags_spine_23, whose net climbed the upper row's
centre gap on met2 and ran along the macros' top edge on met1. A global route of the ECO's
database made as the reroute makes it showed the router's own guides there, although clock
nets are given met3 to met5. About 26 spine nets started at the hub and climbed that gap,
where met4 is the only vertical layer of the clock range. The global router routes over the
summed capacity of every layer and then assigns layers, so where met3 to met5 are full it
leaves clock nets on met1 and met2. The change was read beforehand by a reviewer who had no
part in it (phb_buffer design review, Review of the north spine start, N1 to N6).

Global routes of the clock stage's database, made as the ECO reroute makes them, counted as
guides longer than two gcells on met1 and met2 over the clock nets that drive no register:

=================================================== ==================== ======================
Clock stage and derating                            Clock guides on      Worst spine
                                                    met1 and met2
=================================================== ==================== ======================
Hub start, 0.45 / 0.35 / 0.1 (full_pass_corners)    14.4 mm              hclk_posted_spine_0, 952 um
North point, 0.45 / 0.35 / 0.1                      7.4 mm               hclk_outbound_spine_9, 704 um
North point, 0.3 / 0.2 / 0.1                        10.3 mm              hclk_outbound_spine_25, 1,359 um
North point, 0.45 / 0.35 / 0                        5.6 mm               hclk_registers_spine_2, 587 um
North point, 0.55 / 0.45 / 0 (this run)             5.0 mm               hclk_posted_spine_0, 552 um
North point, 0.45 / 0.35 / 0, resistance-aware      3.8 mm               hclk_free_spine_7, 738 um
=================================================== ==================== ======================

The figures exclude net332, the scan clock from its port buffer to the muxes (1,180 um on
met1 and met2 in every route). Each row is one global route, and which spines spill varies
from route to route.

Sign-off (commit b5a7f76)
-------------------------

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    SIGNOFF PASS phb_buffer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks: the clock report missed one of its 25 checks, HCLK skew at ss (0.631 ns
against 0.6 ns). Insertion at ss passed at 3.583 ns. Every other check passed.

::

    ss HCLK insertion               3.583 ns, limit 3.600 ns: PASS
    ss HCLK skew                    0.631 ns, limit 0.600 ns: FAIL
      earliest 2.952 ns at u_outbound.completion_out_data\[28\]$_DFFE_PN0P_/CLK
      latest   3.583 ns at u_pci_port.outbound_fifo.words\[1\]\[22\]$_DFFE_PP_/CLK

After the ECO reroute the clock nets that drive no register had 11.5 mm on met1 and met2
(21.7 mm in run full_pass_shift_final). The nets with the most were hclk_posted_spine_13
(1,148 of 2,145 um), whose cluster reaches from the middle band into the north band, and
hclk_outbound_spine_9 (1,113 of 1,571 um), which runs south from the hub.

=========================== ================================ ==============================
Item                        Run full_pass_shift_final        This run (commit b5a7f76)
                            (9230efd)
=========================== ================================ ==============================
Verdict                     SIGNOFF PASS, 28 groups          SIGNOFF PASS, 28 groups
Setup, ss / tt / ff         +0.2225 / +3.216 / +4.052 ns     +0.228 / +3.305 / +4.102 ns
Setup, shift ss / tt / ff   +15.310 / +17.112 / +17.865 ns   +15.464 / +17.207 / +17.917 ns
Hold, functional            +0.350 / +0.132 / +0.054 ns      +0.359 / +0.133 / +0.055 ns
Hold, shift                 +0.283 / +0.111 / +0.047 ns      +0.270 / +0.125 / +0.052 ns
HCLK insertion / skew, ss   3.684 / 0.653 ns, both over      3.583 / 0.631 ns, skew over
HCLK insertion / skew, ff   1.322 / 0.236 ns                 1.288 / 0.232 ns
Gate spread, ss / ff        0.009 / 0.006 ns                 0.002 / 0.001 ns
PCLK insertion / skew, ss   2.424 / 0.303 ns                 2.421 / 0.293 ns
PCLK insertion / skew, ff   0.888 / 0.111 ns                 0.885 / 0.109 ns
Port skew (sign-off), ss    HCLK 0.267, SCLK 0.363 ns        HCLK 0.250, SCLK 0.254 ns
Clock pin slew, tt          102 ps                           102 ps
SRAM pin slew, routed, ss   0 over, worst 0.0507 ns          0 over, worst 0.0505 ns
Scan shift                  1,618 cycles, passed             1,618 cycles, passed
Final utilization           47.73%                           47.76%
Power                       79.85 mW                         79.63 mW
Wire                        3.97 m                           3.95 m
Cell area                   586,900 um2                      588,444 um2
=========================== ================================ ==============================

The route picture is ``full_pass_north_route.png``.

Notes
-----

- The skew miss is 0.031 ns. The latest sink is now a south one, behind the outbound gate,
  and the spread between the spines is what the balance leaves (one clkbuf_4 stage, about
  0.26 ns, on the clock stage's estimate) plus the routes that still spill.
- The clock stage's estimate put the latest spine at 3.404 ns (3.379 ns with the hub start);
  sign-off's extraction read 0.18 ns more.
- No repair step of the last repair stopped in this run.
