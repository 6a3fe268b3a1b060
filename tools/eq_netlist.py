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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--change-gate", nargs=3, metavar=("CELL", "NEW_CELL", "INDEX"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.drop_port:
        text = drop_ports(text, args.top, args.drop_port)
    if args.change_gate:
        old_cell, new_cell, index = args.change_gate
        text = change_gate(text, old_cell, new_cell, int(index))
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
