# Floorplan

set design $::env(DESIGN)
set out_dir $::env(OUT)

# Read libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(IN)
link_design $design
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Sum the area that the scan step leaves, each plain flop as its SDFH twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_} [$master getName] -> size]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_L]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline at the aspect ratio with the core margin around it
set aspect $::env(DIE_ASPECT)
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set bank_master [$db findMaster fakeram7_128x64]
set bank_channel [expr {16 * $row_height}]

if {$::env(DIE_SIZE) ne ""} {
    # A frozen outline and core
    lassign $::env(DIE_SIZE) width height
    set die_width [expr {round($width * $dbu)}]
    set die_height [expr {round($height * $dbu)}]
    lassign $::env(CORE_SIZE) width height
    set sites [expr {round($width * $dbu / $site_width)}]
    set rows [expr {round($height * $dbu / $row_height)}]
    set core_height [expr {$rows * $row_height}]
} elseif {$::env(DIE_AREA) eq ""} {
    # Core from the starting utilization
    set utilization $::env(CORE_UTILIZATION)
    set core_target [expr {($cell_area + $macro_area) / $utilization * $dbu * $dbu}]
    set sum [expr {2.0 * $margin * ($aspect + 1)}]
    set die_height [expr {($sum + sqrt($sum * $sum - 4.0 * $aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect)}]

    # The tap bank column must fit between the core's south edge and the
    # keep-out, whose side grows with the outline. Where the outline is too
    # low for that, it grows, and the core takes the full height and keeps its
    # area, so that the room left over lies along the east edge. The channels
    # of 16 rows (4.32 um) are the first over 4 um that keep the next bank's
    # pins on the M4 tracks, and the column may start up to 7 rows above the
    # core's edge to put the first bank on track.
    set column_height [expr {4 * [$bank_master getHeight] + 3 * $bank_channel + 7 * $row_height}]
    set column_die_height [expr {($margin + $column_height) / (1.0 - $::env(KEEPOUT_SHARE))}]
    if {$column_die_height > $die_height} {
        puts [format "floorplan: the outline grows from %.3f to %.3f um high to hold the tap bank column" \
            [expr {$die_height / $dbu}] [expr {$column_die_height / $dbu}]]
        set die_height $column_die_height
    }

    set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {round($aspect * $die_height)}]
    set sites [expr {min(round($core_target / $core_height / $site_width), ($die_width - 2 * $margin) / $site_width)}]
} else {
    # The largest outline of whole rows and sites within the die area
    set die_area [expr {$::env(DIE_AREA) * $dbu * $dbu}]
    set rows [expr {int(floor((sqrt($die_area / $aspect) - 2 * $margin) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set sites [expr {int(floor(($aspect * $die_height - 2 * $margin) / $site_width))}]
    set die_width [expr {$sites * $site_width + 2 * $margin}]
    if {double($die_width) * $die_height > $die_area} {
        error "floorplan: the outline exceeds $::env(DIE_AREA) um2"
    }
}
set core_width [expr {$sites * $site_width}]

set um [expr {1.0 / $dbu}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
    -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
        [expr {($margin + $core_width) * $um}] [expr {($margin + $core_height) * $um}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep-out for the thermal sensor and process monitor, a share of the
# outline's height or a fixed size
if {$::env(KEEPOUT_SIZE) eq ""} {
    set keepout [expr {round($::env(KEEPOUT_SHARE) * $die_height)}]
} else {
    set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
}
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]

# Cut rows that reach east of a line within a band of heights
proc trim_rows {x_limit y_low y_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_limit} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set kept [expr {($x_limit - $x) / $step}]
        if {$kept > 0} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $kept $step
        }
    }
}

# A row whose rail lies on the keep-out's edge would lose that rail to the
# blockage, so the cut reaches half a row below it.
trim_rows $keepout_x [expr {$keepout_y - $row_height / 2}] $die_height
odb::dbBlockage_create $block $keepout_x $keepout_y $die_width $die_height
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keepout_x $keepout_y $die_width $die_height
}

# Macros and the channels between them
source flow/macros.tcl

# Taps and end caps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# Pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Stream pins face the capture band between the sample buffers
set band_low [expr {$capture_band_low * $um}]
set band_high [expr {$capture_band_high * $um}]
set west_pins [port_names {clk rst_n eq_*}]
set_io_pin_constraint -pin_names $west_pins -region left:${band_low}-${band_high}

# APB, interrupt and scan pins next to the bridge
lassign $::env(SOUTH_PIN_SPAN) south_start south_end
set south_low [expr {$south_start * $die_width * $um}]
set south_high [expr {$south_end * $die_width * $um}]
set south_pins [port_names {apb_* irq scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:${south_low}-${south_high}

set all_pins [llength [get_ports *]]
if {[llength $west_pins] + [llength $south_pins] != $all_pins} {
    error "floorplan: [expr {$all_pins - [llength $west_pins] - [llength $south_pins]}] ports have no edge"
}
place_pins -hor_layers {M4 M6} -ver_layers M5

# Report the outline
set core_area [expr {double($core_width) * $core_height / $dbu / $dbu}]
set lines [list \
    [format "die         %.3f x %.3f um, aspect %.4f, %.1f um2" [expr {$die_width * $um}] [expr {$die_height * $um}] \
        [expr {double($die_width) / $die_height}] [expr {double($die_width) * $die_height / $dbu / $dbu}]] \
    [format "core        %.3f x %.3f um, %.1f um2" [expr {$core_width * $um}] [expr {$core_height * $um}] $core_area] \
    [format "cells       %.1f um2 with scan flops" $cell_area] \
    [format "macros      %.1f um2" $macro_area] \
    [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "keep-out    %.3f um square from %.3f %.3f" [expr {$keepout * $um}] [expr {$keepout_x * $um}] [expr {$keepout_y * $um}]]]
set report [open $out_dir/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
