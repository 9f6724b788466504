#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csd_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
LANES = 1
CHIPS = 16
WORST = model.burst_length(16, LANES)
PROBE_CYCLES = 200000
TAIL_CYCLES = 40
COPY_GUARD = 40   # THR writes stay this far clear of a T0, so that none meets the threshold copy

SECTOR_NONE = 30  # every threshold 0xFFFF
SECTOR_ALL = 31   # every threshold 0


# STIMULUS

def ovsf_codes():
    codes = [[1]]
    while len(codes[0]) < CHIPS:
        codes = [half for code in codes for half in (code + code, code + [-c for c in code])]
    return np.array(codes, dtype=float)


def effective_codes(rng, taps):
    scramble = rng.choice([-1.0, 1.0], CHIPS) * (1j ** np.arange(CHIPS))
    codes = ovsf_codes() * scramble
    profile = 0.5 ** np.arange(taps)
    columns = []
    for k in range(model.CODES):
        h = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.sqrt(profile / 2)
        columns.append(np.convolve(codes[k], h / np.linalg.norm(h)))
    return np.array(columns).T


def scale_int16(values, level):
    peak = max(np.abs(values.real).max(), np.abs(values.imag).max(), 1e-12)
    scaled = values * (level / peak)
    real = np.clip(np.round(scaled.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(scaled.imag), -32768, 32767).astype(int)
    return real, imag


def burst_data(rng, active, snr_db, taps=3, r_level=24000, y_level=20000, ties=()):
    signatures = effective_codes(rng, taps)
    for source, copy in ties:
        signatures[:, copy] = signatures[:, source]
    span = signatures.shape[0]
    snr = np.broadcast_to(np.asarray(snr_db, dtype=float), (model.CODES,))
    amplitude = np.sqrt(10 ** (snr / 10) / CHIPS)

    # received chips of each data field, with the intersymbol overlap of the channel
    y = np.zeros((model.CODES, model.SYMBOLS), dtype=complex)
    for field in range(2):
        length = model.FIELD * CHIPS + span
        received = (rng.normal(size=length) + 1j * rng.normal(size=length)) / np.sqrt(2)
        for k in active:
            symbols = (rng.choice([-1.0, 1.0], model.FIELD) + 1j * rng.choice([-1.0, 1.0], model.FIELD)) / np.sqrt(2)
            for n in range(model.FIELD):
                received[CHIPS * n:CHIPS * n + span] += amplitude[k] * symbols[n] * signatures[:, k]
        for n in range(model.FIELD):
            y[:, model.FIELD * field + n] = signatures.conj().T @ received[CHIPS * n:CHIPS * n + span]
    for source, copy in ties:
        y[copy] = y[source]

    gram = signatures.conj().T @ signatures
    gram = (gram + gram.conj().T) / 2
    r_re, r_im = scale_int16(gram, r_level)
    y_re, y_im = scale_int16(y, y_level)
    r = [[(int(r_re[i][j]), 0 if i == j else int(r_im[i][j])) for j in range(model.CODES)]
         for i in range(model.CODES)]
    samples = [[(int(y_re[k][n]), int(y_im[k][n])) for n in range(model.SYMBOLS)] for k in range(model.CODES)]
    return samples, r


def edge_data(rng):
    """Full-scale samples and a matrix with small diagonal terms, so that coefficients and residuals saturate."""
    full = [-32768, -32767, 32767, 32767, -32768]
    samples = [[(int(rng.choice(full)), int(rng.choice(full))) for _ in range(model.SYMBOLS)]
               for _ in range(model.CODES)]
    r = [[None] * model.CODES for _ in range(model.CODES)]
    for i in range(model.CODES):
        r[i][i] = (int(rng.choice([-5, 0, 1, 3, 40, 32767])), int(rng.integers(-32768, 32768)))
        for j in range(i + 1, model.CODES):
            value = (int(rng.integers(-32767, 32768)), int(rng.integers(-32767, 32768)))
            r[i][j] = value
            r[j][i] = (value[0], -value[1])
    return samples, r


def with_diagonal_noise(rng, data):
    samples, r = data
    r = [list(row) for row in r]
    for i in range(model.CODES):
        r[i][i] = (r[i][i][0], int(rng.integers(-32768, 32768)))
    return samples, r


# THRESHOLDS

def q88(value):
    return max(0, min(0xFFFF, int(round(value * 256))))


def threshold_table():
    table = []
    for sector in range(32):
        for p in range(16):
            if sector == SECTOR_NONE:
                table.append(0xFFFF)
            elif sector == SECTOR_ALL:
                table.append(0)
            else:
                table.append(q88(2.2 + 0.05 * (sector % 8) + 0.03 * p))
    return table


def set_sector(table, sector, values):
    for p, value in enumerate(values):
        table[16 * sector + p] = value


# CASE

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.thresholds = threshold_table()
        self.max_codes = 16
        self.mf = []
        self.cm = []
        self.ready_runs = [(1, 1)]
        self.resets = []
        self.thr_updates = []
        self.cfg_updates = []
        self.hresets = []
        self.triggers = []
        self.number = 0
        self.checks = []
        self.header_noise = None

    def data(self, active=(), snr=20.0, **options):
        return burst_data(self.rng, list(active), snr, **options)

    def random_gaps(self, rate, longest):
        rng = np.random.default_rng(int(self.rng.integers(1 << 31)))

        def gap(_):
            return int(rng.integers(1, longest + 1)) if rng.random() < rate else 0
        return gap

    def send(self, stream, words, lead=0, gaps=None, last_at=-1, pause=None):
        beats = self.mf if stream == "mf" else self.cm
        last_index = None if last_at is None else last_at % len(words)
        for i, word in enumerate(words):
            if i == 0 and self.header_noise is not None:
                shift = 13 if stream == "mf" else 8
                word |= int(self.header_noise.integers(0, 1 << (64 - shift), dtype=np.uint64)) << shift
            gap = lead if i == 0 else (gaps(i) if gaps else 0)
            if pause and pause[0] == i:
                gap += pause[1]
            beats.append((gap, int(i == last_index), word))

    def burst(self, active=(), snr=20.0, sector=0, data=None, number=None, mf=None, cm=None, **options):
        y, r = data if data is not None else self.data(active, snr, **options)
        number = self.number if number is None else number
        self.number = (number + 1) % 256
        self.send("mf", model.mf_frame(number, sector, y), **(mf or {}))
        self.send("cm", model.cm_frame(number, r), **(cm or {}))
        return y, r

    def port_model(self, run_cycles):
        return model.PortModel(LANES, self.thresholds, self.max_codes, self.mf, self.cm, self.ready_runs,
                               self.resets, self.thr_updates, self.cfg_updates, self.hresets,
                               self.triggers).run(run_cycles)

    def build(self):
        probe = self.port_model(PROBE_CYCLES)
        activity = [c for c, _, _ in probe.results]
        activity += [c for c in probe.mf.taken + probe.cm.taken if c is not None]
        activity += [start + length for start, length in probe.resets]
        self.run_cycles = max(activity) + TAIL_CYCLES
        result = self.port_model(self.run_cycles)
        self.check(result)
        return result

    def check(self, result):
        for burst in result.bursts:
            if burst["t_last"] - burst["t0"] > WORST:
                raise ValueError(f"{self.name}: burst at {burst['t0']} runs past the worst burst")
        for cycle, index, _ in result.thr_updates:
            sector = index // 16
            for swap in result.swaps:
                if swap["sector"] == sector and swap["t0"] <= cycle < swap["t0"] + COPY_GUARD:
                    raise ValueError(f"{self.name}: THR write at {cycle} meets the copy of T0 {swap['t0']}")
        if result.fired != len(self.triggers):
            raise ValueError(f"{self.name}: {len(self.triggers) - result.fired} triggers never fired")
        for check in self.checks:
            check(result)


# CASE FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines if lines else ["0"]) + "\n")


def write_case(case, result):
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)

    def never(cycle):
        return "FFFFFFFF" if cycle is None else f"{cycle:08X}"

    files = {
        "thr.hex": [f"{value:04X}" for value in case.thresholds],
        "mf.hex": [f"{gap:04X}{last:01X}{data:016X}" for gap, last, data in case.mf],
        "cm.hex": [f"{gap:04X}{last:01X}{data:016X}" for gap, last, data in case.cm],
        "exp_mf.hex": [never(c) for c in result.mf.taken],
        "exp_cm.hex": [never(c) for c in result.cm.taken],
        "ready.hex": [f"{level:01X}{count:07X}" for level, count in case.ready_runs],
        "resets.hex": [f"{start:08X}{length:04X}" for start, length in sorted(result.resets)],
        "exp_res.hex": [f"{cycle:08X}{int(last):01X}{data:016X}" for cycle, last, data in result.results],
        "bursts.hex": [f"{b['t0']:08X}{b['t_last']:08X}{b['passes']:02X}" for b in result.bursts],
        "thr_updates.hex": [f"{c:08X}{i:04X}{v:04X}" for c, i, v in sorted(result.thr_updates)],
        "cfg_updates.hex": [f"{c:08X}{v:04X}" for c, v in sorted(result.cfg_updates)],
        "hresets.hex": [f"{start:08X}{length:04X}" for start, length in sorted(result.hresets)],
    }
    params = [case.run_cycles, case.max_codes, LANES, len(case.mf), len(case.cm), len(result.results),
              len(case.ready_runs), len(result.resets), len(result.bursts), len(result.thr_updates),
              len(result.cfg_updates), len(result.hresets)]
    files["params.hex"] = [f"{value:08X}" for value in params]
    for name, lines in files.items():
        write_lines(os.path.join(folder, name), lines)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("Generated by model/gen_cases.py (python3 model/gen_cases.py); do not edit.\n")


