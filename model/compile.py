#!/usr/bin/env python3
"""Schedule compiler, checks and testbench cases of the RaptorQ engine."""

import argparse
import filecmp
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases  # noqa: E402
import gf256  # noqa: E402
import package  # noqa: E402
import raptorq_crate  # noqa: E402
import schedule as sc  # noqa: E402
import timing  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MAX_ROWS = package.get("MAX_ROWS")
MAX_OPS = package.get("MAX_OPS")
ORDER_UNITS = package.get("ROW_UNITS")
REPORT_UNITS = (2, 3, 4)
CASE_PATTERN = "k[0-9][0-9][0-9][0-9]_*.hex"


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


class Result:
    def __init__(self, constraints):
        self.constraints = constraints
        compiled = sc.compile_schedule(constraints)
        self.phases = compiled.phases
        self.compiled = compiled.operations
        self.order = timing.reorder(self.compiled, ORDER_UNITS)
        self.operations = [self.compiled[i] for i in self.order]
        self.words = [op.word() for op in self.operations]
        self.rate = {}

    @property
    def kprime(self):
        return self.constraints.kprime

    @property
    def l(self):
        return self.constraints.l

    def row_operations(self):
        return sum(1 for op in self.operations if op.code != sc.EMIT)

    def fits(self):
        return self.l <= MAX_ROWS and len(self.operations) <= MAX_OPS


def source_rows(constraints, source):
    """D: S+H zero rows, then the source stripes, then zero padding up to K'."""
    d = np.zeros((constraints.l, cases.STRIPE_BYTES), dtype=np.uint8)
    first = constraints.s + constraints.h
    d[first:first + len(source)] = source
    return d


def check_words(result):
    l = result.l
    operations = result.operations
    require(len(operations) <= MAX_OPS, "%d operations, limit %d" % (len(operations), MAX_OPS))
    require(l <= MAX_ROWS, "%d rows, limit %d" % (l, MAX_ROWS))
    for word, op in zip(result.words, operations):
        require(sc.Operation.from_word(word) == op, "word %08x does not decode to %s" % (word, op))
        require(op.dst < l and op.src < l, "%s names a row past L = %d" % (op, l))
        if op.code == sc.XOR:
            require(op.coef == 0 and op.src != op.dst, "bad XOR %s" % op)
        elif op.code == sc.SCALE_ADD:
            require(op.coef > 1 and op.src != op.dst, "bad SCALE_ADD %s" % op)
        elif op.code == sc.SCALE:
            require(op.coef > 1 and op.src == 0, "bad SCALE %s" % op)
        elif op.code == sc.EMIT:
            require(op.coef == 0 and op.src == 0, "bad EMIT %s" % op)
        else:
            raise Failure("opcode %d in %s" % (op.code, op))

    # EMITs close the schedule, so a granted packet streams without gaps
    codes = [op.code for op in operations]
    emits = [i for i, code in enumerate(codes) if code == sc.EMIT]
    require(len(emits) == l, "%d EMITs for L = %d" % (len(emits), l))
    require(emits == list(range(len(operations) - l, len(operations))),
            "a row operation follows an EMIT")
    rows = [operations[i].dst for i in emits]
    require(sorted(rows) == list(range(l)), "EMITs do not name every row once")


def check_order(result):
    """The issue order keeps every row hazard of the compiled order."""
    position = {index: place for place, index in enumerate(result.order)}
    require(sorted(result.order) == list(range(len(result.compiled))), "order is no permutation")
    for index, parents in enumerate(timing.dependencies(result.compiled)):
        for parent in parents:
            require(position[parent] < position[index],
                    "operations %d and %d swapped across a hazard" % (parent, index))


def check_data(result, label):
    c = result.constraints
    source = cases.stripes(label, c.kprime, c.kprime)
    d = source_rows(c, source)
    solution = sc.run(result.operations, d)
    require(solution.shape == d.shape, "schedule gives %d rows" % len(solution))
    require((gf256.matmul(c.a, solution) == d).all(), "A*C differs from D")
    crate = raptorq_crate.intermediate_symbols(c.kprime, source)
    require((solution == crate).all(), "C differs from the crate's intermediate symbols")


def compile_all():
    """Schedules of every K' up to the first whose L exceeds the row limit."""
    results = []
    for kprime in raptorq_crate.kprime_table():
        constraints = raptorq_crate.constraints(kprime)
        if constraints.l > MAX_ROWS:
            return results, constraints
        results.append(Result(constraints))
    return results, None


def select_cases(supported, table):
    """Largest K', the smallest, and the ones nearest a quarter, half and three quarters."""
    largest = supported[-1].kprime
    chosen = [supported[0].kprime]
    for fraction in (0.25, 0.5, 0.75):
        nearest = min(supported, key=lambda r: abs(r.kprime - fraction * largest)).kprime
        if nearest not in chosen and nearest != largest:
            chosen.append(nearest)
    chosen.append(largest)

    # the quarter case carries padding rows: K is one more than the K' below
    plan = []
    for index, kprime in enumerate(chosen):
        k = kprime
        if index == 1:
            k = table[table.index(kprime) - 1] + 1
        plan.append((kprime, k))
    return plan


def write_cases(directory, results, table):
    """Write the planned cases and remove case files of earlier plans."""
    supported = [r for r in results if r.fits()]
    by_kprime = {r.kprime: r for r in results}
    plan = select_cases(supported, table)
    for kprime, k in plan:
        result = by_kprime[kprime]
        c = result.constraints
        source = cases.stripes("source", kprime, k)
        output = sc.run(result.operations, source_rows(c, source))
        crate = raptorq_crate.intermediate_symbols(kprime, source)
        require((output == crate).all(), "case K' %d differs from the crate" % kprime)
        cases.write_case(directory, kprime, k, c.l, result.words, source, output)
    planned = {"k%04d_%s.hex" % (kprime, kind) for kprime, _ in plan
               for kind in ("meta", "ops", "src", "out")}
    for path in Path(directory).glob(CASE_PATTERN):
        if path.name not in planned:
            path.unlink()
    return plan


