Spare cells at placement and the clock stage
============================================

These runs put the spare cells of the specification (section Spare cells) into the placement stage and took the design on through scan stitching and the clock stage, with four threads. Each started from the globally placed database of commit 8f6459a, which the spare cells do not change, and ran ``make place stitch cts``: first at commit 066399d with the first kit of 58 and 30 cells, then at commit 28898fa with the kits that the design review of the spare cells led to, and last at commit 19c030a with every cluster out of the macro rows (last section). The same stages of commit 8f6459a on the same database, without spares, are the reference in the tables below. The picture ``spare_cells_place.png`` is of the last run, written by ``flow/spare_picture.tcl`` from the placed database, with the spares highlighted and each cluster named.

The first trial (commit a9c6d68) legalized the spares and then left them to the detailed improver. The half kits stayed together, but the full kits were spread over the die, and the spare-cell check found them in the macro rows::

    INFO spare/pci_inbound: 59 cells, centre 808.8 474.2, spread 1707.8 x 1629.3 um
    INFO spare/drain: 31 cells, centre 1764.0 352.0, spread 37.5 x 49.0 um
    FAIL spare/bands: 2 macro rows, 0 spares unplaced, 47 in a macro row: spare_registers_nand2_5 ...

The improver leaves out nets of more than 100 pins. A full kit's tie net has 150 pins and a half kit's 76, so the improver saw no net at all on a full kit's spares and swapped them freely with the design's cells. The spares are now held after the legalization that places them. Held, they stopped scan stitching, whose legalization pads conb_1 by a site on each side and could no longer move the spare ties::

    [WARNING DPL-0011] Padding check failed (6).
     spare_delayed_conb_0
     ...
    [ERROR DPL-0033] detailed placement checks failed.

conb_1 now gets its padding before the placement stage's own legalization, so the held ties already have it. ``global_connect`` skips a dont_touch cell (ODB-0383), so the spare cells get their supplies before dont_touch is set.

============== ====== ==== ===================== ================ ===============
Cluster        Band   Kit  Centroid of its logic Centre as placed Spread (um)
============== ====== ==== ===================== ================ ===============
registers      middle full 641.9, 675.8          640.5, 873.1     37.3 x 40.8
register_port  south  half 19.4, 285.3           44.5, 283.8      38.9 x 24.5
sysbus_master  north  full 925.2, 1784.2         923.5, 1763.2    40.9 x 46.2
snoop          north  full 859.7, 1650.9         858.0, 1654.0    38.9 x 43.5
sysbus_read    north  half 1449.4, 1704.3        1449.1, 1703.9   37.0 x 21.8
sysbus_target  north  full 1997.1, 1539.1        1996.0, 1556.3   36.8 x 38.1
posted         middle full 459.0, 1038.9         457.3, 1041.8    37.3 x 43.5
delayed        middle full 915.9, 857.7          914.4, 873.1     38.2 x 40.8
outbound       middle half 1948.0, 1015.1        1947.9, 1014.6   37.7 x 21.8
pci_inbound    south  full 692.1, 274.6          690.1, 277.7     37.5 x 40.8
pci_response   south  half 1041.4, 285.5         1041.4, 283.2    37.5 x 24.5
pci_outbound   south  full 1452.2, 242.3         1450.8, 247.3    37.3 x 40.8
drain          south  half 1764.9, 352.5         1764.9, 351.7    36.6 x 21.8
============== ====== ==== ===================== ================ ===============

The registers and delayed clusters stand at the south edge of the middle band, because their logic's centroid lies in the open stretch of the lower macro row, and sysbus_target stands at the north band's south edge above prefetch_data_hi. No cluster had to move to clear a macro, halo or blockage. The 614 spares and 13 ties are 627 cells and 7,237 um2.

