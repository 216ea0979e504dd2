# Abstract LEF of RAST_DB, written as the hand-off view is, for the column check before that view exists

read_db $::env(RAST_DB)
file mkdir [file dirname $::env(RAST_ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(RAST_ABSTRACT_LEF)
puts "Abstract: $::env(RAST_ABSTRACT_LEF)"
