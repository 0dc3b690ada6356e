#include <functional>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "rqm_model.h"

using namespace rqm;

namespace {

int usage() {
    std::fprintf(stderr, "usage: rqm_model gen|check|selftest SCENARIO DIR\n");
    return 2;
}

bool print_result(const std::string &name, const CheckResult &result) {
    for (auto &note : result.notes)
        std::printf("  note: %s\n", note.c_str());
    size_t shown = 0;
    for (auto &failure : result.failures) {
        if (shown++ == 200) {
            std::printf("  ... %zu more\n", result.failures.size() - 200);
            break;
        }
        std::printf("  FAIL: %s\n", failure.c_str());
    }
    std::printf("%s %s\n", result.passed() ? "PASS" : "FAIL", name.c_str());
    return result.passed();
}

// Rewrites one log file through an editing function
bool edit_file(const std::string &path, const std::function<void(std::string &)> &edit) {
    std::ifstream in(path);
    if (!in)
        return false;
    std::stringstream buffer;
    buffer << in.rdbuf();
    std::string text = buffer.str();
    edit(text);
    std::ofstream out(path);
    out << text;
    return true;
}


// Frame records of a transmit log: header line, bytes, closing line
struct Block {
    std::string begin;
    std::vector<uint8_t> bytes;
    std::string end;
};

std::vector<Block> read_blocks(const std::string &path) {
    std::vector<Block> blocks;
    std::ifstream in(path);
    std::string line;
    while (std::getline(in, line)) {
        if (line.rfind("B ", 0) == 0) {
            Block block;
            block.begin = line;
            std::getline(in, line);
            std::istringstream bytes(line);
            std::string token;
            while (bytes >> token)
                block.bytes.push_back(static_cast<uint8_t>(std::stoul(token, nullptr, 16)));
            std::getline(in, block.end);
            blocks.push_back(block);
        }
    }
    return blocks;
}

void write_blocks(const std::string &path, const std::vector<Block> &blocks) {
    std::ofstream out(path);
    for (auto &block : blocks) {
        out << block.begin << "\n";
        for (uint8_t b : block.bytes) {
            char text[4];
            std::snprintf(text, sizeof text, "%02x ", b);
            out << text;
        }
        out << "\n" << block.end << "\n";
    }
}

// SELF-TEST
// The ideal logs must pass, and every planted fault must fail.
int selftest(const Scenario &scenario, const std::string &dir) {
    std::string error;
    struct Fault {
        const char *name;
        std::function<void(const std::string &)> plant;
    };
    auto nth_line = [](std::string &text, const std::string &prefix, int n) -> size_t {
        size_t at = 0;
        int seen = 0;
        while ((at = text.find(prefix, at)) != std::string::npos) {
            if ((at == 0 || text[at - 1] == '\n') && seen++ == n)
                return at;
            at++;
        }
        return std::string::npos;
    };
    std::vector<Fault> faults = {
        {"none", [](const std::string &) {}},
        {"wrong byte in an expected frame", [&](const std::string &d) {
             edit_file(d + "/tx0.log", [&](std::string &t) {
                 size_t at = nth_line(t, "B ", 0);
                 at = t.find('\n', at) + 1 + 3 * 40;
                 t[at] = t[at] == '0' ? '1' : '0';
             });
         }},
        {"frame missing", [&](const std::string &d) {
             edit_file(d + "/tx1.log", [&](std::string &t) {
                 size_t at = nth_line(t, "B ", 0);
                 size_t end = t.find("\nF ", at);
                 end = t.find('\n', end + 1) + 1;
                 t.erase(at, end - at);
             });
         }},
        {"frame sent twice", [&](const std::string &d) {
             edit_file(d + "/tx2.log", [&](std::string &t) {
                 size_t at = nth_line(t, "B ", 0);
                 size_t end = t.find("\nF ", at);
                 end = t.find('\n', end + 1) + 1;
                 t += t.substr(at, end - at);
             });
         }},
        {"frame late", [&](const std::string &d) {
             edit_file(d + "/tx3.log", [&](std::string &t) {
                 size_t at = nth_line(t, "F ", 0);
                 size_t space = t.find(' ', at + 2);
                 t.replace(at + 2, space - at - 2, "999999999999999");
             });
         }},
        {"VOQ order swapped", [&](const std::string &d) {
             // Two frames of one VOQ change places, each keeping its time slot
             for (int port = 0; port < 4; port++) {
                 std::string path = d + "/tx" + std::to_string(port) + ".log";
                 std::vector<Block> blocks = read_blocks(path);
                 for (size_t i = 0; i + 1 < blocks.size(); i++) {
                     const std::vector<uint8_t> &a = blocks[i].bytes, &b = blocks[i + 1].bytes;
                     if (a.size() > 60 && b.size() > 60 && a[15] == b[15] && a[8 + 14 + 29 + (a[20] == 0x81 ? 4 : 0)] ==
                                                                                 b[8 + 14 + 29 + (b[20] == 0x81 ? 4 : 0)]) {
                         std::swap(blocks[i].bytes, blocks[i + 1].bytes);
                         std::string count_a = blocks[i].end, count_b = blocks[i + 1].end;
                         blocks[i].end = count_a.substr(0, count_a.find(' ', count_a.find(' ', 2) + 1) + 1) +
                                         std::to_string(blocks[i].bytes.size()) + " 0";
                         blocks[i + 1].end = count_b.substr(0, count_b.find(' ', count_b.find(' ', 2) + 1) + 1) +
                                             std::to_string(blocks[i + 1].bytes.size()) + " 0";
                         write_blocks(path, blocks);
                         return;
                     }
                 }
             }
         }},
        {"wrong status bit with a consistent checksum", [&](const std::string &d) {
             std::string path = d + "/tx0.log";
             std::vector<Block> blocks = read_blocks(path);
             if (blocks.empty())
                 return;
             std::vector<uint8_t> frame(blocks[0].bytes.begin() + 8, blocks[0].bytes.end());
             frame = patch_status(frame, 1 << kSyncNotDoneBit);
             frame.insert(frame.begin(), blocks[0].bytes.begin(), blocks[0].bytes.begin() + 8);
             blocks[0].bytes = frame;
             write_blocks(path, blocks);
         }},
        {"counter off by one", [&](const std::string &d) {
             edit_file(d + "/ctl.log", [&](std::string &t) {
                 size_t at = t.find(" 0101 ");
                 size_t end = t.find('\n', at);
                 t.replace(end - 8, 8, "00000007");
             });
         }},
        {"cell leaked", [&](const std::string &d) {
             edit_file(d + "/ctl.log", [&](std::string &t) {
                 size_t at = t.rfind(" 0014 ");
                 t.replace(at + 6, 8, "00003fbf");
             });
         }},
        {"run cut short", [&](const std::string &d) {
             edit_file(d + "/ctl.log", [&](std::string &t) { t.erase(t.rfind("END")); });
         }},
        {"unparsed line", [&](const std::string &d) {
             edit_file(d + "/ctl.log", [&](std::string &t) { t += "garbage\n"; });
         }},
        {"missing log", [&](const std::string &d) { std::remove((d + "/bx.log").c_str()); }},
    };
    int passed = 0, failed = 0;
    for (auto &fault : faults) {
        if (!write_ideal_logs(scenario, dir, error)) {
            std::printf("FAIL selftest: %s\n", error.c_str());
            return 1;
        }
        fault.plant(dir);
        CheckResult result = check_run(scenario, dir);
        bool want_pass = std::string(fault.name) == "none";
        bool good = result.passed() == want_pass;
        std::printf("  %s: checker %s (%s)\n", fault.name, result.passed() ? "passed" : "failed",
                    good ? "as it must" : "WRONG");
        if (!good)
            for (auto &failure : result.failures)
                std::printf("    %s\n", failure.c_str());
        if (!want_pass && !result.failures.empty())
            std::printf("    first report: %s\n", result.failures.front().c_str());
        good ? passed++ : failed++;
    }
    std::printf("%s selftest %s (%d of %zu planted cases judged right)\n", failed ? "FAIL" : "PASS",
                scenario.name.c_str(), passed, faults.size());
    return failed ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc != 4)
        return usage();
    std::string command = argv[1];
    Scenario scenario;
    std::string error;
    if (!load_scenario(argv[2], scenario, error)) {
        std::printf("FAIL %s: %s\n", argv[2], error.c_str());
        return 1;
    }
    if (command == "gen") {
        if (!write_stimulus(scenario, argv[3], error)) {
            std::printf("FAIL %s: %s\n", scenario.name.c_str(), error.c_str());
            return 1;
        }
        int frames = 0;
        for (auto &frame : scenario.frames)
            frames += frame.item == 0;
        std::printf("%s: %d frames, %zu bunch-clock operations\n", scenario.name.c_str(), frames, scenario.bx.size());
        return 0;
    }
    if (command == "check")
        return print_result(scenario.name, check_run(scenario, argv[3])) ? 0 : 1;
    if (command == "selftest")
        return selftest(scenario, argv[3]);
    return usage();
}
