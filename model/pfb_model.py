"""Port-level reference model of the pfb prefetch buffer."""

import sys
from collections import defaultdict
from dataclasses import dataclass, field

SLOTS = 512
TAGS = 2048
QUEUE_DEPTH = 8

RESET_TIMING = {"t_rc": 51, "t_rrd_s": 3, "t_rrd_l": 6, "t_faw": 24, "t_refi": 8580, "t_rfc": 385}


@dataclass(frozen=True)
class Cell:
    edge: int
    error: bool
    desc: int
    data: int


@dataclass
class Trace:
    t0: int = 0
    latency: int = 480
    end: int = 0
    decisions: list = field(default_factory=list)
    disabled: list = field(default_factory=list)
    transfers: list = field(default_factory=list)
    returns: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


def parse(lines):
    """Reads bench TRACE lines or a hand-written case; other lines are skipped."""
    trace = Trace()
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words and words[0] == "TRACE":
            words = words[1:]
        if not words:
            continue
        key, args = words[0], words[1:]
        if key == "reset_end":
            trace.t0 = int(args[0])
        elif key == "latency":
            trace.latency = int(args[0])
        elif key == "end":
            trace.end = int(args[0])
        elif key == "dec":
            trace.decisions.append((int(args[0]), int(args[1], 0)))
        elif key == "disabled":
            trace.disabled.append(int(args[0]))
        elif key == "xfer":
            trace.transfers.append((int(args[0]), int(args[1]), int(args[2], 0)))
        elif key == "ret":
            trace.returns.append((int(args[0]), int(args[1], 0), int(args[2], 0)))
        elif key == "cell":
            trace.cells.append(Cell(int(args[0]), args[1] == "1", int(args[2], 0), int(args[3], 0)))
        elif key == "counter":
            trace.counters[args[0]] = int(args[1])
    if not trace.end:
        last = [e for e, *_ in trace.decisions + trace.returns + trace.transfers]
        trace.end = max(last, default=trace.t0) + trace.latency + 2
    return trace


