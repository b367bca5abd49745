Full pass with the second spine split and the ECO reading sign-off's port budgets
===============================================================================

This is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at commit c48f183, run once from synthesis to the project's checks without a stop
(2 h 39 min to the sign-off verdict). Against run full_pass_trunk it changes these:

- The clock stage splits spines in a second round at 400 fF on the estimate, halves
  included (commit 8a95974).
- Every ECO session reads its SDC after its parasitics (commit 897e7e2). The port budgets
  count from the register nearest the mean clock arrival, which the SDC picks when it is
  read, so with the SDC read first the repair counted from another register than sign-off.
  On run full_pass_trunk's last database, sb_mretry into sb_maddr[19] read -0.03 ns with
  the SDC first and -0.0831 ns with it last, which is sign-off's figure to the picosecond.
- The shift-mode hold ECO places the scan-clock delay cells in one session and repairs hold
  in another, on an SDC read after them, and holds the sb_ and pci_ input port nets during
  the repair, so that its delay cells go onto the branch of the register that needs them
  rather than ahead of the port buffer (commit 9e69057).
- The last repair runs in two rounds; the second repairs the first's routed and extracted
  database, delay cells are held from the functional setup repair, and a round that touches
  nothing keeps its route (commit c48f183).

Both changes to the last repair were run first on run full_pass_trunk's rerouted database
(scratch folder, not a run record): its first round reproduced the sign-off misses of that
run (-0.0831 ns, _80773_ over its capacitance limit), and its second round, reading the first
round's extraction, mended both and left +0.08 ns of setup at ss and no slew or capacitance
pin over, on the kit's extraction rules read as sign-off reads them.

Stages
------

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Synthesis                       55,000 cells
Placement                       HCLK -2.896 ns, PCLK +2.792 ns (the same netlist and
                                placement as run full_pass_trunk)
Clock stage                     34 heavy spines split in two rounds; latest spine
                                3.379 ns, balance target 3.300 ns, sinks 2.967 to
                                3.379 ns on the estimate; +0.13 ns after repair, 73
                                hold buffers; 1,116 clock cells fixed
Global route                    no overflow, 5.09 m; -0.03 ns after the repair
Detailed route                  0 violations
ECO, functional                 +0.09 ns before repair (run full_pass_trunk read
                                -0.84 ns with its SDC read first); 26 slew and 5
                                capacitance misses repaired; 72 nets touched
ECO, shift mode                 PCI port registers 0.765 ns before SCLK's mean, one
                                clkdlybuf4s50_1; SCLK mean 3.690 ns at ss on the
                                new SDC; 289 input port nets held, 55 hold buffers
ECO, reroute                    no overflow; 0 violations after the antenna rounds.
                                Clock nets that drive no register kept 20.5 of
                                145.8 mm of wire on met1 and met2
Last repair, round 1            13 slow nets split, 495 nets touched and routed
                                again, 0 violations
Last repair, round 2            on round 1's extraction: setup +0.31 ns, hold
                                +0.07 ns, no slew or capacitance pin over; 26 nets
                                touched by the margin repair and routed again
=============================== ===================================================

Sign-off (commit c48f183)
-------------------------

