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
     - 2557.0
   * - 2
     - west
     - adc_a_data[14]
     - In
     - 230.0
     - 2448.0
   * - 3
     - west
     - adc_a_data[13]
     - In
     - 230.0
     - 2339.0
   * - 4
     - west
     - adc_a_data[12]
     - In
     - 230.0
     - 2230.0
   * - 5
     - west
     - adc_a_data[11]
     - In
     - 230.0
     - 2121.0
   * - 6
     - west
     - adc_a_data[10]
     - In
     - 230.0
     - 2012.0
   * - 7
     - west
     - adc_a_data[9]
     - In
     - 230.0
     - 1902.0
   * - 8
     - west
     - adc_a_data[8]
     - In
     - 230.0
     - 1793.0
   * - 9
     - west
     - IOVDD
     - IOVdd
     - 230.0
     - 1684.0
   * - 10
     - west
     - adc_a_frame
     - In
     - 230.0
     - 1575.0
   * - 11
     - west
     - VSS
     - Vss
     - 230.0
     - 1466.0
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
     - 1357.0
   * - 14
     - west
     - VDD
     - Vdd
     - 230.0
     - 1248.0
   * - 15
     - west
     - adc_a_data[7]
     - In
     - 230.0
     - 1139.0
   * - 16
     - west
     - adc_a_data[6]
     - In
     - 230.0
     - 1029.0
   * - 17
     - west
     - adc_a_data[5]
     - In
     - 230.0
     - 920.0
   * - 18
     - west
     - adc_a_data[4]
     - In
     - 230.0
     - 811.0
   * - 19
     - west
     - adc_a_data[3]
     - In
     - 230.0
     - 702.0
   * - 20
     - west
     - adc_a_data[2]
     - In
     - 230.0
     - 593.0
   * - 21
     - west
     - adc_a_data[1]
     - In
     - 230.0
     - 484.0
   * - 22
     - west
     - adc_a_data[0]
     - In
     - 230.0
     - 375.0
   * - 23
     - south
     - scan_en
     - In
     - 375.0
     - 230.0
   * - 24
     - south
     - test_mode
     - In
     - 484.0
     - 230.0
   * - 25
     - south
     - IOVDD
     - IOVdd
     - 593.0
     - 230.0
   * - 26
     - south
     - cc_code[0]
     - Out30mA
     - 702.0
     - 230.0
   * - 27
     - south
     - cc_code[1]
     - Out30mA
     - 811.0
     - 230.0
   * - 28
     - south
     - cc_code[2]
     - Out30mA
     - 920.0
     - 230.0
   * - 29
     - south
     - cc_code[3]
     - Out30mA
     - 1029.0
     - 230.0
   * - 30
     - south
     - VDD
     - Vdd
     - 1139.0
     - 230.0
   * - 31
     - south
     - rst_n
     - In
     - 1248.0
     - 230.0
   * - 32
     - south
     - VSS
     - Vss
     - 1357.0
     - 230.0
   * - 33
     - south
     - clk_core
     - In
     - 1466.0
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
     - 1575.0
     - 230.0
   * - 36
     - south
     - drop_clk
     - In
     - 1684.0
     - 230.0
   * - 37
     - south
     - VSS
     - Vss
     - 1793.0
     - 230.0
   * - 38
     - south
     - cc_code[4]
     - Out30mA
     - 1902.0
     - 230.0
   * - 39
     - south
     - cc_code[5]
     - Out30mA
     - 2012.0
     - 230.0
   * - 40
     - south
     - cc_code[6]
     - Out30mA
     - 2121.0
     - 230.0
   * - 41
     - south
     - cc_code[7]
     - Out30mA
     - 2230.0
     - 230.0
   * - 42
     - south
     - cc_strobe
     - Out30mA
     - 2339.0
     - 230.0
   * - 43
     - south
     - IOVSS
     - IOVss
     - 2448.0
     - 230.0
   * - 44
     - south
     - IOVDD
     - IOVdd
     - 2557.0
     - 230.0
   * - 45
     - east
     - adc_b_data[0]
     - In
     - 2701.0
     - 375.0
   * - 46
     - east
     - adc_b_data[1]
     - In
     - 2701.0
     - 484.0
   * - 47
     - east
     - adc_b_data[2]
     - In
     - 2701.0
     - 593.0
   * - 48
     - east
     - adc_b_data[3]
     - In
     - 2701.0
     - 702.0
   * - 49
     - east
     - adc_b_data[4]
     - In
     - 2701.0
     - 811.0
   * - 50
     - east
     - adc_b_data[5]
     - In
     - 2701.0
     - 920.0
   * - 51
     - east
     - adc_b_data[6]
     - In
     - 2701.0
     - 1029.0
   * - 52
     - east
     - adc_b_data[7]
     - In
     - 2701.0
     - 1139.0
   * - 53
     - east
     - VDD
     - Vdd
     - 2701.0
     - 1248.0
   * - 54
     - east
     - adc_b_clk
     - In
     - 2701.0
     - 1357.0
   * - 55
     - east
     - VSS
     - Vss
     - 2701.0
     - 1466.0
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
     - 2701.0
     - 1575.0
   * - 58
     - east
     - IOVSS
     - IOVss
     - 2701.0
     - 1684.0
   * - 59
     - east
     - adc_b_data[8]
     - In
     - 2701.0
     - 1793.0
   * - 60
     - east
     - adc_b_data[9]
     - In
     - 2701.0
     - 1902.0
   * - 61
     - east
     - adc_b_data[10]
     - In
     - 2701.0
     - 2012.0
   * - 62
     - east
     - adc_b_data[11]
     - In
     - 2701.0
     - 2121.0
   * - 63
     - east
     - adc_b_data[12]
     - In
     - 2701.0
     - 2230.0
   * - 64
     - east
     - adc_b_data[13]
     - In
     - 2701.0
     - 2339.0
   * - 65
     - east
     - adc_b_data[14]
     - In
     - 2701.0
     - 2448.0
   * - 66
     - east
     - adc_b_data[15]
     - In
     - 2701.0
     - 2557.0
   * - 67
     - north
     - VSS
     - Vss
     - 2560.0
     - 2701.0
   * - 68
     - north
     - VDD
     - Vdd
     - 2456.0
     - 2701.0
   * - 69
     - north
     - eo_data[7]
     - Out30mA
     - 2351.0
     - 2701.0
   * - 70
     - north
     - eo_data[6]
     - Out30mA
     - 2247.0
     - 2701.0
   * - 71
     - north
     - eo_data[5]
     - Out30mA
     - 2143.0
     - 2701.0
   * - 72
     - north
     - eo_data[4]
     - Out30mA
     - 2039.0
     - 2701.0
   * - 73
     - north
     - eo_valid
     - Out30mA
     - 1935.0
     - 2701.0
   * - 74
     - north
     - IOVSS
     - IOVss
     - 1831.0
     - 2701.0
   * - 75
     - north
     - eo_clk
     - Out30mA
     - 1726.0
     - 2701.0
   * - 76
     - north
     - IOVDD
     - IOVdd
     - 1622.0
     - 2701.0
   * - 77
     - north
     - eo_data[3]
     - Out30mA
     - 1518.0
     - 2701.0
   * - 78
     - north
     - eo_data[2]
     - Out30mA
     - 1414.0
     - 2701.0
   * - 79
     - north
     - eo_data[1]
     - Out30mA
     - 1310.0
     - 2701.0
   * - 80
     - north
     - eo_data[0]
     - Out30mA
     - 1205.0
     - 2701.0
   * - 81
     - north
     - VSS
     - Vss
     - 1101.0
     - 2701.0
   * - 82
     - north
     - VDD
     - Vdd
     - 997.0
     - 2701.0
   * - 83
     - north
     - irq
     - Out30mA
     - 893.0
     - 2701.0
   * - 84
     - north
     - spi_miso
     - Out30mA
     - 789.0
     - 2701.0
   * - 85
     - north
     - spi_mosi
     - In
     - 685.0
     - 2701.0
   * - 86
     - north
     - spi_cs_n
     - In
     - 580.0
     - 2701.0
   * - 87
     - north
     - spi_sclk
     - In
     - 476.0
     - 2701.0
   * - 88
     - north
     - IOVSS
     - IOVss
     - 372.0
     - 2701.0
