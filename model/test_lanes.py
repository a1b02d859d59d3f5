#!/usr/bin/env python3
"""Checks of the band settings rules of model/lanes.py for release 1.0 and release 1.1."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lanes  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def test_band_settings_rules():
    failures.clear()
    run_checks()
    assert not failures


def tables(rng):
    positions = [rng.getrandbits(32) | (1 << 24) for _ in range(1024)]
    trims = [rng.getrandbits(64) for _ in range(1024)]
    return positions, trims


def by_word(positions, trims, vectors, settings, index):
    return lanes.word(positions, trims, vectors, index, settings, settings)


def run_checks():
    rng = random.Random(11)
    positions, trims = tables(rng)
    vectors = ((1234, -2345), (-3456, 987))
    old = lanes.Settings((0, 1), -32768, 20000)
    new = lanes.Settings((1, 1), 12345, -7000)
    words = lanes.frame(positions, trims, vectors, (old.scale_tx, old.scale_rx), old.beam_band)

    # without writes both rules give the frame of the unchanged model
    for index in range(512):
        check(lanes.word_release_10(positions, trims, vectors, index, [], 100 + index, initial=old) == words[index],
              f"release 1.0 word {index} without writes differs from lanes.frame")
        check(lanes.word_release_11(positions, trims, vectors, index, [], 90, initial=old) == words[index],
              f"release 1.1 word {index} without writes differs from lanes.frame")

    # the new settings change every word, so that a wrong choice shows
    for index in range(8):
        check(by_word(positions, trims, vectors, new, index) != words[index],
              f"word {index} is the same with both settings")

    # release 1.1: a write that lands in cycle s is used, one that lands in s + 1 waits for the next frame
    start = 1000
    for landed, expected in ((start - 5, new), (start, new), (start + 1, old), (start + 300, old)):
        writes = [(landed, new)]
        for index in (0, 1, 200, 511):
            seen = lanes.word_release_11(positions, trims, vectors, index, writes, start, initial=old)
            check(seen == by_word(positions, trims, vectors, expected, index),
                  f"release 1.1 frame from cycle {start}, write landed in {landed}: word {index}")
        check(lanes.word_release_11(positions, trims, vectors, 0, writes, start + 512, initial=old) ==
              by_word(positions, trims, vectors, new, 0),
              f"release 1.1 write landed in {landed}: the next frame does not use it")

    # release 1.1: an aborted frame's late words keep its settings, the new frame's first word has the new ones
    aborted_start = 2000
    writes = [(aborted_start + 40, new)]
    new_start = aborted_start + 60
    for index in range(55, 60):
        check(lanes.word_release_11(positions, trims, vectors, index, writes, aborted_start, initial=old) ==
              words[index], f"release 1.1 aborted frame word {index} after the abort")
    check(lanes.word_release_11(positions, trims, vectors, 0, writes, new_start, initial=old) ==
          by_word(positions, trims, vectors, new, 0), "release 1.1 first word of the new frame")

    # release 1.0: each word follows the write as it is computed
    landed = 5000
    writes = [(landed, new)]
    check(lanes.word_release_10(positions, trims, vectors, 10, writes, landed - 3, initial=old) == words[10],
          "release 1.0 word computed before the write")
    check(lanes.word_release_10(positions, trims, vectors, 11, writes, landed + 1, initial=old) ==
          by_word(positions, trims, vectors, new, 11), "release 1.0 word computed after the write")

    # release 1.0: the band of the element stage with the scale read two advances later
    index = 12
    mixed = lanes.word_release_10(positions, trims, vectors, index, writes, landed, initial=old)
    check(mixed == lanes.word(positions, trims, vectors, index, old, new),
          "release 1.0 word between the band and the scale read")
    element = index // 2
    x, y, enable = lanes.unpack_position(positions[element])
    phase_trim, delay_trim, gain_trim = lanes.unpack_trim(trims[element], old.beam_band[0])
    u, v = vectors[0]
    expected = lanes.weight(x, y, enable, u, v, new.scale_tx, phase_trim, delay_trim, gain_trim)
    check(mixed & 0xFFFFFF == expected, "release 1.0 mixed word, lane 0: trim half of the old band, new scale")
    check(mixed != words[index] and mixed != by_word(positions, trims, vectors, new, index),
          "release 1.0 mixed word matches one set of settings")


def main():
    run_checks()
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("lanes: both band settings rules pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
