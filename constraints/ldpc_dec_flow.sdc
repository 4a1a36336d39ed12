source constraints/ldpc_dec_func.sdc

# the flow times functional mode with scan_en free, so that placement and repair also see the shift paths and their hold
unset_case_analysis [get_ports scan_en]
