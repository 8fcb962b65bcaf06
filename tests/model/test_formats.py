"""Bin, beat and capture word layout."""

import lpm_model as model


def test_bin_fields_and_beat_position():
    # bin 9 is beat 1, bits 63:32; bin 2047 is beat 255, bits 255:224
    beats = [0] * 256
    beats[1] = 0x80FF017F << 32
    beats[255] = 0x017F80FF << 224
    bands = model.unpack_frame(beats)

    assert bands[0, 9].tolist() == [[127, 1], [-1, -128]]
    assert bands[7, 255].tolist() == [[-1, -128], [127, 1]]
    assert abs(bands).sum() == 2 * (127 + 1 + 1 + 128)


def test_band_holds_beats_of_its_partition():
    # band p is beats 32p .. 32p+31
    beats = [0] * 256
    beats[32 * 5 + 3] = model.bin_word(-3, 4, 5, -6) << (32 * 6)
    bands = model.unpack_frame(beats)

    assert bands[5, 8 * 3 + 6].tolist() == [[-3, 4], [5, -6]]
    assert abs(bands).sum() == 18


def test_pack_and_unpack_are_inverse():
    words = [(n * 0x9E3779B1) & 0xFFFFFFFF for n in range(2048)]
    beats = model.pack_frame(words)

    assert model.frame_words(beats) == words


def test_capture_word_layout():
    # own bin n in capture word n[7:3], bits 32*n[2:0]+31 : 32*n[2:0]
    band = [0] * 256
    band[0x5D] = 0xA1B2C3D4
    words = model.capture_words(band)

    assert words[0x5D >> 3] == 0xA1B2C3D4 << (32 * (0x5D & 7))
    assert sum(1 for word in words if word) == 1
