# Rajah-FHA reference model

from dataclasses import dataclass, field

PRBS = 273
SYMBOLS_PER_SLOT = 14
SYMBOL_KEYS = 71680
SLOT_KEYS = 5120
WINDOW = 28
LATE_SLOTS = 2
U32 = (1 << 32) - 1
SYMBOL_FIFO_RECORDS = 4

COUNTERS = (
    "packets_accepted",
    "drop_ethertype",
    "drop_ecpri",
    "drop_unselected",
    "drop_malformed",
    "mac_errors",
    "resync_beats",
    "late_sections",
    "late_slot_sections",
    "duplicate_prbs",
    "skipped_symbols",
    "tracker_restarts",
    "reference_prbs",
    "measured_prbs",
    "stale_coefficient_prbs",
    "slot_records",
    "symbol_records",
    "symbol_records_dropped",
)
COUNTER_INDEX = {name: index for index, name in enumerate(COUNTERS)}

STATUS_DONE = 0
STATUS_CORE_RESET = 1
STATUS_BUSY = 2
STATUS_NO_REGISTER = 3

METHOD_NONE = 0
METHOD_BFP = 1
METHOD_MOD = 2
UD_COMP_METH = {0: METHOD_NONE, 1: METHOD_BFP, 4: METHOD_MOD}


# Arithmetic

