# Timing reports by corner

proc report_corners {path} {
    foreach corner {slow fast} {
        set handle [open $path a]
        puts $handle "\n== $corner corner: setup slack by group"
        close $handle
        report_checks -path_delay max -scenes $corner -format slack_only >> $path
        set handle [open $path a]
        puts $handle "== $corner corner: hold slack by group"
        close $handle
        report_checks -path_delay min -scenes $corner -format slack_only >> $path
        set handle [open $path a]
        puts $handle "== $corner corner: clock skew and latency"
        close $handle
        report_clock_skew -scenes $corner -digits 1 >> $path
        report_clock_skew -hold -scenes $corner -digits 1 >> $path
        report_clock_latency -scenes $corner -digits 1 >> $path
    }
    set handle [open $path a]
    puts $handle "\n== both corners"
    close $handle
    report_worst_slack -max -digits 1 >> $path
    report_tns -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_tns -min -digits 1 >> $path
    report_design_area >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# Hold ends under a slack, one path for each end and corner: whole paths as
# JSON under the first figure, endpoint and slack under the second
proc report_hold_ends {prefix json_max list_max} {
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $json_max -format json > ${prefix}_$corner.json
        report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $list_max -format end -digits 2 > ${prefix}_$corner.ends
    }
}
