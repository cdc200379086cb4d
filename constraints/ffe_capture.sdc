# Scan capture mode, stuck-at capture at the test clock

# Capture holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ffe_test.sdc
