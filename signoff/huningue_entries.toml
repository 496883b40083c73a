# SHIFT MODE PORTS
# The specification budgets the refill and result ports for func only. Shift keeps the same
# figures against its 40 ns clock, so that every port stays timed in both modes.
[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# The scan ports keep the SDC's 4 ns outside in both modes. In func they are held or unread, and
# in shift that is a tenth of the 40 ns cycle.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
# The flow builds with run-time copies of the SRAM LEFs that give each input pin a gate area.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*sram_macro/addr0*", "*sram_macro/addr1*", "*sram_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns, the edge of their characterisation, which no cell meets at ss. The SDC's limit binds them."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The block reset is asynchronous and reaches the registers only through reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "With test_mode high the tester drives the reset straight through the synchronizer's bypass, and holds it still while the chains shift."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops become scan flip-flops and the eight chains are stitched after global placement. The RTL ties scan_out low until then."
