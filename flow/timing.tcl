# Layout constraints

read_sdc $::env(FUNC_SDC)

# Leave scan_en free, so that repair also sees the shift paths into SI and
# mends their hold. Its own paths are cut, because every mode holds it
# constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
