# Reference model unit tests

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import packets as pk
from rfha_model import (COUNTER_INDEX, INVALID_COEFFICIENT, METHOD_BFP, METHOD_MOD, METHOD_NONE, Coefficient,
                        Model, ModelError, STATUS_BUSY, STATUS_CORE_RESET, STATUS_DONE, STATUS_NO_REGISTER,
                        decompress_prb, equalize, form_coefficient, measure_prb, round_div, round_shift, saturate,
                        slice_level)


# Arithmetic

def test_round_ties_away_from_zero():
    cases = [(3, 2, 2), (-3, 2, -2), (5, 4, 1), (-5, 4, -1), (6, 4, 2), (-6, 4, -2), (7, 4, 2),
             (1, 3, 0), (2, 3, 1), (-2, 3, -1), (0, 5, 0), (10, 4, 3), (-10, 4, -3)]
    for numerator, denominator, expected in cases:
        assert round_div(numerator, denominator) == expected, (numerator, denominator)


def test_round_shift():
    assert round_shift(12345, 0) == 12345
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -2
    assert round_shift(1 << 20 | 1 << 9, 10) == (1 << 10) + 1
    assert round_shift(-(1 << 9), 10) == -1
    assert round_shift((1 << 9) - 1, 10) == 0


def test_saturate():
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert saturate(2047, 12) == 2047
    assert saturate(2048, 12) == 2047


# Decompression

def test_formats_round_trip():
    rng = pk.new_rng(3)
    values = [rng.randrange(-30000, 30000) for _ in range(24)]
    assert pk.flatten(decompress_prb(pk.encode_prb(values, METHOD_NONE, 16), METHOD_NONE, 16, 0)) == values
    for width in (9, 12, 14):
        data = pk.encode_prb(values, METHOD_BFP, width)
        assert len(data) == 1 + 3 * width
        exponent = data[0]
        out = pk.flatten(decompress_prb(data, METHOD_BFP, width, 0))
        assert all(abs(a - b) <= 1 << exponent for a, b in zip(values, out))
    for width in (1, 2, 3, 4):
        codes = pk.modulation_codes(rng, width)
        data = pk.encode_prb(codes, METHOD_MOD, width)
        assert len(data) == 3 * width
        out = pk.flatten(decompress_prb(data, METHOD_MOD, width, 2047))
        assert out == [(2 * m + 1) * 2047 for m in codes]


def test_bfp_exponent_and_saturation():
    assert pk.bfp_exponent([255, -256] + [0] * 22, 9) == 0
    assert pk.bfp_exponent([256] + [0] * 23, 9) == 1
    data = bytes([8]) + pk.pack_bits([255, -256] + [1] * 22, 9)
    out = pk.flatten(decompress_prb(data, METHOD_BFP, 9, 0))
    assert out[:3] == [32767, -32768, 256]


# Coefficient and equalizer

def test_coefficient_inverts_the_estimate():
    for h in [(44123, 0), (-30000, 17000), (24, 0), (3, -5), (1 << 20, -(1 << 20) + 1)]:
        for gain, exponent in [(49152, 3), (54952, 2), (65535, 0), (6144, 0)]:
            coefficient = form_coefficient(h, gain, exponent, 7)
            product = equalize(h, coefficient)
            target = gain / 2 ** exponent
            tolerance = target / max(abs(coefficient.q_i), abs(coefficient.q_q)) + 2
            assert abs(product[0] - target) <= tolerance, (h, gain, product)
            assert abs(product[1]) <= tolerance, (h, gain, product)


def test_coefficient_fields():
    assert form_coefficient((0, 0), 49152, 3, 9) == INVALID_COEFFICIENT
    coefficient = form_coefficient((2048, 0), 65535, 0, 300)
    assert coefficient == Coefficient(True, 300 % 256, 14, 2047, 0)
    coefficient = form_coefficient((24, 0), 6144, 0, 1)
    assert (coefficient.exponent, coefficient.q_i, coefficient.q_q) == (7, 128, 0)
    assert equalize((3, -1), coefficient) == (768, -256)
    coefficient = form_coefficient((-4097, 1), 32768, 5, 1)
    assert coefficient.exponent == 14 + 1 + 5
    assert coefficient.q_i == round_div(-2049 * 32768 * 64, 2049 * 2049)


