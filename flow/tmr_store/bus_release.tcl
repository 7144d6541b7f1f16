# Free the through-bus registers after global placement, so that repair can size them and
# the detailed placer legalizes them near where they were put

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 833 "Released $released through-bus registers"
