# Netlist input with one REVISION bit flipped: the bit's net moves from the
# output of one tie cell of its pair to the other, as a metal-only release
# would wire it. The netlist is changed in place.
# Usage: revision_bit_netlist.py NETLIST [--bit K]
import argparse
import functools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--bit", type=int, help="bit to flip; default the lowest bit that is 1, or bit 0")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

CELLS = {"TIEHIx1_ASAP7_75t_R": ("high", "H"), "TIELOx1_ASAP7_75t_R": ("low", "L")}
INSTANCE = re.compile(r"\b(TIEHIx1_ASAP7_75t_R|TIELOx1_ASAP7_75t_R)\s+(\\\S+|[A-Za-z_][\w$]*)\s*"
                      r"\((?P<pins>[^;]*)\)\s*;")
PIN = re.compile(r"\.(H|L)\s*\((?P<net>[^()]*)\)")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\b[^;]*;", re.M)


def fail(message):
    sys.exit(f"revision_bit_netlist: {message} in {args.netlist}")


# TIE CELL PAIRS
# A pin that is left out or empty counts as open.
pairs = {}
for match in INSTANCE.finditer(text):
    master, name = match.group(1), match.group(2).lstrip("\\")
    found = re.search(r"(.*)g_bit\[(\d+)\]\.u_(high|low)$", name)
    if not found:
        continue
    kind, pin_name = CELLS[master]
    if found.group(3) != kind:
        fail(f"{name} is a {master}")
    pin = PIN.search(match.group("pins"))
    net = " ".join(pin.group("net").split()) if pin else ""
    if pin:
        span = (match.start("pins") + pin.start("net"), match.start("pins") + pin.end("net"))
    else:
        span = match.span("pins")
    key = (found.group(1), int(found.group(2)))
    pairs.setdefault(key, {})[kind] = {"name": name, "master": master, "pin": pin_name, "net": net,
                                       "connected": pin is not None, "span": span, "statement": match.span()}

prefixes = sorted({prefix for prefix, _ in pairs})
if not pairs:
    fail("no g_bit[K].u_high and g_bit[K].u_low tie cells")
if len(prefixes) != 1:
    fail(f"revision cells under {len(prefixes)} prefixes ({', '.join(prefixes)})")
prefix = prefixes[0]
bits = sorted(bit for _, bit in pairs)
if bits != list(range(32)) or any(len(pair) != 2 for pair in pairs.values()):
    fail("not exactly one tie-high and one tie-low cell for each of bits 0 to 31")


# NET USE
# A net is used when its module names it outside its declaration and its tie
# pin, or when it is an output port of that module, as in a hierarchical
# netlist. An escaped name ends at white space.
modules = [match.span() for match in re.finditer(r"\bmodule\b.*?\bendmodule\b", text, re.S)]


@functools.cache
def module_parts(first, last):
    module = text[first:last]
    outputs = set()
    for declaration in re.finditer(r"^\s*output\b([^;]*);", module, re.M):
        listed = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(1))
        outputs.update(name.strip().lstrip("\\") for name in listed.split(","))
    return outputs, DECLARATION.sub("", module)


def used(cell):
    net = cell["net"]
    if not net:
        return False
    start, end = cell["statement"]
    first, last = next((span for span in modules if span[0] <= start < span[1]), (0, len(text)))
    outputs, body = module_parts(first, last)
    if net.startswith("\\"):
        base = net.partition(" ")[0][1:]
    else:
        base = net.split("[")[0].strip()
    if base in outputs:
        return True
    rest = body.replace(text[start:end], "", 1)
    if net.startswith("\\"):
        base, _, select = net.partition(" ")
        pattern = re.escape(base) + r"\s" + (r"\s*" + re.escape(select) if select else r"(?!\s*\[)")
    else:
        pattern = r"(?<![\w$.\\])" + re.escape(net) + r"(?![\w$])"
        if "[" not in net:
            pattern += r"(?!\s*\[)"
    return re.search(pattern, rest) is not None


value = 0
for bit in bits:
    pair = pairs[(prefix, bit)]
    high, low = used(pair["high"]), used(pair["low"])
    if high == low:
        fail(f"bit {bit} has {'both' if high else 'neither'} of its tie outputs in use")
    value |= high << bit

if args.bit is None:
    bit = (value & -value).bit_length() - 1 if value else 0
elif 0 <= args.bit < 32:
    bit = args.bit
else:
    fail(f"bit {args.bit} is outside 0 to 31")


# SWAP
# The two pin connections trade places, so the open or spare net goes to the
# cell that drove the bit.
pair = pairs[(prefix, bit)]
driver, other = (pair["high"], pair["low"]) if value >> bit & 1 else (pair["low"], pair["high"])
edits = sorted([(driver, other["net"]), (other, driver["net"])], key=lambda edit: -edit[0]["span"][0])
for cell, net in edits:
    start, end = cell["span"]
    if net.startswith("\\"):
        net += " "
    if not cell["connected"]:
        net = f".{cell['pin']}({net})"
    text = text[:start] + net + text[end:]

with open(args.netlist, "w") as handle:
    handle.write(text)

flipped = value ^ 1 << bit
print(f"{args.netlist}: bit {bit} net {driver['net']} moved from {driver['name']} ({driver['master']} pin "
      f"{driver['pin']}) to {other['name']} ({other['master']} pin {other['pin']}), REVISION "
      f"0x{value:08X} to 0x{flipped:08X}")
