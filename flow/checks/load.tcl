# ------------------------------------------------------------------------------
# load.tcl : design loading and result lines for the checks
# ------------------------------------------------------------------------------

set check_failed 0

proc check_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc check_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file: $path"
  }
  return $path
}

proc check_result {name value limit passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "CHECK %s %.2f %s %s" $name $value $limit $verdict]
  if {!$passed} {
    set ::check_failed 1
  }
}

proc check_finish {} {
  exit [expr {$::check_failed ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# The kit's file names carry the corner, and SIMPLE_RVT_FF has a second, later
# issue that is not used.
proc check_read_libraries {corner} {
  set platform [check_setting PLATFORM_DIR [check_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  foreach vt [check_setting CHECK_VT "LVT RVT SLVT"] {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty [check_file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  foreach lib [check_setting CHECK_MACRO_LIBS none] {
    if {$lib ne "none"} {
      read_liberty [check_file $lib]
    }
  }
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# A hardened block is read as its own netlist, so the levels are timed flat,
# and each of its instances gets the block's parasitics under its own path.
proc check_read_netlists {} {
  foreach netlist [check_setting CHECK_NETLISTS] {
    read_verilog [check_file $netlist]
  }
  link_design [check_setting CHECK_TOP]

  read_spef [check_file [check_setting CHECK_SPEF]]
  set block [check_setting CHECK_BLOCK none]
  set instances {}
  if {$block ne "none"} {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $block"]
    if {![llength $instances]} {
      error "no instance of $block in [check_setting CHECK_TOP]"
    }
    set spef [check_file [check_setting CHECK_BLOCK_SPEF]]
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
  }

  # Every loaded net must carry extracted parasitics. The extractor writes
  # none for an output that drives nothing, such as an unused full-adder sum.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {![regexp {unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation -> block]} {
    error "cannot read the unannotated drivers"
  }
  set listed [regexp -all -inline {\S+} $block]
  if {[llength $listed] != $missing} {
    error "[llength $listed] unannotated drivers listed of $missing"
  }
  set loaded {}
  foreach name $listed {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    # an output left on no net drives nothing (a full adder's unused carry)
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $pin is_port]} {
        lappend loaded $name
        break
      }
    }
  }
  if {[llength $loaded] || $partial > 0} {
    error "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4])\
           and $partial with only part of them"
  }
  return $instances
}

proc check_read_sdc {} {
  set ::SIGNOFF_MODE [check_setting CHECK_MODE func]
  read_sdc [check_file [check_setting CHECK_SDC]]
}

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# A database is read as it is. A DEF needs the technology and cell LEFs first.
proc check_read_layout {path} {
  check_file $path
  if {[string match *.odb $path]} {
    read_db $path
  } else {
    foreach lef [check_setting CHECK_LEFS] {
      read_lef [check_file $lef]
    }
    read_def $path
  }
  return [ord::get_db_block]
}

proc check_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ------------------------------------------------------------------------------
# Workload windows and their dumps
# ------------------------------------------------------------------------------
# The bench log gives each window as FIGURE NAME_start_ns and NAME_end_ns.
proc check_window {name} {
  if {![info exists ::check_figures]} {
    set ::check_figures {}
    set log [open [check_file [check_setting CHECK_BENCH_LOG]]]
    while {[gets $log line] >= 0} {
      if {![string match FIGURE* $line]} {
        continue
      }
      if {[scan $line "FIGURE %s %f %s" figure value rest] != 2} {
        error "cannot read bench line: $line"
      }
      dict set ::check_figures $figure $value
    }
    close $log
  }
  foreach end {start end} {
    if {![dict exists $::check_figures ${name}_${end}_ns]} {
      error "the bench log has no FIGURE ${name}_${end}_ns"
    }
  }
  set start [dict get $::check_figures ${name}_start_ns]
  set end   [dict get $::check_figures ${name}_end_ns]
  if {$end <= $start} {
    error "window $name ends at $end ns, before its start at $start ns"
  }
  list $start $end
}

# CHECK_VCD names one dump, or one a window with %s for the window's name.
proc check_window_dump {name} {
  set pattern [check_setting CHECK_VCD]
  set vcd [check_file [expr {[string match *%s* $pattern] ? [format $pattern $name] : $pattern}]]
  set dump [open $vcd]
  set header ""
  while {[gets $dump line] >= 0 && ![string match *\$enddefinitions* $line]} {
    append header " $line"
  }
  close $dump
  if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns|us)\s+\$end} $header -> count unit]} {
    error "$vcd: cannot read the time scale"
  }
  list $vcd [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
}

# Reads one window's activity, which must cover 95% of the leaf pins, and
# returns its start, end and annotated pin count.
proc check_read_activity {name} {
  lassign [check_window $name] start end
  lassign [check_window_dump $name] vcd step_ns
  set leaf_pins [llength [get_pins -hierarchical -quiet -filter "is_hierarchical == 0" *]]
  if {!$leaf_pins} {
    error "the design has no pins"
  }
  with_output_to_variable text {
    read_vcd -scope [check_setting CHECK_VCD_SCOPE] -begin_time [expr {round($start / $step_ns)}] \
      -end_time [expr {round($end / $step_ns)}] $vcd
  }
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    error "cannot read the activity count of window $name"
  }
  if {$annotated < 0.95 * $leaf_pins} {
    error "window $name: the dump gives the activity of $annotated of $leaf_pins pins"
  }
  list $start $end $annotated
}
