# Rhodesite-VCE flow constraints
# The flow times the functional mode with scan_en left free. With scan_en held at 0, the timer treats
# the scan enable net as a constant, so the repair never buffers its 5,855 loads, and the hold repair
# skips the chain hops that shift mode uses. Sign-off holds scan_en by case analysis in each mode.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
