read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
read_def $env(DEF_FILE)

# a given height in pixels sets the scale, else 0.05 um a pixel
set resolution 0.05
if {[info exists env(IMAGE_HEIGHT)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron] / $env(IMAGE_HEIGHT)}]
}
# layers left out of the picture, such as a supply mesh that hides the cells
set options {}
if {[info exists env(HIDE_LAYERS)]} {
  foreach layer $env(HIDE_LAYERS) {
    lappend options [list Layers/$layer false]
  }
}
save_image -resolution $resolution {*}[concat {*}[lmap option $options {list -display_option $option}]] $env(IMAGE_FILE)