# CASES

def expect_passes(*passes):
    def check(result):
        seen = [b["passes"] for b in result.bursts]
        if seen != list(passes):
            raise ValueError(f"passes {seen}, expected {list(passes)}")
    return check


def case_workload():
    """Sustained back-to-back traffic with gaps of 0 and res_ready high."""
    case = Case("workload", 101)
    plan = [(0, 3, 20), (5, 1, 18), (16, SECTOR_ALL, 12), (1, 0, 20), (8, 4, (8, 26)), (3, 2, 15),
            (12, 7, (10, 28)), (0, 5, 0), (6, 6, (12, 24)), (2, 1, 22), (10, 3, (10, 26)),
            (4, 0, (14, 24)), (14, 2, (14, 30)), (1, 6, 25)]
    for size, sector, snr in plan:
        active = sorted(case.rng.choice(16, size, replace=False)) if size else []
        if isinstance(snr, tuple):
            snr = case.rng.uniform(snr[0], snr[1], 16)
        case.burst(active, snr, sector, y_level=int(case.rng.integers(9000, 30000)))
    return case


def case_worst():
    """Bursts that accept all 16 codes, and pairs of bursts that differ by one pass."""
    case = Case("worst", 102)
    case.burst(range(16), case.rng.uniform(10, 30, 16), SECTOR_ALL)
    case.burst(data=with_diagonal_noise(case.rng, edge_data(case.rng)), sector=SECTOR_ALL)
    full = case.data(range(16), case.rng.uniform(12, 24, 16))
    case.burst(data=full, sector=SECTOR_ALL)
    case.burst(data=full, sector=SECTOR_ALL)
    partial = case.data(range(0, 16, 2), 20.0)
    case.burst(data=partial, sector=SECTOR_ALL)
    case.burst(data=partial, sector=SECTOR_ALL)
    case.triggers += [("swap", 1, 50, ("cfg", 15)), ("swap", 2, 50, ("cfg", 16)),
                      ("swap", 3, 50, ("cfg", 4)), ("swap", 4, 50, ("cfg", 5))]
    case.checks.append(expect_passes(16, 16, 15, 16, 4, 5))
    return case


