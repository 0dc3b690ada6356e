#include <algorithm>
#include <cstdio>

#include "rqm_model.h"

namespace rqm {

// IDEAL CARD
// Plays the stimulus through a card that forwards every good frame in
// arrival order, so that the checker must pass it.
bool write_ideal_logs(const Scenario &s, const std::string &dir, std::string &error) {
    const double go = 400000.0;
    auto open = [&](const std::string &name) {
        FILE *file = std::fopen((dir + "/" + name).c_str(), "w");
        if (!file)
            error = "cannot write " + dir + "/" + name;
        return file;
    };

    // Receive side
    struct Arrival { double start, end; const Frame *frame; };
    std::vector<Arrival> arrivals;
    for (int port = 0; port < 4; port++) {
        FILE *log = open("rx" + std::to_string(port) + ".log");
        if (!log)
            return false;
        double t = go;
        for (auto &frame : s.frames) {
            if (frame.port != port)
                continue;
            if (frame.segment != 1 || frame.after_throttle || frame.item == 2 || frame.cut_at >= 0) {
                error = "the ideal card plays one segment without throttle waits or cut frames";
                std::fclose(log);
                return false;
            }
            t = std::max(t, go + frame.offset_ns);
            if (frame.item == 1) {
                std::fprintf(log, "D %.0f\n", t * 1000.0);
                t += frame.stop_ns + frame.down_ns;
                std::fprintf(log, "U %.0f\n", t * 1000.0);
                continue;
            }
            double end = t + (8 + frame.bytes.size()) * 8.0;
            std::fprintf(log, "S %d %.0f %.0f\n", frame.id, t * 1000.0, end * 1000.0);
            arrivals.push_back({t, end, &frame});
            t = end + 96.0;
        }
        std::fprintf(log, "Z %.0f\n", t * 1000.0);
        std::fclose(log);
    }

    // Bunch clock
    FILE *bx = open("bx.log");
    if (!bx)
        return false;
    const int64_t anchor = 100;
    std::fprintf(bx, "G %lld %.0f\n", static_cast<long long>(anchor), go * 1000.0);
    double shift = 0.0;
    for (auto &op : s.bx) {
        double t = go + op.crossing * kCrossingNs + shift;
        int64_t crossing = anchor + op.crossing;
        if (op.op == 'A') {
            std::fprintf(bx, "A %lld %.0f\n", static_cast<long long>(crossing), t * 1000.0);
        } else if (op.op == 'C') {
            std::fprintf(bx, "C %lld %lld %.0f\n", static_cast<long long>(crossing), static_cast<long long>(op.value), t * 1000.0);
        } else if (op.op == 'S') {
            std::fprintf(bx, "S %lld %.0f %lld\n", static_cast<long long>(crossing), (t + kCrossingNs / 2) * 1000.0,
                         static_cast<long long>(op.value));
            shift += op.value;
            std::fprintf(bx, "R %lld %.0f\n", static_cast<long long>(crossing + 1),
                         (t + kCrossingNs + op.value) * 1000.0);
        }
    }
    std::fclose(bx);

    // Control log up to the go barrier, so that statuses can be judged
    FILE *control = open("ctl.log");
    if (!control)
        return false;
    std::fprintf(control, "T 0 0\nN 1000000 0\nB 300000000 00000047\n");
    std::fprintf(control, "R 300000000 0000 52514d31\nR 300100000 0012 00000040\nR 300200000 0014 00003fc0\n");
    std::fprintf(control, "R 300300000 0010 00003000\n");
    std::fprintf(control, "G 1 %.0f\n", go * 1000.0);
    std::fclose(control);
    std::map<int, uint8_t> status = ideal_status(s, dir);

    // Transmit side: first come, first served per output
    std::sort(arrivals.begin(), arrivals.end(), [](const Arrival &a, const Arrival &b) { return a.end < b.end; });
    double server[4] = {0, 0, 0, 0};
    int counts[4][8] = {};
    int transmitted[4] = {0, 0, 0, 0};
    FILE *tx[4];
    for (int port = 0; port < 4; port++)
        if (!(tx[port] = open("tx" + std::to_string(port) + ".log")))
            return false;
    double last = go;
    for (auto &arrival : arrivals) {
        const Frame &frame = *arrival.frame;
        counts[frame.port][frame.kind]++;
        if (frame.kind != kGood)
            continue;
        int out = frame.output;
        double start = std::max(server[out], arrival.end + 1000.0);
        std::vector<uint8_t> bytes = patch_status(frame.bytes, status[frame.id]);
        double end = start + (8 + bytes.size()) * 8.0;
        std::fprintf(tx[out], "B %.0f\n", start * 1000.0);
        for (int i = 0; i < 7; i++)
            std::fprintf(tx[out], "55 ");
        std::fprintf(tx[out], "d5 ");
        for (uint8_t b : bytes)
            std::fprintf(tx[out], "%02x ", b);
        std::fprintf(tx[out], "\nF %.0f %.0f %zu 0\n", end * 1000.0, start * 1000.0, bytes.size() + 8);
        server[out] = end + 96.0;
        transmitted[out]++;
        last = std::max(last, end);
    }
    for (int port = 0; port < 4; port++)
        std::fclose(tx[port]);

    control = std::fopen((dir + "/ctl.log").c_str(), "a");
    double q = last + s.drain_quiet_ns;
    std::fprintf(control, "Q %.0f\n", q * 1000.0);
    std::map<int, uint32_t> reads;
    int good_total = 0;
    for (int port = 0; port < 4; port++) {
        int base = kPortBase + 16 * port;
        reads[base + kRxGood] = counts[port][kGood] + counts[port][kParseError] + counts[port][kUnrouted] + counts[port][kPause];
        reads[base + kRxFcs] = counts[port][kBadFcs] + counts[port][kReceiveError];
        reads[base + kRxRunt] = counts[port][kRunt];
        reads[base + kRxOversize] = counts[port][kOversize];
        reads[base + kRxOverflow] = 0;
        reads[base + kRxParse] = counts[port][kParseError];
        reads[base + kRxUnrouted] = counts[port][kUnrouted];
        reads[base + kRxPause] = counts[port][kPause];
        reads[base + kQueued] = counts[port][kGood];
        reads[base + kTransmitted] = transmitted[port];
        int stops = 0;
        for (auto &frame : s.frames)
            stops += frame.port == port && frame.item == 1;
        reads[base + kLinkDown] = stops;
        good_total += counts[port][kGood];
    }
    int flagged[3] = {0, 0, 0};
    for (auto &entry : status) {
        bool good = false;
        for (auto &frame : s.frames)
            if (frame.id == entry.first && frame.item == 0)
                good = frame.kind == kGood && frame.output >= 0;
        if (!good)
            continue;
        flagged[0] += entry.second & 1;
        flagged[1] += (entry.second >> 2) & 1;
        flagged[2] += (entry.second >> 1) & 1;
    }
    (void)good_total;
    reads[kSyncMismatch] = flagged[0];
    reads[kSyncNotDone] = flagged[1];
    reads[kHoldover] = flagged[2];
    reads[kUsedCells] = 0x40;
    reads[kFreeCells] = 0x3FC0;
    reads[kStatus] = 0x47;
    double t = q;
    for (int r : s.final_reads) {
        t += 10000.0;
        std::fprintf(control, "R %.0f %04x %08x\n", t * 1000.0, r, reads.count(r) ? reads[r] : 0u);
    }
    std::fprintf(control, "END %.0f done\n", t * 1000.0);
    std::fclose(control);
    return true;
}

}  // namespace rqm
