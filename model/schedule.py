"""Row operations that solve A*C = D in place, for one K'."""

from dataclasses import dataclass, field

import numpy as np

import gf256
import package

END = package.get("OP_END")
XOR = package.get("OP_XOR")
SCALE = package.get("OP_SCALE")
SCALE_ADD = package.get("OP_SCALE_ADD")
EMIT = package.get("OP_EMIT")

FIELDS = {
    "code": (package.get("OP_CODE_HI"), package.get("OP_CODE_LO")),
    "src": (package.get("OP_SRC_HI"), package.get("OP_SRC_LO")),
    "dst": (package.get("OP_DST_HI"), package.get("OP_DST_LO")),
    "coef": (package.get("OP_COEF_HI"), package.get("OP_COEF_LO")),
}

NAMES = {END: "END", XOR: "XOR", SCALE: "SCALE", SCALE_ADD: "SCALE_ADD", EMIT: "EMIT"}


@dataclass(frozen=True)
class Operation:
    code: int
    src: int
    dst: int
    coef: int = 0

    def word(self):
        word = 0
        for name, (high, low) in FIELDS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << (high - low + 1):
                raise ValueError("%s of %s does not fit bits %d:%d" % (name, self, high, low))
            word |= value << low
        return word

    @staticmethod
    def from_word(word):
        values = {}
        used = 0
        for name, (high, low) in FIELDS.items():
            mask = (1 << (high - low + 1)) - 1
            values[name] = (word >> low) & mask
            used |= mask << low
        if word & ~used & 0xFFFFFFFF:
            raise ValueError("operation word %08x sets unused bits" % word)
        return Operation(**values)

    def reads(self):
        if self.code in (XOR, SCALE_ADD):
            return (self.src, self.dst)
        return (self.dst,)

    def writes(self):
        if self.code in (XOR, SCALE, SCALE_ADD):
            return (self.dst,)
        return ()

    def __str__(self):
        return "%s src=%d dst=%d c=%d" % (NAMES[self.code], self.src, self.dst, self.coef)


@dataclass
class Schedule:
    kprime: int
    l: int
    operations: list = field(default_factory=list)
    phases: dict = field(default_factory=dict)

    def row_operations(self):
        return sum(1 for op in self.operations if op.code != EMIT)


