#!/usr/bin/env python3
# Bench case generator

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk
from caselib import (Case, WINDOW_END, WINDOW_START, comp, comp_value, counter_low, eaxc_id, eaxc_mask,
                     err_shift, expected_prbs, gain_exp, gain_mant, mod_scale, modulation, pwr_shift, ref_mask,
                     select_enable)
from rfha_model import (ADDRESS, COMMIT_CLOSE, COMMIT_SNAPSHOT, METHOD_BFP, METHOD_MOD, METHOD_NONE, PRBS,
                        REGISTERS, form_coefficient)

SEED = 0x52464841
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
UD_METH = {METHOD_NONE: 0, METHOD_BFP: 1, METHOD_MOD: 4}


def settings(k, pc_id=None, mask=0xFFFF, enable=1, fmt=None, header=False, scale=None, order=None,
             reference=None, gain=None):
    values = {}
    if pc_id is not None:
        values.update({eaxc_id(k): pc_id, eaxc_mask(k): mask, select_enable(k): enable})
    if fmt is not None:
        values[comp(k)] = comp_value(fmt[0], fmt[1], header)
    if scale is not None:
        values[mod_scale(k)] = scale
    if order is not None:
        values[modulation(k)] = order
    if reference is not None:
        values[ref_mask(k)] = reference
    if gain is not None:
        values[gain_mant(k)] = gain[0]
        values[gain_exp(k)] = gain[1]
    return values


class Source:
    """IQ and packets of one stream."""

    def __init__(self, rng, pc_id, pattern, channel=None, order=pk.QPSK, unit=False,
                 fmt=(METHOD_BFP, 9), header=False, vlan=None, scale=0):
        self.rng = rng
        self.pc_id = pc_id
        self.pattern = pattern
        self.channel = channel
        self.order = order
        self.unit = unit
        self.fmt = fmt
        self.header = header
        self.vlan = vlan
        self.scale = scale
        self.seq = 0

    def reference(self, symbol, prbs, fmt=None, exponent=None):
        fmt = fmt or self.fmt
        out = []
        for prb in prbs:
            if fmt[0] == METHOD_MOD:
                out.append(pk.encode_prb(pk.reference_codes(self.pattern, symbol, prb), METHOD_MOD, fmt[1]))
                continue
            scale = 1 / 2 ** 0.5 if self.unit else 1.0
            res = self.channel.apply(prb, pk.reference_points(self.pattern, symbol, prb, scale))
            out.append(pk.encode_prb(pk.flatten(res), fmt[0], fmt[1], exponent))
        return out

    def data(self, prbs, fmt=None, order=None, exponent=None):
        fmt = fmt or self.fmt
        order = self.order if order is None else order
        out = []
        for prb in prbs:
            if fmt[0] == METHOD_MOD:
                out.append(pk.encode_prb(pk.modulation_codes(self.rng, fmt[1]), METHOD_MOD, fmt[1]))
                continue
            scale = pk.unit_scale(order) if self.unit else 1.0
            res = self.channel.apply(prb, pk.data_points(self.rng, order, scale))
            out.append(pk.encode_prb(pk.flatten(res), fmt[0], fmt[1], exponent))
        return out

    def saturating(self, width, exponent, count=1):
        """BFP PRBs whose mantissas at this exponent overflow 16 bits after decompression."""
        limit = 1 << (width - 1)
        out = []
        for _ in range(count):
            mantissas = [self.rng.randrange(-limit, limit) for _ in range(24)]
            out.append(bytes([exponent]) + pk.pack_bits(mantissas, width))
        return out

    def section(self, start, prb_bytes, fmt=None, count=None, **fields):
        fmt = fmt or self.fmt
        comp_header = (fmt[1], UD_METH[fmt[0]]) if self.header else None
        return pk.section(start, prb_bytes, count=count, comp=comp_header, **fields)

    def packet(self, key, sections, **fields):
        self.seq = (self.seq + 1) & 0xFFFF
        fields.setdefault("vlan", self.vlan)
        return pk.u_plane(self.pc_id, key, sections, seq_id=self.seq, **fields)

    def symbol(self, key, prbs, reference, fmt=None, chunk=None):
        """One packet for a symbol, split into sections of at most chunk PRBs."""
        symbol = key % 14
        prbs = list(prbs)
        chunk = chunk or len(prbs)
        sections = []
        for index in range(0, len(prbs), chunk):
            part = prbs[index:index + chunk]
            body = self.reference(symbol, part, fmt) if reference else self.data(part, fmt)
            sections.append(self.section(part[0], body, fmt))
        return self.packet(key, sections)


def pattern_for(rng, symbols, prbs, repeat=False):
    addresses = pk.pattern_words_for(symbols, prbs)
    if repeat:
        word = rng.getrandbits(64)
        return {address: word for address in addresses}
    base = rng.getrandbits(64)
    words = {}
    for address in addresses:
        part = rng.randrange(4)
        base = base & ~(0xFFFF << 16 * part) | rng.getrandbits(16) << 16 * part
        words[address] = base
    return words


# Workload

def case_workload(case, rng):
    streams = range(8)
    key = pk.symbol_key(17, 3, 1, 2)
    pattern = pattern_for(rng, [2], range(PRBS), repeat=True)
    orders = [pk.QAM16] * 4 + [pk.QAM64] * 4
    sources = []
    for k in streams:
        channel = pk.Channel(rng, amplitude=2600, phase=0.4 * k, slope=0.011, noise=55 if k < 4 else 28,
                             ripple=0.15)
        sources.append(pk.new_rng(rng.getrandbits(32)))
        sources[-1] = Source(sources[-1], 0x1000 + k, pattern, channel, orders[k], unit=True)
        case.configure(settings(k, pc_id=0x1000 + k, order=orders[k], reference=1 << 2,
                                gain=pk.UNIT_GAIN[orders[k]]), f"stream {k}")
    case.load_pattern(pattern)

    order = [(symbol, k) for symbol in (0, 1) for k in streams]
    for index, (symbol, k) in enumerate(order):
        if index == 2:
            case.ingest_mark(WINDOW_START, "throughput window opens")
        if index == len(order) - 2:
            case.ingest_mark(WINDOW_END, "throughput window closes")
        data = sources[k].symbol(key + symbol, range(PRBS), reference=symbol == 0)
        case.packet(data, comment=f"stream {k} symbol {(key + symbol) % 14}, 273 PRBs")
    case.close()
    case.snapshot()


# Formats

FORMATS = [(METHOD_BFP, 9), (METHOD_BFP, 12), (METHOD_BFP, 14), (METHOD_NONE, 16),
           (METHOD_MOD, 1), (METHOD_MOD, 2), (METHOD_MOD, 3), (METHOD_MOD, 4)]
FORMAT_ORDER = {(METHOD_BFP, 9): pk.QAM16, (METHOD_BFP, 12): pk.QAM64, (METHOD_BFP, 14): pk.QAM256,
                (METHOD_NONE, 16): pk.QAM64, (METHOD_MOD, 1): pk.QPSK, (METHOD_MOD, 2): pk.QAM16,
                (METHOD_MOD, 3): pk.QAM64, (METHOD_MOD, 4): pk.QAM256}
FORMAT_SCALE = {(METHOD_MOD, 1): 1500, (METHOD_MOD, 2): 900, (METHOD_MOD, 3): 400, (METHOD_MOD, 4): 2047}
INTEGER_GAIN = (49152, 3)


