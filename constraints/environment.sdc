# Port drivers and loads

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# Abutted neighbours: one register input and about 20 um of wire
set_load 4 [get_ports {eq_request scan_out[*]}]

# APB fabric, with a longer route
set_load 8 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