class Compiler:
    """Row operations on the tracked matrix M, where row r of M times C is physical row r."""

    def __init__(self, constraints):
        self.c = constraints
        self.m = constraints.a.copy()
        self.operations = []
        self.phases = {}

    def add(self, dst, src, coef):
        if coef == 0:
            return
        if coef == 1:
            self.operations.append(Operation(XOR, src, dst))
            self.m[dst] ^= self.m[src]
        else:
            self.operations.append(Operation(SCALE_ADD, src, dst, coef))
            self.m[dst] ^= gf256.MUL[coef][self.m[src]]

    def scale(self, dst, coef):
        if coef == 1:
            return
        self.operations.append(Operation(SCALE, 0, dst, coef))
        self.m[dst] = gf256.MUL[coef][self.m[dst]]

    def mark(self, phase):
        self.phases[phase] = len(self.operations) - sum(self.phases.values())

    def compile(self):
        c = self.c
        l = c.l
        hdpc = list(range(c.s, c.s + c.h))
        sparse = [r for r in range(l) if not (c.s <= r < c.s + c.h)]

        self.sparse_phase(sparse)
        self.mark("sparse")
        self.hdpc_phase(hdpc)
        self.mark("hdpc")
        self.dense_phase()
        self.mark("dense")
        self.back_phase()
        self.mark("back")

        # one symbol per row
        holder = [-1] * l
        for row in range(l):
            nonzero = np.nonzero(self.m[row])[0]
            if len(nonzero) != 1 or self.m[row, nonzero[0]] != 1:
                raise RuntimeError("K' %d: row %d is not a unit row" % (c.kprime, row))
            holder[nonzero[0]] = row
        if -1 in holder:
            raise RuntimeError("K' %d: some symbol has no row" % c.kprime)
        for row in holder:
            self.operations.append(Operation(EMIT, 0, row))
        return Schedule(c.kprime, l, self.operations, dict(self.phases))

    # Sparse phase on the LDPC and LT rows, PI columns inactive from the start
    def sparse_phase(self, sparse):
        c = self.c
        l = c.l
        active = np.zeros(l, dtype=bool)
        active[:c.w] = True
        unpivoted = np.zeros(l, dtype=bool)
        unpivoted[sparse] = True
        weight = (c.a != 0).sum(axis=1)
        self.pivots = []
        self.sources = {row: [] for row in sparse}

        while active.any():
            rows = np.nonzero(unpivoted)[0]
            columns = np.nonzero(active)[0]
            pattern = self.m[np.ix_(rows, columns)] != 0
            degree = pattern.sum(axis=1)
            if not (degree > 0).any():
                raise RuntimeError("K' %d: active columns without rows" % c.kprime)
            single = np.nonzero(degree == 1)[0]
            if len(single) == 0:
                active[columns[self.inactivation(pattern)]] = False
                continue

            pick = single[int(np.argmin(weight[rows[single]]))]
            row = rows[pick]
            column = columns[pattern[pick]][0]
            unpivoted[row] = False
            active[column] = False
            self.pivots.append((row, column))
            for other in np.nonzero(self.m[:, column])[0]:
                if unpivoted[other]:
                    coef = gf256.div(int(self.m[other, column]), int(self.m[row, column]))
                    self.add(other, row, coef)
                    self.sources[other].append(row)

        pivot_columns = {column for _, column in self.pivots}
        self.inactive = [j for j in range(l) if j not in pivot_columns]
        self.lower = [r for r in sparse if unpivoted[r]]

    @staticmethod
    def inactivation(pattern, candidates=8):
        """Index of the column to inactivate, judged by the pivots that follow it."""
        count = pattern.sum(axis=0)
        best = None
        for column in np.argsort(-count, kind="stable")[:candidates]:
            rows = pattern.copy()
            rows[:, column] = False
            live = np.ones(len(rows), dtype=bool)
            pivots = 0
            while True:
                degree = rows.sum(axis=1) * live
                single = np.nonzero(degree == 1)[0]
                if len(single) == 0:
                    break
                for row in single:
                    if live[row] and rows[row].sum() == 1:
                        rows[:, np.argmax(rows[row])] = False
                        live[row] = False
                        pivots += 1
            if best is None or pivots > best[0]:
                best = (pivots, int(column))
        return best[1]

    # HDPC rows. Row h needs the sum over pivot columns b of G[h][b] x_b, where x_b is
    # pivot row b. With z_a = sum_{b<=a} alpha^(a-b) x_b that sum is sum_a MT[h][a] z_a,
    # so one accumulator T = sum alpha^-b x_b serves all H rows. The HDPC rows hold zero
    # in D, so any combination of them is free. We replace one of them by the sum of all
    # H. Every column of MT but the last has two ones, so the sum row has G[b] equal to
    # c0 alpha^-b with one constant c0. That row accumulates c0 T and ends reduced, and
    # it no longer appears in the column pairs of MT.
    def hdpc_phase(self, hdpc):
        c = self.c
        width = c.kprime + c.s
        holder = {column: row for row, column in self.pivots}
        accumulator = self.hdpc_plan(hdpc, holder, width)

        self.m[hdpc[accumulator]] = np.bitwise_xor.reduce(self.m[hdpc], axis=0)
        g = self.m[hdpc][:, :width].copy()
        mt = self.gamma_inverse(g)
        scaled = [gf256.mul(int(g[accumulator, b]), gf256.alpha_power(b)) for b in range(width)]
        c0 = scaled[0]
        if c0 == 0 or any(value != c0 for value in scaled):
            raise RuntimeError("K' %d: HDPC sum row is not c0 alpha^-b" % c.kprime)
        c0_inverse = gf256.inv(c0)

        # The accumulator's equation is set aside while it accumulates and added back
        # at the end. No data changes by that.
        owed = self.m[hdpc[accumulator]].copy()
        self.m[hdpc[accumulator]] = 0
        scatter = np.zeros(c.h, dtype=np.uint8)
        started = False
        for a in range(width):
            if a in holder:
                if started:
                    self.flush(hdpc, accumulator, scatter)
                self.add(hdpc[accumulator], holder[a], int(g[accumulator, a]))
                started = True
            if started:
                for h in range(c.h):
                    if mt[h, a] and h != accumulator:
                        coef = gf256.mul(int(mt[h, a]), gf256.alpha_power(a))
                        scatter[h] ^= gf256.mul(coef, c0_inverse)
        self.flush(hdpc, accumulator, scatter)
        self.m[hdpc[accumulator]] ^= owed

        pivot_columns = sorted(holder)
        if (self.m[np.ix_(hdpc, pivot_columns)] != 0).any():
            raise RuntimeError("K' %d: HDPC rows not reduced" % c.kprime)
        self.lower += hdpc

    @staticmethod
    def gamma_inverse(g):
        """MT = G_HDPC * GAMMA^-1, as GAMMA^-1 has ones on its diagonal and alpha below."""
        mt = g.copy()
        mt[:, :-1] ^= gf256.MUL[2][g[:, 1:]]
        return mt

    def hdpc_plan(self, hdpc, holder, width):
        """The HDPC row to replace by the sum, the one that saves most scatter."""
        g = self.m[hdpc][:, :width]
        active = np.array([a in holder for a in range(width)])
        first = int(np.argmax(active))
        segment = np.cumsum(active)
        best = None
        for accumulator in range(len(hdpc)):
            combined = g.copy()
            combined[accumulator] = np.bitwise_xor.reduce(g, axis=0)
            mt = self.gamma_inverse(combined)
            scatter = 0
            for h in range(len(hdpc)):
                if h != accumulator:
                    used = (mt[h] != 0) & (np.arange(width) >= first)
                    scatter += len(np.unique(segment[used]))
            if best is None or scatter < best[0]:
                best = (scatter, accumulator)
        return best[1]

    def flush(self, hdpc, accumulator, scatter):
        for h in range(len(hdpc)):
            if scatter[h]:
                self.add(hdpc[h], hdpc[accumulator], int(scatter[h]))
                scatter[h] = 0

    # Dense system of the inactive columns
    def dense_phase(self):
        rows = list(self.lower)
        columns = list(self.inactive)
        if len(rows) != len(columns):
            raise RuntimeError("K' %d: %d rows for %d inactive columns"
                               % (self.c.kprime, len(rows), len(columns)))
        order = []
        free_rows = set(rows)
        free_columns = set(columns)
        while free_rows:
            row_list = sorted(free_rows)
            column_list = sorted(free_columns)
            block = self.m[np.ix_(row_list, column_list)] != 0
            row_count = block.sum(axis=1)
            column_count = block.sum(axis=0)
            cost = np.where(block, (row_count[:, None] - 1) * (column_count[None, :] - 1),
                            np.iinfo(np.int64).max)
            if not block.any():
                raise RuntimeError("K' %d: dense system is singular" % self.c.kprime)
            k = int(np.argmin(cost))
            row = row_list[k // len(column_list)]
            column = column_list[k % len(column_list)]
            pivot = int(self.m[row, column])
            free_rows.discard(row)
            free_columns.discard(column)
            for other in sorted(free_rows):
                if self.m[other, column]:
                    self.add(other, row, gf256.div(int(self.m[other, column]), pivot))
            order.append((row, column))

        for row, column in reversed(order):
            self.scale(row, gf256.inv(int(self.m[row, column])))
            for other, _ in order:
                if other != row and self.m[other, column]:
                    self.add(other, row, int(self.m[other, column]))
        self.solved = {column: row for row, column in order}

    # Clear the inactive columns from the pivot rows. Row j holds x_j, whose inactive
    # part Q_j may have filled in. For a set T of earlier pivot rows we add x_k (k in T)
    # first, clear the inactive part of the sum and add y_k = C[column k] at the end,
    # which costs 2|T| plus the weight of the sum. T is grown greedily, starting both
    # from the empty set and from the rows that eliminated row j.
    def back_phase(self):
        order = [row for row, _ in self.pivots]
        pivot_column = dict(self.pivots)
        position = {row: index for index, row in enumerate(order)}
        parts = self.m[np.ix_(order, self.inactive)] != 0
        chosen = []
        for index, row in enumerate(order):
            best = None
            starts = [[]]
            earlier = [position[source] for source in self.sources[row]]
            if all(k < index for k in earlier):
                starts.append(earlier)
            for start in starts:
                members = list(start)
                current = parts[index].copy()
                for k in members:
                    current ^= parts[k]
                if index:
                    while True:
                        weight = int(current.sum())
                        gain = weight - (current ^ parts[:index]).sum(axis=1) - 2
                        if members:
                            gain[members] = -1
                        k = int(np.argmax(gain))
                        if gain[k] <= 0:
                            break
                        members.append(k)
                        current ^= parts[k]
                cost = 2 * len(members) + int(current.sum())
                if best is None or cost < best[0]:
                    best = (cost, members)
            chosen.append([order[k] for k in best[1]])

        for index in reversed(range(len(order))):
            for source in chosen[index]:
                self.add(order[index], source, 1)
        self.clear_rows(order, self.inactive, [self.solved[j] for j in self.inactive])
        for index, row in enumerate(order):
            for source in chosen[index]:
                self.add(row, source, int(self.m[row, pivot_column[source]]))

    # Clear the inactive part of the pivot rows with the solved rows. Where many rows
    # need both C[a] and C[b], we add row b into row a, serve those rows with one
    # operation each and restore row a at the end.
    def clear_rows(self, order, columns, registers):
        need = self.m[np.ix_(order, columns)].astype(np.int64)
        merges = []
        while True:
            best = (2, None)
            for a in range(len(registers)):
                equal = (need[:, a:a + 1] == need) & (need != 0) & (need[:, a:a + 1] != 0)
                counts = equal.sum(axis=0)
                counts[a] = 0
                b = int(np.argmax(counts))
                if counts[b] > best[0]:
                    best = (int(counts[b]), (a, b))
            if best[1] is None:
                break
            a, b = best[1]
            early = (need[:, a] != 0) & (need[:, a] != need[:, b])
            for j in np.nonzero(early)[0]:
                self.add(order[j], registers[a], int(need[j, a]))
                need[j, a] = 0
            self.add(registers[a], registers[b], 1)
            need[need[:, a] != 0, b] = 0
            merges.append((a, b))
        for j, row in enumerate(order):
            for a in np.nonzero(need[j])[0]:
                self.add(row, registers[a], int(need[j, a]))
        for a, b in reversed(merges):
            self.add(registers[a], registers[b], 1)


def compile_schedule(constraints):
    return Compiler(constraints).compile()


def run(operations, rows):
    """Apply row operations to a copy of the uint8 rows and return the EMITted rows."""
    rows = np.array(rows, dtype=np.uint8)
    emitted = []
    for op in operations:
        if op.code == XOR:
            rows[op.dst] ^= rows[op.src]
        elif op.code == SCALE:
            rows[op.dst] = gf256.MUL[op.coef][rows[op.dst]]
        elif op.code == SCALE_ADD:
            rows[op.dst] ^= gf256.MUL[op.coef][rows[op.src]]
        elif op.code == EMIT:
            emitted.append(rows[op.dst].copy())
        else:
            raise ValueError("unexpected operation %s" % op)
    return np.array(emitted, dtype=np.uint8).reshape(len(emitted), rows.shape[1])
