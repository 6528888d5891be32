SLOTS = 12
NODES = 64
KEYS = 8
TAGS = 256
BANK_WORDS = 1024
TILES = 4

LOG2E = 1549082005  # log2(e) x 2^30
LN2 = 46516320  # ln(2) x 2^26
DF_MAX = (1 << 24) - 1

FLAG_OVERFLOW = 1
FLAG_UNOPENED = 2
FLAG_LEFT_OPEN = 4
FLAG_REOPENED = 8


# WORD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_scenario(shifts):
    assert len(shifts) == KEYS
    word = 0
    for k, shift in enumerate(shifts):
        assert -(1 << 15) <= shift < (1 << 15)
        word |= (shift & 0xFFFF) << (16 * k)
    return word


def unpack_scenario(word):
    return [to_signed(field(word, 16 * k + 15, 16 * k), 16) for k in range(KEYS)]


def pack_node(L0, t, k, w):
    assert -(1 << 31) <= L0 < (1 << 31)
    assert 0 <= t < (1 << 16) and 0 <= k < KEYS and 0 <= w < (1 << 13)
    return ((L0 & 0xFFFFFFFF) << 32) | (t << 16) | (k << 13) | w


def unpack_node(word):
    return {
        "L0": to_signed(field(word, 63, 32), 32),
        "t": field(word, 31, 16),
        "k": field(word, 15, 13),
        "w": field(word, 12, 0),
    }


def pack_cashflow(amount, node, offset, tag, first, last):
    assert -(1 << 31) <= amount < (1 << 31)
    assert 0 <= node < NODES and 0 <= offset < (1 << 16) and 0 <= tag < TAGS
    return ((amount & 0xFFFFFFFF) << 32) | (node << 26) | (offset << 10) | (tag << 2) | (int(bool(first)) << 1) | int(bool(last))


def unpack_cashflow(word):
    return {
        "amount": to_signed(field(word, 63, 32), 32),
        "node": field(word, 31, 26),
        "offset": field(word, 25, 10),
        "tag": field(word, 9, 2),
        "first": field(word, 1, 1),
        "last": field(word, 0, 0),
    }


# EXPONENTIAL

def _table_entry(k):
    # Round 2^(k/64) x 2^24 with integers only, so the table never depends on the host libm.
    target = 1 << (64 * 25 + k)
    entry = int(2.0 ** (k / 64) * (1 << 24))
    for candidate in (entry - 1, entry, entry + 1):
        if (2 * candidate - 1) ** 64 <= target < (2 * candidate + 1) ** 64:
            return candidate
    raise AssertionError("no table entry for k = %d" % k)


EXP_TABLE = [_table_entry(k) for k in range(64)]


def df_of_x(x):
    x = to_signed(x, 32)
    y = (x * LOG2E) >> 30
    n = y >> 24
    k = (y >> 18) % 64
    r = y % (1 << 18)
    u = (r * LN2) >> 24
    q = (u * u) >> 27
    p = (1 << 26) + u + q
    m = (EXP_TABLE[k] * p + (1 << 25)) >> 26
    if n >= 1:
        return DF_MAX
    if n <= -25:
        return 0
    return min((m + (1 << -n)) >> (1 - n), DF_MAX)


def cashflow_value(amount, L, D, offset):
    x = to_signed(L + ((D * offset) >> 16), 32)
    return (df_of_x(x) * amount) >> 18


# CURVE

def node_pairs(shifts, nodes):
    assert len(shifts) == KEYS and len(nodes) == NODES
    logs = []
    for word in nodes:
        node = unpack_node(word)
        k = node["k"]
        k1 = min(k + 1, KEYS - 1)
        snode = shifts[k] + (((shifts[k1] - shifts[k]) * node["w"]) >> 13)
        logs.append(to_signed(node["L0"] - ((snode * node["t"]) >> 6), 32))

    pairs = []
    for i in range(NODES):
        step = to_signed(logs[i + 1] - logs[i], 32) if i < NODES - 1 else 0
        pairs.append((logs[i], step))
    return pairs


# TILE

