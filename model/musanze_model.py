#!/usr/bin/env python3
"""Bit-exact reference model of the Musanze-ENC coder and input rules, with a decoder."""

import argparse
import os
import sys

TILE_SIDE = 64
TILE_PIXELS = TILE_SIDE * TILE_SIDE
TILE_BEATS = TILE_PIXELS // 4
LANES = 4
ZERO = TILE_PIXELS

STEP_STRIDES = (8, 4, 4, 2, 2, 1, 1)
DIAGONAL_STEPS = (1, 3, 5)

CLASSES = 16
CONTEXTS = 256
UNARY_LIMIT = 47
ESCAPE_BITS = 16
STAT_A_START = 1024
STAT_N_RESET = 64
ESTIMATE_START = 32768
PAYLOAD_BYTES = 30
CHUNK_BYTES = 32

HEADER_FRAME = 0x08
HEADER_END = 0x10


class StreamError(Exception):
    pass


# Coding order

def _in_step(step, x, y):
    if step == 0:
        return x % 8 == 0 and y % 8 == 0
    if step == 1:
        return x % 8 == 4 and y % 8 == 4
    if step == 2:
        return (x % 8, y % 8) in ((4, 0), (0, 4))
    if step == 3:
        return x % 4 == 2 and y % 4 == 2
    if step == 4:
        return (x % 4, y % 4) in ((2, 0), (0, 2))
    if step == 5:
        return x % 2 == 1 and y % 2 == 1
    return (x % 2, y % 2) in ((1, 0), (0, 1))


def _reflect(center, offset, stride):
    value = center + offset
    if value == TILE_SIDE:
        return center - stride
    if value < 0:
        assert value == -stride
        return center + stride
    return value


def pixel_index(x, y):
    return y * TILE_SIDE + x


def _coarse_neighbours(x, y):
    # Causal neighbours a, b, c, d on the 8x8 grid, ZERO where the edge rules give 0
    i = x // 8
    j = y // 8

    def coarse(ci, cj):
        return pixel_index(8 * ci, 8 * cj)

    if j == 0:
        a = ZERO if i == 0 else coarse(i - 1, 0)
        return (a, ZERO, ZERO, ZERO)

    b = coarse(i, j - 1)
    if i == 0:
        a = b
        c = ZERO if j == 1 else coarse(0, j - 2)
    else:
        a = coarse(i - 1, j)
        c = coarse(i - 1, j - 1)
    d = b if i == 7 else coarse(i + 1, j - 1)
    return (a, b, c, d)


def _pixel_neighbours(x, y, step):
    if step == 0:
        return _coarse_neighbours(x, y)

    s = STEP_STRIDES[step]
    if step in DIAGONAL_STEPS:
        offsets = ((-s, -s), (s, s), (s, -s), (-s, s))
    else:
        offsets = ((0, -s), (0, s), (-s, 0), (s, 0))
    return tuple(pixel_index(_reflect(x, dx, s), _reflect(y, dy, s)) for dx, dy in offsets)


def _build_order():
    order = []
    for step in range(7):
        for y in range(TILE_SIDE):
            for x in range(TILE_SIDE):
                if _in_step(step, x, y):
                    order.append((x, y, step, pixel_index(x, y), _pixel_neighbours(x, y, step)))
    return tuple(order)


CODING_ORDER = _build_order()


# Prediction and classes

def _build_quantizer():
    table = []
    for magnitude in range(65536):
        if magnitude == 0:
            table.append(0)
        elif magnitude < 18:
            table.append(1)
        elif magnitude < 67:
            table.append(2)
        elif magnitude < 276:
            table.append(3)
        else:
            table.append(4)
    return tuple(table)


QUANTIZE = _build_quantizer()


