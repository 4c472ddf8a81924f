#!/usr/bin/env python3
"""Writes random cases for the bench's random runs, one folder per seed."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import musanze_model as model  # noqa: E402

SIDE = model.TILE_SIDE
LAST_BEAT = model.TILE_BEATS - 1

KINDS = ("noise", "flat", "checker", "spikes", "quiet", "ramp", "bands", "radiograph", "extremes")


class Draws:
    """Integers from the cases' counter-based generator, so a seed gives the same case everywhere."""

    def __init__(self, seed):
        self.seed = seed
        self.stream = 0

    def integers(self, low, high, shape=()):
        self.stream += 1
        size = shape if shape else (1,)
        values = gen_cases.random_integers(self.seed * 7919 + self.stream, size, low, high)
        return values if shape else int(values[0])

    def chance(self, per_mille):
        return self.integers(0, 1000) < per_mille


def random_tile(draws, kind):
    y, x = np.mgrid[0:SIDE, 0:SIDE]
    shape = (SIDE, SIDE)
    if kind == "noise":
        return draws.integers(0, 65536, shape)
    if kind == "flat":
        return np.full(shape, draws.integers(0, 65536), dtype=np.int64)
    if kind == "checker":
        low, high = draws.integers(0, 65536), draws.integers(0, 65536)
        return np.where((x + y) % 2 == 0, low, high).astype(np.int64)
    if kind == "spikes":
        tile = np.full(shape, draws.integers(1000, 60000), dtype=np.int64)
        spikes = draws.integers(0, 1000, shape) < draws.integers(1, 200)
        return np.where(spikes, draws.integers(0, 65536, shape), tile)
    if kind == "quiet":
        sigma = draws.integers(1, 120) / 4.0
        noise = gen_cases.random_normal(draws.integers(1, 1 << 30), shape) * sigma
        return np.clip(np.rint(draws.integers(2000, 63000) + noise), 0, 65535).astype(np.int64)
    if kind == "ramp":
        start = draws.integers(0, 65536)
        return (start + draws.integers(-2000, 2000) * x + draws.integers(-2000, 2000) * y) % 65536
    if kind == "bands":
        levels = draws.integers(0, 65536, (SIDE,))
        repeat = draws.integers(0, 1000, (SIDE,)) < 700
        for row in range(1, SIDE):
            if repeat[row]:
                levels[row] = levels[row - 1]
        tile = np.repeat(levels[:, None], SIDE, axis=1)
        return tile.T.copy() if draws.chance(500) else tile
    if kind == "radiograph":
        top = draws.integers(0, gen_cases.PHANTOM_SIZE - SIDE)
        left = draws.integers(0, gen_cases.PHANTOM_SIZE - SIDE)
        return gen_cases.radiograph(draws.integers(1, 1 << 20), gen_cases.PHANTOM_SIZE, top, left, SIDE, SIDE)
    if kind == "extremes":
        choices = np.array([0, 1, 65534, 65535], dtype=np.int64)
        return choices[draws.integers(0, 4, shape)]
    raise ValueError(kind)


def forced_frame_starts(seed, tiles, frames):
    """Tiles that must start a frame, drawn apart from the stream's own draws."""
    draws = Draws(seed)
    draws.stream = 1 << 20
    others = list(range(1, tiles))
    chosen = {0}
    while others and len(chosen) < frames:
        chosen.add(others.pop(draws.integers(0, len(others))))
    return chosen


def random_case(seed, tiles, malformed, frames=1):
    """Beats of a random stream and the kinds of its tiles; malformed tiles only if asked."""
    draws = Draws(seed)
    forced = forced_frame_starts(seed, tiles, frames)
    beats = []
    kinds = []
    if malformed and draws.chance(300):
        beats += [(0, draws.integers(0, 2), int(word)) for word in draws.integers(0, 1 << 62, (draws.integers(1, 9),))]
    for index in range(tiles):
        kind = KINDS[draws.integers(0, len(KINDS))]
        tile = random_tile(draws, kind)
        frame_start = index == 0 or draws.chance(250) or index in forced
        fault = draws.integers(0, 4) if malformed and index > 0 and draws.chance(250) else None
        if fault == 0:
            kinds.append(kind + "/short")
            beats += gen_cases.tile_beats(tile, frame_start, last_beat=draws.integers(0, LAST_BEAT))
        elif fault == 1:
            kinds.append(kind + "/no-tlast")
            beats += gen_cases.tile_beats(tile, frame_start, tlast=False)
        elif fault == 2:
            kinds.append(kind + "/cut")
            beats += gen_cases.tile_beats(tile, frame_start, last_beat=draws.integers(0, LAST_BEAT), tlast=False)
        elif fault == 3:
            kinds.append(kind + "/tuser")
            tile_part = gen_cases.tile_beats(tile, frame_start)
            position = draws.integers(1, LAST_BEAT + 1)
            tuser, tlast, data = tile_part[position]
            tile_part[position] = (1, tlast, data)
            beats += tile_part
        else:
            kinds.append(kind)
            beats += gen_cases.tile_beats(tile, frame_start)
    return beats, kinds


