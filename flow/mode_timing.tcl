# Timing of one mode at one corner

read_db $::env(IN)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time the extracted wires, one mode and one corner in the session as at
# sign-off, since a second mode's scenes mix the corners' clock latencies.
# Extract before the constraints are read, because the port budgets take
# their reference register from the clock arrivals at that moment.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set line [format "%-8s %-7s %-6s setup %7.1f ps  hold %6.1f ps  slew %d  capacitance %d  fanout %d" \
    $::env(LABEL) [file rootname [file tail $::env(MODE_SDC)]] $::env(CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "mode_timing: $line"
set handle [open $::env(REPORT) a]
puts $handle $line
close $handle
