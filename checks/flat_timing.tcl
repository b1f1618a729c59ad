set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set items $::env(FLAT_ITEMS)
set out_dir $::env(FLAT_DIR)
set session "$corner $mode"
set prefix $out_dir/${corner}_$mode
file mkdir $out_dir
set report [open $prefix.txt w]

set partitions {u_req agw_req u_slice0 agw_slice u_slice1 agw_slice u_slice2 agw_slice u_slice3 agw_slice}
set station_count 8
set tap_spread_limit 15.0
set insertion_limit 650.0
set skew_limit 120.0

# pending keys
set pending {}
if {[info exists ::env(PENDING)] && [file readable $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $file
}

# verdicts; an empty key marks a fault of the inputs or of the clock network's make-up, which no pending row excuses
set counts [dict create PASS 0 FAIL 0 OPEN 0]
proc judge {key item passed text} {
  global report counts pending session
  if {$passed} {
    set verdict PASS
  } elseif {$key ne "" && $key in $pending} {
    set verdict OPEN
    append text " (pending $key)"
  } else {
    set verdict FAIL
  }
  dict incr counts $verdict
  puts "$verdict $session $item: $text"
  puts $report "$verdict $session $item: $text"
}

proc note {text} {
  global report session
  puts "note $session: $text"
  puts $report "note $session: $text"
}

proc finish {} {
  global report counts session
  set failed [dict get $counts FAIL]
  set line [format "result %s %s: %d passed, %d failed, %d open" [expr {$failed ? "FAIL" : "PASS"}] $session \
    [dict get $counts PASS] $failed [dict get $counts OPEN]]
  puts $line
  puts $report $line
  close $report
  exit [expr {$failed ? 1 : 0}]
}

proc ps {value} {
  format "%.1f ps" $value
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e12}
}

# inputs
set inputs {
  top_netlist FLAT_TOP_NETLIST req_netlist FLAT_REQ_NETLIST slice_netlist FLAT_SLICE_NETLIST
  top_spef FLAT_TOP_SPEF req_spef FLAT_REQ_SPEF slice_spef FLAT_SLICE_SPEF sdc FLAT_SDC
}
set missing 0
foreach {name variable} $inputs {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    judge "" "input $name" 0 "'$path' is missing or empty"
    incr missing
  } else {
    set $name $path
    note "$name $path"
  }
}
if {$missing} {
  finish
}

# libraries of the corner
set library_variables [dict create ss SS_LIBS ff FF_LIBS tt TT_LIBS]
if {![dict exists $library_variables $corner]} {
  judge "" "input corner" 0 "no libraries for corner '$corner'"
  finish
}
foreach library [concat $::env([dict get $library_variables $corner]) $::env(MACRO_LIBS)] {
  if {[catch {read_liberty $library} message]} {
    judge "" "input library" 0 "$library: $message"
    finish
  }
}

