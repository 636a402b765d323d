# A chain description that counts each lockup latch as a bit of its chain.
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel
regexp {CHAIN_LENGTH \[CHAINS\] = '\{([^\}]*)\}} $text -> lengths
regexp {CHAIN_LOCKUPS \[CHAINS\] = '\{([^\}]*)\}} $text -> lockups
set counted [lmap length [split $lengths ,] latches [split $lockups ,] {expr {[string trim $length] + [string trim $latches]}}]
regsub {(CHAIN_LENGTH \[CHAINS\] = '\{)[^\}]*} $text "\\1[join $counted {, }]" text
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "scan_lockup_bit_bad: chain lengths $counted"
