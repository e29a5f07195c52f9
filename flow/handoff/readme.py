import csv
import os
import re
import sys

folder, database, parasitics, layout = sys.argv[1:5]


def path(name):
    return os.path.join(folder, name)


def lines_of(name):
    with open(path(name)) as text:
        return [line.rstrip("\n") for line in text if line.strip()]


def size(name):
    count = os.path.getsize(path(name))
    for unit, scale in (("MB", 1e6), ("kB", 1e3)):
        if count >= scale:
            return f"{count / scale:.1f} {unit}"
    return f"{count} B"


def rows(name):
    with open(path(name)) as table:
        return list(csv.DictReader(table))


def library_header(name):
    with open(path(name)) as library:
        text = library.read()
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([\d.]+)", text)
        if not match:
            sys.exit(f"handoff-readme: FAIL no {key} in {name}")
        found[key] = float(match.group(1))
    found["arcs"] = text.count("timing()")
    return found


views = {}
for key, value in (line.split(maxsplit=1) for line in lines_of("work/views.txt")):
    views.setdefault(key, []).append(value)
lef = lines_of("work/lef.txt")
gds = lines_of("gds_macros.txt")
pins = rows("pins.csv")
macros = rows("macros.csv")
checks = [line for line in lines_of("liberty_check.txt") if line.startswith("handoff-liberty:")]
sdc_checks = [line for line in lines_of("sdc_check.txt") if line.startswith("handoff-sdc:") or "compared" in line]
chip = {}
corner = None
text = " ".join(lines_of("liberty_check.txt"))
for corner, derates, margins in re.findall(r"Corner (\w+),.*?the derates ([\d.]+ [\d.]+) and the clock pin uncertainties\s+"
                                           r"((?:\w+ [\d.]+ [\d.]+ ?)+)\.", text):
    chip[corner.upper()] = (derates.split(), margins.split())
if set(chip) != {"SS", "FF"}:
    sys.exit("handoff-readme: FAIL no chip derates for SS and FF in liberty_check.txt")
edges = {edge: sum(1 for row in pins if row["edge"] == edge) for edge in "NESW"}
empty_macros = [line.split(":")[0] for line in gds if "EMPTY CELL" in line]

entries = [("ftnr.gds", [f"Layout of the block with the standard cells merged, top cell ftnr."] + gds[1:])]
if empty_macros:
    entries[0][1].append(f"The SRAM macros ({', '.join(empty_macros)}) are empty cells in this GDS. The platform "
                         "gives them a LEF and a Liberty view but no layout, so their layout must be merged in "
                         "at the chip level from the memory release.")
entries += [
    ("gds_macros.txt", ["Macro cells found in the GDS, as listed above."]),
    ("ftnr.lef", ["Abstract of the block (write_abstract_lef -bloat_occupied_layers, the obstruction on the "
                  "supply layer then dropped, since it covers the supply pins)."] + lef),
]
corners = (("ss", "SS"), ("tt", "TT"), ("ff", "FF"))
for stem, corner in corners:
    header = library_header(f"ftnr_{stem}.lib")
    entries.append((f"ftnr_{stem}.lib", [
        f"Liberty timing model at {corner} ({header['nom_voltage']:g} V, {header['nom_temperature']:g} C), "
        f"functional mode (scan_en held 0), library ftnr_{stem}, cell ftnr, {header['arcs']} timing arcs."]))
entries += [
    ("ftnr.v", [f"Netlist without fill, decap and tap cells, {int(views['instances'][0]) - int(views['physical'][0])} "
                "instances."]),
    ("ftnr_physical.v", [f"Netlist with every cell, {views['instances'][0]} instances of which {views['physical'][0]} "
                         "are fill, decap and tap cells, with supply connections."]),
    ("ftnr.spef", [f"Extracted parasitics (OpenRCX with the platform's rules), copied from "
                   f"{os.path.basename(parasitics)}. ASAP7 has one set of RC rules, so this one SPEF serves the SS, "
                   "TT and FF corners alike."]),
    *[(f"ftnr_{mode}_{corner}.sdc", [f"Constraints of the {label} mode at {corner.upper()}, resolved to numbers on the "
                                      "signed-off database (flow/handoff/resolve_sdc.tcl). They source no file."])
      for mode, label in (("func", "functional"), ("shift", "scan shift")) for corner in ("ss", "ff")],
    ("pins.csv", [f"Pin order: {len(pins)} signal pins, {edges['N']} north, {edges['E']} east, {edges['S']} south, "
                  f"{edges['W']} west, each with its layer and centre along the edge in um."]),
    ("macros.csv", [f"Macro placement: {len(macros)} macros, each with its master, lower-left corner in um "
                    "and orientation."]),
    ("liberty_check.txt", ["Liberty models at SS and FF against the flat timing of the same port paths."] + checks),
    ("sdc_check.txt", ["Hand-off SDCs read in a session without the sign-off tool's files, against the sign-off "
                       "slacks of every port."] + sdc_checks),
]

missing = [name for name, _ in entries if not os.path.isfile(path(name))]
if missing:
    sys.exit(f"handoff-readme: FAIL missing {' '.join(missing)}")

text = [
    "Nihal-FTNR hand-off views",
    "",
    f"Generated by flow/handoff/readme.py from {os.path.basename(database)}, {os.path.basename(parasitics)} and "
    f"{os.path.basename(layout)}; do not edit.",
    "",
    "FILES",
]
for name, notes in entries:
    text.append(f"{name} ({size(name)})")
    text += [f"    {note}" for note in notes]
text += [
    "work/ holds the logs and intermediate files of the build and is not part of the views.",
    "",
    "NOTES ON THE TIMING MODELS",
    "- The models carry no derate. write_timing_model leaves set_timing_derate out (liberty_check.txt compares "
    "models written with and without it). The chip applies to each instance of the block, in place of its own "
    "derates there:",
] + [f"    {corner}: cell delay derate late {derates[0]} and early {derates[1]} on the model's arcs, and setup and "
     f"hold uncertainty at the block's clock pins of "
     + ", ".join(f"{margins[index]} {margins[index + 1]} and {margins[index + 2]} ps" for index in range(0, len(margins), 3))
     + ", on top of the chip's own."
     for corner, (derates, margins) in sorted(chip.items(), reverse=True)] + [
    "- The views were written from the functional SDC without its driving cells and output loads, which the chip "
    "level supplies itself. The clock pins are taken without a driving cell, so the chip's own clock driver and "
    "its slew come on top of every arc.",
    "- Setup and hold are scalar constraints against the clock at the block's pin. Each output has one "
    "clock-to-output arc, the late one, which also serves the early analysis, so the early derate is below the "
    "sign-off's 0.95.",
    "- The clock insertion delay of clk and hclk is given as min and max clock tree path arcs. The chip level "
    "must time the block with propagated clocks, since with ideal clocks these arcs are taken off every arc.",
    "- With those derates no compared arc is better for the chip than the block's sign-off timing by more than "
    "1 ps (liberty_check.txt).",
    "",
    "NOTES ON THE CONSTRAINTS",
    "- Each SDC holds one corner, because the port delays count from the clock arrival at a register of the "
    "block, which differs between the corners. The clocks are created at the block's own pins, so the files "
    "time the block alone. In a chip run the chip's own paths take the place of the port delays.",
]
print("\n".join(text))
