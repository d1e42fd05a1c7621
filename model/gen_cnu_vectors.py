#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ldpc import code, frames  # noqa: E402
from ldpc.cnu import process_check  # noqa: E402
from ldpc.decoder import decode  # noqa: E402
from ldpc.gf import MUL  # noqa: E402
from ldpc.words import TAG_S0, Posterior, pack_message, pack_posterior, unpack_message  # noqa: E402

OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases" / "cnu_trace.txt"

DUPLICATE_SEED = 11
FULL_SCALE_SEED = 12
NOISY_SEED = 13
DUPLICATE_EBN0_DB = 6.5
NOISY_EBN0_DB = 5.5
FULL_SCALE_WRONG_BITS = 14
FULL_SCALE_MAX_ITER = 10


def record(layer, first_iter, check, message_in, words_in, words_out, message_out, check_ok):
    fields = [f"{layer:x}", f"{int(first_iter):x}", f"{check:02x}", f"{message_in:032x}"]
    fields += [f"{word:016x}" for word in words_in]
    fields += [f"{word:016x}" for word in words_out]
    fields += [f"{message_out:032x}", f"{int(check_ok):x}"]
    return " ".join(fields)


def trace_frame(lines, frame, max_iter, iterations=None):
    events = []

    def observe(entry):
        if iterations is not None and entry.iteration not in iterations:
            return
        first_iter = entry.iteration == 1
        message_in = 0 if first_iter else entry.old_message
        result = entry.result
        lines.append(record(entry.layer, first_iter, entry.check, message_in, entry.words_in,
                            result.words, result.message, result.check_ok))
        events.append(entry)

    decoded = decode(frame, max_iter=max_iter, observer=observe)
    return decoded, events


# CRAFTED CHECKS

def crafted_words(layer, costs, deltas):
    words = []
    for column in range(code.COLUMNS):
        rotate = MUL[code.COEF_INV[layer][column]]
        base = (5 * column + 1) % 64
        values = (base,) + tuple(base ^ rotate[delta] for delta in deltas)
        words.append(pack_posterior(Posterior(values, costs, (0, 0), (0, 0, 0, 0))))
    return words


def crafted_pair(lines, layer, check, words):
    first = process_check(layer, check, words)
    lines.append(record(layer, True, check, 0, words, first.words, first.message, first.check_ok))
    second = process_check(layer, check, first.words, first.message)
    lines.append(record(layer, False, check, first.message, first.words, second.words, second.message,
                        second.check_ok))
    return first, second


# REPEATED GF VALUES
# The unit makes no such message from well-formed words, but both lane kinds define which slot
# wins, so these records hold the lanes to it. Slot costs grow with k, so a wrong pick shows.

STORED_TARGETS = (9, 22, 35, 48)
STORED_COSTS = (0, 50, 100, 150)
REPEAT_COSTS = (0, 5, 20, 30)
OWN_COSTS = (0, 10, 40, 50)
OWN_DELTAS = (0, 13, 26, 39)
REPEAT_DELTAS = (0, 0, 17, 33)


# Seven rounds of four disjoint pairs meet every pair of the eight slots once.
def slot_rounds():
    slots = list(range(8))
    rounds = []
    for _ in range(7):
        rounds.append([tuple(sorted((slots[n], slots[7 - n]))) for n in range(4)])
        slots = [slots[0], slots[-1]] + slots[1:-1]
    return rounds


def word(layer, column, base, deltas, costs, sent):
    rotate = MUL[code.COEF_INV[layer][column]]
    values = tuple(base ^ rotate[delta] for delta in deltas)
    best = [0, 0]
    best[layer] = sent
    return pack_posterior(Posterior(values, costs, tuple(best), (0, 0, 0, 0)))


def stored_repeat_records(lines):
    deltas = tuple(target ^ STORED_TARGETS[0] for target in STORED_TARGETS)
    count = 0
    for pairs in slot_rounds():
        for turn in range(4):
            layer = count % 2
            check = (7 * count + 3) % 64
            gf = [0] * 8
            for position, pair in enumerate(pairs):
                for slot in pair:
                    gf[slot] = STORED_TARGETS[(position + turn) % 4]
            message = pack_message([(gf[k], 4 + 5 * k, TAG_S0) for k in range(8)])

            # b_l makes slot value T_i rebuild candidate i in every lane
            words = []
            for column in range(code.COLUMNS):
                base = (11 * column + 5 * count + 2) % 64
                sent = MUL[code.COEF[layer][column]][base] ^ STORED_TARGETS[0]
                words.append(word(layer, column, base, deltas, STORED_COSTS, sent))
            result = process_check(layer, check, words, message)
            lines.append(record(layer, False, check, message, words, result.words, result.message,
                                result.check_ok))
            count += 1
    return count


