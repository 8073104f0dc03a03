source constraints/test.sdc

# scan_en low captures through the functional paths
set_case_analysis 0 [get_ports scan_en]
