source flow/common.tcl

read_db $build/global_place.odb
read_libraries
read_flow_constraints

# CONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  utl::error FLW 8 "check_setup found problems"
}

# LEGAL PLACEMENT
# Legalizing a copy in memory shows any fixed cell that sits off the rows or overlaps.
detailed_placement
check_placement -verbose

# SUPPLIES
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      incr open
      if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]" }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
    incr open
    puts "supply $name has no pin or no grid"
  }
}
if {$open > 0} {
  utl::error FLW 9 "$open unconnected supply pins"
}
utl::info FLW 10 "constraints, placement and supplies pass"
