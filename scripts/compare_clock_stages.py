#!/usr/bin/env python3
import argparse
import re
import sys


def read_latency(path):
    skew = {}
    sinks = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[:1] == ["skew"] and len(fields) == 5:
                skew[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            elif fields[:1] == ["sink"] and len(fields) == 5:
                sinks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            else:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
    if set(skew) != {"slow", "fast"} or not sinks:
        raise SystemExit(f"{path}: no skew of both corners or no sinks")
    return skew, sinks


def read_leaves(path):
    leaves = {}
    with open(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
            driver, net, chain, loads, sinks = fields
            leaves[driver] = (net, chain.split(), loads.split(), sinks.split())
    if not leaves:
        raise SystemExit(f"{path}: no leaves")
    return leaves


def plain(name):
    return name.replace("\\", "")


# nets of a SPEF by their pins, each pin as instance:pin:master, ports by name
def read_spef_nets(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*CAP", "*RES", "*END"):
                section = None
            elif key == "*D_NET":
                net = plain(names.get(fields[1], fields[1]))
                if net in nets:
                    raise SystemExit(f"{path}: net {net} given twice")
                nets[net] = []
            elif key == "*CONN":
                section = "conn"
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                master = fields[fields.index("*D") + 1] if "*D" in fields else ""
                nets[net].append(f"{plain(names.get(instance, instance))}:{pin}:{master}")
            elif section == "conn" and key == "*P":
                nets[net].append(plain(names.get(fields[1], fields[1])))
    return {name: sorted(pins) for name, pins in nets.items()}


def read_database_nets(path):
    nets = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            nets[fields[0]] = sorted(fields[1:])
    return nets


def compare_netlists(spef_path, nets_path):
    spef = read_spef_nets(spef_path)
    database = read_database_nets(nets_path)
    faults = []
    for name, pins in database.items():
        if name not in spef:
            if len(pins) > 1:
                faults.append(f"{name} is not in the SPEF")
        elif spef[name] != pins:
            only_database = sorted(set(pins) - set(spef[name]))
            only_spef = sorted(set(spef[name]) - set(pins))
            faults.append(f"{name} joins {' '.join(only_database) or 'nothing more'} in the database and "
                          f"{' '.join(only_spef) or 'nothing more'} in the SPEF")
    faults += [f"{name} is not in the database" for name in spef if name not in database]
    return len(spef), faults


def ps(value):
    return f"{value * 1000:+.0f} ps"


# changes of one leaf between two databases: clock cells on the way from the port and on its net, registers that
# join or leave its net, and its balanced sinks
def leaf_changes(before, after):
    changes = set()
    for part in (1, 2):
        old = dict(item.partition("=")[::2] for item in before[part])
        new = dict(item.partition("=")[::2] for item in after[part])
        changes |= {("added", name, new[name]) for name in new.keys() - old.keys()}
        changes |= {("removed", name, old[name]) for name in old.keys() - new.keys()}
        changes |= {("resized", name, f"{old[name]} to {new[name]}") for name in new.keys() & old.keys()
                    if new[name] != old[name]}
    if before[3] != after[3]:
        changes.add(("changed", after[0], "sinks"))
    return changes


# Read registers leave the leaf net when a delay cell is put ahead of them, so they count with that cell.
def kinds_of(changes):
    delayed = any(name.startswith("read_clock") for _, name, _ in changes)
    kinds = set()
    for action, name, master in changes:
        if name.startswith("read_clock") or (delayed and not master):
            kinds.add("read-register delay")
        elif action == "resized":
            kinds.add("resized")
        elif action == "added" and name.startswith("clock_balance"):
            kinds.add("balancing buffer")
        else:
            kinds.add("other")
    return kinds


def group_of(name, master):
    if name.startswith(("clock_balance", "read_clock")):
        return re.sub(r"\d+$", "", name.split("/")[0])
    if master == "sinks":
        return "balanced sinks"
    return "tree cells" if master else "registers"


KINDS = ["balancing buffer", "read-register delay", "resized", "other"]


def compare_leaves(label, before, after):
    moved = {}
    cells = set()
    for driver, leaf in after.items():
        if driver not in before:
            moved[driver] = {"other"}
            continue
        changes = leaf_changes(before[driver], leaf)
        if changes:
            moved[driver] = kinds_of(changes)
            cells |= changes
    for driver in before.keys() - after.keys():
        moved[driver] = {"other"}
    lines = [f"{label}: {len(moved)} of {len(after)} leaves moved ({len(before)} before)"]
    for kind in KINDS:
        count = sum(kind in kinds for kinds in moved.values())
        lines.append(f"  {kind:<22} {count:5d} leaves")
    summary = {}
    for action, name, master in cells:
        key = (action, group_of(name, master))
        summary[key] = summary.get(key, 0) + 1
    for (action, group), count in sorted(summary.items()):
        lines.append(f"  {group} {action}: {count}")
    return moved, lines


def log_lines(path, pattern):
    if not path:
        return ["  stage log not given"]
    with open(path) as f:
        found = [f"  log: {line.rstrip()}" for line in f if re.match(pattern, line)]
    return found or [f"  log: no line of {pattern} in {path}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-routes", required=True)
    parser.add_argument("--first-route", required=True)
    parser.add_argument("--first-spef", required=True)
    parser.add_argument("--first-nets", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--leaves", nargs=3, required=True, metavar=("GRT", "ROUTE", "ECO"))
    parser.add_argument("--route-log")
    parser.add_argument("--eco-log")
    parser.add_argument("--latency-limit", type=float, required=True)
    parser.add_argument("--latency-missed", type=float,
                        help="the largest difference of a layout whose miss of the limit is listed; more fails")
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--eco-leaves-limit", type=int, required=True)
    args = parser.parse_args()
    faults = []

    # netlist of the first extraction against the global-route database
    spef_nets, mismatches = compare_netlists(args.first_spef, args.first_nets)
    print(f"first extraction: {spef_nets} nets, {len(mismatches)} differ from the global-route database")
    for line in mismatches[:5]:
        print(f"  {line}")
    if mismatches:
        faults.append(f"the first extraction and the global-route database differ on {len(mismatches)} nets, "
                      f"such as {mismatches[0].split()[0]}")

    # latency of each balanced sink, global routes against the first extraction, slow corner
    global_skew, global_sinks = read_latency(args.global_routes)
    first_skew, first_sinks = read_latency(args.first_route)
    if global_sinks.keys() != first_sinks.keys():
        faults.append("the global routes and the first extraction give different balanced sinks")
    common = sorted(global_sinks.keys() & first_sinks.keys())
    difference = {name: first_sinks[name][1] - global_sinks[name][1] for name in common}
    worst = sorted(common, key=lambda name: -abs(difference[name]))
    above = [name for name in common if abs(difference[name]) > args.latency_limit + 1e-9]
    largest = abs(difference[worst[0]])
    print()
    print(f"latency of {len(common)} balanced sinks at the slow corner, first extraction less global routes")
    print(f"  largest difference {largest:.4f} ns, from {ps(min(difference.values()))} to {ps(max(difference.values()))}")
    print(f"  {len(above)} sinks more than {args.latency_limit:.3f} ns apart")
    print("  worst sinks:")
    for name in worst[:10]:
        leaf, on_global_routes, _ = global_sinks[name]
        print(f"    {name:<44} {leaf:<30} {on_global_routes:.4f} {first_sinks[name][1]:.4f} {ps(difference[name])}")
    by_leaf = {}
    for name in common:
        by_leaf.setdefault(global_sinks[name][0], []).append(difference[name])
    print("  worst leaf drivers (sinks, mean and largest difference):")
    for leaf, values in sorted(by_leaf.items(), key=lambda item: -max(map(abs, item[1])))[:10]:
        extreme = max(values, key=abs)
        print(f"    {leaf:<30} {len(values):3d} {ps(sum(values) / len(values))} {ps(extreme)}")
    missed = ""
    if largest > args.latency_limit + 1e-9 and args.latency_missed is not None \
            and largest <= args.latency_missed + 1e-9:
        missed = (f"MISS latency moves up to {largest:.4f} ns, over the target of {args.latency_limit:.3f} ns and "
                  f"within the listed miss of {args.latency_missed:.4f} ns")
    elif largest > args.latency_limit + 1e-9:
        faults.append(f"latency of {worst[0]} (leaf {global_sinks[worst[0]][0]}) moves {largest:.4f} ns from the "
                      f"global routes to the first extraction, and {len(above)} sinks move more than "
                      f"{args.latency_limit:.3f} ns")

    # skew of the core tree at the end of the route stage
    route_skew, route_sinks = read_latency(args.route)
    print()
    print("core tree skew, ns: global routes, first extraction, end of the route stage")
    for index, corner in enumerate(("slow", "fast")):
        figures = [skew[corner][2] - skew[corner][1] for skew in (global_skew, first_skew, route_skew)]
        count, least, most = route_skew[corner]
        early = min(route_sinks, key=lambda name: route_sinks[name][1 + index])
        late = max(route_sinks, key=lambda name: route_sinks[name][1 + index])
        print(f"  {corner}: {figures[0]:.3f} {figures[1]:.3f} {figures[2]:.3f}, {count} sinks from {least:.3f} "
              f"({early}, leaf {route_sinks[early][0]}) to {most:.3f} ({late}, leaf {route_sinks[late][0]})")
        if figures[2] > args.skew_limit + 1e-9:
            faults.append(f"core tree skew {corner} at the end of the route stage is {figures[2]:.3f} ns, more than "
                          f"{args.skew_limit:.3f} ns, with {late} (leaf {route_sinks[late][0]}) latest")

    # leaves of the core tree moved by the route stage and by the ECO stage
    grt, route, eco = (read_leaves(path) for path in args.leaves)
    print()
    _, lines = compare_leaves("route stage", grt, route)
    print("\n".join(lines + log_lines(args.route_log, r"(clock balance|route): ")))
    moved, lines = compare_leaves("ECO stage", route, eco)
    print("\n".join(lines + log_lines(args.eco_log, r"eco round \d+: (read registers|core tree)")))
    for driver in sorted(moved)[:10]:
        print(f"    {driver:<30} {', '.join(sorted(moved[driver]))}")
    if len(moved) > args.eco_leaves_limit:
        faults.append(f"the ECO stage moved {len(moved)} of {len(eco)} leaves of the core tree, more than "
                      f"{args.eco_leaves_limit}: {' '.join(sorted(moved)[:5])}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if missed:
        print(missed)
    if not faults:
        print("PASS clock stages" + (", with the latency target missed as listed" if missed else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
