# Clock-domain crossings

# Registers of one unit. Synthesis keeps the units as modules (u_unit/name),
# while the layout netlist is flat with the unit in the name (u_unit.name).
proc unit_registers {unit pattern} {
    set cells [get_cells -quiet $unit/$pattern]
    if {[llength $cells] == 0} {
        set cells [get_cells $unit.$pattern]
    }
    return $cells
}

# Every crossing is bounded by one core period, the shortest window that any
# of them has: a synchronizer's input has two periods of its own clock to
# settle, and the data that the handshake qualifies is held from before the
# request until after the acknowledge.
set crossing_bound $core_period

set bridge_request [unit_registers u_apb_bridge request*]
set request_sync [unit_registers u_registers u_request_sync.stage1*]
set bridge_command [unit_registers u_apb_bridge command_*]
set register_acknowledge [unit_registers u_registers acknowledge*]
set acknowledge_sync [unit_registers u_apb_bridge u_acknowledge_sync.stage1*]
set register_response [unit_registers u_registers response_*]
set register_irq [unit_registers u_registers irq_level*]
set irq_sync [unit_registers u_apb_bridge u_irq_sync.stage1*]
set register_in_reset [unit_registers u_registers core_reset_flag*]
set in_reset_sync [unit_registers u_apb_bridge u_core_reset_sync.stage1*]

# Bridge request into the register file's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_request -to $request_sync
set_false_path -hold -from $bridge_request -to $request_sync

# Command address, write flag and write data, held by the bridge from its setup
# phase until the acknowledge has closed the handshake, read by the core only
# after the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_command -to [get_clocks clk]
set_false_path -hold -from $bridge_command -to [get_clocks clk]

# Register file acknowledge into the bridge's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $register_acknowledge -to $acknowledge_sync
set_false_path -hold -from $register_acknowledge -to $acknowledge_sync

# Read data and error response, held by the register file from before its
# acknowledge until the next request, read by the bridge only after the
# synchronized acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from $register_response -to [get_clocks apb_pclk]
set_false_path -hold -from $register_response -to [get_clocks apb_pclk]

# Interrupt level into the bridge's two-flop synchronizer, whose last stage drives irq
set_max_delay $crossing_bound -ignore_clock_latency -from $register_irq -to $irq_sync
set_false_path -hold -from $register_irq -to $irq_sync

# Core-in-reset flag into the bridge's two-flop synchronizer; the flag stays set
# for longer than four APB periods
set_max_delay $crossing_bound -ignore_clock_latency -from $register_in_reset -to $in_reset_sync
set_false_path -hold -from $register_in_reset -to $in_reset_sync
