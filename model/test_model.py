import os
import sys
from collections import namedtuple
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import converter
import patterns
from scenario import ChannelSetup, Registers, Scenario, ScenarioError, simulate_channel

Field = namedtuple("Field", "sequence parity")


# window geometry

def test_line_position_625_to_525():
    # output line 5 at 10 x 1.18774 = 11.877 frame lines, so 5.939 lines into a parity 0 field
    positions, tops, lines, phase = converter.line_geometry(5, 0, 0x1301, [0, 1, 0, 1], 288)
    assert positions == [48650, 44554, 48650, 44554]
    assert tops == [4, 4, 4, 4]
    assert lines[0] == [4, 5, 6]
    assert phase == 15
    assert converter.line_phase(positions[1]) == 7


def test_two_line_advance_625_to_525():
    _, tops_5, _, _ = converter.line_geometry(5, 0, 0x1301, [0, 1, 0, 1], 288)
    _, tops_6, _, _ = converter.line_geometry(6, 0, 0x1301, [0, 1, 0, 1], 288)
    assert tops_6[0] - tops_5[0] == 2
    assert tops_6[1] - tops_5[1] == 1


def test_window_above_first_line():
    positions, tops, lines, phase = converter.line_geometry(0, 0, 0x1301, [1, 0, 1, 0], 12)
    assert positions[0] == -4096
    assert tops[0] == -2
    assert lines[0] == [0, 0, 0]
    assert phase == 8
    assert lines[1] == [0, 0, 1]


def test_window_below_last_line():
    _, tops, lines, _ = converter.line_geometry(9, 1, 4915, [0, 1, 0, 1], 12)
    assert tops[0] == 10
    assert lines[0] == [10, 11, 11]


def test_phase_sixteenths_move_by_eight_between_parities():
    for line in range(40):
        for vstep in (0x1301, 0x0D80, 4915, 3413):
            positions, _, _, phase = converter.line_geometry(line, 1, vstep, [0, 1, 0, 1], 288)
            assert converter.line_phase(positions[1]) == (phase + 8) % 16


# field set and phase

def test_parity_substitution_field_4_incomplete():
    complete = [Field(k, k % 2) for k in (0, 1, 2, 3, 5)]
    chosen = converter.select_field_set(complete)
    assert [field.sequence for field in chosen] == [5, 2, 1, 0]


def test_parity_substitution_without_field_0_is_invalid():
    complete = [Field(k, k % 2) for k in (1, 2, 3, 5)]
    assert converter.select_field_set(complete) is None


def test_field_set_never_mixes_parity():
    complete = [Field(0, 0), Field(1, 0), Field(2, 1), Field(3, 1), Field(4, 0)]
    assert converter.select_field_set(complete) is None


def test_field_phase_thresholds():
    assert converter.field_phase(99, 800) == 0
    assert converter.field_phase(100, 800) == 1
    assert converter.field_phase(450, 800) == 4
    assert converter.field_phase(700, 800) == 7
    assert converter.field_phase(900, 800) == 7


def test_field_phase_wraps_time_stamps():
    end_previous = (1 << 24) - 300
    end_newest = (end_previous + 800) % (1 << 24)
    start = (end_newest + 250) % (1 << 24)
    assert converter.field_phase(start - end_newest, end_newest - end_previous) == 2


def test_slot_round_robin():
    assert converter.next_slot(7, set()) == 0
    assert converter.next_slot(3, {4, 5}) == 6
    assert converter.next_slot(6, {7, 0, 1, 2}) == 3


# arithmetic

def test_blend_rounding_with_negative_total():
    taps = [0, -1024] + [0] * 11 + [1024, 0]
    samples = [[0, 100, 0]] + [[0, 0, 0]] * 3
    assert converter.vertical_temporal_sum(taps, samples) == -102400
    assert converter.vertical_sum(taps, samples) == 102400
    blended = converter.blend(-102400, 102400, 4)
    assert blended == -819200
    assert converter.round_blend(blended) == -50
    assert converter.interpolate(taps, samples, 4) == 0


