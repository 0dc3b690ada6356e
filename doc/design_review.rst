     
     

     ewed against the requirements before design work started, and the review was repeated on a second reading of the plan. Every finding below was shown with a concrete failing case. The test column names the test or run that covers the finding. Tests are specified in ``doc/verification.rst``. A name in the last column that is not yet in the test plan is listed among the known issues in the README.

==== ============================================== ======== ====================================================== ====================================================
Item Failing case                                   Severity Fix                                                    Covered by
==== ============================================== ======== ====================================================== ====================================================
R1   The only packet of a VOQ expires while its     serious  Packet info table indexed by head cell with VOQ,       directed cases that expire and dequeue the only
     egress is paused. Nothing records its VOQ, so           deadline tick, level and cell count under SEC-DED,     packet, the head and the tail of a VOQ and of a
     the VOQ head still names the freed cell, which          35 EBRs                                                slot list, ending with 16,384 free cells
     is reused by another queue and sent twice
R2   With 256 level-0 slots a cascaded deadline     serious  512 level-0 slots, cascade one revolution ahead,       reference model flags any early expiry. Deadlines
     lands a revolution early, and a lagging walk            stored deadline compared before an entry is unlinked   511 and 512 ticks ahead, enqueue during a cascade,
     expires an entry filed in the current lap                                                                      full-slot stress with one egress stalled
R3   A flip in a prefetch FIFO entry turns free     serious  SEC-DED on every FIFO entry holding a cell number,     fault-injection list, directed injection into a
     cell 291 into queued cell 259, which is then            TMR on cell registers and crossing-FIFO pointers       prefetch FIFO entry
     overwritten and belongs to two packets
R4   A link drop resets the write pointer of an     serious  Every crossing FIFO resets as one unit through a       reset of each clock domain alone in mid-traffic,
     idle FIFO to 0 while the read pointer stays             two-way handshake. Configuration reloaded after        with an access in the first cycle after the reset
     at 300, and 724 stale words are sent again              each destination's reset
R5   Stepping T by 4 every 9 qm_clk cycles gives    serious  T steps by one from a phase accumulator set to         holdover-rate test of the time base at the
     40.000 MHz, so a 50 ms fragment leaves 98.6 us          40.079 MHz plus the oscillator's tolerance             oscillator's slow limit, bunch-clock drop with a
     late, and a step of 4 changes two gray bits                                                                    fragment near its deadline
R6   The threshold leaves out the 16 events in      serious  The threshold adds derandomizer contents,              throttle case with the assumed worst-case arrivals,
     each front-end derandomizer, 1,536 cells on             transmission time, one jumbo frame per port and the    no drop for lack of a cell, pin within 16 crossings
     four ports                                              prefetched cells
R7   24 event and 12 bunch bits fill two EBRs, so   moderate Store event bits 23 to 10 and the bunch number with    history bits in the injection list, sync check on a
     7 code bits need a third, and an unprotected            6 code bits in 32 bits                                 wrapped entry
     flip gives a false mismatch
R8   A status bit set in the payload breaks the     moderate Patch a non-zero UDP checksum incrementally (RFC       reference model checks IPv4 and UDP checksums of
     UDP checksum and the farm drops the flagged             1624), leave a zero checksum alone                     every frame out, flagged fragments among them
     fragment
Bank The SRAMs need 133 pins, more than the bottom  note     The package's figure wins. The SRAMs also take left    pin check against the device database
     and right sides have                                    bank 6, the timing pairs keep bank 7
S1   A flip of a cell writer's count from 24 to 8   serious  Protected state defined by effect. Cell counts,        fault-injection list, cell writer and egress reader
     loses 16 cells, because the count neither               writer and reader state, FIFO frame marks and reset    state in it
     outlives the frame nor names a cell                     synchronizers are protected and injected
S2   The sram_rd_clk to sys_clk transfer had no     serious  The crossing is listed with setup and hold limits      routed-delay check of the sram_rd_clk to sys_clk
     bound, and nextpnr checks each clock alone              from the chosen phase, checked on the routed design    paths
S3   Accepts missed during a bunch-clock loss put   serious  After a loss or bx_clk reset the check reports "not    bunch clock lost for 100 us with accepts continuing
     the event counter 50 behind, so every good              done" until both counter resets have arrived
     fragment is flagged after relock
S4   T stands still while the loss is detected,     serious  Loss declared at the first missing edge, and the       repeated short dropouts with frames at their
     so frames leave up to one detection time late           missed crossings made up one per qm_clk cycle          deadline, none late
S5   A frame held by a 60 s PAUSE reads as 47 s     serious  The framer re-checks the deadline every cycle while    long-PAUSE case, time-scaled
     early when T wraps and is sent a minute late            a frame waits and discards it once expired
S6   An event counter reset overwrites the entry    serious  Two history banks switched at each event counter       event counter reset with the fragment of event
     that the late fragment of event 2,048 needs             reset, a match in either bank for 1,024 accepts        2,048 in flight
==== ============================================== ======== ====================================================== ====================================================

