# Post-route ECO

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
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extract the routed wires before the constraints are read. The port budgets
# take their reference register from the clock arrivals at that moment, and
# on unextracted wires it lay 13 ps from the mean at FF.
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Count what lies below the stage's margins
proc judge {label} {
    global setup_margin hold_margin out_dir
    set setup_ends 0
    set hold_ends 0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
            incr setup_ends
        }
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
            incr hold_ends
        }
    }
    set line [format "%-7s setup %7.1f ps at SS, %7.1f ps at FF, %5d ends under %s ps | hold %6.1f ps at SS, %6.1f ps at FF, %5d ends under %s ps | slew %d, capacitance %d, fanout %d" \
        $label [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast] $setup_ends $setup_margin \
        [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] $hold_ends $hold_margin \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts "eco: $line"
    set handle [open $out_dir/eco.rpt a]
    puts $handle $line
    close $handle
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $out_dir/${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $out_dir/${label}_hold.rpt
    return [expr {$setup_ends + $hold_ends + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

set handle [open $out_dir/eco.rpt w]
puts $handle "ECO of $design on extracted wires, flow constraints with both modes' paths, margins $setup_margin ps setup and $hold_margin ps hold\n"
close $handle

# Judge the routed wires
set faults [judge before]
if {$faults == 0} {
    puts "eco: nothing under the margins, the routed database passes unchanged"
    set handle [open $out_dir/eco.rpt a]
    puts $handle "nothing under the margins, the routed database passes unchanged"
    close $handle
    write_db $out_dir/$design.odb
    write_def $out_dir/$design.def
    exit
}

# Note each cell's master and place, and each net's pin count, so that the
# nets that the repair touches can be found afterwards
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins([$net getName]) [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

global_route -start_incremental

# Repair limits first, then setup by sizing alone, then with buffers where
# sizing left ends under the margin, and hold last
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -sequence {size swap vt_swap} -verbose
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize only the new and resized cells; the others stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement

# Unlock only what was locked here; the spare cells stay locked
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![info exists pins($name)] || $pins($name) != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1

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
set handle [open $out_dir/eco.rpt a]
puts $handle [format "changed %d cells, routed %d nets again, router violations %d" [llength $changed] [dict size $touched] $violations]
close $handle
puts "eco: $violations router violations left"

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Extract the new wires and judge again
extract_parasitics -for_timing -ext_model_file $rules
judge after
puts [exec cat $out_dir/eco.rpt]
