source $::env(TECH_DIR)/kit.tcl

# corners: slow alone unless a stage asks for more
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_lib($corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [lindex $corners 0]
  read_liberty $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty $lib
  }
}

set_thread_count $::env(NUM_THREADS)