.. list-table::
   :header-rows: 1

   * - ss, functional mode, placement parasitics
     - 8f6459a, no spares
     - a9c6d68, spares scattered
     - 066399d, this run
   * - placement: HCLK worst slack, TNS (ns)
     - -2.896, -48.06
     - -3.296, -47.11
     - -2.833, -46.41
   * - placement: PCLK worst slack (ns)
     - +2.792
     - +2.790
     - +2.477
   * - placement: worst hold slack (ns)
     - +0.06
     - +0.06
     - +0.06
   * - placement: design area, utilization (scripts/check_floorplan.tcl)
     - 1,927,965 um2, 46.47%
     - 1,935,202 um2
     - 1,935,202 um2, 46.64%
   * - scan chains
     - 9,252 flops in 8 chains, longest 1,362
     - not run
     - 9,252 flops in 8 chains, longest 1,362
   * - clock stage: worst setup, TNS, worst hold (ns)
     - +0.15, 0, +0.04
     - not run
     - +0.31, 0, +0.02
   * - clock stage: HCLK spines and sinks, PCLK sinks
     - 94, 8,184, 1,082
     - not run
     - 94, 8,184, 1,082
   * - ``signoff run --early`` on the placed database
     - 5 passed, 22,313 timed endpoints
     - not run
     - 5 passed, 22,313 timed endpoints

The worst placed path is the same in both runs (u_sysbus_port.target_address[19] to sb_tready, through an a2111oi_4 that drives about 1 mm of wire at 5.4 ns of slew), and the clock stage's repair closes it in both. The spare flops took no part in the clock trees, since the hand-built HCLK tree and the PCLK tree builder found the same sinks as without them. The early sign-off run found the same 22,313 timed endpoints with and without spares, and no spare pin among its unconstrained or unclocked items, because a spare flop's clock pin is held at a constant. The floorplan check counts 9,336 scan flops against 9,252, the spare flops being sdfrtp, and the spare-cell check passed its 31 items on the placed and the clock-stage databases. It failed on the copy of ``tests/cases/spare_cells_bad.sh``::

    FAIL spare/snoop/count: 57 spares against a full kit, wrong: xor2_2 3 of 4
    FAIL spare/inputs: 1 of 1565 spare inputs not on a tie output: spare_registers_nand2_0/A

A fix on a spare flop was tried in a scratch session on the clock-stage database, not kept. The flop's CLK went to the nearest HCLK leaf net of the right region, its RESET_B to the reset net of the nearest flop on that leaf, and its D to that flop's Q, which is a one-cycle delay of a register bit. The leaf's own sinks moved as the specification estimates, about 0.02 ns at ss for a branch of about 90 um, and the new path met hold at ff with margin.

============================ ========================= ========= ============================== ================= ================
Spare flop                   Leaf (region)             Distance  Leaf sinks at ss, before/after Hold at ff        Setup at ss
============================ ========================= ========= ============================== ================= ================
spare_snoop_sdfrtp_0         hclk_free_spine_0_leaf_2  12 um     3.012 / 3.016 ns               +0.22 ns          +10.62 ns
                             (free)
spare_registers_sdfrtp_0     hclk_registers_spine_3    88 um     3.123 / 3.145 ns               +0.33 ns          +10.33 ns
                             leaf_7 (registers)
============================ ========================= ========= ============================== ================= ================

Not run: routing, the ECO rounds and sign-off, so ``make spare-cells`` has not yet read a patched ECO database, and the trial fix was neither routed nor checked for a frozen base layer. All timing figures rest on placement parasitics and the SRAMs' typical-only view, so they are estimates.

Kits after the review
---------------------

The review of the spare cells changed the kits and the clusters (design review, section Review of the spare cells). A full kit now holds 72 cells (8 sdfrtp_2 and 2 sdfstp_2, 8 nand2_2, 12 inv_2, 8 buf_4 and 2 diode_2, with no clkbuf_4 and no spare conb_1), a half kit 37, and register_port is a full kit. The registers cluster moved from the south edge of the middle band into the open stretch of the lower macro row, beside the configuration registers. The clock stage now sets dont_touch on the spare flops once the PCLK tree is built. ``make place stitch cts`` ran at commit 28898fa on the same globally placed database, and placement put in 796 spares and 13 ties::

    spare: registers     lower  full kit,  73 cells, centroid of  161 instances at   641.9   675.8, box 48.3 x 46.2 um at   617.8   652.8,   0 um to clear obstacles
    spare: register_port south  full kit,  73 cells, centroid of   35 instances at    19.4   285.3, box 48.3 x 46.2 um at    24.4   261.1,   0 um to clear obstacles
    spare: 796 spare cells in 13 clusters
    cts: 110 spare flops dont_touch

