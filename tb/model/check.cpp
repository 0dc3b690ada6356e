#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "rqm_model.h"

namespace rqm {

namespace {

// LOGS
struct SentFrame {
    int state = 0;             // 0 never sent, 1 sent whole, 2 cut by a clock stop, 3 skipped
    double start_ns = 0.0;
    double end_ns = 0.0;
};

struct OutFrame {
    int port = 0;
    double start_ns = 0.0;
    double end_ns = 0.0;
    bool error = false;
    std::vector<uint8_t> bytes;  // preamble and SFD included
};

struct Read {
    double time_ns;
    int address;
    uint32_t value;
};

struct Logs {
    std::map<int, SentFrame> sent;
    std::vector<OutFrame> out;
    std::vector<Read> reads;
    std::vector<std::pair<double, int>> control_writes;  // CONTROL values
    std::vector<std::pair<double, bool>> resets;       // time, asserted
    std::vector<double> oscillator_stops;
    struct Upset { double time_ns; int kind, port, bit, entry; };
    std::vector<Upset> upsets;
    std::vector<std::pair<double, int>> scrub_collisions;  // time, cell
    struct Forced { double time_ns; int kind, port, after_release; };
    std::vector<Forced> forced;                        // counter events forced by the testbench
    struct BankHit { double time_ns; int word; uint32_t total; };
    std::vector<BankHit> bank_hits;                    // reads held behind a visit of their word
    struct RateWindow { double end_ns; long long words, cycles, operations, slots; };
    std::vector<RateWindow> rates;
    std::vector<std::pair<double, int>> bubbles;       // time of each dequeue bubble behind an expiry
    std::vector<std::pair<double, int>> tick_enqueues; // time and lead of each tick met by an enqueue
    std::vector<std::pair<double, std::pair<int, uint32_t>>> writes;  // every register write
    std::vector<std::pair<double, int>> throttle;
    std::vector<std::pair<double, int>> probe;         // time, used cells above THROTTLE_ON
    struct PulseLog { double time_ns; int source, width_ps; };
    std::vector<PulseLog> pulses;                      // reset pulses shorter than a clock period
    struct DomainEdge { double time_ns; int domain, level; };
    std::vector<DomainEdge> domain_edges;              // sys_clk (0) and qm_clk (1) domain resets
    struct Undriven { double time_ns; int chip, value; uint32_t address; };
    std::vector<Undriven> undriven;                    // SRAM reads of an undriven bus, one line a chip
    struct Room { int min_free, low_cycles, blocked_cycles; };
    std::map<int, Room> room;                          // cell-list FIFO of each output
    std::vector<std::pair<int, double>> rx_stops[4];   // 'D' or 'U' events
    std::vector<double> go_times;
    double align_ns = -1.0;                            // go held until T met the scenario's alignment
    int64_t align_t = -1;
    double quiet_ns = -1.0;
    std::string end_reason;
    std::vector<std::string> problems;
    std::vector<std::string> notes;
    // bunch clock
    int64_t anchor = -1;
    struct BxEvent { char kind; int64_t crossing; double time_ns; int value; };
    std::vector<BxEvent> bx;
    bool rx_finished[4] = {false, false, false, false};
};

bool read_lines(const std::string &path, std::vector<std::string> &lines, Logs &logs) {
    std::ifstream file(path);
    if (!file) {
        logs.problems.push_back("missing log " + path);
        return false;
    }
    std::string line;
    while (std::getline(file, line))
        lines.push_back(line);
    return true;
}

void parse_logs(const std::string &dir, Logs &logs) {
    for (int port = 0; port < 4; port++) {
        std::vector<std::string> lines;
        read_lines(dir + "/rx" + std::to_string(port) + ".log", lines, logs);
        for (auto &line : lines) {
            std::istringstream in(line);
            char kind;
            if (!(in >> kind))
                continue;
            if (kind == 'S' || kind == 'C') {
                int id;
                double start, end;
                in >> id >> start >> end;
                SentFrame &frame = logs.sent[id];
                frame.state = kind == 'S' ? 1 : 2;
                frame.start_ns = start / 1000.0;
                frame.end_ns = end / 1000.0;
            } else if (kind == 'K') {
                int id;
                in >> id;
                logs.sent[id].state = 3;
            } else if (kind == 'D' || kind == 'U') {
                double t;
                in >> t;
                logs.rx_stops[port].push_back({kind, t / 1000.0});
            } else if (kind == 'Z') {
                logs.rx_finished[port] = true;
            } else if (kind == 'W') {
                continue;
            } else if (kind == 'E') {
                logs.problems.push_back("rx" + std::to_string(port) + ": " + line);
            } else {
                logs.problems.push_back("rx" + std::to_string(port) + ": unparsed line '" + line + "'");
            }
        }
    }

    for (int port = 0; port < 4; port++) {
        std::string path = dir + "/tx" + std::to_string(port) + ".log";
        std::ifstream file(path);
        if (!file) {
            logs.problems.push_back("missing log " + path);
            continue;
        }
        std::string token;
        OutFrame frame;
        bool open = false;
        while (file >> token) {
            if (token == "B") {
                double t;
                file >> t;
                frame = OutFrame();
                frame.port = port;
                frame.start_ns = t / 1000.0;
                open = true;
            } else if (token == "F") {
                double end, start;
                int count, error;
                file >> end >> start >> count >> error;
                frame.end_ns = end / 1000.0;
                frame.error = error != 0;
                if (!open || count != static_cast<int>(frame.bytes.size()))
                    logs.problems.push_back("tx" + std::to_string(port) + ": frame record does not add up");
                logs.out.push_back(frame);
                open = false;
            } else if (token == "X") {
                double t;
                std::string name;
                file >> t >> name;
                logs.problems.push_back("unknown value on " + name + " at " + std::to_string(t / 1.0e6) + " us");
            } else if (token.size() == 2 && open && std::isxdigit(token[0]) && std::isxdigit(token[1])) {
                frame.bytes.push_back(static_cast<uint8_t>(std::stoul(token, nullptr, 16)));
            } else {
                logs.problems.push_back("tx" + std::to_string(port) + ": unparsed token '" + token + "'");
                break;
            }
        }
        if (open)
            logs.problems.push_back("tx" + std::to_string(port) + ": frame still open at the end of the run");
    }

    {
        std::vector<std::string> lines;
        read_lines(dir + "/bx.log", lines, logs);
        for (auto &line : lines) {
            std::istringstream in(line);
            char kind;
            if (!(in >> kind))
                continue;
            Logs::BxEvent event{kind, 0, 0.0, 0};
            double t = 0.0;
            if (kind == 'G') {
                in >> event.crossing >> t;
                logs.anchor = event.crossing;
            } else if (kind == 'A') {
                in >> event.crossing >> t;
            } else if (kind == 'C') {
                in >> event.crossing >> event.value >> t;
            } else if (kind == 'S') {
                in >> event.crossing >> t >> event.value;
            } else if (kind == 'R') {
                in >> event.crossing >> t;
            } else {
                logs.problems.push_back("bx: " + line);
                continue;
            }
            event.time_ns = t / 1000.0;
            logs.bx.push_back(event);
        }
    }

    std::vector<std::string> lines;
    read_lines(dir + "/ctl.log", lines, logs);
    for (auto &line : lines) {
        std::istringstream in(line);
        std::string kind;
        if (!(in >> kind))
            continue;
        double t = 0.0;
        if (kind == "T") {
            std::string level;
            in >> t >> level;
            logs.throttle.push_back({t / 1000.0, level == "1" ? 1 : level == "0" ? 0 : -1});
        } else if (kind == "P") {
            long long count = -1;
            std::string above;
            in >> t >> count >> above;
            if (count < 0 || (above != "0" && above != "1")) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            logs.probe.push_back({t / 1000.0, above == "1" ? 1 : 0});
        } else if (kind == "N") {
            int asserted;
            in >> t >> asserted;
            logs.resets.push_back({t / 1000.0, asserted != 0});
        } else if (kind == "O") {
            in >> t;
            logs.oscillator_stops.push_back(t / 1000.0);
        } else if (kind == "L") {
            Logs::PulseLog pulse{0.0, -1, -1};
            in >> t >> pulse.source >> pulse.width_ps;
            if (pulse.source < 0 || pulse.source > kPulseLockB || pulse.width_ps < 0) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            pulse.time_ns = t / 1000.0;
            logs.pulses.push_back(pulse);
        } else if (kind == "D") {
            Logs::DomainEdge edge{0.0, -1, -1};
            std::string level;
            in >> t >> edge.domain >> level;
            if ((edge.domain != 0 && edge.domain != 1) || (level != "0" && level != "1")) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            edge.time_ns = t / 1000.0;
            edge.level = level == "1";
            logs.domain_edges.push_back(edge);
        } else if (kind == "S") {
            Logs::Undriven read{0.0, -1, -1, 0};
            std::string address;
            in >> t >> read.chip >> read.value >> address;
            if (read.chip < 0 || read.chip > 2 || read.value < 0 || read.value > 1 || address.empty() ||
                address.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            read.time_ns = t / 1000.0;
            read.address = static_cast<uint32_t>(std::stoul(address, nullptr, 16));
            logs.undriven.push_back(read);
        } else if (kind == "ROOM") {
            int port = -1;
            Logs::Room room{-1, -1, -1};
            in >> port >> room.min_free >> room.low_cycles >> room.blocked_cycles;
            if (port < 0 || port > 3 || room.blocked_cycles < 0) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            logs.room[port] = room;
        } else if (kind == "U") {
            Logs::Upset upset{0.0, -1, -1, -1, -1};
            in >> t >> upset.kind >> upset.port >> upset.bit >> upset.entry;
            if (upset.entry < 0 || upset.kind < 0 || (upset.kind > kFlipCellLinkPop && upset.kind != kFlipVoter)) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            upset.time_ns = t / 1000.0;
            logs.upsets.push_back(upset);
        } else if (kind == "H") {
            int what = -1, lead = -1;
            in >> t >> what >> lead;
            if (what == 1)
                logs.bubbles.push_back({t / 1000.0, 0});
            else if (what == 2 && lead >= 0)
                logs.tick_enqueues.push_back({t / 1000.0, lead});
            else
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
        } else if (kind == "F") {
            Logs::Forced event{0.0, -1, -1, -1};
            in >> t >> event.kind >> event.port >> event.after_release;
            if (event.after_release < 0 || event.kind < 0 || event.kind > 3) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            event.time_ns = t / 1000.0;
            logs.forced.push_back(event);
        } else if (kind == "J") {
            int word = -1;
            std::string total;
            in >> t >> word >> total;
            if (word < 0 || total.empty() || total.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            logs.bank_hits.push_back({t / 1000.0, word, static_cast<uint32_t>(std::stoul(total, nullptr, 16))});
        } else if (kind == "V") {
            int cell = -1;
            in >> t >> cell;
            logs.scrub_collisions.push_back({t / 1000.0, cell});
        } else if (kind == "Y") {
            Logs::RateWindow window{0.0, -1, -1, -1, -1};
            in >> t >> window.words >> window.cycles >> window.operations >> window.slots;
            if (window.slots < 0) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            window.end_ns = t / 1000.0;
            logs.rates.push_back(window);
        } else if (kind == "R" || kind == "W") {
            std::string address, value;
            in >> t >> address >> value;
            bool known = value.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
            if (!known) {
                logs.problems.push_back("register " + address + " read as " + value);
                continue;
            }
            int a = static_cast<int>(std::stoul(address, nullptr, 16));
            uint32_t v = static_cast<uint32_t>(std::stoul(value, nullptr, 16));
            if (kind == "R")
                logs.reads.push_back({t / 1000.0, a, v});
            else
                logs.writes.push_back({t / 1000.0, {a, v}});
            if (kind == "W" && a == kControl)
                logs.control_writes.push_back({t / 1000.0, static_cast<int>(v)});
        } else if (kind == "G") {
            int level;
            in >> level >> t;
            logs.go_times.push_back(t / 1000.0);
        } else if (kind == "I") {
            long long value = -1;
            in >> t >> value;
            if (value < 0) {
                logs.problems.push_back("ctl: unparsed line '" + line + "'");
                continue;
            }
            logs.align_ns = t / 1000.0;
            logs.align_t = value;
        } else if (kind == "B") {
            continue;
        } else if (kind == "Q") {
            in >> t;
            logs.quiet_ns = t / 1000.0;
        } else if (kind == "END") {
            in >> t >> logs.end_reason;
        } else if (kind == "M") {
            long long writes = 0, reads = 0;
            in >> writes >> reads;
            logs.notes.push_back("SRAM words written " + std::to_string(writes) + ", read " + std::to_string(reads));
        } else if (kind == "U") {
            logs.notes.push_back("SRAM model: " + line);
        } else if (kind == "E" || kind == "X") {
            logs.problems.push_back("ctl: " + line);
        } else {
            logs.problems.push_back("ctl: unparsed line '" + line + "'");
        }
    }
}

// RESET FILTER
// A request on reset_n or a PLL lock output shorter than the reject width is
// never taken, one at least as long as the accept width always is, and one in
// between may go either way. The specification asserts every reset
// asynchronously and gives no filter (doc/interface.rst, Pins, and
// doc/pins_clocks_resets.rst, Resets), so both widths are zero and every pulse
// must reset the card. Indexed by pulse source: pin, PLL A lock, PLL B lock.
constexpr double kPulseRejectNs[3] = {0.0, 0.0, 0.0};
constexpr double kPulseAcceptNs[3] = {125.0, 125.0, 125.0};
constexpr const char *kPulseAcceptText = "reset filter (two oscillator periods at its slow limit)";
constexpr double kPulseWindowNs = 20000.0;   // a pulse's domain resets rise and fall within this

// SYNC VERDICT
// Possible outcomes of the card's sync check, as a set of status patterns.
// The history follows the timing note: two banks switched at each event
// counter reset, both cleared to untrusted entries after every loss of the
// bunch clock or reset, and trusted entries only once both counter resets
// have arrived and the clear has ended.
constexpr int kMatch = 1, kMismatch = 2, kNotDone = 4;
constexpr double kClearNs = 2048 * kCrossingNs;       // one write per bx_clk cycle
constexpr double kRelockNs = 16 * kCrossingNs + 500.0; // 16 crossings and the crossings to sys_clk

struct HistoryEntry {
    double time_ns;
    uint32_t event;
    uint32_t bunch;
    int bank;           // bank count at the time of the write; banks alternate by parity
    int trusted;        // 0 no, 1 yes, 2 either (written while the clear may still run)
};

struct SyncModel {
    std::vector<HistoryEntry> entries;
    struct Period { double start_ns, end_ns; };   // bunch clock absent
    std::vector<Period> absent;
    struct Reset { double time_ns; int bank; };   // event counter resets, by time of effect
    std::vector<Reset> event_resets;
    struct Loss { double time_ns, clear_end_ns; };   // loss or reset, and when its clear ends
    std::vector<Loss> losses;
    std::vector<double> synchronized_at;          // both resets seen and clear ended

    void build(const Logs &logs) {
        std::vector<Logs::BxEvent> events = logs.bx;
        std::stable_sort(events.begin(), events.end(),
                         [](const Logs::BxEvent &a, const Logs::BxEvent &b) { return a.crossing < b.crossing; });

        // Losses: every stop of the bunch clock, and every board reset, after
        // which the time base starts in holdover.
        for (auto &e : events)
            if (e.kind == 'R') {
                double stop = 0.0;
                for (auto &f : events)
                    if (f.kind == 'S' && f.crossing == e.crossing - 1)
                        stop = f.time_ns;
                absent.push_back({stop, e.time_ns});
                losses.push_back({stop, e.time_ns + kRelockNs + kClearNs});
            }
        for (size_t i = 0; i < logs.resets.size(); i++)
            if (!logs.resets[i].second) {
                double release = logs.resets[i].first;
                double start = i > 0 ? logs.resets[i - 1].first : 0.0;
                losses.push_back({start, release + kRelockNs + kClearNs});
            }
        std::sort(losses.begin(), losses.end(), [](const Loss &a, const Loss &b) { return a.time_ns < b.time_ns; });

        struct Pending { int64_t crossing; int code; double time_ns; };
        std::vector<Pending> pending;
        for (auto &e : events)
            if (e.kind == 'C')
                pending.push_back({e.crossing + 11, e.value, e.time_ns + 11 * kCrossingNs});

        int64_t bunch_zero = 0;
        uint32_t event_counter = 0;
        int bank = 0;
        size_t next = 0;
        // Walk the accepts and commands in crossing order
        bool bunch_seen = false, event_seen = false;
        double last_loss = -1.0;
        auto catch_up_losses = [&](double t) {
            for (auto &loss : losses)
                if (loss.time_ns <= t && loss.time_ns > last_loss) {
                    last_loss = loss.time_ns;
                    bunch_seen = event_seen = false;
                }
        };
        for (auto &e : events) {
            catch_up_losses(e.time_ns);
            while (next < pending.size() && pending[next].crossing <= e.crossing) {
                catch_up_losses(pending[next].time_ns);
                // A command with a parity or stop fault is counted and ignored
                if (pending[next].code & 0x300) {
                    next++;
                    continue;
                }
                if (pending[next].code & 1) {
                    bunch_zero = pending[next].crossing;
                    bunch_seen = true;
                }
                if (pending[next].code & 2) {
                    event_counter = 0;
                    bank++;
                    event_seen = true;
                    event_resets.push_back({pending[next].time_ns, bank});
                }
                if (bunch_seen && event_seen)
                    synchronized_at.push_back(pending[next].time_ns);
                next++;
            }
            if (e.kind == 'S') {
                event_counter = 0;
                bunch_zero = e.crossing + 1;
            } else if (e.kind == 'A') {
                uint32_t bunch = static_cast<uint32_t>(((e.crossing - bunch_zero) % kBunchesPerOrbit + kBunchesPerOrbit) % kBunchesPerOrbit);
                int trusted = 0;
                if (bunch_seen && event_seen) {
                    double clear_end = 0.0;
                    for (auto &loss : losses)
                        if (loss.time_ns <= e.time_ns)
                            clear_end = std::max(clear_end, loss.clear_end_ns);
                    trusted = e.time_ns > clear_end + 2000.0 ? 1 : e.time_ns > clear_end - 2000.0 ? 2 : 0;
                }
                entries.push_back({e.time_ns, event_counter & 0xFFFFFF, bunch, bank, trusted});
                event_counter++;
            }
        }
    }

    bool bunch_absent(double t, double window) const {
        for (auto &p : absent)
            if (t >= p.start_ns && t <= p.end_ns + window)
                return true;
        return false;
    }

    // Outcome for a check made at time t, with entries written by t - lag.
    // Trusted flags that are still open are tried both ways.
    int verdict_at(uint32_t event, uint32_t bunch, double t, double lag, int assume) const {
        for (auto &p : absent)
            if (t >= p.start_ns && t <= p.end_ns + kRelockNs)
                return kNotDone;
        double last_loss = -1.0, clear_end = 0.0;
        for (auto &loss : losses)
            if (loss.time_ns <= t) {
                last_loss = std::max(last_loss, loss.time_ns);
                clear_end = std::max(clear_end, loss.clear_end_ns);
            }
        bool synchronized = false;
        for (double at : synchronized_at)
            if (at <= t && at > last_loss)
                synchronized = true;
        if (!synchronized || t < clear_end)
            return kNotDone;

        int current_bank = 0;
        double bank_start = -1.0, previous_start = -1.0;
        for (auto &reset : event_resets)
            if (reset.time_ns <= t) {
                current_bank = reset.bank;
                previous_start = bank_start;
                bank_start = reset.time_ns;
            }
        int accepts_since_reset = 0;
        for (auto &entry : entries)
            if (entry.time_ns <= t - lag && entry.time_ns >= bank_start)
                accepts_since_reset++;

        // An event counter reset within 1,024 accepts of the one before, or of
        // the last loss, starts a short epoch, in which no match reads "not done".
        double epoch_start = std::max(previous_start, last_loss);
        int accepts_in_previous = 0;
        for (auto &entry : entries)
            if (entry.time_ns >= epoch_start && entry.time_ns < bank_start)
                accepts_in_previous++;
        bool short_epoch = bank_start >= 0.0 && epoch_start >= 0.0 && accepts_in_previous < kHistoryDepth;

        // Latest entry at the index in each used bank, since the last clear
        const HistoryEntry *found[2] = {nullptr, nullptr};
        bool used[2] = {true, accepts_since_reset < kHistoryDepth};
        for (auto &entry : entries) {
            if (entry.time_ns > t - lag)
                break;
            if ((entry.event & 0x3FF) != (event & 0x3FF) || entry.time_ns < last_loss)
                continue;
            if ((entry.bank & 1) == (current_bank & 1))
                found[0] = &entry;
            else
                found[1] = &entry;
        }
        bool untrusted = false;
        for (int b = 0; b < 2; b++) {
            if (!used[b])
                continue;
            const HistoryEntry *entry = found[b];
            int trusted = entry ? (entry->trusted == 2 ? assume : entry->trusted) : 0;
            if (entry && trusted && entry->event == event && entry->bunch == bunch)
                return kMatch;
            if (!trusted)
                untrusted = true;
        }
        if (short_epoch && accepts_since_reset < kHistoryDepth)
            return kNotDone;
        return untrusted ? kNotDone : kMismatch;
    }

    int verdict(uint32_t event, uint32_t bunch, double first_ns, double last_ns) const {
        int result = 0;
        for (int assume = 0; assume < 2; assume++)
            for (double t : {first_ns, last_ns})
                for (double lag : {0.0, 1000.0})
                    result |= verdict_at(event, bunch, t, lag, assume);
        return result;
    }
};

uint32_t clamp_life(const Scenario &s, const Frame &frame, bool &clamped) {
    uint32_t low = s.config.life_min[frame.klass & 1];
    uint32_t high = s.config.life_max[frame.klass & 1];
    clamped = frame.life < low || frame.life > high;
    return std::min(std::max(frame.life, low), high);
}

// Frames and how they may leave
struct Expected {
    const Frame *frame = nullptr;
    int allowed_sync = kMatch;     // set of sync outcomes
    bool holdover_known = true;
    bool holdover = false;
    bool clamped = false;
    uint32_t life = 0;
    double deadline_ns = 0.0;      // from the first byte at the pin
    bool must_deliver = false;
    bool must_expire = false;
    bool delivered = false;
    bool counted = false;          // sent whole in the last segment
    int disabled = 0;              // ingress off at the start word: 0 no, 1 yes, 2 either
};

struct BlockWindow {
    double start_ns, end_ns;
};

// Windows in which an output cannot send. The late set ends each window as
// late as it can end, for frames that must be delivered; the early set ends
// them as early as they can, for frames that must expire.
std::vector<BlockWindow> block_windows(const Scenario &s, const Logs &logs, int output,
                                       const std::map<int, const Frame *> &by_id, bool late) {
    std::vector<BlockWindow> windows;
    // PAUSE frames received on the same port; a later one replaces the pause time
    std::vector<std::pair<double, double>> pauses;
    for (auto &entry : logs.sent) {
        auto it = by_id.find(entry.first);
        if (it == by_id.end() || entry.second.state != 1)
            continue;
        const Frame *frame = it->second;
        if (frame->kind == kPause && !frame->bad_fcs && frame->port == output)
            pauses.push_back({entry.second.end_ns, frame->pause_quanta * 512.0});
    }
    std::sort(pauses.begin(), pauses.end());
    for (size_t i = 0; i < pauses.size(); i++) {
        double slack = late ? 1000.0 : 0.0;
        double end = pauses[i].first + pauses[i].second + slack;
        if (i + 1 < pauses.size())
            end = std::min(end, pauses[i + 1].first + slack);
        windows.push_back({pauses[i].first, end});
    }
    // Egress disabled through CONTROL
    double disabled_since = -1.0;
    uint32_t control = s.config.control;
    if (!((control >> (4 + output)) & 1))
        disabled_since = 0.0;
    for (auto &write : logs.control_writes) {
        bool enabled = (write.second >> (4 + output)) & 1;
        if (!enabled && disabled_since < 0.0)
            disabled_since = write.first;
        if (enabled && disabled_since >= 0.0) {
            windows.push_back({disabled_since, write.first + (late ? 12000.0 : -1000.0)});
            disabled_since = -1.0;
        }
    }
    if (disabled_since >= 0.0)
        windows.push_back({disabled_since, 1.0e15});
    for (size_t i = 0; i < logs.resets.size(); i++)
        if (logs.resets[i].second)
            windows.push_back({logs.resets[i].first, i + 1 < logs.resets.size() ? logs.resets[i + 1].first : 1.0e15});
    std::sort(windows.begin(), windows.end(), [](const BlockWindow &a, const BlockWindow &b) { return a.start_ns < b.start_ns; });
    return windows;
}

double push_past(double t, double duration, const std::vector<BlockWindow> &windows) {
    bool moved = true;
    while (moved) {
        moved = false;
        for (auto &w : windows)
            if (t < w.end_ns && t + duration > w.start_ns) {
                t = w.end_ns;
                moved = true;
            }
    }
    return t;
}

// LINE RATE
// A frame is ready at its output kForwardNs after its last byte at the input
// pin, through the receive path, the enqueue, the dequeue and the cell list
// to the descriptor read, and then one SRAM read per word at the guaranteed
// one word in eight sys_clk cycles, for the descriptor and the words up to the
// 128 that a long frame needs before it starts (doc/egress.rst). Each gap
// may exceed the 12-byte inter-frame gap by one 12-byte word of the transmit
// path.
constexpr double kForwardNs = 2000.0;
constexpr double kReadNs = 64.0;
constexpr int kStartWords = 128;
constexpr double kWordNs = 96.0;

double ready_after_ns(const Frame &frame) {
    int words = static_cast<int>((frame.bytes.size() - 4 + 11) / 12);
    return kForwardNs + (1 + std::min(words, kStartWords)) * kReadNs;
}

// Transmit byte time with the oscillator error of the case
double byte_ns(const Scenario &s) {
    for (auto &arg : s.plusargs)
        if (arg.rfind("+osc_ppm=", 0) == 0)
            return 8.0 / (1.0 + std::stod(arg.substr(9)) * 1.0e-6);
    return 8.0;
}

// THROTTLE MARGIN
// doc/timing.rst (Threshold): after the throttle, 30 cells of minimum frames
// in the response and transmission, 1,536 in the derandomizers and 96 in
// flight may still arrive, and 140 prefetched cells may sit with other ports.
constexpr int64_t kThrottleArrivalCells = 30 + 1536 + 96;
constexpr int64_t kPrefetchedCells = 140;

std::string describe(const Frame &frame) {
    char text[128];
    std::snprintf(text, sizeof text, "frame %d (port %d, %s, %zu bytes, class %d)", frame.id, frame.port,
                  kind_name(frame.kind), frame.bytes.size(), frame.klass);
    return text;
}

}  // namespace

std::map<int, uint8_t> ideal_status(const Scenario &s, const std::string &dir) {
    Logs logs;
    parse_logs(dir, logs);
    SyncModel sync;
    sync.build(logs);
    std::map<int, uint8_t> status;
    for (auto &frame : s.frames) {
        if (frame.item != 0 || !logs.sent.count(frame.id))
            continue;
        const SentFrame &at = logs.sent[frame.id];
        bool clamped;
        clamp_life(s, frame, clamped);
        int allowed = sync.verdict(frame.event, frame.bunch, at.start_ns + 100.0, at.end_ns + 5000.0);
        uint8_t value = clamped ? (1 << kClampBit) : 0;
        if (!(allowed & kMatch))
            value |= (allowed & kMismatch) ? (1 << kSyncMismatchBit) : (1 << kSyncNotDoneBit);
        if (sync.bunch_absent(at.start_ns + 100.0, 0.0))
            value |= 1 << kHoldoverBit;
        status[frame.id] = value;
    }
    return status;
}

CheckResult check_run(const Scenario &original, const std::string &dir) {
    CheckResult result;
    auto fail = [&](const std::string &text) { result.failures.push_back(text); };
    Logs logs;
    parse_logs(dir, logs);
    for (auto &problem : logs.problems)
        fail(problem);
    if (logs.end_reason != "done")
        fail("run did not finish: " + (logs.end_reason.empty() ? std::string("no END line") : logs.end_reason));
    for (int port = 0; port < 4; port++)
        if (!logs.rx_finished[port])
            fail("rx" + std::to_string(port) + " did not reach the end of its stimulus");
    result.notes.insert(result.notes.end(), logs.notes.begin(), logs.notes.end());

    // RESET PULSES
    // A pulse resets the sys_clk and qm_clk domains together or not at all.
    // One that is taken counts as a board reset from the pulse to the release
    // of the later domain. One that is not joins the segments on its two
    // sides, so the frames and counts run on across it.
    Scenario s = original;
    std::vector<bool> pulse_taken;
    if (logs.pulses.size() != original.pulses.size())
        fail(std::to_string(logs.pulses.size()) + " reset pulses in the log, " +
             std::to_string(original.pulses.size()) + " in the scenario");
    for (size_t i = 0; i < logs.pulses.size() && i < original.pulses.size(); i++) {
        const Logs::PulseLog &pulse = logs.pulses[i];
        static const char *sources[] = {"reset_n", "the PLL A lock", "the PLL B lock"};
        double rise[2] = {-1.0, -1.0}, release[2] = {-1.0, -1.0};
        for (auto &edge : logs.domain_edges) {
            if (edge.time_ns < pulse.time_ns || edge.time_ns > pulse.time_ns + kPulseWindowNs)
                continue;
            if (edge.level && rise[edge.domain] < 0.0)
                rise[edge.domain] = edge.time_ns;
            if (!edge.level && rise[edge.domain] >= 0.0)
                release[edge.domain] = edge.time_ns;
        }
        char text[240];
        double width_ns = pulse.width_ps / 1000.0;
        bool sys = rise[0] >= 0.0, qm = rise[1] >= 0.0;
        if (sys != qm) {
            std::snprintf(text, sizeof text, "partial reset: a %.3f ns pulse on %s at %.3f us reset only the %s domain",
                          width_ns, sources[pulse.source], pulse.time_ns / 1000.0, sys ? "sys_clk" : "qm_clk");
            fail(text);
        }
        bool taken = sys || qm;
        if (taken && (release[0] < rise[0] || release[1] < rise[1])) {
            std::snprintf(text, sizeof text, "a domain reset by the pulse at %.3f us was not released within %.0f us",
                          pulse.time_ns / 1000.0, kPulseWindowNs / 1000.0);
            fail(text);
        }
        if (taken && width_ns < kPulseRejectNs[pulse.source]) {
            std::snprintf(text, sizeof text, "a %.3f ns pulse on %s reset the card, below the filter's reject width of %.1f ns",
                          width_ns, sources[pulse.source], kPulseRejectNs[pulse.source]);
            fail(text);
        }
        if (!taken && width_ns >= kPulseAcceptNs[pulse.source]) {
            std::snprintf(text, sizeof text, "a %.3f ns pulse on %s at %.3f us reset neither domain, and the %s must reset "
                          "the card from a pulse of %.1f ns", width_ns, sources[pulse.source], pulse.time_ns / 1000.0,
                          kPulseAcceptText, kPulseAcceptNs[pulse.source]);
            fail(text);
        }
        std::snprintf(text, sizeof text, "%.3f ns pulse on %s at %.3f us: %s", width_ns, sources[pulse.source],
                      pulse.time_ns / 1000.0,
                      !taken ? "no domain reset" : sys && qm ? "both domains reset" : "one domain reset");
        result.notes.push_back(text);
        pulse_taken.push_back(taken);
        if (taken) {
            double end = std::max(release[0], release[1]);
            if (end < pulse.time_ns)
                end = pulse.time_ns + kPulseWindowNs;
            logs.resets.push_back({pulse.time_ns, true});
            logs.resets.push_back({end, false});
        }
    }
    {
        // Windows in time order; the power-up release comes without a start
        std::vector<std::pair<double, double>> windows;
        double start = -1.0;
        for (auto &reset : logs.resets) {
            if (reset.second) {
                start = reset.first;
            } else {
                windows.push_back({start, reset.first});
                start = -1.0;
            }
        }
        if (start >= 0.0)
            windows.push_back({start, 1.0e15});
        std::sort(windows.begin(), windows.end());
        logs.resets.clear();
        for (auto &window : windows) {
            if (window.first >= 0.0)
                logs.resets.push_back({window.first, true});
            if (window.second < 1.0e15)
                logs.resets.push_back({window.second, false});
        }
    }
    std::vector<int> effective(original.segments + 2, 1);
    for (int segment = 2; segment <= original.segments; segment++) {
        bool joined = false;
        for (size_t i = 0; i < original.pulses.size() && i < pulse_taken.size(); i++)
            if (original.pulses[i].segment == segment - 1 && !pulse_taken[i])
                joined = true;
        effective[segment] = effective[segment - 1] + (joined ? 0 : 1);
    }
    for (auto &frame : s.frames)
        frame.segment = effective[frame.segment];
    for (auto &flip : s.flips)
        flip.segment = effective[flip.segment];
    s.segments = effective[original.segments];
    // Configuration and baseline reads of the last segment come before its first go
    double last_go = 0.0;
    for (int segment = original.segments; segment >= 1; segment--)
        if (effective[segment] == s.segments && segment - 1 < static_cast<int>(logs.go_times.size()))
            last_go = logs.go_times[segment - 1];

    // UNDRIVEN SRAM READS
    // The three chips log the same read, which must count as one
    // uncorrectable word and spoil exactly its frame.
    struct UndrivenRead { double time_ns; int value; uint32_t address; int chips; };
    std::vector<UndrivenRead> undriven_reads;
    for (auto &line : logs.undriven) {
        bool joined = false;
        for (auto &read : undriven_reads)
            if (read.address == line.address && read.value == line.value && std::fabs(read.time_ns - line.time_ns) < 50.0) {
                read.chips |= 1 << line.chip;
                joined = true;
            }
        if (!joined)
            undriven_reads.push_back({line.time_ns, line.value, line.address, 1 << line.chip});
    }
    for (auto &read : undriven_reads) {
        char text[160];
        std::snprintf(text, sizeof text, "undriven read of word %05x (all %d) at %.3f us", read.address, read.value,
                      read.time_ns / 1000.0);
        if (read.chips != 7)
            fail(std::string(text) + " was not seen by all three chips");
        result.notes.push_back(text);
    }

    std::map<int, const Frame *> by_id;
    for (auto &frame : s.frames)
        if (frame.item == 0)
            by_id[frame.id] = &frame;

    SyncModel sync;
    sync.build(logs);

    // Reset windows: from assertion to release plus the time to rebuild
    std::vector<BlockWindow> reset_windows;
    for (size_t i = 0; i < logs.resets.size(); i++) {
        if (logs.resets[i].second) {
            double release = i + 1 < logs.resets.size() ? logs.resets[i + 1].first : 1.0e15;
            reset_windows.push_back({logs.resets[i].first, release});
        }
    }
    int last_segment = s.segments;
    // A stopped oscillator stops the transmit clocks too, so a frame that it
    // cuts is closed only when the clock returns.
    auto in_reset_edge = [&](double t) {
        for (auto &w : reset_windows) {
            bool oscillator = false;
            for (double stop : logs.oscillator_stops)
                oscillator |= std::fabs(stop - w.start_ns) < 1.0;
            double end = oscillator ? w.end_ns + 2000.0 : w.start_ns + 2000.0;
            if (t >= w.start_ns - 100.0 && t <= end)
                return true;
        }
        return false;
    };

    // EXPECTED OUTCOME OF EVERY FRAME
    std::map<int, Expected> expected;
    std::vector<int> unsent;
    int link_up_edge[4] = {0, 0, 0, 0};
    // Frames of an earlier segment still arriving after the last board reset
    // meet a card without routes or cells and may be counted in any way.
    int late_old[4] = {0, 0, 0, 0};
    double last_release = 0.0;
    for (auto &reset : logs.resets)
        if (!reset.second)
            last_release = reset.first;
    for (auto &frame : s.frames) {
        if (frame.item != 0)
            continue;
        Expected &e = expected[frame.id];
        e.frame = &frame;
        auto sent = logs.sent.find(frame.id);
        if (sent == logs.sent.end() || sent->second.state == 0) {
            unsent.push_back(frame.id);
            continue;
        }
        const SentFrame &at = sent->second;
        e.counted = at.state == 1 && frame.segment == last_segment;
        if (frame.segment < last_segment && at.state != 3 && at.end_ns > last_release && last_release > 2000.0)
            late_old[frame.port]++;
        // A frame that starts within 1 us of link up may meet the port still
        // in reset, which takes no transfer; it may be lost without a count.
        for (auto &event : logs.rx_stops[frame.port])
            if (event.first == 'U' && at.start_ns >= event.second && at.start_ns < event.second + 1000.0 && e.counted) {
                e.counted = false;
                link_up_edge[frame.port]++;
            }
        e.life = clamp_life(s, frame, e.clamped);
        e.deadline_ns = at.start_ns + e.life * kCrossingNs;
        double first = at.start_ns + 100.0;
        double last = at.end_ns + 5000.0;
        e.allowed_sync = sync.verdict(frame.event, frame.bunch, first, last);
        bool absent_first = sync.bunch_absent(first, s.holdover_window_ns);
        bool absent_last = sync.bunch_absent(last, s.holdover_window_ns);
        bool absent_strict_first = sync.bunch_absent(first, 0.0);
        bool absent_strict_last = sync.bunch_absent(last, 0.0);
        e.holdover_known = absent_first == absent_last && absent_strict_first == absent_first &&
                           absent_strict_last == absent_last;
        e.holdover = absent_first;

        // The enable is sampled with the start word, which leaves the receive
        // FIFO within the arrival allowance of the first byte. A destination
        // loads a new CONTROL within 16 of its cycles after the write.
        auto enabled_at = [&](double t) {
            int control = static_cast<int>(s.config.control);
            for (auto &write : logs.control_writes)
                if (write.first + 200.0 <= t)
                    control = write.second;
            return (control >> frame.port) & 1;
        };
        double sample_end = at.start_ns + s.arrival_allowance_ns + 200.0;
        int first_state = enabled_at(at.start_ns), last_state = enabled_at(sample_end);
        bool changed = first_state != last_state;
        for (auto &write : logs.control_writes)
            if (write.first + 200.0 > at.start_ns && write.first + 200.0 <= sample_end &&
                ((write.second >> frame.port) & 1) != first_state)
                changed = true;
        e.disabled = changed ? 2 : first_state ? 0 : 1;
    }

    if (!unsent.empty()) {
        std::string list;
        for (size_t i = 0; i < unsent.size() && i < 8; i++)
            list += " " + std::to_string(unsent[i]);
        fail(std::to_string(unsent.size()) + " frames of the stimulus were never sent by the testbench:" + list +
             (unsent.size() > 8 ? " ..." : ""));
    }

    // DELIVERY BOUNDS
    // A work-conserving output finishes a frame by the end of the busy period
    // that holds its arrival, counted with every blocking window.
    int must_expire_count = 0;
    int must_deliver_count = 0;
    for (int output = 0; output < 4; output++) {
        std::vector<BlockWindow> windows = block_windows(s, logs, output, by_id, true);
        std::vector<BlockWindow> early_windows = block_windows(s, logs, output, by_id, false);
        std::vector<Expected *> queue;
        for (auto &entry : expected) {
            Expected &e = entry.second;
            if (!e.frame || e.frame->kind != kGood || e.frame->output != output || e.disabled == 1)
                continue;
            auto sent = logs.sent.find(e.frame->id);
            if (sent == logs.sent.end() || sent->second.state != 1)
                continue;
            queue.push_back(&e);
        }
        std::sort(queue.begin(), queue.end(), [&](Expected *a, Expected *b) {
            return logs.sent[a->frame->id].end_ns < logs.sent[b->frame->id].end_ns;
        });
        std::vector<double> finish(queue.size());
        double server = 0.0;
        for (size_t i = 0; i < queue.size(); i++) {
            const SentFrame &at = logs.sent[queue[i]->frame->id];
            double duration = (queue[i]->frame->bytes.size() + 20) * 8.0 * 1.01 + 200.0;
            double start = push_past(std::max(server, at.end_ns + 3000.0), duration, windows);
            server = start + duration;
            finish[i] = server;
        }
        // Busy-period end for each frame
        std::vector<double> busy_end(queue.size());
        for (size_t i = queue.size(); i-- > 0;) {
            busy_end[i] = finish[i];
            if (i + 1 < queue.size()) {
                const SentFrame &next = logs.sent[queue[i + 1]->frame->id];
                if (next.end_ns + 3000.0 <= finish[i] + 1.0)
                    busy_end[i] = busy_end[i + 1];
            }
        }
        for (size_t i = 0; i < queue.size(); i++) {
            Expected &e = *queue[i];
            const SentFrame &at = logs.sent[e.frame->id];
            double hold = 0.0;
            for (auto &p : sync.absent)
                if (p.start_ns < e.deadline_ns)
                    hold += 0.0005 * (p.end_ns - p.start_ns) + 200.0;
            bool in_last = e.frame->segment == last_segment && e.disabled == 0;
            e.must_deliver = in_last && s.exact_delivery && busy_end[i] + 5000.0 < e.deadline_ns - hold;
            double duration = (e.frame->bytes.size() + 20) * 8.0;
            double alone = push_past(at.end_ns + 500.0, duration, early_windows) + duration;
            e.must_expire = in_last && alone > e.deadline_ns + s.arrival_allowance_ns + 2000.0;
            must_deliver_count += e.must_deliver;
            must_expire_count += e.must_expire;
        }
    }

    // FRAMES OUT
    std::set<int> seen;
    std::map<int, const OutFrame *> out_of;
    int delivered[4] = {0, 0, 0, 0};
    int flagged[3] = {0, 0, 0};   // mismatch, not done, holdover
    int sync_unchecked = 0;
    std::map<int, std::vector<std::pair<double, int>>> voq_order;
    for (auto &out : logs.out) {
        std::string where = "tx" + std::to_string(out.port) + " frame ending at " + std::to_string(out.end_ns / 1000.0) + " us";
        bool at_reset = in_reset_edge(out.end_ns) || in_reset_edge(out.start_ns);
        if (out.bytes.size() < 8 || !std::all_of(out.bytes.begin(), out.bytes.begin() + 7, [](uint8_t b) { return b == 0x55; }) ||
            out.bytes[7] != 0xD5) {
            if (!at_reset)
                fail(where + ": bad preamble or SFD");
            continue;
        }
        std::vector<uint8_t> bytes(out.bytes.begin() + 8, out.bytes.end());
        if (out.error || !fcs_ok(bytes) || bytes.size() < 64) {
            if (!at_reset)
                fail(where + ": " + (out.error ? "TX_ER asserted" : bytes.size() < 64 ? "shorter than 64 bytes" : "bad FCS"));
            continue;
        }
        for (auto &w : reset_windows)
            if (out.start_ns > w.start_ns + 2000.0 && out.start_ns < w.end_ns)
                fail(where + ": sent while the card was in reset");
        uint32_t id = frame_id(bytes);
        auto it = expected.find(static_cast<int>(id));
        if (it == expected.end()) {
            fail(where + ": unknown frame id " + std::to_string(id));
            continue;
        }
        Expected &e = it->second;
        const Frame &frame = *e.frame;
        const SentFrame &at = logs.sent[frame.id];
        if (seen.count(frame.id)) {
            fail(where + ": " + describe(frame) + " sent twice");
            continue;
        }
        seen.insert(frame.id);
        out_of[frame.id] = &out;
        e.delivered = true;
        if (frame.segment == last_segment)
            delivered[out.port]++;
        if (at.state != 1)
            fail(where + ": " + describe(frame) + " was cut at the input and must not leave");
        if (frame.kind != kGood)
            fail(where + ": " + describe(frame) + " must be dropped");
        if (e.disabled == 1)
            fail(where + ": " + describe(frame) + " arrived while its ingress was disabled");
        if (frame.output != out.port)
            fail(where + ": " + describe(frame) + " belongs on output " + std::to_string(frame.output));
        for (auto &w : reset_windows)
            if (at.end_ns < w.start_ns && out.end_ns > w.start_ns + 2000.0)
                fail(where + ": " + describe(frame) + " received before a reset and sent after it");

        // Content with the observed status, which must be one that is allowed
        uint8_t status = status_byte(bytes);
        std::vector<uint8_t> want = patch_status(frame.bytes, status);
        if (want != bytes) {
            size_t first = 0;
            while (first < want.size() && first < bytes.size() && want[first] == bytes[first])
                first++;
            char text[160];
            std::snprintf(text, sizeof text, ": %s differs from its expected content at byte %zu (%zu bytes, %zu expected)",
                          describe(frame).c_str(), first, bytes.size(), want.size());
            fail(where + text);
        }
        if (!ipv4_checksum_ok(bytes))
            fail(where + ": " + describe(frame) + " IPv4 header checksum wrong");
        if (!udp_checksum_ok(bytes))
            fail(where + ": " + describe(frame) + " UDP checksum wrong");

        int sync_outcome = (status & (1 << kSyncMismatchBit)) ? kMismatch : (status & (1 << kSyncNotDoneBit)) ? kNotDone : kMatch;
        if ((status & 0x05) == 0x05)
            fail(where + ": " + describe(frame) + " flagged both mismatch and not done");
        if (!(e.allowed_sync & sync_outcome)) {
            char text[200];
            std::snprintf(text, sizeof text, ": %s status %02x, sync outcome %s not allowed (allowed mask %d, event %u bunch %u)",
                          describe(frame).c_str(), status,
                          sync_outcome == kMatch ? "match" : sync_outcome == kMismatch ? "mismatch" : "not done",
                          e.allowed_sync, frame.event, frame.bunch);
            fail(where + text);
        }
        if (e.allowed_sync != kMatch && e.allowed_sync != kMismatch && e.allowed_sync != kNotDone)
            sync_unchecked++;
        bool holdover = status & (1 << kHoldoverBit);
        if (e.holdover_known && holdover != e.holdover)
            fail(where + ": " + describe(frame) + (holdover ? " flagged holdover" : " not flagged holdover"));
        bool clamped = status & (1 << kClampBit);
        if (clamped != e.clamped)
            fail(where + ": " + describe(frame) + (clamped ? " flagged clamped" : " not flagged clamped"));
        if (status & 0xF0)
            fail(where + ": " + describe(frame) + " has undefined status bits set");
        if (frame.segment == last_segment) {
            flagged[0] += (status >> kSyncMismatchBit) & 1;
            flagged[1] += (status >> kSyncNotDoneBit) & 1;
            flagged[2] += holdover;
        }

        // Deadline: the last byte must leave by the deadline
        double limit = e.deadline_ns + s.arrival_allowance_ns;
        if (out.end_ns > limit) {
            char text[160];
            std::snprintf(text, sizeof text, ": %s left %.3f us after its deadline", describe(frame).c_str(),
                          (out.end_ns - e.deadline_ns) / 1000.0);
            fail(where + text);
        }
        int voq = (frame.port << 3) | (frame.output << 1) | (frame.klass & 1);
        voq_order[voq].push_back({at.start_ns, frame.id});
    }

    // ORDER PER VOQ
    for (auto &entry : voq_order) {
        auto &list = entry.second;
        for (size_t i = 1; i < list.size(); i++)
            if (list[i].first < list[i - 1].first) {
                char text[128];
                std::snprintf(text, sizeof text, "VOQ %d: frame %d left after frame %d although it arrived first",
                              entry.first, list[i].second, list[i - 1].second);
                fail(text);
            }
    }

    // MISSING FRAMES
    std::vector<Expected *> missing;
    int counted_good = 0;
    int expected_kind[4][8] = {};
    int rx_cut[4] = {0, 0, 0, 0};
    for (auto &entry : expected) {
        Expected &e = entry.second;
        if (!e.frame)
            continue;
        const SentFrame &at = logs.sent[e.frame->id];
        if (e.frame->segment == last_segment && at.state == 2)
            rx_cut[e.frame->port]++;
        if (!e.counted)
            continue;
        expected_kind[e.frame->port][e.frame->kind]++;
        if (e.frame->kind == kGood)
            counted_good++;
        if (e.must_deliver && !e.delivered)
            missing.push_back(&e);
    }
    // A frame spoiled by an undriven read is discarded, so each such read
    // excuses one missing frame that was in the buffer at the time of the read.
    std::sort(missing.begin(), missing.end(), [&](Expected *a, Expected *b) {
        return logs.sent[a->frame->id].start_ns < logs.sent[b->frame->id].start_ns;
    });
    int undriven_after_reset = 0;
    for (auto &read : undriven_reads) {
        if (read.time_ns < last_release)
            continue;
        undriven_after_reset++;
        for (auto &e : missing)
            if (e && logs.sent[e->frame->id].end_ns < read.time_ns &&
                read.time_ns < e->deadline_ns + s.arrival_allowance_ns) {
                result.notes.push_back(describe(*e->frame) + " missing after the undriven read at " +
                                       std::to_string(read.time_ns / 1000.0) + " us");
                e = nullptr;
                break;
            }
    }
    for (auto &e : missing)
        if (e)
            fail(describe(*e->frame) + " was never sent although its deadline allowed it");

    // REGISTERS
    std::map<int, uint32_t> final_value;
    std::map<int, uint32_t> baseline;
    for (auto &read : logs.reads) {
        if (logs.quiet_ns >= 0.0 && read.time_ns >= logs.quiet_ns)
            final_value[read.address] = read.value;
        else if (read.time_ns <= last_go)
            baseline[read.address] = read.value;
        if (read.address == kId && read.value != 0x52514D31u) {
            char text[64];
            std::snprintf(text, sizeof text, "ID read as %08x", read.value);
            fail(text);
        }
    }
    // Register read-back: configuration as written, SCRATCH as reset or as written
    std::set<uint32_t> scratch_values = {0};
    {
        std::vector<std::string> lines;
        Logs ignored;
        read_lines(dir + "/ctl.log", lines, ignored);
        for (auto &line : lines) {
            std::istringstream in(line);
            std::string kind, address, data;
            double t;
            if (in >> kind >> t >> address >> data && kind == "W" && address == "0003")
                scratch_values.insert(static_cast<uint32_t>(std::stoul(data, nullptr, 16)));
        }
    }
    for (auto &read : logs.reads)
        if (read.address == kScratch && !scratch_values.count(read.value)) {
            char text[80];
            std::snprintf(text, sizeof text, "SCRATCH read as %08x, never written", read.value);
            fail(text);
        }
    const std::pair<int, uint32_t> written[] = {
        {kClass0LifeMin, s.config.life_min[0]}, {kClass0LifeMax, s.config.life_max[0]},
        {kClass1LifeMin, s.config.life_min[1]}, {kClass1LifeMax, s.config.life_max[1]}};
    for (auto &entry : written)
        if (baseline.count(entry.first) && baseline[entry.first] != entry.second) {
            char text[96];
            std::snprintf(text, sizeof text, "register %04x reads %u after configuration, %u expected", entry.first,
                          baseline[entry.first], entry.second);
            fail(text);
        }
    if (s.config.throttle_on >= 0 && baseline.count(kThrottleOn) && baseline[kThrottleOn] != s.config.throttle_on)
        fail("THROTTLE_ON does not read back as written");

    auto value = [&](int address, bool &ok) -> int64_t {
        auto it = final_value.find(address);
        if (it == final_value.end()) {
            char text[64];
            std::snprintf(text, sizeof text, "register %04x was not read at the end", address);
            fail(text);
            ok = false;
            return 0;
        }
        return it->second;
    };
    auto compare = [&](const std::string &name, int64_t got, int64_t want) {
        if (got != want)
            fail(name + " is " + std::to_string(got) + ", expected " + std::to_string(want));
    };

    // Frames of the last segment that reach the counters
    int good_enabled[4] = {0, 0, 0, 0}, disabled_sure[4] = {0, 0, 0, 0}, disabled_open[4] = {0, 0, 0, 0};
    int64_t sync_low[3] = {0, 0, 0}, sync_high[3] = {0, 0, 0};
    for (auto &entry : expected) {
        Expected &e = entry.second;
        if (!e.frame || !e.counted || e.frame->kind != kGood)
            continue;
        int port = e.frame->port;
        if (e.disabled == 1) {
            disabled_sure[port]++;
            continue;
        }
        if (e.disabled == 2)
            disabled_open[port]++;
        else
            good_enabled[port]++;
        if (e.delivered)
            continue;
        // Passed on but never seen: expired or without a cell. Its flags are
        // the predicted ones, and an open verdict widens the bound.
        bool surely_passed = e.disabled == 0;
        int allowed = e.allowed_sync;
        if (surely_passed) {
            sync_low[0] += allowed == kMismatch;
            sync_low[1] += allowed == kNotDone;
            sync_low[2] += e.holdover_known && e.holdover;
        }
        sync_high[0] += (allowed & kMismatch) != 0;
        sync_high[1] += (allowed & kNotDone) != 0;
        sync_high[2] += !e.holdover_known || e.holdover;
    }
    int bad_pause[4] = {0, 0, 0, 0};
    for (auto &entry : expected) {
        Expected &e = entry.second;
        if (e.frame && e.counted && e.frame->kind == kPause && e.frame->bad_fcs)
            bad_pause[e.frame->port]++;
    }

    // Planted upsets of the last segment, and broadcast commands with a fault
    double last_release_time = 0.0;
    for (auto &reset : logs.resets)
        if (!reset.second)
            last_release_time = reset.first;
    std::vector<Logs::Upset> upsets;
    for (auto &upset : logs.upsets)
        if (upset.time_ns >= last_release_time)
            upsets.push_back(upset);
    size_t planned_flips = 0;
    for (auto &flip : s.flips)
        planned_flips += flip.segment == last_segment;
    if (upsets.size() != planned_flips)
        fail(std::to_string(upsets.size()) + " upsets planted, " + std::to_string(planned_flips) + " in the scenario");
    int64_t command_faults = 0;
    for (auto &e : logs.bx)
        if (e.kind == 'C' && (e.value & 0x300) && e.time_ns >= last_release_time)
            command_faults++;

    int forced_good[4] = {0, 0, 0, 0}, forced_parse[4] = {0, 0, 0, 0};
    int64_t forced_command = 0, forced_wheel = 0;
    for (auto &event : logs.forced) {
        if (event.time_ns < last_release_time)
            continue;
        if (event.kind == 0)
            forced_good[event.port]++;
        else if (event.kind == 1)
            forced_parse[event.port]++;
        else if (event.kind == 2)
            forced_command++;
        else
            forced_wheel++;
    }
    if (!logs.forced.empty())
        result.notes.push_back(std::to_string(logs.forced.size()) + " counter events forced, " +
                               std::to_string(forced_good[0] + forced_good[1] + forced_good[2] + forced_good[3] +
                                              forced_parse[0] + forced_parse[1] + forced_parse[2] + forced_parse[3] +
                                              forced_command + forced_wheel) + " of them after the last board reset");

    bool ok = true;
    if (logs.quiet_ns >= 0.0) {
        int64_t queued_sum = 0, transmitted_sum = 0, good_routed = 0, edge_total = 0, open_total = 0;
        for (int port = 0; port < 4 && s.read_port_counters; port++) {
            auto reg = [&](int n) { return value(kPortBase + 16 * port + n, ok); };
            std::string p = "port " + std::to_string(port) + " ";
            auto bounded = [&](const std::string &name, int64_t got, int64_t low, int64_t high) {
                if (got < low || got > high)
                    fail(p + name + " is " + std::to_string(got) + ", expected " + std::to_string(low) +
                         (high > low ? " to " + std::to_string(high) : ""));
            };
            int loose = link_up_edge[port] + late_old[port];
            int64_t transmitted = reg(kTransmitted);
            transmitted_sum += transmitted;
            compare(p + "transmitted count", transmitted, delivered[port]);
            int64_t queued = reg(kQueued);
            queued_sum += queued;
            good_routed += good_enabled[port];
            edge_total += loose + disabled_open[port];
            open_total += disabled_open[port];
            if (s.read_port_counters == 2)
                continue;

            // One receive counter per finished frame, the first that applies
            // of overflow, oversize, runt, FCS error (RX_ER included) and good.
            // A frame cut by a clock stop may count once as an error or not.
            int cut = rx_cut[port] + late_old[port];
            int64_t fcs = expected_kind[port][kBadFcs] + expected_kind[port][kReceiveError] + bad_pause[port];
            int64_t got_fcs = reg(kRxFcs), got_runt = reg(kRxRunt), got_oversize = reg(kRxOversize),
                    got_overflow = reg(kRxOverflow);
            bounded("FCS error count", got_fcs, fcs, fcs + cut);
            bounded("runt count", got_runt, expected_kind[port][kRunt], expected_kind[port][kRunt] + cut);
            bounded("oversize count", got_oversize, expected_kind[port][kOversize],
                    expected_kind[port][kOversize] + cut);
            bounded("overflow count", got_overflow, 0, cut + link_up_edge[port]);
            int64_t errors = got_fcs + got_runt + got_oversize + got_overflow;
            int64_t errors_expected = fcs + expected_kind[port][kRunt] + expected_kind[port][kOversize];
            if (errors > errors_expected + cut + link_up_edge[port])
                fail(p + "error counters add up to more frames than were bad");
            int64_t legal = expected_kind[port][kGood] + expected_kind[port][kParseError] +
                            expected_kind[port][kUnrouted] + expected_kind[port][kPause] - bad_pause[port];
            legal += forced_good[port];
            bounded("good-FCS count", reg(kRxGood), legal, legal + loose);
            // Whether a frame dropped at a disabled ingress counts as a parse
            // error is not specified, so such frames widen the bound.
            int64_t parse = expected_kind[port][kParseError] + forced_parse[port];
            bounded("parse error count", reg(kRxParse), parse,
                    parse + disabled_sure[port] + disabled_open[port] + late_old[port]);
            bounded("unrouted count", reg(kRxUnrouted), expected_kind[port][kUnrouted],
                    expected_kind[port][kUnrouted] + late_old[port]);
            compare(p + "PAUSE count", reg(kRxPause), expected_kind[port][kPause] - bad_pause[port]);
            int64_t no_cell_room = s.no_cell_allowed + late_old[0] + late_old[1] + late_old[2] + late_old[3];
            bounded("queued count", queued, std::max<int64_t>(0, good_enabled[port] - no_cell_room),
                    good_enabled[port] + disabled_open[port] + loose);
            int stops = 0;
            for (auto &f : s.frames)
                if (f.port == port && f.segment == last_segment && (f.item == 1 || f.cut_at >= 0))
                    stops++;
            compare(p + "link-down count", reg(kLinkDown), stops);
        }
        int64_t expired = value(kExpired, ok);
        int64_t no_cell = value(kNoCell, ok);
        compare("EXPIRED", expired, value(kWheelExpired, ok) + value(kFramerExpired, ok));
        if (s.read_port_counters) {
            if (queued_sum + no_cell < good_routed || queued_sum + no_cell > good_routed + edge_total)
                compare("queued frames plus NO_CELL", queued_sum + no_cell, good_routed);
            compare("queued frames less those sent, plus forced wheel expiries", queued_sum - transmitted_sum + forced_wheel,
                    expired + undriven_after_reset);
        }
        if (expired - forced_wheel < must_expire_count)
            fail("EXPIRED is " + std::to_string(expired) + " but " + std::to_string(must_expire_count) +
                 " frames could not meet their deadline");
        int late_total = late_old[0] + late_old[1] + late_old[2] + late_old[3];
        if (no_cell > s.no_cell_allowed + late_total)
            fail("NO_CELL is " + std::to_string(no_cell));
        compare("UNCORRECTABLE", value(kUncorrectable, ok), undriven_after_reset);
        compare("CORRECTED", value(kCorrected, ok), static_cast<int64_t>(upsets.size()));
        compare("COMMAND_ERRORS", value(kCommandErrors, ok), command_faults + forced_command);

        // Status counters count the frames passed on, delivered or not
        const char *sync_names[3] = {"SYNC_MISMATCH", "SYNC_NOT_DONE", "HOLDOVER"};
        const int sync_registers[3] = {kSyncMismatch, kSyncNotDone, kHoldover};
        for (int k = 0; k < 3; k++) {
            int64_t got = value(sync_registers[k], ok);
            int64_t low = flagged[k] + sync_low[k], high = flagged[k] + sync_high[k];
            if (got < low || got > high)
                fail(std::string(sync_names[k]) + " is " + std::to_string(got) + ", expected " + std::to_string(low) +
                     (high > low ? " to " + std::to_string(high) : "") + " (" + std::to_string(flagged[k]) +
                     " flagged frames seen)");
            if (high > low)
                result.notes.push_back(std::string(sync_names[k]) + " bounded, not exact: " + std::to_string(high - low) +
                                       " frames passed on but not seen had an open flag");
        }
        if (open_total)
            result.notes.push_back(std::to_string(open_total) + " frames met an ingress enable change at their start word");

        // Upset log: every planted upset is logged once, in order, with its
        // source and address, and an entry that finds the log full is lost.
        // A voter repair is source 40 with its domain and position.
        {
            std::vector<std::pair<double, uint32_t>> timed;
            for (auto &upset : upsets) {
                if (upset.kind == kFlipVoter) {
                    uint32_t address = static_cast<uint32_t>((upset.port << 5) | upset.bit);
                    timed.push_back({upset.time_ns, 0x80000000u | (40u << 24) | address});
                    continue;
                }
                static const int sources[] = {16, 20, 24, 28, 0, 0};
                bool link = upset.kind >= kFlipCellLink;
                uint32_t source = static_cast<uint32_t>(sources[upset.kind] + (link ? 0 : upset.port));
                uint32_t address = link ? static_cast<uint32_t>(upset.entry) : 0u;
                timed.push_back({upset.time_ns, 0x80000000u | (source << 24) | address});
            }
            for (auto &read : undriven_reads)
                if (read.time_ns >= last_release_time)
                    timed.push_back({read.time_ns, 0xC0000000u | (32u << 24) | read.address});
            std::stable_sort(timed.begin(), timed.end(),
                             [](const std::pair<double, uint32_t> &a, const std::pair<double, uint32_t> &b) {
                                 return a.first < b.first;
                             });
            std::vector<uint32_t> entries;
            std::vector<double> entry_times;
            for (auto &entry : timed) {
                entry_times.push_back(entry.first);
                entries.push_back(entry.second);
            }
            std::vector<Read> entry_reads;
            for (auto &read : logs.reads)
                if (read.address == kUpsetLogEntry && read.time_ns >= last_release_time)
                    entry_reads.push_back(read);
            size_t lost = 0;
            if (entry_reads.empty() || entry_reads.front().time_ns >= logs.quiet_ns) {
                lost = entries.size() > 16 ? entries.size() - 16 : 0;
                entries.resize(entries.size() - lost);
            }
            compare("UPSET_LOG_LOST", value(kUpsetLogLost, ok), static_cast<int64_t>(lost));
            size_t next = 0;
            for (auto &read : entry_reads) {
                bool after_quiet = read.time_ns >= logs.quiet_ns;
                // An upset planted shortly before a read may not be logged yet
                bool may_be_absent = next < entries.size() && entry_times[next] + 20000.0 > read.time_ns - 10000.0;
                if (next < entries.size() && read.value == entries[next]) {
                    next++;
                } else if (read.value != 0 || (next < entries.size() && (after_quiet || !may_be_absent))) {
                    char text[160];
                    std::snprintf(text, sizeof text, "UPSET_LOG_ENTRY read %08x at %.1f us, expected %08x", read.value,
                                  read.time_ns / 1000.0, next < entries.size() ? entries[next] : 0u);
                    fail(text);
                    if (next < entries.size())
                        next++;
                }
            }
            int64_t waiting = static_cast<int64_t>(entries.size() - next);
            // Each count read after the quiet point sees the entries not yet read
            size_t read_so_far = 0;
            for (auto &read : entry_reads)
                if (read.time_ns < logs.quiet_ns && read.value)
                    read_so_far++;
            for (auto &read : logs.reads) {
                if (read.time_ns < logs.quiet_ns)
                    continue;
                if (read.address == kUpsetLogEntry && read.value)
                    read_so_far++;
                if (read.address == kUpsetLogCount)
                    compare("UPSET_LOG_COUNT at " + std::to_string(static_cast<int>(read.time_ns / 1000.0)) + " us",
                            read.value, static_cast<int64_t>(entries.size()) - static_cast<int64_t>(read_so_far));
            }
            if (s.read_upset_log && waiting != 0 && !entry_reads.empty())
                fail(std::to_string(waiting) + " upset log entries were never read back");
        }

        // Cells
        int64_t free_cells = value(kFreeCells, ok), used_cells = value(kUsedCells, ok);
        compare("FREE_CELLS + USED_CELLS", free_cells + used_cells, kCells);
        if (baseline.count(kFreeCells))
            compare("FREE_CELLS after the run", free_cells, baseline[kFreeCells]);
        if (baseline.count(kUsedCells))
            compare("USED_CELLS after the run", used_cells, baseline[kUsedCells]);
        if (s.read_voq_counts)
            for (int v = 0; v < 32; v++)
                compare("VOQ_COUNT " + std::to_string(v), value(kVoqCount + v, ok), 0);
        int64_t status = value(kStatus, ok);
        if (!(status & 0x40))
            fail("STATUS shows the buffer not ready at the end");

        // Cell-list room. The walker must never meet a full FIFO, because a
        // dequeue starts only with room for the longest chain.
        for (auto &entry : logs.room)
            if (entry.second.blocked_cycles > 0)
                fail("output " + std::to_string(entry.first) + ": the walker was held by a full cell-list FIFO for " +
                     std::to_string(entry.second.blocked_cycles) + " qm_clk cycles");
        if (s.list_room_check) {
            int short_outputs = 0;
            std::string figures;
            for (auto &entry : logs.room) {
                short_outputs += entry.second.low_cycles > 0;
                figures += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second.min_free) + "/" +
                           std::to_string(entry.second.low_cycles);
            }
            if (logs.room.size() != 4)
                fail("the cell-list room check needs the ROOM lines of all four outputs");
            else if (short_outputs == 0)
                fail("no cell-list FIFO ran short of room, fewest free entries and cycles without room per output:" +
                     figures);
            result.notes.push_back("cell-list FIFOs, fewest free entries and qm_clk cycles without room per output:" +
                                   figures);
        }

        // Named expectations
        static const std::map<std::string, int> names = {
            {"EXPIRED", kExpired}, {"WHEEL_EXPIRED", kWheelExpired}, {"FRAMER_EXPIRED", kFramerExpired},
            {"NO_CELL", kNoCell}, {"SYNC_MISMATCH", kSyncMismatch}, {"SYNC_NOT_DONE", kSyncNotDone},
            {"HOLDOVER", kHoldover}, {"COMMAND_ERRORS", kCommandErrors}, {"FREE_CELLS", kFreeCells}};
        for (auto &want : s.expect) {
            int64_t got;
            if (want.what.rfind("0x", 0) == 0) {
                // Last read of a register anywhere in the run
                int address = static_cast<int>(std::stoul(want.what, nullptr, 16));
                bool found = false;
                got = 0;
                for (auto &read : logs.reads)
                    if (read.address == address) {
                        got = read.value;
                        found = true;
                    }
                if (!found) {
                    fail("register " + want.what + " was never read");
                    continue;
                }
            } else if (want.what == "FREE_CELLS_AT_PEAK") {
                got = kCells - value(kUsedCellsPeak, ok);
            } else if (want.what == "DELIVERED") {
                got = static_cast<int64_t>(seen.size());
            } else if (want.what == "BANK_READ_COLLISIONS") {
                got = static_cast<int64_t>(logs.bank_hits.size());
            } else if (want.what == "QM_BUBBLES") {
                got = static_cast<int64_t>(logs.bubbles.size());
            } else if (want.what == "QM_TICK_ENQUEUES") {
                got = 0;
                for (auto &event : logs.tick_enqueues)
                    got += event.second >= 510 && event.second <= 513;
            } else if (want.what == "SRAM_WORDS_PER_US" || want.what == "QM_WORST_PERCENT" ||
                       want.what == "QM_MEAN_PERCENT" || want.what == "QM_STEADY_PERCENT") {
                if (logs.rates.empty())
                    fail(want.what + " needs the rate probe (plusarg rate_probe=1)");
                continue;
            } else {
                auto it = names.find(want.what);
                if (it == names.end()) {
                    fail("unknown expectation " + want.what);
                    continue;
                }
                got = value(it->second, ok);
            }
            bool met = want.op == "==" ? got == want.value : want.op == ">=" ? got >= want.value
                     : want.op == "<=" ? got <= want.value : want.op == ">" ? got > want.value : false;
            if (!met)
                fail(want.what + " is " + std::to_string(got) + ", expected " + want.op + " " + std::to_string(want.value));
        }
    } else if (logs.end_reason == "done") {
        fail("no quiet point in the control log");
    }

    // THROTTLE
    if (s.throttle_check) {
        auto threshold = baseline.find(kThrottleOn);
        auto used = baseline.find(kUsedCells);
        if (threshold == baseline.end() || used == baseline.end()) {
            fail("throttle check needs THROTTLE_ON and USED_CELLS read before traffic");
        } else {
            // Cell k of a frame is taken as its first data word arrives
            std::vector<double> takes;
            for (auto &entry : expected) {
                const Frame *frame = entry.second.frame;
                const SentFrame &at = logs.sent[frame->id];
                if (at.state != 1 || frame->segment != last_segment)
                    continue;
                int words = 1 + static_cast<int>((frame->bytes.size() - 4 + 11) / 12);
                int cells = (words + 31) / 32;
                for (int k = 0; k < cells; k++) {
                    int byte = k == 0 ? 0 : 12 * (32 * k - 1);
                    takes.push_back(at.start_ns + (8 + byte) * 8.0);
                }
            }
            std::sort(takes.begin(), takes.end());
            int64_t needed = static_cast<int64_t>(threshold->second) - static_cast<int64_t>(used->second) + 1;
            double rise = -1.0;
            for (auto &change : logs.throttle)
                if (change.second == 1 && change.first > last_go) {
                    rise = change.first;
                    break;
                }
            double passed = -1.0;
            for (auto &change : logs.probe)
                if (change.second == 1 && change.first > last_go) {
                    passed = change.first;
                    break;
                }
            if (needed <= 0 || needed > static_cast<int64_t>(takes.size())) {
                fail("throttle check: the traffic never passes the threshold");
            } else if (rise < 0.0) {
                fail("throttle never asserted after the threshold was passed");
            } else if (passed < 0.0) {
                fail("throttle check: the used-cell probe never saw the count pass THROTTLE_ON");
            } else {
                // Pass or fail on the count, as specified. The time from the
                // pin to the count is only reported, because it is the wait in
                // the receive path and for the prefetch refill.
                double crossing = takes[needed - 1];
                char text[200];
                std::snprintf(text, sizeof text, "throttle asserted %.0f ns after the used-cell count passed THROTTLE_ON",
                              rise - passed);
                result.notes.push_back(text);
                if (rise < passed)
                    fail(std::string("throttle asserted before the count passed THROTTLE_ON: ") + text);
                if (rise - passed > 16 * kCrossingNs)
                    fail(std::string("throttle later than 16 crossings after the count: ") + text);
                std::snprintf(text, sizeof text,
                              "the %lld-th cell reached the pin %.0f ns before the count passed, %.0f ns before the throttle",
                              static_cast<long long>(needed), passed - crossing, rise - crossing);
                result.notes.push_back(text);
                if (rise < crossing)
                    fail(std::string("throttle asserted before the threshold cell reached the pin: ") + text);
            }
        }
    }

    // FREE CELLS AT THE PEAK
    // USED_CELLS_PEAK is read once, after the drain, so it holds the highest
    // count since reset.
    if (s.throttle_check && logs.quiet_ns >= 0.0 && final_value.count(kUsedCellsPeak) && baseline.count(kThrottleOn)) {
        int64_t peak = final_value[kUsedCellsPeak];
        int64_t margin = kCells - static_cast<int64_t>(baseline[kThrottleOn]) - kThrottleArrivalCells;
        char text[240];
        std::snprintf(text, sizeof text,
                      "USED_CELLS_PEAK %lld, %lld free cells at the peak; the threshold derivation leaves %lld "
                      "(%lld prefetched cells and a margin of %lld)",
                      static_cast<long long>(peak), static_cast<long long>(kCells - peak), static_cast<long long>(margin),
                      static_cast<long long>(kPrefetchedCells), static_cast<long long>(margin - kPrefetchedCells));
        result.notes.push_back(text);
    }

    // THROTTLE AGAINST THE COUNT
    // Every rise of the used-cell count above THROTTLE_ON, from traffic or
    // from a threshold write, must reach the pin within 16 crossings, and the
    // pin must never rise while the count is at or below the threshold.
    if (s.throttle_follow) {
        int rises = 0;
        for (auto &change : logs.probe) {
            if (change.second != 1 || change.first <= last_go)
                continue;
            int level = 0;
            double rise = -1.0;
            for (auto &pin : logs.throttle) {
                if (pin.first <= change.first)
                    level = pin.second;
                else if (pin.second == 1 && rise < 0.0)
                    rise = pin.first;
            }
            if (level == 1)
                continue;
            rises++;
            char text[160];
            if (rise < 0.0 || rise - change.first > 16 * kCrossingNs) {
                std::snprintf(text, sizeof text, "count passed THROTTLE_ON at %.3f us and the throttle did not follow within 399 ns",
                              change.first / 1000.0);
                fail(text);
            } else {
                std::snprintf(text, sizeof text, "throttle followed the count %.0f ns after it passed THROTTLE_ON at %.1f us",
                              rise - change.first, change.first / 1000.0);
                result.notes.push_back(text);
            }
        }
        for (auto &pin : logs.throttle) {
            if (pin.second != 1 || pin.first <= last_go)
                continue;
            int above = 0;
            for (auto &change : logs.probe)
                if (change.first <= pin.first)
                    above = change.second;
            if (!above) {
                char text[128];
                std::snprintf(text, sizeof text, "throttle rose at %.3f us with the count at or below THROTTLE_ON",
                              pin.first / 1000.0);
                fail(text);
            }
        }
        if (rises == 0)
            fail("throttle check: the count never passed THROTTLE_ON");
    }

    // Delivered good frames of the last segment on one output, by start
    struct Departure {
        const Frame *frame;
        const OutFrame *out;
        double in_end_ns, ready_ns;
    };
    auto departures = [&](int output) {
        std::vector<Departure> list;
        for (auto &entry : out_of) {
            const Frame *frame = expected[entry.first].frame;
            if (entry.second->port != output || frame->segment != last_segment)
                continue;
            double in_end = logs.sent[frame->id].end_ns;
            list.push_back({frame, entry.second, in_end, in_end + ready_after_ns(*frame)});
        }
        std::sort(list.begin(), list.end(),
                  [](const Departure &a, const Departure &b) { return a.out->start_ns < b.out->start_ns; });
        return list;
    };

    // LEVEL-1 DEADLINE
    // T at go is logged by the alignment, and the bunch clock runs on, so T
    // at a first byte follows from its time. The arrival stamp follows within
    // 40 crossings (1 us), so a deadline 0 to 23 crossings into the slot stays
    // in its first tick.
    if (s.slot_deadline >= 0) {
        if (logs.align_ns < 0.0) {
            fail("level-1 deadline: no alignment of T in the control log");
        } else {
            const double slot = 256 * 64;
            double low = 1e300, high = -1e300, last_end = 0.0, last_t = 0.0;
            int count = 0, level0 = 0;
            for (auto &frame : s.frames) {
                if (!frame.slot_deadline || frame.segment != last_segment || logs.sent[frame.id].state != 1)
                    continue;
                const SentFrame &at = logs.sent[frame.id];
                double t_first = logs.align_t + (at.start_ns - logs.align_ns) / kCrossingNs;
                bool clamped;
                double deadline = t_first + clamp_life(s, frame, clamped);
                low = std::min(low, deadline);
                high = std::max(high, deadline);
                if (std::floor(deadline / 64.0) - std::floor((t_first + 40.0) / 64.0) < 512.0)
                    level0++;
                if (at.end_ns > last_end) {
                    last_end = at.end_ns;
                    last_t = logs.align_t + (at.end_ns - logs.align_ns) / kCrossingNs;
                }
                count++;
            }
            double start = std::floor(low / slot) * slot;
            char text[240];
            if (count == 0) {
                fail("level-1 deadline: no frame with deadline=slot was sent");
            } else {
                std::snprintf(text, sizeof text,
                              "%d frames with the level-1 deadline, %.1f to %.1f crossings into the slot that starts at "
                              "T = %.0f (tick %.0f, level-1 slot %.0f), the last %.1f us after its last byte",
                              count, low - start, high - start, start, start / 64.0,
                              std::fmod(start / slot, 128.0), (low - last_t) * kCrossingNs / 1000.0);
                result.notes.push_back(text);
                if (high - start >= 24.0)
                    fail(std::string("level-1 deadline: the deadlines do not all fall in the first tick of one slot: ") + text);
                if (level0 > 0)
                    fail("level-1 deadline: " + std::to_string(level0) + " frames arrive less than 512 ticks ahead of it");
            }
        }
    }

    // IDLE OUTPUT AND LATENCY
    // An output must start a frame as soon as it is free, once some frame for
    // it is ready. Each frame must end by the time an ideal server would end
    // it, taking the frames in the order in which they left.
    if (s.line_rate) {
        double byte = byte_ns(s);
        int outputs_seen = 0;
        for (int output = 0; output < 4; output++) {
            std::vector<Departure> list = departures(output);
            if (list.empty())
                continue;
            outputs_seen++;
            // Only the head of a VOQ can leave, so the frame that waits is
            // the next one of each VOQ
            std::vector<double> waiting(list.size(), 1e300);
            std::map<int, double> next_of_voq;
            for (size_t i = list.size(); i-- > 0;) {
                const Frame &frame = *list[i].frame;
                next_of_voq[(frame.port << 3) | (frame.output << 1) | (frame.klass & 1)] = list[i].ready_ns;
                for (auto &entry : next_of_voq)
                    waiting[i] = std::min(waiting[i], entry.second);
            }
            int idle_gaps = 0, late = 0;
            double idle_total = 0.0, idle_worst = 0.0, ideal_end = 0.0, busy = 0.0;
            double latency_low = 1e300, latency_high = 0.0;
            std::string first_idle, first_late;
            for (size_t i = 0; i < list.size(); i++) {
                const Departure &d = list[i];
                double wire = d.out->bytes.size() * byte;
                double free_at = i ? list[i - 1].out->end_ns + 12.0 * byte : -1e300;
                double idle = d.out->start_ns - std::max(waiting[i], free_at);
                if (idle > kWordNs) {
                    idle_gaps++;
                    idle_total += idle;
                    idle_worst = std::max(idle_worst, idle);
                    if (first_idle.empty()) {
                        char text[240];
                        std::snprintf(text, sizeof text,
                                      "output %d idled %.3f us before starting %s at %.3f us, with a frame ready since "
                                      "%.3f us and the output free since %.3f us",
                                      output, idle / 1000.0, describe(*d.frame).c_str(), d.out->start_ns / 1000.0,
                                      waiting[i] / 1000.0, free_at / 1000.0);
                        first_idle = text;
                    }
                }
                double ideal_start = std::max(d.ready_ns, i ? ideal_end + 12.0 * byte : d.ready_ns);
                ideal_end = ideal_start + wire;
                if (d.out->end_ns > ideal_end + kWordNs) {
                    late++;
                    if (first_late.empty()) {
                        char text[240];
                        std::snprintf(text, sizeof text,
                                      "output %d: %s ended at %.3f us, %.3f us after the frames ahead of it allow, "
                                      "%.3f us after its last byte came in",
                                      output, describe(*d.frame).c_str(), d.out->end_ns / 1000.0,
                                      (d.out->end_ns - ideal_end) / 1000.0, (d.out->end_ns - d.in_end_ns) / 1000.0);
                        first_late = text;
                    }
                }
                double latency = d.out->end_ns - d.in_end_ns;
                latency_low = std::min(latency_low, latency);
                latency_high = std::max(latency_high, latency);
                busy += wire + 12.0 * byte;
            }
            double span = list.back().out->end_ns + 12.0 * byte - list.front().out->start_ns;
            char text[320];
            std::snprintf(text, sizeof text,
                          "output %d: %zu frames, busy %.1f %% of the time from %.3f to %.3f us, latency %.3f to %.3f us "
                          "(last %.3f us), %d idle gaps with a frame ready (%.3f us in all, worst %.3f us), %d frames "
                          "later than the frames ahead allow",
                          output, list.size(), 100.0 * busy / span, list.front().out->start_ns / 1000.0,
                          list.back().out->end_ns / 1000.0, latency_low / 1000.0, latency_high / 1000.0,
                          (list.back().out->end_ns - list.back().in_end_ns) / 1000.0, idle_gaps, idle_total / 1000.0,
                          idle_worst / 1000.0, late);
            result.notes.push_back(text);
            if (idle_gaps)
                fail(first_idle + " (" + std::to_string(idle_gaps) + " such gaps)");
            if (late)
                fail(first_late + " (" + std::to_string(late) + " such frames)");
        }
        if (outputs_seen == 0)
            fail("line rate: no frame left any output");
    }

    // SHARES WITHIN A CLASS
    // Round robin over inputs that all have a frame of the class waiting
    // serves them in turn, so their counts in any window differ by at most one.
    for (auto &share : s.shares) {
        std::vector<Departure> list = departures(share.output);
        std::map<int, int> count;
        for (int input : share.inputs)
            count[input] = 0;
        std::string gap;
        for (size_t i = 0; i < list.size(); i++) {
            const Departure &d = list[i];
            double t = d.out->start_ns - last_go;
            if (d.frame->klass != share.klass || !count.count(d.frame->port) || t < share.from_ns || t > share.to_ns)
                continue;
            count[d.frame->port]++;
            for (int input : share.inputs) {
                bool backlog = false;
                for (size_t j = i; j < list.size() && !backlog; j++)
                    backlog = list[j].frame->port == input && list[j].frame->klass == share.klass &&
                              list[j].ready_ns <= d.out->start_ns;
                if (!backlog && gap.empty()) {
                    char text[200];
                    std::snprintf(text, sizeof text,
                                  "share on output %d: input %d had no class-%d frame waiting at %.3f us, so the window "
                                  "is not backlogged", share.output, input, share.klass, d.out->start_ns / 1000.0);
                    gap = text;
                }
            }
        }
        int low = 1 << 30, high = 0;
        std::string counts;
        for (auto &entry : count) {
            low = std::min(low, entry.second);
            high = std::max(high, entry.second);
            counts += (counts.empty() ? " input " : ", input ") + std::to_string(entry.first) + " " +
                      std::to_string(entry.second);
        }
        char text[240];
        std::snprintf(text, sizeof text, "class-%d services on output %d from %.0f to %.0f us:%s", share.klass,
                      share.output, share.from_ns / 1000.0, share.to_ns / 1000.0, counts.c_str());
        result.notes.push_back(text);
        if (!gap.empty())
            fail(gap);
        if (high - low > share.spread)
            fail(std::string(text) + ", spread " + std::to_string(high - low) + " against at most " +
                 std::to_string(share.spread));
    }

    // LATENCY BOUNDS
    // A frame of the class that never leaves one of the outputs breaks the
    // bound too.
    for (auto &bound : s.latency) {
        int checked = 0, over = 0, lost = 0;
        double worst = 0.0;
        std::string first, first_lost;
        for (auto &entry : expected) {
            const Expected &e = entry.second;
            if (!e.frame || !e.counted || e.delivered || e.frame->kind != kGood || e.frame->klass != bound.klass ||
                std::find(bound.outputs.begin(), bound.outputs.end(), e.frame->output) == bound.outputs.end())
                continue;
            lost++;
            if (first_lost.empty())
                first_lost = describe(*e.frame);
        }
        for (int output : bound.outputs)
            for (auto &d : departures(output)) {
                if (d.frame->klass != bound.klass)
                    continue;
                checked++;
                double latency = d.out->end_ns - d.in_end_ns;
                worst = std::max(worst, latency);
                if (latency > bound.max_ns) {
                    over++;
                    if (first.empty()) {
                        char text[200];
                        std::snprintf(text, sizeof text, "%s left output %d %.3f us after its last byte came in, at %.3f us",
                                      describe(*d.frame).c_str(), output, latency / 1000.0, d.out->end_ns / 1000.0);
                        first = text;
                    }
                }
            }
        char text[200];
        std::snprintf(text, sizeof text, "class-%d latency, last byte in to last byte out: %d frames, worst %.3f us, "
                      "bound %.3f us, %d over it, %d never left", bound.klass, checked, worst / 1000.0,
                      bound.max_ns / 1000.0, over, lost);
        result.notes.push_back(text);
        if (checked == 0)
            fail(std::string("latency bound: no frame to judge. ") + text);
        if (lost)
            fail(std::to_string(lost) + " class-" + std::to_string(bound.klass) + " frames received whole never left "
                 "their output, the first " + first_lost);
        if (over)
            fail(first + " (" + std::to_string(over) + " frames over the bound of " + std::to_string(bound.max_ns / 1000.0) +
                 " us)");
    }

    // MEASURED RATES
    // SRAM words granted and queue-manager operations issued, per microsecond,
    // from the testbench probes. The steady window is the longest run of
    // windows at or above nine tenths of the peak word rate.
    if (!logs.rates.empty()) {
        long long words = 0, cycles = 0, operations = 0, slots = 0;
        double worst_operations = 0.0, worst_words = 0.0;
        for (auto &window : logs.rates) {
            if (window.end_ns <= last_go)
                continue;
            words += window.words;
            cycles += window.cycles;
            operations += window.operations;
            slots += window.slots;
            if (window.slots > 0)
                worst_operations = std::max(worst_operations, 1.0 * window.operations / window.slots);
            worst_words = std::max(worst_words, 1.0 * window.words);
        }
        // The steady window starts 20 us and two of the longest frames after
        // the first frame starts at a receive pin, so that the outputs read
        // as well, and ends with the last frame in.
        double traffic_start = 1e18, traffic_end = 0.0, longest = 0.0;
        for (auto &entry : logs.sent)
            if (entry.second.state == 1) {
                traffic_start = std::min(traffic_start, entry.second.start_ns);
                traffic_end = std::max(traffic_end, entry.second.end_ns);
                longest = std::max(longest, entry.second.end_ns - entry.second.start_ns);
            }
        traffic_start += 2.0 * longest;
        long long steady_words = 0, steady_cycles = 0, steady_operations = 0, steady_slots = 0;
        double steady_worst = 0.0;
        size_t best_length = 0;
        for (auto &window : logs.rates)
            if (window.end_ns - 1000.0 >= traffic_start + 20000.0 && window.end_ns <= traffic_end) {
                steady_words += window.words;
                steady_cycles += window.cycles;
                steady_operations += window.operations;
                steady_slots += window.slots;
                best_length++;
                if (window.slots > 0)
                    steady_worst = std::max(steady_worst, 1.0 * window.operations / window.slots);
            }
        char text[240];
        if (steady_cycles > 0) {
            std::snprintf(text, sizeof text,
                          "SRAM: %.2f M words/s over %zu us of steady load, %.1f %% of the sys_clk cycles granted, "
                          "busiest 1 us %.0f words",
                          steady_words * 125.0 / steady_cycles, best_length, 100.0 * steady_words / steady_cycles,
                          worst_words);
            result.notes.push_back(text);
        }
        if (steady_slots > 0 && slots > 0) {
            std::snprintf(text, sizeof text,
                          "queue manager: %.2f M operations/s in the same window, %.1f %% of the slots, worst 1 us "
                          "%.1f %%; over the whole run %.1f %%, worst 1 us %.1f %%",
                          steady_operations * 22.5 / steady_slots, 100.0 * steady_operations / steady_slots,
                          100.0 * steady_worst, 100.0 * operations / slots, 100.0 * worst_operations);
            result.notes.push_back(text);
        }
        if (words == 0 || slots == 0)
            fail("rate probe: no SRAM grant or no queue-manager slot was seen");
        for (auto &want : s.expect) {
            double got = -1.0;
            if (want.what == "SRAM_WORDS_PER_US" && steady_cycles > 0)
                got = steady_words * 125.0 / steady_cycles;
            else if (want.what == "QM_WORST_PERCENT")
                got = 100.0 * worst_operations;
            else if (want.what == "QM_MEAN_PERCENT" && slots > 0)
                got = 100.0 * operations / slots;
            else if (want.what == "QM_STEADY_PERCENT" && steady_slots > 0)
                got = 100.0 * steady_operations / steady_slots;
            else
                continue;
            bool met = want.op == ">=" ? got >= want.value : want.op == "<=" ? got <= want.value : false;
            if (!met)
                fail(want.what + " is " + std::to_string(got) + ", expected " + want.op + " " + std::to_string(want.value));
        }
    }

    // RATES
    // Pointer operations: an enqueue per queued frame, a dequeue per frame
    // sent or discarded by a framer, an expiry per wheel unlink, and a cascade
    // per frame filed 512 ticks or more ahead.
    {
        double first_in = 1e18, last_in = 0.0, first_out = 1e18, last_out = 0.0;
        int frames_in = 0, cascades = 0;
        for (auto &entry : logs.sent) {
            if (entry.second.state != 1)
                continue;
            frames_in++;
            first_in = std::min(first_in, entry.second.start_ns);
            last_in = std::max(last_in, entry.second.end_ns);
            auto it = by_id.find(entry.first);
            if (it != by_id.end() && it->second->kind == kGood) {
                bool clamped;
                if (clamp_life(s, *it->second, clamped) >= 512u * 64u)
                    cascades++;
            }
        }
        for (auto &out : logs.out) {
            first_out = std::min(first_out, out.start_ns);
            last_out = std::max(last_out, out.end_ns);
        }
        if (frames_in > 1 && logs.out.size() > 1) {
            char rates[240];
            std::snprintf(rates, sizeof rates, "rates: %d frames in over %.1f us (%.3f M/s), %zu out over %.1f us (%.3f M/s)",
                          frames_in, (last_in - first_in) / 1000.0, frames_in * 1000.0 / (last_in - first_in),
                          logs.out.size(), (last_out - first_out) / 1000.0, logs.out.size() * 1000.0 / (last_out - first_out));
            result.notes.push_back(rates);
            auto found = [&](int address) { return final_value.count(address) ? static_cast<int64_t>(final_value[address]) : -1; };
            int64_t queued = 0;
            for (int port = 0; port < 4; port++)
                queued += std::max<int64_t>(0, found(kPortBase + 16 * port + kQueued));
            int64_t operations = queued + static_cast<int64_t>(logs.out.size()) + std::max<int64_t>(0, found(kFramerExpired)) +
                                 std::max<int64_t>(0, found(kWheelExpired)) + cascades;
            double span = std::max(last_in, last_out) - first_in;
            std::snprintf(rates, sizeof rates, "queue manager: about %lld pointer operations, %.2f M/s over the run, %.0f %% of the 22.5 M/s schedule",
                          static_cast<long long>(operations), operations * 1000.0 / span, operations * 1000.0 / span / 22.5 * 100.0);
            result.notes.push_back(rates);
        }
    }

    {
        int near_level = 0;
        for (auto &event : logs.tick_enqueues)
            near_level += event.second >= 510 && event.second <= 513;
        result.notes.push_back("pipeline probes: " + std::to_string(logs.bubbles.size()) +
                               " dequeue bubbles behind an expiry, " + std::to_string(logs.tick_enqueues.size()) +
                               " ticks during an enqueue, " + std::to_string(near_level) + " of them at a lead of 510 to 513");
    }
    auto bank_word = [](int address) {
        return address >= kPortBase ? 64 + (address & 0x3F) : address == kUpsetLogLost ? 10 : address & 0xF;
    };
    for (auto &hit : logs.bank_hits) {
        const Read *next = nullptr;
        for (auto &read : logs.reads)
            if (read.time_ns > hit.time_ns && bank_word(read.address) == hit.word &&
                ((read.address >= kExpired && read.address <= kFramerExpired) || read.address == kUpsetLogLost ||
                 (read.address >= kPortBase && read.address < kVoqCount))) {
                next = &read;
                break;
            }
        char text[160];
        if (!next) {
            std::snprintf(text, sizeof text, "bank read held at %.3f us for word %d has no read", hit.time_ns / 1000.0, hit.word);
            fail(text);
        } else if (next->value != hit.total) {
            std::snprintf(text, sizeof text, "read of %04x held behind a visit at %.3f us returned %08x, the visit wrote %08x",
                          next->address, hit.time_ns / 1000.0, next->value, hit.total);
            fail(text);
        } else {
            std::snprintf(text, sizeof text, "read of %04x met the visit of its word at %.3f us and returned the visit's %u",
                          next->address, hit.time_ns / 1000.0, hit.total);
            result.notes.push_back(text);
        }
    }

    for (auto &upset : logs.upsets)
        if (upset.kind >= kFlipCellLink && upset.kind != kFlipVoter) {
            bool collided = false;
            for (auto &hit : logs.scrub_collisions)
                if (hit.second == upset.entry && hit.first >= upset.time_ns && hit.first < upset.time_ns + 200.0)
                    collided = true;
            result.notes.push_back("cell-link upset at cell " + std::to_string(upset.entry) +
                                   (collided ? ": a link write fell between the scrub read and its write-back"
                                             : ": no link write met the scrub write-back"));
        }

    char text[200];
    std::snprintf(text, sizeof text, "%zu frames out, %d must deliver, %d must expire, %d with an open sync verdict",
                  seen.size(), must_deliver_count, must_expire_count, sync_unchecked);
    result.notes.push_back(text);
    return result;
}

}  // namespace rqm
