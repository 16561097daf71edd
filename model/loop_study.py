#!/usr/bin/env python3
"""Pull-in range, lock time, recovery and tracking of the loop over the range of PERIOD."""

import argparse
import time
from dataclasses import dataclass
from multiprocessing import Pool

import numpy as np

import cdr_model as model

PERIODS = (4.0, 4.7, 6.0, 8.0, 11.0, 15.5)
OFFSETS = (0.0, 0.05, 0.10, 0.14, 0.19)
LEVELS = np.array([32.0, 96.0, 160.0, 224.0])
NOISE = 1.0
LOCK_INSTANTS = 2000

RECORD_WORDS = 12000
EVENT_WORD = 5000
EVENT_OFFSET = 0.10

# Tracking records are long, with ramps of about half a UI, where the instants
# sit on flat symbol tops.
TRACKING_WORDS = 60000
TRACKING_SPLIT = 12000
TRACKING_RAMPS = (0.5, 0.6)
TRACKING_OFFSETS = (0.0, 0.05)


@dataclass
class Record:
    kind: str
    row: int
    column: int
    period: int
    ui: float
    offset: float
    phase: float
    ramp: float
    words: int
    seed: tuple
    event_word: int = -1
    step: float = 0.0
    burst_words: int = 0

    def describe(self):
        text = (f"{self.kind} PERIOD {self.period / model.ONE:.4f} UI {self.ui:.6f} offset {self.offset:+.2f}% "
                f"first boundary {self.phase:.3f} ramp {self.ramp:.3f} UI seed {self.seed}")
        if self.kind == "step":
            text += f" step {self.step:+.3f} at word {self.event_word}"
        if self.kind == "burst":
            text += f" burst of {self.burst_words} words at word {self.event_word}"
        return text


def make_record(kind, row, column, index, base):
    seed = (base, ("acquisition", "step", "burst", "tracking").index(kind), row, column, index)
    rng = np.random.default_rng(seed)
    period = round(PERIODS[row] * model.ONE)

    # UI below PERIOD only where T can follow it, that is above 4.0
    offset = EVENT_OFFSET
    if kind == "acquisition":
        offset = OFFSETS[column]
    if kind == "tracking":
        offset = TRACKING_OFFSETS[column]
    if PERIODS[row] > 4.0 and rng.random() < 0.5:
        offset = -offset
    ui = period / model.ONE * (1 + offset / 100)

    ramps, words = (TRACKING_RAMPS, TRACKING_WORDS) if kind == "tracking" else ((0.5, 1.0), RECORD_WORDS)
    record = Record(kind, row, column, period, ui, offset, rng.uniform(0.0, ui), rng.uniform(*ramps), words, seed)
    if kind == "step":
        record.event_word = EVENT_WORD
        record.step = rng.uniform(1.0, 2.0) * rng.choice([-1.0, 1.0])
    if kind == "burst":
        record.event_word = EVENT_WORD
        record.burst_words = int(rng.integers(100, 401))
    return record


def symbol_centres(record):
    # Symbols start 2.5 UI before the first boundary, so that a step of up to two
    # samples later still finds one at sample 0.
    count = int((16 * record.words + 4) / record.ui) + 6
    return record.phase - 2.5 * record.ui + record.ui * np.arange(count)


def waveform_time(record, time_axis):
    shifted = np.array(time_axis, dtype=float)
    if record.kind == "step":
        after = shifted >= 16 * record.event_word
        shifted[after] -= record.step
    return shifted


def make_words(record):
    rng = np.random.default_rng(record.seed + (1,))
    centres = symbol_centres(record)
    symbols = rng.integers(0, 4, len(centres))
    length = 16 * record.words
    time_axis = waveform_time(record, np.arange(length))

    # raised-cosine ramp of `ramp` UI centred on each boundary
    k = np.searchsorted(centres, time_axis, side="right") - 1
    u = (time_axis - centres[k]) / record.ui
    u = np.clip((u - 0.5) / record.ramp + 0.5, 0.0, 1.0)
    u = (1 - np.cos(np.pi * u)) / 2
    value = LEVELS[symbols[k]] + (LEVELS[symbols[k + 1]] - LEVELS[symbols[k]]) * u
    samples = np.clip(np.rint(value + rng.normal(0.0, NOISE, length)), 0, 255).astype(np.int64)

    if record.kind == "burst":
        first = 16 * record.event_word
        last = 16 * (record.event_word + record.burst_words)
        samples[first:last] = rng.integers(0, 256, last - first)

    words = []
    for w in range(record.words):
        data = 0
        for i, sample in enumerate(samples[16 * w:16 * w + 16]):
            data |= int(sample) << (8 * i)
        words.append(data)
    return symbols, words


def instant_errors(record, symbols, result):
    # word of every instant, and whether it decides a symbol other than the one
    # that the waveform holds at that time
    centres = symbol_centres(record)
    word_index, times, decisions = [], [], []
    for trace in result.trace:
        for k, (_, _, d) in enumerate(trace["slots"]):
            word_index.append(trace["word"])
            times.append(16 * trace["word"] + (trace["position"] + k * trace["period"]) / model.ONE)
            decisions.append(d)

    times = waveform_time(record, times)
    nearest = np.rint((times - centres[0]) / record.ui).astype(int)
    return np.array(word_index), symbols[nearest] != np.array(decisions)


