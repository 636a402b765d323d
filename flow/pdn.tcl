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

# M7 STRAPS
# M6 and M8 both run horizontally, and a via stack from M5 straight to M8 leaves
# M6 and M7 pads as tall as the M8 strap, over M6's 0.64 um width limit and
# without V7 enclosure at their ends. The top grid therefore lands on vertical
# M7 straps, which meet M6 and M8 crosswise. They come at half the M9 pitch, a
# pair under each M9 pair and one midway, because at the M9 pitch alone the
# static drop rose from 1.3% to 2.1%.
lassign $pdn(m9) m9_width m9_spacing m9_pitch m9_offset
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m9_spacing + $m9_width - $m7_width}] \
  -pitch [expr {$m9_pitch / 2}] -offset [expr {$m9_offset + ($m9_width - $m7_width) / 2}]

# M8 straps between M6 pairs
lassign $pdn(m6) m6_width m6_spacing m6_pitch m6_offset
lassign $pdn(m8) width pitch
set gap [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
set offset [expr {$m6_offset + 2 * $m6_width + $m6_spacing + ($gap - $width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$m6_pitch - $width}] -pitch $pitch -offset $offset

# CORE CONNECTIONS
# The stock via arrays from M6 upward break the kit's cut rules, so these
# connections get their own cut pitch.
set cut_pitch 0.078
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# MACRO GRIDS
# The core straps from M5 upward run over the SRAMs, whose supply pins are M4 bars.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macros(halo) -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