def predict(step, n0, n1, n2, n3):
    """Prediction, class and the three gradients of one pixel."""
    if step == 0:
        a, b, c, d = n0, n1, n2, n3
        d1 = d - b
        d2 = b - c
        d3 = c - a
        if c >= max(a, b):
            pred = min(a, b)
        elif c <= min(a, b):
            pred = max(a, b)
        else:
            pred = a + b - c
        activity = QUANTIZE[abs(d1)] + QUANTIZE[abs(d2)] + QUANTIZE[abs(d3)]
        if activity <= 2:
            cls = 13
        elif activity <= 6:
            cls = 14
        else:
            cls = 15
        return pred, cls, (d1, d2, d3)

    d1 = n0 - n1
    d2 = n2 - n3
    d3 = n0 - n2
    if abs(d1) <= abs(d2):
        pred = (n0 + n1 + 1) >> 1
    else:
        pred = (n2 + n3 + 1) >> 1
    cls = QUANTIZE[abs(d1)] + QUANTIZE[abs(d2)] + QUANTIZE[abs(d3)]
    return pred, cls, (d1, d2, d3)


def residual(value, pred):
    return ((value - pred + 32768) & 0xFFFF) - 32768


def map_residual(e):
    return 2 * e if e >= 0 else -2 * e - 1


def unmap_residual(m):
    return m >> 1 if m % 2 == 0 else -((m + 1) >> 1)


def binarize(m, k):
    """Bins of one mapped residual as (position, bin) pairs."""
    q = m >> k
    bins = []
    if q < UNARY_LIMIT:
        for i in range(q):
            bins.append((min(i, 11), 0))
        bins.append((min(q, 11), 1))
        for j in range(k):
            bins.append((min(12 + j, 14), (m >> (k - 1 - j)) & 1))
        return bins

    for i in range(UNARY_LIMIT):
        bins.append((min(i, 11), 0))
    bins.append((11, 1))
    for j in range(ESCAPE_BITS):
        bins.append((15, ((m - 1) >> (ESCAPE_BITS - 1 - j)) & 1))
    return bins


# Lane state shared by encoder and decoder

class LaneModel:
    def __init__(self, lane):
        self.lane = lane
        self.start_frame()

    def start_frame(self):
        self.stat_a = [STAT_A_START] * CLASSES
        self.stat_n = [1] * CLASSES
        self.fast = [ESTIMATE_START] * CONTEXTS
        self.slow = [ESTIMATE_START] * CONTEXTS

    def golomb_k(self, cls):
        a = self.stat_a[cls]
        n = self.stat_n[cls]
        k = 0
        while k < 16 and (n << k) < a:
            k += 1
        return k

    def update_stats(self, cls, e):
        a = self.stat_a[cls] + abs(e)
        n = self.stat_n[cls]
        if n == STAT_N_RESET:
            a >>= 1
            n >>= 1
        assert a < (1 << 22)
        self.stat_a[cls] = a
        self.stat_n[cls] = n + 1

    def q8(self, ctx):
        p = (self.fast[ctx] + self.slow[ctx]) >> 1
        return max(1, p >> 8)

    def update_estimate(self, ctx, bin_value):
        fast = self.fast[ctx]
        slow = self.slow[ctx]
        if bin_value:
            self.fast[ctx] = fast + ((65535 - fast) >> 4)
            self.slow[ctx] = slow + ((65535 - slow) >> 7)
        else:
            self.fast[ctx] = fast - (fast >> 4)
            self.slow[ctx] = slow - (slow >> 7)


