# ============================================================================
# test_model.py
# Tests of the reference model and the generated case
# ============================================================================

import json
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import demapper, far_mapper, measure, otn  # noqa: E402

CASES = ROOT / "tests" / "cases"


def make_line(client_ppm, odu1_ppm, frames=16, seed=3):
    clients = [far_mapper.ClientSetup(seed=0x1234567 + 7919 * slot,
                                      client_ppm=client_ppm[slot],
                                      odu1_ppm=odu1_ppm[slot],
                                      odu1_start=6800 + 211 * slot,
                                      odu1_mfas=(61 * slot + seed) % 256)
               for slot in range(otn.SLOTS)]
    setup = far_mapper.LineSetup(clients, otu2_mfas=(37 * seed) % 256,
                                 origin_ns=-61234.5, fill_seed=seed)
    return far_mapper.FarMapper(setup).build(frames)


def matched(far, decoded):
    return [(far.frames[(frame.mfas - far.setup.odu1_mfas) % 256], frame)
            for frame in decoded.delivered()]


def check_client(far, decoded, frames_needed):
    pairs = matched(far, decoded)
    assert len(pairs) >= frames_needed
    first = pairs[0][0].first_bit
    assert np.array_equal(decoded.bits, far.bits[first:first + decoded.bits.size])
    for sent, got in pairs:
        assert got.cm == sent.cm
        assert got.first_bit == sent.first_bit - first
        assert got.bit_count == 8 * sent.cm
        assert got.timestamp == sent.timestamp
        assert got.cm_next == sent.cm_next
        assert got.cnd_next == sent.cnd_next
    indices = [sent.index for sent, _ in pairs]
    assert indices == list(range(indices[0], indices[0] + len(indices)))


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

def test_keystream_matches_hand_worked_bits():
    # Worked bit by bit from s = 16'hFFFF: sixteen ones, then the feedback.
    first_bits = 0xFFFF4E91
    keystream = otn.scrambler_keystream()[:32]
    assert int("".join(str(bit) for bit in keystream), 2) == first_bits


def test_scrambler_keeps_fas_and_is_its_own_inverse():
    frame = np.random.default_rng(5).integers(0, 256, otn.OTU2_FRAME_BYTES, dtype=np.uint8)
    scrambled = otn.scramble_frame(frame)
    assert np.array_equal(scrambled[:6], frame[:6])
    assert list(scrambled[6:10] ^ frame[6:10]) == [0xFF, 0xFF, 0x4E, 0x91]
    assert np.array_equal(otn.scramble_frame(scrambled), frame)


# ----------------------------------------------------------------------------
# CRC-8 and overhead fields
# ----------------------------------------------------------------------------

def test_crc8_check_values():
    assert otn.crc8(b"123456789") == 0xF4
    assert otn.crc8([0x01]) == 0x07
    assert otn.crc8([]) == 0x00
    data = [0x80, 0x00, 0x12, 0x34]
    assert otn.crc8(data + [otn.crc8(data)]) == 0


def test_cm_field_round_trip_and_check():
    assert otn.cm_bytes(15044) == (0xEB, 0x10, 0xA4)
    for cm in (0, 1, 15042, 15044, 15046, otn.PAYLOAD_BYTES):
        jc1, jc2, jc3 = otn.cm_bytes(cm)
        assert demapper.decode_cm(jc1, jc2, jc3) == cm
        assert demapper.decode_cm(jc1 ^ 0x01, jc2, jc3) is None
        assert demapper.decode_cm(jc1, jc2, jc3 ^ 0x80) is None
    assert demapper.decode_cnd(*otn.cnd_bytes(5)) == 5
    assert demapper.decode_cnd(0x05, otn.crc8([0x04])) is None


