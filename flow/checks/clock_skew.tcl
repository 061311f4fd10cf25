source flow/settings.tcl

# ONE CORNER
# A session with both corners mixes their latencies on the derived clock paths, so
# each corner gets a session of its own.
set corner $::env(SKEW_CORNER)
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner $synth_flavours] $macro_libs] { read_liberty $lib }
set_thread_count $thread_count
read_db $::env(SKEW_DB)

set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SINKS
# Early and late arrival of the rising edge at each clock pin. The derates make them
# differ, and the midpoint is taken as the pin's arrival, as for the port budgets.
set stream [open $::env(SKEW_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set group srams
    set pin_name clk
  } elseif {[string match ICG* $master_name]} {
    set group clock_gates
    set pin_name CLK
  } elseif {[$master isSequential]} {
    set group registers
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {![llength $pin]} {
    puts $stream "NOPIN $group [$inst getName]/$pin_name"
    continue
  }
  set clocks [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] +]
  if {$clocks eq ""} { set clocks - }
  puts $stream "SINK $group $clocks [get_full_name $pin]\
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $stream
puts "SKEW_DONE $corner"
