# Equalizer ports

if {$sdc_mode eq "shift"} {
    set eq_input_delay 2000
    set eq_output_delay 2000
} else {
    set eq_input_delay 376
    set eq_output_delay 424
}

set eq_inputs [get_ports {eq_sample_valid eq_sample_data[*] eq_decision_valid eq_decision_data[*] eq_grant}]
set_input_delay {*}$clk_outside -max $eq_input_delay $eq_inputs
set_input_delay {*}$clk_outside -min 0 $eq_inputs

set_output_delay {*}$clk_outside -max $eq_output_delay [get_ports eq_request]
set_output_delay {*}$clk_outside -min 0 [get_ports eq_request]
