# Channel partition power grid

source flow/qos_channel/settings.tcl
set_thread_count $::env(THREADS)
source flow/common/stages.tcl

read_db $::env(BUILD)/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the partition's supply pins, where the top's M8 mesh
# lands on it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default V6 arrays stand 34 nm apart, under the 45 nm that the
# layout rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch

# Payload macro grid
# The macros' supply pins are M4 bars across their full width, which the M5
# straps cross. Each macro draws about 9 mA on a rail. With the core's M6
# alone above the M5 straps, most of the drop was in the M6 straps and the
# V5 cuts over the macro, so the macro grid has M6 straps of its own at half
# the core's pitch and M5 straps at half the former pitch.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells $macros -halo $macro_grid_halo
add_pdn_stripe -grid payload -layer M5 \
  -width [dict get $macro_strap width] \
  -spacing [dict get $macro_strap spacing] \
  -pitch [dict get $macro_strap pitch] \
  -offset [dict get $macro_strap offset]
add_pdn_stripe -grid payload -layer M6 \
  -width [dict get $macro_m6_strap width] \
  -spacing [dict get $macro_m6_strap spacing] \
  -pitch [dict get $macro_m6_strap pitch] \
  -offset [dict get $macro_m6_strap offset]
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch $via67_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
