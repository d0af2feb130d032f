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

# Signal pin shapes of a placed macro, and those whose centre line misses
# every track of their layer
proc pin_tracks {inst} {
    global track_lists
    set block [ord::get_db_block]
    set checked 0
    set missed {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            set name [$layer getName]
            if {![info exists track_lists($name)]} {
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set track_lists($name) [lsort -integer -unique [$grid getGridY]]
                } else {
                    set track_lists($name) [lsort -integer -unique [$grid getGridX]]
                }
            }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set twice [expr {[$box yMin] + [$box yMax]}]
            } else {
                set twice [expr {[$box xMin] + [$box xMax]}]
            }
            incr checked
            if {$twice % 2 != 0 || [lsearch -exact -integer -sorted $track_lists($name) [expr {$twice / 2}]] < 0} {
                lappend missed [[$iterm getMTerm] getName]
            }
        }
    }
    return [list $checked $missed]
}

# Put a macro's lower-left corner on the placement grid, then move it by the
# first of the row steps that puts its pins on their tracks
proc put_macro {name x y orient steps} {
    upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height um um
    set inst [find_macro $name]
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
    foreach step $steps {
        set step_y [expr {$y + $step * $row_height}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$x * $um}] [expr {$step_y * $um}]] -orientation $orient -exact
        if {[lindex [pin_tracks $inst] 1] eq {}} {
            $inst setPlacementStatus FIRM
            puts [format "macros: %-22s %-5s at %9.3f %9.3f, %+d rows onto the tracks" $name $orient [expr {$x * $um}] [expr {$step_y * $um}] $step]
            return $inst
        }
    }
    error "macros: no step of {$steps} rows puts the pins of $name on their tracks"
}

set sample_master [$db findMaster fakeram7_64x256]
set sample_width [$sample_master getWidth]
set sample_height [$sample_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# Rows meet the M4 tracks again every 8 rows, with a phase that depends on the
# orientation, so a macro may move by up to 7 rows to get its pins on track.
set rows_up {0 1 2 3 4 5 6 7}
set rows_down {0 -1 -2 -3 -4 -5 -6 -7}
set rows_near {0 1 -1 2 -2 3 -3 4}

# Arrangement of the variant
source flow/macros_$::env(MACRO_ARRANGEMENT).tcl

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

# Every signal pin of every macro on a track of its layer
set pin_count 0
foreach inst $macros {
    lassign [pin_tracks $inst] checked missed
    if {$missed ne {}} {
        error "macros: [llength $missed] pins of [$inst getName] lie off their tracks, such as [lindex $missed 0]"
    }
    incr pin_count $checked
}
puts "macros: $pin_count signal pins of [llength $macros] macros on their tracks"
