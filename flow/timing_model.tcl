set corner $::env(CORNER)

# table points
# Each figure is timed at every point of its table and at a quarter, a half and three quarters of the way
# to the next. In run release_3_1c the midpoint alone missed a bend in the clock to output of sym_tdata[7]
# at the fast corner, where its output buffer's own table turns between 0.20 and 0.21 pF, and the early
# model read 2 ps optimistic at 0.2 pF.
set transitions {0.01 0.03 0.1 0.3 0.6 1.0}
set loads {0.002 0.01 0.04 0.12 0.3}
set fractions {0.25 0.5 0.75}
foreach points {transitions loads} {
  set between($points) {}
  foreach low [lrange [set $points] 0 end-1] high [lrange [set $points] 1 end] {
    foreach fraction $fractions {
      lappend between($points) [format %.6g [expr {$low + $fraction * ($high - $low)}]]
    }
  }
}

# block figures of both modes
# flow/port_timing.tcl times the routed netlist in sessions of its own, since the port budgets of this
# session can't be replaced. Each load costs the block a full timing update, so the loads of each mode are
# shared by two sessions. All four run while this session writes the constraints and the raw model.
if {$::env(MODE) eq "func"} {
  set work $::env(VIEWS)/model_work_$corner
  file delete -force $work
  file mkdir $work
  set ::env(SPEF) $::env(VIEWS)/$::env(TOP)_$corner.spef
  set ::env(WORK) $work
  set all_loads [concat $loads $between(loads)]
  foreach mode {func shift} {
    foreach part {0 1} {
      set ::env(MODE) $mode
      set ::env(TRANSITIONS) [expr {$part ? {} : [concat $transitions $between(transitions)]}]
      set ::env(LOADS) {}
      for {set i $part} {$i < [llength $all_loads]} {incr i 2} {
        lappend ::env(LOADS) [lindex $all_loads $i]
      }
      set sessions($mode,$part) [open "|sta -threads $::env(NUM_THREADS) -no_splash -exit flow/port_timing.tcl \
        > $work/block_${mode}_$part.txt 2> $work/block_${mode}_$part.log" w]
    }
  }
  set ::env(MODE) func
}

# routed block at the corner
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
# The functional session writes the models from the block's figures in both modes. The shift session
# writes its constraints only.
if {$::env(MODE) ne "func"} {
  exit
}

# arcs without derating
# write_timing_model gives the pins, their capacitances, the buses and the clock tree paths, the latter
# without derating and with the SDC's port driver. Its arcs are replaced.
set_clock_latency -source 0 [all_clocks]
set raw $work/$::env(TOP)_${corner}_raw.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $raw
set stream [open $raw]
set raw_text [read $stream]
close $stream

# figures of each mode
# A figure is keyed by port, check, edge and the transition or load at which it was timed.
set figures {}
set slews {}
foreach session [lsort [array names sessions]] {
  lassign [split $session ,] mode part
  set name block_${mode}_$part
  if {[catch {close $sessions($session)} message]} {
    error "the block can't be timed in $mode, see $work/$name.log: $message"
  }
  set count 0
  set stream [open $work/$name.txt]
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      figure {
        incr count
        lassign $line - port clock check edge condition value slew
        dict set figures $mode [list $port $check $edge $condition] $value
        if {$slew ne ""} {
          dict set slews $mode [list $port $check $edge $condition] $slew
        }
        dict set port_clock $port $clock
      }
      clock_transition {
      }
      default {
        error "unexpected line in $work/$name.txt: $line"
      }
    }
  }
  close $stream
  if {$count == 0} {
    error "no figures of the block in $work/$name.txt"
  }
}

# The figures of one port, check and edge over the table points, in one mode, or none where untimed.
proc row {mode port check edge points} {
  set values {}
  foreach point $points {
    lappend values [dict get $::figures $mode [list $port $check $edge $point]]
  }
  if {[lsort -unique $values] eq "none"} {
    return none
  }
  if {"none" in $values} {
    error "$port $check $edge in $mode is timed at some of $points only: $values"
  }
  return $values
}

