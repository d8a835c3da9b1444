"""Sizes, field positions and codes read from rtl/fec_pkg.sv."""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fec_pkg.sv"


def _read():
    text = PACKAGE.read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, value in re.findall(r"\b(OP_\w+)\s*=\s*3'd(\d+)", text):
        values[name] = int(value)
    return values


_values = _read()


def get(name):
    if name not in _values:
        raise KeyError("%s is not defined in %s" % (name, PACKAGE))
    return _values[name]
