# expect: macro_orientation
# expect: pin_edges
# expect: keepout_instances
# expect: scan_chains
# expect: scan_lockups
# expect: scan_outputs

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

# A lockup latch clocked from the flop after it, on the last chain that has one.
set latches {}
foreach inst [$block getInsts] {
  if {[regexp {^DLL} [[$inst getMaster] getName]]} {
    lappend latches [$inst getName]
  }
}
foreach name [lrange [lsort -dictionary $latches] end end] {
  set latch [$block findInst $name]
  set pending [list [[$latch findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
        set pending {}
        break
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}

# A scan output driven from its chain without the gate.
set port [$block findBTerm "scan_out\[5\]"]
foreach inst [$block getInsts] {
  if {[$inst getName] eq "scan_out_gate_5"} {
    set chain_end [[$inst findITerm A] getNet]
    $port disconnect
    $port connect $chain_end
  }
}
