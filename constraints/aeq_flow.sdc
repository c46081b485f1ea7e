# The functional constraints as the flow's own stages read them. Sign-off's modes hold scan_en by case analysis,
# but the flow leaves it free, so that repair buffers its net and hold repair sees the shift paths.
source [file join [file dirname [info script]] aeq_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is static in function. Sign-off's shift mode times it at 10 ns with the tester's input delay.
set_false_path -setup -from [get_ports scan_en]
