source constraints/test.sdc

# scan_en high shifts the chains
set_case_analysis 1 [get_ports scan_en]
