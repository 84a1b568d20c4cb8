# Clocks without any port budget

create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
