set corners {slow}
source flow/load.tcl
read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
