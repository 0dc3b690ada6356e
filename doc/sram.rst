SRAM controller
===============

``rqm_sram_controller`` gives the four cell writers and the four egress readers one word of the buffer per slot. It runs in sys_clk, except for the read capture register, which runs in sram_rd_clk. The buffer is three 18-Mbit x36 pipelined synchronous SRAMs with no bus turnaround, which share one address and control bus and act as one device of 2^19 words of 108 bits. Every word is written with its (108,100) Hsiao check bits and corrected on every read.

The controller needs about 1,670 LUTs, 1,480 flip-flops (1,760 with its own pad registers) and no block RAM, and it meets 167 MHz out of context (``runs/sram/README.md``).

Ports
-----

Requester i uses bit i of each one-bit port, bits 19i+18 to 19i of ``address`` and bits 96i+95 to 96i of ``write_data``. Requesters 0 to 3 are the cell writers of ports 0 to 3 and requesters 4 to 7 the egress readers of outputs 0 to 3. Any requester may read or write.

====================== ===== ====== =====================================================================
Port                   Dir   Width  Function
====================== ===== ====== =====================================================================
sys_clk                in    1      125 MHz
sram_rd_clk            in    1      125 MHz, same PLL, phase from the budget. Unused with pad registers
reset                  in    1      sys_clk logic reset, synchronous
request                in    8      held with ``write``, ``address`` and ``write_data`` until ``grant``
write                  in    8      1 for a write, 0 for a read
address                in    152    word address ``{cell, word}``
write_data             in    768    96 data bits
grant                  out   8      the request is taken in this cycle, one-hot or zero. Registered again at the requester
read_valid             out   8      read data for this requester, one-hot or zero
read_data              out   96     corrected data, shared by all requesters
read_corrected         out   1      with ``read_valid``: one bit was corrected
read_uncorrectable     out   1      with ``read_valid``: two or more bits are wrong, the data is not usable
upset_corrected        out   1      pulse for the upset log and the CORRECTED counter
upset_uncorrectable    out   1      pulse for the upset log and the UNCORRECTABLE counter
upset_address          out   19     word address of the read that raised the pulse (log source 32)
voter_mismatch         out   1      one copy of a triplicated register differs from the other two
sram_addr_out          out   19     address, shared by the three chips
sram_ce_n_out          out   1      chip enable, asserted low
sram_we_n_out          out   1      write enable, asserted low
sram_adv_ld_n_out      out   1      held low, every command loads an address
sram_dq_out            out   108    write word, chip k on bits 36k+35 to 36k
sram_dq_oe             out   3      chip k's data pins are driven while bit k is high
sram_dq_in             in    108    read word from the pads, or from the top's retiming register
====================== ===== ====== =====================================================================

The parameter ``IO_REGISTERS`` says where the pad registers are. With 0 the controller holds them in the fabric, and its pad ports connect to the pad buffers with nothing in between. With 1 the top registers every pad in its I/O cells as planned in ``doc/pins_clocks_resets.rst`` (section "SRAM interface budget"), and the controller drops its capture and retiming registers. The top level uses 1.

Arbiter
-------

Slots rotate in the fixed order 0 to 7, one per sys_clk cycle, starting with requester 0 in the first cycle after reset. In each cycle the arbiter picks the slot owner if it is eligible, otherwise the next eligible requester in rotation order. A requester is eligible when its request is high and it had no grant in that cycle or the cycle before. The grant is registered, so it appears in the cycle after the pick. Each requester registers the grant again on entry (the cell writer in its own logic, the egress reader through ``egress_grant_reg`` in ``rqm_core``), so it holds its request through the grant cycle and the cycle after, and the request is stale in both. ``granted_before_reg`` keeps the grant of the cycle before for this test.

