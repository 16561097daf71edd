"""Word-by-word reference model of the Vistula-CDR engine, in integer arithmetic."""

from dataclasses import dataclass, field

ONE = 1 << 16
WORD_SPAN = 16 * ONE
POSITION_MIN = -5 * ONE
POSITION_LIMIT = 15 * ONE
POSITION_MAX = 15 * ONE + ONE // 2
PERIOD_MIN = 4 * ONE
PERIOD_MAX = 16 * ONE - 1
CORRECTION_LIMIT = ONE // 2
# The integral path stays within PERIOD/512 of the start period.
BOUND_SHIFT = 9
# After CALM_PAIRS updates in a row whose pair sum is at most CALM_ERROR for each
# instant of the pair, the integral path takes one more bit of shift.
CALM_PAIRS = 512
CALM_ERROR = 1024
# An instant is marginal when its level lies within a sixteenth of the span from
# T0 to T2 of any threshold. Updates outside a jump are counted in blocks, each ending
# with the update that brings its instants to BLOCK_INSTANTS or more. A block of n
# instants, a of them marginal, is lost when 32a >= LOST_32NDS * n. After
# LOST_BLOCKS lost blocks in a row the loop moves the phase by half a UI, in
# floor(T) updates of half a sample with T held.
LOST_32NDS = 7
BLOCK_INSTANTS = 64
LOST_BLOCKS = 2
LEVEL_MAX = 16320
COUNT_MAX = (1 << 32) - 1

UI_SLOTS = 4
LOOP_WORDS = 9
ADAPT_WORDS = 12
BANKS = 12
BINS = 256

# APB addresses
PERIOD = 0x0010
LOOP = 0x0014
THRESH = 0x0018
ADAPT = 0x001C
LEVELS = 0x0020
XTABLE = 0x0024
WIN_LO = 0x0028
WIN_HI = 0x002C
BIN_SHIFT = 0x0030
RECORD_LEN = 0x0034
HOLDOFF = 0x003C

# bank order 0>1 0>2 0>3 1>0 1>2 1>3 2>0 2>1 2>3 3>0 3>1 3>2
TYPES = [(a, b) for a in range(4) for b in range(4) if a != b]

# The threshold between the two levels of each symmetric pair
MIDDLE = {(0, 1): 0, (1, 2): 1, (2, 3): 2, (0, 3): 1}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def integral_step(error, shift):
    # rounded to nearest, halves up
    return (error + ((1 << shift) >> 1)) >> shift


def lost(marginal, instants):
    return 32 * marginal >= LOST_32NDS * instants


def clamp(value, low, high):
    return max(low, min(high, value))


def bank_of(a, b):
    return 3 * a + (b if b < a else b - 1)


def select_of(xtable, bank):
    return min((xtable >> (2 * bank)) & 3, 2)


def is_symmetric(a, b, select):
    pair = (min(a, b), max(a, b))
    return MIDDLE.get(pair) == select


def symmetric_flags(xtable):
    return [is_symmetric(a, b, select_of(xtable, bank)) for bank, (a, b) in enumerate(TYPES)]


def increment(count, amount=1):
    return min(count + amount, COUNT_MAX)


@dataclass
class Config:
    period: int = 0x40000
    kp: int = 0
    ki: int = 6
    loop_en: int = 1
    thresh: tuple = (64, 128, 192)
    adapt_en: int = 0
    ka: int = 4
    levels: tuple = (32, 96, 160, 224)
    xtable: int = 0xA64910
    win_lo: int = -512
    win_hi: int = 512
    bin_shift: int = 2
    holdoff: int = 0

    def registers(self):
        return {
            PERIOD: self.period & 0xFFFFF,
            LOOP: (self.kp & 31) | ((self.ki & 31) << 8) | ((self.loop_en & 1) << 16),
            THRESH: self.thresh[0] | (self.thresh[1] << 8) | (self.thresh[2] << 16),
            ADAPT: (self.adapt_en & 1) | ((self.ka & 15) << 8),
            LEVELS: sum(level << (8 * d) for d, level in enumerate(self.levels)),
            XTABLE: self.xtable & 0xFFFFFF,
            WIN_LO: self.win_lo & 0xFFFF,
            WIN_HI: self.win_hi & 0xFFFF,
            BIN_SHIFT: self.bin_shift & 7,
            HOLDOFF: self.holdoff & COUNT_MAX,
        }

    @classmethod
    def from_registers(cls, registers):
        config = cls()
        values = config.registers()
        values.update(registers)
        config.period = values[PERIOD] & 0xFFFFF
        config.kp = values[LOOP] & 31
        config.ki = (values[LOOP] >> 8) & 31
        config.loop_en = (values[LOOP] >> 16) & 1
        config.thresh = tuple((values[THRESH] >> (8 * j)) & 255 for j in range(3))
        config.adapt_en = values[ADAPT] & 1
        config.ka = (values[ADAPT] >> 8) & 15
        config.levels = tuple((values[LEVELS] >> (8 * d)) & 255 for d in range(4))
        config.xtable = values[XTABLE] & 0xFFFFFF
        config.win_lo = signed(values[WIN_LO], 16)
        config.win_hi = signed(values[WIN_HI], 16)
        config.bin_shift = values[BIN_SHIFT] & 7
        config.holdoff = values[HOLDOFF] & COUNT_MAX
        return config


