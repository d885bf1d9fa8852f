# Tenon-OGW reference model

from dataclasses import dataclass, field

BEAT_BYTES = 32
MAX_BEATS = 8
MAX_BYTES = BEAT_BYTES * MAX_BEATS
WINDOW_BYTES = 96
WINDOW_DEPTHS = (96, 128, 160)
TABLE_ENTRIES = 256

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
IP_PROTOCOL_UDP = 17
PORT_GPE = 4790
PORT_GENEVE = 6081
TUNNEL_HEADER_BYTES = 8

# Packet kinds
KIND_OTHER = 0
KIND_GPE = 1
KIND_GENEVE = 2

# Punt reason codes
REASON_WINDOW_OVERRUN = 1
REASON_HEADER_OVERRUN = 2
REASON_OPTION_OVERRUN = 3
REASON_CRITICAL_UNKNOWN = 4
REASON_AREA_OVERFLOW = 5
REASON_BEAT_OVERFLOW = 6

# Punt message kinds
MESSAGE_PUNT = 0x01
MESSAGE_REPLY = 0x02

# Configuration commands
OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
TABLE_TUNNEL = 0
TABLE_CLASS = 1
TABLE_TEMPLATE = 2
TABLE_WAYS = {TABLE_TUNNEL: 4, TABLE_CLASS: 2, TABLE_TEMPLATE: 2}

# Class actions
ACTION_KEEP = 0
ACTION_STRIP = 1
ACTION_REWRITE = 2

# Output metadata flags
META_MISS = 1 << 63
META_HIT = 1 << 62
META_CHANGED = 1 << 61
META_VNI = 1 << 60
META_KIND_SHIFT = 58
META_KEEP_MASK = (1 << 56) - 1
META_CONFIGURATION = 1 << 63

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


def rol8(value, amount):
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def tunnel_key(geneve, ipv6, vni):
    return (int(geneve) << 25) | (int(ipv6) << 24) | (vni & 0xFFFFFF)


def tunnel_hash(way, key):
    byte0 = key & 0xFF
    byte1 = (key >> 8) & 0xFF
    byte2 = (key >> 16) & 0xFF
    top = (key >> 24) & 0x3
    if way == 0:
        return byte0 ^ byte1 ^ byte2 ^ top
    if way == 1:
        return rol8(byte0, 1) ^ rol8(byte1, 3) ^ rol8(byte2, 5) ^ (top << 6)
    if way == 2:
        return rol8(byte0, 2) ^ rol8(byte1, 5) ^ rol8(byte2, 1) ^ (top << 3)
    if way == 3:
        return rol8(byte0, 3) ^ rol8(byte1, 7) ^ rol8(byte2, 6) ^ (top << 5)
    raise ValueError(f"tunnel way {way}")


def class_key(option_class, option_type):
    return ((option_class & 0xFFFF) << 8) | (option_type & 0xFF)


def class_hash(way, key):
    byte0 = key & 0xFF
    byte1 = (key >> 8) & 0xFF
    byte2 = (key >> 16) & 0xFF
    if way == 0:
        return byte0 ^ byte1 ^ byte2
    if way == 1:
        return rol8(byte0, 1) ^ rol8(byte1, 4) ^ rol8(byte2, 6)
    raise ValueError(f"class way {way}")


# Table entry fields

