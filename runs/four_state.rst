Four-state simulation after reset
=================================

``make four-state`` writes the netlist of the placed database, with its
10,299 scan flops and placement buffers, and simulates it in Icarus Verilog
with the kit's cell, pad and SRAM models. Every flop starts unknown. The
inputs are driven to known values, the ADC clocks run with frame strobes,
drop_clk runs at 1 MHz, and rst_n is released at 150 ns. From 313 ns to
5,500 ns every clk_core edge samples irq, eo_valid, eo_clk, cc_strobe,
cc_code and spi_miso, and eo_data while eo_valid is high. The outputs are also
checked at 20 ns, while rst_n is low and before any clock has run.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - placed trial netlist
     - PASS: 1,245 samples, no X or Z, 5 drop edges with 5 cc_strobe pulses
       and cc_code 0, about 19 s
   * - irq register's reset cut (``make four-state-bad``)
     - FAIL as it must: irq unknown at 20 ns
   * - clk_half divider's reset cut (a one-off run, not kept)
     - FAIL: eo_clk and cc_strobe unknown in all 1,245 samples

Not covered: SPI transfers, records with eo_valid high, test mode and scan,
the netlist after clock tree synthesis or routing, and real delays (the
simulation has none apart from 100 ps on flop outputs, which avoids a race in
the models).
