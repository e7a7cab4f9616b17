import os
import struct
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qai_arith as arith  # noqa: E402
import qai_model as model  # noqa: E402


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def test_quad_fields_round_trip():
    descriptor = model.encode_quad(0x1ABC, 0x0123, 0b1010, [1, 2, 3, 15], 5, 0x7ACE)
    fields = model.decode_quad(descriptor)
    assert fields == {"x": 0x1ABC, "y": 0x0123, "coverage": 0b1010, "slots": [1, 2, 3, 15], "n": 5, "tag": 0x7ACE}
    assert (descriptor >> 26) & 0xF == 0b1010
    assert descriptor >> 49 == 0x7ACE


def test_steering():
    # 16-pixel tiles are 8 quads wide
    assert model.steer_slice(0, 0, 1) == 0
    assert model.steer_slice(8, 0, 1) == 1
    assert model.steer_slice(0, 8, 1) == 4
    assert model.steer_slice(0, 16, 1) == 1
    assert model.steer_slice(0, 32, 1) == 2
    assert model.steer_slice(7, 7, 1) == 0
    assert model.steer_slice(4, 0, 0) == 1
    assert model.steer_slice(15, 0, 2) == 0
    assert model.steer_slice(16, 0, 2) == 1
    seen = {model.steer_slice(x * 8, y * 8, 1) for x in range(8) for y in range(8)}
    assert seen == set(range(8))
    assert model.port_of_slice(6) == (2, 1)
    with pytest.raises(KeyError):
        model.steer_slice(0, 0, 3)


def test_fold():
    waiting = model.encode_quad(3, 4, 0b0011, [5, 5, 0, 0], 2, 9)
    incoming = model.encode_quad(3, 4, 0b0100, [0, 0, 7, 0], 2, 9)
    merged = model.decode_quad(model.fold_quads(waiting, incoming))
    assert merged["coverage"] == 0b0111
    assert merged["slots"][:3] == [5, 5, 7]
    with pytest.raises(ValueError):
        model.fold_quads(waiting, waiting)


def store_with(slot, records):
    store = model.PlaneStore()
    for index, (a, b, c, mode) in enumerate(records):
        store.write(model.encode_plane(a, b, c, slot, index, mode))
    return store


def test_beats_of_one_quad():
    # 1/w = 0.25 everywhere, so w = 4
    store = store_with(6, [
        (0, 0, word(0.25), 1),
        (word(1.0), word(2.0), word(3.0), model.MODE_LINEAR),
        (word(1.0), 0, 0, model.MODE_PERSPECTIVE),
        (0x7FC00000, 0x7FC00000, 0x00000001, 3),
    ])
    descriptor = model.encode_quad(0, 1, 0b0110, [0, 6, 6, 0], 3, 0x123)
    beats = model.quad_beats(descriptor, store)
    assert len(beats) == 4

    header = model.decode_quad(beats[0] & (2 ** 64 - 1))
    assert header["slots"] == [6, 6, 6, 6]
    assert header["coverage"] == 0b0110
    assert [(beats[0] >> (64 + 32 * pixel)) & 0xFFFFFFFF for pixel in range(4)] == [word(4.0)] * 4

    # linear: x + 2y + 3 at centres (0.5, 2.5), (1.5, 2.5), (0.5, 3.5), (1.5, 3.5)
    values = [(beats[1] >> (32 * lane)) & 0xFFFFFFFF for lane in range(6)]
    assert values == [word(8.5), word(9.5), word(10.5), word(11.5), word(1.0), word(2.0)]

    # perspective: x * w
    values = [(beats[2] >> (32 * lane)) & 0xFFFFFFFF for lane in range(6)]
    assert values == [word(2.0), word(6.0), word(2.0), word(6.0), word(4.0), 0]

    # flat with a denormal C
    assert beats[3] == 0


def test_helper_takes_lowest_covered_slot():
    descriptor = model.encode_quad(9, 9, 0b1010, [3, 4, 5, 6], 0, 0)
    assert model.pixel_slots(descriptor) == [4, 4, 4, 6]
    assert model.quad_beats(model.encode_quad(9, 9, 0, [0] * 4, 0, 0), model.PlaneStore()) == []


def test_missing_record_is_reported():
    store = store_with(2, [(0, 0, word(1.0), 0)])
    with pytest.raises(KeyError):
        model.quad_beats(model.encode_quad(0, 0, 1, [2, 0, 0, 0], 1, 0), store)


def test_pixel_value_matches_operators():
    records = [model.encode_plane(word(0.5), word(-0.25), word(2.0), 0, 0, 0),
               model.encode_plane(word(3.0), word(1.0), word(-7.0), 0, 1, 0)]
    w = arith.recip(arith.plane_eval(word(0.5), word(-0.25), word(2.0), 100, 50, 3))
    assert model.pixel_value(records, 100, 50, 3, 0) == w
    value = arith.plane_eval(word(3.0), word(1.0), word(-7.0), 100, 50, 3)
    assert model.pixel_value(records, 100, 50, 3, 1) == arith.mul(value, w)


def test_ddy_up_inverts_only_the_sign_of_ddy():
    # rows of 1/w at +1 and -1, so pixel 2 has w = -1 and pixel 3 too
    store = store_with(3, [
        (0, word(-2.0), word(1.0 + 2.0 * 0.5), model.MODE_PERSPECTIVE),
        (word(1.0), 0, word(5.0), model.MODE_LINEAR),
        (0, 0, 0, model.MODE_PERSPECTIVE),
        (0, 0, 0x7FC00001, model.MODE_LINEAR),
        (word(0.5), word(-0.75), word(2.0), model.MODE_LINEAR),
    ])
    descriptor = model.encode_quad(0, 0, 0xF, [3] * 4, 4, 0x55)
    down = model.quad_beats(descriptor, store)
    up = model.quad_beats(descriptor, store, ddy_up=True)
    assert len(up) == len(down) == 5

    # beat 0 carries w of pixel 3 (here -1) in the sign bit of ddy
    assert (down[0] >> 191) == 1
    assert up[0] == down[0]
    for beat in range(1, 5):
        assert up[beat] ^ down[beat] == 1 << 191

    ddy = [(beats[1:][k] >> 160) & 0xFFFFFFFF for beats in (down, up) for k in range(4)]
    assert ddy[0:4] == [0x00000000, 0x80000000, arith.CANONICAL_NAN, word(-0.75)]
    assert ddy[4:8] == [0x80000000, 0x00000000, arith.CANONICAL_NAN ^ 0x80000000, word(0.75)]
    assert arith.is_nan(ddy[6])


def test_ddy_up_leaves_a_burst_of_one_beat():
    store = store_with(4, [(0, 0, word(-0.5), model.MODE_PERSPECTIVE)])
    descriptor = model.encode_quad(5, 6, 0b0100, [0, 0, 4, 0], 0, 0x7)
    beats = model.quad_beats(descriptor, store, ddy_up=True)
    assert beats == model.quad_beats(descriptor, store)
    assert len(beats) == 1 and beats[0] >> 191 == 1