# The worse of two rows, larger for every check but the early clock to output.
proc worse {check first second} {
  if {$first eq "none"} {
    return $second
  }
  if {$second eq "none"} {
    return $first
  }
  set pick [expr {$check eq "early" ? "min" : "max"}]
  return [lmap a $first b $second {tcl::mathfunc::$pick $a $b}]
}

# arcs of a port and check, for each mode or for both
# One arc serves both modes where their figures lie within the margin. Otherwise each mode gets its own,
# conditioned on scan_mode, which is constant in both. This holds for the reset ports, whose 7.407 ns bound
# the setup arc carries against a clock of another period in each mode, and which scan_mode connects to
# every reset pin of their domain in shift.
set margin 0.002
proc arcs {port check points} {
  set rows {}
  set split 0
  foreach edge {rise fall} {
    set func [row func $port $check $edge $points]
    set shift [row shift $port $check $edge $points]
    if {($func eq "none") != ($shift eq "none")} {
      set split 1
    } elseif {$func ne "none"} {
      foreach a $func b $shift {
        if {abs($a - $b) > $::margin} {
          set split 1
        }
      }
    }
    dict set rows func $edge $func
    dict set rows shift $edge $shift
    dict set rows both $edge [worse $check $func $shift]
  }
  if {$split} {
    return [list func [dict get $rows func] shift [dict get $rows shift]]
  }
  return [list both [dict get $rows both]]
}

# a table's values, made safe between its points
# Where a figure bulges out of the straight line between two points to the pessimistic side, both points
# move out by twice the largest bulge at the three points between them, and then by the margin. Twice
# covers a curve that bends once between two of the samples.
proc table {mode port check edge values points} {
  set inner none
  foreach source [expr {$mode eq "both" ? {func shift} : $mode}] {
    set inner [worse $check $inner [row $source $port $check $edge $::between($points)]]
  }
  if {$inner eq "none"} {
    error "$port $check $edge is timed at the table points but not between them"
  }
  set sign [expr {$check eq "early" ? -1.0 : 1.0}]
  set moves [lrepeat [llength $values] 0.0]
  set count [llength $::fractions]
  for {set i 0} {$i < [llength $values] - 1} {incr i} {
    set next [expr {$i + 1}]
    set low [lindex $values $i]
    set high [lindex $values $next]
    set bulge 0.0
    for {set k 0} {$k < $count} {incr k} {
      set line [expr {$low + [lindex $::fractions $k] * ($high - $low)}]
      set sample [lindex $inner [expr {$i * $count + $k}]]
      set bulge [expr {max($bulge, $sign * ($sample - $line))}]
    }
    foreach j [list $i $next] {
      lset moves $j [expr {max([lindex $moves $j], 2.0 * $bulge)}]
    }
  }
  return [lmap value $values move $moves {expr {$value + $sign * ($move + $::margin)}}]
}

