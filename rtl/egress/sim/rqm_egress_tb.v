// Self-checking unit testbench of one egress output against models of its neighbours.
`timescale 1ns / 1ps
`include "rqm_defs.vh"

module rqm_egress_tb;

    parameter SCENARIO    = 0;           // see the case statement in STIMULUS
    parameter SEED        = 1;
    parameter LATENCY     = 7;           // SRAM read latency in cycles
    parameter PASS_CHANCE = 50;          // percent of foreign slots passed to us
    parameter [31:0] T0   = 32'h0000_1000;

    localparam PACKETS     = 160;
    localparam STRIDE      = 32;         // cell slots per packet in the tables
    localparam TX_LATENCY  = 3;
    localparam TIME_LAG    = 7;
    localparam START_WORDS = 128;
    localparam DERIVED     = ((TX_LATENCY + TIME_LAG + 1 + 12) * 80008 + 249499) / 249500 + 2;
    localparam MARGIN      = 8 * ((DERIVED + 5) / 8) + 2;   // as the reader and framer apply it

    localparam SENT      = 1;
    localparam EXPIRED   = 2;
    localparam DROPPED   = 3;
    localparam ERROR_END = 4;

    integer seed;
    integer errors;
    integer list_flip;                           // check bits to flip in the next packet's list entries

    function integer random_below;
        input integer limit;
        begin
            random_below = $unsigned($random(seed)) % limit;
        end
    endfunction
    integer cycle;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    // TIME
    // T runs at 40.079 MHz against a sys_clk 100 ppm slow, 8.0008 / 24.95 crossings a
    // cycle, so the deadline checks see the real crossing and the slowest byte.
    function [31:0] time_at;
        input integer at_cycle;
        reg signed [63:0] scaled;
        begin
            scaled  = at_cycle;
            scaled  = scaled * 64'sd20002;
            time_at = T0 + (scaled >= 0 ? scaled / 64'sd62375 : -((-scaled + 64'sd62374) / 64'sd62375));
        end
    endfunction

    // the reader's floor(657 L / 2048)
    function integer rule_crossings;
        input integer length;
        begin
            rule_crossings = (41 * length + length / 16) / 128;
        end
    endfunction

    reg [31:0] time_now;
    always @(posedge clk)
        time_now <= time_at(cycle - TIME_LAG + 1);

    // DUT
    reg         reset;
    reg         egress_enable;
    reg         list_valid;
    wire        list_ready;
    reg  [21:0] list_entry;
    wire        list_corrected;
    wire        list_uncorrectable;
    wire        sram_request;
    wire        sram_write;
    wire [18:0] sram_address;
    wire [95:0] sram_write_data;
    wire        sram_grant;
    reg         sram_read_valid;
    reg  [95:0] sram_read_data;
    reg         sram_read_uncorrectable;
    wire        free_valid;
    reg         free_ready;
    wire [39:0] free_request;
    wire        frame_done;
    wire        tx_valid;
    wire        tx_ready;
    wire [95:0] tx_data;
    wire        tx_start;
    wire        tx_end;
    wire [3:0]  tx_bytes;
    wire        tx_error;
    wire        tx_start_ready;
    reg         pause_level;
    wire        tx_paused;
    wire        frame_sent;
    wire        frame_expired;
    wire        frame_uncorrectable;
    wire        voter_mismatch;

    rqm_egress #(.START_WORDS(START_WORDS), .TX_LATENCY(TX_LATENCY), .TIME_LAG(TIME_LAG)) dut (
        .clk(clk), .reset(reset), .egress_enable(egress_enable), .time_now(time_now),
        .list_valid(list_valid), .list_ready(list_ready), .list_entry(list_entry),
        .list_corrected(list_corrected), .list_uncorrectable(list_uncorrectable),
        .sram_request(sram_request), .sram_write(sram_write), .sram_address(sram_address),
        .sram_write_data(sram_write_data), .sram_grant(sram_grant), .sram_read_valid(sram_read_valid),
        .sram_read_data(sram_read_data), .sram_read_uncorrectable(sram_read_uncorrectable),
        .free_valid(free_valid), .free_ready(free_ready), .free_request(free_request),
        .frame_done(frame_done),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_start(tx_start),
        .tx_end(tx_end), .tx_bytes(tx_bytes), .tx_error(tx_error),
        .frame_sent(frame_sent), .frame_expired(frame_expired),
        .frame_uncorrectable(frame_uncorrectable), .voter_mismatch(voter_mismatch)
    );

    // PACKETS
    integer     packet_length   [0:PACKETS-1];
    reg  [31:0] packet_deadline [0:PACKETS-1];
    integer     packet_chain    [0:PACKETS-1];   // cells in the cell list
    integer     packet_bad_word [0:PACKETS-1];   // data word read as uncorrectable, -1 for none
    reg         packet_bad_head [0:PACKETS-1];   // descriptor read as uncorrectable
    integer     packet_expect   [0:PACKETS-1];   // 0: any outcome allowed by the checks
    integer     packet_outcome  [0:PACKETS-1];
    integer     packet_flip     [0:PACKETS-1];   // check bits flipped in every list entry
    integer     packet_cell     [0:PACKETS*STRIDE-1];
    integer     packets;                         // defined so far
    integer     next_cell;

    function [7:0] frame_byte;
        input integer packet;
        input integer index;
        begin
            frame_byte = (packet * 37 + index * 11 + (index >> 7)) & 255;
        end
    endfunction

    function integer data_words;
        input integer length;
        begin
            data_words = (length + 11) / 12;
        end
    endfunction

    // SRAM MODEL
    reg [95:0] memory [0:524287];
    reg        memory_bad [0:524287];

    task write_packet;
        input integer packet;
        input integer length;
        input [31:0] deadline;
        input integer chain;
        input integer bad_word;
        input        bad_head;
        input integer expect;
        integer i, d, b, position;
        reg [95:0] word;
        begin
            packet_length[packet]   = length;
            packet_deadline[packet] = deadline;
            packet_chain[packet]    = chain;
            packet_bad_word[packet] = bad_word;
            packet_bad_head[packet] = bad_head;
            packet_expect[packet]   = expect;
            packet_outcome[packet]  = 0;
            packet_flip[packet]     = list_flip;
            for (i = 0; i < STRIDE; i = i + 1) begin
                packet_cell[packet * STRIDE + i] = (next_cell * 7919) % 16384;
                next_cell = next_cell + 1;
            end
            word = 96'd0;
            word[`DESC_LENGTH]   = length;
            word[`DESC_CELLS]    = chain;
            word[`DESC_DEADLINE] = deadline;
            memory[{packet_cell[packet * STRIDE][13:0], 5'd0}]     = word;
            memory_bad[{packet_cell[packet * STRIDE][13:0], 5'd0}] = bad_head;
            for (d = 0; d < data_words(length) + 40; d = d + 1) begin
                for (b = 0; b < 12; b = b + 1)
                    word[8*b +: 8] = frame_byte(packet, 12 * d + b);
                position = d + 1;
                if (position / 32 < STRIDE) begin
                    memory[{packet_cell[packet * STRIDE + position / 32][13:0], position[4:0]}]     = word;
                    memory_bad[{packet_cell[packet * STRIDE + position / 32][13:0], position[4:0]}] = d == bad_word;
                end
            end
        end
    endtask

    // Slots rotate over eight requesters and the egress reader of output 0 owns slot 4.
    // A foreign slot whose owner is idle passes to us with the chance given.
    reg [2:0]  slot;
    reg        pass;
    reg        held_request;
    reg [18:0] held_address;
    reg [LATENCY-1:0] pipe_valid;
    reg [18:0] pipe_address [0:LATENCY-1];
    integer    k;

    assign sram_grant = sram_request && (slot == 3'd4 || pass);

    always @(posedge clk) begin
        slot <= reset ? 3'd0 : slot + 3'd1;
        pass <= random_below(100) < PASS_CHANCE;
        if (held_request && !reset && !(sram_request && sram_address == held_address))
            report_error("request dropped or changed before its grant");
        if (sram_request && sram_write)
            report_error("write request from the reader");
        held_request <= sram_request && !sram_grant;
        held_address <= sram_address;

        pipe_valid[0]   <= sram_grant && !reset;
        pipe_address[0] <= sram_address;
        // reads in flight are dropped by a reset, as in the controller
        for (k = 1; k < LATENCY; k = k + 1) begin
            pipe_valid[k]   <= pipe_valid[k-1] && !reset;
            pipe_address[k] <= pipe_address[k-1];
        end

        // read in a clocked block, so the simulator does not watch the whole array
        sram_read_valid         <= pipe_valid[LATENCY-2] && !reset;
        sram_read_data          <= memory[pipe_address[LATENCY-2]];
        sram_read_uncorrectable <= memory_bad[pipe_address[LATENCY-2]] === 1'b1;
    end

    // CELL LIST SOURCE
    // At most four frames in flight, one returned per frame_done, as the scheduler does.
    reg [15:0] list_data;
    wire [5:0] list_check_good;
    integer    credits;
    integer    list_gap;
    integer    epoch;                            // resets so far, a push is dropped by the next one
    integer    base;                             // first packet after the last reset

    rqm_secded_encode #(.K(16), .R(6)) list_encode (.data(list_data), .check(list_check_good));

    task push_packet;
        input integer packet;
        integer i, own_epoch;
        begin
            own_epoch = epoch;
            while (credits == 0 && epoch == own_epoch)
                @(posedge clk);
            if (epoch == own_epoch)
                credits = credits - 1;
            for (i = 0; i < packet_chain[packet] && epoch == own_epoch; i = i + 1) begin
                while (random_below(100) < list_gap)
                    @(posedge clk);
                list_data = {i == packet_chain[packet] - 1, i == 0, packet_cell[packet * STRIDE + i][13:0]};
                #1;
                list_entry = {list_check_good, list_data};
                if (packet_flip[packet] == 1)
                    list_entry[19] = !list_entry[19];
                else if (packet_flip[packet] == 2) begin
                    list_entry[17] = !list_entry[17];
                    list_entry[20] = !list_entry[20];
                end
                list_valid = 1'b1;
                @(posedge clk);
                while (!list_ready && epoch == own_epoch)
                    @(posedge clk);
                #1;
                list_valid = 1'b0;
            end
        end
    endtask

    always @(posedge clk)
        if (frame_done)
            credits = credits + 1;

    // FREE REQUEST CHECK
    integer    freed;
    wire [32:0] free_data;
    wire        free_corrected;
    wire        free_uncorrectable;

    rqm_secded_decode #(.K(33), .R(7)) free_decode (
        .data(free_request[32:0]), .check(free_request[39:33]), .corrected(free_data),
        .error_corrected(free_corrected), .error_uncorrectable(free_uncorrectable)
    );

    always @(posedge clk) begin
        free_ready <= random_below(4) != 0;
        if (free_valid && free_ready) begin
            if (free_corrected || free_uncorrectable)
                report_error("free request with a code error");
            if (free_data[`FREE_HEAD] != packet_cell[freed * STRIDE] ||
                free_data[`FREE_TAIL] != packet_cell[freed * STRIDE + packet_chain[freed] - 1] ||
                free_data[`FREE_CELLS] != packet_chain[freed])
                report_error("free request does not match the packet's chain");
            freed = freed + 1;
        end
    end

    // MAC MODEL
    // Byte-timed like the transmitter: after a start word, 8 preamble cycles, one byte a
    // cycle with one word buffered, padding to 60 bytes, 4 FCS bytes and a 12-byte gap,
    // so minimum frames start every 84 cycles. Running out of words inside a frame fails.
    reg        in_frame;
    reg        buffer_full;
    reg  [3:0] buffer_bytes;
    reg        buffer_end;
    integer    phase;                            // 0 preamble, 1 data, 2 FCS and gap
    integer    phase_left;
    integer    shift_left;
    reg        shift_end;
    reg        end_seen;
    reg        end_error;
    integer    frame_start_cycle;
    integer    received;                         // bytes of the current frame
    integer    resolved;                         // packets with an outcome
    integer    taken;                            // frames taken by the framer, in packet order
    integer    mac_frame;                        // packet on the wire
    integer    discard_frame;                    // packet discarded last
    reg        data_mismatch;
    integer    mac_frames;
    reg        error_end_pending;

    localparam STEADY_FROM = 4;
    integer    starved;
    integer    starved_steady;
    integer    starts;
    integer    steady_start;
    integer    steady_end;
    integer    steady_wire;                      // wire cycles of the frames after the first STEADY_FROM

    // Scenario 6 lets the MAC take a start only in cycles in which the waiting frame has
    // just gone out of time, the one moment at which starting it would be wrong. Scenario 8
    // takes it only in the last cycle in which the frame may still start.
    assign tx_paused      = SCENARIO == 6 ? !dut.framer.in_wait || dut.framer.in_time :
                            SCENARIO == 8 ? !dut.framer.in_wait || !dut.framer.in_time || !dut.framer.late :
                            pause_level;
    assign tx_start_ready = !reset && !in_frame && !tx_paused;
    assign tx_ready       = tx_start_ready || (in_frame && !buffer_full && !end_seen);

    // Time differences are kept in 32 bits and judged by their top bit, as in the design.
    // The framer registers the enable, so a start may follow the enable of the cycle before.
    integer    b, finish;
    reg [31:0] time_left;
    reg        enable_before;

    always @(posedge clk)
        enable_before <= egress_enable;

    always @(posedge clk) begin
        if (dut.info_valid && dut.info_ready) begin
            if (tx_valid && tx_ready && tx_start)
                mac_frame = taken;
            else
                discard_frame = taken;
            taken = taken + 1;
        end
        if (reset) begin
            in_frame    = 1'b0;
            buffer_full = 1'b0;
            end_seen    = 1'b0;
        end else begin
            if (tx_valid && tx_ready) begin
                if (!in_frame) begin
                    if (!tx_start)
                        report_error("first word without start");
                    if (!enable_before)
                        report_error("frame started while the output is disabled");
                    time_left = packet_deadline[mac_frame] - time_at(cycle - 1 - TIME_LAG) - MARGIN -
                            rule_crossings(packet_length[mac_frame]);
                    if (time_left[31])
                        report_error("frame started although late by the rule");
                    in_frame          = 1'b1;
                    phase             = 0;
                    phase_left        = 9;
                    shift_left        = 0;
                    shift_end         = 1'b0;
                    frame_start_cycle = cycle;
                    starts            = starts + 1;
                    if (starts == STEADY_FROM + 1)
                        steady_start = cycle;
                    received          = 0;
                    data_mismatch     = 1'b0;
                    end_seen          = 1'b0;
                end else if (tx_start)
                    report_error("start inside a frame");
                if (tx_bytes == 0 || tx_bytes > 12 || (!tx_end && tx_bytes != 12))
                    report_error("bad byte count");
                for (b = 0; b < tx_bytes; b = b + 1) begin
                    if (tx_data[8*b +: 8] !== frame_byte(mac_frame, received + b))
                        data_mismatch = 1'b1;
                end
                received     = received + tx_bytes;
                buffer_full  = 1'b1;
                buffer_bytes = tx_bytes;
                buffer_end   = tx_end;
                if (tx_end) begin
                    end_seen  = 1'b1;
                    end_error = tx_error;
                    resolve_transmitted;
                end
            end

            if (in_frame)
                case (phase)
                    0: begin
                        phase_left = phase_left - 1;
                        if (phase_left == 0)
                            phase = 1;
                    end
                    1: begin
                        if (shift_left == 0) begin
                            if (buffer_full) begin
                                shift_left  = buffer_bytes;
                                shift_end   = buffer_end;
                                buffer_full = 1'b0;
                            end else if (shift_end) begin
                                phase      = 2;
                                phase_left = 4 + 10 + (received < 60 ? 60 - received : 0);
                            end else
                                report_error("transmit underrun");
                        end
                        if (shift_left > 0)
                            shift_left = shift_left - 1;
                    end
                    default: begin
                        phase_left = phase_left - 1;
                        if (phase_left == 0) begin
                            in_frame = 1'b0;
                            end_seen = 1'b0;
                        end
                    end
                endcase
        end
    end

    task resolve_transmitted;
        begin
            mac_frames = mac_frames + 1;
            finish   = frame_start_cycle + TX_LATENCY + 8 + (received < 60 ? 60 : received) + 4;
            if (starts > STEADY_FROM) begin
                steady_wire = steady_wire + (received < 60 ? 60 : received) + 24;
                steady_end  = frame_start_cycle + (received < 60 ? 60 : received) + 24;
            end
            // the last byte ends in cycle finish, which must lie before crossing D begins
            time_left = packet_deadline[mac_frame] - time_at(finish) - 1;
            if (end_error) begin
                packet_outcome[mac_frame] = ERROR_END;
                error_end_pending = 1'b1;
                if (packet_bad_word[mac_frame] < START_WORDS && !(packet_chain[mac_frame] * 32 - 1 < data_words(packet_length[mac_frame])))
                    report_error("frame ended with error although its damage was known before the start");
            end else begin
                packet_outcome[mac_frame] = SENT;
                if (received != packet_length[mac_frame])
                    report_error("sent frame has the wrong length");
                if (data_mismatch)
                    report_error("sent frame has the wrong data");
                if (packet_bad_word[mac_frame] >= 0 || packet_bad_head[mac_frame] || packet_flip[mac_frame] == 2 ||
                    packet_chain[mac_frame] * 32 - 1 < data_words(packet_length[mac_frame]))
                    report_error("damaged frame sent with a good end");
                if (time_left[31])
                    report_error("frame left after its deadline");
            end
            resolved = resolved + 1;
        end
    endtask

    // COUNTER PULSES
    integer sent_count, expired_count, uncorrectable_count, corrected_list, uncorrectable_list, mismatches;
    integer settle_cycle;
    integer resets;
    integer duration;

