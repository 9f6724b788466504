import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import csd_model as model
import gen_cases

THRESHOLD = gen_cases.q88(2.5)


def single_burst(data, thresholds, max_codes, lanes, ready_runs=((1, 1),), resets=()):
    y, r = data
    mf = [(0, int(i == model.MF_BEATS - 1), word) for i, word in enumerate(model.mf_frame(7, 0, y))]
    cm = [(0, int(i == model.CM_BEATS - 1), word) for i, word in enumerate(model.cm_frame(7, r))]
    table = list(thresholds) + [0] * (model.THR_WORDS - 16)
    return model.PortModel(lanes, table, max_codes, mf, cm, ready_runs, resets).run(8000)


def test_planted_codes_found():
    for seed in range(3):
        rng = np.random.default_rng(seed)
        active = sorted(int(k) for k in rng.choice(16, 3, replace=False))
        y, r = gen_cases.burst_data(rng, active, 18.0, taps=2)
        detection = model.detect(y, r, [THRESHOLD] * 16, 16)
        assert sorted(detection["accepted"]) == active
        assert detection["mask"] == sum(1 << k for k in active)


def test_noise_gives_nothing():
    for seed in range(3):
        rng = np.random.default_rng(100 + seed)
        y, r = gen_cases.burst_data(rng, [], 0.0, taps=2)
        detection = model.detect(y, r, [THRESHOLD] * 16, 16)
        assert detection["accepted"] == []
        assert len(detection["passes"]) == 1


def test_arithmetic_edges():
    assert [model.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.rnd(-(1 << 20) - (1 << 13), 14) == -64
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768
    assert model.sat18(1 << 17) == (1 << 17) - 1 and model.sat18(-(1 << 20)) == -(1 << 17)
    assert model.sat32u(-5) == 0 and model.sat32u(1 << 33) == (1 << 32) - 1
    assert model.recip(0) == model.recip(1) == (65535, 1)
    assert model.recip(3) == (43690, 2)
    assert model.recip(1 << 14) == (65535, 15)
    assert model.recip(32767) == (32769, 15)
    assert model.recip((1 << 37) - 1) == (32769, 37)
    assert model.NOISE_SCALE[1] == 381300 and model.NOISE_SCALE[15] == 25420


def test_decision_formed_ahead():
    rng = np.random.default_rng(7)
    for _ in range(4):
        data = gen_cases.burst_data(rng, list(rng.choice(16, 6, replace=False)), rng.uniform(5, 25, 16))
        thresholds = [int(t) for t in rng.integers(0, 1024, 16)]
        for trace in model.detect(*data, thresholds, 16)["passes"]:
            energy = [trace["energy"][j] for j in trace["candidates"]]
            if len(energy) < 2:
                continue
            earlier, e_last = energy[:-1], energy[-1]
            e_max = max(earlier)
            rest = sum(earlier)
            q, thr = trace["q"], trace["threshold"]
            if e_last > e_max:
                ahead = 256 * q * e_last > thr * rest
            else:
                ahead = 256 * q * e_max + thr * e_max - thr * rest > thr * e_last
            assert ahead == trace["accept"]


def test_burst_length_matches_schedule():
    data = gen_cases.burst_data(np.random.default_rng(3), range(16), 20.0)
    for lanes in (1, 2):
        for limit in (0, 1, 2, 7, 15, 16):
            result = single_burst(data, [0] * 16, limit, lanes)
            burst = result.bursts[0]
            assert burst["passes"] == max(1, limit)
            assert burst["t_last"] - burst["t0"] == model.burst_length(burst["passes"], lanes)
            assert burst["t0"] == model.MF_BEATS + 1
    assert model.burst_length(16, 2) == 3352
    assert model.burst_length(16, 1) == 6344


def test_stall_and_reset_timing():
    data = gen_cases.burst_data(np.random.default_rng(4), [2], 20.0)
    free = single_burst(data, [THRESHOLD] * 16, 16, 2).bursts[0]
    first = free["t0"] + model.first_result_offset(free["passes"], 2)
    stalled = single_burst(data, [THRESHOLD] * 16, 16, 2, ready_runs=[(1, first + 3), (0, 25), (1, 1)])
    assert stalled.bursts[0]["t_last"] == free["t_last"] + 25

    result = single_burst(data, [THRESHOLD] * 16, 16, 2, resets=[(10, 4)])
    assert result.mf.taken[9] == 9 and result.mf.taken[10] == 17
    assert result.bursts == []


def test_cases_end_at_every_set_size():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    sizes = set()
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name, "exp_res.hex")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            lines = [line for line in handle.read().split() if len(line) == 25]

        # a record cut by rst_n leaves beats without a last, so each record is the ten beats up to a last
        records = []
        beats = []
        for line in lines:
            beats.append(int(line[9:], 16))
            if int(line[8], 16) & 1:
                records.append(beats[-model.RESULT_BEATS:])
                beats = []
        for record in records:
            mask = record[0] & 0xFFFF
            order = record[1]
            count = bin(mask).count("1")
            codes = [(order >> (4 * i)) & 0xF for i in range(16)]
            assert sum(1 << code for code in codes[:count]) == mask
            assert not any(codes[count:])
            sizes.add(count)
    assert sizes == set(range(17))


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
