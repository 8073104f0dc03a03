# after the power grid (POST_PDN_TCL): the SRAM pin cells, fixed before global placement
source [file join [file dirname [info script]] sram_pin_cells.tcl]
place_sram_pin_cells
