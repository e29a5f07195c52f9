# Hand-off SDC check input with one port delay 5 ps later: the first
# maximum input delay of the resolved SDC is moved and every other line is
# kept.
# Usage: sdc_port_delay_moved.py SDC COPY
import re
import sys

source, copy = sys.argv[1:]
with open(source) as sdc:
    lines = sdc.readlines()
for number, line in enumerate(lines):
    match = re.match(r"(set_input_delay .*-max )([-\d.]+)( .*)", line, re.S)
    if match:
        lines[number] = f"{match.group(1)}{float(match.group(2)) + 5.0:.4f}{match.group(3)}"
        break
else:
    sys.exit(f"no maximum input delay in {source}")
with open(copy, "w") as sdc:
    sdc.writelines(lines)
print(f"{copy}: line {number + 1} moved 5 ps: {lines[number].strip()[:100]}")
