# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps at the platform's 5.4 um, and M7 straps every 6.25 um for
# each net, so that every macro has both nets above it on M7 (M6 and M8 both run along x). A
# mesh of M8 and M9 straps spreads the current of the bumps (50 um apart for each net) over the
# die: 4 um M9 straps under the bumps every 25 um, and 2 um M8 straps every 6.25 um for each
# net. The block's pins are the M9 straps.
# The regfile under the notch's corner lies east of the last VSS strap on M9 and draws its
# current along M8 and then down M9 to the bump below it, so M8 and M9 carry no signals and are
# made as dense and as wide as their vias allow.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.581 -pitch 6.25 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 8.5 -pitch 25.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts at the deck's spacing of 45 nm on V6 and V7 and 57 nm on V8. The wide V6 cuts under
# M7 are 0.288 um long, so their pitch along x is 0.34 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run along x on M4. M5 straps of their own cross every bank, even the
# narrow regfiles, and join M6 straps of their own, which the core's M7 straps above pick up.
# Over the RAMs M6 keeps to 10.8 um, which leaves the crossbar its only free layer along x over
# the record banks. The regfiles, which draw the most current for their size, get M6 at 2.7 um.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
