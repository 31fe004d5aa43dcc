# ldpc_decoder layout constraints
source constraints/func.sdc

# Scan enable
# The flow leaves scan_en free, so that the shift paths between scan flops get hold repair and the clock gates,
# whose test enable it drives, keep their clock in the timer. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en settles between shift and capture at the shift clock, never within a functional cycle, so its own
# buffer tree gets no setup repair at the functional clock. Its hold check stays.
set_false_path -setup -from [get_ports scan_en]