- Every requester that keeps its request up is granted within 8 cycles of raising it, so it gets at least one word in eight cycles (15.6 M words/s). Each stream needs at most 10.42 M words/s.
- A requester alone on the bus is granted at most every third cycle. The cell writer and the egress reader raise their next request four cycles after the grant, so alone they are granted every fifth cycle. They miss their own slot when it falls in the three cycles after a grant. A word then comes at least every 12 cycles, and a gap above 8 cycles only after a grant of a passed slot in the four cycles before their own, so every own slot is either granted or preceded by such a grant. A stream therefore still averages at least one word in 8 cycles, more than the 10.42 M words/s that it needs.
- Before the grant was registered at the requester, a lone requester was granted every other cycle and the two units every fourth. The bus needs 66.7 % of its cycles at line rate (``doc/specification.rst``), which eight requesters reach with either rule.
- No cycle with an eligible request passes without a grant. The bus therefore carries up to 125 M words/s while requests last.
- Nothing is granted while ``reset`` is high, and a request raised in the first cycle after reset can be granted in the second.

Pipeline and latencies
----------------------

Cycles are counted from the grant cycle G, in which ``grant`` is high at the controller. The requester sees it in G+1.

======= =========================================== ===========================================
Cycle   IO_REGISTERS = 0                            IO_REGISTERS = 1
======= =========================================== ===========================================
G       requester fields selected by the grant      same
G+1     command registered, write word encoded      same
G+2     command relay at ``sram_addr_out``,         command relay at the ports, at the pins in G+3
        ``ce_n``, ``we_n``, also at the pins
G+3     write word and drive enable relays          write word and drive enable relays at the ports
G+4     write word and drive enable at the pins     write word at the pins from G+5 plus phi
G+5     read word captured at the sram_rd_clk       read word captured in the top's I/O cell at
        edge that starts this cycle                 the sram_rd_clk edge that starts G+6
G+6     read word retimed into sys_clk              read word retimed in the top, at ``sram_dq_in`` in G+7
G+7     read word relay                             read word relay in G+8
G+8     syndrome registered                         syndrome registered in G+9
G+9     flip mask and error class registered        flip mask and error class in G+10
G+10    ``read_valid`` and corrected data           ``read_valid`` and corrected data in G+11
======= =========================================== ===========================================

The read latency from the grant cycle to the ``read_valid`` cycle is therefore 10 cycles with ``IO_REGISTERS`` = 0 and 11 cycles with 1. Reads return in grant order and every read returns exactly once, unless ``reset`` rises before it returns. Writes and reads take effect in grant order, so a read granted after a write to the same word returns the new data.

The flip mask and the error class have their own pipeline stage. The vote of the syndrome, its comparison with the 108 columns and the class logic did not fit one cycle at 167 MHz.

Relay stage
~~~~~~~~~~~

Every path between the controller's logic and the pad registers passes one relay register with no logic before or after it. Each chip's capture, retiming and output registers sit beside that chip's bank, and chip 1 is on left bank 6, about 100 tiles from the controller on the right. That distance takes about 7 ns at speed grade 8, which leaves nothing of an 8 ns cycle for clock to output and setup. The relays of chip 1 are therefore placed halfway, so that each half of the route has its own cycle. The relays cost two cycles of read latency, one on the command and one on the read word, and leave the pin latencies of ``doc/interface.rst`` (section "SRAM pins") unchanged, because they count from the relay registers.

- ``relay_command`` holds the valid flag, the write flag and the address in three copies. It is not reset, like the write pipeline, so a command that was in the command register when ``reset`` rose still reaches the pins together with its data.
- ``relay_word`` holds the encoded write word. It is covered by the code.
- ``relay_chip[k].relay_drive_reg`` holds the drive enable of chip k in three copies, one register per chip so that each can be placed on the way to its own bank.
- ``relay_read`` holds the read word before the syndrome. It is covered by the code.

The floorplan places the following registers. With ``IO_REGISTERS`` = 1 the pad-side registers are in ``rqm_top`` and the relays in ``core.sram_controller``. Chip k uses data bits b = 36k to 36k+35.

