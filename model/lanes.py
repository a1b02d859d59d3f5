"""Lane arithmetic: the weight word of one element for one beam, and the band settings that each word
uses in release 1.0 and in release 1.1."""

from collections import namedtuple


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


def frame(positions, trims, vectors, scales, beam_band):
    """positions, trims: 1,024 table words by element; vectors: ((u0, v0), (u1, v1));
    scales: band scale by band (transmit, receive); beam_band: band of each beam.
    Returns the 512 words of a frame, word 2i + b for beam b."""
    words = []
    for index in range(256):
        for beam in (0, 1):
            u, v = vectors[beam]
            band = beam_band[beam]
            word = 0
            for lane in range(4):
                element = 256 * lane + index
                x, y, enable = unpack_position(positions[element])
                phase_trim, delay_trim, gain_trim = unpack_trim(trims[element], band)
                value = weight(x, y, enable, u, v, scales[band], phase_trim, delay_trim,
                               gain_trim)
                word |= value << (24 * lane)
            words.append(word)
    return words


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
