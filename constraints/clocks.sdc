# core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# ADC port clocks
create_clock -name clk_adc_a -period 10.0 [get_ports adc_a_clk]
create_clock -name clk_adc_b -period 10.0 [get_ports adc_b_clk]

# SPI clock
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

set half_mux_out [get_pins -of_objects [get_cells -hierarchical *u_clocks?u_half_mux?u_cell] -filter "direction == output"]
