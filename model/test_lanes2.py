#!/usr/bin/env python3
"""Checks of model/lanes.py at two lanes: read order, frame, frame length and monopulse sample spacing.
--lanes N hands the model another lane count against the same two-lane figures."""

import argparse
import contextlib
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402
import lanes  # noqa: E402
import schedule_check  # noqa: E402

LATENCY_BOUND = 320
CLOCK_NS = 7.5

# The bench measures 17 cycles from a commit to the first word of the frame that uses it at two lanes.
# The engine specification budgets 26 cycles at four lanes, and two lanes send the first word two cycles
# later.
START_DELAY = 17
START_BUDGET = 26 + 2

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


# a lane count that the model refuses fails the checks of the part
@contextlib.contextmanager
def part(name):
    try:
        yield
    except ValueError as error:
        check(False, f"{name}: {error}")


def test_two_lanes():
    failures.clear()
    run_checks(2)
    assert not failures


def tables(rng):
    positions = [rng.getrandbits(32) | (1 << 24) for _ in range(1024)]
    trims = [rng.getrandbits(64) for _ in range(1024)]
    return positions, trims


# the words of a frame from two lanes' weights, two of them from each lane for every word
def packed(count, positions, trims, vectors, scales, beam_band):
    words = [0] * 512
    for lane in range(min(count, 2)):
        for position, (element, beam, slot) in enumerate(lanes.lane_weights(lane, count)):
            u, v = vectors[beam]
            band = beam_band[beam]
            x, y, enable = lanes.unpack_position(positions[element])
            phase_trim, delay_trim, gain_trim = lanes.unpack_trim(trims[element], band)
            value = lanes.weight(x, y, enable, u, v, scales[band], phase_trim, delay_trim, gain_trim)
            if position // 2 < 512:
                words[position // 2] |= value << (24 * slot)
    return words


def idle_commit_delay():
    events = [schedule_check.BASE, engine.MonopulseSample(cycle=400, az=40, el=-25, track_beam=0)]
    result = engine.run_schedule(events, cycles=1200)
    return next(solution.cycle for solution in result.solutions if solution.meas) - 400


def run_checks(count):
    for name, checks in (("read order", read_order), ("frame", frames), ("frame length", frame_length),
                         ("sample spacing", sample_spacing)):
        with part(name):
            checks(count)


def read_order(count):
    # lane 0 holds elements 0 to 511, lane 1 elements 512 to 1023, and reads its halves in turn
    for lane in range(2):
        reads = lanes.lane_reads(lane, count) if lane < count else []
        check(sorted(reads) == list(range(512 * lane, 512 * lane + 512)),
              f"lane {lane} does not read each of elements {512 * lane} to {512 * lane + 511} once")
        check(reads[:4] == [512 * lane, 512 * lane + 256, 512 * lane + 1, 512 * lane + 257],
              f"lane {lane} starts its reads with {reads[:4]}")
        check(all(reads[number] // 256 == 2 * lane + number % 2 and
                  reads[number] % 256 == number // 2 for number in range(len(reads))),
              f"lane {lane} does not read its two halves in turn, one index at a time")

    # weights: each lane fills slots 2k and 2k + 1, from the half that the slot names
    for lane in range(2):
        weights = lanes.lane_weights(lane, count) if lane < count else []
        check({slot for _, _, slot in weights} == {2 * lane, 2 * lane + 1},
              f"lane {lane} fills slots {sorted({slot for _, _, slot in weights})}, not {2 * lane} and {2 * lane + 1}")
        check(all(element // 256 == slot for element, _, slot in weights) and
              len({(element, beam) for element, beam, _ in weights}) == len(weights) == 1024,
              f"lane {lane} does not send each weight of its elements once, in the slot of its half")



def frames(count):
    # the frame at two lanes equals the frame at four lanes word for word
    rng = random.Random(12)
    for trial in range(3):
        positions, trims = tables(rng)
        vectors = tuple((rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(2))
        scales = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        beam_band = (trial % 2, trial // 2 % 2)
        four = lanes.frame(positions, trims, vectors, scales, beam_band)
        check(packed(count, positions, trims, vectors, scales, beam_band) == four,
              f"trial {trial}: two lanes' weights, two to a word, do not give the four-lane frame")
        check(lanes.frame(positions, trims, vectors, scales, beam_band, lanes=count) == four,
              f"trial {trial}: lanes.frame at {count} lanes differs from the four-lane frame")



def frame_length(count):
    # one weight a lane and cycle, a read every other cycle
    check(lanes.frame_cycles(count) == 1024, f"a frame takes {lanes.frame_cycles(count)} cycles, not 1,024")
    check(lanes.frame_span(count) == 1023,
          f"wt_first to wt_last spans {lanes.frame_span(count)} cycles, not 1,023")
    check(len(lanes.lane_weights(0, count)) == 1024 and len(lanes.lane_reads(0, count)) == 512,
          f"lane 0 sends {len(lanes.lane_weights(0, count))} weights from {len(lanes.lane_reads(0, count))} reads")



def sample_spacing(count):
    # the frame and the measurement run, rounded up to 256 cycles
    spacing = lanes.sample_spacing(count)
    check(spacing == 1280 and 1024 + 255 <= spacing < 1024 + 255 + 256,
          f"minimum sample spacing {spacing} cycles, not 1,280")
    check(abs(spacing * CLOCK_NS - 9600) < 1e-6, f"minimum sample spacing {spacing * CLOCK_NS / 1000} us, not 9.6 us")

    # samples 1,280 cycles apart keep the bound, with the engine's worst commit delay and the start budget
    worst = schedule_check.worst_latency_cached()
    samples = [400 + number * 1280 for number in range(12)]
    firsts = lanes.corrected_frames(samples, worst, START_BUDGET, count)
    latencies = [None if first is None else first - sample for first, sample in zip(firsts, samples)]
    check(latencies == [worst + START_BUDGET] * 12 and worst + START_BUDGET <= LATENCY_BOUND,
          f"samples 1,280 cycles apart: latencies {latencies}, bound {LATENCY_BOUND}")

    # Samples 768 cycles apart wait for the frame that the measurement before them started, and each
    # latency is the one before plus 1,024 - 768 cycles: those of the bench's run. A fifth sample replaces
    # the fourth's solution before its frame starts.
    delay = idle_commit_delay()
    samples = [400 + number * 768 for number in range(4)]
    firsts = lanes.corrected_frames(samples, delay, START_DELAY, count)
    latencies = [None if first is None else first - sample for first, sample in zip(firsts, samples)]
    expected = [delay + START_DELAY + 256 * number for number in range(4)]
    check(latencies == expected == [199, 455, 711, 967],
          f"samples 768 cycles apart: latencies {latencies}, expected {expected}")
    check(all(latency is not None and latency > LATENCY_BOUND for latency in latencies[1:]),
          f"samples 768 cycles apart: latencies {latencies[1:]} after the first keep the bound")
    samples.append(400 + 4 * 768)
    firsts = lanes.corrected_frames(samples, delay, START_DELAY, count)
    check(firsts[3] is None and firsts[4] is not None,
          f"samples 768 cycles apart: the fourth and fifth corrected frames start at {firsts[3:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2, help="lane count given to the model")
    count = parser.parse_args().lanes
    run_checks(count)
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("lanes2: read order, frame, frame length and sample spacing at two lanes pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
