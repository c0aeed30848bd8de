# Falcon-SISO reference model

STEPS = 1024
WINDOW = 128
WINDOWS = 8
BITS = 2 * STEPS
PASSES = 4
STATES = 16
LLR_MIN = -32
LLR_MAX = 31

# Output range of the extrinsics while EXT_CLIP is set
CLIP_MIN = -8
CLIP_MAX = 7

# w(d, n) as (cosine, sine) at an amplitude of 25
WAVEFORM = (((25, 0), (25, 0)), ((24, 7), (7, 24)))

# Cross term scale: 6 bits of correlation, 5 of receive scale
CROSS_SHIFT = 11


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def clip_extrinsic(value):
    return clamp(value, CLIP_MIN, CLIP_MAX)


def to_signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


def metric_bound(sm_width):
    if sm_width not in (9, 10):
        raise ModelError("SM_W must be 9 or 10, got %d" % sm_width)
    return (((1 << (sm_width - 1)) - 1) // 4 - 32) // 6


def next_quadrant(u, a):
    return (u + (a ^ (u & 1))) % 4


def step_state(state, b0, b1):
    u1 = state >> 2
    u2 = state & 3
    u1 = next_quadrant(next_quadrant(u1, b0), b1)
    u2 = next_quadrant(next_quadrant(u2, 1 - b1), b0)
    return 4 * u1 + u2


# Trellis tables, branch index 4 s + 2 b0 + b1
SUCCESSOR = [[step_state(s, i >> 1, i & 1) for i in range(4)] for s in range(STATES)]
INCOMING = [[4 * s + i for s in range(STATES) for i in range(4) if SUCCESSOR[s][i] == target]
            for target in range(STATES)]


def three_step_reach(start):
    reached = {start}
    for _ in range(3):
        reached = set(SUCCESSOR[x][i] for x in reached for i in range(4))
    return reached


def check_trellis():
    for s in range(STATES):
        if len(set(SUCCESSOR[s])) != 4:
            raise ModelError("state %d has %d distinct successors" % (s, len(set(SUCCESSOR[s]))))

    for target in range(STATES):
        sources = set(branch >> 2 for branch in INCOMING[target])
        if len(INCOMING[target]) != 4 or len(sources) != 4:
            raise ModelError("state %d has %d predecessors" % (target, len(sources)))

    # Check reach in exactly three steps and not in two
    for s in range(STATES):
        two_steps = set(SUCCESSOR[x][i] for x in SUCCESSOR[s] for i in range(4))
        if len(two_steps) == STATES:
            raise ModelError("state %d reaches all states in two steps" % s)
        missing = sorted(set(range(STATES)) - three_step_reach(s))
        if missing:
            raise ModelError("state %d does not reach states %s in three steps" % (s, missing))


def correlate(h, r):
    h_i, h_q = h
    r_i, r_q = r
    return ((h_i * r_i + h_q * r_q) >> 6, (h_i * r_q - h_q * r_i) >> 6)


def rotate(y, u):
    y_i, y_q = y
    return ((y_i, y_q), (y_q, -y_i), (-y_i, -y_q), (-y_q, y_i))[u]


def bit_term(y_pair, u, a):
    symbol = a ^ (u & 1)
    total = 0
    for n in range(2):
        rotated_i, rotated_q = rotate(y_pair[n], u)
        cosine, sine = WAVEFORM[symbol][n]
        total += rotated_i * cosine + rotated_q * sine
    return total


def bit_symbols(last, bits):
    u = last
    symbols = []
    for a in bits:
        symbols.append((u, a ^ (u & 1)))
        u = next_quadrant(u, a)
    return symbols


def cross_sum(c, l1, l2, b0, b1):
    c_i, c_q = c
    total = 0
    pairs = zip(bit_symbols(l1, (b0, b1)), bit_symbols(l2, (1 - b1, b0)))
    for (u1, d1), (u2, d2) in pairs:
        for n in range(2):
            w1_i, w1_q = WAVEFORM[d1][n]
            w2_i, w2_q = WAVEFORM[d2][n]

            # Form w1 conj(w2), then turn it by j^(u1 - u2)
            product = (w1_i * w2_i + w1_q * w2_q, w1_q * w2_i - w1_i * w2_q)
            v_i, v_q = rotate(product, (u2 - u1) % 4)
            total += c_i * v_i - c_q * v_q
    return total


class Statistics:

    def __init__(self):
        self.alpha_spread = 0
        self.beta_spread = 0
        self.branch_spread = 0
        self.compare_spread = 0
        self.relative = 0
        self.branch_sum = 0
        self.component_clamps = 0
        self.components = 0
        self.cross_clamps = 0
        self.cross_terms = 0
        self.extrinsic_clamps = 0
        self.extrinsic_clips = 0
        self.extrinsics = 0

    def report(self, sm_width):
        limit = 1 << (sm_width - 1)
        lines = [
            "largest alpha spread        %4d" % self.alpha_spread,
            "largest beta spread         %4d" % self.beta_spread,
            "largest branch spread D     %4d" % self.branch_spread,
            "largest metric + branch     %4d  (limit %d)" % (self.compare_spread, limit),
            "largest relative metric     %4d  (limit %d)" % (self.relative, limit - 1),
            "largest extrinsic sum |m|   %4d  (limit %d)" % (self.branch_sum, 4 * limit - 1),
            "branch components clamped   %d of %d" % (self.component_clamps, self.components),
            "cross terms clamped         %d of %d" % (self.cross_clamps, self.cross_terms),
            "extrinsics clamped          %d of %d" % (self.extrinsic_clamps, self.extrinsics),
        ]
        return "\n".join(lines)


class PassRecord:

    def __init__(self, number, apriori, cross):
        self.number = number
        self.apriori = apriori
        self.cross = cross
        self.branch_spread = [0] * STEPS
        self.extrinsic = [0] * BITS
        self.bm_words = [0] * STEPS
        self.alpha = [None] * STEPS
        self.beta = [None] * STEPS
        self.boundary = {}


class Detector:

    def __init__(self, bm_shift=8, sm_width=9, ext_clip=False):
        self.bm_shift = bm_shift
        self.sm_width = sm_width
        self.ext_clip = ext_clip
        self.bound = metric_bound(sm_width)
        self.modulus = 1 << sm_width
        self.limit = 1 << (sm_width - 1)
        self.statistics = Statistics()
        check_trellis()

    # Branch components

    def components(self, y_first, y_second):
        values = []
        for index in range(8):
            last = index >> 2
            a0 = (index >> 1) & 1
            a1 = index & 1
            path = bit_term(y_first, last, a0) + bit_term(y_second, next_quadrant(last, a0), a1)
            shifted = (path + (1 << (self.bm_shift - 1))) >> self.bm_shift
            value = clamp(shifted, -self.bound, self.bound)
            self.statistics.components += 1
            if value != shifted:
                self.statistics.component_clamps += 1
            values.append(value)
        return values

    def block_components(self, h1, h2, samples):
        table = []
        for t in range(STEPS):
            first = samples[2 * t]
            second = samples[2 * t + 1]
            y1_first = (correlate(h1, first[0]), correlate(h1, first[1]))
            y1_second = (correlate(h1, second[0]), correlate(h1, second[1]))
            y2_first = (correlate(h2, first[0]), correlate(h2, first[1]))
            y2_second = (correlate(h2, second[0]), correlate(h2, second[1]))
            table.append((self.components(y1_first, y1_second), self.components(y2_first, y2_second)))
        return table

    # Cross-term table, index 8 l1 + 4 l2 + 2 b0 + b1

    def cross_table(self, h1, h2):
        c = (h1[0] * h2[0] + h1[1] * h2[1], h1[1] * h2[0] - h1[0] * h2[1])
        table = []
        for index in range(16):
            l1 = index >> 3
            l2 = (index >> 2) & 1
            b0 = (index >> 1) & 1
            b1 = index & 1
            shifted = (-cross_sum(c, l1, l2, b0, b1) + (1 << (CROSS_SHIFT + self.bm_shift - 1))) >> (CROSS_SHIFT + self.bm_shift)
            value = clamp(shifted, -self.bound, self.bound)
            self.statistics.cross_terms += 1
            if value != shifted:
                self.statistics.cross_clamps += 1
            table.append(value)
        return table

    @staticmethod
    def cross_word(table):
        word = 0
        for i in range(16):
            word |= (table[i] & 63) << (6 * i)
        return word

    # Branch-metric word and branch metrics

    @staticmethod
    def bm_word(a1, a2, la0, la1):
        word = 0
        for i in range(8):
            word |= (a1[i] & 63) << (6 * i)
            word |= (a2[i] & 63) << (6 * i + 48)
        word |= (la0 & 63) << 96
        word |= (la1 & 63) << 102
        return word

    @staticmethod
    def branch_metrics(a1, a2, cross, la0, la1):
        half0 = la0 >> 1
        half1 = la1 >> 1
        metrics = []
        for s in range(STATES):
            u1 = s >> 2
            u2 = s & 3
            sign1 = 1 - 2 * (u1 >> 1)
            sign2 = 1 - 2 * (u2 >> 1)
            last1 = u1 & 1
            last2 = u2 & 1
            for i in range(4):
                b0 = i >> 1
                b1 = i & 1
                metric = sign1 * a1[4 * last1 + 2 * b0 + b1]
                metric += sign2 * a2[4 * last2 + 2 * (1 - b1) + b0]
                metric += sign1 * sign2 * cross[8 * last1 + 4 * last2 + 2 * b0 + b1]
                metric += b0 * half0 + b1 * half1
                metrics.append(metric)
        return metrics

    # Modulo arithmetic

    def modulo_max(self, values):
        best = values[0]
        for value in values[1:]:
            if to_signed(value - best, self.sm_width) > 0:
                best = value
        return best

    def pack(self, metrics):
        word = 0
        for s in range(STATES):
            word |= metrics[s] << (self.sm_width * s)
        return word

    def check_spread(self, t, name, true_metrics, metrics, branch):
        spread = max(true_metrics) - min(true_metrics)
        branch_spread = max(branch) - min(branch)
        statistics = self.statistics
        if name == "alpha":
            statistics.alpha_spread = max(statistics.alpha_spread, spread)
        else:
            statistics.beta_spread = max(statistics.beta_spread, spread)
        statistics.branch_spread = max(statistics.branch_spread, branch_spread)
        statistics.compare_spread = max(statistics.compare_spread, spread + branch_spread)
        if spread + branch_spread >= self.limit:
            raise ModelError("step %d %s: metric spread %d + branch spread %d reaches %d"
                             % (t, name, spread, branch_spread, self.limit))
        for s in range(STATES):
            if metrics[s] != true_metrics[s] % self.modulus:
                raise ModelError("step %d %s: state %d modulo metric %d, exact %d"
                                 % (t, name, s, metrics[s], true_metrics[s]))

    # Every state is reached from the best state of three steps earlier, so
    # the spread is at most the sum of the last three branch spreads. Steps
    # before a window's boundary count with the previous pass's spreads.
    def check_reach(self, t, name, true_metrics, recent):
        spread = max(true_metrics) - min(true_metrics)
        bound = sum(recent[-3:])
        if spread > bound:
            raise ModelError("step %d %s: metric spread %d exceeds %d, the branch spreads of the three steps before"
                             % (t, name, spread, bound))

    def relative(self, t, metrics, true_metrics):
        values = []
        for s in range(STATES):
            value = to_signed(metrics[s] - metrics[0], self.sm_width)
            exact = true_metrics[s] - true_metrics[0]
            if value != exact:
                raise ModelError("step %d: relative metric of state %d is %d, exact %d"
                                 % (t, s, value, exact))
            self.statistics.relative = max(self.statistics.relative, abs(value))
            values.append(value)
        return values

    # Recursions of one pass

    # Exact metrics run beside the modulo ones, so that every modulo
    # comparison and relative metric can be checked against them.
    def backward(self, record, metrics_table, previous):
        for w in range(WINDOWS):
            start = WINDOW * (w + 1)
            if previous is None or w == WINDOWS - 1:
                true_beta = [0] * STATES
                recent = []
            else:
                true_beta = list(previous.boundary[w + 1][1])
                recent = previous.branch_spread[start + 2:start - 1:-1]
            beta = [value % self.modulus for value in true_beta]

            for t in range(start - 1, WINDOW * w - 1, -1):
                branch = metrics_table[t]
                record.beta[t] = (beta, true_beta)
                self.check_spread(t, "beta", true_beta, beta, branch)
                self.check_reach(t, "beta", true_beta, recent)
                recent.append(record.branch_spread[t])
                new_true = []
                new_beta = []
                for s in range(STATES):
                    candidates = [branch[4 * s + i] + true_beta[SUCCESSOR[s][i]] for i in range(4)]
                    new_true.append(max(candidates))
                    candidates = [(branch[4 * s + i] + beta[SUCCESSOR[s][i]]) % self.modulus for i in range(4)]
                    new_beta.append(self.modulo_max(candidates))
                true_beta = new_true
                beta = new_beta
            self.check_spread(WINDOW * w, "beta", true_beta, beta, [0])
            self.check_reach(WINDOW * w, "beta", true_beta, recent)

            # Keep the window's first beta as a boundary
            if w > 0:
                record.boundary[w] = (beta, true_beta)

    def forward(self, record, metrics_table):
        apriori = record.apriori
        true_alpha = [0] * STATES
        alpha = [0] * STATES
        recent = []
        for t in range(STEPS):
            branch = metrics_table[t]
            record.alpha[t] = (alpha, true_alpha)
            self.check_spread(t, "alpha", true_alpha, alpha, branch)
            self.check_reach(t, "alpha", true_alpha, recent)
            recent.append(record.branch_spread[t])

            # Compute both extrinsics of the step
            beta, true_beta = record.beta[t]
            alpha_relative = self.relative(t, alpha, true_alpha)
            beta_relative = self.relative(t, beta, true_beta)
            best = [[None, None], [None, None]]
            for s in range(STATES):
                for i in range(4):
                    total = alpha_relative[s] + branch[4 * s + i] + beta_relative[SUCCESSOR[s][i]]
                    self.statistics.branch_sum = max(self.statistics.branch_sum, abs(total))
                    for j, value in ((0, i >> 1), (1, i & 1)):
                        if best[j][value] is None or total > best[j][value]:
                            best[j][value] = total
            for j in range(2):
                difference = best[j][1] - best[j][0] - (apriori[2 * t + j] >> 1)
                extrinsic = clamp(difference, LLR_MIN, LLR_MAX)
                self.statistics.extrinsics += 1
                if extrinsic != difference:
                    self.statistics.extrinsic_clamps += 1

                # Clip only the value at the port
                if self.ext_clip:
                    clipped = clip_extrinsic(extrinsic)
                    if clipped != extrinsic:
                        self.statistics.extrinsic_clips += 1
                    extrinsic = clipped
                record.extrinsic[2 * t + j] = extrinsic

            # Advance alpha
            new_true = []
            new_alpha = []
            for target in range(STATES):
                sources = INCOMING[target]
                new_true.append(max(true_alpha[b >> 2] + branch[b] for b in sources))
                new_alpha.append(self.modulo_max([(alpha[b >> 2] + branch[b]) % self.modulus for b in sources]))
            true_alpha = new_true
            alpha = new_alpha

    def run_pass(self, number, components, cross, apriori, previous):
        record = PassRecord(number, apriori, cross)
        metrics_table = []
        for t in range(STEPS):
            a1, a2 = components[t]
            la0 = apriori[2 * t]
            la1 = apriori[2 * t + 1]
            record.bm_words[t] = self.bm_word(a1, a2, la0, la1)
            metrics = self.branch_metrics(a1, a2, cross, la0, la1)
            record.branch_spread[t] = max(metrics) - min(metrics)
            metrics_table.append(metrics)
        self.backward(record, metrics_table, previous)
        self.forward(record, metrics_table)
        return record

    def run_block(self, h1, h2, samples, ldpc_rule):
        return self.run_passes(h1, h2, samples, lambda record: [ldpc_rule(value) for value in record.extrinsic])

    # Run a block on given a-priori values, one list per pass
    def replay_block(self, h1, h2, samples, apriori_passes):
        return self.run_passes(h1, h2, samples, lambda record: apriori_passes[record.number])

    def run_passes(self, h1, h2, samples, next_apriori):
        components = self.block_components(h1, h2, samples)
        cross = self.cross_table(h1, h2)
        records = []
        apriori = [0] * BITS
        previous = None
        for number in range(1, PASSES + 1):
            previous = self.run_pass(number, components, cross, apriori, previous)
            records.append(previous)
            if number < PASSES:
                apriori = next_apriori(previous)
        return records


def ldpc_nominal(extrinsic):
    return clamp(2 * extrinsic, LLR_MIN, LLR_MAX)


def ldpc_saturated(extrinsic):
    if extrinsic >= 0:
        return LLR_MAX
    return LLR_MIN


def decisions(record):
    return [1 if record.extrinsic[k] + (record.apriori[k] >> 1) > 0 else 0 for k in range(BITS)]
