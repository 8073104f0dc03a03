source constraints/clocks.sdc

# half-rate clock
# The divider's register feeds a clock mux, so clk_half is created on the mux output, where the
# tree builder can take it as a root.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_mux_out

# forwarded clocks
# Both come from falling-edge registers fed by the inverted divider, so they rise on the fourth
# clk_core edge, 1.5 core periods after data leaves on clk_half.
create_generated_clock -name clk_eo -source [get_ports clk_core] -master_clock clk_core \
  -edges {4 6 8} [get_ports eo_clk]
create_generated_clock -name clk_cc -source [get_ports clk_core] -master_clock clk_core \
  -edges {4 6 8} [get_ports cc_strobe]

source constraints/interfaces.sdc

# test_mode and scan_en are held low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
