import bisect
import hashlib
import math
import os
import sys
from array import array

try:
    import numpy as np
except ImportError:
    np = None

# SIZES
SYMBOL_LEN = 1096
FFT_LEN = 1024
CP_LEN = 72
LONG_EXTRA = 16
WINDOW_SYMBOLS = 4
BEATS_PER_SAMPLE = 8
WINDOW_SAMPLES = WINDOW_SYMBOLS * SYMBOL_LEN
WINDOW_BEATS = WINDOW_SAMPLES * BEATS_PER_SAMPLE
LONG_WINDOW_BEATS = (WINDOW_SAMPLES + LONG_EXTRA) * BEATS_PER_SAMPLE
BEAT_BYTES = 32

PRBS = 273
PRB_BEATS = 137
SLOT_SYMBOLS = 14
COUNTED_SYMBOLS = 8

# ARITHMETIC
BIN_M_SHIFT = 18
BIN_E_SHIFT = 7
PRB_SHIFT = 8
M_LIMIT = (1 << 40) - 1
E_LIMIT = (1 << 24) - 1
RAMP_LIMIT = (1 << 32) - 1
METRIC_LIMIT = (1 << 32) - 1
FIT_FRACTION = 11
DISTANCE_SCALE = 639558
DISTANCE_SHIFT = 16
PEAK_SPAN = CP_LEN - 1

# CONTROL BITS OF A SAMPLE BEAT
SMP_FIRST = 1
SMP_LONG = 2
SMP_LAST = 4


class ScenarioError(Exception):
    pass


def rhe(x, n):
    if n == 0:
        return x
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and (q & 1)):
        return q + 1
    return q


def rhe_array(x, n):
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    up = (r > half) | ((r == half) & ((q & 1) == 1))
    return q + up.astype(q.dtype)


# STREAMS

class SampleStream:
    def __init__(self):
        self.ctrl = bytearray()
        self.chunks = []
        self._data = None
        self._firsts = None
        self._lasts = None

    def append(self, ctrl, data):
        if len(data) != len(ctrl) * BEAT_BYTES:
            raise ValueError("sample beat data and control lengths differ")
        self.ctrl += bytes(ctrl)
        self.chunks.append(bytes(data))
        self._data = None
        self._firsts = None

    def __len__(self):
        return len(self.ctrl)

    @property
    def data(self):
        if self._data is None:
            self._data = b"".join(self.chunks)
            self.chunks = [self._data]
        return self._data

    def _index(self):
        if self._firsts is None:
            self._firsts = [i for i, c in enumerate(self.ctrl) if c & SMP_FIRST]
            self._lasts = [i for i, c in enumerate(self.ctrl) if c & SMP_LAST]

    def next_first(self, pos):
        self._index()
        i = bisect.bisect_left(self._firsts, pos)
        return self._firsts[i] if i < len(self._firsts) else None

    def next_last(self, pos):
        self._index()
        i = bisect.bisect_left(self._lasts, pos)
        return self._lasts[i] if i < len(self._lasts) else None


class PrbStream:
    def __init__(self):
        self.ctrl = bytearray()
        self.low = array("L")
        self.high = array("L")
        self._lasts = None

    def append(self, ctrl, low, high):
        self.ctrl += bytes(ctrl)
        self.low.extend(low)
        self.high.extend(high)
        self._lasts = None

    def __len__(self):
        return len(self.ctrl)

    def user(self, pos):
        return self.ctrl[pos] & 15

    def last(self, pos):
        return (self.ctrl[pos] >> 4) & 1

    def next_last(self, pos):
        if self._lasts is None:
            self._lasts = [i for i, c in enumerate(self.ctrl) if c & 16]
        i = bisect.bisect_left(self._lasts, pos)
        return self._lasts[i] if i < len(self._lasts) else None


# CASE FILES

def parse_window_lines(lines):
    ctrl = bytearray()
    digits = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if len(line) != 65:
            raise ValueError("window line of %d digits" % len(line))
        ctrl.append(int(line[0], 16))
        digits.append(line[1:])
    big = bytes.fromhex("".join(digits))
    if np is not None:
        data = np.frombuffer(big, dtype=np.uint8).reshape(-1, BEAT_BYTES)[:, ::-1].tobytes()
    else:
        out = bytearray(len(big))
        for b in range(len(ctrl)):
            out[b * BEAT_BYTES:(b + 1) * BEAT_BYTES] = big[b * BEAT_BYTES:(b + 1) * BEAT_BYTES][::-1]
        data = bytes(out)
    return bytes(ctrl), data