def test_timestamp_field():
    value = otn.TIMESTAMP_PRESENT | 0x7FFFFFF
    field_bytes = otn.timestamp_bytes(value)
    assert demapper.decode_timestamp(field_bytes) == value
    assert demapper.decode_timestamp(otn.timestamp_bytes(0x7FFFFFF)) is None
    field_bytes[2] ^= 0x10
    assert demapper.decode_timestamp(field_bytes) is None


def test_gmp_data_positions():
    for cm in (0, 1, 15042, 15044, 15046, otn.PAYLOAD_BYTES):
        assert int(otn.data_positions(cm).sum()) == cm
    assert list(np.flatnonzero(otn.data_positions(1)) + 1) == [15232]
    stuff = np.flatnonzero(~otn.data_positions(15044)) + 1
    assert list(stuff[:4]) == [1, 82, 163, 244]


def test_jc_majority():
    assert demapper.majority_jc([0b01, 0b01, 0b11]) == 0b01
    assert demapper.majority_jc([0b11, 0b00, 0b11]) == 0b11
    assert demapper.majority_jc([0xFC, 0x01, 0x01]) == 0b01
    assert demapper.majority_jc([0b10, 0b10, 0b11]) == 0b00


# ----------------------------------------------------------------------------
# Far mapper to demapper
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start_bit, client_ppm, odu1_ppm", [
    (80 * 500, (0, 0, 0, 0), (0, 0, 0, 0)),
    (80 * 321 + 79, (-100, 100, 37.5, -12.25), (20, -20, 3.5, -7)),
    (80 * 999 + 1, (99.9, -99.9, 0.01, 64), (-19.5, 19.5, 11, -2)),
    (80 * 1500 + 37, (-55, 12, -88, 71), (7, 15, -13, 0)),
])
def test_demapper_recovers_every_client_bit(start_bit, client_ppm, odu1_ppm):
    line = make_line(client_ppm, odu1_ppm, frames=17, seed=start_bit % 251)
    count = 15 * otn.OTU2_FRAME_WORDS
    words = line.words(start_bit, count)
    result = demapper.demap(words)

    assert result.frame_offset == far_mapper.frame_offset(start_bit)
    for line_frame in result.line_frames:
        index = (line_frame.bit + start_bit) // otn.OTU2_FRAME_BITS
        slot = line_frame.mfas % otn.SLOTS
        assert not line_frame.mfas_error
        assert line_frame.justification == line.clients[slot].justification[index]
    for far, decoded in zip(line.clients, result.clients):
        check_client(far, decoded, 2)


def test_justification_extremes():
    line = make_line((0, 0, 0, 0), (-45, 80, -20, 20), frames=40)
    decisions = [list(client.justification.values()) for client in line.clients]
    assert decisions[0].count(far_mapper.JC_POSITIVE) >= 9
    assert decisions[1].count(far_mapper.JC_NEGATIVE) >= 9
    assert far_mapper.JC_NEGATIVE not in decisions[0]
    assert far_mapper.JC_POSITIVE not in decisions[1]

    result = demapper.demap(line.words(12345, 20 * otn.OTU2_FRAME_WORDS))
    for far, decoded in zip(line.clients, result.clients):
        check_client(far, decoded, 2)

    for odu1_ppm in ((-120, 0, 0, 0), (0, 150, 0, 0)):
        with pytest.raises(ValueError, match="AMP range"):
            make_line((0, 0, 0, 0), odu1_ppm, frames=40)


def test_cm_range_at_client_rate_limits():
    line = make_line((-100, 100, 0, 0), (20, -20, 0, 0), frames=40)
    low = [frame.cm for frame in line.clients[0].frames]
    high = [frame.cm for frame in line.clients[1].frames]
    nominal = [frame.cm for frame in line.clients[2].frames]
    assert min(low) >= 15042 and max(high) <= 15046
    assert max(low) <= 15043 and min(high) >= 15045
    assert set(nominal) <= {15043, 15044}


