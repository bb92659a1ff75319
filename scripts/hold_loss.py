#!/usr/bin/env python3
"""Hold slack lost between global-route and extracted parasitics, by endpoint."""
import re
import sys

LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")


def endpoints(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line)
            if match:
                found[match.group(1)] = float(match.group(4))
            elif "(MET)" in line or "(VIOLATED)" in line:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    if not found:
        sys.exit(f"{path}: no endpoints read")
    return found


def kind(name):
    if name.endswith("/SI"):
        return "scan input"
    if "u_macro" in name:
        return "macro input"
    if "/" not in name:
        return "port"
    return "other register input"


def main(routed_path, extracted_path, margin):
    routed = endpoints(routed_path)
    extracted = endpoints(extracted_path)
    common = sorted(name for name in routed if name in extracted)
    if not common:
        sys.exit("no endpoint in both reports")
    losses = sorted(extracted[name] - routed[name] for name in common)

    def rank(share):
        return losses[int(share * (len(losses) - 1))]

    print(f"endpoints within 40 ps: {len(routed)} global route, {len(extracted)} extracted, {len(common)} in both")
    print("slack change, extracted minus global route (ps): "
          f"worst {losses[0]:.2f}, 0.1% {rank(0.001):.2f}, 1% {rank(0.01):.2f}, "
          f"median {rank(0.5):.2f}, best {losses[-1]:.2f}")
    print(f"endpoints that lost more than the {margin:g} ps margin: {sum(1 for loss in losses if loss < -margin)}")
    classes = {}
    for name in common:
        classes.setdefault(kind(name), []).append(extracted[name] - routed[name])
    for name, values in sorted(classes.items()):
        values.sort()
        print(f"  {name}: {len(values)} endpoints, worst {values[0]:.2f}, median {values[len(values) // 2]:.2f}")
    print(f"worst slack: global route {min(routed.values()):.2f}, extracted {min(extracted.values()):.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: hold_loss.py GLOBAL_ROUTE_REPORT EXTRACTED_REPORT MARGIN_PS")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
