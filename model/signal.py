from dataclasses import dataclass, field

import numpy as np

import tones

CHANNELS = 4                     # LANES = 2, as implemented
ANTENNAS = 2
ADC_BITS = 12
FULL_SCALE = 2 ** (ADC_BITS - 1)
GAIN_STEPS = 16

# AGC
# The front end lowers its gain by one step (a factor of 2) per gain index. The
# AGC model measures 16-sample power after the gain, and when that passes the
# attack level it jumps to bring the level back to the target, then holds for
# 16 samples. It never raises the gain within a case.
AGC_WINDOW = 16
AGC_ATTACK_DBFS = -10.0
AGC_TARGET_DBFS = -20.0
NOISE_TARGET_DBFS = -45.0


def db_to_power(value_db):
    return 10.0 ** (value_db / 10.0)


def power_to_db(value):
    return 10.0 * np.log10(np.maximum(value, 1e-30))


@dataclass
class Packet:
    channel: int
    start: float                 # instant of the first STF sample, may be fractional
    power_db: float              # per antenna, dB re full scale at gain index 0
    symbols: int                 # data symbols after the LTF
    cfo_hz: float = 0.0
    ppm: float = 0.0             # transmitter sample clock fast by this much
    fading: str = "static"       # static, rayleigh or two_tap
    tap_delay: int = 5           # second tap of two_tap, samples
    seed: int = 0
    label: str = ""
    bits: np.ndarray = field(default=None, repr=False)

    def __post_init__(self):
        rng = np.random.default_rng(self.seed)
        if self.bits is None:
            self.bits = rng.integers(0, 2, size=(self.symbols, tones.DATA_TONES, 2))
        self.taps = self._draw_taps(rng)
        self.phase0 = rng.uniform(0, 2 * np.pi)
        self.data_spectra = [self.symbol_spectrum(n) for n in range(self.symbols)]

    def _draw_taps(self, rng):
        taps = []
        for _ in range(ANTENNAS):
            phase = np.exp(2j * np.pi * rng.uniform(size=2))
            if self.fading == "static":
                taps.append([(0, phase[0])])
            elif self.fading == "rayleigh":
                gain = (rng.normal() + 1j * rng.normal()) / np.sqrt(2)
                taps.append([(0, gain)])
            elif self.fading == "two_tap":
                taps.append([(0, np.sqrt(0.8) * phase[0]), (self.tap_delay, np.sqrt(0.2) * phase[1])])
            else:
                raise ValueError(f"unknown fading {self.fading}")
        return taps

    @property
    def length(self):
        return tones.PREAMBLE_SAMPLES + self.symbols * tones.SYMBOL_SAMPLES

    def symbol_spectrum(self, symbol):
        spectrum = np.zeros(tones.FFT_POINTS, dtype=complex)
        pilot_set = tones.pilot_set_of(symbol)
        signs = 1 - 2 * self.bits[symbol]
        spectrum[tones.bin_of(tones.data_tones(pilot_set))] = (signs[:, 0] + 1j * signs[:, 1]) / np.sqrt(2)
        pilots = tones.pilot_values(symbol + 1)[symbol]
        spectrum[tones.bin_of(tones.PILOT_SET_TONES[pilot_set])] = pilots
        return spectrum

    def transmit(self, times):
        """Unit-power baseband at transmitter sample times; zero outside the packet."""
        times = np.asarray(times, dtype=float)
        out = np.zeros(times.shape, dtype=complex)
        stf = (times >= 0) & (times < tones.STF_SAMPLES)
        out[stf] = tones.stf_samples(times[stf])
        ltf = (times >= tones.STF_SAMPLES) & (times < tones.PREAMBLE_SAMPLES)
        out[ltf] = tones.ltf_samples(times[ltf] - tones.STF_SAMPLES)
        relative = times - tones.PREAMBLE_SAMPLES
        index = np.floor(relative / tones.SYMBOL_SAMPLES).astype(int)
        index[(relative < 0) | (index >= self.symbols)] = -1
        order = np.argsort(index, kind="stable")
        edges = np.searchsorted(index[order], np.arange(self.symbols + 1))
        for symbol in range(self.symbols):
            inside = order[edges[symbol]:edges[symbol + 1]]
            if len(inside):
                offset = relative[inside] - symbol * tones.SYMBOL_SAMPLES - tones.CP_SAMPLES
                out[inside] = tones.waveform(self.data_spectra[symbol], offset)
        return out

    def receive(self, instants, antenna):
        """Antenna-referred samples of this packet at receiver instants."""
        instants = np.asarray(instants, dtype=float)
        amplitude = np.sqrt(db_to_power(self.power_db))
        out = np.zeros(instants.shape, dtype=complex)
        for delay, gain in self.taps[antenna]:
            times = (instants - self.start - delay) * (1.0 + self.ppm * 1e-6)
            out += gain * self.transmit(times)
        rotation = 2 * np.pi * self.cfo_hz * (instants - self.start) / tones.SAMPLE_RATE + self.phase0
        return amplitude * out * np.exp(1j * rotation)

    def first_instant(self):
        return int(np.ceil(self.start))

    def last_instant(self):
        return int(np.ceil(self.start + self.length / (1.0 + self.ppm * 1e-6))) - 1


