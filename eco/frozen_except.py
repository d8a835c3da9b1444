#!/usr/bin/env python3
"""Writes or checks the [frozen] except list of signoff/fec_top_eco2.toml.

The list names the cells that ECO 2 moves or removes, as eco/eco2.tcl records them in its change
list (lines 'moved NAME from X Y' and 'removed NAME MASTER X Y'). With --check the configuration
is left as it is, and the exit status is 1 when its list differs from the change list, 2 when
either file cannot be read as expected.
"""
import argparse
import re
import sys


def changed_cells(path):
    moved, removed = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == "moved" and words[2] == "from":
                moved.append(words[1].replace("\\", ""))
            elif len(words) == 5 and words[0] == "removed":
                removed.append(words[1].replace("\\", ""))
    if not moved and not removed:
        raise ValueError(f"{path} lists no moved or removed cell")

    def index(name):
        match = re.search(r"\[(\d+)\]", name)
        return (int(match.group(1)) if match else -1, name)

    return sorted(moved, key=index) + sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes", help="change list that eco/eco2.tcl writes")
    parser.add_argument("config", help="sign-off configuration with a [frozen] except list")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()
    try:
        names = changed_cells(args.changes)
        with open(args.config) as handle:
            text = handle.read()
    except (OSError, ValueError) as error:
        print(f"frozen_except: {error}")
        return 2
    block = re.compile(r"^except = \[\n(.*?)^\]\n", re.M | re.S)
    found = block.search(text)
    if not found:
        print(f"frozen_except: no 'except = [' list in {args.config}")
        return 2
    listed = re.findall(r'"([^"]*)"', found.group(1))
    if args.check:
        if listed != names:
            missing = [name for name in names if name not in listed]
            extra = [name for name in listed if name not in names]
            print(f"frozen_except: {args.config} lists {len(listed)} cells, the ECO changed {len(names)}; "
                  f"not listed {missing[:5]}, listed but unchanged {extra[:5]}")
            return 1
        print(f"frozen_except: {len(names)} cells, as the ECO changed them")
        return 0
    lines = "".join(f'  "{name}",\n' for name in names)
    with open(args.config, "w") as handle:
        handle.write(text[:found.start()] + "except = [\n" + lines + "]\n" + text[found.end():])
    print(f"frozen_except: {len(names)} cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
