# MODES
[[mode]]
name = "func_high"
sdc = ["$constraints/func_high.sdc"]

[[mode]]
name = "func_low"
sdc = ["$constraints/func_low.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["$constraints/scan_shift.sdc"]

# MACROS
# The register file is read from a copy of the platform view with internal and leakage
# power set to zero, written at build time by scripts/zero_macro_power.py. The platform
# view charges about 6 mW a macro on its clock pins, and macro_mw already adds the
# specification's 3 mW, so the copy keeps the macro from being counted twice.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "match_data[24]", "match_data[25]", "match_data[26]", "match_data[27]", "match_data[28]", "match_data[29]", "match_data[30]", "match_data[31]",
  "match_data[40]", "match_data[41]", "match_data[42]", "match_data[43]", "match_data[44]", "match_data[45]", "match_data[46]", "match_data[47]",
  "match_data[48]", "match_data[49]", "match_data[50]", "match_data[51]", "match_data[52]", "match_data[53]", "match_data[54]", "match_data[55]",
  "match_data[56]", "match_data[57]", "match_data[58]", "match_data[59]", "match_data[60]", "match_data[61]", "match_data[62]", "match_data[63]",
]
reason = "no match type has a field in bits 63:40, and bits 31:24 lie above the packet length (bits 23:10) and above the widest configuration register (16 bits)"

[[allow]]
what = "constant_output"
names = ["record_tdata[32]", "record_tdata[33]", "record_tdata[47]", "record_tdata[57]"]
reason = "the stream word format fixes these bits at 0: no record kind uses payload bits 33:32, kinds stay below 8 so kind bit 3 is 0, and the source field takes only the values 0 and 1"

[[allow]]
what = "latch"
names = ["u_clock_reset.u_clock_switch.u_gate_hi.u_latch", "u_clock_reset.u_clock_switch.u_gate_lo.u_latch"]
reason = "each gate of the clock switch holds its enable in a latch that is open while its source clock is low, as an integrated clock gate does, so that only whole source pulses pass its NAND"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL only ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dma_n"]
reason = "each reset is taken on both edges by a two-stage synchronizer on its own tree clock"

[[crossing]]
scheme = "synchroniser"
from = ["rate_select"]
to = ["u_clock_reset.u_clock_switch.u_sync_cell_hi.stage", "u_clock_reset.u_clock_switch.u_sync_cell_lo.stage"]
gated_by = ["u_clock_reset.u_clock_switch.u_sync_cell_hi.stage", "u_clock_reset.u_clock_switch.u_sync_cell_lo.stage"]
reason = "the rate select of the chip clock controller enters the switch's request synchronizer on each source clock, masked by the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_switch.u_sync_cell_hi.stage", "u_clock_reset.u_clock_switch.u_sync_cell_lo.stage"]
to = ["u_clock_reset.u_clock_switch.u_sync_cell_hi.stage", "u_clock_reset.u_clock_switch.u_sync_cell_lo.stage"]
gated_by = ["rate_select"]
reason = "each side of the clock switch asks for its gate only while the other side's synchronized enable is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer_gray", "u_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.clear_request", "u_fifo.clear_accept", "u_clock_reset.u_core_reset_sync.u_sync_cell.stage"]
reason = "FIFO clear handshake: the DMA side's request, the core side's answer and the core reset seen on the DMA side, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.word"]
reason = "FIFO words are read on the DMA clock only at entries that the synchronized write pointer shows as written"