def round_div(numerator, denominator):
    if denominator <= 0:
        raise ValueError("denominator must be positive")
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def round_shift(value, shift):
    if shift == 0:
        return value
    return round_div(value, 1 << shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_u32(value):
    return max(0, min(U32, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Coefficient:
    valid: bool = False
    tag: int = 0
    exponent: int = 0
    q_i: int = 0
    q_q: int = 0


INVALID_COEFFICIENT = Coefficient()


def form_coefficient(h, gain_mant, gain_exp, slot_key):
    h_i, h_q = h
    if h_i == 0 and h_q == 0:
        return INVALID_COEFFICIENT
    shift = max(abs(h_i), abs(h_q)).bit_length() - 12
    if shift > 0:
        a_i, a_q = h_i >> shift, h_q >> shift
    else:
        a_i, a_q = h_i << -shift, h_q << -shift
    denominator = a_i * a_i + a_q * a_q
    q_i = saturate(round_div(a_i * gain_mant * 64, denominator), 12)
    q_q = saturate(round_div(-a_q * gain_mant * 64, denominator), 12)
    return Coefficient(True, slot_key % 256, 14 + shift + gain_exp, q_i, q_q)


def equalize(value, coefficient):
    v_i, v_q = value
    p_i = v_i * coefficient.q_i - v_q * coefficient.q_q
    p_q = v_i * coefficient.q_q + v_q * coefficient.q_i
    if coefficient.exponent > 8:
        shift = coefficient.exponent - 8
        return round_shift(p_i, shift), round_shift(p_q, shift)
    shift = 8 - coefficient.exponent
    return p_i << shift, p_q << shift


LEVEL_LIMIT = (1, 3, 7, 15)


def slice_level(z, modulation):
    limit = LEVEL_LIMIT[modulation]
    return max(-limit, min(limit, 2 * (z >> 9) + 1))


def measure_prb(samples, coefficient, modulation, err_shift, pwr_shift):
    error_sum = 0
    power_sum = 0
    for y_i, y_q in samples:
        z_i, z_q = equalize((y_i, y_q), coefficient)
        z_i = saturate(z_i, 16)
        z_q = saturate(z_q, 16)
        e_i = z_i - 256 * slice_level(z_i, modulation)
        e_q = z_q - 256 * slice_level(z_q, modulation)
        error_sum += round_shift(e_i * e_i + e_q * e_q, err_shift)
        power_sum += round_shift(y_i * y_i + y_q * y_q, pwr_shift)
    return error_sum, power_sum


# Decompression

def width_code(width):
    return 16 if width == 0 else width


def bytes_per_prb(method, width):
    """Bytes of one PRB, or None when the method gives no size."""
    if method == METHOD_BFP:
        return 1 + 3 * width
    if method in (METHOD_NONE, METHOD_MOD):
        return 3 * width
    return None


def format_supported(method, width):
    if method == METHOD_NONE:
        return width == 16
    if method == METHOD_BFP:
        return width in (9, 12, 14)
    if method == METHOD_MOD:
        return 1 <= width <= 4
    return False


def unpack_bits(data, width, count):
    bits = int.from_bytes(data, "big")
    total = 8 * len(data)
    values = []
    for index in range(count):
        shift = total - (index + 1) * width
        values.append(signed(bits >> shift, width))
    return values


def decompress_prb(data, method, width, mod_scale):
    """Return the 12 REs of one PRB as (I, Q) pairs."""
    if method == METHOD_BFP:
        exponent = data[0] & 0xF
        raw = unpack_bits(data[1:], width, 24)
        values = [saturate(m << exponent, 16) for m in raw]
    elif method == METHOD_MOD:
        raw = unpack_bits(data, width, 24)
        values = [(2 * m + 1) * mod_scale for m in raw]
    else:
        values = unpack_bits(data, 16, 24)
    return [(values[2 * k], values[2 * k + 1]) for k in range(12)]


# Register map

@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    mask: int
    group: int = -1


def build_register_map():
    registers = {
        0x0000: Register("id", "RO", 0xFA01, 0xFFFF),
        0x0001: Register("status", "RO", 0, 0x0007),
        0x0002: Register("commit", "WO", 0, 0x00FF),
        0x0010: Register("err_shift", "RW", 0, 0x001F, 0x00),
        0x0011: Register("pwr_shift", "RW", 10, 0x001F, 0x00),
        0x0012: Register("expected_prbs", "RW", 273, 0x01FF, 0x00),
        0x0300: Register("pattern_addr", "RW", 0, 0x00FF),
    }
    for part in range(4):
        registers[0x0301 + part] = Register(f"pattern_data{part}", "RW", 0, 0xFFFF)
    for k in range(8):
        registers[0x0100 + 4 * k] = Register(f"eaxc_id[{k}]", "RW", 0, 0xFFFF, 0x10 + k)
        registers[0x0101 + 4 * k] = Register(f"eaxc_mask[{k}]", "RW", 0xFFFF, 0xFFFF, 0x10 + k)
        registers[0x0102 + 4 * k] = Register(f"select_enable[{k}]", "RW", 0, 0x0001, 0x10 + k)
        registers[0x0200 + 8 * k] = Register(f"comp[{k}]", "RW", 0x0091, 0x01F3, 0x20 + k)
        registers[0x0201 + 8 * k] = Register(f"mod_scale[{k}]", "RW", 0, 0x07FF, 0x20 + k)
        registers[0x0202 + 8 * k] = Register(f"modulation[{k}]", "RW", 0, 0x0003, 0x20 + k)
        registers[0x0203 + 8 * k] = Register(f"ref_mask[{k}]", "RW", 0, 0x3FFF, 0x20 + k)
        registers[0x0204 + 8 * k] = Register(f"gain_mant[{k}]", "RW", 0x8000, 0xFFFF, 0x20 + k)
        registers[0x0205 + 8 * k] = Register(f"gain_exp[{k}]", "RW", 0, 0x000F, 0x20 + k)
    for c, name in enumerate(COUNTERS):
        registers[0x0400 + 2 * c] = Register(f"{name} low", "RO", 0, 0xFFFF)
        registers[0x0401 + 2 * c] = Register(f"{name} high", "RO", 0, 0xFFFF)
    return registers


REGISTERS = build_register_map()
ADDRESS = {register.name: address for address, register in REGISTERS.items()}
SETTING_GROUPS = {}
for _address, _register in REGISTERS.items():
    if _register.group >= 0:
        SETTING_GROUPS.setdefault(_register.group, []).append(_address)
COMMIT_PATTERN = 0x30
COMMIT_SNAPSHOT = 0x40
COMMIT_CLOSE = 0x41
COMMIT_CODES = set(SETTING_GROUPS) | {COMMIT_PATTERN, COMMIT_SNAPSHOT, COMMIT_CLOSE}


def setting_reset_values():
    return {address: REGISTERS[address].reset for group in SETTING_GROUPS.values() for address in group}


@dataclass(frozen=True)
class StreamSettings:
    comp_method: int
    iq_width: int
    comp_hdr_present: bool
    mod_scale: int
    modulation: int
    ref_mask: int
    gain_mant: int
    gain_exp: int
    err_shift: int
    pwr_shift: int


# Core state

@dataclass
class OpenSymbol:
    key: int
    reference: bool
    arrivals: set = field(default_factory=set)
    received: int = 0
    duplicates: int = 0
    out_of_order: int = 0
    previous_end: int = -1
    slope: list = field(default_factory=lambda: [0, 0])
    drift: list = field(default_factory=lambda: [0, 0])


@dataclass
class Correlated:
    key: int
    prb: int
    coefficient: Coefficient


class ModelError(Exception):
    pass


class Model:
    def __init__(self):
        self.staging = {address: register.reset for address, register in REGISTERS.items()
                        if register.access == "RW"}
        self.pending = None
        self.commit_done = False
        self.snapshot = [0] * len(COUNTERS)
        self.pattern = [None] * 256
        self.slot_records = []
        self.symbol_records = []
        self.close_events = []
        self.packet_open = False
        self._paused = None
        self.delivered_ends = []
        self.core_held = False
        self.close_waiting = False
        self.close_started_at = None
        self.reset_core()

    # Reset behaviour

    def reset_core(self):
        self._clear_core()
        if self.pending is not None:
            self._apply_commit()

    def hold_core(self):
        """Core reset held low while the ring goes on: a waiting commit waits for the release."""
        self._clear_core()
        self.core_held = True

    def release_core(self):
        self.core_held = False
        if self.pending is not None:
            self._apply_commit()

    def _clear_core(self):
        self.close_waiting = False
        self.settings = setting_reset_values()
        self.counters = [0] * len(COUNTERS)
        self.coefficients = {}
        self.accumulators = [[0, 0] for _ in range(PRBS)]
        self.current_slot = None
        self.open_symbols = [[] for _ in range(8)]
        self.last_expected = REGISTERS[0x0012].reset
        self.last_correlated = [None] * 8
        self.resync = True
        self.packet_open = False
        # The pattern RAM is not cleared, but a test must never rely on its contents across a reset.
        self.pattern = [None] * 256

    def reset_ring(self):
        """Abandon a commit that the core has not taken. A close that the core has started still
        runs to its end, unacknowledged, and keeps the ring busy until then."""
        for address in self.staging:
            self.staging[address] = REGISTERS[address].reset
        self.pending = None
        self.commit_done = False
        self.snapshot = [0] * len(COUNTERS)

    # Control ring

    def frame(self, header, address, data):
        """Return the frame that leaves the node for one frame that enters it."""
        if header & 0x8000:
            return header, address, data
        hop = header & 0xFF
        if hop:
            return header - 1, address, data
        write = bool(header & 0x1000)
        status, value = self.access(write, address, data)
        response = 0x8000 | status << 13 | (header & 0x1FFF)
        return response, address, data if write else value

    def access(self, write, address, data=0):
        register = REGISTERS.get(address)
        if register is None:
            return STATUS_NO_REGISTER, 0
        if not write:
            return STATUS_DONE, self.read_value(address)
        if address == ADDRESS["commit"]:
            return self.commit(data & 0xFF), data
        if register.access != "RW":
            return STATUS_NO_REGISTER, data
        self.staging[address] = data & register.mask
        return STATUS_DONE, data

    def read_value(self, address):
        register = REGISTERS[address]
        if register.access == "RW":
            return self.staging[address]
        if register.name == "id":
            return register.reset
        if register.name == "status":
            return self.busy() | self.core_held << 1 | self.commit_done << 2
        if register.name == "commit":
            return 0
        counter = (address - 0x0400) // 2
        return (self.snapshot[counter] >> (16 * (address & 1))) & 0xFFFF

    def busy(self):
        return self.pending is not None or self.close_waiting

    def commit(self, code):
        if code not in COMMIT_CODES:
            return STATUS_NO_REGISTER
        if self.busy():
            return STATUS_BUSY
        if self.core_held:
            return STATUS_CORE_RESET
        values = {}
        if code in SETTING_GROUPS:
            values = {address: self.staging[address] for address in SETTING_GROUPS[code]}
        elif code == COMMIT_PATTERN:
            values = {"addr": self.staging[0x0300],
                      "data": sum(self.staging[0x0301 + part] << (16 * part) for part in range(4))}
        self.pending = (code, values)
        self.commit_done = False
        if not self.packet_open:
            self._apply_commit()
        elif code == COMMIT_CLOSE:
            if not self._paused_in_section():
                raise ModelError("a close beside a paused packet needs the pause inside an admitted section")
            self.close_waiting = True
        elif code not in SETTING_GROUPS:
            raise ModelError("only setting groups and a close may wait for a paused packet")
        return STATUS_DONE

    def _paused_in_section(self):
        state = self._paused
        return isinstance(state, dict) and state["section"] is not None and state["section"]["admitted"] is not None

    def _section_finished(self):
        """Start a close that waited for the paused section, acknowledged only while its request stands."""
        if not self.close_waiting:
            return
        self.close_waiting = False
        if self.pending is not None:
            self._apply_commit()
        else:
            self.close_all()

    def _apply_commit(self):
        code, values = self.pending
        self.pending = None
        self.commit_done = True
        if code in SETTING_GROUPS:
            self.settings.update(values)
        elif code == COMMIT_PATTERN:
            self.pattern[values["addr"]] = values["data"]
        elif code == COMMIT_SNAPSHOT:
            self.snapshot = list(self.counters)
        else:
            self.close_all()

    # Settings

    def stream_settings(self, k):
        setting = self.settings
        comp = setting[0x0200 + 8 * k]
        return StreamSettings(
            comp_method=comp & 0x3,
            iq_width=width_code((comp >> 4) & 0xF),
            comp_hdr_present=bool(comp >> 8 & 1),
            mod_scale=setting[0x0201 + 8 * k],
            modulation=setting[0x0202 + 8 * k],
            ref_mask=setting[0x0203 + 8 * k],
            gain_mant=setting[0x0204 + 8 * k],
            gain_exp=setting[0x0205 + 8 * k],
            err_shift=setting[0x0010],
            pwr_shift=setting[0x0011],
        )

    def select_stream(self, pc_id):
        for k in range(8):
            if not self.settings[0x0102 + 4 * k]:
                continue
            if (pc_id ^ self.settings[0x0100 + 4 * k]) & self.settings[0x0101 + 4 * k] == 0:
                return k
        return None

    def count(self, name, amount=1):
        index = COUNTER_INDEX[name]
        self.counters[index] = saturate_u32(self.counters[index] + amount)

    # Ingest

    def ingest_packet(self, data, tuser=False, cut=None):
        """Process one packet, or only its first cut bytes when the ingest pauses in it."""
        if self.resync:
            self.count("resync_beats", (len(data) + 7) // 8)
            self.resync = False
            return
        if cut is not None:
            self.packet_open = True
            self._paused = self._parse(data[:cut], None, partial=True)
            return
        self._parse(data, None, partial=False)
        if tuser:
            self.count("mac_errors")

    def ingest_remainder(self, data, first_byte, tuser=False):
        """Finish a paused packet, or drop its remaining beats after a core reset."""
        if self.resync:
            self.count("resync_beats", (len(data) - first_byte + 7) // 8)
            self.resync = False
            return
        self.packet_open = False
        if self._paused != "dropped":
            self._parse(data, self._paused, partial=False)
        if tuser:
            self.count("mac_errors")
        if self.pending is not None:
            self._apply_commit()

    def _parse(self, data, state, partial):
        """Parse a packet or resume it from state. Return what a later call needs to resume."""
        if state is None:
            if partial and not self._header_complete(data):
                return None
            state = self._parse_header(data)
            if state is None:
                return "dropped"
        if self._parse_sections(data, state) and not partial:
            self.count("drop_malformed")
        return state

    @staticmethod
    def _header_complete(data):
        if len(data) < 14:
            return False
        ether = 16 if int.from_bytes(data[12:14], "big") == 0x8100 else 12
        return len(data) >= ether + 14

    def _parse_header(self, data):
        if not self._header_complete(data):
            self.count("drop_malformed")
            return None
        ether = 16 if int.from_bytes(data[12:14], "big") == 0x8100 else 12
        if int.from_bytes(data[ether:ether + 2], "big") != 0xAEFE:
            self.count("drop_ethertype")
            return None
        if data[ether + 2] >> 4 != 1 or data[ether + 2] & 1 or data[ether + 3] != 0:
            self.count("drop_ecpri")
            return None
        payload_size = int.from_bytes(data[ether + 4:ether + 6], "big")
        if payload_size < 8:
            self.count("drop_malformed")
            return None
        stream = self.select_stream(int.from_bytes(data[ether + 6:ether + 8], "big"))
        if stream is None:
            self.count("drop_unselected")
            return None
        version = (data[ether + 10] >> 4) & 0x7
        frame_id = data[ether + 11]
        subframe = data[ether + 12] >> 4
        slot = (data[ether + 12] & 0xF) << 2 | data[ether + 13] >> 6
        symbol = data[ether + 13] & 0x3F
        if version != 1 or subframe > 9 or slot > 1 or symbol > 13:
            self.count("drop_malformed")
            return None
        self.count("packets_accepted")
        key = ((frame_id * 10 + subframe) * 2 + slot) * SYMBOLS_PER_SLOT + symbol
        return {
            "stream": stream,
            "settings": self.stream_settings(stream),
            "expected": self.settings[0x0012],
            "key": key,
            "symbol": symbol,
            "position": ether + 14,
            "end": ether + 6 + payload_size,
            "section": None,
        }

    def _parse_sections(self, data, state):
        """Parse sections from state. Return True when the packet data ends before the payload."""
        size = len(data)
        settings = state["settings"]
        end = state["end"]
        header_bytes = 6 if settings.comp_hdr_present else 4

        # finish a section cut by a pause
        if state["section"] is not None:
            section = state["section"]
            state["section"] = None
            if self._deliver(data, state, section):
                state["section"] = section
                return True
            self._section_finished()

        while state["position"] < end:
            position = state["position"]
            if position + header_bytes > end:
                self.count("drop_malformed")
                state["position"] = end
                return False
            if position + header_bytes > size:
                return True
            word = int.from_bytes(data[position:position + 4], "big")
            rb = word >> 19 & 1
            sym_inc = word >> 18 & 1
            start = word >> 8 & 0x3FF
            count = word & 0xFF
            if settings.comp_hdr_present:
                method = UD_COMP_METH.get(data[position + 4] & 0xF, -1)
                width = width_code(data[position + 4] >> 4)
            else:
                method = settings.comp_method if settings.comp_method != 3 else -1
                width = settings.iq_width
            prb_count = count if count else max(0, PRBS - start)
            prb_bytes = bytes_per_prb(method, width)
            bad = (rb or sym_inc or not format_supported(method, width)
                   or start >= PRBS or start + prb_count > PRBS)
            if prb_bytes is None or (count == 0 and start >= PRBS):
                self.count("drop_malformed")
                state["position"] = end
                return False
            length = header_bytes + prb_count * prb_bytes
            if bad:
                self.count("drop_malformed")
                state["position"] = min(end, position + length)
                continue
            if position + length > end:
                self.count("drop_malformed")
                state["position"] = end
                return False
            section = {
                "start": start,
                "count": prb_count,
                "method": method,
                "width": width,
                "prb_bytes": prb_bytes,
                "first_prb": position + header_bytes,
                "next": 0,
                "admitted": None,
            }
            state["position"] = position + length
            if self._deliver(data, state, section):
                state["section"] = section
                return True
        return False

    def _deliver(self, data, state, section):
        """Pass the whole PRBs of a section that data holds. Return True when data ran out."""
        while section["next"] < section["count"]:
            first = section["first_prb"] + section["next"] * section["prb_bytes"]
            last = first + section["prb_bytes"]
            if last > len(data):
                return True
            self.delivered_ends.append(last)
            samples = decompress_prb(data[first:last], section["method"], section["width"],
                                     state["settings"].mod_scale)
            if section["admitted"] is None:
                section["admitted"] = self._admit(state, section)
            self._prb(state, section, section["start"] + section["next"], samples)
            section["next"] += 1
        return False

    # Admission

    def _admit(self, state, section):
        """Slot check and symbol tracking for the first PRB of a section. Return the open symbol or False."""
        stream = state["stream"]
        key = state["key"]
        slot = key // SYMBOLS_PER_SLOT
        settings = state["settings"]
        self.last_expected = state["expected"]

        # slot check
        if self.current_slot is None:
            self.current_slot = slot
        elif slot != self.current_slot:
            behind = (self.current_slot - slot) % SLOT_KEYS
            if 1 <= behind <= LATE_SLOTS:
                self.count("late_slot_sections")
                return False
            self.sweep()
            self.current_slot = slot

        # symbol tracking
        opened = self.open_symbols[stream]
        reference = bool(settings.ref_mask >> state["symbol"] & 1)
        target = None
        if not opened:
            target = self._open(stream, key, reference)
        else:
            newest = opened[-1].key
            ahead = (key - newest) % SYMBOL_KEYS
            behind = (newest - key) % SYMBOL_KEYS
            for symbol in opened:
                if symbol.key == key:
                    target = symbol
            if target is not None:
                pass
            elif ahead == 1:
                if len(opened) == 2:
                    self._close(stream, state["expected"])
                target = self._open(stream, key, reference)
            elif 2 <= ahead <= WINDOW:
                while opened:
                    self._close(stream, state["expected"])
                self.count("skipped_symbols", ahead - 1)
                target = self._open(stream, key, reference)
            elif 1 <= behind <= WINDOW:
                self.count("late_sections")
                return False
            else:
                while opened:
                    self._close(stream, state["expected"])
                self.count("tracker_restarts")
                target = self._open(stream, key, reference)

        if target.previous_end >= 0 and section["start"] < target.previous_end:
            target.out_of_order += 1
        target.previous_end = section["start"] + section["count"]
        return target

    def _open(self, stream, key, reference):
        symbol = OpenSymbol(key, reference)
        self.open_symbols[stream].append(symbol)
        return symbol

    def _close(self, stream, expected):
        symbol = self.open_symbols[stream].pop(0)
        missing = max(0, expected - symbol.received)
        word0 = (2 << 60 | stream << 57 | int(symbol.reference) << 56 | symbol.key << 38
                 | symbol.received << 27 | missing << 18 | min(symbol.duplicates, 511) << 9
                 | min(symbol.out_of_order, 511))
        word1 = (symbol.slope[0] & U32) << 32 | symbol.slope[1] & U32
        word2 = (symbol.drift[0] & U32) << 32 | symbol.drift[1] & U32
        self.symbol_records.append((word0, word1, word2))
        self.close_events.append(("close", stream, symbol.key))
        self.count("symbol_records")
        if self.last_correlated[stream] is not None and self.last_correlated[stream].key == symbol.key:
            self.last_correlated[stream] = None

    def sweep(self):
        words = [1 << 60 | self.current_slot << 32 | PRBS]
        for error_sum, power_sum in self.accumulators:
            words.append(error_sum << 32 | power_sum)
        self.slot_records.append(words)
        self.close_events.append(("sweep", self.current_slot))
        self.accumulators = [[0, 0] for _ in range(PRBS)]
        self.count("slot_records")

    def close_all(self):
        self.close_started_at = len(self.close_events)
        expected = self.last_expected
        for stream in range(8):
            while self.open_symbols[stream]:
                self._close(stream, expected)
        if self.current_slot is not None:
            self.sweep()
            self.current_slot = None

    # PRB processing

    def _prb(self, state, section, prb, samples):
        symbol = section["admitted"]
        if symbol is False:
            return
        if prb in symbol.arrivals:
            symbol.duplicates += 1
            self.count("duplicate_prbs")
            return
        symbol.arrivals.add(prb)
        symbol.received += 1
        self.close_events.append(("prb",))
        settings = state["settings"]
        stream = state["stream"]
        slot = state["key"] // SYMBOLS_PER_SLOT
        if settings.ref_mask >> state["symbol"] & 1:
            self._correlate(stream, state, symbol, prb, samples)
            return
        coefficient = self.coefficients.get((stream, prb), INVALID_COEFFICIENT)
        usable = coefficient.valid and coefficient.tag in (slot % 256, (slot - 1) % 256)
        if not usable:
            self.count("stale_coefficient_prbs")
            return
        self.count("measured_prbs")
        error_sum, power_sum = measure_prb(samples, coefficient, settings.modulation,
                                           settings.err_shift, settings.pwr_shift)
        word = self.accumulators[prb]
        word[0] = saturate_u32(word[0] + error_sum)
        word[1] = saturate_u32(word[1] + power_sum)

    def pattern_value(self, symbol_id, prb, re):
        bit = 24 * prb + 2 * re
        address = (128 if symbol_id >= 7 else 0) + bit // 64
        word = self.pattern[address]
        if word is None:
            raise ModelError(f"pattern word {address} is used before it is loaded")
        sign_i = word >> (bit % 64) & 1
        sign_q = word >> (bit % 64 + 1) & 1
        return 1 - 2 * sign_i, 1 - 2 * sign_q

    def _correlate(self, stream, state, symbol, prb, samples):
        settings = state["settings"]
        slot = state["key"] // SYMBOLS_PER_SLOT
        h_i = 0
        h_q = 0
        for re, (y_i, y_q) in enumerate(samples):
            c_i, c_q = self.pattern_value(state["symbol"], prb, re)
            h_i += y_i * c_i + y_q * c_q
            h_q += y_q * c_i - y_i * c_q
        self.count("reference_prbs")
        coefficient = form_coefficient((h_i, h_q), settings.gain_mant, settings.gain_exp, slot)

        previous = self.last_correlated[stream]
        if (previous is not None and previous.key == symbol.key and previous.prb == prb - 1
                and previous.coefficient.valid):
            term = equalize((h_i, h_q), previous.coefficient)
            for part in range(2):
                symbol.slope[part] = saturate(symbol.slope[part] + saturate(term[part], 32), 32)
        old = self.coefficients.get((stream, prb), INVALID_COEFFICIENT)
        if old.valid:
            term = equalize((h_i, h_q), old)
            for part in range(2):
                symbol.drift[part] = saturate(symbol.drift[part] + saturate(term[part], 32), 32)

        self.coefficients[(stream, prb)] = coefficient
        self.last_correlated[stream] = Correlated(symbol.key, prb, coefficient)
