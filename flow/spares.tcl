# Spare cells and revision ties

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc constraints/func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Choose the sites a spread short of the distance, since legalization moves
# a cluster's cells up to the spread away from their site
set distance [expr {round(($::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)) * $dbu)}]
set grid [expr {round($::env(SPARE_GRID) * $dbu)}]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set max_density $::env(SPARE_MAX_DENSITY)
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area_um2 {box dbu} {
    return [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# Collect the registers, the macros and the standard cells
set registers {}
set register_names {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
    } elseif {[regexp {^SDFH} [$master getName]]} {
        lappend registers [centre $inst]
        lappend register_names [$inst getName]
    }
    if {![$master isBlock]} {
        lappend cells $inst
    }
}
puts "spares: [llength $registers] registers, [llength $macros] macros"

# Measure the free row area and the cell area of each bin
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set lines [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]
array set free {}
array set used {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
        set column [expr {($x - $x0) / $bin}]
        set next [expr {min([$box xMax], $x0 + ($column + 1) * $bin)}]
        set key $column,[expr {([$box yMin] - $y0) / $bin}]
        set free($key) [expr {[info exists free($key)] ? $free($key) + ($next - $x) * [$box getDY] : ($next - $x) * [$box getDY]}]
    }
}
foreach inst $cells {
    lassign [centre $inst] x y
    set key [expr {($x - $x0) / $bin}],[expr {($y - $y0) / $bin}]
    set box [$inst getBBox]
    set used($key) [expr {[info exists used($key)] ? $used($key) + [$box getDX] * [$box getDY] : [$box getDX] * [$box getDY]}]
}

# Find the candidate sites: on a row, clear of every macro by the clearance,
# and in a bin with room left
proc on_row {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set candidates {}
set crowded 0
for {set y [expr {$y0 + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
    for {set x [expr {$x0 + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
        set blocked 0
        foreach box $macros {
            if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
                && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
                set blocked 1
                break
            }
        }
        if {$blocked || ![on_row $block $x $y]} {
            continue
        }
        set key [expr {($x - $x0) / $bin}],[expr {($y - $y0) / $bin}]
        set density [expr {[info exists used($key)] ? double($used($key)) / $free($key) : 0.0}]
        if {$density > $max_density} {
            incr crowded
            continue
        }
        lappend candidates [list $x $y]
    }
}
puts "spares: [llength $candidates] candidate sites, $crowded in bins over [format %.2f $max_density] density"

# List the registers within reach of each candidate, Manhattan distance
set reach {}
foreach site $candidates {
    lassign $site x y
    set near {}
    set index 0
    foreach register $registers {
        lassign $register rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $distance} {
            lappend near $index
        }
        incr index
    }
    lappend reach $near
}

# Choose clusters greedily: each time the site that reaches the most
# registers not yet reached
array set reached {}
set clusters {}
set left [llength $registers]
while {$left > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach near $reach {
        set count 0
        foreach register $near {
            if {![info exists reached($register)]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        set names {}
        for {set index 0} {$index < [llength $registers] && [llength $names] < 5} {incr index} {
            if {![info exists reached($index)]} {
                lassign [lindex $registers $index] x y
                lappend names [format "%s (%.1f, %.1f)" [lindex $register_names $index] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        puts "spares: not reached: [join $names {, }]"
        error "spares: $left registers lie beyond [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)}] um of every candidate site"
    }
    foreach register [lindex $reach $best] {
        set reached($register) 1
    }
    incr left -$best_count
    lappend clusters [lindex $candidates $best]
}
puts "spares: [llength $clusters] clusters reach every register within [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)}] um of their sites"

# Order the clusters from south-west to north-east, for readable names
set clusters [lsort -integer -index 0 [lsort -integer -index 1 $clusters]]
set ordered {}
foreach site $clusters {
    lassign $site x y
    lappend ordered [list [expr {$y / (4 * $grid)}] $x $y]
}
set clusters {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {
    lappend clusters [lrange $entry 1 2]
}

# Find the ungated clock and the scan enable. The spare flops hang on the
# clock port's own net, so the tree builder makes them sinks of its tree.
set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
proc nearest_scan_net {block x y fallback} {
    set best $fallback
    set best_distance -1
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]] || [regexp {^spare_} [$inst getName]]} {
            continue
        }
        lassign [centre $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $d < $best_distance} {
            set best_distance $d
            set best [[$inst findITerm SE] getNet]
        }
    }
    return $best
}

# Lock every placed cell, so that legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Build each cluster at its site: inputs on the cluster's tie cells, outputs
# open, flops on the ungated clock and the nearest scan enable net
set spares {}
set number 0
foreach site $clusters {
    lassign $site x y
    set prefix [format "spare_%02d" $number]
    set high [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_HIGH)] ${prefix}_tie_high]
    set low [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_LOW)] ${prefix}_tie_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    lappend spares [list $high tie_high $number ""] [list $low tie_low $number ""]
    set enable_net [nearest_scan_net $block $x $y $scan_net]

    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] kind master_name count tie
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set tie_net [expr {$tie eq "high" ? $high_net : $low_net}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                    continue
                }
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$kind eq "flop" && $pin in {SE SI}} {
                    $iterm connect $enable_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend spares [list $inst $kind $number [$tie_net getName]]
        }
    }
    # Lay the cluster out as a block of three rows around its site, so that
    # legalization moves each cell only a little
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cursors [dict create -1 0 0 0 1 0]
    foreach entry $spares {
        set inst [lindex $entry 0]
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set line [lindex [lsort -stride 2 -index 1 -integer $cursors] 0]
        set offset [dict get $cursors $line]
        $inst setLocation [expr {$x - round(1.4 * $dbu) + $offset}] [expr {$y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        dict set cursors $line [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    incr number
}
puts "spares: [llength $spares] spare cells in $number clusters"

# Move the revision ties beside the register file's read data flops of
# PARAMETERS.REVISION
set read_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.response_data\\?\[1[6-9]\\?\]} [$inst getName]]} {
        lappend read_flops $inst
    }
}
if {[llength $read_flops] != 4} {
    error "spares: found [llength $read_flops] read data flops of the revision bits, not 4"
}
set sum_x 0
set sum_y 0
foreach inst $read_flops {
    lassign [centre $inst] fx fy
    incr sum_x $fx
    incr sum_y $fy
}
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.u_revision\.} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
        lappend ties $inst
    }
}
if {[llength $ties] != 8} {
    error "spares: found [llength $ties] revision tie cells, not 8"
}

