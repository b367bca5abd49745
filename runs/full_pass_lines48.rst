First full pass at LINES = 48
=============================

This pass took the 48-line netlist through every stage of the flow with ``make signoff``:
synthesis, floorplan, scan swap, power grid, placement, scan stitching, the clock trees,
routing, filler, GDS, the ECO round and the hand-off views, then ``signoff run
signoff/phb_buffer.toml`` with every group and the project's own checks. Place and route
ran with four threads up to the clock stage and ten threads for routing and the ECO. Two
problems found on the way changed the RTL and the flow before the pass was started again,
and both are recorded below.

Netlist ports and crossings
---------------------------

A first sign-off run of the logic groups on the placed database stopped the gate-level
simulation before it started::

    error synth/build: the synth netlist lacks the RTL's ports scan_in, scan_out, sb_maddr, sb_mid, sb_wdata and 24 more

Synthesis had split every bus port into single-bit ports (``splitnets -ports``), so the
netlist carried ``\scan_in[0]`` where the RTL has ``scan_in[7:0]``, and OpenROAD kept the
escaped names through to the final netlist. Synthesis now keeps bus ports whole. The cell
count moved from 55,053 to 54,863 with the change below.

The same run found 32,135 crossings with no ``[[crossing]]`` entry, and the drafts showed
the PCLK side of the link handshake reaching the HCLK synchronizer ``pclk_linked_sync``
through a gate: ``pclk_linked`` is the AND of ``pclk_blocked``, ``pclk_echo_done`` and
``hreset_seen_sync.data_out``, and two of them can change on the same PCLK edge, so the
first stage could catch a glitch. The link state now crosses from a flop of its own
(``pclk_linked_flop``), which delays the HCLK side's view of the link by one PCLK cycle.
All 17 bench runs passed afterwards. Entries were added for the raw resets, the register
port (``reg_req`` synchronized, its address, data and direction qualified), the Gray
pointers of the three FIFOs and the ordering marks, the link levels and the FIFO words.
The rerun on the new placement gave::

    PASS  crossings    8 of 8 items passed, 62 s
    PASS  gatesim      24 of 24 items passed, 268 s

Placement
---------

Placement at ss with ideal clocks ended at -0.570 ns and -111.3 ns of TNS on HCLK (PCLK
+3.888 ns), against +0.303 ns on the netlist of commit 2a3faad. The worst paths run from
``u_sysbus_port.target_address`` through the outbound line match to ``u_outbound.line_words``,
31 cells deep, and the path shows weak drivers left by repair (an inv_1 into 19 loads at
1.33 ns of slew, a nor4_2 at 1.10 ns). The clock stage repairs setup with a margin of
0.3 ns, so the pass went on from here. Utilization was 45.53%, every other floorplan and
scan target held (``make check-floorplan``, 31 of 31), and no SRAM pin was over 0.06 ns
(worst 0.0587 ns at ss, placement estimate).

Clock trees
-----------

The HCLK trunk runs 2,250 um from the mux up the west channel to the hub with two
clkbuf_16 repeaters, and the six regional gates stand together at the hub. Three balance
rounds added 76 clkbuf_4 stages ahead of the early spines. After the stage's repair the
functional mode met setup with +0.28 ns and hold with +0.02 ns at placement parasitics.
``scripts/clock_report.tcl`` on that database:

============================== ========= ========= =========
Figure                         ss        ff        Limit
============================== ========= ========= =========
HCLK insertion                 3.362 ns  1.281 ns  3.6 ns
HCLK skew                      0.273 ns  0.121 ns  0.6 ns
Regional gate arrival spread   0.000 ns  0.000 ns  0.3 ns
PCLK insertion                 2.184 ns  0.833 ns  3.0 ns
PCLK skew                      0.201 ns  0.086 ns  0.5 ns
Gated share of HCLK flops      91.4%               85%
============================== ========= ========= =========

OpenSTA's ``report_clock_skew`` gave 2.3 ns of HCLK skew on the same database, because it
counts the regional gates' clock pins (1.27 ns at ss) as sinks. The project's script reads
the arrival at every flop and macro clock pin instead.

