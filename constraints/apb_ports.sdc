# APB ports and interrupt

if {$sdc_mode eq "shift"} {
    set apb_input_delay 2000
    set apb_output_delay 2000
    set irq_output_delay 2000
} else {
    set apb_input_delay 5000
    set apb_output_delay 5000
    set irq_output_delay 5500
}

set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max $apb_input_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_output_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_output_delay {*}$apb_outside -max $irq_output_delay [get_ports irq]
set_output_delay {*}$apb_outside -min 0 [get_ports irq]
