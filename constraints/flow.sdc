# scan_en and test_mode stay free here, so that the flow also repairs the scan paths
source constraints/clocks.sdc

# half-rate and forwarded clocks
# OpenSTA stops during rebuffering (an assertion in RequiredCmp::requiredsSave) once clk_half is a
# generated clock, so the flow takes it as a clock of its own on the mux output, in phase with
# clk_core. The forwarded clocks are virtual copies whose latency stands for the register and pad
# that the real ones pass (0.4 ns and 4.4 ns into 10 pF at the slow corner).
create_clock -name clk_half -period 16.666 -waveform {0 8.333} $half_mux_out
create_clock -name clk_eo -period 16.666 -waveform {12.5 20.833}
create_clock -name clk_cc -period 16.666 -waveform {12.5 20.833}
set_clock_latency -source 4.8 [get_clocks {clk_eo clk_cc}]

source constraints/interfaces.sdc

# test_mode is static in every mode, so its own paths to the clock muxes and reset bypasses are not timed
set_false_path -from [get_ports test_mode]

# scan_en changes only in the test modes, where the tester drives it up to 10 ns into the 40 ns
# scan period, so its tree has 30 ns there. Held against the flow's 8.333 ns clk_core it would be
# sized for a speed it never needs, so its setup is bounded by that budget instead. Its hold keeps
# the tester's 0 ns and is repaired here like any other.
set_max_delay 30.0 -from [get_ports scan_en]

# With test_mode free, clk_core also reaches the SPI shift register through the test mux. spi_miso
# is only timed against clk_spi in functional use, so the clk_core paths to it are dropped.
set_false_path -from [get_clocks clk_core] -to [get_ports spi_miso]
