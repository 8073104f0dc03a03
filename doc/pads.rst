Sninara-EVP pad list
====================

This file is written by flow/pad_list.tcl from the placed database
(``make pad-list``). The chip has 85 pads in an 88-lead QFN. Leads are
numbered anticlockwise from the north end of the west side, 22 to a side,
and the middle lead of the west, south and east sides is not connected.
Pad coordinates are the pad centres in um from the die origin.

.. list-table::
   :header-rows: 1

   * - lead
     - side
     - pad
     - kind
     - x
     - y
   * - 1
     - west
     - adc_a_data[15]
     - In
     - 230.0
     - 2552.0
   * - 2
     - west
     - adc_a_data[14]
     - In
     - 230.0
     - 2443.0
   * - 3
     - west
     - adc_a_data[13]
     - In
     - 230.0
     - 2334.0
   * - 4
     - west
     - adc_a_data[12]
     - In
     - 230.0
     - 2225.0
   * - 5
     - west
     - adc_a_data[11]
     - In
     - 230.0
     - 2116.0
   * - 6
     - west
     - adc_a_data[10]
     - In
     - 230.0
     - 2007.0
   * - 7
     - west
     - adc_a_data[9]
     - In
     - 230.0
     - 1898.0
   * - 8
     - west
     - adc_a_data[8]
     - In
     - 230.0
     - 1790.0
   * - 9
     - west
     - IOVDD
     - IOVdd
     - 230.0
     - 1681.0
   * - 10
     - west
     - adc_a_frame
     - In
     - 230.0
     - 1572.0
   * - 11
     - west
     - VSS
     - Vss
     - 230.0
     - 1463.0
   * - 12
     - west
     - no connection
     -
     -
     -
   * - 13
     - west
     - adc_a_clk
     - In
     - 230.0
     - 1354.0
   * - 14
     - west
     - VDD
     - Vdd
     - 230.0
     - 1245.0
   * - 15
     - west
     - adc_a_data[7]
     - In
     - 230.0
     - 1136.0
   * - 16
     - west
     - adc_a_data[6]
     - In
     - 230.0
     - 1028.0
   * - 17
     - west
     - adc_a_data[5]
     - In
     - 230.0
     - 919.0
   * - 18
     - west
     - adc_a_data[4]
     - In
     - 230.0
     - 810.0
   * - 19
     - west
     - adc_a_data[3]
     - In
     - 230.0
     - 701.0
   * - 20
     - west
     - adc_a_data[2]
     - In
     - 230.0
     - 592.0
   * - 21
     - west
     - adc_a_data[1]
     - In
     - 230.0
     - 483.0
   * - 22
     - west
     - adc_a_data[0]
     - In
     - 230.0
     - 374.0
   * - 23
     - south
     - scan_en
     - In
     - 374.0
     - 230.0
   * - 24
     - south
     - test_mode
     - In
     - 483.0
     - 230.0
   * - 25
     - south
     - IOVDD
     - IOVdd
     - 592.0
     - 230.0
   * - 26
     - south
     - cc_code[0]
     - Out30mA
     - 701.0
     - 230.0
   * - 27
     - south
     - cc_code[1]
     - Out30mA
     - 810.0
     - 230.0
   * - 28
     - south
     - cc_code[2]
     - Out30mA
     - 919.0
     - 230.0
   * - 29
     - south
     - cc_code[3]
     - Out30mA
     - 1028.0
     - 230.0
   * - 30
     - south
     - VDD
     - Vdd
     - 1136.0
     - 230.0
   * - 31
     - south
     - rst_n
     - In
     - 1245.0
     - 230.0
   * - 32
     - south
     - VSS
     - Vss
     - 1354.0
     - 230.0
   * - 33
     - south
     - clk_core
     - In
     - 1463.0
     - 230.0
   * - 34
     - south
     - no connection
     -
     -
     -
   * - 35
     - south
     - VDD
     - Vdd
     - 1572.0
     - 230.0
   * - 36
     - south
     - drop_clk
     - In
     - 1681.0
     - 230.0
   * - 37
     - south
     - VSS
     - Vss
     - 1790.0
     - 230.0
   * - 38
     - south
     - cc_code[4]
     - Out30mA
     - 1898.0
     - 230.0
   * - 39
     - south
     - cc_code[5]
     - Out30mA
     - 2007.0
     - 230.0
   * - 40
     - south
     - cc_code[6]
     - Out30mA
     - 2116.0
     - 230.0
   * - 41
     - south
     - cc_code[7]
     - Out30mA
     - 2225.0
     - 230.0
   * - 42
     - south
     - cc_strobe
     - Out30mA
     - 2334.0
     - 230.0
   * - 43
     - south
     - IOVSS
     - IOVss
     - 2443.0
     - 230.0
   * - 44
     - south
     - IOVDD
     - IOVdd
     - 2552.0
     - 230.0
   * - 45
     - east
     - adc_b_data[0]
     - In
     - 2696.0
     - 374.0
   * - 46
     - east
     - adc_b_data[1]
     - In
     - 2696.0
     - 483.0
   * - 47
     - east
     - adc_b_data[2]
     - In
     - 2696.0
     - 592.0
   * - 48
     - east
     - adc_b_data[3]
     - In
     - 2696.0
     - 701.0
   * - 49
     - east
     - adc_b_data[4]
     - In
     - 2696.0
     - 810.0
   * - 50
     - east
     - adc_b_data[5]
     - In
     - 2696.0
     - 919.0
   * - 51
     - east
     - adc_b_data[6]
     - In
     - 2696.0
     - 1028.0
   * - 52
     - east
     - adc_b_data[7]
     - In
     - 2696.0
     - 1136.0
   * - 53
     - east
     - VDD
     - Vdd
     - 2696.0
     - 1245.0
   * - 54
     - east
     - adc_b_clk
     - In
     - 2696.0
     - 1354.0
   * - 55
     - east
     - VSS
     - Vss
     - 2696.0
     - 1463.0
   * - 56
     - east
     - no connection
     -
     -
     -
   * - 57
     - east
     - adc_b_frame
     - In
     - 2696.0
     - 1572.0
   * - 58
     - east
     - IOVSS
     - IOVss
     - 2696.0
     - 1681.0
   * - 59
     - east
     - adc_b_data[8]
     - In
     - 2696.0
     - 1790.0
   * - 60
     - east
     - adc_b_data[9]
     - In
     - 2696.0
     - 1898.0
   * - 61
     - east
     - adc_b_data[10]
     - In
     - 2696.0
     - 2007.0
   * - 62
     - east
     - adc_b_data[11]
     - In
     - 2696.0
     - 2116.0
   * - 63
     - east
     - adc_b_data[12]
     - In
     - 2696.0
     - 2225.0
   * - 64
     - east
     - adc_b_data[13]
     - In
     - 2696.0
     - 2334.0
   * - 65
     - east
     - adc_b_data[14]
     - In
     - 2696.0
     - 2443.0
   * - 66
     - east
     - adc_b_data[15]
     - In
     - 2696.0
     - 2552.0
   * - 67
     - north
     - VSS
     - Vss
     - 2554.0
     - 2696.0
   * - 68
     - north
     - VDD
     - Vdd
     - 2450.0
     - 2696.0
   * - 69
     - north
     - eo_data[7]
     - Out30mA
     - 2346.0
     - 2696.0
   * - 70
     - north
     - eo_data[6]
     - Out30mA
     - 2242.0
     - 2696.0
   * - 71
     - north
     - eo_data[5]
     - Out30mA
     - 2138.0
     - 2696.0
   * - 72
     - north
     - eo_data[4]
     - Out30mA
     - 2035.0
     - 2696.0
   * - 73
     - north
     - eo_valid
     - Out30mA
     - 1931.0
     - 2696.0
   * - 74
     - north
     - IOVSS
     - IOVss
     - 1827.0
     - 2696.0
   * - 75
     - north
     - eo_clk
     - Out30mA
     - 1723.0
     - 2696.0
   * - 76
     - north
     - IOVDD
     - IOVdd
     - 1619.0
     - 2696.0
   * - 77
     - north
     - eo_data[3]
     - Out30mA
     - 1515.0
     - 2696.0
   * - 78
     - north
     - eo_data[2]
     - Out30mA
     - 1411.0
     - 2696.0
   * - 79
     - north
     - eo_data[1]
     - Out30mA
     - 1307.0
     - 2696.0
   * - 80
     - north
     - eo_data[0]
     - Out30mA
     - 1203.0
     - 2696.0
   * - 81
     - north
     - VSS
     - Vss
     - 1099.0
     - 2696.0
   * - 82
     - north
     - VDD
     - Vdd
     - 995.0
     - 2696.0
   * - 83
     - north
     - irq
     - Out30mA
     - 892.0
     - 2696.0
   * - 84
     - north
     - spi_miso
     - Out30mA
     - 788.0
     - 2696.0
   * - 85
     - north
     - spi_mosi
     - In
     - 684.0
     - 2696.0
   * - 86
     - north
     - spi_cs_n
     - In
     - 580.0
     - 2696.0
   * - 87
     - north
     - spi_sclk
     - In
     - 476.0
     - 2696.0
   * - 88
     - north
     - IOVSS
     - IOVss
     - 372.0
     - 2696.0