class LaneEncoder(LaneModel):
    def __init__(self, lane, trace=None):
        super().__init__(lane)
        self.trace = trace
        self.start_tile()

    def start_tile(self):
        self.range = 0xFFFF
        self.low = 0
        self.cache = None
        self.count = 0
        self.out = bytearray()
        self.bins = 0
        self.carries = 0
        self.pending_runs = 0
        self.longest_run = 0

    def shift_low(self):
        top = (self.low >> 8) & 0xFF
        carry = self.low >> 16
        if self.cache is None:
            assert carry == 0
            self.cache = top
        elif carry or top != 0xFF:
            self.carries += carry
            self.pending_runs += self.count > 0
            self.longest_run = max(self.longest_run, self.count)
            self.out.append((self.cache + carry) & 0xFF)
            self.out.extend(bytes([(0xFF + carry) & 0xFF]) * self.count)
            self.cache = top
            self.count = 0
        else:
            self.count += 1
        self.low = (self.low & 0xFF) << 8

    def encode_bin(self, ctx, bin_value):
        q8 = self.q8(ctx)
        range_before = self.range
        low_before = self.low
        emitted_before = len(self.out)

        split = (self.range >> 8) * q8
        if bin_value:
            self.range = split
        else:
            self.low += split
            self.range -= split
        if self.range < 256:
            self.shift_low()
            self.range <<= 8
        assert self.low < (1 << 17)

        self.update_estimate(ctx, bin_value)
        self.bins += 1

        if self.trace:
            emitted = self.out[emitted_before:].hex()
            self.trace.write(
                f"B ctx={ctx} bin={bin_value} q8={q8} "
                f"R={range_before:04x} L={low_before:05x} "
                f"R'={self.range:04x} L'={self.low:05x} bytes={emitted or '-'}\n")

    def flush(self):
        emitted_before = len(self.out)
        for _ in range(3):
            self.shift_low()
        assert len(self.out) - emitted_before >= 2
        if self.trace:
            self.trace.write(f"F bytes={self.out[emitted_before:].hex()} "
                             f"total={len(self.out)}\n")
        return bytes(self.out)


class LaneDecoder(LaneModel):
    def start_tile(self, data):
        self.data = data
        self.position = 2
        self.code = (self._byte(0) << 8) | self._byte(1)
        self.range = 0xFFFF
        self.bins = 0

    def _byte(self, position):
        return self.data[position] if position < len(self.data) else 0

    def decode_bin(self, ctx):
        split = (self.range >> 8) * self.q8(ctx)
        if self.code < split:
            bin_value = 1
            self.range = split
        else:
            bin_value = 0
            self.code -= split
            self.range -= split
        if self.range < 256:
            self.range <<= 8
            self.code = (self.code << 8) | self._byte(self.position)
            self.position += 1
        self.update_estimate(ctx, bin_value)
        self.bins += 1
        return bin_value

    def decode_residual(self, cls, k):
        base = CLASSES * cls
        q = 0
        while self.decode_bin(base + min(q, 11)) == 0:
            q += 1
            if q > UNARY_LIMIT:
                raise StreamError(f"lane {self.lane}: unary part longer than {UNARY_LIMIT}")
        if q < UNARY_LIMIT:
            m = q
            for j in range(k):
                m = (m << 1) | self.decode_bin(base + min(12 + j, 14))
            return m
        m = 0
        for _ in range(ESCAPE_BITS):
            m = (m << 1) | self.decode_bin(base + 15)
        return m + 1


# Chunks

def make_chunks(lane, payload, frame_start):
    chunks = []
    for offset in range(0, len(payload), PAYLOAD_BYTES):
        part = payload[offset:offset + PAYLOAD_BYTES]
        header = lane
        if frame_start and offset == 0:
            header |= HEADER_FRAME
        if offset + PAYLOAD_BYTES >= len(payload):
            header |= HEADER_END
        chunks.append(bytes([header, len(part)]) + part + bytes(PAYLOAD_BYTES - len(part)))
    return chunks


def parse_chunk(chunk):
    if len(chunk) != CHUNK_BYTES:
        raise StreamError(f"chunk of {len(chunk)} bytes")
    header = chunk[0]
    count = chunk[1]
    if header & 0xE0 or (header & 0x07) >= LANES:
        raise StreamError(f"bad chunk header {header:02x}")
    if not 1 <= count <= PAYLOAD_BYTES:
        raise StreamError(f"bad payload count {count}")
    if any(chunk[2 + count:]):
        raise StreamError("unused payload bytes are not 0")
    return header & 0x07, bool(header & HEADER_FRAME), bool(header & HEADER_END), chunk[2:2 + count]


# Pixel input

class InputResult:
    def __init__(self):
        self.tiles = []
        self.errors = 0
        self.dropped = 0


def unpack_tile(words):
    pixels = []
    for word in words:
        for k in range(4):
            pixels.append((word >> (16 * k)) & 0xFFFF)
    return pixels


