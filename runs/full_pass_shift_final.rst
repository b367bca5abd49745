Full pass with shift-mode hold repaired on the final wires
=========================================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit 9230efd, run once from synthesis to the project's checks without a stop
(2 h 7 min to the sign-off verdict). Against run full_pass_corners it changes only the
last repair, which now runs in four rounds: functional, shift-mode hold at ff, shift-mode
hold at ss, functional again. Each round reads the previous round's routed database with its
own extraction, written in a session of its own, and routes only what it touched.

Cause
-----

In runs full_pass_split and full_pass_corners the shift-mode hold repair read
pci_oc_data[3] into u_pci_port.oc_data[3] at or above its 0.05 ns margin on the routing
stage's wires, and sign-off read -0.030 and -0.025 ns at ff. Between the two, the ECO reroute
lays every wire again and the last repair touched only the functional mode. On run
full_pass_corners' last database, a session with the ff corner alone, the sign-off SPEF
order (parasitics, then the SDC) and the shift constraints read the path as sign-off did:

::

    u_pci_port.oc_data[3]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)    1.46    1.43   -0.02 (VIOLATED)
    worst slack min -0.02

So the shift-mode hold repair moved to the final wires, one corner a session as sign-off
times them, with the input port nets held during the repair as in the shift-mode ECO. The
last functional round then weighs setup once more.

Stages
------

Synthesis through the ECO reroute are those of run full_pass_corners: the inputs are the
same and each stage reran to the same figures.

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Last repair, round 1 (func)     setup +0.10 ns, hold +0.03 ns before; 505 nets
                                touched and routed again
Last repair, round 2 (shift ff) hold -0.025 ns before (20 endpoints under the
                                margin), +0.05 ns after; 50 nets routed again
Last repair, round 3 (shift ss) hold +0.28 ns; nothing touched, route kept
Last repair, round 4 (func)     setup +0.22 ns, hold +0.05 ns; 28 nets routed again
=============================== ===================================================

Sign-off (commit 9230efd)
-------------------------

::

    PASS  slack        42 of 42 items passed, 264 s
    PASS  corners      12 of 12 items passed, 264 s
    PASS  clocks       13 of 13 items passed, 421 s
    PASS  lvs          11 of 11 items passed, 675 s
    PASS  drc          3 of 3 items passed, 1254 s
    SIGNOFF PASS phb_buffer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's folder. Project checks: the
clock report failed on HCLK at ss (insertion 3.684 ns, skew 0.653 ns), with the same tree,
latest sink and spine as run full_pass_corners; every other check passed.

=========================== ============================== ==============================
Item                        Run full_pass_corners (ffaedc3) This run (commit 9230efd)
=========================== ============================== ==============================
Setup, ss / tt / ff         +0.223 / +3.216 / +4.052 ns    +0.2225 / +3.216 / +4.052 ns
                                                           (gate_byte_enables enable at ss)
Setup, shift ss / tt / ff   +15.310 / +17.112 / +17.865    +15.310 / +17.112 / +17.865 ns
Hold, functional            +0.349 / +0.125 / +0.052 ns    +0.350 / +0.132 / +0.054 ns
Hold, shift                 +0.282 / +0.042 / -0.025 ns    +0.283 / +0.111 / +0.047 ns
Electrical                  passed (stale pending rows)    passed
HCLK insertion / skew, ss   3.684 / 0.653 ns, over         3.684 / 0.653 ns, over
HCLK insertion / skew, ff   1.322 / 0.236 ns               1.322 / 0.236 ns
Gate spread, ss / ff        0.009 / 0.006 ns               0.009 / 0.006 ns
PCLK insertion / skew, ss   2.425 / 0.303 ns               2.424 / 0.303 ns
Port skew (sign-off), ss    HCLK 0.267, SCLK 0.363 ns      HCLK 0.267, SCLK 0.363 ns
Clock pin slew, tt          102 ps                         102 ps
SRAM pin slew, routed, ss   0 over, worst 0.0507 ns        0 over, worst 0.0507 ns
Scan shift                  1,618 cycles, passed           1,618 cycles, passed
Final utilization           47.72%                         47.73%
Power                       79.85 mW                       79.85 mW
Wire                        3.97 m                         3.97 m
=========================== ============================== ==============================

The route picture is ``full_pass_shift_final_route.png``.

Notes
-----

- On the same database, a trial of round 4 at six threads stopped with RSZ-0074 in its second
  repair_design pass (net _22882_), while this run, at the flow's eight threads, went
  through. The last repair now lets a repair step that stops keep what it had done and go on
  to the route (commit a85a593, after this run).
- A shift-mode check made by extract_parasitics in the same session as the timing, instead
  of reading a SPEF written by a session of its own, read -0.08 ns at ff on a scan input
  where the SPEF read +0.05 ns; that session's figures were not used.
- The HCLK miss stands; its cause is in run record full_pass_split.
