# Liberty check input with one arc 5 ps optimistic: the arc with the least
# spare in the check's own report is moved in a copy of the model by that
# spare and 5 ps more, so that with the chip derates it is 5 ps better than
# the sign-off timing.
# Usage: liberty_optimistic_arc.py MODEL REPORT COPY
import re
import sys

source, report, copy = sys.argv[1:]
STEP = 5.0

rows = []
with open(report) as lines:
    for line in lines:
        if line.count("|") == 2 and not line.startswith("port"):
            port, kind, check, edge = line.split("|")[0].split()
            optimism = float(line.split("|")[2].split()[-1])
            rows.append((optimism, port, kind, check, edge))
if not rows:
    sys.exit(f"no comparison rows in {report}")
optimism, port, kind, check, edge = max(rows)
step = STEP - optimism

with open(source) as model:
    text = model.read()
start = text.index(f'pin("{port}") {{')
end = text.index("\n    }", start)
body = text[start:end]

# Setup and hold get a smaller requirement, a late output an earlier edge and
# an early output a later one.
if kind == "input":
    arc = re.compile(rf"timing_type : {check}_\w+;.*?{edge}_constraint\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)", re.S)
    shift = -step
else:
    arc = re.compile(rf"timing_type : \w+_edge;.*?cell_{edge}\(\w+\) \{{\s*index_1\([^)]*\);\s*values\(\"([^\"]+)\"\)", re.S)
    shift = -step if check == "max" else step
match = arc.search(body)
if not match:
    sys.exit(f"no {check} {edge} arc at {port} in {source}")
values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
body = body[:match.start(1)] + values + body[match.end(1):]

with open(copy, "w") as model:
    model.write(text[:start] + body + text[end:])
print(f"{copy}: {port} {check} {edge} moved {step:.2f} ps, from {optimism:.2f} ps optimism in {report} to {STEP:g} ps")
