"""Bit-exact reference model of the Alzey-QRD lane datapath, event former and stream packets."""

TONES = 3
LANES = 4
KERNEL_WORDS = 256
HISTORY_WORDS = 256
PENDING_LIMIT = 254

# queue depths in packets
EVENT_QUEUE = 8
SCORE_QUEUE = 2
ERROR_QUEUE = 2
READBACK_QUEUE = 1

# sequencer opcodes
OP_NOP = 0x00
OP_TRIGGER = 0x01
OP_KERNEL_WRITE = 0x02
OP_REG_WRITE = 0x03
OP_REG_READ = 0x04
OP_KERNEL_READ = 0x05
OP_HISTORY_READ = 0x06

# decoder packet types
PKT_MARKER = 0x80
PKT_EVENT = 0x81
PKT_SCORES = 0x82
PKT_READBACK = 0x83
PKT_ERROR = 0x84
PKT_TERMINATOR = 0x8F

# error codes
ERR_BUSY_TRIGGER = 0x01
ERR_BUSY_LANE = 0x02
ERR_READBACK_FULL = 0x03
ERR_BAD_PACKET = 0x04
ERR_DELAY_SPREAD = 0x05
ERR_BAD_TRIGGER = 0x06


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def split_pair(pair):
    """A sample-register pair as 24 bits, sample 0 in [11:0], to two signed samples."""
    return wrap(pair, 12), wrap(pair >> 12, 12)


def join_pair(sample0, sample1):
    return unsigned(sample0, 12) | (unsigned(sample1, 12) << 12)


def weights(kernel_word, tone):
    """I and Q weights of samples 0 and 1 for one tone: (wi0, wq0, wi1, wq1). Bits above the last tone are unused."""
    field = kernel_word >> (32 * tone)
    return tuple(wrap(field >> (8 * n), 8) for n in range(4))


def kernel_word(tone_weights, spare=0):
    """Inverse of weights() over all tones, with spare in the unused bits above them."""
    word = (spare << (32 * len(tone_weights))) & ((1 << 128) - 1)
    for tone, values in enumerate(tone_weights):
        for n, value in enumerate(values):
            word |= unsigned(value, 8) << (32 * tone + 8 * n)
    return word


class Tone:
    def __init__(self):
        self.c0 = [0, 0]
        self.c1 = [0, 0]
        self.shift = 0
        self.track = 0

    def config_word(self):
        return (self.shift & 0x3F) | ((self.track & 0x1F) << 8)

    def set_config(self, word):
        self.shift = word & 0x3F
        self.track = (word >> 8) & 0x1F

    def centroids(self):
        return [self.c0[0], self.c0[1], self.c1[0], self.c1[1]]


class WindowResult:
    def __init__(self, marked, acc, scores, outcomes):
        self.marked = marked
        self.acc = acc
        self.scores = scores
        self.outcomes = outcomes

    def outcome_bits(self):
        return sum(bit << tone for tone, bit in enumerate(self.outcomes))

    def history_word(self):
        return sum(unsigned(score, 16) << (16 * tone) for tone, score in enumerate(self.scores))


class Lane:
    """One channel partition: kernel, per-tone classifier state and the last window's accumulators."""

    def __init__(self):
        self.kernel = [0] * KERNEL_WORDS
        self.tones = [Tone() for _ in range(TONES)]
        self.acc = [(0, 0)] * TONES

    def integrate(self, pairs):
        acc = []
        for tone in range(TONES):
            i_sum = 0
            q_sum = 0
            for cycle, pair in enumerate(pairs):
                sample0, sample1 = pair
                wi0, wq0, wi1, wq1 = weights(self.kernel[cycle], tone)
                i_sum = wrap(i_sum + sample0 * wi0 + sample1 * wi1, 32)
                q_sum = wrap(q_sum + sample0 * wq0 + sample1 * wq1, 32)
            acc.append((i_sum, q_sum))
        return acc

    def projection(self, tone, x):
        state = self.tones[tone]
        mid = [(state.c0[n] + state.c1[n]) >> 1 for n in range(2)]
        diff = [state.c1[n] - state.c0[n] for n in range(2)]
        error = [x[n] - mid[n] for n in range(2)]
        return error[0] * diff[0] + error[1] * diff[1]

    def classify(self, tone, x):
        product = self.projection(tone, x)
        score = saturate(product >> self.tones[tone].shift, 16)
        return score, 1 if product >= 0 else 0

    def track(self, tone, x, outcome):
        state = self.tones[tone]
        if state.track == 0:
            return
        centroid = state.c1 if outcome else state.c0
        for n in range(2):
            centroid[n] = wrap(centroid[n] + ((x[n] - centroid[n]) >> state.track), 32)

    def window(self, cycles):
        """One window. cycles holds a sample pair per cycle, or None where the cycle had no valid pair."""
        marked = any(pair is None for pair in cycles)
        if marked:
            # the result of a marked window is not defined, and the tracker ignores it
            return WindowResult(True, None, None, None)
        acc = self.integrate(cycles)
        self.acc = acc
        scores = []
        outcomes = []
        for tone in range(TONES):
            score, outcome = self.classify(tone, acc[tone])
            scores.append(score)
            outcomes.append(outcome)
        for tone in range(TONES):
            self.track(tone, acc[tone], outcomes[tone])
        return WindowResult(False, acc, scores, outcomes)

    def readout(self, cycles, length, count):
        """Back-to-back windows over a cycle stream that starts with window 0."""
        return [self.window(cycles[w * length:(w + 1) * length]) for w in range(count)]


