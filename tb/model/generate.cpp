#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <sstream>

#include "rqm_model.h"

namespace rqm {

namespace {

// SCENARIO PARSING
struct Options {
    std::map<std::string, std::string> values;
    std::set<std::string> used;

    bool has(const std::string &key) const { return values.count(key) != 0; }

    double number(const std::string &key, double fallback) {
        used.insert(key);
        auto it = values.find(key);
        return it == values.end() ? fallback : std::stod(it->second, nullptr);
    }

    int64_t integer(const std::string &key, int64_t fallback) {
        used.insert(key);
        auto it = values.find(key);
        return it == values.end() ? fallback : std::stoll(it->second, nullptr, 0);
    }

    std::string text(const std::string &key, const std::string &fallback) {
        used.insert(key);
        auto it = values.find(key);
        return it == values.end() ? fallback : it->second;
    }

    std::string unused() const {
        for (auto &entry : values)
            if (!used.count(entry.first))
                return entry.first;
        return "";
    }
};

Options parse_options(std::istringstream &in) {
    Options options;
    std::string token;
    while (in >> token) {
        size_t equals = token.find('=');
        if (equals == std::string::npos)
            options.values[token] = "1";
        else
            options.values[token.substr(0, equals)] = token.substr(equals + 1);
    }
    return options;
}

std::vector<int> parse_list(const std::string &text) {
    std::vector<int> list;
    std::stringstream in(text);
    std::string item;
    while (std::getline(in, item, ','))
        if (!item.empty())
            list.push_back(std::stoi(item, nullptr, 0));
    return list;
}

int kind_from_name(const std::string &name) {
    static const std::map<std::string, int> kinds = {
        {"good", kGood}, {"fcs", kBadFcs}, {"runt", kRunt}, {"oversize", kOversize},
        {"parse", kParseError}, {"unrouted", kUnrouted}, {"pause", kPause}, {"rxer", kReceiveError}};
    auto it = kinds.find(name);
    return it == kinds.end() ? -1 : it->second;
}

// BUNCH-CLOCK TIMELINE
// The generator's own estimate of when each crossing happens relative to the
// go barrier, and which event and bunch numbers the card gives each accept.
struct Accept {
    double time_ns;
    uint32_t event;
    uint32_t bunch;
};

struct Timeline {
    std::vector<Accept> accepts;

    const Accept *latest_before(double t) const {
        const Accept *best = nullptr;
        for (auto &accept : accepts)
            if (accept.time_ns <= t)
                best = &accept;
        return best;
    }
};

struct StopPlan {
    double at_ns;
    double for_ns;
    double resync_ns;  // after restart, both counter resets; negative for none
};

struct Generator {
    Scenario &scenario;
    std::mt19937 random;
    uint32_t next_id = 1;
    int accept_every = 40;
    double accept_until_ns = 1.0e12;
    std::vector<StopPlan> stops;
    std::vector<std::pair<double, int>> commands;  // time, code
    Timeline timeline;

    explicit Generator(Scenario &s) : scenario(s), random(s.seed) {}

    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random); }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

    // Crossing n of the anchor rises at n * P plus all stops before it.
    void build_timeline(double end_ns) {
        std::vector<StopPlan> plan = stops;
        std::sort(plan.begin(), plan.end(), [](const StopPlan &a, const StopPlan &b) { return a.at_ns < b.at_ns; });

        struct Command { int64_t crossing; int code; };
        std::vector<Command> planned;
        std::vector<std::pair<int64_t, double>> stop_crossings;
        double shift = 0.0;
        for (auto &stop : plan) {
            int64_t crossing = static_cast<int64_t>((stop.at_ns - shift) / kCrossingNs);
            stop_crossings.push_back({crossing, stop.for_ns});
            scenario.bx.push_back({crossing, 'S', static_cast<int64_t>(stop.for_ns)});
            shift += stop.for_ns;
            if (stop.resync_ns >= 0.0) {
                int64_t resync = crossing + 1 + static_cast<int64_t>(stop.resync_ns / kCrossingNs);
                planned.push_back({resync, 3});
            }
        }
        auto crossing_time = [&](int64_t n) {
            double t = n * kCrossingNs;
            for (auto &stop : stop_crossings)
                if (stop.first < n)
                    t += stop.second;
            return t;
        };
        auto crossing_at = [&](double t) {
            int64_t n = static_cast<int64_t>(t / kCrossingNs);
            while (n > 0 && crossing_time(n) > t)
                n--;
            while (crossing_time(n + 1) <= t)
                n++;
            return n;
        };

        planned.push_back({0, 3});
        for (auto &command : commands)
            planned.push_back({crossing_at(command.first), command.second});
        std::sort(planned.begin(), planned.end(), [](const Command &a, const Command &b) { return a.crossing < b.crossing; });
        for (auto &command : planned)
            scenario.bx.push_back({command.crossing, 'C', command.code});

        // Accepts keep clear of the eleven crossings of every command.
        int64_t last = crossing_at(std::min(end_ns, accept_until_ns));
        uint32_t event = 0;
        int64_t bunch_zero = 11;
        size_t next_command = 0;
        size_t next_stop = 0;
        std::vector<int64_t> grid;
        for (int64_t n = 40; n <= last; n += accept_every)
            grid.push_back(n);
        // An accept on the first crossing after every restart
        for (auto &stop : stop_crossings)
            if (stop.first + 1 <= last)
                grid.push_back(stop.first + 1);
        std::sort(grid.begin(), grid.end());
        grid.erase(std::unique(grid.begin(), grid.end()), grid.end());
        for (int64_t n : grid) {
            while (next_stop < stop_crossings.size() && stop_crossings[next_stop].first < n) {
                event = 0;
                bunch_zero = stop_crossings[next_stop].first + 1;
                next_stop++;
            }
            while (next_command < planned.size() && planned[next_command].crossing + 11 <= n) {
                if (planned[next_command].code & 0x300) {
                    next_command++;
                    continue;
                }
                if (planned[next_command].code & 1)
                    bunch_zero = planned[next_command].crossing + 11;
                if (planned[next_command].code & 2)
                    event = 0;
                next_command++;
            }
            bool clash = false;
            for (auto &command : planned)
                if (n >= command.crossing - 2 && n <= command.crossing + 13)
                    clash = true;
            if (clash)
                continue;
            scenario.bx.push_back({n, 'A', 0});
            uint32_t bunch = static_cast<uint32_t>(((n - bunch_zero) % kBunchesPerOrbit + kBunchesPerOrbit) % kBunchesPerOrbit);
            timeline.accepts.push_back({crossing_time(n), event & 0xFFFFFF, bunch});
            event++;
        }
        std::stable_sort(scenario.bx.begin(), scenario.bx.end(),
                         [](const Scenario::BxOp &a, const Scenario::BxOp &b) { return a.crossing < b.crossing; });
    }

