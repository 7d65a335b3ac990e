import argparse
import re
import sys


def read_def(path):
    """The text before NETS, the NETS entries by name in file order, and the text after END NETS."""
    with open(path) as source:
        lines = source.read().split("\n")
    try:
        first = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line))
        last = lines.index("END NETS", first)
    except (StopIteration, ValueError):
        sys.exit(f"FAIL: no NETS section in {path}")
    nets = {}
    name = None
    for line in lines[first + 1:last]:
        entry = re.match(r"\s*- (\S+)", line)
        if entry:
            name = entry.group(1)
            if name in nets:
                sys.exit(f"FAIL: net {name} twice in {path}")
            nets[name] = []
        elif name is None:
            sys.exit(f"FAIL: unparsed line in the NETS section of {path}: {line}")
        nets[name].append(line)
    return lines[:first], {name: "\n".join(text) for name, text in nets.items()}, lines[last + 1:]


def write_def(path, head, nets, tail):
    with open(path, "w") as sink:
        sink.write("\n".join(head) + "\n")
        sink.write(f"NETS {len(nets)} ;\n")
        for text in nets.values():
            sink.write(text + "\n")
        sink.write("END NETS\n" + "\n".join(tail))


def read_names(path):
    with open(path) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        sys.exit(f"FAIL: no nets in {path}")
    return names


def section(lines, keyword):
    first = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    return [] if first is None else lines[first:lines.index("END " + keyword, first) + 1]


def splice(args):
    changed = read_names(args.nets)
    head, nets, tail = read_def(args.patched)
    routed_head, routed_nets, routed_tail = read_def(args.routed)

    # The changed nets' vias must be ones that the patched DEF defines.
    if section(head, "VIAS") != section(routed_head, "VIAS"):
        sys.exit("FAIL: the routed DEF defines other vias than the patched one")
    for name in changed:
        if name not in nets or name not in routed_nets:
            sys.exit(f"FAIL: changed net {name} is missing from the patched or the routed DEF")
        if "+ ROUTED" not in routed_nets[name]:
            sys.exit(f"FAIL: changed net {name} has no wiring in {args.routed}")
        nets[name] = routed_nets[name]
    write_def(args.out, head, nets, tail)
    print(f"splice: {len(changed)} nets from {args.routed} into {args.out}")


def held(args):
    changed = set(read_names(args.nets))
    start_head, start_nets, start_tail = read_def(args.start)
    head, nets, tail = read_def(args.eco)
    faults = []
    if start_head + start_tail != head + tail:
        faults.append("a section other than NETS differs")
    for name, text in start_nets.items():
        if name in changed:
            continue
        if name not in nets:
            faults.append(f"net {name} is missing")
        elif nets[name] != text:
            faults.append(f"net {name} differs")
    added = [name for name in nets if name not in start_nets]
    faults += [f"net {name} is new and not a changed net" for name in added if name not in changed]
    unchanged = [name for name in changed if name in start_nets and nets.get(name) == start_nets[name]]
    faults += [f"changed net {name} is as it was" for name in unchanged]
    for fault in faults[:20]:
        print(f"held: {fault}")
    held_count = len(start_nets) - len(changed & set(start_nets))
    print(f"held: {held_count} of {len(start_nets)} nets, and every section besides NETS, compared with {args.start}; "
          f"{len(added)} nets added, {len(faults)} faults")
    print("held: PASS" if not faults else "held: FAIL")
    return 1 if faults else 0


def damage(args):
    """A copy with one held net's first wire point moved by one unit, for the held check to reject."""
    changed = set(read_names(args.nets))
    head, nets, tail = read_def(args.eco)
    for name, text in nets.items():
        point = re.search(r"\+ ROUTED \S+ \( (\d+) ", text)
        if name not in changed and point:
            nets[name] = text[:point.start(1)] + str(int(point.group(1)) + 1) + text[point.end(1):]
            write_def(args.out, head, nets, tail)
            print(f"damage: first point of {name} moved by one unit in {args.out}")
            return 0
    sys.exit("FAIL: no routed net to move")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    command = commands.add_parser("held")
    command.add_argument("--start", required=True)
    command.add_argument("--eco", required=True)
    command.add_argument("--nets", required=True)
    command.set_defaults(run=held)
    command = commands.add_parser("damage")
    command.add_argument("--eco", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=damage)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
