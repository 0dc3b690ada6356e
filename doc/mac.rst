Gigabit MAC
===========

``rqm_mac`` is the MAC of one RGMII port. The top level places four of them. Each one receives in its port's own ``rx_clk``, crosses the frame words to ``sys_clk`` in a 512-word receive FIFO, transmits in ``sys_clk`` and counts its events into ``qm_clk``. The input delays and the DDR input and output cells stay in the top level, so the MAC sees single-rate bits only. Their timing at the pins is budgeted in ``doc/pins_clocks_resets.rst``.

The unit is split into four files:

- ``rqm_mac_rx`` strips the preamble, checks FCS and length, packs bytes into 12-byte words and writes them into the FIFO.
- ``rqm_mac_rx_read`` decodes the FIFO entries in ``sys_clk`` and keeps every frame on the word stream whole, across resets and upsets.
- ``rqm_mac_tx`` sends preamble, data, padding and FCS one byte per cycle and honours PAUSE.
- ``rqm_mac_crc`` is the byte-wide CRC-32 that both directions use.

Ports
-----

The list below is fixed. Frame words follow the format and the stream convention of ``doc/interface.rst``.

=================== ===== ====== ========= =====================================================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= =====================================================================
rx_clk              in    1                receive clock of the port, 125 MHz
rx_reset            in    1      rx_clk    receive reset, asserted when the receive clock stops or the link drops
rxd_rise            in    4      rx_clk    RXD sampled on the rising edge of RXC (low nibble), IDDRX1F Q0
rxd_fall            in    4      rx_clk    RXD sampled on the following falling edge (high nibble), IDDRX1F Q1
rx_ctl_rise         in    1      rx_clk    RX_CTL on the rising edge (RX_DV)
rx_ctl_fall         in    1      rx_clk    RX_CTL on the falling edge (RX_DV xor RX_ER)
link_up             out   1      rx_clk    in-band status shows link up at 1000 Mb/s, full duplex
rx_corrected        out   1      rx_clk    one-cycle pulse per voter mismatch in rx_clk, from a register
sys_clk             in    1                125 MHz
sys_reset           in    1      sys_clk   reset of the sys_clk logic
rx_valid            out   1      sys_clk   receive word stream to the parser, one cycle per word
rx_ready            in    1      sys_clk   the parser has room, registered at both ends
rx_data             out   96     sys_clk
rx_start            out   1      sys_clk
rx_end              out   1      sys_clk
rx_bytes            out   4      sys_clk
rx_error            out   1      sys_clk
tx_valid            in    1      sys_clk   transmit word stream from the framer
tx_ready            out   1      sys_clk
tx_data             in    96     sys_clk
tx_start            in    1      sys_clk
tx_end              in    1      sys_clk
tx_bytes            in    4      sys_clk
tx_error            in    1      sys_clk   with ``tx_end``: send the frame with a bad FCS and TX_ER
pause_valid         in    1      sys_clk   one-cycle pulse from the parser of this port
pause_quanta        in    16     sys_clk   pause time in quanta of 64 cycles, 0 releases
tx_start_ready      out   1      sys_clk   a start word offered in this cycle is taken and starts a frame
tx_paused           out   1      sys_clk   the pause timer is running
txd_rise            out   4      sys_clk   TXD for the rising edge (low nibble), ODDRX1F D0
txd_fall            out   4      sys_clk   TXD for the falling edge (high nibble), ODDRX1F D1
tx_ctl_rise         out   1      sys_clk   TX_EN, ODDRX1F D0
tx_ctl_fall         out   1      sys_clk   TX_EN xor TX_ER, ODDRX1F D1
sys_corrected       out   1      sys_clk   one-cycle pulse per voter mismatch or corrected FIFO mark, from registers
sys_uncorrectable   out   1      sys_clk   one-cycle pulse per FIFO entry with uncorrectable marks
qm_clk              in    1                90 MHz
qm_reset            in    1      qm_clk    reset of the qm_clk logic, also holds the counters of both domains
count_good          out   8      qm_clk    frames received with good FCS (register map port counter 0), gray delta
count_fcs_error     out   8      qm_clk    FCS errors, counter 1, gray delta
count_runt          out   8      qm_clk    runts, counter 2, gray delta
count_oversize      out   8      qm_clk    oversize frames, counter 3, gray delta
count_overflow      out   8      qm_clk    receive FIFO overflows, counter 4, gray delta
count_link_down     out   8      qm_clk    link down events, counter 10, gray delta
count_transmitted   out   8      qm_clk    frames transmitted, counter 9, gray delta
=================== ===== ====== ========= =====================================================================

