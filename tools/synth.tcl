# Synthesis

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read libraries, SRAM views last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

# Read design, with the defines of the configuration
foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $design {*}$::env(RTL_FILES)
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Keep every register of the RTL under its own name and polarity, so that
# sign-off can pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the instances that the flow reconnects in metal, unused cells included
if {$::env(SYNTH_DONT_TOUCH) ne ""} {
    set_dont_touch $::env(SYNTH_DONT_TOUCH)
}

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$design.v
