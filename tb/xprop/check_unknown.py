#!/usr/bin/env python3
"""Find unknown values in a VCD below one scope, from the time a start flag rises."""

import argparse
import re
import sys


class VcdError(Exception):
    pass


def read_header(stream):
    names = {}
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if words[-1] != "$end":
                raise VcdError(f"cannot read {line.strip()!r}")
            kind, code, name = words[1], words[3], words[4]
            names.setdefault(code, []).append((kind, ".".join(scope + [name])))
        elif words[0] == "$enddefinitions":
            return names
    raise VcdError("no $enddefinitions")


def unknown(value):
    return any(bit in "xXzZ" for bit in value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="hierarchical name of the checked block")
    parser.add_argument("--start", required=True, help="flag that starts the check when it rises")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern, below the scope, of signals left out")
    parser.add_argument("--boundary", action="append", default=[],
                        help="pattern, below the scope, of nets that carry the unknown source; "
                             "each must be wholly unknown at the end")
    parser.add_argument("--limit", type=int, default=20)
    options = parser.parse_args()

    try:
        with open(options.vcd) as stream:
            names = read_header(stream)
            prefix = options.scope + "."
            ignore = [re.compile(pattern) for pattern in options.ignore]
            boundary = [re.compile(pattern) for pattern in options.boundary]
            checked = {}
            bounded = {}
            start_code = None
            for code, entries in names.items():
                for kind, name in entries:
                    if name == options.start:
                        start_code = code
                    if not name.startswith(prefix) or kind in ("parameter", "real", "realtime", "event"):
                        continue
                    local = name[len(prefix):]
                    if any(pattern.fullmatch(local) for pattern in boundary):
                        bounded.setdefault(code, local)
                    elif not any(pattern.fullmatch(local) for pattern in ignore):
                        checked.setdefault(code, local)
            if start_code is None:
                raise VcdError(f"no signal {options.start}")
            if not checked:
                raise VcdError(f"no signal below {options.scope}")

            values = {}
            time = 0
            started_at = None
            first_unknown = {}

            def note(code, value):
                if started_at is not None and code in checked and code not in first_unknown and unknown(value):
                    first_unknown[code] = (time, value)

            for line in stream:
                line = line.strip()
                if not line or line in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    continue
                if line[0] in "bBrR":
                    value, code = line[1:].split()
                elif line[0] in "01xXzZ":
                    value, code = line[0], line[1:]
                elif line.startswith("$comment"):
                    continue
                else:
                    raise VcdError(f"cannot read {line!r}")
                if line[0] in "rR":
                    continue
                values[code] = value
                if code == start_code and value == "1" and started_at is None:
                    started_at = time
                    for other, current in values.items():
                        note(other, current)
                    continue
                note(code, value)
    except (OSError, VcdError, ValueError) as error:
        print(f"check_unknown: error: {error}")
        print("UNKNOWN CHECK FAIL")
        return 2

    if started_at is None:
        print(f"check_unknown: error: {options.start} never rose")
        print("UNKNOWN CHECK FAIL")
        return 2

    # A boundary net that is not wholly unknown is top logic hidden from the check.
    not_unknown = [name for code, name in bounded.items()
                   if code not in checked and not all(bit in "xX" for bit in values.get(code, "0"))]
    bits = sum(len(values.get(code, "0")) for code in checked)
    print(f"{len(checked)} signals ({bits} bits) below {options.scope} checked from {started_at} ps, "
          f"{len(bounded)} boundary nets, {len(first_unknown)} unknown")
    for code, (when, value) in sorted(first_unknown.items(), key=lambda item: item[1][0])[:options.limit]:
        print(f"  {checked[code]} unknown at {when} ps: {value[:64]}")
    for name in not_unknown[:options.limit]:
        print(f"  boundary net {name} is not wholly unknown")
    if not bounded and options.boundary:
        print("  no boundary net found")
    if first_unknown or not_unknown or (options.boundary and not bounded):
        print("UNKNOWN CHECK FAIL")
        return 1
    print("UNKNOWN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
