# The revision's tie pairs must reach the layout as synthesized. Without dont_touch the
# floorplan's dead logic pass takes the open cell of each pair, the tie fanout repair
# replaces the other with a copy beside its load, and repair may swap their masters.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_revision/* [$inst getName]] && $master in {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}} {
    lappend ties $inst
  }
}
if {[llength $ties] != 24} {
  utl::error FLW 951 "found [llength $ties] tie cells under u_revision, not 24"
}

# global connection skips dont_touch cells, so their supplies are joined first
add_global_connection -net VDD -inst_pattern {u_revision/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {u_revision/.*} -pin_pattern {^VSS$} -ground
global_connect

set nets 0
foreach inst $ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr nets
    }
  }
}
puts "revision_keep: [llength $ties] tie cells and their $nets nets are dont_touch"
