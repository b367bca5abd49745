Full pass with shift-mode hold repaired one corner at a time
===========================================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit ffaedc3, run once from synthesis to the project's checks without a stop
(2 h 37 min to the sign-off verdict). Against run full_pass_split it changes one thing: the
shift-mode hold repair runs in a session for each corner, ff and then ss, so that each
counts the port budgets from the register nearest the mean arrival at that corner, as
sign-off does. The last repair also reports the layers of the clock nets after its route.

The clone was made before the pending rows of run full_pass_split were committed, so it
still held the rows of run full_pass_trunk; sign-off failed on each of them with "nothing
fails under the pending row", as in run full_pass_split.

Stages
------

Synthesis, placement, the clock stage, routing and the functional ECO round are those of run
full_pass_split: the inputs are the same and each stage reran to the same figures (clock
stage latest spine 3.379 ns on the estimate; +0.09 ns of setup before the ECO's repair).

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
ECO, shift mode, ff session     SCLK mean 1.294 ns at ff; 289 input port nets held;
                                54 endpoints under the 0.05 ns margin, 54 hold
                                buffers, worst +0.05 ns after
ECO, shift mode, ss session     SCLK mean 3.690 ns at ss; no hold violation
ECO, reroute                    no overflow; 0 violations. Clock nets that drive no
                                register kept 21.7 of 146.4 mm on met1 and met2;
                                hclk_tags_spine_23_0_clock 1,166 of 1,592 um, as in
                                run full_pass_split
Last repair, round 1            505 nets touched and routed again
Last repair, round 2            on round 1's extraction: setup +0.22 ns, hold
                                +0.04 ns; 42 nets touched and routed again; clock
                                nets 22.3 of 146.4 mm on met1 and met2
=============================== ===================================================

Sign-off (commit ffaedc3)
-------------------------

::

    FAIL  slack        41 of 43 items passed, 228 s
        fail hold/shift/ff_n40C_1v95: -0.024831 ns (at least 0), pci_oc_data[3] to u_pci_port.oc_data[3]$_DFFE_PP_/D; 4 of 18852 endpoints miss, by 0.0425 ns in all
        fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row phb_buffer:slack:setup/func/ss_100C_1v60: remove the row
    SIGNOFF FAIL phb_buffer (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The electrical group failed only on the four pending rows of run full_pass_trunk. The shift
hold miss at ff shrank from -0.030 to -0.025 ns but stands on the same four PCI inputs. No
delay cell is on the path: the ff session, on the routing stage's wires and with the delay
cell's own nets on the placement estimate, read it at or above its 0.05 ns margin. Sign-off
reads it after the ECO reroute and the last repair, on a new route of the PCLK tree, the
sclk net and the port nets. The gap, about 0.075 ns on a path whose data side takes
0.163 ns at ff, is therefore put down to the reroute after the repair, not to the choice
of reference register (this is a reading of the two figures, not a measurement of each
part). The last repair repairs the functional mode only, so nothing checks shift hold on
the final wires before sign-off.

Project checks: the clock report failed on HCLK at ss, insertion 3.684 ns and skew
0.653 ns, with the same latest sink and spine as run full_pass_split; every other check
passed.

=========================== ============================== ==============================
Item                        Run full_pass_split (c48f183)  This run (commit ffaedc3)
=========================== ============================== ==============================
Setup, ss / tt / ff         +0.303 / +3.321 / +4.125 ns    +0.223 / +3.216 / +4.052 ns
                                                           (gate_byte_enables enable at ss)
Setup, shift ss / tt / ff   +15.571 / +17.244 / +17.939    +15.310 / +17.112 / +17.865 ns
Hold, functional            +0.405 / +0.151 / +0.066 ns    +0.349 / +0.125 / +0.052 ns
Hold, shift                 +0.301 / +0.031 / -0.030 ns    +0.282 / +0.042 / -0.025 ns
Electrical                  passed (stale pending rows)    passed (stale pending rows)
HCLK insertion / skew, ss   3.680 / 0.668 ns, over         3.684 / 0.653 ns, over
HCLK insertion / skew, ff   1.322 / 0.244 ns               1.322 / 0.236 ns
Gate spread, ss / ff        0.003 / 0.002 ns               0.009 / 0.006 ns
PCLK insertion / skew, ss   2.442 / 0.302 ns               2.425 / 0.303 ns
PCLK insertion / skew, ff   0.893 / 0.110 ns               0.888 / 0.111 ns
Port skew (sign-off), ss    HCLK 0.260, SCLK 0.365 ns      HCLK 0.267, SCLK 0.363 ns
Clock pin slew, tt          103 ps                         102 ps
SRAM pin slew, routed, ss   0 over, worst 0.0512 ns        0 over, worst 0.0507 ns
Gated share                 91.4%                          91.4%
Scan shift                  1,618 cycles, no loss          1,618 cycles, no loss
Four-state reset            passed (376 checks)            passed (376 checks)
Utilization, final          47.71%                         47.72%
Power at ss                 79.84 mW                       79.85 mW
Wire                        3.97 m                         3.97 m
Antenna, DRC, LVS, IR       passed                         passed
=========================== ============================== ==============================

``runs/signoff.csv`` is from this run's ``--record``.

Next
----

- Shift hold on the final wires: a shift-mode hold session per corner on the last repair's
  extraction, before its route, or a larger margin on the port paths in the shift-mode ECO.
- HCLK: fewer clock nets through the centre gap of the upper row (see run record
  full_pass_split, After this run).
