# scan clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# test_mode selects clk_core at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc

# tester budget
set test_inputs [get_ports {adc_a_* adc_b_* spi_sclk spi_cs_n spi_mosi rst_n drop_clk scan_en test_mode}]
set_input_delay -clock clk_core -max 10.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
