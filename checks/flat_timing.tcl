source flow/platform.tcl

set corner $::env(CORNER)
set extraction [dict get {slow SS fast FF} $corner]
set insertion_limit 595.0
set skew_limit 100.0

# INPUTS
# Each level's netlist and parasitics as its sign-off run exported and extracted them.
set signoff_root $::env(SIGNOFF_ROOT)
set tile_netlist $signoff_root/tr_tile/layout/final.v
set tile_spef $signoff_root/tr_tile/parasitics/$extraction.spef
set top_netlist $signoff_root/oncilla_tr/layout/final.v
set top_spef $signoff_root/oncilla_tr/parasitics/$extraction.spef
set missing {}
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef] {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "FAIL flat_timing $corner: missing [join $missing {, }]"
  exit 1
}

# DESIGN
foreach vt {LVT SLVT} {
  foreach file [liberty_files $corner $vt] { read_liberty $file }
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design oncilla_tr

# PARASITICS
set tiles [get_cells -filter "ref_name == tr_tile"]
if {[llength $tiles] != 16} {
  puts "FAIL flat_timing $corner: [llength $tiles] tile instances, 16 expected"
  exit 1
}
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# CONSTRAINTS
# The port budgets count from the mean arrival over every register, tiles included.
set ::clock_tree_built 1
read_sdc constraints/oncilla_tr/func.sdc
set_propagated_clock [all_clocks]

# CLOCK TREE
# Late arrival of the rising edge at every register, by clock and tile instance.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set group top
  regexp {^([^/]+)/[^/]+/[^/]+$} [get_full_name $pin] -> group
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [list [get_name $clock] $group] [get_property $pin arrival_max_rise]
  }
}

set failed 0
foreach clock [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]] {
  set all {}
  dict for {key values} $arrivals {
    if {[lindex $key 0] eq $clock} { lappend all {*}$values }
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "%s: insertion %.1f ps, skew %.1f ps over %d registers (limits %.0f, %.0f)" \
    $clock $insertion $skew [llength $all] $insertion_limit $skew_limit]
  foreach key [lsort -dictionary [dict keys $arrivals]] {
    if {[lindex $key 0] ne $clock} continue
    set values [dict get $arrivals $key]
    puts [format "  %-22s %6d registers, %6.1f to %6.1f ps" [lindex $key 1] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {$insertion > $insertion_limit || $skew > $skew_limit} { set failed 1 }
}
if {![dict exists $arrivals [list clk top]]} {
  puts "no register of the top is clocked by clk"
  set failed 1
}

# GATES
# Enable slack of the input-stage and root gates at both ends and the middle of the row
foreach index {0 7 8 15} {
  foreach gate {u_input_gate u_root_gate} {
    set pin [get_pins "gen_tile\\\[$index\\\].u_tile/$gate.u_icg/ENA"]
    puts [format "tile %2d %-12s enable slack %.1f ps" $index $gate [get_property $pin slack_max]]
  }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} { set failed 1 }
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 -digits 1
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 -digits 1

puts "[expr {$failed ? "FAIL" : "PASS"}] flat_timing $corner"
exit $failed