# the top with the partitions' netlists linked in, hierarchy kept for the partition pins
foreach netlist [list $top_netlist $req_netlist $slice_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    judge "" "input netlist" 0 "$netlist: $message"
    finish
  }
}
if {[catch {link_design -hier -no_black_boxes agw_top} linked] || $linked != 1} {
  judge "" "input link" 0 "agw_top does not link from the three netlists ($linked)"
  finish
}
set absent 0
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    judge "" "input partition $instance" 0 "no instance $instance of $module in the linked top"
    incr absent
  } elseif {[llength [get_cells -quiet $instance/*]] == 0} {
    judge "" "input partition $instance" 0 "$instance holds no cells"
    incr absent
  } else {
    note "partition $instance: [llength [get_cells -quiet $instance/*]] cells of $module"
  }
}
if {$absent} {
  finish
}

# parasitics: the top's own, then each partition instance's from its level. They go in ahead of the
# constraints, since the port budgets' reference register is picked from the clock arrivals as the constraints
# are read; picked without wire delays, it put the request partition's trap ports 23 ps under sign-off's reading.
set level_spef [dict create agw_req $req_spef agw_slice $slice_spef]
set spef_files [list {} $top_spef agw_top]
foreach {instance module} $partitions {
  lappend spef_files $instance [dict get $level_spef $module] $module
}
set spef_log [open ${prefix}_spef.log w]
set refused 0
foreach {instance path module} $spef_files {
  set where [expr {$instance eq "" ? "top" : $instance}]
  set file [open $path]
  set head [read $file 4096]
  close $file
  set design ""
  regexp {\*DESIGN\s+"([^"]*)"} $head -> design
  if {$design ne $module} {
    judge "" "input parasitics $where" 0 "$path describes '$design', not $module"
    incr refused
    continue
  }
  set command [list read_spef $path]
  if {$instance ne ""} {
    set command [list read_spef -path $instance $path]
  }
  set text ""
  set failed [catch {with_output_to_variable text $command} message]
  puts $spef_log "# $where $path\n$text"
  set warnings [regexp -all -line {^\[WARNING} $text]
  if {$failed || $warnings} {
    judge "" "input parasitics $where" 0 "$path read with [expr {$failed ? "error $message and " : ""}]$warnings warnings"
    incr refused
  }
}
if {$refused} {
  close $spef_log
  finish
}

# constraints; the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  judge "" "input constraints" 0 "$sdc: $message"
  finish
}
set_propagated_clock [all_clocks]

# derates: the constraints' own, and 5% on cells and nets where they lack it
set derates {}
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*set_timing_derate((?:\s+-\w+)*)\s+([0-9.]+)\s*(.*)$} $line -> flags value objects]} {
    continue
  }
  set side [expr {"-early" in $flags ? "early" : "late"}]
  set kinds {}
  if {"-cell_delay" in $flags} {
    lappend kinds cell
  }
  if {"-net_delay" in $flags} {
    lappend kinds net
  }
  if {$kinds eq ""} {
    set kinds {cell net}
  }
  foreach kind $kinds {
    dict set derates [list $side $kind [string trim $objects]] $value
  }
}
close $file
set ocv [dict create {early cell} 0.95 {early net} 0.95 {late cell} 1.05 {late net} 1.05]
set given {}
dict for {side_kind value} $ocv {
  lassign $side_kind side kind
  if {[dict exists $derates [list $side $kind {}]] && [dict get $derates [list $side $kind {}]] == $value} {
    lappend given "$side $kind $value"
  } else {
    set_timing_derate -$side -${kind}_delay $value
    note "derate $side $kind $value added, the constraints lack it"
  }
}
if {[llength $given] == 4} {
  note "5% OCV on cells and nets comes from the constraints ([join $given {, }])"
}

# the partitions' SRAMs get the 10% of their own constraints, which the top's leave out
foreach library $::env(MACRO_LIBS) {
  set macro [file rootname [file tail $library]]
  foreach {side value} {early 0.90 late 1.10} {
    set found 0
    dict for {key given_value} $derates {
      if {[lindex $key 0] eq $side && [lindex $key 1] eq "cell" && [string match *$macro* [lindex $key 2]]} {
        set found 1
      }
    }
    if {!$found} {
      set_timing_derate -$side -cell_delay $value [get_lib_cells */$macro]
      note "derate $side cell $value on $macro added, the constraints lack it"
    }
  }
}

# what the timer finds wanting once it has the parasitics: warnings, nets without parasitics or in part
with_output_to_variable text {sta::worst_slack -max}
puts $spef_log "# first timing\n$text"
set warnings [regexp -all -line {^\[WARNING} $text]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $spef_log "# annotation\n$text"
close $spef_log
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
  || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  judge "" "input parasitics" 0 "the annotation report could not be read"
  finish
}

# a driver without parasitics counts only where its net has loads
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    judge "" "input parasitics" 0 "unparsed line of the annotation report: '$name'"
    finish
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
judge "" "input parasitics" [expr {$loaded == 0 && $partial == 0 && $warnings == 0}] \
  "$loaded loaded drivers without parasitics, $partial in part, $warnings warnings at the first timing vs 0"

