#include "rqm_model.h"

namespace rqm {

const char *kind_name(int kind) {
    static const char *names[] = {"good", "bad FCS", "runt", "oversize", "parse error", "unrouted",
                                  "PAUSE", "receive error"};
    return kind >= 0 && kind <= kReceiveError ? names[kind] : "unknown";
}

// CRC AND CHECKSUMS
uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

uint16_t fold(uint32_t sum) {
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(sum);
}

uint16_t ones_sum(const uint8_t *data, size_t length, uint32_t start) {
    uint32_t sum = start;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += (data[i] << 8) | data[i + 1];
    if (length & 1)
        sum += data[length - 1] << 8;
    return fold(sum);
}

void append_fcs(std::vector<uint8_t> &bytes) {
    uint32_t crc = crc32(bytes.data(), bytes.size());
    for (int i = 0; i < 4; i++)
        bytes.push_back(static_cast<uint8_t>(crc >> (8 * i)));
}

bool fcs_ok(const std::vector<uint8_t> &bytes) {
    if (bytes.size() < 5)
        return false;
    uint32_t crc = crc32(bytes.data(), bytes.size() - 4);
    for (int i = 0; i < 4; i++)
        if (bytes[bytes.size() - 4 + i] != static_cast<uint8_t>(crc >> (8 * i)))
            return false;
    return true;
}

uint32_t frame_id(const std::vector<uint8_t> &bytes) {
    if (bytes.size() < 12)
        return 0xFFFFFFFFu;
    return (bytes[8] << 24) | (bytes[9] << 16) | (bytes[10] << 8) | bytes[11];
}

int ip_offset(const std::vector<uint8_t> &bytes) {
    if (bytes.size() < 18)
        return -1;
    if (bytes[12] == 0x81 && bytes[13] == 0x00)
        return (bytes[16] == 0x08 && bytes[17] == 0x00) ? 18 : -1;
    return (bytes[12] == 0x08 && bytes[13] == 0x00) ? 14 : -1;
}

static uint32_t pseudo_header_sum(const std::vector<uint8_t> &bytes, int ip, int udp_length) {
    uint32_t sum = 0;
    for (int i = 12; i < 20; i += 2)
        sum += (bytes[ip + i] << 8) | bytes[ip + i + 1];
    sum += 17;
    sum += udp_length;
    return sum;
}

bool ipv4_checksum_ok(const std::vector<uint8_t> &bytes) {
    int ip = ip_offset(bytes);
    if (ip < 0 || static_cast<int>(bytes.size()) < ip + 20)
        return false;
    return ones_sum(&bytes[ip], 20) == 0xFFFF;
}

bool udp_checksum_ok(const std::vector<uint8_t> &bytes) {
    int ip = ip_offset(bytes);
    if (ip < 0 || static_cast<int>(bytes.size()) < ip + 28)
        return false;
    int udp = ip + 20;
    int length = (bytes[udp + 4] << 8) | bytes[udp + 5];
    if (udp + length > static_cast<int>(bytes.size()))
        return false;
    if (bytes[udp + 6] == 0 && bytes[udp + 7] == 0)
        return true;
    return ones_sum(&bytes[udp], length, pseudo_header_sum(bytes, ip, length)) == 0xFFFF;
}

uint8_t status_byte(const std::vector<uint8_t> &bytes) {
    int ip = ip_offset(bytes);
    if (ip < 0 || static_cast<int>(bytes.size()) < ip + 31)
        return 0;
    return bytes[ip + 30];
}

// Incremental update of RFC 1624, HC' = ~(~HC + ~m + m'), over the word that
// holds the status byte. FCS is regenerated.
std::vector<uint8_t> patch_status(const std::vector<uint8_t> &bytes, uint8_t status) {
    std::vector<uint8_t> out(bytes.begin(), bytes.end() - 4);
    int ip = ip_offset(out);
    if (ip < 0 || static_cast<int>(out.size()) < ip + 44) {
        append_fcs(out);
        return out;
    }
    int udp = ip + 20;
    int header = udp + 8;
    uint8_t old_status = out[header + 2];
    uint8_t new_status = old_status | status;
    if (new_status != old_status) {
        uint16_t old_word = (old_status << 8) | out[header + 3];
        uint16_t new_word = (new_status << 8) | out[header + 3];
        uint16_t checksum = (out[udp + 6] << 8) | out[udp + 7];
        out[header + 2] = new_status;
        if (checksum != 0) {
            uint32_t sum = static_cast<uint16_t>(~checksum);
            sum += static_cast<uint16_t>(~old_word);
            sum += new_word;
            uint16_t patched = static_cast<uint16_t>(~fold(sum));
            out[udp + 6] = patched >> 8;
            out[udp + 7] = patched & 0xFF;
        }
    }
    append_fcs(out);
    return out;
}

// FRAME BUILDERS
std::vector<uint8_t> build_fragment(const Frame &frame, int length, uint32_t destination, int parse_fault) {
    std::vector<uint8_t> b;
    uint32_t id = frame.id;
    const uint8_t dst[6] = {0x02, 0x52, 0x51, 0x4D, 0x00, static_cast<uint8_t>(destination & 0xF)};
    b.insert(b.end(), dst, dst + 6);
    b.push_back(0x02);
    b.push_back(static_cast<uint8_t>(frame.port));
    for (int i = 3; i >= 0; i--)
        b.push_back(static_cast<uint8_t>(id >> (8 * i)));
    if (frame.vlan) {
        b.push_back(0x81);
        b.push_back(0x00);
        uint16_t tci = static_cast<uint16_t>(((id & 7) << 13) | (100 + frame.port));
        b.push_back(tci >> 8);
        b.push_back(tci & 0xFF);
    }
    if (parse_fault == 1) {
        b.push_back(0x86);
        b.push_back(0xDD);
    } else {
        b.push_back(0x08);
        b.push_back(0x00);
    }
    int ip = static_cast<int>(b.size());
    int payload = length - 4 - ip - 28;
    if (payload < 16)
        payload = 16;
    int udp_length = 8 + payload;
    int total = 20 + udp_length;

    // IPv4 header
    b.push_back(parse_fault == 2 ? 0x65 : parse_fault == 3 ? 0x46 : 0x45);
    b.push_back(0x00);
    int stated_total = parse_fault == 10 ? total + 64 : total;
    b.push_back(stated_total >> 8);
    b.push_back(stated_total & 0xFF);
    b.push_back((id >> 8) & 0xFF);
    b.push_back(id & 0xFF);
    b.push_back(parse_fault == 5 ? 0x20 : 0x40);
    b.push_back(0x00);
    b.push_back(64);
    b.push_back(parse_fault == 6 ? 6 : 17);
    b.push_back(0);
    b.push_back(0);
    const uint8_t addresses[8] = {10, 0, static_cast<uint8_t>(frame.port), 1,
                                  10, 1, static_cast<uint8_t>(id & 0x7), static_cast<uint8_t>(((id >> 3) & 0x30) | (destination & 0xF))};
    b.insert(b.end(), addresses, addresses + 8);
    uint16_t ip_checksum = static_cast<uint16_t>(~ones_sum(&b[ip], 20));
    if (parse_fault == 4)
        ip_checksum ^= 0x0100;
    b[ip + 10] = ip_checksum >> 8;
    b[ip + 11] = ip_checksum & 0xFF;

    // UDP header
    int udp = static_cast<int>(b.size());
    b.push_back(0x10);
    b.push_back(static_cast<uint8_t>(frame.port));
    b.push_back(0x20);
    b.push_back(0x00);
    int stated_udp = parse_fault == 7 ? udp_length + 8 : udp_length;
    b.push_back(stated_udp >> 8);
    b.push_back(stated_udp & 0xFF);
    b.push_back(0);
    b.push_back(0);

    // Fragment header
    b.push_back(parse_fault == 8 ? 2 : 1);
    b.push_back(static_cast<uint8_t>(parse_fault == 9 ? 2 : frame.klass));
    b.push_back(0);
    b.push_back(static_cast<uint8_t>(id * 7));
    b.push_back(0);
    b.push_back((frame.event >> 16) & 0xFF);
    b.push_back((frame.event >> 8) & 0xFF);
    b.push_back(frame.event & 0xFF);
    b.push_back((frame.bunch >> 8) & 0x0F);
    b.push_back(frame.bunch & 0xFF);
    b.push_back(static_cast<uint8_t>(id >> 3));
    b.push_back(static_cast<uint8_t>(id >> 11));
    for (int i = 3; i >= 0; i--)
        b.push_back(static_cast<uint8_t>(frame.life >> (8 * i)));

    uint32_t state = id * 2654435761u + 12345;
    for (int i = 16; i < payload; i++) {
        state = state * 1664525u + 1013904223u;
        b.push_back(static_cast<uint8_t>(state >> 24));
    }

    if (!frame.zero_checksum) {
        uint16_t sum = ones_sum(&b[udp], udp_length, pseudo_header_sum(b, ip, udp_length));
        uint16_t checksum = static_cast<uint16_t>(~sum);
        if (checksum == 0)
            checksum = 0xFFFF;
        b[udp + 6] = checksum >> 8;
        b[udp + 7] = checksum & 0xFF;
    }

    // Ethernet padding up to the requested length
    while (static_cast<int>(b.size()) < length - 4 || b.size() < 60)
        b.push_back(0);
    append_fcs(b);
    return b;
}

std::vector<uint8_t> build_pause(int port, uint16_t quanta, uint32_t id) {
    std::vector<uint8_t> b = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, static_cast<uint8_t>(port)};
    for (int i = 3; i >= 0; i--)
        b.push_back(static_cast<uint8_t>(id >> (8 * i)));
    b.push_back(0x88);
    b.push_back(0x08);
    b.push_back(0x00);
    b.push_back(0x01);
    b.push_back(quanta >> 8);
    b.push_back(quanta & 0xFF);
    while (b.size() < 60)
        b.push_back(0);
    append_fcs(b);
    return b;
}

}  // namespace rqm
