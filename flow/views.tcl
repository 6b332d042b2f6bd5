# DEF of a saved step

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)
puts "views: wrote $::env(VIEW_DEF)"
