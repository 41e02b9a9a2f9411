import glob
import importlib.util
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as generator
import rim_model as model

# The derivative with single-port memories generates its bench runs' cases on top of these.
_spec = importlib.util.spec_from_file_location(
    "derivative_gen_cases", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "derivative", "1rw", "gen_cases.py"))
derivative_generator = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(derivative_generator)

# The low-power revision's bench patch adds two runs, whose cases come on top of both.
_spec = importlib.util.spec_from_file_location(
    "lp_gen_cases", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lp", "gen_cases.py"))
lp_generator = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(lp_generator)

SLOT = model.SLOT_SYMBOLS * model.PRB_BEATS
SPEED_OF_LIGHT = 299792458.0
SAMPLE_RATE = 30.72e6
BUILD_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")

_windows = {}
_slots = {}


def window(delay, long_prefix=False, seed=None, interferer_rms=generator.INTERFERER_RMS):
    if seed is None and not long_prefix and delay in generator.DELAYS:
        seed = generator.DELAY_SEED + generator.DELAYS.index(delay)
    key = (delay, long_prefix, seed, interferer_rms)
    if key not in _windows:
        _windows[key] = generator.window_beats(delay, long_prefix, 1000 + delay if seed is None else seed, interferer_rms)
    return _windows[key]


def slot(covered, p0=generator.P0_NOMINAL, seed=None, full_scale=False):
    key = (covered, p0, seed, full_scale)
    if key not in _slots:
        _slots[key] = generator.make_slot(covered, p0, 2000 + len(_slots) if seed is None else seed, full_scale)
    return _slots[key]


def streams(windows, slots, align_slot=True):
    smp = model.SampleStream()
    prb = model.PrbStream()
    for w in windows:
        smp.append(*w)
    if align_slot:
        prb.append(*slot(8.0, seed=7))
    for s in slots:
        prb.append(*s)
    return smp, prb


def run(windows, slots, slots_m1=0, metric=0, power=1, events=(), align_slot=True, timing=None):
    smp, prb = streams(windows, slots, align_slot)
    return model.simulate(smp, prb, slots_m1, metric, power, events, timing)


class Patched:
    def __init__(self, module, **replacements):
        self.module = module
        self.replacements = replacements
        self.saved = {}

    def __enter__(self):
        for name, value in self.replacements.items():
            self.saved[name] = getattr(self.module, name)
            setattr(self.module, name, value)

    def __exit__(self, *args):
        for name, value in self.saved.items():
            setattr(self.module, name, value)
        model._terms_cache.clear()


def expect_failure(check, **replacements):
    with Patched(model, **replacements):
        try:
            check()
        except AssertionError:
            return
    raise AssertionError("the check passed on a wrong model variant")


# ARITHMETIC

def check_rhe():
    cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-7, 1): -4, (-1, 1): 0, (-3, 1): -2,
             (6, 2): 2, (10, 2): 2, (11, 2): 3, (9, 2): 2, (-10, 2): -2, (0x1FF, 8): 2, (0x180, 8): 2, (0x280, 8): 2}
    for (x, n), expected in cases.items():
        assert model.rhe(x, n) == expected, (x, n, model.rhe(x, n), expected)


def test_rhe():
    check_rhe()


def test_rhe_fails_on_round_half_up():
    expect_failure(check_rhe, rhe=lambda x, n: (x + (1 << (n - 1))) >> n)


def check_report_layout():
    fields = {name: 0 for name, _, _ in model.REPORT_FIELDS}
    fields.update(samples=1095, symbols=7, delay=8767, detected=1, distance=85556, fit=30720,
                  peak_energy=0xABCDEF, run=255, peak_metric=0xFFFFFFFF)
    word = model.pack_report(fields)
    assert word & 0x7FF == 1095
    assert (word >> 11) & 0xF == 7
    assert (word >> 15) & 0x3FFF == 8767
    assert (word >> 29) & 7 == 1
    assert (word >> 32) & 0x1FFFF == 85556
    assert (word >> 49) & 0x7FFF == 30720
    assert (word >> 64) & 0xFFFFFF == 0xABCDEF
    assert (word >> 88) & 0xFF == 255
    assert word >> 96 == 0xFFFFFFFF
    assert model.unpack_report(word) == fields


