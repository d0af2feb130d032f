# Macro placement

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc snap {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# Put a macro's lower-left corner on the placement grid
proc put_macro {name x y orient} {
    upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height um um
    set inst [find_macro $name]
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x * $um}] [expr {$y * $um}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-22s %-5s at %9.3f %9.3f" $name $orient [expr {$x * $um}] [expr {$y * $um}]]
    return $inst
}

set sample_master [$db findMaster fakeram7_64x256]
set sample_width [$sample_master getWidth]
set sample_height [$sample_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# West column: the sample buffers at the south and north edges, pins east.
# R180 and MY put both read buses at the inner ends, next to the middle band.
put_macro u_sample_buffer_0 $core_x0 $core_y0 R180
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $sample_height}] $row_height]}]
put_macro u_sample_buffer_1 $core_x0 $north_y MY

# The capture band between them takes the stream pins
set capture_band_low [expr {$core_y0 + $sample_height + $halo}]
set capture_band_high [expr {$north_y - $halo}]

# Second column: the decision buffers abutted in the middle, backs to the
# capture band. The channel before them lets the innermost read pins of both
# sample buffers, which the stack faces, escape north and south.
set escape_channel [expr {round(8.1 * $dbu)}]
set decision_x [expr {$core_x0 + $sample_width + $escape_channel}]
set middle [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0) / 2}] $row_height]}]
put_macro u_decision_buffer_0 $decision_x [expr {$middle - $bank_height}] R180
put_macro u_decision_buffer_1 $decision_x $middle MY

# East column below the keep-out: the tap banks, pins west, 4 um apart. The
# top bank may touch the keep-out, which has no rows that a halo would guard.
set bank_x [expr {$core_x1 - $bank_width}]
set bank_pitch [expr {$bank_height + $bank_channel}]
if {$core_y0 + $column_height > $keepout_y} {
    error [format "macros: the tap bank column is %.2f um tall, and the outline leaves %.2f um below the keep-out" \
        [expr {$column_height * $um}] [expr {($keepout_y - $core_y0) * $um}]]
}
for {set bank 0} {$bank < 4} {incr bank} {
    set inst [put_macro u_tap_bank_$bank $bank_x [expr {$core_y0 + $bank * $bank_pitch}] R0]
    set bank_box($bank) [$inst getBBox]
}

# Leave the channels between the banks without rows, as their halos would
# leave only a few stranded cells there
for {set bank 0} {$bank < 3} {incr bank} {
    trim_rows [expr {[$bank_box($bank) xMin] - $halo}] [$bank_box($bank) yMax] [$bank_box([expr {$bank + 1}]) yMin]
}

# Every macro inside the core, clear of the keep-out and of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        error "macros: [$inst getName] leaves the core"
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        error "macros: [$inst getName] reaches into the keep-out"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
