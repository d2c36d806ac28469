# Lulo-SCE functional mode (ps, fF)

# Scan shift off
# scan_en is static and low outside scan test. The flow constraints below hold
# test_mode low as well.
set_case_analysis 0 [get_ports scan_en]

# The flow's own scan_en timing is left out below
set ::scan_enable_held 1

source [file join [file dirname [info script]] lulo_sce_flow.sdc]
