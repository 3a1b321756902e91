"""Tracking loop and report word, bit-exact to cs_track and cs_report."""

from dataclasses import dataclass, field

COUNT_MASK = (1 << 24) - 1
FCW_MAX = (1 << 24) - 1

KIND_CELL = 0b01
KIND_TRACK = 0b10


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_report(kind, pci, pos, frac, freq_hz, quality):
    """64-bit report word: kind, pci, pos, frac, freq_hz, quality from bit 63 down."""
    word = (kind & 0x3) << 62
    word |= (pci & 0x3FF) << 52
    word |= (pos & COUNT_MASK) << 28
    word |= (frac & 0x1F) << 23
    word |= (freq_hz & 0xFFFF) << 7
    word |= quality & 0x7F
    return word


def unpack_report(word):
    return {
        "kind": (word >> 62) & 0x3,
        "pci": (word >> 52) & 0x3FF,
        "pos": (word >> 28) & COUNT_MASK,
        "frac": to_signed(word >> 23, 5),
        "freq_hz": to_signed(word >> 7, 16),
        "quality": word & 0x7F,
    }


def result_sram_words(word):
    """The two result SRAM words of a report, low word first."""
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


@dataclass
class LoopConfig:
    burst_period: int = 76800
    kp: int = 4
    ki: int = 6
    fcw_init: int = 0x800000
    track_pci_en: bool = False
    track_pci: int = 0


@dataclass
class Tracker:
    """State of the tracker between events. Events are taken in the order the RTL sees them."""

    config: LoopConfig = field(default_factory=LoopConfig)
    active: bool = False
    pci: int = 0
    freq: int = 0
    integrator: int = 0
    predicted: int = 0
    fcw_word: int = 0
    skip_count: int = 0
    residual_hz: int = 0

    def reset(self):
        """Core reset: everything to 0, including the control word."""
        self.__init__(config=self.config)

    def stop(self):
        """CTRL.track_en cleared, or the MBIST clear: the word and the counters are kept. The secondary step drops
        a request that it holds and gives no answer for a tracking job that was running, so nothing that the old
        lock asked for comes back (see on_skip and on_measurement)."""
        self.active = False
        self.freq = 0
        self.integrator = 0

    def count_clear(self):
        """Start of a search."""
        self.skip_count = 0

    def on_result(self, kind, pci, pos, freq_hz):
        """A result of the secondary step. Returns the request (pos, freq_hz, pci) when it locks, else None."""
        if self.active or kind != KIND_CELL:
            return None
        if self.config.track_pci_en and pci != self.config.track_pci:
            return None
        self.active = True
        self.pci = pci
        self.freq = to_signed(freq_hz, 16)
        self.integrator = 0
        self.predicted = (pos + self.config.burst_period) & COUNT_MASK
        return self.request()

    def request(self):
        return (self.predicted, self.freq & 0xFFFF, self.pci)

    def on_skip(self):
        """A skipped burst: hold the word and predict one period on. Returns the next request, or None once
        tracking has ended."""
        if not self.active:
            return None
        self.skip_count = min(self.skip_count + 1, 0xFFFF)
        self.predicted = (self.predicted + self.config.burst_period) & COUNT_MASK
        return self.request()

    def on_measurement(self, meas_pos, residual_hz):
        """A measured burst. Returns (fcw_word, next request); the RTL strobes the word once. Once tracking has
        ended there is no answer, and None is returned."""
        if not self.active:
            return None
        config = self.config
        residual = to_signed(residual_hz, 16)
        self.residual_hz = residual
        self.predicted = (meas_pos + config.burst_period) & COUNT_MASK

        self.freq = saturate(self.freq + residual, 16)
        self.integrator = saturate(self.integrator + ((self.freq << 8) >> config.ki), 32)
        proportional = self.freq >> config.kp
        word = config.fcw_init + (self.integrator >> 8) + proportional
        self.fcw_word = max(0, min(FCW_MAX, word))
        return self.fcw_word, self.request()


if __name__ == "__main__":
    tracker = Tracker(LoopConfig(kp=4, ki=6, fcw_init=0x800000, burst_period=2048))
    print("lock", tracker.on_result(KIND_CELL, 17, 1000, 1000))
    word, request = tracker.on_measurement(3050, -200 & 0xFFFF)
    print(f"fcw 0x{word:06X} next {request}")
    print("skip", tracker.on_skip())
    tracker.stop()
    print("after stop", tracker.on_measurement(5100, 0), tracker.on_skip())
    print(f"report 0x{pack_report(KIND_TRACK, 17, 3050, -3 & 0x1F, 800 & 0xFFFF, 21):016X}")