def case_formats(case, rng):
    prbs = list(range(32))
    pattern = pattern_for(rng, [0], prbs)
    mixed = Source(pk.new_rng(rng.getrandbits(32)), 0x0A00, pattern,
                   pk.Channel(rng, amplitude=700, noise=3), pk.QAM256, header=True, scale=700)
    static = Source(pk.new_rng(rng.getrandbits(32)), 0x0B01, pattern, None, pk.QAM16)
    case.configure(settings(0, pc_id=0x0A00, fmt=(METHOD_BFP, 9), header=True, scale=700,
                            order=pk.QAM256, reference=1, gain=INTEGER_GAIN), "stream 0 with udCompHdr")
    case.configure(settings(1, pc_id=0x0B01, mask=0xFF0F, reference=1, gain=INTEGER_GAIN),
                   "stream 1 with static format, mask on the band bits")
    case.load_pattern(pattern)

    lanes = set()
    sizes = [1, 2, 3, 5, 4, 1, 3, 2, 4, 1, 2, 3, 1]
    static_plan = FORMATS + [(METHOD_BFP, 9)]
    frame = 250
    for slot_index, fmt in enumerate(static_plan):
        frame_key = pk.symbol_key(frame, 9, 1, 0) + 14 * slot_index
        order = FORMAT_ORDER[fmt]
        scale = FORMAT_SCALE.get(fmt, 0)
        case.configure(settings(1, fmt=fmt, scale=scale, order=order),
                       f"stream 1: static method {fmt[0]} width {fmt[1]}")
        static.order = order
        static.fmt = fmt
        peak = max(pk.LEVELS[order])
        static.channel = pk.Channel(rng, amplitude=rng.choice([14000, 20000]) / peak,
                                    phase=rng.uniform(-3, 3), slope=0.02, noise=12)
        vlan_mixed = None if slot_index % 2 else 0x0005
        vlan_static = 0x2064 if slot_index % 2 else None

        for symbol in range(3):
            reference = symbol == 0
            # stream 0: a new format every section, sizes varied to move the byte lane
            sections = []
            position = 0
            while position < len(prbs):
                size = min(sizes[(position + slot_index + symbol) % len(sizes)], len(prbs) - position)
                fmt0 = FORMATS[(position + 3 * slot_index + symbol) % len(FORMATS)]
                part = prbs[position:position + size]
                if reference:
                    body = mixed.reference(0, part, fmt0)
                elif fmt0 == (METHOD_BFP, 9) and symbol == 2 and slot_index in (1, 5):
                    body = mixed.saturating(9, 8, size)
                else:
                    body = mixed.data(part, fmt0)
                sections.append(mixed.section(part[0], body, fmt0))
                position += size
            data = mixed.packet(frame_key + symbol, sections, vlan=vlan_mixed)
            lanes |= section_starts(data, sections, vlan_mixed)
            case.packet(data, comment=f"stream 0 symbol {symbol}, mixed formats")

            # stream 1: static format, sections of 7 and 9 PRBs
            sections = []
            for start, size in ((0, 7), (7, 9), (16, 16)):
                part = prbs[start:start + size]
                if reference:
                    body = static.reference(0, part)
                elif fmt == (METHOD_BFP, 14) and symbol == 1 and start == 7:
                    body = static.data(part[:-1]) + static.saturating(14, 4)
                else:
                    body = static.data(part)
                sections.append(static.section(start, body))
            data = static.packet(frame_key + symbol, sections, vlan=vlan_static)
            lanes |= section_starts(data, sections, vlan_static)
            case.packet(data, comment=f"stream 1 symbol {symbol}")
    if lanes != set(range(8)):
        raise AssertionError(f"formats: sections start only at lanes {sorted(lanes)}")
    case.close()
    case.snapshot()


def section_starts(data, sections, vlan):
    position = 30 if vlan is not None else 26
    lanes = set()
    for body in sections:
        lanes.add(position % 8)
        position += len(body)
    return lanes


# Measurement

def case_measure(case, rng):
    prbs = list(range(8))
    orders = [pk.QPSK, pk.QPSK, pk.QAM16, pk.QAM16, pk.QAM64, pk.QAM64, pk.QAM256, pk.QAM256]
    formats = [(METHOD_BFP, 9)] * 4 + [(METHOD_BFP, 12)] * 2 + [(METHOD_BFP, 14)] * 2
    snr_db = [12, 18, 20, 24, 26, 30, 32, 36]
    pattern = pattern_for(rng, [2, 11], prbs)
    sources = []
    for k in range(8):
        sources.append(Source(pk.new_rng(rng.getrandbits(32)), 0x2200 + k, pattern, None, orders[k],
                              unit=True, fmt=formats[k]))
        case.configure(settings(k, pc_id=0x2200 + k, fmt=formats[k], order=orders[k],
                                reference=1 << 2 | 1 << 11, gain=pk.UNIT_GAIN[orders[k]]),
                       f"stream {k}: modulation {orders[k]}")
    case.load_pattern(pattern)

    levels = [
        ("full scale", 24500, None),
        ("-24 dBFS", 2800, None),
        ("-30 dBFS with error and power shifts", 1400, (3, 0)),
    ]
    base = pk.symbol_key(3, 4, 0, 0)
    for slot_index, (label, amplitude, shifts) in enumerate(levels):
        if shifts is not None:
            case.configure({err_shift(): shifts[0], pwr_shift(): shifts[1]}, f"shifts for {label}")
        for k, source in enumerate(sources):
            noise = amplitude / (2 ** 0.5) / 10 ** (snr_db[k] / 20)
            source.channel = pk.Channel(rng, amplitude=amplitude, phase=rng.uniform(-3, 3),
                                        slope=rng.uniform(-0.05, 0.05), noise=noise, ripple=0.1)
        slot_key = base + 14 * slot_index
        case.comment(f"slot {slot_index}: {label}")
        for symbol in range(14):
            for k, source in enumerate(sources):
                data = source.symbol(slot_key + symbol, prbs, reference=symbol in (2, 11))
                case.packet(data, comment=f"stream {k} symbol {symbol}")

    case.comment("wide random samples without compression, 256QAM on every stream")
    gains = [(65535, 0), (56647, 0), (40000, 0), (65535, 1), (61000, 0), (33000, 0), (65535, 2), (50000, 1)]
    amplitudes = [2731, 1366, 700, 2100, 4000, 1000, 1600, 3300]
    for k, source in enumerate(sources):
        case.configure(settings(k, fmt=(METHOD_NONE, 16), order=pk.QAM256, gain=gains[k]),
                       f"stream {k}: no compression, 256QAM")
        source.fmt = (METHOD_NONE, 16)
        source.unit = False
        source.channel = pk.Channel(rng, amplitude=amplitudes[k], phase=rng.uniform(-3, 3),
                                    noise=amplitudes[k] / 30)
    case.configure({err_shift(): 0, pwr_shift(): 0}, "no shifts, one stream a slot")
    wide_base = base + 14 * len(levels)
    for k, source in enumerate(sources):
        slot_key = wide_base + 14 * k
        case.comment(f"slot {len(levels) + k}: stream {k} alone, one full-scale RE in every data PRB")
        case.packet(source.symbol(slot_key + 2, prbs, reference=True), comment=f"stream {k} reference")
        body = [random_prb(rng, 1 << 12, hot=(prb + k) % 12) for prb in prbs]
        case.packet(source.packet(slot_key + 3, [source.section(0, body)]), comment=f"stream {k} symbol 3")
        for symbol in (4, 5):
            body = [random_prb(rng, 1 << 12) for _ in prbs]
            case.packet(source.packet(slot_key + symbol, [source.section(0, body)]),
                        comment=f"stream {k} symbol {symbol}")

    case.configure({err_shift(): 9, pwr_shift(): 8}, "shifts for full-scale samples on every stream")
    for index in range(2):
        slot_key = wide_base + 14 * (len(sources) + index)
        case.comment(f"slot {len(levels) + len(sources) + index}: full-scale random samples on every stream")
        for symbol in (2, 3, 4, 5):
            for k, source in enumerate(sources):
                if symbol == 2:
                    data = source.symbol(slot_key + symbol, prbs, reference=True)
                else:
                    body = [random_prb(rng, 1 << 15) for _ in prbs]
                    data = source.packet(slot_key + symbol, [source.section(0, body)])
                case.packet(data, comment=f"stream {k} symbol {symbol}")
    case.close()
    case.snapshot()


def random_prb(rng, limit, hot=None):
    """Uncompressed PRB of uniform samples below limit, with RE hot at full scale."""
    values = []
    for re in range(12):
        bound = 1 << 15 if re == hot else limit
        values.extend(rng.randrange(-bound, bound) for _ in range(2))
    return pk.encode_prb(values, METHOD_NONE, 16)


# Tracking

def key(slot, symbol):
    return (slot % 5120) * 14 + symbol