def test_report_layout():
    check_report_layout()


def test_report_layout_fails_on_moved_field():
    moved = tuple((n, l + 1 if n == "fit" else l, w) for n, l, w in model.REPORT_FIELDS)
    expect_failure(check_report_layout, REPORT_FIELDS=moved)


# DELAY RECOVERY

def check_delay(delay, long_prefix=False):
    covered = delay / model.SYMBOL_LEN
    result = run([window(delay, long_prefix)], [slot(covered)])
    assert len(result.details) == 1
    fields = result.details[0]
    assert fields["samples"] == delay % model.SYMBOL_LEN, (delay, fields["samples"])
    assert fields["symbols"] == delay // model.SYMBOL_LEN, (delay, fields["symbols"])
    assert fields["delay"] == delay
    assert fields["k_peak"] == (delay + model.PEAK_SPAN) % model.SYMBOL_LEN
    assert fields["distance"] == model.rhe(delay * model.DISTANCE_SCALE, 16)
    assert abs(fields["distance"] - delay * SPEED_OF_LIGHT / SAMPLE_RATE) <= 1.0
    assert fields["detected"] == int(delay > 0)
    assert model.unpack_report(result.reports[0])["delay"] == delay


def check_delays():
    for delay in generator.DELAYS:
        check_delay(delay)


def test_delays_recovered():
    check_delays()


def test_delays_fail_when_samples_equal_peak_bin():
    expect_failure(check_delays, sample_offset=lambda k: k % model.SYMBOL_LEN)


def test_delays_fail_when_whole_symbols_are_the_floor_of_the_fit():
    expect_failure(check_delays, whole_symbols=lambda fit, samples: fit >> model.FIT_FRACTION)


def check_long_prefix():
    for delay in (3888, 5460, 1030):
        check_delay(delay, long_prefix=True)
    result = run([window(3888, True), window(3888)], [slot(3888 / 1096), slot(3888 / 1096)], slots_m1=1)
    assert result.details[0]["delay"] == 3888
    assert [w[1] for w in result.details[0]["windows"]] == [True, False]


def test_long_prefix():
    check_long_prefix()


def test_long_prefix_fails_without_the_skipped_records():
    original = model.window_terms
    expect_failure(check_long_prefix, window_terms=lambda block, long_prefix, use_numpy=True:
                   original(block[:model.WINDOW_BEATS * model.BEAT_BYTES], False, use_numpy))


def check_symbol_consistency():
    # near a boundary a fit that is a little off must not move the delay by a symbol
    assert model.whole_symbols(int(2.99 * 2048), 5) == 3
    assert model.whole_symbols(int(3.01 * 2048), 1095) == 2
    assert model.whole_symbols(int(3.30 * 2048), 600) == 3
    assert model.whole_symbols(0, 0) == 0
    assert model.symbol_candidate(0, 0) == 0
    assert model.symbol_candidate(1, 0) == 2048
    assert model.symbol_candidate(0, 1024) == 2048
    assert model.symbol_candidate(4, 1076) == 8192 + (1076 * 5 * 2048) // (4 * 1096 + 1076)


def test_symbol_consistency():
    check_symbol_consistency()


def test_symbol_consistency_fails_on_floor():
    expect_failure(check_symbol_consistency, whole_symbols=lambda fit, samples: fit >> model.FIT_FRACTION)


def check_fit():
    assert model.fit_value(0, 0) == 0
    assert model.fit_value(100, 0) == 2048
    assert model.fit_value(2, 1) == 4096
    assert model.fit_value(8, 28) == 8 * 2048
    assert model.fit_value(3, 1) == (5 * 2048) // 3


def test_fit():
    check_fit()


def test_fit_fails_without_the_zero_rule():
    original = model.fit_value
    expect_failure(check_fit, fit_value=lambda t0, t1: 0 if t0 == 0 else original(t0, t1) + 1)


# PEAK SEARCH

