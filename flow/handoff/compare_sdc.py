import re
import sys

(sdc_file, reference_file, handoff_file, reference_read, handoff_read, signoff_facts,
 tolerance, report_file) = sys.argv[1:9]
tolerance = float(tolerance)
name = sdc_file.rsplit("/", 1)[-1]
problems = []

# STANDING ALONE
with open(sdc_file) as sdc:
    for number, line in enumerate(sdc, 1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s\[;])source\s", code):
            problems.append(f"line {number} sources a file: {line.strip()}")
        if "/opt" in line:
            problems.append(f"line {number} names /opt: {line.strip()}")


def slacks(path):
    found = {}
    with open(path) as table:
        for line in table:
            port, side, value, other = line.split()
            found[(port, side)] = (None if value == "untimed" else float(value), other)
    if not found:
        sys.exit(f"handoff-sdc: FAIL no port slack in {path}")
    return found


reference = slacks(reference_file)
handoff = slacks(handoff_file)

# AGAINST THE SIGN-OFF CONSTRAINTS IN THE SAME SESSION SETUP
lines = [f"{name}: port slacks (ps) of the hand-off SDC against the sign-off SDC on the same database and parasitics",
         f"{'port':16} {'side':4} {'sign-off SDC':>13} {'hand-off SDC':>13} {'diff':>8}"]
worst = 0.0
compared = 0
for key in sorted(set(reference) | set(handoff)):
    if key not in reference or key not in handoff:
        problems.append(f"{key[0]} {key[1]} is in one session's slacks only")
        continue
    before, after = reference[key][0], handoff[key][0]
    if before is None or after is None:
        if before is not after:
            problems.append(f"{key[0]} {key[1]} is timed in one session only")
        lines.append(f"{key[0]:16} {key[1]:4} {'untimed':>13} {'untimed':>13}")
        continue
    difference = after - before
    compared += 1
    worst = max(worst, abs(difference))
    lines.append(f"{key[0]:16} {key[1]:4} {before:13.4f} {after:13.4f} {difference:8.4f}")
    if abs(difference) > tolerance:
        problems.append(f"{key[0]} {key[1]} slack {after:.4f} ps, {difference:+.4f} ps off the sign-off SDC")

# AGAINST THE SIGN-OFF RUN ITSELF
# The sign-off run keeps the worst path of every endpoint. An output port is
# an endpoint, so its slack is there in full. An input is there only where
# its path is the worst of an endpoint, and its own worst slack can be no
# better than any of those.
outputs = {}
inputs = {}
with open(signoff_facts) as facts:
    for line in facts:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, role, at_port, value, endpoint, startpoint = fields[1:7]
        value = float(value) * 1000.0
        if at_port == "1":
            outputs[(endpoint, side)] = min(value, outputs.get((endpoint, side), value))
        elif (startpoint, side) in handoff:
            inputs.setdefault((startpoint, side), {})[endpoint] = value
if not outputs:
    problems.append(f"no output port slack in {signoff_facts}")
matched = 0
for key, value in sorted(outputs.items()):
    after = handoff.get(key, (None,))[0]
    if after is None or abs(after - value) > tolerance:
        problems.append(f"{key[0]} {key[1]} slack {after} ps, sign-off run {value:.4f} ps")
    matched += 1
for key, ends in sorted(inputs.items()):
    after, endpoint = handoff[key]
    if after is None or after > min(ends.values()) + tolerance:
        problems.append(f"{key[0]} {key[1]} slack {after} ps, better than the sign-off run's {min(ends.values()):.4f} ps")
    if endpoint in ends and abs(ends[endpoint] - after) > tolerance:
        problems.append(f"{key[0]} {key[1]} to {endpoint}: {after:.4f} ps, sign-off run {ends[endpoint]:.4f} ps")
    matched += 1

# EVERY OTHER CONSTRAINT AS THE TIMER HOLDS IT
def held(path):
    with open(path) as sdc:
        return sorted(line.strip() for line in sdc
                      if line.strip() and not line.startswith("#")
                      and not line.startswith(("set_input_delay", "set_output_delay")))


only_reference = set(held(reference_read)) - set(held(handoff_read))
only_handoff = set(held(handoff_read)) - set(held(reference_read))
for line in sorted(only_reference):
    problems.append(f"held by the sign-off SDC only: {line[:160]}")
for line in sorted(only_handoff):
    problems.append(f"held by the hand-off SDC only: {line[:160]}")

lines.append(f"{compared} port slacks compared, worst difference {worst:.4f} ps (tolerance {tolerance} ps); "
             f"{matched} port slacks of the sign-off run compared; "
             f"constraints other than port delays identical: {'yes' if not only_reference and not only_handoff else 'no'}")
for problem in problems:
    lines.append(f"handoff-sdc: FAIL {name}: {problem}")
if not problems:
    lines.append(f"handoff-sdc: {name} pass")
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith("handoff-sdc") or "compared" in line))
if problems:
    sys.exit(1)
