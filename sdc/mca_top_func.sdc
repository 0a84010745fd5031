# Multicast arbiter top, functional mode

# Hold scan enable low, because this mode times the functional paths alone
set_case_analysis 0 [get_ports scan_en]

source sdc/mca_top.sdc
