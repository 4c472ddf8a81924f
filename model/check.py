#!/usr/bin/env python3
"""Checks the committed cases against a fresh generation and decodes every case."""

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import musanze_model as model  # noqa: E402

CASE_FILES = ("beats.hex", "chunks.hex", "tiles.hex", "counts.hex", "summary.txt")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")
        return condition


def first_difference(path_a, path_b):
    with open(path_a) as file_a, open(path_b) as file_b:
        lines_a = file_a.readlines()
        lines_b = file_b.readlines()
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), start=1):
        if line_a != line_b:
            return f"line {number}"
    return f"length {len(lines_a)} against {len(lines_b)} lines"


def check_order(checker):
    """Properties of the coding order that the specification states outright."""
    order = model.CODING_ORDER
    counts = [sum(1 for entry in order if entry[2] == step) for step in range(7)]
    checker.expect(counts == [64, 64, 128, 256, 512, 1024, 2048], f"pixels per step {counts}")

    rows = {}
    for x, y, step, index, neighbours in order:
        rows[(step, y)] = rows.get((step, y), 0) + 1
    checker.expect(all(count % 4 == 0 for count in rows.values()), "a step row not a multiple of 4")

    position = {entry[3]: n for n, entry in enumerate(order)}
    checker.expect(len(position) == model.TILE_PIXELS, "coding order misses pixels")
    for n, (x, y, step, index, neighbours) in enumerate(order):
        for neighbour in neighbours:
            if neighbour != model.ZERO and position[neighbour] >= n:
                checker.expect(False, f"pixel ({x}, {y}) of step {step} uses a later neighbour")
                return

    corner = [entry for entry in order if entry[0] == 60 and entry[1] == 60 and entry[2] == 1]
    expected = (model.pixel_index(56, 56),) * 4
    checker.expect(len(corner) == 1 and corner[0][4] == expected, "pixel (60, 60) of step 1")


def check_files(checker, name, committed, fresh):
    for file_name in CASE_FILES:
        path = os.path.join(committed, file_name)
        if not checker.expect(os.path.isfile(path), f"{name}: {file_name} missing"):
            continue
        with open(path) as handle:
            checker.expect(handle.readline() == gen_cases.HEADER, f"{name}/{file_name}: header line")
        fresh_path = os.path.join(fresh, file_name)
        if not filecmp.cmp(path, fresh_path, shallow=False):
            checker.expect(False, f"{name}/{file_name} differs from a fresh generation at "
                                  f"{first_difference(path, fresh_path)}")
    extra = sorted(set(os.listdir(committed)) - set(CASE_FILES))
    checker.expect(not extra, f"{name}: unexpected files {extra}")


def interleave(chunks):
    """Chunks of each tile with the lanes taken in turn, as a packer might send them."""
    by_tile = {}
    for tile_index, chunk in chunks:
        by_tile.setdefault(tile_index, [[] for _ in range(model.LANES)])[chunk[0] & 0x07].append(chunk)
    ordered = []
    for tile_index in sorted(by_tile):
        lanes = by_tile[tile_index]
        while any(lanes):
            for lane in reversed(lanes):
                if lane:
                    ordered.append(lane.pop(0))
    return ordered


def check_round_trip(checker, name, folder):
    if not all(os.path.isfile(os.path.join(folder, file_name)) for file_name in CASE_FILES):
        checker.expect(False, f"{name}: no round trip without every file")
        return
    beats = model.read_beats(os.path.join(folder, "beats.hex"))
    chunks = model.read_chunks(os.path.join(folder, "chunks.hex"))
    tiles = model.read_hex(os.path.join(folder, "tiles.hex"))
    counts = model.read_hex(os.path.join(folder, "counts.hex"))
    accepted = model.accept_beats(beats)

    checker.expect(counts == [len(beats), len(tiles), len(chunks)], f"{name}: counts.hex")
    tile_order = [tile_index for tile_index, _ in chunks]
    checker.expect(tile_order == sorted(tile_order), f"{name}: chunks not in tile order")

    try:
        decoded = model.decode_chunks(interleave(chunks))
    except Exception as error:  # a corrupt stream may break the decoder anywhere
        checker.expect(False, f"{name}: decoder stopped: {error!r}")
        return

    checker.expect(len(decoded) == len(accepted.tiles) == len(tiles),
                   f"{name}: {len(decoded)} tiles decoded, {len(accepted.tiles)} accepted, "
                   f"{len(tiles)} in tiles.hex")
    for index, (restored, (pixels, frame_start), word) in enumerate(zip(decoded, accepted.tiles, tiles)):
        checker.expect(restored.pixels == pixels, f"{name}: tile {index} not restored")
        checker.expect(restored.frame_start == frame_start, f"{name}: tile {index} frame-start flag")
        checker.expect(word >> 48 == index, f"{name}: tile {index} index in tiles.hex")
        checker.expect((word >> 40) & 1 == int(frame_start), f"{name}: tile {index} frame in tiles.hex")
        checker.expect(word & 0xFFFFFFFF == restored.bins, f"{name}: tile {index} bins in tiles.hex")
    counts_by_tile = {}
    for tile_index in tile_order:
        counts_by_tile[tile_index] = counts_by_tile.get(tile_index, 0) + 1
    checker.expect(sorted(counts_by_tile) == list(range(len(tiles))), f"{name}: tile indices of chunks")


def main():
    parser = argparse.ArgumentParser(description="Check the committed cases.")
    parser.add_argument("--cases", default=os.path.join(gen_cases.ROOT, "tests", "cases"),
                        help="folder of the committed cases (default tests/cases)")
    args = parser.parse_args()

    checker = Checker()
    check_order(checker)

    present = sorted(entry for entry in os.listdir(args.cases)
                     if os.path.isdir(os.path.join(args.cases, entry))) if os.path.isdir(args.cases) else []
    checker.expect(present == sorted(gen_cases.CASES),
                   f"case folders {present} against {sorted(gen_cases.CASES)}")

    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_cases.CASES:
            committed = os.path.join(args.cases, name)
            if not checker.expect(os.path.isdir(committed), f"{name}: case folder missing"):
                continue
            fresh = os.path.join(scratch, name)
            gen_cases.write_case(name, fresh)
            failures = checker.failures
            check_files(checker, name, committed, fresh)
            check_round_trip(checker, name, committed)
            print(f"{name}: {'passes' if checker.failures == failures else 'FAILS'}")

    if checker.failures:
        print(f"check FAILS with {checker.failures} failures")
        return 1
    print("check passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