@dataclass
class GainStep:
    instant: int
    channel: int
    antenna: int                 # 0, 1, or -1 for both
    steps: int = 1


class FrontEnd:
    """AGC and 12-bit quantizer of one channel on one antenna."""

    def __init__(self, noise_db, agc=True):
        self.gain = int(np.clip(round((noise_db - NOISE_TARGET_DBFS) / 6.02), 0, GAIN_STEPS - 1))
        self.agc = agc
        self.history = []
        self.hold = 0

    def step(self, steps):
        self.gain = int(np.clip(self.gain + steps, 0, GAIN_STEPS - 1))
        self.history.clear()
        self.hold = AGC_WINDOW

    def sample(self, value):
        scaled = value * FULL_SCALE / 2.0 ** self.gain
        i = int(np.clip(np.round(scaled.real), -FULL_SCALE, FULL_SCALE - 1))
        q = int(np.clip(np.round(scaled.imag), -FULL_SCALE, FULL_SCALE - 1))
        gain = self.gain
        if self.agc:
            self._track((i * i + q * q) / FULL_SCALE ** 2)
        return gain, i, q

    def _track(self, power):
        self.history.append(power)
        if len(self.history) > AGC_WINDOW:
            self.history.pop(0)
        if self.hold > 0:
            self.hold -= 1
            return
        if len(self.history) < AGC_WINDOW:
            return
        level = power_to_db(np.mean(self.history))
        if level > AGC_ATTACK_DBFS:
            self.step(max(1, int(round((level - AGC_TARGET_DBFS) / 6.02))))


def lane_word(channel, gain, i, q):
    return (channel << 28) | (gain << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


@dataclass
class Scene:
    instants: int
    packets: list
    noise_db: list               # per channel, dB re full scale at gain index 0
    gain_steps: list = field(default_factory=list)
    agc: bool = True
    seed: int = 1
    channels: int = CHANNELS

    def antenna_signal(self, channel, antenna, rng):
        noise = np.sqrt(db_to_power(self.noise_db[channel]) / 2)
        signal = noise * (rng.normal(size=self.instants) + 1j * rng.normal(size=self.instants))
        grid = np.arange(self.instants)
        for packet in self.packets:
            if packet.channel != channel:
                continue
            first = max(packet.first_instant(), 0)
            last = min(packet.last_instant() + packet.taps[antenna][-1][0], self.instants - 1)
            if last >= first:
                signal[first:last + 1] += packet.receive(grid[first:last + 1], antenna)
        return signal

    def run(self):
        """Lane words, shape (instants, 2 * channels), and gain indices, shape (instants, 2, channels)."""
        rng = np.random.default_rng(self.seed)
        words = np.zeros((self.instants, ANTENNAS * self.channels), dtype=np.uint32)
        gains = np.zeros((self.instants, ANTENNAS, self.channels), dtype=int)
        self.samples = np.zeros((self.instants, ANTENNAS, self.channels), dtype=complex)
        for antenna in range(ANTENNAS):
            for channel in range(self.channels):
                signal = self.antenna_signal(channel, antenna, rng)
                front = FrontEnd(self.noise_db[channel], self.agc)
                steps = {s.instant: s.steps for s in self.gain_steps
                         if s.channel == channel and s.antenna in (antenna, -1)}
                column = antenna * self.channels + channel
                for n in range(self.instants):
                    if n in steps:
                        front.step(steps[n])
                    gain, i, q = front.sample(signal[n])
                    words[n, column] = lane_word(channel, gain, i, q)
                    gains[n, antenna, channel] = gain
                    self.samples[n, antenna, channel] = complex(i, q)
        return words, gains


def unpack(words, channels=CHANNELS, compensate=True):
    """Complex samples and gains from lane words, antenna-referred unless compensate is false."""
    words = np.asarray(words, dtype=np.int64)
    gain = (words >> 24) & 0xF
    i = (words >> 12) & 0xFFF
    q = words & 0xFFF
    i = np.where(i >= 2048, i - 4096, i)
    q = np.where(q >= 2048, q - 4096, q)
    value = (i + 1j * q) / FULL_SCALE
    if compensate:
        value = value * 2.0 ** gain
    shape = words.shape[:-1] + (ANTENNAS, channels)
    return value.reshape(shape), gain.reshape(shape)
