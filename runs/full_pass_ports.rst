Full pass with port registers at their pins and the ECO fixes
=============================================================

This is a ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder. It adds to run full_pass_hub's flow the port registers fixed beside their buffers
before global placement, the ECO fixes of run record eco_reroute (constraints in the reroute,
placement estimate under the extraction, NPC pairs), the shift-mode delay on pclk_mux's scan
input, and a last repair on the rerouted database (``flow/eco_patch.tcl``). The clone was
built through finishing at commit e43d1ec. ``make signoff`` then ran three times in it, each
time after ``git pull``, and the stages whose inputs had not changed were kept by their
content stamps:

- at feec377, the ECO round without the last repair (called "before the last repair"
  below);
- at c067866, with the last repair, whose split buffers sat at the centre of the loads
  (SIGNOFF OPEN on electrical);
- at 87a586e, with the split buffers beside the driver. Its pull also brought acd8ae3, which
  moves the NPC step of the reroute into a file of its own, so the reroute ran again and
  gave the same figures (no NPC pair, 0 violations, antenna rounds from 24 nets to none).
  Every group that finished passed except electrical, on one pin::

      FAIL  electrical   17 of 19 items passed, 255 s
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst _62997_/Y 116.8 fF (at most 115.4)

  That run was stopped during drc, so that the next could start;
- at a8efa8c, with the last repair's slew and capacitance repair holding 20% in hand for
  the nets it makes, which it judges on the placement estimate and routes afterwards. This
  is the run of record, and its sign-off passed.

Every figure is on sign-off's own extraction unless it says otherwise.

Stages
------

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Synthesis                       55,007 cells (50,949 without buffers)
Floorplan                       unchanged outline, 43.99% at the start
Global placement                631 port buffers at most 17.7 um and 367 port
                                registers at most 24.7 um from their pins; the
                                sb_mack and sb_mretry paths into sb_maddr +0.94 ns
Placement                       HCLK -1.269 ns, TNS -60.2 ns (-224.0 ns in run
                                full_pass_hub); PCLK +2.883 ns; 46.41%
Clock stage                     latest spine 3.678 ns, balance target 3.578 ns,
                                60 balance stages (136 before), sinks 3.262 to
                                3.623 ns on the estimate; +0.29 ns after repair,
                                74 hold buffers
Global route                    no overflow (694 gcells in run full_pass_hub);
                                -1.45 ns, TNS -708 ns, and -0.17 ns, TNS -0.81 ns
                                after the repair on the guides; 5.03 m
Detailed route                  0 violations, no antenna net
ECO, functional                 -0.79 ns and TNS -1.39 ns before repair, +0.29 ns
                                after; 23 slew and 3 capacitance nets repaired;
                                2 hold buffers; 75 nets touched
ECO, shift mode                 PCI port registers 0.996 ns before SCLK's mean,
                                0.388 ns after one clkdlybuf4s50_1; hold -0.64 ns
                                to +0.05 ns with 88 buffers
ECO, reroute                    no NPC pair; 0 violations; antenna rounds from 24
                                nets to none. Clock nets that drive no register
                                kept 10.8 of 112.2 mm of wire on met1 and met2
Last repair                     19 nets split, +0.23 ns setup and +0.05 ns hold on
                                its extraction, 41 nets routed again with 0
                                violations, antenna 3 nets to none
=============================== ===================================================

Sign-off
--------

The run of record (commit a8efa8c). Its last repair split 19 nets, resized 106 cells and
added 28 buffers and one hold buffer, and routed 461 nets again with no violation and no
antenna left::

    PASS  electrical   19 of 19 items passed, 310 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  clocks       13 of 13 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1273 s
    SIGNOFF PASS phb_buffer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group is not applicable in a clone outside the project's folder. On the same build,
``signoff run signoff/phb_buffer.toml --release`` gave::

    SIGNOFF PASS phb_buffer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
 The project's
clock report and both SRAM pin-slew checks failed on that database (figures in the table).