def case_none():
    """Bursts that accept nothing, and ties in e_j."""
    case = Case("none", 103)
    case.burst(range(0, 16, 4), 20.0, SECTOR_NONE)
    case.burst([], 0.0, 2)
    zero = [[(0, 0)] * model.SYMBOLS for _ in range(model.CODES)]
    case.burst(data=(zero, case.data()[1]), sector=SECTOR_ALL)
    strong = case.data(range(16), 25.0)
    case.burst(data=strong, sector=SECTOR_ALL)
    case.burst(data=case.data([3, 15], 25.0, ties=[(3, 15)]), sector=SECTOR_ALL)
    case.burst(data=case.data([5, 9, 12], 25.0, ties=[(5, 9)]), sector=SECTOR_ALL)
    case.burst(data=with_diagonal_noise(case.rng, case.data([], 0.0)), sector=4)
    case.burst(data=edge_data(case.rng), sector=SECTOR_NONE)
    case.triggers += [("swap", 2, 50, ("cfg", 0)), ("swap", 3, 50, ("cfg", 1)),
                      ("swap", 4, 50, ("cfg", 2)), ("swap", 5, 50, ("cfg", 16))]

    def ties(result):
        accepted = [b["detection"]["accepted"] for b in result.bursts]
        if accepted[:4] != [[], [], [], []] or accepted[4] != [3] or accepted[5][0] != 5 or any(accepted[6:]):
            raise ValueError(f"none: accepted {accepted}")
    case.checks.append(ties)
    return case


