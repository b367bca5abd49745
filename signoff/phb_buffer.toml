include = "signoff/phb_buffer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/eco/patched.odb"
gds = "build/flow/eco/patched.gds"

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

# Structure
[[allow]]
what = "constant_output"
names = ["pci_ob_cmd[3]"]
reason = "bit 3 of every command that the block issues (memory write 7, memory read 6, I/O write 3, I/O read 2) is 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]"]
reason = "no register has a writable field in bits 11 to 8, so writes there are ignored as the register table states"

[[allow]]
what = "unread_input"
names = ["sb_taddr[0]", "sb_taddr[1]", "sb_taddr[2]"]
reason = "target addresses are 64-bit aligned on the system bus, so bits 2 to 0 are zero by protocol and not read"

# Clock-domain crossings
# HCLK and PCLK come from separate sources with no fixed phase. Each raw reset clears its
# own domain and reaches the other only through a catcher flop and a synchronizer there.
[[crossing]]
scheme = "reset"
from = ["hreset_n", "preset_n"]
modes = ["func"]
reason = "each raw reset is released into its own domain by a two-flop reset synchronizer, and into the other domain by a catcher flop that it sets, followed by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "register-port request of a four-phase handshake from an unrelated clock, synchronized by two HCLK flops"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "held stable by the requester from before reg_req rises until after reg_ack rises, and sampled only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_pci_port.ordered_fifo.write_gray", "u_pci_port.ordered_fifo.write_binary[4]",
    "u_pci_port.ordered_fifo.read_gray", "u_pci_port.ordered_fifo.read_binary[4]",
    "u_pci_port.outbound_fifo.write_gray", "u_pci_port.outbound_fifo.write_binary[4]",
    "u_pci_port.outbound_fifo.read_gray", "u_pci_port.outbound_fifo.read_binary[4]",
    "u_pci_port.response_fifo.write_gray", "u_pci_port.response_fifo.write_binary[4]",
    "u_pci_port.response_fifo.read_gray", "u_pci_port.response_fifo.g_skip.read_sent[4]",
    "u_pci_port.marks_gray", "u_pci_port.marks_binary[4]",
]
reason = "Gray-coded pointers of the three dual-clock FIFOs and the ordering marks, one bit changing per count; the top bit of each binary count equals the Gray count's top bit, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_pci_port.hclk_blocked", "u_pci_port.pclk_blocked", "u_pci_port.pclk_linked_flop"]
reason = "level signals of the link handshake, each from one flop and held for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_delayed_read.park_void"]
reason = "level from one HCLK flop, high from a snoop on a parked stream's lines until the stream resumes or ends, and synchronized by two PCLK flops"

[[crossing]]
scheme = "qualified"
from = ["u_pci_port.ordered_fifo.words", "u_pci_port.outbound_fifo.words", "u_pci_port.response_fifo.words"]
reason = "FIFO words are written before the write pointer moves and are read only at entries that the synchronized write pointer shows as full"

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
    ["met5", 2330.02, 92.48],
    ["met5", 2330.02, 201.28],
    ["met5", 2330.02, 310.08],
    ["met5", 2330.02, 418.88],
    ["met5", 2330.02, 527.68],
    ["met5", 2330.02, 636.48],
    ["met5", 2330.02, 745.28],
    ["met5", 2330.02, 854.08],
    ["met5", 2330.02, 962.88],
    ["met5", 2330.02, 1071.68],
    ["met5", 2330.02, 1180.48],
    ["met5", 2330.02, 1289.28],
    ["met5", 2330.02, 1398.08],
    ["met5", 2330.02, 1506.88],
    ["met5", 2330.02, 1615.68],
    ["met5", 2330.02, 1724.48],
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
    ["met5", 2330.02, 38.08],
    ["met5", 2330.02, 146.88],
    ["met5", 2330.02, 255.68],
    ["met5", 2330.02, 364.48],
    ["met5", 2330.02, 473.28],
    ["met5", 2330.02, 582.08],
    ["met5", 2330.02, 690.88],
    ["met5", 2330.02, 799.68],
    ["met5", 2330.02, 908.48],
    ["met5", 2330.02, 1017.28],
    ["met5", 2330.02, 1126.08],
    ["met5", 2330.02, 1234.88],
    ["met5", 2330.02, 1343.68],
    ["met5", 2330.02, 1452.48],
    ["met5", 2330.02, 1561.28],
    ["met5", 2330.02, 1670.08],
    ["met5", 2330.02, 1778.88],
]