def check_tie():
    acc_m = [0] * model.SYMBOL_LEN
    acc_e = [1] * model.SYMBOL_LEN
    acc_m[10] = 6
    acc_e[10] = 3
    acc_m[20] = 4
    acc_e[20] = 2
    acc_m[30] = 2
    acc_e[30] = 1
    assert model.peak_search(acc_m, acc_e) == 10
    acc_m = [5] * model.SYMBOL_LEN
    acc_e = [5] * model.SYMBOL_LEN
    assert model.peak_search(acc_m, acc_e) == 0
    acc_m[1095] = 6
    assert model.peak_search(acc_m, acc_e) == 1095


def test_tie_goes_to_lower_bin():
    check_tie()


def test_tie_fails_when_ties_move_the_peak():
    def later(acc_m, acc_e):
        best = 0
        for k in range(1, model.SYMBOL_LEN):
            if acc_m[k] * acc_e[best] >= acc_m[best] * acc_e[k]:
                best = k
        return best
    expect_failure(check_tie, peak_search=later)


# SATURATION

def check_bin_saturation():
    big = [[1 << 37] * model.SYMBOL_LEN for _ in range(4)]
    energy = [[1 << 21] * model.SYMBOL_LEN for _ in range(4)]
    acc_m, acc_e, saturated = model.accumulate_bins([(big, energy)])
    assert not saturated
    assert acc_m[0] == 1 << 39 and acc_e[0] == 1 << 23
    acc_m, acc_e, saturated = model.accumulate_bins([(big, energy), (big, energy)])
    assert saturated
    assert acc_m[5] == model.M_LIMIT and acc_e[5] == model.E_LIMIT
    small = [[1] * model.SYMBOL_LEN for _ in range(4)]
    acc_m, acc_e, saturated = model.accumulate_bins([(small, small)] * 3)
    assert not saturated and acc_m[7] == 12 and acc_e[7] == 12


def test_bin_saturation():
    check_bin_saturation()


def test_bin_saturation_fails_without_limit():
    def unlimited(term_list):
        acc_m = [0] * model.SYMBOL_LEN
        acc_e = [0] * model.SYMBOL_LEN
        for bin_m, bin_e in term_list:
            for s in range(4):
                for k in range(model.SYMBOL_LEN):
                    acc_m[k] += bin_m[s][k]
                    acc_e[k] += bin_e[s][k]
        return acc_m, acc_e, False
    expect_failure(check_bin_saturation, accumulate_bins=unlimited)


def check_ramp_saturation():
    windows = [window(3888)] * 10
    full = slot(8.0, full_scale=True, seed=9)
    result = run(windows, [full] * 10, slots_m1=9)
    fields = result.details[0]
    assert fields["saturated"] == 1
    assert all(s1 == model.RAMP_LIMIT for s1, s0 in result.ramp)
    assert all(s0 == 80 << 24 for s1, s0 in result.ramp)
    result = run(windows[:9], [full] * 9, slots_m1=8)
    assert result.details[0]["saturated"] == 0
    assert all(s1 == 9 * 28 << 24 for s1, s0 in result.ramp)


def test_ramp_saturation():
    check_ramp_saturation()


def test_ramp_saturation_fails_without_flag():
    original = model.accumulate_ramp

    def silent(symbol_list):
        s0, s1, saturated = original(symbol_list)
        return s0, s1, False
    expect_failure(check_ramp_saturation, accumulate_ramp=silent)


def check_first_symbol_writes():
    # the memories hold the last run only: a second run replaces every word
    windows = [window(3888), window(1050)]
    result = run(windows, [slot(3888 / 1096), slot(1050 / 1096)])
    assert len(result.details) == 2
    alone = run([window(1050)], [slot(1050 / 1096)])
    assert result.bins == alone.bins
    assert result.ramp == alone.ramp
    assert result.details[1]["delay"] == 1050


def test_first_symbol_writes():
    check_first_symbol_writes()


