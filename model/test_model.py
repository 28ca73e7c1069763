#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import mdet_model as model

CASE_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


# case file replay

def read_case(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != 68:
                raise ValueError("%s:%d: record is not 68 hex digits" % (path, number))
            records.append((int(line[:4], 16), int(line[4:], 16)))
    return records


def replay_case(path):
    records = read_case(path)
    if records[-1][0] != gen_cases.CODE_END:
        raise ValueError("%s: no END record" % path)

    packets = []
    for code, payload in records[:-1]:
        if code == gen_cases.CODE_PACKET:
            packet = {
                "mod": payload & 0x3,
                "tones": (payload >> 16) & 0x3FF,
                "nw": (payload >> 32) & 0xFF,
                "words": [],
                "events": [],
                "expected": [],
            }
            packets.append(packet)
        elif code == gen_cases.CODE_RWORD:
            packet["words"].append(payload)
        elif code == gen_cases.CODE_SAMPLE:
            data = payload & ((1 << 96) - 1)
            packet["events"].append(("sample", (payload >> 96) & 0x3FF, data))
        elif code == gen_cases.CODE_STROBE:
            packet["events"].append(("strobe",))
        elif code == gen_cases.CODE_EXPECT:
            packet["expected"].append(payload)
        else:
            raise ValueError("%s: unknown record code %04x" % (path, code))
    return packets


def check_case(path):
    errors = []
    for index, packet in enumerate(replay_case(path)):
        tones = model.tone_count(packet["tones"])
        words = packet["words"]
        if len(words) != 2 * tones:
            errors.append("packet %d: %d R words for %d tones" % (index, len(words), tones))
            continue
        records = [(words[2 * tone], words[2 * tone + 1]) for tone in range(tones)]
        result = model.packet_words(packet["events"], tones, records, packet["mod"], packet["nw"])
        if result.pending:
            errors.append("packet %d: %d samples left in an open half" % (index, result.pending))
        if len(result.words) != len(packet["expected"]):
            errors.append("packet %d: %d words expected, model gives %d"
                          % (index, len(packet["expected"]), len(result.words)))
        for position, (want, got) in enumerate(zip(packet["expected"], result.words)):
            if want != got:
                errors.append("packet %d word %d: file %048x model %048x" % (index, position, want, got))
    return errors


# arithmetic

@test
def test_primitives():
    assert model.sat(9000, 14) == 8191
    assert model.sat(-9000, 14) == -8192
    assert model.mulsym(-3, 3, 2) == -3
    assert model.mulsym(-3, -3, 2) == 3
    assert model.mulsym(5, -15, 4) == -4
    assert model.scale_llr(-5, 255) == -1
    assert model.scale_llr(-4, 255) == 0
    assert model.scale_llr(5, 255) == 1
    assert model.scale_llr(65535, 1) == 31
    assert model.scale_llr(-65535, 255) == -31
    assert [model.gray(i) for i in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert [model.level(i, 4) for i in range(4)] == [-3, -1, 1, 3]


@test
def test_precompute_floors():
    entries = [-1] * 8 + [3] * 28
    pre = model.precompute(entries, [1] * 8, 3)
    assert pre.z0[1:] == [-1] * 8
    assert pre.p[1][8] == -1
    full = [-2048] * 36
    pre = model.precompute(full, [-2048] * 8, 3)
    assert pre.z0[1:] == [8191] * 8
    assert pre.p[1][2] == 2047
    assert pre.ds[8][0] == 1920
    assert pre.ds[8][15] == -1920


# packing

@test
def test_record_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        entries = [rng.randrange(-2048, 2048) for _ in range(36)]
        word0, word1 = model.pack_record(entries)
        assert word0 >> 252 == 0 and word1 >> 180 == 0
        assert model.split_record(word0, word1) == entries
        noisy0 = word0 | (0xF << 252)
        noisy1 = word1 | (((1 << 76) - 1) << 180)
        assert model.split_record(noisy0, noisy1) == entries
    entries = list(range(36))
    word0, word1 = model.pack_record(entries)
    assert (word0 >> (12 * 20)) & 0xFFF == 20
    assert word1 & 0xFFF == 21
    assert (word1 >> (12 * 14)) & 0xFFF == 35


@test
def test_record_entry_order():
    entries = list(range(36))
    matrix = model.record_matrix(entries)
    assert matrix[1][8] == 8 and matrix[7][8] == 14
    assert matrix[1][7] == 15 and matrix[6][7] == 20
    assert matrix[1][3] == 33 and matrix[2][3] == 34
    assert matrix[1][2] == 35


@test
def test_sample_and_llr_round_trip():
    rng = random.Random(12)
    for _ in range(200):
        y = [rng.randrange(-2048, 2048) for _ in range(8)]
        word = model.pack_sample(y)
        assert word >> 96 == 0
        assert model.split_sample(word) == y
        llrs = [rng.randrange(-31, 32) for _ in range(32)]
        assert model.split_llr_word(model.llr_word(llrs)) == llrs
    assert model.llr_word([-1] + [0] * 31) == 0x3F
    assert model.llr_word([0] * 31 + [1]) == 1 << 186


# trellis

@test
def test_hand_worked_qpsk():
    entries = [256] * 8 + [0] * 28
    result = model.detect_tone(entries, [128] * 8, 0, 20)
    assert result.pm[:2] == [1024, 0]
    assert result.pm[2:] == [65535] * 14
    assert result.sv[1] == 0x11111111
    assert result.sv[0] == 0x11111110
    assert result.llr == [20] + [31] * 7 + [0] * 24
    assert result.word == model.llr_word(result.llr)


@test
def test_ties_go_to_lower_source():
    entries = [256] * 8 + [0] * 28
    result = model.detect_tone(entries, [0] * 8, 0, 255)
    for step in result.trace:
        assert step["best"][:2] == [0, 0]
    assert result.pm[:2] == [2048, 2048]
    assert result.sv[:2] == [0, 1]
    assert result.llr == [0] + [-31] * 7 + [0] * 24


@test
def test_trace_shape():
    rng = random.Random(13)
    entries = [rng.randrange(-600, 600) for _ in range(36)]
    y = [rng.randrange(-300, 300) for _ in range(8)]
    result = model.detect_tone(entries, y, 1, 64)
    assert [step["layer"] for step in result.trace] == list(range(8, 0, -1))
    for step in result.trace:
        assert len(step["pm"]) == 16 and len(step["z"]) == 16
        assert all(source is not None for source in step["best"][:4])
        assert all(source is None for source in step["best"][4:])
        assert step["pm"][4:] == [65535] * 12
    assert result.trace[-1]["pm"] == result.pm


@test
def test_survivor_metrics_replay():
    rng = random.Random(14)
    for mod in range(4):
        _, states = model.order(mod)
        for _ in range(20):
            entries = [rng.randrange(-1024, 1024) for _ in range(36)]
            entries[:8] = [rng.randrange(64, 1200) for _ in range(8)]
            y = [rng.randrange(-400, 400) for _ in range(8)]
            result = model.detect_tone(entries, y, mod, 64)
            pre = result.pre
            for j in range(states):
                z = list(pre.z0)
                metric = 0
                for k in range(8, 0, -1):
                    s = (result.sv[j] >> (4 * (k - 1))) & 0xF
                    c = model.clamp(z[k] - pre.ds[k][s], -2047, 2047)
                    metric = min(65535, metric + ((c * c) >> 6))
                    for m in range(1, k):
                        z[m] = model.sat(z[m] - pre.ps[m, k][s], 14)
                assert metric == result.pm[j], (mod, j)
                assert result.sv[j] & 0xF == j


@test
def test_noiseless_signs_give_bits():
    rng = random.Random(15)
    checked = 0
    for mod in range(4):
        bits, _ = model.order(mod)
        taps = gen_cases.channel_taps(rng)
        for frequency in range(0, 1024, 16):
            tone = gen_cases.make_tone(taps, frequency, 2.0)
            # weak layers lose the sign to quantisation, so keep weights of 0.5 and up
            if min(tone.entries[:8]) < 128:
                continue
            indices, y = gen_cases.transmit(rng, tone, mod, 0.0)
            result = model.detect_tone(tone.entries, y, mod, 64)
            for k in range(1, 9):
                for b in range(bits):
                    value = result.llr[bits * (k - 1) + b]
                    if model.label_bit(indices[k - 1], bits, b):
                        assert value > 0, (mod, frequency, k, b, value)
                    else:
                        assert value < 0, (mod, frequency, k, b, value)
            assert all(value == 0 for value in result.llr[8 * bits:])
            checked += 1
    assert checked > 100, checked


# llr unit

@test
def test_masked_states_ignored():
    rng = random.Random(16)
    for mod in range(3):
        _, states = model.order(mod)
        for _ in range(50):
            pm = [rng.randrange(0, 65536) for _ in range(16)]
            sv = [rng.randrange(0, 1 << 32) for _ in range(16)]
            for j in range(states):
                fields = [rng.randrange(states) for _ in range(8)]
                fields[0] = j
                sv[j] = sum(field << (4 * n) for n, field in enumerate(fields))
            reference = model.llr_from_final(pm, sv, mod, 77)
            for j in range(states, 16):
                pm[j] = rng.choice([0, 1, 65535])
                sv[j] = rng.randrange(0, 1 << 32)
            assert model.llr_from_final(pm, sv, mod, 77) == reference


@test
def test_missing_counter_hypothesis():
    pm = [100, 50, 400, 300] + [65535] * 12
    sv = [0x22222220, 0x22222221, 0x22222222, 0x22222223] + [0] * 12
    llrs, word = model.llr_from_final(pm, sv, 1, 255)
    # layer 1: bit 0 is 1 for states 2, 3, bit 1 is 1 for states 1, 2
    assert llrs[0] == model.scale_llr(50 - 300, 255)
    assert llrs[1] == model.scale_llr(100 - 50, 255)
    # layers 2..8 hold state 2, label 11
    assert llrs[2:16] == [31] * 14
    assert llrs[16:] == [0] * 16
    assert word == model.llr_word(llrs)


# halves and packets

def small_packet(seed, tones, mod):
    rng = random.Random(seed)
    records = [[rng.randrange(-800, 800) for _ in range(36)] for _ in range(tones)]
    for entries in records:
        entries[:8] = [rng.randrange(100, 900) for _ in range(8)]
    samples = [model.pack_sample([rng.randrange(-300, 300) for _ in range(8)]) for _ in range(2 * tones)]
    return records, samples


@test
def test_half_missing_duplicate_and_dropped():
    tones = 6
    records, samples = small_packet(17, tones, 2)
    full = model.half_words([(t, samples[t]) for t in range(tones)], tones, records, 2, 40)
    assert all(word != 0 for word in full)

    writes = [(t, samples[t]) for t in (5, 0, 1, 3, 4)]
    words = model.half_words(writes, tones, records, 2, 40)
    assert words[2] == 0
    assert [words[t] for t in (0, 1, 3, 4, 5)] == [full[t] for t in (0, 1, 3, 4, 5)]

    writes = [(t, samples[t]) for t in range(tones)] + [(3, samples[tones + 3])]
    words = model.half_words(writes, tones, records, 2, 40)
    assert words[3] == model.detect_word(records[3], samples[tones + 3], 2, 40)
    assert words[3] != full[3]

    writes = [(t, samples[t]) for t in range(tones)] + [(tones, samples[0]), (1023, samples[1])]
    assert model.half_words(writes, tones, records, 2, 40) == full

    word_records = [model.pack_record(entries) for entries in records]
    assert model.half_words(writes, tones, word_records, 2, 40) == full


@test
def test_packet_closing_rules():
    tones = 5
    records, samples = small_packet(18, tones, 1)
    events = [("strobe",)]
    events += [("sample", t, samples[t]) for t in range(tones)]
    events += [("strobe",)]
    events += [("sample", 7, samples[0])]
    events += [("sample", t, samples[t]) for t in (0, 2, 4)]
    events += [("strobe",)]
    events += [("sample", t, samples[t]) for t in (0, 1, 1, 2, 3)]
    events += [("sample", 4, samples[4])]
    result = model.packet_words(events, tones, records, 1, 90)

    assert [half[0] for half in result.halves] == ["count", "strobe", "count"]
    assert result.missing_tones == 2
    assert result.pending == 1
    assert len(result.words) == 3 * tones
    second = result.words[tones:2 * tones]
    assert second[1] == 0 and second[3] == 0
    third = result.words[2 * tones:]
    assert third[4] == 0 and third[1] != 0


@test
def test_tone_count_zero_means_1024():
    assert model.tone_count(0) == 1024
    records = [[256] * 8 + [0] * 28]
    words = model.half_words([], 0, records * 1024, 0, 1)
    assert len(words) == 1024 and not any(words)


# generated cases

@test
def test_case_files_match_model():
    names = sorted(gen_cases.CASES)
    for name in names:
        path = os.path.join(CASE_DIRECTORY, name + ".hex")
        assert os.path.exists(path), path
        with open(path) as handle:
            assert handle.readline().startswith("// generated by model/gen_cases.py")
        errors = check_case(path)
        assert not errors, errors[:5]


@test
def test_corrupted_expect_is_caught():
    text = gen_cases.case_short().text()
    lines = text.splitlines()
    index = next(n for n, line in enumerate(lines) if line.startswith("0005"))
    payload = int(lines[index][4:], 16) ^ (1 << 100)
    lines[index] = "0005%064x" % payload
    with tempfile.TemporaryDirectory() as directory:
        good = os.path.join(directory, "good.hex")
        bad = os.path.join(directory, "bad.hex")
        with open(good, "w") as handle:
            handle.write(text)
        with open(bad, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        assert check_case(good) == []
        errors = check_case(bad)
    assert len(errors) == 1 and "word 0" in errors[0], errors


@test
def test_generator_reproducible():
    script = os.path.join(HERE, "gen_cases.py")
    with tempfile.TemporaryDirectory() as directory:
        runs = []
        for seed in ("1", "2"):
            out = os.path.join(directory, "run" + seed)
            environment = dict(os.environ, PYTHONHASHSEED=seed)
            runs.append((out, subprocess.Popen(
                [sys.executable, script, "--out", out],
                env=environment, stdout=subprocess.DEVNULL)))
        for out, process in runs:
            assert process.wait() == 0
        for name in sorted(gen_cases.CASES):
            contents = []
            for out, _ in runs:
                with open(os.path.join(out, name + ".hex"), "rb") as handle:
                    contents.append(handle.read())
            with open(os.path.join(CASE_DIRECTORY, name + ".hex"), "rb") as handle:
                contents.append(handle.read())
            assert contents[0] == contents[1], name
            assert contents[0] == contents[2], name + " differs from tests/cases"


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
