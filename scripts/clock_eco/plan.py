"""Choose clock tree edits on a routed database from its sink paths and crossing pairs.

Inputs, written at each corner (SS, FF) from the routed database and its extracted parasitics:
  PREFIX_SS.tsv, PREFIX_FF.tsv   scripts/clock_eco/paths.tcl
  pairs_slow.tsv, pairs_fast.tsv scripts/clock_report.tcl with CLOCK_PAIRS set (func mode)

  plan.py remove PREFIX CORE DIV2 DIV4 SPREAD CROSSING [START,...]
      Takes delay buffers (clkdelay_*) off one at a time, each time the one that most reduces
      the sum of the misses against the latest sink of each clock at SS (ps), the spread within
      each clock and every crossing pair at both corners, starting from the START buffers.
      A buffer's saving is its own delay and output wire on every sink below it. Prints the
      buffers and the estimate (flow/eco_clock.tsv's removals).
  plan.py slow PREFIX GATE_CAP BUFFER_CAP REGISTER...
      Lists RVT masters for the clock cells whose sinks are only the named registers (names with
      [] for any index): first each gate copy whose sinks then stay at or below GATE_CAP ps at SS,
      then each buffer in front of such sinks alone whose sinks stay at or below BUFFER_CAP,
      earliest subtree first, with the slowdowns measured on route-14's database
      (flow/eco_trim.tsv's second part).
"""
import collections
import re
import sys

SLOWER = {"ICG": 13.7, "BUFx4_": 9.1, "BUFx24": 18.2}  # ps at SS, SLVT or LVT to RVT


def inst(pin):
    return pin.rsplit("/", 1)[0]


def load(prefix, corner):
    sinks = []
    with open(f"{prefix}_{corner}.tsv") as lines:
        for line in lines:
            clock, items = line.rstrip("\n").split("\t", 1)
            pins = [tuple(item.rsplit("|", 2)) for item in items.split()]
            sinks.append((clock, [(pin, cell, float(arrival)) for pin, cell, arrival in pins]))
    return sinks


def remove(prefix, limits, spread, crossing, start):
    data = {}
    for corner, name in (("SS", "slow"), ("FF", "fast")):
        sinks, gates = [], {}
        for clock, pins in load(prefix, corner):
            delays = []
            for index, (pin, cell, arrival) in enumerate(pins):
                if inst(pin).startswith("clkdelay_") and pin.endswith("/A"):
                    delays.append((inst(pin), pins[index + 2][2] - arrival))
                if pin.endswith("/CLK") and cell.startswith("ICG"):
                    gates[inst(pin)] = list(delays)
            if "func_clk" not in pins[-1][0]:
                sinks.append((clock, inst(pins[-1][0]), pins[-1][2], delays))
        with open(f"pairs_{name}.tsv") as lines:
            pairs = [(d, a, b, float(s)) for d, a, b, s in (l.rstrip("\n").split("\t") for l in lines)]
        data[corner] = (sinks, gates, pairs)

    def score(removed, report=False):
        total = 0.0
        for corner, (sinks, gates, pairs) in data.items():
            shift, ranges = {}, {}
            for clock, name, arrival, delays in sinks:
                shift[name] = -sum(s for b, s in delays if b in removed)
                low, high = ranges.get(clock, (1e9, -1e9))
                ranges[clock] = (min(low, arrival + shift[name]), max(high, arrival + shift[name]))
            for gate, delays in gates.items():
                shift[gate] = -sum(s for b, s in delays if b in removed)
            for clock, (low, high) in ranges.items():
                total += max(0.0, high - low - spread)
                if corner == "SS":
                    total += max(0.0, high - limits[clock])
                if report:
                    print(f"{corner} {clock} {low:.1f} to {high:.1f} (spread {high - low:.1f})")
            crossings = {}
            for direction, launch, capture, skew in pairs:
                value = skew + shift.get(capture, 0.0) - shift.get(launch, 0.0)
                low, high = crossings.get(direction, (1e9, -1e9))
                crossings[direction] = (min(low, value), max(high, value))
            for direction, (low, high) in crossings.items():
                total += max(0.0, high - crossing) + max(0.0, -low - crossing)
                if report:
                    print(f"{corner} {direction} {low:.1f} to {high:.1f}")
        return total

    candidates = sorted({b for sinks, _, _ in data.values() for *_, delays in sinks for b, _ in delays})
    removed = set(start)
    current = score(removed)
    while True:
        best = min(((score(removed | {b}), b) for b in candidates if b not in removed), default=None)
        if best is None or best[0] >= current - 0.05:
            break
        current = best[0]
        removed.add(best[1])
    for buffer in sorted(removed):
        print(f"remove\t{buffer}")
    score(removed, report=True)


def slow(prefix, gate_cap, buffer_cap, registers):
    patterns = [re.compile(re.escape(r).replace(r"\[\]", r"\[\d+\]") + r"\$") for r in registers]
    cells, sinks = {}, []
    for clock, pins in load(prefix, "SS"):
        if clock != "core_clk":
            continue
        on_path = [(inst(p), c) for p, c, _ in pins[:-1] if p.endswith("/Y") or p.endswith("/GCLK")]
        sinks.append((pins[-1][2], any(p.search(pins[-1][0]) for p in patterns), on_path))
        for cell, master in on_path:
            cells.setdefault(cell, master)
    only = collections.defaultdict(lambda: True)
    for arrival, wanted, on_path in sinks:
        for cell, _ in on_path:
            only[cell] = only[cell] and wanted
    chosen = set()

    def slower(master):
        return next(v for k, v in SLOWER.items() if master.startswith(k))

    def raised(on_path, extra=None):
        return sum(slower(m) for c, m in on_path if c in chosen or c == extra)

    below = collections.defaultdict(list)
    for arrival, wanted, on_path in sinks:
        for cell, _ in on_path:
            if only[cell] and re.search(r"_(SL|L)$", cells[cell]):
                below[cell].append((arrival, on_path))
    for cell, group in below.items():
        if cells[cell].startswith("ICG") and max(a for a, _ in group) + SLOWER["ICG"] <= gate_cap:
            chosen.add(cell)
    buffers = [c for c in below if not cells[c].startswith("ICG")]
    for cell in sorted(buffers, key=lambda c: max(a + raised(p) for a, p in below[c])):
        if max(a + raised(p, cell) for a, p in below[cell]) <= buffer_cap:
            chosen.add(cell)
    for cell in sorted(chosen):
        # the database escapes the hierarchy separators that the timer's names carry
        name = cell.replace("/", "\\/")
        print(f"master\t{name}\t{re.sub(r'_(SL|L)$', '_R', cells[cell])}")


if __name__ == "__main__":
    if sys.argv[1] == "remove":
        prefix, core, div2, div4, spread, crossing = sys.argv[2:8]
        start = sys.argv[8].split(",") if len(sys.argv) > 8 else []
        remove(prefix, {"core_clk": float(core), "div2_clk": float(div2), "div4_clk": float(div4)},
               float(spread), float(crossing), start)
    elif sys.argv[1] == "slow":
        slow(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5:])
    else:
        sys.exit(__doc__)
