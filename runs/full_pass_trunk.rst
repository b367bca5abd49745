Full pass with the inverting HCLK trunk and inverter-driven SRAM pins
=====================================================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit 4a3d992. Against run full_pass_ports it changes three things:

- The SRAM address and mask pins are driven by an inv_12 beside the pin, fed by a bufinv_8
  beside it, in place of a buf_12 behind a buf_4. A buffer's output stage rose in about
  0.049 ns into the pin and its routed stub at ss, which put 33 of 130 pins over 0.06 ns.
- The HCLK trunk is driven by a clkinv_16 behind a clkinv_8 at the mux, in place of one
  clkbuf_16. A clkbuf_16 has an inner stage of its own, and into the trunk's 392 fF it took
  0.726 ns and left the gates 0.648 ns of slew.
- A cell spine over 330 fF on the placement estimate is split once, the far half of its
  leaves getting a spine of its own, and the region drivers are added after the split. Every
  buffer and inverter of both trees is fixed once they are balanced, and the clock stage
  connects every supply before it writes its database.

The first ``make signoff`` ran every stage from synthesis. Its sign-off step failed on two
groups (below), both on nets that the last repair had touched, and was stopped during drc.
The last repair was then changed (commit 0f99d2c: more setup in hand, setup repaired again
after hold, slew and capacitance repaired after the timing repair), the clone pulled, and
``make signoff SIGNOFF_FLAGS=--record`` run again in the same build. Content stamps kept
every stage up to the ECO reroute, so the second invocation reran the last repair, the GDS,
the views, the sign-off step and the project's checks. The figures of record are from that
second invocation.

A version of the routing stage that put back the guides of a first global route without
overflow rounds for the clock nets that drive no register was tried before this run, on run
full_pass_ports' clock-stage database. The detailed router ended with 70 shorts after 20
rounds, all on hclk_outbound_spine_9_0_clock, whose guide crossed outbound_data_lo on met2 to
met4::

    [INFO DRT-0199]   Number of violations = 70.
    violation type: Short
        srcs: inst:outbound_data_lo.sram net:hclk_outbound_spine_9_0_clock
        bbox = (1364.9800, 742.7150) - (1365.1200, 746.4850) on Layer met2

That change was taken out before this run, so the clock nets keep the full route's guides.

Stages
------

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Synthesis                       55,007 cells (50,949 without buffers)
Global placement                130 SRAM pin drivers at most 16.9 um, 631 port
                                buffers at most 17.7 um and 367 port registers at
                                most 24.7 um from their pins
Placement                       HCLK -2.896 ns (sb_tready, behind an a2111oi_4
                                into 250 fF), TNS -48.1 ns; PCLK +2.792 ns; 46%
Clock stage                     trunk 2,249 um behind clkinv_8 and clkinv_16; 31
                                spines split; latest spine 3.452 ns, balance
                                target 3.352 ns, 71 balance stages, sinks 3.058 to
                                3.452 ns on the estimate; +0.13 ns after repair,
                                72 hold buffers; 1,127 clock cells fixed
Global route                    no overflow, 5.09 m; -1.99 ns before and -0.15 ns
                                (TNS -0.31 ns) after the repair on the guides
Detailed route                  0 violations after 7 rounds, three antenna rounds
                                to none
ECO, functional                 -0.84 ns before repair; 35 nets repaired for slew
                                and capacitance; 96 nets touched
ECO, shift mode                 PCI port registers 0.780 ns before SCLK's mean,
                                0.166 ns after one clkdlybuf4s50_1; 69 hold buffers
ECO, reroute                    no NPC pair; no overflow, 5.14 m of guides; 0
                                violations, then 3 left after five antenna rounds
                                (met1 and met3 spacing). Clock nets that drive no
                                register kept 24.0 of 142.5 mm of wire on met1 and
                                met2
Last repair                     see below
=============================== ===================================================

The clock report on the rerouted database (before the last repair), on the last repair's own
extraction, read HCLK insertion 3.570 ns and skew 0.501 ns at ss, and the SRAM pin-slew check
read 0 of 130 pins over 0.06 ns, worst 0.0500 ns. On the routing stage's database, before the
ECO round, the insertion had been 3.632 ns, set by hclk_posted_spine_12, the far half of
hclk_posted_spine_8 after its split, which still drove 634 fF extracted (425 fF on the
estimate).

First sign-off (commit 4a3d992)
-------------------------------