def test_slicer():
    assert [slice_level(z, 3) for z in (0, 511, 512, -1, -512, -513, 7680, 40000, -40000)] == \
        [1, 1, 3, -1, -1, -3, 15, 15, -15]
    assert [slice_level(z, 0) for z in (5000, -5000)] == [1, -1]
    assert [slice_level(z, 1) for z in (5000, -5000)] == [3, -3]
    assert [slice_level(z, 2) for z in (5000, -5000)] == [7, -7]


def test_measure_prb():
    coefficient = Coefficient(True, 0, 8, 1, 0)
    samples = [(256 + k, -768 - k) for k in range(12)]
    error, power = measure_prb(samples, coefficient, 1, 0, 0)
    assert error == sum(2 * k * k for k in range(12))
    assert power == sum((256 + k) ** 2 + (768 + k) ** 2 for k in range(12))
    error, power = measure_prb(samples, coefficient, 1, 1, 10)
    assert error == sum(round_shift(2 * k * k, 1) for k in range(12))
    assert power == sum(round_shift((256 + k) ** 2 + (768 + k) ** 2, 10) for k in range(12))


# Packets through the model

def configured(streams=1):
    model = Model()
    model.ingest_packet(bytes(8))
    for k in range(streams):
        model.access(True, 0x0100 + 4 * k, 0x100 + k)
        model.access(True, 0x0102 + 4 * k, 1)
        model.commit(0x10 + k)
    for group in (0x00, 0x20):
        model.commit(group)
    return model


def data_packet(pc_id, key, start, count, vlan=None, **fields):
    prbs = [pk.encode_prb([100] * 24, METHOD_BFP, 9) for _ in range(count)]
    return pk.u_plane(pc_id, key, [pk.section(start, prbs)], vlan=vlan, **fields)


def counter(model, name):
    return model.counters[COUNTER_INDEX[name]]


def fields(record):
    word = record[0]
    return {"stream": word >> 57 & 7, "key": word >> 38 & 0x1FFFF, "received": word >> 27 & 0x1FF,
            "missing": word >> 18 & 0x1FF, "duplicates": word >> 9 & 0x1FF, "out_of_order": word & 0x1FF}


def test_power_up_resync():
    model = Model()
    model.ingest_packet(bytes(24))
    assert counter(model, "resync_beats") == 3


def test_tracker_rows():
    model = configured()
    base = pk.symbol_key(255, 9, 1, 0)
    model.ingest_packet(data_packet(0x100, base, 0, 10))
    model.ingest_packet(data_packet(0x100, base + 1, 10, 5))
    model.ingest_packet(data_packet(0x100, base + 1, 0, 5))
    assert not model.symbol_records
    model.ingest_packet(data_packet(0x100, base, 0, 4))
    assert counter(model, "duplicate_prbs") == 4
    model.ingest_packet(data_packet(0x100, base + 2, 0, 3))
    assert fields(model.symbol_records[0])["key"] == base
    assert fields(model.symbol_records[0])["duplicates"] == 4
    assert fields(model.symbol_records[0])["out_of_order"] == 1
    model.ingest_packet(data_packet(0x100, base, 0, 3))
    assert counter(model, "late_sections") == 1
    model.ingest_packet(data_packet(0x100, base + 2 + 28, 0, 3))
    assert counter(model, "skipped_symbols") == 27
    assert len(model.symbol_records) == 3
    record = fields(model.symbol_records[1])
    assert (record["key"], record["received"], record["missing"], record["out_of_order"]) == (base + 1, 10, 263, 1)
    assert fields(model.symbol_records[2])["key"] == base + 2
    assert (base + 30) % 71680 < base
    model.ingest_packet(data_packet(0x100, (base + 30 + 29) % 71680, 0, 3))
    assert counter(model, "tracker_restarts") == 1


