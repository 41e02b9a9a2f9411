import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rim_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# STIMULUS SETTINGS
INTERFERER_RMS = 24.0           # per I or Q component, before the channel gain
WEAK_INTERFERER_RMS = 6.0
NOISE_RMS = 14.0                # per I or Q component
FREQUENCY_OFFSET = 0.03         # remote carrier offset in subcarriers
PRB_SPREAD = 0.25               # per-PRB power variation, uniform
PRB_SYMBOL_NOISE = 0.02         # per-symbol power variation, relative
P0_NOMINAL = 1 << 20
P0_WEAK = 1 << 14

DELAYS = (0, 1024, 1025, 1050, 1095, 3293, 3888, 5460)
DELAY_SEED = 100
# An odd sample part gives odd fraction numerators, and 6000 to 8700 reach 5 to 7 whole symbols.
MORE_DELAYS = (5, 6000, 7000, 8700)
MORE_DELAY_SEED = 110
MORE_SLOT_SEED = 330

# FULL SCALE
# Nearly every sample clips at the rails. The bin fields saturate after about
# 14 windows and the ramp S0 fields after 32 slots (256 symbols of 2^24).
FULL_SCALE_RMS = 4000.0
SATURATION_SLOTS = 32

# STOPS IN AN EVALUATION
# Window and slot, cycles from the evaluation start to the stop, AXI4-Lite cycles from the stop
# to the bin read, and a readback of the abandoned run.
EVALUATION_STOPS = (
    (1050, 300, 2, True),
    (3888, 300, 2, False),
)

# RESET SWEEP
# Sample and PRB beats that the sweep may take. The PRB span stays inside the slot after the
# sweep's position.
SWEEP_SPAN = (4000, 1500)

# TIMING PROFILES FOR THE ORDER CHECK
PROFILES = (
    model.Timing(1, 2, 0, 0, 2700),
    model.Timing(1, 4, 0, 300, 2700),
    model.Timing(2, 2, 0, 0, 6000),
    model.Timing(1, 6, 200, 0, 2700),
    model.Timing(1.5, 3, 0, 100, 4000),
    model.Timing(1, 8, 0, 0, 2700),
)


# WINDOWS

