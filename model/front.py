# Bit-exact sequence-level model of farrow_interpolator, matched_filter and timing_recovery.
#
# Front(config, taps) holds the state of one measurement from the clear.
#   config: dict with 'timing_step' (TIMING_STEP register), 'timing_gain' (TIMING_GAIN register)
#           and 'coefficients' (MF_COEF[0..12], signed 16-bit integers; entries past (taps-1)/2 are ignored)
#   run_pass(samples_i, samples_q, pass_number) takes the 4,096 signed 12-bit samples of the record
#           (passes 0..3 in order; passes 0 and 2 read them from the end) and returns the symbols that
#           the RTL emits while it consumes them, as tuples (symbol_i, symbol_q, first, last, whole, pass).
#           The last symbols of a pass come out with the next pass, and those of pass 3 with the fill
#           that follows it.
#   folds lists, for each seam, the steps by which the mirrored strobe was folded towards sample 0.
#   timing_step_estimate is the TIMING_STEP_EST register (the loop frequency word, UQ4.28).
#   run(samples_i, samples_q) runs the four passes and returns all symbols.

RECORD = 4096
FRACTION = 28
POSITION_BITS = 41
MU_BITS = 12
LAST_PAIR_BASE = RECORD - 9
# The frequency word has half a sample of room past the TIMING_STEP range, and a symbol's step one
# sample, so that both terms of the loop keep working at the ends of that range. Steps below 6.0 need
# the interpolator's reads slowed, which starts once the frequency word has been below 6.5, and such
# steps are allowed from the request after that.
FREQUENCY_MIN = 11 << (FRACTION - 1)
FREQUENCY_MAX = 25 << (FRACTION - 1)
STEP_MIN = 6 << FRACTION
LOW_STEP_MIN = 5 << FRACTION
STEP_MAX = 13 << FRACTION
FINAL_STEP_MAX = 12 << FRACTION
LOW_RATE = 13 << (FRACTION - 1)
ERROR_SHIFT = 14
PROPORTIONAL_OFFSET = 8
INTEGRAL_OFFSET = 0
LANDING_MARGIN = 7
SYMBOL_SHIFT = 13
PASSES = 4
# pass 2 keeps the acquisition shifts for corrections that land before this pair
ACQUISITION_PAIRS = 256
# pass 1 compares on-time and mid-symbol sizes over the symbols that land from pair 16 to 79, and
# moves the strobe by half a symbol over the steps of pairs 80 and 81 where the mid-symbol values are larger
HALF_SYMBOL_FIRST = 16
HALF_SYMBOL_LAST = 79
SIZE_SHIFT = 6


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


def filter_lag(taps):
    # pairs between the newest pair in the filter and the on-time output
    centre = (taps - 1) // 2
    on_centre = centre if centre % 2 == 1 else centre + 1
    return (on_centre - 1) // 2