    // Event and bunch numbers of a fragment, from an accept a few us before it.
    void assign_sync(Frame &frame, double time_ns, const std::string &sync) {
        const Accept *accept = timeline.latest_before(time_ns - 5000.0);
        if (!accept && !timeline.accepts.empty())
            accept = &timeline.accepts.front();
        if (!accept)
            return;
        frame.event = accept->event;
        frame.bunch = accept->bunch;
        if (sync == "bunch") {
            frame.bunch = (frame.bunch + 17) % kBunchesPerOrbit;
        } else if (sync == "event") {
            frame.event = (frame.event + 3) & 0xFFFFFF;
        } else if (sync == "wrapped") {
            // The oldest accept whose history entry has been rewritten once
            const Accept *recent = accept;
            for (auto &candidate : timeline.accepts)
                if (candidate.time_ns <= recent->time_ns && candidate.event + kHistoryDepth <= recent->event &&
                    candidate.event + 2 * kHistoryDepth > recent->event) {
                    frame.event = candidate.event;
                    frame.bunch = candidate.bunch;
                    break;
                }
        } else if (!sync.empty() && std::isdigit(static_cast<unsigned char>(sync[0]))) {
            // A given event number, from the latest accept that carried it
            uint32_t wanted = static_cast<uint32_t>(std::stoul(sync));
            for (auto &candidate : timeline.accepts)
                if (candidate.time_ns <= accept->time_ns && candidate.event == wanted) {
                    frame.event = candidate.event;
                    frame.bunch = candidate.bunch;
                }
        } else if (sync == "previous") {
            // An accept from before the last event counter reset
            const Accept *older = nullptr;
            for (auto &candidate : timeline.accepts)
                if (candidate.time_ns < accept->time_ns && candidate.event > accept->event)
                    older = &candidate;
            if (older) {
                frame.event = older->event;
                frame.bunch = older->bunch;
            }
        }
    }

    void finish_frame(Frame &frame, int length, int destination, int parse_fault) {
        if (frame.kind == kPause) {
            frame.bytes = build_pause(frame.port, frame.pause_quanta, frame.id);
            if (frame.bad_fcs)
                frame.bytes.back() ^= 0x5A;
            return;
        }
        frame.bytes = build_fragment(frame, length, destination, parse_fault);
        if (frame.kind == kRunt && length < kMinFrame) {
            // Cut to length with a good FCS
            frame.bytes.resize(length - 4);
            append_fcs(frame.bytes);
        }
        if (frame.kind == kBadFcs)
            frame.bytes.back() ^= 0x5A;
    }

    int pick_destination(const std::vector<int> &outputs, bool unrouted) {
        std::vector<int> candidates;
        for (int i = 0; i < 16; i++) {
            const Route &route = scenario.config.route[i];
            if (unrouted ? !route.valid : route.valid) {
                if (unrouted || outputs.empty() || std::find(outputs.begin(), outputs.end(), route.port) != outputs.end())
                    candidates.push_back(i);
            }
        }
        if (candidates.empty())
            return -1;
        return candidates[between(0, static_cast<int>(candidates.size()) - 1)];
    }

    int length_for_kind(int kind, int low, int high, double jumbo) {
        switch (kind) {
        case kRunt: return between(40, 63);
        case kOversize: return between(kMaxFrame + 1, kMaxFrame + 200);
        default: break;
        }
        if (uniform() < jumbo)
            return between(8000, kMaxFrame);
        return between(low, high);
    }
};

