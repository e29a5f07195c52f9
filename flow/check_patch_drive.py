import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def apply_edits(netlist, path):
    """Pin connections after the edits, and the nets that the edits name."""
    touched = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "connect" and len(fields) == 4:
            instance, pin, net = fields[1:]
            if instance not in netlist.instances:
                raise SystemExit("check_patch_drive: %s line %d: no instance %s" % (path, number, instance))
            old = netlist.instances[instance][1].get(pin)
            if old is not None:
                touched.add(old)
            netlist.instances[instance][1][pin] = net
            touched.add(net)
        elif fields[0] == "disconnect" and len(fields) == 3:
            old = netlist.instances[fields[1]][1].pop(fields[2], None)
            if old is not None:
                touched.add(old)
        elif fields[0] in ("create_net", "use_spare", "dead_gate") and len(fields) == 2:
            continue
        else:
            raise SystemExit("check_patch_drive: %s line %d not understood: %s" % (path, number, line.strip()))
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wire-r", type=float, required=True, help="kohm per um")
    parser.add_argument("--wire-c", type=float, required=True, help="fF per um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = eco_patch.Netlist(args.routed)
    masters = {master for master, _ in netlist.instances.values()}
    cells = eco_patch.read_liberty(args.liberty, masters)
    places = eco_patch.read_placement(args.placement)
    touched = apply_edits(netlist, args.edits)
    if not touched:
        raise SystemExit("check_patch_drive: %s changes no net" % args.edits)

    drivers = {}
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net not in touched:
                continue
            if master not in cells:
                raise SystemExit("check_patch_drive: no Liberty cell %s for %s" % (master, name))
            if pin in cells[master].outputs:
                drivers.setdefault(net, []).append((name, pin))
            else:
                sinks.setdefault(net, []).append((name, pin))

    # NETS OF THE PATCH
    rows = []
    over = 0
    for net in sorted(touched):
        if net not in sinks:
            continue
        if len(drivers.get(net, [])) != 1:
            raise SystemExit("check_patch_drive: net %s has %d drivers" % (net, len(drivers.get(net, []))))
        driver, _ = drivers[net][0]
        cell = cells[netlist.instances[driver][0]]
        # Tie nets hold a constant.
        if cell.name.startswith("TIE"):
            continue
        pin_load = sum(cells[netlist.instances[name][0]].pin_cap[pin] for name, pin in sinks[net])
        routed, reach = eco_patch.net_wire(places[driver][1:], [places[name][1:] for name, _ in sinks[net]])
        limit = eco_patch.wire_limit(cell, pin_load, args.wire_r, args.wire_c)
        slew = eco_patch.far_slew(cell, pin_load, routed, reach, args.wire_r, args.wire_c)
        verdict = "over" if slew > eco_patch.SLEW_LIMIT else "ok"
        over += verdict == "over"
        rows.append((net, cell.name, len(sinks[net]), pin_load, routed, reach, limit, slew, verdict))

    with open(args.report, "w") as handle:
        handle.write("%-36s %-22s %5s %8s %8s %8s %9s %8s %s\n"
                     % ("net", "driver", "pins", "load_fF", "wire_um", "reach_um", "limit_um", "slew_ps", "verdict"))
        for row in rows:
            handle.write("%-36s %-22s %5d %8.2f %8.1f %8.1f %9.1f %8.1f %s\n" % row)
        handle.write("%d nets, %d with an estimated far-pin slew over %.0f ps\n"
                     % (len(rows), over, eco_patch.SLEW_LIMIT))
    print("check_patch_drive: %d nets, %d over the slew limit, see %s" % (len(rows), over, args.report))
    if not rows:
        raise SystemExit("check_patch_drive: no driven net with loads among the edits")
    if over:
        for row in rows:
            if row[-1] == "over":
                print("check_patch_drive: %s driven by %s, %.1f um of wire reaching %.1f um, %.0f ps"
                      % (row[0], row[1], row[4], row[5], row[7]))
        sys.exit(1)


if __name__ == "__main__":
    # Exit 1 is a net over the limit, anything else that stops the check is 2.
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            sys.exit(2)
        raise
    except Exception as error:
        print("check_patch_drive: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(2)