def test_first_symbol_writes_fails_when_runs_add():
    state = {"m": None, "s": None}
    bins_original = model.accumulate_bins
    ramp_original = model.accumulate_ramp

    def bins_adding(term_list):
        acc_m, acc_e, sat = bins_original(term_list)
        if state["m"] is not None:
            acc_m = [a + b for a, b in zip(acc_m, state["m"])]
        state["m"] = acc_m
        return acc_m, acc_e, sat

    def ramp_adding(symbol_list):
        s0, s1, sat = ramp_original(symbol_list)
        if state["s"] is not None:
            s0 = [a + b for a, b in zip(s0, state["s"])]
        state["s"] = s0
        return s0, s1, sat

    def check():
        state["m"] = None
        state["s"] = None
        check_first_symbol_writes()
    expect_failure(check, accumulate_bins=bins_adding, accumulate_ramp=ramp_adding)


# ALIGNMENT

def check_alignment():
    a = slot(1.0, seed=11)
    b = slot(2.0, seed=12)
    # after reset the PRB stream is not aligned: the first slot only aligns it
    result = run([window(1050)], [a, b], align_slot=False)
    assert result.details[0]["symbols_taken"][0][0] == SLOT
    assert [s for _, s in result.details[0]["symbols_taken"]] == list(range(8))
    # a partial symbol ahead of the first slot is discarded up to its tlast
    smp, prb = streams([window(1050)], [], align_slot=False)
    partial = (a[0][70:137], a[1][70:137], a[2][70:137])
    prb.append(*partial)
    prb.append(*b)
    result = model.simulate(smp, prb, 0, 0, 1)
    assert result.details[0]["symbols_taken"][0][0] == 67
    # the sample stream discards beats until a first beat
    ctrl, data = window(1050)
    smp = model.SampleStream()
    smp.append(ctrl[100:1100], data[100 * 32:1100 * 32])
    smp.append(ctrl, data)
    prb = model.PrbStream()
    prb.append(*a)
    prb.append(*b)
    result = model.simulate(smp, prb, 0, 0, 1)
    assert result.details[0]["windows"] == [(1000, False)]
    # the next run skips symbols 8 to 13 of the previous slot
    result = run([window(1050), window(3888)], [a, b])
    assert result.details[1]["symbols_taken"][0][0] == 2 * SLOT


def test_alignment():
    check_alignment()


def test_alignment_fails_when_the_stream_counts_as_aligned_after_reset():
    original = model.take_prb_share
    expect_failure(check_alignment, take_prb_share=lambda prb, pos, aligned, *rest: original(prb, pos, True, *rest))


def check_reset_and_stop():
    windows = [window(1050), window(3888), window(5460), window(1024)]
    slots = [slot(1050 / 1096), slot(3888 / 1096), slot(2.0, seed=13), slot(5460 / 1096), slot(1024 / 1096)]
    window_beats = model.WINDOW_BEATS
    # position: second run, samples in mid-window, PRB at the slot boundary after the discarded symbols 8-13
    at = (window_beats + 5000, 2 * SLOT)
    stopped = run(windows, slots, events=[("stop", *at)])
    assert [f["run"] for f in stopped.details] == [1, 2, 3]
    assert stopped.details[1]["symbols_taken"][0][0] == 2 * SLOT
    assert stopped.details[1]["windows"][0][0] == 2 * window_beats
    reset = run(windows, slots, events=[("reset", *at)])
    assert [f["run"] for f in reset.details] == [1, 1, 2]
    assert reset.details[1]["symbols_taken"][0][0] == 3 * SLOT
    # mid-symbol stop: the rest of the symbol and the slot are discarded
    at = (window_beats + 5000, 2 * SLOT + 3 * model.PRB_BEATS + 20)
    stopped = run(windows, slots, events=[("stop", *at)])
    assert stopped.details[1]["symbols_taken"][0][0] == 3 * SLOT
    # a stop keeps the protocol error flag, a reset clears it
    early = (window(700)[0][:5000], window(700)[1][:5000 * 32])
    ctrl = bytearray(early[0])
    ctrl[-1] |= model.SMP_LAST
    early = (bytes(ctrl), early[1])
    smp, prb = streams([early, window(1050), window(3888)], [slots[0], slots[1], slots[3]])
    at = (5000 + 100, SLOT + SLOT + 500)
    result = model.simulate(smp, prb, 0, 0, 1, [("stop", *at)])
    assert result.details[0]["protocol_error"] == 1
    result = model.simulate(smp, prb, 0, 0, 1, [("reset", *at)])
    assert result.details[0]["protocol_error"] == 0