bool parse_line(Generator &gen, const std::string &keyword, std::istringstream &in, std::string &error) {
    Scenario &s = gen.scenario;
    if (keyword == "name") {
        std::getline(in, s.name);
        s.name.erase(0, s.name.find_first_not_of(' '));
        return true;
    }
    if (keyword == "note") {
        std::string text;
        std::getline(in, text);
        s.notes.push_back(text);
        return true;
    }
    if (keyword == "expect") {
        Expectation e;
        std::string number;
        if (!(in >> e.what >> e.op >> number)) {
            error = "expect needs a name, an operator and a value";
            return false;
        }
        e.value = std::stoll(number, nullptr, 0);
        s.expect.push_back(e);
        return true;
    }
    if (keyword == "route") {
        std::string index, port;
        in >> index >> port;
        int i = std::stoi(index);
        if (i < 0 || i > 15) {
            error = "route index out of range";
            return false;
        }
        s.config.route[i].valid = port != "off";
        s.config.route[i].port = port == "off" ? 0 : std::stoi(port);
        return true;
    }
    Options o = parse_options(in);
    if (keyword == "seed") {
        s.seed = static_cast<uint32_t>(o.values.begin()->first.empty() ? 1 : std::stoul(o.values.begin()->first));
        gen.random.seed(s.seed);
        return true;
    }
    if (keyword == "limit") {
        s.limit_us = o.number("us", 20000.0);
    } else if (keyword == "bounds") {
        s.config.life_min[0] = static_cast<uint32_t>(o.integer("min0", 1002));
        s.config.life_max[0] = static_cast<uint32_t>(o.integer("max0", 16032));
        s.config.life_min[1] = static_cast<uint32_t>(o.integer("min1", 16032));
        s.config.life_max[1] = static_cast<uint32_t>(o.integer("max1", 2003950));
        s.config.write_bounds = true;
    } else if (keyword == "control") {
        s.config.control = static_cast<uint32_t>(o.integer("value", 0xFF));
    } else if (keyword == "thresholds") {
        s.config.throttle_on = o.integer("on", -1);
        s.config.throttle_off = o.integer("off", -1);
    } else if (keyword == "accepts") {
        gen.accept_every = static_cast<int>(o.integer("every", 40));
        gen.accept_until_ns = o.number("until", 1.0e9) * 1000.0;
    } else if (keyword == "delivery") {
        s.exact_delivery = o.text("mode", "exact") == "exact";
    } else if (keyword == "checks") {
        s.throttle_check = o.integer("throttle", 0) != 0;
        s.read_voq_counts = o.integer("voq", 0) != 0;
        s.read_upset_log = o.integer("upset_log", 0) != 0;
        s.throttle_follow = static_cast<int>(o.integer("throttle_follow", 0));
        s.read_port_counters = static_cast<int>(o.integer("port_counters", 1));
        s.no_cell_allowed = static_cast<int>(o.integer("no_cell", 0));
        s.arrival_allowance_ns = o.number("arrival_ns", 2000.0);
        s.holdover_window_ns = o.number("holdover_ns", 5000.0);
        s.ready_us = o.number("ready_us", 300.0);
        s.list_room_check = o.integer("list_room", 0) != 0;
        s.line_rate = o.integer("line_rate", 0) != 0;
    } else if (keyword == "share") {
        Share share;
        share.output = static_cast<int>(o.integer("output", 0));
        share.klass = static_cast<int>(o.integer("class", 1));
        share.inputs = parse_list(o.text("inputs", ""));
        share.from_ns = o.number("from", 0) * 1000.0;
        share.to_ns = o.number("to", 0) * 1000.0;
        share.spread = static_cast<int>(o.integer("spread", 1));
        if (share.inputs.size() < 2 || share.to_ns <= share.from_ns) {
            error = "share needs two inputs or more and a window";
            return false;
        }
        s.shares.push_back(share);
    } else if (keyword == "latency") {
        LatencyBound bound;
        bound.klass = static_cast<int>(o.integer("class", 0));
        bound.outputs = parse_list(o.text("outputs", "0,1,2,3"));
        bound.max_ns = o.number("max_us", 0) * 1000.0;
        if (bound.max_ns <= 0.0) {
            error = "latency needs max_us";
            return false;
        }
        s.latency.push_back(bound);
    } else if (keyword == "level1_deadline") {
        // Frames with deadline=slot share this deadline crossing, and the
        // control stream holds go until T puts it 8 crossings into a
        // level-1 slot of 256 ticks.
        s.slot_deadline = static_cast<int64_t>(std::ceil(o.number("at", 0) * 1000.0 / kCrossingNs));
    } else if (keyword == "drain") {
        s.drain_quiet_ns = o.number("quiet", 20.0) * 1000.0;
        s.drain_limit_ns = o.number("limit", 3000.0) * 1000.0;
    } else if (keyword == "bxstop") {
        gen.stops.push_back({o.number("at", 0) * 1000.0, o.number("for", 1) * 1000.0,
                             o.number("resync", -1) * 1000.0});
    } else if (keyword == "bxcmd") {
        int code = static_cast<int>(o.integer("code", 3)) & 0xFF;
        code |= o.integer("parity", 0) ? 0x100 : 0;
        code |= o.integer("stop", 0) ? 0x200 : 0;
        gen.commands.push_back({o.number("at", 0) * 1000.0, code});
    } else if (keyword == "write" || keyword == "read" || keyword == "egress") {
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        op.after_throttle = static_cast<int>(o.integer("after_throttle", 0));
        char line[96];
        if (keyword == "egress")
            std::snprintf(line, sizeof line, "W %%d 0002 %08x",
                          static_cast<unsigned>((o.integer("ingress", 0xF) & 0xF) | (o.integer("mask", 0xF) << 4)));
        else if (keyword == "write")
            std::snprintf(line, sizeof line, "W %%d %04x %08x", static_cast<unsigned>(o.integer("addr", 3)),
                          static_cast<unsigned>(o.integer("data", 0)));
        else
            std::snprintf(line, sizeof line, "R %%d %04x", static_cast<unsigned>(o.integer("addr", 0)));
        op.line = line;
        s.control.push_back(op);
    } else if (keyword == "reset") {
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        char line[64];
        std::snprintf(line, sizeof line, "N %%d %d", static_cast<int>(o.number("for", 2) * 1000.0));
        op.line = line;
        s.control.push_back(op);
        s.segments = std::max(s.segments, op.segment + 1);
    } else if (keyword == "pulse") {
        static const std::map<std::string, int> sources = {
            {"pin", kPulsePin}, {"lock_a", kPulseLockA}, {"lock_b", kPulseLockB}};
        auto source = sources.find(o.text("source", "pin"));
        if (source == sources.end()) {
            error = "unknown pulse source " + o.text("source", "");
            return false;
        }
        Pulse pulse;
        pulse.source = source->second;
        pulse.width_ps = static_cast<int>(std::lround(o.number("ns", 1.0) * 1000.0));
        pulse.segment = static_cast<int>(o.integer("segment", 1));
        for (auto &earlier : s.pulses)
            if (earlier.segment >= pulse.segment) {
                error = "one reset pulse a segment, in segment order";
                return false;
            }
        s.pulses.push_back(pulse);
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = pulse.segment;
        char line[64];
        std::snprintf(line, sizeof line, "L %%d %d %d", pulse.source, pulse.width_ps);
        op.line = line;
        s.control.push_back(op);
        s.segments = std::max(s.segments, op.segment + 1);
    } else if (keyword == "undriven") {
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        char line[64];
        std::snprintf(line, sizeof line, "S %%d %d", o.integer("value", 0) ? 1 : 0);
        op.line = line;
        s.control.push_back(op);
        s.undriven_reads++;
    } else if (keyword == "oscstop") {
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        char line[64];
        std::snprintf(line, sizeof line, "O %%d %d", static_cast<int>(o.number("for", 5) * 1000.0));
        op.line = line;
        s.control.push_back(op);
        s.segments = std::max(s.segments, op.segment + 1);
    } else if (keyword == "flip") {
        static const std::map<std::string, int> kinds = {
            {"prefetch", kFlipPrefetch}, {"enqueue", kFlipEnqueue}, {"free", kFlipFree},
            {"list", kFlipList}, {"cell_link", kFlipCellLink}, {"voter", kFlipVoter}};
        auto kind = kinds.find(o.text("entry", "prefetch"));
        if (kind == kinds.end()) {
            error = "unknown flip entry " + o.text("entry", "");
            return false;
        }
        Flip flip;
        flip.kind = kind->second;
        if (flip.kind == kFlipCellLink && o.integer("pop", 0))
            flip.kind = kFlipCellLinkPop;
        // The first port whose last cell the scrubber reaches, in one of two slots
        if (flip.kind == kFlipCellLink && o.text("port", "0") == "any") {
            flip.kind = kFlipCellLinkAny;
            o.values["port"] = "0";
        }
        flip.port = static_cast<int>(o.integer("port", 0));
        flip.bit = static_cast<int>(o.integer("bit", 0));
        flip.segment = static_cast<int>(o.integer("segment", 1));
        flip.at_ns = o.number("at", 0) * 1000.0;
        static const int widths[] = {20, 64, 40, 22, 20, 20, 20, 32};
        int ports = flip.kind == kFlipVoter ? 8 : 4;
        if (flip.port < 0 || flip.port >= ports || flip.bit < 0 || flip.bit >= widths[flip.kind]) {
            error = "flip port or bit out of range";
            return false;
        }
        int repeat = static_cast<int>(o.integer("repeat", 1));
        double every = o.number("every", 10.0) * 1000.0;
        double delay = o.number("delay", 0) * 1000.0;
        if (flip.kind == kFlipCellLinkAny && repeat > 2) {
            error = "at most two cell-link upsets on any port";
            return false;
        }
        for (int r = 0; r < repeat; r++) {
            ControlOp op;
            op.at_ns = flip.at_ns + r * every;
            op.segment = flip.segment;
            char line[64];
            int port = flip.kind == kFlipCellLinkAny ? r : flip.port;
            std::snprintf(line, sizeof line, "U %%d %d %d %d %d", static_cast<int>(delay), flip.kind, port, flip.bit);
            op.line = line;
            s.control.push_back(op);
            s.flips.push_back(flip);
        }
    } else if (keyword == "event") {
        static const std::map<std::string, int> kinds = {{"good", 0}, {"parse", 1}, {"command", 2}, {"wheel", 3}};
        auto kind = kinds.find(o.text("kind", "good"));
        int port = static_cast<int>(o.integer("port", 0));
        if (kind == kinds.end() || port < 0 || port > 3 || (kind->second >= 2 && port != 0)) {
            error = "unknown counter event or port";
            return false;
        }
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        char line[64];
        std::snprintf(line, sizeof line, "%c %%d %d %d", o.integer("release", 0) ? 'A' : 'F', kind->second, port);
        op.line = line;
        s.control.push_back(op);
    } else if (keyword == "collide") {
        ControlOp op;
        op.at_ns = o.number("at", 0) * 1000.0;
        op.segment = static_cast<int>(o.integer("segment", 1));
        char line[64];
        std::snprintf(line, sizeof line, "C %%d %04x", static_cast<unsigned>(o.integer("addr", 0x100)));
        op.line = line;
        s.control.push_back(op);
    } else if (keyword == "plusarg") {
        for (auto &entry : o.values) {
            o.used.insert(entry.first);
            s.plusargs.push_back("+" + entry.first + "=" + entry.second);
        }
    } else if (keyword == "rxstop") {
        Frame stop;
        stop.item = 1;
        stop.port = static_cast<int>(o.integer("port", 0));
        stop.segment = static_cast<int>(o.integer("segment", 1));
        stop.offset_ns = o.number("at", 0) * 1000.0;
        stop.stop_ns = static_cast<int>(o.number("for", 2) * 1000.0);
        stop.down_ns = static_cast<int>(o.number("down", 2) * 1000.0);
        int cut = static_cast<int>(o.integer("cut", -1));
        if (cut >= 0) {
            // A jumbo frame in flight when the clock stops
            Frame frame;
            frame.id = gen.next_id++;
            frame.port = stop.port;
            frame.segment = stop.segment;
            frame.offset_ns = stop.offset_ns;
            frame.klass = 1;
            frame.life = 100000;
            frame.output = 0;
            frame.cut_at = cut;
            frame.stop_ns = stop.stop_ns;
            frame.down_ns = stop.down_ns;
            int destination = gen.pick_destination({}, false);
            gen.assign_sync(frame, frame.offset_ns, "ok");
            gen.finish_frame(frame, kMaxFrame, destination < 0 ? 0 : destination, 0);
            frame.output = destination < 0 ? -1 : s.config.route[destination].port;
            s.frames.push_back(frame);
        } else {
            s.frames.push_back(stop);
        }
    } else if (keyword == "wait_throttle") {
        for (int port : parse_list(o.text("ports", "0,1,2,3"))) {
            Frame wait;
            wait.item = 2;
            wait.port = port;
            wait.segment = static_cast<int>(o.integer("segment", 1));
            wait.after_throttle = 1;
            wait.offset_ns = o.number("delay", 0) * 1000.0;
            s.frames.push_back(wait);
        }
    }
    if (keyword == "limit" || keyword == "bounds" || keyword == "control" || keyword == "thresholds" ||
        keyword == "accepts" || keyword == "delivery" || keyword == "checks" || keyword == "drain" ||
        keyword == "bxstop" || keyword == "bxcmd" || keyword == "write" || keyword == "read" ||
        keyword == "egress" || keyword == "reset" || keyword == "rxstop" || keyword == "wait_throttle" ||
        keyword == "share" || keyword == "latency" || keyword == "level1_deadline" ||
        keyword == "oscstop" || keyword == "pulse" || keyword == "undriven" || keyword == "flip" || keyword == "plusarg" || keyword == "event" || keyword == "collide" ||
        keyword == "traffic" || keyword == "frame" || keyword == "pause" || keyword == "fill") {
        if (keyword != "traffic" && keyword != "frame" && keyword != "pause" && keyword != "fill") {
            std::string bad = o.unused();
            if (!bad.empty()) {
                error = "unknown option " + bad + " for " + keyword;
                return false;
            }
            return true;
        }
    } else {
        error = "unknown keyword " + keyword;
        return false;
    }

    // Deferred lines need the bunch-clock timeline and are kept as text
    return true;
}

