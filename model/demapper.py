# ============================================================================
# demapper.py
# Demapper model from 80-bit words to client bits
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import otn

LOSS_FRAMES = 5
JC_PLACES = [row * otn.OTU2_COLUMNS + otn.OPU2_JC_COLUMN for row in range(3)]


@dataclass
class LineFrame:
    bit: int
    mfas: int
    fas_ok: bool
    mfas_error: bool
    justification: int


@dataclass
class DecodedFrame:
    mfas: int
    in_lock: bool
    fas_ok: bool
    cm: int | None
    cm_next: int | None
    cnd_next: int | None
    gmp_crc_error: bool
    timestamp: int | None
    first_bit: int
    bit_count: int


@dataclass
class ClientResult:
    bits: np.ndarray
    frames: list = field(default_factory=list)
    frame_lost: int = 0

    def delivered(self):
        return [frame for frame in self.frames if frame.bit_count]

    def timestamps(self, valid_from_bit=0):
        """(delivered bit index, timestamp) of every good timestamp in lock.

        valid_from_bit is the first delivered bit that entered the write
        packer with network time valid. A frame whose first bit came earlier
        gives the loop no timestamp, even when time is valid by its check.
        """
        return [(frame.first_bit, frame.timestamp) for frame in self.frames
                if frame.in_lock and frame.timestamp is not None and frame.bit_count
                and frame.first_bit >= valid_from_bit]


@dataclass
class DemapperResult:
    frame_offset: int | None
    line_frames: list
    clients: list
    frame_lost: int = 0


# ----------------------------------------------------------------------------
# Field decoders
# ----------------------------------------------------------------------------

def majority_jc(bytes_of_jc):
    first, second, third = (value & 0b11 for value in bytes_of_jc)
    jc = (first & second) | (first & third) | (second & third)
    return 0b00 if jc == 0b10 else jc


def decode_cm(jc1, jc2, jc3):
    if otn.crc8([jc1, jc2]) != jc3:
        return None
    return (jc1 << 6) | (jc2 >> 2)


def decode_cnd(jc4, jc5):
    if otn.crc8([jc4]) != jc5:
        return None
    return jc4 & 0x1F


def decode_timestamp(field_bytes):
    value = int.from_bytes(bytes(field_bytes[:4]), "big")
    if otn.crc8(field_bytes[:4]) != field_bytes[4]:
        return None
    if not value & otn.TIMESTAMP_PRESENT:
        return None
    return value


# ----------------------------------------------------------------------------
# Line side
# ----------------------------------------------------------------------------

