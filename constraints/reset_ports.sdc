# Core reset

# The DSP's synchronous reset logic abuts like the equalizer.
if {$sdc_mode eq "shift"} {
    set reset_input_delay 2000
} else {
    set reset_input_delay 376
}

set_input_delay {*}$clk_outside -max $reset_input_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