struct Deferred {
    std::string keyword;
    std::string rest;
    int line;
};

// The frame's first byte is taken to reach the pin at its offset, which holds
// for back-to-back traffic at load 1.0.
bool set_slot_life(const Scenario &s, Frame &frame, std::string &error) {
    int64_t life = s.slot_deadline - static_cast<int64_t>(std::llround(frame.offset_ns / kCrossingNs));
    if (life <= 0) {
        error = "a frame with deadline=slot arrives after the deadline";
        return false;
    }
    frame.life = static_cast<uint32_t>(life);
    frame.slot_deadline = true;
    return true;
}

bool expand_deferred(Generator &gen, const Deferred &item, std::string &error) {
    Scenario &s = gen.scenario;
    std::istringstream in(item.rest);
    Options o = parse_options(in);
    int segment = static_cast<int>(o.integer("segment", 1));
    int after_throttle = static_cast<int>(o.integer("after_throttle", 0));

    if (item.keyword == "pause") {
        int port = static_cast<int>(o.integer("port", 0));
        int repeat = static_cast<int>(o.integer("repeat", 1));
        double every = o.number("every", 10.0) * 1000.0;
        for (int r = 0; r < repeat; r++) {
            Frame frame;
            frame.id = gen.next_id++;
            frame.port = port;
            frame.segment = segment;
            frame.after_throttle = after_throttle;
            frame.kind = kPause;
            frame.pause_quanta = static_cast<uint16_t>(o.integer("quanta", 100));
            frame.bad_fcs = o.integer("fcs", 0) != 0;
            frame.offset_ns = o.number("at", 0) * 1000.0 + r * every;
            gen.finish_frame(frame, 64, 0, 0);
            s.frames.push_back(frame);
        }
    } else if (item.keyword == "frame") {
        Frame frame;
        frame.id = gen.next_id++;
        frame.port = static_cast<int>(o.integer("port", 0));
        frame.segment = segment;
        frame.after_throttle = after_throttle;
        frame.offset_ns = o.number("at", 0) * 1000.0;
        frame.klass = static_cast<int>(o.integer("class", 0));
        frame.life = static_cast<uint32_t>(o.integer("life", frame.klass ? 100000 : 8000));
        frame.vlan = o.integer("vlan", 0) != 0;
        frame.zero_checksum = o.integer("zerosum", 0) != 0;
        frame.kind = kind_from_name(o.text("kind", "good"));
        frame.cutoff_ns = static_cast<int>(o.integer("cutoff_ns", -1));
        if (frame.kind < 0) {
            error = "unknown frame kind";
            return false;
        }
        int repeat = static_cast<int>(o.integer("repeat", 1));
        double every = o.number("every", 1.0) * 1000.0;
        // A negative step can give a run of frames one deadline tick
        int64_t life_step = o.integer("life_step", 0);
        int length = static_cast<int>(o.integer("len", 64));
        int destination = static_cast<int>(o.integer("dest", -1));
        std::string sync = o.text("sync", "ok");
        int parse_fault = static_cast<int>(o.integer("fault", frame.kind == kParseError ? 4 : 0));
        int error_at = static_cast<int>(o.integer("error_at", frame.kind == kReceiveError ? 30 : -1));
        bool slot = o.text("deadline", "") == "slot";
        if (slot && s.slot_deadline < 0) {
            error = "deadline=slot needs a level1_deadline line";
            return false;
        }
        for (int r = 0; r < repeat; r++) {
            Frame copy = frame;
            if (r > 0)
                copy.id = gen.next_id++;
            copy.offset_ns = frame.offset_ns + r * every;
            copy.life = static_cast<uint32_t>(std::max<int64_t>(0, static_cast<int64_t>(frame.life) + r * life_step));
            if (slot && !set_slot_life(s, copy, error))
                return false;
            copy.error_at = error_at;
            int chosen = destination >= 0 ? destination : gen.pick_destination({}, frame.kind == kUnrouted);
            if (chosen < 0) {
                error = "no route fits the frame";
                return false;
            }
            gen.assign_sync(copy, copy.offset_ns, sync);
            if (o.has("event"))
                copy.event = static_cast<uint32_t>(o.integer("event", 0));
            if (o.has("bunch"))
                copy.bunch = static_cast<uint32_t>(o.integer("bunch", 0));
            copy.output = s.config.route[chosen].valid ? s.config.route[chosen].port : -1;
            gen.finish_frame(copy, length, chosen, parse_fault);
            s.frames.push_back(copy);
        }
    } else if (item.keyword == "traffic" || item.keyword == "fill") {
        std::vector<int> ports = parse_list(o.text("ports", "0,1,2,3"));
        double start = o.number("start", 10.0) * 1000.0;
        double stop = o.number("stop", 200.0) * 1000.0;
        double load = o.number("load", 0.5);
        int low = static_cast<int>(o.integer("min", 64));
        int high = static_cast<int>(o.integer("max", 1518));
        double jumbo = o.number("jumbo", 0.0);
        double class1 = o.number("class1", 0.3);
        uint32_t life0 = static_cast<uint32_t>(o.integer("life0", 12000));
        uint32_t life1 = static_cast<uint32_t>(o.integer("life1", 400000));
        double vlan = o.number("vlan", 0.0);
        double zero = o.number("zerosum", 0.0);
        double clamp = o.number("clamp", 0.0);
        double mismatch = o.number("mismatch", 0.0);
        std::vector<int> outputs = parse_list(o.text("outputs", ""));
        int count_limit = static_cast<int>(o.integer("count", 1 << 30));
        int cutoff = static_cast<int>(o.integer("cutoff_ns", -1));
        bool rotate = o.integer("rotate", 0) != 0;
        bool slot = o.text("deadline", "") == "slot";
        if (slot && s.slot_deadline < 0) {
            error = "deadline=slot needs a level1_deadline line";
            return false;
        }
        std::vector<int> sizes = parse_list(o.text("sizes", ""));
        double probability[8] = {0};
        probability[kBadFcs] = o.number("fcs", 0.0);
        probability[kRunt] = o.number("runt", 0.0);
        probability[kOversize] = o.number("oversize", 0.0);
        probability[kParseError] = o.number("parse", 0.0);
        probability[kUnrouted] = o.number("unrouted", 0.0);
        probability[kReceiveError] = o.number("rxer", 0.0);
        for (int port : ports) {
            double t = start + port * 37.0;
            int count = 0;
            while (t < stop && count < count_limit) {
                Frame frame;
                frame.id = gen.next_id++;
                frame.port = port;
                frame.segment = segment;
                frame.after_throttle = after_throttle;
                frame.offset_ns = t;
                frame.cutoff_ns = cutoff;
                double draw = gen.uniform();
                frame.kind = kGood;
                for (int k = kBadFcs; k <= kReceiveError; k++) {
                    if (draw < probability[k]) {
                        frame.kind = k;
                        break;
                    }
                    draw -= probability[k];
                }
                frame.klass = gen.uniform() < class1 ? 1 : 0;
                frame.life = frame.klass ? life1 : life0;
                if (gen.uniform() < clamp)
                    frame.life = gen.uniform() < 0.5 ? s.config.life_min[frame.klass] / 2
                                                     : s.config.life_max[frame.klass] + 1000;
                if (slot && !set_slot_life(s, frame, error))
                    return false;
                frame.vlan = gen.uniform() < vlan;
                frame.zero_checksum = gen.uniform() < zero;
                int length = gen.length_for_kind(frame.kind, low, high, jumbo);
                if (!sizes.empty() && frame.kind == kGood)
                    length = sizes[count % sizes.size()];
                if (frame.vlan && length < 68)
                    length = 68;
                // Rotation sends frame k of port p to output p + k, so that the
                // outputs share the inputs evenly.
                int destination = rotate ? (port + count) % 4 : gen.pick_destination(outputs, frame.kind == kUnrouted);
                if (destination < 0) {
                    error = "no route fits the traffic";
                    return false;
                }
                int parse_fault = frame.kind == kParseError ? gen.between(1, 10) : 0;
                if (frame.kind == kReceiveError)
                    frame.error_at = gen.between(20, std::max(21, length - 8));
                gen.assign_sync(frame, t, gen.uniform() < mismatch ? "bunch" : "ok");
                frame.output = s.config.route[destination].valid ? s.config.route[destination].port : -1;
                gen.finish_frame(frame, length, destination, parse_fault);
                s.frames.push_back(frame);
                count++;
                t += (frame.bytes.size() + 20) * 8.0 / load;
            }
        }
    }
    std::string bad = o.unused();
    if (!bad.empty()) {
        char text[160];
        std::snprintf(text, sizeof text, "line %d: unknown option %s for %s", item.line, bad.c_str(), item.keyword.c_str());
        error = text;
        return false;
    }
    return true;
}

}  // namespace