def accept_beats(beats):
    """Apply the pixel input rules to (tuser, tlast, tdata) beats."""
    result = InputResult()
    synced = False
    words = []
    frame_start = False
    # the first complete tile after reset starts a frame in any case
    restart = True

    for tuser, tlast, data in beats:
        if not synced:
            if not tuser:
                result.dropped += 1
                continue
            synced = True

        # tuser inside a tile discards it and starts a frame tile here
        if tuser and words:
            result.errors += 1
            words = []
        if not words:
            frame_start = bool(tuser) or restart
        words.append(data)

        if len(words) == TILE_BEATS:
            if not tlast:
                result.errors += 1
            result.tiles.append((unpack_tile(words), frame_start))
            restart = False
            words = []
        elif tlast:
            result.errors += 1
            words = []

    return result


# Encoder and decoder

class TileResult:
    def __init__(self, frame_start):
        self.frame_start = frame_start
        self.payloads = []
        self.chunks = []
        self.bins = []
        self.escapes = 0
        self.largest_k = 0
        self.carries = 0
        self.pending_runs = 0
        self.longest_run = 0


class Encoder:
    def __init__(self, trace_files=None):
        self.traces = trace_files or [None] * LANES
        self.lanes = [LaneEncoder(lane, self.traces[lane]) for lane in range(LANES)]
        self.tile_index = 0

    def encode_tile(self, pixels, frame_start):
        tile = self.tile_index
        self.tile_index += 1
        result = TileResult(frame_start)
        lanes = self.lanes

        for lane in lanes:
            if frame_start:
                lane.start_frame()
                if lane.trace:
                    lane.trace.write(f"S tile={tile} frame start\n")
            lane.start_tile()
            if lane.trace:
                lane.trace.write(f"T tile={tile}\n")

        values = list(pixels) + [0]
        for n, (x, y, step, index, neighbours) in enumerate(CODING_ORDER):
            lane = lanes[n % LANES]
            n0, n1, n2, n3 = (values[i] for i in neighbours)
            pred, cls, _ = predict(step, n0, n1, n2, n3)
            e = residual(values[index], pred)
            m = map_residual(e)
            k = lane.golomb_k(cls)
            bins = binarize(m, k)
            if len(bins) == UNARY_LIMIT + 1 + ESCAPE_BITS:
                result.escapes += 1
            result.largest_k = max(result.largest_k, k)

            if lane.trace:
                lane.trace.write(
                    f"P tile={tile} n={n} x={x} y={y} step={step} "
                    f"nb={n0:04x},{n1:04x},{n2:04x},{n3:04x} pix={values[index]:04x} "
                    f"pred={pred:04x} e={e} class={cls} k={k} M={m} bins={len(bins)}\n")

            base = CLASSES * cls
            for position, bin_value in bins:
                lane.encode_bin(base + position, bin_value)
            lane.update_stats(cls, e)

        for lane in lanes:
            payload = lane.flush()
            result.payloads.append(payload)
            result.bins.append(lane.bins)
            result.chunks.append(make_chunks(lane.lane, payload, frame_start))
            result.carries += lane.carries
            result.pending_runs += lane.pending_runs
            result.longest_run = max(result.longest_run, lane.longest_run)
        return result


def encode_stream(beats, trace_files=None):
    """Input rules, then every accepted tile coded. Returns (InputResult, [TileResult])."""
    accepted = accept_beats(beats)
    encoder = Encoder(trace_files)
    tiles = [encoder.encode_tile(pixels, frame_start) for pixels, frame_start in accepted.tiles]
    return accepted, tiles


class DecodedTile:
    def __init__(self, pixels, frame_start, bins):
        self.pixels = pixels
        self.frame_start = frame_start
        self.bins = bins


