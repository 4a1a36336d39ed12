# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block is held to 1% of drop, fed at its M9 pins, since the controller's grid adds its own.
# M7 to M9 spread the current from those pins. The M5 straps stand at half the platform's pitch:
# at 5.4 um the rails between them dropped 1.2% under the clock gates.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.2
# Straps over 1 um wide need 1 um of spacing on M8 and M9. Ten M9 pairs at 20 um reach over the
# table macro at the core's east edge; at 21.6 um it lay beyond the last pair and dropped 1.16% on VSS
# at the 1.25 GHz grade's power, against the block's 1%. The M8 pitch is the layout's.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M8_PITCH) -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays between M6 and M9 break the via spacing rules, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins are M4 bars across their whole width, reached from the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7?_.*} -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}
