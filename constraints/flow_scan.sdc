# Rajah-FHA flow additions to the functional mode
#
# Read by the flow after func.sdc, never by sign-off. The functional mode
# holds scan_en at 0 by case analysis, which leaves its net unbuffered and
# the shift paths without hold repair. The flow frees it, so that its net
# gets a buffer tree and the paths through SI get hold repair; sign-off's
# modes hold it again (0 in func, 1 in shift).
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]

# Give the enable the shift mode's period
# It only changes while both clocks run at 100 MHz, so its tree is held
# to that period and not to core_clk's.
set_max_delay 9000 -from [get_ports scan_en]

# No hold check at the scan enable's own pins
# Sign-off holds scan_en constant in both modes, so its arrival at the SE
# pins is never timed there, and a tester changes it only with the clocks
# stopped. Without this line the flow's hold repair delays the enable tree
# by about 400 ps, the whole clock insertion delay, with thousands of
# buffers that no sign-off check asks for. The SI paths of the shift mode
# keep their hold checks.
set_false_path -hold -from [get_ports scan_en]
