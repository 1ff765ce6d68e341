#!/usr/bin/env python3
# ============================================================================
# generate_case.py
# Writes the OTU2 line case and its expected client data
# ============================================================================

import argparse
import json
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import demapper, far_mapper, otn  # noqa: E402

DEFAULT_DELAY_NS = 50000
BUFFER_WORD_BITS = 128
TRAILING_CYCLES = 1000
FRAMES_DELIVERED = 3
OTU2_FRAMES = 22


def distinct_values(rng, low, high, spacing, count):
    while True:
        values = np.round(rng.uniform(low, high, count), 3)
        gaps = np.abs(values[:, None] - values[None, :]) + spacing * np.eye(count)
        if gaps.min() >= spacing:
            return [float(value) for value in values]


def draw_line(rng):
    client_ppm = distinct_values(rng, -100, 100, 20, otn.SLOTS)
    odu1_ppm = distinct_values(rng, -20, 20, 5, otn.SLOTS)
    clients = []
    for slot in range(otn.SLOTS):
        # The first whole ODU1 frame starts just after the aligner is in frame.
        lead = 2 + rng.uniform(0.05, 0.25)
        clients.append(far_mapper.ClientSetup(
            seed=int(rng.integers(1, 1 << 31)),
            client_ppm=client_ppm[slot],
            odu1_ppm=odu1_ppm[slot],
            odu1_start=otn.ODU1_FRAME_BYTES - round(lead * otn.SLOT_BYTES),
            odu1_mfas=int(rng.integers(0, 256))))

    start_bit = int(rng.integers(1, otn.OTU2_FRAME_BITS))
    link_delay_ns = round(float(rng.uniform(42100, 42300)), 3)
    setup = far_mapper.LineSetup(clients, otu2_mfas=int(rng.integers(0, 256)),
                                 fill_seed=int(rng.integers(1, 1 << 31)))
    return setup, start_bit, link_delay_ns


def set_first_word_time(setup, start_bit, link_delay_ns, first_word_ns):
    bit_ns = otn.CORE_PERIOD_NS / otn.WORD_BITS
    setup.origin_ns = first_word_ns - link_delay_ns - start_bit * bit_ns


def matched_frames(far, decoded):
    """Far-mapper frames that the demapper model delivered."""
    pairs = []
    for frame in decoded.delivered():
        index = (frame.mfas - far.setup.odu1_mfas) % 256
        pairs.append((far.frames[index], frame))
    return pairs


def check_delivery(line, result):
    for slot, (far, decoded) in enumerate(zip(line.clients, result.clients)):
        pairs = matched_frames(far, decoded)
        timed = [pair for pair in pairs if pair[1].timestamp is not None]
        if len(timed) < FRAMES_DELIVERED:
            raise RuntimeError(f"client {slot} delivers {len(timed)} timestamped frames")
        for sent, got in pairs:
            bits = decoded.bits[got.first_bit:got.first_bit + got.bit_count]
            if not np.array_equal(bits, far.bits[sent.first_bit:sent.first_bit + 8 * sent.cm]):
                raise RuntimeError(f"client {slot} frame {sent.index} is not recovered")
            if got.timestamp != sent.timestamp or got.cm != sent.cm:
                raise RuntimeError(f"client {slot} frame {sent.index} has a wrong overhead")


