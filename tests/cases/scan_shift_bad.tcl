# One scan flop with its scan enable left open.
set count 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [incr count] == 10} {
    $enable disconnect
    puts "scan_shift_bad: SE of [$inst getName] left open"
    break
  }
}
