# The kit's clock gate gives its falling arc the condition "(ENA) + (!ENA * SE)". With
# SE held at 1 in shift, OpenSTA then passes no edge through the gate and leaves every
# register behind it untimed. The timer reads a copy of the view without that condition.
proc timer_libs {corner} {
  global synth_flavours macro_libs build_dir
  set files {}
  foreach lib [concat [corner_libs $corner $synth_flavours] $macro_libs] {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      lappend files $lib
      continue
    }
    file mkdir $build_dir/liberty
    set copy $build_dir/liberty/[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend files $copy
  }
  return $files
}
