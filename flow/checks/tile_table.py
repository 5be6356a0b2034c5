#!/usr/bin/env python3
import re
import sys

TILES = [f"u_tile_{k}" for k in range(8)]


def read(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL tile_table: {error}")


def insertion(lines, corner):
    found = {}
    for line in lines:
        match = re.match(rf"^(u_tile_\d): (\d+) registers, insertion ([\d.]+) to ([\d.]+) ps at {corner}$", line)
        if match:
            found.setdefault(match[1], {}).update(least=float(match[3]), most=float(match[4]))
        match = re.match(r"^(u_tile_\d): (\d+) port registers, latency ([\d.]+) to ([\d.]+) ps, skew ([\d.]+) ps$", line)
        if match:
            found.setdefault(match[1], {})["port_skew"] = float(match[5])
    return found


def regfile(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) < 4 or fields[0] != "regfile" or fields[1] != "func":
            continue
        corner, tile = fields[2], fields[3]
        for name, value in zip(fields[4::2], fields[5::2]):
            if value == "none":
                sys.exit(f"FAIL tile_table: {tile} has no {name} at {corner}")
            found.setdefault(tile, {})[f"{name}_{corner}"] = float(value)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tile_table.py FLAT_TIMING_LOG CLOCK_INSERTION_SLOW_LOG CLOCK_INSERTION_FAST_LOG")
    slow = insertion(read(sys.argv[2]), "slow")
    fast = insertion(read(sys.argv[3]), "fast")
    slack = regfile(read(sys.argv[1]))
    columns = [
        ("tile", None),
        ("insertion SS, least", (slow, "least")),
        ("insertion SS, most", (slow, "most")),
        ("insertion FF, least", (fast, "least")),
        ("insertion FF, most", (fast, "most")),
        ("port register skew SS", (slow, "port_skew")),
        ("read setup SS", (slack, "regfile_read_setup_slow")),
        ("read hold SS", (slack, "regfile_read_hold_slow")),
        ("read hold FF", (slack, "regfile_read_hold_fast")),
        ("write setup SS", (slack, "regfile_write_setup_slow")),
        ("write hold SS", (slack, "regfile_write_hold_slow")),
        ("write hold FF", (slack, "regfile_write_hold_fast")),
    ]
    rows = []
    for tile in TILES:
        row = [f"``{tile}``"]
        for title, source in columns[1:]:
            table, key = source
            if key not in table.get(tile, {}):
                sys.exit(f"FAIL tile_table: no {title} for {tile}")
            row.append(f"{table[tile][key]:.1f}")
        rows.append(row)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, row in enumerate([[title for title, _ in columns]] + rows):
        for position, cell in enumerate(row):
            print(f"   {'* -' if position == 0 else '  -'} {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