`ifdef TRACE
    always @(posedge clk) begin
        if (dut.info_valid && dut.info_ready)
            $display("%0d take info length %0d bad %0d latest %0d now %0d", cycle, dut.info_length, dut.info_bad, dut.info_latest_start, time_now);
        if (frame_expired || frame_uncorrectable || frame_sent)
            $display("%0d pulse sent %0d expired %0d uncorrectable %0d resolved %0d", cycle, frame_sent, frame_expired, frame_uncorrectable, resolved);
        if (tx_valid && tx_ready && tx_start)
            $display("%0d start", cycle);
        if (dut.reader.descriptor_return)
            $display("%0d descriptor length %0d", cycle, dut.reader.descriptor_length);
    end
`endif

    always @(posedge clk) begin
        if (dut.framer.in_settle)
            settle_cycle = cycle;
        if (frame_sent)
            sent_count = sent_count + 1;
        if (list_corrected)
            corrected_list = corrected_list + 1;
        if (list_uncorrectable)
            uncorrectable_list = uncorrectable_list + 1;
        if (voter_mismatch)
            mismatches = mismatches + 1;
        if (frame_expired) begin
            expired_count = expired_count + 1;
            // late when checked, and in time one check earlier unless it had only just arrived
            duration = MARGIN + rule_crossings(packet_length[discard_frame]);
            time_left = packet_deadline[discard_frame] - time_at(cycle - 2 - TIME_LAG) - duration;
            if (!time_left[31])
                report_error("frame expired while still in time");
            time_left = packet_deadline[discard_frame] - time_at(cycle - 3 - TIME_LAG) - duration;
            if (time_left[31] && cycle - settle_cycle > 6)
                report_error("expired frame was not dropped as soon as it was late");
            packet_outcome[discard_frame] = EXPIRED;
            resolved = resolved + 1;
        end
        if (frame_uncorrectable) begin
            uncorrectable_count = uncorrectable_count + 1;
            if (error_end_pending)
                error_end_pending = 1'b0;
            else begin
                packet_outcome[discard_frame] = DROPPED;
                if (packet_bad_word[discard_frame] < 0 && !packet_bad_head[discard_frame] &&
                    packet_chain[discard_frame] * 32 - 1 >= data_words(packet_length[discard_frame]) && packet_flip[discard_frame] != 2)
                    report_error("undamaged frame dropped as uncorrectable");
                resolved = resolved + 1;
            end
        end
    end

    // LINE RATE
    // Cycles in which the MAC could start a frame, frames are queued and none is offered,
    // in all and once the first STEADY_FROM frames have been sent. The first frames are
    // dequeued together, so a long one among them may still be read while the MAC waits.
    always @(posedge clk)
        if (!reset && mac_frames > 0 && taken < packets && tx_start_ready && !tx_valid) begin
            starved = starved + 1;
            if (mac_frames >= STEADY_FROM)
                starved_steady = starved_steady + 1;
        end

    // FULL FRAME STORE
    integer store_full_cycles;
    always @(posedge clk)
        if (!reset && dut.reader.frames_full)
            store_full_cycles = store_full_cycles + 1;

    // PAUSE OF SCENARIO 11
    initial
        if (SCENARIO == 11) begin
            repeat (2) @(posedge clk);
            pause_level = 1'b1;
            repeat (40000) @(posedge clk);
            pause_level = 1'b0;
        end

    // COMPLETE FRAME WAITING
    // Lanes are written in packet order, so the testbench knows when the next frame to
    // start has all its words in the FIFO, or the first START_WORDS of a longer one. The MAC
    // must not wait for it more than WAIT_LIMIT cycles after that, after the framer has
    // finished the frame before, and after the output was enabled. A frame without words
    // has a bad descriptor and is never started, and a late or bad frame is discarded in
    // the cycle in which the framer finds it so.
    localparam WAIT_LIMIT = 10;
    integer complete_cycle [0:PACKETS-1];        // -1 until the frame may start
    integer fill_packet;
    integer fill_lanes;
    integer framer_busy_cycle;
    integer enable_cycle;
    integer waiting_idle;

    function integer start_lanes;
        input integer packet;
        integer words;
        begin
            words = packet_bad_head[packet] || packet_flip[packet] == 2 ? 0 : data_words(packet_length[packet]);
            start_lanes = 3 * (words < START_WORDS ? words : START_WORDS);
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            fill_packet = packets;
            fill_lanes  = 0;
        end else begin
            if (dut.fifo_write)
                fill_lanes = fill_lanes + 1;
            while (fill_packet < packets && complete_cycle[fill_packet] < 0 &&
                   fill_lanes >= start_lanes(fill_packet)) begin
                complete_cycle[fill_packet] = cycle;
                fill_lanes = fill_lanes - start_lanes(fill_packet);
                if (start_lanes(fill_packet) == 3 * START_WORDS)
                    fill_lanes = fill_lanes - 3 * (data_words(packet_length[fill_packet]) - START_WORDS);
                fill_packet = fill_packet + 1;
            end
        end
        if (dut.framer.in_send || dut.framer.in_drop)
            framer_busy_cycle = cycle;
        if (!egress_enable || reset)
            enable_cycle = cycle;
        if (!reset && tx_start_ready && !tx_valid && taken < packets && complete_cycle[taken] >= 0 && start_lanes(taken) > 0 &&
            !(dut.framer.in_wait && (!dut.framer.in_time || dut.info_bad)) &&
            cycle - complete_cycle[taken] > WAIT_LIMIT && cycle - framer_busy_cycle > WAIT_LIMIT &&
            cycle - enable_cycle > WAIT_LIMIT) begin
            waiting_idle = waiting_idle + 1;
            if (waiting_idle == 1)
                report_error("output idle while a complete frame waits");
        end
    end

    // VOTER REPAIRS
    // Repairs are counted at their voters as well, because two in one cycle give a single
    // pulse of voter_mismatch. That happens when a store entry with an upset copy is taken
    // in the cycle in which a later upset is repaired. The reader registers its report
    // once more than the other units.
    integer repairs;
    reg     repair_before;
    reg     reader_repair_before;
    reg     reader_repair_two_before;
    wire    store_report  = dut.reader.info_take && dut.reader.store_mismatch;
    wire    reader_repair = dut.reader.control_mismatch || dut.reader.wanted_mismatch || store_report;
    wire    other_repair  = dut.fifo_mismatch || dut.framer_mismatch || dut.list_mismatch || dut.entry_mismatch;

    always @(posedge clk) begin
        if (!reset)
            repairs = repairs + dut.reader.control_mismatch + dut.reader.wanted_mismatch + store_report +
                      dut.fifo_mismatch + dut.framer_mismatch + dut.list_mismatch + dut.entry_mismatch;
        if ((repair_before || reader_repair_two_before) && !voter_mismatch)
            report_error("voter repair without a pulse of voter_mismatch");
        repair_before            <= other_repair;
        reader_repair_two_before <= reader_repair_before;
        reader_repair_before     <= reader_repair;
    end

    // The transmit FIFO's RAM has no read-during-write bypass.
    always @(posedge clk)
        if (dut.fifo.accept && dut.fifo.load && dut.fifo.write_pointer == dut.fifo.read_pointer)
            report_error("transmit FIFO lane read in the cycle it is written");

    // RESET CHECK
    reg reset_before;
    always @(posedge clk) begin
        if (reset && (tx_valid || sram_request || list_ready || free_valid))
            report_error("transfer offered during reset");
        if (SCENARIO == 7 && reset_before && !reset && !(list_valid && list_ready))
            report_error("no cell-list entry taken in the first cycle after the reset");
        reset_before <= reset;
    end

    task report_error;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // STIMULUS
    integer p, length, slack, bad_word, chain, expect, i, injected;
    integer reported;                            // upsets that voter_mismatch must report
    integer reset_at;
    real    steady_rate;

    task make_packet;
        input integer length_in;
        input integer slack_in;
        input integer chain_in;
        input integer bad_word_in;
        input         bad_head_in;
        input integer expect_in;
        begin
            write_packet(packets, length_in, time_at(cycle) + slack_in, chain_in, bad_word_in, bad_head_in, expect_in);
            packets = packets + 1;
        end
    endtask

    function integer cells_for;
        input integer length_in;
        begin
            cells_for = (data_words(length_in) + 1 + 31) / 32;
        end
    endfunction

    function integer random_length;
        input integer dummy;
        integer r;
        begin
            r = random_below(10);
            if (r < 5)
                random_length = 60;
            else if (r < 8)
                random_length = 60 + random_below(1460);
            else
                random_length = 1500 + random_below(7519);
        end
    endfunction

    initial begin
        seed = SEED;
        errors = 0;
        cycle = 0;
        packets = 0;
        next_cell = 1;
        credits = 4;
        list_gap = 20;
        list_flip = 0;
        freed = 0;
        resolved = 0;
        taken = 0;
        mac_frame = 0;
        discard_frame = 0;
        mac_frames = 0;
        sent_count = 0;
        expired_count = 0;
        uncorrectable_count = 0;
        corrected_list = 0;
        uncorrectable_list = 0;
        mismatches = 0;
        injected = 0;
        reported = 0;
        repairs = 0;
        repair_before = 1'b0;
        reader_repair_before = 1'b0;
        reader_repair_two_before = 1'b0;
        epoch = 0;
        base = 0;
        resets = 0;
        starved = 0;
        starved_steady = 0;
        starts = 0;
        steady_start = 0;
        steady_end = 0;
        steady_wire = 0;
        fill_packet = 0;
        fill_lanes = 0;
        framer_busy_cycle = 0;
        enable_cycle = 0;
        waiting_idle = 0;
        store_full_cycles = 0;
        for (i = 0; i < PACKETS; i = i + 1)
            complete_cycle[i] = -1;
        settle_cycle = 0;
        error_end_pending = 1'b0;
        end_error = 1'b0;
        pipe_valid = 0;
        sram_read_valid = 1'b0;
        held_request = 1'b0;
        list_valid = 1'b0;
        list_entry = 22'd0;
        list_data = 16'd0;
        pause_level = 1'b0;
        egress_enable = 1'b1;
        reset = 1'b1;
        for (i = 0; i < 524288; i = i + 1)
            memory_bad[i] = 1'b0;
        repeat (5) @(posedge clk);
        #1 reset = 1'b0;

        case (SCENARIO)
            // mixed lengths, deadlines far away: every frame is sent
            0: for (p = 0; p < 120; p = p + 1) begin
                length = random_length(0);
                make_packet(length, 1000000, cells_for(length), -1, 1'b0, SENT);
                push_packet(p);
            end
            // minimum frames back to back at line rate
            1: for (p = 0; p < 150; p = p + 1) begin
                list_gap = 0;
                make_packet(60, 1000000, 1, -1, 1'b0, SENT);
                push_packet(p);
            end
            // tight deadlines around the frame's own duration
            2: for (p = 0; p < 150; p = p + 1) begin
                length = random_length(0);
                slack = random_below(8 * length / 25 + 600) - 100;
                make_packet(length, slack, cells_for(length), -1, 1'b0, 0);
                push_packet(p);
            end
            // damaged descriptors, words, chains and list entries
            3: for (p = 0; p < 120; p = p + 1) begin
                length = random_length(0);
                chain = cells_for(length);
                bad_word = -1;
                i = random_below(8);
                list_flip = 0;
                expect = SENT;
                if (i == 0) begin
                    bad_word = random_below(data_words(length));
                    expect = bad_word < START_WORDS ? DROPPED : 0;
                end else if (i == 1)
                    expect = DROPPED;
                else if (i == 2 && chain < 24) begin
                    chain = chain + 1 + random_below(24 - chain);
                end else if (i == 3 && chain > 1) begin
                    chain = chain - 1;
                    expect = 0;
                end else if (i == 4)
                    list_flip = 1;
                else if (i == 5) begin
                    list_flip = 2;
                    expect = DROPPED;
                end
                make_packet(length, 1000000, chain, bad_word, i == 1, expect);
                push_packet(p);
            end
            // a long pause and a disabled output: waiting frames expire, later ones go
            4: for (p = 0; p < 100; p = p + 1) begin
                length = random_length(0);
                slack = 200 + random_below(20000);
                make_packet(length, slack, cells_for(length), -1, 1'b0, 0);
                push_packet(p);
                if (p == 10) pause_level = 1'b1;
                if (p == 40) pause_level = 1'b0;
                if (p == 60) egress_enable = 1'b0;
                if (p == 80) egress_enable = 1'b1;
            end
            // single upsets in every triplicated register while traffic runs
            5: for (p = 0; p < 120; p = p + 1) begin
                length = random_length(0);
                make_packet(length, 1000000, cells_for(length), -1, 1'b0, SENT);
                push_packet(p);
            end
            // a reset in mid-traffic, then traffic from the first cycle after it
            7: for (p = 0; p < 80; p = p + 1) begin
                list_gap = 0;
                wait (!reset);
                length = random_length(0);
                make_packet(length, 1000000, cells_for(length), -1, 1'b0, SENT);
                push_packet(packets - 1);
            end
            // long frames start in the last cycle allowed by the rule
            8: for (p = 0; p < 40; p = p + 1) begin
                wait (resolved == p);
                length = p == 0 ? 871 : p == 1 ? 9018 : 871 + random_below(8148);
                make_packet(length, MARGIN + rule_crossings(length) + 700 + random_below(300),
                            cells_for(length), -1, 1'b0, SENT);
                push_packet(p);
            end
            // sizes of 64 and 1,518 bytes in turn, the source never holding back
            9: for (p = 0; p < 150; p = p + 1) begin
                list_gap = 0;
                length = p % 2 == 0 ? 60 : 1514;
                make_packet(length, 1000000, cells_for(length), -1, 1'b0, SENT);
                push_packet(p);
            end
            // sizes from 64 to 1,518 bytes at random, the source never holding back
            10: for (p = 0; p < 150; p = p + 1) begin
                list_gap = 0;
                length = 60 + random_below(1455);
                make_packet(length, 1000000, cells_for(length), -1, 1'b0, SENT);
                push_packet(p);
            end
            // minimum frames and frames with bad descriptors behind a paused MAC, enough to
            // fill the frame store, half of the good ones with a deadline within the pause
            11: for (p = 0; p < 90; p = p + 1) begin
                list_gap = 0;
                if (p % 3 == 1)
                    make_packet(60, 1000000, 1, -1, 1'b1, DROPPED);
                else
                    make_packet(60, random_below(2) == 0 ? 1000000 : 2000 + random_below(8000), 1, -1, 1'b0, 0);
                push_packet(p);
            end
            // frames wait at the head until they go out of time
            6: for (p = 0; p < 60; p = p + 1) begin
                length = 60 + random_below(1460);
                make_packet(length, 300 + random_below(600), cells_for(length), -1, 1'b0, EXPIRED);
                push_packet(p);
            end
        endcase

        // drain
        i = 0;
        while ((resolved < packets || freed < packets) && i < 400000) begin
            @(posedge clk);
            i = i + 1;
        end
        repeat (50) @(posedge clk);

        for (p = base; p < packets; p = p + 1) begin
            if (packet_outcome[p] == 0)
                report_error("packet never resolved");
            else if (packet_expect[p] != 0 && packet_outcome[p] != packet_expect[p]) begin
                $display("  packet %0d length %0d outcome %0d expected %0d", p, packet_length[p], packet_outcome[p], packet_expect[p]);
                report_error("unexpected outcome");
            end
        end
        if (freed != packets)
            report_error("not every packet was freed");
        if (sent_count + expired_count + uncorrectable_count != packets - base)
            report_error("counter pulses do not add up to the packets");
        if (SCENARIO == 5 && repairs < reported)
            report_error("voter mismatch not reported for every upset");
        if (SCENARIO == 7 && resets != 1)
            report_error("the reset was not applied");
        if (SCENARIO == 1 && starved > 0)
            report_error("transmitter starved between minimum frames");
        if ((SCENARIO == 9 || SCENARIO == 10) && starved_steady > 0)
            report_error("transmitter starved between frames of mixed sizes");
        if (SCENARIO == 11 && store_full_cycles == 0)
            report_error("the frame store was never full");
        if (steady_end > steady_start)
            steady_rate = 100.0 * steady_wire / (steady_end - steady_start);
        else
            steady_rate = 0.0;

        $display("scenario %0d seed %0d latency %0d: %0d packets, %0d sent, %0d expired, %0d uncorrectable, %0d list corrected, %0d list uncorrectable, %0d upsets, %0d repairs, %0d mismatches, %0d starved, %0d after frame %0d, line rate %0.2f %%, %0d idle with a frame complete, %0d with the store full, %0d cycles",
                 SCENARIO, SEED, LATENCY, packets, sent_count, expired_count, uncorrectable_count,
                 corrected_list, uncorrectable_list, injected, repairs, mismatches, starved, starved_steady, STEADY_FROM,
                 steady_rate, waiting_idle, store_full_cycles, cycle);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    // A run in which no frame is resolved or freed for 400,000 cycles has hung.
    integer progress_cycle;
    integer progress_mark;
    initial begin
        progress_cycle = 0;
        progress_mark  = 0;
        forever begin
            @(posedge clk);
            if (resolved + freed != progress_mark) begin
                progress_mark  = resolved + freed;
                progress_cycle = cycle;
            end else if (cycle - progress_cycle > 400000) begin
                $display("ERROR cycle %0d: no progress, %0d of %0d packets resolved", cycle, resolved, packets);
                $display("FAIL: stopped by the watchdog");
                $finish;
            end
        end
    end

    // RESET IN MID-TRAFFIC
    // Frames in flight are lost with the reset, as are their cells, which the reset of
    // the queue manager returns. Checking starts again with the first packet after it.
    initial begin
        if (SCENARIO == 7) begin
            wait (taken >= 12);
            repeat (random_below(400)) @(posedge clk);
            #2;
            reset = 1'b1;
            epoch = epoch + 1;
            list_valid = 1'b0;
            repeat (4) @(posedge clk);
            #1;
            base                = packets;
            credits             = 4;
            freed               = packets;
            taken               = packets;
            resolved            = packets;
            sent_count          = 0;
            expired_count       = 0;
            uncorrectable_count = 0;
            error_end_pending   = 1'b0;
            resets              = resets + 1;
            reset               = 1'b0;
        end
    end

    // UPSETS
    // One bit of one copy flipped at a time, never two within 40 cycles.
    integer target, bit_index, entry_index;
    reg [15:0] entry_flipped = 16'd0;

    always @(posedge clk)
        if (dut.reader.store_write)
            entry_flipped[dut.reader.write_pointer[3:0]] <= 1'b0;
    initial begin
        if (SCENARIO == 5) begin
            repeat (200) @(posedge clk);
            while (resolved < 110) begin
                repeat (40 + random_below(200)) @(posedge clk);
                #2;
                target = random_below(5);
                injected = injected + 1;
                reported = reported + 1;
                case (target)
                    0: begin
                        bit_index = random_below(176);
                        if (bit_index < 175)
                            dut.reader.control_register.copy_a[bit_index] = !dut.reader.control_register.copy_a[bit_index];
                        else
                            dut.reader.wanted_register.copy_b[0] = !dut.reader.wanted_register.copy_b[0];
                    end
                    1: begin
                        bit_index = random_below(31);
                        dut.fifo.control_register.copy_b[bit_index] = !dut.fifo.control_register.copy_b[bit_index];
                    end
                    2: begin
                        bit_index = random_below(44);
                        if (bit_index < 39)
                            dut.framer.control_register.copy_c[bit_index] = !dut.framer.control_register.copy_c[bit_index];
                        else
                            dut.framer.state_register.copy_b[bit_index - 39] = !dut.framer.state_register.copy_b[bit_index - 39];
                    end
                    // The head entry of the frame store is reported when the framer takes it
                    // and the difference has been seen for two cycles, so it is flipped only
                    // while the framer sends or drains a frame, at least three cycles before
                    // the next take. A store entry is not repaired until it is written again,
                    // so it takes one flip at most. A read register is rewritten in the next
                    // cycle and reported by nobody.
                    4: begin
                        bit_index = random_below(48);
                        entry_index = dut.reader.read_pointer[3:0];
                        if (dut.reader.stored_some && (dut.framer.in_send || dut.framer.in_drop) &&
                            !entry_flipped[entry_index]) begin
                            entry_flipped[entry_index] = 1'b1;
                            case (random_below(3))
                                0: dut.reader.store.copy_a.memory[entry_index][bit_index] = !dut.reader.store.copy_a.memory[entry_index][bit_index];
                                1: dut.reader.store.copy_b.memory[entry_index][bit_index] = !dut.reader.store.copy_b.memory[entry_index][bit_index];
                                default: dut.reader.store.copy_c.memory[entry_index][bit_index] = !dut.reader.store.copy_c.memory[entry_index][bit_index];
                            endcase
                        end else begin
                            reported = reported - 1;
                            dut.reader.store.copy_c.read_word[bit_index] = !dut.reader.store.copy_c.read_word[bit_index];
                        end
                    end
                    default: begin
                        bit_index = random_below(3);
                        if (bit_index < 2)
                            dut.list_flags.copy_a[bit_index] = !dut.list_flags.copy_a[bit_index];
                        else begin
                            bit_index = random_below(18);
                            dut.entry_register.copy_b[bit_index] = !dut.entry_register.copy_b[bit_index];
                        end
                    end
                endcase
            end
        end
    end

endmodule
