# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Static drop at SS, with about 50 mW of logic spread over the core and 4 mW
# in each SRAM, is dominated by the M6 straps between M7 straps. With M7 every
# 21.6 um the M6 drop is about 1.7 mV over logic and 3.7 mV over an SRAM,
# and the rails and M5 add under 1 mV, against 12.6 mV (2% of 0.63 V) a rail.
# This is a first estimate, to be replaced by the analysis after placement.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart where the rule asks for
# 45, so the M6-M7 cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grid
# The M4 supply pins of every macro are joined by M5 straps across it.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells {fakeram_256x64 fakeregfile_32x46} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
