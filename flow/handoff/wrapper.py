#!/usr/bin/env python3
"""Write a netlist that holds one instance of a block, for timing its Liberty view."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's own netlist, for its ports")
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    start = re.search(rf"module {re.escape(arguments.block)}\b", text)
    if not start:
        raise SystemExit(f"no module {arguments.block} in {arguments.netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        raise SystemExit("no port declarations found")

    lines = [f"module handoff_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {arguments.block} u_block (\n    {connections});", "endmodule", ""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
