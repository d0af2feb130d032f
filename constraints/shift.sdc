# Scan shift mode

set sdc_mode shift

source constraints/clocks.sdc
source constraints/derates.sdc
# Shift holds scan enable high
set_case_analysis 1 [get_ports scan_en]
source constraints/environment.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

source constraints/eq_ports.sdc
source constraints/reset_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
