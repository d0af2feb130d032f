# Macros of the compact outline

# West column: the sample buffers at the south and north edges, pins east.
# MY and R180 put both read buses at the outer ends, so that the decision
# stack, which faces the inner ends, covers only address and control pins.
set south_inst [put_macro u_sample_buffer_0 $core_x0 $core_y0 MY $rows_up]
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $sample_height}] $row_height]}]
set north_inst [put_macro u_sample_buffer_1 $core_x0 $north_y R180 $rows_down]
set south_top [[$south_inst getBBox] yMax]
set north_y [[$north_inst getBBox] yMin]

# The capture band between them takes the stream pins
set capture_band_low [expr {$south_top + $halo}]
set capture_band_high [expr {$north_y - $halo}]

# Second column: the decision buffers stacked across the middle of the gap,
# backs to the capture band, both R180 as in release 1.0. The stack is taller
# than the gap, and the channel before it carries the write buses from the
# band to the sample buffers.
set escape_channel [expr {round($::env(ESCAPE_CHANNEL) * $dbu)}]
set decision_x [expr {$core_x0 + $sample_width + $escape_channel}]
set middle [expr {($south_top + $north_y) / 2}]
set stack_gap [expr {8 * $row_height}]
set lower_y [expr {$middle - $bank_height - $stack_gap / 2}]
set lower_inst [put_macro u_decision_buffer_0 $decision_x $lower_y R180 $rows_near]
put_macro u_decision_buffer_1 $decision_x [expr {[[$lower_inst getBBox] yMax] + $stack_gap}] R180 0

# Tap banks, pins west, in pairs with 16-row channels
set bank_pitch [expr {$bank_height + $bank_channel}]
switch $::env(BANK_ARRANGEMENT) {
    staggered {
        # Banks 0 and 1 at the east edge below the keep-out, banks 2 and 3 at
        # the north edge west of it. Neither pair faces the other's back.
        set bank_x [expr {$core_x1 - $bank_width}]
        set inst [put_macro u_tap_bank_0 $bank_x $core_y0 R0 $rows_up]
        put_macro u_tap_bank_1 $bank_x [expr {[[$inst getBBox] yMin] + $bank_pitch}] R0 0
        set bank_x [expr {$core_x0 + [snap [expr {$keepout_x - $bank_width - $core_x0}] $site_width]}]
        set top_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $bank_height}] $row_height]}]
        set inst [put_macro u_tap_bank_3 $bank_x $top_y R0 $rows_down]
        put_macro u_tap_bank_2 $bank_x [expr {[[$inst getBBox] yMin] - $bank_pitch}] R0 0
    }
    row {
        # A row along the south edge from the east corner, each bank's pins
        # facing the channel to the next
        set row_pitch [expr {$bank_width + round($::env(BANK_ROW_CHANNEL) * $dbu)}]
        set bank_x [expr {$core_x1 - $bank_width}]
        set inst [put_macro u_tap_bank_0 $bank_x $core_y0 R0 $rows_up]
        set bank_y [[$inst getBBox] yMin]
        for {set bank 1} {$bank < 4} {incr bank} {
            set x [expr {$core_x0 + [snap [expr {$bank_x - $bank * $row_pitch - $core_x0}] $site_width]}]
            put_macro u_tap_bank_$bank $x $bank_y R0 0
        }
    }
    default {
        error "macros: unknown tap bank arrangement $::env(BANK_ARRANGEMENT)"
    }
}