def test_mfas_error_takes_no_justification():
    line = make_line((0, 0, 0, 0), (-45, 80, -45, 80), frames=12)
    frames = line.frames.copy()
    frames[5] = otn.scramble_frame(frames[5])
    frames[5, otn.MFAS_BYTE] ^= 0x40
    frames[5] = otn.scramble_frame(frames[5])
    line.frames = frames
    result = demapper.demap(line.words(0, 12 * otn.OTU2_FRAME_WORDS))
    errored = [frame for frame in result.line_frames if frame.mfas_error]
    assert [frame.bit // otn.OTU2_FRAME_BITS for frame in errored] == [5, 6]
    assert all(frame.justification == 0b00 for frame in errored)
    sent = [line.clients[(line.setup.otu2_mfas + index) % otn.SLOTS].justification[index]
            for index in (5, 6)]
    assert sent != [0b00, 0b00]


def test_timestamp_needs_time_valid_at_first_bit():
    line = make_line((25, -40, 0, 0), (5, -3, 0, 0), frames=22)
    result = demapper.demap(line.words(80 * 700 + 13, 20 * otn.OTU2_FRAME_WORDS))
    stamps = result.clients[0].timestamps()
    assert len(stamps) >= 3

    # time valid from the first bit of a frame, and from one bit after it
    first_bit = stamps[1][0]
    assert result.clients[0].timestamps(valid_from_bit=first_bit) == stamps[1:]
    assert result.clients[0].timestamps(valid_from_bit=first_bit + 1) == stamps[2:]


# ----------------------------------------------------------------------------
# Phase error and latency
# ----------------------------------------------------------------------------

def ideal_port_trace(rate, cycles, delay_ns, origin_ns, first_bit, slip=0):
    """Port trace of a client whose bit b reaches its phase at origin + b / rate + D."""
    freq = np.full(cycles, round(rate * otn.CORE_PERIOD_NS / otn.CLIENT_WORD_BITS * 2**32))
    phase = measure.nco_phase(freq)
    first_word = 40
    start_ns = origin_ns + delay_ns + (first_bit - otn.CLIENT_WORD_BITS * first_word) / rate
    edges = start_ns + otn.CORE_PERIOD_NS * np.arange(cycles + 1)

    bits = otn.prbs31(0x2AAAAAA, 200000)
    valid = np.zeros(cycles, dtype=bool)
    data = np.zeros(cycles, dtype=np.int64)
    for cycle in measure.wrap_cycles(phase):
        if cycle + 2 >= cycles:
            break
        word = int(phase[cycle] >> 32) + slip
        valid[cycle + 2] = True
        data[cycle + 2] = otn.REPLACEMENT_WORD
        if word >= first_word:
            start = first_bit + otn.CLIENT_WORD_BITS * (word - first_word)
            data[cycle + 2] = int("".join(map(str, bits[start:start + 40])), 2)
    return freq, valid, data, edges, bits


def test_phase_error_of_ideal_and_slipped_traces():
    rate = otn.CLIENT_NOMINAL_BITS_PER_NS * (1 + 37e-6)
    delay = 50000.0
    origin = otn.TIME_MODULUS_NS - 30000.0
    stamps = [(bit, otn.time_units(origin + bit / rate)) for bit in range(1000, 150000, 20011)]

    trace = ideal_port_trace(rate, 10000, delay, origin, first_bit=523)
    errors = measure.phase_errors(*trace[:4], trace[4], stamps, delay_ns=delay)
    assert len(errors) == len(stamps)
    assert all(0 <= error < 1 / otn.TIME_UNITS_PER_NS + 1e-3 for _, error in errors)

    trace = ideal_port_trace(rate, 10000, delay, origin, first_bit=523, slip=1)
    errors = measure.phase_errors(*trace[:4], trace[4], stamps, delay_ns=delay)
    word_ns = otn.CLIENT_WORD_BITS / rate
    assert all(abs(error + word_ns) < 0.1 for _, error in errors)


def test_latency_definitions():
    arrivals = [0, 24, 16, 0, 0, 8, 24]
    on_line = measure.bits_on_line(100, arrivals)
    assert measure.line_cycle(on_line, 100) == 1
    assert measure.line_cycle(on_line, 139) == 2
    assert measure.line_cycle(on_line, 140) == 5
    assert measure.input_latencies([(15, 139), (17, 147)], on_line) == [13, 12]

    valid = [0, 1, 0, 1, 1, 0, 1]
    bits = otn.prbs31(0x1357, 400)
    data = [0] * 7
    for cycle, start in ((1, 100), (3, 140), (6, 180)):
        data[cycle] = int("".join(map(str, bits[start:start + 40])), 2)
    data[4] = otn.REPLACEMENT_WORD
    cycles, indices = measure.locate_words(valid, data, bits)
    assert list(indices) == [100, 140, -1, 180]
    assert measure.output_latencies([(0, 140), (2, 200)], cycles, indices) == [3, 4]


# ----------------------------------------------------------------------------
# Generated case
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as handle:
        header = handle.readline()
        return header, [line.split() for line in handle if not line.startswith("#")]


def test_generated_case_is_consistent():
    with open(CASES / "case.json") as handle:
        case = json.load(handle)
    command = case["generated_by"]
    assert command.startswith("python3 model/generate_case.py")
    total = sum(path.stat().st_size for path in CASES.iterdir())
    assert total < 2_000_000

    header, rows = read_lines(CASES / "otu2_stream.hex")
    assert header == f"# generated by: {command}\n"
    assert len(rows) == case["cycles"]
    words = np.array([list(bytes.fromhex(row[0])) for row in rows], dtype=np.uint8)
    result = demapper.demap(words)
    assert result.frame_offset == case["frame_offset"]

    header, arrivals = read_lines(CASES / "arrivals.hex")
    assert header == f"# generated by: {command}\n"
    arrivals = np.array([[int(value, 16) for value in row] for row in arrivals])
    assert arrivals.shape == (case["cycles"], otn.SLOTS)

    for slot, client in enumerate(case["clients"]):
        header, bit_rows = read_lines(CASES / f"client{slot}_bits.hex")
        assert header == f"# generated by: {command}\n"
        expected = np.unpackbits(np.array([list(bytes.fromhex(row[0])) for row in bit_rows],
                                          dtype=np.uint8).reshape(-1))
        base = client["bits_base"]
        header, frames = read_lines(CASES / f"client{slot}_frames.txt")
        assert header == f"# generated by: {command}\n"

        decoded = result.clients[slot]
        delivered = [frame for frame in frames if frame[9] == "1"]
        timed = decoded.timestamps()
        assert len(delivered) >= 3 and len(timed) == len(delivered)
        first = int(delivered[0][2])
        got = decoded.bits[:int(delivered[-1][2]) + 8 * int(delivered[-1][3]) - first]
        assert np.array_equal(got, expected[first - base:first - base + got.size])
        for frame, (bit, stamp) in zip(delivered, timed):
            assert bit == int(frame[2]) - first
            assert stamp == int(frame[7], 16)

        # Every delivered bit is on the line within the case
        on_line = measure.bits_on_line(client["bits_before_first_word"], arrivals[:, slot])
        assert on_line[-1] >= first + got.size


def test_generated_case_is_reproducible(tmp_path):
    with open(CASES / "case.json") as handle:
        case = json.load(handle)
    subprocess.run([sys.executable, str(ROOT / "model" / "generate_case.py"),
                    "--seed", str(case["seed"]), "--out", str(tmp_path)], check=True)
    for path in sorted(CASES.iterdir()):
        fresh = tmp_path / path.name
        if path.suffix == ".json":
            kept, made = (json.loads(name.read_text()) for name in (path, fresh))
            assert kept.pop("generated_by") != made.pop("generated_by")
            assert kept == made
        else:
            assert path.read_text().splitlines()[1:] == fresh.read_text().splitlines()[1:], path.name
