# unmix slot flop with its scan input tied low
/sg13g2_sdfrbpq_1 \\u_core\.u_unmix\.gen_slot\[7\]\.meta\[16\]\$_DFF_P_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
