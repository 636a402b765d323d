# expect: setup_ss_failing
# expect: hold_ff_failing

# Cells on the four worst setup paths at the slow corner, taken to the smallest
# allowed drive of their function and flavour.
set downsized {}
set paths [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 3] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    set master [[$block findInst $name] getMaster]
    if {[$master isSequential] || [$master isBlock]
        || ![regexp {^([A-Z0-9]+)x[0-9p]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavour]} {
      continue
    }
    set smallest ""
    foreach candidate [get_lib_cells ${function}x*_ASAP7_75t_$flavour] {
      set candidate [get_name $candidate]
      set barred 0
      foreach pattern $dont_use {
        set barred [expr {$barred || [string match $pattern $candidate]}]
      }
      set width [[[ord::get_db] findMaster $candidate] getWidth]
      if {!$barred && ($smallest eq "" || $width < $smallest_width)} {
        set smallest $candidate
        set smallest_width $width
      }
    }
    if {$smallest ne "" && $smallest ne [$master getName]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $smallest] 0]
      dict set downsized $name $smallest
    }
  }
}
puts "ECO case: [dict size $downsized] cells downsized on the worst setup paths"

# Hold buffers in the fan-in of the ten worst hold endpoints at the fast corner,
# followed back from each endpoint to the first cell that is not one.
set removed {}
set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  set iterm [$block findITerm [get_full_name [$path pin]]]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    dict set removed [[$driver getInst] getName] 1
    set iterm [[$driver getInst] findITerm A]
  }
}
# An empty list would have every buffer in the design removed.
if {[dict size $removed] == 0} {
  error "ECO case: no hold buffer found"
}
remove_buffers [get_cells [dict keys $removed]]
puts "ECO case: [dict size $removed] hold buffers removed"