The spare-cell check (commit 1cca68f) passed all 72 of its items on the placed database (``SPARE_STAGE=placed``) and on the clock-stage database. Each cluster's box and its distance from the centroid of the logic it serves, as the check gives them on the placed database:

============== ====== ==== ============= ============== ==========
Cluster        Band   Kit  Box (um)      Centre         Distance
============== ====== ==== ============= ============== ==========
registers      lower  full 50.1 x 49.0   638.5, 680.4   8.2 um
register_port  south  full 54.7 x 49.0   45.3, 288.8    30.2 um
sysbus_master  north  full 51.5 x 54.4   921.7, 1760.5  27.2 um
snoop          north  full 49.2 x 46.2   856.0, 1654.0  6.3 um
sysbus_read    north  half 48.8 x 27.2   1448.1, 1704.8 2.2 um
sysbus_target  north  full 46.5 x 46.2   1994.0, 1559.5 23.2 um
posted         middle full 48.8 x 46.2   455.5, 1042.3  7.3 um
delayed        middle full 49.7 x 46.2   912.6, 876.2   21.9 um
outbound       middle half 47.4 x 21.8   1946.7, 1015.8 2.3 um
pci_inbound    south  full 49.2 x 46.2   688.7, 278.0   7.1 um
pci_response   south  half 47.4 x 27.2   1040.2, 284.5  1.1 um
pci_outbound   south  full 48.3 x 46.2   1449.2, 248.3  9.4 um
drain          south  half 47.8 x 27.2   1763.6, 353.0  1.7 um
============== ====== ==== ============= ============== ==========

The registers cluster stood 198.9 um from its logic in the first run and stands 8.2 um from it now. Every box is within 80 x 80 um and every distance within 250 um. The 783 spare logic cells and ties are 1.30% of the 60,052 logic cells of the placed database (fill, tap, decap and diode cells left out) and 1.28% of the 61,288 of the clock-stage database. All 809 spare cells take 8,977 um2, 0.22% of the core. ``tests/cases/spare_cells_bad.sh`` on copies of the placed database failed as it must::

    FAIL spare/snoop/count: 71 spares against a full kit, wrong: xor2_2 3 of 4
    FAIL spare/posted/box: 152.8 x 46.2 um, 80 x 80 um at most
    FAIL spare/drain/distance: centre 1363.6 353.0, 401.7 um from the centroid 1764.2 351.9 of 211 instances, 250 um at most
    FAIL spare/inputs: 1 of 1890 unused spare inputs not on a tie output: spare_registers_nand2_0/A
    FAIL spare/used: 1 of 1 used spare flops not spliced into a chain: spare_pci_inbound_sdfrtp_0 (off the chains, CLK on a tie, SCE on a tie)
    FAIL spare/base: 1 of 809 spares of 3_place.odb changed: spare_delayed_nand2_1 was sky130_fd_sc_hd__nand2_2 890560 870400 R0, is sky130_fd_sc_hd__nand2_4 890560 870400 R0

.. list-table::
   :header-rows: 1

   * - ss, functional mode, placement parasitics
     - 8f6459a, no spares
     - 066399d, first kits
     - 28898fa, kits after the review
   * - placement: HCLK worst slack, TNS (ns)
     - -2.896, -48.06
     - -2.833, -46.41
     - -2.994, -48.46
   * - placement: PCLK worst slack (ns)
     - +2.792
     - +2.477
     - +2.488
   * - placement: worst hold slack (ns)
     - +0.06
     - +0.06
     - +0.06
   * - placement: design area
     - 1,927,965 um2
     - 1,935,202 um2
     - 1,936,942 um2
   * - scan chains
     - 9,252 flops in 8 chains, longest 1,362
     - 9,252 flops in 8 chains, longest 1,362
     - 9,252 flops in 8 chains, longest 1,362; 9,362 scan flops in all
   * - clock stage: worst setup, TNS, worst hold (ns)
     - +0.15, 0, +0.04
     - +0.31, 0, +0.02
     - +0.17, 0, +0.03
   * - clock stage: HCLK and PCLK sinks
     - 8,184, 1,082
     - 8,184, 1,082
     - 8,184, 1,082
   * - ``signoff run --early`` on the placed database
     - 5 passed, 22,313 timed endpoints
     - 5 passed, 22,313 timed endpoints
     - 5 passed, 22,313 timed endpoints

