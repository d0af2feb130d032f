# ECO 1: overflow event flag, its interrupt enable and the design revision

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix eco1_
set report [open $out_dir/eco1.rpt w]
puts $report "ECO 1 on $::env(IN)\n"

# Cones of the changed registers, from the synthesized patched RTL
source $::env(CONES)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find a register of the layout by its name before the cell suffix
proc find_register {block name} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set base [lindex [split $name "\$"] 0]
    set found {}
    foreach candidate [$block getInsts] {
        if {[lindex [split [$candidate getName] "\$"] 0] eq $base && [regexp {^SDF} [[$candidate getMaster] getName]]} {
            lappend found $candidate
        }
    }
    if {[llength $found] > 1} {
        error "eco1: register $base matches [llength $found] cells"
    }
    return [lindex $found 0]
}

# Trace a clock pin up through repeaters to the first clock gate or port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return [list gate [$inst getName]]
        }
        if {![is_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Note each cell's master and place and each net's pins, to find what the
# change touched
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
}
set flops_before {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops_before $inst
    }
}

global_route -start_incremental

# Create the new registers as scan flops under the names that synthesis gave
# them, and note the changed registers whose old input logic is freed
set new_registers {}
set changed_registers {}
set freed {}
foreach entry $cone_registers {
    lassign $entry name master pins source
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} $master -> size]} {
        error "eco1: register $name is $master, which has no scan twin here"
    }
    set inst [find_register $block $name]
    if {$inst eq ""} {
        set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_L] $name]
        lappend new_registers [list $inst [list {*}$source]]
    } else {
        set d_pin [$inst findITerm D]
        lappend freed [$d_pin getNet]
        $d_pin disconnect
        lappend changed_registers $inst
    }
    dict set register_of $name $inst
}
puts $report "new registers: [join [lmap entry $new_registers {[lindex $entry 0] getName}] {, }]"
puts $report "changed registers: [join [lmap inst $changed_registers {$inst getName}] {, }]"

# Map the cone's leaves to the nets of the layout's registers and macros
set layout_net [dict create]
foreach leaf $cone_leaves {
    lassign $leaf net kind owner pin
    if {$kind eq "register"} {
        if {[dict exists $register_of $owner]} {
            set inst [dict get $register_of $owner]
        } else {
            set inst [find_register $block $owner]
        }
    } elseif {$kind eq "macro"} {
        set inst [$block findInst $owner]
    } else {
        error "eco1: the cone reaches the port $owner, which the change does not expect"
    }
    if {$inst eq "" || $inst eq "NULL"} {
        error "eco1: no cell $owner in the layout for the leaf $net"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "$prefix$net"]
    }
    dict set layout_net $net [$iterm getNet]
}

proc net_for {name} {
    global block prefix layout_net
    if {![dict exists $layout_net $name]} {
        set net [$block findNet "$prefix$name"]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$prefix$name"]
        }
        dict set layout_net $name $net
    }
    return [dict get $layout_net $name]
}

# Copy the cone cells under the prefix and connect them
set new_cells {}
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix$name"]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [net_for $net]
    }
    lappend new_cells $inst
}
foreach entry $cone_registers {
    lassign $entry name master pins
    set inst [dict get $register_of $name]
    [$inst findITerm D] connect [net_for [dict get $pins D]]
    if {$inst in [lmap entry $new_registers {lindex $entry 0}]} {
        [$inst findITerm QN] connect [net_for [dict get $pins QN]]
    }
}
puts $report "cone cells copied: [llength $new_cells]"

