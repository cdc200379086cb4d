#!/usr/bin/env python3
"""Bit-exact reference model of the Phalarope-FFE equalizer, LMS and pruning controller."""

import argparse
import math
import sys

MAIN_CURSOR = 3
CURSOR_SIDES = (MAIN_CURSOR - 1, MAIN_CURSOR + 1)
DEFAULT_TAPS = 26
ALLOWED_TAPS = (12, 16, 20, 24, 26)

FIR_LATENCY_CYCLES = 5
BURST_WORDS = 256
UPDATE_DELAY = 2
METRIC_BITS = 18
ERROR_LIMIT = 1023

STORE_WORDS = 64
PAIR_WORDS = 16
CURSOR_RECORD = (4096, 256, 0)

HISTOGRAM_BINS = 128
WINDOW_SYMBOLS = 2048
COUNT_LIMIT = 65535
TIMEOUT_COUNT = 8
SEARCH_COUNT_LIMIT = 15
PASS_COUNT_LIMIT = 15
DROP_COUNT_LIMIT = 65535

RESET_REGISTERS = {
    "mu_shift": 4,
    "energy_limit": 2,
    "arm_passes": 2,
    "tail_level": 32,
    "hold_limit": 8,
    "warn_limit": 64,
    "accept_limit": 0x0400,
    "slicer_delay": 4,
}


# Number helpers

def check_taps(taps):
    if taps not in ALLOWED_TAPS:
        raise ValueError("TAPS must be one of %s, not %d" % (ALLOWED_TAPS, taps))
    return taps


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def mask_bits(taps_list):
    mask = 0
    for tap in taps_list:
        mask |= 1 << tap
    return mask


def mask_taps(mask, taps):
    return [tap for tap in range(taps) if (mask >> tap) & 1]


# Store records and words

def tap_energy(accepted):
    magnitude = abs(accepted)
    return min(255, (magnitude * magnitude) >> 6)


def pack_record(working, accepted, energy):
    return (to_unsigned(working, 14) << 18) | (to_unsigned(accepted, 10) << 8) | (energy & 0xFF)


def unpack_record(record):
    working = to_signed(record >> 18, 14)
    accepted = to_signed(record >> 8, 10)
    energy = record & 0xFF
    return working, accepted, energy


def pack_word(record_low, record_high):
    return (record_high << 32) | record_low


