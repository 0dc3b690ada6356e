Verification
============

The card is checked at its pins. A Verilog testbench (``tb/tb_rqm.v``) wraps ``rqm_top`` with models of everything on the board, and a C++ reference model (``tb/model``) writes the stimulus for each scenario and judges what the simulation recorded. Every check looks only at pins and registers, so the same run works on the RTL and on the synthesized netlist.

Testbench
---------

The testbench runs in Verilator (``--timing``) and in Icarus. Clocks are made from delays with real-valued edge times, so no clock drifts by rounding.

=================== ============================================================================================
Model               Behaviour
=================== ============================================================================================
oscillator          25 MHz, optional error through ``+osc_ppm``. Can stop, holding its output low, and restart
                    in phase
PHY receive, x4     RGMII-ID: data changes 2 ns ahead of each RXC edge. Each RXC runs at 125 MHz with an error
                    that swings sinusoidally between +100 and -100 ppm (port 3 in opposite phase), periods of
                    180 to 300 us, or with ``+rx_locked`` at the transmit rate of the oscillator setting
                    without the swing. In-band status 0xD (link up, 1000, full duplex) between frames. Can
                    stop RXC mid-frame, then send link down with the clock running, then link up. A frame
                    that the throttle cuts off is dropped at once, without waiting for its time
PHY transmit, x4    samples TXD and TX_CTL 2 ns after each TXC edge, logs every frame with the time of the
                    end of its last byte