def remote_signal(delay, samples, offset, rng):
    first = delay % model.SYMBOL_LEN
    start = first - model.SYMBOL_LEN * ((first + offset) // model.SYMBOL_LEN + 1)
    count = (samples - offset - start) // model.SYMBOL_LEN + 2
    symbols = []
    for _ in range(count):
        useful = (rng.standard_normal(model.FFT_LEN) + 1j * rng.standard_normal(model.FFT_LEN)) / np.sqrt(2.0)
        symbols.append(np.concatenate([useful[-model.CP_LEN:], useful]))
    signal = np.concatenate(symbols)
    begin = -offset - start
    return signal[begin:begin + samples]


def window_samples(delay, long_prefix, seed, interferer_rms=INTERFERER_RMS):
    rng = np.random.default_rng(seed)
    offset = model.LONG_EXTRA if long_prefix else 0
    samples = model.WINDOW_SAMPLES + offset
    span = samples + model.FFT_LEN
    signal = remote_signal(delay, span, offset, rng) * np.sqrt(2.0) * interferer_rms
    index = np.arange(span) - offset
    signal = signal * np.exp(2j * np.pi * FREQUENCY_OFFSET * index / model.FFT_LEN)
    gain = (rng.standard_normal(64) + 1j * rng.standard_normal(64)) / np.sqrt(2.0)
    noise = (rng.standard_normal((span, 64)) + 1j * rng.standard_normal((span, 64))) * NOISE_RMS
    x = signal[:, None] * gain[None, :] + noise
    re = np.clip(np.round(x.real), -128, 127).astype(np.int8)
    im = np.clip(np.round(x.imag), -128, 127).astype(np.int8)
    return re, im, samples


def window_beats(delay, long_prefix, seed, interferer_rms=INTERFERER_RMS):
    re, im, samples = window_samples(delay, long_prefix, seed, interferer_rms)
    lanes = np.empty((samples, 64, 4), dtype=np.int8)
    lanes[:, :, 0] = re[:samples]
    lanes[:, :, 1] = im[:samples]
    lanes[:, :, 2] = re[model.FFT_LEN:model.FFT_LEN + samples]
    lanes[:, :, 3] = im[model.FFT_LEN:model.FFT_LEN + samples]
    data = lanes.tobytes()
    beats = samples * model.BEATS_PER_SAMPLE
    ctrl = bytearray(beats)
    ctrl[0] = model.SMP_FIRST | (model.SMP_LONG if long_prefix else 0)
    ctrl[-1] |= model.SMP_LAST
    return bytes(ctrl), data


# SLOTS

def slot_beats(symbol_powers, rng):
    ctrl = bytearray()
    low = []
    high = []
    for symbol, powers in enumerate(symbol_powers):
        for b in range(model.PRB_BEATS):
            ctrl.append(symbol | (16 if b == model.PRB_BEATS - 1 else 0))
            low.append(int(powers[2 * b]))
            if 2 * b + 1 < model.PRBS:
                high.append(int(powers[2 * b + 1]))
            else:
                high.append(int(rng.integers(0, 1 << 32)))
    return ctrl, low, high


def slot_powers(covered, p0, seed, full_scale=False):
    rng = np.random.default_rng(seed)
    base = p0 * (1.0 + PRB_SPREAD * (2.0 * rng.random(model.PRBS) - 1.0))
    powers = []
    for s in range(model.SLOT_SYMBOLS):
        if s >= model.COUNTED_SYMBOLS:
            powers.append(rng.integers(0, 1 << 32, model.PRBS))
            continue
        if full_scale:
            powers.append(np.full(model.PRBS, model.RAMP_LIMIT, dtype=np.int64))
            continue
        fraction = min(max(covered - s, 0.0), 1.0)
        value = base * fraction * (1.0 + PRB_SYMBOL_NOISE * rng.standard_normal(model.PRBS))
        powers.append(np.clip(np.round(value), 0, model.RAMP_LIMIT).astype(np.int64))
    return powers, rng


def make_slot(covered, p0, seed, full_scale=False):
    powers, rng = slot_powers(covered, p0, seed, full_scale)
    return slot_beats(powers, rng)


def truncate_symbol(slot, symbol, beats):
    ctrl, low, high = (bytearray(slot[0]), list(slot[1]), list(slot[2]))
    start = symbol * model.PRB_BEATS
    cut_from = start + beats
    cut_to = start + model.PRB_BEATS
    ctrl[cut_from - 1] |= 16
    return (bytes(ctrl[:cut_from] + ctrl[cut_to:]), low[:cut_from] + low[cut_to:], high[:cut_from] + high[cut_to:])


def drop_symbol_last(slot, symbol):
    ctrl = bytearray(slot[0])
    ctrl[symbol * model.PRB_BEATS + model.PRB_BEATS - 1] &= 15
    return (bytes(ctrl), slot[1], slot[2])


# CASE SET

class CaseSet:
    def __init__(self, case_dir):
        self.case_dir = case_dir
        self.windows = {}
        self.slots = {}

    def add_window(self, name, ctrl, data):
        self.windows[name] = (ctrl, data)

    def add_slot(self, name, slot):
        self.slots[name] = (bytes(slot[0]), list(slot[1]), list(slot[2]))

    def write_streams(self, used_windows, used_slots):
        os.makedirs(os.path.join(self.case_dir, "win"), exist_ok=True)
        os.makedirs(os.path.join(self.case_dir, "prb"), exist_ok=True)
        for name in sorted(used_windows):
            ctrl, data = self.windows[name]
            write_lines(os.path.join(self.case_dir, "win", name + ".hex"), model.format_window_lines(ctrl, data))
        for name in sorted(used_slots):
            write_lines(os.path.join(self.case_dir, "prb", name + ".hex"), model.format_slot_lines(*self.slots[name]))


def write_lines(path, lines):
    # Written under a temporary name and renamed, so that a bench reading the cases never sees a
    # file half written.
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")
    os.replace(temporary, path)


class Scenario:
    def __init__(self, cases, name, slots_m1, metric, power, purpose):
        self.cases = cases
        self.name = name
        self.cfg = (slots_m1, metric, power)
        self.lines = [
            "# generated by model/gen_cases.py",
            "# " + purpose,
            "# reset and stop positions count every beat taken since the start of the scenario",
            "cfg %02x %04x %08x" % self.cfg,
        ]
        self.smp_stream = model.SampleStream()
        self.prb_stream = model.PrbStream()
        self.events = []
        self.used_windows = set()
        self.used_slots = set()
        self.lengths = {}
        self.sweeps = []
        self.abandoned = []
        self.evalstop_lines = []

    def note(self, text):
        self.lines.append("# " + text)

    def win(self, name):
        self.lengths["win " + name] = len(self.cases.windows[name][0])
        self.smp_stream.append(*self.cases.windows[name])
        self.used_windows.add(name)
        self.lines.append("win " + name)

    def prb(self, name):
        self.lengths["prb " + name] = len(self.cases.slots[name][0])
        self.prb_stream.append(*self.cases.slots[name])
        self.used_slots.add(name)
        self.lines.append("prb " + name)

    def event(self, kind, at_smp, at_prb):
        if len(self.smp_stream) > at_smp or len(self.prb_stream) > at_prb:
            raise model.ScenarioError("%s line placed after a stream line that it interrupts" % kind)
        self.events.append((kind, at_smp, at_prb))
        self.lines.append("%s %d %d" % (kind, at_smp, at_prb))

    def sweep(self, at_smp, at_prb, smp_span, prb_span):
        if len(self.smp_stream) > at_smp or len(self.prb_stream) > at_prb:
            raise model.ScenarioError("sweep line placed after a stream line that it interrupts")
        self.sweeps.append((len(self.events), smp_span, prb_span))
        self.events.append(("reset", at_smp, at_prb))
        self.lines.append("sweep %d %d %d %d" % (at_smp, at_prb, smp_span, prb_span))

    # The stop lands in the evaluation of the run whose shares end with the window and the counted
    # symbols of the slot appended last.
    def evalstop(self, cycles, offset, readback=False):
        at_smp = len(self.smp_stream)
        at_prb = len(self.prb_stream) - (model.SLOT_SYMBOLS - model.COUNTED_SYMBOLS) * model.PRB_BEATS
        self.events.append(("evalstop", at_smp, at_prb))
        self.evalstop_lines.append(len(self.lines))
        self.lines.append("evalstop %d %d %d %d" % (at_smp, at_prb, cycles, offset))
        number = len(self.abandoned) + 1
        names = {}
        if readback:
            names = {"bins": "%s.eval%d.bins.hex" % (self.name, number), "ramp": "%s.eval%d.ramp.hex" % (self.name, number)}
            self.lines.append("bins " + names["bins"])
            self.lines.append("ramp " + names["ramp"])
        self.abandoned.append(names)
        self.lines.append("cfg %02x %04x %08x" % self.cfg)

    def finish(self, readback=False):
        slots_m1, metric, power = self.cfg
        results = []
        for timing in PROFILES:
            results.append(model.simulate(self.smp_stream, self.prb_stream, slots_m1, metric, power, self.events, timing))
        reference = results[0]
        if readback and (reference.bins_dirty or reference.ramp_dirty):
            raise model.ScenarioError("%s: memories written after the last report" % self.name)
        for other in results[1:]:
            if (other.reports != reference.reports or other.bins != reference.bins or other.ramp != reference.ramp or
                    other.abandoned != reference.abandoned):
                raise model.ScenarioError("%s: reports depend on the stream timing" % self.name)
        failures = model.sweep_failures(self.smp_stream, self.prb_stream, self.cfg, self.events, self.sweeps, reference)
        if failures:
            raise model.ScenarioError("%s: %s" % (self.name, failures[0]))
        for line, names, (bins, ramp) in zip(self.evalstop_lines, self.abandoned, reference.abandoned):
            self.lines[line] += " " + model.format_memory(bins[:1], 40)[0]
            if names:
                write_lines(os.path.join(self.cases.case_dir, names["bins"]), model.format_memory(bins, 40))
                write_lines(os.path.join(self.cases.case_dir, names["ramp"]), model.format_memory(ramp, 32))
        for report in reference.reports:
            self.lines.append("rpt %032x" % report)
        if readback:
            bins_name = self.name + ".bins.hex"
            ramp_name = self.name + ".ramp.hex"
            write_lines(os.path.join(self.cases.case_dir, bins_name), model.format_memory(reference.bins, 40))
            write_lines(os.path.join(self.cases.case_dir, ramp_name), model.format_memory(reference.ramp, 32))
            self.lines.append("bins " + bins_name)
            self.lines.append("ramp " + ramp_name)
        sizes = ["# %s holds %d beats" % (key, count) for key, count in sorted(self.lengths.items())]
        self.lines[3:3] = sizes
        write_lines(os.path.join(self.cases.case_dir, self.name + ".txt"), self.lines)
        self.result = reference
        return self


def slot_name(delay):
    return "d%d" % delay


def build_streams(cases):
    for i, delay in enumerate(DELAYS):
        cases.add_window("d%d" % delay, *window_beats(delay, False, DELAY_SEED + i))
    for i, delay in enumerate(MORE_DELAYS):
        cases.add_window("d%d" % delay, *window_beats(delay, False, MORE_DELAY_SEED + i))
    cases.add_window("full_scale", *window_beats(3888, False, 207, FULL_SCALE_RMS))
    cases.add_window("d3888w", *window_beats(3888, False, 201, WEAK_INTERFERER_RMS))
    cases.add_window("lp3888", *window_beats(3888, True, 202))
    cases.add_window("lp5460", *window_beats(5460, True, 203))

    ctrl, data = window_beats(2000, False, 204)
    extra = 64
    late_ctrl = bytearray(ctrl) + bytearray(extra)
    late_ctrl[len(ctrl) - 1] = 0
    late_ctrl[-1] = model.SMP_LAST
    late_data = data + data[:extra * model.BEAT_BYTES]
    cases.add_window("late_tlast", bytes(late_ctrl), late_data)

    cut = 20000
    ctrl, data = window_beats(700, False, 205)
    early_ctrl = bytearray(ctrl[:cut])
    early_ctrl[-1] |= model.SMP_LAST
    cases.add_window("early_tlast", bytes(early_ctrl), data[:cut * model.BEAT_BYTES])
    ctrl, data = window_beats(2500, False, 206)
    cases.add_window("no_tlast", bytes(ctrl[:cut]), data[:cut * model.BEAT_BYTES])

    seed = 300
    for delay in DELAYS:
        cases.add_slot(slot_name(delay), make_slot(delay / model.SYMBOL_LEN, P0_NOMINAL, seed))
        seed += 1
    for i, delay in enumerate(MORE_DELAYS):
        cases.add_slot(slot_name(delay), make_slot(delay / model.SYMBOL_LEN, P0_NOMINAL, MORE_SLOT_SEED + i))
    cases.add_slot("d3888b", make_slot(3888 / model.SYMBOL_LEN, P0_NOMINAL, 320))
    cases.add_slot("d3888_weak", make_slot(3888 / model.SYMBOL_LEN, P0_WEAK, 321))
    cases.add_slot("d1096", make_slot(1.0, P0_NOMINAL, 322))
    cases.add_slot("d2192", make_slot(2.0, P0_NOMINAL, 323))
    cases.add_slot("d6576", make_slot(6.0, 1 << 22, 324))
    cases.add_slot("align", make_slot(8.0, 1 << 23, 325))
    cases.add_slot("full_scale", make_slot(8.0, 0, 326, full_scale=True))
    cases.add_slot("early_tlast", truncate_symbol(make_slot(2.5, P0_NOMINAL, 327), 2, 60))
    cases.add_slot("no_tlast", drop_symbol_last(make_slot(2.5, P0_NOMINAL, 328), 3))


def probe_thresholds(cases):
    ratios = []
    for delay in DELAYS:
        ctrl, data = cases.windows["d%d" % delay]
        bin_m, bin_e = model.window_terms(data, False)
        acc_m, acc_e, _ = model.accumulate_bins([(bin_m, bin_e)])
        k = model.peak_search(acc_m, acc_e)
        ratios.append(acc_m[k] / acc_e[k])
    return ratios


def scenarios(cases):
    window = model.WINDOW_BEATS
    slot = model.SLOT_SYMBOLS * model.PRB_BEATS
    align_note = "the first PRB slot only aligns the stream: after reset the PRB stream counts as not aligned"
    ratios = probe_thresholds(cases)
    metric_pass = int(min(ratios) * 256 / 4)
    metric_high = 0xFF00
    out = []

    # WORKLOAD
    scenario = Scenario(cases, "workload", 1, metric_pass, 1, "two runs of two slots, planted delays 3888 and 5460 samples")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d3888", "d3888"), ("d3888w", "d3888b"), ("d5460", "d5460"), ("d5460", "d5460")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish(readback=True))

    # DELAYS
    scenario = Scenario(cases, "delays", 0, metric_pass, 1, "one slot per planted delay: " + ", ".join(str(d) for d in DELAYS + MORE_DELAYS))
    scenario.note(align_note)
    scenario.prb("align")
    for delay in DELAYS + MORE_DELAYS:
        scenario.note("planted delay %d samples" % delay)
        scenario.win("d%d" % delay)
        scenario.prb(slot_name(delay))
    scenario.note("a window cut without tlast: the first beat of the next window restarts the run, and the bench")
    scenario.note("offers it in the cycle of the first beat of a PRB slot; the two slots are equal, so the report")
    scenario.note("is the same whichever of them the restarted run takes")
    scenario.win("no_tlast")
    scenario.win("d3888")
    scenario.prb("d3888")
    scenario.prb("d3888")
    out.append(scenario.finish())

    # PRB AHEAD
    scenario = Scenario(cases, "prb_ahead", 0, metric_pass, 1, "three runs of one slot, the PRB stream is sent far ahead of the samples")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d1050", "d1050"), ("d3293", "d3293"), ("d1095", "d1095")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish())

    # PRB BEHIND
    scenario = Scenario(cases, "prb_behind", 1, metric_pass, 1, "two runs of two slots, the PRB stream is sent far behind the samples")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d3293", "d3293"), ("d3293", "d3293"), ("d1025", "d1025"), ("d1050", "d1050")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish())

    # REPORT STALL
    power = power_between(cases, "d3888_weak", "d1024")
    scenario = Scenario(cases, "rpt_stall", 0, metric_pass, power,
                        "three runs of one slot, the second below the power threshold, the report sink stalls")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d1024", "d1024"), ("d3888", "d3888_weak"), ("d5460", "d5460")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish())

    # AXI4-LITE
    scenario = Scenario(cases, "axil", 0, metric_high, 1, "two runs of one slot, the weak interferer of the second stays below the metric threshold")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d1095", "d1095"), ("d3888w", "d3888")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish())

    # PRB GAPS
    scenario = Scenario(cases, "prb_gaps", 0, metric_pass, 1, "three runs of one slot under random valid gaps on both streams")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("d1024", "d1024"), ("d3888w", "d3888b"), ("d1025", "d1025")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish())

    # LONG PREFIX
    scenario = Scenario(cases, "long_prefix", 1, metric_pass, 1, "long-prefix windows mixed with normal ones in runs of two slots")
    scenario.note(align_note)
    scenario.prb("align")
    for w, p in (("lp3888", "d3888"), ("d3888", "d3888b"), ("d5460", "d5460"), ("lp5460", "d5460")):
        scenario.win(w)
        scenario.prb(p)
    out.append(scenario.finish(readback=True))

    # FRAMING
    scenario = Scenario(cases, "framing", 0, metric_pass, 1, "framing errors on both streams, each followed by a run that completes")
    scenario.note("expected order assumes both sources offer beats without long stalls: a sample error")
    scenario.note("falls after the PRB share of its run, a PRB error falls inside the first window")
    scenario.note(align_note)
    scenario.prb("align")
    scenario.note("run 1 good")
    scenario.win("d0")
    scenario.prb("d1096")
    scenario.note("run 2: early sample tlast at beat 19999 of the window, restart takes the next window and slot")
    scenario.win("early_tlast")
    scenario.prb("d2192")
    scenario.win("d1024")
    scenario.prb("d1024")
    scenario.note("run 3: sample tlast missing on the last beat by count, 64 beats later instead")
    scenario.win("late_tlast")
    scenario.prb("d3293")
    scenario.win("d1025")
    scenario.prb("d1025")
    scenario.note("run 4: window cut after 20000 beats without tlast, the next first beat is out of frame")
    scenario.win("no_tlast")
    scenario.prb("d3888")
    scenario.win("d1050")
    scenario.prb("d1050")
    scenario.note("run 5: PRB tlast early in symbol 2, the window in progress is dropped")
    scenario.win("d1095")
    scenario.prb("early_tlast")
    scenario.win("d3293")
    scenario.prb("d3293")
    scenario.note("run 6: PRB tlast missing on beat 136 of symbol 3")
    scenario.win("d3888")
    scenario.prb("no_tlast")
    scenario.win("d5460")
    scenario.prb("d5460")
    out.append(scenario.finish())

    # RESET
    scenario = Scenario(cases, "reset", 0, metric_pass, 1, "resets in mid-run, the streams realign and run numbers restart")
    scenario.note(align_note)
    scenario.prb("align")
    scenario.note("reset with the window share complete and the PRB stream in symbol 4")
    scenario.win("d1025")
    scenario.event("reset", window, slot + 4 * model.PRB_BEATS + 70)
    scenario.prb("d6576")
    scenario.win("d1050")
    scenario.prb("d1050")
    scenario.note("reset at a PRB slot boundary while symbols 8-13 are discarded: the following slot is discarded too")
    scenario.note("then the reset in every cycle of AXI4-Lite transfers between the clocks, where a start that the reset")
    scenario.note("cuts late takes a few beats: the reports stay the same over the span of the sweep")
    scenario.sweep(2 * window + 12345, 3 * slot, *SWEEP_SPAN)
    scenario.win("d3888")
    scenario.prb("d1096")
    scenario.win("d5460")
    scenario.prb("d5460")
    out.append(scenario.finish())

    # STOP
    scenario = Scenario(cases, "stop", 0, metric_pass, 1, "stops in mid-window and mid-symbol, start again, readback")
    scenario.note(align_note)
    scenario.prb("align")
    scenario.win("d1024")
    scenario.prb("d1024")
    scenario.note("stop in mid-window and in beat 50 of symbol 3")
    scenario.event("stop", window + 20000, 2 * slot + 3 * model.PRB_BEATS + 50)
    scenario.win("d3888")
    scenario.prb("d6576")
    scenario.win("d1095")
    scenario.prb("d1095")
    scenario.note("stop at a PRB slot boundary: the stream stays aligned and takes the next slot")
    scenario.event("stop", 3 * window + 30000, 4 * slot)
    scenario.win("d3293")
    scenario.prb("d5460")
    scenario.win("d5460")
    scenario.note("stops in the bin search of two evaluations, each with a bin read offered two AXI4-Lite cycles")
    scenario.note("after the stop: no report, and the memories keep the abandoned run")
    for delay, cycles, offset, readback in EVALUATION_STOPS:
        scenario.win("d%d" % delay)
        scenario.prb(slot_name(delay))
        scenario.evalstop(cycles, offset, readback)
    scenario.note("a run that completes after the abandoned evaluations")
    scenario.win("d1025")
    scenario.prb("d1025")
    out.append(scenario.finish(readback=True))

    # SATURATION
    scenario = Scenario(cases, "saturation", SATURATION_SLOTS - 1, metric_pass, 1,
                        "one run of %d full-scale slots: every bin and ramp field saturates" % SATURATION_SLOTS)
    scenario.note(align_note)
    scenario.prb("align")
    for i in range(SATURATION_SLOTS):
        scenario.win("full_scale")
        scenario.prb("full_scale")
    out.append(scenario.finish(readback=True))
    return out


def power_between(cases, low_name, high_name):
    def total(name):
        ctrl, low, high = cases.slots[name]
        t0 = 0
        for s in range(model.COUNTED_SYMBOLS):
            prb = model.PrbStream()
            prb.append(ctrl, low, high)
            t0 += sum(model.rhe(p, 8) for p in model.symbol_powers(prb, s * model.PRB_BEATS))
        return t0
    low_total = total(low_name)
    high_total = total(high_name)
    if low_total >= high_total:
        raise model.ScenarioError("power threshold has no room")
    return (low_total + high_total) // 2


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args(argv)
    begin = time.time()
    cases = CaseSet(os.path.abspath(args.out))
    os.makedirs(cases.case_dir, exist_ok=True)
    build_streams(cases)
    print("streams built in %.1f s" % (time.time() - begin))
    used_windows = set()
    used_slots = set()
    for scenario in scenarios(cases):
        used_windows.update(scenario.used_windows)
        used_slots.update(scenario.used_slots)
    cases.write_streams(used_windows, used_slots)
    print("cases written in %.1f s" % (time.time() - begin))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
