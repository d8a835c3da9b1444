"""Issue order of a schedule and a cycle model of the engine's issue unit."""

import heapq

import package
import schedule as sc

WINDOW = package.get("WINDOW")
UNIT_INTERVAL = package.get("ISSUE_INTERVAL")
ROW_BANKS = package.get("BANKS") // 2

# A dependent operation issues one cycle after the last write of its producer.
LATENCY = package.get("LAST_WRITE") + 1

# The drain sends one row as two 128-bit words.
EMIT_INTERVAL = 2

# bank slots of one operation, as (cycle after issue, half, which row)
READ_SLOTS = ((1, 0, "src"), (2, 1, "src"))
LAST_WRITE = package.get("LAST_WRITE")
WRITE_SLOTS = ((3, 0, "dst"), (4, 1, "dst"), (LAST_WRITE - 1, 0, "dst"), (LAST_WRITE, 1, "dst"))
EMIT_SLOTS = ((3, 0, "dst"), (4, 1, "dst"))


def bank_slots(op):
    if op.code == sc.EMIT:
        slots = EMIT_SLOTS
    elif op.code == sc.SCALE:
        slots = WRITE_SLOTS
    else:
        slots = READ_SLOTS + WRITE_SLOTS
    result = []
    for cycle, half, which in slots:
        row = op.src if which == "src" else op.dst
        result.append((cycle, 2 * (row % ROW_BANKS) + half))
    return tuple(result)


def dependencies(operations):
    """Row hazards of each operation on older ones (RAW, WAR, WAW), EMITs in order.

    An EMIT also depends on every older row operation, whatever its row.
    """
    last_write = {}
    reads_since = {}
    last_emit = None
    row_operations = []
    result = []
    for index, op in enumerate(operations):
        deps = set()
        for row in op.reads():
            if row in last_write:
                deps.add(last_write[row])
        for row in op.writes():
            if row in last_write:
                deps.add(last_write[row])
            deps.update(reads_since.get(row, ()))
        if op.code == sc.EMIT:
            deps.update(row_operations)
            if last_emit is not None:
                deps.add(last_emit)
            last_emit = index
        for row in op.reads():
            reads_since.setdefault(row, set()).add(index)
        for row in op.writes():
            last_write[row] = index
            reads_since[row] = set()
        if op.writes():
            row_operations.append(index)
        deps.discard(index)
        result.append(sorted(deps))
    return result


class Banks:
    def __init__(self):
        self.busy = set()

    def free(self, now, slots):
        return all((now + cycle, bank) not in self.busy for cycle, bank in slots)

    def take(self, now, slots):
        for cycle, bank in slots:
            self.busy.add((now + cycle, bank))


def reorder(operations, units):
    """List-schedule the row operations by longest remaining path, EMITs last.

    Returns the new order as indices into the given list.
    """
    row_index = [i for i, op in enumerate(operations) if op.code != sc.EMIT]
    emit_index = [i for i, op in enumerate(operations) if op.code == sc.EMIT]
    rows = [operations[i] for i in row_index]
    deps = dependencies(rows)
    users = [[] for _ in rows]
    for index, parents in enumerate(deps):
        for parent in parents:
            users[parent].append(index)

    height = [0] * len(rows)
    for index in reversed(range(len(rows))):
        height[index] = LATENCY + max((height[user] for user in users[index]), default=0)

    waiting = [len(parents) for parents in deps]
    earliest = [0] * len(rows)
    ready = [(-height[i], i) for i in range(len(rows)) if waiting[i] == 0]
    heapq.heapify(ready)
    unit_free = [0] * units
    banks = Banks()
    order = []
    now = 0
    while len(order) < len(rows):
        skipped = []
        issued = None
        while ready:
            key, index = heapq.heappop(ready)
            if earliest[index] <= now and banks.free(now, bank_slots(rows[index])):
                issued = index
                break
            skipped.append((key, index))
        for item in skipped:
            heapq.heappush(ready, item)
        unit = min(range(units), key=lambda u: unit_free[u])
        if issued is not None and unit_free[unit] <= now:
            banks.take(now, bank_slots(rows[issued]))
            unit_free[unit] = now + UNIT_INTERVAL
            order.append(issued)
            for user in users[issued]:
                earliest[user] = max(earliest[user], now + LATENCY)
                waiting[user] -= 1
                if waiting[user] == 0:
                    heapq.heappush(ready, (-height[user], user))
        elif issued is not None:
            heapq.heappush(ready, (-height[issued], issued))
        now += 1
    return [row_index[i] for i in order] + emit_index


def simulate(operations, units, window=WINDOW):
    """Cycle model of the issue unit: the oldest ready entry of the window issues.

    Returns the issue cycle of every operation. Fetch is taken to refill the window
    at once, and the drain takes one EMIT every two cycles without stalls.
    """
    deps = dependencies(operations)
    users = [[] for _ in operations]
    for index, parents in enumerate(deps):
        for parent in parents:
            users[parent].append(index)
    waiting = [len(parents) for parents in deps]
    earliest = [0] * len(operations)

    issue = [None] * len(operations)
    unit_free = [0] * units
    emit_free = 0
    banks = Banks()
    first = 0
    now = 0
    while first < len(operations):
        entries = []
        index = first
        while index < len(operations) and len(entries) < window:
            if issue[index] is None:
                entries.append(index)
            index += 1
        for index in entries:
            op = operations[index]
            if waiting[index] or earliest[index] > now:
                continue
            slots = bank_slots(op)
            if not banks.free(now, slots):
                continue
            if op.code == sc.EMIT:
                if emit_free > now:
                    continue
                emit_free = now + EMIT_INTERVAL
            else:
                unit = min(range(units), key=lambda u: unit_free[u])
                if unit_free[unit] > now:
                    continue
                unit_free[unit] = now + UNIT_INTERVAL
            banks.take(now, slots)
            issue[index] = now
            for user in users[index]:
                waiting[user] -= 1
                earliest[user] = now + LATENCY
            break
        while first < len(operations) and issue[first] is not None:
            first += 1
        now += 1
    return issue


def throughput(operations, units):
    """Row operations per cycle, counted as the engine's replay counters count them.

    The replay runs from the first row operation's issue to the last one's write-back.
    Also returns the cycle of the last issue of all.
    """
    issue = simulate(operations, units)
    row_issues = [t for op, t in zip(operations, issue) if op.code != sc.EMIT]
    if not row_issues:
        return 0.0, 0
    cycles = max(row_issues) + LATENCY - min(row_issues)
    return len(row_issues) / cycles, max(issue)
