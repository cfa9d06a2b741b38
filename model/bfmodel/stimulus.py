import numpy as np

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
WEIGHT_SCALE = 32767
STATION_PATHS = 96


def quantize(value, low=SAMPLE_MIN, high=SAMPLE_MAX):
    value = np.asarray(value, float)
    return np.clip(np.sign(value) * np.floor(np.abs(value) + 0.5), low, high).astype(np.int64)


def path_phases(seed):
    return np.random.default_rng([seed, 0x7A5E]).uniform(-np.pi, np.pi, STATION_PATHS)


class Tone:
    def __init__(self, amplitude, slots, paths=None, phases=None, phase_seed=0, rate=0.0):
        self.amplitude = float(amplitude)
        self.slots = list(slots)
        self.paths = list(range(STATION_PATHS)) if paths is None else list(paths)
        self.phases = np.asarray(phases, float) if phases is not None else path_phases(phase_seed)
        self.rate = float(rate)

    def field(self, board, n):
        out = np.zeros((12, 192), complex)
        for path in self.paths:
            if 12 * board <= path < 12 * board + 12:
                out[path - 12 * board, self.slots] = self.amplitude * np.exp(1j * (self.phases[path] + self.rate * n))
        return out


# Chosen samples set or offset after quantization, fields as in a case patch
class Patch:
    def __init__(self, boards="all", paths="all", slots="all", seconds=None, blocks=None, i=None, q=None,
                 add_i=0, add_q=0):
        self.boards = None if boards == "all" else set([boards] if isinstance(boards, int) else boards)
        rows = np.arange(12) if paths == "all" else np.asarray(paths, np.int64)
        columns = np.arange(192) if slots == "all" else np.asarray(slots, np.int64)
        self.index = np.ix_(rows, columns)
        self.seconds = None if seconds is None else set(seconds)
        self.blocks = None if blocks is None else tuple(blocks)
        self.i, self.q = i, q
        self.add_i, self.add_q = add_i, add_q

    def covers(self, board, second, block):
        return ((self.boards is None or board in self.boards)
                and (self.seconds is None or second in self.seconds)
                and (self.blocks is None or self.blocks[0] <= block <= self.blocks[1]))

    def apply(self, x_i, x_q):
        for samples, code, offset in ((x_i, self.i, self.add_i), (x_q, self.q, self.add_q)):
            if code is not None:
                samples[self.index] = code
            if offset:
                samples[self.index] = np.clip(samples[self.index] + offset, SAMPLE_MIN, SAMPLE_MAX)


class Stimulus:
    """Filterbank samples keyed by seed, board and timestamp, so any run length gives the same blocks."""

    def __init__(self, seed, noise_rms=1.0, tones=(), patches=()):
        self.seed = seed
        self.noise_rms = float(noise_rms)
        self.tones = list(tones)
        self.patches = [p if isinstance(p, Patch) else Patch(**p) for p in patches]
        self._last = (None, None)

    def board_samples(self, board, second, block, n=0):
        key = (board, second, block, n)
        if self._last[0] == key:
            return self._last[1]
        rng = np.random.default_rng([self.seed, board, second & 0xFFFFFFFF, block])
        noise = rng.normal(0.0, self.noise_rms, (2, 12, 192))
        field = noise[0] + 1j * noise[1]
        for tone in self.tones:
            field = field + tone.field(board, n)
        samples = quantize(field.real), quantize(field.imag)
        for patch in self.patches:
            if patch.covers(board, second, block):
                patch.apply(*samples)
        self._last = (key, samples)
        return samples

    def link_samples(self, board, link, second, block, n=0):
        x_i, x_q = self.board_samples(board, second, block, n)
        paths = slice(6 * link, 6 * link + 6)
        return x_i[paths].T.copy(), x_q[paths].T.copy()


# WEIGHTS

def quantize_weights(weights):
    weights = np.asarray(weights, complex)
    return (quantize(weights.real * WEIGHT_SCALE, -32768, 32767),
            quantize(weights.imag * WEIGHT_SCALE, -32768, 32767))


def random_weights(seed, board):
    rng = np.random.default_rng([seed, board, 0x3E16])
    magnitude = rng.uniform(0.0, 1.0, (12, 192))
    phase = rng.uniform(-np.pi, np.pi, (12, 192))
    return quantize_weights(magnitude * np.exp(1j * phase))


def steering_weights(phases, board, amplitude=1.0):
    local = np.asarray(phases, float)[12 * board:12 * board + 12]
    return quantize_weights(np.repeat(amplitude * np.exp(-1j * local)[:, None], 192, axis=1))


def unit_weights(amplitude=1.0):
    return quantize_weights(np.full((12, 192), amplitude, complex))


def zero_weights():
    return np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64)
