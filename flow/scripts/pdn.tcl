# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Pitches come from static drop at SS on the placed design, with every input
# toggling at 0.2 (184 mW in all) and 4 mW in each SRAM, against 12.6 mV (2%
# of 0.63 V) on each rail. M5 and M6 at 5.4 um with M7 at 21.6 um dropped
# 35.5 mV, M7 at 10.8 um 22.1 mV, and M5 at 2.7 um on top of that 11.9 mV.
# M5 and M6 at 2.7 um with M7 at 10.8 um gave 8.0 mV on VDD and 7.4 mV on VSS.
# They take about 12% of the M5 tracks and 25% of M6.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart where the rule asks for
# 45, so the M6-M7 cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grid
# The M4 supply pins of every macro are joined by M5 straps across it. The
# core straps stop 2.16 um short of a macro at the sides and 1.08 um above and
# below it. With the full keep-out there, the macro straps ended 8 nm into an
# M6 strap above the table row, too little for a via.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells {fakeram_256x64 fakeregfile_32x46} -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
