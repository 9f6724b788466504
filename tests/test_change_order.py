import filecmp
import importlib
import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import csd_model as base_model
import gen_cases as base_gen

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PATCH = os.path.join(ROOT, "eco", "model.patch")


# The change-order model exists only as a patch, so it is applied to a copy and imported under
# the names that the generator expects, with the base modules put back afterwards.
@pytest.fixture(scope="module")
def eco(tmp_path_factory):
    work = tmp_path_factory.mktemp("eco")
    shutil.copytree(os.path.join(ROOT, "model"), work / "model", ignore=shutil.ignore_patterns("__pycache__"))
    (work / "tests" / "cases").mkdir(parents=True)
    subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-i", PATCH], cwd=work, check=True)

    saved = {name: sys.modules.pop(name) for name in ("csd_model", "gen_cases") if name in sys.modules}
    sys.path.insert(0, str(work / "model"))
    try:
        model = importlib.import_module("csd_model")
        gen = importlib.import_module("gen_cases")
    finally:
        sys.path.remove(str(work / "model"))
        sys.modules.pop("csd_model", None)
        sys.modules.pop("gen_cases", None)
        sys.modules.update(saved)
    assert model is not base_model and gen.model is model
    return work, model, gen


def first_pass_floor(model, data, thresholds):
    passes = model.detect(*data, thresholds, 16, dominance=True)["passes"]
    assert passes[0]["floor"] is None
    return passes[1]["floor"], passes[1]


def test_rule_off_by_default(eco):
    _, model, _ = eco
    rng = np.random.default_rng(11)
    for _ in range(4):
        data = base_gen.burst_data(rng, list(rng.choice(16, 5, replace=False)), rng.uniform(5, 40, 16))
        thresholds = [int(t) for t in rng.integers(0, 2048, 16)]
        for limit in (0, 1, 16):
            base = base_model.detect(*data, thresholds, limit)
            for trace in base["passes"]:
                trace["floor"] = None
            assert model.detect(*data, thresholds, limit) == base
            assert model.detect(*data, thresholds, limit, dominance=False) == base


def test_copy_truncated_and_saturated(eco):
    _, model, gen = eco
    rng = np.random.default_rng(12)
    thresholds = [gen.q88(2.2)] * 16
    for t1, floor in ((65791, 256), (65536, 256), (65535, 255), ((1 << 24) - 1, 0xFFFF), (1 << 24, 0xFFFF),
                      ((1 << 24) + 255, 0xFFFF), (1 << 28, 0xFFFF)):
        data = gen.dominance_data(rng, t1, 50_000, 700)
        detection = model.detect(*data, thresholds, 16, dominance=True)
        assert detection["statistic"][gen.STRONG] == t1
        assert first_pass_floor(model, data, thresholds)[0] == floor


def test_strict_compare_at_the_floor(eco):
    _, model, gen = eco
    rng = np.random.default_rng(13)
    thresholds = [gen.q88(2.2)] * 16
    m = 20000
    for t1, candidate, accept in ((gen.FLOOR * 256 - 1, 8 * m, True), (gen.FLOOR * 256, 8 * m, False),
                                  (gen.FLOOR * 256 + 255, 8 * m, False), ((gen.FLOOR + 1) * 256, 8 * m, False),
                                  (gen.FLOOR * 256, 8 * m + 1, True), (gen.FLOOR * 256, 8 * m - 1, False)):
        data = gen.dominance_data(rng, t1, candidate, 7 * m)
        floor, trace = first_pass_floor(model, data, thresholds)
        assert trace["threshold"] == max(floor, thresholds[1])
        assert trace["accept"] == accept
        assert (256 * trace["q"] * trace["energy"][trace["strongest"]] > floor * trace["D"]) == accept
        assert model.detect(*data, thresholds, 16)["accepted"] == [gen.STRONG, gen.LEAK]


def test_floor_below_threshold_changes_nothing(eco):
    _, model, gen = eco
    rng = np.random.default_rng(14)
    data = gen.dominance_data(rng, 3000 << 8, 15_000, 14_000)
    for thresholds, accepted in (([gen.q88(20.0)] * 16, [gen.STRONG]), ([gen.q88(2.2)] * 16, [gen.STRONG, gen.LEAK])):
        assert model.detect(*data, thresholds, 16, dominance=True)["accepted"] == accepted
        assert model.detect(*data, thresholds, 16)["accepted"] == accepted


def test_accepted_codes_are_a_prefix(eco):
    _, model, gen = eco
    rng = np.random.default_rng(15)
    cut = kept = 0
    for _ in range(10):
        users = {int(k): int(rng.integers(100_000, 1_000_000))
                 for k in rng.choice([0, 1, 2, 3], int(rng.integers(0, 3)), replace=False)}
        leaks = {int(k): float(rng.uniform(20, 120))
                 for k in rng.choice([8, 9, 10, 11, 12], int(rng.integers(1, 4)), replace=False)}
        data = gen.leakage_data(rng, int(rng.integers(2000, 20000)) << 8, users, leaks, sigma=float(rng.uniform(4, 10)))
        thresholds = [int(t) for t in rng.integers(256, 4096, 16)]
        base = model.detect(*data, thresholds, 16)
        rule = model.detect(*data, thresholds, 16, dominance=True)
        count = len(rule["accepted"])
        assert rule["accepted"] == base["accepted"][:count]
        for ours, theirs in zip(rule["passes"], base["passes"]):
            for key in ("candidates", "energy", "strongest", "D", "q"):
                assert ours[key] == theirs[key]
        cut += count < len(base["accepted"])
        kept += count == len(base["accepted"])
    assert cut and kept


def test_base_cases_hold_for_both_revisions(eco):
    _, model, gen = eco
    for make in gen.CASES:
        case = make()
        base = case.build()
        rule = case.port_model(case.run_cycles, dominance=True)
        assert rule.results == base.results, case.name


def test_cases_are_up_to_date(eco):
    work, _, gen = eco
    gen.main()
    written = sorted(os.listdir(work / "tests" / "cases"))
    committed = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    assert written == committed
    assert [name for name in written if name.startswith("eco_")] == \
        ["eco_boundary", "eco_bursts", "eco_saturation", "eco_strong"]
    for name in written:
        files = sorted(os.listdir(os.path.join(CASES, name)))
        assert sorted(os.listdir(work / "tests" / "cases" / name)) == files, name
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, name), work / "tests" / "cases" / name,
                                                   files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