Before the last repair (commit feec377)::

    OPEN  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 73 pins over; worst ANTENNA_1261/DIODE 3.879 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 12 pins over; worst place14788/X 465 fF (at most 198.7)

Slack, clocks (port skew in both modes included), antenna and drc passed there, and failed
only on their stale pending rows.

With the last repair (commit c067866)::

    OPEN  electrical   15 of 19 items passed, 243 s
        fail slew/func/ss_100C_1v60: 7 pins over; worst _79691_/Y 1.835 ns (at most 1.491), patch_split_0_817338/A 1.835 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst place15117/X 210.6 fF (at most 198.7), _79691_/Y 33.56 fF (at most 26.56)
    SIGNOFF OPEN phb_buffer (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================== ======================== ==================================
Item                        Run full_pass_hub        This run (commit a8efa8c)
=========================== ======================== ==================================
Setup, ss (worst mode)      -1.176 ns, 32 endpoints  +0.231 ns (u_posted_write
                                                     .posted_visible[3] to
                                                     completion_data[17])
Setup, tt / ff              not kept                 +3.333 / +4.146 ns (functional)
Hold, ss / tt / ff          -0.457 / -0.376 /        +0.323 / +0.122 / +0.036 ns
                            -0.216 ns                (shift mode; functional +0.431 /
                                                     +0.141 / +0.076 ns)
Slew / capacitance, ss      85 / 15 pins             none (7 / 2 pins at c067866)
Port skew, func / shift     passed / 1.2034 ns       passed / passed
Antenna, DRC                1 net, 1 npc.2 marker    passed, passed
HCLK insertion / skew, ss   4.874 / 1.356 ns         3.823 / 0.617 ns
HCLK insertion / skew, ff   1.724 / 0.474 ns         1.372 / 0.213 ns
Gate spread, ss / ff        0.004 ns                 0.004 / 0.003 ns
PCLK insertion / skew, ss   2.418 / 0.288 ns         2.449 / 0.326 ns
PCLK insertion / skew, ff   0.891 / 0.111 ns         0.900 / 0.129 ns
SRAM pin slew, routed       31 of 130, 0.0649 ns     33 of 130, 0.0657 ns
Port registers in bands     313 of 430, 247 of 249   378 of 430, 240 of 249
Power, wire                 79.67 mW, 3.97 m         79.12 mW, 3.92 m
=========================== ======================== ==================================

The project's checks on the patched database: scan shift passed (eight chains, 1,618
cycles), four-state reset, gated share (91.4%), utilization (43.99%, 46.41% and 47.69%),
floorplan, supply feed points, induction proof and the views check passed. The clock report
failed on HCLK insertion and skew at ss, and both SRAM pin-slew checks failed (41 over on
the placement estimate, 33 on the routed database). The clock figures of the integration
notes come from the database of commit c067866, whose clock nets are the same (3.822 /
0.625 ns at ss there).

Causes and what is left
-----------------------

- Setup and the port skew closed with the port registers at their pins: the sb_maddr
  registers now sit under their pins, and their inputs come from the sb_mack logic beside
  them. The tree also came out shorter (60 balance stages against 136), since the placement
  changed.
- The seven slew pins at c067866 were nets whose first split buffer stood at the centre of
  the loads, so a weak driver (_79691_, a cell whose output may carry 26.6 fF) still drove
  the long wire to it. With the buffer beside the driver one capacitance pin was left (at
  87a586e), a net that the repair had judged on the placement estimate, and with 20% in hand
  the electrical group passed.
- HCLK insertion is 0.223 ns over 3.6 ns and the skew 0.017 ns over 0.6 ns at ss. The clock
  stage's estimate put the latest sink at 3.623 ns, 0.2 ns under sign-off, and non-leaf clock
  nets still route about a tenth of their wire on met1 and met2.
- SRAM address and mask pins: 33 of 130 pins are over 0.06 ns at ss, worst 0.0658 ns,
  from drivers that are already buf_12 beside the pin.