The last repair at that commit read +0.05 ns of setup on its own extraction. Sign-off's
extraction read less on two nets that it had touched::

    FAIL  electrical   15 of 19 items passed, 238 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst _80773_/Y 1.548 ns (at most 1.491), _80774_/B 1.548 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst _80773_/Y 28.07 fF (at most 26.56)
    FAIL  slack        41 of 42 items passed, 246 s
        fail setup/func/ss_100C_1v60: -0.03612 ns (at least 0), sb_mack to u_sysbus_port.sb_maddr[8]$_DFFE_PN0P_/D; 4 of 19010 endpoints miss, by 0.0918 ns in all

The setup path starts at sb_mack behind a dlygate4sd3_1 that the hold repair put at the port
(1.138 ns), and _80773_ is an o21ai_0 whose load, _80774_, the setup repair had sized up from
nand3_1 to nand3_2 after the slew and capacitance repair. Design, size, structure, bench,
equivalence, crossings, coverage, parasitics, grid, corners, placement, gatesim, power,
antenna and macros passed before the run was stopped.

Sign-off of record (commit 0f99d2c)
-----------------------------------

The last repair read +0.13 ns of setup and +0.05 ns of hold on its own extraction, and the
router left no violation (4,548 to 0 in 8 rounds, one antenna round to none). Sign-off::

    FAIL  electrical   15 of 19 items passed, 272 s
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst _80773_/Y 28.37 fF (at most 26.56)
    FAIL  slack        41 of 42 items passed, 274 s
        fail setup/func/ss_100C_1v60: -0.083075 ns (at least 0), sb_mretry to u_sysbus_port.sb_maddr[19]$_DFFE_PN0P_/D; 1 of 19010 endpoints miss, by 0.08307 ns in all
    PASS  clocks       13 of 13 items passed, 495 s
    PASS  lvs          11 of 11 items passed, 928 s
    SIGNOFF FAIL phb_buffer (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

drc passed. The sb_mretry path starts behind a dlygate4sd3_1 of 1.20 ns on the port net, put
there by the shift-mode ECO, which repairs hold with the shift constraints alone. The
capacitance miss is the same o21ai_0 as at the first sign-off, so repairing slew and
capacitance after the timing repair did not reach it: the last repair's extraction did not
show it over its limit. Both are in ``signoff/pending``. Every project check passed:

=========================== ========================= ==============================
Item                        Run full_pass_ports       This run (commit 0f99d2c)
=========================== ========================= ==============================
Setup, ss (worst mode)      +0.231 ns                 -0.083 ns (one endpoint)
Setup, tt / ff              +3.333 / +4.146 ns        +3.162 / +4.026 ns (functional)
Hold, ss / tt / ff          +0.323 / +0.122 /         +0.298 / +0.100 / +0.032 ns
                            +0.036 ns (shift)         (shift); functional +0.363 /
                                                      +0.125 / +0.050 ns
Electrical                  passed                    one pin, 28.37 fF against 26.56
HCLK insertion / skew, ss   3.823 / 0.617 ns, over    3.567 / 0.504 ns
HCLK insertion / skew, ff   1.372 / 0.213 ns          1.279 / 0.191 ns
Gate spread, ss / ff        0.004 / 0.003 ns          0.006 / 0.004 ns
PCLK insertion / skew, ss   2.449 / 0.326 ns          2.401 / 0.299 ns
PCLK insertion / skew, ff   0.900 / 0.129 ns          0.879 / 0.110 ns
SRAM pin slew, routed, ss   33 of 130 over, 0.0657 ns 0 over, worst 0.0500 ns
Gated share                 91.4%                     91.4%
Scan shift                  1,618 cycles, no loss     1,618 cycles, no loss
Four-state reset            passed                    passed (376 checks)
Utilization                 43.99 / 46.41 / 47.69%    43.99 / 46.47 / 47.74%
Power at ss                 79.12 mW                  79.73 mW
Wire                        3.92 m                    3.97 m
Antenna, DRC, LVS, IR       passed                    passed
=========================== ========================= ==============================

The clock figures are scripts/clock_report.tcl on the patched database with sign-off's
extraction. The latest HCLK sink is u_posted_write.pending_data[8] on hclk_posted_spine_12 at
ss. The SCLK insertion in shift is 4.239 ns at ss (1.499 ns at ff), skew 0.504 ns.

Not done in this run: the second split round for spines still over 400 fF (on branch
clock-split-rounds, commit c629ee5) was judged at the clock stage only, where it took the
latest spine from 3.452 to 3.379 ns on the estimate; it has not been routed.