def decode_tile(lanes, payloads, frame_start):
    if frame_start:
        for lane in lanes:
            lane.start_frame()
    for lane, payload in zip(lanes, payloads):
        lane.start_tile(payload)

    values = [0] * (TILE_PIXELS + 1)
    for n, (x, y, step, index, neighbours) in enumerate(CODING_ORDER):
        lane = lanes[n % LANES]
        n0, n1, n2, n3 = (values[i] for i in neighbours)
        pred, cls, _ = predict(step, n0, n1, n2, n3)
        k = lane.golomb_k(cls)
        e = unmap_residual(lane.decode_residual(cls, k))
        values[index] = (pred + e) & 0xFFFF
        lane.update_stats(cls, e)

    return DecodedTile(values[:TILE_PIXELS], frame_start, sum(lane.bins for lane in lanes))


def decode_chunks(chunks):
    """Restore tiles from chunks in stream order. Lanes may interleave freely within a tile."""
    lanes = [LaneDecoder(lane) for lane in range(LANES)]
    tiles = []
    payloads = [bytearray() for _ in range(LANES)]
    first = [None] * LANES
    ended = [False] * LANES

    for chunk in chunks:
        lane, frame_flag, end_flag, payload = parse_chunk(chunk)
        if ended[lane]:
            raise StreamError(f"tile {len(tiles)}: lane {lane} sent a chunk after its last")
        if first[lane] is None:
            first[lane] = frame_flag
        elif frame_flag:
            raise StreamError(f"tile {len(tiles)}: frame-start flag on a later chunk of lane {lane}")
        if not end_flag and len(payload) != PAYLOAD_BYTES:
            raise StreamError(f"tile {len(tiles)}: short chunk without end-of-tile flag")
        payloads[lane].extend(payload)
        ended[lane] = end_flag

        if all(ended):
            if len(set(first)) != 1:
                raise StreamError(f"tile {len(tiles)}: lanes disagree on the frame-start flag")
            if not tiles and not first[0]:
                raise StreamError("the first tile does not start a frame")
            tiles.append(decode_tile(lanes, [bytes(p) for p in payloads], first[0]))
            payloads = [bytearray() for _ in range(LANES)]
            first = [None] * LANES
            ended = [False] * LANES

    if any(payloads) or any(f is not None for f in first):
        raise StreamError("stream ends inside a tile")
    return tiles


# Hex files of the bench

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_beats(path):
    return [((word >> 65) & 1, (word >> 64) & 1, word & ((1 << 64) - 1)) for word in read_hex(path)]


def read_chunks(path):
    chunks = []
    for word in read_hex(path):
        chunks.append((word >> 256, (word & ((1 << 256) - 1)).to_bytes(CHUNK_BYTES, "little")))
    return chunks


def open_traces(directory):
    os.makedirs(directory, exist_ok=True)
    traces = []
    for lane in range(LANES):
        handle = open(os.path.join(directory, f"lane{lane}.txt"), "w")
        handle.write(f"# lane {lane}\n"
                     "# S frame start, T tile start, P pixel, B bin, F flush\n"
                     "# B: R and L before the bin, then R' and L' after it, and the bytes it emitted\n")
        traces.append(handle)
    return traces


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Code a beats.hex file with the reference model.")
    parser.add_argument("beats", help="beats.hex of a case")
    parser.add_argument("--trace", nargs="?", const=os.path.join(root, "build", "model", "trace"),
                        help="write per-lane traces into this folder (default build/model/trace)")
    args = parser.parse_args()

    traces = open_traces(args.trace) if args.trace else None
    accepted, tiles = encode_stream(read_beats(args.beats), traces)
    if traces:
        for handle in traces:
            handle.close()

    for index, tile in enumerate(tiles):
        print(f"tile {index}: frame_start={int(tile.frame_start)} "
              f"bins={sum(tile.bins)} bytes={sum(len(p) for p in tile.payloads)} "
              f"chunks={[len(c) for c in tile.chunks]}")
    print(f"tiles {len(tiles)}, errors {accepted.errors}, dropped beats {accepted.dropped}")

    decoded = decode_chunks([c for tile in tiles for lane in tile.chunks for c in lane])
    restored = [t.pixels for t in decoded] == [p for p, _ in accepted.tiles]
    print("round trip", "passes" if restored else "FAILS")
    return 0 if restored else 1


if __name__ == "__main__":
    sys.exit(main())
