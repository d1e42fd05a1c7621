#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ldpc import cnu, code, frames  # noqa: E402
from ldpc.decoder import decode  # noqa: E402
from ldpc.words import COST_LIMIT, unpack_message, unpack_posterior  # noqa: E402
from ldpc.stream import input_beats, output_packet  # noqa: E402

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
INPUT_SENTINEL = "f" * 25
OUTPUT_SENTINEL = "f" * 17

CASES = [
    {"name": "workload", "seed": 101, "frames": 16, "max_iter": 10, "ebn0_db": 5.25,
     "exercises": "sustained traffic, frames that need several iterations, throughput"},
    {"name": "fullscale", "seed": 102, "frames": 2, "max_iter": 10, "wrong_bits": 14,
     "exercises": "LLRs at +7 and -8 with wrong-sign bits, cost saturation"},
    {"name": "duplicate", "seed": 103, "frames": 2, "max_iter": 10, "ebn0_db": 6.5,
     "exercises": "equal grid deltas at layer 0 check 0 in iteration 1, removal of the costlier one"},
    {"name": "noisy", "seed": 104, "frames": 2, "max_iter": 3, "ebn0_db": 4.0,
     "exercises": "frames that stop at max_iter without converging"},
    {"name": "malformed", "seed": 105, "frames": 3, "max_iter": 10, "ebn0_db": 6.0,
     "exercises": "dropped short, long and one-beat frames between good frames"},
    {"name": "partial", "seed": 110, "frames": 12, "max_iter": 2, "ebn0_db": 3.5,
     "exercises": "decisions after two iterations, which show every cost of the first layers"},
    {"name": "saturate", "seed": 111, "frames": 2, "max_iter": 10, "wrong_bits": 60,
     "exercises": "VN costs above 255 after the subtraction, held at 255 by the normalization"},
    {"name": "extrinsic", "seed": 112, "frames": 12, "max_iter": 3, "ebn0_db": 2.5,
     "exercises": "new posteriors made of four extrinsic entries in every lane, decided after three iterations"},
]


# INPUT BEATS

def frame_beats(frame):
    beats = [(data, 0) for data in input_beats(frame)]
    beats[-1] = (beats[-1][0], 1)
    return beats


