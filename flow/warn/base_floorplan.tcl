# Floorplan of the base partition as a DEF, for the warning revision

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Standard cells go, because the warn netlist brings its own. What stays is the
# die, the rows, the tracks, the pins and the macros with their halos.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$macros != 16} {
  utl::error FLW 981 "expected 16 macros in $::env(BASE_ODB), found $macros"
}

# Nets that no pin holds go as well, since the warn netlist names its own.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The soft blockages beside the macros are written as SOFT and PARTIAL
# together, which read_def refuses (DEFPARS-6543). They are left out here and
# copied from the base database by flow/warn/macro_keep.tcl.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_def $::env(FLOORPLAN_DEF)
utl::info FLW 982 "$macros macros and [llength [$block getBTerms]] pins written to $::env(FLOORPLAN_DEF)"