# Remove the old input logic that now drives nothing
set removed {}
while {[llength $freed]} {
    set next {}
    foreach net [lsort -unique $freed] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp {^(SDF|ICG|TAP|FILL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
    set freed $next
}
puts $report "old cells removed, which drove nothing any more: [llength $removed]"
foreach name [lsort $removed] {
    puts $report "    $name"
}

# Clock each new register from the leaf of the nearest flop on the same
# clock source, and take scan_en from that flop's enable net. Each register
# sits at first at the mean place of the flops its input cone reads.
set sources [dict create]
foreach flop $flops_before {
    dict set sources [$flop getName] [clock_source [$flop findITerm CLK]]
}
foreach entry $new_registers {
    lassign $entry inst source
    set xs {}
    set ys {}
    foreach leaf $cone_leaves {
        lassign $leaf net kind owner
        if {$kind eq "register" && [$block findInst $owner] ne "NULL" && [[$block findInst $owner] getPlacementStatus] ne "NONE"} {
            lassign [centre [$block findInst $owner]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set place [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set nearest ""
    foreach flop $flops_before {
        if {[dict get $sources [$flop getName]] ne $source} {
            continue
        }
        set gap [distance $place [centre $flop]]
        if {$nearest eq "" || $gap < $best} {
            set nearest $flop
            set best $gap
        }
    }
    if {$nearest eq ""} {
        error "eco1: no flop of the layout is clocked from $source"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    lassign [centre $nearest] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $report "[$inst getName]: clock leaf [[[$inst findITerm CLK] getNet] getName] of $source, beside [$nearest getName]"
}

# Stitch each new register into the chain that passes nearest, between two
# flops of its clock source. The hop into a synchronizer's second stage is
# never split, so no chain gains a flop between the two stages.
proc chain_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set chain_successors {}
foreach entry $new_registers {
    lassign $entry inst source
    set place [centre $inst]
    set best ""
    foreach flop $flops_before {
        if {[dict get $sources [$flop getName]] ne $source || [string match {*.stage2*} [$flop getName]]} {
            continue
        }
        set previous [chain_driver [[$flop findITerm SI] getNet]]
        if {$previous eq "" || [dict get $sources [$previous getName]] ne $source} {
            continue
        }
        set cost [expr {[distance [centre $previous] $place] + [distance $place [centre $flop]] - [distance [centre $previous] [centre $flop]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $flop
            set best_cost $cost
            set best_previous $previous
        }
    }
    if {$best eq ""} {
        error "eco1: no chain hop between flops of $source for [$inst getName]"
    }
    set si [$best findITerm SI]
    set hop [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $hop
    $si connect [[$inst findITerm QN] getNet]
    lappend chain_successors $best
    puts $report [format "%s: stitched between %s and %s, %.1f um more chain wire" [$inst getName] \
        [$best_previous getName] [$best getName] [expr {double($best_cost) / [$block getDbUnitsPerMicron]}]]
}

# Place each copied cell at the mean place of the cells it connects to, the
# new ones included, over a few rounds
set movable [concat $new_cells [lmap entry $new_registers {lindex $entry 0}]]
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lassign [centre $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $movable {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                    lassign [centre $cell] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the new cells alone, with every other cell locked. The fillers
# come out first and fill the rows again at the end; where no new cell lands
# they return under the same names and in the same places.
remove_fillers
proc lock_old_cells {} {
    global block before
    foreach inst [$block getInsts] {
        if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_old_cells {} {
    global block
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}
lock_old_cells
detailed_placement
unlock_old_cells
check_placement -verbose

# Note each net's pins, and route again the nets whose pins changed since
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
    }
    return $pins
}

proc route_changed {pins_before label} {
    global block out_dir
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend touched $name
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $out_dir/${label}_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
    set violations 0
    if {[file exists $out_dir/${label}_drc.rpt]} {
        set handle [open $out_dir/${label}_drc.rpt]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $handle
    }
    return [list $touched $violations]
}

# Route the nets of the change
set start_pins [dict create]
dict for {name pins} [array get pins_before] {
    dict set start_pins $name $pins
}
lassign [route_changed $start_pins change] touched violations
puts $report "change routed: [llength $touched] nets, router violations $violations"

# Repair the new paths on extracted wires, with new cells only: every old
# cell is dont_touch and the clock nets keep their tree. The old paths met
# the stage's margins before the change.
extract_parasitics -for_timing -ext_model_file $rules
set routed_pins [net_pins]
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
puts $report "repair of the new paths: $repair_cells cells"
if {$repair_cells} {
    lock_old_cells
    detailed_placement
    unlock_old_cells
    check_placement -verbose
}
lassign [route_changed $routed_pins repair] repaired violations
puts $report "repair routed: [llength $repaired] nets, router violations $violations"
set touched [lsort -unique [concat $touched $repaired]]

# Fill the rows again and join the new cells' supply pins
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Count what changed against the start
set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $name
    } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set gone {}
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend gone $name
    }
}
set fill_pattern {^FILLER}
set added_logic [lsearch -all -inline -not -regexp $added $fill_pattern]
set gone_logic [lsearch -all -inline -not -regexp $gone $fill_pattern]
puts $report [format "cells added %d (%d fillers), removed %d (%d fillers), moved or resized %d; nets routed again %d; router violations %d" \
    [llength $added] [expr {[llength $added] - [llength $added_logic]}] [llength $gone] [expr {[llength $gone] - [llength $gone_logic]}] \
    [llength $moved] [llength $touched] $violations]
puts $report "\nadded cells other than fillers:"
foreach name [lsort $added_logic] {
    puts $report "    $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "\nfillers taken out:"
foreach name [lsort [lsearch -all -inline -regexp $gone $fill_pattern]] {
    puts $report "    $name"
}
puts $report "\nfillers added:"
foreach name [lsort [lsearch -all -inline -regexp $added $fill_pattern]] {
    puts $report "    $name"
}
puts $report "\nmoved or resized:"
foreach name [lsort $moved] {
    puts $report "    $name"
}

# Trace every chain and write the chain file of the ECO layout
proc chain_loads {net flops {inversions 0} {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inversions]
        }
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
            lappend found [list [$inst getName] $inversions]
        } elseif {[is_repeater $inst] && $depth < 16} {
            set invert [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $flops [expr {$inversions + $invert}] [expr {$depth + 1}]]
        }
    }
    return $found
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set records {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set names {}
    while {1} {
        set found [chain_loads $net $flops]
        if {[llength $found] != 1} {
            error "eco1: chain $chain reaches [llength $found] SI pins or scan ports from [$net getName]"
        }
        lassign [lindex $found 0] name extra
        incr inversions $extra
        if {![dict exists $flops $name]} {
            break
        }
        lappend names $name
        incr inversions
        set net [[[dict get $flops $name] findITerm QN] getNet]
        if {[llength $names] > [dict size $flops]} {
            error "eco1: chain $chain loops"
        }
    }
    if {$name ne "scan_out\[$chain\]"} {
        error "eco1: chain $chain ends at $name"
    }
    if {[string match {*.stage1*} [lindex $names end]]} {
        error "eco1: chain $chain ends on the synchronizer stage [lindex $names end]"
    }
    incr chained [llength $names]
    set clock [expr {$chain == 15 ? "apb_pclk" : "clk"}]
    set inverting [expr {$inversions % 2 ? "true" : "false"}]
    puts $report [format "chain %2d  %-8s  %5d flops  inverting %s" $chain $clock [llength $names] $inverting]
    lappend records [format "    {\"chain\": %d, \"clock\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inverting\": %s,\n     \"flops\": \[%s\]}" \
        $chain [quoted $clock] [quoted "scan_in\[$chain\]"] [quoted "scan_out\[$chain\]"] [llength $names] $inverting \
        [join [lmap name $names {quoted $name}] ", "]]
}
if {$chained != [dict size $flops]} {
    error "eco1: the chains hold $chained of [dict size $flops] flops"
}
set handle [open $out_dir/chains.json w]
puts $handle "{\"generated_by\": \"eco/eco1.tcl\", \"design\": [quoted $design],\n \"chains\": \[\n[join $records ",\n"]\n \]}"
close $handle

# Time the new paths on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $rules
set new_pins {}
foreach name [concat [lmap entry $new_registers {[lindex $entry 0] getName}] [lmap inst [concat $changed_registers $chain_successors] {$inst getName}]] {
    lappend new_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
}
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst [sta::worst_slack -$delay -scene $corner]
        set paths [find_timing_paths -path_delay $delay -scenes $corner -to [concat {*}$new_pins] -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report [format "%-5s %-5s worst slack of the design %7.1f ps, into the changed registers %s ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $slack]
    }
}
report_checks -path_delay max -scenes slow -to [concat {*}$new_pins] -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/new_setup.rpt
report_checks -path_delay min -scenes fast -to [concat {*}$new_pins] -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/new_hold.rpt
close $report
puts [exec cat $out_dir/eco1.rpt]

# Write the database, the DEF and the netlist
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $::env(FILL_CELLS)] $out_dir/$design.v
