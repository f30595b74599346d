#!/usr/bin/env python3
"""Lane registers on a placed database, drawn side by side for each database.

usage: lane_picture.py OUTPUT.png DATABASE.odb [DATABASE.odb ...]
"""
import os
import subprocess
import sys
import tempfile

SCALE = 3
COLOURS = {'0': '#e41a1c', '1': '#ff7f00', '2': '#377eb8', '3': '#4daf4a'}


def draw(dump, svg):
    parts = []
    width = height = 0.0
    with open(dump) as lines:
        for line in lines:
            field = line.split()
            if field[0] == 'D':
                width, height = float(field[1]), float(field[2])
                parts.append(f'<rect width="{width * SCALE:.0f}" height="{height * SCALE:.0f}" fill="white" stroke="black"/>')
            elif field[0] == 'M':
                x0, y0, x1, y1 = map(float, field[1:5])
                parts.append(f'<rect x="{x0 * SCALE:.1f}" y="{(height - y1) * SCALE:.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                             f'height="{(y1 - y0) * SCALE:.1f}" fill="#bbbbbb" stroke="black"/>')
            else:
                x, y, unit = float(field[1]), float(field[2]), field[3]
                colour = COLOURS.get(unit, '#d8d8d8')
                radius = 0.8 if unit in COLOURS else 0.5
                parts.append(f'<circle cx="{x * SCALE:.1f}" cy="{(height - y) * SCALE:.1f}" r="{radius}" fill="{colour}"/>')
    with open(svg, 'w') as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE:.0f}" height="{height * SCALE:.0f}">\n')
        out.write('\n'.join(parts))
        out.write('\n</svg>\n')


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output, databases = sys.argv[1], sys.argv[2:]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'lane_picture.tcl')
    with tempfile.TemporaryDirectory() as work:
        images = []
        for index, database in enumerate(databases):
            dump = os.path.join(work, f'{index}.txt')
            environment = dict(os.environ, PICTURE_DB=database, PICTURE_DUMP=dump)
            subprocess.run(['openroad', '-exit', '-no_init', script], env=environment, check=True,
                           stdout=subprocess.DEVNULL)
            svg = os.path.join(work, f'{index}.svg')
            draw(dump, svg)
            images.append(svg)
        subprocess.run(['convert', *images, '-bordercolor', 'white', '-border', '10', '+append',
                        '-resize', '900x', '-colors', '16', output], check=True)


if __name__ == '__main__':
    main()
