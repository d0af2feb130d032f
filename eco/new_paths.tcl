# Timing of the ECO's new paths in one mode at one corner

read_db $::env(IN)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]

# Find the ends of the new logic: the data inputs of the registers that the
# change added or fed anew, and the scan hops into and out of the new flops
set ends {}
foreach name $::env(ECO_REGISTERS) {
    set found {}
    foreach inst [$block getInsts] {
        if {[lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "new_paths: register $name matches [llength $found] cells"
    }
    set inst [lindex $found 0]
    lappend ends [$inst findITerm D]
    if {$name in $::env(ECO_NEW_REGISTERS)} {
        lappend ends [$inst findITerm SI]
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend ends $load
            }
        }
    }
}
set pins [lmap iterm [lsort -unique $ends] {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

set mode [file rootname [file tail $::env(MODE_SDC)]]
set handle [open $::env(REPORT) a]
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $paths]} {
        error "new_paths: no timed path ends at the new logic in $mode at $::env(CORNER)"
    }
    set path [lindex $paths 0]
    set line [format "%-6s %-3s %-5s %7.1f ps  %s to %s" $mode $::env(CORNER) [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "new_paths: $line"
    puts $handle $line
}
close $handle
report_checks -path_delay max -to $pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(OUT)/new_paths_${mode}_$::env(CORNER).rpt
report_checks -path_delay min -to $pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
    >> $::env(OUT)/new_paths_${mode}_$::env(CORNER).rpt
