# Replace plain flops by scan flops

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNx* becomes the SDFHx*
# of the same drive and Vt here, under the same instance name. Both have only
# QN. SE goes to scan_en now and SI stays open until the chains are stitched
# after global placement. Flops without a scan twin (asynchronous set or reset,
# falling edge) are listed and kept.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives nothing, so scan flops cannot be enabled"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {![string match SDF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # nets of the old flop
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 923 "scan flops: $swapped replaced, [llength $kept] without a scan twin"
foreach line $kept {
  puts "  not on scan: $line"
}
