# Subframe generator reference model

from collections import deque
from dataclasses import dataclass, field

import numpy as np

# tap offsets (dx, dy), dy positive downward
TAPS = (
    (0, -2),
    (-1, -1), (0, -1), (1, -1),
    (-2, 0), (-1, 0), (0, 0), (1, 0), (2, 0),
    (-1, 1), (0, 1), (1, 1),
    (0, 2),
)
CENTRE_TAP = 6
COLOURS = 3
PHASES = 4
NCOEF_RANGE = range(7, 14)
COEF_MIN = -2048
COEF_MAX = 2047
COEF_ONE = 1024
PIXEL_MAX = 1023
PIXEL_MASK = (1 << 30) - 1
END_MARK_BIT = 120
HALF_BEATS = 128


# pixels and beats

def pixel_phase(x, y):
    return 2 * (y % 2) + (x % 2)


def pack_pixel(blue, green, red):
    return int(blue) | int(green) << 10 | int(red) << 20


def unpack_pixel(word):
    return (word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF)


def beat_data(pixels, end=False):
    data = 0
    for k, pixel in enumerate(pixels):
        data |= (pixel & PIXEL_MASK) << (30 * k)
    if end:
        data |= 1 << END_MARK_BIT
    return data


@dataclass(frozen=True)
class Beat:
    data: int
    sub: int = 0
    sof: bool = False
    eol: bool = False

    @property
    def end(self):
        return bool(self.data >> END_MARK_BIT & 1)

    def pixels(self):
        return [self.data >> (30 * k) & PIXEL_MASK for k in range(4)]


@dataclass(frozen=True)
class Pair:
    data: int
    sol: bool
    sof: bool
    sub: int


# geometry

def check_geometry(width, height):
    if not (16 <= width <= 4096 and width % 8 == 0):
        raise ValueError(f"width {width} is not a multiple of 8 from 16 to 4096")
    if not (4 <= height <= 4094 and height % 2 == 0):
        raise ValueError(f"height {height} is not even from 4 to 4094")


def check_ncoef(ncoef):
    if ncoef not in NCOEF_RANGE:
        raise ValueError(f"NCOEF {ncoef} is outside 7 to 13")


# filter

def coef_index(tap, ncoef):
    return tap if tap < ncoef else 12 - tap


def reset_coefficients(ncoef):
    check_ncoef(ncoef)
    coef = np.zeros((PHASES, COLOURS, ncoef), dtype=np.int64)
    coef[:, :, CENTRE_TAP] = COEF_ONE
    return coef


def tap_weights(coef, ncoef):
    """Spread NCOEF coefficients over the 13 taps, shape (phase, colour, tap)."""
    check_ncoef(ncoef)
    coef = np.asarray(coef, dtype=np.int64)
    if coef.shape != (PHASES, COLOURS, ncoef):
        raise ValueError(f"coefficients have shape {coef.shape}, expected {(PHASES, COLOURS, ncoef)}")
    if coef.min() < COEF_MIN or coef.max() > COEF_MAX:
        raise ValueError("a coefficient is outside the 12-bit signed range")
    order = [coef_index(tap, ncoef) for tap in range(len(TAPS))]
    return coef[:, :, order]


def filter_frame(frame, coef, ncoef):
    """Filter a frame of shape (height, width, colour), colour 0 blue, 1 green, 2 red."""
    frame = np.asarray(frame, dtype=np.int64)
    height, width, colours = frame.shape
    if colours != COLOURS:
        raise ValueError("a frame needs three colour planes")
    if frame.min() < 0 or frame.max() > PIXEL_MAX:
        raise ValueError("a pixel is outside 0 to 1023")
    weights = tap_weights(coef, ncoef)

    # phase of every position
    rows, columns = np.mgrid[0:height, 0:width]
    phase = 2 * (rows % 2) + (columns % 2)

    # replicate the border twice so that every tap reads a clamped position
    padded = np.pad(frame, ((2, 2), (2, 2), (0, 0)), mode="edge")

    # accumulate the exact sum
    total = np.zeros_like(frame)
    for tap, (dx, dy) in enumerate(TAPS):
        window = padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width, :]
        total += window * weights[phase, :, tap]

    # round half to even, then saturate
    quotient = total >> 10
    fraction = total & 1023
    up = (fraction > 512) | ((fraction == 512) & (quotient % 2 == 1))
    return np.clip(quotient + up, 0, PIXEL_MAX)