def test_reset_and_stop():
    check_reset_and_stop()


def test_reset_and_stop_fail_when_reset_acts_as_stop():
    original = model.simulate

    def no_reset(smp, prb, slots_m1, metric, power, events=(), timing=None, use_numpy=True):
        events = [("stop", s, p) if kind == "reset" else (kind, s, p) for kind, s, p in events]
        return original(smp, prb, slots_m1, metric, power, events, timing, use_numpy)
    expect_failure(check_reset_and_stop, simulate=no_reset)


def test_unreachable_event_is_refused():
    try:
        run([window(1050)], [slot(1050 / 1096)], events=[("stop", 10, 10 ** 6)])
    except model.ScenarioError:
        return
    raise AssertionError("an event beyond the streams was accepted")


# STOP IN AN EVALUATION

def check_evalstop():
    windows = [window(1050), window(3888), window(5460)]
    slots = [slot(1050 / 1096), slot(3888 / 1096), slot(5460 / 1096)]
    # the run's shares end after its window and the counted symbols of its slot
    at = (model.WINDOW_BEATS, SLOT + SLOT - (model.SLOT_SYMBOLS - model.COUNTED_SYMBOLS) * model.PRB_BEATS)
    result = run(windows, slots, events=[("evalstop", *at)])
    assert [f["delay"] for f in result.details] == [3888, 5460]
    assert [f["run"] for f in result.details] == [1, 2]
    assert result.details[0]["windows"][0][0] == model.WINDOW_BEATS
    assert result.details[0]["symbols_taken"][0][0] == 2 * SLOT
    alone = run(windows[:1], slots[:1])
    assert len(result.abandoned) == 1
    assert result.abandoned[0] == (alone.bins, alone.ramp)


def test_evalstop():
    check_evalstop()


def test_evalstop_fails_when_the_abandoned_run_reports():
    original = model.simulate

    def reporting(smp, prb, slots_m1, metric, power, events=(), timing=None, use_numpy=True):
        events = [e for e in events if e[0] != "evalstop"]
        return original(smp, prb, slots_m1, metric, power, events, timing, use_numpy)
    expect_failure(check_evalstop, simulate=reporting)


def test_evalstop_inside_a_share_is_refused():
    try:
        run([window(1050), window(3888)], [slot(1050 / 1096), slot(3888 / 1096)], events=[("evalstop", 5000, SLOT + 100)])
    except model.ScenarioError as error:
        assert "end of a run" in str(error)
        return
    raise AssertionError("an evalstop inside a share was accepted")


# RESET SWEEP

def sweep_setup():
    windows = [window(1050), window(3888), window(5460)]
    slots = [slot(1050 / 1096), slot(3888 / 1096), slot(5460 / 1096)]
    smp, prb = streams(windows, slots)
    # a reset in mid-window and at the slot boundary after the first run's discarded symbols
    events = [("reset", model.WINDOW_BEATS + 12345, 2 * SLOT)]
    return smp, prb, events, model.simulate(smp, prb, 0, 0, 1, events)


def test_sweep_span_inside_the_slot():
    smp, prb, events, result = sweep_setup()
    assert [f["delay"] for f in result.details] == [1050, 5460]
    assert model.sweep_failures(smp, prb, (0, 0, 1), events, [(0, 4000, SLOT - 1)], result) == []


def test_sweep_span_across_the_next_slot_fails():
    smp, prb, events, result = sweep_setup()
    failures = model.sweep_failures(smp, prb, (0, 0, 1), events, [(0, 4000, SLOT)], result)
    assert failures and "second reset" in failures[0], failures


# FRAMING

