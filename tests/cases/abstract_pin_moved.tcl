# A descriptor pin moves one M5 track to the east along the north edge.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
set moved [regsub {(PIN desc_data\[5\]\n(?:[^\n]*\n)*?\s*RECT\s+)16\.032 104\.79 16\.056 105\.03} $text {\116.080 104.79 16.104 105.03} text]
if {!$moved} {
    error "the pin to move is not where the case expects it"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