# setup and hold over the whole chip, each under a pending key of its own, as are the port and station items
if {$items eq "all"} {
  foreach {side check key} {max setup flat_setup min hold flat_hold} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    if {![timed $wns]} {
      judge "" "$check WNS" 0 "no timed path"
      continue
    }
    if {$check eq "setup" && $corner ne "ss"} {
      note "setup WNS [ps $wns], TNS [ps $tns], not judged: setup is signed off at ss alone"
    } else {
      judge $key "$check WNS" [expr {$wns >= 0}] "[ps $wns] vs [ps 0]"
      judge $key "$check TNS" [expr {$tns >= 0}] "[ps $tns] vs [ps 0]"
    }
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > ${prefix}_$check.txt
  }

  # hold at every partition pin, by port group; the clock pin is a tap, measured below. A pin without a hold
  # path counts as untimed only where it reaches a register's data pin or an output port; one that is unloaded
  # or stopped by a gate held by case analysis reaches neither.
  set checked {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    dict set checked [get_full_name $pin] 1
  }
  foreach {instance module} $partitions {
    set groups {}
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin name]
      if {$name eq "clk"} {
        continue
      }
      regsub {\[[0-9]+\]$} $name {} group
      dict lappend groups $group [list $name [get_property $pin slack_min] $pin]
    }
    dict for {group members} $groups {
      set worst ""
      set constant 0
      set unchecked 0
      set untimed {}
      foreach member $members {
        lassign $member name slack pin
        if {[timed $slack]} {
          if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $name $slack]
          }
          continue
        }
        with_output_to_variable value [list report_constant $pin]
        if {[lindex $value end] in {0 1}} {
          incr constant
          continue
        }
        set reached 0
        foreach end [get_fanout -from $pin -endpoints_only] {
          if {[dict exists $checked [get_full_name $end]]} {
            set reached 1
          }
        }
        if {$reached} {
          lappend untimed $name
        } else {
          incr unchecked
        }
      }
      set size "[llength $members] pins"
      if {$constant} {
        append size ", $constant held constant"
      }
      if {$unchecked} {
        append size ", $unchecked reaching no check"
      }
      if {[llength $untimed]} {
        append size ", [llength $untimed] untimed ([lrange $untimed 0 2])"
      }
      if {$worst eq "" && ![llength $untimed]} {
        note "hold port $instance/$group: no hold path, $size"
      } elseif {$worst eq ""} {
        judge flat_port_hold "hold port $instance/$group" 0 "no hold path vs [ps 0] ($size)"
      } else {
        lassign $worst name slack
        judge flat_port_hold "hold port $instance/$group" [expr {$slack >= 0 && ![llength $untimed]}] \
          "[ps $slack] vs [ps 0] ($size, worst $name)"
      }
    }
  }

  # hold into and out of every bus station register of the top
  set stations {}
  foreach cell [get_cells -quiet g_station*] {
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {![regexp {^(g_station\[[0-9]+\]\.u_[a-z]+_station)\.} [get_full_name $cell] -> station]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set side [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
      set slack [get_property $pin slack_min]
      dict lappend stations $station [list $side [get_full_name $pin] $slack [get_full_name $cell]]
    }
  }
  if {[dict size $stations] != $station_count} {
    judge "" "input stations" 0 "[dict size $stations] bus stations found in the top's netlist vs $station_count"
  }
  dict for {station members} $stations {
    set registers [llength [lsort -unique [lmap member $members {lindex $member 3}]]]
    foreach side {in out} {
      set worst ""
      foreach member $members {
        lassign $member member_side name slack
        if {$member_side eq $side && [timed $slack] && ($worst eq "" || $slack < [lindex $worst 1])} {
          set worst [list $name $slack]
        }
      }
      if {$worst eq ""} {
        judge flat_station_hold "hold station $station $side" 0 "no hold path vs [ps 0] ($registers registers)"
      } else {
        judge flat_station_hold "hold station $station $side" [expr {[lindex $worst 1] >= 0}] \
          "[ps [lindex $worst 1]] vs [ps 0] ($registers registers, worst [lindex $worst 0])"
      }
    }
  }
}

