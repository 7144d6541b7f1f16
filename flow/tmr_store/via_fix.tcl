# Power-grid via arrays whose cuts stand closer than the GDS rule allows, respaced in place
#
# pdngen builds the M2-to-M7 via stacks of the top's straps with V6 arrays of eight cuts
# 34 nm apart (via6_7_544_36_1_8_66_66), and sign-off's DRC of run t6 found 32,701 V6.S.1-2-3
# misses (45 nm at least) there. Each array in VIA_FIX_LAYERS keeps its footprint and gets as
# many cuts as fit at the given spacing. The arrays are the supply nets' own shapes, so
# signal wiring is untouched.
#
# VIA_FIX_ODB      database to patch, written back in place
# VIA_FIX_DEF      its DEF for the GDS step
# VIA_FIX_LAYERS   pairs of cut layer and least spacing in nm, such as "V6 48"

read_db $::env(VIA_FIX_ODB)
set block [ord::get_db_block]
set fixed 0
foreach {cut_layer spacing} $::env(VIA_FIX_LAYERS) {
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne $cut_layer} continue
    set changed 0
    foreach axis {X Y} count_get {getNumCutCols getNumCutRows} count_set {setNumCutCols setNumCutRows} {
      set count [$params $count_get]
      set size [$params get${axis}CutSize]
      set gap [$params get${axis}CutSpacing]
      if {$count < 2 || $gap >= $spacing} continue
      set span [expr {$count * $size + ($count - 1) * $gap}]
      set new_count [expr {max(1, int(floor(double($span + $spacing) / ($size + $spacing))))}]
      # the new array is centred in the old span
      set new_gap [expr {$new_count > 1 ? ($span - $new_count * $size) / ($new_count - 1) : $spacing}]
      set new_gap [expr {max($spacing, $new_gap)}]
      $params $count_set $new_count
      $params set${axis}CutSpacing $new_gap
      puts "FIX: [$via getName] $axis: $count cuts $gap nm apart -> $new_count cuts $new_gap nm apart"
      set changed 1
    }
    if {$changed} {
      $via setViaParams $params
      incr fixed
    }
  }
}
utl::info FLW 897 "$fixed via definitions respaced"
write_db $::env(VIA_FIX_ODB)
write_def $::env(VIA_FIX_DEF)
