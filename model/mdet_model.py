METRIC_MAX = 65535
STATES = 16
LAYERS = 8
ENTRIES = 36
ENTRY_BITS = 12
WORD0_ENTRIES = 21
LLR_COUNT = 32
LLR_MAX = 31


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def mulsym(a, level, exponent):
    product = (a * abs(level)) >> exponent
    return product if level > 0 else -product


def order(mod):
    bits = mod + 1
    return bits, 1 << bits


def level(index, states):
    return 2 * index - (states - 1)


def gray(index):
    return index ^ (index >> 1)


def label_bit(index, bits, position):
    return (gray(index) >> (bits - 1 - position)) & 1


# record and sample packing

def column_entries():
    # (m, k) of e8..e35, columns 8 down to 2
    pairs = []
    for k in range(LAYERS, 1, -1):
        for m in range(1, k):
            pairs.append((m, k))
    return pairs


OFF_DIAGONAL = column_entries()


def split_record(word0, word1):
    entries = []
    for e in range(ENTRIES):
        if e < WORD0_ENTRIES:
            raw = word0 >> (ENTRY_BITS * e)
        else:
            raw = word1 >> (ENTRY_BITS * (e - WORD0_ENTRIES))
        entries.append(to_signed(raw, ENTRY_BITS))
    return entries


def pack_record(entries):
    if len(entries) != ENTRIES:
        raise ValueError("a record has 36 entries")
    word0 = 0
    word1 = 0
    for e, value in enumerate(entries):
        raw = value & 0xFFF
        if e < WORD0_ENTRIES:
            word0 |= raw << (ENTRY_BITS * e)
        else:
            word1 |= raw << (ENTRY_BITS * (e - WORD0_ENTRIES))
    return word0, word1


def split_sample(word):
    return [to_signed(word >> (ENTRY_BITS * m), ENTRY_BITS) for m in range(LAYERS)]


def pack_sample(y):
    if len(y) != LAYERS:
        raise ValueError("a sample has 8 entries")
    word = 0
    for m, value in enumerate(y):
        word |= (value & 0xFFF) << (ENTRY_BITS * m)
    return word


def record_weights(entries):
    return list(entries[:LAYERS])


def record_matrix(entries):
    # r[m][k] with 1-based m < k, zero elsewhere
    r = [[0] * (LAYERS + 1) for _ in range(LAYERS + 1)]
    for (m, k), value in zip(OFF_DIAGONAL, entries[LAYERS:]):
        r[m][k] = value
    return r


# per tone precompute

class Precompute:
    pass


def precompute(entries, y, mod):
    bits, states = order(mod)
    exponent = bits
    d = [0] + record_weights(entries)
    r = record_matrix(entries)

    pre = Precompute()
    pre.z0 = [0] + [sat((d[m] * y[m - 1]) >> 8, 14) for m in range(1, LAYERS + 1)]
    pre.p = [[0] * (LAYERS + 1) for _ in range(LAYERS + 1)]
    for m, k in OFF_DIAGONAL:
        pre.p[m][k] = sat((d[m] * r[m][k]) >> 8, 12)

    pre.ds = [[0] * states for _ in range(LAYERS + 1)]
    for k in range(1, LAYERS + 1):
        for j in range(states):
            pre.ds[k][j] = mulsym(d[k], level(j, states), exponent)

    pre.ps = {}
    for m, k in OFF_DIAGONAL:
        pre.ps[m, k] = [mulsym(pre.p[m][k], level(j, states), exponent) for j in range(states)]
    return pre


# trellis

class ToneResult:
    pass


