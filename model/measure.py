# ============================================================================
# measure.py
# Phase error and latency from port traces
# ============================================================================

import numpy as np

from model import otn

# Cycle numbering: cycle c is the core cycle in which word c of the stream
# is on otu_data, and edge c is the rising edge that ends cycle c.

WORD_PHASE = 1 << 32


def nco_phase(freq):
    """NCO phase in 2^-32 words at each edge, from the frequency word trace.

    The accumulator is 0 before cycle 0, so the phase at edge c is the sum of
    the frequency words up to cycle c, and its integer part counts the wraps.
    """
    return np.cumsum(np.asarray(freq, dtype=np.int64))


def wrap_cycles(phase):
    whole = phase >> 32
    before = np.concatenate([[0], whole[:-1]])
    return np.flatnonzero(whole > before)


def word_bits(value):
    return np.array([(int(value) >> (otn.CLIENT_WORD_BITS - 1 - index)) & 1
                     for index in range(otn.CLIENT_WORD_BITS)], dtype=np.uint8)


def locate_words(valid, data, expected_bits, base=0):
    """Client bit index of bit 39 of every valid word, -1 for a replacement word.

    expected_bits holds the client bits from index base on. A word that does
    not continue the previous one is looked up in the whole stream, and one
    that is found nowhere raises ValueError.
    """
    expected = np.asarray(expected_bits, dtype=np.uint8)
    text = expected.tobytes()
    cycles = np.flatnonzero(np.asarray(valid, dtype=bool))
    indices = np.empty(cycles.size, dtype=np.int64)
    following = None
    for number, cycle in enumerate(cycles):
        bits = word_bits(data[cycle])
        if following is not None and np.array_equal(expected[following:following + bits.size], bits):
            indices[number] = base + following
            following += bits.size
            continue
        if int(data[cycle]) == otn.REPLACEMENT_WORD:
            indices[number] = -1
            continue
        found = text.find(bits.tobytes())
        if found < 0:
            raise ValueError(f"client word in cycle {cycle} is not in the expected stream")
        indices[number] = base + found
        following = found + bits.size
    return cycles, indices


def phase_errors(freq, valid, data, edges_ns, expected_bits, timestamps, delay_ns, base=0):
    """Phase error e = L - ts - D in ns for each timestamped bit that was sent.

    edges_ns[c] is the network time of the edge that starts cycle c, so it
    has one entry more than freq. timestamps holds (client bit index, value)
    pairs, where bits 26:0 of the value are the timestamp in 1/16 ns.
    """
    freq = np.asarray(freq, dtype=np.int64)
    edges_ns = np.asarray(edges_ns, dtype=np.float64)
    if edges_ns.size != freq.size + 1:
        raise ValueError("edges_ns needs one entry more than the trace")
    phase = nco_phase(freq)
    wraps = set(wrap_cycles(phase).tolist())
    cycles, indices = locate_words(valid, data, expected_bits, base)
    for cycle in cycles:
        if cycle - 2 not in wraps:
            raise ValueError(f"valid in cycle {cycle} without a wrap in cycle {cycle - 2}")

    sent = indices >= 0
    cycles, indices = cycles[sent], indices[sent]
    order = np.argsort(indices, kind="stable")
    cycles, indices = cycles[order], indices[order]

    errors = []
    for bit, value in timestamps:
        number = int(np.searchsorted(indices, bit, side="right")) - 1
        if number < 0 or bit >= indices[number] + otn.CLIENT_WORD_BITS:
            continue
        wrap = int(cycles[number]) - 2
        position = bit - int(indices[number])

        # Phase of the bit, then the instant at which the NCO reaches it
        target = (int(phase[wrap]) >> 32) * WORD_PHASE + position * WORD_PHASE / otn.CLIENT_WORD_BITS
        cycle = int(np.searchsorted(phase, target, side="left"))
        previous = int(phase[cycle - 1]) if cycle > 0 else 0
        fraction = (target - previous) / int(freq[cycle])
        local_ns = edges_ns[cycle] + fraction * (edges_ns[cycle + 1] - edges_ns[cycle])

        stamp_ns = (int(value) % otn.TIME_MODULUS) / otn.TIME_UNITS_PER_NS
        errors.append((bit, otn.signed_time_ns(local_ns - stamp_ns - delay_ns)))
    return errors


# ----------------------------------------------------------------------------
# Fixed latencies
# ----------------------------------------------------------------------------

def bits_on_line(bits_before, arrivals):
    """Client bits that have been on otu_data by the end of each cycle."""
    return bits_before + np.cumsum(np.asarray(arrivals, dtype=np.int64))


def line_cycle(on_line, bit):
    """Cycle in which a client bit is on otu_data."""
    cycle = int(np.searchsorted(on_line, bit, side="right"))
    if cycle >= on_line.size:
        raise ValueError(f"client bit {bit} is not in the stream")
    return cycle


def input_latencies(writes, on_line):
    """Cycles from the last client bit of a word on otu_data to its write.

    writes holds (write edge, index of the word's last client bit) pairs.
    """
    return [edge - line_cycle(on_line, last_bit) for edge, last_bit in writes]


def output_latencies(reads, word_cycles, word_indices):
    """Cycles from the read edge of a buffer word to its first client word.

    reads holds (read edge, index of the buffer word's first client bit)
    pairs, and word_cycles and word_indices come from locate_words. The
    first client word of a buffer word is the one that holds its first bit.
    """
    latencies = []
    for edge, first_bit in reads:
        holding = np.flatnonzero((word_indices >= 0) & (word_indices <= first_bit)
                                 & (first_bit < word_indices + otn.CLIENT_WORD_BITS))
        if holding.size == 0:
            raise ValueError(f"client bit {first_bit} was never sent")
        latencies.append(int(word_cycles[holding[0]]) - edge)
    return latencies
