#!/usr/bin/env python3
# usage: flow/checks/ir_sum.py [TILE_REPORT TOP_REPORT], from the repository root
import json
import re
import sys

LIMIT_PCT = 3.0


# static drop per rail in percent, from the items drop/NET of the check ir
def drops(path):
    with open(path) as stream:
        report = json.load(stream)
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        if item["name"].startswith("drop/"):
            value = re.match(r"([-+0-9.eE]+) %", item["text"])
            if not value:
                raise ValueError(f"{path}: unreadable item {item['name']}: {item['text']}")
            rails[item["name"][5:]] = float(value.group(1))
    if not rails:
        raise ValueError(f"{path} has no drop per rail in its check ir")
    if abs(max(rails.values()) - report["figures"]["ir_drop_pct"]) > 1e-3:
        raise ValueError(f"{path}: the rails' worst drop differs from ir_drop_pct")
    return rails


def main():
    paths = sys.argv[1:3] or ["build/signoff/bgo_tile/report.json", "build/signoff/bgo_top/report.json"]
    try:
        tile, top = (drops(path) for path in paths)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir_sum: {error}")
        return 1
    if tile.keys() != top.keys():
        print(f"FAIL ir_sum: rails differ, tile {sorted(tile)}, top {sorted(top)}")
        return 1
    total = {rail: tile[rail] + top[rail] for rail in tile}
    text = ", ".join(f"{rail} {tile[rail]:.3f} + {top[rail]:.3f} = {total[rail]:.3f}%" for rail in sorted(total))
    if max(total.values()) > LIMIT_PCT:
        print(f"FAIL ir_sum: {text}, limit {LIMIT_PCT}% per rail")
        return 1
    print(f"PASS ir_sum: {text}, limit {LIMIT_PCT}% per rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
