# ============================================================================
# far_mapper.py
# Far-end mapper: clients, GMP, AMP and OTU2 framing
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from model import otn

# The GMP mapper keeps this many client bits in hand when it sets Cm, and
# the AMP multiplexer this many ODU1 bytes. Both cover the overhead gaps of
# a row, so that no byte is sent before it was received.
GMP_MARGIN_BITS = 2048
AMP_BACKLOG_BYTES = 128

# Justification control values.
JC_NONE = 0b00
JC_NEGATIVE = 0b01
JC_POSITIVE = 0b11


@dataclass
class ClientSetup:
    seed: int
    client_ppm: float
    odu1_ppm: float
    odu1_start: int = 0             # first ODU1 byte in OTU2 frame 0
    odu1_mfas: int = 0              # MFAS of ODU1 frame 0


@dataclass
class LineSetup:
    clients: list
    otu2_mfas: int = 0              # MFAS of OTU2 frame 0
    origin_ns: float = 0.0          # network time at which OTU2 frame 0 leaves
    fill_seed: int = 1              # ignored overhead, stuff and FEC bytes


@dataclass
class Odu1Frame:
    index: int
    mfas: int
    first_bit: int
    cm: int
    cnd: int
    cm_next: int
    cnd_next: int
    timestamp: int
    time_ns: float
    fas_bit: int = -1


@dataclass
class ClientLine:
    setup: ClientSetup
    client_origin_ns: float
    odu1_origin_ns: float
    bits: np.ndarray
    frames: list
    justification: dict = field(default_factory=dict)
    bit_position: np.ndarray = None


@dataclass
class LineSignal:
    setup: LineSetup
    frames: np.ndarray
    clients: list

    def words(self, start_bit, count):
        """Place the line at a bit offset: count 80-bit words from start_bit."""
        bits = np.unpackbits(self.frames.reshape(-1))
        end = start_bit + count * otn.WORD_BITS
        if start_bit < 0 or end > bits.size:
            raise ValueError("words lie outside the generated frames")
        return np.packbits(bits[start_bit:end].reshape(count, otn.WORD_BITS), axis=1)


def client_rate(setup):
    return otn.CLIENT_NOMINAL_BITS_PER_NS * (1 + setup.client_ppm * 1e-6)


def odu1_rate(setup):
    return otn.ODU1_NOMINAL_BITS_PER_NS * (1 + setup.odu1_ppm * 1e-6)


def frame_offset(start_bit):
    """Bits of a word that come before the first bit of a frame."""
    return (-start_bit) % otn.WORD_BITS


