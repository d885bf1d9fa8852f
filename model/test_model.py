# Tenon-OGW reference model self-check

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ogw_model as m
from generate import Header, beats_of, option, packet_from_bytes, template_value

CASES = []

# Option window depth of the model under test, set with --window-bytes
WINDOW_BYTES = m.WINDOW_BYTES


class Mismatch(Exception):
    pass


def case(function):
    CASES.append(function)
    return function


def check(condition, message):
    if not condition:
        raise Mismatch(message)


def equal(seen, wanted, name):
    if seen != wanted:
        if isinstance(wanted, int) and isinstance(seen, int):
            raise Mismatch(f"{name}: got {seen:#x}, expected {wanted:#x}")
        raise Mismatch(f"{name}: got {seen!r}, expected {wanted!r}")


# Table set-up through configuration packets

def configure(model, beats):
    result = model.process(m.configuration_packet(beats))
    equal(result.outcome, "config", "configuration outcome")
    return result


def add_tunnel(model, entry, way=0):
    index = m.tunnel_hash(way, entry.key())
    configure(model, [m.command_beat(m.OPCODE_WRITE, m.TABLE_TUNNEL, way, index, 0, entry.encode())])


def add_class(model, option_class, option_type, action, template=0, way=0):
    entry = m.ClassEntry(True, option_class, option_type, action, template)
    index = m.class_hash(way, entry.key())
    configure(model, [m.command_beat(m.OPCODE_WRITE, m.TABLE_CLASS, way, index, 0, entry.encode())])


def add_template(model, index, raw):
    value = int.from_bytes(bytes(raw), "big")
    configure(model, [m.command_beat(m.OPCODE_WRITE, m.TABLE_TEMPLATE, 0, index, 0, value)])


def build(header, seed):
    return header.build(random.Random(seed))


def run_header(model, header, seed=1, meta=0x0012_3456_789A_BCDE):
    data = build(header, seed)
    return data, model.process(packet_from_bytes(data, meta))


def output_bytes(result):
    data = b"".join(result.out_beats)
    return data[: len(data) - result.out_empty]


def same_packet(result, wanted, name):
    seen = output_bytes(result)
    equal(len(seen), len(wanted), f"{name} length")
    for offset, (got, expected) in enumerate(zip(seen, wanted)):
        if got != expected:
            raise Mismatch(f"{name}: byte {offset} is {got:#04x}, expected {expected:#04x}")


def data_bytes(count, seed):
    generator = random.Random(seed)
    return bytes(generator.getrandbits(8) for _ in range(count))


GENEVE4 = m.TunnelEntry(True, True, False, 0x000064, True, 0x0000C8)
KEEP = (0x0200, 0x01)
STRIP = (0x0300, 0x01)
REWRITE = (0x0400, 0x11)
CRITICAL_UNKNOWN = (0x0500, 0x81)


def standard_model():
    model = m.Model(WINDOW_BYTES)
    add_tunnel(model, GENEVE4, 2)
    add_class(model, *KEEP, m.ACTION_KEEP)
    add_class(model, *STRIP, m.ACTION_STRIP, way=1)
    add_class(model, *REWRITE, m.ACTION_REWRITE, 17)
    add_template(model, 17, [0x01, 0x01, 0x02, 0x01] + list(range(0xA0, 0xAC)))
    return model


# Hashes

@case
def tunnel_hashes_by_hand():
    key = m.tunnel_key(True, False, 0x000064)
    equal(key, 0x2000064, "key")
    equal(m.tunnel_hash(0, key), 0x66, "hash_0")
    equal(m.tunnel_hash(1, key), 0x48, "hash_1")
    equal(m.tunnel_hash(2, key), 0x81, "hash_2")
    equal(m.tunnel_hash(3, key), 0x63, "hash_3")


@case
def class_hashes_by_hand():
    key = m.class_key(0x0102, 0x05)
    equal(m.class_hash(0, key), 0x06, "class_hash_0")
    equal(m.class_hash(1, key), 0x6A, "class_hash_1")


# Checksums

