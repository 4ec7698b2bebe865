source flow/checks/model_check.tcl
report_checks -from [get_ports eq7_sym[2]] -path_delay max -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2
report_checks -from [get_ports eq7_sym[2]] -path_delay max -fall_from [get_ports eq7_sym[2]] -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2
