# Sign-off settings shared by every configuration

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Core reset, from the DSP's synchronous reset logic, which abuts like the equalizer
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.376]

# APB scan chain in functional mode, facing the APB fabric's neighbours
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

# Core scan chains in functional mode, facing the abutted neighbours
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.424]

# Clock drivers
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "apb_pclk"
driver = "BUFx8_ASAP7_75t_R"

# Abutted neighbours: one register input and about 20 um of wire
[[timing.port]]
name = "eq_request"
load_ff = 4

[[timing.port]]
name = "scan_out*"
load_ff = 4

# APB fabric
[[timing.port]]
name = "apb_prdata*"
load_ff = 8

[[timing.port]]
name = "apb_pready"
load_ff = 8

[[timing.port]]
name = "apb_pslverr"
load_ff = 8

[[timing.port]]
name = "irq"
load_ff = 8

# Scan shift: the tester's and the chip's scan routing take 2.0 ns each way,
# and every other port is held still and timed alike
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Data inputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

# Bridge request, register file acknowledge, interrupt level and core-in-reset
# flag, each into a two-flop synchronizer of the receiving clock. The resets
# are no crossing: rst_n and apb_presetn are synchronous to their own clocks,
# with input budgets, and design.json names them as the resets that may gate
# the synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_registers.acknowledge", "u_registers.irq_level", "u_registers.core_reset_flag"]
reason = "four-phase handshake between the bridge and the register file, and the interrupt and core-in-reset levels into apb_pclk"

# Command held by the bridge from its setup phase until the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.command_address", "u_apb_bridge.command_write", "u_apb_bridge.command_write_data"]
reason = "the register file acts on the command only after the synchronized request, and the bridge holds it until the acknowledge"

# Response held by the register file from before its acknowledge until the next request
[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "the bridge loads the response only after the synchronized acknowledge, and the register file holds it until the next request"

# Scan chains, stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location on the placed design, after synthesis"

# Byte address bits and reserved write-data bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "APB addresses are word aligned, so bits 1:0 are ignored, and reserved register bits ignore writes"

# A register file that takes a CONFIG write during a stop must fail the
# bench's control run, at the speed grade's period and at release 1.0's
[[fault]]
patch = "tests/faults/config_during_stop.patch"
fails = "bench"

# A bank writer that writes a pass into the frozen set, or clears that set's
# overflow flags, must fail the bench's overflow run, whose stop in the first
# pass of the next accumulation drops the swap that the pass relies on
[[fault]]
patch = "tests/faults/frozen_set_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/frozen_flags_cleared.patch"
fails = "bench"
