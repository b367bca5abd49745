Spare cells at placement and the clock stage
============================================

This run put the spare cells of the specification (section Spare cells) into the placement stage and took the design on through scan stitching and the clock stage, with four threads. It started from the globally placed database of commit 8f6459a, which the spare cells do not change, and ran ``make place stitch cts`` at commit 066399d. The same stages of commit 8f6459a on the same database, without spares, are the reference in the tables below. Its picture is ``spare_cells_place.png``, written by ``flow/spare_picture.tcl`` from the placed database, with the spares highlighted and each cluster named.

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