The worst placed path is still u_sysbus_port.target_address[19] into sb_tready, which the clock stage's repair closes, so the placed figures move by about 0.1 ns with every change of the spares, as the legalizer shifts the design's cells around them. The floorplan check counts 9,362 scan flops, the 9,252 on the chains and the 110 spare flops. The clock report on the clock-stage database, on placement parasitics, passed its 25 checks with HCLK at 3.409 ns insertion and 0.404 ns skew at ss and PCLK at 2.524 and 0.326 ns.

The spare-clock report on the clock-stage database (placement estimate) found clock leaves within 150 um of every cluster, 344 in all. The registers cluster now has a leaf of its own gate 16 um away::

    spare cluster registers at 638.5 680.4: 29 leaf nets within 150 um
      hclk hclk_registers_spine_1_leaf_11_clock   gate_registers clkbuf_16   5 sinks,  16.2 um away, latest 3.107 ns, branch for one flop 2185 um
    spare cluster pci_inbound at 688.7 278.0: 40 leaf nets within 150 um
      pclk clknet_leaf_17_pclk_free               pclk           clkbuf_16  11 sinks,   8.7 um away, latest 2.508 ns, branch for one flop 2178 um

Not run with these kits: routing, the ECO rounds and sign-off, so ``make spare-cells`` and ``make spare-clock-leaves`` have not read a patched ECO database of the flow, and the branch lengths above rest on placement parasitics. The logic probe below is the only reading of sign-off.

Logic probe on the release build
--------------------------------

