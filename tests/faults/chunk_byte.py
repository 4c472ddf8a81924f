#!/usr/bin/env python3
"""Changes one payload byte (byte 16) of the middle chunk in a case's
chunks.hex, in place, so that the bench must find a chunk that differs"""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chunk_byte.py CHUNKS.HEX")
    path = sys.argv[1]
    with open(path) as file:
        lines = file.read().splitlines()
    chunks = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
    if not chunks or any(len(lines[index]) != 68 for index in chunks):
        sys.exit(f"{path}: no chunks of 68 hex digits")
    index = chunks[len(chunks) // 2]
    value = int(lines[index], 16) ^ (0x5A << (8 * 16))
    lines[index] = f"{value:068x}"
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"chunk_byte: {path}: line {index + 1} changed in byte 16")


if __name__ == "__main__":
    main()
