source flow/common.tcl
source flow/model_libraries.tcl

set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $build/final.odb

# NETLISTS
# The netlist without supplies leaves out the cells that have no logic pins. The one
# with supplies keeps every cell, as in the GDS.
if {$view eq "netlist"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_pg.v
  exit
}

# MODE CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival, which the
# SDC finds on the built tree, and the SDC is written out with that register named.
# The parasitics are read first so that it is found on extracted wires. With both
# corners loaded one register serves both, where sign-off, reading the SDC a corner
# at a time, can take another at each.
if {$view eq "constraints"} {
  read_libraries
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${design}_$::env(HANDOFF_MODE).sdc
  exit
}

# PORT SLEWS
# The slew that the mode constraints' driving cell gives each input, measured in a
# session of its own. The timing models take it as an input transition, since with
# the driving cell itself they would count its delay into every arc, and the chip's
# own driver adds its delay at the pin.
set corner $::env(HANDOFF_CORNER)
if {$view eq "port_slews"} {
  foreach file [model_liberty_files $corner $build/lib/port_slews_$corner] { read_liberty $file }
  foreach file [macro_views $corner.lib] { read_liberty $file }
  read_spef $handoff/${design}_$corner.spef
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set stream [open $::env(PORT_SLEWS).tmp w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $stream [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
      }
    }
  }
  close $stream
  file rename -force $::env(PORT_SLEWS).tmp $::env(PORT_SLEWS)
  exit
}

# TIMING MODEL
# One mode and corner a session, since with several corners loaded every model gets
# the slow clock-to-output.
set mode $::env(HANDOFF_MODE)
set library ${design}_${mode}_$corner
foreach file [model_liberty_files $corner $build/lib/$library] { read_liberty $file }
foreach file [macro_views $corner.lib] { read_liberty $file }
read_constraints $::env(HANDOFF_SDC)
source $::env(PORT_SLEWS)
read_spef $handoff/${design}_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name $library $handoff/$library.lib.tmp
set stream [open $handoff/$library.lib.tmp]
set text [read $stream]
close $stream

# ARCS OF THE MODEL
# Clock-tree-path arcs give the nominal insertion and are left as written.
set checks {}
set clocked {}
set through {}
set loads {}
set pin ""
set related ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} continue
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    switch $type {
      setup_rising - hold_rising { dict set checks $pin $related 1 }
      rising_edge { dict set clocked $pin $related 1 }
      combinational { dict set through $pin $related 1 }
      min_clock_tree_path - max_clock_tree_path {}
      default { utl::error FLW 157 "$library: $pin has a $type arc, which the OCV step does not measure" }
    }
  }
  if {$loads eq "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set loads [lmap load [split $index ","] { string trim $load }]
  }
}
foreach arcs [list $checks $clocked] {
  dict for {pin clocks} $arcs {
    if {[dict size $clocks] != 1} {
      utl::error FLW 155 "$library: $pin has arcs from [dict size $clocks] clocks"
    }
  }
}

# OCV
# write_timing_model leaves the derates out, and a Liberty arc gives one delay for
# both early and late paths. Each arc is measured again with the mode's derates and
# without them, and moved by the difference. An input's checks come from the worst
# slack from the pin at a zero input delay. A clock-to-output arc comes from the
# latest arrival at each load of its table, and its early twin from the earliest
# arrival; a pin-to-pin arc likewise. The difference form keeps the model's own
# reference points. Pin-to-pin paths are cut while the clocked arcs are measured, so
# that each arc is measured on its own paths.
proc slack_of {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 156 "[get_full_name $object] has no $property, so its arc cannot be measured"
  }
  return $value
}

proc path_slack {from to edge side} {
  set ends [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay $side]
  if {[llength $ends] != 1} {
    utl::error FLW 158 "[llength $ends] paths from $from to $to"
  }
  return [slack_of [lindex $ends 0] slack]
}

proc append_slack {name pin from property value} {
  upvar $name found
  set values {}
  if {[dict exists $found $pin $from $property]} {
    set values [dict get $found $pin $from $property]
  }
  dict set found $pin $from $property [linsert $values end $value]
}

