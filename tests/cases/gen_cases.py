#!/usr/bin/env python3
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1]))

from model import bse_model as model  # noqa: E402

# BOOK FILE LAYOUT
SCENARIO_BASE = 0x0000
NODE_BASE = 0x0100
PV_BASE = 0x0140
BANK_BASE = 0x0240
HEADER_BASE = 0x1240

KIND_RESULT = 1
KIND_TOTAL = 2
KIND_FLAGS = 3

KEY_TIMES = [256, 512, 1024, 2048, 5120, 10240, 20480, 30720]  # 2^-10 year units


# CURVE AND SCENARIOS

def node_word(t, L0):
    if t < KEY_TIMES[0]:
        return model.pack_node(L0, t, 0, 0)
    k = max(j for j in range(8) if KEY_TIMES[j] <= t)
    w = 0
    if k < 7:
        w = min(8191, (t - KEY_TIMES[k]) * 8192 // (KEY_TIMES[k + 1] - KEY_TIMES[k]))
    return model.pack_node(L0, t, k, w)


def base_curve(rng):
    words = []
    for i in range(61):
        t = 30720 * i * i // 3600
        rate_bp = 300 + 150 * min(t, 10240) // 10240 + rng.randint(-10, 10)
        words.append(node_word(t, -(rate_bp * t << 24) // (10000 * 1024)))

    # The last three nodes reach both ends of the exponential: DF saturates above ln 2 and is 0 below -17.3.
    words.append(model.pack_node(round(0.4 * (1 << 24)), 30720, 7, 4095))
    words.append(model.pack_node(-20 << 24, 65535, 6, 8191))
    words.append(model.pack_node(2 << 24, 30720, 7, 8191))
    return words


def scenario_word(rng, kind="random"):
    if kind == "zero":
        return model.pack_scenario([0] * 8)
    if kind == "extreme":
        return model.pack_scenario([rng.choice([-32768, 32767, -32767, 0]) for _ in range(8)])
    return model.pack_scenario([sum(rng.randint(-3000, 3000) for _ in range(3)) for _ in range(8)])


# CASHFLOWS

def amount(rng):
    roll = rng.random()
    if roll < 0.04:
        return rng.choice([-(1 << 31), (1 << 31) - 1, 0, 1, -1])
    if roll < 0.25:
        return rng.randint(-(1 << 31), (1 << 31) - 1)
    return rng.randint(10_000, 1_000_000_000)


def cashflow(rng, tag, first, last):
    node = rng.randint(61, 63) if rng.random() < 0.05 else rng.randint(0, 60)
    offset = rng.choice([0, 65535]) if rng.random() < 0.05 else rng.randint(0, 65535)
    return model.pack_cashflow(amount(rng), node, offset, tag, first, last)


def interleave(rng, bonds):
    """Cashflow slots (tag, first, last) for bonds given as (tag, size), shuffled with each bond kept in order."""
    order = [tag for tag, size in bonds for _ in range(size)]
    rng.shuffle(order)
    remaining = dict(bonds)
    seen = set()
    slots = []
    for tag in order:
        first = tag not in seen
        seen.add(tag)
        remaining[tag] -= 1
        slots.append((tag, first, remaining[tag] == 0))
    return slots


def in_sequence(bonds):
    slots = []
    for tag, size in bonds:
        slots += [(tag, j == 0, j == size - 1) for j in range(size)]
    return slots


def split_sizes(rng, total, count, smallest):
    cuts = sorted(rng.sample(range(1, total - count * (smallest - 1)), count - 1))
    parts = [b - a for a, b in zip([0] + cuts, cuts + [total - count * (smallest - 1)])]
    return [part + smallest - 1 for part in parts]


# BOOK RULES

def most_open(slots):
    open_tags, most = set(), 0
    for tag, first, last in slots:
        if first:
            open_tags.add(tag)
        most = max(most, len(open_tags))
        if last:
            open_tags.discard(tag)
    return most


def throughput_excess(slots):
    """Largest closes - (floor(n/4) + 8) over all windows, taken over two scenarios back to back."""
    closes = [int(last) for _, _, last in slots] * 2
    prefix = [0]
    for close in closes:
        prefix.append(prefix[-1] + close)
    worst = -(1 << 30)
    length = len(slots)
    for start in range(length):
        for end in range(start + 1, start + length + 1):
            worst = max(worst, prefix[end] - prefix[start] - ((end - start) // 4 + 8))
    return worst


def check_clean(book):
    tags = set()
    for tile in range(4):
        slots = book["slots"][tile]
        assert len(slots) == book["tcount"][tile]
        assert most_open(slots) <= model.SLOTS
        bond_tags = {tag for tag, first, _ in slots if first}
        assert not bond_tags & tags, "tag in two tiles"
        tags |= bond_tags


# EXPONENTIAL TARGETS

ENTRY = 1 << 18  # y units in one table entry


def df_of_y(y, q_error=0):
    """DF as the model forms it from y, with q moved by q_error."""
    n, k, r = y >> 24, (y >> 18) % 64, y % ENTRY
    u = (r * model.LN2) >> 24
    q = ((u * u) >> 27) + q_error
    p = (1 << 26) + u + q
    m = (model.EXP_TABLE[k] * p + (1 << 25)) >> 26
    if n >= 1:
        return model.DF_MAX
    if n <= -25:
        return 0
    return min((m + (1 << -n)) >> (1 - n), model.DF_MAX)


def square_edges(limit):
    """(distance, side, y) at n = -1 where u * u is within distance (at most limit) of a multiple of 2^27, so that a
    squarer error of that size moves q by side, and DF moves with it. Nearest first."""
    found = []
    for r in range(ENTRY):
        u = (r * model.LN2) >> 24
        rest = (u * u) % (1 << 27)
        for side, distance in ((1, (1 << 27) - rest), (-1, rest + 1)):
            if distance <= limit:
                for k in range(64):
                    y = -(1 << 24) + (k << 18) + r
                    if df_of_y(y, side) != df_of_y(y):
                        found.append((distance, side, y))
    return sorted(found)


def steer(y_goal, pairs, scenarios, exact):
    """(miss, scenario, node, offset, x) whose y is nearest y_goal within its table entry, or None."""
    x_goal = -(-(y_goal << 30) // model.LOG2E)
    best = None
    for s in scenarios:
        for node in range(64):
            L, D = pairs[s][node]
            if D == 0 or not min(L, L + D) <= x_goal <= max(L, L + D):
                continue
            guess = ((x_goal - L) << 16) // D
            for offset in range(max(0, guess - 3), min(65535, guess + 3) + 1):
                x = model.to_signed(L + ((D * offset) >> 16), 32)
                y = (x * model.LOG2E) >> 30
                miss = abs(y - y_goal)
                if y // ENTRY != y_goal // ENTRY or (exact and miss) or (best and best[0] <= miss):
                    continue
                best = (miss, s, node, offset, x)
        if best and best[0] == 0:
            break
    return best


def exponential_targets(rng, curve, table, banks, first, count, per_side=32):
    """Moves some cashflows of every tile onto chosen values of x, each in one scenario of the run: both edges of
    every table entry, and places where q is one unit from rounding the other way."""
    scenarios = [(first + j) % 256 for j in range(count)]
    pairs = {s: model.node_pairs(model.unpack_scenario(table[s]), curve) for s in scenarios}
    targets = []

    # table entry edges, n = -1
    for k in range(64):
        turn = scenarios[k % count:] + scenarios[:k % count]
        for y in (-(1 << 24) + k * ENTRY, -(1 << 24) + (k + 1) * ENTRY - 1):
            place = steer(y, pairs, turn, False)
            assert place, "no node of the curve reaches entry %d" % k
            targets.append(place)

    # squarer rounding, each r once
    taken = {1: 0, -1: 0}
    used = set()
    for index, (_, side, y) in enumerate(square_edges(1 << 14)):
        if taken[side] == per_side or y % ENTRY in used:
            continue
        turn = scenarios[index % count:] + scenarios[:index % count]
        place = steer(y, pairs, turn, True)
        if place:
            targets.append(place)
            taken[side] += 1
            used.add(y % ENTRY)

    # Large amounts, so that one unit of DF shows in c.
    for tile in banks:
        for j, (_, _, node, offset, x) in enumerate(targets):
            assert df_of_y((x * model.LOG2E) >> 30) == model.df_of_x(x)
            place = 1 + j * 1024 // len(targets)
            old = model.unpack_cashflow(tile[place])
            amount = rng.choice((-1, 1)) * rng.randint(1 << 30, (1 << 31) - 1)
            tile[place] = model.pack_cashflow(amount, node, offset, old["tag"], old["first"], old["last"])


# BOOK WRITER

def make_book(name, rng, slots, scenarios, first, count, pv="true", node_start=0, pv_start=0, pv_words=256,
              scen_start=None, bank_start=0, scenario_kinds=None, targets=False):
    curve = base_curve(rng)
    table = [0] * 256
    for j in range(scenarios):
        kind = (scenario_kinds or {}).get(j, "random")
        table[(first + j) % 256] = scenario_word(rng, kind)
    banks = [[cashflow(rng, *slot) for slot in tile] + [0] * (1024 - len(tile)) for tile in slots]
    tcount = [len(tile) for tile in slots]
    if targets:
        exponential_targets(rng, curve, table, banks, first, count)

    base_pv = model.base_pv_of(curve, banks, tcount)
    if pv == "random":
        base_pv = [model.to_signed(rng.getrandbits(48), 48) for _ in range(256)]
    elif pv == "negative":
        base_pv = [model.to_signed((1 << 47) - 1 - rng.getrandbits(20), 48) for _ in range(256)]

    return {"name": name, "slots": slots, "curve": curve, "table": table, "banks": banks, "tcount": tcount,
            "base_pv": base_pv, "first": first, "count": count, "node_start": node_start, "pv_start": pv_start,
            "pv_words": pv_words,
            "scen_start": first if scen_start is None else scen_start, "scen_words": scenarios, "bank_start": bank_start}


def bank_words(book, tile):
    tcount = book["tcount"][tile]
    if tcount == 0:
        return 0
    if tcount == 1024:
        return 1024
    lead = (1024 - book["bank_start"]) % 1024
    return -(-(tcount + lead) // 4) * 4


def ranged(base, start, count, size, words, digits):
    """Lines for words start to start + count - 1, wrapping at size, as the load will read them."""
    lines = []
    for index in [(start + j) % size for j in range(count)]:
        if index == start or index == 0:
            lines.append("@%04x" % (base + index))
        lines.append("%0*x" % (digits, words[index]))
    return lines


def write_book(book):
    pv = [value & ((1 << 48) - 1) for value in book["base_pv"]]
    lines = ranged(SCENARIO_BASE, book["scen_start"], book["scen_words"], 256, book["table"], 32)
    lines += ranged(NODE_BASE, book["node_start"], 64, 64, book["curve"], 16)
    lines += ranged(PV_BASE, book["pv_start"], book["pv_words"], 256, pv, 12)
    for tile in range(4):
        words = book["banks"][tile]
        used = [j for j in range(1024) if words[j]]
        if used:
            lines.append("@%04x" % (BANK_BASE + 1024 * tile))
            lines += ["%016x" % word for word in words[:used[-1] + 1]]
    header = book["tcount"] + [book["first"], book["count"], book["pv_start"], book["pv_words"], book["scen_start"],
                               book["scen_words"], book["node_start"], book["bank_start"]]
    header += [bank_words(book, tile) for tile in range(4)]
    lines.append("@%04x" % HEADER_BASE)
    lines += ["%x" % value for value in header]
    (CASES / ("%s.hex" % book["name"])).write_text("\n".join(lines) + "\n")


def record(kind, tile, value):
    return "%x%x00%016x" % (kind, tile, value & ((1 << 64) - 1))


def write_expect(book):
    outcome = model.run_engine(book["table"], book["curve"], book["base_pv"], book["banks"], book["tcount"],
                               book["first"], book["count"])
    lines = []
    flags = outcome["scenarios"][0]["flags"]
    for tile in range(4):
        lines.append(record(KIND_FLAGS, tile, flags[tile]))
    for run in outcome["scenarios"]:
        s = run["scenario"]
        for tile in range(4):
            for tag, pnl in run["results"][tile]:
                lines.append(record(KIND_RESULT, tile, model.result_beat(s, tag, pnl)))
        lines.append(record(KIND_TOTAL, 0, model.total_beat(s, run["total"])))
    (CASES / ("%s_expect.hex" % book["name"])).write_text("\n".join(lines) + "\n")
    return outcome


# BOOKS

def spread(rng, tags, length):
    """Bonds that all open at the start of a stretch and close at evenly spaced places, middles drawn at random."""
    count = len(tags)
    closes = {count - 1 + (j + 1) * (length - count) // count: j for j in range(count)}
    slots = [(tag, True, False) for tag in tags]
    for place in range(count, length):
        if place in closes:
            slots.append((tags[closes[place]], False, True))
        else:
            still_open = [j for j in range(count) if max(p for p, k in closes.items() if k == j) > place]
            slots.append((tags[rng.choice(still_open)], False, False))
    return slots


def workload(rng):
    # Every tile has the same shape, so all four reach their densest closes in the same cycles.
    tags = list(range(256))
    rng.shuffle(tags)
    # A burst of ten single-cashflow bonds goes two cashflows into a stretch, which puts the densest window at
    # exactly floor(n/4) + 8 closes.
    plan = [(3, 60, False), (5, 120, True), (model.SLOTS, 420, False), (1, 150, True), (4, 100, False),
            (21 - model.SLOTS, 144, True)]
    order = iter(range(64))
    shape = []
    for bonds, length, with_burst in plan:
        stretch = spread(rng, [next(order) for _ in range(bonds)], length)
        if with_burst:
            stretch[2:2] = [(next(order), True, True) for _ in range(10)]
        shape += stretch
    assert len(shape) == 1024 and throughput_excess(shape) == 0 and most_open(shape) == model.SLOTS
    slots = [[(tags[64 * tile + j], first, last) for j, first, last in shape] for tile in range(4)]
    book = make_book("workload", rng, slots, 10, 250, 10, pv_start=128, node_start=32, bank_start=512,
                     scenario_kinds={2: "zero", 7: "extreme"}, targets=True)
    check_clean(book)
    return book


def groups_of(rng, tags, length, most_bonds):
    bonds = rng.randint(2, min(most_bonds, length // 2))
    sizes = split_sizes(rng, length, bonds, 1)
    chosen = [tags.pop() for _ in range(bonds)]
    slots = []
    start = 0
    while start < bonds:
        width = rng.randint(1, 4)
        slots += interleave(rng, list(zip(chosen[start:start + width], sizes[start:start + width])))
        start += width
    return slots


def small(rng):
    tags = list(range(256))
    rng.shuffle(tags)
    slots = []
    for tile in range(4):
        length = rng.randint(24, 40)
        lead = [(tags.pop(), True, False)]  # first result no earlier than the sixth cashflow
        body = groups_of(rng, tags, length - 6, 8)
        lead_tag = lead[0][0]
        slots.append(lead + [(lead_tag, False, False)] * 4 + [(lead_tag, False, True)] + body)
    book = make_book("small", rng, slots, 16, 1, 16, pv="random", bank_start=1022)
    check_clean(book)
    return book


def tiny(rng):
    slots = []
    for tile in range(4):
        a, b = 2 * tile, 2 * tile + 1
        slots.append([(a, True, False), (b, True, False), (a, False, True), (b, False, True)])
    book = make_book("tiny", rng, slots, 4, 0, 4, pv_words=8)
    check_clean(book)
    return book


def burst(rng):
    tags = list(range(256))
    rng.shuffle(tags)
    slots = [in_sequence([(tags[64 * tile + j], 2) for j in range(64)]) for tile in range(4)]
    book = make_book("burst", rng, slots, 3, 0, 3)
    check_clean(book)
    return book


def singles(rng):
    tags = list(range(256))
    rng.shuffle(tags)
    slots = [in_sequence([(tags[64 * tile + j], 1) for j in range(64)]) for tile in range(4)]
    book = make_book("singles", rng, slots, 2, 20, 2)
    check_clean(book)
    return book


def onebond(rng):
    tags = rng.sample(range(256), 4)
    lengths = [256, 200, 160, 1]
    slots = [in_sequence([(tags[tile], lengths[tile])]) for tile in range(4)]
    book = make_book("onebond", rng, slots, 6, 10, 6)
    check_clean(book)
    return book


def ends(rng):
    # Each tile ends with a close on its last two cashflows, and the tiles end 0, 0, 1 and 2 cycles apart.
    tags = list(range(256))
    rng.shuffle(tags)
    slots = []
    for length in (200, 200, 201, 202):
        body = groups_of(rng, tags, length - 3, 12)
        closing = tags.pop()
        single = tags.pop()
        slots.append(body[:-1] + [(closing, True, False), body[-1], (closing, False, True), (single, True, True)])
        assert len(slots[-1]) == length
    book = make_book("ends", rng, slots, 8, 40, 8, pv="random")
    check_clean(book)
    return book


def errors(rng):
    tags = iter(rng.sample(range(256), 64))
    slots = []

    # overflow: a single-cashflow bond while every slot is open
    wide = [next(tags) for _ in range(model.SLOTS)]
    extra = next(tags)
    tile = [(tag, True, False) for tag in wide] + [(extra, True, True)]
    tile += [(tag, False, True) for tag in wide] + [(next(tags), True, True)]
    slots.append(tile)

    # unopened tag: a middle and a last cashflow of a tag that is not open
    bond, stray = next(tags), next(tags)
    slots.append([(bond, True, False), (stray, False, False), (bond, False, False), (stray, False, True),
                  (bond, False, True), (next(tags), True, True)])

    # left open: a bond with no last cashflow
    bond, left = next(tags), next(tags)
    slots.append([(bond, True, False), (left, True, False), (bond, False, True), (left, False, False)])

    # reopened: a second first cashflow of an open tag, while every slot is open
    bond, other = next(tags), next(tags)
    wide = [next(tags) for _ in range(model.SLOTS - 1)]
    tile = [(bond, True, False), (bond, False, False), (other, True, True)] + [(tag, True, False) for tag in wide]
    tile += [(bond, True, False), (bond, False, False), (bond, False, True)] + [(tag, False, True) for tag in wide]
    slots.append(tile)

    return make_book("errors", rng, slots, 3, 60, 3)


def unequal(rng):
    tags = list(range(256))
    rng.shuffle(tags)
    wide = [(tags.pop(), rng.randint(1, 5)) for _ in range(64)]
    slots = [in_sequence(wide), [(tags.pop(), True, True)], [], []]
    book = make_book("unequal", rng, slots, 8, 100, 8, pv="negative")
    check_clean(book)
    return book


def clear_pair(rng, name, lengths, scenarios, stray_counted):
    # Each tile holds a legal book followed by one cashflow of a tag that no bond of the book opens.
    tags = list(range(256))
    rng.shuffle(tags)
    legal = []
    for length in lengths:
        if length < 4:
            legal.append(in_sequence([(tags.pop(), 1), (tags.pop(), length - 1)]))
        else:
            legal.append(groups_of(rng, tags, length, 12))
    slots = [body + [(tags.pop(), False, False)] for body in legal]
    book = make_book(name, rng, slots, scenarios, 0, scenarios)
    check_clean({"slots": legal, "tcount": [len(body) for body in legal]})
    if not stray_counted:
        book["tcount"] = [len(body) for body in legal]
    return book


# The books of each pair take the same seed, so they hold the same memory image and differ in TCOUNTn alone.
def clear(rng):
    return clear_pair(rng, "clear", (3, 30, 60, 150), 8, False)


def clear_stray(rng):
    return clear_pair(rng, "clear_stray", (3, 30, 60, 150), 8, True)


def sweep(rng):
    return clear_pair(rng, "sweep", (2, 12, 28, 60), 2, False)


def sweep_stray(rng):
    return clear_pair(rng, "sweep_stray", (2, 12, 28, 60), 2, True)


def empty(rng):
    return make_book("empty", rng, [[], [], [], []], 4, 5, 4)


def wrap(rng):
    slots = [[(17, True, True)], [], [], in_sequence([(230, 3)])]
    book = make_book("wrap", rng, slots, 256, 200, 256)
    check_clean(book)
    return book


BOOKS = [(workload, 1), (small, 2), (tiny, 3), (burst, 4), (singles, 5), (onebond, 6), (ends, 7), (errors, 8),
         (unequal, 9), (empty, 10), (wrap, 11), (clear, 12), (clear_stray, 12),
         (sweep, 13), (sweep_stray, 13)]


def main():
    for build, seed in BOOKS:
        book = build(random.Random(seed))
        write_book(book)
        outcome = write_expect(book)
        results = sum(len(run["results"][tile]) for run in outcome["scenarios"] for tile in range(4))
        print("%-11s tcount %-20s scenarios %3d  results %5d  errors %05x" % (
            book["name"], book["tcount"], book["count"], results, outcome["errors"]))


if __name__ == "__main__":
    main()