def case_tracking(case, rng):
    pattern = pattern_for(rng, [4], range(32))
    first = Source(pk.new_rng(rng.getrandbits(32)), 0x3000, pattern,
                   pk.Channel(rng, amplitude=1800, phase=1.1, slope=0.03, noise=20), pk.QAM16)
    second = Source(pk.new_rng(rng.getrandbits(32)), 0x3001, pattern,
                    pk.Channel(rng, amplitude=1500, phase=-0.3, noise=20), pk.QPSK)
    case.configure({expected_prbs(): 20}, "expect 20 PRBs a symbol")
    case.configure(settings(0, pc_id=0x3000, order=pk.QAM16, reference=1 << 4, gain=INTEGER_GAIN),
                   "stream 0")
    case.configure(settings(1, pc_id=0x3001, order=pk.QPSK, reference=1 << 4, gain=INTEGER_GAIN),
                   "stream 1")
    case.load_pattern(pattern)

    def send(source, symbol_key, *ranges, note=""):
        sections = []
        for start, stop in ranges:
            part = list(range(start, stop))
            reference = symbol_key % 14 == 4
            body = source.reference(4, part) if reference else source.data(part)
            sections.append(source.section(start, body))
        stream = 0 if source is first else 1
        case.packet(source.packet(symbol_key, sections),
                    comment=f"stream {stream} key {symbol_key}: {note}")

    wrap = 5118
    send(first, key(wrap, 0), (0, 10), note="no symbol open")
    send(first, key(wrap, 0), (10, 20), note="newest symbol open")
    send(first, key(wrap, 1), (10, 20), (0, 10), note="N+1 with one open, out of order")
    send(first, key(wrap, 0), (0, 5), note="older open symbol, duplicates across packets")
    send(first, key(wrap, 2), (0, 10), (5, 15), note="N+1 with two open, duplicates in one packet")
    send(first, key(wrap, 0), (0, 4), note="late: two behind and closed")
    send(first, key(wrap, 1), (15, 20), note="older open symbol, all duplicates")
    send(second, key(wrap, 3), (0, 20), note="no symbol open")
    send(first, key(wrap, 5), (0, 20), note="N+3 closes both")
    send(second, key(wrap + 1, 12), (0, 12), note="next slot, N+23")
    send(second, key(wrap + 1, 13), (0, 20), note="N+1")
    send(first, key(wrap, 6), (0, 20), note="slot one behind the current slot")
    send(second, key(wrap + 2, 0), (0, 20), note="frame number wraps to 0")
    send(first, key(wrap + 2, 5), (0, 20), note="N+28")
    send(first, key(wrap + 4, 6), (0, 20), note="N+29 restarts")
    send(first, key(wrap + 4, 13), (0, 3), note="N+7")
    send(second, key(wrap + 5, 0), (0, 20), note="N+42 restarts, slot 3 ahead")
    send(first, key(wrap + 2, 13), (0, 20), note="N-28 in a slot 3 behind: sweep, then late")
    send(first, key(wrap + 2, 12), (0, 20), note="N-29 restarts")
    send(first, key(wrap + 2, 13), (0, 20), note="N+1")

    case.comment("pause, then resume 150 frames on")
    case.idle(300)
    far = pk.symbol_key(150, 0, 0, 0) // 14
    for symbol in range(3):
        send(first, key(far, symbol), (0, 20), note="resumed traffic")
        send(second, key(far, symbol), (0, 20), note="resumed traffic")
    wrong = pk.symbol_key(250, 0, 0, 0) // 14
    send(first, key(wrong, 3), (0, 20), note="one wrong frame number")
    send(second, key(far, 3), (0, 20), note="correct traffic goes on")
    send(first, key(far, 4), (0, 32), note="reference symbol after the wrong frame")
    send(first, key(far, 5), (0, 32), note="data on the new coefficients")

    case.comment("reference symbol closed by a jump while its PRBs are in flight")
    send(second, key(far, 5), (20, 273), note="long section that fills the ingest FIFO")
    send(first, key(far + 1, 3), (0, 32), note="data, next slot")
    send(first, key(far + 1, 4), (0, 32), note="reference symbol")
    send(first, key(far + 1, 6), (0, 1), note="N+2 closes the reference symbol at once")
    send(second, key(far + 1, 4), (0, 32), note="reference symbol, then a close")
    case.close()

    case.comment("single-PRB sections in falling order: 4 to 9 out of order in a symbol")
    burst = far + 3
    for symbol, count in zip((0, 1, 2, 3, 5, 6), range(4, 10)):
        send(second, key(burst, symbol), *[(prb, prb + 1) for prb in range(count, -1, -1)],
             note=f"{count} sections out of order")

    case.comment("all 273 PRBs in falling order, then three passes that saturate both counts")
    falling = [(prb, prb + 1) for prb in range(PRBS - 1, -1, -1)]
    for part in range(0, PRBS, 91):
        send(first, key(burst, 7), *falling[part:part + 91], note="272 out of order in the symbol")
    for part in range(0, 3 * PRBS, 91):
        send(first, key(burst, 8), *(3 * falling)[part:part + 91],
             note="out-of-order and duplicate counts reach 511")
    case.close()
    case.snapshot()


# Slots