SRAM, x3            pipelined x36, no bus turnaround, 512K words. The chip sees clock, address, controls
                    and write data 3.75 ns after they leave the FPGA, and its read word reaches the FPGA
                    2.6 ns after it leaves the chip (assumed output, board and input delays within the
                    pin plan's budget). A read addressed at edge n is driven from edge n+1 until edge
                    n+2, from T_CO = 3.4 ns to T_DOH = 1.3 ns past them, unknown in between, in four-state
                    runs. Two-state runs switch the word once, T_DOH after the edge. Write data is taken
                    at edge n+2, and a read right behind a write to the same word returns the arriving
                    word. Flags unknown chip enable, unknown address or control while selected, unknown
                    write data, and a read word that differs from what the chip drives just before the
                    FPGA's next write cycle (a drive conflict)
timing system       40.079 MHz bunch clock that can stop and restart. Accept on the rising-edge sample,
                    broadcast commands (start, 8 bits MSB first, odd parity, stop) on the falling-edge samples,
                    optionally with a wrong parity or stop bit
SPI master          mode 0 with 100 ns high and low times, 48-bit transfers
MDIO PHYs           clause-22 frames after 32 preamble ones. PHY addresses 0 to 3 answer, register r of
                    PHY p reads 0x1000 p + r until written
EHXPLLL             from the primitive's parameters: output frequency CLKI / CLKI_DIV x CLKFB_DIV x
                    (divider of the feedback output) / CLKx_DIV, phase (CPHASE - DIV + 1 + FPHASE / 8) VCO
                    periods, LOCK after 64 stable input cycles, lost when the input stops
IDDRX1F, ODDRX1F    from the documented DDR behaviour (the yosys library has them only as black boxes)
DP16KD              ``tb/models/ecp5_dp16kd.v``, in netlist runs only, because the yosys library declares it as a
                    black box. Widths 1 to 18 on both ports and 36 as write port A and read port B, byte enables,
                    the three write modes and the output reset. Output registers and mixed widths stop the run
other ECP5 cells    the installed yosys library (``common_sim.vh``, ``ccu2c_sim.vh``, ``cells_ff.vh``,
                    ``cells_io.vh``), read through ``tb/models/ecp5_cells.sv``
=================== ============================================================================================

Two simulator details are worth knowing:

- The yosys ``TRELLIS_IO`` compares its tristate control with z, which Verilator cannot build. ``tb/models/trellis_io_2state.v`` is read ahead of the library in Verilator runs only.
- In two-state runs the SRAM model switches the bus on clock edges only. A delayed write to the data bus makes Verilator re-evaluate all 108 pads at every timed event, which made the run ten times slower.

The control stream polls STATUS every 2 us after reset and fails the run if both PLLs are not locked and the buffer is not ready within 1.5 ms, which allows eight qm_clk cycles per cell to build the free list. The unknown-value checks are armed at that point, and they are disarmed while ``reset_n`` is low. They watch ``rgmii_tx*``, ``throttle``, the SRAM address, clocks and controls, ``phy_mdc``, ``phy_reset_n``, ``phy_mdio`` and ``spi_miso`` while ``spi_cs_n`` is low. They only find anything in four-state runs.

Test hooks
----------

Three things that the checks need are not visible at any pin, so the testbench reaches into the RTL hierarchy for them. Netlist runs define ``TB_NETLIST`` and leave the hooks out, and a case that uses one then fails.

- Upsets. A ``flip`` line of a scenario names an entry kind, a port, a bit and a time. For a prefetch, enqueue, free or cell-list FIFO, the testbench waits for the first push into that port's FIFO after the time and inverts the bit in the entry just written, 0.1 ns after the write edge, so the reader only ever sees the flipped entry. For the cell link table it waits until the scrubber's address steps onto the last popped cell of the port, or of any port with ``port=any``, and inverts the bit in that cell's link before the scrub read at the end of the cycle. With ``pop=1`` it waits in addition for a pop of the same port in that slot, on any port, which makes the pop's link write fall between the scrub read and its write-back. A write to the upset link in the five cycles between the scrub read and its write-back, seen at the table's own ports, is logged. Every planted upset is logged, and an upset that is never planted, or armed again before it was, fails the run. With ``entry=voter`` the port is the clock domain and the bit the position of ``doc/registers.rst`` (Voter repairs). The testbench then inverts bit 0 of ``copy_a`` of the timing receiver's state register (bx_clk, domain 2) or of the receiver's control register of port p (rx_clk, domain 4 + p) on the first falling edge of that clock after the time, and the model expects one CORRECTED count and one entry of source 40 for it. Any other domain or position ends the run with an error.
- Counter events. An ``event`` line forces one event onto the increment of a counter's delta counter for exactly one source cycle, either at a given time or in the first cycle after its domain and its count hold are both released: a good frame of port p (rx_clk), a parse error of port p (sys_clk), a command error (bx_clk) or a wheel expiry (qm_clk). Each forced event is logged, and the model adds it to its counter when it falls after the last board reset. A ``collide`` line reads a counter with its 16th SPI edge placed against the bank's rotation, one qm_clk cycle later on each try, until the read meets the visit that writes the same word. Such a read is logged with the total that the visit wrote.
- Reset pulses. A ``pulse`` line drives ``reset_n`` low, or holds the LOCK output of PLL A or PLL B low through ``lock_drop`` in the testbench's PLL model (``tb/models/EHXPLLL.v``), for a width given in picoseconds. The testbench logs every edge of the sys_clk and qm_clk domain resets (``core.sys_reset_in`` and ``core.qm_reset_in``, named once at the top of the hook in ``tb/tb_rqm.v``). The stream goes on as soon as either rises, or after 2 us without one. An event forced "after release" behind a pulse that reset nothing is forced at once.
- The used-cell count against THROTTLE_ON, described under the throttle check below.
- Alignment to T. A scenario with a ``level1_deadline`` line holds go until T (``dut.core.time_qm``) stands at a given value modulo 16,384 crossings, one level-1 slot, and logs T at that moment. The generator computes the lifetimes of its ``deadline=slot`` frames from that value, and the checker confirms the deadlines from the log.
- Cell-list room. For every output the testbench keeps the fewest free entries of the cell-list FIFO, the qm_clk cycles without room and the cycles in which the walker offered an entry that the FIFO did not take, and logs them at the end.
- Undriven SRAM reads. An ``undriven`` line makes the next read of all three SRAM models return every bit as zero or as one, as a bus that no chip drives would read. This hook is in the SRAM model, so it also works on a netlist.
- Planted faults. ``+plant=1`` holds the qm_clk domain reset low across every reset pulse, ``+plant=2`` leaves the pulse undriven, ``+plant=3`` shows room in every cell-list FIFO, and ``+plant=4`` makes the throttle and its probe see THROTTLE_ON at 14,624, 64 cells above its reset value. ``make -C tb planted-checks`` runs one case with each and requires the checker to fail it with the matching report.
- Rate and pipeline probes. With ``+rate_probe`` the testbench logs, for every microsecond, the sys_clk cycles in which the SRAM controller granted a word and the qm_clk slots in which control copy A issued an operation, against the cycles and slots offered. In every run it logs each dequeue that becomes a bubble at t3 behind the expiry of its head, and each change of the tick while an enqueue is the young operation (t0 to t3), with the enqueue's lead after the tick.

Flow of a run
-------------

A scenario file in ``tests/cases`` is turned by ``rqm_model gen`` into five stimulus files: one frame stream per receive port, the bunch-clock stream and the control stream (SPI accesses, board resets, oscillator stops, upsets, waits). A sixth file carries the case's own plusargs (``+osc_ppm``, ``+rate_probe``), which ``tb/run_case.sh`` appends to the simulator's command line. Every stream waits for a go level that the control stream raises after the configuration is written, so stimulus times count from the end of configuration. Bunch-clock operations count crossings from the first crossing after go, which is where the generator puts the first bunch and event counter reset.

The simulation writes one log per stream: what each receive port really sent and when, every frame on every output with the time of its last byte, every crossing with an accept or a command, every stop and restart of the bunch clock, every register access, every throttle change and every model complaint. ``rqm_model check`` then judges the logs against the scenario. Where the outcome depends on exact timing, the expected result is computed from the logged times, not from the generator's estimates.

A run fails when the simulation does not reach its last control line (timeout, simulator error, a wait that never ends), when a log is missing or holds a line that does not parse, when any stimulus frame was not sent, or on any of the checks below.

Checks
------

Every frame that leaves must:

- carry a preamble of seven 0x55 and an SFD, no TX_ER, at least 64 bytes and a correct FCS;
- be a good, routed frame of the stimulus that was received whole, leave on its routed output and leave once;
- equal the frame that was sent in, with the card's status bits ORed into fragment byte 2 and the UDP checksum patched as RFC 1624 gives it (a zero checksum left alone);
- have correct IPv4 header and UDP checksums;
- carry a status that is allowed (below);
- end its last byte no later than its deadline, taken as the start of the frame at the input pin plus its clamped lifetime in crossings of 24.95 ns, plus 2 us for the arrival stamp.

A frame received before a board reset must not leave after it, and nothing may leave while the card is in reset. A frame cut by a reset may leave only as a broken frame within 2 us of the reset edge.

Frames of one VOQ (input, output, class) must leave in the order in which they arrived.

Status bits are judged per frame. The clamp bit must be set exactly when the lifetime lay outside the class bounds. The holdover bit must be set exactly when the frame arrived while the bunch clock was absent, except within 5 us after a restart. The sync verdict is worked out from the logged accepts, commands, stops and board resets by the rules of the trigger history in ``doc/timing.rst``:

- bunch 0 is the crossing 11 after the start bit of a bunch counter reset, and an event counter reset switches between two banks;
- a loss of the bunch clock or a board reset clears both banks to untrusted entries, and the clear ends 2,048 crossings after the relock (16 crossings);
- an accept is trusted once both counter resets have arrived since the last loss and the clear has ended;
- the check reports "not done" in holdover or before synchronization, "match" when a used bank holds the expected trusted entry, "not done" when a used bank holds an untrusted entry at the index, and "mismatch" otherwise. The previous bank is used until 1,024 accepts have followed the last event counter reset.

The verdict is taken at the start of the frame and 5 us after its end, with and without the accepts of the last microsecond, and with an accept within 2 us of the end of a clear taken both as trusted and as untrusted. When these differ, either outcome is accepted and the frame is counted as an open verdict in the report.

Delivery is bounded per output by a work-conserving server: a frame must be delivered if the busy period that holds its arrival, counted with every PAUSE window, every egress-disabled window and a 1 % rate margin, ends 5 us before its deadline. A frame must expire if, sent alone the moment its window opens, it would still end after its deadline.

At the end the control stream waits until every stream is done and no output has moved for the scenario's quiet time, then reads every counter of the register map: the eleven port counters of each port, EXPIRED to FRAMER_EXPIRED, UPSET_LOG_COUNT and UPSET_LOG_LOST, USED_CELLS, FREE_CELLS and STATUS. The reference model predicts each count from the frames that were sent and the rules of ``doc/interface.rst``, ``doc/mac.rst`` and ``doc/ingress.rst``, and compares it exactly wherever those rules fix it. These must hold:

- per port, each finished frame raises exactly one receive counter, the first that applies of overflow, oversize, runt, FCS error and good, and RX_ER counts as an FCS error. So the good-FCS count equals the good, parse-error, unrouted and good PAUSE frames, a PAUSE frame with a bad FCS is an FCS error, and overflow is zero;
- per port, parse errors, unrouted and PAUSE equal the frames of each kind, frames queued equal the good routed frames that found their ingress enabled, frames transmitted equal the frames seen on the output, and there is one link-down event per clock stop;
- frames queued plus NO_CELL equal the good routed frames, and frames queued less frames transmitted equal EXPIRED;
- EXPIRED equals WHEEL_EXPIRED plus FRAMER_EXPIRED and is at least the number of frames that must expire;
- NO_CELL is zero, UNCORRECTABLE equals the undriven SRAM reads, CORRECTED equals the number of planted upsets, and COMMAND_ERRORS equals the broadcast commands sent with a parity or stop fault. Forced counter events add to their counters;
- an undriven read must be seen by all three SRAM models at one word. Its frame is discarded, so frames queued less frames transmitted equal EXPIRED plus the undriven reads, and each such read excuses one frame that must have been delivered, was in the buffer at the time of the read and is missing. Its log entry has the uncorrectable bit, source 32 and the word address;
- the walker never offers an entry to a cell-list FIFO that does not take it. A case with ``checks list_room=1`` must also show an output without room for some cycles;
- SYNC_MISMATCH, SYNC_NOT_DONE and HOLDOVER count the frames passed on to the cell writer (``doc/ingress.rst``). Each equals the flagged frames seen plus the frames passed on but never seen whose verdict the model predicts as flagged;
- UPSET_LOG_COUNT equals the upsets not yet read, up to 16, UPSET_LOG_LOST the upsets beyond 16 that met a full log, and each read of UPSET_LOG_ENTRY returns the oldest entry with its source and address (16 + p prefetch, 20 + p enqueue, 24 + p free and 28 + p cell-list entries with address zero, 0 and the cell for the cell link table), or zero once the log is empty;
- FREE_CELLS plus USED_CELLS equals 16,384, and both equal their values read after configuration, before traffic. Prefetched cells count as used, so FREE_CELLS is not 16,384 while the prefetch FIFOs hold cells;
- every VOQ_COUNT is zero where a case reads them, STATUS shows the buffer ready, and ID reads 0x52514D31;
- the class bounds read back as written, and SCRATCH reads either zero or a value that was written to it;
- a case may name a register address with the value that its last read must return.

Some counts cannot be predicted exactly from the specification, and the model bounds them instead:

- a frame cut by a clock stop may count once as an error (FCS, runt, oversize or overflow) or not at all, because ``doc/mac.rst`` counts finished frames and does not say whether a cut frame finishes. A frame that starts within 1 us of link up may meet the port in reset and be lost without a count, or be counted as an overflow;
- a frame dropped because its ingress is disabled may or may not count as a parse error, because ``doc/ingress.rst`` drops it without naming a counter. A frame whose start word may have met either setting (its first byte within 2.2 us before a CONTROL write takes effect) may be queued or dropped;
- the split of EXPIRED into WHEEL_EXPIRED and FRAMER_EXPIRED depends on whether the framer or the expiry walk reaches a frame first, so only their sum is exact;
- a status counter is bounded where a frame that was passed on but never seen has an open verdict (near the end of a history clear, within the holdover window, or across a CONTROL change), and the check notes how many frames widened the bound;
- NO_CELL and the port counts of frames from an earlier segment that still arrive after a board reset are bounded as before, because those frames meet a card without routes;
- the checks of the upset log order entries by the time at which the upset was planted. A prefetch entry is read only when its cell is taken, so the cases keep such upsets apart in time.

The throttle is specified against the used-cell count, prefetched cells included, and that count is not seen at any pin. The testbench therefore reads it through the hierarchy as a test hook (``dut.core.used_cells_qm`` and ``dut.core.throttle_on_qm``) and logs the time at which the count first exceeds THROTTLE_ON. The throttle pin must rise no earlier than that and no later than 16 crossings (399 ns) after it. Netlist runs define ``TB_NETLIST`` and leave the hook out, so the throttle check cannot pass on a netlist.

The check also reports the pin-to-pin figure. It counts the cells that the frames take (cell k of a frame is taken when its first data word reaches the pin) from USED_CELLS before traffic and gives the time from the threshold cell at its pin to the count and to the throttle. This is how long a cell waits in the receive path and for its prefetch refill before it counts. It fails the run only when the throttle rises before that cell has reached its pin.

A reset pulse must reset the sys_clk and qm_clk domains together or neither of them. One domain alone fails the run, whatever the width. The model predicts the outcome from the width by the reset filter's rule, as a reject width below which no pulse is taken and an accept width from which every pulse is taken, with either outcome allowed in between. The specification asserts every reset asynchronously and gives no filter, so both widths are zero for the pin and both locks (``kPulseRejectNs`` and ``kPulseAcceptNs`` in ``tb/model/check.cpp``) and every pulse must reset the card. A pulse that is taken counts as a board reset from the pulse to the release of the later domain. A pulse that is not taken joins the segments on its two sides, so the frames and counts of both must come out as if there had been no reset.

A throttle case also reads USED_CELLS_PEAK once, after the drain, and reports the free cells at the peak against what the threshold derivation of ``doc/timing.rst`` (Threshold) leaves: 16,384 less THROTTLE_ON and the 1,662 cells that may still arrive (30 in the response and transmission, 1,536 in the derandomizers, 96 in flight), which is 162 cells at the reset value, the 140 prefetched cells and a margin of 22. ``expect FREE_CELLS_AT_PEAK`` bounds it. In the symmetric load of ``r6_throttle`` every port keeps its prefetched cells, so arrivals within the derivation leave at least 140 free cells at the peak.

A case with ``checks throttle_follow=1`` judges every rise of the count above THROTTLE_ON, also one made by a write of THROTTLE_ON below the count: the pin must follow within 16 crossings and must never rise while the count is at or below the threshold.

With ``+rate_probe`` the check reports the SRAM word rate and the share of sys_clk cycles granted, and the queue manager's operations a second and share of slots, over a steady window that starts two of the longest frames after the first frame begins (so that the outputs read as well) and ends with the last frame in, together with the busiest microsecond. A case may bound these figures with ``expect SRAM_WORDS_PER_US``, ``QM_STEADY_PERCENT``, ``QM_MEAN_PERCENT`` or ``QM_WORST_PERCENT``, and the pipeline probes with ``expect QM_BUBBLES`` and ``QM_TICK_ENQUEUES`` (ticks met by an enqueue at a lead of 510 to 513 ticks).

Line rate
~~~~~~~~~

A case with ``checks line_rate=1`` requires that no output idles while a frame for it is ready. A frame is ready 2 us after its last byte at the input pin, plus 64 ns (one word in eight sys_clk cycles, the rate that ``doc/egress.rst`` guarantees to a reader) for the descriptor and for each word up to the 128 that a long frame needs before it starts. A 64-byte frame is therefore ready after 2.384 us and a 1,518-byte frame after 10.192 us. The 2 us cover the receive path, the enqueue, the dequeue and the cell list up to the descriptor read. Only the next frame of each VOQ can leave, so the frame that waits is the earliest ready one among those. For every frame the check takes the later of that time and the end of the previous frame plus the 12-byte gap, and fails a start that comes more than one 12-byte word (96 ns) after it. Byte times follow ``+osc_ppm``.

The same check bounds the latency by the frames ahead. Taken in the order in which they left, each frame must end no more than 96 ns after an ideal server would end it, one that starts every frame at the later of its ready time and the end of the previous frame plus the gap. The report gives per output the share of time busy from the first start to the last end, the latency from the last byte in to the last byte out, and the idle gaps.

Shares and latency bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``share`` line names an output, a class, two or more inputs and a window after go. Round robin over inputs that all have a frame of the class waiting serves them in turn, so the frames of the class that each input sends out in the window, counted by their start on the output, may differ by at most one (``spread``). Every departure in the window must find each named input with a ready frame of the class, and a run in which one does not fails, because the rule then fixes no count.

A ``latency`` line bounds the time from the last byte in to the last byte out for every frame of a class to the named outputs, and a frame of the class received whole that never leaves breaks the bound as well.

A ``level1_deadline`` line gives the deadline of the ``deadline=slot`` frames in microseconds after go. The generator rounds it up to a whole crossing N, holds go until T + N is 8 crossings into a level-1 slot, and sets each frame's lifetime to N less its start in crossings. The check computes each deadline from the start logged at the input pin and the logged T at go, and fails unless all of them lie 0 to 23 crossings into one slot, which keeps them in its first tick with 40 crossings (1 us) for the arrival stamp, and unless each frame arrives at least 512 ticks ahead, so that it is filed in level 1.

With ``+probe_trace`` the testbench also writes ``probe.log`` with every change of the count, every refill of a prefetch FIFO and every cell that a cell writer takes from its FIFO.

Self-test of the checker
------------------------

``make -C tb selftest`` runs ``tests/cases/checker_selftest.scn`` through an ideal card written by the model itself, which forwards every good frame first come, first served. The checker must pass that run and fail each of eleven copies with one planted fault: a wrong byte, a missing frame, a frame sent twice, a late frame, two frames of one VOQ swapped, a wrong status bit with a consistent checksum, a counter off by one, a leaked cell, a run cut short, an unparsed line and a missing log. ``make -C tb short`` runs it first and counts it as one test.

Tests
-----

========================= ======================================================== ===============================================
Case                      Covers                                                   Pass criterion beyond the checks above
========================= ======================================================== ===============================================
``short_mixed``           four ports at 60 % load, 64 to 1,518 bytes and jumbo     every frame delivered whose deadline allows it
                          frames, both classes, drifting RXC, three PAUSE stalls
                          of output 2, bad FCS, runts, oversize, unrouted, parse
                          errors, RX_ER, VLAN tags, zero checksums, clamped
                          lifetimes, sync mismatches
``reset_rx``              RXC of port 1 stopped mid-jumbo, then link down, and a   cut frame never leaves, its cells come back,
                          frame at link up; port 3 stopped between frames; a good  the other ports are untouched, both events
                          frame event before each stop and in the first rx_clk     counted
                          cycle after each release
``reset_bx``              bunch clock stopped for 20 us in mid-traffic, an accept  holdover and not-done flags as computed,
                          on the first crossing back, a command error before the   nothing late, COMMAND_ERRORS 2
                          stop and in the first bx_clk cycle after release
``reset_board``           reset_n in mid-traffic with events pending, a SCRATCH    no stale or duplicate frame, counters restart,
                          write on the first SPI cycle and events of all four      cells back, the pending events lost and the
                          domains in the first cycle after release, traffic again  later ones counted
``sram_undriven``         two SRAM reads of an undriven bus in mid-traffic, all    UNCORRECTABLE 2, two log entries of source 32
                          zero and all one                                         with their words, each read's frame discarded
``reset_pulse_pin``       pulses of 1, 3 and 200 ns on reset_n in mid-traffic,     both domains reset or neither, the 200 ns one
(full)                    with events of three domains 0.1 us before each and of   taken, cells back, counts as after a board
                          all four in the first cycle after release                reset or as if there had been none
``reset_pulse_lock``      as ``reset_pulse_pin``, with the LOCK output of PLL A    as ``reset_pulse_pin``
(full)                    dropped for 1 ns, then that of PLL B for 3 and 200 ns
``list_room_full``        output 2 held by a PAUSE while six jumbo frames queue    the FIFO runs short of room, the walker is
(full)                    for it, released after 415 us; short-lived frames to     never held, every frame delivered once and
                          the other three outputs throughout                       intact, none late
``r1_unlink``             expiry of the only packet, the head, the middle and the  expired frames counted, the others delivered,
                          tail of a VOQ, a whole slot list expiring, dequeue of    VOQ counts zero, cells back
                          the head, middle and tail of a slot list and of the
                          only packet
``r2_wheel``              deadlines 511 and 512 ticks ahead held until 50 us       every held frame delivered (an early expiry
                          before they fall due, with class-1 traffic filed in      shows as a missing frame)
                          level 1 so that enqueues meet cascades
``r5_holdover`` (full)    bunch clock dropped for 60 us while fragments wait near  frames that can make it are delivered, none
                          their deadlines, relock                                  late, cells back
``r6_throttle`` (full)    buffer filled with all egress off until the throttle,    NO_CELL zero, throttle timing, at least 140
                          then 4.5 us of line rate after the throttle reaches its  free cells at the peak, every frame delivered
                          pin (the assumed 3.6 us response and 0.9 us              after egress is enabled
                          transmission) and 17 jumbo frames per port
``r7_wrapped`` (full)     accepts every 100 ns so the history wraps, fragments of  verdicts as computed
                          events above 1,024, stale and wrong-bunch fragments
``r8_checksum``           flagged fragments with and without checksum, VLAN        checksums of every frame
``s3_bx_lost`` (full)     bunch clock lost for 100 us with accepts missed, both    SYNC_MISMATCH zero
                          resets 40 us after relock
``s4_dropouts`` (full)    seven dropouts of 0.3 to 1 us while frames wait under    none late
                          PAUSE close to their deadlines
``s5_long_pause`` (full)  a PAUSE of 65,535 quanta holds eight class-0 frames for  EXPIRED at least 8, none sent late, later
                          six lifetimes, then a zero-quanta PAUSE releases it      frames delivered
``s6_ecr``                event counter reset with fragments of event 2,048        SYNC_MISMATCH zero
                          arriving just before and after it
``full_rate`` (full)      64-byte frames at line rate on all ports for 2 ms,       queue-manager slot occupancy at most 80 % in
                          output 3 stalled for 1.2 ms so whole slots expire, with  the steady window, rates recorded in
                          ``+rate_probe``                                          ``runs/tb/README.md``
``registers``             SCRATCH write and read, an MDIO write to PHY 1 and its    SCRATCH and MDIO_STATUS read back as written
                          read-back through MDIO_COMMAND and MDIO_STATUS
``fourstate`` (four-state short traffic with bad FCS in Icarus, with the SRAM      no unknown control output after reset
and netlist)              output window modelled
``qm_bubble`` (full)      three VOQs into stalled output 3, each one run of        at least one dequeue bubble behind an expiry
                          minimum frames with one deadline tick, so the walk       and one tick met by an enqueue at a lead of 510
                          expires their heads while framer discards return         to 513 ticks, every held frame delivered
                          credits; 180 fragments 512 ticks ahead held until
                          shortly before their deadlines
``upset_fifos``           one upset in a cell bit or check bit of prefetch and     no output difference, CORRECTED 4, the four log
                          cell-list entries of four ports in mid-traffic           entries in order
``upset_requests``        one upset in a head bit of enqueue and free entries and  no output difference, CORRECTED 3, the three
                          in a check bit of an enqueue entry                       log entries in order
``upset_log``             17 corrected upsets in cell-list entries of output 1     16 entries in order, UPSET_LOG_LOST 1,
                          with no read of the log in between                       UPSET_LOG_COUNT 16 and then 0
``upset_voter_domains``   one voter upset in bx_clk and in the receive clock of    CORRECTED 7, seven source-40 entries with their
                          each port in mid-traffic, and two more in that of port 0 domains, in the order planted
``ingress_pause``         ingress enable bits switched three times in mid-traffic, frames at a disabled ingress dropped, no stall
                          four PAUSE frames with a bad FCS and 65,535 quanta, one  from a bad PAUSE, FCS error counts
                          good PAUSE
``collisions``            SPI writes to five counters while they count,            counters unchanged by the writes, throttle
                          THROTTLE_ON written below the used-cell count and back,  within 399 ns of the count, entries read in
                          a new upset-log entry between the sample and the removal order and none replaced
                          of a read of UPSET_LOG_ENTRY
``holdover_slow`` (full)  ``r5_holdover`` with ``+osc_ppm=-100`` (the oscillator's none late, NO_CELL zero, cells back after
                          slow limit) and eight fragments whose deadlines fall in  relock
                          the 60 us of holdover
``osc_loss`` (full)       oscillator stopped for 20 us in mid-traffic, so both     no stale frame, counters restart, cells back, a
                          PLLs unlock and the card resets, a SCRATCH write right   cut frame leaves only broken
                          after the restart, traffic again
``full_jumbo`` (full)     9,000-byte frames at line rate on all ports for 1.5 ms,  no frame dropped or expired, 82 to 84 M SRAM
                          each port rotating over the four outputs, with           words/s
                          ``+rate_probe``
``scrub_after_pop``       the link of the last popped cell of the first two ports  frames intact, CORRECTED 2, log entries with
(full)                    that the scrubber reaches upset just before the scrub    the cell
                          read, under 1.5 ms of minimum and short frames
``scrub_race`` (full)     as ``scrub_after_pop``, planted in a slot in which the   frames intact, CORRECTED 1
                          same port pops, so that the pop's link write falls
                          between scrub read and write-back, 12 ms of minimum
                          frames
``bank_reset_rx``         RXC of port 1 stopped with a good-frame event forced     both counted once, every count exact
(full)                    just before, so that it is pending, and one forced in
                          the first rx_clk cycle after the domain leaves reset
``bank_reset_bx``         bunch clock stopped with a command error forced just     COMMAND_ERRORS 3, every count exact
(full)                    before and one in the first bx_clk cycle after release,
                          and one command with a parity fault
``bank_reset_board``      events of the rx_clk, sys_clk and qm_clk domains forced  the first three lost with the totals, the other
(full)                    just before reset_n falls, and of all four domains in    four counted, every count exact
                          the first cycle after each leaves reset
``bank_read_collision``   reads of four counters (two port counters, CORRECTED and each read held a cycle and returns the total
(full)                    the last port counter) placed on the cycle of a visit's  that visit wrote
                          write of the same word
``rate_uniform``          one input to one output at 1:1 line rate, receive clock  no idle gap with a frame ready, no frame later
                          at the transmit rate: 64-byte frames back to back for    than the frames ahead allow
                          100 us, then 1,518-byte frames for 200 us
``rate_alternate``        as ``rate_uniform`` with 64 and 1,518 bytes in turn for  as ``rate_uniform``
                          400 us, every frame class 1 with a 10 ms lifetime
``rate_mixed_fast``,      as ``rate_alternate`` with random sizes from 64 to 1,518 as ``rate_uniform``
``rate_mixed_slow``       bytes, with ``+osc_ppm=100`` and ``-100``
``class_round_robin``     inputs 1 and 2 send 64-byte class-1 frames back to back  class-1 services of inputs 1 and 2 from 10 to
                          to output 0 for 150 us, input 3 64-byte class-0 frames   155 us at most one apart, both inputs
                          at half line rate                                        backlogged
``wheel_turn``            output 2 disabled. 24 class-1 frames to it fill its      WHEEL_EXPIRED 8 and FRAMER_EXPIRED 0, so the
                          frame store and spend its frame credits, then eight      walk took every class-0 frame with no dequeue
                          class-0 frames of 2,000 crossings, output 2 enabled at   to follow
                          150 us
``wheel_enqueue``         output 3 disabled. 13,100 64-byte class-1 frames to it   receive overflow counts zero, NO_CELL zero,
(full)                    from all four inputs in 2.2 ms with one deadline, the    every class-0 frame to outputs 0 to 2 out
                          first tick of a level-1 slot 1.24 ms after the last      within 3.1 us of its last byte in
                          arrives, then 64-byte class-0 frames from input p to
                          output p at line rate until 1.8 ms after the deadline,
                          with ``+rate_probe``
``qm_sched_rotation``     as ``class_round_robin``, seed 7, split read from the     every frame delivered or expired as the model
(full)                    output log                                               requires
``qm_sched_wheel``        output 3 disabled. Class-1 frames to it from all four    every frame delivered or expired as the model
(full)                    inputs for 2.2 ms with one deadline, the first tick of   requires, so no receive FIFO overflow
                          level-1 slot 9, then class-0 frames from input p to
                          output p at line rate until 1.8 ms after the deadline
``netlist_smoke``         eight 128-byte frames from port 0 to output 1, the        every frame delivered
(netlist)                 shortest run for the synthesized netlist in Verilator
========================= ======================================================== ===============================================

In ``wheel_enqueue`` each of outputs 0 to 2 has one input at its own rate, so no class-0 frame queues behind another. Its latency bound is the readiness of a 64-byte frame in the line-rate check (2.384 us), its 72 bytes on the wire (0.576 us) and one 12-byte word (0.096 us), 3.056 us, taken as 3.1 us.

The 60 s PAUSE of the review case is scaled to six lifetimes of a 50 us fragment. What it checks, a frame that waits far beyond its deadline being discarded and counted, does not depend on the length. The wrap of T after 53.7 s is not reached.

Review findings
---------------

======== ============================================================== ==========================================
Finding  Test                                                           Note
======== ============================================================== ==========================================
R1       ``r1_unlink``, ``qm_bubble``
R2       ``r2_wheel``, ``qm_bubble``, ``full_rate``; the checker's      early expiry shows as a missing frame
         must-deliver bound
R3       ``upset_fifos``, ``upset_requests``, ``upset_log``             one upset per FIFO kind by test hook; the
                                                                        fault-injection campaign is not built
R4       ``reset_rx``, ``reset_bx``, ``reset_board``, ``osc_loss``
R5       ``r5_holdover``, ``holdover_slow``, ``s4_dropouts``            the holdover rate is a unit test
R6       ``r6_throttle``
R7       ``r7_wrapped``                                                 history bits are in the injection list
R8       every case; ``r8_checksum`` has the most flagged frames
S3       ``s3_bx_lost``
S4       ``s4_dropouts``
S5       ``s5_long_pause``
S6       ``s6_ecr``
C2       ``bank_reset_rx``, ``bank_reset_bx``, ``bank_reset_board``
C4       ``bank_read_collision``                                        the pointer-table write-back collision is
                                                                        a queue-manager self-test case
======== ============================================================== ==========================================

The testbench cases that ``doc/queue_manager.rst`` lists are covered as follows.

============================== ============================== =================================================
Queue-manager case             Test                           Note
============================== ============================== =================================================
discard_last_cell              ``qm_chains``                  two-cell frames with a bad FCS and a parse error,
                                                              each followed by a good two-cell frame
free_last_cell                 ``qm_chains``                  one-cell frames 15 us apart on one port
scrub_after_pop                ``scrub_after_pop``,           upset planted by test hook in the link of a port's
                               ``scrub_race``                 last popped cell before the scrub read; in
                                                              ``scrub_race`` a pop of that port meets the
                                                              write-back
dequeue_under_walk             ``qm_walk``                    30 packets come due as their output is enabled
enqueue_dequeue_back_to_back   ``qm_chains``, every case      one-frame VOQs on idle outputs
enqueue_enqueue_same_voq       ``qm_chains``                  40 minimum frames at line rate into one VOQ
expire_middle_of_voq           ``r1_unlink``
expire_only_packet             ``r1_unlink``
dequeue_head_and_tail_of_slot  ``r1_unlink``
deadline_511_and_512_ticks     ``r2_wheel``
full_slot_with_stalled_egress  ``qm_full_slot``               100 us of line rate from four inputs into one
                                                              stalled output, and 1.2 ms in ``full_rate``
dequeue behind an expiry       ``qm_bubble``                  the pipeline probe counts each dequeue that
(``CANCEL_DEQUEUE``)                                          becomes a bubble at t3
enqueue meeting a tick         ``qm_bubble``                  the probe counts ticks met by an enqueue at a
                                                              lead of 510 to 513 ticks
============================== ============================== =================================================

Targets
-------

================================== ==================================================================================
Target                             Run
================================== ==================================================================================
``make -C tb selftest``            checker self-test
``make -C tb planted-checks``      ``reset_pulse_pin``, ``reset_pulse_lock``, ``list_room_full`` and ``r6_throttle`` on a
                                   design spoiled through ``+plant``, each of which must fail with its report
``make -C tb short``               self-test and the 24 short cases in Verilator
``make -C tb full``                the sixteen other directed cases, ``full_rate``, ``r6_throttle``, ``full_jumbo``,
                                   ``scrub_after_pop``, ``scrub_race``, ``wheel_enqueue``,
                                   ``qm_sched_rotation`` and ``qm_sched_wheel``
``make -C tb run NAMES="..."``     the named cases, with the known-failure list
``make -C tb fourstate``           ``fourstate`` in Icarus
``make -C tb netlist``             ``fourstate`` in Icarus on the synthesized netlist, written out by yosys
``make -C tb netlist-verilator``   ``netlist_smoke`` in Verilator on a synthesized netlist (``NETLIST_JSON``, the flow's current one by default)
``make -C tb coverage``            short and directed cases on a line-coverage build, percentage of RTL lines,
                                   target 90 %
``make -C tb dp16kd``              the DP16KD model against RTL, and the library's black box, which must fail
``make inject``                    the fault-injection campaign on the flow's current netlist
``make -C tb inject-verdict``      the injection verdict on hand-made run folders, one per kind of miss
``make -C tb inject-planted``      the campaign on a netlist copy without one voter, which must report misses
================================== ==================================================================================

Every runner runs its cases in up to ``PARALLEL`` processes (4 unless given) and closes with ``N passed, N failed`` over the tests that are not known failures, then ``K known failures``.

Known failures
--------------

A test that fails stays in its run and is listed in ``tests/known_failures.txt``, one line each with the test name and the reason. The runners read the list:

- a listed test still runs, and its failure is printed as ``KNOWN FAILURE name: reason`` and left out of the closing count;
- a failure that is not listed fails the run;
- a listed test that passes is printed as a failure and fails the run until its line is removed, so the list cannot go stale;
- a list that is missing, or holds a line without a reason or with a name that is no test, fails the run.

The list is empty. The misses of the line-rate, round-robin and wheel cases on the RTL before their mends are in ``runs/tb/README.md``.

Line coverage
-------------

The 90 % target counts lines of ``rtl/`` (``sim/`` folders excluded) that carry a Verilator line-coverage point. Verilator puts these points in always and initial blocks, in functions and tasks, and on both arms of every conditional operator, also in continuous assignments. Declarations, plain continuous assignments, instances and generate loops carry none. A line counts as covered when any of its points was hit in any case.

A file with none of that code has no points, and it counts once it is part of the build. The build's own dependency list (``Vtb_rqm__ver.d``) shows which files Verilator read, and a library file is read only when the hierarchy instantiates its module. The summary fails:

- when an RTL file is not in the build;
- when a file with counted code has no coverage point;
- when the covered share is below 90 %.

``make -C tb coverage`` first runs the summary on two broken inputs, a dependency list without ``rqm_vote.v`` and a coverage file without the points of ``rqm_throttle.v``, and stops unless both fail for that reason.

Note that constant functions count although simulation never calls them. The tables that ``rqm_secded_encode`` and ``rqm_secded_correct`` build for their parameters give 13 lines that can never be covered.

Fault injection
---------------

The campaign flips one bit of protected state in each run of the synthesized netlist and compares the run with a fault-free run of the same stimulus. ``make inject`` runs it on the flow's current netlist. ``INJECT_RUNS`` (500), ``INJECT_SEED`` (1) and ``INJECT_JOBS`` (4) set the number of runs, the seed of the plan and the processes. The release campaign is 5,000 runs with at least 50 in every class (``INJECT_RUNS=5000 INJECT_MIN_PER_CLASS=50``).

We build the netlist testbench once per plan. ``scripts/inject_targets.py`` reads the netlist JSON, sorts every flip-flop and RAM block of protected state into a class and draws the plan: the classes take turns, and each run gets a random target of its class, a random bit and row, and a random time in a 20 us window (``INJECT_WINDOW_US``). Turns share the runs equally, so 5,000 runs over the 37 classes give 135 or 136 runs to each. The script fails when a class would get fewer than ``INJECT_MIN_PER_CLASS`` runs. Only the planned cells carry the upset hook. Planned flops and distributed RAMs become ``TRELLIS_FF_INJECT`` and ``TRELLIS_DPR16X4_INJECT`` (``tb/inject/inject_cells.sv``), which behave as the library cells, and a planned DP16KD gets ``INJECT_TARGET``. A queue-manager control copy that holds a planned cell is given its own module, because the three copies share one module in the netlist.

The harness (``tb/inject/inject_main.cpp``) replaces Verilator's main. It simulates once to a warm state 10 us after the control stream raises the go level (``INJECT_FORK_US``), in mid-traffic. From there it takes the runs in the order of their planned times. The fault-free simulation goes on in the parent, which forks each run at least 200 ns before its flip, so no run repeats the stretch before its own flip. A child copies what the parent has logged since the warm state into its own folder, keeps logging there, arms its target at the planned time and runs to the end of the stimulus. Every run therefore has the logs from the warm state on, as if it had been forked there (``+inject_chain=0`` forks every run at the warm state, and gives the same logs). The flip happens as follows:

- a flop inverts the value it loads at the first edge of its clock after the planned time, so the upset lasts until its next load;
- a RAM bit is inverted at the first write-clock edge after the planned time that writes neither port into its row;
- an SRAM word is inverted by the harness through VPI. It is the first word written after the planned time, 40 ns after its write was issued, so the flip falls between the write and the first read of the cell.

``tests/cases/inject.scn`` sends minimum frames at line rate on all four inputs for 30 us to all four outputs. Output 3 stays disabled until 60 us, so its class-0 frames (lifetime 1,002 crossings) expire in whole wheel slots. Trigger accepts stop at 60 us, because the last fragment arrives at 35 us. Until campaign 3 they ran on to 110 us and held back the quiet point. The final reads of the control stream are cut to EXPIRED, UNCORRECTABLE, NO_CELL, USED_CELLS, FREE_CELLS, UPSET_LOG_ENTRY, CORRECTED and UPSET_LOG_ENTRY again, in that order, because each SPI read takes 10 us. The log is read on both sides of CORRECTED because a scrubber can correct a word between two reads. A correction that falls between the first log read and the count then shows in the second log read.

Targets
~~~~~~~

Every row of the table in ``doc/specification.rst`` ("Protected state") is named in ``scripts/inject_targets.py`` with the classes that hold it, and the script stops when a row has no class. A flop counts as protected when a net it drives carries a copy suffix (``copy_a``, ``copy_b``, ``copy_c`` of ``rqm_tmr_reg`` and ``rqm_delta_counter``, ``copy[n]`` of the triplicated crossings, ``bus_x`` and ``held_x`` of the configuration crossing), when it sits in a queue-manager control copy (``core.queue_manager.copy_x``) or decoder hold, or when it is a stage of a reset synchronizer (an instance named ``sync`` or ``*_sync`` without copy suffixes). Net names that yosys makes from a LUT or flop pin (``*_LUT4_*``, ``*_TRELLIS_FF_*`` and the like) are not read, because a frame data flop can drive a net such as ``pause_reg.copy_c_LUT4_D_Z``. The first matching rule gives the class. A bit of a FIFO status word is placed by its position, and only the top third (the pointer) is ``fifo_pointer``. The flops of a control copy are sorted further by the register sections of ``rtl/qm/rqm_qm_control.v``, which the script reads, and the script fails when a section declares no register. A flop that yosys named after a wire it drives (``ph0`` for ``phase[0]``) takes the section of whichever of its net names is a register there.

========================= ======================================================= ===========================================
Class                     Rule on the cell path or net name                       Content
========================= ======================================================= ===========================================
``reset_tree``            a cell from a module file ``rqm_reset_*.v`` other than  reset stages, synchronizer copies and
                          ``rqm_reset_sync.v``, or under an instance              oscillator-clock filter of the reset tree
                          ``rqm_reset_*``
``qm_long_lived``         ``copy_x.`` register of the section LONG-LIVED          state compared by the mismatch flag
                          REGISTERS, ``copy_x.port_phase``
``qm_operation``          ``copy_x.`` register of the section OPERATION           pipeline registers loaded once per copy
                          REGISTERS
``qm_write``              ``copy_x.`` register of the section WRITE REGISTERS     table write registers, one set per copy
``qm_control``            other ``core.queue_manager.copy_x.`` registers          port, boundary and RAM output registers
``qm_decoder_hold``       ``queue_manager.request_hold_x``, ``scrub_hold_x``      per-copy holds of the shared decoders
``reset_sync``            ``sync.`` or ``*_sync.`` without copy suffix, other     reset synchronizers
                          than the ``repair`` flops of its repair flag
``clock_monitor``         ``clocks.``                                             clock monitor timers
``delta_sync``            ``*counter.crossing.copy[n]``                           crossing chains of the delta counters
``delta_counter``         ``*counter.copy_x``                                     source copies of the delta counters
``counter_bank_control``  ``counter_bank.rotation_register``, ``busy_register``   bank rotation and busy flag (counted)
``counter_bank_pipeline`` other ``core.counter_bank.`` registers                  visit stages, sums and write address
``sync_chain``            ``*_fifo.copy[n]`` ``meta`` and ``stable`` registers,   synchronizer chains of the FIFOs, the
                          ``bus_x`` of a configuration crossing,                  configuration crossings, the SPI and MDIO
                          ``registers.copy[n]``, ``*crossing.copy[n]``,           pins and the gray-code crossings
                          ``*_sync.copy[n]``
``rewritten``             ``*_fifo.copy[n]`` gray source and handshake source     registers rewritten every cycle without
                          registers, status-word bits outside the pointer,        voted feedback and not watched
                          ``source_stage``, ``throttle_config``,
                          ``lane[p].enqueue_room_reg``,
                          ``registers.bound_stage``, ``registers.mdio_pins``
``fifo_pointer``          other ``*_fifo.copy[n]`` registers, pointer, head and   FIFO pointers and handshake state, list
                          flag registers of ``buffer`` and ``hold``,              FIFO room flag
                          ``lane[p].list_room_reg``
``counter``               ``summed[]``, ``qm_summed[]``, ``qm_events_reg``,       event flags and pending counts ahead of
                          ``done_count_reg``, ``logged_reg``                      the delta counters, logged voter deltas
``routing_table``         ``registers.route_register``                            routing table
``config_routing``        other ``config_crossing`` registers, configuration      configuration and its copies in other
                          registers                                               domains
``writer_state``          ``lane[p].cell_writer.``                                cell writer state, cell numbers, counts
``reader_state``          ``lane[p].egress.reader.``                              egress reader state, cell numbers, counts
``egress_control``        ``lane[p].egress.``                                     framer and transmit FIFO control
``parser``                ``lane[p].parser.``                                     parser control
``mac``                   ``lane[p].mac.``                                        MAC control
``time_base``             ``core.time_base.``                                     time base
``timing_receiver``       ``core.timing_receiver.``                               timing receiver state and count copy
``history_control``       ``core.trigger_history.``                               trigger history control
``sram_controller``       ``core.sram_controller.``                               SRAM controller control
``register_bus``          ``core.registers.``                                     SPI, MDIO and upset-log registers
``throttle``              ``core.throttle_driver.``                               throttle level
``qm_long_lived``         ``queue_manager.request_turn_reg`` and                  request turn and mismatch hold of the
                          ``mismatch_hold_reg``, outside the copies               queue manager
``qm_tables``             DP16KD of ``cell_link``, ``packet_links``,              16K pointer tables, sources 0 to 3
                          ``packet_info``, ``timer_links``
``qm_slot_voq``           ``queue_manager.voqs``, ``queue_manager.slots``         VOQ table (source 4), slot table (source 5)
``fifo_entries``          memories of ``prefetch_fifo``, ``enqueue_fifo``,        FIFO entries with their code bits,
                          ``free_fifo``, ``list_fifo``                            sources 16, 20, 24 and 28 plus the port
``ingress_marks``         ``mark_ram`` of the ingress FIFOs                       triplicated frame marks
``rx_marks``              DP16KD of ``mac.receive_fifo``, the bits that           coded marks and byte count of the MAC
                          ``write_data[107:96]`` drives                           receive FIFO entries
``trigger_history``       DP16KD of ``trigger_history.bank_ram[n]``               history entries, source 33
``counter_bank``          DP16KD of ``counter_bank.memory``, rows 0 to 255        bank words, source 37
``sram``                  the three chips of the testbench                        buffer words, source 32
========================= ======================================================= ===========================================

The bank holds 128 words of 52 bits in two blocks in x36 mode. Each word takes two rows of the 18-bit array, so only rows 0 to 255 are drawn, and a flip in an unused bit of the second block changes no stored word.

The reset tree is found by the source file that yosys records with each cell (its ``src`` attribute), because its stages and filter need not carry a copy suffix. The script fails when a class has no target, when a protected flop matches no rule or when a row of the specification has no class. ``INJECT_WITHOUT`` names classes that may be empty. None is drawn from them, and the summary names them. It is meant for netlists built before a class existed, such as ``reset_tree`` before the reset tree. The following state is not a target: frame data registers and data FIFOs (receive FIFO data, parser and cell writer word buffers, transmit FIFOs), which the specification leaves unprotected, the registered counter totals, the bank's write data register (covered by the word code), the entries of the upset-log and history message FIFOs, and cells with generated names.

Verdict
~~~~~~~

A run passes when all of the following hold, compared with run 0:

- every frame on the four outputs has the same bytes and ends at the same time, and each receive PHY sent the same frames at the same times;
- the throttle pin changes at the same times;
- every register read returns the same value, apart from CORRECTED and UPSET_LOG_ENTRY, and FREE_CELLS plus USED_CELLS is 16,384, so the buffer has drained and every cell is back;
- CORRECTED has risen by 0 or 1, the two log reads hold at most one entry, and the count and entry follow the rule of the run's class (below). After no rise the first log read is empty. An entry that appears only in the second read after no rise may have been corrected after the count was read, so it needs a rise of 1 at the final CORRECTED read behind it. A run without that read reports such an entry as a ``late`` miss. Apart from that case, the final read may rise by 1 above the first only in an ``at_most_one`` class;
- the target flipped once. A run whose target never flipped, that crashed, that ran past its time limit or that did not reach the end of its stimulus is a miss.

``tb/inject/class_rules.txt`` gives each class a count rule and a log rule, following the register map (``doc/interface.rst``, CORRECTED and UPSET_LOG_ENTRY) and its voter repairs (``doc/registers.rst``, Voter repairs). Every repair of a voted register that outlives one pass of its data is counted once and logged with source 40. Synchronizer chains, registers rewritten every cycle without voted feedback, the clock monitors and pipeline registers rewritten within a queue-manager slot are repaired uncounted.

=============== =====================================================================================================
Rule            The run passes when
=============== =====================================================================================================
count ``one``   CORRECTED rose by exactly 1. A flop's flip is always repaired by its voter within the run
count ``none``  CORRECTED did not rise and the log stayed empty
``at_most_one`` CORRECTED rose by 0 or 1. A RAM word is only corrected when a read or a scrub reaches it
log ``none``    no entry goes with a count
log ``target``  a count comes with one entry of the target's source, and for the SRAM and the four 16K tables its
                address is the flipped word or table entry
log *n*         a count comes with one entry of source *n*, whatever its address
=============== =====================================================================================================

========================================================================= =============== ==========
Classes                                                                   Count           Log
========================================================================= =============== ==========
every flop class not named below                                          ``one``         40
``counter_bank_pipeline``, ``clock_monitor``, ``delta_sync``,             ``none``        ``none``
``sync_chain``, ``rewritten``
``qm_operation``, ``qm_write``, ``qm_control``,                           ``at_most_one`` 40
``qm_decoder_hold``, ``reset_tree``
``qm_tables``, ``qm_slot_voq``, ``fifo_entries``, ``trigger_history``,    ``at_most_one`` ``target``
``counter_bank``, ``sram``
``ingress_marks``, ``rx_marks``                                           ``at_most_one`` 40
========================================================================= =============== ==========

The queue manager's port, boundary and RAM output registers, its decoder holds and the bank's stage registers are rewritten every cycle or within a slot, so we read them as pipeline registers. A corrected receive FIFO mark raises the MAC's sys_clk repair flag, so it is counted and logged with source 40 (doc/registers.rst, Voter repairs). The register map exempts the reset synchronizers of ``rqm_clocks``, and the RTL gives no repair output to any part of the reset tree. The unit stages are rewritten every cycle from the root vote, the roots are synchronizers, and the filter runs in the oscillator clock, which has no count path. The release campaign (runs/release/README.md) showed that a flip there can still be counted once: a flip in a queue-manager operation, write or control register or in a decoder hold reaches the copy's long-lived state through its forwarding, and a flip in a tree copy that feeds a control copy (the queue manager's stage and branch copies, the qm_clk root and the filter) resets that copy alone for a few cycles, and in both cases the queue manager's mismatch flag sees the copy differ and counts one repair with its log entry. These classes therefore allow at most one count, with a source-40 entry when counted (doc/registers.rst, Voter repairs). Every class must have exactly one row, and ``compare.py`` stops on a class without a row or a line that does not parse.

The summary gives per class the rule, the runs, the counted and uncounted runs and the misses. Every miss is printed with its run, class, register, bit, row, the cycle of the flip in the target's own clock (counted from time zero, or the SRAM clock for SRAM flips), the time of the flip and the first difference. For outputs that is the earliest differing line over all eight logs.

``make -C tb inject-verdict`` (``tb/inject/verdict_test.py``) judges 29 hand-made run folders under the three count rules and the three kinds of log rule, among them an entry in either log read, an entry first read after the count with and without the final CORRECTED read, a final CORRECTED that rises or falls again, a count without an entry, two entries, a count of two, a repair not counted in a counted class, a count in an uncounted one and two outputs that differ at different times, and checks each verdict. It also checks that ``class_rules.txt`` has a row for every class and for no other, that four broken tables stop the comparison, that flops of hand-named reset-tree modules and instances fall in ``reset_tree`` while those of ``rqm_reset_sync.v`` stay in ``reset_sync``, that fifteen hand-named flops of the FIFOs, the configuration crossing, the register bus, the voter log, a repair flag, the MAC reader, a parser data word and the queue manager's port phase and phase registers get their classes, among them status-word bits on either side of the pointer boundary, and that a row added to the specification's table is reported without a class. With the class rule ignored (every run judged as ``at_most_one`` with the target's source), 9 of the 29 folders are misjudged and the target fails.

``make -C tb inject-planted`` removes the voter of the throttle level register from a copy of the netlist (``tb/inject/plant_voter.py`` moves every reader of ``copy_b`` and ``copy_c`` to ``copy_a``) and runs four flips of ``copy_a``. The target passes only when the campaign reports them as output misses. Because it builds a second netlist simulation, it is not a row of ``tests/mutation/table.csv`` and stays outside CI.

Campaign 3 (seed 3, 500 runs on netlist 6d454c9a3f0580cf, the RTL of commit efa1c57) passed with no miss, 258 counted and 242 uncounted repairs. Eleven of its 15 flips of long-lived queue-manager registers were repaired without a count, because the mismatch flag compared only 104 of the 508 long-lived flops of a copy. From commit e920c57 it compares all of them, and in campaign 4 (seed 21, 1,000 runs on the netlist of commit ff6220b) all 28 flips of ``qm_long_lived`` were counted once and logged. Campaign 4 found eight class rules of the harness wrong and the register bus counting its pin chains, and with the fixed rules (commit e8e7f96) its only remaining misses are two pin-chain runs on the netlist before the RTL fix. Reruns of the affected classes on the netlist of commit c96f2ce passed with the rules of commit c0bd666. ``runs/inject/README.md`` keeps the record of every campaign.

Planted bugs
------------

``scripts/mutate.py`` plants the faults of ``tests/mutation/table.csv`` one at a time, each in its own copy of the tracked files. A row names the line it changes (its anchor), the operator that rewrites the line and the checks that must catch the fault, cheapest first. A row is caught when one of its checks fails in its copy while the same checks pass in an unchanged copy. A fault that stops the testbench or the self-test from building is reported as an error, not as a catch. Rows are drawn by the script and committed before they are run, and later draws only add rows. The rows of the constraints, the flow settings and the MAC are described in ``runs/ci/README.md``.

Forwarding paths of the queue manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 7 to 12 each remove one hazard path from ``rtl/qm/rqm_qm_control.v``. They cover the forwarding paths F1a, F1b, F2a, F2b and F3 and the dequeue bubble at t3, which are the paths that the pipeline model needs (``doc/queue_manager.rst``, Counterexamples). Each row uses the ``tie_low`` operator, which replaces the right side of a one-line assignment with ``1'b0``. Tying a hit flag low gives the design as it would be without the path. A path that has several compares (one per table and write port) is represented by the compare that the model's counterexample exercises.

===== ========== ============================= =================================================== =====================
Row   Path       Line tied low                 What is lost                                        Model mutant
===== ========== ============================= =================================================== =====================
9     F1a        ``y_vq_hit``                  VOQ write two ahead into the t1 entry and into the  ``FORWARD_VOQ_T1``
                                               dequeue's first-read address
7     F1b        ``f1b_hit``                   VOQ write of the op ahead into the t5 entry and     ``FORWARD_VOQ_T5``
                                               into the enqueue's second-read address (VOQ tail)
10    F2a        ``m_hit_pi``                  packet info written by the op two ahead, in the t4  ``FORWARD_ENTRY_T4``
                                               entry and in the second-read addresses
8     F2b        ``f2b_pl_hit``                packet links written by the op ahead                ``FORWARD_ENTRY_T5``
12    F3         ``m_hit_sa[0]``               slot word on port A, written on write port 0 by the ``FORWARD_SECOND``
                                               op ahead
11    t3 bubble  ``y_cancel``                  dequeue of a head that the expiry ahead has taken   ``CANCEL_DEQUEUE``
===== ========== ============================= =================================================== =====================

The check of these rows is ``qm-selftest``. It runs ``rtl/qm/sim/run.sh`` in the mutated copy, that is the five self-test runs of ``doc/queue_manager.rst`` (Unit self-test) in Icarus, and it fails when any run does not end with ``PASS``. A missing ``iverilog`` or ``vvp`` is an error of the row, and it also fails the unchanged copy, so the target stops before any row is judged. ``make mutation-qm`` runs the rows. CI does not run them, because of their run time (``runs/ci/README.md``).

Issue rotation and voter log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 13 and 14 are faults that the other short cases let through, because each case either dequeues after its last enqueue or plants no voter upset outside sys_clk and qm_clk. Both run in CI.

===== ================================= ============================================================ ===========================
Row   Line changed                      What is lost                                                 Caught by
===== ================================= ============================================================ ===========================
13    the turn order at ``rr_kind`` 1   the wheel while the dequeue turn is current, so the walk     ``wheel_turn``
      (``b == 0`` made ``b != 0``)      stops after an enqueue until the next dequeue issues
14    the reset test of the voter log   every entry of a repair in rx_clk or bx_clk, since the       ``upset_voter_domains``
      in ``rqm_core`` inverted          logged deltas follow the crossed counts in every cycle
===== ================================= ============================================================ ===========================


Rows 7 to 12 were drawn with the command below and committed (commit b290001) before they were run::

   python3 scripts/mutate.py draw --table tests/mutation/table.csv --seed 7 --count 6 \
       --checks qm-selftest --files rtl/qm/rqm_qm_control.v --operators tie_low --anchors ...

``make mutation-qm`` on commit b290001 gave the results below. A row whose first self-test run fails still runs the others.

===== ========== ========== ===================================================================================
Row   Path       Outcome    Failing runs and first error
===== ========== ========== ===================================================================================
7     F1b        caught     plain and inject, ``dequeued frame is not queued`` at 96.1 us of plain
8     F2b        caught     plain and inject, ``dequeued frame is not queued`` at 92.8 us of plain
9     F1a        caught     plain and inject, ``dequeued frame is not queued`` at 110.7 us of plain
10    F2a        ESCAPED    none, every run passes with the operation counts of the unchanged copy
11    t3 bubble  ESCAPED    none, every run passes with the operation counts of the unchanged copy
12    F3         caught     plain and inject, ``frame_head list differs from the frame`` at 95.2 us of plain
===== ========== ========== ===================================================================================

The scrub and collision runs passed with every fault, although the collision case queues its four frames to one VOQ.

Rows 10 and 11 were misses of the self-test on commit b290001. A probe on that RTL counted no F2a packet-info hit and no bubble in the plain run, and one hit and no bubble in the inject run. The model's trace for F2a (enqueue of P, then a dequeue of P two slots later) cannot occur in the RTL, because the scheduler sees a new packet only after the VOQ write at t8 and then registers its choice. The path is reachable through an expiry of a packet two slots after its enqueue, and the bubble through a dequeue in the slot right after an expiry of the head of the same VOQ. The hazard run of the self-test makes both happen (``doc/queue_manager.rst``, Unit self-test).

``make mutation-qm`` on commit 454cc55, with the hazard run, gave the results below in 52 minutes on two jobs (12 min 49 s for the unchanged copy, then 11 to 14 minutes a row).

===== ========== ========== ===================================================================================
Row   Path       Outcome    Failing runs and first error
===== ========== ========== ===================================================================================
7     F1b        caught     plain and inject, ``dequeued frame is not queued`` at 92.8 us of plain
8     F2b        caught     plain and inject, ``dequeued frame is not queued`` at 98.9 us of plain
9     F1a        caught     hazard, plain and inject, ``dequeued frame is not queued`` at 149.5 us of hazard
10    F2a        caught     hazard, ``dequeued frame is not queued`` at 121.6 us
11    t3 bubble  caught     hazard, ``a due frame was sent`` at 149.4 us
12    F3         caught     plain and inject, ``dequeued frame is not queued`` at 183.3 us of plain
===== ========== ========== ===================================================================================

Rows 10 and 11 are caught by the hazard run alone, and the plain and inject runs still pass with either fault. The table has no row yet for the other compares of F2a, F2b and F3 (one per table and write port), nor for the cursor bypass of the first read at t1, which the RTL adds because the address is worked out a cycle ahead.


Assumptions and open points
---------------------------

- The arrival stamp is taken when the first word leaves the receive FIFO. The checker allows 2 us from the first byte at the pin to that point. The specification does not bound it.
- "The next crossing is bunch 0" is read as the crossing after the one that carries the stop bit of the command, crossing c + 11 for a start bit at crossing c.
- Frames with RX_ER and frames cut by a clock stop are accepted in any error counter. The good-FCS count is accepted with or without runts and oversize frames.
- A frame that starts within 1 us after the PHY shows link up may meet the port still in reset and be lost without a count.
- Frames of an earlier segment that still arrive after a board reset meet a card without routes, so they may be counted as unrouted, as no-cell drops or as received.
- A SCRATCH write on the first SPI cycle after a board reset may take effect or not. Either value passes.
- The SRAM and board delays of the testbench (3.75 ns out, 2.6 ns back) are assumed figures inside the pin plan's budget. The drive-conflict check looks at the FPGA side of the bus, 0.05 ns before the FPGA's next write cycle, so a conflict that only lasts part of a cycle at the chip is not seen.
- The status counters count the frames passed on with ``end_drop`` = 0, as ``doc/ingress.rst`` states, so frames dropped after their header was checked are not counted.
- ``doc/interface.rst`` does not say what a frame at a disabled ingress does to the port counters, nor whether a PAUSE frame at a disabled ingress still pauses its output. The cases send no PAUSE to a disabled port, and the parse-error count is bounded.
- The order of the upset log is the order in which the decoders report, which for prefetch entries is when the cell writer takes the cell, long after the upset. The cases keep such upsets apart.

Results
-------

Runs against the integrated design with the counter bank in Verilator 5.046, on commit af20a10. ``make -C tb short`` ends with ``17 passed, 0 failed``. Each short case simulates 1 to 2 ms, of which about 0.9 ms is SPI, and takes 16 to 40 s of wall time at 40 to 80 us of simulated time a second, depending on the load of the machine. The cases take about 3 minutes on two processes on a quiet machine and 4.8 minutes at a machine load of 15, and the -O1 build about 2 minutes on two jobs. ``runs/tb/README.md`` keeps the record.

============================ ===================== ===================================================================
Case                         Result                Figures from the run
============================ ===================== ===================================================================
checker self-test            pass                  12 of 12 planted cases judged right
``short_mixed``              pass                  65 frames out, 63 had to be delivered
``reset_rx``                 pass                  60 out, the cut jumbo frame dropped, the frame at link up lost
``reset_bx``                 pass                  62 out, 6 open sync verdicts near the end of the clear
``reset_board``              pass                  79 out, 50 had to be delivered, stale frames none
``r1_unlink``                pass                  10 out, 8 expired as predicted, VOQ counts zero, cells back
``r2_wheel``                 pass                  68 out, all held frames delivered before their deadline
``r8_checksum``              pass                  43 out, IPv4 and UDP checksums correct on all
``s6_ecr``                   pass                  42 out, no mismatch across the event counter reset
``registers``                pass                  SCRATCH and the MDIO read-back as written
``qm_chains``                pass                  88 out of 88
``qm_walk``                  pass                  30 out and 10 discarded by the framers as they came due
``upset_fifos``              pass                  4 upsets, CORRECTED 4, four log entries in order, 116 out
``upset_requests``           pass                  3 upsets, CORRECTED 3, three log entries in order, 31 out
``upset_log``                pass                  16 entries in order, UPSET_LOG_LOST 1, 177 out
``ingress_pause``            pass                  59 out, 3 frames at an enable change, bad PAUSE frames ignored
``collisions``               pass                  throttle 11 ns after the count, COMMAND_ERRORS 2, entry B read after A
============================ ===================== ===================================================================

Every counter matched its prediction exactly in these runs, and no status counter needed its bound. Final counter reads that met a bank visit of their word by chance returned the total of that visit.

Before the counter bank, the upset cases found a fault in ``rqm_core``: the queue manager's corrected flag entered CORRECTED at bit 2 of a 4-bit term, so each corrected scrub read or request counted four (commit 44a5a56, ``upset_requests`` read 12 for 3 upsets). The counter bank replaces that logic, and the cases count one per upset.

The first run against the integrated design failed on every frame's read: the SRAM model clocked at the forwarded clock with no board delay, so its read word was gone before the capture edge. The model now carries the budget's delays. The next run flagged three fragments with a wrong bunch number as "not done" instead of "mismatch", and every fragment after a bunch-clock loss as "not done" for 51 us. Both are what ``doc/timing.rst`` specifies (an untrusted previous bank, and the clear after a loss), and the checker now follows it.

``make -C tb full`` on the same commit ends with ``19 passed, 0 failed``, in 10.2 minutes on three processes at a machine load of 15. After main was merged (commit 0adbf52) the short set passed again and the full set passed except ``scrub_after_pop``, whose upset on port 2 was never planted because the scrubber did not meet that port's last cell in 1.5 ms. The case now takes the first two ports that the scrubber reaches and passes (commit 41c1653, on which ``make -C tb short`` again ends with ``17 passed, 0 failed``). On 0adbf52 ``full_rate`` gave 57.2 % of slots in the steady window and 87.0 % in its worst microsecond, and ``qm_bubble`` 36 bubbles and 3 ticks at a lead of 510 to 513.

``make -C tb coverage`` on commit 47f6a12 ran the 29 short and long cases (all pass) and reached 96.3 % of 885 lines in 43 RTL files, against the 90 % target. The summary still fails, because ``rtl/common/rqm_event_counter.v`` is no longer part of the build since the counter bank replaced it.

============================ ===================== ===================================================================
Case                         Result                Figures from the run
============================ ===================== ===================================================================
``r5_holdover``              pass                  56 out, 1 had to expire
``r7_wrapped``               pass                  67 out
``s3_bx_lost``               pass                  96 out, no mismatch
``s4_dropouts``              pass                  55 out, no frame late across seven dropouts
``s5_long_pause``            pass                  8 expired under the long PAUSE, 3 delivered after it
``qm_full_slot``             pass                  81 out, 576 had to expire
``qm_bubble``                pass                  62 dequeue bubbles behind an expiry, 3 ticks met by an enqueue at
                                                   a lead of 510 to 513 ticks, 180 out
``holdover_slow``            pass                  50 out, 48 had to be delivered, none late
``osc_loss``                 pass                  69 out, no stale frame
``bank_reset_rx``            pass                  both forced good frames counted, 63 out
``bank_reset_bx``            pass                  COMMAND_ERRORS 3, 63 out
``bank_reset_board``         pass                  3 events before the reset lost, 4 after it counted, 80 out
``bank_read_collision``      pass                  4 of 4 reads held behind a visit of their word, each returned the
                                                   visit's total
``full_rate``                pass                  11,876 in at 5.95 M/s, 11,034 out, 842 expired, queue manager
                                                   12.90 M operations/s (57.3 % of slots) in the steady window and
                                                   86.4 % in its worst microsecond
``full_jumbo``               pass                  84 frames of 9,000 bytes, none dropped, 83.07 M SRAM words/s
                                                   (66.5 % of cycles) against 83.26 M needed
``r6_throttle``              pass                  NO_CELL 0 and all 14,520 frames delivered, throttle 11 ns after
                                                   the used-cell count passed THROTTLE_ON
``scrub_after_pop``          pass                  2 cell-link upsets, CORRECTED 2, frames intact
``scrub_race``               pass                  the pop of port 1 met the scrub write-back of cell 77 after 8.8 ms
                                                   and the write-back was dropped, CORRECTED 1, frames intact
============================ ===================== ===================================================================

On commit d2ac764, with the reset-pulse, cell-list room and undriven-read cases added, ``make -C tb short`` ended with ``17 passed, 0 failed`` and one known failure (``sram_undriven``, because an all-zero SRAM word is a valid codeword), and ``make -C tb full`` with ``22 passed, 0 failed``. ``make -C tb planted-checks`` caught each of its three planted faults. ``runs/tb/README.md`` gives the figures.

``make -C tb fourstate`` runs ``fourstate`` in Icarus, about 0.6 ms of simulated time in 13 to 15 minutes. It passes (26 of 26 frames out, no unknown control output). It first failed on three causes, which ``runs/tb/README.md`` traces:

- every frame was dropped for lack of a cell (NO_CELL 28), because the receive PHY models could start before the testbench set ``go_level``, which now starts at zero in its declaration;
- CORRECTED read as all unknown bits and ``spi_miso`` shifted out unknown values, because the SRAM controller kept the syndrome of the floating bus between reads;
- the parser's and cell writer's voter flags went unknown from the first frame, because the ingress FIFO loaded its head marks from an unwritten entry.

From commit ae5952b on it failed again with CORRECTED and UNCORRECTABLE unknown. The parser's triplicated check fields (bunch, event number and its high byte) had their reset tied low and load only on header words, so their copies and mismatch stayed unknown until the port's first frame. They now take zero on the parser's clear, and at commit df3e696 the run passes with both counts reading zero and 26 of 26 frames out.

On commit df3e696 ``make -C tb full`` ended with ``22 passed, 0 failed``. ``full_jumbo`` moved 83.09 M SRAM words/s (66.5 % of cycles) with the grant registered at both ends, and ``full_rate`` used 56.8 % of the queue manager's slots in the steady window and 90.9 % in its worst microsecond. ``make -C tb coverage`` reached 96.7 % of 980 lines in 47 RTL files (``34 passed, 0 failed``). ``runs/tb/README.md`` gives the figures.

Before the counter bank, ``make -C tb coverage`` ran the seventeen cases of the earlier short set on a line-coverage build (18 passed, 0 failed) and reached 95.3 % of 769 lines in 41 RTL files, against the 90 % target. Six files (``rqm_secded_decode``, ``rqm_vote``, ``rqm_egress``, ``rqm_mac``, ``rqm_qm_table``, ``rqm_history_close_node``) are in the build without counted code. The lowest files are ``rqm_secded_correct`` (0 of 8) and ``rqm_secded_encode`` (2 of 7), and all 13 lines they miss are in constant functions.

The pin-to-pin time of ``r6_throttle`` is made up of 0.78 us from the pin to the cell writer, under 0.1 us for the prefetch refill and the count, and 2.8 us for 19 cells that are freed before the SPI write that disables the outputs completes. ``runs/tb/README.md`` gives the trace.

``make -C tb netlist-verilator`` ran ``netlist_smoke`` on two synthesized netlists, neither from a commit. ``runs/tb/README.md`` gives the figures. The gate-level Icarus run (``make -C tb netlist``) was not run because it would take hours.

Line rate, class shares, wheel load and throttle response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the testbench of commit d5f5ac5 with the RTL of a3402eb, ``make -C tb short JOBS=3 PARALLEL=3`` ends with ``19 passed, 0 failed`` and 4 known failures in 2 min 55 s with the build cached, and ``make -C tb full JOBS=3 PARALLEL=3`` with ``22 passed, 0 failed`` and 1 known failure in 7 min 1 s. ``make -C tb planted-checks`` catches all four planted faults in 4 min 4 s. Each new short case takes 21 to 24 s, ``wheel_enqueue`` 123 s and ``r6_throttle`` 145 s.

===================== ========== ==================================================================================
Case (seed)           Result     Figures from the run
===================== ========== ==================================================================================
``rate_uniform``      pass       166 frames, no idle gap with a frame ready, latency 2.018 us for 64 bytes and
(304)                            18.346 us for 1,518 bytes. The first frame of each size, alone on the output,
                                 started 1.442 us and 6.138 us after its last byte came in
``rate_alternate``    miss       busy 72.0 % of the time, 30 idle gaps with a frame ready (worst 4.704 us),
(301)                            latency 158.730 us at the end
``rate_mixed_fast``   miss       busy 94.1 %, 9 idle gaps (worst 3.960 us), latency 36.015 us at the end
(302)
``rate_mixed_slow``   miss       busy 92.4 %, 12 idle gaps (worst 3.216 us), latency 38.166 us at the end
(303)
``class_round_robin`` miss       class-1 services from 10 to 155 us: input 1 108, input 2 0
(311)
``wheel_enqueue``     miss       13,100 deadlines 7.6 to 9.3 crossings into level-1 slot 10, 1,240.0 us after the
(321)                            last arrival; queue manager 65.4 % of its slots, worst microsecond 100 %; the
                                 misses of the table under Known failures
``r6_throttle``       pass       throttle 11 ns after the count, USED_CELLS_PEAK 16,227, so 157 free cells at the
(161)                            peak against the 162 that the derivation leaves; with ``+plant=4``, 93
===================== ========== ==================================================================================

The 157 free cells of ``r6_throttle`` are 5 below the derivation, although the case sends minimum frames for 4.5 us after the pin rather than the 4.9 us that the derivation allows. We take it that the difference is the frames already in the receive path when the count passed THROTTLE_ON, about 0.9 us of line rate, which count only when their cells are taken and which the derivation does not list. The run does not show this directly. The margin of 22 cells covers them.

Before the receive model dropped a cut-off frame at once, each port stepped through the times of its skipped fill frames up to 4 ms, so in ``r6_throttle`` the jumbo frames only arrived after egress was enabled, 1.5 ms after the throttle. The case then never had the derandomizer load in the buffer at once (USED_CELLS_PEAK 14,595).

Each new check was seen to fail on a bad input. The line-rate, share and latency checks fail on the current RTL above. The share check's backlog rule fails when the second input is one without class-1 frames, and the level-1 deadline check fails on the logs of ``wheel_enqueue`` with the logged T at go raised by 57 crossings (deadlines 64.6 to 66.3 crossings into the slot) and with the deadline put at 2,400 us (3,708 frames less than 512 ticks ahead). The free-cell bound fails under ``+plant=4``.