@case
def vni_only_rewrite_case_r4():
    model = standard_model()
    header = Header(vni=0x000064, udp_checksum=0xB1C2, inner=data_bytes(30, 4))
    data, result = run_header(model, header)
    out = output_bytes(result)
    equal(m.read16(out, 40), 0x4DC2, "UDP checksum")
    equal(int.from_bytes(out[46:49], "big"), 0x0000C8, "VNI")
    equal(result.out_meta >> 56, 0b0101_1000, "metadata flags")
    equal(result.out_meta & m.META_KEEP_MASK, 0x12_3456_789A_BCDE, "metadata passed on")
    check(out[:46] == data[:40] + out[40:42] + data[42:46], "only the VNI and the UDP checksum change")
    check(out[49:] == data[49:], "bytes after the VNI are unchanged")


@case
def udp_checksum_zero_result_sent_as_ffff():
    equal(m.udp_checksum_update(0x1234, [0x0001], [0x1235]), 0xFFFF, "all-zero result")
    equal(m.udp_checksum_update(0x0000, [0x0001], [0x1235]), 0x0000, "zero checksum stays zero")
    equal(m.udp_checksum_update(0xFFFF, [0x5555], [0x5555]), 0xFFFF, "no change")


@case
def ipv4_header_checksum_by_hand():
    header = bytes.fromhex("45000073000040004011" + "0000" + "c0a80001c0a800c7")
    equal(m.ipv4_checksum(header), 0xB861, "IPv4 header checksum")


@case
def udp_checksum_zero_stays_zero():
    model = standard_model()
    header = Header(vni=0x000064, udp_checksum=0, options=[option(random.Random(2), *STRIP, 2)])
    _, result = run_header(model, header)
    equal(m.read16(output_bytes(result), 40), 0, "UDP checksum")


@case
def full_recomputation_ipv4_and_ipv6():
    for ipv6 in (False, True):
        for vlan in (False, True):
            model = standard_model()
            entry = m.TunnelEntry(True, True, ipv6, 0x000777, True, 0x000888, True, 17, True, 17)
            add_tunnel(model, entry, 1)
            generator = random.Random(7)
            keep = option(generator, *KEEP, 2)
            strip = option(generator, *STRIP, 1)
            rewrite = option(generator, *REWRITE, 3)
            sent_template = bytes([0x01, 0x01, 0x02, 0x01]) + bytes(range(0xA0, 0xA4))
            inner = data_bytes(40, 8)
            before = Header(ipv6=ipv6, vlan=vlan, vni=0x000777, options=[strip, keep, rewrite], inner=inner)
            after = Header(ipv6=ipv6, vlan=vlan, vni=0x000888, options=[keep, sent_template] + [sent_template] * 2, inner=inner)
            _, result = run_header(model, before, seed=9)
            same_packet(result, build(after, 9), f"IPv{6 if ipv6 else 4} vlan {int(vlan)}")


@case
def gpe_vni_rewrite():
    model = m.Model(WINDOW_BYTES)
    add_tunnel(model, m.TunnelEntry(True, False, True, 0x000201, True, 0xFEDCBA), 3)
    inner = data_bytes(20, 3)
    before = Header(ipv6=True, vlan=True, tunnel="gpe", vni=0x000201, inner=inner)
    after = Header(ipv6=True, vlan=True, tunnel="gpe", vni=0xFEDCBA, inner=inner)
    _, result = run_header(model, before, seed=5)
    same_packet(result, build(after, 5), "VXLAN-GPE")
    equal(result.out_meta >> 56, 0b0101_0100, "metadata flags")


# Option processing

