import random

from ldpc import stream


def test_input_beats_round_trip():
    rng = random.Random(31)
    frame = [[rng.randrange(-8, 8) for _ in range(6)] for _ in range(768)]
    beats = stream.input_beats(frame)
    assert len(beats) == 192
    assert all(beat < 1 << 96 for beat in beats)
    assert stream.frame_of_beats(beats) == frame


def test_input_beat_layout():
    frame = [[0] * 6 for _ in range(768)]
    frame[4 * 5 + 2][3] = -8
    frame[4 * 5 + 1][0] = 7
    frame[4 * 5 + 3][5] = -1
    beat = stream.input_beats(frame)[5]
    assert beat == 0x8 << (24 * 2 + 12) | 0x7 << 24 | 0xF << (24 * 3 + 20)


def test_decision_beat_layout():
    decisions = [0] * 768
    decisions[12 * 3 + 4] = 0x2D
    decisions[12 * 63 + 9] = 0x3F
    decisions[12 * 0 + 10] = 0x3F
    beats = stream.decision_beats(decisions)
    assert len(beats) == 60
    position = 6 * (10 * 3 + 4)
    assert beats[position // 64] >> (position % 64) & 0x3F == 0x2D
    assert beats[59] >> 58 == 0x3F
    assert sum(bin(beat).count("1") for beat in beats) == 4 + 6


def test_status_beat():
    assert stream.status_beat(7, True, 3) == 0x0003_0107
    assert stream.status_beat(31, False, 0xFFFF) == 0xFFFF_001F
    assert stream.status_beat(0, False, 0, aborted=True) == 0x200


def test_output_packet():
    class Decoded:
        decisions = [1] * 768
        iterations = 4
        converged = False

    packet = stream.output_packet(Decoded, 9)
    assert len(packet) == 61
    assert [last for _, last in packet] == [0] * 60 + [1]
    assert packet[-1][0] == 0x0009_0004
