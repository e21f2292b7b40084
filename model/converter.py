UNITY = 1024
TAPS = 15
VTAPS = 2
PHASE_SETS = 128
LUMA_BLACK = 64
CHROMA_BLACK = 512
LUMA_RANGE = (64, 940)
CHROMA_RANGE = (64, 960)
BLANK_CHROMA = 0x200
BLANK_LUMA = 0x040
SEQUENCE_MODULO = 256
TIMESTAMP_MODULO = 1 << 24


def clamp(value, low, high):
    return max(low, min(high, value))


# field set

def select_field_set(fields):
    # fields are the complete ones still in their slots, oldest first
    chosen = []
    wanted = None
    for field in reversed(fields):
        if chosen and field.parity != wanted:
            continue
        chosen.append(field)
        wanted = 1 - field.parity
        if len(chosen) == 4:
            return chosen
    return None


def field_phase(elapsed, period):
    elapsed %= TIMESTAMP_MODULO
    period %= TIMESTAMP_MODULO
    return sum(1 for k in range(1, 8) if 8 * elapsed >= k * period)


def next_slot(last_slot, protected_slots):
    for step in range(1, 9):
        slot = (last_slot + step) % 8
        if slot not in protected_slots:
            return slot
    raise ValueError("no free field slot")


# window geometry

def frame_position(out_line, out_parity, vstep):
    return (2 * out_line + out_parity) * vstep


def field_position(frame_pos, in_parity):
    return frame_pos - in_parity * 4096


def window_top(position):
    return (position >> 13) - 1


def window_lines(top, in_lines):
    return [clamp(top + j, 0, in_lines - 1) for j in range(3)]


def line_phase(position):
    # the fraction is read from the two's complement bits, so -0.5 lines has phase 8
    return (position >> 9) & 15


def line_geometry(out_line, out_parity, vstep, parities, in_lines):
    frame_pos = frame_position(out_line, out_parity, vstep)
    positions = [field_position(frame_pos, parity) for parity in parities]
    tops = [window_top(position) for position in positions]
    lines = [window_lines(top, in_lines) for top in tops]
    return positions, tops, lines, line_phase(positions[0])


def set_index(phase_of_field, phase_of_line):
    return phase_of_field * 16 + phase_of_line


# interpolation

def vertical_temporal_sum(taps, samples, vtaps=VTAPS):
    # with two taps a field the top window line and its tap c[3i] are left out
    return sum(taps[3 * i + j] * samples[i][j] for i in range(4) for j in range(3 - vtaps, 3))


def vertical_sum(taps, samples):
    return sum(taps[12 + j] * samples[0][j] for j in range(3))


def motion_weight(motion):
    return motion + (motion >> 3)


def blend(vt, v, motion):
    weight = motion_weight(motion)
    return vt * (16 - weight) + v * weight


def round_blend(blended):
    return (blended + (1 << 13)) >> 14


def interpolate(taps, samples, motion, vtaps=VTAPS):
    blended = blend(vertical_temporal_sum(taps, samples, vtaps), vertical_sum(taps, samples), motion)
    return clamp(round_blend(blended), 0, 1023)


# motion

def motion_quantum(lumas):
    difference = max(abs(lumas[0] - lumas[2]), abs(lumas[1] - lumas[3]))
    return min(15, difference >> 2)


def motion_line(middle_lumas, previous):
    pixels = len(middle_lumas[0])
    quanta = [motion_quantum([middle_lumas[i][p] for i in range(4)]) for p in range(pixels)]
    spread = [max(quanta[max(p - 1, 0)], quanta[p], quanta[min(p + 1, pixels - 1)]) for p in range(pixels)]
    return [max(spread[p], previous[p] - 1, 0) for p in range(pixels)]


# output line

def convert_line(field_lines, coef_luma, coef_chroma, previous_motion, vtaps=VTAPS):
    pixels = len(field_lines[0][0])
    middle = [[field_lines[i][1][p][0] for p in range(pixels)] for i in range(4)]
    motion = motion_line(middle, previous_motion)
    pairs = []
    for p in range(pixels):
        luma = [[field_lines[i][j][p][0] for j in range(3)] for i in range(4)]
        chroma = [[field_lines[i][j][p][1] for j in range(3)] for i in range(4)]
        pairs.append((interpolate(coef_luma, luma, motion[p], vtaps),
                      interpolate(coef_chroma, chroma, motion[p], vtaps)))
    return pairs, motion


def black_line(pixels):
    return [(LUMA_BLACK, CHROMA_BLACK)] * pixels


# formatter

def clip_pair(pair):
    return clamp(pair[0], *LUMA_RANGE), clamp(pair[1], *CHROMA_RANGE)


def wire_samples(pairs):
    samples = []
    for luma, chroma in pairs:
        samples.append(chroma)
        samples.append(luma)
    return samples


def pairs_from_wire(samples):
    return [(samples[2 * p + 1], samples[2 * p]) for p in range(len(samples) // 2)]


def xy_word(f, v, h):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return 0x200 | f << 8 | v << 7 | h << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2


def timing_code(f, v, h):
    return [0x3FF, 0x000, 0x000, xy_word(f, v, h)]


def blanking(count):
    return [BLANK_CHROMA if k % 2 == 0 else BLANK_LUMA for k in range(count)]


def raster_line(f, v, hblank, active):
    return timing_code(f, v, 1) + blanking(hblank) + timing_code(f, v, 0) + active


def raster_field(f, vblank, hblank, line_pixels, active_lines):
    stream = []
    for _ in range(vblank):
        stream += raster_line(f, 1, hblank, blanking(2 * line_pixels))
    for samples in active_lines:
        stream += raster_line(f, 0, hblank, wire_samples([clip_pair(pair) for pair in pairs_from_wire(samples)]))
    return stream


def line_outcome(expected, observed):
    if len(observed) != len(expected):
        return "wrong"
    if observed == expected:
        return "shown"
    for cut in range(len(expected)):
        if observed[:cut] == expected[:cut] and observed[cut:] == blanking(len(expected))[cut:]:
            return "underflow"
    return "wrong"


# packing

def pack_taps(taps):
    word = 0
    for k, tap in enumerate(taps):
        if not -2048 <= tap <= 2047:
            raise ValueError("tap %d out of range: %d" % (k, tap))
        word |= (tap & 0xFFF) << (12 * k)
    return word


def unpack_taps(word):
    taps = []
    for k in range(TAPS):
        tap = (word >> (12 * k)) & 0xFFF
        taps.append(tap - 4096 if tap & 0x800 else tap)
    return taps


def staging_words(taps):
    word = pack_taps(taps)
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def memory_words(taps):
    word = pack_taps(taps)
    return [(word >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]


def pixel_beats(pairs):
    beats = []
    for start in range(0, len(pairs), 6):
        beat = 0
        for k, (luma, chroma) in enumerate(pairs[start:start + 6]):
            beat |= (luma << 10 | chroma) << (20 * k)
        beats.append(beat)
    return beats


def motion_beats(values):
    beats = []
    for start in range(0, len(values), 32):
        beat = 0
        for k, value in enumerate(values[start:start + 32]):
            beat |= value << (4 * k)
        beats.append(beat)
    return beats
