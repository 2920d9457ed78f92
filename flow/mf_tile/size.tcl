# core size from the synthesized area, with the scan flops that replace the plain ones later
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# the top's width is four tiles and 51 um of channels and margins, its height two tiles
# and 63 um of spine and margins, so a 2:1 top needs each tile 19 um wider than tall
set core_area [expr {$scan_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height [expr {(-19.0 + sqrt(19.0 * 19.0 + 4.0 * $core_area)) / 2.0}]
set width [expr {$height + 19.0}]
set ::env(CORE_ASPECT_RATIO) [format %.4f [expr {$height / $width}]]
set ::env(CORE_UTILIZATION) [format %.3f [expr {100.0 * $cell_area / $core_area}]]
puts [format "tile core %.1f x %.1f um for %.0f um2 of cells with scan (%.0f um2 without)" \
  $width $height $scan_area $cell_area]
