set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
read_db $::env(INPUT)
read_spef $::env(VIEWS)/$::env(TOP)_$corner.spef

# constraints of the mode
set clock_tree_built 1
set SIGNOFF_MODE $::env(MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]

# The port budgets refer to clock pins inside the block, which only this session can resolve, so the
# constraints as signed off are written out with those pins named.
write_sdc -no_timestamp $::env(VIEWS)/$::env(TOP)_$::env(MODE)_$corner.sdc

# models for both modes
# The flops' setup and hold at the data and the scan input do not depend on scan_en, so the shift session
# would write the functional models again, within 0.1 ps. scan_en and scan_mode, constant in both modes,
# get no arcs.
if {$::env(MODE) ne "func"} {
  exit
}

# The model would count the port driver into every arc and the clock's source latency into its clock
# arrivals, and the chip gives both again.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# arcs without derating
# write_timing_model drops the derates and keeps one delay per arc, the late one, so its setup and hold
# read small and its minimum clock to output reads late. Its arcs, tables and clock tree paths are the
# start of both models.
set raw $::env(VIEWS)/$::env(TOP)_${corner}_raw.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $raw
set stream [open $raw]
set raw_text [read $stream]
close $stream
file delete $raw

# Each model is bounded by the block's own figures, timed as the chip would see them at every port and
# edge: setup and hold in the late and the early model alike, the late clock to output in the late one and
# the early clock to output in the early one. Both sides are timed by flow/port_timing.tcl with the SDC's
# derates, in sessions of their own, since the port budgets here can't be replaced.
proc port_figures {args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set figures {}
  foreach line [split [exec {*}$::figure_command 2>@ stderr] \n] {
    if {[lindex $line 0] eq "figure"} {
      lassign $line - port clock check edge value
      dict set figures [list $port $check $edge] $value
      dict set ::port_clock $port $clock
    }
  }
  foreach name [dict keys $args] {
    unset ::env($name)
  }
  return $figures
}

# block figures
set ::env(SPEF) $::env(VIEWS)/$::env(TOP)_$corner.spef
set figure_command [list openroad -no_splash -exit flow/port_timing.tcl]
set block [port_figures]
if {[dict size $block] == 0} {
  error "no port figures of the block"
}

# a clock to output table of the model
# The table is pinned to the block at the load where both are timed, the SDC's port load and the model's
# own output pin capacitance, and scaled about that point by the derate. Above that load the late tables
# rise by 10% more than write_timing_model's, whose slope falls short of the block's by up to 18 ps at
# 0.4 pF at the slow corner.
proc table_values {index values offset scale pivot} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set at [lindex $values end]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$pivot <= [lindex $index $i] || $i == [llength $index] - 1} {
      set low [lindex $index [expr {$i - 1}]]
      set fraction [expr {($pivot - $low) / ([lindex $index $i] - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      set at [expr {$before + $fraction * ([lindex $values $i] - $before)}]
      break
    }
  }
  set scaled {}
  foreach value $values {
    set factor [expr {$scale > 1.0 && $value > $at ? $scale + 0.05 : $scale}]
    lappend scaled [format %.5f [expr {$value + $offset + ($factor - 1.0) * ($value - $at)}]]
  }
  return [join $scaled ,]
}

# a model's text from the raw one
# Setup and hold arcs are written afresh from the constraint values, and each clock to output table is
# moved by its offset. Everything else is the raw model's.
proc model_text {raw_text constraint offset scale} {
  set output {}
  set pin ""
  set skip 0
  foreach line [split $raw_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line - pin]} {
      set depth 0
      set capacitance 0.0
      set edge ""
    }
    if {$pin eq ""} {
      lappend output $line
      continue
    }
    regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line - capacitance
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set group_depth $depth
    }
    set before $depth
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists group]} {
      if {$line ne [lindex $group 0]} {
        lappend group $line
      }
      if {$depth == $group_depth} {
        set text [join $group \n]
        unset group
        if {[regexp {timing_type\s*:\s*(setup|hold)_rising} $text]} {
          continue
        }
        if {[regexp {timing_type\s*:\s*rising_edge} $text]} {
          set moved {}
          foreach row [split $text \n] {
            if {[regexp {cell_(rise|fall)\(} $row - edge]} {
            } elseif {[regexp {^(\s*)index_1\("([^"]+)"\)} $row - - index]} {
            } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\)} $row - indent values]} {
              set key [list $pin $edge]
              set shift [expr {[dict exists $offset $key] ? [dict get $offset $key] : 0.0}]
              set pivot [expr {0.020 + $capacitance}]
              set row "${indent}values(\"[table_values $index $values $shift $scale $pivot]\");"
              set edge ""
            } elseif {[regexp {_transition\(} $row]} {
              set edge ""
            }
            lappend moved $row
          }
          set text [join $moved \n]
        }
        lappend output $text
      }
      continue
    }
    if {$depth == 0 && $before > 0} {
      foreach check {hold setup} {
        set rows {}
        foreach edge {rise fall} {
          set key [list $pin $check $edge]
          if {[dict exists $constraint $key]} {
            lappend rows "        ${edge}_constraint(scalar) \{" \
              "          values(\"[format %.5f [dict get $constraint $key]]\");" "        \}"
          }
        }
        if {[llength $rows]} {
          lappend output "      timing() \{" "        related_pin : \"[dict get $::port_clock $pin]\";" \
            "        timing_type : ${check}_rising;" {*}$rows "      \}"
        }
      }
      lappend output $line
      set pin ""
      continue
    }
    lappend output $line
  }
  return [join $output \n]
}

