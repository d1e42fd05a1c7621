import random

import pytest

from ldpc import channel, frames
from ldpc.decoder import decode, effective_max_iter


@pytest.fixture(scope="module")
def codeword():
    return frames.random_codeword(random.Random(21))


def test_noiseless_frame_stops_after_one_iteration(codeword):
    decoded = decode(channel.noiseless(codeword))
    assert decoded.iterations == 1
    assert decoded.converged
    assert decoded.decisions == codeword


def test_early_stop_off_runs_every_iteration(codeword):
    decoded = decode(channel.noiseless(codeword), max_iter=3, early_stop=False)
    assert decoded.iterations == 3
    assert decoded.converged
    assert decoded.decisions == codeword


def test_frame_without_a_codeword_stops_at_max_iter():
    rng = random.Random(22)
    frame = [[rng.randrange(-8, 8) for _ in range(6)] for _ in range(768)]
    decoded = decode(frame, max_iter=4)
    assert decoded.iterations == 4
    assert not decoded.converged


def test_max_iter_zero_runs_one_iteration():
    assert effective_max_iter(0) == 1
    assert effective_max_iter(31) == 31
    rng = random.Random(23)
    frame = [[rng.randrange(-8, 8) for _ in range(6)] for _ in range(768)]
    decoded = decode(frame, max_iter=0)
    assert decoded.iterations == 1
    assert not decoded.converged


def test_wrong_bits_are_corrected(codeword):
    frame = channel.noiseless(codeword)
    rng = random.Random(24)
    for symbol in rng.sample(range(768), 20):
        bit = rng.randrange(6)
        frame[symbol][bit] = -frame[symbol][bit] // 2
    decoded = decode(frame)
    assert decoded.converged
    assert decoded.decisions == codeword
    assert decoded.iterations > 1


def test_schedule_order(codeword):
    seen = []
    decode(channel.noiseless(codeword), max_iter=2, early_stop=False,
           observer=lambda entry: seen.append((entry.iteration, entry.layer, entry.check, entry.old_message)))
    expected = [(iteration, layer, check) for iteration in (1, 2) for layer in (0, 1) for check in range(64)]
    assert [entry[:3] for entry in seen] == expected
    assert all(entry[3] is None for entry in seen[:128])
    assert all(entry[3] is not None for entry in seen[128:])