def case_random():
    """Random active sets, SNRs, sectors, scaling and input gaps."""
    case = Case("random", 104)
    case.header_noise = np.random.default_rng(1104)
    sectors = list(range(30)) + [SECTOR_ALL]
    for _ in range(12):
        size = int(case.rng.integers(0, 17))
        active = sorted(case.rng.choice(16, size, replace=False))
        sector = int(case.rng.choice(sectors, p=[0.031] * 30 + [0.07]))
        options = {"taps": int(case.rng.integers(1, 6)), "r_level": int(case.rng.integers(4000, 32768)),
                   "y_level": int(case.rng.integers(2000, 32768))}
        mf = {"lead": int(case.rng.integers(0, 300)), "gaps": case.random_gaps(case.rng.uniform(0, 0.3), 8)}
        cm = {"lead": int(case.rng.integers(0, 300)), "gaps": case.random_gaps(case.rng.uniform(0, 0.5), 20)}
        case.burst(active, case.rng.uniform(0, 28, 16), sector, mf=mf, cm=cm, **options)

    # one weak code with energy and the rest silent, so that D is zero and its statistic does not saturate
    y, r = case.data([6], 25.0, y_level=60)
    lone = [list(y[k]) if k == 6 else [(0, 0)] * model.SYMBOLS for k in range(model.CODES)]
    case.burst(data=(lone, r), sector=SECTOR_NONE)
    return case


def case_short_burst():
    """Short bursts back to back that accept nothing or one code, with input gaps."""
    case = Case("short_burst", 105)
    for sector in (27, 28):
        set_sector(case.thresholds, sector, [q88(2.2)] + [q88(8.0)] * 15)
    for i in range(16):
        active = [int(case.rng.integers(0, 16))] if i % 3 else []
        mf = cm = None
        if i % 4 == 2:
            mf = {"gaps": case.random_gaps(0.3, 2)}
            cm = {"lead": int(case.rng.integers(0, 400)), "gaps": case.random_gaps(0.5, 3)}
        case.burst(active, case.rng.uniform(15, 25), 28 if i % 5 else 27, mf=mf, cm=cm)

    def check(result):
        accepted = [len(b["detection"]["accepted"]) for b in result.bursts]
        if max(accepted) > 1 or min(accepted) > 0:
            raise ValueError(f"short_burst: accepted {accepted}")
    case.checks.append(check)
    return case