# early and late models, pinned to the block and then moved by the margin
# A second round moves each setup and hold onto the block's, where the model's own clock pin shifts it, and
# each clock to output table towards the pessimistic side only. The margin of 2 ps covers Liberty's five
# digits. Away from the SDC's load the tables keep write_timing_model's slope, which is not the block's.
set margin 0.002
set pins $::env(VIEWS)/$::env(TOP)_pins.csv
set work $::env(VIEWS)/model_work_$corner
file mkdir $work
foreach side {late early} scale {1.05 0.95} sign {1 -1} {
  set constraint {}
  dict for {key value} $block {
    lassign $key port check edge
    if {$check in {setup hold} && $value ne "none"} {
      dict set constraint $key $value
    }
  }
  set offset {}
  set model $::env(VIEWS)/$::env(TOP)_${corner}_$side.lib
  set figure_command [list sta -no_splash -exit flow/port_timing.tcl]
  foreach round {1 2 3} {
    set stream [open $model w]
    puts -nonewline $stream [model_text $raw_text $constraint $offset $scale]
    close $stream
    if {$round == 3} {
      break
    }
    set figures [port_figures MODEL $model PINS $pins WORK $work]
    dict for {key value} $block {
      lassign $key port check edge
      if {$value eq "none" || ![dict exists $figures $key] || [dict get $figures $key] eq "none"} {
        continue
      }
      set difference [expr {$value - [dict get $figures $key]}]
      if {$check in {setup hold}} {
        dict set constraint $key [expr {[dict get $constraint $key] + $difference + ($round == 2 ? $margin : 0.0)}]
      } elseif {$check eq $side} {
        set old [expr {[dict exists $offset [list $port $edge]] ? [dict get $offset [list $port $edge]] : 0.0}]
        set difference [expr {$sign * max(0.0, $sign * $difference)}]
        dict set offset [list $port $edge] [expr {$old + $difference + ($round == 2 ? $sign * $margin : 0.0)}]
      }
    }
  }
  set models($side) $model
}
file delete -force $work

# supplies as power pins, and what each model is
# The model lists VDD and VSS as signal inputs, which the netlist does not have.
foreach side {late early} {
  set model $models($side)
  set stream [open $model]
  set text [read $stream]
  close $stream
  set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+)} $text] 1]
  set count 0
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set power "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    incr count [regsub -all -- [string map {( \\( ) \\) . \\. \{ \\\{ \} \\\}} $pin] $text $power text]
  }
  if {$count != 2} {
    error "found $count of the supply pins VDD and VSS in $model"
  }
  regsub {library \(([^)]+)\)} $text "library (\\1_$side)" text
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  if {$side eq "late"} {
    set use "late model, for setup analysis (read_liberty -max): clock to output delays with the 5% late\
      derating"
  } else {
    set use "early model, for hold analysis (read_liberty -min): minimum clock to output delays with the 5%\
      early derating"
  }
  set note "$::env(TOP) at the $corner corner, arcs of the func and shift modes together, $use. Setup and\
    hold at the inputs are the block's own derated figures at each port and edge plus 2 ps, in both models.\
    Neither counts the port driver, the source latency of clk_axi or the clock uncertainty, and the clock\
    tree paths carry no derating. The block's register paths, clock crossings and reset bounds are signed\
    off inside it, and the reset ports' setup holds their 8.51 ns bound against their own clock."
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "no comment field in $model"
  }
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
}