bool load_scenario(const std::string &path, Scenario &scenario, std::string &error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    for (int i = 0; i < 16; i++) {
        scenario.config.route[i].valid = i < 12;
        scenario.config.route[i].port = i % 4;
    }
    scenario.name = path.substr(path.find_last_of('/') + 1);
    Generator gen(scenario);
    std::vector<Deferred> deferred;
    std::string line;
    int number = 0;
    double end_ns = 0.0;
    while (std::getline(file, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream in(line);
        std::string keyword;
        if (!(in >> keyword))
            continue;
        if (keyword == "seed") {
            uint32_t seed = 1;
            in >> seed;
            scenario.seed = seed;
            gen.random.seed(seed);
            continue;
        }
        if (keyword == "traffic" || keyword == "frame" || keyword == "pause" || keyword == "fill") {
            std::string rest;
            std::getline(in, rest);
            deferred.push_back({keyword, rest, number});
            std::istringstream probe(rest);
            Options o = parse_options(probe);
            end_ns = std::max(end_ns, o.number(o.has("stop") ? "stop" : "at", 0.0) * 1000.0);
            continue;
        }
        std::istringstream again(line);
        again >> keyword;
        std::string message;
        if (!parse_line(gen, keyword, again, message)) {
            error = "line " + std::to_string(number) + ": " + message;
            return false;
        }
    }
    for (auto &op : scenario.control)
        end_ns = std::max(end_ns, op.at_ns);
    for (auto &stop : gen.stops)
        end_ns = std::max(end_ns, stop.at_ns + stop.for_ns + std::max(0.0, stop.resync_ns));
    gen.build_timeline(end_ns + 50000.0);
    for (auto &item : deferred)
        if (!expand_deferred(gen, item, error))
            return false;
    std::stable_sort(scenario.frames.begin(), scenario.frames.end(), [](const Frame &a, const Frame &b) {
        if (a.segment != b.segment)
            return a.segment < b.segment;
        if (a.after_throttle != b.after_throttle)
            return a.after_throttle < b.after_throttle;
        if (a.after_throttle && (a.item == 2) != (b.item == 2))
            return a.item == 2;
        return a.offset_ns < b.offset_ns;
    });
    for (auto &frame : scenario.frames)
        scenario.segments = std::max(scenario.segments, frame.segment);
    if (scenario.final_reads.empty()) {
        for (int port = 0; port < 4 && scenario.read_port_counters; port++)
            for (int n = 0; n <= kLinkDown; n++)
                if (scenario.read_port_counters == 1 || n == kQueued || n == kTransmitted)
                    scenario.final_reads.push_back(kPortBase + 16 * port + n);
        for (int r = kExpired; r <= kFramerExpired; r++)
            scenario.final_reads.push_back(r);
        scenario.final_reads.push_back(kUpsetLogCount);
        scenario.final_reads.push_back(kUpsetLogLost);
        if (scenario.read_upset_log) {
            int waiting = std::min<int>(16, static_cast<int>(scenario.flips.size()) + scenario.undriven_reads);
            for (int i = 0; i <= waiting; i++)
                scenario.final_reads.push_back(kUpsetLogEntry);
            scenario.final_reads.push_back(kUpsetLogCount);
        }
        scenario.final_reads.push_back(kUsedCells);
        if (scenario.throttle_check)
            scenario.final_reads.push_back(kUsedCellsPeak);
        scenario.final_reads.push_back(kFreeCells);
        scenario.final_reads.push_back(kStatus);
        if (scenario.read_voq_counts)
            for (int v = 0; v < 32; v++)
                scenario.final_reads.push_back(kVoqCount + v);
    }
    return true;
}

// STIMULUS FILES
static void write_config(FILE *control, const Scenario &s) {
    std::fprintf(control, "B 1500000\nR 0 %04x\n", kId);
    for (int i = 0; i < 16; i++)
        std::fprintf(control, "W 0 %04x %08x\n", kRoute + i,
                     s.config.route[i].valid ? (4u | static_cast<unsigned>(s.config.route[i].port)) : 0u);
    if (s.config.write_bounds) {
        std::fprintf(control, "W 0 %04x %08x\n", kClass0LifeMin, s.config.life_min[0]);
        std::fprintf(control, "W 0 %04x %08x\n", kClass0LifeMax, s.config.life_max[0]);
        std::fprintf(control, "W 0 %04x %08x\n", kClass1LifeMin, s.config.life_min[1]);
        std::fprintf(control, "W 0 %04x %08x\n", kClass1LifeMax, s.config.life_max[1]);
    }
    if (s.config.throttle_on >= 0)
        std::fprintf(control, "W 0 %04x %08x\n", kThrottleOn, static_cast<unsigned>(s.config.throttle_on));
    if (s.config.throttle_off >= 0)
        std::fprintf(control, "W 0 %04x %08x\n", kThrottleOff, static_cast<unsigned>(s.config.throttle_off));
    std::fprintf(control, "W 0 %04x %08x\n", kControl, s.config.control);
    for (int r : {kClass0LifeMin, kClass0LifeMax, kClass1LifeMin, kClass1LifeMax, kThrottleOn, kThrottleOff,
                  kUsedCells, kFreeCells})
        std::fprintf(control, "R 0 %04x\n", r);
}

bool write_stimulus(const Scenario &s, const std::string &dir, std::string &error) {
    // Receive streams
    for (int port = 0; port < 4; port++) {
        std::string path = dir + "/rx" + std::to_string(port) + ".stim";
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) {
            error = "cannot write " + path;
            return false;
        }
        int segment = 0;
        for (auto &frame : s.frames) {
            if (frame.port != port)
                continue;
            while (segment < frame.segment) {
                segment++;
                std::fprintf(out, "Y %d\n", segment);
            }
            if (frame.item == 1) {
                std::fprintf(out, "K %d %d %d\n", static_cast<int>(frame.offset_ns), frame.stop_ns, frame.down_ns);
            } else if (frame.item == 2) {
                std::fprintf(out, "W %d\n", static_cast<int>(frame.offset_ns));
            } else {
                std::fprintf(out, "F %d %d %zu 0 %d %d %d\n", frame.id, static_cast<int>(frame.offset_ns),
                             frame.bytes.size(), frame.error_at, frame.cutoff_ns, frame.cut_at);
                for (size_t i = 0; i < frame.bytes.size(); i++)
                    std::fprintf(out, "%02x%c", frame.bytes[i], (i % 32 == 31 || i + 1 == frame.bytes.size()) ? '\n' : ' ');
                if (frame.cut_at >= 0)
                    std::fprintf(out, "K -1 %d %d\n", frame.stop_ns, frame.down_ns);
            }
        }
        std::fprintf(out, "E\n");
        std::fclose(out);
    }

    // Bunch clock
    {
        std::string path = dir + "/bx.stim";
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) {
            error = "cannot write " + path;
            return false;
        }
        std::fprintf(out, "Y 1\n");
        for (auto &op : s.bx) {
            if (op.op == 'A')
                std::fprintf(out, "A %lld\n", static_cast<long long>(op.crossing));
            else
                std::fprintf(out, "%c %lld %lld\n", op.op, static_cast<long long>(op.crossing),
                             static_cast<long long>(op.value));
        }
        std::fprintf(out, "E\n");
        std::fclose(out);
    }

    // Control stream
    std::string path = dir + "/ctl.stim";
    FILE *control = std::fopen(path.c_str(), "w");
    if (!control) {
        error = "cannot write " + path;
        return false;
    }
    for (int segment = 1; segment <= s.segments; segment++) {
        write_config(control, s);
        if (segment == 1 && s.slot_deadline >= 0) {
            const int64_t slot = 256 * 64;
            std::fprintf(control, "I %lld %lld\n", static_cast<long long>(slot),
                         static_cast<long long>(((8 - s.slot_deadline) % slot + slot) % slot));
        }
        std::fprintf(control, "G %d\n", segment);
        std::vector<ControlOp> ops;
        for (auto &op : s.control)
            if (op.segment == segment)
                ops.push_back(op);
        // File order is kept: a reset moves the barrier, and later offsets count from it.
        std::stable_sort(ops.begin(), ops.end(), [](const ControlOp &a, const ControlOp &b) {
            return a.after_throttle < b.after_throttle;
        });
        bool waited = false;
        for (auto &op : ops) {
            if (op.after_throttle && !waited) {
                std::fprintf(control, "P 0 %d\n", static_cast<int>(s.drain_limit_ns));
                waited = true;
            }
            std::fprintf(control, op.line.c_str(), static_cast<int>(op.at_ns));
            std::fprintf(control, "\n");
        }
    }
    std::fprintf(control, "Q %d %d\n", static_cast<int>(s.drain_quiet_ns), static_cast<int>(s.drain_limit_ns));
    for (int r : s.final_reads)
        std::fprintf(control, "R 0 %04x\n", r);
    std::fprintf(control, "E\n");
    std::fclose(control);

    FILE *extra = std::fopen((dir + "/plusargs").c_str(), "w");
    if (!extra) {
        error = "cannot write " + dir + "/plusargs";
        return false;
    }
    for (auto &arg : s.plusargs)
        std::fprintf(extra, "%s\n", arg.c_str());
    std::fclose(extra);

    FILE *limit = std::fopen((dir + "/limit_us").c_str(), "w");
    if (limit) {
        std::fprintf(limit, "%d\n", static_cast<int>(s.limit_us));
        std::fclose(limit);
    }
    return true;
}

}  // namespace rqm
