source flow/platform.tcl
source flow/$::env(TIMING_LEVEL)/config.tcl
source flow/model_libraries.tcl

set side $::env(TIMING_SIDE)
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set handoff $::env(HANDOFF_DIR)
set session $::env(TIMING_SESSION)
source $session/../port_groups.tcl

set results [open $session/$side.txt.tmp w]
proc record {args} {
  puts $::results [join $args " "]
}

proc macro_views {suffix} {
  return [lsearch -all -inline [regexp -all -inline {\S+} $::env(MACRO_VIEWS)] *$suffix]
}

# Any warning while the SDC is read, such as a port that matches nothing, stops the run.
proc read_mode_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list read_sdc $file]} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { error "$file: $message" }
  if {[regexp -nocase {[^\n]*warning[^\n]*} $output line]} { error "$file: $line" }
}

# CELL LIBRARIES
foreach file [model_liberty_files $corner $session/liberty] { read_liberty $file }

if {$side eq "netlist"} {
  # NETLIST
  # OpenROAD's database lets the SDC's mean arrival leave the tiles out of the
  # register count, as sign-off does, so the LEFs are read too.
  read_lef $tech_lef
  foreach vt $repair_vts { read_lef [cell_lef $vt] }
  foreach file [macro_views .lef] { read_lef $file }
  foreach file [macro_views _$corner.lib] { read_liberty $file }
  read_verilog $handoff/$level.v
  link_design $level
  read_spef $handoff/${level}_$corner.spef

  set ::clock_tree_built 1
  read_mode_constraints constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # REFERENCE REGISTERS
  # Arrival of the rising edge at each register that at_mean_arrival chose. OpenSTA
  # counts a -max port delay from the late arrival there and a -min one from the early.
  set chosen {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    if {[dict exists $chosen $clock]} { error "$clock has two reference registers" }
    dict set chosen $clock 1
    set pin $::clock_arrival::chosen($key)
    record reference $clock $label [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }

  # CLOCK PORTS
  # OpenSTA puts a port's driving cell on the wires to its loads, so the clock's arrival
  # at the port is read at those loads: the earliest and the latest rising edge.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
      if {![llength $loads]} { error "clock port $port drives nothing" }
      set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
      set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
      record clock [get_name $clock] $port $early $late
    }
  }
} else {
  # SHELL
  # The model is a pair: the late arcs as the corner's maximum library and the early
  # ones as its minimum library.
  read_liberty -max $handoff/${level}_${mode}_${corner}_late.lib
  read_liberty -min $handoff/${level}_${mode}_${corner}_early.lib
  read_verilog $session/shell.v
  link_design ${level}_shell

  set references {}
  set clock_ports {}
  set stream [open $session/netlist.txt]
  foreach line [split [read $stream] \n] {
    lassign $line kind clock pin early late
    if {$kind eq "reference"} {
      dict set references $clock [dict create -min $early -max $late]
    } elseif {$kind eq "clock"} {
      dict set clock_ports $pin [list $clock $early $late]
    }
  }
  close $stream

  # CLOCK PORTS
  # The model counts its arcs from an ideal edge at its clock pin, since it was written
  # without a driving cell there. The shell's clock ports get no driving cell, and each
  # clock's source latency is the block's own arrival at its clock port instead. A
  # driving cell here would see the model's lumped pin capacitance rather than the
  # block's extracted clock net, and its early delay differs by a few ps.
  proc undriven_clocks {args} {
    set ports [lmap port [lindex $args end] {
      if {[dict exists $::clock_ports [get_full_name $port]]} continue
      set port
    }]
    if {[llength $ports]} { ::block_driving_cell {*}[lreplace $args end end $ports] }
  }
  rename ::set_driving_cell ::block_driving_cell
  proc ::set_driving_cell {args} { undriven_clocks {*}$args }

  # PORT BUDGETS
  # A budget can only count from the clock's edge here, so each delay that counted from
  # the reference register is moved by that register's arrival in the block: an input
  # delay grows by it and an output delay shrinks by it, the late arrival for -max and
  # the early one for -min. That arrival already holds the clock port's own, so every
  # port delay is marked as including the source latency, which OpenSTA would add again.
  proc at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival $clock]
  }
  proc moved_delay {command direction args} {
    set args [linsert $args 0 -source_latency_included]
    set at [lsearch -exact $args -mean_arrival]
    if {$at < 0} {
      return [$command {*}$args]
    }
    set clock [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set sides {}
    foreach side {-max -min} {
      set at [lsearch -exact $args $side]
      if {$at >= 0} {
        lappend sides $side
        set args [lreplace $args $at $at]
      }
    }
    if {![llength $sides]} { set sides {-max -min} }
    set delay [lindex $args end-1]
    if {![string is double -strict $delay]} { error "$command $args: no delay before the port list" }
    if {![dict exists $::references $clock]} { error "the netlist gave no reference register for $clock" }
    foreach side $sides {
      set arrival [dict get $::references $clock $side]
      set moved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      $command $side {*}[lreplace $args end-1 end-1 $moved]
    }
  }
  rename ::set_input_delay ::block_input_delay
  rename ::set_output_delay ::block_output_delay
  proc ::set_input_delay {args} { moved_delay ::block_input_delay input {*}$args }
  proc ::set_output_delay {args} { moved_delay ::block_output_delay output {*}$args }

  # MODE CONSTRAINTS
  # The mode SDC is read as it stands, less the helper that finds the mean register.
  set stream [open constraints/$level/$mode.sdc]
  set text [read $stream]
  close $stream
  set helper "source /opt/signoff/sdc.tcl\n"
  if {[string first $helper $text] != 0} { error "constraints/$level/$mode.sdc does not start with $helper" }
  set stream [open $session/mode.sdc w]
  puts -nonewline $stream [string range $text [string length $helper] end]
  close $stream
  read_mode_constraints $session/mode.sdc
  set_propagated_clock [all_clocks]
  dict for {port arrival} $clock_ports {
    lassign $arrival clock early late
    if {$port ni [lmap pin [get_property [get_clocks $clock] sources] { get_full_name $pin }]} {
      error "$clock is not on shell port $port"
    }
    set_clock_latency -source -early $early [get_clocks $clock]
    set_clock_latency -source -late $late [get_clocks $clock]
  }

  # A model must carry the block's own OCV derates in its arcs, so its instance is held
  # at a derate of 1 and a model written at nominal delay fails here. The port drivers
  # keep the mode's derates, as in the block's own timing.
  set_timing_derate -early -cell_delay 1.0 [get_cells block]
  set_timing_derate -late -cell_delay 1.0 [get_cells block]

  # write_sdc leaves out -source_latency_included, which every port delay here carries.
  write_sdc -no_timestamp $session/shell.sdc
  set stream [open $session/shell.sdc]
  set text [read $stream]
  close $stream
  set text [regsub -all -line {^(set_(?:input|output)_delay) } $text {\1 -source_latency_included }]
  set stream [open $session/shell.sdc w]
  puts -nonewline $stream $text
  close $stream
}

# PORT GROUPS
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}
set grouped {}
foreach {name direction names} $port_groups {
  set ports [get_ports -quiet $names]
  if {![llength $ports]} { error "port group $name matches no port" }
  record group $name $direction [llength $ports]
  foreach port $ports {
    set port_name [get_full_name $port]
    if {[dict exists $grouped $port_name]} { error "$port_name is in groups [dict get $grouped $port_name] and $name" }
    dict set grouped $port_name $name
    if {[get_property $port direction] ne $direction} { error "$port_name of group $name is no $direction" }
  }
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {path_delay check} {max setup min hold} {
    set worst {}
    foreach path [find_timing_paths $from $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {[llength $worst]} {
      record slack $name $check {*}$worst
    } else {
      record slack $name $check none
    }
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {![dict exists $grouped $port_name] && ![dict exists $clock_sources $port_name]} {
    error "$port_name is in no port group"
  }
}

record end
close $results
file rename -force $session/$side.txt.tmp $session/$side.txt