def filter_pixel(frame, coef, ncoef, x, y, colour):
    """Filter one pixel by the plain formula, for checking filter_frame."""
    frame = np.asarray(frame, dtype=np.int64)
    height, width, _ = frame.shape
    phase = pixel_phase(x, y)
    total = 0
    for tap, (dx, dy) in enumerate(TAPS):
        source_x = min(max(x + dx, 0), width - 1)
        source_y = min(max(y + dy, 0), height - 1)
        total += int(frame[source_y, source_x, colour]) * int(coef[phase][colour][coef_index(tap, ncoef)])
    quotient, fraction = divmod(total, 1024)
    if fraction > 512 or (fraction == 512 and quotient % 2 == 1):
        quotient += 1
    return min(max(quotient, 0), PIXEL_MAX)


# frame input stream

def input_beats(frame):
    frame = np.asarray(frame, dtype=np.int64)
    height, width, _ = frame.shape
    beats = []
    for y in range(height):
        for group in range(width // 4):
            pixels = [pack_pixel(*frame[y, 4 * group + k]) for k in range(4)]
            beats.append(Beat(beat_data(pixels), sof=(y == 0 and group == 0), eol=(group == width // 4 - 1)))
    return beats


def frame_from_words(words, width, height):
    frame = np.zeros((height, width, COLOURS), dtype=np.int64)
    per_row = width // 4
    for index, data in enumerate(words):
        y, group = divmod(index, per_row)
        for k, pixel in enumerate(Beat(data).pixels()):
            frame[y, 4 * group + k] = unpack_pixel(pixel)
    return frame


def split_frames(beats, width, height):
    """Cut an input beat stream into frames; returns (frames, framing errors)."""
    check_geometry(width, height)
    per_row = width // 4
    total = per_row * height
    frames = []
    errors = 0
    words = None
    for beat in beats:

        # discard up to the next fbi_sof
        if words is None:
            if not beat.sof:
                errors += 1
                continue
            words = []

        # check the framing marks, but keep the beat as data
        position = len(words)
        row_end = position % per_row == per_row - 1
        if beat.sof != (position == 0) or beat.eol != row_end:
            errors += 1
        words.append(beat.data)

        if len(words) == total:
            frames.append(frame_from_words(words, width, height))
            words = None
    return frames, errors


# packer

def output_beats(filtered):
    """Subframe output stream of one filtered frame, in stream order."""
    filtered = np.asarray(filtered, dtype=np.int64)
    height, width, _ = filtered.shape
    check_geometry(width, height)
    groups = width // 8
    beats = []
    for y in range(height):
        for group in range(groups):
            last_group = group == groups - 1
            for odd in (0, 1):
                columns = [8 * group + odd + 2 * k for k in range(4)]
                pixels = [pack_pixel(*filtered[y, x]) for x in columns]
                end = last_group and y >= height - 2
                beats.append(Beat(beat_data(pixels, end), sub=2 * (y % 2) + odd,
                                  sof=(group == 0 and y < 2), eol=last_group))
    return beats


def subframe(filtered, sub):
    """Pixels of one subframe, shape (height/2, width/2, colour)."""
    return np.asarray(filtered)[sub // 2::2, sub % 2::2, :]


def subframe_beats(beats, sub):
    """Beats of one subframe as the frame buffer returns them on the fetch stream."""
    return [beat for beat in beats if beat.sub == sub]


# readout

@dataclass
class Half:
    sub: int
    first: bool
    beats: list = field(default_factory=list)
    last: bool = False


class Readout:
    """Fetch side, ping-pong buffer and mirror side, one transfer or clock at a time."""

    def __init__(self):
        self.quarter = 0
        self.fetch_drops = 0
        self.token_misses = 0
        self.cuts = 0
        self.pairs = []
        self._empty()

    def _empty(self):
        self.held = deque()
        self.filling = None
        self.accepting = None
        self.showing = None
        self.in_half = False
        self.cursor = 0
        self.line_start = False
        self.subframe_start = False

    @property
    def next_index(self):
        return (self.quarter + 1) % 4

    def _stores(self, beat):
        if beat.sof:
            return beat.sub == self.next_index
        return self.accepting is not None

    def ready(self, beat):
        """fbr_ready as seen by this beat."""
        return not (self._stores(beat) and self.filling is None and len(self.held) == 2)

    def _settle(self):
        # drop halves that start no subframe while nothing is shown
        while self.showing is None and self.held and not self.held[0].first:
            self.held.popleft()

    def fetch(self, beat):
        """Offer one fetch beat; False means fbr_ready is 0 and the beat must wait."""
        if not self.ready(beat):
            return False
        store = self._stores(beat)

        # every fbr_sof ends the subframe being accepted
        if beat.sof:
            self.filling = None
            if store:
                self.accepting = beat.sub
            else:
                self.accepting = None
                self.fetch_drops += 1

        if not store:
            return True

        # fill the half, hand it over when full or at the end mark
        if self.filling is None:
            self.filling = Half(self.accepting, first=beat.sof)
        self.filling.beats.append(beat)
        if beat.end or len(self.filling.beats) == HALF_BEATS:
            self.filling.last = beat.end
            self.held.append(self.filling)
            self.filling = None
            if beat.end:
                self.accepting = None
            self._settle()
        return True

    def token(self, index=None):
        """Start token with its index; None takes the next quarter."""
        if index is None:
            index = self.next_index
        self.quarter = index % 4

        # cut a subframe that is still being shown
        if self.showing is not None:
            self.cuts += 1
            if self.in_half:
                self.held.popleft()
            self.showing = None
            self.in_half = False
            self._settle()

        # drop held halves that do not start this subframe
        while self.held and not (self.held[0].first and self.held[0].sub == self.quarter):
            self.held.popleft()
            self._settle()

        if self.held:
            self.showing = self.quarter
            self.in_half = True
            self.cursor = 0
            self.line_start = True
            self.subframe_start = True
            return True

        # abandon the subframe of a missed token
        self.token_misses += 1
        if self.accepting == self.quarter:
            self.accepting = None
            self.filling = None
            self.fetch_drops += 1
        return False

    def mirror_clock(self):
        """One clk_mir cycle of the mirror side; returns the pair shown or None."""
        if self.showing is None:
            return None
        if not self.in_half:
            if not self.held or self.held[0].first:
                return None
            self.in_half = True
            self.cursor = 0

        half = self.held[0]
        beat = half.beats[self.cursor // 2]
        second = self.cursor % 2
        pixels = beat.pixels()
        pair = Pair(pixels[2 * second] | pixels[2 * second + 1] << 30,
                    sol=self.line_start, sof=self.subframe_start, sub=self.showing)
        self.subframe_start = False
        self.line_start = bool(second and beat.eol)
        self.cursor += 1

        # release a half once its last pair has left
        if self.cursor == 2 * len(half.beats):
            self.held.popleft()
            self.in_half = False
            if half.last:
                self.showing = None
                self._settle()

        self.pairs.append(pair)
        return pair

    def reset(self, core=False, mirror=False):
        """Reset of either readout domain empties the buffer on both sides."""
        self._empty()
        if core:
            self.quarter = 0
            self.fetch_drops = 0
        if mirror:
            self.token_misses = 0
            self.cuts = 0


def run_readout(steps, readout=None):
    """Run ("fetch", beats), ("token", index or None) and ("mirror", cycles) steps.

    Beats that find fbr_ready low wait and are offered again after every later
    step and mirror clock. Returns the readout and the beats still waiting.
    """
    readout = readout or Readout()
    waiting = deque()

    def offer():
        while waiting and readout.fetch(waiting[0]):
            waiting.popleft()

    for step, value in steps:
        if step == "fetch":
            waiting.extend(value)
        elif step == "token":
            readout.token(value)
        elif step == "mirror":
            for _ in range(value):
                readout.mirror_clock()
                offer()
        else:
            raise ValueError(f"unknown readout step {step!r}")
        offer()
    return readout, list(waiting)


def show_in_order(beats, order):
    """Fetch and show whole subframes in token order, each fetched after the token before it."""
    readout = Readout()
    for sub in order:
        waiting = deque(subframe_beats(beats, sub))
        while waiting and readout.fetch(waiting[0]):
            waiting.popleft()
        if not readout.token(sub):
            raise RuntimeError(f"token {sub} found no subframe")
        while waiting or readout.showing is not None:
            readout.mirror_clock()
            while waiting and readout.fetch(waiting[0]):
                waiting.popleft()
    return readout


# timing generator

def sat32(value):
    return min(max(value, -(1 << 31)), (1 << 31) - 1)


class TimingLoop:
    """NCO phase and PI loop of the timing generator."""

    PHASE_BITS = 48
    QUARTER = 1 << 46

    def __init__(self, inc_nom=0x01E51423, inc_min=1, inc_max=0xFFFFFFFF, loop_en=False, kp=0, ki=0):
        self.inc_nom = inc_nom
        self.inc_min = inc_min
        self.inc_max = inc_max
        self.loop_en = loop_en
        self.kp = kp
        self.ki = ki
        self.phase = 0
        self.integ = 0
        self.inc = self._limit(inc_nom) if loop_en else inc_nom

    def _limit(self, value):
        return max(self.inc_min, min(self.inc_max, value))

    def clock(self):
        """Advance one core cycle; returns the token index or None."""
        before = self.phase >> 46
        self.phase = (self.phase + self.inc) % (1 << self.PHASE_BITS)
        after = self.phase >> 46
        return after if after != before else None

    def cycles_to_token(self):
        boundary = (self.phase // self.QUARTER + 1) * self.QUARTER
        return -(-(boundary - self.phase) // self.inc)

    def advance(self, cycles):
        """Advance many core cycles at a fixed increment; returns the token indices."""
        start = self.phase
        end = start + cycles * self.inc
        self.phase = end % (1 << self.PHASE_BITS)
        return [quarter % 4 for quarter in range(start // self.QUARTER + 1, end // self.QUARTER + 1)]

    def sample(self, position):
        """Run the loop once on an actuator sample."""
        if not self.loop_en:
            self.integ = 0
            self.inc = self.inc_nom
            return self.inc
        error = (position - (self.phase >> 32)) & 0xFFFF
        if error & 0x8000:
            error -= 0x10000
        self.integ = sat32(self.integ + (error << self.ki))
        correction = sat32((error << self.kp) + self.integ)
        self.inc = self._limit(self.inc_nom + correction)
        return self.inc

    def reset(self):
        self.phase = 0
        self.integ = 0


# register file

ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
COUNTS = 0x014
WIDTH = 0x020
HEIGHT = 0x024
LOOP = 0x028
INC_NOM = 0x02C
INC_MIN = 0x030
INC_MAX = 0x034
COEF_BASE = 0x100

IRQ_FRAMING = 0
IRQ_FETCH_DROP = 1
IRQ_TOKEN_MISS = 2
IRQ_CUT = 3
IRQ_COMMIT_DONE = 4
IRQ_WRITE_REFUSED = 5
IRQ_MASK = 0x3F

SHADOW_RESET = {
    WIDTH: 3840,
    HEIGHT: 2160,
    LOOP: 0,
    INC_NOM: 0x01E51423,
    INC_MIN: 1,
    INC_MAX: 0xFFFFFFFF,
}
SHADOW_MASK = {
    WIDTH: 0x1FFF,
    HEIGHT: 0x1FFF,
    LOOP: 0x000F0F01,
    INC_NOM: 0xFFFFFFFF,
    INC_MIN: 0xFFFFFFFF,
    INC_MAX: 0xFFFFFFFF,
}
COUNT_DOMAIN = {IRQ_FRAMING: "core", IRQ_FETCH_DROP: "core", IRQ_TOKEN_MISS: "mir", IRQ_CUT: "mir"}


def coef_address(phase, colour, j):
    return COEF_BASE + 4 * (16 * (3 * phase + colour) + j)


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# ID register's top three bytes on each level
ID_PARTS = {"sfg": 0x534647, "sfg_w256": 0x534657}


class Registers:
    """APB register file, seen one access at a time."""

    def __init__(self, ncoef=13, level="sfg"):
        check_ncoef(ncoef)
        self.ncoef = ncoef
        self.id_part = ID_PARTS[level]
        self.counts = {bit: 0 for bit in COUNT_DOMAIN}
        self.reset()
        self.in_force = self.snapshot()

    def reset(self):
        self.shadow = dict(SHADOW_RESET)
        self.coef = reset_coefficients(self.ncoef) & 0xFFF
        self.irq_status = 0
        self.irq_enable = 0
        self.pending = False

    def snapshot(self):
        loop = self.shadow[LOOP]
        return {
            "width": self.shadow[WIDTH],
            "height": self.shadow[HEIGHT],
            "loop_en": bool(loop & 1),
            "kp": loop >> 8 & 0xF,
            "ki": loop >> 16 & 0xF,
            "inc_nom": self.shadow[INC_NOM],
            "inc_min": self.shadow[INC_MIN],
            "inc_max": self.shadow[INC_MAX],
            "coef": np.vectorize(to_signed12)(self.coef).astype(np.int64),
        }

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def _coef_slot(self, address):
        offset = address - COEF_BASE
        if offset < 0:
            return None
        bank, j = divmod(offset // 4, 16)
        if bank >= PHASES * COLOURS or j >= self.ncoef:
            return None
        phase, colour = divmod(bank, COLOURS)
        return phase, colour, j

    def read(self, address):
        """Returns (prdata, pslverr)."""
        address &= 0xFFC
        if address == ID:
            return self.id_part << 8 | self.ncoef, False
        if address in (CTRL, STATUS):
            return int(self.pending), False
        if address == IRQ_STATUS:
            return self.irq_status, False
        if address == IRQ_ENABLE:
            return self.irq_enable, False
        if address == COUNTS:
            value = 0
            for bit in COUNT_DOMAIN:
                value |= (self.counts[bit] & 0xFF) << (8 * bit)
            return value, False
        if address in self.shadow:
            return self.shadow[address], False
        slot = self._coef_slot(address)
        if slot is not None:
            return to_signed12(int(self.coef[slot])) & 0xFFFFFFFF, False
        return 0, True

    def write(self, address, data, events=0):
        """Returns pslverr; events are status bits raised in the same cycle."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        refused = self._write(address, data)
        self.irq_status |= events & IRQ_MASK
        if refused:
            self.irq_status |= 1 << IRQ_WRITE_REFUSED
        return refused

    def _write(self, address, data):
        slot = self._coef_slot(address)
        shadow = address in self.shadow or slot is not None

        # unlisted and read-only addresses
        if not shadow and address not in (CTRL, IRQ_STATUS, IRQ_ENABLE):
            return True

        # shadow registers are frozen while a commit is pending
        if shadow and self.pending:
            return True

        if address == CTRL:
            if data & 1:
                if self.pending:
                    return True
                self.pending = True
            return False
        if address == IRQ_STATUS:
            self.irq_status &= ~data & IRQ_MASK
            return False
        if address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
            return False
        if slot is not None:
            self.coef[slot] = data & 0xFFF
            return False

        # range checks on the field that is kept
        value = data & SHADOW_MASK[address]
        if address == WIDTH and not (16 <= value <= 4096 and value % 8 == 0):
            return True
        if address == HEIGHT and not (4 <= value <= 4094 and value % 2 == 0):
            return True
        if address == INC_MIN and value == 0:
            return True
        self.shadow[address] = value
        return False

    def complete_commit(self):
        """The core has taken a pending commit: values go into force and COMMIT_DONE is set."""
        if not self.pending:
            raise RuntimeError("no commit is pending")
        self.in_force = self.snapshot()
        self.pending = False
        self.irq_status |= 1 << IRQ_COMMIT_DONE
        return self.in_force

    def count(self, bit, events=1):
        self.counts[bit] += events
        if events:
            self.irq_status |= 1 << bit

    def reset_domain(self, domain):
        """Counts of the domain return to 0 without a status event."""
        for bit, owner in COUNT_DOMAIN.items():
            if owner == domain:
                self.counts[bit] = 0
        if domain == "apb":
            self.reset()
