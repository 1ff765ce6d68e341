# ============================================================================
# otn.py
# Line constants, CRC-8, scrambler, PRBS and network time
# ============================================================================

import functools

import numpy as np

# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------

CORE_PERIOD_NS = 7.470194868
WORD_BITS = 80
WORD_BYTES = WORD_BITS // 8

ODU1_NOMINAL_BITS_PER_NS = 2.48832 * 239 / 238
CLIENT_NOMINAL_BITS_PER_NS = 2.4576

# ----------------------------------------------------------------------------
# OTU2 frame and tributary slots
# ----------------------------------------------------------------------------

ROWS = 4
OTU2_COLUMNS = 4080
OTU2_FRAME_BYTES = ROWS * OTU2_COLUMNS
OTU2_FRAME_BITS = 8 * OTU2_FRAME_BYTES
OTU2_FRAME_WORDS = OTU2_FRAME_BITS // WORD_BITS
OTU2_FRAME_NS = OTU2_FRAME_WORDS * CORE_PERIOD_NS

SLOTS = 4
SLOT_COLUMNS = 952
SLOT_BYTES = ROWS * SLOT_COLUMNS

# Zero-based column indices.
OPU2_JC_COLUMN = 15
OPU2_PAYLOAD_COLUMN = 16

# ----------------------------------------------------------------------------
# ODU1 frame and GMP
# ----------------------------------------------------------------------------

ODU1_COLUMNS = 3824
ODU1_FRAME_BYTES = ROWS * ODU1_COLUMNS
ODU1_FRAME_BITS = 8 * ODU1_FRAME_BYTES
PAYLOAD_COLUMNS = 3808
PAYLOAD_BYTES = ROWS * PAYLOAD_COLUMNS

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
FAS_BYTES = len(FAS)
MFAS_BYTE = 6

# Zero-based (row, column) of the ODU1 overhead fields.
TIMESTAMP_ROW = 2
TIMESTAMP_COLUMN = 9
TIMESTAMP_CHECK_COLUMN = 13
GMP_CM_COLUMN = 15
GMP_CND_COLUMN = 14

# ----------------------------------------------------------------------------
# Network time
# ----------------------------------------------------------------------------

TIME_UNITS_PER_NS = 16
TIME_MODULUS = 1 << 27
TIME_MODULUS_NS = TIME_MODULUS / TIME_UNITS_PER_NS
TIMESTAMP_PRESENT = 1 << 31

REPLACEMENT_WORD = 0xAAAAAAAAAA
CLIENT_WORD_BITS = 40


def time_units(time_ns):
    return int(np.floor(time_ns * TIME_UNITS_PER_NS)) % TIME_MODULUS


def signed_time_ns(difference_ns):
    half = TIME_MODULUS_NS / 2
    return (difference_ns + half) % TIME_MODULUS_NS - half


# ----------------------------------------------------------------------------
# CRC-8, x^8 + x^2 + x + 1
# ----------------------------------------------------------------------------

def crc8(data):
    crc = 0
    for byte in bytes(data):
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


# ----------------------------------------------------------------------------
# Frame-synchronous scrambler
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def scrambler_keystream():
    """Keystream bits from the first MFAS bit to the end of the frame."""
    length = OTU2_FRAME_BITS - 8 * FAS_BYTES
    stream = np.empty(length, dtype=np.uint8)
    state = 0xFFFF
    for index in range(length):
        msb = (state >> 15) & 1
        stream[index] = msb
        feedback = msb ^ ((state >> 11) & 1) ^ ((state >> 2) & 1) ^ (state & 1)
        state = ((state << 1) & 0xFFFF) | feedback
    stream.flags.writeable = False
    return stream


@functools.lru_cache(maxsize=1)
def scrambler_key_bytes():
    key = np.packbits(scrambler_keystream())
    key.flags.writeable = False
    return key


def scramble_frame(frame):
    """Scramble or descramble one OTU2 frame of bytes, FAS left clear."""
    out = np.array(frame, dtype=np.uint8).reshape(-1).copy()
    out[FAS_BYTES:] ^= scrambler_key_bytes()
    return out


# ----------------------------------------------------------------------------
# PRBS-31 client source, x^31 + x^28 + 1
# ----------------------------------------------------------------------------

def prbs31(seed, count):
    """Bits of the PRBS whose first 31 bits are the seed, bit 30 first."""
    if not 0 < seed < (1 << 31):
        raise ValueError("PRBS-31 seed must be a nonzero 31-bit value")
    bits = np.zeros(max(count, 31), dtype=np.uint8)
    bits[:31] = [(seed >> (30 - index)) & 1 for index in range(31)]

    # Each step fills 28 bits, the shortest tap distance.
    for start in range(31, count, 28):
        end = min(start + 28, count)
        bits[start:end] = bits[start - 31:end - 31] ^ bits[start - 28:end - 28]
    return bits[:count]


# ----------------------------------------------------------------------------
# GMP data positions
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=64)
def data_positions(cm):
    """Mask of the payload bytes j = 1 to 15232 that carry client data."""
    if not 0 <= cm <= PAYLOAD_BYTES:
        raise ValueError(f"Cm {cm} outside 0 to {PAYLOAD_BYTES}")
    j = np.arange(1, PAYLOAD_BYTES + 1, dtype=np.int64)
    mask = (j * cm) % PAYLOAD_BYTES < cm
    mask.flags.writeable = False
    return mask


def cm_bytes(cm):
    jc1 = (cm >> 6) & 0xFF
    jc2 = (cm & 0x3F) << 2
    return jc1, jc2, crc8([jc1, jc2])


def cnd_bytes(cnd):
    jc4 = cnd & 0x1F
    return jc4, crc8([jc4])


def timestamp_bytes(value):
    field = list(int(value).to_bytes(4, "big"))
    return field + [crc8(field)]