def format_window_lines(ctrl, data):
    if np is not None:
        rows = np.frombuffer(data, dtype=np.uint8).reshape(-1, BEAT_BYTES)[:, ::-1]
        text = rows.tobytes().hex()
    else:
        text = "".join(data[b * BEAT_BYTES:(b + 1) * BEAT_BYTES][::-1].hex() for b in range(len(ctrl)))
    width = 2 * BEAT_BYTES
    return ["%x%s" % (ctrl[b], text[b * width:(b + 1) * width]) for b in range(len(ctrl))]


def parse_slot_lines(lines):
    ctrl = bytearray()
    low = []
    high = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if len(line) != 18:
            raise ValueError("PRB line of %d digits" % len(line))
        ctrl.append(int(line[0:2], 16))
        high.append(int(line[2:10], 16))
        low.append(int(line[10:18], 16))
    return bytes(ctrl), low, high


def format_slot_lines(ctrl, low, high):
    return ["%02x%08x%08x" % (c, h, l) for c, l, h in zip(ctrl, low, high)]


def read_lines(path):
    with open(path) as handle:
        return handle.read().split()


# RECORDS AND WINDOW TERMS

_terms_cache = {}


def _records_numpy(block, samples):
    raw = np.frombuffer(block, dtype=np.int8).reshape(samples, 64, 4).astype(np.int64)
    i0 = raw[:, :, 0]
    q0 = raw[:, :, 1]
    i1 = raw[:, :, 2]
    q1 = raw[:, :, 3]
    acc_re = (i0 * i1 + q0 * q1).sum(axis=1)
    acc_im = (q0 * i1 - i0 * q1).sum(axis=1)
    acc_e = (i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1).sum(axis=1)
    return rhe_array(acc_re, 1), rhe_array(acc_im, 1), rhe_array(acc_e, 3)


def _records_python(block, samples):
    values = array("b", block)
    rec_re = []
    rec_im = []
    rec_e = []
    for n in range(samples):
        acc_re = 0
        acc_im = 0
        acc_e = 0
        base = n * 256
        for lane in range(base, base + 256, 4):
            i0 = values[lane]
            q0 = values[lane + 1]
            i1 = values[lane + 2]
            q1 = values[lane + 3]
            acc_re += i0 * i1 + q0 * q1
            acc_im += q0 * i1 - i0 * q1
            acc_e += i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1
        rec_re.append(rhe(acc_re, 1))
        rec_im.append(rhe(acc_im, 1))
        rec_e.append(rhe(acc_e, 3))
    return rec_re, rec_im, rec_e


def running_sums(rec_re, rec_im, rec_e):
    sums_m = []
    sums_e = []
    p_re = 0
    p_im = 0
    e = 0
    for i in range(len(rec_re)):
        p_re += rec_re[i]
        p_im += rec_im[i]
        e += rec_e[i]
        if i >= CP_LEN:
            p_re -= rec_re[i - CP_LEN]
            p_im -= rec_im[i - CP_LEN]
            e -= rec_e[i - CP_LEN]
        sums_m.append(p_re * p_re + p_im * p_im)
        sums_e.append(e)
    return sums_m, sums_e