proc values_text {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# setup and hold groups of an input
proc constraint_groups {port} {
  set groups {}
  foreach check {hold setup} {
    dict for {mode edges} [arcs $port $check $::transitions] {
      set tables {}
      dict for {edge values} $edges {
        if {$values ne "none"} {
          lappend tables "        ${edge}_constraint(port_transition) \{" \
            "          values(\"[values_text [table $mode $port $check $edge $values transitions]]\");" "        \}"
        }
      }
      if {[llength $tables]} {
        lappend groups "      timing() \{" "        related_pin : \"[dict get $::port_clock $port]\";" \
          "        timing_type : ${check}_rising;" {*}[condition $mode] {*}$tables "      \}"
      }
    }
  }
  return $groups
}

# scan_mode conditions of an arc
proc condition {mode} {
  switch -- $mode {
    func {
      return [list "        when : \"!scan_mode\";" "        sdf_cond : \"scan_mode == 1'b0\";"]
    }
    shift {
      return [list "        when : \"scan_mode\";" "        sdf_cond : \"scan_mode == 1'b1\";"]
    }
  }
  return {}
}

# clock to output group of an output
# The tables' loads are the pin's own capacitance, which the chip's timer adds, and the load at which the
# block was timed.
proc output_groups {port check capacitance} {
  set index [values_text [lmap load $::loads {expr {$load + $capacitance}}]]
  set groups {}
  dict for {mode edges} [arcs $port $check $::loads] {
    set tables {}
    dict for {edge values} $edges {
      if {$values eq "none"} {
        continue
      }
      set transitions none
      foreach source [expr {$mode eq "both" ? {func shift} : $mode}] {
        set row [lmap load $::loads {dict get $::slews $source [list $port $check $edge $load]}]
        set transitions [worse $check $transitions $row]
      }
      lappend tables "        cell_${edge}(port_load) \{" "          index_1(\"$index\");" \
        "          values(\"[values_text [table $mode $port $check $edge $values loads]]\");" "        \}" \
        "        ${edge}_transition(port_load) \{" "          index_1(\"$index\");" \
        "          values(\"[values_text $transitions]\");" "        \}"
    }
    if {[llength $tables]} {
      lappend groups "      timing() \{" "        related_pin : \"[dict get $::port_clock $port]\";" \
        "        timing_type : rising_edge;" {*}[condition $mode] {*}$tables "      \}"
    }
  }
  return $groups
}

# a model's text from the raw one
# The raw model's table templates, setup and hold arcs and clock to output arcs give way to the block's
# own. Everything else is the raw model's.
proc model_text {raw_text side} {
  set output {}
  set pin ""
  set skip 0
  foreach line [split $raw_text \n] {
    if {[regexp {^\s*lu_table_template\(} $line]} {
      set skip 1
    }
    if {$skip} {
      if {[regexp {^\s*\}} $line]} {
        set skip 0
        if {![info exists templates]} {
          set templates 1
          lappend output "  lu_table_template(port_transition) \{" "    variable_1 : constrained_pin_transition;" \
            "    index_1(\"[values_text $::transitions]\");" "  \}" "  lu_table_template(port_load) \{" \
            "    variable_1 : total_output_net_capacitance;" "    index_1(\"[values_text $::loads]\");" "  \}"
        }
      }
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line - pin]} {
      set depth 0
      set capacitance 0.0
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
        if {![regexp {timing_type\s*:\s*(setup|hold)_rising|timing_type\s*:\s*(rising|falling)_edge} $text]} {
          lappend output $text
        }
      }
      continue
    }
    if {$depth == 0 && $before > 0} {
      if {[dict exists $::port_clock $pin]} {
        if {[dict exists $::figures func [list $pin setup rise [lindex $::transitions 0]]]} {
          lappend output {*}[constraint_groups $pin]
        } else {
          lappend output {*}[output_groups $pin $side $capacitance]
        }
      }
      lappend output $line
      set pin ""
      continue
    }
    lappend output $line
  }
  if {![info exists templates]} {
    error "no table template in the raw model"
  }
  return [join $output \n]
}

# early and late models
foreach side {late early} {
  set models($side) $::env(VIEWS)/$::env(TOP)_${corner}_$side.lib
  set stream [open $models($side) w]
  puts -nonewline $stream [model_text $raw_text $side]
  close $stream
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
    set use "late model, for setup analysis (read_liberty -max): the latest clock to output delays, with the\
      5% late derating, and the slowest output transitions"
  } else {
    set use "early model, for hold analysis (read_liberty -min): the earliest clock to output delays, with the\
      5% early derating, and the fastest output transitions"
  }
  set note "$::env(TOP) at the $corner corner, arcs of the func and shift modes together, $use. Setup and\
    hold at the inputs are tables over the transition at the pin, the same in both models, and the clock to\
    output tables are over the load. Each value is the block's own derated figure at that point in the worse\
    of the two modes, moved out by twice any bulge of the figure between the table points and by 2 ps, with\
    the clock ports at the transition that the SDC's driving cell gives them. The reset ports' setup arcs hold\
    their 7.407 ns bound against their own clock, one arc for each value of scan_mode. Neither model counts the\
    port driver, the source latency of clk_axi or the clock uncertainty. The clock tree paths carry no\
    derating and count the SDC's driving cell at the clock port. The block's register paths, clock crossings\
    and reset bounds are signed off inside it."
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "no comment field in $model"
  }
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
}