The RXD pair of one ``rx_clk`` cycle must hold the two nibbles of one byte: ``rxd_rise`` is sampled on a rising edge of RXC and ``rxd_fall`` on the falling edge that follows it. The IDDRX1F outputs give this pairing as Q0 and Q1. On the transmit side D0 of each ODDRX1F is sent first, after the rising edge of TXC.

Every output is driven from a register, or through a few gates from the voters of triplicated ones (``tx_ready``, ``tx_start_ready``). The receive FIFO is written from a register as well (see Receive FIFO). The receive inputs are registered once in ``rx_clk``, and the transmit stream and the pause inputs are registered as described under Transmit. ``rx_ready`` comes from a register in the parser and is registered again here (``ready_register``, triplicated).

Receive
-------

Every input is registered once in ``rx_clk``. A frame starts on RX_DV with any number of 0x55 bytes, including none, followed by 0xD5. Any other byte before the SFD drops the frame silently, and the receiver waits for RX_DV to fall. Bytes after the SFD pass through a four-byte delay, so the FCS never reaches the word packer. The CRC runs over every byte after the SFD, FCS included, and a good frame leaves the residue 0xDEBB20E3.

Bytes are packed into words with byte k of a word in bits 8k+7 to 8k. A full word is written when the next data byte arrives, so the receiver knows by then that it is not the last. The last word is written in the first idle cycle after the frame, together with the frame's verdict. The frame length counts the bytes after the SFD, FCS included. A frame is bad if it is shorter than 64 bytes, longer than 9,022 bytes, has a wrong FCS, or has RX_ER asserted in any byte from the first preamble byte on. Bad frames are delivered with ``error`` on their last word, so the parser drops them and the cell writer returns their cells. A frame of four bytes or less has no data bytes and leaves nothing in the FIFO. It is still counted as a runt.

An oversize frame is closed as soon as its 9,023rd byte arrives. The word in the packer is written with ``end`` and ``error``, and the rest of the frame is ignored. At most 752 words of one frame therefore enter the FIFO.

The receiver needs one idle cycle between frames, in which it writes the last word. A 0x55 in that cycle starts the next preamble, while an SFD with no preamble in that cycle drops the next frame uncounted.

Each finished frame raises exactly one receive counter, in the order below.

============================================ ====================
Frame                                        Counter
============================================ ====================
a word could not be written (see below)      count_overflow
longer than 9,022 bytes                      count_oversize
shorter than 64 bytes                        count_runt
wrong FCS, or RX_ER in the frame             count_fcs_error
otherwise                                    count_good
============================================ ====================

A frame dropped for a bad preamble is not counted. A frame with RX_ER is counted as an FCS error because the register map has no separate counter for it.

Receive FIFO
------------

The FIFO is ``rqm_async_fifo`` with 512 entries of 108 bits and triplicated pointers. It fills three DP16KD blocks. ``READ_COUNT`` is 0, because the read side needs ``read_valid`` only, and the unused count would otherwise keep its registers and adders. An entry is laid out as follows.

========= ===========================================================
Bits      Content
========= ===========================================================
95-0      data, byte k in bits 8k+7 to 8k
99-96     bytes
100       start
101       end
102       error
107-103   Hsiao check bits over bits 102 to 96, ``rqm_secded_encode #(7, 5)``
========= ===========================================================