def test_two_taps_a_field_ignore_window_line_0():
    taps = [300, 512, 512, -200, 256, 256, 100, -128, -128, 50, -128, -128, 0, 1024, 0]
    samples = [[400, 600, 800], [500, 700, 900], [100, 300, 500], [1000, 1000, 1000]]
    assert converter.VTAPS == 2
    assert converter.vertical_temporal_sum(taps, samples) == 768000
    assert converter.vertical_sum(taps, samples) == 614400
    assert converter.blend(768000, 614400, 4) == 11673600
    assert converter.interpolate(taps, samples, 4) == 713


def test_three_taps_a_field_add_window_line_0():
    taps = [300, 512, 512, -200, 256, 256, 100, -128, -128, 50, -128, -128, 0, 1024, 0]
    samples = [[400, 600, 800], [500, 700, 900], [100, 300, 500], [1000, 1000, 1000]]
    assert converter.vertical_temporal_sum(taps, samples, 3) == 848000
    assert converter.interpolate(taps, samples, 4, 3) == 771
    assert converter.interpolate(taps, samples, 15, 3) == converter.interpolate(taps, samples, 15, 2)


def test_rounding_halves_go_up():
    assert converter.round_blend(8192) == 1
    assert converter.round_blend(8191) == 0
    assert converter.round_blend(-8192) == 0
    assert converter.round_blend(-8193) == -1
    assert converter.round_blend(-24576) == -1


def test_motion_weight():
    assert [converter.motion_weight(m) for m in (0, 7, 8, 15)] == [0, 7, 9, 16]


def test_full_motion_takes_vertical_sum_only():
    taps = [0, 1024] + [0] * 10 + [0, 0, 1024]
    samples = [[500, 600, 700]] + [[0, 0, 0]] * 3
    assert converter.interpolate(taps, samples, 15) == 700
    assert converter.interpolate(taps, samples, 0) == 600


def test_output_limited_before_clipping():
    taps = [0, 2047] + [0] * 13
    samples = [[0, 1000, 0]] + [[0, 0, 0]] * 3
    assert converter.interpolate(taps, samples, 0) == 1023
    assert converter.clip_pair((1023, 1023)) == (940, 960)
    assert converter.clip_pair((10, 20)) == (64, 64)


def test_motion_spread_repeats_edges():
    middle = [
        [0, 0, 100, 100, 500],
        [0, 0, 0, 0, 0],
        [0, 13, 100, 100, 0],
        [0, 0, 0, 0, 0],
    ]
    previous = [5, 0, 0, 1, 0]
    assert converter.motion_line(middle, previous) == [4, 3, 3, 15, 15]


def test_motion_takes_larger_difference_pair():
    assert converter.motion_quantum([100, 100, 140, 10]) == 15
    assert converter.motion_quantum([100, 100, 140, 80]) == 10


# formatter

def test_timing_reference_words():
    expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
    for (f, v, h), word in expected.items():
        assert converter.xy_word(f, v, h) == word


def test_raster_line_layout():
    stream = converter.raster_field(1, 1, 4, 48, [[0x3FF] * 96])
    line = 8 + 4 + 96
    assert len(stream) == 2 * line
    assert stream[:4] == [0x3FF, 0, 0, 0x3C4]
    assert stream[4:8] == [0x200, 0x040, 0x200, 0x040]
    assert stream[line + 3] == 0x368
    assert stream[line + 11] == 0x31C
    assert stream[line + 12:line + 14] == [960, 940]


def test_realignment_outcomes():
    expected = [0x300, 0x180, 0x310, 0x190, 0x320, 0x1A0, 0x330, 0x1B0]
    assert converter.line_outcome(expected, list(expected)) == "shown"
    assert converter.line_outcome(expected, expected[:3] + converter.blanking(8)[3:]) == "underflow"
    assert converter.line_outcome(expected, converter.blanking(8)) == "underflow"
    assert converter.line_outcome(expected, expected[1:] + [0x040]) == "wrong"


# packing

def test_tap_packing():
    taps = [-1, 1024, -2048, 2047] + [0] * 11
    words = converter.staging_words(taps)
    assert words[0] == 0x7FF800400FFF & 0xFFFFFFFF
    assert words[1] == 0x7FF8
    assert converter.unpack_taps(converter.pack_taps(taps)) == taps
    memory = converter.memory_words(taps)
    assert memory[0] == words[1] << 32 | words[0]