def settled(word_index, wrong, start, end):
    # The loop is locked from the first word after which every instant up to `end`
    # decides right, if at least LOCK_INSTANTS instants follow it. A run of right
    # decisions alone is not enough, because at 15 samples a UI a loop that slips
    # cycles slowly can decide right for 500 words between slips.
    inside = (word_index >= start) & (word_index < end)
    words = word_index[inside]
    errors = np.flatnonzero(wrong[inside])
    first = errors[-1] + 1 if len(errors) else 0
    if len(words) - first < LOCK_INSTANTS:
        return None
    return int(words[first]) if len(errors) else start


def measure(record):
    symbols, words = make_words(record)
    result = model.run(model.Config(period=record.period), words)
    word_index, wrong = instant_errors(record, symbols, result)
    final_period = result.updates[-1][3] / model.ONE

    if record.kind == "acquisition":
        lock = settled(word_index, wrong, 0, record.words)
        return record, lock, "not locked", final_period

    # A tracking record counts only when it locked before TRACKING_SPLIT. It then
    # fails on any wrong decision after that word.
    if record.kind == "tracking":
        lock = settled(word_index, wrong, 0, TRACKING_SPLIT)
        if lock is None:
            return record, None, f"not locked before word {TRACKING_SPLIT}", final_period
        late = np.flatnonzero(wrong & (word_index >= TRACKING_SPLIT))
        if len(late):
            return record, None, f"decided wrong at word {word_index[late[0]]} after locking", final_period
        return record, lock, "", final_period

    # A step or a burst counts only on a record that was locked before it.
    if settled(word_index, wrong, 0, record.event_word) is None:
        return record, None, f"not locked before the {record.kind}", final_period
    resume = record.event_word + record.burst_words
    lock = settled(word_index, wrong, resume, record.words)
    return record, None if lock is None else lock - resume, "not locked again", final_period


def spread(values):
    if not values:
        return "-", "-"
    return f"{int(np.median(values))}", f"{max(values)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--records", type=int, default=200, help="acquisition records per PERIOD and offset")
    parser.add_argument("--steps", type=int, default=300, help="phase-step records per PERIOD")
    parser.add_argument("--bursts", type=int, default=300, help="burst records per PERIOD")
    parser.add_argument("--tracking", type=int, default=50, help="tracking records per PERIOD and offset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--periods", type=float, nargs="+", default=PERIODS, help="PERIODs to measure, of those above")
    arguments = parser.parse_args()
    rows = [row for row, period in enumerate(PERIODS) if period in arguments.periods]

    records = []
    for row in rows:
        for column in range(len(OFFSETS)):
            records += [make_record("acquisition", row, column, i, arguments.seed) for i in range(arguments.records)]
        records += [make_record("step", row, 0, i, arguments.seed) for i in range(arguments.steps)]
        records += [make_record("burst", row, 0, i, arguments.seed) for i in range(arguments.bursts)]
        for column in range(len(TRACKING_OFFSETS)):
            records += [make_record("tracking", row, column, i, arguments.seed) for i in range(arguments.tracking)]

    began = time.time()
    outcomes = {}
    unlocked = [0] * len(PERIODS)
    tracking = {}
    with Pool(arguments.processes) as pool:
        for record, words, failure, final_period in pool.imap_unordered(measure, records, chunksize=4):
            if record.kind == "tracking":
                tracking.setdefault(record.row, []).append((words, failure))
            elif words is None and "before" in failure:
                unlocked[record.row] += 1
            else:
                outcomes.setdefault((record.kind, record.row, record.column), []).append(words)
            if words is None:
                drift = 100 * (final_period / record.ui - 1)
                print(f"{failure}: {record.describe()}, T at the end {drift:+.3f}% from the UI", flush=True)

    # one row a PERIOD
    header = ["PERIOD"] + [f"{offset:.2f}%" for offset in OFFSETS] + [
        "pull-in", "lock median", "lock worst", "step median", "step worst", "steps lost",
        "burst median", "burst worst", "bursts lost", "unlocked before", "tracking lock worst", "wrong after lock",
        "tracking unlocked"]
    lines = []
    for row in rows:
        period = PERIODS[row]
        locked = [outcomes.get(("acquisition", row, column), []) for column in range(len(OFFSETS))]
        counts = [sum(words is not None for words in column) for column in locked]
        within = 0
        while arguments.records and within < len(OFFSETS) and counts[within] == arguments.records:
            within += 1
        pull_in = f"{OFFSETS[within - 1]:.2f}%" if within else "none"
        times = [words for column in locked[:max(within, 1)] for words in column if words is not None]
        steps = outcomes.get(("step", row, 0), [])
        bursts = outcomes.get(("burst", row, 0), [])
        tracked = tracking.get(row, [])
        lines.append([f"{period:.1f}"] + [str(count) for count in counts] + [pull_in, *spread(times)]
                     + [*spread([words for words in steps if words is not None]), str(steps.count(None))]
                     + [*spread([words for words in bursts if words is not None]), str(bursts.count(None)),
                        str(unlocked[row])]
                     + [spread([words for words, _ in tracked if words is not None])[1],
                        str(sum("wrong" in failure for _, failure in tracked)),
                        str(sum("not locked" in failure for _, failure in tracked))])

    widths = [max(len(line[j]) for line in [header] + lines) for j in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(f"{arguments.records} acquisition records per offset, {arguments.steps} steps and "
          f"{arguments.bursts} bursts per PERIOD, lock in words from START, relock in words after the event, "
          f"{arguments.tracking} tracking records of {TRACKING_WORDS} words per PERIOD and offset")
    print(rule)
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if line is header:
            print(rule)
    print(rule)
    print(f"{len(records)} records in {time.time() - began:.0f} s on {arguments.processes} processes")


if __name__ == "__main__":
    main()