def on_time_is_newest_window(taps):
    return ((taps - 1) // 2) % 2 == 1


def landing_delay(taps):
    return filter_lag(taps) + LANDING_MARGIN


def farrow(window, mu):
    xm, x0, x1, x2 = window
    a = x1 - xm
    b = x2 - x0
    d = x0 - x1
    c3 = check_range(a + b + 4 * d, 16)
    c2 = check_range(-(2 * a + b) - 6 * d, 16)
    c1 = a
    c0 = 2 * x0
    a1 = check_range(((c3 * mu) >> MU_BITS) + c2, 17)
    a2 = check_range(((a1 * mu) >> MU_BITS) + c1, 17)
    y = ((a2 * mu) >> MU_BITS) + c0
    return check_range(y, 14)


def gain_fields(register, pass_number, landing):
    # pass 1 and the start of pass 2 acquire, the rest of pass 2 and pass 3 settle on the mean shifts,
    # and pass 4 tracks
    # Pass 1 runs on the proportional path alone. A start near the Gardner detector's null at half a
    # symbol can hold the loop there for most of the pass, and an integral path would take the escape
    # into the frequency word, where it outlasts the later passes' gains.
    acquisition = (register & 0xF, (register >> 8) & 0xF)
    tracking = ((register >> 4) & 0xF, (register >> 12) & 0xF)
    mean = ((acquisition[0] + tracking[0]) >> 1, (acquisition[1] + tracking[1]) >> 1)
    if pass_number == 0 or (pass_number == 1 and landing < ACQUISITION_PAIRS):
        proportional_shift, integral_shift = acquisition[0], mean[1]
    elif pass_number == 3:
        proportional_shift, integral_shift = tracking
    else:
        proportional_shift, integral_shift = mean
    proportional_enable = (register >> 16) & 1
    integral_enable = (register >> 17) & 1 if pass_number != 0 else 0
    return proportional_shift, integral_shift, proportional_enable, integral_enable


def magnitude(value):
    return (~value if value < 0 else value) >> SIZE_SHIFT


def clamp_frequency(value):
    return max(FREQUENCY_MIN, min(FREQUENCY_MAX, value))


class Front:
    def __init__(self, config, taps=17):
        assert taps % 2 == 1 and 13 <= taps <= 25
        self.taps = taps
        self.lag = filter_lag(taps)
        self.delay = landing_delay(taps)
        self.on_newest = on_time_is_newest_window(taps)
        count = (taps + 1) // 2
        self.coefficients = [wrap_signed(c, 16) for c in config['coefficients'][:count]]
        self.gain_register = config['timing_gain']
        self.initial_step = config['timing_step'] & 0xFFFFFFFF
        self.clear()

    def clear(self):
        # loop filter
        self.frequency = clamp_frequency(self.initial_step)
        self.folds = []
        self.low_rate = False
        self.low_rate_settled = False
        self.fifo = []
        self.pair_count = 0
        # half-symbol move
        self.size_sum = 0
        self.half_symbol = False
        # nco
        self.nco_pass = 0
        self.pair_index = 0
        self.ended = False
        self.on_position = 0
        self.start_pair()
        # interpolator window: (value_i, value_q, pass) oldest first
        self.window = [(0, 0, -1)] * 4
        self.pending_on = None
        # filter delay line, newest first: (i, q, whole, pass)
        self.line = [(0, 0, 0, -1)] * (self.taps + 1)
        self.pairs = []
        # gardner
        self.previous_on = (0, 0)
        self.previous_mid = (0, 0)
        self.previous_valid = False

    @property
    def timing_step_estimate(self):
        return self.frequency & 0xFFFFFFFF

    def start_pair(self):
        # the pair that starts on the last base keeps its mid-symbol strobe inside the record
        final = (self.on_position >> FRACTION) == LAST_PAIR_BASE
        step_max = FINAL_STEP_MAX if final else STEP_MAX
        step_min = LOW_STEP_MIN if self.low_rate_settled else STEP_MIN
        step = max(step_min, min(step_max, self.frequency))
        if self.pair_count >= self.delay:
            valid, symbol_pass, error, landing = self.fifo.pop(0)
            if valid and symbol_pass == self.nco_pass:
                fields = gain_fields(self.gain_register, symbol_pass, landing)
                proportional_shift, integral_shift, proportional_enable, integral_enable = fields
                proportional = 0
                if proportional_enable:
                    proportional = error << (proportional_shift + PROPORTIONAL_OFFSET)

                # an integral step that would leave the range is not taken
                if integral_enable:
                    frequency = self.frequency + (error << (integral_shift + INTEGRAL_OFFSET))
                    if FREQUENCY_MIN <= frequency <= FREQUENCY_MAX:
                        self.frequency = frequency

                step = max(step_min, min(step_max, self.frequency + proportional))

                # The half-symbol move steps by three quarters of the word while it is 8.0 or above
                # and by five quarters below it, in place of the loop's step, so that the step stays
                # within its limits.
                moving = landing in (HALF_SYMBOL_LAST + 1, HALF_SYMBOL_LAST + 2)
                if self.half_symbol and symbol_pass == 0 and moving:
                    quarter = self.frequency >> 2
                    if self.frequency >= 8 << FRACTION:
                        quarter = ~quarter
                    step = (self.frequency + quarter) & 0xFFFFFFFF

        self.step = step
        self.low_rate_settled = self.low_rate
        self.low_rate = self.low_rate or self.frequency < LOW_RATE
        mask = (1 << POSITION_BITS) - 1
        self.mid_position = (self.on_position + (step >> 1)) & mask
        self.next_position = (self.on_position + step) & mask
        self.last = (self.next_position >> FRACTION) > LAST_PAIR_BASE
        self.pair_count += 1

    def mirrored_phase(self):
        # The next pass reads the record from the other end, so it continues this pass's grid mirrored
        # about the record's ends, from the last on-time strobe. The mirror is folded towards sample 0
        # by up to two steps, and one still outside the first step starts the pass at sample 0.
        phase = ((RECORD - 1) << FRACTION) - self.on_position
        folds = 0
        while folds < 2 and phase >= self.frequency:
            phase -= self.frequency
            folds += 1
        if phase >= self.frequency:
            phase = 0
        self.folds.append(folds)
        return phase

    def advance(self):
        if self.last:
            if self.nco_pass == PASSES - 1:
                self.ended = True
                return
            self.nco_pass += 1
            self.pair_index = 0
            self.on_position = self.mirrored_phase()
        else:
            self.pair_index += 1
            self.on_position = self.next_position
        self.start_pair()

    def strobe(self, position):
        mu = (position >> (FRACTION - MU_BITS)) & ((1 << MU_BITS) - 1)
        values_i = [w[0] for w in self.window]
        values_q = [w[1] for w in self.window]
        whole = all(w[2] == self.nco_pass for w in self.window)
        return (farrow(values_i, mu), farrow(values_q, mu), whole)

    def push_sample(self, value_i, value_q, sample_pass, index, output):
        self.window = self.window[1:] + [(value_i, value_q, sample_pass)]
        if self.ended or sample_pass != self.nco_pass or index < 2:
            return
        base = index - 2
        if self.pending_on is None:
            if (self.on_position >> FRACTION) == base:
                self.pending_on = self.strobe(self.on_position)
        elif (self.mid_position >> FRACTION) == base:
            on = self.pending_on
            mid = self.strobe(self.mid_position)
            self.pending_on = None
            pair = dict(on=on, mid=mid, passed=self.nco_pass, index=self.pair_index,
                        first=self.pair_index == 0, last=self.last, real=True)
            self.advance()
            self.push_pair(pair, output)

    def filter_output(self, offset):
        line = self.line[offset:offset + self.taps]
        centre = (self.taps - 1) // 2
        result = []
        for rail in range(2):
            total = 0
            for k in range(centre + 1):
                folded = line[k][rail]
                if k != centre:
                    folded += line[self.taps - 1 - k][rail]
                total += self.coefficients[k] * check_range(folded, 15)
            check_range(total, 36)
            result.append(saturate((total + (1 << (SYMBOL_SHIFT - 1))) >> SYMBOL_SHIFT, 16))
        whole = all(e[2] and e[3] == line[0][3] for e in line)
        return result, whole

    def push_pair(self, pair, output):
        on, mid = pair['on'], pair['mid']
        self.line = [(mid[0], mid[1], mid[2], pair['passed']),
                     (on[0], on[1], on[2], pair['passed'])] + self.line[:-2]
        self.pairs.append(pair)
        if len(self.pairs) <= self.lag:
            return
        symbol_pair = self.pairs.pop(0)
        window_a, whole_a = self.filter_output(0)
        window_b, whole_b = self.filter_output(1)
        if self.on_newest:
            on_value, whole, mid_value = window_a, whole_a, window_b
        else:
            on_value, whole, mid_value = window_b, whole_b, window_a
        if not symbol_pair['real']:
            return
        output.append((on_value[0], on_value[1], int(symbol_pair['first']),
                       int(symbol_pair['last']), int(whole), symbol_pair['passed']))
        self.gardner(on_value, mid_value, whole, symbol_pair)

    def gardner(self, on_value, mid_value, whole, symbol_pair):
        before = mid_value if self.on_newest else self.previous_mid
        difference_i = self.previous_on[0] - on_value[0]
        difference_q = self.previous_on[1] - on_value[1]
        error = difference_i * before[0] + difference_q * before[1]
        error = saturate(error >> ERROR_SHIFT, 16)
        valid = whole and self.previous_valid
        landing = symbol_pair['index'] + self.delay
        assert landing < 1024

        # Pass 1 tells a strobe near the detector's null at half a symbol by the sizes of the on-time
        # and mid-symbol values, since the Gardner detector alone can hold the loop there for most of
        # the pass. A size is |I| + |Q|, each rail in ones' complement and without its low six bits.
        if symbol_pair['passed'] == 0:
            size = (magnitude(on_value[0]) + magnitude(on_value[1])
                    - magnitude(mid_value[0]) - magnitude(mid_value[1]))
            if valid and HALF_SYMBOL_FIRST <= landing <= HALF_SYMBOL_LAST:
                self.size_sum += size
            if landing == HALF_SYMBOL_LAST:
                self.half_symbol = self.size_sum < 0
        self.fifo.append((valid, symbol_pair['passed'], error, landing))
        self.previous_on = on_value
        self.previous_mid = mid_value
        self.previous_valid = whole

    def fill(self, output):
        blank = (0, 0, False)
        for _ in range(self.lag):
            pair = dict(on=blank, mid=blank, passed=-1, index=0, first=False, last=False, real=False)
            self.push_pair(pair, output)

    def run_pass(self, samples_i, samples_q, pass_number):
        output = []
        # passes 1 and 3 read the record from its end, so that pass 4 reads it forward
        addresses = range(RECORD) if pass_number % 2 else range(RECORD - 1, -1, -1)
        for index, address in enumerate(addresses):
            self.push_sample(int(samples_i[address]), int(samples_q[address]), pass_number, index, output)
        if pass_number == PASSES - 1:
            self.fill(output)
        return output

    def run(self, samples_i, samples_q):
        output = []
        for pass_number in range(PASSES):
            output += self.run_pass(samples_i, samples_q, pass_number)
        return output


def root_raised_cosine(t, beta=0.25):
    import numpy as np
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(4 * beta * t) - 1) < 1e-9
    normal = ~(centre | edge)
    x = t[normal]
    out[normal] = ((np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta)))
                   / (np.pi * x * (1 - (4 * beta * x) ** 2)))
    out[centre] = 1 - beta + 4 * beta / np.pi
    out[edge] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                     + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    return out


def default_coefficients(taps=17, beta=0.25):
    # unit-energy pulse sampled at half-symbol spacing, times the half-symbol step
    centre = (taps - 1) // 2
    t = [(k - centre) * 0.5 for k in range(centre + 1)]
    values = root_raised_cosine(t, beta)
    return [int(round(0.5 * v * 32768)) for v in values] + [0] * (13 - centre - 1)


DEFAULT_TIMING_STEP = 8 << 28
DEFAULT_TIMING_GAIN = 0x00035857
