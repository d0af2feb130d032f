# Global route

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
set_dont_use $::env(DONT_USE)

# Signals on M2 to M7, clocks from M4; M8 and M9 carry only the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route. A route that keeps overflow is written all the same, so that the
# congestion report and the overflow check can judge it; the detailed route
# starts only from a route without overflow. Rounds end once two in a row
# gain next to nothing.
global_route -allow_congestion -verbose -early_end 1 \
    -congestion_report_file $out_dir/first_congestion.rpt

# Repair timing on the routed wires, then route again from the repaired
# placement, so that the final report and guides belong to it
estimate_parasitics -global_routing

# Read the constraints again, so that the port budgets' reference register
# is chosen on the routed wire estimates, as sign-off chooses it on its own
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5 > $out_dir/before_repair.rpt
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50 -digits 1 > $out_dir/setup_ends_before_repair.rpt
source flow/reports.tcl
report_hold_ends $out_dir/hold_before_repair $::env(HOLD_MARGIN) 100
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -allow_congestion -verbose -early_end 1 \
    -congestion_report_file $out_dir/congestion.rpt \
    -guide_file $out_dir/route.guide

# Report timing, limits and area
estimate_parasitics -global_routing
report_hold_ends $out_dir/hold_after_repair $::env(HOLD_MARGIN) 100
set report $out_dir/global_route.rpt
set handle [open $report w]
puts $handle "Global route of $design"
close $handle
report_corners $report
puts [exec cat $report]
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50 -digits 1 > $out_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $out_dir/hold.rpt

# Write each gcell's capacity and usage by layer for the congestion map
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set handle [open $out_dir/gcell_usage.txt w]
puts $handle "gcells $columns $rows [$block dbuToMicrons [lindex [$grid getGridX] 1]] [$block dbuToMicrons [lindex [$grid getGridY] 1]]"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
        continue
    }
    puts $handle "layer [$layer getName] [$layer getDirection]"
    for {set row 0} {$row < $rows} {incr row} {
        set line {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend line "[expr {int([$grid getCapacity $layer $column $row])}]/[expr {int([$grid getUsage $layer $column $row])}]"
        }
        puts $handle $line
    }
}
close $handle

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
