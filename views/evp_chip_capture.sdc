# written by make views (flow/views_sdc.py) from mode capture of signoff/evp_chip.toml
# constraints/capture.sdc
# constraints/test.sdc
# scan clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# test_mode selects clk_core at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# constraints/electrical.sdc
# clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# constraints/test.sdc, continued

# tester budget
set test_inputs [get_ports {adc_a_* adc_b_* spi_sclk spi_cs_n spi_mosi rst_n drop_clk scan_en test_mode}]
set_input_delay -clock clk_core -max 10.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
# constraints/capture.sdc, continued

# scan_en stays free, so that its own paths to the scan enables and clock gate test enables are
# timed with the tester budget, while the functional and scan paths are timed at the scan clock
