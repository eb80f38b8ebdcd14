current_design godollo_bhs
create_clock -name core_clk -period 6.2500 [get_ports {clk}]
create_clock -name axi_clk -period 12.5000 [get_ports {s_axi_aclk}]
set_input_delay 2.8000 -clock [get_clocks {core_clk}] -max [get_ports {in_valid}]
set_input_delay 2.8000 -clock [get_clocks {core_clk}] -max [get_ports {in_data[0]}]
set_input_delay 2.8000 -clock [get_clocks {core_clk}] -max [get_ports {in_data[1]}]
set_output_delay 2.5000 -clock [get_clocks {core_clk}] -max [get_ports {out_valid}]