@dataclass
class TunnelEntry:
    valid: bool = False
    geneve: bool = False
    ipv6: bool = False
    vni: int = 0
    rewrite_vni: bool = False
    new_vni: int = 0
    insert0: bool = False
    insert0_template: int = 0
    insert1: bool = False
    insert1_template: int = 0

    @classmethod
    def decode(cls, value):
        return cls(
            valid=bool((value >> 127) & 1),
            geneve=bool((value >> 126) & 1),
            ipv6=bool((value >> 125) & 1),
            vni=(value >> 96) & 0xFFFFFF,
            rewrite_vni=bool((value >> 95) & 1),
            new_vni=(value >> 64) & 0xFFFFFF,
            insert0=bool((value >> 63) & 1),
            insert0_template=(value >> 48) & 0xFF,
            insert1=bool((value >> 47) & 1),
            insert1_template=(value >> 32) & 0xFF,
        )

    def encode(self):
        value = int(self.valid) << 127
        value |= int(self.geneve) << 126
        value |= int(self.ipv6) << 125
        value |= (self.vni & 0xFFFFFF) << 96
        value |= int(self.rewrite_vni) << 95
        value |= (self.new_vni & 0xFFFFFF) << 64
        value |= int(self.insert0) << 63
        value |= (self.insert0_template & 0xFF) << 48
        value |= int(self.insert1) << 47
        value |= (self.insert1_template & 0xFF) << 32
        return value

    def key(self):
        return tunnel_key(self.geneve, self.ipv6, self.vni)


@dataclass
class ClassEntry:
    valid: bool = False
    option_class: int = 0
    option_type: int = 0
    action: int = ACTION_KEEP
    template: int = 0

    @classmethod
    def decode(cls, value):
        return cls(
            valid=bool((value >> 63) & 1),
            option_class=(value >> 40) & 0xFFFF,
            option_type=(value >> 32) & 0xFF,
            action=(value >> 24) & 0x3,
            template=(value >> 16) & 0xFF,
        )

    def encode(self):
        value = int(self.valid) << 63
        value |= (self.option_class & 0xFFFF) << 40
        value |= (self.option_type & 0xFF) << 32
        value |= (self.action & 0x3) << 24
        value |= (self.template & 0xFF) << 16
        return value

    def key(self):
        return class_key(self.option_class, self.option_type)


def template_option(value):
    """Return the option bytes that a 16-byte template sends."""
    raw = value.to_bytes(16, "big")
    words = 1 + (raw[3] & 0x3)
    option = bytearray(raw[: 4 * words])
    option[3] &= 0xE3
    return bytes(option)


# Packets and results

@dataclass
class Packet:
    beats: list
    meta: int
    empty: int = 0

    @property
    def configuration(self):
        return bool((self.meta >> 63) & 1)

    def taken_beats(self):
        return self.beats[:MAX_BEATS]

    def taken_empty(self):
        if len(self.beats) > MAX_BEATS:
            return 0
        return self.empty

    def taken_bytes(self):
        return b"".join(self.taken_beats())

    def length(self):
        return BEAT_BYTES * len(self.taken_beats()) - self.taken_empty()


@dataclass
class Parse:
    kind: int = KIND_OTHER
    vlan: bool = False
    ipv6: bool = False
    ip_start: int = 0
    udp_start: int = 0
    tunnel_start: int = 0
    option_start: int = 0
    option_words: int = 0
    vni: int = 0


@dataclass
class Result:
    outcome: str
    kind: int = KIND_OTHER
    reason: int = 0
    hit: bool = False
    miss: bool = False
    changed: bool = False
    vni_rewritten: bool = False
    options: int = 0
    beats_in: int = 0
    beats_out: int = 0
    out_beats: list = field(default_factory=list)
    out_meta: int = 0
    out_empty: int = 0
    flits: list = field(default_factory=list)
    reads: int = 0

    def cost(self):
        return max(4, self.beats_in, self.beats_out, self.options)


# One's-complement arithmetic

def fold16(total):
    while total > MASK16:
        total = (total & MASK16) + (total >> 16)
    return total


def words16(data):
    return [(data[i] << 8) | data[i + 1] for i in range(0, len(data), 2)]


def ipv4_checksum(header):
    words = words16(header[:20])
    total = sum(words) - words[5]
    return (~fold16(total)) & MASK16


def udp_checksum_update(checksum, old_words, new_words):
    if checksum == 0:
        return 0
    total = (~checksum) & MASK16
    total += sum((~word) & MASK16 for word in old_words)
    total += sum(new_words)
    result = (~fold16(total)) & MASK16
    if result == 0:
        return MASK16
    return result


