set corners {slow}
source flow/load.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lef $::env(VIEWS)/$::env(TOP).lef

# obstruction over every occupied layer
write_abstract_lef -bloat_occupied_layers $lef.whole
set stream [open $lef.whole]
set lines [split [read $stream] \n]
close $stream
file delete $lef.whole
if {[string first TopMetal2 [join $lines \n]] >= 0} {
  error "the abstract names TopMetal2, which the chip keeps for itself"
}

# straps on TopMetal1
# The bloated abstract covers TopMetal1 whole, which would keep the chip's own TopMetal1 off the block
# between the straps, so that layer is obstructed at the straps only.
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
if {[llength $straps] == 0} {
  error "no TopMetal1 straps in $::env(INPUT)"
}

proc rectangle {box} {
  global units
  lassign $box x1 y1 x2 y2
  return [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
    [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# supply pin shapes inside another are dropped
# The abstract gives each strap again as two short pieces at the block's edges.
proc inside {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$other ne $box && $a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} {
      return 1
    }
  }
  return 0
}

# antenna areas of the cells' pins
# write_abstract_lef gives the pins no antenna figures, and without them the chip's router can't check
# the wires that it joins to the block. Gate and diffusion areas are summed over what each port's net
# reaches inside the block, as the cells' own abstracts give them.
foreach file [list $cell_lef {*}$macro_lef] {
  set stream [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $stream] \n] {
    # Some lines of the kit's abstracts carry quotes that are not Tcl lists.
    if {![regexp {^\s*(\S+)\s+(\S+)} $line -> keyword value]} {
      continue
    }
    switch -- $keyword {
      MACRO {
        set macro $value
      }
      PIN {
        set pin $value
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        set key [list $keyword $macro $pin]
        if {![info exists antenna($key)] || $value > $antenna($key)} {
          set antenna($key) $value
        }
      }
    }
  }
  close $stream
}

# antenna areas of the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    set key [list ANTENNAGATEAREA [$master getName] $name]
    if {[info exists antenna($key)]} {
      set gate [expr {$gate + $antenna($key)}]
    }
    set key [list ANTENNADIFFAREA [$master getName] $name]
    if {[info exists antenna($key)]} {
      set diffusion [expr {$diffusion + $antenna($key)}]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
    error "input [$bterm getName] reaches no gate with an antenna area"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diffusion == 0.0} {
    error "output [$bterm getName] has no driver with a diffusion area"
  }
  set port_antenna([$bterm getName]) {}
  if {$gate > 0.0} {
    lappend port_antenna([$bterm getName]) [format "    ANTENNAGATEAREA %.4f ;" $gate]
  }
  if {$diffusion > 0.0} {
    lappend port_antenna([$bterm getName]) [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
  }
}

# abstract rewritten
set output {}
set pin ""
set section ""
set layer ""
set boxes {}
foreach line $lines {
  set words [string map {; ""} [string trim $line]]
  set keyword [lindex $words 0]
  if {$keyword eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$keyword eq "OBS"} {
    set section obs
  } elseif {$keyword eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$keyword eq "RECT" && $pin in {VDD VSS}} {
    lappend boxes [lrange $words 1 4]
    continue
  }
  if {$keyword eq "RECT" && $section eq "obs" && $layer eq "TopMetal1"} {
    continue
  }
  if {$boxes ne ""} {
    foreach box $boxes {
      if {![inside $box $boxes]} {
        lappend output "        RECT  [join $box] ;"
      }
    }
    set boxes {}
  }
  if {$keyword eq "END" && $section eq "obs"} {
    set section ""
  }
  if {$keyword eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
  }
  lappend output $line
  if {$keyword eq "USE" && [info exists port_antenna($pin)]} {
    lappend output {*}$port_antenna($pin)
    unset port_antenna($pin)
  }
  if {$keyword eq "LAYER" && $section eq "obs" && $layer eq "TopMetal1"} {
    foreach box $straps {
      lappend output "     [rectangle $box]"
    }
  }
}

if {[array size port_antenna] > 0} {
  error "no pin section for [lsort [array names port_antenna]] in the abstract"
}

set stream [open $lef w]
puts -nonewline $stream [join $output \n]
close $stream
