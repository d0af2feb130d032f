# Hold ends of a stage database

set out_dir $::env(OUT)

read_db $::env(IN)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract routed wires; estimate placed ones. Either comes before the
# constraints, whose port budgets take the clock arrivals of that moment.
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source flow/reports.tcl
report_hold_ends $out_dir/$::env(LABEL) $::env(HOLD_MARGIN) 100

# Whole paths of named ends at each corner, to set beside sign-off's reports
if {[info exists ::env(HOLD_PATHS)]} {
    foreach corner {slow fast} {
        foreach pin $::env(HOLD_PATHS) {
            report_checks -path_delay min -scenes $corner -to [get_pins $pin] -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4 >> $out_dir/$::env(LABEL)_paths_$corner.rpt
        }
    }
}
