# Macros in columns: release 1.0

# West column: the sample buffers at the south and north edges, pins east.
# R180 and MY put both read buses at the inner ends, next to the middle band.
set south_inst [put_macro u_sample_buffer_0 $core_x0 $core_y0 R180 $rows_up]
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $sample_height}] $row_height]}]
set north_inst [put_macro u_sample_buffer_1 $core_x0 $north_y MY $rows_down]
set south_top [[$south_inst getBBox] yMax]
set north_y [[$north_inst getBBox] yMin]

# The capture band between them takes the stream pins
set capture_band_low [expr {$south_top + $halo}]
set capture_band_high [expr {$north_y - $halo}]

# Second column: the decision buffers stacked across the middle of the gap
# between the sample buffers, backs to the capture band. The channel before
# them lets the innermost read pins of both sample buffers, which the stack
# faces, escape north and south. Both buffers are R180: a macro is a whole
# number of M4 pitches tall, and R180 and MY need origins half a pitch apart,
# so an R180 and MY pair can never have both sets of pins on track.
set escape_channel [expr {round($::env(ESCAPE_CHANNEL) * $dbu)}]
set decision_x [expr {$core_x0 + $sample_width + $escape_channel}]
set middle [expr {($south_top + $north_y) / 2}]

# Leave eight rows (2.16 um) between the two buffers. Abutted, the end pin of
# the lower one lies 48 nm from the upper one's M4 obstruction, below the M4
# spacing, and the router cannot clear it. Both halos cover the gap.
set stack_gap [expr {8 * $row_height}]
set lower_y [expr {$middle - $bank_height - $stack_gap / 2}]
set lower_inst [put_macro u_decision_buffer_0 $decision_x $lower_y R180 $rows_near]
put_macro u_decision_buffer_1 $decision_x [expr {[[$lower_inst getBBox] yMax] + $stack_gap}] R180 0

# East column below the keep-out: the tap banks, pins west. The channels of
# 16 rows keep every bank on track once the first one is. The top bank may
# touch the keep-out, which has no rows that a halo would guard.
set bank_x [expr {$core_x1 - $bank_width}]
set bank_pitch [expr {$bank_height + $bank_channel}]
set inst [put_macro u_tap_bank_0 $bank_x $core_y0 R0 $rows_up]
set bank_box(0) [$inst getBBox]
set column_top [expr {[$bank_box(0) yMin] + 3 * $bank_pitch + $bank_height}]
if {$column_top > $keepout_y} {
    error [format "macros: the tap bank column reaches %.3f um, above the keep-out at %.3f um" \
        [expr {$column_top * $um}] [expr {$keepout_y * $um}]]
}
for {set bank 1} {$bank < 4} {incr bank} {
    set inst [put_macro u_tap_bank_$bank $bank_x [expr {[$bank_box(0) yMin] + $bank * $bank_pitch}] R0 0]
    set bank_box($bank) [$inst getBBox]
}

# Leave the channels between the banks without rows, as their halos would
# leave only a few stranded cells there
for {set bank 0} {$bank < 3} {incr bank} {
    trim_rows [expr {[$bank_box($bank) xMin] - $halo}] [$bank_box($bank) yMax] [$bank_box([expr {$bank + 1}]) yMin]
}