def run_tile(cashflows, count, scenarios, pairs, slots=SLOTS, flags_in=0):
    assert 0 <= count <= BANK_WORDS and len(cashflows) >= count
    decoded = [unpack_cashflow(word) for word in cashflows[:count]]
    flags = flags_in & 0xF
    runs = []
    for s in scenarios:
        curve = pairs[s]
        open_bonds = {}
        results = []
        for cf in decoded:
            L, D = curve[cf["node"]]
            c = cashflow_value(cf["amount"], L, D, cf["offset"])
            tag = cf["tag"]

            # open, join or drop
            if cf["first"]:
                if tag in open_bonds:
                    flags |= FLAG_REOPENED
                elif len(open_bonds) >= slots:
                    flags |= FLAG_OVERFLOW
                    continue
                open_bonds[tag] = c
            elif tag in open_bonds:
                open_bonds[tag] += c
            else:
                flags |= FLAG_UNOPENED
                continue

            # close
            if cf["last"]:
                results.append((tag, to_signed(open_bonds.pop(tag), 48)))

        if open_bonds:
            flags |= FLAG_LEFT_OPEN
        runs.append({"scenario": s & 0xFF, "results": results, "flags": flags})
    return runs


def return_result(s, tag, pv):
    return ((s & 0xFF) << 56) | ((tag & 0xFF) << 48) | (pv & ((1 << 48) - 1))


def return_end(s, flags, abort=0):
    return ((s & 0xFF) << 56) | (int(bool(abort)) << 48) | ((flags & 0xF) << 32)


def tile_messages(run):
    s = run["scenario"]
    messages = [(0, return_result(s, tag, pv)) for tag, pv in run["results"]]
    messages.append((1, return_end(s, run["flags"])))
    return messages


# RESULT STREAM

def result_beat(s, tag, pnl):
    return ((s & 0xFF) << 56) | ((tag & 0xFF) << 48) | (pnl & ((1 << 48) - 1))


def total_beat(s, total):
    return ((s & 0xFF) << 56) | (total & ((1 << 56) - 1))


def decode_beat(last, data):
    if last:
        return {"last": 1, "scenario": field(data, 63, 56), "total": to_signed(field(data, 55, 0), 56)}
    return {"last": 0, "scenario": field(data, 63, 56), "tag": field(data, 55, 48), "pnl": to_signed(field(data, 47, 0), 48)}


# ENGINE

def run_engine(scenario_table, base_curve, base_pv, banks, tcount, first, count, slots=SLOTS, flags_in=None):
    assert len(scenario_table) == TAGS and len(base_curve) == NODES and len(base_pv) == TAGS
    assert len(banks) == TILES and len(tcount) == TILES
    assert 1 <= count <= 256
    scenarios = [(first + j) % 256 for j in range(count)]
    pairs = {s: node_pairs(unpack_scenario(scenario_table[s]), base_curve) for s in scenarios}
    if flags_in is None:
        flags_in = [0] * TILES

    tile_runs = [run_tile(banks[n], tcount[n], scenarios, pairs, slots, flags_in[n]) for n in range(TILES)]

    runs = []
    errors = 0
    for j, s in enumerate(scenarios):
        results = {}
        beats = []
        total = 0
        flags = []
        for n in range(TILES):
            run = tile_runs[n][j]
            results[n] = []
            for tag, pv in run["results"]:
                pnl = to_signed(pv - base_pv[tag], 48)
                results[n].append((tag, pnl))
                beats.append((0, result_beat(s, tag, pnl)))
                total += pnl
            flags.append(run["flags"])
            errors |= run["flags"] << (4 * n)
        total = to_signed(total, 56)
        beats.append((1, total_beat(s, total)))
        runs.append({"scenario": s, "results": results, "beats": beats, "total": total, "flags": flags, "errors": errors})
    return {"scenarios": runs, "errors": errors, "done": count}


def base_pv_of(base_curve, banks, tcount, slots=SLOTS):
    pairs = {0: node_pairs([0] * KEYS, base_curve)}
    pv = [0] * TAGS
    for n in range(TILES):
        for tag, value in run_tile(banks[n], tcount[n], [0], pairs, slots)[0]["results"]:
            pv[tag] = value
    return pv


# LOAD STREAM

def load_beats(target, words):
    per_beat = 2 if target == 0 else 4
    width = 128 if target == 0 else 64
    mask = (1 << (48 if target == 2 else width)) - 1
    beats = []
    for start in range(0, len(words), per_beat):
        beat = 0
        for j, word in enumerate(words[start:start + per_beat]):
            beat |= (word & mask) << (width * j)
        beats.append(beat)
    return beats
