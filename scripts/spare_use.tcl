# USED SPARES
# A metal ECO lists the spares that it bound (SPARE_BINDING) and the registers that its spare flops implement
# (REGISTER_MAP). Both are empty for a layout without such an ECO, and every spare is then skipped as before.
set spare_binding {}                    ;# spare instance -> ECO cell, cell type, group
set register_map {}                     ;# spare instance -> register, output, domain
set register_domains {clk_adc clk_d2 clk_d4 hclk}

proc spare_use_lines {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "spare use: $variable names $path, which cannot be read"
  }
  set channel [open $path]
  set lines {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    lappend lines [list $number [regexp -all -inline {\S+} $line]]
  }
  close $channel
  if {[llength $lines] == 0} {
    error "spare use: $path lists nothing"
  }
  return [list $path $lines]
}

# Anything but a comment, a blank line or a well-formed entry stops the check.
lassign [spare_use_lines SPARE_BINDING] binding_file binding_lines
foreach entry $binding_lines {
  lassign $entry number fields
  lassign $fields keyword cell type instance group
  if {[llength $fields] != 5 || $keyword ne "cell" || ![string match "$spare(prefix)*" $instance] \
        || ![string match "${group}_*" $instance]} {
    error "spare use: $binding_file line $number not read: $fields"
  }
  if {[dict exists $spare_binding $instance]} {
    error "spare use: $binding_file line $number binds $instance a second time"
  }
  dict set spare_binding $instance [list $cell $type $group]
}

lassign [spare_use_lines REGISTER_MAP] map_file map_lines
if {[llength $map_lines] > 0 && [dict size $spare_binding] == 0} {
  error "spare use: a register map needs the spare binding (SPARE_BINDING)"
}
set mapped_registers {}
foreach entry $map_lines {
  lassign $entry number fields
  lassign $fields keyword register instance output domain
  if {[llength $fields] != 5 || $keyword ne "register" || $output ni {same inverted} || $domain ni $register_domains} {
    error "spare use: $map_file line $number not read: $fields"
  }
  if {[dict exists $register_map $instance] || [dict exists $mapped_registers $register]} {
    error "spare use: $map_file line $number maps $register or $instance a second time"
  }
  dict set register_map $instance [list $register $output $domain]
  dict set mapped_registers $register $instance
}

# An unused spare is skipped and counted; a used one is judged as a cell of the design.
proc unused_spare {name} {
  global spare spare_binding
  return [expr {[string match "$spare(prefix)*" $name] && ![dict exists $spare_binding $name]}]
}