def delivered_frames(line, start_bit):
    """Cycles that deliver enough frames, and the first delivered frames."""
    words = line.words(start_bit, (line.frames.size * 8 - start_bit) // otn.WORD_BITS)
    result = demapper.demap(words)
    last = 0
    firsts = []
    for far, decoded in zip(line.clients, result.clients):
        pairs = matched_frames(far, decoded)[:FRAMES_DELIVERED]
        sent = pairs[-1][0]
        end_bit = far.bit_position[sent.first_bit + 8 * sent.cm - 1]
        last = max(last, (int(end_bit) - start_bit) // otn.WORD_BITS)
        firsts.append(pairs[0][0])
    return last + 1 + TRAILING_CYCLES, firsts


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write("\n".join(lines))
        handle.write("\n")


def write_client(out, command, slot, far, decoded, start_bit, end_bit, first_word_ns):
    """Expected bits and frames of one client, and its bits on the line per cycle."""
    position = far.bit_position
    cycles = (end_bit - start_bit) // otn.WORD_BITS
    on_line = (position >= start_bit) & (position < end_bit)
    arrivals = np.bincount((position[on_line] - start_bit) // otn.WORD_BITS, minlength=cycles)

    # Expected bits from the first frame whose FAS is on the line
    shown = [frame for frame in far.frames if start_bit <= frame.fas_bit < end_bit]
    base = shown[0].first_bit // otn.CLIENT_WORD_BITS * otn.CLIENT_WORD_BITS
    count = (int(np.searchsorted(position, end_bit)) - base) // otn.CLIENT_WORD_BITS
    packed = np.packbits(far.bits[base:base + count * otn.CLIENT_WORD_BITS].reshape(count, -1), axis=1)
    write_lines(out / f"client{slot}_bits.hex", command, [row.tobytes().hex() for row in packed])

    delivered = matched_frames(far, decoded)
    mfas_delivered = {got.mfas for _, got in delivered}
    rows = ["# frame mfas first_bit cm cnd cm_next cnd_next timestamp fas_cycle delivered"]
    for frame in shown:
        rows.append(f"{frame.index} {frame.mfas} {frame.first_bit} {frame.cm} {frame.cnd} "
                    f"{frame.cm_next} {frame.cnd_next} {frame.timestamp:08x} "
                    f"{(frame.fas_bit - start_bit) // otn.WORD_BITS} {int(frame.mfas in mfas_delivered)}")
    write_lines(out / f"client{slot}_frames.txt", command, rows)

    first = delivered[0][0]
    bit_ns = otn.CORE_PERIOD_NS / otn.WORD_BITS
    transit_ns = first_word_ns + (int(position[first.first_bit]) - start_bit) * bit_ns - first.time_ns
    fill_words = (DEFAULT_DELAY_NS - transit_ns) * otn.CLIENT_NOMINAL_BITS_PER_NS / BUFFER_WORD_BITS
    return arrivals, {
        "seed": far.setup.seed,
        "client_ppm": far.setup.client_ppm,
        "odu1_ppm": far.setup.odu1_ppm,
        "odu1_start": far.setup.odu1_start,
        "odu1_mfas": far.setup.odu1_mfas,
        "client_origin_ns": round(far.client_origin_ns, 6),
        "odu1_origin_ns": round(far.odu1_origin_ns, 6),
        "bits_base": base,
        "bits_before_first_word": int(np.searchsorted(position, start_bit)),
        "line_transit_ns": round(transit_ns, 3),
        "fill_target_words": round(fill_words, 1),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the OTU2 line case and its expected client data")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    args = parser.parse_args()
    command = f"generated by: python3 model/generate_case.py --seed {args.seed} --out {args.out}"

    rng = np.random.default_rng(args.seed)
    setup, start_bit, link_delay_ns = draw_line(rng)

    # Every client's first delivered timestamp falls shortly before the
    # epoch, so that the phase detector sees the time count wrap.
    set_first_word_time(setup, start_bit, link_delay_ns, 0.0)
    line = far_mapper.FarMapper(setup).build(OTU2_FRAMES)
    cycles, firsts = delivered_frames(line, start_bit)
    latest_ns = max(frame.time_ns for frame in firsts)
    first_word_ns = round(-latest_ns - float(rng.uniform(200, 1500)), 3)
    set_first_word_time(setup, start_bit, link_delay_ns, first_word_ns)
    line = far_mapper.FarMapper(setup).build(OTU2_FRAMES)
    words = line.words(start_bit, cycles)
    result = demapper.demap(words)
    check_delivery(line, result)
    args.out.mkdir(parents=True, exist_ok=True)

    # Line stream
    write_lines(args.out / "otu2_stream.hex", command, [word.tobytes().hex() for word in words])

    end_bit = start_bit + cycles * otn.WORD_BITS
    arrivals = np.zeros((cycles, otn.SLOTS), dtype=np.int64)
    clients_json = []
    for slot, far in enumerate(line.clients):
        arrivals[:, slot], client_json = write_client(args.out, command, slot, far, result.clients[slot],
                                                      start_bit, end_bit, first_word_ns)
        clients_json.append(client_json)

    write_lines(args.out / "arrivals.hex", command,
                [" ".join(f"{value:02x}" for value in row) for row in arrivals])

    parameters = {
        "generated_by": command.split(": ", 1)[1],
        "seed": args.seed,
        "cycles": cycles,
        "core_period_ns": otn.CORE_PERIOD_NS,
        "frame_offset": far_mapper.frame_offset(start_bit),
        "start_bit": start_bit,
        "otu2_mfas": setup.otu2_mfas,
        "link_delay_ns": link_delay_ns,
        "far_origin_ns": round(setup.origin_ns, 6),
        "first_word_time_ns": first_word_ns,
        "epoch_cycle": round(-first_word_ns / otn.CORE_PERIOD_NS, 3),
        "time_units_per_ns": otn.TIME_UNITS_PER_NS,
        "time_modulus": otn.TIME_MODULUS,
        "default_delay_ns": DEFAULT_DELAY_NS,
        "clients": clients_json,
    }
    with open(args.out / "case.json", "w") as handle:
        json.dump(parameters, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
