# Scan chain stitching

set design $::env(DESIGN)
set out_dir $::env(OUT)
set clock_chains 15
set apb_chain 15

read_db $::env(IN)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains [dict create clk {} apb_pclk {}]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "stitch: [$inst getName] is clocked from '$port', not clk or apb_pclk"
    }
    dict lappend domains $port [$inst getName]
    dict set flops [$inst getName] $inst
}
puts "stitch: [llength [dict get $domains clk]] clk flops, [llength [dict get $domains apb_pclk]] apb_pclk flops"

# Pair each synchronizer's first stage with its second. The first stage's
# output then feeds the second stage and nothing else, in shift as in
# functional mode, and no chain can end on it.
set partner [dict create]
dict for {name inst} $flops {
    if {![regexp {^(.+)\.stage1((\[[0-9]+\])?\$.*)$} $name -> prefix rest]} {
        continue
    }
    set second "$prefix.stage2$rest"
    if {![dict exists $flops $second]} {
        error "stitch: synchronizer flop $name has no second stage $second"
    }
    set reached 0
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 3 && !$reached} {incr level} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isOutputSignal]} {
                    continue
                }
                if {[$load_inst getName] eq $second && [[$load getMTerm] getName] eq "D"} {
                    set reached 1
                } elseif {![dict exists $flops [$load_inst getName]]} {
                    foreach output [$load_inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {!$reached} {
        error "stitch: $name does not reach the D pin of $second"
    }
    dict set partner $name $second
}
puts "stitch: [dict size $partner] synchronizer stages paired"

# Build the units that a chain takes whole: a flop, or a synchronizer pair
proc units_of {names partner flops} {
    set seconds [dict values $partner]
    set units {}
    foreach name $names {
        if {$name in $seconds} {
            continue
        }
        set inst [dict get $flops $name]
        lassign [centre $inst] x y
        set gate [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $partner $name]} {
            lappend units [list $x $y [list $name [dict get $partner $name]] $gate]
        } else {
            lappend units [list $x $y [list $name] $gate]
        }
    }
    return $units
}

