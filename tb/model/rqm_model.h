#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace rqm {

// CARD CONSTANTS
constexpr double kCrossingNs = 1.0e9 / 40.079e6;
constexpr int kCells = 16384;
constexpr int kMaxFrame = 9022;
constexpr int kMinFrame = 64;
constexpr int kBunchesPerOrbit = 3564;
constexpr int kHistoryDepth = 1024;

// Register word addresses
enum Register : int {
    kId = 0x0000,
    kStatus = 0x0001,
    kControl = 0x0002,
    kScratch = 0x0003,
    kThrottleOn = 0x0010,
    kThrottleOff = 0x0011,
    kUsedCells = 0x0012,
    kUsedCellsPeak = 0x0013,
    kFreeCells = 0x0014,
    kClass0LifeMin = 0x0020,
    kClass0LifeMax = 0x0021,
    kClass1LifeMin = 0x0022,
    kClass1LifeMax = 0x0023,
    kRoute = 0x0030,
    kExpired = 0x0040,
    kCorrected = 0x0041,
    kUncorrectable = 0x0042,
    kSyncMismatch = 0x0043,
    kSyncNotDone = 0x0044,
    kHoldover = 0x0045,
    kNoCell = 0x0046,
    kCommandErrors = 0x0047,
    kWheelExpired = 0x0048,
    kFramerExpired = 0x0049,
    kUpsetLogCount = 0x0050,
    kUpsetLogEntry = 0x0051,
    kUpsetLogLost = 0x0052,
    kBunchCount = 0x0070,
    kEventCount = 0x0071,
    kTimeT = 0x0072,
    kPortBase = 0x0100,
    kVoqCount = 0x0200,
};

enum PortCounter : int {
    kRxGood = 0,
    kRxFcs = 1,
    kRxRunt = 2,
    kRxOversize = 3,
    kRxOverflow = 4,
    kRxParse = 5,
    kRxUnrouted = 6,
    kRxPause = 7,
    kQueued = 8,
    kTransmitted = 9,
    kLinkDown = 10,
};

enum StatusBit : int {
    kSyncMismatchBit = 0,
    kHoldoverBit = 1,
    kSyncNotDoneBit = 2,
    kClampBit = 3,
};

// FRAME KINDS
enum Kind : int {
    kGood,
    kBadFcs,
    kRunt,
    kOversize,
    kParseError,
    kUnrouted,
    kPause,
    kReceiveError,
};

const char *kind_name(int kind);

// One frame of the stimulus, as the generator built it.
struct Frame {
    int id = 0;
    int port = 0;
    int segment = 1;           // go level the frame waits for
    int after_throttle = 0;    // 1: sent only after the throttle is seen
    double offset_ns = 0.0;    // earliest start, relative to its barrier
    int cutoff_ns = -1;        // skipped once the throttle has been high this long
    int error_at = -1;         // byte with RX_ER
    int cut_at = -1;           // receive clock stops after this many bytes
    int stop_ns = 0;
    int down_ns = 0;
    int item = 0;              // 0 frame, 1 clock stop, 2 wait for the throttle
    int kind = kGood;
    int output = -1;
    int klass = 0;
    uint32_t life = 0;
    uint32_t event = 0;
    uint32_t bunch = 0;
    bool vlan = false;
    bool zero_checksum = false;
    bool bad_fcs = false;      // PAUSE frame with a spoiled FCS
    bool slot_deadline = false;  // life runs to the scenario's level-1 deadline
    uint16_t pause_quanta = 0;
    std::vector<uint8_t> bytes;  // FCS included
};

struct Route {
    bool valid = false;
    int port = 0;
};

// Card configuration as the generator writes it
struct Config {
    Route route[16];
    uint32_t life_min[2] = {1002, 16032};
    uint32_t life_max[2] = {16032, 2003950};
    uint32_t control = 0xFF;
    bool write_bounds = false;
    int64_t throttle_on = -1;
    int64_t throttle_off = -1;
};

// Timed control-stream action, relative to a barrier
struct ControlOp {
    double at_ns = 0.0;
    std::string line;          // stimulus line without its time
    int segment = 1;
    int after_throttle = 0;
};

// Upset planted by the testbench. The FIFO kinds flip the entry written by
// the first push after the given time, the cell-link kind the link of a
// port's last popped cell just before the scrubber reads it.
enum FlipKind : int {
    kFlipPrefetch = 0,
    kFlipEnqueue = 1,
    kFlipFree = 2,
    kFlipList = 3,
    kFlipCellLink = 4,
    kFlipCellLinkPop = 5,      // as above, in a slot that pops the same port
    kFlipCellLinkAny = 6,      // as kFlipCellLink, on the first port the scrubber reaches
    kFlipVoter = 7,            // one copy of a voted register; port is the domain, bit the position
};

