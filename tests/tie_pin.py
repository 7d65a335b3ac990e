#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as written in the netlist, without the escape")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    name = re.escape(arguments.instance)
    statement = re.compile(rf"^\s*\w+\s+\\?{name}\s+\(.*?\);", re.MULTILINE | re.DOTALL)
    found = list(statement.finditer(text))
    if len(found) != 1:
        print(f"FAIL {len(found)} instances named {arguments.instance} in {arguments.netlist}")
        return 1
    start, end = found[0].span()
    pin = re.compile(rf"\.{re.escape(arguments.pin)}\(\s*[^()]*?\s*\)")
    body, count = pin.subn(f".{arguments.pin}(1'b{arguments.value})", text[start:end])
    if count != 1:
        print(f"FAIL pin {arguments.pin} of {arguments.instance} found {count} times")
        return 1
    Path(arguments.out).write_text(text[:start] + body + text[end:])
    print(f"{arguments.instance}.{arguments.pin} tied to {arguments.value} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