def broken_beats(frame, length):
    data = input_beats(frame)
    data = (data * (length // len(data) + 1))[:length]
    return [(value, int(index == length - 1)) for index, value in enumerate(data)]


# CASES

def decoded_packets(case, frame_list):
    packets = []
    results = []
    for number, frame in enumerate(frame_list):
        decoded = decode(frame, max_iter=case["max_iter"])
        results.append(decoded)
        packets += output_packet(decoded, number)
    return packets, results


def build_workload(case, rng):
    # A frame that misses the sent codeword is redrawn, so every frame of the workload converges.
    chosen = []
    results = []
    redrawn = 0
    while len(chosen) < case["frames"]:
        codeword, frame = frames.noisy_frame(rng, case["ebn0_db"])
        decoded = decode(frame, max_iter=case["max_iter"])
        if decoded.converged and decoded.decisions == codeword:
            chosen.append(frame)
            results.append(decoded)
        else:
            redrawn += 1
    packets = []
    for number, decoded in enumerate(results):
        packets += output_packet(decoded, number)
    beats = [beat for frame in chosen for beat in frame_beats(frame)]
    return beats, packets, results, f"{redrawn} frames redrawn"


def build_fullscale(case, rng):
    # Only frames that saturate posterior and message costs on their way to the codeword are kept.
    chosen = []
    results = []
    redrawn = 0
    while len(chosen) < case["frames"]:
        codeword, frame = frames.full_scale_frame(rng, case["wrong_bits"])
        decoded, saturated = frames.saturates(frame, case["max_iter"])
        if saturated and decoded.converged and decoded.decisions == codeword:
            chosen.append(frame)
            results.append(decoded)
        else:
            redrawn += 1
    packets = []
    for number, decoded in enumerate(results):
        packets += output_packet(decoded, number)
    beats = [beat for frame in chosen for beat in frame_beats(frame)]
    return beats, packets, results, f"{redrawn} frames redrawn"


def vn_overflows(frame, max_iter):
    # Counts VN updates whose normalized cost passes 255, and decodes once more with that cost
    # wrapped to 8 bits. Only frames whose decisions the wrap would change are worth keeping.
    overflows = 0

    def observe(entry):
        nonlocal overflows
        if entry.old_message is None:
            return
        slots = unpack_message(entry.old_message)
        for column, word in enumerate(entry.words_in):
            raw = cnu.vn_update(entry.layer, column, word, slots).raw
            if max(raw) - min(raw) > COST_LIMIT:
                overflows += 1

    exact_update = cnu.vn_update

    def wrapped_update(layer, column, word, old_slots):
        lane = exact_update(layer, column, word, old_slots)
        least = min(lane.raw)
        order = sorted(range(len(lane.raw)), key=lambda index: (lane.raw[index], index))
        return lane._replace(costs=tuple((lane.raw[index] - least) & 0xFF for index in order))

    decoded = decode(frame, max_iter=max_iter, observer=observe)
    cnu.vn_update = wrapped_update
    try:
        wrapped = decode(frame, max_iter=max_iter)
    finally:
        cnu.vn_update = exact_update
    return decoded, overflows, wrapped.decisions != decoded.decisions


def build_saturate(case, rng):
    chosen = []
    results = []
    redrawn = 0
    overflows = 0
    while len(chosen) < case["frames"]:
        _, frame = frames.full_scale_frame(rng, case["wrong_bits"])
        decoded, count, telling = vn_overflows(frame, case["max_iter"])
        if count and telling:
            chosen.append(frame)
            results.append(decoded)
            overflows += count
        else:
            redrawn += 1
    packets = []
    for number, decoded in enumerate(results):
        packets += output_packet(decoded, number)
    beats = [beat for frame in chosen for beat in frame_beats(frame)]
    return beats, packets, results, f"{overflows} VN updates above 255, {redrawn} frames redrawn"


def build_duplicate(case, rng):
    beats = []
    packets = []
    results = []
    settings = [(1, 2, False), (2, 2, True)]
    for number, (first_weight, second_weight, wrong_sign) in enumerate(settings):
        codeword, frame = frames.noisy_frame(rng, case["ebn0_db"])
        first, second = frames.force_duplicate(codeword, frame, first_weight, second_weight, wrong_sign)
        removed = []

        def observe(entry):
            if entry.iteration == 1 and entry.layer == 0 and entry.check == 0:
                removed.extend(entry.result.removed)

        decoded = decode(frame, max_iter=case["max_iter"], observer=observe)
        assert any(edge == second for _, (_, _, edge) in removed), "the forced duplicate was not removed"
        assert decoded.converged and decoded.decisions == codeword, "a duplicate frame failed"
        beats += frame_beats(frame)
        packets += output_packet(decoded, number)
        results.append(decoded)
    return beats, packets, results, ""


def build_noisy(case, rng):
    pairs = [frames.noisy_frame(rng, case["ebn0_db"]) for _ in range(case["frames"])]
    packets, results = decoded_packets(case, [frame for _, frame in pairs])
    for decoded in results:
        assert decoded.iterations == case["max_iter"] and not decoded.converged, "a noisy frame converged"
    beats = [beat for _, frame in pairs for beat in frame_beats(frame)]
    return beats, packets, results, ""


def build_partial(case, rng):
    # Frames still far from a codeword after two iterations, so their decisions depend on every
    # cost that the first two layers computed.
    pairs = [frames.noisy_frame(rng, case["ebn0_db"]) for _ in range(case["frames"])]
    packets, results = decoded_packets(case, [frame for _, frame in pairs])
    unsettled = sum(not decoded.converged for decoded in results)
    assert unsettled >= case["frames"] // 2, "too few partial frames are still unsettled"
    beats = [beat for _, frame in pairs for beat in frame_beats(frame)]
    return beats, packets, results, f"{unsettled} frames not converged"


def build_extrinsic(case, rng):
    # Far below the working point a write-back often keeps four extrinsic entries and none of its VN
    # candidates, so the fourth entry of the lane's extrinsic buffer reaches the symbol bank. The frames
    # stop at max_iter, and their decisions still depend on those candidate values.
    pairs = [frames.noisy_frame(rng, case["ebn0_db"]) for _ in range(case["frames"])]
    counts = [0] * code.COLUMNS

    def observe(entry):
        for column, word in enumerate(entry.result.words):
            if all(unpack_posterior(word).flags):
                counts[column] += 1

    results = [decode(frame, max_iter=case["max_iter"], observer=observe) for _, frame in pairs]
    packets = []
    for number, decoded in enumerate(results):
        packets += output_packet(decoded, number)
    assert min(counts) > 0, "a lane never keeps four extrinsic entries"
    unsettled = sum(not decoded.converged for decoded in results)
    assert unsettled >= case["frames"] // 2, "too few extrinsic frames are still unsettled"
    beats = [beat for _, frame in pairs for beat in frame_beats(frame)]
    return beats, packets, results, (f"{sum(counts)} posteriors of four extrinsic entries, "
                                     f"{min(counts)} to {max(counts)} per lane, {unsettled} frames not converged")


def build_malformed(case, rng):
    good = [frames.noisy_frame(rng, case["ebn0_db"])[1] for _ in range(3)]
    junk = [frames.noisy_frame(rng, case["ebn0_db"])[1] for _ in range(3)]
    beats = frame_beats(good[0])
    beats += broken_beats(junk[0], 100)
    beats += frame_beats(good[1])
    beats += broken_beats(junk[1], 250)
    beats += broken_beats(junk[2], 4)
    beats = beats[:-4] + [(data, 1) for data, _ in beats[-4:]]
    beats += frame_beats(good[2])
    packets, results = decoded_packets(case, good)
    for decoded in results:
        assert decoded.converged, "a good frame of the malformed case failed"
    return beats, packets, results, ""


BUILDERS = {
    "workload": build_workload,
    "fullscale": build_fullscale,
    "duplicate": build_duplicate,
    "noisy": build_noisy,
    "malformed": build_malformed,
    "partial": build_partial,
    "saturate": build_saturate,
    "extrinsic": build_extrinsic,
}


# FILES

def settings_text(case):
    if case["name"] == "malformed":
        words = [f"case {case['name']}", f"{case['frames']} good frames among 6 malformed ones"]
    else:
        words = [f"case {case['name']}", f"{case['frames']} frames"]
    if "ebn0_db" in case:
        words.append(f"Eb/N0 {case['ebn0_db']} dB")
    if "wrong_bits" in case:
        words.append(f"{case['wrong_bits']} wrong-sign bits per frame")
    if case["name"] == "workload":
        words.append("frames that miss the sent codeword redrawn")
    if case["name"] == "fullscale":
        words.append("frames without cost saturation redrawn")
    if case["name"] == "saturate":
        words.append("frames without a telling VN cost above 255 redrawn")
    words += [f"max_iter {case['max_iter']}", "early stop on"]
    return ", ".join(words)


def render(case):
    beats, packets, results, note = BUILDERS[case["name"]](case, random.Random(case["seed"]))
    title = f"// Generated by model/gen_cases.py from seed {case['seed']} ({settings_text(case)})"
    input_lines = [title] + [f"{last << 96 | data:025x}" for data, last in beats] + [INPUT_SENTINEL]
    output_lines = [title] + [f"{last << 64 | data:017x}" for data, last in packets] + [OUTPUT_SENTINEL]
    files = {
        f"{case['name']}_in.hex": "\n".join(input_lines) + "\n",
        f"{case['name']}_out.hex": "\n".join(output_lines) + "\n",
    }
    return files, results, note


def summary(case, results, note):
    histogram = Counter(decoded.iterations for decoded in results)
    mean = sum(decoded.iterations for decoded in results) / len(results)
    converged = sum(decoded.converged for decoded in results)
    spread = ", ".join(f"{count} x {iterations}" for iterations, count in sorted(histogram.items()))
    text = f"{case['name']}: {converged}/{len(results)} converged, mean {mean:.2f} iterations ({spread})"
    return f"{text}, {note}" if note else text


def print_table():
    print(f"{'case':<10} {'decoded':>7} {'max_iter':>8}  exercises")
    for case in CASES:
        print(f"{case['name']:<10} {case['frames']:>7} {case['max_iter']:>8}  {case['exercises']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--list", action="store_true", help="print the case table")
    arguments = parser.parse_args()
    if arguments.list:
        print_table()
        return

    stale = []
    for case in CASES:
        files, results, note = render(case)
        print(summary(case, results, note))
        for name, text in files.items():
            path = CASES_DIR / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(name)
            else:
                path.write_text(text)
    if stale:
        sys.exit(f"out of date: {', '.join(stale)}: run {Path(__file__).name}")


if __name__ == "__main__":
    main()
