set limit 0.35

# Standard cells of a block by flavour, taps, fillers and decaps aside. Hardened
# blocks count with every instance, from their own database of the same stage in
# the same build.
set build_root [file dirname [file dirname $::env(ODB)]]

proc count_cells {block stage} {
  set counts [dict create cells 0 slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      set file $::build_root/$name/$stage
      if {![file exists $file]} {
        puts "FAIL vt_share: $file is missing for [$inst getName]"
        exit 1
      }
      if {![dict exists $::blocks $name]} {
        set database [odb::dbDatabase_create]
        odb::read_db $database $file
        dict set ::blocks $name [count_cells [[$database getChip] getBlock] $stage]
      }
      dict for {key value} [dict get $::blocks $name] { dict incr counts $key $value }
    } elseif {![string match {TAPCELL*} $name] && ![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
      dict incr counts cells
      if {[string match *_SL $name]} { dict incr counts slvt }
    }
  }
  return $counts
}

set blocks [dict create]
read_db $::env(ODB)
set counts [count_cells [ord::get_db_block] [file tail $::env(ODB)]]

dict for {name block} $blocks {
  puts [format "%s: %d SLVT of %d cells each" $name [dict get $block slvt] [dict get $block cells]]
}
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
if {$cells == 0} {
  puts "FAIL vt_share: no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt_share: %d SLVT of %d cells, %.1f%%, limit %.0f%%" $verdict $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
if {$verdict eq "FAIL"} { exit 1 }
