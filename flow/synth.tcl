yosys -import
source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl
set build $::env(BUILD_DIR)
file mkdir $build/lib $build/reports

# LIBRARIES
# The slow-corner views are unpacked into the build for ABC.
set libraries {}
foreach file [liberty_files slow $synth_vt] {
  if {[file extension $file] eq ".gz"} {
    set plain $build/lib/[file rootname [file tail $file]]
    exec gzip -dc $file > $plain
    set file $plain
  }
  lappend libraries $file
  read_liberty -lib -ignore_miss_dir $file
}
set liberty_args {}
foreach file $libraries { lappend liberty_args -liberty $file }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# HARDENED BLOCKS
# Each block's slow Liberty view makes it a black box of known ports.
foreach file [regexp -all -inline {\S+_slow\.lib} $::env(MACRO_VIEWS)] {
  read_liberty -lib $file
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders take the Kogge-Stone carry network, and no full-adder cells are mapped,
# since the platform's FAx1 and HAxp5 are slow at this clock.
set synth_args [list -top $design -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v]
if {$booth} { lappend synth_args -booth }
synth {*}$synth_args
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg

# FLOPS
dfflibmap -liberty [lsearch -inline $libraries *SEQ*] {*}$dont_use_args
opt
setundef -zero

# LOGIC
set script [open flow/abc.script]
set text [string map [list "{D}" "-D $clock_period"] [read $script]]
close $script
set script [open $build/abc.script w]
puts $script $text
close $script
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $driver_cell"
puts $constraints "set_load 4.0"
close $constraints
abc -script $build/abc.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr
opt_clean -purge

# CONSTANTS
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# CHECKS AND NETLIST
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
