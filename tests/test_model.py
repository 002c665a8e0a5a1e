import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import temari_model as model  # noqa: E402


def random_vector(generator, fill=None, seq=0, profile=0):
    bitmap = 0
    count = generator.randint(0, 64) if fill is None else fill
    for position in generator.sample(range(64), count):
        bitmap |= 1 << position
    containers = [generator.getrandbits(32) for _ in range(64)]
    return model.Vector(containers, bitmap, profile, seq)


def test_crc_register_is_crc32_mpeg2():
    # the register is the catalogue's CRC-32/MPEG-2, whose check value over
    # the ASCII string 123456789 is 0x0376E6E7
    message = int.from_bytes(b"123456789", "big")
    assert model.crc_register(message, 72, model.CRC_INIT) == 0x0376E6E7


def test_crc_of_known_message():
    # a single one in the last bit shifted in leaves the register as the
    # all-ones start advanced 224 times, plus the polynomial
    zero = [0] * 7
    one = [1] + [0] * 6
    assert model.crc_flit(zero) ^ model.crc_flit(one) == model.crc_register(1, 224, 0)
    assert model.crc_register(1, 224, 0) == model.CRC_POLY


def test_crc_completion_equals_full_crc():
    generator = random.Random(1)
    for _ in range(200):
        vector = random_vector(generator, seq=generator.randrange(256), profile=generator.randrange(256))
        for flit in model.build_flits(vector):
            finished = generator.randrange(64)
            released = generator.randrange(256)
            stamped = model.stamp(flit, finished, released)
            assert stamped.finished == finished
            assert stamped.released == released
            assert model.flit_good(stamped)


def test_damaged_flit_fails_crc():
    generator = random.Random(2)
    flit = model.build_flits(random_vector(generator, fill=20))[0]
    for bit in range(256):
        slots = list(flit.slots)
        slots[bit // 32] ^= 1 << (bit % 32)
        assert not model.flit_good(model.Flit(slots))


@pytest.mark.parametrize("fill,low,flits", [(0, 0, 1), (4, 4, 1), (5, 4, 2), (10, 4, 2), (11, 4, 3),
                                            (64, 16, 11), (32, 4, 6), (6, 0, 2), (2, 2, 1)])
def test_flit_count(fill, low, flits):
    bitmap = (1 << low) - 1
    bitmap |= ((1 << (fill - low)) - 1) << 16
    assert bin(bitmap).count("1") == fill
    assert model.flit_count(bitmap) == flits


def test_flit_count_range_and_formula():
    generator = random.Random(3)
    for _ in range(500):
        vector = random_vector(generator)
        flits = model.build_flits(vector)
        assert len(flits) == model.flit_count(vector.bitmap)
        assert 1 <= len(flits) <= 11


def test_start_flit_contents():
    generator = random.Random(4)
    vector = random_vector(generator, fill=30, seq=77, profile=9)
    start = model.build_flits(vector)[0]
    assert start.kind == model.KIND_START
    assert start.seq == 77 and start.info == 9
    assert start.slots[1] | start.slots[2] << 32 == vector.bitmap
    first = model.start_containers(vector.bitmap)
    assert start.slots[3:3 + first] == vector.valid_containers()[:first]
    assert all(slot == 0 for slot in start.slots[3 + first:7])


def test_round_trip():
    generator = random.Random(5)
    for _ in range(300):
        vector = random_vector(generator, seq=generator.randrange(256), profile=generator.randrange(256))
        flits = [model.stamp(flit, 3, 4) for flit in model.build_flits(vector)]
        rebuilt = model.rebuild(flits)
        assert rebuilt is not None
        assert rebuilt.bitmap == vector.bitmap
        assert rebuilt.profile == vector.profile and rebuilt.seq == vector.seq
        for position in range(64):
            expected = vector.containers[position] if vector.bitmap >> position & 1 else 0
            assert rebuilt.containers[position] == expected


def test_lost_data_flit_is_damage():
    generator = random.Random(6)
    vector = random_vector(generator, fill=40)
    flits = model.build_flits(vector)
    assert model.rebuild(flits[:2] + flits[3:]) is None
    assert model.rebuild(flits[1:]) is None


def test_mask_and_default_map():
    generator = random.Random(7)
    vector = random_vector(generator, fill=64)
    masked = model.mask(vector, 0x0000_FFFF_0000_FFFF)
    assert masked.bitmap == 0x0000_FFFF_0000_FFFF
    out = model.egress(masked, 0xFF00_0000_0000_0000)
    assert out.bitmap == 0xFF00_FFFF_0000_FFFF
    assert out.containers[63] == 0
    assert out.containers[0] == vector.containers[0]
    assert out.containers[20] == 0


def test_lost_vector_format():
    assert model.lost(5).bitmap == 0 and model.lost(5).profile == 0 and model.lost(5).err
    assert model.lost(5, profile=12).profile == 12
    assert all(value == 0 for value in model.lost(5, profile=12).containers)


def test_reassembly_order_and_epoch():
    generator = random.Random(8)
    reassembly = model.Reassembly()
    vectors = [random_vector(generator, seq=seq) for seq in range(10)]
    for vector in reversed(vectors):
        assert reassembly.accept(vector)
    released = [reassembly.release().seq for _ in range(10)]
    assert released == list(range(10))
    # a late write of a released vector and one beyond the window are rejected
    assert not reassembly.accept(random_vector(generator, seq=9))
    assert not reassembly.accept(random_vector(generator, seq=10 + 128))
    assert reassembly.release() is None
    assert reassembly.release(timed_out=True).err


def test_lane_order():
    flit = model.Flit([1 << 5, 0, 1, 0, 0, 0, 0, 1 << 31])
    bit_times = model.lane_bits(flit)
    assert bit_times[0] == 1 << 5
    assert bit_times[1] == 1
    assert bit_times[3] == 1 << 63