@case
def lengthening_rewrite_behind_a_strip_case_s1():
    model = standard_model()
    generator = random.Random(11)
    strip_a = option(generator, *STRIP, 3)
    keep_b = option(generator, *KEEP, 0)
    rewrite_c = option(generator, *REWRITE, 0)
    keep_d = option(generator, *KEEP, 1)
    inner = data_bytes(24, 12)
    before = Header(vni=0x000064, options=[strip_a, keep_b, rewrite_c, keep_d], inner=inner)
    data, result = run_header(model, before, seed=13)

    # Check the new option area by hand
    out = output_bytes(result)
    c_prime = bytes([0x01, 0x01, 0x02, 0x01, 0xA0, 0xA1, 0xA2, 0xA3])
    equal(out[50:70], keep_b + c_prime + keep_d, "option area")
    equal(out[42], 5, "opt_len")
    equal(len(out), len(data) - 12, "packet length")
    equal(m.read16(out, 16), m.read16(data, 16) - 12, "IPv4 total length")
    equal(m.read16(out, 38), m.read16(data, 38) - 12, "UDP length")
    equal(out[70:], inner, "inner header")

    # Check the whole packet against a full recomputation
    after = Header(vni=0x0000C8, options=[keep_b, c_prime, keep_d], inner=inner)
    same_packet(result, build(after, 13), "lengthening rewrite")
    equal(result.out_meta >> 56, 0b0111_1000, "metadata flags")


@case
def templates_of_each_length():
    for length_field in (0x00, 0x01, 0x02, 0x03, 0x1D, 0x06, 0x13, 0x1C):
        model = standard_model()
        raw = [0x01, 0x02, 0x83, length_field] + list(range(0xB0, 0xBC))
        add_template(model, 17, raw)
        words = 1 + (length_field & 3)
        wanted = bytes([0x01, 0x02, 0x83, length_field & 0x03] + raw[4 : 4 * words])
        equal(m.template_option(int.from_bytes(bytes(raw), "big")), wanted, f"template {length_field:#04x}")
        generator = random.Random(3)
        header = Header(vni=0x000064, options=[option(generator, *REWRITE, 0)], inner=data_bytes(8, 1))
        _, result = run_header(model, header)
        out = output_bytes(result)
        equal(out[50 : 50 + 4 * words], wanted, f"rewritten option {length_field:#04x}")
        equal(out[42], words, "opt_len")
        equal(out[43], 0x40, "C bit of a critical template")


@case
def critical_insert_sets_c_bit():
    model = standard_model()
    add_template(model, 128, [0x01, 0x02, 0x86, 0x00] + [0] * 12)
    add_tunnel(model, m.TunnelEntry(True, True, False, 0x000103, insert1=True, insert1_template=128), 0)
    generator = random.Random(3)
    header = Header(vni=0x000103, options=[option(generator, *KEEP, 1)], geneve_flags=0x80)
    _, result = run_header(model, header)
    out = output_bytes(result)
    equal(out[43], 0xC0, "O and C bits")
    equal(out[42], 3, "opt_len")
    equal(out[58:62], bytes([0x01, 0x02, 0x86, 0x00]), "inserted option")


@case
def stripping_the_critical_option_clears_c_bit():
    model = standard_model()
    add_class(model, 0x0300, 0x82, m.ACTION_STRIP, way=1)
    generator = random.Random(6)
    options = [option(generator, 0x0300, 0x82, 1), option(generator, *KEEP, 0)]
    data, result = run_header(model, Header(vni=0x000064, options=options, geneve_flags=0xC0))
    equal(data[43], 0xC0, "input O and C bits")
    equal(output_bytes(result)[43], 0x80, "output O and C bits")
    equal(output_bytes(result)[42], 1, "opt_len")


@case
def class_miss_keeps_option_and_way_one_hits():
    model = standard_model()
    generator = random.Random(5)
    unknown = option(generator, 0x0501, 0x7F, 1)
    strip = option(generator, *STRIP, 1)
    header = Header(vni=0x000064, options=[unknown, strip])
    _, result = run_header(model, header)
    equal(output_bytes(result)[50:58], unknown, "kept unknown option")
    equal(result.options, 2, "options walked")
    check(result.changed, "a strip changes the options")


@case
def lowest_tunnel_way_wins():
    model = m.Model(WINDOW_BYTES)
    add_tunnel(model, m.TunnelEntry(True, True, False, 0x000400, False, 0, False), 1)
    add_tunnel(model, m.TunnelEntry(True, True, False, 0x000400, True, 0x000999), 3)
    _, result = run_header(model, Header(vni=0x000400))
    check(result.hit and not result.vni_rewritten, "way 1 must win over way 3")


