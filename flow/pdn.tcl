source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen counts a strap's offset from the core edge to its centre. The M8 and M9
# straps are set in die coordinates so that every bump, centred at 25 um plus a
# multiple of 50 um, has one strap of its own net 2.5 um from its middle and a
# second one at its edge.
set core [ord::get_db_core]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set top_width 1.6
set top_pitch 10.0
proc top_offset {centre origin pitch} {
    return [expr {fmod($centre - $origin + 10 * $pitch, $pitch)}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [top_offset 2.5 $core_y $top_pitch]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [top_offset 2.5 $core_x $top_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays under the wide M9 straps fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars. The core M5 straps cross them and connect
# to them here.
#
# The core grid places no via within this halo. The first rail above the tag
# column lies 1.995 um over its macros, so a 2.0 um top halo left that rail
# with no via from x = 21.8 to 40.5 um, and run 12's VSS peak (1.57%) stood
# in the row on it. 1.9 um reaches the rail and leaves every other rail as
# it was.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x28} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 1.9} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUTPUT)
