include = "signoff/phb_buffer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/eco/final.odb"
gds = "build/flow/eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/phb_buffer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phb_buffer_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched on the placed database, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread. With scan_en and scan_mode low every scan flop takes D and both clock roots select hclk and pclk."

# Shift mode budgets
# The specification budgets the ports in the functional mode only. In scan shift the test
# controller drives and samples every port on SCLK (40 ns), and a quarter of that period is
# left to it on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM pins
# The address and mask pins of the SRAMs carry a 0.04 ns slew limit that no sky130 cell meets
# at ss (a buf_16 gives about 46 ps into the bare pin). Each is driven from a buf_12 beside it,
# the flow holds them to 0.06 ns through its copy of the view, and the project's macro-pin slew
# check reports them against 0.06 ns, because OpenSTA takes no slew limit on a pin from an SDC.
[[timing.macro_pin]]
name = ["*.sram/addr0*", "*.sram/addr1*", "*.sram/wmask0*"]
reason = "a 0.04 ns limit that no sky130 cell meets at ss; held to 0.06 ns by the flow and the macro-pin slew check"

# Supply feed points
# The block is fed only at its met5 pins on the east and west ends of the straps. Written by
# scripts/power_sources.tcl from the grid of build/flow/2_pdn.odb; make power-sources fails
# when the two differ.
[power]
sources.VPWR = [
    ["met5", 0.80, 92.48],
    ["met5", 0.80, 201.28],
    ["met5", 0.80, 310.08],
    ["met5", 0.80, 418.88],
    ["met5", 0.80, 527.68],
    ["met5", 0.80, 636.48],
    ["met5", 0.80, 745.28],
    ["met5", 0.80, 854.08],
    ["met5", 0.80, 962.88],
    ["met5", 0.80, 1071.68],
    ["met5", 0.80, 1180.48],
    ["met5", 0.80, 1289.28],
    ["met5", 0.80, 1398.08],
    ["met5", 0.80, 1506.88],
    ["met5", 0.80, 1615.68],
    ["met5", 0.80, 1724.48],
    ["met5", 2330.48, 92.48],
    ["met5", 2330.48, 201.28],
    ["met5", 2330.48, 310.08],
    ["met5", 2330.48, 418.88],
    ["met5", 2330.48, 527.68],
    ["met5", 2330.48, 636.48],
    ["met5", 2330.48, 745.28],
    ["met5", 2330.48, 854.08],
    ["met5", 2330.48, 962.88],
    ["met5", 2330.48, 1071.68],
    ["met5", 2330.48, 1180.48],
    ["met5", 2330.48, 1289.28],
    ["met5", 2330.48, 1398.08],
    ["met5", 2330.48, 1506.88],
    ["met5", 2330.48, 1615.68],
    ["met5", 2330.48, 1724.48],
]
sources.VGND = [
    ["met5", 0.80, 38.08],
    ["met5", 0.80, 146.88],
    ["met5", 0.80, 255.68],
    ["met5", 0.80, 364.48],
    ["met5", 0.80, 473.28],
    ["met5", 0.80, 582.08],
    ["met5", 0.80, 690.88],
    ["met5", 0.80, 799.68],
    ["met5", 0.80, 908.48],
    ["met5", 0.80, 1017.28],
    ["met5", 0.80, 1126.08],
    ["met5", 0.80, 1234.88],
    ["met5", 0.80, 1343.68],
    ["met5", 0.80, 1452.48],
    ["met5", 0.80, 1561.28],
    ["met5", 0.80, 1670.08],
    ["met5", 0.80, 1778.88],
    ["met5", 2330.48, 38.08],
    ["met5", 2330.48, 146.88],
    ["met5", 2330.48, 255.68],
    ["met5", 2330.48, 364.48],
    ["met5", 2330.48, 473.28],
    ["met5", 2330.48, 582.08],
    ["met5", 2330.48, 690.88],
    ["met5", 2330.48, 799.68],
    ["met5", 2330.48, 908.48],
    ["met5", 2330.48, 1017.28],
    ["met5", 2330.48, 1126.08],
    ["met5", 2330.48, 1234.88],
    ["met5", 2330.48, 1343.68],
    ["met5", 2330.48, 1452.48],
    ["met5", 2330.48, 1561.28],
    ["met5", 2330.48, 1670.08],
    ["met5", 2330.48, 1778.88],
]