class Bank:
    def __init__(self):
        self.bins = [0] * BINS
        self.below = 0
        self.above = 0

    def add(self, tie, win_lo, win_hi, bin_shift):
        if tie < win_lo:
            self.below = increment(self.below)
            return "below"
        if tie >= win_hi:
            self.above = increment(self.above)
            return "above"
        index = (tie - win_lo) >> bin_shift
        if index > BINS - 1:
            self.above = increment(self.above)
            return "above"
        self.bins[index] = increment(self.bins[index])
        return index


@dataclass
class Result:
    beats: list = field(default_factory=list)
    banks: list = field(default_factory=list)
    hits: int = 0
    slips: int = 0
    nocross: int = 0
    trace: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    transitions: list = field(default_factory=list)
    jumps: list = field(default_factory=list)


class Engine:
    def __init__(self, config):
        self.config = config
        self.period = max(config.period, PERIOD_MIN)
        self.loop_period = self.period
        span = self.period >> BOUND_SHIFT
        self.period_lower = max(self.period - span, PERIOD_MIN)
        self.period_upper = min(self.period + span, PERIOD_MAX)
        self.calm = 0
        self.position = 0
        self.pending = {}
        self.pair_error = 0
        self.pair_instants = 0
        self.pair_marginal = 0
        self.block_instants = 0
        self.block_marginal = 0
        self.lost_blocks = 0
        self.jump_left = 0

        self.levels = [64 * level for level in config.levels]
        self.start_levels = tuple(self.levels)
        self.level_history = []
        self.group_sum = [0] * 4
        self.group_count = [0] * 4
        self.start_thresholds = self.thresholds_for(0)

        self.history = [0] * 32
        self.history_thresholds = [self.start_thresholds, self.start_thresholds]
        self.previous = None
        self.word = 0
        self.result = Result(banks=[Bank() for _ in range(BANKS)])

    def thresholds_for(self, word):
        config = self.config
        if not config.adapt_en:
            return tuple(config.thresh)
        group = (word - ADAPT_WORDS) // 4
        levels = self.level_history[group] if group >= 0 else self.start_levels
        return tuple((levels[j] + levels[j + 1]) >> 7 for j in range(3))

    def crossing(self, window, word_thresholds, a6, b6, select, rising):
        first = a6 >> 6
        last = ((b6 + 63) >> 6) - 1
        assert first >= -32, "crossing window reaches beyond the sample history"
        for j in range(first, last + 1):
            low = word_thresholds[(j >> 4) + 2][select]
            high = word_thresholds[((j + 1) >> 4) + 2][select]
            here = window[j + 32] >= low
            there = window[j + 33] >= high
            if rising and not here and there:
                numerator = low - window[j + 32]
                denominator = window[j + 33] - window[j + 32]
            elif not rising and here and not there:
                numerator = window[j + 32] - low
                denominator = window[j + 32] - window[j + 33]
            else:
                continue
            if denominator <= 0 or numerator <= 0:
                fraction = 0
            else:
                fraction = min(63, (64 * numerator) // denominator)
            return 64 * j + fraction
        return None

    def step(self, data):
        config = self.config
        result = self.result
        w = self.word

        samples = [(data >> (8 * i)) & 255 for i in range(16)]
        window = self.history + samples
        thresholds = self.thresholds_for(w)
        word_thresholds = self.history_thresholds + [thresholds]
        period = self.period
        position = self.position

        # instants
        instants = []
        for k in range(UI_SLOTS):
            instant = position + k * period
            if instant >= POSITION_LIMIT:
                break
            instants.append(instant)
        count = len(instants)
        after = position + count * period

        word_error = 0
        word_marginal = 0
        slots = []
        for instant in instants:
            p6 = instant >> 10
            i = p6 >> 6
            f = p6 & 63
            y = 64 * window[i + 32] + f * (window[i + 33] - window[i + 32])
            d = sum(1 for t in thresholds if y >= 64 * t)
            slots.append((p6, y, d))
            margin = 4 * (thresholds[2] - thresholds[0])
            if any(-margin < y - 64 * t < margin for t in thresholds):
                word_marginal += 1

            # transition
            if self.previous is not None and self.previous[2] != d:
                previous_word, previous_p6, a, y_previous = self.previous
                b = d
                a6 = previous_p6 - 1024 * (w - previous_word)
                b6 = p6
                bank = bank_of(a, b)
                select = select_of(config.xtable, bank)
                rising = b > a

                x6 = self.crossing(window, word_thresholds, a6, b6, select, rising)
                if x6 is None:
                    tie = 0
                    result.nocross = increment(result.nocross)
                else:
                    tie = signed(2 * x6 - a6 - b6, 13)

                error = 0
                if is_symmetric(a, b, select):
                    sign = 1 if rising else -1
                    weight = 3 if (min(a, b), max(a, b)) == (0, 3) else 1
                    error = -sign * weight * (y_previous + y - 128 * thresholds[select])
                word_error += error

                # A held-off transition still counts in NOCROSS above but reaches no bank.
                held = w < config.holdoff
                if held:
                    kind = None
                else:
                    kind = result.banks[bank].add(tie, config.win_lo, config.win_hi, config.bin_shift)
                    result.hits = increment(result.hits)
                result.transitions.append((w, bank, tie, x6 is None, error, kind, held))

            self.previous = (w, p6, d, y)

            if config.adapt_en:
                self.group_sum[d] += y
                self.group_count[d] += 1

        # beat
        if count:
            beat = ((1 << count) - 1) << 60
            beat |= (w & 0xFFFF) << 44
            for k, (p6, _, _) in enumerate(slots):
                beat |= (p6 & 0x7FF) << (11 * k)
            result.beats.append(beat)

        # loop filter, once a pair
        if w % 2 == 0:
            self.pair_error = word_error
            self.pair_instants = count
            self.pair_marginal = word_marginal
        else:
            pair = w // 2
            pair_error = signed(self.pair_error + word_error, 22)
            if config.loop_en:
                instants = self.pair_instants + count
                if abs(pair_error) > CALM_ERROR * instants:
                    self.calm = 0
                shift = config.ki + (self.calm >= CALM_PAIRS)
                self.calm = min(self.calm + 1, CALM_PAIRS)
                correction = clamp(pair_error >> config.kp, -CORRECTION_LIMIT, CORRECTION_LIMIT)
                marginal = self.pair_marginal + word_marginal
                step = integral_step(pair_error, shift)
                if self.jump_left:
                    result.jumps.append(pair)
                    self.jump_left -= 1
                    self.calm = 0
                    correction = CORRECTION_LIMIT
                    step = 0
                else:
                    self.block_instants += instants
                    self.block_marginal += marginal
                    if self.block_instants >= BLOCK_INSTANTS:
                        block_lost = lost(self.block_marginal, self.block_instants)
                        self.lost_blocks = self.lost_blocks + 1 if block_lost else 0
                        if self.lost_blocks == LOST_BLOCKS:
                            self.lost_blocks = 0
                            self.jump_left = self.loop_period >> 16
                        self.block_instants = 0
                        self.block_marginal = 0
                self.loop_period = clamp(self.loop_period + step, self.period_lower, self.period_upper)
            else:
                correction = 0
            self.pending[2 * pair + LOOP_WORDS] = (correction, self.loop_period)
            result.updates.append((pair, pair_error, correction, self.loop_period))

        # adaptation, once a group
        if w % 4 == 3:
            if config.adapt_en:
                for d in range(4):
                    delta = (self.group_sum[d] - self.group_count[d] * self.levels[d]) >> config.ka
                    self.levels[d] = clamp(self.levels[d] + delta, 0, LEVEL_MAX)
            self.level_history.append(tuple(self.levels))
            self.group_sum = [0] * 4
            self.group_count = [0] * 4

        # position of the next word
        following = after - WORD_SPAN
        if w + 1 in self.pending:
            correction, self.period = self.pending.pop(w + 1)
            following += correction
        slip = following < POSITION_MIN
        if slip:
            following += self.period
            result.slips = increment(result.slips)
        assert POSITION_MIN <= following < POSITION_MAX, "position out of range"

        result.trace.append({
            "word": w,
            "position": position,
            "period": period,
            "instants": count,
            "thresholds": thresholds,
            "error": word_error,
            "marginal": word_marginal,
            "slip": slip,
            "slots": slots,
        })

        self.position = following
        self.history = window[16:]
        self.history_thresholds = [word_thresholds[1], thresholds]
        self.word += 1


def run(config, words):
    engine = Engine(config)
    for data in words:
        engine.step(data)
    return engine.result
