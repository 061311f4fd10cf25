source flow/settings.tcl
source flow/views_liberty.tcl
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [timer_libs SS] { read_liberty $lib }

read_verilog $::env(VIEWS_NETLIST)
link_design $design

# CONSTRAINTS
tee -variable messages -quiet [list read_sdc $::env(VIEWS_SDC)]
set faults [regexp -all -inline {\[(?:WARNING|ERROR)[^\n]*} $messages]
puts [format "views: read_sdc %s, %d clocks, %d warnings" $::env(VIEWS_SDC) [llength [all_clocks]] [llength $faults]]

# SETUP CHECK
tee -variable messages -quiet {check_setup -verbose}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} { lappend faults $line }
}
puts "views: check_setup [expr {[string trim $messages] eq "" ? "clean" : "reports"}]"

foreach fault $faults { puts "FAIL views: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS views: $::env(VIEWS_SDC) reads on the netlist"
