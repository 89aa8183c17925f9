"""Tables of the scrub window probe: the worst phase of each configuration.

Usage: table.py RESULTS EVENTS "PHASES"
RESULTS holds one line per run: a label ("alone" or "load") and the probe's
RESULT line. Cycles run from the quarter event's E0 to the edge that writes
row 255's marks; the counts are those of the worst event, in those cycles.
"""
import sys

LIMIT = 700
KINDS = {0: "none", 1: "read", 2: "write"}


def load(path):
    runs = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            values = {key: int(value) for key, value in (word.split("=") for word in words[2:])}
            key = (words[0], values["spacing"], values["packets"], values["gap"], values["grants"])
            runs.setdefault(key, []).append(values)
    return runs


def spacing_name(spacing):
    return "none" if spacing == 0 else str(spacing)


def by_spacing(spacings):
    # no bursts last, as the largest spacing
    return sorted(spacings, key=lambda s: (s == 0, s))


def counts(v):
    return (f"{v['grants_in']:>6} {v['packets_in']:>7} {v['contexts']:>8} {v['bound_contexts']:>5} "
            f"{v['drains']:>6} {v['bursts']:>6}")


def smallest_spacing(worst, packets, gap):
    """Smallest spacing from which every larger one, and no bursts, stays within LIMIT."""
    rows = [(s, worst[("load", s, packets, gap, 1)]["worst"])
            for s in by_spacing({key[1] for key in worst if key[0] == "load"})
            if ("load", s, packets, gap, 1) in worst]
    for index, (spacing, _) in enumerate(rows):
        if all(cycles <= LIMIT for _, cycles in rows[index:]):
            return spacing_name(spacing), max(c for _, c in rows)
    return None, max(c for _, c in rows)


def main():
    runs = load(sys.argv[1])
    events = int(sys.argv[2])
    phases = len(sys.argv[3].split())
    if not runs:
        print("FAIL no results")
        return 1
    short = [key for key, values in runs.items() if len(values) != phases]
    if short:
        print(f"FAIL {len(short)} configurations lack a phase, first {short[0]}")
        return 1
    worst = {key: max(values, key=lambda v: v["worst"]) for key, values in runs.items()}
    spacings = by_spacing({key[1] for key in worst if key[0] == "load"})
    head = f"{'grants':>6} {'packets':>7} {'contexts':>8} {'bound':>5} {'drains':>6} {'bursts':>6}"
    print(f"\nWorst of {phases} phases x {events} quarter events, cycles from E0 to the mark of row 255")

    print("\n1. Each requester alone (packets at the handler's highest rate, one each 5 cycles)")
    print(f"{'load':<22} {'cycles':>6} {head}")
    for key in sorted((k for k in worst if k[0] == "alone"), key=lambda k: (k[4], k[2])):
        _, _, packets, _, grants = key
        parts = (["grants"] if grants else []) + ([KINDS[packets] + "s"] if packets else [])
        print(f"{' and '.join(parts) or 'nothing else':<22} {worst[key]['worst']:>6} {counts(worst[key])}")

    print("\n2. Grants every clk_slot cycle, a burst start every s cycles, packets at the highest rate")
    print(f"{'s':>5} {'packets':>7} {'cycles':>6} {head} {'<=700':>5}")
    for spacing in spacings:
        for packets in KINDS:
            v = worst[("load", spacing, packets, 0, 1)]
            ok = "yes" if v["worst"] <= LIMIT else "NO"
            print(f"{spacing_name(spacing):>5} {KINDS[packets]:>7} {v['worst']:>6} {counts(v)} {ok:>5}")

    gaps = sorted({(key[2], key[3]) for key in worst if key[0] == "load" and key[3] > 0})
    print("\n3. As 2, with packets at least D cycles apart: cycles")
    print(f"{'s':>5} " + " ".join(f"{KINDS[p] + ' D=' + str(d):>12}" for p, d in gaps))
    for spacing in spacings:
        print(f"{spacing_name(spacing):>5} "
              + " ".join(f"{worst[('load', spacing, p, d, 1)]['worst']:>12}" for p, d in gaps))

    print(f"\n4. Smallest s from which every larger s, and no bursts, stays within {LIMIT} cycles")
    for packets, gap in [(p, 0) for p in KINDS] + gaps:
        smallest, peak = smallest_spacing(worst, packets, gap)
        rate = "highest rate" if gap == 0 else f"at least {gap} cycles apart"
        answer = smallest if smallest else "none, the bound fails even without bursts"
        print(f"  packets {KINDS[packets]:<5} {rate:<26} s = {answer} (worst over s: {peak} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
