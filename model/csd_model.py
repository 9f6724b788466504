CODES = 16
SYMBOLS = 44
FIELD = 22
MF_BEATS = 353
CM_BEATS = 129
RESULT_BEATS = 10
THR_WORDS = 512
UPDATE_DELAY = 100  # a THR, CFG or hresetn event reaches bursts whose T0 is at least this much later


# ARITHMETIC

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, x))


def sat16(x):
    return sat(x, 16)


def sat18(x):
    return sat(x, 18)


def sat32u(x):
    return max(0, min((1 << 32) - 1, x))


def recip(x):
    if x <= 0:
        x = 1
    b = x.bit_length()
    v = x << (15 - b) if b <= 15 else x >> (b - 15)
    return ((1 << 30) - 1) // v, b


NOISE_SCALE = [0] + [((1 << 24) + 22 * q) // (44 * q) for q in range(1, 16)]


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def pack_complex(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def unpack_complex(word):
    return signed16(word), signed16(word >> 16)


# FUNCTION

def effective_limit(max_codes):
    return min(max_codes & 0x1F, CODES)


def detect(y, r, thresholds, max_codes):
    limit = effective_limit(max_codes)
    gram = [[tuple(r[i][j]) for j in range(CODES)] for i in range(CODES)]
    schur = [max(1, min(32767, r[j][j][0])) for j in range(CODES)]
    residual = [[tuple(sample) for sample in y[k]] for k in range(CODES)]
    candidates = list(range(CODES))
    accepted = []
    statistic = [0] * CODES
    pivot = None
    total = count = 0
    trace = []

    while True:
        p = len(accepted)

        # residual and Schur update by the newest pivot
        if pivot is not None:
            m_k, b_k = recip(schur[pivot])
            coeff = {}
            for j in candidates:
                g_re, g_im = gram[j][pivot]
                coeff[j] = (sat18(rnd(g_re * m_k, b_k + 1)), sat18(rnd(g_im * m_k, b_k + 1)))

            w = residual[pivot]
            for j in candidates:
                a_re, a_im = coeff[j]
                updated = []
                for (z_re, z_im), (w_re, w_im) in zip(residual[j], w):
                    p_re = a_re * w_re - a_im * w_im
                    p_im = a_re * w_im + a_im * w_re
                    updated.append((sat16(z_re - rnd(p_re, 14)), sat16(z_im - rnd(p_im, 14))))
                residual[j] = updated

            column = [gram[i][pivot] for i in range(CODES)]
            for j in candidates:
                a_re, a_im = coeff[j]
                for i in candidates:
                    g_re, g_im = column[i]
                    if i == j:
                        schur[j] = max(1, min(32767, schur[j] - rnd(g_re * a_re + g_im * a_im, 14)))
                    else:
                        old_re, old_im = gram[i][j]
                        gram[i][j] = (sat16(old_re - rnd(g_re * a_re + g_im * a_im, 14)),
                                      sat16(old_im - rnd(g_im * a_re - g_re * a_im, 14)))

        # normalized energies
        energy = {}
        for j in candidates:
            e_sum = sum(re * re + im * im for re, im in residual[j])
            m_j, b_j = recip(schur[j])
            energy[j] = sat32u(rnd(e_sum * m_j, 15 + b_j))

        strongest = candidates[0]
        for j in candidates:
            if energy[j] > energy[strongest]:
                strongest = j
        if len(candidates) >= 2:
            total = sum(energy.values()) - energy[strongest]
            count = len(candidates) - 1

        # decision and statistics
        threshold = thresholds[p]
        accept = 256 * count * energy[strongest] > threshold * total and p < limit
        m_d, b_d = recip(total)
        for j in candidates:
            statistic[j] = sat32u(rnd(256 * count * energy[j] * m_d, 15 + b_d))

        trace.append({"pass": p, "pivot": pivot, "candidates": list(candidates), "energy": dict(energy),
                      "strongest": strongest, "D": total, "q": count, "threshold": threshold, "accept": accept})

        if not accept:
            break
        accepted.append(strongest)
        candidates.remove(strongest)
        pivot = strongest
        if not candidates or len(accepted) >= limit:
            break

    mask = sum(1 << k for k in accepted)
    noise = sat32u(rnd(total * NOISE_SCALE[count], 16))
    return {"accepted": accepted, "mask": mask, "statistic": statistic, "noise": noise, "passes": trace}


def result_beats(detection, burst_number, sector):
    beats = [detection["mask"] | (burst_number & 0xFF) << 16 | (sector & 0x1F) << 24 | detection["noise"] << 32]
    order = 0
    for i, code in enumerate(detection["accepted"]):
        order |= code << (4 * i)
    beats.append(order)
    stat = detection["statistic"]
    for i in range(8):
        beats.append(stat[2 * i] | stat[2 * i + 1] << 32)
    return beats


# FRAMES

def mf_frame(burst_number, sector, y):
    beats = [(burst_number & 0xFF) | (sector & 0x1F) << 8]
    for k in range(CODES):
        for n in range(FIELD):
            beats.append(pack_complex(y[k][n]) | pack_complex(y[k][FIELD + n]) << 32)
    return beats


def cm_frame(burst_number, r):
    beats = [burst_number & 0xFF]
    for row in range(CODES):
        for c in range(8):
            beats.append(pack_complex(r[row][2 * c]) | pack_complex(r[row][2 * c + 1]) << 32)
    return beats


def decode_mf(beats):
    burst_number = beats[0] & 0xFF
    sector = (beats[0] >> 8) & 0x1F
    y = [[None] * SYMBOLS for _ in range(CODES)]
    for k in range(CODES):
        for n in range(FIELD):
            word = beats[1 + FIELD * k + n]
            y[k][n] = unpack_complex(word)
            y[k][FIELD + n] = unpack_complex(word >> 32)
    return burst_number, sector, y


def decode_cm(beats):
    r = [[None] * CODES for _ in range(CODES)]
    for row in range(CODES):
        for c in range(8):
            word = beats[1 + 8 * row + c]
            r[row][2 * c] = unpack_complex(word)
            r[row][2 * c + 1] = unpack_complex(word >> 32)
    return beats[0] & 0xFF, r


# SCHEDULE

def sweep_cycles(lanes):
    return SYMBOLS // lanes


def burst_length(passes, lanes):
    candidates = sum(CODES - p for p in range(passes))
    return 60 + sweep_cycles(lanes) * candidates + 20 * (passes - 1)


def first_result_offset(passes, lanes):
    sweep = sweep_cycles(lanes)
    first_read = 4
    for p in range(passes):
        last_read = first_read + sweep * (CODES - p) - 1
        first_read = last_read + 21
    return last_read + 48


# PORT MODEL

class Sender:
    def __init__(self, beats):
        self.beats = beats  # (gap, last, data)
        self.index = 0
        self.offer = beats[0][0] if beats else None
        self.taken = [None] * len(beats)

    def current(self, cycle):
        if self.index < len(self.beats) and cycle >= self.offer:
            return self.beats[self.index]
        return None

    def take(self, cycle):
        self.taken[self.index] = cycle
        self.index += 1
        if self.index < len(self.beats):
            self.offer = cycle + 1 + self.beats[self.index][0]


class Slot:
    def __init__(self, expected):
        self.expected = expected
        self.clear()
        self.errors = 0

    def clear(self):
        self.frame = []
        self.discard = False
        self.complete = None
        self.open_from = 0

    def take_beat(self, last, data):
        if self.discard:
            if last:
                self.discard = False
            return False
        position = len(self.frame)
        if last:
            if position == self.expected - 1:
                self.frame.append(data)
                self.complete = self.frame
                self.frame = []
                return True
            self.errors += 1
            self.frame = []
        elif position == self.expected - 1:
            self.errors += 1
            self.discard = True
            self.frame = []
        else:
            self.frame.append(data)
        return False

    def is_open(self, cycle):
        return self.complete is None and cycle >= self.open_from


class PortModel:
    def __init__(self, lanes, thresholds, max_codes, mf_beats, cm_beats, ready_runs=((1, 1),),
                 resets=(), thr_updates=(), cfg_updates=(), hresets=(), triggers=()):
        self.lanes = lanes
        self.initial_thresholds = list(thresholds)
        self.initial_max_codes = max_codes
        self.mf = Sender(list(mf_beats))
        self.cm = Sender(list(cm_beats))
        self.ready_runs = list(ready_runs)
        self.resets = [tuple(x) for x in resets]
        self.thr_updates = [tuple(x) for x in thr_updates]
        self.cfg_updates = [tuple(x) for x in cfg_updates]
        self.hresets = [tuple(x) for x in hresets]
        # A trigger places a pulse or a write a fixed number of cycles after the n-th event of a kind
        # (mf, cm, pair, swap, result, done, reset), so that a case can aim at a state such as mid-record.
        self.triggers = {}
        for event, number, offset, action in triggers:
            self.triggers.setdefault((event, number), []).append((offset, action))
        self.event_counts = {}
        self.fired = 0

    # res_ready from the run list
    def _ready_level(self, cycle):
        while self._run_index < len(self.ready_runs) - 1 and cycle >= self._run_end:
            self._run_index += 1
            self._run_end += self.ready_runs[self._run_index][1]
        return self.ready_runs[self._run_index][0]

    def _event(self, name, cycle):
        number = self.event_counts.get(name, 0)
        self.event_counts[name] = number + 1
        for offset, action in self.triggers.get((name, number), []):
            self.fired += 1
            kind = action[0]
            at = cycle + offset
            if kind == "reset":
                self.resets.append((at, action[1]))
            elif kind == "thr":
                self.thr_updates.append((at, action[1], action[2]))
            elif kind == "cfg":
                self.cfg_updates.append((at, action[1]))
            elif kind == "hreset":
                self.hresets.append((at, action[1]))
            else:
                raise ValueError(kind)

    def _in_reset(self, cycle):
        return any(start <= cycle < start + length for start, length in self.resets)

    def _snapshot(self, t0):
        for cycle, _, _ in self.thr_updates:
            if cycle <= t0 < cycle + UPDATE_DELAY:
                raise ValueError(f"T0 {t0} within the THR update window of cycle {cycle}")
        for cycle, _ in self.cfg_updates:
            if cycle <= t0 < cycle + UPDATE_DELAY:
                raise ValueError(f"T0 {t0} within the CFG update window of cycle {cycle}")
        for start, _ in self.hresets:
            if start <= t0 < start + UPDATE_DELAY:
                raise ValueError(f"T0 {t0} within the hresetn window of cycle {start}")

        table = list(self.initial_thresholds)
        for cycle, index, value in sorted(self.thr_updates):
            if cycle + UPDATE_DELAY <= t0:
                table[index] = value
        config = [(-UPDATE_DELAY, self.initial_max_codes)]
        config += [(cycle, value) for cycle, value in self.cfg_updates]
        config += [(start, 16) for start, _ in self.hresets]
        max_codes = max((c for c in config if c[0] + UPDATE_DELAY <= t0), key=lambda c: c[0])[1]
        return table, max_codes

    def run(self, run_cycles):
        mf_slot = Slot(MF_BEATS)
        cm_slot = Slot(CM_BEATS)
        self._run_index = 0
        self._run_end = self.ready_runs[0][1]
        self.results = []   # (cycle, last, data)
        self.bursts = []    # completed: dict
        self.swaps = []     # every T0, completed or not
        self.log = []
        ready_from = 0
        idle_from = 0
        full_from = None
        busy = None
        in_reset = False

        for t in range(run_cycles):
            # rst_n
            if self._in_reset(t):
                if not in_reset:
                    self.log.append((t, "reset"))
                    self._event("reset", t)
                in_reset = True
                mf_slot.clear()
                cm_slot.clear()
                full_from = None
                busy = None
                ready_from = t + 4
                idle_from = t + 3
                continue
            in_reset = False

            # result stream
            if busy is not None and t >= busy["valid_from"] and self._ready_level(t):
                beat = busy["beats"][busy["sent"]]
                last = busy["sent"] == RESULT_BEATS - 1
                self.results.append((t, last, beat))
                busy["sent"] += 1
                busy["valid_from"] = t + 1
                self._event("result", t)
                if last:
                    busy["t_last"] = t
                    self.bursts.append(busy)
                    self._event("done", t)
                    busy = None
                    idle_from = t + 1

            # input streams
            done = []
            for sender, slot, name in ((self.mf, mf_slot, "mf"), (self.cm, cm_slot, "cm")):
                beat = sender.current(t)
                if beat is not None and t >= ready_from and slot.is_open(t):
                    sender.take(t)
                    self._event(name, t)
                    errors = slot.errors
                    if slot.take_beat(beat[1], beat[2]):
                        done.append(name)
                    if slot.errors != errors:
                        self.log.append((t, name + " frame error"))

            # pairing
            if done and mf_slot.complete is not None and cm_slot.complete is not None:
                self._event("pair", t)
                b_mf = mf_slot.complete[0] & 0xFF
                b_cm = cm_slot.complete[0] & 0xFF
                if b_mf == b_cm:
                    full_from = t + 2
                else:
                    older = mf_slot if 1 <= (b_cm - b_mf) % 256 <= 127 else cm_slot
                    self.log.append((t, f"pair error mf {b_mf} cm {b_cm}, drop {'mf' if older is mf_slot else 'cm'}"))
                    older.complete = None
                    older.open_from = t + 2

            # swap
            if full_from is not None and t >= full_from and busy is None and t >= idle_from:
                burst_number, sector, y = decode_mf(mf_slot.complete)
                _, r = decode_cm(cm_slot.complete)
                table, max_codes = self._snapshot(t)
                thresholds = table[16 * sector:16 * sector + 16]
                detection = detect(y, r, thresholds, max_codes)
                passes = len(detection["passes"])
                busy = {"t0": t, "burst_number": burst_number, "sector": sector, "max_codes": max_codes,
                        "thresholds": thresholds, "detection": detection, "passes": passes,
                        "beats": result_beats(detection, burst_number, sector), "sent": 0,
                        "valid_from": t + first_result_offset(passes, self.lanes)}
                self.swaps.append(busy)
                mf_slot.complete = None
                cm_slot.complete = None
                mf_slot.open_from = cm_slot.open_from = t + 1
                full_from = None
                self.log.append((t, f"swap burst {burst_number} sector {sector} passes {passes}"))
                self._event("swap", t)

        self.mf_errors = mf_slot.errors
        self.cm_errors = cm_slot.errors
        return self
