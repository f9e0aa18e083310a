Routing: pin access at the scoreboard and between the banks
===========================================================

The first detailed route of the block ended with 237 violations that the
router could not clear, all on M4 at the pin edge of the east scoreboard
register file and all against the file's own supply bars::

    Violations left: 128 Metal Spacing on M4, 64 Short on M4, 41 Lef58EolKeepOut on M4, 4 DeadEnd.
      16 at ( 224.39 1.44 ) - ( 224.46 2.76 ): pins or wires hemmed in by obstructions or supply wires

The west file, mirrored, and the staging macros routed clean. The east file
stood 0.02 um left of the track phase that the staging lanes have, which
put an M3 and an M5 track through its pins. We moved the scoreboard pair
right by the remainder of 0.144 um, the common pitch of the M3 and M5
tracks, so that its pin edges stand on the tracks as the lanes' do.

The next route left 9 violations, one at each lane column where bank a sits
on bank b. Abutting banks put the last pin of one and the first pin of the
other on neighbouring M4 tracks. A gap of 0.288 um (six M4 pitches) between
the banks cleared them, and the route has ended with no violation since.

=====================  ==========  ==========  =========
Run                    Violations  Setup WNS   Hold WNS
=====================  ==========  ==========  =========
First route            237         +150.7 ps   +10.0 ps
Scoreboard on track    9           +138.3 ps   +10.1 ps
Gap between the banks  0           +160.5 ps   +10.7 ps
=====================  ==========  ==========  =========

Slack in this table is on global-route estimates, both corners loaded. The
antenna check finds nothing, since the kit has no antenna rules.