def case_slots(case, rng):
    lower = list(range(16))
    upper = list(range(257, 273))
    pattern = pattern_for(rng, [2], lower + upper)
    sources = []
    for k in range(3):
        source = Source(pk.new_rng(rng.getrandbits(32)), 0x4400 + k, pattern,
                        pk.Channel(rng, amplitude=1500 + 300 * k, phase=rng.uniform(-3, 3), slope=0.01,
                                   noise=15), pk.QAM64)
        sources.append(source)
        case.configure(settings(k, pc_id=0x4400 + k, order=pk.QAM64, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k}")
    case.load_pattern(pattern)

    def send(k, symbol_key, *ranges, note=""):
        source = sources[k]
        sections = []
        for start, stop in ranges:
            part = list(range(start, stop))
            body = source.reference(2, part) if symbol_key % 14 == 2 else source.data(part)
            sections.append(source.section(start, body))
        case.packet(source.packet(symbol_key, sections), comment=f"stream {k} key {symbol_key}: {note}")

    base = pk.symbol_key(40, 2, 0, 0) // 14
    full = ((0, 16), (257, 273))
    case.comment("slot t")
    for symbol in (2, 3, 4, 10, 11):
        for k in range(3):
            send(k, key(base, symbol), *full, note="in order")
    send(0, key(base, 12), *full)
    send(1, key(base, 12), *full)
    case.comment("stream 0 moves on while streams 1 and 2 still owe the end of slot t")
    send(0, key(base + 1, 0), (257, 273), (0, 16), note="upper half first, slot change")
    send(1, key(base, 13), *full, note="late slot")
    send(2, key(base, 12), *full, note="late slot")
    send(1, key(base + 1, 0), (264, 273), (0, 16), (257, 264), note="upper half first")
    send(2, key(base + 1, 1), (257, 273), (8, 16), (0, 8), note="upper half first")
    for symbol in (2, 3):
        for k in range(3):
            send(k, key(base + 1, symbol), *full, note="in order")

    case.comment("slot t+2, late sections of slots t and t+1, then one of t-1")
    send(2, key(base + 2, 3), (16, 150), note="stale filler that backs up the ingest FIFO")
    send(0, key(base + 2, 3), (257, 273), note="ends on PRB 272")
    send(1, key(base + 2, 3), (0, 16), note="starts on PRB 0 right behind it")
    send(0, key(base + 1, 5), (0, 4), note="late slot, one behind")
    send(1, key(base, 9), (0, 4), note="late slot, two behind")
    case.comment("back-to-back hits on the accumulator word of PRB 7, then on one bank")
    for symbol in (4, 5):
        for k in range(3):
            send(k, key(base + 2, symbol), (7, 8), note="PRB 7")
    for k, prb in ((0, 8), (1, 10), (2, 12), (0, 14), (1, 8), (2, 264)):
        send(k, key(base + 2, 5), (prb, prb + 1), note=f"PRB {prb}, bank 0")
    send(2, key(base - 1, 6), (0, 16), note="three slots behind counts as newer")
    send(2, key(base + 2, 6), (0, 16), note="back to the current time")
    for k in range(3):
        send(k, key(base + 2, 9), (0, 2), note="jump, one symbol left open")
    case.close("close the last slot")
    case.snapshot()


# Coefficients

def case_coefficients(case, rng):
    prbs = list(range(16))
    pattern = pattern_for(rng, [2, 9], prbs)
    first = Source(pk.new_rng(rng.getrandbits(32)), 0x5100, pattern,
                   pk.Channel(rng, amplitude=2500, phase=0.7, slope=0.04, noise=10), pk.QAM16)
    second = Source(pk.new_rng(rng.getrandbits(32)), 0x5101, pattern,
                    pk.Channel(rng, amplitude=1, noise=0), pk.QAM16, fmt=(METHOD_NONE, 16))
    case.configure(settings(0, pc_id=0x5100, order=pk.QAM16, reference=1 << 2 | 1 << 9, gain=INTEGER_GAIN),
                   "stream 0")
    case.configure(settings(1, pc_id=0x5101, fmt=(METHOD_NONE, 16), order=pk.QAM16,
                            reference=1 << 2 | 1 << 9, gain=(6144, 0)),
                   "stream 1: no compression, exponents at and below 8")
    case.load_pattern(pattern)

    def send(source, symbol_key, *ranges, body=None, note=""):
        sections = []
        for start, stop in ranges:
            part = list(range(start, stop))
            if body is not None:
                content = body(part)
            elif symbol_key % 14 in (2, 9):
                content = source.reference(symbol_key % 14, part)
            else:
                content = source.data(part)
            sections.append(source.section(start, content))
        stream = 0 if source is first else 1
        case.packet(source.packet(symbol_key, sections), comment=f"stream {stream} key {symbol_key}: {note}")

    base = pk.symbol_key(77, 6, 1, 0) // 14
    case.comment("data PRB right behind its reference PRB after back-pressure")
    send(second, key(base, 1), (16, 200), note="stale filler that backs up the ingest FIFO")
    for prb in prbs:
        send(first, key(base, 2), (prb, prb + 1), note=f"reference PRB {prb}")
        send(first, key(base, 3), (prb, prb + 1), note=f"data PRB {prb}")

    case.comment("stream 1: tiny and large channel estimates")
    small = lambda part: [pk.encode_prb(pk.flatten([(ci * 1, cq * 1) for ci, cq in
                          (pk.pattern_sign(pattern, 2, p, re) for re in range(12))]), METHOD_NONE, 16)
                          for p in part]
    large = lambda part, symbol=2: [pk.encode_prb(pk.flatten([(ci * 32767, cq * 32767) for ci, cq in
                                    (pk.pattern_sign(pattern, symbol, p, re) for re in range(12))]),
                                    METHOD_NONE, 16) for p in part]
    exact = lambda part: [pk.encode_prb(pk.flatten([(ci * v, cq * v) for (ci, cq), v in
                          zip((pk.pattern_sign(pattern, 2, p, re) for re in range(12)), [85] * 11 + [89])]),
                          METHOD_NONE, 16) for p in part]
    send(second, key(base, 2), (0, 4), body=small, note="H = 24, exponent below 8")
    send(second, key(base, 2), (4, 8), body=large, note="H near 2^20")
    send(second, key(base, 2), (8, 12), body=exact, note="H = 2048, quotient saturates")
    send(second, key(base, 2), (12, 16), note="unit samples")
    small_data = lambda part: [pk.encode_prb(pk.flatten([(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3)))
                               for _ in range(12)]), METHOD_NONE, 16) for p in part]
    send(second, key(base, 3), (0, 16), body=small_data, note="data")

    case.comment("slope chain with breaks, drift against symbol 2")
    zero = lambda part: [bytes(48) for _ in part]
    send(first, key(base, 9), (0, 6), (6, 10), (11, 13), note="chain across sections, break at 10")
    send(first, key(base, 9), (13, 14), body=zero, note="zero samples: invalid coefficient")
    send(first, key(base, 9), (14, 16), (10, 11), note="after the invalid one, then out of order")
    send(first, key(base, 10), (0, 16), note="data, PRB 13 has no valid coefficient")
    unit = lambda part: [pk.encode_prb([1] + [0] * 23, METHOD_NONE, 16) for _ in part]
    send(second, key(base, 9), (0, 2), body=unit, note="H of magnitude 1: exponent 3")
    send(second, key(base, 9), (2, 16), body=lambda part: large(part, 9),
         note="slope term saturates, drift against small estimates")

    case.comment("next slot: coefficients of the slot before are still usable")
    send(first, key(base + 1, 0), (0, 16), note="data")
    send(second, key(base + 1, 0), (0, 16), body=small_data, note="data")
    send(first, key(base + 1, 2), (0, 8), note="reference, drift against the previous slot")
    case.configure({gain_exp(1): 15, gain_mant(1): 65535}, "largest gain on stream 1")
    send(second, key(base + 1, 2), (0, 8), body=large, note="reference with the largest exponent")
    send(second, key(base + 1, 3), (0, 16), body=small_data, note="data")
    case.comment("slot after that: PRBs 8 to 15 now have coefficients two slots old")
    send(first, key(base + 2, 0), (0, 16), note="data, PRBs 8 to 15 stale")
    send(second, key(base + 2, 0), (0, 16), body=small_data, note="data, PRBs 8 to 15 stale")

    case.comment("core reset: every coefficient becomes invalid")
    case.close()
    case.core_reset(40)
    case.resync_tail(1, "a beat the parser drops while it resyncs")
    for k in (0x10, 0x11, 0x20, 0x21):
        case.commit(k, f"commit group 0x{k:02x} again")
    send(first, key(base + 2, 3), (0, 16), note="data, every PRB stale")
    send(second, key(base + 2, 3), (0, 16), body=small_data, note="data, every PRB stale")

    case.comment("equalizer products that round to the edges of the 16-bit range")
    case.configure({gain_mant(1): 65535, gain_exp(1): 4, err_shift(): 6, pwr_shift(): 8},
                   "stream 1 exponent 18, shifts that keep the sums below saturation")
    case.load_pattern({address: pattern[address] for address in pk.pattern_words_for([9], range(4))})
    steps = [(92, 25)] * 11 + [(88, 26)]

    def estimate(part):
        out = []
        for prb in part:
            signs = [pk.pattern_sign(pattern, 9, prb, re) for re in range(12)]
            res = [(ci * u - cq * w, ci * w + cq * u) for (ci, cq), (u, w) in zip(signs, steps)]
            out.append(pk.encode_prb(pk.flatten(res), METHOD_NONE, 16))
        return out

    send(second, key(base + 2, 9), (0, 4), body=estimate, note="H = 2200 + 602j, coefficient 1774 - 485j")
    coefficient = form_coefficient((2200, 602), 65535, 4, 0)
    ties = [tie_sample(coefficient, 2 * target + 1, part) for target in (-32769, -32768, 32767) for part in (0, 1)]

    def tie_prbs(part):
        return [pk.encode_prb(pk.flatten(ties[(prb + re) % len(ties)] for re in range(12)), METHOD_NONE, 16)
                for prb in part]

    send(second, key(base + 2, 10), (0, 4), body=tie_prbs,
         note="ties at -32768.5, -32767.5 and 32767.5 in each part and RE")
    case.close()
    case.snapshot()