def window_terms(block, long_prefix, use_numpy=True):
    key = (hashlib.sha1(block).hexdigest(), long_prefix, use_numpy and np is not None)
    if key in _terms_cache:
        return _terms_cache[key]
    samples = len(block) // (BEAT_BYTES * BEATS_PER_SAMPLE)
    skip = LONG_EXTRA if long_prefix else 0
    if use_numpy and np is not None:
        rec_re, rec_im, rec_e = _records_numpy(block, samples)
        zero = np.zeros(1, dtype=np.int64)
        sum_re = np.concatenate([zero, np.cumsum(rec_re)])
        sum_im = np.concatenate([zero, np.cumsum(rec_im)])
        sum_e = np.concatenate([zero, np.cumsum(rec_e)])
        index = np.arange(samples)
        lower = np.maximum(index - (CP_LEN - 1), 0)
        p_re = sum_re[index + 1] - sum_re[lower]
        p_im = sum_im[index + 1] - sum_im[lower]
        e_sum = sum_e[index + 1] - sum_e[lower]
        mag = p_re * p_re + p_im * p_im
        bin_m = rhe_array(mag[skip:], BIN_M_SHIFT).reshape(WINDOW_SYMBOLS, SYMBOL_LEN)
        bin_e = rhe_array(e_sum[skip:], BIN_E_SHIFT).reshape(WINDOW_SYMBOLS, SYMBOL_LEN)
        terms = ([[int(v) for v in row] for row in bin_m], [[int(v) for v in row] for row in bin_e])
        _terms_cache[key] = terms
        return terms
    rec_re, rec_im, rec_e = _records_python(block, samples)
    sums_m, sums_e = running_sums(rec_re, rec_im, rec_e)
    bin_m = []
    bin_e = []
    for s in range(WINDOW_SYMBOLS):
        base = skip + s * SYMBOL_LEN
        bin_m.append([rhe(v, BIN_M_SHIFT) for v in sums_m[base:base + SYMBOL_LEN]])
        bin_e.append([rhe(v, BIN_E_SHIFT) for v in sums_e[base:base + SYMBOL_LEN]])
    _terms_cache[key] = (bin_m, bin_e)
    return bin_m, bin_e


# ACCUMULATORS

def accumulate_bins(window_term_list):
    acc_m = [0] * SYMBOL_LEN
    acc_e = [0] * SYMBOL_LEN
    saturated = False
    first = True
    for bin_m, bin_e in window_term_list:
        for s in range(WINDOW_SYMBOLS):
            row_m = bin_m[s]
            row_e = bin_e[s]
            if first:
                acc_m = list(row_m)
                acc_e = list(row_e)
                first = False
                continue
            for k in range(SYMBOL_LEN):
                m = acc_m[k] + row_m[k]
                e = acc_e[k] + row_e[k]
                if m >= M_LIMIT:
                    m = M_LIMIT
                    saturated = True
                if e >= E_LIMIT:
                    e = E_LIMIT
                    saturated = True
                acc_m[k] = m
                acc_e[k] = e
    return acc_m, acc_e, saturated


def symbol_powers(prb, start):
    powers = []
    for b in range(PRB_BEATS):
        powers.append(prb.low[start + b])
        if 2 * b + 1 < PRBS:
            powers.append(prb.high[start + b])
    return powers


def accumulate_ramp(symbol_list):
    s0 = [0] * PRBS
    s1 = [0] * PRBS
    saturated = False
    first = True
    for symbol, powers in symbol_list:
        narrowed = [rhe(p, PRB_SHIFT) for p in powers]
        if first:
            s0 = list(narrowed)
            s1 = [symbol * v for v in narrowed]
            first = False
            continue
        for p in range(PRBS):
            a = s0[p] + narrowed[p]
            b = s1[p] + symbol * narrowed[p]
            if a >= RAMP_LIMIT:
                a = RAMP_LIMIT
                saturated = True
            if b >= RAMP_LIMIT:
                b = RAMP_LIMIT
                saturated = True
            s0[p] = a
            s1[p] = b
    return s0, s1, saturated


# EVALUATION

def peak_search(acc_m, acc_e):
    best = 0
    for k in range(1, SYMBOL_LEN):
        if acc_m[k] * acc_e[best] > acc_m[best] * acc_e[k]:
            best = k
    return best


def sample_offset(k_peak):
    return (k_peak - PEAK_SPAN) % SYMBOL_LEN


def fit_value(t0, t1):
    if t0 == 0:
        return 0
    return ((2 * t1 + t0) << FIT_FRACTION) // t0


def symbol_candidate(w, samples):
    denominator = w * SYMBOL_LEN + samples
    if denominator == 0:
        return w << FIT_FRACTION
    return (w << FIT_FRACTION) + (samples * (w + 1) << FIT_FRACTION) // denominator


def whole_symbols(fit, samples):
    best = 0
    best_error = None
    for w in range(COUNTED_SYMBOLS):
        error = abs(fit - symbol_candidate(w, samples))
        if best_error is None or error < best_error:
            best = w
            best_error = error
    return best


def distance_of(delay):
    return rhe(delay * DISTANCE_SCALE, DISTANCE_SHIFT)


def detection(t0, peak_m, peak_e, metric_threshold, power_threshold):
    return t0 > 0 and t0 >= power_threshold and (peak_m << 8) >= metric_threshold * peak_e


