# Chains are cut per clock domain, so none mixes clk and axi_clk, and each domain
# gets chains in proportion to its flops. Flops are taken in a serpentine over
# rows of the global placement, which keeps the scan wires short.
set block [ord::get_db_block]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set source [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $source]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk axi_clk}} { error "scan: [$inst getName] is clocked from '$root'" }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {$y / 2700}] $x $inst]
}

# Each domain starts with one chain, and every further chain goes to the domain
# whose longest chain is then the longest of all.
set domain_names [lsort [dict keys $domains]]
foreach root $domain_names { dict set shares $root 1 }
for {set spare [expr {$scan_chain_count - [llength $domain_names]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  foreach root $domain_names {
    set length [expr {int(ceil(double([llength [dict get $domains $root]]) / [dict get $shares $root]))}]
    if {$longest eq "" || $length > $longest_length} { set longest $root; set longest_length $length }
  }
  dict incr shares $longest
}

set chains {}
foreach root $domain_names {
  set flops [dict get $domains $root]
  set share [dict get $shares $root]
  set ordered {}
  foreach band [lsort -integer -unique [lmap flop $flops { lindex $flop 0 }]] {
    set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $flops $band]]
    if {$band % 2} { set row [lreverse $row] }
    lappend ordered {*}[lmap flop $row { lindex $flop 2 }]
  }
  set count [llength $ordered]
  for {set chain 0} {$chain < $share} {incr chain} {
    set first [expr {$chain * $count / $share}]
    set last [expr {($chain + 1) * $count / $share - 1}]
    lappend chains [list $root [lrange $ordered $first $last]]
  }
}

set index 0
foreach chain $chains {
  lassign $chain root flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port for chain $index" }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  # The chain end drives its port through a buffer of its own, and the tie that
  # held the port low in the RTL goes once nothing else uses it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set users [$tied getITerms]
    if {[llength $users] == 1 && [string match TIE* [[[[lindex $users 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $users 0] getInst]
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "scan: chain $index on $root, [llength $flops] flops"
  incr index
}
