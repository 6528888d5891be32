#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(prog="cut_region.py")
    parser.add_argument("source", help="final DEF with spares")
    parser.add_argument("out", help="copy with the spares of one region removed")
    parser.add_argument("--reach", type=float, required=True, help="um, as the check reads it")
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)[1])

    # The region is centred on the row point nearest the middle of the rows,
    # taken every 1 um from a row's start as the check takes them.
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in ROW.findall(text)]
    if not rows:
        sys.exit(f"{arguments.source}: no rows")
    middle_x = (min(row[0] for row in rows) + max(row[2] for row in rows)) / 2
    middle_y = (min(row[1] for row in rows) + max(row[1] for row in rows)) / 2
    best = None
    for left, y, right in rows:
        x = left + min(max(round((middle_x - left) / units), 0) * units, right - left)
        distance = abs(x - middle_x) + abs(y - middle_y)
        if best is None or distance < best[0]:
            best = (distance, x, y)
    centre_x, centre_y = best[1], best[2]

    # Every spare whose corner lies within reach + 3 um on either axis goes,
    # so no remaining spare is within reach of the centre.
    half = (arguments.reach + 3.0) * units
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    kept, removed = [], set()
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(spare_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and abs(int(match[2]) - centre_x) <= half and abs(int(match[3]) - centre_y) <= half:
            removed.add(match[1])
        elif statement.strip():
            kept.append(statement)
    if not removed:
        sys.exit(f"{arguments.source}: no spare near ({centre_x / units:.2f}, {centre_y / units:.2f})")
    components = f"\nCOMPONENTS {len(kept)} ;" + ";".join(kept) + ";"

    nets_start = text.index("\nNETS")
    nets_end = text.index("\nEND NETS")
    nets = re.sub(r"\(\s*(\S+)\s+(\S+)\s*\)", lambda pin: "" if pin[1] in removed else pin[0], text[nets_start:nets_end])
    Path(arguments.out).write_text(text[:start] + components + text[end:nets_start] + nets + text[nets_end:])
    print(f"removed {len(removed)} spares within {arguments.reach + 3:g} um of ({centre_x / units:.2f}, {centre_y / units:.2f})")


main()