class FasSearch:
    """FAS positions at any bit offset of a bit stream."""

    def __init__(self, bits):
        self.size = bits.size
        self.shifted = [np.packbits(bits[shift:]).tobytes() for shift in range(8)]

    def find(self, start):
        best = None
        for shift, data in enumerate(self.shifted):
            first = max(0, -(-(start - shift) // 8))
            found = data.find(otn.FAS, first)
            if found >= 0:
                bit = shift + 8 * found
                if best is None or bit < best:
                    best = bit
        return best

    def matches(self, bit):
        if bit < 0 or bit + 8 * otn.FAS_BYTES > self.size:
            return False
        shift, index = bit % 8, bit // 8
        return self.shifted[shift][index:index + otn.FAS_BYTES] == otn.FAS


def words_to_bits(words):
    words = np.asarray(words, dtype=np.uint8).reshape(-1, otn.WORD_BYTES)
    return np.unpackbits(words.reshape(-1))


def frame_bytes(bits, start):
    """Descrambled frame, zero beyond the end of the stream."""
    frame = np.zeros(otn.OTU2_FRAME_BITS, dtype=np.uint8)
    part = bits[start:start + otn.OTU2_FRAME_BITS]
    frame[:part.size] = part
    return otn.scramble_frame(np.packbits(frame)), part.size // 8


def aligned_frames(bits):
    """Frame starts the aligner takes as in frame, grouped by stretch."""
    search = FasSearch(bits)
    stretches = []
    lost = 0
    start = 0
    while True:
        candidate = search.find(start)
        if candidate is None or candidate + otn.OTU2_FRAME_BITS + 8 * otn.FAS_BYTES > bits.size:
            break
        confirm = candidate + otn.OTU2_FRAME_BITS
        if not search.matches(confirm):
            # The search resumes in the cycle after the failed check.
            start = (confirm // otn.WORD_BITS + 1) * otn.WORD_BITS
            continue

        stretch = [candidate]
        position = confirm
        errored = 0
        while position + 8 * otn.FAS_BYTES <= bits.size:
            errored = 0 if search.matches(position) else errored + 1
            if errored == LOSS_FRAMES:
                lost += 1
                break
            stretch.append(position)
            position += otn.OTU2_FRAME_BITS
        stretches.append(stretch)
        start = (position // otn.WORD_BITS + 1) * otn.WORD_BITS
    return stretches, lost


def slot_order(slot, jc):
    """OTU2 byte places of one slot's ODU1 bytes, in order."""
    rows = np.arange(otn.ROWS)[:, None]
    columns = otn.OPU2_PAYLOAD_COLUMN + slot + otn.SLOTS * np.arange(otn.SLOT_COLUMNS)
    places = (rows * otn.OTU2_COLUMNS + columns).reshape(-1)
    njo = 3 * otn.OTU2_COLUMNS + otn.OPU2_JC_COLUMN
    pjo = 3 * otn.OTU2_COLUMNS + otn.OPU2_PAYLOAD_COLUMN + slot
    if jc == 0b01:
        return np.insert(places, 3 * otn.SLOT_COLUMNS, njo)
    if jc == 0b11:
        return places[places != pjo]
    return places


# ----------------------------------------------------------------------------
# ODU1 framing and GMP
# ----------------------------------------------------------------------------

def odu1_frame_starts(stream):
    """Starts of the frames in lock, and of the frame that led to lock."""
    data = stream.tobytes()
    starts = []
    lost = 0
    search = 0
    while True:
        candidate = data.find(otn.FAS, search)
        if candidate < 0 or candidate + otn.ODU1_FRAME_BYTES + otn.FAS_BYTES > len(data):
            break
        confirm = candidate + otn.ODU1_FRAME_BYTES
        if data[confirm:confirm + otn.FAS_BYTES] != otn.FAS:
            search = candidate + 1
            continue

        locked = [confirm]
        errored = 0
        position = confirm + otn.ODU1_FRAME_BYTES
        while position + otn.ODU1_FRAME_BYTES <= len(data):
            errored = 0 if data[position:position + otn.FAS_BYTES] == otn.FAS else errored + 1
            if errored == LOSS_FRAMES:
                lost += 1
                break
            locked.append(position)
            position += otn.ODU1_FRAME_BYTES
        starts.append((candidate, locked))
        search = position + 1
    return starts, lost


def decode_client(stream):
    result = ClientResult(np.zeros(0, dtype=np.uint8))
    pieces = []
    delivered = 0
    starts, result.frame_lost = odu1_frame_starts(stream)
    for tentative, locked in starts:
        cm = None
        for position in [tentative] + locked:
            if position + otn.ODU1_FRAME_BYTES > stream.size:
                break
            frame = stream[position:position + otn.ODU1_FRAME_BYTES].reshape(otn.ROWS, otn.ODU1_COLUMNS)
            in_lock = position != tentative
            fas_ok = frame[0, :otn.FAS_BYTES].tobytes() == otn.FAS
            cm_column = frame[:3, otn.GMP_CM_COLUMN]
            cnd_column = frame[:2, otn.GMP_CND_COLUMN]
            cm_next = decode_cm(*(int(value) for value in cm_column))
            cnd_next = decode_cnd(*(int(value) for value in cnd_column))
            row, column = otn.TIMESTAMP_ROW, otn.TIMESTAMP_COLUMN
            timestamp = decode_timestamp([int(value) for value in frame[row, column:column + 5]])

            count = 0
            if in_lock and cm is not None:
                payload = frame[:, otn.OPU2_PAYLOAD_COLUMN:].reshape(-1)
                data = np.unpackbits(payload[otn.data_positions(cm)])
                pieces.append(data)
                count = data.size
            result.frames.append(DecodedFrame(
                mfas=int(frame[0, otn.MFAS_BYTE]), in_lock=in_lock, fas_ok=fas_ok, cm=cm,
                cm_next=cm_next, cnd_next=cnd_next, gmp_crc_error=cm_next is None,
                timestamp=timestamp, first_bit=delivered, bit_count=count))
            delivered += count

            # A failed JC3 check keeps the previous Cm.
            if cm_next is not None:
                cm = cm_next
    if pieces:
        result.bits = np.concatenate(pieces)
    return result


# ----------------------------------------------------------------------------
# Whole demapper
# ----------------------------------------------------------------------------

def demap(words):
    bits = words_to_bits(words)
    stretches, lost = aligned_frames(bits)
    offset = None
    line_frames = []
    streams = [[] for _ in range(otn.SLOTS)]
    for stretch in stretches:
        offset = stretch[0] % otn.WORD_BITS
        previous = None
        pieces = [[] for _ in range(otn.SLOTS)]
        for number, start in enumerate(stretch):
            frame, available = frame_bytes(bits, start)
            mfas = int(frame[otn.MFAS_BYTE])
            mfas_error = previous is not None and mfas != (previous + 1) % 256
            previous = mfas
            if number == 0:
                continue

            jc = 0b00 if mfas_error else majority_jc(frame[JC_PLACES])
            fas_ok = frame[:otn.FAS_BYTES].tobytes() == otn.FAS
            line_frames.append(LineFrame(start, mfas, fas_ok, mfas_error, jc))
            for slot in range(otn.SLOTS):
                slot_jc = jc if mfas % otn.SLOTS == slot else 0b00
                places = slot_order(slot, slot_jc)
                pieces[slot].append(frame[places[places < available]])
        for slot in range(otn.SLOTS):
            if pieces[slot]:
                streams[slot].append(np.concatenate(pieces[slot]))

    clients = []
    for slot in range(otn.SLOTS):
        client = ClientResult(np.zeros(0, dtype=np.uint8))
        for stream in streams[slot]:
            part = decode_client(stream)
            for frame in part.frames:
                frame.first_bit += client.bits.size
            client.frames += part.frames
            client.frame_lost += part.frame_lost
            client.bits = np.concatenate([client.bits, part.bits])
        clients.append(client)
    return DemapperResult(offset, line_frames, clients, lost)
