source [file join [file dirname [info script]] flow.sdc]

# functional mode
# Scan shift and test reset bypass are off in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