def report(results, first_over):
    supported = [r for r in results if r.fits()]
    print("K'    L   row ops  EMITs  total  fits  " +
          "  ".join("U=%d ops/cycle" % u for u in REPORT_UNITS))
    for r in results:
        rates = "  ".join("%13.3f" % r.rate[u] if u in r.rate else "%13s" % "-"
                          for u in REPORT_UNITS)
        print("%-5d %-3d %7d  %5d  %5d  %-4s  %s"
              % (r.kprime, r.l, r.row_operations(), r.l, len(r.operations),
                 "yes" if r.fits() else "no", rates))
    if first_over is not None:
        print("%-5d %-3d exceeds %d rows, as does every larger K'"
              % (first_over.kprime, first_over.l, MAX_ROWS))
    if not supported:
        print("no K' fits %d rows and %d operations" % (MAX_ROWS, MAX_OPS))
        return
    largest = supported[-1]
    print()
    print("largest K' that fits: %d (L = %d, %d row operations + %d EMITs = %d of %d)"
          % (largest.kprime, largest.l, largest.row_operations(), largest.l,
             len(largest.operations), MAX_OPS))
    print("row operations by phase: " +
          ", ".join("%s %d" % item for item in largest.phases.items()))
    for u in REPORT_UNITS:
        rate = largest.rate[u]
        print("U=%d on K' %d: %.3f row operations per cycle, %.0f per 1,000 cycles per unit"
              " (needed %.3f)" % (u, largest.kprime, rate, 1000 * rate / u, u / 8))


def measure(results):
    for r in results:
        if r.fits():
            for u in REPORT_UNITS:
                r.rate[u] = timing.throughput(r.operations, u)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="DIR", help="write the test cases to DIR")
    parser.add_argument("--check", nargs="?", metavar="DIR",
                        const=str(ROOT / "tests" / "cases"),
                        help="check every supported schedule and compare the cases in DIR"
                             " (default tests/cases) with a fresh generation")
    args = parser.parse_args()
    if not args.cases and not args.check:
        parser.error("give --cases DIR or --check")

    failures = []
    table = raptorq_crate.kprime_table()
    results, first_over = compile_all()
    supported = [r for r in results if r.fits()]
    if not supported:
        failures.append("no K' fits the engine")

    for r in supported:
        for check in (check_words, check_order):
            try:
                check(r)
            except Failure as error:
                failures.append("K' %d: %s" % (r.kprime, error))
        if args.check:
            try:
                check_data(r, "check")
            except Failure as error:
                failures.append("K' %d: %s" % (r.kprime, error))

    # the largest schedule must sustain U/8
    measure(results)
    if supported:
        largest = supported[-1]
        for u in REPORT_UNITS:
            if largest.rate[u] < u / 8:
                failures.append("K' %d: %.3f row operations per cycle at U=%d, need %.3f"
                                % (largest.kprime, largest.rate[u], u, u / 8))
    report(results, first_over)

    if args.cases and supported:
        plan = write_cases(args.cases, results, table)
        print()
        print("wrote %s for %s" % (args.cases, ", ".join("K'=%d K=%d" % p for p in plan)))

    if args.check and supported:
        directory = Path(args.check)
        fresh = Path(tempfile.mkdtemp(prefix="cases.", dir=raptorq_crate.BUILD_DIR))
        try:
            write_cases(fresh, results, table)
            expected = sorted(p.name for p in fresh.iterdir())
            present = []
            if directory.is_dir():
                present = sorted(p.name for p in directory.glob(CASE_PATTERN))
            for name in sorted(set(present) - set(expected)):
                failures.append("%s is not part of a fresh generation" % (directory / name))
            for name in sorted(set(expected) - set(present)):
                failures.append("%s is missing" % (directory / name))
            for name in expected:
                if name in present and not filecmp.cmp(fresh / name, directory / name,
                                                       shallow=False):
                    failures.append("%s differs from a fresh generation" % (directory / name))
        finally:
            shutil.rmtree(fresh)
        for kprime, _ in select_cases(supported, table):
            try:
                check_case(directory, kprime)
            except (Failure, OSError, ValueError) as error:
                failures.append("case K' %d: %s" % (kprime, error))

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def check_case(directory, kprime):
    """Replay a case file as the testbench reads it and compare with the crate."""
    meta, words, source, output = cases.read_case(directory, kprime)
    constraints = raptorq_crate.constraints(kprime)
    require(len(meta) == 5, "meta has %d lines" % len(meta))
    kprime_field, k, l, count, beats = meta
    require(kprime_field == kprime and l == constraints.l, "meta names K' %d, L %d"
            % (kprime_field, l))
    require(beats == cases.beats(count) and len(words) == 8 * beats, "beat count is wrong")
    require(all(w == 0 for w in words[count:]), "padding is not END")
    require(len(source) == k and len(output) == l, "stripe counts differ from meta")
    operations = [sc.Operation.from_word(w) for w in words[:count]]
    require(all(op.code != sc.END for op in operations), "END inside the schedule")
    replay = sc.run(operations, source_rows(constraints, np.array(source)))
    crate = raptorq_crate.intermediate_symbols(kprime, np.array(source))
    require((replay == crate).all(), "replayed schedule differs from the crate")
    require((np.array(output) == crate).all(), "expected output differs from the crate")


if __name__ == "__main__":
    sys.exit(main())
