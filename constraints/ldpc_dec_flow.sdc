source constraints/ldpc_dec_func.sdc

# the flow times functional mode with scan_en free, so that placement and repair also see the shift paths and their hold
unset_case_analysis [get_ports scan_en]

# loop balance in the derivative
# The shorter band stretches the reverse rotation, so the flow times its captures (L3) with
# LOOP_L3_SETUP_PS more setup uncertainty, which makes repair bring the stage within the loop's
# stage spread. Sign-off times them with the functional constraints alone.
if {[info exists ::env(LOOP_L3_SETUP_PS)]} {
  set_clock_uncertainty -setup [expr {30 + $::env(LOOP_L3_SETUP_PS)}] [get_pins u_flip.l3_*/CLK]
}