def test_beats():
    assert converter.pixel_beats([(1, 2)] * 6) == [sum((1 << 10 | 2) << (20 * k) for k in range(6))]
    beats = converter.motion_beats([15] * 48)
    assert len(beats) == 2
    assert beats[1] == (1 << 64) - 1


# coefficient bank and pictures

def test_bank_has_unity_gain():
    luma, chroma = patterns.coefficient_bank()
    for index, taps in enumerate(luma + chroma):
        top_line = [taps[3 * i] for i in range(4)]
        assert len(taps) == converter.TAPS
        assert sum(taps[3 * i + j] for i in range(4) for j in (1, 2)) == converter.UNITY
        assert sum(taps[12:]) == converter.UNITY
        assert all(-2048 <= tap <= 2047 for tap in taps)
        if index % converter.PHASE_SETS in patterns.MARKED_SETS:
            assert min(top_line) > 0
        else:
            assert top_line == [0] * 4


def test_bank_follows_a_static_ramp():
    # a ramp of 64 a frame line, output position at frame line 10
    luma, chroma = patterns.coefficient_bank()
    for index in range(converter.PHASE_SETS):
        fractions = [Fraction(index % 16, 16), Fraction((index + 8) % 16, 16)]
        samples = [[64 * (10 - 2 * fractions[i % 2] + 2 * (j - 1)) for j in range(3)] for i in range(4)]
        for taps in (luma[index], chroma[index]):
            assert converter.vertical_temporal_sum(taps, samples) == 640 * converter.UNITY
            assert converter.vertical_sum(taps, samples) == 640 * converter.UNITY


def test_colour_bars_values():
    picture = patterns.colour_bars(48)
    assert picture(0, 0, 0) == (720, 512)
    assert picture(0, 0, 6) == (648, 176)
    assert picture(0, 0, 7) == (648, 568)
    assert picture(3, 5, 47) == (64, 512)


def test_moving_picture_stays_in_sample_range():
    picture = patterns.moving_box(96, 24)
    values = [v for k in range(10) for r in range(24) for p in range(96) for v in picture(k, r, p)]
    assert 4 <= min(values) and max(values) <= 1019


# scenarios

def small_channel(picture, vin_start_ns):
    registers = Registers(48, 12, 10, 4915, 0, 0, 1 << 24, 200, 2, 3)
    setup = ChannelSetup(registers, 200, 3, 3, 0, picture)
    setup.vin_start_ns = vin_start_ns
    return setup


def test_colour_bars_pass_unchanged():
    picture = patterns.colour_bars(48)
    setup = small_channel(picture, 20000)
    scenario = Scenario([setup], 5000)
    result = simulate_channel(scenario, setup, patterns.coefficient_bank())
    bars = converter.wire_samples([picture(0, 0, p) for p in range(48)])
    valid = [record for record in result.outputs[:result.out_fields] if record.valid]
    assert len(valid) >= 2
    for record in valid:
        for line in record.lines:
            assert line.samples == bars
            assert max(line.motion) == 0


def test_black_until_set_valid():
    setup = small_channel(patterns.moving_box(48, 24), 20000)
    scenario = Scenario([setup], 5000)
    result = simulate_channel(scenario, setup, patterns.coefficient_bank())
    black = converter.wire_samples(converter.black_line(48))
    for record in result.outputs[:result.first_valid]:
        assert all(line.samples == black for line in record.lines)
    assert any(max(line.motion) > 0 for line in result.outputs[result.first_valid].lines)


def test_scenario_refused_near_field_end():
    setup = small_channel(patterns.colour_bars(48), 20000)
    scenario = Scenario([setup], 5000)
    result = simulate_channel(scenario, setup, patterns.coefficient_bank())
    first = result.outputs[result.first_valid]
    end = result.inputs[first.field_set[0]].end_ps
    setup.vin_start_ns += (first.start_ps - end) // 1000
    try:
        simulate_channel(scenario, setup, patterns.coefficient_bank())
    except ScenarioError:
        return
    raise AssertionError("a field end on the output field start was accepted")


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
