#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Wires of the clock trunk's nets written without their non-default rule.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--rule", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="layers on which the rule differs from the default")
parser.add_argument("--pin-taper", type=float, default=0.5, help="um of taper allowed in a pin's access")
parser.add_argument("--strap-layer", help="layer of the supply straps along the trunk")
parser.add_argument("--strap-nets", nargs="*", default=[], help="nets whose long runs must keep the clearance")
parser.add_argument("--strap-clearance", type=float, default=0.25, help="um from a strap's edge to a long trunk run")
parser.add_argument("--long", type=float, default=10.0, help="um of a run that must keep the clearance")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# NETS
# A net's statement runs from its "- name" line to the line that ends with ";". Each routed piece is a layer and
# one or two points, with TAPER where the router left the rule. A piece of one point with a RECT is a pin-access
# patch, and a piece with a via name is a via: neither is a segment.
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
straps = []
in_special = False
nets = {}
in_nets = False
name = None
text = []
with open(args.def_file) as source:
    for line in source:
        if line.startswith("SPECIALNETS "):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            in_special = False
            continue
        if in_special and args.strap_layer:
            # A supply strap is a wire of the layer with a width and two points on one line.
            match = re.search(r"(?:ROUTED|NEW)\s+" + re.escape(args.strap_layer) + r"\s+(\d+)\s.*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+|\*)\s+(\d+|\*)\s*\)", line)
            if match and int(match.group(1)) > 0:
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((int(width), int(x0), int(y0), int(x1), int(y1)))
            continue
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = [stripped]
        elif name is not None:
            text.append(stripped)
        if name is not None and stripped.endswith(";"):
            statement = " ".join(text)
            if re.search(r"\+ NONDEFAULTRULE\s+" + re.escape(args.rule) + r"\b", statement):
                nets[name] = statement
            name = None
if not in_nets:
    sys.exit(f"trunk rule: no NETS section in {args.def_file}")
if not nets:
    sys.exit(f"trunk rule: no net carries the rule {args.rule} in {args.def_file}")

# SEGMENTS
# Below the rule's layers the rule and the default are the same wire. The router keeps the default width and
# spacing in the short stub into a pin, so a taper up to pin_taper long on the rule's layers is counted apart.
lines = [f"{'net':40s} {'segments':>8s} {'um':>9s} {'taper':>6s} {'taper um':>9s} {'pin stubs':>9s} {'strap um':>9s}"]
wire_width = 32 if args.strap_layer == "M6" else 0
failures = []
total_segments = 0
for name, statement in sorted(nets.items()):
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
    if len(routed) < 2:
        failures.append(f"{name} is not routed")
        continue
    segments = tapers = stubs = 0
    length = taper_length = 0.0
    nearest = None
    for piece in re.split(r"\bNEW\s", routed[1]):
        points = point.findall(piece)
        layer = piece.split()[0] if piece.split() else ""
        if len(points) != 2 or "RECT" in piece or layer not in args.layers:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        span = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
        segments += 1
        length += span
        if name in args.strap_nets and layer == args.strap_layer and span >= args.long and y0 == y1:
            low, high = sorted((int(x0), int(x1)))
            for width, sx0, sy0, sx1, sy1 in straps:
                if sy0 == sy1 and min(sx0, sx1) < high and max(sx0, sx1) > low:
                    gap = (abs(sy0 - int(y0)) - width / 2 - wire_width / 2) / 1000.0
                    nearest = gap if nearest is None else min(nearest, gap)
        if re.match(r"\s*\w+\s+TAPER\b", piece):
            if span <= args.pin_taper:
                stubs += 1
            else:
                tapers += 1
                taper_length += span
    lines.append(f"{name:40s} {segments:8d} {length:9.1f} {tapers:6d} {taper_length:9.1f} {stubs:9d}"
                 + (f" {nearest:9.3f}" if nearest is not None else f" {'-':>9s}"))
    if nearest is not None and nearest < args.strap_clearance:
        failures.append(f"{name}: a run of {args.long:.0f} um or more lies {nearest:.3f} um from a {args.strap_layer} strap")
    total_segments += segments
    if tapers:
        failures.append(f"{name}: {tapers} of {segments} segments, {taper_length:.1f} of {length:.1f} um, at the default rule")

if args.strap_layer and not straps:
    failures.append(f"no {args.strap_layer} supply strap in {args.def_file}")
if not total_segments:
    failures.append(f"no net with the rule {args.rule} has a wire on {' '.join(args.layers)}")
lines.append("")
lines.append(f"{len(nets)} nets with the rule {args.rule} on {' '.join(args.layers)} in {args.def_file}")
lines.append(f"(segments on those layers; pin-access patches and vias are not segments, tapers up to {args.pin_taper} um are pin stubs)")
if args.strap_layer:
    lines.append(f"(strap um: least gap between a {args.strap_layer} run of {args.long:.0f} um or more and a supply strap's edge, at least {args.strap_clearance} on {' '.join(args.strap_nets)})")
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"FAIL {failure}")
print(f"trunk rule: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
