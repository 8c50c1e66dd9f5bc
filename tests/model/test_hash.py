import random

import model.groupby_model as groupby_model
from model.groupby_model import hash_key, partition_of
from rules import MASK32, crc32c, hash_of, key_for, left_set, right_set

CHECK_VALUES = [
    (0x0000_0000, 0x0000_0000, 0), (0x0000_0001, 0xDD45_AAB8, 56), (0x0000_0002, 0xBF67_2381, 1),
    (0x0000_0080, 0x52A0_C93F, 63), (0x1234_5678, 0xFA74_5634, 52), (0xDEAD_BEEF, 0x0999_1D14, 20),
    (0xFFFF_FFFF, 0xB798_B438, 56),
]


def test_hash_is_the_multiplicative_hash():
    generator = random.Random(7)
    keys = [0, 1, 2, 0x7FFF_FFFF, 0x8000_0000, MASK32]
    keys += [generator.getrandbits(32) for _ in range(2000)]
    for key in keys:
        h = (key * 0x9E37_79B1) % (1 << 32)
        assert hash_key(key) == h
        assert partition_of(key) == h >> 30
        assert groupby_model.left_set_of(key) == (h >> 23) & 0x7F


def test_second_hash_check_values():
    for key, h2, right in CHECK_VALUES:
        assert crc32c(key) == h2
        assert groupby_model.crc32c_key(key) == h2
        assert groupby_model.right_set_of(key) == right


def test_second_hash_matches_the_bitwise_crc():
    generator = random.Random(8)
    for _ in range(3000):
        key = generator.getrandbits(32)
        assert groupby_model.crc32c_key(key) == crc32c(key)
        assert groupby_model.right_set_of(key) == crc32c(key) & 0x7F


def test_second_hash_is_linear():
    # h2 is an XOR of key bits: h2(a ^ b) = h2(a) ^ h2(b)
    generator = random.Random(9)
    for _ in range(500):
        a, b = generator.getrandbits(32), generator.getrandbits(32)
        assert groupby_model.crc32c_key(a ^ b) == groupby_model.crc32c_key(a) ^ groupby_model.crc32c_key(b)


def test_constructed_keys_land_in_their_left_set():
    for partition in range(4):
        for set_index in (0, 1, 64, 127):
            for low in (0, 1, 0x7F_FFFF):
                key = key_for(partition, set_index, low)
                assert hash_of(key) >> 30 == partition
                assert partition_of(key) == partition
                assert left_set(key) == set_index
                assert groupby_model.left_set_of(key) == set_index
                assert groupby_model.right_set_of(key) == right_set(key)
