#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_METAL = 7
DROPPED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}


def drop_lef_blocks(text):
    # LAYER, VIA and VIARULE blocks end in "END <name>" at the start of a line
    lines = text.splitlines(keepends=True)
    kept, block, block_name = [], [], None
    dropped = []
    for line in lines:
        if block_name is None:
            match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if match:
                block_name = match.group(2)
                block = [line]
            else:
                kept.append(line)
            continue
        block.append(line)
        if re.match(rf"^END\s+{re.escape(block_name)}\s*$", line):
            body = "".join(block)
            used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if block_name in DROPPED_LAYERS or used & DROPPED_LAYERS:
                dropped.append(block_name)
            else:
                kept.extend(block)
            block_name = None
    if block_name is not None:
        sys.exit(f"platform: unterminated LEF block {block_name}")
    return "".join(kept), dropped


def drop_rcx_layers(text):
    # A section starts at a "Metal" line and goes if it names a layer above the stack
    sections, current = [], []
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            sections.append(current)
            current = [line]
        else:
            current.append(line)
    sections.append(current)

    out = []
    for section in sections:
        head = section[0] if section else ""
        if head.startswith("Metal "):
            numbers = [int(n) for n in re.findall(r"\d+", head)]
            if max(numbers) > TOP_METAL:
                continue
        out.append(section)

    # A model whose every table went keeps an empty width table
    for index, section in enumerate(out):
        head = section[0] if section else ""
        match = re.match(r"^Metal (\d+) (\w+)\s*$", head)
        if not match:
            continue
        following = out[index + 1][0] if index + 1 < len(out) and out[index + 1] else ""
        sub = re.match(r"^Metal (\d+) (\w+) \d+( UNDER \d+)?\s*$", following)
        if sub:
            kind = "OVERUNDER" if sub.group(3) else sub.group(2)
            if sub.group(1) == match.group(1) and kind == match.group(2):
                continue
        out[index] = [head, "WIDTH Table 0 entries: \n", "\n"]

    result = "".join("".join(section) for section in out)
    result, count = re.subn(r"^LayerCount \d+", f"LayerCount {TOP_METAL}", result, flags=re.M)
    if count != 1:
        sys.exit("platform: no LayerCount line in the extraction rules")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit, out = Path(args.kit), Path(args.out)
    if not (kit / "config.mk").is_file():
        sys.exit(f"platform: no kit at {kit}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=True)

    # TECHNOLOGY LEF
    tech_lef = out / "lef" / "asap7_tech_1x_201209.lef"
    text, dropped = drop_lef_blocks(tech_lef.read_text())
    for name in ("M8", "M9", "V7", "V8"):
        if name not in dropped:
            sys.exit(f"platform: layer {name} not found in the technology LEF")
    tech_lef.write_text(text)
    print(f"platform: technology LEF without {' '.join(dropped)}")

    # TRACKS
    tracks = out / "openRoad" / "make_tracks.tcl"
    lines = tracks.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"^\s*make_tracks\s+(M8|M9|Pad)\b", line)]
    if len(lines) - len(kept) != 3:
        sys.exit("platform: expected tracks for M8, M9 and Pad")
    tracks.write_text("".join(kept))
    m7 = [line.strip() for line in kept if re.match(r"^\s*make_tracks\s+M7\b", line)]
    print(f"platform: {m7[0] if m7 else 'no M7 tracks'}")

    # RC SETTINGS
    set_rc = out / "setRC.tcl"
    lines = set_rc.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.search(r"-(layer|via)\s+(M8|M9|V7|V8)\b", line)]
    if len(lines) - len(kept) != 2:
        sys.exit("platform: expected RC values for V7 and V8")
    set_rc.write_text("".join(kept))

    # EXTRACTION RULES
    rules = out / "rcx_patterns.rules"
    rules.write_text(drop_rcx_layers(rules.read_text()))

    # GRID
    for grid in (out / "openRoad" / "pdn").glob("*.tcl"):
        text = grid.read_text()
        if re.search(r"\b(M8|M9|V7|V8)\b", text):
            sys.exit(f"platform: {grid.name} uses a dropped layer")

    # ROUTING LAYERS
    config = out / "config.mk"
    text, count = re.subn(r"^(export MAX_ROUTING_LAYER\s*\?=\s*)M7", r"\1M6", config.read_text(), flags=re.M)
    if count != 1:
        sys.exit("platform: no MAX_ROUTING_LAYER default in config.mk")
    config.write_text(text)

    for path in (tech_lef, tracks, set_rc, rules):
        text = path.read_text()
        if re.search(r"\b(M8|M9|V7|V8)\b|^Metal (8|9|10) ", text, re.M):
            sys.exit(f"platform: {path.name} still names a dropped layer")
    print(f"platform: seven-layer platform in {out}")


if __name__ == "__main__":
    main()