def truncated(delay, beats, last):
    ctrl, data = window(delay, seed=4000 + delay)
    ctrl = bytearray(ctrl[:beats])
    if last:
        ctrl[-1] |= model.SMP_LAST
    return bytes(ctrl), data[:beats * 32]


def check_framing():
    good = [window(1050), window(3888), window(5460)]
    slots = [slot(1050 / 1096), slot(3888 / 1096), slot(5460 / 1096), slot(1024 / 1096)]
    # early tlast
    result = run([truncated(700, 20000, True)] + good, slots)
    assert [f["protocol_error"] for f in result.details] == [1, 0, 0]
    assert result.details[0]["windows"][0][0] == 20000
    assert result.details[0]["symbols_taken"][0][0] == 2 * SLOT
    # stray first beat: taken as the first beat of the restarted run
    result = run([truncated(700, 20000, False)] + good, slots)
    assert result.details[0]["windows"][0][0] == 20000
    assert result.details[0]["protocol_error"] == 1
    # missing tlast: the error is on the last beat by count, the late beats are discarded
    ctrl, data = window(2000, seed=4100)
    late = bytearray(ctrl) + bytearray(10)
    late[model.WINDOW_BEATS - 1] = 0
    late[-1] = model.SMP_LAST
    result = run([(bytes(late), data + data[:320])] + good, slots)
    assert result.details[0]["windows"][0][0] == model.WINDOW_BEATS + 10
    assert result.details[0]["protocol_error"] == 1
    assert ("smp_error", model.WINDOW_BEATS - 1, 2 * SLOT - 6 * model.PRB_BEATS) in result.log
    # PRB early tlast: the window in progress is dropped
    bad = generator.truncate_symbol(slot(2.5, seed=14), 2, 60)
    result = run(good, [bad] + slots[1:])
    assert result.details[0]["windows"][0][0] == model.WINDOW_BEATS
    assert result.details[0]["symbols_taken"][0][0] == SLOT + SLOT - 77
    assert result.details[0]["protocol_error"] == 1
    # PRB tlast missing: discard to the next tlast, then whole symbols
    bad = generator.drop_symbol_last(slot(2.5, seed=15), 3)
    result = run(good, [bad] + slots[1:])
    assert result.details[0]["symbols_taken"][0][0] == 2 * SLOT
    assert result.details[0]["delay"] == 3888
    assert result.details[0]["protocol_error"] == 1


def test_framing():
    check_framing()


def test_framing_fails_when_the_stray_first_beat_is_dropped():
    original = model.take_sample_share

    def dropping(smp, pos, slots, t0, period):
        share = original(smp, pos, slots, t0, period)
        if share.kind == "error" and smp.ctrl[share.error_pos] & model.SMP_FIRST:
            share.resume = share.error_pos + 1
        return share
    expect_failure(check_framing, take_sample_share=dropping)


def test_framing_fails_when_an_error_leaves_the_other_stream_in_place():
    with Patched(model.StreamShare, position_at=lambda self, t: self.start):
        try:
            check_framing()
        except AssertionError:
            return
    raise AssertionError("the check passed on a wrong model variant")


# IMPLEMENTATIONS AND FILES

def check_python_path():
    ctrl, data = window(1095)
    fast = model.window_terms(data, False, use_numpy=True)
    slow = model.window_terms(data, False, use_numpy=False)
    assert fast == slow
    ctrl, data = window(3888, True)
    block = data[:model.LONG_WINDOW_BEATS * 32]
    assert model.window_terms(block, True, True) == model.window_terms(block, True, False)


def test_python_path_matches_numpy():
    check_python_path()


def check_case_files():
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    paths = sorted(glob.glob(os.path.join(case_dir, "*.txt")))
    assert paths, "no scenario files in tests/cases"
    for path in paths:
        failures = model.check_scenario(path)
        assert not failures, (path, failures)


def test_case_files_match_the_model():
    check_case_files()


def test_case_files_fail_on_a_wrong_distance():
    expect_failure(check_case_files, distance_of=lambda delay: model.rhe(delay * (model.DISTANCE_SCALE + 1), 16))


