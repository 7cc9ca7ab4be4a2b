// Packet builder and parser for the Ethernet testbenches

#pragma once

#include <cstdint>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

struct Mac {
    uint8_t b[6];
    bool operator==(const Mac& other) const {
        for (int i = 0; i < 6; i++)
            if (b[i] != other.b[i]) return false;
        return true;
    }
    uint64_t value() const {
        uint64_t v = 0;
        for (int i = 0; i < 6; i++) v = (v << 8) | b[i];
        return v;
    }
    static Mac of(uint64_t v) {
        Mac m;
        for (int i = 5; i >= 0; i--) { m.b[i] = v & 0xff; v >>= 8; }
        return m;
    }
};

inline uint32_t crc32(const Bytes& data, size_t begin = 0, size_t end = SIZE_MAX) {
    if (end > data.size()) end = data.size();
    uint32_t crc = 0xffffffffu;
    for (size_t i = begin; i < end; i++) {
        crc ^= data[i];
        for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ ((crc & 1) ? 0xedb88320u : 0);
    }
    return ~crc;
}

inline void put16(Bytes& out, uint16_t v) { out.push_back(v >> 8); out.push_back(v & 0xff); }
inline void put32(Bytes& out, uint32_t v) { put16(out, v >> 16); put16(out, v & 0xffff); }
inline void put_mac(Bytes& out, const Mac& m) { out.insert(out.end(), m.b, m.b + 6); }
inline uint16_t get16(const Bytes& in, size_t at) { return (in.at(at) << 8) | in.at(at + 1); }
inline uint32_t get32(const Bytes& in, size_t at) { return (uint32_t(get16(in, at)) << 16) | get16(in, at + 2); }
inline Mac get_mac(const Bytes& in, size_t at) {
    Mac m;
    for (int i = 0; i < 6; i++) m.b[i] = in.at(at + i);
    return m;
}

// one's complement sum over 16-bit words
inline uint16_t inet_checksum(const Bytes& data, size_t begin, size_t end) {
    uint32_t sum = 0;
    for (size_t i = begin; i < end; i += 2) {
        uint16_t word = data[i] << 8;
        if (i + 1 < end) word |= data[i + 1];
        sum += word;
    }
    while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
    return ~sum & 0xffff;
}

inline Bytes ethernet(const Mac& to, const Mac& from, uint16_t type, const Bytes& payload) {
    Bytes f;
    put_mac(f, to);
    put_mac(f, from);
    put16(f, type);
    f.insert(f.end(), payload.begin(), payload.end());
    while (f.size() < 60) f.push_back(0);
    return f;
}

// append the FCS, least significant byte first
inline Bytes with_fcs(Bytes f) {
    uint32_t crc = crc32(f);
    for (int i = 0; i < 4; i++) f.push_back((crc >> (8 * i)) & 0xff);
    return f;
}

inline Bytes arp_request(const Mac& sender, uint32_t sender_ip, uint32_t target_ip) {
    Bytes a;
    put16(a, 1);
    put16(a, 0x0800);
    a.push_back(6);
    a.push_back(4);
    put16(a, 1);
    put_mac(a, sender);
    put32(a, sender_ip);
    put_mac(a, Mac::of(0));
    put32(a, target_ip);
    return ethernet(Mac::of(0xffffffffffffull), sender, 0x0806, a);
}

inline Bytes ipv4(uint32_t from, uint32_t to, uint8_t protocol, const Bytes& payload, uint16_t id = 0x1234) {
    Bytes p;
    p.push_back(0x45);
    p.push_back(0);
    put16(p, 20 + payload.size());
    put16(p, id);
    put16(p, 0x4000);
    p.push_back(64);
    p.push_back(protocol);
    put16(p, 0);
    put32(p, from);
    put32(p, to);
    uint16_t sum = inet_checksum(p, 0, 20);
    p[10] = sum >> 8;
    p[11] = sum & 0xff;
    p.insert(p.end(), payload.begin(), payload.end());
    return p;
}

inline Bytes icmp_echo(uint16_t ident, uint16_t sequence, const Bytes& data) {
    Bytes m;
    m.push_back(8);
    m.push_back(0);
    put16(m, 0);
    put16(m, ident);
    put16(m, sequence);
    m.insert(m.end(), data.begin(), data.end());
    uint16_t sum = inet_checksum(m, 0, m.size());
    m[2] = sum >> 8;
    m[3] = sum & 0xff;
    return m;
}

inline Bytes udp(uint16_t from_port, uint16_t to_port, const Bytes& data) {
    Bytes u;
    put16(u, from_port);
    put16(u, to_port);
    put16(u, 8 + data.size());
    put16(u, 0);
    u.insert(u.end(), data.begin(), data.end());
    return u;
}

// A received frame split into its layers
struct Frame {
    Bytes bytes;        // without preamble and FCS
    bool preamble_ok = false;
    bool fcs_ok = false;
    size_t wire_bytes = 0;

    Mac destination() const { return get_mac(bytes, 0); }
    Mac source() const { return get_mac(bytes, 6); }
    uint16_t type() const { return get16(bytes, 12); }
};

// RGMII byte stream, preamble and SFD included, into a frame
inline Frame decode_wire(const Bytes& wire) {
    Frame f;
    f.wire_bytes = wire.size();
    size_t i = 0;
    while (i < wire.size() && wire[i] == 0x55) i++;
    f.preamble_ok = i == 7 && i < wire.size() && wire[i] == 0xd5;
    if (i < wire.size()) i++;
    if (wire.size() >= i + 4) {
        Bytes body(wire.begin() + i, wire.end() - 4);
        uint32_t fcs = wire[wire.size() - 4] | (wire[wire.size() - 3] << 8) | (wire[wire.size() - 2] << 16) |
                       (uint32_t(wire[wire.size() - 1]) << 24);
        f.fcs_ok = crc32(body) == fcs;
        f.bytes = body;
    }
    return f;
}

inline std::string hex(const Bytes& b, size_t limit = 64) {
    static const char* digits = "0123456789abcdef";
    std::string s;
    for (size_t i = 0; i < b.size() && i < limit; i++) {
        s += digits[b[i] >> 4];
        s += digits[b[i] & 15];
    }
    if (b.size() > limit) s += "...";
    return s;
}
