# Power grid

source [file dirname [info script]]/common.tcl

read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps, and M7 straps that carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts to 80 nm, since the default array breaks the deck's
# V6 spacing of 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# Cover each line macro with M5 straps that cross its M4 supply pins, and
# thin M6 above it, because M6 is the only east-west signal layer there
set halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
define_pdn_grid -name line_macros -macro -cells fakeregfile_128x64 -orient {R0 MY} \
  -halo $halo -voltage_domains CORE
add_pdn_stripe -grid line_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_MACRO_PITCH) -offset 1.0
add_pdn_stripe -grid line_macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_MACRO_PITCH) -offset 1.0
add_pdn_connect -grid line_macros -layers {M4 M5}
add_pdn_connect -grid line_macros -layers {M5 M6}
add_pdn_connect -grid line_macros -layers {M6 M7} -cut_pitch 0.08

# Keep the core M6 straps over the tag macros, and give their grid no halo.
# A thinned M6 there left rails unconnected (PSM-0069), and a halo beside the
# mask macro's grid left a channel that pdngen could not repair (PDN-0179).
define_pdn_grid -name tag_macros -macro -cells fakeregfile_32x46 -orient {R0 MY} \
  -halo [lrepeat 4 $::env(PDN_TAG_HALO)] -voltage_domains CORE
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_MACRO_PITCH) -offset 1.0
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 3_pdn