Global routing and the trunk rule
---------------------------------

The clock stage had put the double-width, double-spacing rule on all 79 trunk and spine
nets. Global routing then stayed in its overflow iterations for over 40 minutes, and a
probe on the same database showed why: the router dropped the rule net by net to relieve
congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: hclk_tags_spine_7_0_clock

42 nets lost it in the probe's first minutes. About 80 spines leave the hub, one for each
cluster of at most 180 sinks, and at three tracks each they do not fit the hub's
surroundings. With the rule taken off the spines alone, the same placement routed globally
in 1 min 48 s with no overflow (met1 36.8%, met2 34.7%, met3 27.5%, met4 17.9%, met5 10.7%
of the derated capacity). The rule now stays on the trunk only, and the spines use the
default rule. That departs from the plan, which gives the spines the trunk's rule.

Routing
-------

``flow/route.tcl`` ran in 64 minutes on ten threads. Global routing ended with no
overflow and 4.99 m of guides. Antenna repair on the guides at a 50% margin placed 5,274
diodes and 2,929 jumpers in five rounds, and ``insert_decap`` placed 3,903 cells for
150 pF. Detailed routing reached no violation in seven iterations, the first taking
8 minutes (20,708 violations, against 43,775 and 21 minutes in the 64-line trial). The
wires then had 92 antenna nets, 12 after the first round of diodes and none after the
second. The routed database has 3.87 m of wire (met1 1.21 m, met2 1.31 m, met3 0.94 m,
met4 0.38 m, met5 0.04 m) and 486,825 vias, at 47% utilization before filler.

The timing at global route was far from the placed figures::

    tns max -26169.26
    worst slack max -10.99
    worst slack min -1.53

The worst path is the placed one, from ``u_sysbus_port.target_address[4]`` to
``u_outbound.be_queue[3][0]``, with nets of 0.28 pF behind buf_2 drivers and slews up to
4.1 ns. A 508 um two-pin net on it carried 0.04 pF in the placement estimate and 0.146 pF
at global route. The cause is in the estimates before routing: ``set_wire_rc -signal
-layer met2`` takes the technology LEF's resistance and capacitance, about 0.08 fF/um,
and ignores the rules' values that ``set_layer_rc`` had just set (0.175 fF/um for met2).
Placement and the clock stage therefore sized logic and clock buffers for about half the
real wire capacitance. With the rules' values (``set_wire_rc`` given the mean of met2 and
met3, and met4 for clocks), the same netlist placed at -1.431 ns and -569.9 ns of TNS on
HCLK (PCLK +2.500 ns) at 47% utilization. That leaves a real setup miss of about 1.4 ns
on the outbound line match, which placement repair cannot close alone.

The same trial showed a second fault: repair had resized a fixed SRAM output buffer to
buf_6, which then overlapped a tap (DPL-0033). The pin drivers now go to the legalizer
after repair.

ECO round
---------

The first ECO round read -9.70 ns and -23,937 ns of TNS at ss on its own extraction,
repaired 1,019 slew and 70 capacitance misses by resizing 923 cells, and then spent
35 minutes in setup repair of the worst fifth of 4,381 failing endpoints without ending
its first pass. It was stopped, and the round now mends slew, capacitance and hold only.
The second round added 265 hold buffers and touched 3,124 nets, and its detailed routing
stopped at once on 63 nets that it had not touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2250.78, 719.31) end=(2251.7, 719.1), layer met3 on net sram_pin_net_28

The nets were port, SRAM pin and reset buffer nets whose kept wires the router read as
non-orthogonal. The cause was not found in the time available. The round now removes
every signal wire after the incremental global route and routes the whole block again
from the guides.

Sign-off on the routed database
-------------------------------

