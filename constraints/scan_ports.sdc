# Scan ports

# Chains 0 to 14 shift on clk, chain 15 on apb_pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

# In functional mode the chain ports face the same abutted neighbours as the
# stream and APB ports, so they take those budgets.
if {$sdc_mode eq "shift"} {
    set clk_scan_input_delay 2000
    set clk_scan_output_delay 2000
    set apb_scan_input_delay 2000
    set apb_scan_output_delay 2000
} else {
    set clk_scan_input_delay 376
    set clk_scan_output_delay 424
    set apb_scan_input_delay 5000
    set apb_scan_output_delay 5000
}

set_input_delay {*}$clk_outside -max $clk_scan_input_delay $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan_output_delay $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

set_input_delay {*}$apb_outside -max $apb_scan_input_delay $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_scan_output_delay $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Scan enable reaches the flops of both clocks
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