class PrefetchBuffer:
    """Slot table and return queue, stepped one clock edge at a time."""

    def __init__(self, t0, latency):
        self.t0 = t0
        self.latency = latency
        self.present = [False] * SLOTS
        self.lap = [0] * SLOTS
        self.requested = [False] * SLOTS
        self.filled = [False] * SLOTS
        self.data = [0] * SLOTS
        self.owner = [None] * SLOTS
        self.word = [0] * SLOTS
        self.queue = []
        self.decision_at = {}
        self.fetched = set()
        self.cells = []
        self.count = defaultdict(int)

    def slot(self, edge):
        return (edge - self.t0) % SLOTS

    def check(self, tag):
        s = tag % SLOTS
        if not self.present[s]:
            return "late"
        if self.lap[s] == tag >> 9 and self.requested[s] and not self.filled[s]:
            return "pass"
        return "stale"

    def step(self, n, decision, transfers, sampled_return):
        # exit read
        x = n + 1 - self.latency
        s = self.slot(x)
        exit_bank = s % 8
        if self.present[s] and self.owner[s] == x:
            filled = self.filled[s]
            self.cells.append(Cell(n + 1, not filled, self.word[s], self.data[s] if filled else 0))
            self.count["cells"] += 1
            self.count["error_cells"] += 0 if filled else 1
            self.present[s] = False

        # buffer write: the oldest queued return outside the exit bank
        for i, (tag, data) in enumerate(self.queue):
            if tag % 8 != exit_bank:
                w = tag % SLOTS
                self.filled[w] = True
                self.data[w] = data
                self.count["ret_written"] += 1
                del self.queue[i]
                break

        # intake
        if decision is not None:
            s = self.slot(n)
            self.present[s] = True
            self.lap[s] = ((n - self.t0) // SLOTS) % 4
            self.requested[s] = False
            self.filled[s] = False
            self.owner[s] = n
            self.word[s] = decision
            self.decision_at[(n - self.t0) % TAGS] = n
            self.count["decisions"] += 1

        # transfers
        for channel, tag in transfers:
            self.count["fetches"] += 1
            t = self.decision_at.get(tag)
            if t is None or not 0 < n - t < TAGS:
                self.count["unknown_transfers"] += 1
                continue
            self.fetched.add(t)
            if n >= t + self.latency - 1:
                self.count["late_accepts"] += 1
            elif self.present[tag % SLOTS] and self.lap[tag % SLOTS] == tag >> 9:
                self.requested[tag % SLOTS] = True

        # checks: the queue first, then the return sampled at the edge before
        kept = []
        for tag, data in self.queue:
            verdict = self.check(tag)
            if verdict == "pass":
                kept.append((tag, data))
            else:
                self.count["ret_" + verdict] += 1
        if sampled_return is not None:
            tag, data = sampled_return
            verdict = self.check(tag)
            if verdict != "pass":
                self.count["ret_" + verdict] += 1
            elif len(kept) >= QUEUE_DEPTH:
                self.count["ret_overflow"] += 1
            else:
                kept.append((tag, data))
        self.queue = kept


def run(trace):
    """Cells and counters that the ports must show for the trace's inputs."""
    model = PrefetchBuffer(trace.t0, trace.latency)
    decisions = dict(trace.decisions)
    transfers = defaultdict(list)
    for edge, channel, tag in trace.transfers:
        transfers[edge].append((channel, tag))
    returns = {}
    for edge, tag, data in trace.returns:
        if edge in returns:
            raise ValueError(f"two returns sampled at edge {edge}")
        returns[edge] = (tag, data)

    for n in range(trace.t0, trace.end + 1):
        model.step(n, decisions.get(n), transfers.get(n, []), returns.get(n - 1) if n > trace.t0 else None)

    counters = {name: model.count[name] for name in (
        "decisions", "cells", "error_cells", "fetches", "late_accepts",
        "ret_written", "ret_late", "ret_stale", "ret_overflow")}
    counters["disabled_drops"] = len(trace.disabled)
    counters["unfetched"] = model.count["decisions"] - len(model.fetched)
    counters["unknown_transfers"] = model.count["unknown_transfers"]
    cells = [c for c in model.cells if c.edge <= trace.end]
    return cells, counters


def dram_violations(trace, timing=None):
    """Transfers that break the activate spacing, one message each."""
    timing = timing or RESET_TIMING
    decisions = sorted(trace.decisions)
    words = {}
    history = defaultdict(list)
    messages = []
    k = 0
    for a, channel, tag in sorted(trace.transfers):
        # tags come round every 2048 edges, so decisions are looked up as of the transfer
        while k < len(decisions) and decisions[k][0] < a:
            words[(decisions[k][0] - trace.t0) % TAGS] = decisions[k][1]
            k += 1
        if tag not in words:
            continue
        word = words[tag]
        group, bank = (word >> 2) & 3, (word >> 2) & 15
        past = history[channel]
        for b, g, k in past:
            if k == bank and a - b < timing["t_rc"]:
                messages.append(f"edge {a} channel {channel}: bank {bank} again after {a - b}")
            elif g == group and a - b < timing["t_rrd_l"]:
                messages.append(f"edge {a} channel {channel}: group {group} again after {a - b}")
            elif a - b < timing["t_rrd_s"]:
                messages.append(f"edge {a} channel {channel}: activate after {a - b}")
        if len(past) >= 4 and a - past[-4][0] < timing["t_faw"]:
            messages.append(f"edge {a} channel {channel}: five activates in {a - past[-4][0]}")
        past.append((a, group, bank))
        del past[:-130]
    return messages


def compare(trace):
    """Differences between the trace's cells and counters and the model's."""
    cells, counters = run(trace)
    problems = []
    expected = {c.edge: c for c in cells}
    seen = {c.edge: c for c in trace.cells}
    for edge in sorted(set(expected) | set(seen)):
        e, s = expected.get(edge), seen.get(edge)
        if e != s:
            problems.append(f"cell at edge {edge}: model {describe(e)}, trace {describe(s)}")
    if counters["unknown_transfers"]:
        problems.append(f"{counters['unknown_transfers']} transfers with no decision")
    for name, value in trace.counters.items():
        if name in ("window_full", "guard_drops"):
            continue
        if counters.get(name) != value:
            problems.append(f"counter {name}: model {counters.get(name)}, trace {value}")
    if "window_full" in trace.counters or "guard_drops" in trace.counters:
        dropped = trace.counters.get("window_full", 0) + trace.counters.get("guard_drops", 0)
        if dropped != counters["unfetched"]:
            problems.append(f"window full and guard drops: model {counters['unfetched']}, trace {dropped}")
    return problems


def describe(cell):
    if cell is None:
        return "no cell"
    return f"error {int(cell.error)} desc {cell.desc:#018x} data {cell.data:#x}"


def main(paths):
    failed = False
    for path in paths:
        with open(path) as handle:
            trace = parse(handle)
        problems = compare(trace) + dram_violations(trace)
        for line in problems[:40]:
            print(f"{path}: {line}")
        failed |= bool(problems)
        print(f"{path}: {len(trace.cells)} cells, {len(problems)} differences")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
