# dgr implementation constraints

source $::env(DGR_ROOT)/constraints/func.sdc

# Free the test inputs again, so that the flow sizes and repairs the scan paths
# of both modes in one pass.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only in test, at the 100 MHz test clock, so the
# flow bounds them to half a test period in place of the functional budget.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
