import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from check_patch_drive import apply_edits  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed-synth", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--changes", required=True, help="changes.json of the patch stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["port:scan_en=0"])
    args = parser.parse_args()

    hold = {}
    for item in args.hold:
        key, value = item.rsplit("=", 1)
        hold[key] = eco_patch.MASK if value == "1" else 0
    patched = eco_patch.Netlist(args.routed)
    changed = eco_patch.Netlist(args.changed_synth)
    masters = {master for netlist in (patched, changed) for master, _ in netlist.instances.values()}
    cells = eco_patch.read_liberty(args.liberty, masters)
    for master in sorted(masters - set(cells)):
        cells[master] = eco_patch.Cell(master)
    apply_edits(patched, args.edits)
    for netlist in (patched, changed):
        netlist.build(cells)
    registers = json.load(open(args.changes))["registers"]
    if not registers:
        raise SystemExit("check_patch_function: no changed registers in %s" % args.changes)

    # NEXT STATES OF THE CHANGED REGISTERS
    # Random values over 512 lanes reach every state of a cut of a few
    # registers, but seldom a wide decode, which the term patch's proof covers.
    patched_eval = eco_patch.Evaluator(patched, cells, hold)
    changed_eval = eco_patch.Evaluator(changed, cells, hold)
    wrong = []
    for name in registers:
        if name not in patched.instances or name not in changed.instances:
            raise SystemExit("check_patch_function: register %s is missing" % name)
        difference = patched_eval.next_state(name) ^ changed_eval.next_state(name)
        if difference:
            wrong.append((name, bin(difference).count("1")))
    for name, lanes in wrong:
        print("check_patch_function: %s differs from the changed design in %d of %d lanes"
              % (name, lanes, eco_patch.WIDTH))
    print("check_patch_function: %d changed registers, %d differ" % (len(registers), len(wrong)))
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    # Exit 1 is a register that differs, anything else that stops the check is 2.
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            sys.exit(2)
        raise
    except Exception as error:
        print("check_patch_function: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(2)
