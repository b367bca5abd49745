Full pass with the hub tree and the repair on the guides
========================================================

This is the closing ``make -j3 signoff SIGNOFF_FLAGS=--record`` of the current flow, in a
clean clone with an empty build folder: the merge window and entry table of the second
closure round (run record closure_guide_repair), the HCLK tree of run record
clock_tree_hub, the repair on the global-route guides, the outline frozen at the die that
the limits hold, and the ECO round with shift-mode hold. Every figure below is at ss in the
functional mode unless it says otherwise.

Two attempts that stopped
-------------------------

A first clone of commit 16036aa sized the core again from the cells, which had grown by
about 900 um2 since the third full pass, and its die came out 2,331.74 um wide::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2331.740 1808.800 ) um

That is 4,217,651 um2 against the goal of at most 4,216,000 um2. The floorplan now keeps
the core of the third full pass, 5,047 sites by 657 rows, and stops if the start
utilization leaves 43 to 45% (43.99% now). The supply feed points were written again from
that grid, since the clean-clone dry run of ``.ci/run`` at 98085c8 had failed
power_sources on the wider die.

Both that clone and the clean clone of the fixed outline then stopped in routing, ahead of
decap::

    [WARNING PSM-0039] Unconnected instance place9903/VPWR at location (679.898um, 878.316um).
    ...
    [ERROR PSM-0069] Check connectivity failed on VPWR.

The repair on the guides had sized nine buffers up to ``sky130_fd_sc_hd__probec_p_8``,
whose supply pins lie on met3 to met5, where no grid reaches them. Every other stage sets
the flow's list of cells that are not used, and the routing stage had not, since it had
repaired nothing before. It now sets the list before its repair. A ``global_connect``
after the repair had been tried first on the second clone, which stopped the same way,
since the cells were already joined to the net and only their pins' shapes were out of
reach. Each attempt cost the routing stage's first 15 to 30 minutes. The second clone went
on from its clock-stage database each time.

Stages
------

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Synthesis                       55,007 cells (50,949 without buffers)
Floorplan                       core 2321.6 x 1787.0 um, die 2330.8 x 1808.8 um,
                                43.99% at the start (477,473 um2 of cells with
                                scan, 1,347,549 um2 of macros)
Global placement                port buffers at their pins
Placement                       HCLK -1.141 ns, TNS -224.0 ns; PCLK +2.918 ns;
                                HPWL 2.81 m; 46% utilization
Scan                            eight chains, six of 1,361 or 1,362 HCLK flops and
                                two of 541 PCLK flops
Clock stage                     latest spine 3.891 ns, balance target 3.791 ns,
                                136 balance stages, HCLK sinks 3.471 to 3.825 ns on
                                the estimate; +0.28 ns, TNS 0 after repair; hold
                                +0.02 ns with 112 hold buffers; 47% utilization
Global route                    5.09 m; setup -1.85 ns, TNS -982 ns before the
                                repair on the guides and -0.23 ns, TNS -0.78 ns
                                after it (696 cells resized, 78 buffers); every
                                gate enable met (+0.51 ns worst, byte_enables)
Detailed route                  0 violations after 8 rounds; antennas 95, 6, 1
                                and 0 nets over in three diode rounds
ECO, functional repair          -1.01 / TNS -3.88 ns to -0.35 / TNS -0.35 ns on
                                the routed extraction, one endpoint
                                (sb_maddr[13]); 48 slew and 3 capacitance misses
                                repaired; 83 hold buffers, hold +0.03 ns
ECO, shift-mode hold            -0.65 to +0.05 ns with 106 buffers
ECO, reroute                    0 violations; antennas 490, 31, 3 and 1 nets
                                over, one left after the three rounds
=============================== ===================================================

Sign-off
--------