def generated_set(case_dir):
    cases = generator.CaseSet(case_dir)
    os.makedirs(case_dir, exist_ok=True)
    cases.add_window("d1050", *window(1050))
    cases.add_window("d3888", *window(3888))
    cases.add_window("early", *truncated(700, 3000, True))
    cases.add_slot("align", slot(8.0, seed=7))
    cases.add_slot("d1050", slot(1050 / 1096))
    cases.add_slot("d3888", slot(3888 / 1096))
    return cases


def check_order_check(early_beats):
    cases = generated_set(os.path.join(BUILD_DIR, "order"))
    cases.windows["early"] = truncated(700, early_beats, True)
    scenario = generator.Scenario(cases, "order", 0, 0, 1, "order check")
    scenario.prb("align")
    scenario.win("early")
    scenario.prb("d1050")
    scenario.win("d1050")
    scenario.prb("d3888")
    scenario.win("d3888")
    scenario.finish()
    assert len(scenario.result.reports) == 1
    assert scenario.result.details[0]["symbols_taken"][0][0] == 2 * SLOT


def test_order_check_accepts_a_late_sample_error():
    check_order_check(20000)


def test_order_check_refuses_an_early_sample_error():
    # the PRB share is still in progress at beat 3000 for the slower PRB timings
    try:
        check_order_check(3000)
    except model.ScenarioError as error:
        assert "timing" in str(error)
        return
    raise AssertionError("a timing-dependent scenario was accepted")


def test_readback_check_refuses_a_trailing_slot():
    cases = generated_set(os.path.join(BUILD_DIR, "readback"))
    scenario = generator.Scenario(cases, "readback", 0, 0, 1, "readback check")
    scenario.prb("align")
    scenario.win("d1050")
    scenario.prb("d1050")
    scenario.finish(readback=True)
    scenario = generator.Scenario(cases, "readback", 0, 0, 1, "readback check")
    scenario.prb("align")
    scenario.win("d1050")
    scenario.prb("d1050")
    scenario.prb("d3888")
    try:
        scenario.finish(readback=True)
    except model.ScenarioError:
        return
    raise AssertionError("a readback after a later PRB share was accepted")


def changed_copy(name, old, new):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    out = os.path.join(BUILD_DIR, "changed")
    os.makedirs(out, exist_ok=True)
    for kind in ("win", "prb"):
        link = os.path.join(out, kind)
        if not os.path.islink(link):
            os.symlink(os.path.abspath(os.path.join(committed, kind)), link)
    for path in glob.glob(os.path.join(committed, name + ".*")):
        with open(path) as source, open(os.path.join(out, os.path.basename(path)), "w") as copy:
            text = source.read()
            if path.endswith(".txt"):
                assert old in text, (path, old)
                text = text.replace(old, new, 1)
            copy.write(text)
    return os.path.join(out, name + ".txt")


def test_case_check_refuses_a_wrong_abandoned_bin():
    path = changed_copy("stop", " 00a4b00001be3921", " 00a4b00001be3920")
    assert any("bin 0 of an abandoned evaluation" in f for f in model.check_scenario(path))


def test_case_check_refuses_a_sweep_across_a_slot():
    path = changed_copy("reset", "sweep 82489 5754 4000 1500", "sweep 82489 5754 4000 1918")
    assert any("second reset" in f for f in model.check_scenario(path))


def test_case_files_are_reproduced_by_the_generator():
    out = os.path.join(BUILD_DIR, "cases")
    assert generator.main(["--out", out]) == 0
    assert derivative_generator.main(["--out", out]) == 0
    assert lp_generator.main(["--out", out]) == 0
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for root, _, names in os.walk(committed):
        for name in names:
            path = os.path.join(root, name)
            twin = os.path.join(out, os.path.relpath(path, committed))
            with open(path, "rb") as a, open(twin, "rb") as b:
                assert a.read() == b.read(), path


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        begin = time.time()
        try:
            test()
            print("PASS %-72s %5.1f s" % (name, time.time() - begin))
        except Exception as error:
            failed += 1
            print("FAIL %-72s %r" % (name, error))
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
