# Far echo, scan shift

set core_period 10000

# Port budgets
set port_input 4000
set port_output 4000

# Test enables
# Every scan flop shifts, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in every test mode, though no logic reads it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] far_echo.sdc]
