source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
proc read_libraries {} {
  global repair_vts
  define_corners slow fast
  foreach corner {slow fast} {
    foreach vt $repair_vts {
      foreach file [liberty_files $corner $vt] { read_liberty -corner $corner $file }
    }
    foreach file [macro_views $corner.lib] { read_liberty -corner $corner $file }
  }
}

# Views of the hardened blocks that the build's make passes in MACRO_VIEWS.
proc macro_views {suffix} {
  return [lsearch -all -inline [regexp -all -inline {\S+} $::env(MACRO_VIEWS)] *$suffix]
}

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, stops the run.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set output [utl::teeStringEnd]
  if {$failed} { error $message }
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $output line]} {
    utl::error FLW 1 "$file: $line"
  }
}

# The flow times shift and capture together, so the scan enable stays free here
# and the sign-off modes hold it by case analysis. Setup from the scan enable itself
# is dropped, because sign-off never times it and its fanout of every scan flop
# would otherwise be repaired for a 1 ns cycle. A level may add to this for checks of
# other modes that func leaves out.
proc read_flow_constraints {} {
  read_constraints $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[file exists flow/$::design/flow_constraints.tcl]} {
    source flow/$::design/flow_constraints.tcl
  }
}

# HOLD REPAIR
# A level may free delay cells, which the platform bars, for hold repair alone, since
# one of them gives the delay of several buffers. An untouchable port buffer, such as
# a hand-built line's, stops hold repair (RSZ-3009) when it is the port net's only
# load, so those buffers are freed for hold repair alone, which buffers in front of
# them (top-r4).
proc repair_hold {} {
  global hold_buffer_percent hold_delay_cells
  if {[info exists hold_delay_cells]} {
    set delay_cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $delay_cells
  }
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
        lappend port_buffers $inst
      }
    }
  }
  foreach inst $port_buffers { $inst setDoNotTouch 0 }
  repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent
  foreach inst $port_buffers { $inst setDoNotTouch 1 }
  if {[info exists hold_delay_cells]} {
    set_dont_use $delay_cells
  }
}

proc write_stage {name} {
  global build
  global_connect
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