The marks and the byte count are coded rather than triplicated, because three copies of the three marks would need 109 bits. The code corrects one flipped mark bit and detects two.

The receiver never holds a word back, since the line does not wait. Each word passes one register on its way into the FIFO, which keeps the voted frame state off the FIFO's push logic. The receiver's registered copy of ``write_free`` can therefore miss the two words written just before the one being decided. A word is written only when that copy shows three free entries and the FIFO is not held, so the FIFO can refuse a word only when its reset handshake starts in the cycle the word arrives. An inner word needs four, which keeps one entry for the word that closes the frame. If only three are shown, the word is written with ``end`` and ``error`` instead and the rest of the frame is dropped. A frame that cannot be written whole is therefore always closed with an error, or, if the FIFO is held, discarded with the FIFO's contents. Either case counts one overflow.

Two words are never written in consecutive cycles, so one entry of each margin is never used, and a copy with both thresholds one lower passed the overflow and runt-flood scenarios. We keep the margin because it costs one entry of 512 and no check covers the spacing of writes.

The FIFO drains at up to 62.5 M words/s, against at most 10.4 M words/s that a port writes at line rate. Its 512 entries hold 6,144 bytes, which covers 49 us of stalls on the read side at line rate.

Read side
---------

The read side runs in ``sys_clk`` as three registers, each loaded only when empty. A word therefore moves every second cycle.

1. The entry register takes the FIFO output. ``read_ready`` comes straight from its empty flag, because the FIFO's RAM address follows ``read_ready`` in the same cycle.
2. The decoded register holds the corrected marks, triplicated, and the data.
3. The output register drives the stream. Its valid flag and marks are triplicated.

The output register is loaded only while the registered copy of ``rx_ready`` is high, and it shows each word for exactly one cycle. The parser takes every word it is shown, so ``rx_valid`` alone marks a transfer. A word leaves at the earliest two cycles after the parser raised ``rx_ready`` and never in two cycles running, which the parser's four entries of room cover.

A triplicated ``in_frame`` flag records that a start has left without its end. Each decoded word is handled as follows.

============================================ ==============================================================
Word                                         Action
============================================ ==============================================================
marks uncorrectable                          dropped. An open frame is closed with ``end`` and ``error``
start while a frame is open                  the open frame is closed first, then the word is handled
no start while no frame is open              dropped
FIFO held while a frame is open              the open frame is closed with ``end`` and ``error``
otherwise                                    passed on
============================================ ==============================================================

A closing word carries ``bytes`` = 1 and data that must be ignored. The parser therefore always sees well-formed frames, whatever happened on the write side. This covers the reset rule of ``doc/interface.rst``: a frame that was partly read when the FIFO resets is closed as soon as the read side sees ``read_held``.

Transmit
--------

The transmitter has a one-word buffer and a 12-byte shift register. The framer's word is written straight into the buffer, and the state machine sees it one cycle later through a registered ``arrived`` flag with copies of ``start`` and ``end``. No framer signal therefore passes more than one LUT before a register. Outside a frame ``tx_ready`` equals ``tx_start_ready``, and a start word taken then starts its frame at once.

- The first preamble byte is chosen in the cycle the start word arrives and reaches ``txd_rise`` and ``txd_fall`` two ``sys_clk`` cycles after the start word's transfer. The ODDRX1F in the top level adds one more, which is the ``TX_LATENCY`` of 3 in ``doc/egress.rst``.
- A frame occupies 8 + max(L, 60) + 4 bytes on the wire for L data bytes. Frames under 60 bytes are padded with zeros before the FCS.
- The next frame starts exactly 12 idle bytes after the last FCS byte if its start word is offered in the first cycle that ``tx_start_ready`` is shown.
- The buffer is free, and ``tx_ready`` rises, two cycles after the previous word moved into the shift register. The framer then has nine cycles to deliver the next word, one fewer than before the input was registered, because the word needs a cycle to arrive.