def detect_tone(entries, y, mod, nw):
    bits, states = order(mod)
    pre = precompute(entries, y, mod)

    # residuals are indexed from 1, z[s][0] is unused
    pm = [0] + [METRIC_MAX] * (STATES - 1)
    sv = [0] * STATES
    z = [list(pre.z0) for _ in range(STATES)]
    trace = []

    # recursion of "Suboptimal MIMO Detector based on Viterbi Algorithm"
    # (Lee and Park), Section 3, equations (6) to (8), run on residuals
    # scaled by their layer weight so that the loop holds no multiply
    for k in range(LAYERS, 0, -1):
        best = [None] * STATES
        new_pm = [METRIC_MAX] * STATES
        for j in range(states):
            best_metric = None
            best_source = 0
            for i in range(STATES):
                c = clamp(z[i][k] - pre.ds[k][j], -2047, 2047)
                branch = (c * c) >> 6
                candidate = min(METRIC_MAX, pm[i] + branch)
                if best_metric is None or candidate < best_metric:
                    best_metric = candidate
                    best_source = i
            best[j] = best_source
            new_pm[j] = best_metric

        new_sv = list(sv)
        new_z = [list(row) for row in z]
        shift = 4 * (k - 1)
        for j in range(states):
            source = best[j]
            new_sv[j] = (sv[source] & ~(0xF << shift)) | (j << shift)
            row = list(z[source])
            for m in range(1, k):
                row[m] = sat(z[source][m] - pre.ps[m, k][j], 14)
            new_z[j] = row

        pm = new_pm
        sv = new_sv
        z = new_z
        trace.append({
            "layer": k,
            "pm": list(pm),
            "best": list(best),
            "sv": list(sv),
            "z": [row[1:] for row in z],
        })

    result = ToneResult()
    result.pm = pm
    result.sv = sv
    result.llr, result.word = llr_from_final(pm, sv, mod, nw)
    result.trace = trace
    result.pre = pre
    return result


# llr unit

def scale_llr(difference, nw):
    product = difference * nw
    magnitude = abs(product) >> 10
    value = magnitude if product >= 0 else -magnitude
    return clamp(value, -LLR_MAX, LLR_MAX)


def llr_from_final(pm, sv, mod, nw):
    bits, states = order(mod)
    llrs = [0] * LLR_COUNT
    for k in range(1, LAYERS + 1):
        for b in range(bits):
            min0 = None
            min1 = None
            for j in range(states):
                # layer 1 uses the candidate's own state. Other layers take
                # the 4-bit survivor field, which is below M for every state
                # the trellis can reach.
                index = j if k == 1 else (sv[j] >> (4 * (k - 1))) & 0xF
                metric = pm[j]
                if label_bit(index, bits, b):
                    if min1 is None or metric < min1:
                        min1 = metric
                else:
                    if min0 is None or metric < min0:
                        min0 = metric
            if min1 is None:
                value = -LLR_MAX
            elif min0 is None:
                value = LLR_MAX
            else:
                value = scale_llr(min0 - min1, nw)
            llrs[bits * (k - 1) + b] = value
    return llrs, llr_word(llrs)


def llr_word(llrs):
    word = 0
    for n, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * n)
    return word


def split_llr_word(word):
    return [to_signed(word >> (6 * n), 6) for n in range(LLR_COUNT)]


def detect_word(entries, sample_word, mod, nw):
    return detect_tone(entries, split_sample(sample_word), mod, nw).word


# halves and packets

def tone_count(tones):
    return 1024 if tones == 0 else tones


def as_entries(record):
    if len(record) == 2:
        return split_record(record[0], record[1])
    return list(record)


def half_words(writes, tones, records, mod, nw):
    """Return the N expected LLR words of one half in tone order.

    writes are (tone, smp_data) pairs in arrival order and records holds each
    tone's R record, as 36 entries or as (word0, word1). A tone not written
    gives 0, a later write to a tone replaces the earlier one, and a write with
    tone >= N is dropped.
    """
    tones = tone_count(tones)
    stored = {}
    for tone, data in writes:
        if tone < tones:
            stored[tone] = data
    words = []
    for tone in range(tones):
        if tone in stored:
            words.append(detect_word(as_entries(records[tone]), stored[tone], mod, nw))
        else:
            words.append(0)
    return words


class PacketResult:
    pass


def packet_words(events, tones, records, mod, nw):
    """Return the expected words of one packet from its port events.

    events are ("sample", tone, smp_data) and ("strobe",) in port order. A
    half closes when its count reaches N, or at a strobe while it holds a
    sample. Samples left in an open half at the end give no words.
    """
    tones = tone_count(tones)
    result = PacketResult()
    result.words = []
    result.halves = []
    result.missing_tones = 0
    writes = []
    count = 0

    for event in events:
        if event[0] == "sample":
            tone, data = event[1], event[2]
            if tone >= tones:
                continue
            writes.append((tone, data))
            count += 1
            if count < tones:
                continue
            closed_by = "count"
        elif event[0] == "strobe":
            if count == 0:
                continue
            closed_by = "strobe"
            result.missing_tones += tones - count
        else:
            raise ValueError("unknown event %r" % (event[0],))

        words = half_words(writes, tones, records, mod, nw)
        result.words.extend(words)
        result.halves.append((closed_by, len(writes), words))
        writes = []
        count = 0

    result.pending = len(writes)
    return result