# The new message repeats S0 in a later slot, and S0 equals delta i of the lane under test.
def new_repeat_records(lines):
    count = 0
    for column in range(code.COLUMNS):
        for candidate in range(4):
            layer = count % 2
            check = (5 * count + 1) % 64
            balance = (column + 1) % code.COLUMNS

            # Every lane but this one has g1 = g0, which puts delta 0 into the grid once.
            bases = [(7 * other + 3 * count + 1) % 64 for other in range(code.COLUMNS)]
            target = OWN_DELTAS[candidate]
            rest = 0
            for other in range(code.COLUMNS):
                if other != balance:
                    rest ^= MUL[code.COEF[layer][other]][bases[other]]
            bases[balance] = MUL[code.COEF_INV[layer][balance]][rest ^ target]

            words = []
            for other in range(code.COLUMNS):
                if other == column:
                    words.append(word(layer, other, bases[other], OWN_DELTAS, OWN_COSTS, 0))
                else:
                    words.append(word(layer, other, bases[other], REPEAT_DELTAS, REPEAT_COSTS, 0))
            result = process_check(layer, check, words)
            slots = unpack_message(result.message)
            repeats = [k for k in range(1, 8) if slots[k][0] == target and slots[k][2] not in (column, 15)]
            assert slots[0][0] == target and repeats, f"no repeated S0 for column {column}"
            lines.append(record(layer, True, check, 0, words, result.words, result.message, result.check_ok))
            count += 1
    return count


def render():
    lines = [
        f"# Generated by model/gen_cnu_vectors.py from seeds {DUPLICATE_SEED}, {FULL_SCALE_SEED} and {NOISY_SEED}",
        "# layer first_iter check msg_in sym_in_0..11 sym_out_0..11 msg_out check_ok",
    ]

    # forced duplicate at layer 0, check 0
    rng = random.Random(DUPLICATE_SEED)
    codeword, frame = frames.noisy_frame(rng, DUPLICATE_EBN0_DB)
    frames.force_duplicate(codeword, frame, 1, 2)
    lines.append(f"# frame with a forced duplicate at layer 0 check 0, {DUPLICATE_EBN0_DB} dB")
    decoded, events = trace_frame(lines, frame, 2)
    first_check = events[0].result
    assert first_check.removed, "no duplicate removed at layer 0 check 0"

    # full-scale inputs, first and last iteration of a frame that saturates costs
    rng = random.Random(FULL_SCALE_SEED)
    saturated = False
    while not saturated:
        codeword, frame = frames.full_scale_frame(rng, FULL_SCALE_WRONG_BITS)
        decoded, saturated = frames.saturates(frame, FULL_SCALE_MAX_ITER)
    last = decoded.iterations
    lines.append(f"# full-scale frame with {FULL_SCALE_WRONG_BITS} wrong-sign bits, iterations 1 and {last}")
    decoded, events = trace_frame(lines, frame, last, {1, last})
    clipped = [entry for entry in events
               if any(cost == 63 and tag != 15 for _, cost, tag in entry.result.slots)]
    assert clipped, "no saturated message cost in the traced iterations"

    # noisy frame, first iteration only
    rng = random.Random(NOISY_SEED)
    codeword, frame = frames.noisy_frame(rng, NOISY_EBN0_DB)
    lines.append(f"# noisy frame at {NOISY_EBN0_DB} dB, first iteration")
    trace_frame(lines, frame, 1)

    # Every edge carries the same three deltas, so five grid rows are removed and slots 4..7
    # stay empty. The second pass then takes the default cost 63 from an empty slot 7.
    lines.append("# crafted check with empty slots, then the same check again")
    first, _ = crafted_pair(lines, 0, 5, crafted_words(0, (0, 1, 2, 3), (1, 2, 4)))
    assert first.slots[7][2] == 15 and first.slots[4][2] == 15

    lines.append("# crafted check with saturated posterior costs, then the same check again")
    crafted_pair(lines, 1, 40, crafted_words(1, (0, 255, 255, 255), (3, 9, 17)))

    lines.append("# stored messages whose slot pairs repeat a gf value that matches a candidate")
    stored_repeat_records(lines)
    lines.append("# new messages that repeat S0 in a later slot, matching each candidate of each lane")
    new_repeat_records(lines)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    arguments = parser.parse_args()
    text = render()
    if arguments.check:
        if not OUTPUT.exists() or OUTPUT.read_text() != text:
            sys.exit(f"{OUTPUT} differs from the generator: run {Path(__file__).name}")
        print(f"{OUTPUT.name} is up to date")
        return
    OUTPUT.write_text(text)
    print(f"wrote {OUTPUT} ({text.count(chr(10))} lines)")


if __name__ == "__main__":
    main()
