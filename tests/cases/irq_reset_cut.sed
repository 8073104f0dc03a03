# irq register with RESET_B tied high
/sg13g2_sdfrbpq_1 \\u_core\.u_spi_regs\.irq\$_DFF_PN0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
