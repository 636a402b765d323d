# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M9} {
  lassign $pdn([string tolower $layer]) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Each M8 strap sits in the gap between two M6 pairs, so that the via stacks from
# M5 pass no M6 strap of the other net.
lassign $pdn(m6) m6_width m6_spacing m6_pitch m6_offset
lassign $pdn(m8) width pitch
set gap [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
set offset [expr {$m6_offset + 2 * $m6_width + $m6_spacing + ($gap - $width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$m6_pitch - $width}] -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so the top grid lands on the M5 straps. The
# stock via arrays from M5 upward break the cut spacing of V6 to V8, so these
# connections get their own cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(m5_m8_cut_pitch)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# MACRO GRIDS
# The core straps from M5 upward run over the SRAMs, whose supply pins are M4 bars.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macros(halo) -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
