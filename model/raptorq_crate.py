"""Access to the raptorq crate through the program in model/matrix."""

import json
import os
import subprocess
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
MATRIX_DIR = ROOT / "model" / "matrix"
BUILD_DIR = ROOT / "build" / "model"
TARGET_DIR = BUILD_DIR / "cargo"
PROGRAM = TARGET_DIR / "release" / "raptorq-matrix"

_built = False


def build():
    """Build the program once per run, fetching the crate if the cache is empty."""
    global _built
    if _built:
        return
    environment = dict(os.environ)
    environment["CARGO_TARGET_DIR"] = str(TARGET_DIR)
    environment.setdefault("CARGO_HOME", str(BUILD_DIR / "cargo-home"))
    command = ["cargo", "build", "--release", "--locked", "--quiet", "-j", "2"]
    result = subprocess.run(command, cwd=MATRIX_DIR, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not PROGRAM.exists():
        raise RuntimeError("cargo build of model/matrix failed:\n" + result.stderr)
    _built = True


def _run(arguments, stdin=None):
    build()
    result = subprocess.run([str(PROGRAM)] + arguments, input=stdin,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("raptorq-matrix %s failed:\n%s"
                           % (" ".join(arguments), result.stderr))
    return json.loads(result.stdout)


def kprime_table():
    return _run(["table"])["kprime"]


class Constraints:
    """The constraint matrix A of one K' and its sizes."""

    def __init__(self, data):
        self.kprime = data["kprime"]
        self.s = data["s"]
        self.h = data["h"]
        self.w = data["w"]
        self.p = data["p"]
        self.l = data["l"]
        self.a = np.array(data["a"], dtype=np.uint8)
        if self.a.shape != (self.l, self.l):
            raise RuntimeError("matrix of K' %d has shape %s" % (self.kprime, self.a.shape))


def constraints(kprime):
    return Constraints(_run(["matrix", str(kprime)]))


def intermediate_symbols(kprime, source):
    """The crate's own solution C (L rows) for source symbols given as uint8 rows."""
    text = "".join(bytes(row).hex() + "\n" for row in np.asarray(source, dtype=np.uint8))
    data = _run(["solve", str(kprime), "-"], stdin=text)
    return np.array([list(bytes.fromhex(row)) for row in data["c"]], dtype=np.uint8)
