"""Lane arithmetic: the weight word of one element for one beam, the order in which four or two lanes
read the elements and send their weights, and the band settings that each word uses in release 1.0 and
in release 1.1."""

from collections import namedtuple

ELEMENTS = 1024
SLOTS = 4
SLOT_ELEMENTS = ELEMENTS // SLOTS
FRAME_WORDS = 512

# a measurement and covariance run occupies the engine for this long, drain included
MEASUREMENT_CYCLES = 255


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def weight(x, y, enable, u, v, scale, phase_trim, delay_trim, gain_trim):
    """x, y: 12-bit positions; u, v, scale: 16-bit; trims as stored in the trim word."""
    p = signed(x, 12) * signed(u, 16) + signed(y, 12) * signed(v, 16)
    delay = clamp((p >> 12) + signed(delay_trim, 8) + 128, 0, 255)
    f = clamp(p >> 8, -32768, 32767)
    ph = f * signed(scale, 16)
    phase = ((ph >> 16) + (phase_trim & 0x3FF)) % 1024
    gain = (gain_trim & 0x3F) if enable else 0
    return (gain << 18) | (delay << 10) | phase


def unpack_position(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 1


def unpack_trim(word, band):
    half = (word >> (32 * band)) & 0xFFFFFFFF
    return half & 0x3FF, (half >> 10) & 0xFF, (half >> 18) & 0x3F


def blocks(lanes):
    """Blocks of 256 elements that each lane holds, one word slot each."""
    if lanes not in (1, 2, 4):
        raise ValueError(f"{lanes} lanes do not divide the {SLOTS} word slots")
    return SLOTS // lanes


def lane_reads(lane, lanes=4):
    """Elements in the order in which a lane reads them. A lane holds a run of 1,024 / lanes elements and
    reads its blocks in turn, one element of each for every index (the two halves alternate at two lanes);
    each read serves both beams."""
    count = blocks(lanes)
    return [SLOT_ELEMENTS * (count * lane + block) + index
            for index in range(SLOT_ELEMENTS) for block in range(count)]


def lane_weights(lane, lanes=4):
    """(element, beam, slot) of each weight that a lane sends, in order, one a cycle: for each index both
    beams, and for each beam one weight of every block."""
    count = blocks(lanes)
    return [(SLOT_ELEMENTS * (count * lane + block) + index, beam, count * lane + block)
            for index in range(SLOT_ELEMENTS) for beam in (0, 1) for block in range(count)]


def frame_cycles(lanes=4):
    """Cycles of a frame with wt_ready high: every lane sends one weight a cycle."""
    return FRAME_WORDS * blocks(lanes)


def frame_span(lanes=4):
    """Cycles from the transfer of wt_first to that of wt_last, both counted."""
    return (FRAME_WORDS - 1) * blocks(lanes) + 1


def sample_spacing(lanes=4):
    """Minimum monopulse sample spacing: the corrected frame, then the measurement run, in 256-cycle steps."""
    return -(-(frame_cycles(lanes) + MEASUREMENT_CYCLES) // 256) * 256


def frame(positions, trims, vectors, scales, beam_band, lanes=4):
    """positions, trims: 1,024 table words by element; vectors: ((u0, v0), (u1, v1));
    scales: band scale by band (transmit, receive); beam_band: band of each beam; lanes: 4 or 2.
    Returns the 512 words of a frame, word 2i + b for beam b, packed from the lanes' weights in their
    order, so that slot s carries element 256s + i at every lane count."""
    words = [0] * FRAME_WORDS
    count = blocks(lanes)
    for lane in range(lanes):
        for position, (element, beam, slot) in enumerate(lane_weights(lane, lanes)):
            u, v = vectors[beam]
            band = beam_band[beam]
            x, y, enable = unpack_position(positions[element])
            phase_trim, delay_trim, gain_trim = unpack_trim(trims[element], band)
            value = weight(x, y, enable, u, v, scales[band], phase_trim, delay_trim, gain_trim)
            words[position // count] |= value << (24 * slot)
    return words


def corrected_frames(samples, commit_delay, start_delay, lanes=4):
    """First word of the corrected frame of each monopulse sample, or None for a sample whose solution a
    newer one replaced before its frame started. Only measurement solutions start frames here: one that
    commits while a frame started by an earlier one is in flight waits for its end, and a frame starts with
    the newest solution. The first word leaves start_delay cycles after the commit, and that of a frame
    that waited one frame length after the first word of the frame before."""
    length = frame_cycles(lanes)
    commits = [sample + commit_delay for sample in samples]
    firsts = [None] * len(samples)
    previous_first = None
    number = 0
    while number < len(samples):
        first = commits[number] + start_delay
        if previous_first is not None and first < previous_first + length:
            first = previous_first + length
        newest = max(index for index in range(len(samples)) if commits[index] + start_delay <= first)
        firsts[newest] = first
        previous_first = first
        number = newest + 1
    return firsts


# band settings as the registers hold them: CTRL.BEAM_BAND as (beam 0, beam 1), then both scales
Settings = namedtuple("Settings", "beam_band scale_tx scale_rx")

RESET_SETTINGS = Settings((0, 0), 0, 0)


def settings_held(writes, cycle, initial=RESET_SETTINGS):
    """Settings that the registers hold in a core cycle. writes: (landing cycle, Settings) in landing
    order; a write lands in the cycle at whose end the register takes the new value."""
    current = initial
    for landed, settings in writes:
        if landed < cycle:
            current = settings
    return current


def word(positions, trims, vectors, index, band_from, scale_from):
    """Word index of a frame. band_from gives each beam's band, which selects the trim half and which
    scale is used; scale_from gives the value of that scale."""
    beam = index % 2
    u, v = vectors[beam]
    band = band_from.beam_band[beam]
    scale = (scale_from.scale_tx, scale_from.scale_rx)[band]
    result = 0
    for lane in range(4):
        element = 256 * lane + index // 2
        x, y, enable = unpack_position(positions[element])
        phase_trim, delay_trim, gain_trim = unpack_trim(trims[element], band)
        result |= weight(x, y, enable, u, v, scale, phase_trim, delay_trim, gain_trim) << (24 * lane)
    return result


def word_release_10(positions, trims, vectors, index, writes, element_cycle, scale_cycle=None,
                    initial=RESET_SETTINGS):
    """Release 1.0: the band is read when the word reaches its element stage and the scale two pipeline
    advances later (scale_cycle, element_cycle + 2 without a stall)."""
    if scale_cycle is None:
        scale_cycle = element_cycle + 2
    return word(positions, trims, vectors, index, settings_held(writes, element_cycle, initial),
                settings_held(writes, scale_cycle, initial))


def frame_settings(writes, start_cycle, initial=RESET_SETTINGS):
    """Release 1.1: a frame that starts in cycle s takes the settings held in cycle s + 1, so a write
    that lands in cycle s or earlier is used by it."""
    return settings_held(writes, start_cycle + 1, initial)


def word_release_11(positions, trims, vectors, index, writes, start_cycle, initial=RESET_SETTINGS):
    """Release 1.1: every word of a frame, an aborted frame's late words included, uses the settings of
    its own frame's start, however late it is computed."""
    settings = frame_settings(writes, start_cycle, initial)
    return word(positions, trims, vectors, index, settings, settings)
