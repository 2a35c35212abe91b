# Tie cells at the macros
#
# Synthesis gives the whole block one cell for each constant. Each macro
# takes about 250 constant inputs (write masks, BIST inputs, delay selects),
# and a repair that finds one tie cell holding thousands of pins gives every
# pin a tie cell of its own. We give each macro its own tie cells instead,
# one for each group of adjacent pins, and keep those short nets of at most
# tie_group_size pins whole.
proc tie_macro_pins {group_size} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set out ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    set out_pin [[$out getMTerm] getName]
    # Macro pins on this constant, by macro, in order along the macro edge
    set by_macro {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend by_macro [$inst getName] [list $iterm [$box xMin] [$box yMin]]
    }
    dict for {macro pins} $by_macro {
      set ordered [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
      for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
        set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
        set index [expr {$first / $group_size}]
        # Plain names: brackets in a net name read as a bus bit downstream
        set plain [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $macro] _]
        set name "tie_${plain}_[$master getName]_$index"
        set cell [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm $out_pin] connect $group_net
        foreach pin $group {
          set iterm [lindex $pin 0]
          $iterm disconnect
          $iterm connect $group_net
          incr moved
        }
        # The repair gives each load of a tie cell its own cell unless the
        # net is under dont_touch
        $group_net setDoNotTouch 1
        incr added
      }
    }
  }
  puts "macro ties: $added tie cells for $moved macro pins"
}
