# Detailed route

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route only a design that nearly meets timing on its global routes, since
# the detailed route takes most of the flow's time
estimate_parasitics -global_routing
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "detail_route: slack at global route %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT) || $hold_slack < -$::env(ROUTE_HOLD_LIMIT)} {
    error "detail_route: timing is missed by more than $::env(ROUTE_SETUP_LIMIT) ps setup or $::env(ROUTE_HOLD_LIMIT) ps hold"
}

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1

# Count what the router left
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set handle [open $out_dir/drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $handle
}
set handle [open $out_dir/detail_route.rpt w]
puts $handle "Detailed route of $design\n"
puts $handle "router violations $violations"
close $handle
puts "detail_route: $violations violations left"

# Write the routed database
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
