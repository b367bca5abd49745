Third full pass at LINES = 48: macro channels kept clear
========================================================

This pass ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
3d2553b, with an empty build folder, from synthesis to the ECO's GDS, the views, the
sign-off command with every group and the project's own checks. It is the first pass on the
current RTL that reached a sign-off verdict. The RTL is that of commit 0bb08ea; the pass
changed only the floorplan and the router's round limits.

What changed
------------

The second pass (run record full_pass_decode) overflowed global routing by 1,172 gcells.
Its congestion report, read by gcell, put 848 of them on gcells with no capacity over
posted_data_hi and prefetch_data_lo, the two macros beside the centre channel, and on only
48 nets, twelve of them HCLK spines; the rest lay in the channels themselves. The placer had
filled the centre channel with the snoop tag store, since only the channels' 30 um mouths
were blocked. The floorplan now puts a soft blockage over each channel's whole length
(three in the upper row, one between the outbound macros), so the tag store went to the
north band under its pins, as the plan has it, and the channels kept their tracks for the
nets that cross the row.

The detailed router now stops after 20 rounds, and after 8 in each antenna round, in both
the routing stage and the ECO round, so that a block whose guides overflow still reaches
sign-off. Neither limit was reached in this pass.

Stage times
-----------

Fifteen cores; placement and clock trees with four threads, routing and the ECO round with
twelve.

=============================== ============ =======================================
Stage                           Wall time    Result
=============================== ============ =======================================
Synthesis to power grid         2 min        54,976 cells, core 2321.6 x 1787.0 um
Placement                       30 min       46% utilization
Scan stitching, clock trees     8 min        8 chains, 76 hold buffers
Global route, antennas, decap   5 min        no overflow
Detailed route                  31 min       0 violations after 6 rounds
Antenna rounds (3)              29 min       1 net left over the ratio
Filler                          1 min        48% utilization before filler
ECO round                       62 min       0 router violations, 0 antenna nets
Picture, GDS, views             6 min
Sign-off command                51 min       DRC 50 min of it (single-threaded)
Own checks                      6 min        clock report and SRAM pin slew failed
Whole chain                     3 h 51 min   11:39 to 15:30
=============================== ============ =======================================

Placement and clock trees
-------------------------

