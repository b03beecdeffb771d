# scan_en left free in the flow's constraints
unset_case_analysis [get_ports scan_en]
