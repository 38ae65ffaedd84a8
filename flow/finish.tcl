set corners {slow}
source flow/load.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]

# plain fill only: decap cells break Metal1 spacing on this kit
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# nothing of the block on TopMetal2
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        utl::error FLW 50 "[$net getName] has a TopMetal2 shape"
      }
    }
  }
}

write_db $::env(OUTPUT)
write_def $output_dir/final.def
write_verilog -remove_cells $fill_cells $output_dir/final.v