Placement ended at -1.528 ns and -35.9 ns of TNS on HCLK at ss with placement parasitics
(PCLK +2.521 ns), against -0.684 ns on the same netlist with the old blockages. The worst
paths run from a delayed-read entry's stream flag to
``u_delayed_read.prefetch_tag_address``, through 43 cells. The clock stage's three balance
rounds brought the spines' mean arrivals at ss to 4.052 to 4.303 ns (157 stages), and its
setup repair took 617 failing endpoints at -3.010 ns (the byte-enable gate's enable) to
+0.146 ns, with 76 hold buffers; the stage ended at +0.12 ns setup and +0.02 ns hold.

Routing
-------

Global routing ended without overflow after 12 extra rounds, on 5.14 m of guides (5.43 m
in the second pass)::

    met1            442715        170142           38.43%             0 /  0 /  0
    met2            502165        180819           36.01%             0 /  0 /  0
    met3            517479        147026           28.41%             0 /  0 /  0
    met4            354955         60389           17.01%             0 /  0 /  0
    met5             60952          9425           15.46%             0 /  0 /  0
    Total          1878266        567801           30.23%             0 /  0 /  0

Setup there read -1.75 ns (TNS -729 ns) at ss, on the byte-enable gate's enable from
``u_posted_write.young_line[0]`` (launched at 4.63 ns on the posted spine, captured at the
gate's 2.06 ns), and on ``sb_mretry`` into ``u_sysbus_port.sb_maddr``. Detailed routing went
from 39,204 violations after the first round to none after the sixth. The three antenna
rounds added 253, 10 and a few diodes and left one net over the ratio.

The routed database before the ECO round, extracted by the flow with the extraction rules,
read -1.20 ns and -53.5 ns of TNS at ss on 68 endpoints, all on ``sb_mretry`` and
``sb_mack`` into ``u_sysbus_port.sb_maddr`` and ``saved_address``, and no hold miss. The
ECO round mended 65 slew and 14 capacitance misses (56 cells resized, 12 buffers) and
added 8 hold buffers, then routed every signal net again (0 violations, 4.02 m of wire,
503,842 vias) and cleared the antennas in three rounds.

Sign-off
--------

``signoff run signoff/phb_buffer.toml -j 8 --record`` on the ECO database:

.. code-block:: text

    SIGNOFF FAIL phb_buffer (not signed off): 26 passed; failed: record; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

The one failure outside the pending list was the record group::

    FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row phb_buffer:record: remove the row
        note: 16 figures were written to runs/signoff.csv, not compared

That row stood for the missing figures, which this run wrote, so it is removed and the
figures are committed in runs/signoff.csv. The other three groups that failed are OPEN,
each under its pending row.

The command was run again on the same build folder, with that row removed and the
committed runs/signoff.csv, and an output folder of its own (51 minutes)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN phb_buffer (not signed off): 27 passed; open: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Its failing items and figures were those of the first run.

Groups that failed, with the command's own lines (abridged):

.. code-block:: text

    OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 22 pins over; worst input118/A 3.808 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire16565/X 209.1 fF (at most 81.49)
        fail slew/func/tt_025C_1v80: 13 pins over; worst input118/A 2.278 ns
        fail capacitance/func/ff_n40C_1v95: 9 pins over; worst posted_data_hi.sram/dout1[6] 43.59 fF (at most 27.56)
        (the same six in shift mode)
    OPEN  slack        36 of 42 items passed
        fail setup/func/ss_100C_1v60: -3.2076 ns, sb_mack to u_sysbus_port.sb_maddr[20]; 73 of 19018 endpoints miss, by 185.7 ns in all
        fail hold/shift/ss_100C_1v60: -0.54421 ns, u_pci_port.ordered_fifo.write_gray[2] to u_pci_port.ordered_fifo.write_pointer_sync.stage[2]; 24 of 18852 endpoints miss, by 7.229 ns in all
        fail hold/shift/tt_025C_1v80: -0.3942 ns, the same path; 25 endpoints, 5.963 ns in all
        fail hold/shift/ff_n40C_1v95: -0.28893 ns, the same path; 39 endpoints, 5.038 ns in all
        fail output_hold/shift/tt_025C_1v80: -0.043442 ns, u_pci_port.pci_in_stop to pci_in_stop; 3 of 298 endpoints
        fail output_hold/shift/ff_n40C_1v95: -0.05333 ns, the same path; 16 of 298 endpoints, 0.3049 ns in all
    OPEN  clocks       11 of 13 items passed
        fail slew/func/tt_025C_1v80: 275.14 ps (at most 150), u_snoop_tags.posted_hit[32]/CLK; 52 of 9252 pins over
        fail slew/shift/tt_025C_1v80: the same

Setup in the functional mode met at tt and ff, and hold in the functional mode met at every
corner. Every other group passed: lock, design, size, structure, bench (17 of 17),
coverage, crossings, equivalence, placement, grid, gate-level bench (24 of 24), parasitics,
macros, corners, antenna, power, routing, exceptions, constraints, SDC, mutants, IR drop,
RTL match and LVS, and DRC as given below.

Causes of the misses
--------------------

- Setup. All 73 endpoints are in the cone of ``sb_mack`` and ``sb_mretry``. Their port
  buffers (``input118``, ``input120``) were placed beside their loads in the middle band,
  about 830 um below their pins on the north edge, so the port net crosses the upper macro
  row on the external driver alone. The ECO's slew repair put a clkbuf_1 (``wire16565``)
  on it, which then drives 209 fF at 3.8 ns of slew, and the path takes 3.08 ns there. The
  same two nets give the worst slew and capacitance pins. The sysbus port's address flops
  spread from the north band down to the middle band (y 974 to 1,681 um), pulled toward the
  posted issue logic. Port buffers held at their pins, and the bus port flops held in the
  north band, are the next step for placement.
- Shift-mode hold. In shift mode every flop runs on SCLK, so a Gray pointer's path into its
  synchronizer becomes a timed same-clock path between the PCLK side's tree and the HCLK
  side's tree. The ECO round repairs hold with the functional SDC only, so these paths and
  the shift output hold at ``pci_in_stop`` were never repaired. The ECO round needs a hold
  pass with the shift-mode SDC too.
- Clock slew at tt: 52 clock pins of the tag store's local trees at up to 275 ps against
  150 ps; the local tree under tag spine 1 drives 229 fF from its first level.
- The SRAM read pins ``dout1`` of posted_data_hi drive up to 43.6 fF at ff against their
  27.6 fF limit; the SRAM pin drivers cover the address and mask pins, not the read data.

Figures
-------

==================================== =================== ====================================
Figure                               Value               Where
==================================== =================== ====================================
Global-route overflow                0 gcells            routing stage
HCLK worst setup slack, ss           -1.75 ns            global route parasitics
HCLK worst setup slack, ss           -1.20 ns            routed, flow's extraction, before ECO
Router violations                    0                   routing stage and ECO round
Setup, functional, ss / tt / ff      -3.208 / +1.550 /   sign-off (73 of 19,018 endpoints at
                                     +3.483 ns           ss, TNS -185.7 ns)
Setup, shift, ss / tt / ff           +15.980 / +17.549 / sign-off
                                     +18.194 ns
Hold, functional, ss / tt / ff       +0.222 / +0.061 /   sign-off
                                     +0.017 ns
Hold, shift, ss / tt / ff            -0.544 / -0.394 /   sign-off
                                     -0.289 ns
Shift output hold, tt / ff           -0.043 / -0.053 ns  sign-off
Slew / capacitance pins over, ss     22 / 15             sign-off, each mode
Clock pins over 150 ps at tt         52 of 9,252         sign-off, each mode
DRC, LVS, antennas                   pass, pass, pass    sign-off
IR drop, power                       pass, 79.57 mW      sign-off
Wire                                 4.02 m              sign-off
HCLK insertion, ss / ff              4.724 / 1.697 ns    scripts/clock_report.tcl (limit 3.6)
HCLK skew, ss / ff                   0.577 / 0.208 ns    scripts/clock_report.tcl (limit 0.6)
Regional gate spread, ss / ff        0.007 / 0.004 ns    scripts/clock_report.tcl (limit 0.3)
PCLK insertion, ss / ff              2.910 / 1.058 ns    scripts/clock_report.tcl (limit 3.0)
PCLK skew, ss / ff                   0.431 / 0.152 ns    scripts/clock_report.tcl (limit 0.5)
HCLK flops behind a regional gate    91.4% (7,471 of     scripts/clock_gating_share.tcl
                                     8,170), 14 of 14
                                     macro pins
Utilization                          43.97% start,       scripts/check_floorplan.tcl
                                     46.42% placed,
                                     47.56% final (+1.02%
                                     decap)
Scan shift                           8 chains, 1,618     scripts/scan_shift.sh on the ECO
                                     cycles, no bit lost database
Four-state reset                     376 checks pass     scripts/four_state_reset.sh
SRAM pin slew, placement estimate    102 of 130 over     scripts/macro_pin_slew.tcl (fails)
                                     0.06 ns, worst
                                     0.183 ns at ss
==================================== =================== ====================================

Own checks
----------

``make -k own-checks`` ran after the command. The floorplan, gating, power-source,
four-state, utilization and scan-shift checks passed, and each broken-input case failed as
it must. Two failed: the clock report (HCLK insertion 4.724 ns at ss against 3.6 ns; the
other ten checks passed) and the SRAM pin slew check on the placed database. The latter reads
placement parasitics with the corrected wire estimate, while sign-off's own macro pin items,
on the routed extraction, passed; both stand in signoff/pending.

Trial after the pass: port buffers at their pins
------------------------------------------------

A scratch copy of commit 3d2553b moved the 622 port buffers next to their pins after global
placement and legalized them, then ran placement, stitching, the clock trees and global
routing only (not kept). Placement ended at -1.319 ns, the clock stage at +0.07 ns, and
global routing at -1.71 ns (TNS -783 ns), against -1.75 ns and -729 ns here. The
``sb_maddr`` paths no longer start at the port there; the worst of them (-1.27 ns) runs from
``u_posted_write.read_command_barrier`` through the issue logic. The byte-enable gate's
enable stayed the worst path. Holding the port buffers alone does not close setup, so the
next step pairs it with RTL work on the gate enables and the issue path.

Probe after the pass: hold repair in shift mode
-----------------------------------------------

A scratch session read the ECO database with sign-off's SPEF at ss and ff and the shift-mode
SDC, and ran ``repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2`` (nothing
written back). Shift-mode hold went from -0.544 ns (TNS -7.23 ns) to +0.051 ns with 72
buffers (+0.1% area), and shift setup stayed at +15.98 ns. The buffers were timed with
placement estimates on their new nets and were not routed, so the figure only shows that a
shift-mode hold pass in the ECO round is cheap; the functional mode's timing was not read
after it.

Open
----

- Setup at ss in the functional mode (port nets of sb_mack and sb_mretry) and the gate enable
  paths that global routing showed; the ECO round has no setup repair.
- Shift-mode hold: the ECO round needs a hold pass with the shift-mode SDC, in a session of
  its own since the flow loads one mode at a time (see the probe above).
- HCLK insertion 4.724 ns at ss against 3.6 ns. The gates sit at 1.60 ns, so the spines and
  local trees take 3.1 ns where the plan gives them 1.6 ns; the balance stages added ahead
  of the early spines raise every branch to the latest one.
- Clock slew at tt on the tag store's local trees, and the SRAM read pins' load at ff.

Pictures
--------

Placement, with the channels between macros empty and the tag store in the north band:

.. image:: full_pass_channels_place.png
   :width: 800

Routed ECO database:

.. image:: full_pass_channels_route.png
   :width: 800