proc measure {} {
  global checks clocked through loads
  set found {}
  dict for {pin clocks} $through {
    foreach from [dict keys $clocks] { set_false_path -from [get_ports $from] -to [get_ports $pin] }
  }
  dict for {pin clocks} $checks {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set found $pin [dict keys $clocks] $property [slack_of [get_ports $pin] $property]
    }
  }
  foreach load $loads {
    set_load $load [get_ports [dict keys [dict merge $clocked $through]]]
    dict for {pin clocks} $clocked {
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        append_slack found $pin [dict keys $clocks] $property [slack_of [get_ports $pin] $property]
      }
    }
  }
  dict for {pin clocks} $through {
    foreach from [dict keys $clocks] { unset_path_exceptions -from [get_ports $from] -to [get_ports $pin] }
  }
  foreach load $loads {
    set_load $load [get_ports [dict keys [dict merge $clocked $through]]]
    dict for {pin clocks} $through {
      foreach from [dict keys $clocks] {
        foreach side {max min} {
          foreach edge {rise fall} {
            append_slack found $pin $from slack_${side}_$edge [path_slack $from $pin $edge $side]
          }
        }
      }
    }
  }
  return $found
}

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set input_clocks {}
dict for {pin clocks} $checks {
  set clock [dict keys $clocks]
  dict set input_clocks $pin $clock
  set_input_delay 0 -clock $clock [get_ports $pin]
}
dict for {pin clocks} $clocked {
  set_output_delay 0 -clock [dict keys $clocks] [get_ports $pin]
}
dict for {pin clocks} $through {
  foreach from [dict keys $clocks] {
    if {![dict exists $input_clocks $from]} {
      utl::error FLW 159 "$library: $from reaches $pin and has no clock of its own"
    }
    if {![dict exists $clocked $pin]} {
      set_output_delay 0 -clock [dict get $input_clocks $from] [get_ports $pin]
    }
  }
}
set derated [measure]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
set nominal [measure]

# The late arc moves by the change in the latest arrival, and the early arc takes the
# earliest arrival with derates, counted from the same reference as the late one.
set offsets {}
foreach arcs [list $clocked $through] {
  dict for {pin clocks} $arcs {
    foreach from [dict keys $clocks] {
      set period [dict get $periods [expr {[dict exists $input_clocks $from] ? [dict get $input_clocks $from] : $from}]]
      foreach edge {rise fall} {
        set late {}
        set early {}
        foreach nominal_max [dict get $nominal $pin $from slack_max_$edge] \
                derated_max [dict get $derated $pin $from slack_max_$edge] \
                derated_min [dict get $derated $pin $from slack_min_$edge] {
          lappend late [expr {$nominal_max - $derated_max}]
          lappend early [expr {$derated_min - ($period - $nominal_max)}]
        }
        dict set offsets $pin $from late $edge $late
        dict set offsets $pin $from early $edge $early
      }
    }
  }
}

proc shift_values {line offsets} {
  regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail
  set values [lmap value [split $values ","] offset $offsets { format %.5f [expr {[string trim $value] + $offset}] }]
  return "$head[join $values ,]$tail"
}

# REWRITE
# The late model holds the late arcs and the early model the early ones, each with
# every check. A timer reads them as the maximum and minimum library of the corner,
# since a Liberty arc can carry only one delay.
set lines {}
set early_lines {}
set group {}
set early_group {}
set pin ""
set table ""
foreach line [split $text "\n"] {
  regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set early_group [list $line]
    set type ""
    continue
  }
  if {![llength $group]} {
    lappend lines $line
    lappend early_lines $line
    continue
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set early_line $line
  if {[regexp {^\s*values\(} $line]} {
    if {$type in {setup_rising hold_rising}} {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      set offset [expr {[dict get $nominal $pin $related slack_${side}_$edge] - [dict get $derated $pin $related slack_${side}_$edge]}]
      set line [shift_values $line [list $offset]]
      set early_line $line
    } elseif {$type in {rising_edge combinational} && $table in {cell_rise cell_fall}} {
      set early_line [shift_values $line [dict get $offsets $pin $related early $edge]]
      set line [shift_values $line [dict get $offsets $pin $related late $edge]]
    }
  }
  lappend group $line
  lappend early_group $early_line
  if {[regexp {^      \}$} $line]} {
    lappend lines {*}$group
    lappend early_lines {*}$early_group
    set group {}
  }
}
set texts [dict create late [join $lines "\n"] early [join $early_lines "\n"]]

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They become pg_pin groups
# at the corner's voltage, which the model states as its nominal one.
dict for {side text} $texts {
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    utl::error FLW 154 "$library: the model states no nominal voltage"
  }
  set voltage_maps ""
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    switch [$term getSigType] {
      POWER { lassign [list primary_power $voltage] pg_type level }
      GROUND { lassign [list primary_ground 0] pg_type level }
      default continue
    }
    set plain "pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    set pg "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[string first $plain $text] < 0} {
      utl::error FLW 150 "$library: supply port $name is not written as a plain input pin"
    }
    set text [string map [list $plain $pg] $text]
    append voltage_maps "  voltage_map ($name, $level);\n"
  }
  set at [string first "\n  nom_voltage" $text]
  set at [expr {[string first "\n" $text [expr {$at + 1}]] + 1}]
  set text "[string range $text 0 [expr {$at - 1}]]$voltage_maps[string range $text $at end]"
  set text [string map [list "library ($library)" "library (${library}_$side)"] $text]
  set stream [open $handoff/${library}_$side.lib w]
  puts -nonewline $stream $text
  close $stream
}
file delete $handoff/$library.lib.tmp