# the clock, from func sessions only, since the modes share its network
if {$mode ne "func"} {
  finish
}

# midway between early and late arrival, which with symmetric derates is the nominal delay
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set source [clock_arrival [get_ports clk]]
if {$source eq ""} {
  set source 0.0
}

# taps: the partitions' clock pins, at the first cell inside, and the ends of the top clusters' tap legs
set taps {}
foreach {instance module} $partitions {
  set first ""
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && ($first eq "" || $arrival < [lindex $first 1])} {
      set first [list [get_full_name $pin] $arrival]
    }
  }
  if {$first eq ""} {
    judge "" "tap $instance/clk" 0 "no clock arrival inside $instance"
    continue
  }
  dict set taps $instance/clk [expr {[lindex $first 1] - $source}]
  note [format "tap %s/clk %.1f ps at %s" $instance [expr {[lindex $first 1] - $source}] [lindex $first 0]]
}
set tap_buffers [get_cells -quiet htree_tap_*]
if {![llength $tap_buffers]} {
  judge "" "H-tree taps" 0 "the H-tree taps are missing: no htree_tap_* buffer in the top vs one a cluster"
}
foreach cell $tap_buffers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set feeds_partition 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
    if {[get_property $pin is_hierarchical] && [get_property $pin name] eq "clk"} {
      set feeds_partition 1
    }
  }
  if {$feeds_partition} {
    continue
  }

  # a cluster's H-tree ends on its entry buffer's input, past the tap's leg, as a partition's ends on its pin
  set ends {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
    if {[string match htree_entry_* [get_name [get_property $pin instance]]]} {
      lappend ends $pin
    }
  }
  if {[llength $ends] != 1} {
    judge "" "tap [get_full_name $cell]" 0 "[llength $ends] entry buffers at the end of its leg vs 1"
    continue
  }
  set end [lindex $ends 0]
  set arrival [clock_arrival $end]
  if {$arrival eq ""} {
    judge "" "tap [get_full_name $end]" 0 "no clock arrival"
    continue
  }
  dict set taps [get_full_name $end] [expr {$arrival - $source}]
  note [format "tap %s %.1f ps" [get_full_name $end] [expr {$arrival - $source}]]
}
if {[dict size $taps] > 1} {
  set arrivals [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  judge tap_spread "tap spread" [expr {$spread <= $tap_spread_limit}] \
    "[ps $spread] vs [ps $tap_spread_limit] ([dict size $taps] taps)"
} else {
  judge "" "tap spread" 0 "[dict size $taps] taps measured, too few for a spread"
}

# insertion and skew over every register of the chip; SRAMs and clock gates are no registers
set latest ""
set earliest ""
set registers 0
set unclocked {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  incr registers
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {$arrival - $source}]
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list [get_full_name $pin] $arrival]
  }
}
set falling [llength [all_registers -fall_clock [get_clocks clk] -edge_triggered -clock_pins]]
if {$falling} {
  note "$falling registers take the falling edge and are left out of insertion and skew"
}
if {[llength $unclocked]} {
  judge "" "clock reach" 0 "[llength $unclocked] of $registers register clock pins have no clock arrival ([lrange $unclocked 0 2])"
}
if {$latest eq ""} {
  judge "" "clock reach" 0 "no register clock pin has a clock arrival"
  finish
}
judge clock_insertion "insertion" [expr {[lindex $latest 1] <= $insertion_limit}] \
  "[ps [lindex $latest 1]] vs [ps $insertion_limit] (latest [lindex $latest 0], earliest [ps [lindex $earliest 1]])"
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
judge clock_skew "skew" [expr {$skew <= $skew_limit}] \
  "[ps $skew] vs [ps $skew_limit] ($registers registers, earliest [lindex $earliest 0])"
report_clock_latency -digits 1 > ${prefix}_latency.txt

finish