# Order a group of units as a U: north along its west half, south along its
# east half, in a serpentine over bands of two rows, so that both ends lie at
# the south edge, where the scan pins are
proc u_order {units band} {
    set units [lsort -integer -index 0 $units]
    set half [expr {([llength $units] + 1) / 2}]
    set west [lrange $units 0 [expr {$half - 1}]]
    set east [lrange $units $half end]
    set keyed {}
    foreach unit $west {
        lassign $unit x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    set keyed {}
    foreach unit $east {
        lassign $unit x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $unit]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    set names {}
    foreach unit $order {
        lappend names {*}[lindex $unit 2]
    }
    return $names
}

# Order a strip gate by gate, each gate's flops as a U. Hold repair added
# about 2,000 buffers on shift paths between flops behind different clock
# gates, whose subtrees arrive some 20 ps apart; within one gate they
# arrive together.
proc gate_order {units band} {
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    set names {}
    foreach gate [lsort [dict keys $groups]] {
        lappend names {*}[u_order [dict get $groups $gate] $band]
    }
    return $names
}

proc pin_x {block name} {
    return [lindex [[$block findBTerm $name] getFirstPinLocation] 1]
}

# Cut the clk flops into strips of equal count from west to east. A pair
# that would overrun a strip swaps places with the next single flop.
set band [expr {2 * $row_height}]
set units [lsort -integer -index 0 [units_of [dict get $domains clk] $partner $flops]]
set total [llength [dict get $domains clk]]
set strips {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set target [expr {($total * ($chain + 1)) / $clock_chains - ($total * $chain) / $clock_chains}]
    set strip {}
    set count 0
    while {$count < $target} {
        if {![llength $units]} {
            error "stitch: ran out of flops filling strip $chain"
        }
        set pick 0
        if {$count + [llength [lindex $units 0 2]] > $target} {
            set pick -1
            for {set i 1} {$i < [llength $units]} {incr i} {
                if {[llength [lindex $units $i 2]] == 1} {
                    set pick $i
                    break
                }
            }
            if {$pick < 0} {
                error "stitch: no single flop left to balance strip $chain"
            }
        }
        set unit [lindex $units $pick]
        set units [lreplace $units $pick $pick]
        lappend strip $unit
        incr count [llength [lindex $unit 2]]
    }
    lappend strips [gate_order $strip $band]
}

# Give the strips to the chains in the west-to-east order of their pins
set by_pins {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set x [expr {([pin_x $block "scan_in\[$chain\]"] + [pin_x $block "scan_out\[$chain\]"]) / 2}]
    lappend by_pins [list $chain $x]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $by_pins] strip $strips {
    dict set chains [lindex $entry 0] $strip
}
dict set chains $apb_chain [gate_order [units_of [dict get $domains apb_pclk] $partner $flops] $band]

# Connect the chains: scan_in to the first SI, each QN to the next SI, and
# the last QN to scan_out through the port's own buffer
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set freed {}
dict for {chain names} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach name $names {
        set inst [dict get $flops $name]
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
            lappend freed $old
            $si disconnect
        }
        $si connect $net

        # A spare flop's output is open until it joins its chain
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_chain"]
        }
        set net [$qn getNet]
    }

    set out_net [$out_port getNet]
    if {[llength [$out_net getBTerms]] > 1} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $out_net
    }
    set driver [driver_of $out_net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend freed [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            if {[regexp {^TIE} [[$tie getMaster] getName]] && [[$tie findITerm [[$driver getMTerm] getName]] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        lassign [$out_port getFirstPinLocation] -> x y
        $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
    }
}

# Remove the tie cells, buffers and inverters that drove SI and scan_out and
# now drive nothing
set removed 0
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
            set master [[$inst getMaster] getName]
            if {![regexp {^(TIE|BUF|INV)} $master]} {
                error "stitch: [$inst getName] ($master) would be left driving nothing"
            }
            if {[regexp {^(BUF|INV)} $master]} {
                lappend next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set freed $next
}
puts "stitch: removed $removed tie cells and buffers"

# Put a buffer on every port, the scan ports included, then buffer long
# chain nets and scan_en, and legalize
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Trace every chain in the database and count its inversions. A net leads
# through buffers and inverters to SI pins and scan ports.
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
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI" && [dict exists $flops [$inst getName]]} {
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

set records {}
set report [open $out_dir/chains.rpt w]
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set traced {}
    set wire 0
    set last ""
    while {1} {
        set found [chain_loads $net $flops]
        if {[llength $found] != 1} {
            error "stitch: chain $chain reaches [llength $found] SI pins or scan ports from [$net getName]"
        }
        lassign [lindex $found 0] name extra
        incr inversions $extra
        if {![dict exists $flops $name]} {
            break
        }
        set inst [dict get $flops $name]
        if {$last ne ""} {
            lassign [centre $last] x0 y0
            lassign [centre $inst] x1 y1
            incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set last $inst
        lappend traced $name
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {$traced ne $names || $name ne "scan_out\[$chain\]"} {
        error "stitch: chain $chain traces to [llength $traced] flops and $name, not as stitched"
    }
    if {[dict exists $partner [lindex $names end]]} {
        error "stitch: chain $chain ends on the synchronizer stage [lindex $names end]"
    }
    set clock [expr {$chain == $apb_chain ? "apb_pclk" : "clk"}]
    set inverting [expr {$inversions % 2 ? "true" : "false"}]
    puts $report [format "chain %2d  %-8s  %5d flops  inverting %-5s  %8.1f um between flops" \
        $chain $clock [llength $names] $inverting [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
    lappend records [format "    {\"chain\": %d, \"clock\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inverting\": %s,\n     \"flops\": \[%s\]}" \
        $chain [quoted $clock] [quoted "scan_in\[$chain\]"] [quoted "scan_out\[$chain\]"] [llength $names] $inverting \
        [join [lmap name $names {quoted [string map {\\ ""} $name]}] ", "]]
}
close $report
puts [exec cat $out_dir/chains.rpt]

# Write the chain file for the shift simulation
set handle [open $out_dir/chains.json w]
puts $handle "{\"generated_by\": \"flow/stitch.tcl\", \"design\": [quoted $design],\n \"chains\": \[\n[join $records ",\n"]\n \]}"
close $handle

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/$design.v