def case_framing():
    """Short, long and stray frames, a pause in mid-frame and burst-number mismatches."""
    case = Case("framing", 106)
    case.number = 250
    case.header_noise = np.random.default_rng(1106)

    def frames(number, sector=1, active=(2, 9)):
        y, r = case.data(active, 20.0)
        return model.mf_frame(number, sector, y), model.cm_frame(number, r)

    case.burst([4], 20.0, 1)

    # early last, at beat 100 and on the header
    mf, cm = frames(0)
    case.send("mf", mf[:101])
    case.send("mf", mf[:1])
    case.send("cm", cm[:61])
    case.send("cm", cm[:1])
    case.burst([1, 7], 20.0, 2)

    # one beat short and one beat long
    mf, cm = frames(0)
    case.send("mf", mf[:352])
    case.send("cm", cm + cm[1:2])
    case.burst([3], 20.0, 3)

    # late last on mf: the cm frame of the same number is dropped as the older one
    mf, cm = frames(case.number)
    case.send("mf", mf + mf[1:4])
    case.send("cm", cm)
    case.number += 1
    case.burst([5, 6], 20.0, 4)

    # missing last on cm: the discard runs through the next cm frame, and two mf frames are dropped
    for _ in range(2):
        mf, cm = frames(case.number)
        case.send("mf", mf)
        case.send("cm", cm, last_at=None if _ == 0 else -1)
        case.number += 1
    case.burst([0, 15], 20.0, 5)

    # pause in mid-frame on both streams
    case.burst([8], 20.0, 6, mf={"pause": (200, 1500)}, cm={"pause": (50, 700)})

    # stray mf frame (older mf), then stray cm frame (older cm)
    mf, _ = frames(case.number)
    case.send("mf", mf)
    case.number += 1
    case.burst([10], 20.0, 7)
    _, cm = frames(case.number)
    case.send("cm", cm)
    case.number += 1
    case.burst([11, 12], 20.0, 8)

    # stray frames at the distances 127 (mf older) and 128 (cm older)
    mf, _ = frames((case.number - 127) % 256)
    case.send("mf", mf)
    case.burst([13], 20.0, 9)
    _, cm = frames((case.number + 128) % 256)
    case.send("cm", cm)
    case.burst([14], 20.0, 10)
    case.burst([], 0.0, 11)

    # stray mf frames at each distance of one bit, which a stuck bit of the compare would pair
    for distance in (2, 4, 8, 16, 32, 64):
        mf, _ = frames((case.number - distance) % 256)
        case.send("mf", mf)
        case.burst([], 0.0, 12)
    return case


def alternate(count, pattern=(1, 0)):
    return [(level, 1) for _ in range(count) for level in pattern]


def case_backpressure():
    """Result stalls, long and cycle by cycle, while the next frames arrive."""
    case = Case("backpressure", 107)
    runs = [(1, 700)]
    while sum(count for _, count in runs) < 16000:
        kind = int(case.rng.integers(0, 4))
        if kind == 0:
            runs.append((0, int(case.rng.integers(600, 1500))))
        elif kind == 1:
            runs.append((1, int(case.rng.integers(40, 400))))
        elif kind == 2:
            runs += alternate(int(case.rng.integers(20, 200)))
        else:
            runs += alternate(int(case.rng.integers(20, 100)), (1, 0, 0, 0))
    runs.append((1, 1))
    case.ready_runs = runs
    for i in range(12):
        size = int(case.rng.integers(0, 4))
        active = sorted(case.rng.choice(16, size, replace=False))
        mf = {"gaps": case.random_gaps(0.2, 4)} if i % 2 else None
        cm = {"lead": int(case.rng.integers(0, 200)), "gaps": case.random_gaps(0.3, 6)} if i % 3 else None
        case.burst(active, case.rng.uniform(12, 25, 16), i % 6, mf=mf, cm=cm)
    return case


