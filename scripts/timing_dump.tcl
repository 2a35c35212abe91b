# Clock arrivals and endpoint slacks of a layout, one mode and one corner a run

# The flow settings raise the thread count to 8, so the session's own count
# is put back to keep two sessions side by side within the machine's share.
set threads [thread_count]
source [file dirname [info script]]/../flow/corners.tcl
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
if {$mode ni {func shift}} {
  error "mode $mode is not func or shift"
}
if {$corner ni {slow fast typ}} {
  error "corner $corner is not slow, fast or typ"
}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  error "SPEF is not set"
}
if {![file isfile $::env(SPEF)]} {
  error "SPEF $::env(SPEF): no such file"
}
file mkdir $out_dir

# Views of the one corner
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)

# The SDC places its port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $corner $::env(SPEF)

# Worst path of each endpoint, setup and hold
# A path end's check role is the timer's own name for the kind of check
# (setup, recovery, output setup and the hold side alike).
proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  return [get_full_name $object]
}

set tsv [open $out_dir/endpoints_${mode}_$corner.tsv w]
puts $tsv "delay\tkind\tslack_ns\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock"
set counts {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner \
      -group_path_count 10000000 -endpoint_path_count 1] {
    puts $tsv [format "%s\t%s\t%.6f\t%s\t%s\t%s\t%s" $delay [$path check_role] \
      [get_property $path slack] \
      [name_of [get_property $path endpoint]] \
      [name_of [get_property $path startpoint]] \
      [name_of [get_property $path startpoint_clock]] \
      [name_of [get_property $path endpoint_clock]]]
    dict incr counts $delay
  }
}
close $tsv
puts "endpoints $mode $corner: $counts"

# Clock arrivals without derate
# The SDC's 5% early and late derates are removed here, after the slacks,
# so that the early and late arrivals agree and their midpoint is the bare
# arrival rather than a mean of two derated paths.
unset_timing_derate

set edges {}
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [lindex [$clock waveform] 0]
}

set tsv [open $out_dir/arrivals_${mode}_$corner.tsv w]
puts $tsv "clock\tpin\tarrival_ns"
set pins 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]
        && [dict exists $edges $clock]} {
      puts $tsv [format "%s\t%s\t%.6f" $clock [get_full_name $pin] \
        [expr {($early + $late) / 2.0 - [dict get $edges $clock]}]]
      set found 1
    }
  }
  incr pins
  if {!$found} {
    incr unclocked
  }
}
close $tsv
puts "arrivals $mode $corner: $pins clock pins, $unclocked without a rising clock edge"