# Parsing

@case
def fragments_pass_unchanged():
    model = standard_model()
    for fragment, kind in ((0x2000, m.KIND_OTHER), (0x0008, m.KIND_OTHER), (0x4000, m.KIND_GENEVE)):
        data, result = run_header(model, Header(vni=0x000064, fragment=fragment))
        equal(result.kind, kind, f"kind with flags {fragment:#06x}")
        if kind == m.KIND_OTHER:
            equal(output_bytes(result), data, "fragment bytes")
            equal(result.out_meta >> 56, 0, "fragment metadata flags")


@case
def geneve_version_and_short_packets():
    model = standard_model()
    _, result = run_header(model, Header(vni=0x000064, geneve_version=1))
    equal(result.kind, m.KIND_OTHER, "Geneve version 1")
    data = build(Header(vni=0x000064), 1)
    equal(len(data), 50, "bare Geneve header length")
    result = model.process(packet_from_bytes(data[:49], 0))
    equal(result.kind, m.KIND_OTHER, "49-byte packet")
    result = model.process(packet_from_bytes(data, 0))
    equal(result.kind, m.KIND_GENEVE, "50-byte packet")


@case
def nine_beats_are_cut_to_eight():
    model = standard_model()
    header = Header(tunnel="udp", port=53, inner=data_bytes(230, 2), udp_checksum=0)
    data = build(header, 1)
    packet = packet_from_bytes(data, 0, 9)
    equal(packet.empty, 8, "input empty")
    result = model.process(packet)
    equal(len(result.out_beats), 8, "output beats")
    equal(result.out_empty, 0, "output empty")
    equal(b"".join(result.out_beats), data[:256], "output bytes")


# Punt reasons

def punt_header(model, header, reason, beats):
    data, result = run_header(model, header, meta=0x7F00_0000_0000_0001)
    equal(result.outcome, "punt", f"reason {reason} outcome")
    equal(result.reason, reason, "reason")
    packet_empty = (32 - len(data) % 32) % 32
    equal(result.flits[0], (0x01 << 56) | (reason << 48) | (beats << 40) | (packet_empty << 32), "reason word")
    equal(result.flits[1], 0x7F00_0000_0000_0001, "hin_meta flit")
    equal(len(result.flits), 2 + 4 * beats, "message length")
    padded = data + bytes(32 * beats - len(data))
    equal(result.flits[2], int.from_bytes(padded[0:8], "big"), "first data flit")
    equal(result.flits[-1], int.from_bytes(padded[-8:], "big"), "last data flit")


@case
def punt_reason_1_window_overrun():
    model = standard_model()
    generator = random.Random(1)
    words = WINDOW_BYTES // 4 + 1
    options = [option(generator, *KEEP, 0) for _ in range(words)]
    beats = beats_of(50 + 4 * words)
    punt_header(model, Header(vni=0x000064, options=options), 1, beats)
    punt_header(model, Header(vni=0x000065, options=options), 1, beats)


