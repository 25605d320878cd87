#!/usr/bin/env python3
import argparse
import collections
import re
import sys

RECORD = re.compile(r"^scan_in\[(\d+)\] (\d+) (\S+) ([01])$")
TILE_ROWS = 4


def fail(message):
    print(f"SCAN LENGTHS FAILED: {message}")
    sys.exit(1)


def chain_lengths(path):
    """Flop count of every chain in a stitching record, which lists each flop at its position."""
    positions = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = RECORD.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        positions[int(match.group(1))].append(int(match.group(2)))
    if not positions:
        fail(f"{path} records no chain")
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            fail(f"{path}: chain {chain} does not hold positions 0 to {len(found) - 1} exactly once")
    return {chain: len(found) for chain, found in positions.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_record", help="the tile's scan_chains.txt")
    parser.add_argument("--top", help="the top's scan_chains.txt; with it, the top's chains are written")
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=20)
    args = parser.parse_args()

    tile = chain_lengths(args.tile_record)
    if sorted(tile) != list(range(args.tile_chains)):
        fail(f"{args.tile_record} records chains {sorted(tile)}, not 0 to {args.tile_chains - 1}")
    lengths = dict(tile)

    # Chain 4r + c of the top runs through chain c of the four tiles of row r.
    if args.top:
        top = chain_lengths(args.top)
        lengths = {TILE_ROWS * row + chain: TILE_ROWS * tile[chain]
                   for row in range(TILE_ROWS) for chain in range(args.tile_chains)}
        overlap = sorted(set(top) & set(lengths))
        if overlap:
            fail(f"{args.top} stitches chains {overlap}, which run through the tiles")
        lengths.update(top)
        if sorted(lengths) != list(range(args.top_chains)):
            fail(f"the top's chains are {sorted(lengths)}, not 0 to {args.top_chains - 1}")

    for chain in sorted(lengths):
        print(chain, lengths[chain])


if __name__ == "__main__":
    main()
