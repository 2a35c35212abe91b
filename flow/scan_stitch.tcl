# Scan chains stitched by location, inside each clock domain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Domain of each scan flop
# A register behind a divided clock may also see the root clock, so it
# joins the domain with the fewest registers among its clocks.
set domain_size {}
foreach clock $scan_domains {
  set cells [all_registers -clock $clock -cells]
  dict set domain_size $clock [llength $cells]
  foreach cell $cells {
    lappend clocks_of([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}
set by_size [lsort -command {apply {{a b} {
  expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}
}}} $scan_domains]

set members {}
set lost 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![info exists clocks_of($name)]} {
    puts "scan flop $name has no functional clock"
    incr lost
    continue
  }
  foreach clock $by_size {
    if {$clock in $clocks_of($name)} {
      break
    }
  }
  set box [$inst getBBox]
  dict lappend members $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$lost > 0} {
  error "$lost scan flops belong to no functional clock"
}

# Chains for each domain in proportion to its flops
set total 0
foreach clock $scan_domains {
  incr total [llength [dict get $members $clock]]
}
set chains_of {}
set given 0
set remainders {}
foreach clock $scan_domains {
  set share [expr {double([llength [dict get $members $clock]]) * $scan_chain_count / $total}]
  set count [expr {max(1, int(floor($share)))}]
  dict set chains_of $clock $count
  incr given $count
  lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $scan_chain_count} {
    break
  }
  dict incr chains_of [lindex $pair 0]
  incr given
}
if {$given != $scan_chain_count} {
  error "cannot share $scan_chain_count chains over the domains: [dict get $chains_of]"
}

# Order by location
# Each domain is cut into upright strips of equal count, one a chain, and
# each strip is walked in bands that alternate in direction. Inside a band,
# the flops behind one clock gate follow each other, groups in the order of
# their mean place along the band. In shift mode every gate is open, and a
# gate's subtree gives its flops the clock later than the flops beside it:
# a chain that steps between subtrees at every flop needs hold cells at many
# steps, one that keeps to a subtree only where it leaves it.
set band [expr {round($scan_band_height * $dbu)}]
set chains {}
foreach clock $scan_domains {
  set by_x [lsort -integer -index 1 [dict get $members $clock]]
  set count [dict get $chains_of $clock]
  set length [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $length / $count}]
    set last [expr {($index + 1) * $length / $count - 1}]
    set rows {}
    foreach member [lrange $by_x $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      set clock_net [[$inst findITerm CLK] getNet]
      set group [expr {$clock_net eq "NULL" ? 0 : [$clock_net getId]}]
      dict lappend rows $row [list $inst $group $along]
    }
    set flops {}
    foreach row [lsort -integer [dict keys $rows]] {
      set items [dict get $rows $row]
      set sums {}
      set counts {}
      foreach item $items {
        lassign $item inst group along
        dict incr counts $group
        dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0) + $along}]
      }
      set keyed {}
      foreach item $items {
        lassign $item inst group along
        set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
        lappend keyed [list $inst $mean $group $along]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
        lappend flops [lindex $item 0]
      }
    }
    lappend chains [list $clock $flops]
  }
}

# No chain ends on a synchronizer's first stage
set fixed {}
foreach chain $chains {
  lassign $chain clock flops
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [string match $sync_first_stage [[lindex $flops $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain in $clock holds only synchronizer first stages"
  }
  set tail [lindex $flops $end]
  set flops [concat [lreplace $flops $end $end] [list $tail]]
  lappend fixed [list $clock $flops]
}
set chains $fixed

# Nets of the scan ports and flop outputs
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# Chains matched to ports from west to east
proc first_x {chain} {
  set box [[lindex [lindex $chain 1] 0] getBBox]
  return [$box xMin]
}

set chains [lsort -integer -command {apply {{a b} {
  expr {[first_x $a] - [first_x $b]}
}}} $chains]
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm "$scan_in_port\[$index\]"]
  lappend ports [list $index [[$bterm getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]

# Stitch
set summary {}
set order [open $flow_dir/place/scan_order.txt w]
foreach chain $chains port $ports {
  lassign $chain clock flops
  set index [lindex $port 0]
  set in_name "$scan_in_port\[$index\]"
  set out_name "$scan_out_port\[$index\]"

  set source [port_net $block $in_name]
  foreach inst $flops {
    [$inst findITerm SCD] connect $source
    set source [output_net $block $inst]
    puts $order "$index [string map {\\ {}} [$inst getName]]"
  }

  set out_bterm [$block findBTerm $out_name]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    $out_bterm disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_bterm connect $source

  lappend summary [list $index $clock [llength $flops] \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $order

set report [open $flow_dir/place/scan_chains.txt w]
puts $report [format "%-5s %-12s %6s  %-40s %s" chain domain length first last]
foreach line [lsort -integer -index 0 $summary] {
  puts $report [format "%-5d %-12s %6d  %-40s %s" {*}$line]
}
close $report
