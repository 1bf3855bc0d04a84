# Checks that stop a layout stage: constraints that match nothing, unconstrained endpoints,
# illegal macros, loose supply pins and a broken power grid
#
# A stage sources this file before open.tcl, so that the constraints are read under watch.

# Constraints that match nothing
# read_sdc only warns when a query finds nothing, and a command given an empty list then does nothing.
# Its messages are captured, printed again and kept for check_sdc, which fails on any line but an
# [INFO] one.
proc sdc_capture_begin {args} {
  sta::redirect_string_begin
}

proc sdc_capture_end {command code result operation} {
  set text [sta::redirect_string_end]
  puts -nonewline $text
  append ::sdc_messages $text
}

trace add execution read_sdc enter sdc_capture_begin
trace add execution read_sdc leave sdc_capture_end

proc check_sdc {} {
  if {![info exists ::sdc_messages]} {
    error "check_sdc: the constraints were not read under watch"
  }
  set messages {}
  foreach line [split $::sdc_messages "\n"] {
    if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} { lappend messages $line }
  }
  if {[llength $messages]} {
    error "check_sdc: messages while reading the constraints ([llength $messages]):\n[join $messages \n]"
  }
  puts "check_sdc: constraints read without warnings"
}

# Unconstrained endpoints
# check_setup prints nothing and returns 1 when every endpoint is timed; anything else fails.
proc check_constrained {} {
  with_output_to_variable text {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
  }
  if {$clean != 1 || [string trim $text] ne ""} {
    puts -nonewline $text
    set count [regexp -all -line {^\s+\S} $text]
    error "check_constrained: check_setup found untimed ports, registers or endpoints ($count listed above)"
  }
  puts "check_constrained: every endpoint, port and register is timed"
}

# Macros
# Only R0 and MY keep an SRAM's pins on its M4 tracks; each macro must be fixed, inside the core
# and clear of the others.
proc check_macros {} {
  set core [$::block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $box]
  }
  if {![llength $placed]} {
    error "check_macros: no macro found"
  }
  if {[llength $faults]} {
    error "check_macros: illegal macros ([llength $faults] faults):\n[join $faults \n]"
  }
  puts "check_macros: [llength $placed] macros fixed, R0 or MY, inside the core, apart"
}

# Supplies
# Every supply pin of every instance must be on a supply net of its own kind.
proc check_supplies {} {
  set faults {}
  set pins 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {!$pins} {
    error "check_supplies: no supply pin found"
  }
  if {[llength $faults]} {
    error "check_supplies: supply pins off their nets ([llength $faults]), up to 20 of them:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check_supplies: $pins supply pins connected"
}

# Power grid
# Each supply net must hang together from its pins down to the cells' rails. Cells count only
# where they sit in rows, so this waits for a legal placement.
proc check_grid {} {
  set kinds {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
      lappend kinds [$net getSigType]
    }
  }
  if {"POWER" ni $kinds || "GROUND" ni $kinds} {
    error "check_grid: no power or no ground net"
  }
  puts "check_grid: [llength $kinds] supply nets connected"
}