def words_to_records(words, taps):
    records = []
    for tap in range(taps):
        word = words[tap // 2]
        record = (word >> (32 * (tap % 2))) & 0xFFFFFFFF
        records.append(unpack_record(record))
    return records


def records_to_words(records):
    words = []
    for index in range(0, len(records), 2):
        low = pack_record(*records[index])
        high = pack_record(*records[index + 1])
        words.append(pack_word(low, high))
    return words


def store_initial(taps):
    check_taps(taps)
    store = [0] * STORE_WORDS
    for pair in range(4):
        records = [(0, 0, 0)] * taps
        records[MAIN_CURSOR] = CURSOR_RECORD
        store[PAIR_WORDS * pair:PAIR_WORDS * pair + taps // 2] = records_to_words(records)
    return store


def pair_initial_words(taps):
    return store_initial(taps)[:taps // 2]


def accepted_coefficients(words, taps):
    return [record[1] for record in words_to_records(words, taps)]


def coefficient_loads(words, taps):
    """Loader writes to the FIR shadow: (index, coef_data) with coef_data = {a(2i+1), a(2i)}."""
    coefficients = accepted_coefficients(words, taps)
    loads = []
    for index in range(taps // 2):
        low = to_unsigned(coefficients[2 * index], 10)
        high = to_unsigned(coefficients[2 * index + 1], 10)
        loads.append((index, (high << 10) | low))
    return loads


# Main FIR

def fir_reset_coefficients(taps):
    coefficients = [0] * taps
    coefficients[MAIN_CURSOR] = 256
    return coefficients


def fir_run(samples, changes, taps):
    """Transposed FIR over the valid samples of one pair.

    changes maps a sample index to (coefficients, mask): that sample and every later one are
    multiplied by the new set, every earlier one by the old. Returns the 10-bit outputs."""
    coefficients = fir_reset_coefficients(taps)
    mask = 0
    sums = [0] * (taps + 1)
    outputs = []
    for index, sample in enumerate(samples):
        if index in changes:
            coefficients, mask = changes[index]
            coefficients = list(coefficients)
            for value in coefficients:
                if value != saturate(value, 10):
                    raise ValueError("coefficient %d does not fit 10 bits" % value)
        if sample != saturate(sample, 8):
            raise ValueError("sample %d does not fit 8 bits" % sample)

        # Product and sum registers
        products = [0 if (mask >> tap) & 1 else coefficients[tap] * sample for tap in range(taps)]
        sums = [products[tap] + sums[tap + 1] for tap in range(taps)] + [0]
        if sums[0] != saturate(sums[0], 23):
            raise ValueError("sum register overflow")

        # Round half up and saturate
        outputs.append(saturate((sums[0] + 32) >> 6, 10))
    return outputs


# Input pairing and capture

def pair_inputs(afe, slc, slicer_delay):
    """Pair decisions with samples by time.

    afe[t] and slc[t] are the sample or decision at the pins in cycle t, or None. The output of
    the sample of cycle a is at the dfe pins in cycle a+5; a decision in cycle t pairs with the
    output of cycle t-L. Returns one event a cycle: ("pair", word), ("drop",) or None, and the
    16-bit saturating drop count."""
    events = []
    drops = 0
    for cycle in range(len(slc)):
        source = cycle - slicer_delay - FIR_LATENCY_CYCLES
        output = afe[source] if 0 <= source < len(afe) else None
        decision = slc[cycle]
        if decision is not None and output is not None:
            events.append(("pair", (to_unsigned(output, 8) << 8) | to_unsigned(decision, 8)))
        elif decision is not None or output is not None:
            events.append(("drop",))
            drops = min(DROP_COUNT_LIMIT, drops + 1)
        else:
            events.append(None)
    return events, drops


def capture_bursts(events):
    """Bursts of 256 words as the capture buffers take them (a free buffer always assumed).

    A drop during a burst discards it and the burst restarts at word 0."""
    bursts = []
    current = []
    for event in events:
        if event is None:
            continue
        if event[0] == "drop":
            current = []
            continue
        current.append(event[1])
        if len(current) == BURST_WORDS:
            bursts.append(current)
            current = []
    return bursts


def burst_word(sample, decision):
    return (to_unsigned(sample, 8) << 8) | to_unsigned(decision, 8)


def split_burst(burst):
    samples = [to_signed(word >> 8, 8) for word in burst]
    decisions = [to_signed(word, 8) for word in burst]
    return samples, decisions


# Shadow LMS

class LmsResult:
    def __init__(self, words, metric, accepted, working, errors, saturations, clamps):
        self.words = words
        self.metric = metric
        self.accepted = accepted
        self.working = working
        self.errors = errors
        self.saturations = saturations
        self.clamps = clamps

    @property
    def metric_register(self):
        return self.metric >> 2


def lms_pass(words, burst, mask, mu_shift, accept_limit, taps, update_offset=UPDATE_DELAY):
    """One LMS pass of a pair over a full capture buffer.

    words are the pair's TAPS/2 store words, burst the 256 capture words. update_offset is the
    sample offset of the update and exists only so that the self-test can show that a wrong
    offset does not converge."""
    check_taps(taps)
    if len(words) != taps // 2 or len(burst) != BURST_WORDS:
        raise ValueError("wrong word or burst count")
    if not 0 <= mu_shift <= 7:
        raise ValueError("mu_shift out of range")
    samples, decisions = split_burst(burst)
    records = words_to_records(words, taps)
    working = [record[0] for record in records]
    active = [tap for tap in range(taps) if not (mask >> tap) & 1]
    errors = {}
    metric = 0
    saturations = 0
    clamps = 0

    def update(symbol):
        nonlocal saturations
        step_sign = sign(errors[symbol - UPDATE_DELAY])
        for tap in active:
            value = working[tap] - step_sign * (samples[symbol - update_offset - tap] >> mu_shift)
            if value != saturate(value, 14):
                saturations += 1
            working[tap] = saturate(value, 14)

    # Fill words 0..TAPS-2, then one symbol a word
    for symbol in range(taps - 1, BURST_WORDS):
        total = 0
        for tap in active:
            total += working[tap] * samples[symbol - tap]
        if symbol - UPDATE_DELAY >= taps - 1:
            update(symbol)
        error = (total >> 10) - 4 * decisions[symbol]
        if error != clamp(error, -ERROR_LIMIT, ERROR_LIMIT):
            clamps += 1
        errors[symbol] = clamp(error, -ERROR_LIMIT, ERROR_LIMIT)
        metric = min((1 << METRIC_BITS) - 1, metric + abs(errors[symbol]))

    # Drain the delayed updates
    for symbol in range(BURST_WORDS, BURST_WORDS + UPDATE_DELAY):
        update(symbol)

    # Accept and write back
    accepted = (metric >> 2) <= accept_limit
    new_records = []
    for tap in range(taps):
        if tap not in active:
            new_records.append(records[tap])
        elif accepted:
            coefficient = working[tap] >> 4
            new_records.append((working[tap], coefficient, tap_energy(coefficient)))
        else:
            new_records.append((working[tap], records[tap][1], records[tap][2]))
    return LmsResult(records_to_words(new_records), metric, accepted, working,
                     [errors[symbol] for symbol in range(taps - 1, BURST_WORDS)], saturations, clamps)


# Margin monitor

def histogram_bin(error):
    return clamp(error, -64, 63) + 64


def margin_window(errors, tail_level, hold_limit, warn_limit):
    """Counts, tail and readout summary of one window of error values."""
    bins = [0] * HISTOGRAM_BINS
    tail = 0
    for error in errors:
        if error != saturate(error, 8):
            raise ValueError("error %d does not fit 8 bits" % error)
        bin_index = histogram_bin(error)
        bins[bin_index] = min(COUNT_LIMIT, bins[bin_index] + 1)
        if abs(bin_index - 64) >= tail_level:
            tail = min(COUNT_LIMIT, tail + 1)
    occupied = [index for index in range(HISTOGRAM_BINS) if bins[index]]
    spread = (occupied[-1] << 8) | occupied[0] if occupied else 0
    return {
        "bins": bins,
        "tail": tail,
        "warn": int(tail > warn_limit),
        "hold": int(tail <= hold_limit),
        "spread": spread,
        "peak": max(bins),
    }


# Pruning controller with the margin monitor's timeout counter

class PairControl:
    """Prune controller state of one pair together with its margin monitor's timeout counter."""

    def __init__(self, taps, energy_limit=2, arm_passes=2, enable=True):
        self.taps = check_taps(taps)
        self.energy_limit = energy_limit
        self.arm_passes = arm_passes
        self.enable = enable
        self.mask = 0
        self.restored = 0
        self.passes = 0
        self.searching = False
        self.settled = False
        self.timeout = False
        self.search_count = 0
        self.warn = False
        self.hold = False

    @property
    def ready(self):
        return self.passes >= self.arm_passes

    @property
    def state(self):
        if not self.ready:
            return 0
        if self.settled:
            return 3
        if self.searching:
            return 2
        return 1

    def pair_state(self):
        return (self.state | (self.warn << 2) | (self.hold << 3) | (self.timeout << 4)
                | (self.search_count << 8))

    def accepted_pass(self):
        self.passes = min(PASS_COUNT_LIMIT, self.passes + 1)

    def arm(self):
        self.restored = 0
        self.passes = 0
        self.searching = False
        self.settled = False
        self.timeout = False
        self.search_count = 0

    def restore_choice(self, energies):
        pruned = mask_taps(self.mask, self.taps)
        sides = [tap for tap in pruned if tap in CURSOR_SIDES]
        others = sorted((tap for tap in pruned if tap not in CURSOR_SIDES), key=lambda tap: (-energies[tap], tap))
        count = max(0, (len(pruned) + 1) // 2 - len(sides))
        return sides + others[:count]

    def batch_choice(self, energies):
        batch = []
        for tap in range(self.taps):
            if tap == MAIN_CURSOR or (self.restored >> tap) & 1 or (self.mask >> tap) & 1:
                continue
            if energies[tap] < self.energy_limit:
                batch.append(tap)
        return batch

    def decide(self, energies, warn, hold):
        """Decision at a window swap; energies as read from the store. Returns changed."""
        self.warn = bool(warn)
        self.hold = bool(hold)
        new_mask = self.mask

        # Restore, prune or hold the mask
        if warn:
            restore = mask_bits(self.restore_choice(energies))
            new_mask &= ~restore
            self.restored |= restore
        elif hold and self.enable and self.ready and not self.settled and not self.timeout:
            new_mask |= mask_bits(self.batch_choice(energies))
        changed = new_mask != self.mask
        self.mask = new_mask

        # Search state and timeout counter
        if changed:
            if not self.searching:
                self.search_count = 0
            else:
                self.search_count = min(SEARCH_COUNT_LIMIT, self.search_count + 1)
            if self.search_count >= TIMEOUT_COUNT:
                self.timeout = True
            self.searching = True
            self.settled = False
        elif self.searching:
            self.searching = False
            self.settled = True
        return changed


def run_prune_scenario(scenario):
    """Runs the steps of a scenario and returns the outcome of each window as a dictionary."""
    taps = scenario["taps"]
    control = PairControl(taps)
    words = pair_initial_words(taps)
    results = []
    for step in scenario["steps"]:
        kind = step[0]
        if kind == "word":
            words[step[1]] = step[2]
        elif kind == "limit":
            control.energy_limit = step[1]
        elif kind == "passes":
            control.arm_passes = step[1]
        elif kind == "arm":
            control.arm()
        elif kind == "window":
            energies = [record[2] for record in words_to_records(words, taps)]
            changed = control.decide(energies, step[1], step[2])
            results.append({
                "warn": step[1],
                "hold": step[2],
                "changed": changed,
                "mask": control.mask,
                "state": control.state,
                "timeout": control.timeout,
                "search_count": control.search_count,
                "pair_state": control.pair_state(),
            })
        else:
            raise ValueError("unknown step %r" % (kind,))
    return results


# Prune scenarios

def energy_words(energies, taps):
    """Store words holding the given energies; accepted and working follow the energy."""
    records = []
    for tap in range(taps):
        if tap == MAIN_CURSOR:
            records.append((CURSOR_RECORD[0], CURSOR_RECORD[1], energies[tap]))
            continue
        accepted = 0
        while tap_energy(accepted) < energies[tap] and accepted < 511:
            accepted += 1
        records.append((accepted << 4, accepted, energies[tap]))
    return records_to_words(records)


def prune_scenarios(taps):
    """The prune scenarios written to the test cases, each with the pair it runs on."""
    check_taps(taps)
    others = [tap for tap in range(taps) if tap != MAIN_CURSOR]
    scenarios = []

    def scenario(name, pair, title, energies, steps):
        words = energy_words(energies, taps)
        word_steps = [("word", index, word) for index, word in enumerate(words)]
        scenarios.append({"name": name, "pair": pair, "taps": taps, "title": title,
                          "energies": energies, "steps": word_steps + steps})

    # Cursor-only channel: all energies 0, the cursor included
    energies = [0] * taps
    steps = [("window", 0, 1), ("passes", 0)]
    steps += [("window", 0, 1)] * 3 + [("window", 0, 0), ("window", 0, 1)]
    scenario("cursor", 0, "cursor-only channel settles after one batch, no timeout", energies, steps)

    # Worst case: one batch, halving restores, one window without change
    energies = [(7 * tap + 3) % 61 for tap in range(taps)]
    energies[MAIN_CURSOR] = 255
    halvings = math.ceil(math.log2(taps - 1))
    steps = [("passes", 0), ("limit", 64), ("window", 0, 1)]
    steps += [("window", 1, 0)] * (halvings + 1) + [("window", 0, 1)]
    scenario("halving", 1, "batch of all taps, restores halve it, settles at the seventh decision",
             energies, steps)

    # Two batches, then restores across both batches
    energies = [40 + (tap % 7) for tap in range(taps)]
    energies[MAIN_CURSOR] = 255
    first_batch = [taps - 1, taps - 2, taps - 4, taps - 5, taps - 7, taps - 8]
    for tap, energy in zip(first_batch, [1, 0, 1, 1, 0, 1]):
        energies[tap] = energy
    energies[0] = 5
    energies[taps - 3] = 5
    steps = [("passes", 0), ("window", 0, 1), ("limit", 10), ("window", 0, 1)]
    steps += [("window", 1, 0), ("window", 1, 0), ("window", 0, 1), ("window", 0, 1)]
    steps += [("arm",), ("window", 0, 1), ("window", 0, 1)]
    scenario("restore", 2, "two batches, restores by energy across both, arm makes restored taps eligible",
             energies, steps)

    # A new batch every window until the timeout
    batch_size = 2 if taps >= 20 else 1
    order = others[1::2] + others[0::2]
    energies = [255] * taps
    for rank, tap in enumerate(order):
        energies[tap] = 4 * (rank // batch_size) + rank % batch_size + 4
    steps = [("passes", 0)]
    for batch in range(TIMEOUT_COUNT + 1):
        steps += [("limit", 8 + 4 * batch), ("window", 0, 1)]
    steps += [("limit", 8 + 4 * (TIMEOUT_COUNT + 1)), ("window", 0, 1), ("window", 1, 0)]
    steps += [("arm",), ("window", 0, 1), ("window", 0, 1)]
    scenario("timeout", 3, "a new batch every window times out, restores go on, arm clears",
             energies, steps)

    # Settle, later restores start a new search with the count from zero
    energies = [20 + (tap % 5) for tap in range(taps)]
    energies[MAIN_CURSOR] = 255
    for tap, energy in zip([1, 5, 7, 9, 11], [1, 0, 1, 0, 1]):
        energies[tap] = energy
    energies[taps - 1] = 3
    energies[taps - 2] = 4
    steps = [("passes", 0), ("window", 0, 1), ("window", 1, 0), ("window", 0, 1)]
    steps += [("window", 0, 1)] * 4 + [("window", 0, 0)]
    steps += [("window", 1, 0), ("window", 1, 0), ("limit", 6), ("window", 0, 1), ("window", 0, 1)]
    scenario("resettle", 0, "settles, later warnings restore taps and the timeout count restarts",
             energies, steps)
    return scenarios


# Test data

class PseudoRandom:
    """xorshift32, so that the test data do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


PAM5_SCALE = 32
CHANNEL_CURSOR = 2


def channel_burst(channel_tenths, sequence, symbols=BURST_WORDS):
    """Samples of PAM-5 symbols through a channel (taps in tenths, cursor at index 2) and the
    decisions paired with them: decision n is the symbol behind output n with the cursor at 3."""
    lead = len(channel_tenths) + MAIN_CURSOR
    levels = [(sequence.below(5) - 2) * PAM5_SCALE for _ in range(symbols + lead)]
    burst = []
    for index in range(symbols):
        position = index + lead
        total = sum(channel_tenths[tap] * levels[position - tap] for tap in range(len(channel_tenths)))
        sample = saturate((total + 5) // 10, 8)
        decision = levels[position - CHANNEL_CURSOR - MAIN_CURSOR]
        burst.append(burst_word(sample, decision))
    return burst


def solve_linear(matrix, vector):
    size = len(matrix)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def channel_inverse(channel_tenths, taps):
    """Least-squares equalizer of the channel for the delay of cursor tap 3."""
    channel = [value / 10 for value in channel_tenths]
    length = taps + len(channel) - 1
    convolution = [[channel[row - tap] if 0 <= row - tap < len(channel) else 0.0
                    for tap in range(taps)] for row in range(length)]
    normal = [[sum(convolution[row][first] * convolution[row][second] for row in range(length))
               for second in range(taps)] for first in range(taps)]
    target = [convolution[CHANNEL_CURSOR + MAIN_CURSOR][tap] for tap in range(taps)]
    return solve_linear(normal, target)


def coefficient_distance(words, inverse, taps):
    working = [record[0] / 4096 for record in words_to_records(words, taps)]
    return math.sqrt(sum((working[tap] - inverse[tap]) ** 2 for tap in range(taps)))


WHITE_CHANNEL = [1, -2, 10, 3, -1]


def white_sequence(taps, passes, seed, mu_shift, update_offset=UPDATE_DELAY):
    sequence = PseudoRandom(seed)
    words = pair_initial_words(taps)
    history = []
    for _ in range(passes):
        burst = channel_burst(WHITE_CHANNEL, sequence)
        result = lms_pass(words, burst, 0, mu_shift, RESET_REGISTERS["accept_limit"], taps,
                          update_offset)
        words = result.words
        history.append(result)
    return history



# Self-test

def direct_convolution(samples, sets, taps):
    outputs = []
    for index in range(len(samples)):
        total = 0
        for tap in range(taps):
            if index - tap < 0:
                continue
            coefficients, mask = sets[index - tap]
            if not (mask >> tap) & 1:
                total += coefficients[tap] * samples[index - tap]
        value = math.floor((total + 32) / 64)
        outputs.append(max(-512, min(511, value)))
    return outputs


def check_fir(taps):
    sequence = PseudoRandom(11)
    samples = [sequence.between(-128, 127) for _ in range(300)]
    changes = {}
    sets = []
    current = (fir_reset_coefficients(taps), 0)
    for index in range(len(samples)):
        if index in (40, 41, 97, 180, 181, 250):
            coefficients = [sequence.between(-512, 511) for _ in range(taps)]
            mask = sequence.below(1 << taps) & ~(1 << MAIN_CURSOR)
            if index == 250:
                coefficients = [511] * taps
                mask = 0
            current = (coefficients, mask)
            changes[index] = current
        sets.append(current)
    outputs = fir_run(samples, changes, taps)
    assert outputs == direct_convolution(samples, sets, taps), "transposed FIR against convolution"
    assert min(outputs) == -512 and max(outputs) == 511, "saturation not reached"

    # Cursor tap alone gives four times the sample three symbols later
    outputs = fir_run(samples[:20], {}, taps)
    assert outputs == [0, 0, 0] + [4 * value for value in samples[:17]], "cursor-only response"

    # Rounding half up: sums 32, -32, -33, 95 and 96 (units of 2^-8)
    cases = [(32, 1), (-32, 0), (-33, -1), (95, 1), (96, 2)]
    for total, expected in cases:
        coefficients = [0] * taps
        coefficients[0] = total
        assert fir_run([1], {0: (coefficients, 0)}, taps) == [expected], "rounding of %d" % total


def check_pairing():
    sequence = PseudoRandom(23)
    delay = 4
    cycles = 1500
    afe = [None] * cycles
    for cycle in range(cycles):
        if (cycle * 25) // 32 != ((cycle + 1) * 25) // 32:
            afe[cycle] = sequence.between(-128, 127)
    sources = [cycle for cycle in range(cycles) if afe[cycle] is not None]

    # Slicer answers L cycles after each output, one decision missing and one extra
    slc = [None] * cycles
    for source in sources:
        cycle = source + FIR_LATENCY_CYCLES + delay
        if cycle < cycles:
            slc[cycle] = source % 200 - 100
    missing = sources[400] + FIR_LATENCY_CYCLES + delay
    extra = [cycle for cycle in range(1000, cycles) if slc[cycle] is None][0]
    slc[missing] = None
    slc[extra] = 55
    events, drops = pair_inputs(afe, slc, delay)
    assert drops == 2, "drop count %d" % drops
    expected = [burst_word(afe[source], source % 200 - 100) for source in sources
                if source != sources[400] and source + FIR_LATENCY_CYCLES + delay < cycles]
    pairs = [event[1] for event in events if event and event[0] == "pair"]
    assert pairs == expected, "paired words"

    # Bursts: the drop discards the partial burst, capture restarts at word 0
    before = expected[:400]
    after = expected[400:]
    extra_position = len([event for event in events[:extra] if event and event[0] == "pair"]) - 400
    segments = [before, after[:extra_position], after[extra_position:]]
    bursts = []
    for segment in segments:
        bursts += [segment[start:start + BURST_WORDS]
                   for start in range(0, len(segment) - BURST_WORDS + 1, BURST_WORDS)]
    assert capture_bursts(events) == bursts and len(bursts) >= 3, "capture bursts"


def check_lms(taps):
    history = white_sequence(taps, 6, 5, 4)
    metrics = [result.metric for result in history]
    inverse = channel_inverse(WHITE_CHANNEL, taps)
    start = coefficient_distance(pair_initial_words(taps), inverse, taps)
    distances = [coefficient_distance(result.words, inverse, taps) for result in history]
    assert metrics[-1] < metrics[0] / 4, "metric does not fall: %s" % metrics
    assert metrics[3] < metrics[1] < metrics[0], "metric does not fall: %s" % metrics
    assert distances[-1] < start / 10, "no convergence to the channel inverse: %s" % distances
    assert not history[0].accepted and history[-1].accepted, "acceptance does not follow the metric"

    # The update must take x(n-D-k); one symbol more does not converge
    wrong = white_sequence(taps, 6, 5, 4, update_offset=UPDATE_DELAY + 1)
    assert wrong[-1].metric > 2 * metrics[-1], "a wrong update offset converges too"

    # Pruned taps are left out of the output and the update, and held
    sequence = PseudoRandom(9)
    burst = channel_burst(WHITE_CHANNEL, sequence)
    records = words_to_records(pair_initial_words(taps), taps)
    records[6] = (1000, 62, 1)
    records[taps - 1] = (-777, -49, 0)
    words = records_to_words(records)
    mask = mask_bits([6, taps - 1])
    result = lms_pass(words, burst, mask, 3, 0xFFFF, taps)
    after = words_to_records(result.words, taps)
    assert after[6] == records[6] and after[taps - 1] == records[taps - 1], "pruned taps not held"
    assert result.accepted and after[MAIN_CURSOR][1] == after[MAIN_CURSOR][0] >> 4, "write-back"
    unmasked = lms_pass(words, burst, 0, 3, 0xFFFF, taps)
    assert unmasked.metric != result.metric, "pruned taps still in the output"

    # Energies and the rejected write-back
    assert [tap_energy(value) for value in (0, 7, 8, 12, 255, -256, -512, 511)] == \
        [0, 0, 1, 2, 255, 255, 255, 255], "tap energy"
    assert tap_energy(100) == 156 and tap_energy(-101) == 159, "tap energy"
    rejected = lms_pass(words, burst, 0, 3, 0, taps)
    for before, now in zip(records, words_to_records(rejected.words, taps)):
        assert now[1:] == before[1:], "rejected pass changed accepted or energy"


def check_lms_by_hand(taps):
    """Isolated errors whose updates and metric are worked out by hand (TAPS 12 to 24)."""
    samples = [0] * BURST_WORDS
    decisions = [0] * BURST_WORDS
    samples[20] = 64
    samples[40] = -63
    samples[100] = 64
    samples[102] = 100
    decisions[30] = 5
    burst = [burst_word(sample, decision) for sample, decision in zip(samples, decisions)]

    # e(23) = 256 moves tap 3 by -(64 >> 4) at symbol 25; e(30) = -20 moves tap 10 by +4 at 32;
    # e(43) = -252 moves tap 3 by -63 >> 4 = -4 at 45; e(50) = -1 moves tap 10 back at 52.
    # With 24 taps e(43) also moves tap 23 by +4 (x(20)) and e(63) = -1 moves it back.
    metric = 256 + 20 + 252 + 1 + (1 if taps > 23 else 0)

    # e(103) = 4088 * 64 >> 10 = 255 updates taps 3 and 1 at 105, after y(105) = 4088 * 100
    # gave e(105) = 399; that updates taps 3 and 5 at 107, after y(107) = 0
    metric += 255 + 399
    result = lms_pass(pair_initial_words(taps), burst, 0, 4, metric >> 2, taps)
    expected = [0] * taps
    expected[1] = -6
    expected[MAIN_CURSOR] = 4078
    expected[5] = -4
    assert result.working == expected, "working set %s" % result.working
    assert result.metric == metric and result.accepted, "metric %d" % result.metric
    records = words_to_records(result.words, taps)
    assert records[1] == (-6, -1, 0) and records[MAIN_CURSOR] == (4078, 254, 255), "accepted records"
    result = lms_pass(pair_initial_words(taps), burst, 0, 4, (metric >> 2) - 1, taps)
    assert not result.accepted, "accept limit is inclusive"
    assert words_to_records(result.words, taps)[MAIN_CURSOR] == (4078, 256, 0), "rejected record"


def check_store(taps):
    store = store_initial(taps)
    for pair in range(4):
        assert store[PAIR_WORDS * pair + 1] == 0x4001000000000000, "cursor record"
        others = [store[PAIR_WORDS * pair + index] for index in range(PAIR_WORDS) if index != 1]
        assert not any(others), "store words other than the cursor's"
    assert coefficient_loads(pair_initial_words(taps), taps)[1] == (1, 256 << 10), "loader data"


def check_histogram():
    window = [-128] * 5 + [127] * 3 + [0] * 2040
    result = margin_window(window, 32, 8, 64)
    assert (result["tail"], result["hold"], result["warn"]) == (8, 1, 0), "tail of extremes"
    assert result["spread"] == 0x7F00 and result["peak"] == 2040, "spread and peak"
    window = [31] * 100 + [-31] * 100 + [32] * 40 + [-32] * 25 + [5] * 1783
    result = margin_window(window, 32, 8, 64)
    assert (result["tail"], result["hold"], result["warn"]) == (65, 0, 1), "tail level boundary"
    assert result["spread"] == (96 << 8) | 32 and result["peak"] == 1783, "spread and peak"
    result = margin_window([-3] * 2048, 63, 8, 64)
    assert (result["tail"], result["spread"], result["peak"]) == (0, 0x3D3D, 2048), "one bin"
    result = margin_window([-128, 127], 63, 0, 64)
    assert result["tail"] == 2 and result["hold"] == 0, "tail level 63"


def check_prune_rules(taps):
    energies = [9] * taps
    energies[2], energies[5], energies[8], energies[10] = 4, 4, 7, 1
    control = PairControl(taps, energy_limit=10, arm_passes=0)
    assert control.decide(energies, 0, 1), "first batch"
    assert control.mask == ((1 << taps) - 1) & ~(1 << MAIN_CURSOR), "batch mask"
    assert control.decide(energies, 1, 0) and control.search_count == 1, "search count after restore"
    strongest = [tap for tap in range(taps) if tap not in (MAIN_CURSOR, 2, 4, 5, 8, 10)]
    kept = set(range(taps)) - {MAIN_CURSOR, 2, 4} - set(strongest[:taps // 2 - 2])
    assert mask_taps(control.mask, taps) == sorted(kept), "restore ties by lower tap index"

    # Cursor sides first, whatever their energy, then the strongest others up to ceil(n/2)
    def restore_after_batch(side_energies, other_energies):
        energies = [255] * taps
        energies[2], energies[4] = side_energies
        for tap, energy in other_energies.items():
            energies[tap] = energy
        control = PairControl(taps, energy_limit=64, arm_passes=0)
        control.decide(energies, 0, 1)
        return sorted(control.restore_choice(energies))
    weak_sides = {tap: 10 + tap % 3 for tap in range(taps) if tap not in (2, MAIN_CURSOR, 4)}
    ranked = sorted(weak_sides, key=lambda tap: (-weak_sides[tap], tap))
    assert restore_after_batch((1, 2), weak_sides) == sorted([2, 4] + ranked[:taps // 2 - 2]), \
        "weakest cursor sides not restored first"
    assert restore_after_batch((6, 6), {}) == [2, 4], "both cursor sides, more than ceil(n/2)"
    assert restore_after_batch((2, 1), {10: 30}) == [2, 4], "cursor sides fill ceil(n/2)"
    assert restore_after_batch((2, 255), {0: 10, 1: 20, 7: 10, 10: 5}) == [0, 1, 2], \
        "one cursor side, then the strongest others, lower index on equal energy"
    assert restore_after_batch((255, 3), {0: 10}) == [4], "one cursor side of two pruned taps"

    # Prune enable low: restores only
    control = PairControl(taps, energy_limit=10, arm_passes=0, enable=False)
    assert not control.decide(energies, 0, 1) and control.mask == 0, "pruning while disabled"
    assert control.state == 1, "no change while ready is not settled"

    # Waiting for accepted passes
    control = PairControl(taps, energy_limit=10, arm_passes=2)
    assert not control.decide(energies, 0, 1) and control.state == 0, "pruning while waiting"
    control.accepted_pass()
    control.accepted_pass()
    assert control.state == 1 and control.decide(energies, 0, 1) and control.state == 2, \
        "pruning once ready"


def check_prune_scenarios(taps):
    non_cursor = ((1 << taps) - 1) & ~(1 << MAIN_CURSOR)
    outcomes = {scenario["name"]: run_prune_scenario(scenario) for scenario in prune_scenarios(taps)}

    def first_change(windows):
        return [index for index, window in enumerate(windows) if window["changed"]][0]

    # Cursor only
    windows = outcomes["cursor"]
    assert windows[0]["state"] == 0 and windows[0]["mask"] == 0, "waiting for passes"
    start = first_change(windows)
    settle = [index for index, window in enumerate(windows) if window["state"] == 3][0]
    assert settle - start + 1 <= 7, "cursor-only channel settles late"
    assert not any(window["timeout"] for window in windows), "cursor-only channel times out"
    assert windows[-1]["mask"] == non_cursor and windows[-1]["state"] == 3, "cursor-only end"

    # Halving restores
    windows = outcomes["halving"]
    restored = [bin(windows[index - 1]["mask"]).count("1") - bin(windows[index]["mask"]).count("1")
                for index in range(1, len(windows)) if windows[index]["warn"] and windows[index]["changed"]]
    expected = []
    pruned = taps - 1
    while pruned:
        expected.append((pruned + 1) // 2)
        pruned -= (pruned + 1) // 2
    assert restored == expected, "halving restores %s" % restored
    settle = [index for index, window in enumerate(windows) if window["state"] == 3][0]
    assert settle - first_change(windows) + 1 <= 7, "worst case settles after 7 windows"
    assert not any(window["timeout"] for window in windows) and windows[-1]["mask"] == 0

    # Restore across two batches
    windows = outcomes["restore"]
    first_batch = [taps - 1, taps - 2, taps - 4, taps - 5, taps - 7, taps - 8]
    assert windows[0]["mask"] == mask_bits(first_batch), "first batch"
    assert windows[1]["mask"] == mask_bits(first_batch + [0, taps - 3]), "second batch"
    restore = mask_bits([0, taps - 3, taps - 8, taps - 5])
    assert windows[2]["mask"] == windows[1]["mask"] & ~restore, "restore across batches"
    assert windows[3]["mask"] == mask_bits([taps - 2, taps - 7]), "second restore"
    assert windows[4]["mask"] == windows[3]["mask"] and windows[4]["state"] == 3, "restored taps held out"
    assert windows[6]["mask"] == mask_bits(first_batch + [0, taps - 3]), "arm makes them eligible"
    assert windows[7]["state"] == 3

    # Timeout at the ninth changing decision, the eighth after the first batch
    windows = outcomes["timeout"]
    changes = [index for index, window in enumerate(windows) if window["changed"]]
    timeouts = [index for index, window in enumerate(windows) if window["timeout"]]
    assert changes[:TIMEOUT_COUNT + 1] == list(range(TIMEOUT_COUNT + 1)), "a batch every window"
    assert timeouts[0] == TIMEOUT_COUNT, "timeout at decision %d" % (timeouts[0] + 1)
    assert windows[TIMEOUT_COUNT + 1]["changed"] is False and windows[TIMEOUT_COUNT + 1]["state"] == 3, \
        "timeout blocks pruning"
    assert windows[TIMEOUT_COUNT + 2]["changed"] and windows[TIMEOUT_COUNT + 2]["timeout"], \
        "restore under timeout"
    assert not windows[-2]["timeout"] and windows[-1]["state"] == 3, "arm clears the timeout"

    # Count restarts after settling
    windows = outcomes["resettle"]
    assert [window["search_count"] for window in windows] == [0, 1, 1, 1, 1, 1, 1, 1, 0, 1, 2, 2], \
        "search counts %s" % [window["search_count"] for window in windows]
    assert not any(window["timeout"] for window in windows) and windows[-1]["state"] == 3


def selftest():
    checks = []
    for taps in ALLOWED_TAPS:
        checks.append(("fir %d taps" % taps, lambda taps=taps: check_fir(taps)))
        checks.append(("store %d taps" % taps, lambda taps=taps: check_store(taps)))
        checks.append(("prune rules %d taps" % taps, lambda taps=taps: check_prune_rules(taps)))
        checks.append(("prune scenarios %d taps" % taps, lambda taps=taps: check_prune_scenarios(taps)))
    checks.append(("pairing and capture", check_pairing))
    checks.append(("histogram", check_histogram))
    for taps in (12, 24, 26):
        checks.append(("lms %d taps" % taps, lambda taps=taps: check_lms(taps)))
    for taps in (12, 16, 20, 24):
        checks.append(("lms by hand %d taps" % taps, lambda taps=taps: check_lms_by_hand(taps)))
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("selftest: %d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
