# Placement

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc constraints/func.sdc

# Wire values; the platform leaves M8 and M9 without any
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# Constraints must reach every endpoint
check_setup -verbose > $out_dir/check_setup.rpt
if {[file size $out_dir/check_setup.rpt] > 0} {
    puts [read [open $out_dir/check_setup.rpt]]
    error "place: check_setup has findings"
}

# Global placement, timing and routing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fan-out; scan_en is held by case analysis but still
# needs its buffer tree
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Supply pins of every cell, repair buffers included, on their nets
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "place: $open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/$net.grid.rpt
}

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50 -digits 1 > $out_dir/setup_ends.rpt
report_wns -digits 1 > $out_dir/summary.rpt
report_tns -digits 1 >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
puts [read [open $out_dir/summary.rpt]]

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/$design.v
