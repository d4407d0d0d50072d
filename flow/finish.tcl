source flow/common.tcl

read_db $build/eco.odb

# FILL
# Every flavour in the rows needs its own fillers to continue its implant.
set fillers {}
foreach vt $repair_vts {
  foreach cell $fill_cells { lappend fillers [regsub {_L$} $cell _[dict get $vt_tags $vt]] }
}
filler_placement $fillers
check_placement -verbose
write_stage final

# VIEWS
write_def $build/final.def
write_verilog $build/final.v

# The layout is streamed by KLayout, whose LEF paths count from the DEF's folder.
set lefs [list $tech_lef]
foreach vt $repair_vts { lappend lefs [cell_lef $vt] }
lappend lefs {*}[macro_views .lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build
set cell_gds {}
foreach vt $repair_vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
}
lappend cell_gds {*}[regexp -all -inline {\S+} $::env(MACRO_GDS)]
file delete $build/final.gds
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= -rd seal_file= -rd in_files=[join $cell_gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
  utl::error FLW 11 "KLayout wrote no GDS"
}