def case_reset_clk():
    """rst_n pulses from varied states while the senders go on."""
    case = Case("reset_clk", 108)
    for i in range(24):
        size = int(case.rng.integers(0, 3))
        active = sorted(case.rng.choice(16, size, replace=False))
        mf = {"gaps": case.random_gaps(0.1, 3)} if i % 4 == 3 else None
        case.burst(active, case.rng.uniform(15, 25, 16), i % 5, mf=mf)
    case.triggers += [
        ("mf", 100, 1, ("reset", 5)),        # loading, engine idle
        ("swap", 0, 200, ("reset", 5)),      # mid-burst
        ("pair", 2, 1, ("reset", 5)),        # in the burst-number compare
        ("result", 14, 1, ("reset", 5)),     # mid-record
        ("swap", 4, 300, ("reset", 5)),      # back to back, one cycle apart
        ("swap", 4, 306, ("reset", 5)),
        ("swap", 6, 250, ("reset", 6)),      # second pulse in the cycle the readies would rise
        ("swap", 6, 259, ("reset", 5)),
        ("done", 2, 1, ("reset", 5)),        # in the next T0
        ("swap", 10, 100, ("reset", 200)),   # long
    ]

    # a record held by res_ready when the last pulse comes
    probe = case.port_model(PROBE_CYCLES)
    beat = len(probe.results) - 36
    stall = probe.results[beat][0] + 1
    case.ready_runs = [(1, stall), (0, 300), (1, 1)]
    case.triggers.append(("result", beat, 100, ("reset", 12)))
    return case


def case_thr_cfg():
    """THR and CFG writes during traffic."""
    case = Case("thr_cfg", 109)
    set_sector(case.thresholds, 9, [0] * 16)
    strong = case.data([1, 4, 6, 11], case.rng.uniform(18, 26, 16))
    wide = case.data(range(12), case.rng.uniform(15, 25, 16))
    case.burst(data=strong, sector=5)
    case.burst(data=strong, sector=5)
    case.burst(data=strong, sector=5)
    case.burst(data=wide, sector=9)
    case.burst(data=wide, sector=9)
    case.burst(data=wide, sector=9)
    case.burst(data=strong, sector=5)
    case.burst(data=wide, sector=9)

    # the active sector is rewritten during its own burst
    case.triggers += [("swap", 0, 60 + 20 * p, ("thr", 16 * 5 + p, 0xFFFF)) for p in range(16)]
    case.triggers += [("swap", 1, 60 + 20 * p, ("thr", 16 * 5 + p, 0)) for p in range(6)]
    case.triggers.append(("swap", 1, 2, ("thr", 16 * 9 + 3, 0xFFFF)))   # other sector, in the threshold copy
    case.triggers.append(("swap", 2, 60, ("thr", 16 * 5 + 3, 0xFFFF)))
    case.triggers.append(("swap", 2, 80, ("cfg", 2)))
    case.triggers.append(("swap", 3, 60, ("cfg", 0)))
    case.triggers.append(("swap", 4, 60, ("cfg", 31)))
    case.triggers.append(("swap", 5, 60, ("cfg", 20)))
    case.triggers.append(("swap", 6, 60, ("thr", 16 * 9 + 3, 0)))
    case.triggers.append(("swap", 6, 80, ("cfg", 7)))
    return case


def case_reset_ahb():
    """hresetn pulses during traffic, which return MAX_CODES to 16."""
    case = Case("reset_ahb", 110)
    case.max_codes = 3
    busy = case.data(range(0, 16, 2), case.rng.uniform(18, 26, 16))
    case.burst(data=busy, sector=SECTOR_ALL)
    case.burst(data=busy, sector=0)
    case.burst(data=busy, sector=0)
    case.burst(data=busy, sector=0, mf={"lead": 7000})
    case.burst(data=busy, sector=0, mf={"pause": (200, 400)})
    case.burst(data=busy, sector=0)
    case.burst(data=busy, sector=0)
    case.triggers += [
        ("swap", 0, 200, ("hreset", 8)),       # mid-burst
        ("swap", 1, 60, ("cfg", 2)),
        ("result", 23, 1, ("hreset", 6)),      # mid-record
        ("mf", 4 * 353 + 199, 50, ("hreset", 5)),  # in a pause in mid-frame
        ("swap", 4, 100, ("cfg", 4)),
        ("swap", 5, 100, ("hreset", 5)),
        ("swap", 5, 125, ("cfg", 5)),          # shortly after the release
    ]
    return case