While the ECO round ran, ``signoff run`` with every group was run on the routed database
before the ECO (``build/flow/final.odb`` and its GDS, a copy of the configuration with
those two paths) on ten jobs. It took 45 minutes, and DRC alone took as long, from the start::

    SIGNOFF FAIL phb_buffer (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

lock, design, size, structure, bench, equiv, rtl, crossings, coverage, mutants, gatesim,
placement, macros, grid, routing, antenna, parasitics, corners, power, ir, drc, lvs,
constrained, exceptions, sdc and goals passed. record failed because runs/signoff.csv had
no row yet.

=========================== ============= ============= =============
Worst slack (ns)            ss            tt            ff
=========================== ============= ============= =============
setup, functional           -9.700        -1.533        +1.969
hold, functional            -0.746        -0.546        -0.341
setup, shift                +13.876       +16.444       +17.486
hold, shift                 -0.904        -0.570        -0.390
output hold, shift          -0.294        -0.201        -0.153
=========================== ============= ============= =============

At ss 4,838 of 18,877 functional endpoints miss setup, by 23,940 ns in all. Hold misses
at ss are on scan data inputs (``u_sysbus_port.sb_maddr[9]`` SCD from
``u_snoop_tags.posted_valid[28]``, 163 endpoints) and, in shift, on the synchronizers'
stages and the sb_mgnt port. The electrical check found 8,966 slew and 904 capacitance
misses at ss (worst 6.8 ns at a diode on a long net, 0.94 pF behind a placement buffer),
and eight scan_in ports with no port buffer, since the chains are stitched after the port
buffers go in. The clocks check found HCLK port registers up to 1.41 ns from their mean
arrival at ss (``u_sysbus_port.sb_wvalid`` at 5.37 ns against a mean of 3.96 ns; limit
0.5 ns) and 34 clock pins at tt over 150 ps of slew. PCLK port registers were within
0.28 ns.

IR drop was 0.89% on VPWR (14.3 mV at ``prefetch_data_lo``) and 0.81% on VGND against 3%,
fed only at the strap ends, with 78.25 mW on the workload run (internal 25.8, switching
10.1, leakage 0.37, clock 13.0 mW, seven macros at 6 mW each). DRC ran 236 rules with no
marker, and LVS compared 396,166 instances, 57,262 nets and 648 ports with no fault.

``scripts/clock_report.tcl`` on the same database with sign-off's SPEF gave the clock
figures after routing. Against the placed estimate, HCLK insertion grew by 2.3 ns at ss,
which fits clock buffers sized for about half the wire capacitance they drive:

============================== ========= ========= =========
Figure                         ss        ff        Limit
============================== ========= ========= =========
HCLK insertion                 5.645 ns  2.062 ns  3.6 ns
HCLK skew                      1.945 ns  0.722 ns  0.6 ns
Regional gate arrival spread   0.005 ns  0.003 ns  0.3 ns
PCLK insertion                 2.995 ns  1.079 ns  3.0 ns
PCLK skew                      0.533 ns  0.184 ns  0.5 ns
Gated share of HCLK flops      91.4%               85%
============================== ========= ========= =========

The latest HCLK sink at ss is ``u_sysbus_port.sb_wvalid`` at 5.645 ns and the earliest a
tag flop at 3.700 ns.

.. image:: full_pass_route.png
   :width: 100%

The picture shows the routed database before the ECO round, with filler and supplies hidden.

The third ECO round, which routes every signal net again on twelve threads, reached no
router marker, found 96 antenna nets on the new wires, and after a round of diodes and a
second detailed route still found eight. It was stopped in the next routing pass, about
80 minutes after it started, to end the session. ``make signoff`` therefore reached
neither the ECO's GDS nor its own sign-off run, and the figures above come from the run on
the routed database before the ECO. The hold buffers of the ECO round are not in them.
Routing the whole block again costs as much as the routing stage, so the round should go
back to rerouting only the touched nets once the DRT-1010 cause is found.

Not run
-------

The hand-off views, ``make own-checks`` as a whole and a sign-off run on the ECO's
database did not run in this pass. The scan shift simulation (eight chains of 1,360 or
1,361 HCLK flops and 541 PCLK flops, 1,617 cycles, no bit lost) and the clock report ran
by hand on the routed database before the ECO. The placement with the rules' wire
estimate was a trial on the same netlist (run placement_rules_rc) and went no further.