def marked_windows(lacking, length, count):
    """Marks of each window given the set of readout cycles (from 0) that had no valid sample pair."""
    return [any((w * length + a) in lacking for a in range(length)) for w in range(count)]


class EventFormer:
    """Reference outcomes and pending-round counts per lane, and the round index."""

    def __init__(self):
        self.reference = [0] * LANES
        self.pending = [0] * LANES
        self.round = 0

    def form(self, mask, lane_outcomes, queued, marked=0):
        """Form one round. lane_outcomes[l] holds lane l's TONES outcome bits, marked has a bit for each lane whose
        window is marked, and queued says whether the event packet fits.

        Returns the outcome word and the event packet's beats."""
        marked &= mask
        outcome_word = 0
        event_word = 0
        counts = [0] * LANES
        for lane in range(LANES):
            if not (mask >> lane) & 1:
                continue
            outcome_word |= lane_outcomes[lane] << (TONES * lane)
            if (marked >> lane) & 1:
                continue
            event_word |= (lane_outcomes[lane] ^ self.reference[lane]) << (TONES * lane)
            counts[lane] = self.pending[lane] + 1
        packet = event_packet(self.round, counts, mask, marked, event_word, outcome_word)
        for lane in range(LANES):
            if not (mask >> lane) & 1:
                continue
            if queued and not (marked >> lane) & 1:
                self.reference[lane] = lane_outcomes[lane]
                self.pending[lane] = 0
            else:
                self.pending[lane] = min(self.pending[lane] + 1, PENDING_LIMIT)
        self.round = (self.round + 1) % HISTORY_WORDS
        return outcome_word, packet


# sequencer packets, each a list of (data, last) beats

def seq_nop():
    return [(OP_NOP << 56, 1)]


def seq_trigger(mask, length, count):
    data = (OP_TRIGGER << 56) | (((count - 1) & 0xFFFF) << 16) | (((length - 1) & 0xFF) << 8) | (mask & 0xF)
    return [(data, 1)]


def seq_kernel_write(lane, address, word):
    head = (OP_KERNEL_WRITE << 56) | ((lane & 3) << 48) | (address & 0xFF)
    return [(head, 0), (word & ((1 << 64) - 1), 0), (word >> 64, 1)]


def seq_reg_write(unit, address, data):
    return [((OP_REG_WRITE << 56) | ((unit & 7) << 48) | ((address & 0xFF) << 40) | (data & 0xFFFFFFFF), 1)]


def seq_reg_read(unit, address):
    return [((OP_REG_READ << 56) | ((unit & 7) << 48) | ((address & 0xFF) << 40), 1)]


def seq_kernel_read(lane, address):
    return [((OP_KERNEL_READ << 56) | ((lane & 3) << 48) | (address & 0xFF), 1)]


def seq_history_read(lane, index):
    return [((OP_HISTORY_READ << 56) | ((lane & 3) << 48) | (index & 0xFF), 1)]


# decoder packets

def terminator_packet():
    return [(PKT_TERMINATOR << 56, 1)]


def marker_packet():
    return [(PKT_MARKER << 56, 1)]


def event_packet(round_index, counts, mask, marked, event_word, outcome_word):
    head = (PKT_EVENT << 56) | ((round_index & 0xFF) << 48) | ((marked & 0xF) << 4) | (mask & 0xF)
    for lane, count in enumerate(counts):
        head |= (count & 0xFF) << (16 + 8 * lane)
    return [(head, 0), ((outcome_word << 16) | event_word, 1)]


def scores_packet(round_index, mask, marked, lane_scores):
    beats = [((PKT_SCORES << 56) | ((round_index & 0xFF) << 48) | ((marked & mask & 0xF) << 4) | (mask & 0xF), 0)]
    for lane in range(LANES):
        if (mask >> lane) & 1:
            beats.append((sum(unsigned(s, 16) << (16 * t) for t, s in enumerate(lane_scores[lane])), 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def readback_packet(opcode, address, unit, data):
    head = (PKT_READBACK << 56) | ((opcode & 0xFF) << 48) | ((address & 0xFF) << 40) | ((unit & 7) << 32)
    if opcode == OP_KERNEL_READ:
        return [(head, 0), (data & ((1 << 64) - 1), 0), (data >> 64, 1)]
    if opcode == OP_REG_READ:
        data &= 0xFFFFFFFF
    return [(head, 0), (data, 1)]


def error_packet(code, unit, opcode):
    return [((PKT_ERROR << 56) | ((code & 0xFF) << 48) | ((unit & 7) << 32) | (opcode & 0xFF), 1)]


def pins_to_sample_edge(capture_edge, late, second_pair):
    """Edge after which a word's pair is in the sample register, given c_k, the late bit and which pair."""
    return capture_edge + 4 + late + (1 if second_pair else 0)
