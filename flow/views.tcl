# Hand-off views

set design $::env(DESIGN)
set out_dir $::env(OUT)
set view $::env(VIEW)

read_db $::env(IN)
set ::clock_tree_built 1

if {$view eq "abstract"} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }

    # Abstract and scan netlist
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $::env(FILL_CELLS)] $out_dir/$design.v

    # Constraints of each mode, written flat for the built tree. The wires
    # are extracted first, since the port budgets count from the registers'
    # mean clock arrival.
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {func shift} {
        write_sdc -mode $mode $out_dir/${design}_$mode.sdc
    }

    # The timing views count the port drivers into every arc unless the
    # driving cells are taken out of the constraints they are made from.
    set source [open $out_dir/${design}_func.sdc]
    set target [open $out_dir/model_func.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell *" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
} else {
    # One corner alone in the session, so that no other corner's delays leak
    # into the view
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_sdc $out_dir/model_func.sdc
    set_propagated_clock [all_clocks]

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/${design}_$view.spef
    read_spef $out_dir/${design}_$view.spef

    report_checks -path_delay min_max -format end -group_path_count 5 > $out_dir/${design}_$view.rpt
    write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
}