========================================================== ===================== =====================
Registers                                                  Chip 1 (bank 6)       Chips 0, 2 (banks 2, 3)
========================================================== ===================== =====================
``sram_read_word[b]`` (retiming)                           beside bank 6         beside banks 2 and 3
``data_pin[b].write_rise``, ``data_pin[b].release_rise``   beside bank 6         beside banks 2 and 3
``data_pin[b].write_fall``, ``data_pin[b].release_fall``   next to pin b         next to pin b
``core.sram_controller.relay_read[b]``                     halfway               beside the controller
``core.sram_controller.relay_word[b]``                     halfway               beside the controller
``core.sram_controller.relay_chip[k].relay_drive_reg``     halfway               beside the controller
``core.sram_controller.relay_command``                     halfway               halfway
========================================================== ===================== =====================

Halfway means halfway between the controller and bank 6. The command relay is shared by the three chips and drives ``sram_we_n`` on bank 6 as well as the address and chip enable on banks 3 and 4, so it goes halfway too.

ECC
---

A write stores ``{~check[7:0], 4'b0000, data[95:0]}``, with the check bits over bits 99 to 0 as ``doc/interface.rst`` defines the code and stored inverted. A read inverts the stored check bits again, recomputes them from the data, flips the one bit named by a single-error syndrome and reports the class with ``read_valid``:

- ``read_corrected`` and ``upset_corrected`` for a syndrome equal to one of the 108 columns, check bits included.
- ``read_uncorrectable`` and ``upset_uncorrectable`` for any other non-zero syndrome. The data is passed on unchanged and must not be used.

The check bits are inverted because an undriven bus must not read as data. With plain check bits the all-zero word is a codeword, so a chip that does not drive a read would return zero data as good. With inverted check bits an all-zero word has the syndrome 0xFF and an all-one word the syndrome 0x06, both of even weight and therefore uncorrectable.

The spare bits are dropped after correction, so a spare bit that reads back as one is corrected and counted but never seen. The controller does not count errors itself. The pulses are one sys_clk cycle long and come with ``upset_address``, and the upset log and the counters are fed from them.

SRAM model
----------

The three chips are modelled as one device with a 108-bit bus. The model has its own clock. In a testbench without pad delays this is sys_clk, and sram_rd_clk is sys_clk as well. With pad delays it is the forwarded clock at the chips.

- At each rising edge n the model registers ``ce_n``, ``we_n``, ``adv_ld_n`` and the address as they are at the pins. ``adv_ld_n`` is always low. A command with ``ce_n`` high is a deselect.
- For a write registered at edge n, the model takes the data from all 108 pins at edge n+2. The FPGA drives them in the cycle between edges n+1 and n+2 and in no other cycle for this write.
- For a read registered at edge n, the model drives the word in the cycle between edges n+1 and n+2. Its output changes 1 ns after edge n+1 and is released 1 ns after edge n+2, so a register clocked on edge n+2 sees this word.
- A read registered at edge n returns the data of a write registered at edge n-1, although that data only arrives at edge n+1. The write is applied at its data edge before the read word is driven.
- The model stops with an error if the FPGA drives any data pin during the bus cycle of a read, or does not drive all 108 pins during the bus cycle of a write.

In pin cycles this means that the address of a command is at the pins in cycle P, write data is at the pins in cycle P+2, and read data is at the pins in cycle P+2 and captured at the sram_rd_clk edge that ends it. Every command uses the bus in exactly its cycle P+2, so back-to-back reads and writes never overlap on the bus. The controller's own ports relate to P as follows:

================== ==================================== ====================================
Signal             IO_REGISTERS = 0                     IO_REGISTERS = 1
================== ==================================== ====================================
address, controls  at the port in P                     at the port in P-1
write word, enable at the port in P+2                   at the port in P
read word          sampled from the pads at P+3 + phi   at ``sram_dq_in`` in P+4
================== ==================================== ====================================

A unit testbench may use any memory content at power-up. A model that starts every word as ``{8'hFF, 100'd0}``, the codeword of zero data, reads back without errors, whereas one that starts at zero reads every unwritten word as uncorrectable.

Read capture and I/O budget
---------------------------

Every controller output comes straight from a register, through the voter of its triplicated copies for the address, the controls and the drive enables. With ``IO_REGISTERS`` = 1 these outputs only feed the top's I/O registers in the same clock, so the whole cycle is fabric routing and the pad timing is that of the I/O cells.

The read capture register takes ``sram_dq_in`` with no logic in front. Its clock edge for a command at the pins in cycle P is the sram_rd_clk edge at P+3 + phi, where phi is the lag of sram_rd_clk behind sys_clk. The retiming register takes the capture register with no logic in between, so the crossing is one register stage of T - phi less routing. In the out-of-context runs this path is 1.4 to 1.6 ns of clock to output and routing, well inside T - phi. With ``IO_REGISTERS`` = 1 both registers are in the top and the limits of ``doc/pins_clocks_resets.rst`` apply.

With ``IO_REGISTERS`` = 0 the capture and output registers sit in the fabric, and the pad to register routing adds a delay that nextpnr does not report for the ECP5. We have no budget for that arrangement, so it is suitable for unit tests and out-of-context timing only.

The controller never drives the bus in the bus cycle of a read and drives all three chips in the bus cycle of a write. The overlap at a boundary between the FPGA releasing the pins and the SRAM driving them depends on the chips' output enable and high-impedance times and is not covered here.

Protected state
---------------

Every control bit is in a ``rqm_tmr_reg``: the slot, the grant, the command (valid, write, address, reader tag), the command relay, the write flag and drive enables with their relays, the reader tags of every read stage, the syndrome, and the valid and error flags of the last two stages. An upset in one of them is outvoted and repaired by the next load and raises ``voter_mismatch`` for one cycle.

The data registers are not triplicated.

- The command's write data is ahead of the encoder. An upset there is stored with a matching code, so it spoils one word of the frame being written.
- The encoded word and its relay, the capture, retiming and read relay registers and the syndrome stage's data are covered by the code, so an upset there is corrected on the read.
- The flip mask and the corrected data are frame data and spoil one word of the frame being read.
- The upset address pipeline only matters when an ECC error arrives in the same cycle, so an upset there needs a second fault to show.

Reset
-----

``reset`` clears the slot, the grant, the command and the read tags, and holds ``grant``, ``read_valid`` and the error outputs low while it is high. A read in flight is dropped. The command relay and the write pipeline are not reset, so the command that was in the command register when ``reset`` rose still leaves, and a write always gets its data on the bus two cycles after its address and never leaves the SRAM with a write that has no data.

Verification
------------

``rtl/sram/sim/run.sh`` lints the controller with both values of ``IO_REGISTERS`` and runs ``tb_sram_controller`` on each. The testbench drives the eight requesters with random loads over a pool of 64 words and uses the model above, behind a copy of the top's pad registers when ``IO_REGISTERS`` is 1. It checks:

- every grant against a reference of the rotation, and that no grant is given without a request or in reset;
- that every read returns once, to its requester, in grant order, with the latency above and the data of the last write granted before it;
- single and double errors injected by the model, with the flags, the pulses and ``upset_address``;
- the bus cycle of every command in the model, and that each requester gets at least 99 grants in 800 cycles with all eight requesting;
- 800 cycles in which the model leaves every read undriven and the board holds the bus at zero and then at one. Every such read must come back uncorrectable;
- a reset in mid-traffic with requests in the first cycle after it, and upsets in one copy of the slot, grant, command, read tag, write flag, command relay and chip 1 drive relay registers.

The requesters of the testbench register the grant as the cell writer and the egress reader do, and the reference of the rotation passes over a requester in the cycle after its grant.

The script then builds the testbench once more around a copy of the controller whose check bits are stored as computed, and requires the undriven all-zero reads to fail as good data. At commit 83c44d7 both arrangements read the undriven bus 405 times, every read uncorrectable, and the planted copy fails on the all-zero reads.

The script also synthesizes the controller with ``synth_ecp5`` in both arrangements and checks that each of its 20 triplicated registers keeps three equal sets of flip-flops. The three drive relays stay apart, so each chip keeps its own.

The testbench does not model pad delays, the chips' output enable times or the top's I/O cells beyond their cycle behaviour.
