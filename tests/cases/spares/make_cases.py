#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "# Written by tests/cases/spares/make_cases.py\n"
UNITS = 1000
ROW_HEIGHT = 0.27
WIDTH = 80.0
HEIGHT = 40.0
HOLE = (30.0, 15.0, 50.0, 25.0)  # a macro's place, with no rows

# Master: width, inputs, output
CELLS = {
    "INVx1_ASAP7_75t_L": (0.162, ["A"], "Y"),
    "NAND2x1_ASAP7_75t_L": (0.324, ["A", "B"], "Y"),
    "NOR2x1_ASAP7_75t_L": (0.324, ["A", "B"], "Y"),
    "AOI21x1_ASAP7_75t_L": (0.432, ["A1", "A2", "B"], "Y"),
    "OAI21x1_ASAP7_75t_L": (0.432, ["A1", "A2", "B"], "Y"),
    "XOR2x2_ASAP7_75t_L": (0.594, ["A", "B"], "Y"),
    "BUFx2_ASAP7_75t_L": (0.27, ["A"], "Y"),
    "AO22x1_ASAP7_75t_L": (0.486, ["A1", "A2", "B1", "B2"], "Y"),
    "DFFHQNx1_ASAP7_75t_L": (1.08, ["CLK", "D"], "QN"),
    "TIELOx1_ASAP7_75t_L": (0.162, [], "L"),
    "TIEHIx1_ASAP7_75t_L": (0.162, [], "H"),
}
MODULE = [
    ("inv0", "INVx1_ASAP7_75t_L"), ("inv1", "INVx1_ASAP7_75t_L"), ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"), ("aoi21", "AOI21x1_ASAP7_75t_L"), ("oai21", "OAI21x1_ASAP7_75t_L"),
    ("xor2", "XOR2x2_ASAP7_75t_L"), ("buf", "BUFx2_ASAP7_75t_L"), ("ao22", "AO22x1_ASAP7_75t_L"),
    ("flop", "DFFHQNx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L"),
]

# Module sites on a 20 um grid, the two beside the hole moved out of it
SITES = {f"x{column}y{row}": (10.0 + 20.0 * column, 6.0 + 14.0 * row) for column in range(4) for row in range(3)}
SITES["x1y1"] = (28.0, 20.0)
SITES["x2y1"] = (52.0, 20.0)


def dbu(value):
    return int(round(value * UNITS))


def lef():
    lines = [HEADER, "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", ""]
    for master, (width, inputs, output) in CELLS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width:.3f} BY {ROW_HEIGHT:.3f} ;"]
        for pin in inputs:
            lines += [f"  PIN {pin}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += [f"  PIN {output}", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", f"  END {output}"]
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {supply}"]
        lines += [f"END {master}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def rows():
    found = []
    count = int(HEIGHT / ROW_HEIGHT)
    for index in range(count):
        y = index * ROW_HEIGHT
        spans = [(0.0, WIDTH)]
        if HOLE[1] <= y < HOLE[3]:
            spans = [(0.0, HOLE[0]), (HOLE[2], WIDTH)]
        for part, (left, right) in enumerate(spans):
            sites = int(round((right - left) / 0.054))
            found.append(f"ROW ROW_{index}_{part} asap7sc7p5t {dbu(left)} {dbu(y)} {'FS' if index % 2 else 'N'} "
                         f"DO {sites} BY 1 STEP 54 0 ;")
    return found


def design(sites, stray_input=None):
    components = ["    - u_logic INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;"]
    nets = {"core_clk": ["( PIN core_clk )"], "n_logic": ["( u_logic Y )"]}
    for name, (x, y) in sites.items():
        row_y = round(y / ROW_HEIGHT) * ROW_HEIGHT
        left = x - 2.3
        low, high = f"spare_{name}_tie_lo", f"spare_{name}_tie_hi"
        nets[low], nets[high] = [], []
        count = 0
        for kind, master in MODULE:
            instance = f"spare_{name}_{kind}"
            width, inputs, output = CELLS[master]
            components.append(f"    - {instance} {master} + PLACED ( {dbu(left)} {dbu(row_y)} ) N ;")
            left += width
            if kind == "tielo":
                nets[low].append(f"( {instance} L )")
            if kind == "tiehi":
                nets[high].append(f"( {instance} H )")
            for pin in inputs:
                if kind == "flop" and pin == "CLK":
                    nets["core_clk"].append(f"( {instance} CLK )")
                elif (instance, pin) == stray_input:
                    nets["n_logic"].append(f"( {instance} {pin} )")
                else:
                    nets[high if count % 2 else low].append(f"( {instance} {pin} )")
                    count += 1
    lines = [HEADER.rstrip(), "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spares_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(WIDTH)} {dbu(HEIGHT)} ) ;"]
    lines += rows()
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
              "PINS 1 ;", "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;", "END PINS",
              f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        use = " + USE CLOCK" if name == "core_clk" else ""
        lines.append(f"    - {name} {' '.join(connections)}{use} ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else HERE
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.lef").write_text(lef())
    (out / "good.def").write_text(design(SITES))

    # The east column's modules are gone, so the east edge has no spare in reach.
    east_removed = {name: site for name, site in SITES.items() if not name.startswith("x3")}
    (out / "east_removed.def").write_text(design(east_removed))

    # One spare input is driven by logic instead of a tie.
    (out / "untied.def").write_text(design(SITES, stray_input=("spare_x1y1_nand2", "B")))

    # One cell of no spare kind, and no XOR2 at all
    (out / "no_xor.def").write_text(design(SITES).replace("XOR2x2_ASAP7_75t_L", "XNOR2x2_ASAP7_75t_L"))

    # A row without its step
    (out / "unparsed.def").write_text(design(SITES).replace(" N DO 1481 BY 1 STEP 54 0 ;", " N DO 1481 BY 1 ;", 1))


main()
