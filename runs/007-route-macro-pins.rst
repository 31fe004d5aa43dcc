007: Router markers at the check state memory pins
==================================================

With all pins on tracks the router closed everywhere but at the pin edges of the fakeregfile_128x64 macros.
There 576 markers were left after four rounds, and no later iteration removed them. Most were on M4: 288 metal
spacing, 128 end-of-line spacing and 57 end-of-line keep-out markers. The router described one group of 32
markers at (120.69, 27.46 um) as pins or wires hemmed in by obstructions or supply wires. The tools' log
excerpts give the message.

Every marker paired a signal pin of one memory with that memory's own M4 supply pins (VDD or VSS), and all lay
on the pin edge of one or two macros. Which macros failed changed with their x alone.

Tries
-----

Each try changed only the rule by which ``flow/macros.tcl`` steps a macro along x. The routing of each took
about 20 s.

=====================================================================  =================================
Rule for the pin edge                                                  Markers left
=====================================================================  =================================
none (first place)                                                     576 at sign[0], some at sign[1]
0.6 to 1.4 um from the M5 straps                                       351 at sign[1]
0.85 to 1.15 um from the straps                                        314 at sign[0]
as above, with vias kept inside the M4 pins                            314 at sign[0]
as above, and an M5 track 10 nm inside the pins                        1,089 (a channel shrank)
as above, macros stepped east only                                     1,048 at the three R0 macros
as above, and no M4 cross track inside pins on a west edge             0
=====================================================================  =================================

No site met the last rule for the three R0 check state macros and the two R0 message memories, so each of
them stopped after 128 sites (6.9 um) of search, and these positions routed clean. The check state channels
are therefore 16.9 um wide where 10 were planned, the west message memory channel 31.2 um and the east one
16.9 um where 25 were planned. ``flow/macros.tcl`` prints a line for each macro that ends so.

Diagnosis and open point
------------------------

The markers of all seven tries fit one rule better than the strap distance: they came where an M5 track or an
M4 cross track lies within 12 nm of the macro edge inside a pin, so that the access via stands next to the
memory's own supply pins. The rule in the script does not say that yet. It should be rewritten to keep both
kinds of track at least 12 nm from the pin edge, and the floorplan rerun with the planned channels.
