# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
save_image -resolution $::env(VIEW_RESOLUTION) $::env(VIEW_PNG)
puts "views: wrote $::env(VIEW_PNG)"
