# expect: macro_orientation
# expect: pin_edges
# expect: keepout_instances
# expect: scan_chains

# A macro turned upside down.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# A scan input moved to the north edge.
set die [$block getDieArea]
foreach bpin [[$block findBTerm "scan_in\[0\]"] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 4}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 32}] [$die yMax]
}

# A register dropped into the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential]} {
    $inst setLocation [expr {[$die xMax] - 10000}] 10000
    $inst setPlacementStatus PLACED
    break
  }
}

# One scan input cut from its chain.
set cut 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && [incr cut] == 10} {
    $si disconnect
  }
}
