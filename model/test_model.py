import math
import random
import sys

from model import bse_model as bse

SEED = int(sys.argv[1]) if len(sys.argv) > 1 else 1
X_LOW = -16 << 24
X_HIGH = 11629079  # largest x below ln(2) x 2^24
LSB = 1 << 23

failures = []


def check(name, ok, detail=""):
    print("  %-4s %s%s" % ("ok" if ok else "FAIL", name, (": " + detail) if detail else ""))
    if not ok:
        failures.append(name)


# EXPONENTIAL

def exp_bound(x):
    return 3 if x <= 0 else 5


def exp_error(df, x):
    return df(x) - math.exp(x / (1 << 24)) * LSB


def boundary_points():
    points = set()
    for n in range(-24, 1):
        for k in range(64):
            y = (n << 24) + (k << 18)
            x = -((-y << 30) // bse.LOG2E)  # smallest x that reaches y
            for step in range(-3, 4):
                if X_LOW <= x + step <= X_HIGH:
                    points.add(x + step)
    points.update({X_LOW, -1, 0, 1, X_HIGH})
    return sorted(points)


def worst_errors(df, points):
    worst = {"x <= 0": (0.0, 0), "x > 0": (0.0, 0)}
    outside = []
    for x in points:
        error = exp_error(df, x)
        part = "x <= 0" if x <= 0 else "x > 0"
        if abs(error) > abs(worst[part][0]):
            worst[part] = (error, x)
        if abs(error) > exp_bound(x):
            outside.append((x, error))
    return worst, outside


def df_linear(x):
    y = (x * bse.LOG2E) >> 30
    n = y >> 24
    k = (y >> 18) % 64
    u = ((y % (1 << 18)) * bse.LN2) >> 24
    m = (bse.EXP_TABLE[k] * ((1 << 26) + u) + (1 << 25)) >> 26
    if n >= 1:
        return bse.DF_MAX
    if n <= -25:
        return 0
    return min((m + (1 << -n)) >> (1 - n), bse.DF_MAX)


def test_exponential(rng):
    print("exponential against math.exp, -16 <= x/2^24 < ln 2, error in units of 2^-23")
    table_exact = all(abs(bse.EXP_TABLE[k] - 2 ** (k / 64) * (1 << 24)) <= 0.5 for k in range(64))
    check("table entries round 2^(k/64) x 2^24", table_exact)

    boundaries = boundary_points()
    randoms = [rng.randint(X_LOW, X_HIGH) for _ in range(200000)]
    randoms += [rng.randint(-(1 << 24), X_HIGH) for _ in range(50000)]
    for label, points in (("boundaries", boundaries), ("random", randoms)):
        worst, outside = worst_errors(bse.df_of_x, points)
        for part, (error, x) in worst.items():
            print("    %-10s %-6s worst %+.3f LSB at x = %d (%.6f)" % (label, part, error, x, x / (1 << 24)))
        check("%s within 3 LSB (x <= 0) and 5 LSB (x > 0), %d points" % (label, len(points)), not outside,
              "%d outside, first %r" % (len(outside), outside[:3]) if outside else "")

    saturated = [bse.df_of_x(x) for x in (X_HIGH + 1, 1 << 24, (1 << 31) - 1)]
    check("saturates at 2^24 - 1 from ln 2 up", saturated == [bse.DF_MAX] * 3, str(saturated))
    check("zero at the most negative x", bse.df_of_x(-(1 << 31)) == 0)
    monotonic = all(bse.df_of_x(x) <= bse.df_of_x(x + 1) for x in range(-(1 << 20), 1 << 20, 37))
    check("monotonic on a sample around zero", monotonic)

    # bad exponential
    worst, outside = worst_errors(df_linear, boundaries + randoms[:20000])
    caught = len(outside) > 0
    print("    linear-only correction: %d points outside the bound, worst %+.1f LSB" % (len(outside), max(abs(worst[p][0]) for p in worst)))
    check("accuracy check catches a linear-only correction", caught)
    if caught:
        print("    caught: the accuracy assertion rejects the wrong exponential")


# DF PATH

KEY_YEARS = [0.25, 1, 2, 5, 10, 20, 30, 50]


def make_curve(rng):
    years = sorted(rng.sample(range(1, 65535), 63))
    times = [0] + years
    level = rng.uniform(-0.02, 0.08)
    slope = rng.uniform(-0.001, 0.002)
    nodes = []
    for t in times:
        age = t / 1024
        rate = level + slope * age + rng.uniform(-0.002, 0.002)
        L0 = max(-(1 << 31), round(-rate * age * (1 << 24)))
        k = max([0] + [j for j, key in enumerate(KEY_YEARS) if key <= age])
        if k < 7 and age >= KEY_YEARS[0]:
            w = min(int((age - KEY_YEARS[k]) / (KEY_YEARS[k + 1] - KEY_YEARS[k]) * 8192), 8191)
        else:
            w = 0
        nodes.append(bse.pack_node(L0, t, k, w))
    return nodes


def exact_logs(shifts, nodes):
    logs = []
    for word in nodes:
        node = bse.unpack_node(word)
        k = node["k"]
        k1 = min(k + 1, 7)
        snode = shifts[k] + (shifts[k1] - shifts[k]) * node["w"] / 8192
        logs.append(node["L0"] - snode * node["t"] / 64)
    return logs


def test_df_path(rng):
    print("DF path (node shift, interpolation, exponential) against the same steps in floating point")
    print("    bound: exp bound + e^(x/2^24) x (t/64 + 1) / 2 LSB, t the larger node time of the interval")
    checked = 0
    skipped = 0
    worst_error = 0.0
    worst_ratio = 0.0
    outside = []
    for _ in range(40):
        nodes = make_curve(rng)
        shifts = [rng.randint(-(1 << 15), (1 << 15) - 1) for _ in range(8)]
        pairs = bse.node_pairs(shifts, nodes)
        logs = exact_logs(shifts, nodes)
        times = [bse.unpack_node(word)["t"] for word in nodes]
        for _ in range(500):
            i = rng.randrange(64)
            offset = rng.randrange(1 << 16)
            L, D = pairs[i]
            x = bse.to_signed(L + ((D * offset) >> 16), 32)
            if i < 63:
                exact = logs[i] + (logs[i + 1] - logs[i]) * offset / 65536
                t_max = max(times[i], times[i + 1])
            else:
                exact = logs[63]
                t_max = times[63]
            slack = t_max / 64 + 1
            if not (X_LOW <= x <= X_HIGH and X_LOW <= exact - 1 and exact + slack < X_HIGH):
                skipped += 1
                continue
            error = bse.df_of_x(x) - math.exp(exact / (1 << 24)) * LSB
            bound = exp_bound(x) + math.exp((exact + slack) / (1 << 24)) * slack / 2
            checked += 1
            if abs(error) > abs(worst_error):
                worst_error = error
            worst_ratio = max(worst_ratio, abs(error) / bound)
            if abs(error) > bound:
                outside.append((i, offset, x, error, bound))
    full_bound = 3 + (65535 / 64 + 1) / 2
    print("    %d cashflows checked, %d skipped outside the range, worst %+.2f LSB, worst error/bound %.3f" % (checked, skipped, worst_error, worst_ratio))
    print("    bound at t = 64 years and x <= 0: %.1f LSB (%.2e relative)" % (full_bound, full_bound / LSB))
    check("DF path within the derived bound", checked > 10000 and not outside, "%d outside" % len(outside) if outside else "")


# BOOKS

def make_tile(rng, tags, length, slots=16, group_max=4):
    count = min(len(tags), length)
    cuts = sorted(rng.sample(range(1, length), count - 1)) if count > 1 else []
    sizes = [end - start for start, end in zip([0] + cuts, cuts + [length])] if count else []
    bonds = []
    for tag, size in zip(tags, sizes):
        nodes = sorted(rng.randrange(64) for _ in range(size))
        sign = -1 if rng.random() < 0.2 else 1
        flows = []
        for j, node in enumerate(nodes):
            amount = rng.randint(1, 1 << 22) if j < size - 1 else rng.randint(1 << 24, (1 << 31) - 1)
            flows.append((sign * amount, node, rng.randrange(1 << 16), tag, j == 0, j == size - 1))
        bonds.append(flows)

    words = []
    while bonds:
        group = bonds[:rng.randint(1, min(group_max, slots))]
        bonds = bonds[len(group):]
        queues = [list(flows) for flows in group]
        while queues:
            queue = rng.choice(queues)
            words.append(bse.pack_cashflow(*queue.pop(0)))
            if not queue:
                queues.remove(queue)
    return words


def make_book(rng):
    tags = list(range(256))
    rng.shuffle(tags)
    lengths = [1024, rng.randint(1, 1024), 1, 0]
    banks = []
    tcount = []
    for n in range(4):
        words = make_tile(rng, tags[64 * n:64 * n + 64], lengths[n])
        tcount.append(len(words))
        banks.append(words + [0] * (1024 - len(words)))
    return banks, tcount


def test_zero_shift(rng):
    print("zero-shift scenario on a random book")
    nodes = make_curve(rng)
    banks, tcount = make_book(rng)
    table = [bse.pack_scenario([rng.randint(-(1 << 15), (1 << 15) - 1) for _ in range(8)]) for _ in range(256)]
    table[7] = bse.pack_scenario([0] * 8)
    table[8] = bse.pack_scenario([100] * 8)
    base_pv = bse.base_pv_of(nodes, banks, tcount)
    bonds = sum(1 for n in range(4) for word in banks[n][:tcount[n]] if word & 1)
    print("    tiles hold %r cashflows, %d bonds" % (tcount, bonds))

    run = bse.run_engine(table, nodes, base_pv, banks, tcount, first=252, count=13)
    order = [entry["scenario"] for entry in run["scenarios"]]
    check("scenarios run in order and wrap mod 256", order == [252, 253, 254, 255] + list(range(9)), str(order))

    zero = run["scenarios"][order.index(7)]
    pnl = [value for results in zero["results"].values() for _, value in results]
    check("zero shift gives zero P&L for every bond", len(pnl) == bonds and not any(pnl), "%d results" % len(pnl))
    check("zero shift gives a zero total", zero["total"] == 0 and zero["beats"][-1] == (1, bse.total_beat(7, 0)))

    # rates up by 100 x 2^-20 at every key
    up = run["scenarios"][order.index(8)]
    signs_ok = True
    for n in range(4):
        amounts = {}
        for word in banks[n][:tcount[n]]:
            cashflow = bse.unpack_cashflow(word)
            amounts[cashflow["tag"]] = cashflow["amount"]
        for tag, value in up["results"][n]:
            if value * amounts[tag] > 0:
                signs_ok = False
    check("rates up lowers the PV of every long bond", signs_ok)

    largest = max(abs(entry["total"]) for entry in run["scenarios"])
    print("    largest |total| over the other scenarios %d (2^%.1f)" % (largest, math.log2(largest)))
    check("random scenarios move the total", largest > 0)

    beats_ok = True
    for entry in run["scenarios"]:
        decoded = [bse.decode_beat(last, data) for last, data in entry["beats"]]
        results = [(d["tag"], d["pnl"]) for d in decoded[:-1]]
        expected = [pair for n in range(4) for pair in entry["results"][n]]
        beats_ok &= results == expected and not any(d["last"] for d in decoded[:-1])
        beats_ok &= decoded[-1] == {"last": 1, "scenario": entry["scenario"], "total": entry["total"]}
        beats_ok &= entry["total"] == bse.to_signed(sum(value for _, value in expected), 56)
        beats_ok &= len(expected) == bonds
    check("result beats decode to results and total", beats_ok)
    check("no flags on a valid book", run["errors"] == 0 and run["done"] == 13)


# ACCUMULATOR

def test_accumulator():
    print("48-bit accumulator with 1,024 full-scale cashflows")
    pairs = {0: [(1 << 30, 0)] * 64}
    for amount in ((1 << 31) - 1, -(1 << 31)):
        words = [bse.pack_cashflow(amount, 0, 0, 1, j == 0, j == 1023) for j in range(1024)]
        c = bse.cashflow_value(amount, 1 << 30, 0, 0)
        pv = bse.run_tile(words, 1024, [0], pairs)[0]["results"]
        exact = 1024 * c
        print("    amount %d: c = %d, 1,024 x c = %d, 2^47 - |sum| = %d" % (amount, c, exact, (1 << 47) - abs(exact)))
        check("amount %d sums without wrap" % amount, pv == [(1, exact)] and -(1 << 47) <= exact < (1 << 47))


# ERRORS

def flat_pairs(scenarios):
    return {s: [(0, 0)] * 64 for s in scenarios}


def cf(amount, tag, first=False, last=False):
    return bse.pack_cashflow(amount, 0, 0, tag, first, last)


def expect_tile(name, words, expected, scenarios=(0,), slots=16, flags_in=0):
    runs = bse.run_tile(words, len(words), list(scenarios), flat_pairs(scenarios), slots, flags_in)
    got = [(run["results"], run["flags"]) for run in runs]
    check(name, got == expected, "" if got == expected else "got %r" % got)


def test_errors():
    print("error flags and switchover, x = 0 so c = 32 x amount")
    opened = [cf(1, tag, first=True) for tag in range(16)]
    closed = [cf(2, tag, last=True) for tag in range(16)]
    expect_tile("slot overflow drops a new bond", opened + [cf(100, 40, True, True)] + closed,
                [([(tag, 96) for tag in range(16)], 1)])
    expect_tile("slot overflow with 8 slots", opened[:8] + [cf(100, 40, True, True)] + closed[:8],
                [([(tag, 96) for tag in range(8)], 1)], slots=8)
    expect_tile("reopening a tag with all slots open is no overflow", opened + [cf(5, 3, first=True)] + closed,
                [([(tag, 224 if tag == 3 else 96) for tag in range(16)], 8)])
    expect_tile("unopened tag is dropped", [cf(1, 9), cf(3, 9, last=True), cf(2, 4, True, True)],
                [([(4, 64)], 2)])
    expect_tile("left open closes without a result", [cf(1, 3, first=True), cf(2, 4, True, True)],
                [([(4, 64)], 4), ([(4, 64)], 4)], scenarios=(0, 1))
    expect_tile("reopened restarts the bond", [cf(1, 6, first=True), cf(2, 6), cf(4, 6, first=True), cf(8, 6, last=True)],
                [([(6, 384)], 8)])
    expect_tile("flags are sticky from flags_in and across scenarios", [cf(1, 9, last=True), cf(7, 2, True, True)],
                [([(2, 224)], 3), ([(2, 224)], 3)], scenarios=(0, 1), flags_in=1)

    # switchover
    expect_tile("one bond of one cashflow, four scenarios", [cf(5, 5, True, True)],
                [([(5, 160)], 0)] * 4, scenarios=(0, 1, 2, 3))
    spanning = [cf(1, 5, first=True)] + [cf(1, 5) for _ in range(1022)] + [cf(1, 5, last=True)]
    expect_tile("one bond over the whole tile, three scenarios", spanning,
                [([(5, 32 * 1024)], 0)] * 3, scenarios=(0, 1, 2))
    expect_tile("same tag opens right after it closes", [cf(1, 5, True, True), cf(2, 5, True, True), cf(3, 5, first=True), cf(4, 5, last=True)],
                [([(5, 32), (5, 64), (5, 224)], 0)])

    # messages and ERRORS
    runs = bse.run_tile([cf(1, 9, last=True), cf(-1, 2, True, True)], 2, [17], flat_pairs([17]))
    messages = bse.tile_messages(runs[0])
    expected = [(0, (17 << 56) | (2 << 48) | ((1 << 48) - 32)), (1, (17 << 56) | (2 << 32))]
    check("return messages carry PV and the flags in [35:32]", messages == expected, "" if messages == expected else "got %r" % messages)
    check("abort marker has 1 in [55:48]", bse.return_end(3, 0, abort=1) == (3 << 56) | (1 << 48))

    banks = [[cf(1, n, True, True)] + [0] * 1023 for n in range(4)]
    banks[2][1] = cf(1, 50)
    table = [0] * 256
    run = bse.run_engine(table, [bse.pack_node(0, 0, 0, 0)] * 64, [0] * 256, banks, [1, 1, 2, 1], first=0, count=2)
    flags = [entry["flags"] for entry in run["scenarios"]]
    check("ERRORS holds tile 2 unopened tag in bit 9", run["errors"] == 1 << 9 and flags == [[0, 0, 2, 0]] * 2, "0x%x" % run["errors"])
    check("result beat of a negative P&L", bse.result_beat(255, 7, -1) == (255 << 56) | (7 << 48) | ((1 << 48) - 1))
    check("total beat of a negative total", bse.total_beat(1, -2) == (1 << 56) | ((1 << 56) - 2))


# LOAD STREAM

def test_load_beats():
    print("load beats")
    beats = bse.load_beats(0, [bse.pack_scenario([1, -1, 0, 0, 0, 0, 0, 2]), 5])
    check("scenario beat holds a at [127:0] and a+1 at [255:128]", beats == [(5 << 128) | (2 << 112) | (0xFFFF << 16) | 1])
    beats = bse.load_beats(2, [-1, 1, 2, 3, 4])
    check("base PV beat keeps 48 bits a word", beats == [((1 << 48) - 1) | (1 << 64) | (2 << 128) | (3 << 192), 4])


def main():
    rng = random.Random(SEED)
    print("seed %d" % SEED)
    for test in (test_exponential, test_df_path, test_zero_shift):
        test(rng)
    test_accumulator()
    test_errors()
    test_load_beats()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        failures.append("exception %r" % error)
        print("  FAIL exception: %r" % error)
    if failures:
        print("%d checks failed: %s" % (len(failures), ", ".join(failures)))
        print("MODEL FAIL")
        sys.exit(1)
    print("MODEL PASS")