``tx_ready`` is registered and computed from the current state, so it can only be late. It stays low in the two cycles after a transfer, while the word arrives and is booked, so the single buffer is all the room the handshake needs and no skid entry is kept. None of this costs rate, as a word is needed only every 12 cycles.

A frame whose next word is missing when its last byte leaves is an underrun. It goes straight to the FCS, which is sent inverted with TX_ER asserted, and the rest of its words are taken and dropped. A frame whose last word carries ``tx_error`` is sent in the same way. A word with ``start`` inside a frame becomes part of it and spoils its FCS. A word without ``start`` outside a frame is dropped. ``count_transmitted`` counts frames sent with a good FCS.

``pause_valid`` and ``pause_quanta`` are registered on input, and the registered pulse loads the pause timer with ``pause_quanta`` x 64 cycles, replacing any value it held. A quanta of 0 releases the pause. The timer counts down every cycle, and ``tx_paused`` is shown while it is not zero. A start word can still be taken in the cycle after the pulse, and ``tx_start_ready`` is low from the second cycle after it. A frame in progress always completes. ``tx_start_ready`` stays low while paused and returns one cycle after the timer reaches zero.

Link status
-----------

The PHY sends its in-band status on RXD while RX_DV and RX_ER are both low. The status is sampled only in such cycles, and only when both nibbles agree. ``link_up`` is set when the status shows link up (RXD bit 0), 1000 Mb/s (bits 2 and 1 equal to 10) and full duplex (bit 3), and is cleared by any other status. A fall of ``link_up`` raises ``count_link_down``.

``link_up`` is cleared by ``qm_reset`` and not by ``rx_reset``, because the top level derives ``rx_reset`` from it. It keeps its last value while ``rx_clk`` is stopped, and falls at the first ``rx_clk`` edge of ``qm_reset``, so a port whose ``rx_clk`` is stopped keeps it across the reset. The ``rx_clk`` copy of ``qm_reset`` is released only on the third ``rx_clk`` edge after ``qm_reset`` ends, so such a port clears ``link_up`` at the first edge once its clock returns, without a link-down count.

Resets
------

All resets are active high and synchronous to their own clock. ``qm_reset`` is also carried into ``rx_clk`` through ``rqm_reset_sync`` for the receive counters and the link status. The top level must drive ``qm_reset`` from a register, because that synchronizer takes it as an asynchronous input.

============ ======================================================================================================
Reset        Effect
============ ======================================================================================================
rx_reset     The receiver drops the frame in flight and waits for RX_DV to fall before it looks for a preamble. The
             FIFO clears both pointers through its handshake, and the read side closes a partly read frame. The
             receive counters and ``link_up`` are kept
sys_reset    The read side and the transmitter clear. ``rx_valid``, ``tx_ready`` and ``tx_start_ready`` are low, and
             TX_EN falls at once, which cuts a frame in flight. The FIFO is held, so the receiver counts arriving
             frames as overflows until the handshake ends. The pause timer clears and ``count_transmitted`` holds
qm_reset     All seven counters hold and ``link_up`` falls at the first ``rx_clk`` edge. The top level asserts it together
             with ``sys_reset``
============ ======================================================================================================

No port takes a transfer while the logic behind it is in reset. A start word can be taken in the first cycle after ``sys_reset`` falls.

Protected state
---------------

The bits below are protected, since an upset in them could change a later frame or a counter.

================================================= ====================================================
State                                             Protection
================================================= ====================================================
receive state (one-hot), first-word flag          ``rqm_tmr_reg``, 6 bits
link status                                       ``rqm_tmr_reg``, 1 bit
FIFO marks and byte count                         Hsiao (12, 7) in every entry
FIFO pointers and handshake                       triplicated inside ``rqm_async_fifo``
decoded marks and their valid flag                ``rqm_tmr_reg``, 5 bits
output valid, marks and ``in_frame``              ``rqm_tmr_reg``, 5 bits
transmit state (one-hot), step, wanted, buffer,
ready, arrived, word start and end, pause pulse   ``rqm_tmr_reg``, 17 bits
pause timer and paused flag                       ``rqm_tmr_reg``, 23 bits
counters, counter reset synchronizer              ``rqm_delta_counter``, ``rqm_reset_sync``
================================================= ====================================================