def read16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def write16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def split_beats(data):
    padded = bytes(data) + bytes(-len(data) % BEAT_BYTES)
    return [padded[i : i + BEAT_BYTES] for i in range(0, len(padded), BEAT_BYTES)]


# Parser

def parse_header(data, length):
    parse = Parse()
    padded = bytes(data) + bytes(MAX_BYTES + 64)

    # Find the IP header
    ethertype = read16(padded, 12)
    ip_start = 14
    if ethertype == ETHERTYPE_VLAN:
        parse.vlan = True
        ethertype = read16(padded, 16)
        ip_start = 18

    # Check the IP header
    if ethertype == ETHERTYPE_IPV4:
        if padded[ip_start] != 0x45:
            return parse
        if padded[ip_start + 9] != IP_PROTOCOL_UDP:
            return parse
        if read16(padded, ip_start + 6) & 0x3FFF:
            return parse
        udp_start = ip_start + 20
    elif ethertype == ETHERTYPE_IPV6:
        parse.ipv6 = True
        if padded[ip_start] >> 4 != 6:
            return parse
        if padded[ip_start + 6] != IP_PROTOCOL_UDP:
            return parse
        udp_start = ip_start + 40
    else:
        return parse

    # Check the tunnel header
    port = read16(padded, udp_start + 2)
    tunnel_start = udp_start + 8
    if port == PORT_GPE:
        kind = KIND_GPE
    elif port == PORT_GENEVE:
        kind = KIND_GENEVE
        if padded[tunnel_start] >> 6 != 0:
            return parse
    else:
        return parse
    if length < tunnel_start + TUNNEL_HEADER_BYTES:
        return parse

    parse.kind = kind
    parse.ip_start = ip_start
    parse.udp_start = udp_start
    parse.tunnel_start = tunnel_start
    parse.option_start = tunnel_start + TUNNEL_HEADER_BYTES
    parse.vni = int.from_bytes(padded[tunnel_start + 4 : tunnel_start + 7], "big")
    if kind == KIND_GENEVE:
        parse.option_words = padded[tunnel_start] & 0x3F
    return parse


# Option walker

@dataclass
class Option:
    offset: int
    words: int
    option_class: int
    option_type: int

    @property
    def critical(self):
        return bool(self.option_type & 0x80)


def walk_options(area):
    """Return the options in an option area and whether one runs past its end."""
    options = []
    total_words = len(area) // 4
    word = 0
    while word < total_words:
        base = 4 * word
        words = 1 + (area[base + 3] & 0x1F)
        options.append(Option(word, words, read16(area, base), area[base + 2]))
        if word + words > total_words:
            return options, True
        word += words
    return options, False


# Block model

