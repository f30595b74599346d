#!/usr/bin/env python3
"""The ECO's layout with the cells that it added marked.

usage: picture.py OUTPUT.png DATABASE.odb ECO_LOG
"""
import os
import re
import subprocess
import sys
import tempfile

SCALE = 3


def draw(dump, svg):
    parts = []
    marks = []
    width = height = 0.0
    with open(dump) as lines:
        for line in lines:
            field = line.split()
            if field[0] == "D":
                width, height = float(field[1]), float(field[2])
                parts.append(f'<rect width="{width * SCALE:.0f}" height="{height * SCALE:.0f}" fill="white" stroke="black"/>')
            elif field[0] == "M":
                x0, y0, x1, y1 = map(float, field[1:5])
                parts.append(f'<rect x="{x0 * SCALE:.1f}" y="{(height - y1) * SCALE:.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                             f'height="{(y1 - y0) * SCALE:.1f}" fill="#bbbbbb" stroke="black"/>')
            elif field[3] == "E":
                x, y = float(field[1]), float(field[2])
                marks.append(f'<circle cx="{x * SCALE:.1f}" cy="{(height - y) * SCALE:.1f}" r="7" fill="#e41a1c" '
                             f'stroke="black" stroke-width="1"/>')
            else:
                x, y = float(field[1]), float(field[2])
                parts.append(f'<circle cx="{x * SCALE:.1f}" cy="{(height - y) * SCALE:.1f}" r="0.5" fill="#d8d8d8"/>')
    if not marks:
        sys.exit("picture: no added cell is in the database")
    with open(svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE:.0f}" height="{height * SCALE:.0f}">\n')
        out.write("\n".join(parts + marks))
        out.write("\n</svg>\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    output, database, log = sys.argv[1:]
    added = re.findall(r"^eco: added (\S+) ", open(log).read(), re.M)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture.tcl")
    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "cells.txt")
        environment = dict(os.environ, PICTURE_DB=database, PICTURE_DUMP=dump, PICTURE_CELLS=" ".join(
            "{" + name + "}" for name in added))
        subprocess.run(["openroad", "-exit", "-no_init", script], env=environment, check=True, stdout=subprocess.DEVNULL)
        svg = os.path.join(work, "cells.svg")
        draw(dump, svg)
        subprocess.run(["convert", svg, "-resize", "800x", "-colors", "32", output], check=True)


if __name__ == "__main__":
    main()
