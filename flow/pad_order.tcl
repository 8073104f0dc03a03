# pad order, south to north and west to east
# A name is a port, whose pad is found on its net, or the instance name of a supply pad.
set pad_edges {
  IO_WEST {
    adc_a_data[0] adc_a_data[1] adc_a_data[2] adc_a_data[3]
    adc_a_data[4] adc_a_data[5] adc_a_data[6] adc_a_data[7]
    u_pad_vdd_w0 adc_a_clk u_pad_vss_w0 adc_a_frame u_pad_iovdd_w0
    adc_a_data[8] adc_a_data[9] adc_a_data[10] adc_a_data[11]
    adc_a_data[12] adc_a_data[13] adc_a_data[14] adc_a_data[15]
  }
  IO_EAST {
    adc_b_data[0] adc_b_data[1] adc_b_data[2] adc_b_data[3]
    adc_b_data[4] adc_b_data[5] adc_b_data[6] adc_b_data[7]
    u_pad_vdd_e0 adc_b_clk u_pad_vss_e0 adc_b_frame u_pad_iovss_e0
    adc_b_data[8] adc_b_data[9] adc_b_data[10] adc_b_data[11]
    adc_b_data[12] adc_b_data[13] adc_b_data[14] adc_b_data[15]
  }
  IO_NORTH {
    u_pad_iovss_n0 spi_sclk spi_cs_n spi_mosi spi_miso irq
    u_pad_vdd_n0 u_pad_vss_n0
    eo_data[0] eo_data[1] eo_data[2] eo_data[3]
    u_pad_iovdd_n0 eo_clk u_pad_iovss_n1 eo_valid
    eo_data[4] eo_data[5] eo_data[6] eo_data[7]
    u_pad_vdd_n1 u_pad_vss_n1
  }
  IO_SOUTH {
    scan_en test_mode u_pad_iovdd_s0
    cc_code[0] cc_code[1] cc_code[2] cc_code[3]
    u_pad_vdd_s0 rst_n u_pad_vss_s0 clk_core u_pad_vdd_s1 drop_clk u_pad_vss_s1
    cc_code[4] cc_code[5] cc_code[6] cc_code[7]
    cc_strobe u_pad_iovss_s0 u_pad_iovdd_s1
  }
}

# a port name gives the pad on its net, a supply name gives the pad below that instance
proc find_pad {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad]} {
        return $inst
      }
    }
    utl::error FLW 1 "no pad on port $name"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [string match "${name}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 2 "no supply pad $name"
}