def last_read(pass_index):
    """Cycle of the last candidate read of a pass, counted from T0."""
    return model.first_result_offset(pass_index + 1, LANES) - 48


def case_pass_end():
    """A burst cut by rst_n in the last read of a pass, then bursts that stop at set sizes 10 to 14."""
    case = Case("pass_end", 111)
    sizes = range(10, 15)
    for sector, size in enumerate(sizes, start=20):
        set_sector(case.thresholds, sector, [0] * size + [0xFFFF] * (16 - size))

    # the cut burst, and one whose frames are in the shadow buffer when rst_n comes
    case.burst(range(16), case.rng.uniform(15, 25, 16), SECTOR_ALL)
    case.burst([3], 20.0, 2)
    case.triggers.append(("swap", 0, last_read(1), ("reset", 5)))

    for sector, size in enumerate(sizes, start=20):
        case.burst(range(16), case.rng.uniform(12, 26, 16), sector)

    # every burst must end by a rejected pass whose strongest code is not 0, so that a
    # wrong write of that pass's order nibble shows in the record
    def check(result):
        accepted = [len(b["detection"]["accepted"]) for b in result.bursts]
        if len(result.swaps) != len(sizes) + 1 or accepted != list(sizes):
            raise ValueError(f"pass_end: {len(result.swaps)} swaps, accepted {accepted}")
        for burst in result.bursts:
            last = burst["detection"]["passes"][-1]
            if last["accept"] or last["strongest"] == 0:
                raise ValueError(f"pass_end: last pass accepts or rejects code 0 at T0 {burst['t0']}")
    case.checks.append(check)
    return case


CASES = [case_workload, case_worst, case_none, case_random, case_short_burst, case_framing, case_backpressure,
         case_reset_clk, case_thr_cfg, case_reset_ahb, case_pass_end]


def main():
    figures = {"burst": 0, "turnaround": []}
    for make in CASES:
        case = make()
        result = case.build()
        write_case(case, result)
        lengths = [b["t_last"] - b["t0"] for b in result.bursts]
        accepted = [len(b["detection"]["accepted"]) for b in result.bursts]
        print(f"{case.name:13s} cycles {case.run_cycles:6d} bursts {len(result.bursts):3d} "
              f"resets {len(result.resets)} accepted {accepted}")

        figures["burst"] = max([figures["burst"]] + lengths)

        # turnaround from neighbours one pass apart, where res_ready never stalls
        if any(level == 0 for level, _ in case.ready_runs):
            continue
        for first, second in zip(result.bursts, result.bursts[1:]):
            if abs(first["passes"] - second["passes"]) == 1:
                shorter, longer = sorted((first, second), key=lambda b: b["passes"])
                added = model.CODES - shorter["passes"]
                overhead = (longer["t_last"] - longer["t0"]) - (shorter["t_last"] - shorter["t0"]) \
                    - (model.sweep_cycles(LANES) * added - 1)
                figures["turnaround"].append(overhead - 18)
    turnaround = figures["turnaround"]
    print(f"FIGURE burst_cycles {figures['burst']}")
    print(f"FIGURE turnaround_cycles {max(turnaround)}")
    print(f"turnaround {min(turnaround)} to {max(turnaround)} cycles over {len(turnaround)} pairs, "
          f"worst burst {model.burst_length(16, 2)} cycles with LANES 2 and {model.burst_length(16, 1)} with LANES 1")


if __name__ == "__main__":
    main()
