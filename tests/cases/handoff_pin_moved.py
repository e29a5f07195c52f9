#!/usr/bin/env python3
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
pin, track = sys.argv[3], Decimal(sys.argv[4])


def text(value):
    return "0" if value == 0 else format(value.normalize(), "f")


# COPY
copy.mkdir(parents=True, exist_ok=True)
for name in ("pins.csv", "macros.csv"):
    shutil.copyfile(source / name, copy / name)
lines = (source / "ftnr.lef").read_text().splitlines(keepends=True)

# OUTLINE AND PIN SHAPE
size = next(re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines if re.match(r"\s*SIZE\s", line))
width, height = Decimal(size.group(1)), Decimal(size.group(2))
starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
if len(starts) != 1:
    sys.exit(f"{source / 'ftnr.lef'} has {len(starts)} pins named {pin}")
number = starts[0]
while not re.match(r"\s*RECT\s", lines[number]):
    if lines[number].split()[:1] == ["END"] and lines[number].split()[1:] == [pin]:
        sys.exit(f"pin {pin} has no RECT")
    number += 1
indent, coordinates = re.match(r"(\s*RECT\s+)(.*?)\s*;", lines[number]).groups()
xmin, ymin, xmax, ymax = (Decimal(value) for value in coordinates.split())

# The shape moves along its own edge, so that it still touches the outline.
if ymin == 0 or ymax == height:
    xmin, xmax = xmin + track, xmax + track
    if xmax > width:
        sys.exit(f"{pin} would leave the outline at x {text(xmax)}")
elif xmin == 0 or xmax == width:
    ymin, ymax = ymin + track, ymax + track
    if ymax > height:
        sys.exit(f"{pin} would leave the outline at y {text(ymax)}")
else:
    sys.exit(f"{pin} does not touch the outline")
lines[number] = f"{indent}{' '.join(text(value) for value in (xmin, ymin, xmax, ymax))} ;\n"

with open(copy / "ftnr.lef", "w") as lef:
    lef.writelines(lines)
print(f"{copy / 'ftnr.lef'}: line {number + 1} of pin {pin} moved {text(track)} um: {lines[number].strip()}")