def test_slot_check():
    model = configured(2)
    slot = pk.symbol_key(10, 0, 0, 0)
    model.ingest_packet(data_packet(0x100, slot + 3 * 14, 0, 2))
    model.ingest_packet(data_packet(0x101, slot + 2 * 14, 0, 2))
    model.ingest_packet(data_packet(0x101, slot + 1 * 14, 0, 2))
    assert counter(model, "late_slot_sections") == 2
    assert len(model.slot_records) == 0
    model.ingest_packet(data_packet(0x101, slot, 0, 2))
    assert len(model.slot_records) == 1
    assert model.slot_records[0][0] == 1 << 60 | (slot // 14 + 3) << 32 | 273
    assert model.current_slot == slot // 14


def test_duplicates_not_summed():
    model = configured()
    model.coefficients[(0, 5)] = Coefficient(True, pk.symbol_key(1, 0, 0, 0) // 14 % 256, 8, 1, 0)
    key = pk.symbol_key(1, 0, 0, 3)
    model.ingest_packet(data_packet(0x100, key, 5, 1))
    once = list(model.accumulators[5])
    model.ingest_packet(data_packet(0x100, key, 5, 1))
    assert model.accumulators[5] == once and once[1] > 0
    assert counter(model, "measured_prbs") == 1


def test_stale_coefficient():
    slot = pk.symbol_key(1, 0, 0, 0) // 14
    for tag, usable in ((slot, True), (slot - 1, True), (slot - 2, False), (slot + 1, False)):
        model = configured()
        model.coefficients[(0, 9)] = Coefficient(True, tag % 256, 8, 1, 0)
        model.ingest_packet(data_packet(0x100, slot * 14 + 3, 9, 1))
        assert counter(model, "measured_prbs") == int(usable), tag
        assert counter(model, "stale_coefficient_prbs") == int(not usable), tag


def test_header_drops():
    model = configured()
    key = pk.symbol_key(1, 0, 0, 0)
    model.ingest_packet(data_packet(0x100, key, 0, 1, ethertype=0x0800))
    model.ingest_packet(data_packet(0x100, key, 0, 1, vlan=7, ethertype=0x0800))
    model.ingest_packet(data_packet(0x100, key, 0, 1, message_type=2))
    model.ingest_packet(data_packet(0x100, key, 0, 1, size=7))
    model.ingest_packet(data_packet(0x999, key, 0, 1))
    model.ingest_packet(data_packet(0x100, key, 0, 1, vlan=7))
    assert [counter(model, name) for name in ("drop_ethertype", "drop_ecpri", "drop_malformed",
                                               "drop_unselected", "packets_accepted")] == [2, 1, 1, 1, 1]


def test_truncated_packet_keeps_taken_prbs():
    model = configured()
    data = data_packet(0x100, pk.symbol_key(1, 0, 0, 0), 0, 4)
    model.ingest_packet(data[:len(data) - 30])
    model.ingest_packet(data_packet(0x100, pk.symbol_key(1, 0, 0, 2), 0, 1))
    assert counter(model, "drop_malformed") == 1
    assert fields(model.symbol_records[0])["received"] == 2


def test_section_without_length_drops_rest_of_packet():
    model = configured()
    model.access(True, 0x0200, 0x0022)
    model.commit(0x20)
    key = pk.symbol_key(1, 0, 0, 3)
    prbs = [pk.encode_prb([1, -2] * 12, METHOD_MOD, 2)] * 2
    for distance in range(1, 21):
        tail = pk.section(300, [], count=0) + pk.section(9, prbs[:1])
        tail = (tail * 4)[:distance]
        before = counter(model, "drop_malformed")
        data = pk.u_plane(0x100, key, [pk.section(5, prbs), tail])
        assert len(data) == 42 + distance
        model.ingest_packet(data)
        assert counter(model, "drop_malformed") == before + 1, distance
    assert counter(model, "packets_accepted") == 20
    assert model.open_symbols[0][0].received == 2
    assert counter(model, "duplicate_prbs") == 38
    model.ingest_packet(pk.u_plane(0x100, key, [pk.section(7, prbs)]))
    assert model.open_symbols[0][0].received == 4


def test_ring_access():
    model = Model()
    assert model.frame(0x0000, 0x0000, 0) == (0x8000, 0x0000, 0xFA01)
    assert model.frame(0x0003, 0x0000, 0) == (0x0002, 0x0000, 0)
    assert model.frame(0xC000, 0x0000, 5) == (0xC000, 0x0000, 5)
    assert model.frame(0x1000, 0x0012, 0xFFFF) == (0x9000, 0x0012, 0xFFFF)
    assert model.access(False, 0x0012) == (STATUS_DONE, 0x01FF)
    assert model.access(True, 0x0000, 1)[0] == STATUS_NO_REGISTER
    assert model.access(False, 0x0013) == (STATUS_NO_REGISTER, 0)
    assert model.access(True, 0x0002, 0x99)[0] == STATUS_NO_REGISTER
    assert model.access(False, 0x0002) == (STATUS_DONE, 0)


def test_commit_waits_for_packet_and_ring_reset_abandons_it():
    model = configured()
    data = data_packet(0x100, pk.symbol_key(1, 0, 0, 0), 0, 8)
    model.ingest_packet(data, cut=40)
    model.access(True, 0x0102, 0)
    assert model.commit(0x10) == STATUS_DONE
    assert model.commit(0x20) == STATUS_BUSY
    assert model.read_value(0x0001) == 1
    model.reset_ring()
    model.ingest_remainder(data, 40)
    assert model.settings[0x0102] == 1
    assert model.read_value(0x0001) == 0 and model.staging[0x0100] == 0


def test_core_reset_applies_waiting_commit():
    model = configured()
    data = data_packet(0x100, pk.symbol_key(1, 0, 0, 0), 0, 8)
    model.ingest_packet(data, cut=40)
    model.access(True, 0x0202, 3)
    model.commit(0x20)
    model.reset_core()
    assert model.settings[0x0202] == 3 and model.settings[0x0102] == 0
    model.ingest_remainder(data, 40)
    assert counter(model, "resync_beats") == (len(data) - 40 + 7) // 8


def test_close_waits_for_paused_section():
    model = configured()
    key = pk.symbol_key(1, 0, 0, 0)
    prbs = [pk.encode_prb([100] * 24, METHOD_BFP, 9) for _ in range(8)]
    data = pk.u_plane(0x100, key, [pk.section(0, prbs[:4]), pk.section(4, prbs[4:])])
    model.ingest_packet(data, cut=100)
    assert model.commit(0x41) == STATUS_DONE
    assert not model.symbol_records and model.read_value(0x0001) == 1
    model.ingest_remainder(data, 100)
    assert [fields(record)["received"] for record in model.symbol_records] == [4]
    assert len(model.slot_records) == 1 and model.read_value(0x0001) == 0b100
    assert model.open_symbols[0][0].received == 4

    model = configured()
    model.ingest_packet(data, cut=40)
    try:
        model.commit(0x41)
    except ModelError:
        pass
    else:
        raise AssertionError("a close beside a pause outside a section was placed")


def test_ring_reset_leaves_started_close_running():
    model = configured()
    data = data_packet(0x100, pk.symbol_key(1, 0, 0, 0), 0, 8)
    model.ingest_packet(data, cut=100)
    assert model.commit(0x41) == STATUS_DONE
    model.reset_ring()
    assert model.read_value(0x0001) == 1
    model.access(True, 0x0102, 1)
    assert model.commit(0x10) == STATUS_BUSY
    model.ingest_remainder(data, 100)
    assert fields(model.symbol_records[0])["received"] == 8 and len(model.slot_records) == 1
    assert model.read_value(0x0001) == 0
    assert model.commit(0x10) == STATUS_DONE and model.read_value(0x0001) == 0b100


def test_held_core_reset():
    model = configured()
    data = data_packet(0x100, pk.symbol_key(1, 0, 0, 0), 0, 8)
    model.ingest_packet(data, cut=40)
    model.access(True, 0x0202, 3)
    assert model.commit(0x20) == STATUS_DONE
    model.hold_core()
    assert model.read_value(0x0001) == 0b011
    assert model.commit(0x40) == STATUS_BUSY
    model.ingest_remainder(data, 40)
    assert counter(model, "resync_beats") == (len(data) - 40 + 7) // 8
    model.release_core()
    assert model.settings[0x0202] == 3 and model.settings[0x0102] == 0
    assert model.read_value(0x0001) == 0b100

    model.hold_core()
    assert model.access(True, 0x0202, 1) == (STATUS_DONE, 1)
    assert model.commit(0x20) == STATUS_CORE_RESET
    assert model.commit(0x99) == STATUS_NO_REGISTER
    assert model.read_value(0x0001) == 0b110 and model.pending is None
    model.release_core()
    assert model.read_value(0x0001) == 0b100 and model.settings[0x0202] == 0


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
