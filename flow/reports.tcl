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
