"""Checks of the reference model and of the committed cases."""

import re
import sys
from dataclasses import replace
from functools import cache
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import cdr_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = {case.name: case for case in gen_cases.CASES}
RELEASE_ONE = [name for name, case in CASES.items() if "holdoff" not in case.config]
HOLDOFF_CASES = [name for name, case in CASES.items() if "holdoff" in case.config]

# the definition's loop and adaptation delays, in words
LOOP_DELAY = 9
ADAPT_DELAY = 12


@cache
def built(name):
    return gen_cases.build(CASES[name])


def pack(samples):
    return sum(value << (8 * i) for i, value in enumerate(samples))


def slot_transitions(result):
    # each transition with its word, slot and the p6 of its two instants in the word's frame
    transitions = iter(result.transitions)
    previous = None
    for trace in result.trace:
        for slot, (p6, _, d) in enumerate(trace["slots"]):
            if previous is not None and previous[2] != d:
                a6 = previous[1] - 1024 * (trace["word"] - previous[0])
                yield trace["word"], slot, a6, p6, next(transitions)
            previous = (trace["word"], p6, d)


def is_bin(kind):
    return isinstance(kind, int)


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


def committed(name):
    folder = ROOT / "tests" / "cases" / name
    writes = read_hex(folder / "config.hex")
    registers = dict(zip(writes[0::2], writes[1::2]))
    return {
        "registers": registers,
        "meta": read_hex(folder / "meta.hex"),
        "words": read_hex(folder / "words.hex"),
        "beats": read_hex(folder / "beats.hex"),
        "bins": read_hex(folder / "bins.hex"),
        "counters": read_hex(folder / "counters.hex"),
        "symbols": read_hex(folder / "symbols.hex") if (folder / "symbols.hex").exists() else [],
    }


def bank_totals(result):
    bins = [count for bank in result.banks for count in bank.bins]
    counters = [count for bank in result.banks for count in (bank.below, bank.above)]
    return bins, counters


# reset values

def test_reset_values_match_package():
    text = (ROOT / "rtl" / "cdr_pkg.sv").read_text()

    def value(name):
        match = re.search(rf"\b{name}\s*=\s*(.+?);", text)
        assert match, name
        expression = match.group(1)
        if expression.isdigit():
            return int(expression)
        fields = re.findall(r"(\d+)'([dhb])([0-9a-fA-F_]+)", expression)
        bases = {"d": 10, "h": 16, "b": 2}
        result = 0
        for width, base, digits in fields:
            result = (result << int(width)) | int(digits.replace("_", ""), bases[base])
        return result

    config = model.Config()
    registers = config.registers()
    assert value("PERIOD_RESET") == config.period
    assert value("KP_RESET") == config.kp
    assert value("KI_RESET") == config.ki
    assert value("LOOP_EN_RESET") == config.loop_en
    assert value("THRESH_RESET") == registers[model.THRESH]
    assert value("KA_RESET") == config.ka
    assert value("LEVELS_RESET") == registers[model.LEVELS]
    assert value("XTABLE_RESET") == config.xtable
    assert value("WIN_LO_RESET") == registers[model.WIN_LO]
    assert value("WIN_HI_RESET") == registers[model.WIN_HI]
    assert value("BIN_SHIFT_RESET") == config.bin_shift
    assert value("UI_SLOTS") == model.UI_SLOTS
    assert value("LOOP_WORDS") == model.LOOP_WORDS == LOOP_DELAY
    assert value("ADAPT_WORDS") == model.ADAPT_WORDS == ADAPT_DELAY


# per-case totals

@pytest.mark.parametrize("name", CASES)
def test_one_beat_per_word_with_instants(name):
    _, words, result = built(name)
    with_instants = [trace for trace in result.trace if trace["instants"]]
    assert len(result.beats) == len(with_instants)
    for beat, trace in zip(result.beats, with_instants):
        assert beat >> 60 == (1 << trace["instants"]) - 1
        assert (beat >> 44) & 0xFFFF == trace["word"] & 0xFFFF


