# PNG picture of a DEF
#
# Usage: DEF=placed.def IMAGE=out.png [LEFS="extra.lef ..."] [WIDTH=1200] \
#   [AREA="x0 y0 x1 y1"] QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
file mkdir [file dirname $::env(IMAGE)]
file delete $::env(IMAGE)

# cells and macros alone, since the supply grid would cover them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image -width $width {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no image written to $::env(IMAGE)"
}