``signoff run signoff/phb_buffer.toml -j 8 --record`` on that build (the lock group is
not applicable in a clone outside the project's folder)::

    FAIL  clocks       12 of 13 items passed
        fail port_skew/shift/ss_100C_1v60/SCLK: 1.2034 ns (at most 1.2),
        u_pci_port.pci_rd_data[3]$_DFFE_PN0P_/CLK at 2.857, mean 4.06; 10 of 900 port registers over
    FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (352.44, 874.22) in phb_buffer
    OPEN  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: prefetch_data_hi.read_data1[2] on met1 at
        _58164_/A (ratio 495.25, at most 400.00)
    OPEN  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 85 pins over; worst place13616/A 3.735 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 15 pins over; worst place12494/X 504.8 fF (at most 353.4)
        fail slew/func/tt_025C_1v80: 13 pins over; worst place13616/A 2.136 ns
        (the same in shift mode)
    OPEN  slack        35 of 42 items passed
        fail setup/func/ss_100C_1v60: -1.1761 ns, sb_mretry to u_sysbus_port.sb_maddr[13];
        32 of 18909 endpoints miss, by 11.72 ns in all
        fail hold/func/ss_100C_1v60: -0.4569 ns, u_outbound.word_data[0][63] to
        u_outbound.word_data[0][33]/SCD; 1 endpoint (tt -0.376 ns, 7; ff -0.216 ns, 9;
        the same in shift mode)
    SIGNOFF FAIL phb_buffer (not signed off): 23 passed; failed: drc, clocks; open: antenna,
    slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks and drc rows were not in the pending list of that run, because a partial run of
slack, clocks, electrical and antenna on the same database just before had passed clocks
(it does not time the shift-mode port skew the same way) and drc was not in it. Both are
listed now. Bench (17 of 17), gate-level bench (24 of 24), coverage, mutants, equivalence,
RTL match, crossings, structure, LVS, routing, IR drop, power (79.67 mW), grid, placement,
macros, corners, parasitics, SDC, constraints, exceptions and goals (die 4,216,000 um2)
passed. Clock-pin slew at tt passed, worst 68 ps on the flow's extraction.

Causes
------

- The ECO round repairs slew, setup and hold on its own extraction and then routes every
  net again. That reroute laid the clock spine ``hclk_outbound_spine_6`` on met1 and met2
  (about 1,550 um on met2, 570 um on met1), so its wire alone takes 1.280 ns at ss and its
  nine leaves see 2.46 ns of slew. That spine sets the HCLK insertion (4.874 ns), the skew
  (1.356 ns) and the worst hold (a scan link captured on it), and gives nine of the slew
  misses. The clock layers met3 to met5 that the routing stage sets did not hold on that
  net in the reroute. The clock nets must be kept (guides or wires) through the ECO's
  reroute, or routed again on their own rule first.
- Setup: sb_mretry and sb_mack reach u_sysbus_port.sb_maddr through a port buffer and a
  buf_6 that each drive about 470 fF to registers far from the north edge, which are
  clocked 0.42 ns before the mean arrival that the port budget counts from. The ECO read
  -0.35 ns before its reroute.
- Electrical: the worst net is that of ``load_slew16717``, a weak buffer that the ECO's
  slew repair put on a long net, which the reroute made longer (203 fF, 3.7 ns).
- Shift-mode port skew: SCLK reaches pclk_mux over about 1,160 um of met1 and the PCLK
  tree 0.87 ns before the HCLK tree, so ten PCI port registers are 1.203 ns from the mean.
- Antenna: one SRAM read-data net was still over after the reroute's three diode rounds,
  which started from 490 nets.

Project checks
--------------

=============================== ===================================================
Check                           Result
=============================== ===================================================
clock report                    FAIL: HCLK 4.874 / 1.356 ns at ss (3.6 / 0.6), 1.724 /
                                0.474 ns at ff; gate spread 0.004 ns; PCLK 2.418 /
                                0.288 ns at ss, 0.891 / 0.111 ns at ff; gated share
                                91.4%
SRAM pin slew, routed           FAIL: 31 of 130 pins over 0.06 ns, worst 0.0649 ns at
                                ss (39 over, 0.0635 ns, on the placement estimate)
scan shift                      PASS: eight chains, 1,618 cycles
floorplan and utilization       PASS: 43.99% start, 46.37% placed, 47.65% final,
                                port buffers at most 19.0 um from their pins; 313 of
                                430 system-bus and 247 of 249 PCI port registers in
                                their bands
other project checks            PASS: gated share, four-state reset, supply feed
                                points, induction proof
views                           PASS: 924 model arcs timed from a top at each corner;
                                func ss -1.177 / hold -0.457 ns, ff +3.769 / -0.216 ns
=============================== ===================================================

The layout picture is ``full_pass_hub_route.png``. Not run on this pass: a second ECO round
on the signed-off misses, and ``signoff run --release``.