def write_restarts(folder, beats, tiles):
    """Expected output of a core reset after which coding restarts at each tuser beat.

    A restart at the first beat of a coded tile gives the whole stream's own
    chunks from that tile on, since the tile starts a frame and a frame's
    output does not depend on earlier frames; the model is held to that here.
    Where the tuser beat's tile is discarded, the next complete tile starts a
    frame that the stream itself continues, so its chunks get a folder of
    their own.
    """
    starts = model_tile_starts(beats)
    whole = [(tile.frame_start, tile.chunks, tile.bins) for tile in tiles]
    written = 0
    for beat, (tuser, _, _) in enumerate(beats):
        if not tuser:
            continue
        accepted, restarted = model.encode_stream(beats[beat:])
        if beat in starts:
            position = starts.index(beat)
            tail = [(tile.frame_start, tile.chunks, tile.bins) for tile in restarted]
            if tail != whole[position:]:
                raise AssertionError(f"a restart at beat {beat} does not give the stream's tiles from {position}")
            continue
        restart = os.path.join(folder, f"restart_{beat}")
        os.makedirs(restart, exist_ok=True)
        chunk_lines = []
        for index, tile in enumerate(restarted):
            for lane_chunks in tile.chunks:
                for chunk in lane_chunks:
                    chunk_lines.append(f"{(index << 256) | int.from_bytes(chunk, 'little'):068x}")
        gen_cases.write_lines(os.path.join(restart, "chunks.hex"), chunk_lines)
        gen_cases.write_lines(os.path.join(restart, "tiles.hex"),
                              [f"{(index << 48) | (int(tile.frame_start) << 40) | sum(tile.bins):016x}"
                               for index, tile in enumerate(restarted)])
        gen_cases.write_lines(os.path.join(restart, "counts.hex"),
                              [f"{len(beats) - beat:08x}", f"{len(restarted):08x}", f"{len(chunk_lines):08x}"])
        written += 1
    return written


def model_tile_starts(beats):
    """First beat of each coded tile, by the input rules."""
    starts = []
    synced = False
    count = 0
    first = 0
    for index, (tuser, tlast, _) in enumerate(beats):
        if not synced and not tuser:
            continue
        synced = True
        if tuser:
            count = 0
        if count == 0:
            first = index
        count += 1
        if count == model.TILE_BEATS:
            starts.append(first)
            count = 0
        elif tlast:
            count = 0
    return starts


def main():
    parser = argparse.ArgumentParser(description="Write random cases for the bench.")
    parser.add_argument("--out", required=True, help="folder that gets one case folder a seed")
    parser.add_argument("--tiles", type=int, default=6, help="tiles a case (default 6)")
    parser.add_argument("--malformed", action="store_true", help="also break tiles as the input rules allow")
    parser.add_argument("--frames", type=int, default=1,
                        help="frames at least, starting on tile 0 and on tiles drawn by seed (default 1)")
    parser.add_argument("--restarts", action="store_true",
                        help="also write the output expected after a core reset for each tuser beat")
    parser.add_argument("seeds", type=int, nargs="+", help="seeds")
    args = parser.parse_args()

    for seed in args.seeds:
        beats, kinds = random_case(seed, args.tiles, args.malformed, args.frames)
        name = f"seed_{seed}"
        judged = model.accept_beats(beats)
        expected = {"expected_errors": judged.errors, "expected_dropped": judged.dropped}
        gen_cases.CASES[name] = lambda beats=beats, expected=expected: (beats, expected)
        accepted, tiles = gen_cases.write_case(name, os.path.join(args.out, name))
        bins = sum(sum(tile.bins) for tile in tiles)
        pixels = max(1, model.TILE_PIXELS * len(tiles))
        restarts = ""
        if args.restarts:
            written = write_restarts(os.path.join(args.out, name), beats, tiles)
            restarts = f", restart vectors for {written} discarded tiles"
        print(f"{name}: {' '.join(kinds)}; {len(tiles)} coded, {accepted.errors} malformed, "
              f"{bins / pixels:.2f} bins a pixel{restarts}")


if __name__ == "__main__":
    main()
