# Placed timing at the slow corner with the functional constraints, and the area used.
proc slack_summary {group} {
  set worst ""
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

proc report_placed {prefix} {
  set stream [open $prefix.timing.txt w]
  puts $stream "clock      wns_ps    tns_ps  failing  endpoints"
  foreach clock {clk axi_clk} {
    lassign [slack_summary $clock] worst total failing endpoints
    puts $stream [format "%-8s %8.1f %9.1f %8d %10d" $clock $worst $total $failing $endpoints]
    puts [format "timing: %s wns %.1f ps tns %.1f ps, %d of %d endpoints failing" $clock $worst $total $failing $endpoints]
  }
  close $stream

  set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
  set stream [open $prefix.worst20.txt w]
  puts $stream [format "%9s  %-60s %s" slack_ps startpoint endpoint]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
  foreach path [lrange $paths 0 19] {
    puts $stream [format "%9.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $stream
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} > $prefix.worst20_full.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -to [get_pins -of_objects $srams -filter "direction == input"] > $prefix.into_sram.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -through [get_pins -of_objects $srams -filter "direction == output"] > $prefix.from_sram.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -from [all_inputs -no_clocks] > $prefix.from_ports.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -to [all_outputs] > $prefix.to_ports.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins] > $prefix.reg_to_reg.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $prefix.hold.txt

  tee -file $prefix.area.txt -quiet report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
  check_setup -verbose > $prefix.check_setup.txt
}

# Clock trees: mean insertion delay and skew of each clock, and slack at both corners.
proc report_clock_trees {prefix} {
  set stream [open $prefix.clocks.txt w]
  puts $stream "clock    corner  mean_arrival_ps"
  foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
      puts $stream [format "%-8s %-6s %9.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $stream
  tee -file $prefix.clocks.txt -append -quiet {report_worst_slack -max -digits 1}
  tee -file $prefix.clocks.txt -append -quiet {report_worst_slack -min -digits 1}
  tee -file $prefix.clocks.txt -append -quiet {report_tns -max -digits 1}
  tee -file $prefix.clocks.txt -append -quiet {report_tns -min -digits 1}
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner > $prefix.skew_$corner.txt
  }
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.hold_fast.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.setup_slow.txt
}

# Routed timing: worst and total slack with the failing endpoints of one check at one
# corner, and the electrical misses, in the mode whose constraints are loaded.
proc check_summary {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
  return [list $worst $total [llength $failing]]
}

proc violator_count {file} {
  set stream [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}

proc report_routed {prefix mode} {
  set stream [open $prefix.$mode.txt w]
  puts $stream "check        corner    wns_ps     tns_ps  failing"
  foreach {check delay scene} {setup max slow hold min slow hold min fast} {
    lassign [check_summary $delay $scene] worst total failing
    puts $stream [format "%-12s %-6s %9.1f %10.1f %8d" $check $scene $worst $total $failing]
    puts [format "routed: %s %s %s wns %.1f ps tns %.1f ps, %d endpoints failing" $mode $check $scene $worst $total $failing]
  }
  foreach scene {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
      report_check_types -scenes $scene -$check -violators > $prefix.$mode.${check}_$scene.txt
      set count [violator_count $prefix.$mode.${check}_$scene.txt]
      puts $stream [format "%-12s %-6s %9s %10s %8d" $check $scene "" "" $count]
      puts [format "routed: %s %s %s %d pins over" $mode $check $scene $count]
    }
  }
  close $stream
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.$mode.setup_slow.txt
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.$mode.hold_$scene.txt
  }
}

# One line of slack after an ECO step, from the parasitics loaded.
proc timing_line {mode label} {
  set fields {}
  foreach {delay scene} {max slow min slow min fast} {
    lassign [check_summary $delay $scene] worst total failing
    lappend fields [format "%s %s %.1f ps (%d, tns %.1f)" [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst $failing $total]
  }
  puts "timing: $mode $label: [join $fields {, }]"
}

# Wall clock and the session's peak memory so far.
proc step_time {label} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] -> peak_kb
  close $stream
  puts [format "time: %s %s (peak %.1f GB)" [clock format [clock seconds] -format %T] $label [expr {$peak_kb / 1048576.0}]]
}
