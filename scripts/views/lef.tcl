# Abstract of the final layout

read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
puts "lef: wrote $::env(VIEWS_OUT), [file size $::env(VIEWS_OUT)] bytes"
