# dgr implementation constraints

source $::env(DGR_ROOT)/constraints/func.sdc

# Free scan_en again, so that the flow sizes and repairs the shift paths in the
# same pass. test_mode stays at 0, because its reset bypass is timed in the
# shift mode alone.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test, at the 100 MHz test clock, so the flow bounds it
# to half a test period in place of the functional budget.
set_max_delay 5000 -from [get_ports scan_en]