The data path is not protected. This covers the packer, the delay line, the CRC registers, the byte and lane counts, the transmit buffer with its byte count and error mark, the shift register, the registered pause quanta, the registered free counts and the FIFO write register with its valid flag. An upset there spoils at most the frame in flight. The entry register on the read side also holds its valid flag unprotected, to keep a voter off the FIFO's read-address path. A flip of that flag repeats or loses one word. The read side's frame rules above turn this into at most one spoiled frame and one extra error frame.

A synthesis of ``rqm_mac`` keeps 1,078 triplicated bits in 3,234 of its 4,144 flops (``scripts/check_tmr.py``, run 4 of ``runs/mac/README.md``).

Verification
------------

The unit test is ``python3 rtl/mac/sim/mac_test.py``. It writes stimulus for ``rtl/mac/sim/tb_mac.v``, runs Icarus Verilog and checks the log against a Python model of the frames. It uses the modules of ``rtl/common`` and takes about two minutes. ``rx_clk`` and ``sys_clk`` have the same period except in the two drift scenarios.

================= =========================================================================================
Scenario          Checks
================= =========================================================================================
basic             frames from 1 to 9,100 bytes, bad FCS, RX_ER, bad and missing preamble, a long preamble,
                  carrier extension, a link drop, every receive counter, transmit frames from 1 to 9,018
                  data bytes with padding and FCS, exactly 12-byte gaps, an errored transmit frame
basic_fast_rx     basic with ``rx_clk`` 1,000 ppm faster than ``sys_clk``
basic_slow_rx     basic with ``rx_clk`` 1,000 ppm slower than ``sys_clk``
overflow          a reader stalled for 40,000 cycles, good frames delivered unchanged and in order,
                  good + overflow equal to the frames sent
runt_flood        700 runts against a stalled reader, every counted runt delivered
receive_reset     six receive resets in mid-frame, each partial frame closed within 100 cycles, a frame
                  on the first cycle after each reset
system_reset      ``sys_reset`` and ``qm_reset`` in mid-traffic, the good count between the good frames
                  delivered outside the resets and all good frames, no stale or repeated frame
transmit_errors   underrun, ``tx_error``, an orphan word, ``count_transmitted``
pause             eight PAUSE pulses with replacement, release and the largest quanta, no start while paused
upsets            basic traffic run twice, the second time with 24 flips in copies of the six triplicated
                  registers and four flips of a mark bit in every FIFO entry, with identical words, pins
                  and counters and every flip reported
================= =========================================================================================

The counter outputs are 8-bit gray deltas that wrap and are never cleared. The testbench decodes them, and the scenarios compare them modulo 256.

Every scenario also checks that every frame leaves exactly two cycles after its start word's transfer, that ``tx_start_ready`` is never shown without ``tx_ready`` or while paused, that no control output is unknown after reset, and that no correction is reported without an upset. Ten faults planted in copies of the sources were each caught by one scenario. That run predates the registered transmit input and FIFO write and was not repeated. Two faults were planted since: a frame start one cycle late fails basic and transmit_errors, and FIFO write thresholds one entry lower pass overflow and runt_flood (see Receive FIFO).

The out-of-context run is ``rtl/mac/ooc.sh``, and ``COUNTERS=stub`` runs it without the event counters. Its figures, and the LUTs of each part, are in ``runs/mac/README.md``. One port without counters takes about 938 LUTs there (run 4), of which the transmitter takes 409 and the receive FIFO 259.

``rtl/mac/sim/rgmii_cells.sh`` checks that the RGMII I/O cells of one port pack on their pins (``doc/pins_clocks_resets.rst``).
