# expect: keepout_cells
# expect: keepout_pins
# expect: keepout_wires
# expect: keepout_vias

set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set x [expr {[$die xMax] - 5000}]
set y [expr {[$die yMin] + 5000}]

# A cell placed in the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    break
  }
}

# A pin moved onto the south edge inside the keep-out.
foreach bpin [[$block findBTerm "coef_load"] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 200}]
}

# A signal net routed across the keep-out on M4 and down to M3.
set net [odb::dbNet_create $block keepout_stray]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$x - 20000}] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA34]
$encoder end