@pytest.mark.parametrize("name", CASES)
def test_bins_and_counters_add_up_to_hits(name):
    _, _, result = built(name)
    total = sum(sum(bank.bins) + bank.below + bank.above for bank in result.banks)
    assert total == result.hits
    assert result.hits == sum(1 for hit in result.transitions if not hit[6])


def test_every_binning_path_is_taken():
    paths = set()
    for name in CASES:
        config, _, result = built(name)
        for _, _, tie, _, _, kind, held in result.transitions:
            if held:
                continue
            if kind == "above":
                paths.add("above window" if tie >= config.win_hi else "above last bin")
            else:
                paths.add("below" if kind == "below" else "bin")
    assert paths == {"bin", "below", "above window", "above last bin"}


def test_committed_cases_are_current(tmp_path):
    for name, case in CASES.items():
        gen_cases.write_case(case, tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            committed = ROOT / "tests" / "cases" / name / path.name
            assert committed.read_bytes() == path.read_bytes(), f"{name}/{path.name}"


# hand-worked transition

def test_hand_worked_crossing():
    # T = 4.25: instants at 0, 4.25, 8.5 and 12.75 samples (p6 0, 272, 544, 816)
    config = model.Config(period=4 * model.ONE + model.ONE // 4, loop_en=0)
    word = pack([32, 32, 32, 32, 32, 50, 80, 100] + [100] * 8)
    result = model.run(config, [word])

    # slot 1: y = 64*32 + 16*(50 - 32) = 2336, level 0; slot 2: y = 6400, level 1
    assert [slot[1:] for slot in result.trace[0]["slots"]] == [(2048, 0), (2336, 0), (6400, 1), (6400, 1)]

    # 0>1 on T0 = 64: pairs 4..8, first rising pair j = 5 (50, 80)
    # frac = floor(64*14/30) = 29, x6 = 349, TIE = 2*349 - 272 - 544 = -118
    assert result.hits == 1
    assert result.transitions[0][:4] == (0, 0, -118, False)

    # e = -(2336 + 6400 - 128*64) = -544
    assert result.trace[0]["error"] == -544

    # bin (-118 + 512) >> 2 = 98
    assert result.banks[0].bins[98] == 1
    assert sum(sum(bank.bins) for bank in result.banks) == 1
    assert result.beats == [(0xF << 60) | (816 << 33) | (544 << 22) | (272 << 11)]


# crossing table

def test_symmetric_flags_of_xtable_case():
    default = [True, False, True, True, True, False, False, True, True, True, False, True]
    assert model.symmetric_flags(model.Config().xtable) == default

    split = list(default)
    split[2] = False
    split[9] = False
    assert model.symmetric_flags(gen_cases.XTABLE_SPLIT) == split

    config, _, result = built("xtable")
    assert config.xtable == gen_cases.XTABLE_SPLIT
    crossings = [hit for hit in result.transitions if hit[1] in (2, 9)]
    assert crossings and all(hit[4] == 0 for hit in crossings)
    never_crossed = [hit for hit in result.transitions if hit[1] == 1]
    assert never_crossed and all(hit[3] and hit[2] == 0 for hit in never_crossed)
    assert result.nocross == len(never_crossed)


# bank counters

def test_bin_saturates():
    bank = model.Bank()
    bank.bins[7] = model.COUNT_MAX - 1
    bank.below = model.COUNT_MAX

    tie = -512 + 4 * 7
    assert bank.add(tie, -512, 512, 2) == 7
    assert bank.bins[7] == model.COUNT_MAX
    assert bank.add(tie, -512, 512, 2) == 7
    assert bank.bins[7] == model.COUNT_MAX

    assert bank.add(-513, -512, 512, 2) == "below"
    assert bank.below == model.COUNT_MAX
    assert bank.add(512, -512, 512, 2) == "above"
    assert bank.above == 1


# loop and adaptation delays

def test_loop_correction_lands_on_word_nine():
    config, _, result = built("random_t4")
    period = config.period
    for w in range(LOOP_DELAY):
        trace = result.trace[w]
        assert trace["period"] == period
        following = trace["position"] + trace["instants"] * period - 16 * model.ONE
        if w + 1 == LOOP_DELAY:
            _, _, correction, loop_period = result.updates[0]
            assert correction != 0
            following += correction
            assert result.trace[w + 1]["period"] == loop_period
        assert result.trace[w + 1]["position"] == following


def test_level_update_lands_on_word_twelve():
    config, _, result = built("adapt")
    start = tuple((64 * config.levels[j] + 64 * config.levels[j + 1]) >> 7 for j in range(3))
    for w in range(ADAPT_DELAY):
        assert result.trace[w]["thresholds"] == start
    assert result.trace[ADAPT_DELAY]["thresholds"] != start


# bound on the loop period and tracking gear

LOCK_WORDS = 500

# An acquisition with PERIOD equal to the UI, and a record with the UI 0.1% above PERIOD that
# steps 1.73 samples (0.37 UI) later at word 4,500.
ACQUISITION = gen_cases.Case(
    "acquisition", 16000, 42,
    gen_cases.Waveform(ui=gen_cases.PULL_IN_PERIOD / model.ONE, start=4.99 - gen_cases.PULL_IN_PERIOD / model.ONE / 2,
                       jitter=0.0, shape="cosine", ramp=0.84, noise=1.0),
    {"period": gen_cases.PULL_IN_PERIOD})
STEP_UI = gen_cases.RELOCK_PERIOD / model.ONE * 1.001
PHASE_STEP = gen_cases.Case(
    "phase_step", 9000, 48,
    gen_cases.Waveform(ui=STEP_UI, start=1.91 - STEP_UI / 2, jitter=0.0, shape="cosine", ramp=0.60, noise=1.0,
                       step_word=4500, step=1.73),
    {"period": gen_cases.RELOCK_PERIOD})


def clean_words(case, result):
    # Redraw the symbols as make_samples does. A word is clean when every instant in it decides
    # the symbol that the waveform holds at that time.
    wave = case.waveform
    rng = np.random.RandomState(case.seed)
    count = int(16 * case.words / wave.ui) + 8
    symbols = rng.randint(0, 4, count)
    jitter = rng.normal(0.0, wave.jitter, count)
    centres = gen_cases.symbol_centres(wave, count, jitter)
    boundaries = (centres[:-1] + centres[1:]) / 2

    words, times, decisions = [], [], []
    for trace in result.trace:
        for k, (_, _, d) in enumerate(trace["slots"]):
            words.append(trace["word"])
            times.append(16 * trace["word"] + (trace["position"] + k * trace["period"]) / model.ONE)
            decisions.append(d)
    times = np.array(times)
    if wave.step_word >= 0:
        times[times >= 16 * wave.step_word] -= wave.step

    wrong = symbols[np.searchsorted(boundaries, times)] != np.array(decisions)
    clean = np.ones(len(result.trace), dtype=bool)
    clean[np.array(words)[wrong]] = False
    return clean


def first_lock(clean, start=0, end=None):
    # first word of the first LOCK_WORDS clean words in a row
    run = 0
    for w in range(start, len(clean) if end is None else end):
        run = run + 1 if clean[w] else 0
        if run == LOCK_WORDS:
            return w - LOCK_WORDS + 1
    return None


@pytest.mark.parametrize("period, lower, upper", [
    (0x4B388, 0x4B388 - 601, 0x4B388 + 601),
    (0x40000, 0x40000, 0x40200),
    (0x3FFFF, 0x40000, 0x40200),
    (0, 0x40000, 0x40200),
    (0xFFC00, 0xFFC00 - 0x7FE, 0xFFFFF),
    (0xFFFFF, 0xFFFFF - 0x7FF, 0xFFFFF),
])
def test_period_bounds(period, lower, upper):
    engine = model.Engine(model.Config(period=period))
    assert (engine.period_lower, engine.period_upper) == (lower, upper)


def pair_counts(result, pair):
    words = result.trace[2 * pair], result.trace[2 * pair + 1]
    return sum(word["instants"] for word in words), sum(word["marginal"] for word in words)


def held(result, pair):
    return pair in result.jumps


def integral_shifts(config, result):
    # The shift that each update applied, found from the update's step of T. None where the
    # bound clamped the step, where T was held, or where both shifts give the same step.
    engine = model.Engine(config)
    shifts = []
    previous = engine.period
    if not config.loop_en:
        return [None] * len(result.updates)
    for pair, error, _, period in result.updates:
        steps = {config.ki + extra: model.integral_step(error, config.ki + extra) for extra in (0, 1)}
        inside = engine.period_lower < period < engine.period_upper
        matches = [shift for shift, step in steps.items() if previous + step == period]
        shifts.append(matches[0] if inside and not held(result, pair) and len(matches) == 1 else None)
        previous = period
    return shifts


@pytest.mark.parametrize("error, shift, step", [
    (96, 6, 2), (95, 6, 1), (32, 6, 1), (31, 6, 0), (-32, 6, 0), (-33, 6, -1), (-96, 6, -1), (-97, 6, -2),
    (64, 7, 1), (-64, 7, 0), (-65, 7, -1), (5, 0, 5), (-5, 0, -5), (-1, 1, 0), (1, 1, 1),
])
def test_integral_step_rounds_halves_up(error, shift, step):
    assert model.integral_step(error, shift) == step


@pytest.mark.parametrize("name", CASES)
def test_gear_follows_calm_pairs(name):
    config, _, result = built(name)
    if not config.loop_en:
        return
    calm = 0
    for (pair, error, _, _), shift in zip(result.updates, integral_shifts(config, result)):
        instants, _ = pair_counts(result, pair)
        calm = 0 if abs(error) > 1024 * instants else calm
        if shift is not None:
            assert shift == config.ki + (calm >= 512)
        calm = 0 if pair in result.jumps else min(calm + 1, 512)


@pytest.mark.parametrize("name", CASES)
def test_held_updates_leave_the_period(name):
    config, _, result = built(name)
    if not config.loop_en:
        return
    previous = model.Engine(config).period
    for pair, _, correction, period in result.updates:
        if held(result, pair):
            assert period == previous
        if pair in result.jumps:
            assert correction == model.CORRECTION_LIMIT
        previous = period


@pytest.mark.parametrize("name", CASES)
def test_jumps_follow_two_lost_blocks(name):
    # The lock monitor counted again from the trace: blocks of at least 64 instants of updates
    # outside jumps, and a jump of floor(T) updates after two lost blocks in a row.
    config, _, result = built(name)
    if not config.loop_en:
        return
    expected = []
    jump_left = 0
    block = []
    lost_before = False
    period = model.Engine(config).period
    for pair, _, _, loop_period in result.updates:
        if jump_left:
            expected.append(pair)
            jump_left -= 1
        else:
            block.append(pair_counts(result, pair))
            instants = sum(n for n, _ in block)
            if instants >= 64:
                marginal = sum(a for _, a in block)
                lost = 32 * marginal >= 7 * instants
                if lost and lost_before:
                    jump_left = period >> 16
                lost_before = lost and not lost_before
                block = []
        period = loop_period
    assert result.jumps == expected


def test_no_jump_in_lock():
    for name in ("random_t4", "short_ramps", "step_relock", "t16", "adapt", "xtable"):
        assert built(name)[2].jumps == [], name


def test_jump_after_the_relock_step():
    # The step of 0.37 UI at word 1200 leaves the loop near the detector's false lock, and the
    # monitor moves the phase half a UI, floor(T) = 4 updates, 20 updates after the step.
    _, _, result = built("relock")
    assert result.jumps == [620, 621, 622, 623]


def test_gear_engages_in_long_records():
    config, _, result = built("short_ramps")
    shifts = integral_shifts(config, result)
    assert config.ki in shifts[:512] and config.ki + 1 not in shifts[:512]
    assert config.ki + 1 in shifts[512:]


def test_gear_waits_after_a_loud_update_and_a_jump():
    # In relock the last loud update before update 1300 is 612, and a jump follows at 620 to 623,
    # so the quiet count starts again after 623 and the gear can engage from update 1136 on.
    config, _, result = built("relock")
    loud = [pair for pair, error, _, _ in result.updates if abs(error) > 1024 * pair_counts(result, pair)[0]]
    last = max(pair for pair in loud if pair < 1300)
    assert last == 612
    assert result.jumps == [620, 621, 622, 623]
    restart = result.jumps[-1] + 1
    shifts = integral_shifts(config, result)
    assert config.ki + 1 not in shifts[last:restart + 512]
    known = [(pair, shift) for pair, shift in enumerate(shifts) if shift is not None]
    before = [pair for pair, shift in known if pair < restart + 512]
    after = [(pair, shift) for pair, shift in known if pair >= restart + 512]
    assert before[-1] >= restart + 500
    assert after[0][1] == config.ki + 1 and after[0][0] <= restart + 520


@pytest.mark.parametrize("name", [name for name, case in CASES.items() if case.words <= 1024])
def test_gear_leaves_short_records(name):
    config, _, result = built(name)
    assert config.ki + 1 not in integral_shifts(config, result)


@pytest.mark.parametrize("name", CASES)
def test_period_stays_within_bounds(name):
    config, _, result = built(name)
    engine = model.Engine(config)
    assert all(engine.period_lower <= period <= engine.period_upper for *_, period in result.updates)


@pytest.mark.parametrize("case", [ACQUISITION, CASES["pull_in"]], ids=lambda case: case.name)
def test_acquisition_locks(case):
    _, _, result = gen_cases.build(case)
    assert first_lock(clean_words(case, result)) is not None


@pytest.mark.parametrize("case", [PHASE_STEP, CASES["relock"]], ids=lambda case: case.name)
def test_phase_step_relocks(case):
    step = case.waveform.step_word
    _, _, result = gen_cases.build(case)
    clean = clean_words(case, result)
    assert first_lock(clean, end=step) is not None
    assert first_lock(clean, start=step) is not None


def test_short_ramps_decide_right_after_lock():
    case = CASES["short_ramps"]
    _, _, result = built("short_ramps")
    lock, _, _, _ = gen_cases.symbol_truth(case, result)
    assert lock <= 64
    assert committed("short_ramps")["symbols"][0] == lock


def test_short_ramps_decide_wrong_without_the_gear(monkeypatch):
    # With the gear held off, T swings across the flat tops and some instants decide wrong
    # after the loop has decided right for 1,600 words.
    monkeypatch.setattr(model, "CALM_PAIRS", 1 << 30)
    case = CASES["short_ramps"]
    _, _, result = gen_cases.build(case)
    clean = clean_words(case, result)
    assert clean[:1689].all()
    assert [w for w in range(len(clean)) if not clean[w]] == [1689, 1690, 1693, 1694]


def test_step_relock_relocks_within_the_limit():
    case = CASES["step_relock"]
    _, _, result = built("step_relock")
    lock, relock, _, _ = gen_cases.symbol_truth(case, result)
    assert lock <= 64
    assert relock - case.waveform.step_word <= gen_cases.STEP_RELOCK_LIMIT
    assert committed("step_relock")["symbols"][:6] == [
        lock, committed("step_relock")["symbols"][1], round(case.waveform.ui * model.ONE),
        case.waveform.step_word, round(case.waveform.step * model.ONE), gen_cases.STEP_RELOCK_LIMIT]


def test_step_relock_fails_with_a_truncated_step(monkeypatch):
    # The loop before the mend: truncated integral step and no lock monitor. The
    # instants rest near the early edge of the flat tops, and after the step some decide wrong
    # up to the end of the record.
    monkeypatch.setattr(model, "integral_step", lambda error, shift: error >> shift)
    monkeypatch.setattr(model, "BLOCK_INSTANTS", 1 << 30)
    case = CASES["step_relock"]
    _, _, result = gen_cases.build(case)
    assert result.jumps == []
    _, relock, _, _ = gen_cases.symbol_truth(case, result)
    assert relock - case.waveform.step_word > gen_cases.STEP_RELOCK_LIMIT
    assert relock == 4055


# case properties

@pytest.mark.parametrize("name", ["random_t4", "offset_step", "t4_cross", "t16", "alt03", "adapt",
                                  "xtable", "level_pairs", "split_window", "alt12", "holdoff_carry"])
def test_tie_histograms_centred(name):
    # A threshold offset moves a rising type and its falling type apart, so the sampling phase is
    # judged on each pair together and each type alone gets twice the margin. A loop that slips
    # cycles also gives a mean near zero, which the spread catches.
    config, words, result = built(name)
    symmetric = model.symmetric_flags(config.xtable)
    ui = config.period / model.ONE * 128
    tail = len(words) - 400
    ties = {}
    for word, bank, tie, nocross, *_ in result.transitions:
        if word >= tail and symmetric[bank] and not nocross:
            ties.setdefault(bank, []).append(tie)
    assert ties
    pairs = {}
    for bank, values in ties.items():
        mean = sum(values) / len(values)
        spread = (sum((value - mean) ** 2 for value in values) / len(values)) ** 0.5
        assert abs(mean) < 0.1 * ui, f"bank {bank}"
        assert spread < 0.15 * ui, f"bank {bank}"
        pairs.setdefault(frozenset(model.TYPES[bank]), []).extend(values)
    for levels, values in pairs.items():
        assert abs(sum(values) / len(values)) < 0.05 * ui, f"levels {sorted(levels)}"


def test_random_t4_takes_four_instants_a_word():
    _, words, result = built("random_t4")
    instants = sum(trace["instants"] for trace in result.trace)
    assert instants / len(words) >= 3.99
    assert result.slips == 0


def test_t4_cross_moves_across_minus_one_and_slips():
    _, _, result = built("t4_cross")
    limit = -model.ONE
    down = up = 0
    for before, after in zip(result.trace, result.trace[1:]):
        if after["slip"]:
            continue
        down += before["position"] >= limit > after["position"]
        up += before["position"] < limit <= after["position"]
    assert down >= 1 and up >= 1
    assert result.slips >= 1


def test_phase_step_moves_the_pair_of_its_word():
    case = CASES["offset_step"]
    _, _, result = built("offset_step")
    _, _, reference = gen_cases.build(case, stepped=False)
    pair = case.waveform.step_word // 2
    assert result.updates[:pair] == reference.updates[:pair]
    assert result.updates[pair][2:] != reference.updates[pair][2:]
    assert gen_cases.first_moved_update(case, result) == pair


def test_level_pairs_give_every_bank_two_hits_a_word():
    # Two bin hits of one word to one bank, in one macro word or in two. Long runs of words with
    # two macro words fill the bank's queue.
    _, _, result = built("level_pairs")
    words = {}
    for word, bank, _, _, _, kind, _ in result.transitions:
        if is_bin(kind):
            words.setdefault((word, bank), []).append(kind // 2)
    for bank in range(model.BANKS):
        pairs = {word: macro for (word, hit_bank), macro in words.items() if hit_bank == bank and len(macro) == 2}
        split = sorted(word for word, macro in pairs.items() if macro[0] != macro[1])
        assert len(split) >= 60 and len(pairs) - len(split) >= 30, f"bank {bank}"
        longest = run = 1
        for before, after in zip(split, split[1:]):
            run = run + 1 if after == before + 1 else 1
            longest = max(longest, run)
        assert longest >= 5, f"bank {bank}"


def test_split_window_misses_falls_late_in_the_word():
    # Slot 3 past sample 14 on a falling type without a crossing, and 0>1 hits at slot 2 both in
    # the bins and below the window.
    _, _, result = built("split_window")
    missed = 0
    kinds = set()
    for _, slot, _, b6, hit in slot_transitions(result):
        a, b = model.TYPES[hit[1]]
        if slot == 3 and b < a and hit[3] and b6 > 14 * 64:
            missed += 1
        if slot == 2 and hit[1] == 0:
            kinds.add("bin" if is_bin(hit[5]) else hit[5])
    assert missed >= 4
    assert kinds == {"bin", "below"}


def test_late_cross_reaches_both_ends_of_the_first_slot():
    # Slot 0 crossings inside the window on every pair from -15 to 13, rising and falling, and
    # hits of a type that is never crossed.
    _, _, result = built("late_cross")
    pairs = {True: set(), False: set()}
    for _, slot, a6, b6, hit in slot_transitions(result):
        a, b = model.TYPES[hit[1]]
        if slot == 0 and not hit[3] and is_bin(hit[5]):
            pairs[b > a].add(((hit[2] + a6 + b6) // 2) >> 6)
    for rising, found in pairs.items():
        assert set(range(-15, 14)) <= found, "rising" if rising else "falling"
    assert result.nocross > 0


def test_alt12_fills_one_odd_bin():
    # The bench plays alt12 nine times, which takes bank 4 (1>2) bin 1 past 2^13.
    _, _, result = built("alt12")
    bank = result.banks[4]
    assert bank.bins[1] == sum(bank.bins) + bank.below + bank.above
    assert 9 * bank.bins[1] >= 1 << 13


# hold-off

def test_holdoff_register():
    config = model.Config(holdoff=model.COUNT_MAX)
    assert model.Config().registers()[model.HOLDOFF] == 0
    assert config.registers()[model.HOLDOFF] == model.COUNT_MAX
    assert model.Config.from_registers(config.registers()).holdoff == model.COUNT_MAX
    assert model.Config.from_registers({model.HOLDOFF: 40}).holdoff == 40
    assert model.Config.from_registers({}).holdoff == 0


@pytest.mark.parametrize("name", HOLDOFF_CASES)
def test_holdoff_cases_add_up_to_hits(name):
    config, _, result = built(name)
    total = sum(sum(bank.bins) + bank.below + bank.above for bank in result.banks)
    assert config.holdoff > 0
    assert total == result.hits < len(result.transitions)
    assert result.hits == sum(1 for hit in result.transitions if hit[0] >= config.holdoff)


@pytest.mark.parametrize("name", RELEASE_ONE)
def test_holdoff_zero_gives_the_committed_results(name):
    # These cases write no HOLDOFF, so their committed files are the reference for HOLDOFF = 0.
    files = committed(name)
    assert model.HOLDOFF not in files["registers"]
    for registers in (files["registers"], {**files["registers"], model.HOLDOFF: 0}):
        config = model.Config.from_registers(registers)
        assert config.holdoff == 0
        result = model.run(config, files["words"])
        bins, counters = bank_totals(result)
        assert result.beats == files["beats"]
        assert bins == files["bins"]
        assert counters == files["counters"]
        assert [result.hits, result.slips, result.nocross] == [files["meta"][3], files["meta"][4], files["meta"][5]]
        assert not any(hit[6] for hit in result.transitions)


@pytest.mark.parametrize("name", ["random_t4", "t4_cross", "adapt", "split_window"])
def test_holdoff_changes_only_the_banks(name):
    config, words, reference = built(name)
    holdoff = len(words) // 3
    held = model.run(replace(config, holdoff=holdoff), words)

    assert held.beats == reference.beats
    assert held.trace == reference.trace
    assert held.updates == reference.updates
    assert held.slips == reference.slips
    assert held.nocross == reference.nocross
    assert [hit[:6] for hit in held.transitions if not hit[6]] == [hit[:6] for hit in reference.transitions
                                                                   if hit[0] >= holdoff]
    assert all(hit[6] == (hit[0] < holdoff) for hit in held.transitions)
    assert all(hit[5] is None for hit in held.transitions if hit[6])

    expected = [model.Bank() for _ in range(model.BANKS)]
    for word, bank, tie, *_ in reference.transitions:
        if word >= holdoff:
            expected[bank].add(tie, config.win_lo, config.win_hi, config.bin_shift)
    assert bank_totals(held) == bank_totals(model.Result(banks=expected))
    assert held.hits == sum(1 for hit in reference.transitions if hit[0] >= holdoff)


def test_holdoff_random_leaves_out_the_settling():
    config, words, result = built("holdoff_random")
    reference = model.run(replace(config, holdoff=0), words)
    assert 0 < config.holdoff < len(words)
    assert result.hits < reference.hits
    assert result.nocross == reference.nocross
    assert any(hit[6] and hit[3] for hit in result.transitions)
    for total in (lambda bank: bank.bins, lambda bank: [bank.below], lambda bank: [bank.above]):
        assert [total(bank) for bank in result.banks] != [total(bank) for bank in reference.banks]
        assert sum(sum(total(bank)) for bank in result.banks) < sum(sum(total(bank)) for bank in reference.banks)


@pytest.mark.parametrize("name", ["holdoff_beyond", "holdoff_beyond_max"])
def test_holdoff_beyond_the_record_gives_empty_banks(name):
    config, words, result = built(name)
    reference = model.run(replace(config, holdoff=0), words)
    assert config.holdoff >= len(words)
    assert result.hits == 0
    assert all(not any(bank.bins) and bank.below == 0 and bank.above == 0 for bank in result.banks)
    assert result.transitions and all(hit[6] for hit in result.transitions)
    assert result.nocross == reference.nocross > 0
    assert result.beats == reference.beats


def test_holdoff_of_the_record_length_is_the_first_empty_one():
    config, words, _ = built("holdoff_beyond")
    assert config.holdoff == len(words)
    last = model.run(replace(config, holdoff=len(words) - 1), words)
    assert last.hits == sum(1 for hit in last.transitions if hit[0] == len(words) - 1) > 0


def test_carried_instant_belongs_to_its_new_word():
    # T = 5.0 with the loop off: word 0 takes instants at 0, 5 and 10, and its fourth, at 15, is
    # carried into word 1 as instant 0 at -1. Word 0 makes 0>1 and 1>0, and the carried instant
    # makes 0>1 in word 1 although both its instants and its crossing lie in word 0's samples.
    config = model.Config(period=5 * model.ONE, loop_en=0)
    words = [pack([32, 32, 32, 100, 100, 100, 100] + [32] * 8 + [100]), pack([100] * 16)]
    assert [trace["position"] for trace in model.run(config, words).trace] == [0, -model.ONE]

    counts = []
    for holdoff in range(3):
        result = model.run(replace(config, holdoff=holdoff), words)
        counts.append(result.hits)
        assert [hit[:3] for hit in result.transitions] == [(0, 0, -4), (0, 3, -126), (1, 0, 252)]
        assert [hit[6] for hit in result.transitions] == [0 < holdoff, 0 < holdoff, 1 < holdoff]
    assert counts == [3, 1, 0]

    # a6 = 640 - 1024 = -384, b6 = -64, first rising pair (-2, -1) = (32, 100) against T0 = 64
    # frac = floor(64*32/68) = 30, x6 = -98, TIE = -196 + 384 + 64 = 252, bin (252 + 512) >> 2 = 191
    result = model.run(replace(config, holdoff=1), words)
    assert result.banks[0].bins[191] == 1
    assert sum(sum(bank.bins) + bank.below + bank.above for bank in result.banks) == 1


def test_holdoff_carry_case_has_the_carried_boundary():
    case = CASES["holdoff_carry"]
    config, words, result = built("holdoff_carry")
    holdoff = config.holdoff
    boundary = gen_cases.carried_boundary(result, holdoff)
    assert boundary and boundary["b6"] < 0 and boundary["earlier_word"] == holdoff - 1
    word, bank, tie, _, _, kind, held = boundary["transition"]
    assert word == holdoff and not held and is_bin(kind)
    assert result.trace[holdoff]["position"] < 0

    # the transitions of word N - 1 are held off, those of word N are not
    earlier = [hit for hit in result.transitions if hit[0] == holdoff - 1]
    assert earlier and all(hit[6] for hit in earlier)

    # one word more holds the boundary off and takes it out of its bin
    later = model.run(replace(config, holdoff=holdoff + 1), words)
    in_word = sum(1 for hit in result.transitions if hit[0] == holdoff)
    assert later.hits == result.hits - in_word
    assert later.banks[bank].bins[kind] < result.banks[bank].bins[kind]

    note = (ROOT / "tests" / "cases" / case.name / "meta.hex").read_text().splitlines()[1]
    assert note == "// " + gen_cases.boundary_note(case, result)
