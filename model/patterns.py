from fractions import Fraction
import math

import converter

# colour bars of Video Demystified, 2nd edition, Chapter 3, Table 3.2, from white to black
BAR_LUMA = [180, 162, 131, 112, 84, 65, 35, 16]
BAR_CB = [128, 44, 156, 72, 184, 100, 212, 128]
BAR_CR = [128, 142, 44, 58, 198, 212, 114, 128]


def colour_bars(line_pixels):
    def picture(field_number, frame_line, pixel):
        bar = (pixel & ~1) * 8 // line_pixels
        chroma = BAR_CB[bar] if pixel % 2 == 0 else BAR_CR[bar]
        return 4 * BAR_LUMA[bar], 4 * chroma
    return picture


def moving_box(line_pixels, frame_lines, speed=3, stop_field=6):
    box_width = line_pixels // 4
    box_top = frame_lines // 4
    box_bottom = 3 * frame_lines // 4
    band_top = frame_lines - 4

    def picture(field_number, frame_line, pixel):
        travel = min(field_number, stop_field)
        left = 4 + speed * travel
        luma = 128 + (4 * pixel + 8 * frame_line) % 640
        chroma = 512 + (96 if pixel % 2 == 0 else -96) + 2 * (frame_line - frame_lines // 2)

        # box and band go beyond the coding ranges, so the formatter clips
        if box_top <= frame_line < box_bottom and left <= pixel < left + box_width:
            luma = 1000
            chroma = 1000 if pixel % 2 == 0 else 40

        # sawtooth band moving one pixel a field, for small motion values
        if frame_line >= band_top:
            luma = 24 + 10 * ((pixel - field_number) % 32)
        return luma, chroma
    return picture


# coefficient bank

MARKED_SETS = (113, 115)
MARKER_TAP = 64


def quadratic_weights(fraction):
    x = 1 + fraction
    return [(x - 1) * (x - 2) / 2, -x * (x - 2), x * (x - 1) / 2]


def linear_weights(fraction):
    return [Fraction(0), 1 - fraction, fraction]


def nearest_weights(fraction):
    return [Fraction(0), Fraction(1), Fraction(0)] if fraction < Fraction(1, 2) else [Fraction(0), Fraction(0), Fraction(1)]


def quantize(weights, total=converter.UNITY):
    taps = [math.floor(weight * total + Fraction(1, 2)) for weight in weights]
    largest = max(range(len(taps)), key=lambda k: abs(taps[k]))
    taps[largest] += total - sum(taps)
    return taps


def phase_set(phase_of_field, phase_of_line, vertical_only, side):
    fractions = [Fraction(phase_of_line, 16), Fraction((phase_of_line + 8) % 16, 16)]
    newer = Fraction(phase_of_field + 1, 8)
    field_weights = [newer + side, 1 - newer + side, -side, -side]
    vertical = [linear_weights(fractions[i % 2]) for i in range(4)]
    temporal = quantize([field_weights[i] * vertical[i][j] for i in range(4) for j in range(3)])
    return temporal + quantize(vertical_only(fractions[0]))


def field_only_set(phase_of_line, interpolation):
    vertical = interpolation(Fraction(phase_of_line, 16))
    return quantize(vertical + [Fraction(0)] * 9) + quantize(vertical)


def coefficient_bank():
    luma = []
    chroma = []
    for index in range(converter.PHASE_SETS):
        luma.append(phase_set(index // 16, index % 16, quadratic_weights, Fraction(1, 16)))
        chroma.append(phase_set(index // 16, index % 16, linear_weights, Fraction(1, 32)))

    # taps c[3i] of two sets are not zero, so that a design reading window line 0 in the VT sum fails
    for bank in (luma, chroma):
        for index in MARKED_SETS:
            for i in range(4):
                bank[index][3 * i] = MARKER_TAP
    return luma, chroma
