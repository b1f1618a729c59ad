source flow/open.tcl

# every flop becomes its scan twin: DFFHQNxN to SDFHxN, same drive and Vt, same D, CLK and QN. The twin has
# two more pins, which the database can't swap in place, so it is made anew under the flop's name, in the
# flop's fence group where it had one.
set scan_en [$block findBTerm scan_en]
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $scan_en connect $enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      error "scan swap: $name ([$inst getName]) has no scan twin"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [$inst getName]
  set scan [odb::dbInst_create $block $twin ${flop}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $flop
  dict incr swapped [$twin getName]
}

set file [open $level_dir/reports/scan_swap.txt w]
set total 0
dict for {name count} $swapped {
  puts $file "$name $count"
  incr total $count
}
puts $file "total $total"
close $file
puts "scan swap: $total flops"

global_connect

source flow/save.tcl
