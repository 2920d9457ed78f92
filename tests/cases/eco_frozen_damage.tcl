# A copy of an ECO's routed database in which one logic cell stands one site to the east,
# which the [frozen] item must find as a change of the base layers.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match {*FILLER*} [$master getName]] && ![string match {*DECAP*} [$master getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "eco_frozen_damage.tcl: no logic cell"
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [$site getWidth]}] $y
write_db $::env(DAMAGE_OUT)
puts "eco_frozen_damage: [$moved getName] ([[$moved getMaster] getName]) moved from $x to [expr {$x + [$site getWidth]}]"