struct Flip {
    int kind = kFlipPrefetch;
    int port = 0;
    int bit = 0;
    int segment = 1;
    double at_ns = 0.0;
};

// Reset request shorter than a clock period, on reset_n or a PLL lock output.
// It ends its segment like a board reset when the card takes it.
enum PulseSource : int {
    kPulsePin = 0,
    kPulseLockA = 1,
    kPulseLockB = 2,
};

struct Pulse {
    int source = kPulsePin;
    int width_ps = 0;
    int segment = 1;
};

// Class services of some inputs on one output, counted by departure in a window
struct Share {
    int output = 0;
    int klass = 1;
    std::vector<int> inputs;
    double from_ns = 0.0;
    double to_ns = 0.0;
    int spread = 1;
};

// Pin-to-pin latency of one class on some outputs, last byte in to last byte out
struct LatencyBound {
    int klass = 0;
    std::vector<int> outputs;
    double max_ns = 0.0;
};

struct Expectation {
    std::string what;          // register name or check name
    std::string op;
    int64_t value = 0;
};

struct Scenario {
    std::string name;
    uint32_t seed = 1;
    Config config;
    std::vector<Frame> frames;
    std::vector<ControlOp> control;
    // bunch-clock stream: crossing index relative to the anchor
    struct BxOp { int64_t crossing; char op; int64_t value; };
    std::vector<BxOp> bx;
    int segments = 1;
    double ready_us = 300.0;   // estimated time from reset release to buffer ready
    double drain_quiet_ns = 20000.0;
    double drain_limit_ns = 3000000.0;
    double limit_us = 20000.0;
    double arrival_allowance_ns = 2000.0;
    double holdover_window_ns = 5000.0;
    bool exact_delivery = true;
    bool throttle_check = false;
    bool read_voq_counts = false;
    bool read_upset_log = false;
    int throttle_follow = 0;   // every rise of the count above THROTTLE_ON is followed by the pin
    bool line_rate = false;    // no output idles while a frame for it waits
    std::vector<Share> shares;
    std::vector<LatencyBound> latency;
    int64_t slot_deadline = -1;  // crossings after go, 8 past the first crossing of a level-1 slot
    std::vector<Flip> flips;
    std::vector<Pulse> pulses;
    bool list_room_check = false;  // some output must run out of cell-list room
    int undriven_reads = 0;
    std::vector<std::string> plusargs;
    int read_port_counters = 1;  // 0 none, 1 all, 2 queued and transmitted only
    int no_cell_allowed = 0;
    std::vector<Expectation> expect;
    std::vector<std::string> notes;
    std::vector<int> final_reads;
};

// FRAME UTILITIES
uint32_t crc32(const uint8_t *data, size_t length);
uint16_t ones_sum(const uint8_t *data, size_t length, uint32_t start = 0);
uint16_t fold(uint32_t sum);
std::vector<uint8_t> build_fragment(const Frame &frame, int length, uint32_t destination, int parse_fault);
std::vector<uint8_t> build_pause(int port, uint16_t quanta, uint32_t id);
void append_fcs(std::vector<uint8_t> &bytes);
bool fcs_ok(const std::vector<uint8_t> &bytes);
uint32_t frame_id(const std::vector<uint8_t> &bytes);
int ip_offset(const std::vector<uint8_t> &bytes);
bool ipv4_checksum_ok(const std::vector<uint8_t> &bytes);
bool udp_checksum_ok(const std::vector<uint8_t> &bytes);
std::vector<uint8_t> patch_status(const std::vector<uint8_t> &bytes, uint8_t status);
uint8_t status_byte(const std::vector<uint8_t> &bytes);

// SCENARIOS
bool load_scenario(const std::string &path, Scenario &scenario, std::string &error);
bool write_stimulus(const Scenario &scenario, const std::string &dir, std::string &error);

// CHECKS
struct CheckResult {
    std::vector<std::string> failures;
    std::vector<std::string> notes;
    bool passed() const { return failures.empty(); }
};
CheckResult check_run(const Scenario &scenario, const std::string &dir);

// Status byte that an ideal card gives each frame, judged from the run's logs
std::map<int, uint8_t> ideal_status(const Scenario &scenario, const std::string &dir);

// Writes logs of an ideal card for the stimulus, used by the self-test.
bool write_ideal_logs(const Scenario &scenario, const std::string &dir, std::string &error);

}  // namespace rqm
