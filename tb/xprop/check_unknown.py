#!/usr/bin/env python3
"""Find unknown values in a VCD below one scope, from the time a start flag rises."""

import argparse
import re
import sys


class VcdError(Exception):
    pass


def plain(name):
    return ".".join(part[1:] if part.startswith("\\") else part for part in name.split("."))


def read_header(stream):
    names = {}
    widths = {}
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
            if words[-1] != "$end" or len(words) not in (6, 7):
                raise VcdError(f"cannot read {line.strip()!r}")
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            bounds = None
            if len(words) == 7:
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                if not match:
                    raise VcdError(f"cannot read the range of {line.strip()!r}")
                high = int(match.group(1))
                bounds = (high, int(match.group(2)) if match.group(2) else high)
            names.setdefault(code, []).append((kind, plain(".".join(scope + [name])), bounds))
            widths[code] = width
        elif words[0] == "$enddefinitions":
            return names, widths
    raise VcdError("no $enddefinitions")


def unknown(value):
    return any(bit in "xXzZ" for bit in value)


def widen(value, width):
    """Extend a VCD vector value to its full width, as the format's rule says."""
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def read_net_list(path):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("boundary", "zero"):
                raise VcdError(f"{path}:{number}: cannot read {line.strip()!r}")
            entries.append((words[0], plain(words[1])))
    if not entries:
        raise VcdError(f"{path}: no nets")
    return entries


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
    parser.add_argument("--zero", action="append", default=[],
                        help="pattern, below the scope, of signals that must be 0 in every bit "
                             "from the start; each pattern must match a signal")
    parser.add_argument("--nets", help="file of 'boundary NET' and 'zero NET' lines, names below the scope; "
                                       "each net must be in the VCD")
    parser.add_argument("--limit", type=int, default=20)
    options = parser.parse_args()

    try:
        listed = read_net_list(options.nets) if options.nets else []
        with open(options.vcd) as stream:
            names, widths = read_header(stream)
            prefix = options.scope + "."
            ignore = [re.compile(pattern) for pattern in options.ignore]
            boundary = [re.compile(pattern) for pattern in options.boundary]
            zero_patterns = [re.compile(pattern) for pattern in options.zero]
            listed_boundary = {name for kind, name in listed if kind == "boundary"}
            listed_zero = {name for kind, name in listed if kind == "zero"}

            checked = {}
            bounded = {}
            # code -> (name, bit positions in the value string, or None for every bit)
            zeros = {}
            zero_matches = [0] * len(zero_patterns)
            locals_found = {}
            start_code = None
            for code, entries in names.items():
                for kind, name, bounds in entries:
                    if name == options.start:
                        start_code = code
                    if not name.startswith(prefix) or kind in ("parameter", "real", "realtime", "event"):
                        continue
                    local = name[len(prefix):]
                    locals_found[local] = (code, bounds)
                    if local in listed_boundary or any(pattern.fullmatch(local) for pattern in boundary):
                        bounded.setdefault(code, local)
                    elif not any(pattern.fullmatch(local) for pattern in ignore):
                        checked.setdefault(code, local)
                    for index, pattern in enumerate(zero_patterns):
                        if pattern.fullmatch(local):
                            zero_matches[index] += 1
                            zeros[code] = (local, None)
            if start_code is None:
                raise VcdError(f"no signal {options.start}")
            if not checked:
                raise VcdError(f"no signal below {options.scope}")
            for index, count in enumerate(zero_matches):
                if not count:
                    raise VcdError(f"--zero {options.zero[index]} matches no signal")

            # Listed nets may be bits of a vector, such as a port.
            missing = sorted(name for name in listed_boundary if name not in locals_found)
            for name in sorted(listed_zero):
                if name in locals_found:
                    zeros[locals_found[name][0]] = (name, None)
                    continue
                bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
                vector = locals_found.get(bit.group(1)) if bit else None
                if vector is None or vector[1] is None:
                    missing.append(name)
                    continue
                code, (high, low) = vector
                index = int(bit.group(2))
                if not min(high, low) <= index <= max(high, low):
                    missing.append(name)
                    continue
                position = high - index if high >= low else index - high
                previous = zeros.get(code, (bit.group(1), []))[1]
                if previous is not None:
                    zeros[code] = (bit.group(1), previous + [position])
            if missing:
                raise VcdError(f"{len(missing)} listed nets are not in the VCD, first {', '.join(missing[:5])}")

            values = {}
            time = 0
            started_at = None
            first_unknown = {}
            first_nonzero = {}

            def note(code, value):
                if started_at is None:
                    return
                if code in checked and code not in first_unknown and unknown(value):
                    first_unknown[code] = (time, value)
                if code in zeros and code not in first_nonzero:
                    name, positions = zeros[code]
                    full = widen(value, widths[code])
                    bits = full if positions is None else "".join(full[position] for position in positions)
                    if any(bit != "0" for bit in bits):
                        first_nonzero[code] = (time, bits)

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

    # A zero net that never changed after the start still has its value from before it.
    for code in zeros:
        if code not in values:
            first_nonzero.setdefault(code, (started_at, "no value"))

    # A boundary net that is not wholly unknown is top logic hidden from the check.
    not_unknown = [name for code, name in bounded.items()
                   if code not in checked and not all(bit in "xX" for bit in values.get(code, "0"))]
    bits = sum(len(values.get(code, "0")) for code in checked)
    print(f"{len(checked)} signals ({bits} bits) below {options.scope} checked from {started_at} ps, "
          f"{len(bounded)} boundary nets, {len(zeros)} signals held at 0, {len(first_unknown)} unknown, "
          f"{len(first_nonzero)} not 0")
    for code, (when, value) in sorted(first_unknown.items(), key=lambda item: item[1][0])[:options.limit]:
        print(f"  {checked[code]} unknown at {when} ps: {value[:64]}")
    for code, (when, value) in sorted(first_nonzero.items(), key=lambda item: item[1][0])[:options.limit]:
        print(f"  {zeros[code][0]} not 0 at {when} ps: {value[:64]}")
    for name in not_unknown[:options.limit]:
        print(f"  boundary net {name} is not wholly unknown")
    if not bounded and (options.boundary or listed_boundary):
        print("  no boundary net found")
    if first_unknown or first_nonzero or not_unknown or ((options.boundary or listed_boundary) and not bounded):
        print("UNKNOWN CHECK FAIL")
        return 1
    print("UNKNOWN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
