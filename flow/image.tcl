# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Draw with the supply straps hidden, which would cover the cells
# Display controls work only inside the viewer, so the drawing runs there without a window.
proc draw_layout {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {[info exists ::env(VIEW_CELLS_ONLY)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(VIEW_RESOLUTION) $::env(VIEW_PNG)
}
gui::show draw_layout false
puts "views: wrote $::env(VIEW_PNG)"