# Legalize the new cells and the ties in the free sites nearest their places
detailed_placement
foreach inst $locked {
    if {[lsearch -exact $ties $inst] < 0} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Check that legalization kept every cluster within the spread of its site
set spread [expr {round($::env(SPARE_SPREAD) * $dbu)}]
set worst 0
foreach entry $spares {
    lassign $entry inst kind cluster
    lassign [lindex $clusters $cluster] x y
    lassign [centre $inst] cx cy
    set worst [expr {max($worst, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "spares: cells lie up to %.2f um from their sites" [expr {double($worst) / $dbu}]]
if {$worst > $spread} {
    error "spares: legalization moved a spare cell beyond $::env(SPARE_SPREAD) um of its site"
}

# Hold the spares and the ties where they are. Every stage after this one
# leaves LOCKED cells in place, and dont_touch keeps repair from sizing,
# removing or reusing them. The flops get dont_touch only after the clock
# tree, since the tree builder cannot take a dont_touch sink.
foreach entry $spares {
    lassign $entry inst kind
    $inst setPlacementStatus LOCKED
    if {$kind ne "flop"} {
        $inst setDoNotTouch 1
    }
}
foreach inst $ties {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
for {set index 0} {$index < $number} {incr index} {
    foreach suffix {high low} {
        [$block findNet [format "spare_%02d_%s" $index $suffix]] setDoNotTouch 1
    }
}

# Supply pins of the new cells
global_connect

# Write the spare cell table: instance, kind, cell, place, cluster, tie net,
# then the revision ties with the net that each drives
set handle [open $out_dir/spares.csv w]
puts $handle "instance,kind,cell,x_um,y_um,cluster,tie_net"
foreach entry $spares {
    lassign $entry inst kind cluster tie_net
    lassign [$inst getLocation] x y
    puts $handle [format "%s,%s,%s,%.3f,%.3f,%d,%s" [$inst getName] $kind [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster $tie_net]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] {
    lassign [$inst getLocation] x y
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
        }
    }
    puts $handle [format "%s,revision_tie,%s,%.3f,%.3f,,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
}
close $handle

# Report the cost: cells and area with and without the spares
set spare_area 0.0
foreach entry $spares {
    set spare_area [expr {$spare_area + [area_um2 [[lindex $entry 0] getBBox] $dbu]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox] $dbu]}]
    incr cell_count
}
set handle [open $out_dir/spares.rpt w]
puts $handle [format "clusters %d, spare cells %d, spare area %.1f um2" $number [llength $spares] $spare_area]
puts $handle [format "standard cells %d with spares, %d without" $cell_count [expr {$cell_count - [llength $spares]}]]
puts $handle [format "standard-cell area %.1f um2 with spares, %.1f without, spares %.2f%%" \
    $cell_area [expr {$cell_area - $spare_area}] [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]
close $handle
puts [read [open $out_dir/spares.rpt]]

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/$design.v