@case
def window_overrun_follows_the_depth():
    generator = random.Random(1)
    for window_bytes in m.WINDOW_DEPTHS:
        model = m.Model(window_bytes)
        add_tunnel(model, GENEVE4, 2)
        add_class(model, *KEEP, m.ACTION_KEEP)
        options = [option(generator, *KEEP, 0) for _ in range(window_bytes // 4)]
        _, result = run_header(model, Header(vni=0x000064, options=options))
        equal(result.outcome, "forward", f"an option area of exactly {window_bytes} bytes")
        options.append(option(generator, *KEEP, 0))
        _, result = run_header(model, Header(vni=0x000064, options=options))
        equal((result.outcome, result.reason), ("punt", m.REASON_WINDOW_OVERRUN), f"{window_bytes + 4} bytes")
    try:
        m.Model(100)
    except ValueError:
        return
    raise Mismatch("a window of 100 bytes was taken")


@case
def punt_reason_2_header_overrun_case_r7():
    model = standard_model()
    generator = random.Random(1)
    options = [option(generator, *KEEP, 0) for _ in range(4)]
    header = Header(vni=0x000064, options=options, inner=data_bytes(30, 1), opt_len=20)
    punt_header(model, header, 2, 3)
    header.vni = 0x000065
    punt_header(model, header, 2, 3)


@case
def punt_reason_3_option_overrun():
    model = standard_model()
    generator = random.Random(1)
    last = bytearray(option(generator, *KEEP, 1))
    last[3] = 2
    header = Header(vni=0x000064, options=[option(generator, *KEEP, 0), bytes(last)], inner=data_bytes(12, 1))
    punt_header(model, header, 3, 3)
    header.vni = 0x000065
    punt_header(model, header, 3, 3)


@case
def punt_reason_4_critical_unknown():
    model = standard_model()
    generator = random.Random(1)
    header = Header(vni=0x000064, options=[option(generator, *KEEP, 0), option(generator, *CRITICAL_UNKNOWN, 1)])
    punt_header(model, header, 4, 2)
    header.vni = 0x000065
    _, result = run_header(model, header)
    check(result.outcome == "forward" and result.miss, "a tunnel miss forwards a critical unknown option")
    equal(result.out_meta >> 56, 0b1000_1000, "miss metadata flags")


@case
def punt_reason_5_area_overflow():
    model = standard_model()
    add_template(model, 9, [0x01, 0x01, 0x02, 0x00] + [0] * 12)
    add_tunnel(model, m.TunnelEntry(True, True, False, 0x000066, insert0=True, insert0_template=9), 0)
    generator = random.Random(1)
    words = WINDOW_BYTES // 4
    options = [option(generator, *KEEP, 0) for _ in range(words - 1)]
    _, result = run_header(model, Header(vni=0x000066, options=options))
    equal(result.outcome, "forward", f"an option area of exactly {WINDOW_BYTES} bytes")
    equal(output_bytes(result)[42], words, f"opt_len of {words}")
    options.append(option(generator, *KEEP, 0))
    punt_header(model, Header(vni=0x000066, options=options), 5, beats_of(50 + 4 * words))


@case
def punt_reason_6_beat_overflow():
    model = standard_model()
    generator = random.Random(1)
    rewrite = option(generator, *REWRITE, 0)
    inner = data_bytes(256 - 50 - 4 - 4 + 1, 1)
    _, result = run_header(model, Header(vni=0x000064, options=[rewrite], inner=inner[:-1]))
    equal(len(output_bytes(result)), 256, "a packet of exactly eight beats")
    punt_header(model, Header(vni=0x000064, options=[rewrite], inner=inner), 6, 8)
    header = Header(vni=0x000064, options=[rewrite], inner=inner)
    header.vni = 0x000065
    _, result = run_header(model, header)
    check(result.outcome == "forward" and result.miss, "a tunnel miss forwards a long packet")


@case
def smallest_reason_wins():
    model = standard_model()
    generator = random.Random(1)
    words = WINDOW_BYTES // 4
    options = [option(generator, *CRITICAL_UNKNOWN, 0)] + [option(generator, *KEEP, 0) for _ in range(words + 1)]
    header = Header(vni=0x000064, options=options, opt_len=words + 8)
    data, result = run_header(model, header)
    equal(result.reason, 1, "codes 1, 2 and 4")


# Configuration

@case
def configuration_reads_and_writes():
    model = m.Model(WINDOW_BYTES)
    tunnel = m.TunnelEntry(True, True, True, 0x123456, True, 0x654321, True, 5, False, 0).encode()
    class_entry = m.ClassEntry(True, 0x0102, 0x05, m.ACTION_REWRITE, 0x33).encode()
    template = template_value(random.Random(1), 0x0101, 0x02, 0x01)
    beats = [
        m.command_beat(m.OPCODE_READ, m.TABLE_TUNNEL, 1, 0x48, 0xAAAA),
        m.command_beat(m.OPCODE_WRITE, m.TABLE_TUNNEL, 1, 0x48, 0x1111, tunnel),
        m.command_beat(m.OPCODE_READ, m.TABLE_TUNNEL, 1, 0x48, 0xBBBB),
        m.command_beat(m.OPCODE_WRITE, m.TABLE_CLASS, 1, 0x6A, 0x2222, class_entry | (0xFF << 64)),
        m.command_beat(m.OPCODE_READ, m.TABLE_CLASS, 1, 0x6A, 0xCCCC),
        m.command_beat(m.OPCODE_WRITE, m.TABLE_TEMPLATE, 0, 0x10, 0x3333, template),
        m.command_beat(m.OPCODE_READ, m.TABLE_TEMPLATE, 1, 0x10, 0xDDDD),
        m.command_beat(m.OPCODE_READ, 3, 0, 0x10, 0xEEEE),
    ]
    result = configure(model, beats)
    flits = result.flits
    equal(len(flits), 13, "reply length")
    equal(flits[0], 0x0200_0400_0000_0000, "reason word")
    equal(flits[1], 0xAAAA_0001_4800_0000, "first tag word")
    equal(flits[2:4], [0, 0], "read before write")
    equal(flits[4], 0xBBBB_0001_4800_0000, "second tag word")
    equal((flits[5] << 64) | flits[6], tunnel, "read after write")
    equal(flits[7], 0xCCCC_0101_6A00_0000, "class tag word")
    equal(flits[8:10], [0, class_entry], "class entry in the low half")
    equal(flits[10], 0xDDDD_0201_1000_0000, "template tag word")
    equal((flits[11] << 64) | flits[12], template, "template copy 1")


@case
def eight_reads_make_25_flits():
    model = m.Model(WINDOW_BYTES)
    beats = [m.command_beat(m.OPCODE_READ, m.TABLE_CLASS, number % 2, number, number) for number in range(8)]
    result = configure(model, beats)
    equal(len(result.flits), 25, "reply length")
    equal((result.flits[0] >> 40) & 0xF, 8, "reads in the reason word")


@case
def ignored_commands():
    model = m.Model(WINDOW_BYTES)
    beats = [
        m.command_beat(m.OPCODE_WRITE, m.TABLE_CLASS, 2, 0x10, 0, 1 << 63),
        m.command_beat(m.OPCODE_WRITE, m.TABLE_TUNNEL, 4, 0x10, 0, 1 << 127),
        m.command_beat(m.OPCODE_WRITE, 3, 0, 0x10, 0, 1),
        m.command_beat(0x00, m.TABLE_TUNNEL, 0, 0x10, 0, 1 << 127),
        m.command_beat(m.OPCODE_READ, m.TABLE_TEMPLATE, 2, 0x10, 0),
        m.command_beat(m.OPCODE_READ, m.TABLE_TUNNEL, 4, 0x10, 0),
    ]
    result = configure(model, beats)
    equal(result.flits, [], "reply to ignored reads")
    check(all(value == 0 for way in model.classes for value in way), "class table untouched")
    check(all(value == 0 for way in model.tunnel for value in way), "tunnel table untouched")


@case
def headers_see_configuration_in_arrival_order():
    model = standard_model()
    generator = random.Random(4)
    header = Header(vni=0x000064, options=[option(generator, *REWRITE, 0)])
    _, before = run_header(model, header)
    add_template(model, 17, [0x01, 0x01, 0x02, 0x00] + [0x55] * 12)
    _, after = run_header(model, header)
    equal(output_bytes(before)[50:58], bytes([1, 1, 2, 1, 0xA0, 0xA1, 0xA2, 0xA3]), "old template")
    equal(output_bytes(after)[50:54], bytes([1, 1, 2, 0]), "new template")


def main():
    global WINDOW_BYTES
    parser = argparse.ArgumentParser(description="Check the reference model against hand-worked cases.")
    parser.add_argument("--window-bytes", type=int, default=m.WINDOW_BYTES, choices=m.WINDOW_DEPTHS,
                        help="option window depth of the model under test (default %(default)s)")
    WINDOW_BYTES = parser.parse_args().window_bytes
    print(f"option window of {WINDOW_BYTES} bytes")
    passed = 0
    failed = 0
    for function in CASES:
        name = function.__name__
        try:
            function()
        except Mismatch as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            continue
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            continue
        passed += 1
        print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
