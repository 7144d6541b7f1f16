# Top flops to scan flops, synchronizer stages kept plain

# scan_replace fails on ASAP7, so each DFFHQNx* becomes the SDFHx* of the same
# drive and Vt under the same name. The four flops of each reset synchronizer
# and the first stage of each data synchronizer stay plain, so that no chain
# ends on a stage that catches an asynchronous signal. SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 861 "scan_en drives nothing"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[string match *reset_sync.* $name] || [string match *_sync.stage1* $name] ||
      ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 862 "No SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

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

utl::info FLW 863 "$swapped scan flops, [llength $kept] flops kept off the chains"
foreach line $kept {
  puts "  off the chains: $line"
}
if {[llength $kept] != 10} {
  utl::error FLW 864 "Expected 10 flops off the chains (two reset and two data synchronizers)"
}