def evaluate(acc_m, acc_e, s0, s1, metric_threshold, power_threshold):
    k_peak = peak_search(acc_m, acc_e)
    samples = sample_offset(k_peak)
    t0 = sum(s0)
    t1 = sum(s1)
    fit = fit_value(t0, t1)
    symbols = whole_symbols(fit, samples)
    delay = symbols * SYMBOL_LEN + samples
    return {
        "k_peak": k_peak,
        "samples": samples,
        "symbols": symbols,
        "delay": delay,
        "distance": distance_of(delay),
        "fit": fit,
        "t0": t0,
        "t1": t1,
        "detected": int(detection(t0, acc_m[k_peak], acc_e[k_peak], metric_threshold, power_threshold)),
        "peak_energy": acc_e[k_peak],
        "peak_metric": min(rhe(acc_m[k_peak], 8), METRIC_LIMIT),
    }


REPORT_FIELDS = (
    ("samples", 0, 11),
    ("symbols", 11, 4),
    ("delay", 15, 14),
    ("detected", 29, 1),
    ("saturated", 30, 1),
    ("protocol_error", 31, 1),
    ("distance", 32, 17),
    ("fit", 49, 15),
    ("peak_energy", 64, 24),
    ("run", 88, 8),
    ("peak_metric", 96, 32),
)


def pack_report(fields):
    word = 0
    for name, lsb, width in REPORT_FIELDS:
        value = fields[name]
        if value < 0 or value >= (1 << width):
            raise ValueError("report field %s = %d does not fit" % (name, value))
        word |= value << lsb
    return word


def unpack_report(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in REPORT_FIELDS}


# STREAM STATE MACHINES

