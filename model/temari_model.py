"""Reference model of Temari-D2D at vector and flit level."""

from dataclasses import dataclass, field

CONTAINERS = 64
KIND_IDLE = 0
KIND_TRAINING = 1
KIND_START = 2
KIND_DATA = 3
TRAINING_FILL = 0xA5C35A3C
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
LINK_TRAIN = 0
LINK_SYNC = 1
LINK_OPEN = 2


@dataclass
class Vector:
    containers: list
    bitmap: int
    profile: int
    seq: int = 0
    err: bool = False

    def valid_containers(self):
        return [self.containers[i] for i in range(CONTAINERS) if self.bitmap >> i & 1]


@dataclass
class Flit:
    slots: list = field(default_factory=lambda: [0] * 8)

    @property
    def kind(self):
        return self.slots[0] & 3

    @property
    def seq(self):
        return self.slots[0] >> 2 & 0xFF

    @property
    def info(self):
        return self.slots[0] >> 10 & 0xFF

    @property
    def finished(self):
        return self.slots[0] >> 18 & 0x3F

    @property
    def released(self):
        return self.slots[0] >> 24 & 0xFF

    def bits(self):
        value = 0
        for index, slot in enumerate(self.slots):
            value |= (slot & 0xFFFFFFFF) << (32 * index)
        return value


def header(kind, seq=0, info=0, finished=0, released=0):
    return (kind & 3) | (seq & 0xFF) << 2 | (info & 0xFF) << 10 | (finished & 0x3F) << 18 | (released & 0xFF) << 24


def crc_register(message, width, start):
    # message bits shifted in from the most significant one
    crc = start
    for position in range(width - 1, -1, -1):
        top = (crc >> 31) ^ (message >> position & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if top:
            crc ^= CRC_POLY
    return crc


def slots_message(slots):
    message = 0
    for index in range(7):
        message |= (slots[index] & 0xFFFFFFFF) << (32 * index)
    return message


def crc_flit(slots):
    return crc_register(slots_message(slots), 224, CRC_INIT)


def crc_counts(finished, released):
    return crc_register((finished & 0x3F) << 18 | (released & 0xFF) << 24, 224, 0)


def mask(vector, mask_word):
    return Vector(list(vector.containers), vector.bitmap & mask_word, vector.profile, vector.seq)


def start_containers(bitmap):
    return min(4, bin(bitmap & 0xFFFF).count("1"))


def flit_count(bitmap):
    valid = bin(bitmap).count("1")
    rest = max(0, valid - start_containers(bitmap))
    return 1 + (rest + 5) // 6


def build_flits(vector):
    """Flits of a masked vector, with count fields zero and full CRC."""
    values = vector.valid_containers()
    first = start_containers(vector.bitmap)
    flits = []
    slots = [header(KIND_START, vector.seq, vector.profile),
             vector.bitmap & 0xFFFFFFFF, vector.bitmap >> 32 & 0xFFFFFFFF, 0, 0, 0, 0, 0]
    for index, value in enumerate(values[:first]):
        slots[3 + index] = value
    slots[7] = crc_flit(slots)
    flits.append(Flit(slots))
    rest = values[first:]
    for flit_index in range(1, flit_count(vector.bitmap)):
        chunk = rest[6 * (flit_index - 1):6 * flit_index]
        slots = [header(KIND_DATA, vector.seq, flit_index)] + chunk + [0] * (6 - len(chunk)) + [0]
        slots[7] = crc_flit(slots)
        flits.append(Flit(slots))
    return flits


def stamp(flit, finished, released):
    """The serializer's step: count fields in, CRC completed by linearity."""
    slots = list(flit.slots)
    slots[0] = (slots[0] & 0x3FFFF) | (finished & 0x3F) << 18 | (released & 0xFF) << 24
    slots[7] = flit.slots[7] ^ crc_counts(finished, released)
    return Flit(slots)


def idle_flit(next_seq):
    slots = [header(KIND_IDLE, next_seq), 0, 0, 0, 0, 0, 0, 0]
    slots[7] = crc_flit(slots)
    return Flit(slots)


def training_flit(restart_number, propose, state):
    payload = (restart_number & 0xF) | (propose & 1) << 4 | (state & 3) << 5
    slots = [header(KIND_TRAINING), payload] + [TRAINING_FILL] * 5 + [0]
    slots[7] = crc_flit(slots)
    return Flit(slots)


def flit_good(flit):
    return crc_flit(flit.slots) == flit.slots[7]


def lane_bits(flit):
    """Four bit times of 64 lanes: flit bit j on lane j mod 64 in bit time j // 64."""
    value = flit.bits()
    return [value >> (64 * bit_time) & (2**64 - 1) for bit_time in range(4)]


def rebuild(flits):
    """The receiver's extractor for one vector's flits; None when damaged."""
    if not flits or flits[0].kind != KIND_START or not all(flit_good(flit) for flit in flits):
        return None
    start = flits[0]
    bitmap = start.slots[1] | start.slots[2] << 32
    if len(flits) != flit_count(bitmap):
        return None
    values = start.slots[3:3 + start_containers(bitmap)]
    for index, flit in enumerate(flits[1:], start=1):
        if flit.kind != KIND_DATA or flit.seq != start.seq or flit.info != index:
            return None
        values += flit.slots[1:7]
    containers = [0] * CONTAINERS
    positions = [i for i in range(CONTAINERS) if bitmap >> i & 1]
    for position, value in zip(positions, values):
        containers[position] = value
    return Vector(containers, bitmap, start.info, start.seq)


def egress(vector, default_word):
    """What leaves out_*: stored bitmap OR default map, default-only containers zero."""
    containers = [vector.containers[i] if vector.bitmap >> i & 1 else 0 for i in range(CONTAINERS)]
    return Vector(containers, vector.bitmap | default_word, vector.profile, vector.seq)


def lost(seq, profile=None):
    """A lost or damaged vector: no containers, no bitmap, profile if its start flit arrived."""
    return Vector([0] * CONTAINERS, 0, 0 if profile is None else profile, seq, err=True)


class Reassembly:
    """In-order release with the epoch check and the head timeout."""

    def __init__(self):
        self.head = 0
        self.entries = {}

    def accept(self, vector):
        if (vector.seq - self.head) % 256 >= 128:
            return False
        self.entries[vector.seq] = vector
        return True

    def release(self, timed_out=False):
        if self.head in self.entries:
            vector = self.entries.pop(self.head)
        elif timed_out:
            vector = lost(self.head)
        else:
            return None
        self.head = (self.head + 1) % 256
        return vector
