# ASAP7 CLOCK GATES
# The kit's ICG gives its clock arc through an open gate only as a falling arc under
# the condition (ENA) + (!ENA * SE). With the gate held open by case analysis, as
# every gate is in shift, no rising edge passes and the registers behind it go
# untimed. The timing models and their checks read a run-time copy of each such
# library without that condition, as sign-off times them.
proc model_liberty_files {corner folder} {
  global repair_vts
  file mkdir $folder
  set files {}
  foreach vt $repair_vts {
    foreach file [liberty_files $corner $vt] {
      set stream [open $file rb]
      set text [read $stream]
      close $stream
      if {[string match *.gz $file]} {
        set text [encoding convertfrom utf-8 [zlib gunzip $text]]
      }
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        lappend files $file
        continue
      }
      set copy $folder/[file rootname [file tail [string map {.gz ""} $file]]].lib
      set stream [open $copy w]
      puts -nonewline $stream $text
      close $stream
      puts "model libraries: $copy with $count clock-gate arcs unconditioned"
      lappend files $copy
    }
  }
  return $files
}
