# Clocks

# The functional core period comes from the configuration: 941 ps for release
# 1.0 and the compact outline, 800 ps for the speed grade.
set core_period $::env(CORE_PERIOD)

# Shift runs both clocks at 5 ns
if {$sdc_mode eq "shift"} {
    set clk_period 5000
    set apb_period 5000
} else {
    set clk_period $core_period
    set apb_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# Clock drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
