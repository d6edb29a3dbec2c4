# ------------------------------------------------------------------------------
# clock_slew.tcl : slew at every pin of the clock tree
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set corner [check_setting CHECK_CORNER]
set mode   [check_setting CHECK_MODE func]
check_read_libraries $corner
check_read_netlists

# The limit is taken from the constraints as they are read, so that a value
# computed in the SDC is seen exactly.
set clock_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_limits $word
        break
      }
    }
  }
  check_set_max_transition {*}$args
}
check_read_sdc
rename set_max_transition {}
rename check_set_max_transition set_max_transition

set level [check_setting CHECK_LEVEL none]
set tag   [string tolower ${mode}_$corner]
set name  [expr {$level eq "none" ? "clock_slew_${tag}_ps" : "${level}_clock_slew_${tag}_ps"}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock network pins
# ------------------------------------------------------------------------------
# Buffers, gates, inverters and the register clock pins that the clocks reach.
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  incr pins
  foreach side {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $side]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {!$pins} {
  error "no pin of a clock network in [check_setting CHECK_TOP]"
}

puts [format "note: %d clock pins, worst slew %.1f ps at %s" $pins $worst $worst_pin]

# With no limit in the constraints the worst slew is only a figure.
if {![llength $clock_limits]} {
  puts "note: the constraints set no slew limit on clock paths, so the figure has none"
  puts [format "CHECK %s %.2f none N/A" $name $worst]
  check_finish
}
set limit [tcl::mathfunc::min {*}$clock_limits]
check_result $name $worst <=$limit [expr {$worst <= $limit}]
check_finish
