# The synthesis script of releases 1.0 to 1.5 (tools/synth.tcl), run unchanged, and then the record of how each
# operator was built and which polarity each register took, for a later build that must follow it (see the design
# specification, "Equivalence reference after a metal ECO").
#
# SYNTH_LIKE, if set, names the record of an earlier build: each synthesize call of the script then builds the
# operators and register polarities as that build did, where the text and settings are the same. The script's other
# settings stay as they are.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    if {![file readable $::env(SYNTH_LIKE)]} {
        error "synth_record: cannot read the record $::env(SYNTH_LIKE)"
    }
    rename synthesize synthesize_unled
    proc synthesize {args} {
        synthesize_unled {*}$args -like $::env(SYNTH_LIKE)
    }
}

source tools/synth.tcl

report_choices > $out/choices.txt