class StreamShare:
    def __init__(self, start, t0, period):
        self.start = start
        self.t0 = t0
        self.period = period
        self.kind = "end"
        self.end = start
        self.error_pos = None
        self.resume = None
        self.items = []
        self.active = False

    def time_of(self, pos):
        return self.t0 + max(pos - self.start - 1, 0) * self.period

    def error_time(self):
        if self.kind != "error":
            return math.inf
        return self.time_of(self.error_pos + 1)

    def done_time(self):
        return self.time_of(self.end)

    def position_at(self, t):
        if t < self.t0:
            return self.start
        taken = int((t - self.t0) // self.period) + 1
        return min(self.start + taken, self.end)


def take_sample_share(smp, pos, slots, t0, period):
    share = StreamShare(pos, t0, period)
    total = len(smp)
    k = smp.next_first(pos)
    if k is None:
        share.end = total
        return share
    share.active = True
    for _ in range(slots):
        if k >= total:
            share.end = total
            return share
        start = k
        code = smp.ctrl[start]
        long_prefix = bool(code & SMP_LONG) and bool(code & SMP_FIRST)
        last = start + (LONG_WINDOW_BEATS if long_prefix else WINDOW_BEATS) - 1
        errors = []
        stray = smp.next_first(start + 1)
        if stray is not None and stray <= last:
            errors.append((stray, stray))
        early = smp.next_last(start)
        if early is not None and early < last:
            errors.append((early, early + 1))
        if last < total and not smp.ctrl[last] & SMP_LAST:
            errors.append((last, last + 1))
        if errors:
            errors.sort()
            share.kind = "error"
            share.error_pos, share.resume = errors[0]
            share.end = share.error_pos + 1
            return share
        if last >= total:
            share.end = total
            return share
        share.items.append((start, long_prefix))
        k = last + 1
    share.kind = "done"
    share.end = k
    return share


def take_prb_share(prb, pos, aligned, slots, t0, period):
    share = StreamShare(pos, t0, period)
    total = len(prb)
    k = pos
    if not aligned:
        j = prb.next_last(k)
        if j is None:
            share.end = total
            return share
        k = j + 1
    while True:
        if k >= total:
            share.end = total
            return share
        if prb.user(k) == 0:
            break
        j = prb.next_last(k)
        if j is None:
            share.end = total
            return share
        k = j + 1
    share.active = True
    counted = 0
    while True:
        j = prb.next_last(k)
        last = k + PRB_BEATS - 1
        if j is not None and j < last:
            share.kind = "error"
            share.error_pos = j
            share.resume = j + 1
            share.end = j + 1
            return share
        if last >= total:
            share.end = total
            return share
        if j != last:
            share.kind = "error"
            share.error_pos = last
            share.resume = last + 1
            share.end = last + 1
            return share
        symbol = prb.user(k)
        if symbol < COUNTED_SYMBOLS:
            share.items.append((k, symbol))
            counted += 1
        k = last + 1
        if counted == COUNTED_SYMBOLS * slots:
            share.kind = "done"
            share.end = k
            return share


# BLOCK

class Timing:
    def __init__(self, smp_period=1.0, prb_period=2.0, smp_delay=0.0, prb_delay=0.0, eval_cycles=2700.0):
        self.smp_period = smp_period
        self.prb_period = prb_period
        self.smp_delay = smp_delay
        self.prb_delay = prb_delay
        self.eval_cycles = eval_cycles


class Result:
    def __init__(self):
        self.reports = []
        self.details = []
        self.bins = None
        self.ramp = None
        self.bins_dirty = False
        self.ramp_dirty = False
        self.abandoned = []
        self.log = []


def run_terms(smp, windows, use_numpy=True):
    terms = []
    data = smp.data
    for start, long_prefix in windows:
        beats = LONG_WINDOW_BEATS if long_prefix else WINDOW_BEATS
        block = data[start * BEAT_BYTES:(start + beats) * BEAT_BYTES]
        terms.append(window_terms(block, long_prefix, use_numpy))
    return terms


def simulate(smp, prb, slots_m1, metric_threshold, power_threshold, events=(), timing=None, use_numpy=True):
    timing = timing or Timing()
    slots = slots_m1 + 1
    result = Result()
    events = list(events)
    pending = 0
    smp_pos = 0
    prb_pos = 0
    aligned = False
    run_count = 0
    protocol_error = False
    t = 0.0
    first_opening = True
    while True:
        smp_t0 = t + (timing.smp_delay if first_opening else 0.0)
        prb_t0 = t + (timing.prb_delay if first_opening else 0.0)
        first_opening = False
        smp_share = take_sample_share(smp, smp_pos, slots, smp_t0, timing.smp_period)
        prb_share = take_prb_share(prb, prb_pos, aligned, slots, prb_t0, timing.prb_period)

        # RESET AND STOP
        if pending < len(events):
            kind, at_smp, at_prb = events[pending]
            if at_smp < smp_pos or at_prb < prb_pos:
                raise ScenarioError("%s %d %d falls before the run that opens at %d %d" % (kind, at_smp, at_prb, smp_pos, prb_pos))
            if at_smp <= smp_share.end and at_prb <= prb_share.end:
                if smp_share.kind == "error" or prb_share.kind == "error":
                    raise ScenarioError("%s %d %d meets a framing error" % (kind, at_smp, at_prb))
                shares_end = (smp_share.kind == "done" and prb_share.kind == "done" and
                              at_smp == smp_share.end and at_prb == prb_share.end)
                if kind == "evalstop":
                    # A stop in the evaluation: no report, and the memories keep the run's sums.
                    if not shares_end:
                        raise ScenarioError("evalstop %d %d is not the end of a run's shares" % (at_smp, at_prb))
                    terms = run_terms(smp, smp_share.items, use_numpy)
                    acc_m, acc_e, _ = accumulate_bins(terms)
                    symbol_list = [(symbol, symbol_powers(prb, start)) for start, symbol in prb_share.items]
                    s0, s1, _ = accumulate_ramp(symbol_list)
                    result.abandoned.append((list(zip(acc_e, acc_m)), list(zip(s1, s0))))
                    result.bins, result.ramp = result.abandoned[-1]
                    smp_pos = smp_share.end
                    prb_pos = prb_share.end
                    aligned = bool(prb.last(prb_pos - 1))
                    pending += 1
                    t = max(smp_share.done_time(), prb_share.done_time()) + timing.eval_cycles
                    result.log.append((kind, at_smp, at_prb))
                    continue
                if shares_end:
                    raise ScenarioError("%s %d %d meets the end of a run" % (kind, at_smp, at_prb))
                if at_prb > prb_pos:
                    aligned = bool(prb.last(at_prb - 1))
                smp_pos = at_smp
                prb_pos = at_prb
                if kind == "reset":
                    aligned = False
                    run_count = 0
                    protocol_error = False
                pending += 1
                t = max(smp_share.time_of(at_smp), prb_share.time_of(at_prb)) + 40.0
                result.log.append((kind, at_smp, at_prb))
                continue

        # FRAMING ERRORS
        smp_error = smp_share.error_time()
        prb_error = prb_share.error_time()
        if smp_error < math.inf or prb_error < math.inf:
            if smp_error <= prb_error:
                when = smp_error
                new_prb = prb_share.position_at(when)
                if new_prb > prb_pos:
                    aligned = bool(prb.last(new_prb - 1))
                smp_pos = smp_share.resume
                prb_pos = new_prb
                result.log.append(("smp_error", smp_share.error_pos, prb_pos))
            else:
                when = prb_error
                smp_pos = smp_share.position_at(when)
                aligned = bool(prb.last(prb_share.error_pos))
                prb_pos = prb_share.resume
                result.log.append(("prb_error", smp_pos, prb_share.error_pos))
            protocol_error = True
            t = when + 2.0
            continue

        if smp_share.kind != "done" or prb_share.kind != "done":
            result.bins_dirty = smp_share.active
            result.ramp_dirty = prb_share.active
            break

        # EVALUATION
        terms = run_terms(smp, smp_share.items, use_numpy)
        acc_m, acc_e, bins_saturated = accumulate_bins(terms)
        symbol_list = [(symbol, symbol_powers(prb, start)) for start, symbol in prb_share.items]
        s0, s1, ramp_saturated = accumulate_ramp(symbol_list)
        fields = evaluate(acc_m, acc_e, s0, s1, metric_threshold, power_threshold)
        run_count += 1
        fields["run"] = run_count % 256
        fields["saturated"] = int(bins_saturated or ramp_saturated)
        fields["protocol_error"] = int(protocol_error)
        fields["windows"] = list(smp_share.items)
        fields["symbols_taken"] = list(prb_share.items)
        protocol_error = False
        result.reports.append(pack_report(fields))
        result.details.append(fields)
        result.bins = list(zip(acc_e, acc_m))
        result.ramp = list(zip(s1, s0))
        result.log.append(("report", smp_share.end, prb_share.end))
        smp_pos = smp_share.end
        prb_pos = prb_share.end
        aligned = bool(prb.last(prb_pos - 1))
        t = max(smp_share.done_time(), prb_share.done_time()) + timing.eval_cycles

    if pending < len(events):
        kind, at_smp, at_prb = events[pending]
        raise ScenarioError("%s %d %d is never reached" % (kind, at_smp, at_prb))
    return result


# SCENARIOS

class Scenario:
    def __init__(self):
        self.cfg = None
        self.windows = []
        self.slots = []
        self.events = []
        self.sweeps = []
        self.reports = []
        self.bins_file = None
        self.ramp_file = None
        self.abandoned_files = []


def parse_scenario(path):
    scenario = Scenario()
    abandoned = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key not in ("bins", "ramp"):
                abandoned = None
            if (key == "sweep" and len(words) != 5) or (key == "evalstop" and len(words) != 6):
                raise ScenarioError("%s:%d: %s line of %d words" % (path, number, key, len(words)))
            if key == "cfg":
                cfg = tuple(int(w, 16) for w in words[1:4])
                if scenario.cfg is not None and cfg != scenario.cfg:
                    raise ScenarioError("%s:%d: a later cfg line changes the configuration" % (path, number))
                scenario.cfg = cfg
            elif key == "win":
                scenario.windows.append(words[1])
            elif key == "prb":
                scenario.slots.append(words[1])
            elif key in ("reset", "stop"):
                scenario.events.append((key, int(words[1]), int(words[2])))
            elif key == "sweep":
                # resets anywhere from SMP PRB to SPAN beats further give the same reports
                scenario.sweeps.append((len(scenario.events), int(words[3]), int(words[4])))
                scenario.events.append(("reset", int(words[1]), int(words[2])))
            elif key == "evalstop":
                abandoned = {"bin0": words[5]}
                scenario.abandoned_files.append(abandoned)
                scenario.events.append((key, int(words[1]), int(words[2])))
            elif key == "rpt":
                scenario.reports.append(int(words[1], 16))
            elif key in ("bins", "ramp"):
                if abandoned is not None:
                    abandoned[key] = words[1]
                elif key == "bins":
                    scenario.bins_file = words[1]
                else:
                    scenario.ramp_file = words[1]
            else:
                raise ScenarioError("%s:%d: unknown line %r" % (path, number, line))
    return scenario


def load_streams(case_dir, scenario):
    smp = SampleStream()
    prb = PrbStream()
    window_cache = {}
    for name in scenario.windows:
        if name not in window_cache:
            window_cache[name] = parse_window_lines(read_lines(os.path.join(case_dir, "win", name + ".hex")))
        smp.append(*window_cache[name])
    slot_cache = {}
    for name in scenario.slots:
        if name not in slot_cache:
            slot_cache[name] = parse_slot_lines(read_lines(os.path.join(case_dir, "prb", name + ".hex")))
        prb.append(*slot_cache[name])
    return smp, prb


def run_scenario(path, timing=None, use_numpy=True):
    scenario = parse_scenario(path)
    smp, prb = load_streams(os.path.dirname(os.path.abspath(path)), scenario)
    slots_m1, metric, power = scenario.cfg
    return scenario, simulate(smp, prb, slots_m1, metric, power, scenario.events, timing, use_numpy)


# A sweep is a reset followed by more resets, between which a start takes beats that the
# realigning streams drop. The last reset may fall anywhere in the span.
def swept_events(events, index, smp_shift, prb_shift):
    kind, at_smp, at_prb = events[index]
    return events[:index + 1] + [(kind, at_smp + smp_shift, at_prb + prb_shift)] + events[index + 1:]


def sweep_failures(smp, prb, cfg, events, sweeps, result, use_numpy=True):
    failures = []
    for index, smp_span, prb_span in sweeps:
        for smp_shift, prb_shift in ((smp_span, prb_span), (smp_span // 2, prb_span // 2), (smp_span, 0), (0, prb_span)):
            swept = simulate(smp, prb, *cfg, swept_events(events, index, smp_shift, prb_shift), None, use_numpy)
            if swept.reports != result.reports or swept.bins != result.bins or swept.ramp != result.ramp:
                failures.append("a second reset %d sample and %d PRB beats after event %d changes the results" %
                                (smp_shift, prb_shift, index))
    return failures


def format_memory(pairs, low_bits):
    return ["%016x" % ((high << low_bits) | low) for high, low in pairs]


def check_scenario(path):
    scenario, result = run_scenario(path)
    failures = []
    if result.reports != scenario.reports:
        failures.append("reports differ: model %d, file %d" % (len(result.reports), len(scenario.reports)))
        for i, (a, b) in enumerate(zip(result.reports, scenario.reports)):
            if a != b:
                failures.append("report %d: model %032x file %032x" % (i, a, b))
    case_dir = os.path.dirname(os.path.abspath(path))
    if scenario.bins_file:
        if read_lines(os.path.join(case_dir, scenario.bins_file)) != format_memory(result.bins, 40):
            failures.append("bins differ")
    if scenario.ramp_file:
        if read_lines(os.path.join(case_dir, scenario.ramp_file)) != format_memory(result.ramp, 32):
            failures.append("ramp words differ")
    if len(scenario.abandoned_files) != len(result.abandoned):
        failures.append("%d evalstop lines, %d abandoned evaluations" % (len(scenario.abandoned_files), len(result.abandoned)))
    for files, (bins, ramp) in zip(scenario.abandoned_files, result.abandoned):
        if files["bin0"] != format_memory(bins[:1], 40)[0]:
            failures.append("bin 0 of an abandoned evaluation differs (%s)" % files["bin0"])
        if "bins" in files and read_lines(os.path.join(case_dir, files["bins"])) != format_memory(bins, 40):
            failures.append("bins of an abandoned evaluation differ (%s)" % files["bins"])
        if "ramp" in files and read_lines(os.path.join(case_dir, files["ramp"])) != format_memory(ramp, 32):
            failures.append("ramp words of an abandoned evaluation differ (%s)" % files["ramp"])
    if scenario.sweeps:
        smp, prb = load_streams(case_dir, scenario)
        failures += sweep_failures(smp, prb, scenario.cfg, scenario.events, scenario.sweeps, result)
    return failures


def main(argv):
    status = 0
    for path in argv:
        failures = check_scenario(path)
        print("%s: %s" % (path, "match" if not failures else "MISMATCH"))
        for line in failures:
            print("  " + line)
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
