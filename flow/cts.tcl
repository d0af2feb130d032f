# Clock tree

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)

# Slow and fast corners; the SRAM views serve both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um. The trunks run on M5, which
# has 19, so the tree is not overbuilt for a resistance it will not see.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# Take the SRAM clock gates off the tree. The tree builder would put them on a
# tree of their own, clocked well ahead of the registers that the macros talk
# to, which costs hold buffers at every SRAM input.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "cts: the clock pin of [$inst getName] is driven by [$gate getName], not by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates [list $iterm $gate [$gate_clock getNet]]
        $gate_clock disconnect
    }
}
puts "cts: [llength $sram_gates] SRAM clock gates held off the tree"

# Build the tree from LVT buffers
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW)

# Keep repair off the spare flops, now that they are sinks of the tree
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_flop_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops held dont_touch"

# Hang each SRAM's gate on the register tree. The gate takes the input net of
# a buffer SRAM_GATE_LEVELS levels above the register leaf nearest to the
# macro's clock pin, so that the macro is clocked ahead of its registers.
proc register_leaves {net {depth 0}} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && $depth < 32} {
            lappend leaves {*}[register_leaves [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[regexp {^SDFH} $master]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend leaves $net
    }
    return $leaves
}

foreach entry $sram_gates {
    lassign $entry iterm gate root
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best ""
    set best_distance -1
    foreach net [register_leaves $root] {
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            lassign [$candidate getAvgXY] -> x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [$candidate getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf under [$root getName] for [[$iterm getInst] getName]"
    }
    set anchor $best
    set tap_net [[$best findITerm A] getNet]
    for {set level 0} {$level < $::env(SRAM_GATE_LEVELS)} {incr level} {
        set driver [$tap_net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set anchor [$driver getInst]
        set tap_net [[$anchor findITerm A] getNet]
    }
    replace_cell [$gate getName] $::env(SRAM_CLOCK_GATE)
    [$gate findITerm CLK] connect $tap_net

    # Place the gate beside the buffer whose input it shares, so that the
    # gate drives the wire to the macro. At the macro, that wire loaded the
    # tapped net and slowed the registers hanging from it.
    lassign [$anchor getLocation] anchor_x anchor_y
    $gate setLocation $anchor_x $anchor_y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s gated by %s on %s, above %s %.1f um away" [[$iterm getInst] getName] \
        [$gate getName] [$tap_net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Check that each macro's clock passes its own gate and no other, so that
# no other gate's enable can stop the macro
foreach entry $sram_gates {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    set gates 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            incr gates
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^BUF} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            error "cts: the clock of [[$iterm getInst] getName] passes [[$driver getInst] getName] ([$master getName])"
        }
    }
    if {$gates != 1 || [llength [$net getBTerms]] != 1} {
        error "cts: the clock of [[$iterm getInst] getName] passes $gates clock gates from [$net getName]"
    }
}
detailed_placement

# Read the constraints again on placement estimates, so that port budgets
# count from the mean clock arrival of the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup at both corners. Hold waits for the global route: on
# placement estimates the SRAM gates' wires to their macros are priced as
# signal wires (47 against 20 ps routed at FF), and repair here padded
# every macro input for a clock that came about 23 ps earlier once routed.
report_checks -path_delay min_max -format end -group_path_count 5 > $out_dir/before_repair.rpt
source flow/reports.tcl
report_hold_ends $out_dir/hold_before_repair $::env(HOLD_MARGIN) 100
repair_timing -setup
detailed_placement
check_placement -verbose

# Report the tree and the timing
estimate_parasitics -placement
report_cts -out_file $out_dir/cts_structure.rpt
report_hold_ends $out_dir/hold_after_repair $::env(HOLD_MARGIN) 100
set report $out_dir/cts.rpt
set handle [open $report w]
puts $handle "Clock tree of $design\n"
puts $handle [exec cat $out_dir/cts_structure.rpt]
close $handle
report_corners $report
puts [exec cat $report]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $out_dir/hold.rpt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
