// Ethernet, IPv4, ARP, ICMP and UDP frames for the host model

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;

constexpr uint16_t kTypeIpv4 = 0x0800;
constexpr uint16_t kTypeArp = 0x0806;

inline uint32_t crc32(const Bytes &data, size_t begin = 0, size_t end = SIZE_MAX) {
    if (end > data.size())
        end = data.size();
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t index = begin; index < end; index++) {
        crc ^= data[index];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

inline void put16(Bytes &out, uint32_t value) {
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

inline void put32(Bytes &out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

inline void put48(Bytes &out, uint64_t value) {
    put16(out, static_cast<uint32_t>(value >> 32));
    put32(out, static_cast<uint32_t>(value));
}

inline uint32_t get16(const Bytes &in, size_t at) {
    return static_cast<uint32_t>(in.at(at)) << 8 | in.at(at + 1);
}

inline uint32_t get32(const Bytes &in, size_t at) {
    return get16(in, at) << 16 | get16(in, at + 2);
}

inline uint64_t get48(const Bytes &in, size_t at) {
    return static_cast<uint64_t>(get16(in, at)) << 32 | get32(in, at + 2);
}

// one's complement sum over 16-bit words
inline uint16_t inet_checksum(const Bytes &data, size_t begin, size_t end) {
    uint32_t sum = 0;
    for (size_t index = begin; index < end; index += 2) {
        uint32_t word = static_cast<uint32_t>(data[index]) << 8;
        if (index + 1 < end)
            word |= data[index + 1];
        sum += word;
    }
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(~sum & 0xFFFF);
}

// header and payload, padded to 60 bytes, without FCS
inline Bytes ethernet(uint64_t to, uint64_t from, uint16_t type, const Bytes &payload, bool pad = true) {
    Bytes frame;
    put48(frame, to);
    put48(frame, from);
    put16(frame, type);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (pad && frame.size() < 60)
        frame.push_back(0);
    return frame;
}

// FCS appended, least significant byte first
inline Bytes with_fcs(Bytes frame) {
    uint32_t crc = crc32(frame);
    for (int index = 0; index < 4; index++)
        frame.push_back(static_cast<uint8_t>(crc >> (8 * index)));
    return frame;
}

inline Bytes ipv4(uint32_t from, uint32_t to, uint8_t protocol, const Bytes &payload, uint16_t identification,
                  uint16_t flags = 0x4000) {
    Bytes packet;
    packet.push_back(0x45);
    packet.push_back(0);
    put16(packet, static_cast<uint32_t>(20 + payload.size()));
    put16(packet, identification);
    put16(packet, flags);
    packet.push_back(64);
    packet.push_back(protocol);
    put16(packet, 0);
    put32(packet, from);
    put32(packet, to);
    uint16_t sum = inet_checksum(packet, 0, 20);
    packet[10] = static_cast<uint8_t>(sum >> 8);
    packet[11] = static_cast<uint8_t>(sum);
    packet.insert(packet.end(), payload.begin(), payload.end());
    return packet;
}

inline Bytes udp(uint16_t from_port, uint16_t to_port, const Bytes &data) {
    Bytes datagram;
    put16(datagram, from_port);
    put16(datagram, to_port);
    put16(datagram, static_cast<uint32_t>(8 + data.size()));
    put16(datagram, 0);
    datagram.insert(datagram.end(), data.begin(), data.end());
    return datagram;
}

inline Bytes icmp_echo(uint16_t identifier, uint16_t sequence, const Bytes &data) {
    Bytes message;
    message.push_back(8);
    message.push_back(0);
    put16(message, 0);
    put16(message, identifier);
    put16(message, sequence);
    message.insert(message.end(), data.begin(), data.end());
    uint16_t sum = inet_checksum(message, 0, message.size());
    message[2] = static_cast<uint8_t>(sum >> 8);
    message[3] = static_cast<uint8_t>(sum);
    return message;
}

inline Bytes arp_request(uint64_t sender_mac, uint32_t sender_ip, uint32_t target_ip) {
    Bytes message;
    put16(message, 1);
    put16(message, kTypeIpv4);
    message.push_back(6);
    message.push_back(4);
    put16(message, 1);
    put48(message, sender_mac);
    put32(message, sender_ip);
    put48(message, 0);
    put32(message, target_ip);
    return ethernet(0xFFFFFFFFFFFFull, sender_mac, kTypeArp, message);
}

inline std::string hex(const Bytes &bytes, size_t limit = 48) {
    static const char *digits = "0123456789abcdef";
    std::string text;
    for (size_t index = 0; index < bytes.size() && index < limit; index++) {
        text += digits[bytes[index] >> 4];
        text += digits[bytes[index] & 15];
    }
    if (bytes.size() > limit)
        text += "...";
    return text;
}

}  // namespace tb
