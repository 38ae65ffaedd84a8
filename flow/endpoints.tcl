# worst endpoints of each corner and check, as this session times them
# The ECO stages write the table after their repair, so that the flow's own last view can be set beside
# the sign-off's figures endpoint by endpoint (scripts/correlate_endpoints.py).
proc write_endpoint_slacks {file_name corners count} {
  set stream [open $file_name w]
  puts $stream "corner\tcheck\tendpoint\tslack_ns"
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        close $stream
        utl::error FLW 80 "no $check path timed at the $corner corner"
      }
      foreach path [lrange $paths 0 [expr {$count - 1}]] {
        puts $stream [format "%s\t%s\t%s\t%.4f" $corner $check \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  close $stream
}
