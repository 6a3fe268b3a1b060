#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {top} not found")
    end = text.index(");", start.end())
    header = [name.strip() for name in text[start.end():end].split(",")]
    missing = [port for port in ports if port not in header]
    if missing:
        sys.exit(f"no port {' '.join(missing)} on {top}")
    header = [name for name in header if name not in ports]
    text = text[:start.end()] + ",\n    ".join(header) + text[end:]

    # the port's declaration becomes a plain wire, so its driver stays in the netlist
    body_end = text.index("endmodule", start.end())
    body = text[start.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text[:start.end()] + body + text[body_end:]


def change_gate(text, old_cell, new_cell, index):
    # the index-th instance of old_cell becomes new_cell, which must have the same pins
    matches = list(re.finditer(rf"^(\s*){re.escape(old_cell)}(\s+)(\S+)", text, re.M))
    if len(matches) <= index:
        sys.exit(f"fewer than {index + 1} instances of {old_cell}")
    match = matches[index]
    print(f"changed {match.group(3)} from {old_cell} to {new_cell}")
    return text[:match.start()] + match.group(1) + new_cell + match.group(2) + match.group(3) + text[match.end():]


def tie_input(text, cell, pin, width):
    # every instance of cell gets its pin tied low, in place of whatever drove it
    starts = list(re.finditer(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\(", text, re.M))
    if not starts:
        sys.exit(f"no instance of {cell}")
    connection = re.compile(rf"\.{re.escape(pin)}\s*\((?:[^()]|\([^()]*\))*\)")
    for match in reversed(starts):
        end = text.index(");", match.end())
        block, count = connection.subn(f".{pin}({width}'b0)", text[match.end():end], count=1)
        if count != 1:
            sys.exit(f"no connection of {pin} on {match.group(1)}")
        text = text[:match.end()] + block + text[end:]
    print(f"tied {pin} low on {len(starts)} instances of {cell}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--change-gate", nargs=3, metavar=("CELL", "NEW_CELL", "INDEX"))
    parser.add_argument("--tie-input", nargs=3, metavar=("CELL", "PIN", "WIDTH"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.drop_port:
        text = drop_ports(text, args.top, args.drop_port)
    if args.tie_input:
        cell, pin, width = args.tie_input
        text = tie_input(text, cell, pin, int(width))
    if args.change_gate:
        old_cell, new_cell, index = args.change_gate
        text = change_gate(text, old_cell, new_cell, int(index))
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