class Model:
    def __init__(self, window_bytes=WINDOW_BYTES):
        if window_bytes not in WINDOW_DEPTHS:
            raise ValueError(f"option window of {window_bytes} bytes, the design takes only {WINDOW_DEPTHS}")
        self.window_bytes = window_bytes
        self.reset()

    def reset(self):
        self.tunnel = [[0] * TABLE_ENTRIES for _ in range(4)]
        self.classes = [[0] * TABLE_ENTRIES for _ in range(2)]
        self.templates = [[0] * TABLE_ENTRIES for _ in range(2)]

    def process(self, packet):
        if packet.configuration:
            return self.configure(packet)
        return self.forward(packet)

    # Lookups

    def lookup_tunnel(self, key):
        for way in range(4):
            entry = TunnelEntry.decode(self.tunnel[way][tunnel_hash(way, key)])
            if entry.valid and entry.key() == key:
                return entry
        return None

    def lookup_class(self, option_class, option_type):
        key = class_key(option_class, option_type)
        for way in range(2):
            entry = ClassEntry.decode(self.classes[way][class_hash(way, key)])
            if entry.valid and entry.key() == key:
                return entry
        return None

    def template(self, index):
        return template_option(self.templates[0][index])

    # Configuration packets

    def configure(self, packet):
        result = Result("config", beats_in=len(packet.beats))
        replies = []
        for beat in packet.taken_beats():
            opcode = beat[0]
            table = beat[1]
            way = beat[2]
            index = beat[3]
            tag = read16(beat, 4)
            data = int.from_bytes(beat[16:32], "big")
            if table not in TABLE_WAYS:
                continue
            way_valid = way < TABLE_WAYS[table]

            # Apply a write
            if opcode == OPCODE_WRITE:
                if table == TABLE_TUNNEL and way_valid:
                    self.tunnel[way][index] = data
                elif table == TABLE_CLASS and way_valid:
                    self.classes[way][index] = data & MASK64
                elif table == TABLE_TEMPLATE:
                    self.templates[0][index] = data
                    self.templates[1][index] = data

            # Queue a read
            elif opcode == OPCODE_READ and way_valid:
                if table == TABLE_TUNNEL:
                    value = self.tunnel[way][index]
                elif table == TABLE_CLASS:
                    value = self.classes[way][index]
                else:
                    value = self.templates[way][index]
                tag_word = (tag << 48) | (table << 40) | (way << 32) | (index << 24)
                replies.append((tag_word, value))

        # Build the reply message
        if replies:
            result.reads = len(replies)
            result.flits.append((MESSAGE_REPLY << 56) | (len(replies) << 40))
            for tag_word, value in replies:
                result.flits.append(tag_word)
                result.flits.append((value >> 64) & MASK64)
                result.flits.append(value & MASK64)
        return result

    # Headers

    def forward(self, packet):
        data = packet.taken_bytes()
        length = packet.length()
        result = Result("forward", beats_in=len(packet.beats))
        parse = parse_header(data, length)
        result.kind = parse.kind

        # Pass other packets through
        if parse.kind == KIND_OTHER:
            return self.unchanged(result, packet, 0)

        # Look up the tunnel
        key = tunnel_key(parse.kind == KIND_GENEVE, parse.ipv6, parse.vni)
        entry = self.lookup_tunnel(key)
        result.hit = entry is not None
        result.miss = entry is None
        kind_bits = parse.kind << META_KIND_SHIFT

        if parse.kind == KIND_GPE:
            if entry is None:
                return self.unchanged(result, packet, META_MISS | kind_bits)
            return self.rewrite(result, packet, parse, entry, None)

        # Check the option area
        start = parse.option_start
        area_bytes = 4 * parse.option_words
        area = data[start : start + area_bytes]
        reasons = []
        if area_bytes > self.window_bytes:
            reasons.append(REASON_WINDOW_OVERRUN)
        if start + area_bytes > length:
            reasons.append(REASON_HEADER_OVERRUN)
        options = []
        if not reasons:
            options, overrun = walk_options(area)
            result.options = len(options)
            if overrun:
                reasons.append(REASON_OPTION_OVERRUN)
        if reasons:
            return self.punt(result, packet, min(reasons))
        if entry is None:
            return self.unchanged(result, packet, META_MISS | kind_bits)

        # Build the new option area
        new_area = bytearray()
        changed = False
        for option in options:
            old = area[4 * option.offset : 4 * (option.offset + option.words)]
            found = self.lookup_class(option.option_class, option.option_type)
            if found is None:
                if option.critical:
                    reasons.append(REASON_CRITICAL_UNKNOWN)
                new_area += old
            elif found.action == ACTION_STRIP:
                changed = True
            elif found.action == ACTION_REWRITE:
                changed = True
                new_area += self.template(found.template)
            else:
                new_area += old
        if entry.insert0:
            changed = True
            new_area += self.template(entry.insert0_template)
        if entry.insert1:
            changed = True
            new_area += self.template(entry.insert1_template)

        # Check the new sizes
        if len(new_area) > self.window_bytes:
            reasons.append(REASON_AREA_OVERFLOW)
        if length + len(new_area) - area_bytes > MAX_BYTES:
            reasons.append(REASON_BEAT_OVERFLOW)
        if reasons:
            return self.punt(result, packet, min(reasons))
        result.changed = changed
        return self.rewrite(result, packet, parse, entry, bytes(new_area))

    def unchanged(self, result, packet, meta_flags):
        result.out_beats = list(packet.taken_beats())
        result.out_empty = packet.taken_empty()
        result.out_meta = meta_flags | (packet.meta & META_KEEP_MASK)
        result.beats_out = len(result.out_beats)
        return result

    def punt(self, result, packet, reason):
        beats = packet.taken_beats()
        result.outcome = "punt"
        result.reason = reason
        result.flits.append(
            (MESSAGE_PUNT << 56) | (reason << 48) | (len(beats) << 40) | (packet.taken_empty() << 32)
        )
        result.flits.append(packet.meta & MASK64)
        for beat in beats:
            value = int.from_bytes(beat, "big")
            for flit in range(4):
                result.flits.append((value >> (192 - 64 * flit)) & MASK64)
        return result

    def rewrite(self, result, packet, parse, entry, new_area):
        data = bytearray(packet.taken_bytes())
        length = packet.length()
        tunnel = parse.tunnel_start
        udp = parse.udp_start
        ip = parse.ip_start

        # Record the words that the UDP checksum covers
        def covered(buffer, area_start, area_bytes):
            words = [read16(buffer, udp + 4)] * 2
            words += [read16(buffer, tunnel), read16(buffer, tunnel + 4), read16(buffer, tunnel + 6)]
            words += words16(buffer[area_start : area_start + area_bytes])
            return words

        start = parse.option_start
        old_area_bytes = 4 * parse.option_words if new_area is not None else 0
        old_words = covered(data, start, old_area_bytes)

        # Replace the option area and move the rest
        if new_area is not None:
            delta = len(new_area) - old_area_bytes
            tail = data[start + old_area_bytes : length]
            data = bytearray(data[:start]) + bytearray(new_area) + tail
            length += delta
            new_words = len(new_area) // 4
            data[tunnel] = (data[tunnel] & 0xC0) | new_words
            critical = any(option.critical for option in walk_options(new_area)[0])
            if critical:
                data[tunnel + 1] |= 0x40
            else:
                data[tunnel + 1] &= 0xBF
        else:
            delta = 0
            new_area = b""

        # Replace the VNI
        if entry.rewrite_vni:
            data[tunnel + 4 : tunnel + 7] = entry.new_vni.to_bytes(3, "big")
            result.vni_rewritten = True

        # Fix the lengths
        if parse.ipv6:
            write16(data, ip + 4, (read16(data, ip + 4) + delta) & MASK16)
        else:
            write16(data, ip + 2, (read16(data, ip + 2) + delta) & MASK16)
        write16(data, udp + 4, (read16(data, udp + 4) + delta) & MASK16)

        # Fix the checksums
        if not parse.ipv6:
            write16(data, ip + 10, ipv4_checksum(data[ip : ip + 20]))
        new_covered = covered(data, start, len(new_area))
        write16(data, udp + 6, udp_checksum_update(read16(data, udp + 6), old_words, new_covered))

        # Build the output beats
        result.out_beats = split_beats(data[:length])
        result.out_empty = -length % BEAT_BYTES
        result.beats_out = len(result.out_beats)
        meta = META_HIT | (parse.kind << META_KIND_SHIFT) | (packet.meta & META_KEEP_MASK)
        if result.changed:
            meta |= META_CHANGED
        if result.vni_rewritten:
            meta |= META_VNI
        result.out_meta = meta
        return result


# Configuration commands

def command_beat(opcode, table, way, index, tag=0, data=0):
    beat = bytearray(BEAT_BYTES)
    beat[0] = opcode & 0xFF
    beat[1] = table & 0xFF
    beat[2] = way & 0xFF
    beat[3] = index & 0xFF
    write16(beat, 4, tag & MASK16)
    beat[16:32] = (data & ((1 << 128) - 1)).to_bytes(16, "big")
    return bytes(beat)


def configuration_packet(beats, meta=0):
    return Packet(list(beats), META_CONFIGURATION | (meta & ~META_CONFIGURATION & MASK64), 0)
