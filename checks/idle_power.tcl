source flow/platform.tcl

set limit 0.15
set annotated_share 0.95

# DESIGN
foreach vt {LVT SLVT} {
  foreach file [liberty_files typical $vt] { read_liberty $file }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design oncilla_tr

if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == tr_tile"] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
}
read_sdc constraints/oncilla_tr/func.sdc

# POWER
# Each window's dump covers every net of the design, so the second replaces the first.
# A window whose dump misses pins would fall back on guessed activity, so it fails.
foreach window {load idle} {
  read_vcd -scope idle_power_tb/bench/dut $::env(ACTIVITY_DIR)/$window.vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  regexp {vcd\s+(\d+)} $annotation -> annotated
  regexp {unannotated\s+(\d+)} $annotation -> unannotated
  if {![info exists annotated] || $annotated < $annotated_share * ($annotated + $unannotated)} {
    puts "FAIL idle_power: the $window dump annotates too few pins"
    exit 1
  }
  report_power -digits 3
  set power($window) [lindex [sta::design_power [sta::cmd_scene]] 3]
  puts [format "%s power %.3f mW" $window [expr {1e3 * $power($window)}]]
}

if {$power(load) <= 0} {
  puts "FAIL idle_power: no full-load power"
  exit 1
}
set ratio [expr {$power(idle) / $power(load)}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle_power: idle %.3f mW, full load %.3f mW, %.1f%%, limit %.0f%%" $verdict \
  [expr {1e3 * $power(idle)}] [expr {1e3 * $power(load)}] [expr {100 * $ratio}] [expr {100 * $limit}]]
exit [expr {$verdict eq "FAIL"}]