def tie_sample(coefficient, twice, part):
    """A sample whose equalized part (0 real, 1 imaginary) is exactly twice / 2 before rounding."""
    shift = coefficient.exponent - 8
    target = twice << (shift - 1)
    q_i, q_q = coefficient.q_i, coefficient.q_q
    for other in range(-32768, 32768):
        rest = target + other * q_q if part == 0 else target - other * q_q
        if rest % q_i == 0 and -32768 <= rest // q_i < 32768:
            return (rest // q_i, other) if part == 0 else (other, rest // q_i)
    raise AssertionError(f"no sample gives {twice} / 2")


# Back-pressure

def case_backpressure(case, rng):
    clusters = [(0, 8), (90, 98), (180, 188), (265, 273)]
    prbs = [p for start, stop in clusters for p in range(start, stop)]
    pattern = pattern_for(rng, [2], prbs)
    sources = []
    for k in range(4):
        order = (pk.QPSK, pk.QAM16, pk.QAM64, pk.QAM256)[k]
        sources.append(Source(pk.new_rng(rng.getrandbits(32)), 0x7700 + k, pattern,
                              pk.Channel(rng, amplitude=18000 / max(pk.LEVELS[order]), phase=rng.uniform(-3, 3),
                                         noise=8), order))
        case.configure(settings(k, pc_id=0x7700 + k, order=order, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k}")
    case.load_pattern(pattern)

    def symbol(k, symbol_key, ranges):
        source = sources[k]
        sections = []
        for start, stop in ranges:
            part = list(range(start, stop))
            body = source.reference(2, part) if symbol_key % 14 == 2 else source.data(part)
            sections.append(source.section(start, body))
        case.packet(source.packet(symbol_key, sections), comment=f"stream {k} key {symbol_key}")

    base = pk.symbol_key(201, 7, 0, 0) // 14
    patterns = [0xFFFFFFFF, 0x55555555, 0x11111111, 0x01010101, 0x80000001]
    for slot_index, ready in enumerate(patterns):
        if ready != 0xFFFFFFFF:
            case.sync()
            case.allow_symbol_drops("record_tready patterns")
            case.tready(ready, f"record_tready pattern {ready:08x}")
        symbols = (2, 3, 4, 5) if slot_index < 4 else (2, 3)
        for number in symbols:
            for k in range(4):
                symbol(k, key(base + slot_index, number), clusters)
    case.comment("bursts of symbol closes while the port is slow")
    last = key(base + 4, 3)
    for step in range(12):
        for k in range(4):
            last_k = last + 2 * (step + 1)
            symbol(k, last_k, [(step, step + 1)])
    case.tready(0xFFFFFFFF, "record_tready always high")
    case.close()
    case.snapshot()


# Ring

def ring_value(address):
    return (address * 0x9E37 + 0x5A5A) & 0xFFFF


UNKNOWN = [0x0003, 0x0013, 0x011F, 0x0120, 0x0207, 0x0240, 0x0305, 0x0424, 0xFFFF]


def case_ring(case, rng):
    case.comment("reset values, status last")
    addresses = sorted(REGISTERS)
    for address in addresses:
        high_half = address >= 0x0400 and address & 1
        if address != ADDRESS["status"] and not high_half:
            case.read(address, comment=REGISTERS[address].name)
    case.read(ADDRESS["status"], comment="status")

    case.comment("write every read-write register, then read every one back")
    writable = [address for address in addresses if REGISTERS[address].access == "RW"]
    for address in writable:
        case.write(address, ring_value(address))
    for address in writable:
        case.read(address, comment=REGISTERS[address].name)

    case.comment("all ones on fields narrower than 16 bits")
    for address in (0x0012, 0x0106, 0x0218, 0x023B):
        case.write(address, 0xFFFF)
        case.read(address)

    case.comment("read-only registers ignore writes")
    for address in (ADDRESS["id"], ADDRESS["status"], 0x0400, 0x0423):
        case.write(address, 0x1234)
        case.read(address)
    case.comment("commit reads zero")
    case.read(ADDRESS["commit"])

    case.comment("addresses outside the map")
    for address in UNKNOWN:
        case.write(address, 0xBEEF)
        case.read(address)


# Commits and ring framing

def case_commits(case, rng):
    prbs = list(range(12))
    pattern = pattern_for(rng, [2], range(24))
    orders = [pk.QAM16, pk.QAM64, pk.QAM16, pk.QPSK]
    sources = []
    for k in range(4):
        sources.append(Source(pk.new_rng(rng.getrandbits(32)), 0x6600 + k, pattern,
                              pk.Channel(rng, amplitude=15000 / max(pk.LEVELS[orders[k]]),
                                         phase=rng.uniform(-3, 3), noise=10), orders[k]))
        case.configure(settings(k, pc_id=0x6600 + k, order=orders[k], reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k}")

    case.comment("frames that pass with a hop count or a response bit")
    case.raw_frame(0x0001, 0x0000, 0x0000, "read with hop count 1")
    case.raw_frame(0x1003, 0x0010, 0x0007, "write with hop count 3")
    case.read(0x0010, comment="the write with a hop count changed nothing")
    case.raw_frame(0x00FF, 0x0012, 0x0000, "hop count 255")
    case.raw_frame(0xC000, 0x0000, 0x1234, "response bit set")
    case.raw_frame(0x1000, 0x0011, 0x000C, "write served from raw words")
    case.read(0x0011)
    case.configure({pwr_shift(): 10})

    case.comment("malformed runs are discarded whole")
    for length in (1, 2, 4, 7):
        for index in range(length):
            case.raw(1, (0x1000, 0x0010, 0x001F, 0x1000, 0x0010, 0x001F, 0x0000)[index])
        case.raw(0, 0)
        case.expect_quiet(12, f"run of {length} valid words")
    case.read(0x0010, comment="err_shift unchanged by the malformed runs")

    case.comment("commit codes")
    for code in (0x01, 0x0F, 0x18, 0x1F, 0x28, 0x2F, 0x31, 0x3F, 0x42, 0x80, 0xFF):
        case.commit(code, f"unknown group 0x{code:02x}")
    case.read(ADDRESS["status"], mask=0x0003)
    case.load_pattern(pattern)

    def send(k, symbol_key, sources=sources, note=""):
        source = sources[k]
        body = source.reference(2, prbs) if symbol_key % 14 == 2 else source.data(prbs)
        case.packet(source.packet(symbol_key, [source.section(0, body)]), comment=f"stream {k} key {symbol_key} {note}")

    base = pk.symbol_key(12, 0, 1, 0) // 14
    for number in (2, 3):
        for k in range(4):
            send(k, key(base, number))

    case.comment("commit busy while a packet holds the parser")
    long_source = sources[0]
    long_packet = long_source.packet(key(base, 4), [long_source.section(0, long_source.data(prbs))])
    case.packet(long_packet, cut=5, comment="stream 0, paused after five beats")
    case.write(modulation(1), pk.QAM256)
    case.commit(0x21, "waits for the end of the packet", wait=False)
    case.commit(0x20, "busy")
    case.commit(0x40, "busy")
    case.read(ADDRESS["status"], mask=0x0003, comment="commit busy")
    case.packet_rest("rest of the packet, then the commit is applied")
    case.wait_commit()
    case.read(ADDRESS["status"], comment="last commit completed")
    sources[1].order = pk.QAM256

    case.comment("stream 2 changes width, modulation and eAxC ID while streams 0, 1 and 3 keep flowing")
    case.overlap_begin()
    case.write(eaxc_id(2), 0x6612)
    case.write(comp(2), comp_value(METHOD_BFP, 12, False))
    case.write(modulation(2), pk.QAM64)
    case.commit(0x12)
    case.commit(0x22)
    for number in (5, 6, 7):
        for k in (0, 1, 3):
            send(k, key(base, number), note="beside the commit")
    case.overlap_end()
    moved = Source(sources[2].rng, 0x6612, pattern, sources[2].channel, pk.QAM64, fmt=(METHOD_BFP, 12))
    for number in (8, 9):
        send(2, key(base, number), sources=[None, None, moved], note="new eAxC ID and format")
    send(2, key(base, 10), note="old eAxC ID, no longer selected")

    case.comment("stream 0 changes format, eAxC ID and mask while the others flow")
    case.overlap_begin()
    case.write(comp(0), comp_value(METHOD_NONE, 16, True))
    case.write(eaxc_id(0), 0x6680)
    case.write(eaxc_mask(0), 0xFFF0)
    case.commit(0x10)
    case.commit(0x20)
    for k in (1, 2, 3):
        send(k, key(base, 11), sources=[None, sources[1], moved, sources[3]], note="beside the commit")
    case.overlap_end()
    sources[0].header = True
    sources[0].fmt = (METHOD_NONE, 16)
    sources[0].pc_id = 0x668B
    send(0, key(base, 12), note="any PC_ID from 0x6680 to 0x668F now matches entry 0")

    case.comment("every symbol a reference symbol, pattern words loaded beside the traffic")
    streams = (sources[0], sources[1], moved, sources[3])
    span = list(range(24))
    for k in range(4):
        case.configure(settings(k, reference=0x3FFF), f"stream {k}: every symbol a reference")

    def reference(k, symbol_key, note):
        source = streams[k]
        body = source.reference(symbol_key % 14, span)
        case.packet(source.packet(symbol_key, [source.section(0, body)]),
                    comment=f"stream {k} key {symbol_key} {note}")

    for k in range(4):
        reference(k, key(base + 1, 0), "opens the slot")
    for first, last, symbols in ((7, 13, range(1, 7)), (0, 6, range(7, 14))):
        words = pattern_for(rng, [first], span)
        case.overlap_begin(f"load the words of symbols {first} to {last} while symbols "
                           f"{symbols[0]} to {symbols[-1]} flow")
        junk = rng.getrandbits(64)
        case.load_pattern({address: junk for address in words}, "words that are overwritten", drain=False)
        case.load_pattern(words, "the words that are used", drain=False)
        for number in symbols:
            for k in range(4):
                reference(k, key(base + 1, number), "beside the pattern loads")
        case.overlap_end()
        pattern.update(words)
    for k in range(4):
        reference(k, key(base + 2, 0), "new words of symbols 0 to 6")
    for k in range(4):
        case.configure(settings(k, reference=1 << 2), f"stream {k}: reference symbol 2")

    case.comment("leave one open symbol a stream")
    for k, source in enumerate(streams):
        case.packet(source.packet(key(base + 3, 3), [source.section(0, source.data(prbs[:1]))]),
                    comment=f"stream {k} jumps to the next slot")
    case.close()
    case.snapshot()
    watched_commits(case, streams, base + 4)


def watched_commits(case, streams, first_slot):
    """Closes and selector commits, with status read on every free ring cycle until each completes.

    The gap before the first read moves the reads against the completion, one ring cycle at a time."""
    prbs = list(range(12))
    case.comment("closes with one to four streams open, each watched at four read phases")
    for index in range(16):
        slot = first_slot + index
        for k in range(1 + index % 4):
            source = streams[k]
            for symbol in range(3, 4 + index // 4 % 2):
                case.packet(source.packet(key(slot, symbol), [source.section(0, source.data(prbs[:2]))]),
                            comment=f"stream {k} key {key(slot, symbol)} opens a symbol")
        case.close(watch_gap=(index + index // 4) % 4)

    case.comment("selector commits of entry 0, between packets and behind a paused packet of stream 0")
    source = streams[0]
    symbol_key = key(first_slot + 16, 3)
    for index in range(16):
        pc_id = (0x6680, 0x66A0)[index % 2]
        case.write(eaxc_id(0), pc_id)
        gap = index // 2 % 4
        if index % 2:
            paused = source.packet(symbol_key, [source.section(0, source.data(prbs[:8]))])
            case.packet(paused, cut=5, comment=f"stream 0 key {symbol_key}, paused after five beats")
            symbol_key += 1
            case.commit(0x10, f"eAxC ID 0x{pc_id:04x}, waits for the paused packet", wait=False)
            case.overlap_begin("release the packet a few ring cycles after the commit")
            case.idle(25 + 12 * (index // 8))
            case.packet_rest("rest of the paused packet, then the selector commit")
            case.wait_commit(watch_gap=gap)
            case.overlap_end()
        else:
            case.commit(0x10, f"eAxC ID 0x{pc_id:04x} between packets", watch_gap=gap)
        source.pc_id = pc_id | 0x000B
        case.packet(source.packet(symbol_key, [source.section(0, source.data(prbs[:2]))]),
                    comment=f"stream 0 key {symbol_key} under eAxC ID 0x{pc_id:04x}")
        symbol_key += 1
    source.pc_id = 0x668B
    case.packet(source.packet(symbol_key, [source.section(0, source.data(prbs[:2]))]),
                comment="PC_ID 0x668b after the last commit: unselected")
    case.close()
    case.snapshot()


# Resets

def case_resets(case, rng):
    prbs = list(range(8))
    pattern = pattern_for(rng, [2], prbs)
    sources = []
    for k in range(2):
        sources.append(Source(pk.new_rng(rng.getrandbits(32)), 0x8800 + k, pattern,
                              pk.Channel(rng, amplitude=2000, phase=rng.uniform(-3, 3), noise=10), pk.QAM16))
        case.configure(settings(k, pc_id=0x8800 + k, order=pk.QAM16, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k}")
    case.load_pattern(pattern)

    def send(k, symbol_key, cut=None, ranges=((0, 8),), note=""):
        source = sources[k]
        sections = []
        for start, stop in ranges:
            part = list(range(start, stop))
            body = source.reference(2, part) if symbol_key % 14 == 2 else source.data(part)
            sections.append(source.section(start, body))
        case.packet(source.packet(symbol_key, sections), cut=cut, comment=f"stream {k} key {symbol_key} {note}")

    base = pk.symbol_key(90, 1, 0, 0) // 14
    for number in (2, 3, 4):
        for k in range(2):
            send(k, key(base, number))

    case.comment("core reset in mid-packet with a commit waiting")
    send(0, key(base, 5), cut=6, note="paused after six beats")
    case.write(ref_mask(1), 1 << 2 | 1 << 9)
    case.commit(0x21, "waits behind the paused packet", wait=False)
    case.core_reset(100)
    case.wait_commit()
    case.read(ADDRESS["status"], mask=0x0007, comment="the waiting commit completed after the reset")
    case.packet_rest("rest of the paused packet: dropped by the resync")
    for code in (0x10, 0x11, 0x20):
        case.commit(code, f"commit group 0x{code:02x} again")
    case.load_pattern(pattern)
    for number in (2, 3, 4):
        for k in range(2):
            send(k, key(base + 1, number), note="after the core reset")

    case.comment("ring reset while a commit waits behind a long packet")
    long_source = sources[0]
    long_packet = long_source.packet(key(base + 1, 5), [long_source.section(0, long_source.data(range(273)))])
    case.packet(long_packet, cut=40, comment="stream 0, 273 PRBs, paused after 40 beats")
    case.write(select_enable(1), 0)
    case.write(modulation(0), pk.QPSK)
    case.commit(0x11, "disable stream 1, waits for the end of the packet", wait=False)
    case.read(ADDRESS["status"], mask=0x0001, comment="commit busy")
    case.ring_reset(16)
    case.comment("frame in the first ring cycle after the reset: discarded")
    for word in (0x0000, 0x0010, 0x0000):
        case.raw(1, word)
    case.raw(0, 0)
    case.expect_quiet(16)
    case.read(ADDRESS["id"], comment="first served frame")
    case.read(ADDRESS["status"], comment="no commit busy, none completed")
    case.read(select_enable(1), comment="staging back to its reset value")
    case.read(modulation(0))
    case.read(gain_mant(0))
    case.packet_rest("rest of the long packet")
    for number in (6, 7):
        for k in range(2):
            send(k, key(base + 1, number), note="stream 1 still selected")

    case.comment("core reset held in mid-packet with a commit waiting")
    send(1, key(base + 1, 8), cut=4, note="paused after four beats")
    case.write(modulation(1), pk.QAM64)
    case.commit(0x21, "waits behind the paused packet", wait=False)
    case.core_hold("hold the core reset")
    case.read(ADDRESS["status"], comment="commit busy and core in reset")
    case.commit(COMMIT_SNAPSHOT, "busy comes before core in reset")
    case.overlap_begin("offer the rest of the packet while the core is held")
    case.packet_rest("rest of the paused packet: held off, then dropped by the resync")
    case.expect_quiet(40, "keep the core in reset with a beat waiting")
    case.core_release("release the core reset")
    case.overlap_end()
    case.wait_commit()
    case.read(ADDRESS["status"], comment="the waiting commit completed after the release")

    case.comment("core reset held with the ring idle")
    case.core_hold("hold the core reset")
    case.read(ADDRESS["status"], comment="core in reset, last commit completed")
    case.write(modulation(0), pk.QAM64, comment="staging writes go on")
    case.commit(0x20, "core in reset")
    case.commit(COMMIT_CLOSE, "core in reset")
    case.commit(0x42, "unknown code comes first")
    case.read(ADDRESS["status"], comment="no commit started")
    case.read(counter_low("packets_accepted"), comment="the snapshot stays")
    case.core_release("release the core reset")
    for k in range(2):
        case.configure(settings(k, pc_id=0x8800 + k, order=pk.QAM64, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k} again")
    case.load_pattern(pattern)
    sources[0].order = pk.QAM64
    sources[1].order = pk.QAM64
    for number in (2, 3, 4):
        for k in range(2):
            send(k, key(base + 2, number), note="64QAM after the held reset")

    case.comment("ring reset while a close waits behind a paused section")
    case.sync()
    send(0, key(base + 2, 5), cut=16, note="paused after 16 beats, inside its section")
    case.commit(COMMIT_CLOSE, "waits for the end of the section", wait=False)
    case.read(ADDRESS["status"], comment="close busy")
    case.ring_reset(16)
    case.expect_quiet(8)
    case.read(ADDRESS["status"], comment="the core still runs the close, so the ring stays busy")
    case.write(eaxc_id(1), 0x8811)
    case.write(select_enable(1), 1)
    case.overlap_begin("offer the rest of the packet while the ring waits for the close")
    case.packet_rest("rest of the paused packet, then the close")
    case.wait_commit()
    case.commit(0x11, "new eAxC ID for stream 1, applied in full after the close")
    case.overlap_end()
    case.sync()
    case.read(ADDRESS["status"], comment="the selector commit completed")
    sources[1].pc_id = 0x8811
    for number in (2, 3):
        for k in range(2):
            send(k, key(base + 3, number), note="stream 1 under its new eAxC ID")
    sources[1].pc_id = 0x8801
    send(1, key(base + 3, 4), note="old eAxC ID, no longer selected")
    case.close()
    case.snapshot()

    case.comment("core reset in mid-traffic: a slot record on a slow port, beats in the FIFO and at the port")
    case.configure(settings(1, pc_id=0x8801), "stream 1 under its first eAxC ID again")
    for number in (2, 3):
        send(0, key(base + 4, number), note="slot whose record the reset cuts")
    case.sync()
    case.tready(0x01010101, "record_tready one cycle in eight")
    long_source = sources[1]
    long_packet = long_source.packet(key(base + 5, 0), [long_source.section(0, long_source.data(range(273)))])
    case.packet(long_packet, cut=8, comment="stream 1, 273 PRBs of a new slot, which sweeps the last one; first 8 beats")
    case.overlap_begin("reset the core while the slot record goes out and the ingest waits inside the packet")
    case.expect_quiet(30, "let the sweep start")
    case.core_reset_in_traffic(100, "record port fast again, then the reset")
    case.packet_rest("rest of the long packet: offered through the reset and the clear, then dropped by the resync")
    case.overlap_end()
    for k in range(2):
        case.configure(settings(k, pc_id=0x8800 + k, order=pk.QAM64, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k} after the reset in traffic")
    case.load_pattern(pattern)
    for number in (2, 3, 4):
        for k in range(2):
            send(k, key(base + 6, number), note="after the reset in traffic")

    case.comment("ring reset while a frame passes through the node")
    for word in (0x0000, ADDRESS["id"], 0x0000):
        case.raw(1, word)
    case.ring_reset(16, "the reset pin falls with the idle cycle that ends the frame")
    for _ in range(3):
        case.raw(0, 0)
    case.comment("frame in the last ring cycle of the reset: discarded")
    for word in (0x0000, ADDRESS["id"], 0x0000):
        case.raw(1, word)
    case.raw(0, 0)
    case.expect_quiet(16)
    case.ring_reset(16)
    for _ in range(4):
        case.raw(0, 0)
    case.write(err_shift(), 1, comment="frame in the first ring cycle after the ring reset ends: served")
    case.read(err_shift())
    for k in range(2):
        case.configure(settings(k, pc_id=0x8800 + k, order=pk.QAM64, reference=1 << 2, gain=INTEGER_GAIN),
                       f"stream {k} staged again after the ring reset")
    case.configure({err_shift(): 1}, "commit the first frame's value")
    for number in (5, 6):
        for k in range(2):
            send(k, key(base + 6, number), note="after the ring reset")
    case.close()
    case.snapshot(unknown=("resync_beats",), comment="read the counters; the resync count depends on where the reset met the packet")


# Drops

def case_drops(case, rng):
    prbs = list(range(16))
    pattern = pattern_for(rng, [0], prbs)
    first = Source(pk.new_rng(rng.getrandbits(32)), 0x9900, pattern,
                   pk.Channel(rng, amplitude=2500, phase=0.3, noise=10), pk.QAM16, header=True)
    second = Source(pk.new_rng(rng.getrandbits(32)), 0x9901, pattern,
                    pk.Channel(rng, amplitude=2500, phase=-1.2, noise=10), pk.QAM16)
    case.configure(settings(0, pc_id=0x9900, fmt=(METHOD_BFP, 9), header=True, order=pk.QAM16, reference=1,
                            gain=INTEGER_GAIN), "stream 0 with udCompHdr")
    case.configure(settings(1, pc_id=0x9901, order=pk.QAM16, reference=1, gain=INTEGER_GAIN), "stream 1")
    case.configure(settings(2, pc_id=0x9902, enable=0), "entry 2 configured but disabled")
    case.load_pattern(pattern)

    base = pk.symbol_key(66, 5, 1, 0)
    good = lambda source, symbol_key, start=0, stop=16: source.section(
        start, source.reference(0, range(start, stop)) if symbol_key % 14 == 0 else source.data(range(start, stop)))
    case.packet(first.packet(base, [good(first, base)]), comment="stream 0 reference")
    case.packet(second.packet(base, [good(second, base)]), comment="stream 1 reference")

    key1 = base + 1
    case.comment("packets dropped by a header field")
    header_drops = [
        ("EtherType 0x0800", dict(ethertype=0x0800)),
        ("VLAN with EtherType 0x0800", dict(vlan=0x0003, ethertype=0x0800)),
        ("two VLAN tags", dict(vlan=0x0003, ethertype=0x8100)),
        ("eCPRI revision 2", dict(revision=2)),
        ("eCPRI concatenation", dict(concatenation=1)),
        ("eCPRI message type 2", dict(message_type=2)),
        ("payload size 7", dict(size=7)),
        ("payloadVersion 2", dict(version=2)),
    ]
    for note, fields in header_drops:
        case.packet(second.packet(key1, [good(second, key1)], **fields), comment=note)
    case.packet(pk.u_plane(0x9A01, key1, [good(second, key1)]), comment="PC_ID matches no entry")
    case.packet(pk.u_plane(0x9902, key1, [good(second, key1)]), comment="PC_ID of a disabled entry")
    for note, fields in (("subframeId 10", (66, 10, 0, 1)), ("slotId 2", (66, 5, 2, 1)),
                         ("symbolId 14", (66, 5, 1, 14))):
        data = bytearray(second.packet(key1, [good(second, key1)]))
        frame, subframe, slot, symbol = fields
        data[12 + 14 - 3:12 + 14] = pk.application_header(frame, subframe, slot, symbol)[1:]
        case.packet(bytes(data), comment=note)
    case.packet(second.packet(key1, [good(second, key1)])[:20], comment="ends inside the eCPRI header")

    case.comment("malformed sections in the middle of a good packet")
    bad_width = bytes(31)
    sections = [
        good(first, key1, 0, 4),
        first.section(4, first.data(range(4, 6)), rb=1),
        good(first, key1, 4, 8),
        first.section(8, first.data(range(8, 10)), sym_inc=1),
        good(first, key1, 8, 11),
        first.section(270, first.data(range(5)), count=5),
        good(first, key1, 11, 13),
        pk.section(13, [bad_width, bad_width], comp=(10, 1)),
        good(first, key1, 13, 15),
        first.section(273, first.data(range(1)), count=1),
        good(first, key1, 15, 16),
        pk.section(0, [bytes(45)], comp=(15, 4)),
    ]
    case.packet(first.packet(key1, sections), comment="stream 0 data, six bad sections")
    for index, (note, comp_field, size) in enumerate((("udCompMeth 2", (9, 2), 28),
                                                      ("no compression at 9 bits", (9, 0), 27),
                                                      ("block floating point at 16 bits", (0, 1), 49))):
        start = 2 * index
        data = first.packet(key1 + 1, [good(first, key1 + 1, start, start + 2),
                                       pk.section(8, [bytes(size)], comp=comp_field)])
        case.packet(data, comment=f"last section {note}")

    case.comment("payload end and packet end")
    data = first.packet(key1 + 2, [good(first, key1 + 2, 0, 3), good(first, key1 + 2, 3, 6)])
    cut_size = 4 + 4 + (6 + 3 * 28) + 3
    case.packet(first.packet(key1 + 2, [good(first, key1 + 2, 0, 3), good(first, key1 + 2, 3, 6)], size=cut_size),
                comment="section header runs past the payload end")
    cut_size = 4 + 4 + (6 + 3 * 28) + 6 + 28 + 5
    case.packet(first.packet(key1 + 2, [good(first, key1 + 2, 6, 9), good(first, key1 + 2, 9, 12)], size=cut_size),
                comment="section PRBs run past the payload end")
    whole = second.packet(key1 + 2, [good(second, key1 + 2, 0, 8)])
    case.packet(whole[:len(whole) - 40], comment="packet ends inside the payload")
    case.packet(second.packet(key1 + 2, [good(second, key1 + 2, 8, 12)], padding=21), comment="Ethernet padding")
    case.packet(second.packet(key1 + 2, [good(second, key1 + 2, 12, 16)]), tuser=True,
                comment="MAC error flag: still measured")
    case.packet(second.packet(key1 + 3, []), comment="no sections")
    case.close()
    case.snapshot()
    drops_to_payload_end(case, rng, pattern, first, second)


def counter_check(case, names, comment):
    """Take a snapshot and read both halves of a few counters."""
    case.sync()
    case.commit(COMMIT_SNAPSHOT, comment=comment)
    for name in names:
        case.read(counter_low(name))
        case.read(counter_low(name) + 1)


def drops_to_payload_end(case, rng, pattern, first, second):
    prbs = range(48)
    pattern.update(pattern_for(rng, [0], prbs))
    modulated = Source(pk.new_rng(rng.getrandbits(32)), 0x9903, pattern, None, pk.QAM16, fmt=(METHOD_MOD, 2),
                       scale=900)
    plain = Source(pk.new_rng(rng.getrandbits(32)), 0x9904, pattern,
                   pk.Channel(rng, amplitude=2500, phase=0.9, noise=10), pk.QAM16, fmt=(METHOD_NONE, 16))
    unsized = Source(pk.new_rng(rng.getrandbits(32)), 0x9905, pattern, None)
    case.configure(settings(3, pc_id=0x9903, fmt=(METHOD_MOD, 2), scale=900, order=pk.QAM16, reference=1,
                            gain=INTEGER_GAIN), "stream 3: modulation compression at 2 bits from the settings")
    case.configure(settings(4, pc_id=0x9904, fmt=(METHOD_NONE, 16), order=pk.QAM16, reference=1,
                            gain=INTEGER_GAIN), "stream 4: no compression from the settings")
    case.configure({eaxc_id(5): 0x9905, select_enable(5): 1, comp(5): 0x0093},
                   "stream 5: comp_method 3, which has no length")
    case.load_pattern(pattern, "pattern words of symbol 0, PRBs 0 to 47")

    base = pk.symbol_key(70, 2, 0, 0)
    for source in (first, second, modulated, plain):
        body = source.reference(0, prbs)
        case.packet(source.packet(base, [source.section(0, body)]), comment=f"PC_ID {source.pc_id:04x} reference")

    # Give every PRB a fresh arrival bit, so that each one is measured
    cursor = {}

    def take(source, count=1):
        symbol, prb = cursor.get(source.pc_id, (1, 0))
        if prb + count > len(prbs):
            symbol, prb = symbol + 1, 0
        if symbol > 13:
            raise ValueError(f"PC_ID {source.pc_id:04x} runs out of data symbols")
        cursor[source.pc_id] = (symbol, prb + count)
        return base + symbol, list(range(prb, prb + count))

    def follow(source, note):
        symbol_key, used = take(source)
        case.packet(source.packet(symbol_key, [source.section(used[0], source.data(used))]),
                    comment=f"next packet, taken and measured: {note}")

    def drop_rest(source, head, distance, padding, vlan, lead, note):
        """A section of lead PRBs, then head, with the payload ending distance bytes after head starts.

        The bytes after head repeat a valid section header, so that a parser that goes on
        decoding after the dropped section finds sections there."""
        symbol_key, used = take(source, lead) if lead else (base + 1, [0])
        sections = [source.section(used[0], source.data(used))] if lead else []
        decoy = source.section(used[0], [], count=1)
        tail = head + decoy * ((distance + padding) // len(decoy) + 2)
        sections.append(tail[:distance + padding])
        size = 8 + sum(len(part) for part in sections) - padding
        data = source.packet(symbol_key, sections, size=size, vlan=vlan)
        case.packet(data, comment=f"{note}: payload end at header start + {distance}, padding {padding}, "
                                  f"{'VLAN, ' if vlan is not None else ''}{lead} PRB{'' if lead == 1 else 's'} ahead")

    def sweep(source, note, head, header_bytes, with_lead=True, next_source=None):
        """Move the payload end across the header and 16 bytes beyond it. At 8 and 16 bytes, where the
        end falls on the header's own lane, also move the header across lanes and the packet end."""
        for distance in range(1, header_bytes + 17):
            if distance % 8:
                padding = (distance * 5 + header_bytes) % 11
                shapes = [((distance + padding) % 2, 1 + distance // 2 % 2, padding)]
            else:
                shapes = [(vlan, prbs_ahead, padding) for vlan in (0, 1) for prbs_ahead in (1, 2) for padding in (0, 3)]
            for vlan, prbs_ahead, padding in shapes:
                if not with_lead and prbs_ahead == 2:
                    continue
                drop_rest(source, head(distance), distance, padding, 0x0007 if vlan else None,
                          prbs_ahead if with_lead else 0, note)
                follow(next_source or source, note)
        counter_check(case, ("packets_accepted", "drop_malformed", "measured_prbs"), f"counters after {note}")

    starts = (300, 273, 300, 1023)
    case.comment("sections with no known length")
    sweep(modulated, "numPrbu 0 from startPrbu 273 and up, modulation compression from the settings",
          lambda d: pk.section(starts[d % 4], [], count=0), 4)
    sweep(second, "numPrbu 0 from startPrbu 273 and up, block floating point from the settings",
          lambda d: pk.section(starts[d % 4], [], count=0), 4)
    sweep(plain, "numPrbu 0 from startPrbu 273 and up, no compression from the settings",
          lambda d: pk.section(starts[d % 4], [], count=0), 4)
    sweep(first, "numPrbu 0 from startPrbu 273 and up, modulation compression from udCompHdr",
          lambda d: pk.section(starts[d % 4], [], count=0, comp=(1 + d % 4, 4)), 6)
    sweep(first, "numPrbu 0 from startPrbu 273 and up, block floating point from udCompHdr",
          lambda d: pk.section(starts[d % 4], [], count=0, comp=((9, 12, 14)[d % 3], 1)), 6)
    sweep(first, "numPrbu 0 from startPrbu 273 and up, no compression from udCompHdr",
          lambda d: pk.section(starts[d % 4], [], count=0, comp=(0, 0)), 6)
    for method in (2, 3, 7):
        sweep(first, f"udCompMeth {method}", lambda d: pk.section(5, [], count=2, comp=((2, 9, 0, 4)[d % 4], method)),
              6)
    sweep(unsized, "comp_method setting 3", lambda d: pk.section(5, [], count=2), 4, with_lead=False,
          next_source=second)

    case.comment("a section header or its PRBs past the payload end")
    for source, header_bytes, prb_bytes in ((first, 6, 28), (second, 4, 28), (modulated, 4, 6), (plain, 4, 48)):
        note = f"two PRBs of {prb_bytes} bytes past the payload end, PC_ID {source.pc_id:04x}"
        for distance in sorted({1, header_bytes - 1, header_bytes, header_bytes + 1, 8, 16, header_bytes + prb_bytes,
                                header_bytes + 2 * prb_bytes - 8, header_bytes + 2 * prb_bytes - 1}):
            for padding in (0, 8 + distance % 5):
                head = source.section(20, source.data([20, 21]), count=2)
                drop_rest(source, head, distance, padding, None if padding else 0x0007, 1, note)
                follow(source, note)
        counter_check(case, ("packets_accepted", "drop_malformed", "measured_prbs"), f"counters after {note}")
    case.close()
    case.snapshot()


CASE_LIST = [
    ("workload", case_workload),
    ("formats", case_formats),
    ("measure", case_measure),
    ("tracking", case_tracking),
    ("slots", case_slots),
    ("coefficients", case_coefficients),
    ("backpressure", case_backpressure),
    ("ring", case_ring),
    ("commits", case_commits),
    ("resets", case_resets),
    ("drops", case_drops),
]


def main():
    rng = pk.new_rng(SEED)
    only = sys.argv[1:]
    for name, builder in CASE_LIST:
        case_rng = pk.new_rng(rng.getrandbits(32))
        if only and name not in only:
            continue
        case = Case(name, os.path.join(CASES, name))
        builder(case, case_rng)
        case.finish()
        print(f"{name}: {case.estimated_cycles()} core cycles (estimate), "
              f"{case.frames + case.polls} ring frames, {case.beats} beats, {len(case.model.slot_records)} slot and "
              f"{len(case.model.symbol_records)} symbol records, {case.syncs} drains"
              + (", symbol drops allowed" if case.drops_allowed else ""))


if __name__ == "__main__":
    main()