To see whether sign-off's logic checks accept spare cells before a full run, the spares were added to a copy of the release build's patched ECO database (built without spares in another build folder) in an ECO-style session, outside the flow: fillers removed, every cell of the design locked, ``flow/spare_cells.tcl`` sourced to place the 13 clusters at their points, ``detailed_placement`` with conb_1 padded, and the spares then held and the spare flops set dont_touch. The legalizer placed all 809 spare cells with no failure and at most 26.6 um of displacement, and ``check_placement`` found nothing. No routing was done. The result was written as ``build/flow/eco/patched.odb`` of this branch's build folder, beside the release build's ``synth.v`` (byte for byte the same as this branch's), and ``signoff run signoff/phb_buffer.toml --only equiv,structure,rtl,crossings -j 4 --out build/signoff/spare_logic`` passed all four groups in 189 s::

    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 24 s
    PASS  crossings    8 of 8 items passed, 30 s
    PASS  rtl          6 of 6 items passed, 182 s
    SIGNOFF PARTIAL phb_buffer (not signed off): 4 passed; not run: lock, design, ...

The same four groups on the release database itself (``--out build/signoff/spare_logic_base``) gave the same items and figures, so the spares are invisible to them. The exported netlist carries every spare, with its inputs on the tie net, its outputs and the diodes unconnected.

========================== ========================================================= ===============
Group                      Items, with and without spares                            What it made of the spares
========================== ========================================================= ===============
equiv                      9,256 next states, 9,252 clocks and resets, 291 outputs   not compared
rtl                        9,262 next states, 9,258 clocks and resets, 291 outputs   not compared
structure                  0 unlisted latches, loops, constant outputs, unread       no finding
                           inputs, undriven nets or fighting drivers
crossings                  32,181 crossings, 0 registers with a switching clock      no finding
                           that takes no clock of the SDC
========================== ========================================================= ===============

The spare flops are left out of both equivalence checks because nothing reads them, and crossings does not count them because their clock pins are held at a constant. The spare-cell check passed its 72 items on the probe database, with the boxes up to 74.1 x 59.8 um (delayed) since the legalizer had to work round locked cells, and a share of 1.27% of 61,545 logic cells. A first version of its band item failed there, on spare_delayed_sdfrtp_1, which the legalizer had put just across the middle band's edge into the open stretch of the lower row, so the check now holds a cluster by its box and distance. The spare-clock report on the same database (placement estimate) found 339 leaf nets within 150 um of the clusters. Not run on the probe: routing, timing, the layout and deck groups, and the frozen check, which needs a metal fix's own configuration.

Registers cluster back in the middle band
-----------------------------------------

The specification allows no spare in a macro row, and the registers cluster of commit 28898fa stood in the open stretch of the lower row. At commit fb1da95 it went back to the south edge of the middle band, directly above the configuration registers, and the spare-cell check gained the rule that no spare may overlap a macro row, taken across the whole core with the macros' 5 um halos (391.1 to 847.6 um and 1123.2 to 1530.7 um here). ``make place`` on the same globally placed database put the kit's first line on the first row above the halo, and the legalizer moved one flop a row down into the stretch::

    spare: registers     middle full kit,  73 cells, centroid of  161 instances at   641.9   675.8, box 48.3 x 46.2 um at   617.8   848.6,   0 um to clear obstacles
    FAIL spare/registers/place: 0 spares unplaced, 1 in a macro row, 0 of them on a macro: spare_registers_sdfrtp_1

At commit 19c030a every kit keeps 10 um from a macro row's halo. ``make place stitch cts`` then placed the registers kit at y 859.5 um, the legalizer again moved a cell a row down (lowest spare at 856.8 um), and the check passed all 72 items on the placed database (``SPARE_STAGE=placed``) and on the clock-stage database::

    PASS spare/registers/place: 0 spares unplaced, 0 in a macro row, 0 of them on a macro:
    PASS spare/registers/distance: centre 638.5 886.9, 214.5 um from the centroid 641.4 675.3 of 161 instances, 250 um at most

The registers cluster's centre is 115 um from the nearest configuration register and 408 um from the farthest, and 65 of the 161 lie within the 240 um reach of nor3_2. The 250 um limit on the distance held, so it was left as it was. The delayed and sysbus_target clusters, which also stand at a band's edge next to a macro row, moved up by the margin. A kit's first row is now rounded up rather than to the nearest row, which moved seven other clusters one row (2.7 um) up. sysbus_master moved one row down, because the rounding had put its top about 1 um into the 20 um margin from the core edge.

Each cluster's distance from the centroid of its logic, as the check gives it on the placed database:

============= ===================== ============== ==============
Cluster       28898fa               fb1da95        19c030a
============= ===================== ============== ==============
registers     8.2 um (in the lower  203.8 um       214.5 um
              macro row)
delayed       21.9 um               21.9 um        32.8 um
sysbus_target 23.2 um               23.2 um        33.9 um
============= ===================== ============== ==============

Every other cluster stayed within 3 um of its distance at 28898fa, with every box within 55.7 x 57.1 um. The share is 1.30% of 60,052 logic cells on the placed database and 1.28% of 61,285 on the clock-stage database. ``tests/cases/spare_cells_bad.sh`` failed as it must on copies of the placed and of the clock-stage database, with the registers cluster moved 200 um down into the open stretch, clear of byte_enables and outbound_data_lo::

    FAIL spare/registers/place: 0 spares unplaced, 73 in a macro row, 0 of them on a macro: spare_registers_a21oi_0 ...

.. list-table::
   :header-rows: 1

   * - ss, functional mode, placement parasitics
     - 28898fa, registers in the lower row
     - fb1da95, registers at the band's edge
     - 19c030a, 10 um margin
   * - placement: HCLK worst slack, TNS (ns)
     - -2.994, -48.46
     - -3.159, -52.97
     - -2.750, -34.88
   * - placement: PCLK worst slack (ns)
     - +2.488
     - +2.948
     - +2.889
   * - placement: worst hold slack (ns)
     - +0.06
     - +0.06
     - +0.06
   * - scan chains
     - 9,252 flops in 8 chains, longest 1,362
     - not run
     - 9,252 flops in 8 chains, longest 1,362
   * - clock stage: worst setup, TNS, worst hold (ns)
     - +0.17, 0, +0.03
     - not run
     - +0.24, 0, +0.04

The worst placed path is again in the system-bus target port (target_address[27] into sb_tready), so the placed figures move with the legalizer as before. The clock stage built the PCLK tree over the same 1,082 sinks and set dont_touch on the 110 spare flops.

The probe database of the previous section was placed with the kits of commit 28898fa, and the new check fails it: all 73 cells of the registers cluster in the lower row, and spare_delayed_sdfrtp_1 and spare_delayed_sdfrtp_2, which the locked-cell legalization had put across the middle band's edge. Not run at 19c030a: the probe again, the early sign-off run, the clock report, the spare-clock report, routing and the ECO rounds. The 10 um margin was not tried under a legalization among locked cells, which moved spares up to 26.6 um in the probe.