class FarMapper:

    def __init__(self, setup):
        self.setup = setup
        self.rng = np.random.default_rng(setup.fill_seed)

    def build(self, otu2_frames):
        setup = self.setup
        frames = self.rng.integers(0, 256, (otu2_frames, otn.OTU2_FRAME_BYTES), dtype=np.uint8)
        clients = []
        for slot, client in enumerate(setup.clients):
            clients.append(self._map_client(slot, client, frames, otu2_frames))

        for index in range(otu2_frames):
            frames[index, :otn.FAS_BYTES] = list(otn.FAS)
            frames[index, otn.MFAS_BYTE] = (setup.otu2_mfas + index) % 256
            frames[index] = otn.scramble_frame(frames[index])
        return LineSignal(setup, frames, clients)

    # ------------------------------------------------------------------------
    # Client source and GMP into ODU1
    # ------------------------------------------------------------------------

    def _map_client(self, slot, client, otu2, otu2_frames):
        bits_per_ns = client_rate(client)
        bytes_per_ns = odu1_rate(client) / 8
        odu1_frame_ns = otn.ODU1_FRAME_BYTES / bytes_per_ns

        # Time origins, set so that both buffers start at their backlog.
        odu1_origin = self.setup.origin_ns - (client.odu1_start + AMP_BACKLOG_BYTES) / bytes_per_ns
        client_origin = odu1_origin - GMP_MARGIN_BITS / bits_per_ns

        odu1_needed = client.odu1_start + otu2_frames * (otn.SLOT_BYTES + 1)
        odu1_frames = odu1_needed // otn.ODU1_FRAME_BYTES + 1

        # Cm of each frame from the client bits received by its end
        first_bits = [0]
        counts = []
        for index in range(odu1_frames + 1):
            end_ns = odu1_origin + (index + 1) * odu1_frame_ns
            ready = math.floor((end_ns - client_origin) * bits_per_ns) - GMP_MARGIN_BITS
            spare = ready - first_bits[-1]
            cm = spare // 8
            if not 0 <= cm <= otn.PAYLOAD_BYTES:
                raise ValueError(f"client {slot} needs Cm {cm}")
            counts.append((cm, spare - 8 * cm))
            first_bits.append(first_bits[-1] + 8 * cm)

        bits = otn.prbs31(client.seed, first_bits[odu1_frames])
        stream = self.rng.integers(0, 256, (odu1_frames, otn.ROWS, otn.ODU1_COLUMNS), dtype=np.uint8)
        data_byte_place = []
        frames = []
        for index in range(odu1_frames):
            cm, cnd = counts[index]
            cm_next, cnd_next = counts[index + 1]
            time_ns = client_origin + first_bits[index] / bits_per_ns
            timestamp = otn.TIMESTAMP_PRESENT | otn.time_units(time_ns)
            frames.append(Odu1Frame(index=index, mfas=(client.odu1_mfas + index) % 256,
                                    first_bit=first_bits[index], cm=cm, cnd=cnd,
                                    cm_next=cm_next, cnd_next=cnd_next,
                                    timestamp=timestamp, time_ns=time_ns))
            places = self._fill_odu1(stream[index], frames[-1], bits)
            data_byte_place.append(index * otn.ODU1_FRAME_BYTES + places)
        data_byte_place = np.concatenate(data_byte_place)

        self._check_gmp_causal(data_byte_place, bits_per_ns, bytes_per_ns, client_origin, odu1_origin)

        line = ClientLine(client, client_origin, odu1_origin, bits, frames)
        odu1_place = self._multiplex(slot, client, stream.reshape(-1), otu2, otu2_frames,
                                     line, bytes_per_ns, odu1_origin)

        # OTU2 bit position of every client bit
        byte_place = odu1_place[data_byte_place]
        bit_position = 8 * np.repeat(byte_place, 8) + np.tile(np.arange(8), byte_place.size)
        bit_position[np.repeat(byte_place < 0, 8)] = -1
        line.bit_position = bit_position
        for frame in frames:
            fas_place = odu1_place[frame.index * otn.ODU1_FRAME_BYTES]
            frame.fas_bit = 8 * int(fas_place) if fas_place >= 0 else -1
        return line

    def _fill_odu1(self, frame, info, bits):
        frame[0, :otn.FAS_BYTES] = list(otn.FAS)
        frame[0, otn.MFAS_BYTE] = info.mfas

        row, column = otn.TIMESTAMP_ROW, otn.TIMESTAMP_COLUMN
        frame[row, column:column + 5] = otn.timestamp_bytes(info.timestamp)

        for row, value in enumerate(otn.cm_bytes(info.cm_next)):
            frame[row, otn.GMP_CM_COLUMN] = value
        for row, value in enumerate(otn.cnd_bytes(info.cnd_next)):
            frame[row, otn.GMP_CND_COLUMN] = value

        payload = frame[:, otn.OPU2_PAYLOAD_COLUMN:].reshape(-1)
        mask = otn.data_positions(info.cm)
        span = bits[info.first_bit:info.first_bit + 8 * info.cm]
        payload[mask] = np.packbits(span)
        frame[:, otn.OPU2_PAYLOAD_COLUMN:] = payload.reshape(otn.ROWS, otn.PAYLOAD_COLUMNS)

        # Frame byte index of each data byte
        places = np.flatnonzero(mask)
        rows, columns = np.divmod(places, otn.PAYLOAD_COLUMNS)
        return rows * otn.ODU1_COLUMNS + otn.OPU2_PAYLOAD_COLUMN + columns

    def _check_gmp_causal(self, places, bits_per_ns, bytes_per_ns, client_origin, odu1_origin):
        last_bits = 8 * np.arange(1, places.size + 1)
        received_ns = client_origin + last_bits / bits_per_ns
        sent_ns = odu1_origin + places / bytes_per_ns
        if np.any(sent_ns < received_ns):
            raise ValueError("GMP sends a client byte before it is received")

    # ------------------------------------------------------------------------
    # AMP into OPU2 tributary slot
    # ------------------------------------------------------------------------

    def _multiplex(self, slot, client, odu1, otu2, otu2_frames, line, bytes_per_ns, odu1_origin):
        odu1_place = np.full(odu1.size, -1, dtype=np.int64)
        sent = client.odu1_start
        rows = np.arange(otn.ROWS)[:, None]
        slot_columns = otn.OPU2_PAYLOAD_COLUMN + slot + otn.SLOTS * np.arange(otn.SLOT_COLUMNS)
        plain = (rows * otn.OTU2_COLUMNS + slot_columns).reshape(-1)
        njo = 3 * otn.OTU2_COLUMNS + otn.OPU2_JC_COLUMN
        pjo = 3 * otn.OTU2_COLUMNS + otn.OPU2_PAYLOAD_COLUMN + slot

        for index in range(otu2_frames):
            jc = JC_NONE
            mfas = (self.setup.otu2_mfas + index) % 256
            if mfas % otn.SLOTS == slot:
                end_ns = self.setup.origin_ns + (index + 1) * otn.OTU2_FRAME_NS
                received = math.floor((end_ns - odu1_origin) * bytes_per_ns)
                excess = received - (sent + otn.SLOT_BYTES) - AMP_BACKLOG_BYTES
                if abs(excess) > 4:
                    raise ValueError(f"ODU1 of client {slot} is outside the AMP range")
                if excess >= 1:
                    jc = JC_NEGATIVE
                elif excess <= -1:
                    jc = JC_POSITIVE
                line.justification[index] = jc
                for row in range(3):
                    place = row * otn.OTU2_COLUMNS + otn.OPU2_JC_COLUMN
                    otu2[index, place] = (otu2[index, place] & 0xFC) | jc

            places = plain
            if jc == JC_NEGATIVE:
                places = np.insert(plain, 3 * otn.SLOT_COLUMNS, njo)
            elif jc == JC_POSITIVE:
                places = plain[plain != pjo]

            otu2[index, places] = odu1[sent:sent + places.size]
            odu1_place[sent:sent + places.size] = index * otn.OTU2_FRAME_BYTES + places
            sent += places.size

        self._check_amp_causal(odu1_place, bytes_per_ns, odu1_origin)
        return odu1_place

    def _check_amp_causal(self, odu1_place, bytes_per_ns, odu1_origin):
        sent = np.flatnonzero(odu1_place >= 0)
        received_ns = odu1_origin + (sent + 1) / bytes_per_ns
        byte_ns = 8 * otn.OTU2_FRAME_NS / otn.OTU2_FRAME_BITS
        sent_ns = self.setup.origin_ns + odu1_place[sent] * byte_ns
        if np.any(sent_ns < received_ns):
            raise ValueError("AMP sends an ODU1 byte before it is received")
