read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULT_DIR)/$::env(PICTURE_DEF)

# A window of the layout, in um, with the named nets and cells highlighted.
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Net -name $pattern -highlight 0
    select -type Inst -name $pattern -highlight 1
  }
}
save_image {*}$area -width 1200 $::env(PICTURE)