::

    FAIL  electrical   19 of 23 items passed, 252 s
        fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row phb_buffer:electrical:slew/func/ss_100C_1v60: remove the row
        fail pending/capacitance/func/ss_100C_1v60: nothing fails under the pending row phb_buffer:electrical:capacitance/func/ss_100C_1v60: remove the row
        fail pending/slew/shift/ss_100C_1v60: nothing fails under the pending row phb_buffer:electrical:slew/shift/ss_100C_1v60: remove the row
        fail pending/capacitance/shift/ss_100C_1v60: nothing fails under the pending row phb_buffer:electrical:capacitance/shift/ss_100C_1v60: remove the row
    FAIL  slack        41 of 43 items passed, 254 s
        fail hold/shift/ff_n40C_1v95: -0.029874 ns (at least 0), pci_oc_data[3] to u_pci_port.oc_data[3]$_DFFE_PP_/D; 4 of 18852 endpoints miss, by 0.06866 ns in all
        fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row phb_buffer:slack:setup/func/ss_100C_1v60: remove the row
    PASS  clocks       13 of 13 items passed, 524 s
    PASS  lvs          11 of 11 items passed, 957 s
    PASS  drc          3 of 3 items passed, 1738 s
    SIGNOFF FAIL phb_buffer (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The setup miss and the capacitance and slew misses of run full_pass_trunk are gone: sign-off
asks for their pending rows to be removed, and those rows are the only items that the
electrical group failed. One new miss stands: hold in the shift mode at ff on four PCI
inputs of the outbound completion (pci_oc_data[3], [2], [4] and [28] into oc_data), at
-0.030 ns worst. Sign-off times one corner at a time and counts the port budget at ff from
u_outbound.line_words[63][0], the register nearest the mean at ff. The repair session held
both corners and counted from the register nearest the mean at both, which stood about
0.08 ns off at ff, so it left these paths at its 0.05 ns margin on its own count.

The clock report failed on HCLK at ss: insertion 3.680 ns against 3.6 ns and skew 0.668 ns
against 0.6 ns. The latest sink is u_snoop_tags.posted_tag[46][16] on hclk_tags_spine_23,
the far half of hclk_tags_spine_18 after the first split round. Its spine net took 0.491 ns
of wire at ss (0.897 ns for the stage), because the reroute left 1,166 of its 1,592 um on
met1 and met2, and its leaf then saw 1.022 ns of input slew (scripts/clock_stages.tcl on the
patched database with sign-off's extraction)::

    ss   hclk_tags_c_driver            region driver clkbuf_16  8  0  124.0  0.162  0.399  0.010  0.409  2.140
    ss   hclk_tags_spine_23_0          spine         clkbuf_16  6  3  354.5  0.212  0.406  0.491  0.897  3.037
    ss   hclk_tags_spine_23_leaf_3     local 1       clkbuf_16 16  0   55.0  1.022  0.639  0.004  0.644  3.680

The routing stage had left 491 um of that net on met1 and met2; the reroute of every net in
the ECO put 1,166 um there. About the same length of clock wire sat on the lower layers after
both routes (20.8 mm after the routing stage, 20.5 mm after the reroute), on different
spines.

=========================== ========================= ==============================
Item                        Run full_pass_trunk       This run (commit c48f183)
=========================== ========================= ==============================
Setup, ss (worst mode)      -0.083 ns (one endpoint)  +0.303 ns
Setup, tt / ff              +3.162 / +4.026 ns        +3.321 / +4.125 ns (functional)
Hold, shift ss / tt / ff    +0.298 / +0.100 / +0.032  +0.301 / +0.031 / -0.030 ns
Hold, functional            +0.363 / +0.125 / +0.050  +0.405 / +0.151 / +0.066 ns
Electrical                  one pin, 28.37 fF         passed (only stale pending rows)
HCLK insertion / skew, ss   3.567 / 0.504 ns          3.680 / 0.668 ns, over
HCLK insertion / skew, ff   1.279 / 0.191 ns          1.322 / 0.244 ns
Gate spread, ss / ff        0.006 / 0.004 ns          0.003 / 0.002 ns
PCLK insertion / skew, ss   2.401 / 0.299 ns          2.442 / 0.302 ns
PCLK insertion / skew, ff   0.879 / 0.110 ns          0.893 / 0.110 ns
SRAM pin slew, routed, ss   0 over, worst 0.0500 ns   0 over, worst 0.0512 ns
Gated share                 91.4%                     91.4%
Scan shift                  1,618 cycles, no loss     1,618 cycles, no loss
Four-state reset            passed (376 checks)       passed (376 checks)
Utilization                 43.99 / 46.47 / 47.74%    43.99 / 46.47 / 47.71%
Power at ss                 79.73 mW                  79.84 mW
Wire                        3.97 m                    3.97 m
Antenna, DRC, LVS, IR       passed                    passed
=========================== ========================= ==============================

``runs/signoff.csv`` is from this run's ``--record``.

After this run
--------------

- The shift-mode hold repair now runs in a session for each corner, ff and then ss, so that
  each counts the port budgets from the register that sign-off takes at that corner (commit
  ffaedc3). On this run's functional-ECO database the ff session found 54 endpoints under
  its margin and mended them, and the ss session then found none. Run full_pass_corners
  took it through a full pass: sign-off still read -0.025 ns on the same four inputs.
- Taking off the wires of the 73 clock nets that drive no register and had over 50 um on
  met1 and met2, and routing them again with the last repair's touched nets, was run on this
  run's rerouted database. The incremental global route put them back: hclk_tags_spine_23
  kept 1,162 of its 1,592 um on met1 and met2, and the clock nets 20.0 of 145.9 mm. The
  change was not kept; the last repair reports those lengths after its route.
- Where the lower-layer wire lies, read from the patched database's wires: the three latest
  spines all climb the centre gap between posted_data_hi and prefetch_data_lo (x = 1,140 to
  1,215 um) on met2, 380 to 413 um each, and two of them then run west on met1 along the
  macro row's top edge (y = 1,526 um), 476 and 507 um. In a route without overflow rounds
  (the ECO reroute's first global route, run on this run's shift-mode database) 48 of the 204
  clock nets that drive no register had congested guides, among them every tags spine from
  9 to 25. The spines that serve the north band start at the hub, just below the centre
  gap, and met4 is the only vertical layer of the clock range there; by this reading the
  gap's met4 capacity, more than the spines' load, is what the HCLK insertion now rests on
  (the routes of the other north spines were not read one by one). Putting back the first route's guides for
  the other 156 nets would not have moved hclk_tags_spine_23, so it was not kept.

