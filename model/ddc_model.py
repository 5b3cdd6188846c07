# ============================================================================
# ddc_model.py  Cycle-exact reference model of ddc_channel
# ============================================================================

from collections import deque, namedtuple

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
LINE_PIXELS         = 256
BAND_LINES          = 8
WINDOW_COUNT        = 8
WINDOW_SHIFT        = 5
WINDOW_WIDTH        = 1 << WINDOW_SHIFT
MAX_LINE_GAP        = 16
LINE_MASK           = 0xFFF
SEQUENCE_MASK       = 0xFF
COUNTER_MAX         = 0xFFFF

# ----------------------------------------------------------------------------
# Timing in clk edges
# ----------------------------------------------------------------------------
# The pixel sampled at edge n is offered to the queue at n + LATENCY - 1.
LATENCY             = 3096
RESET_SYNC_EDGES    = 2
HIST_WRITE_LATENCY  = 10
READBACK_CYCLES     = 512
WINDOW_READ_CYCLES  = 64
CLEAR_CYCLES        = 512
FIT_SOLVE_CYCLES    = 64
DEFAULT_QUEUE_DEPTH = 16

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# The final revision blends each pixel's own window fit with the fit of its
# nearer neighbour, with a weight in 64ths.
REVISIONS           = ('base', 'final')
WEIGHT_ONE          = 64

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDRESS_CTRL           = 0x000
ADDRESS_SHIFT          = 0x004
ADDRESS_FIT            = 0x008
ADDRESS_CLASS_BASE     = 0x00C
ADDRESS_STATUS         = 0x040
ADDRESS_EVENT_COUNT    = 0x044
ADDRESS_DROP_COUNT     = 0x048
ADDRESS_IGNORED_STARTS = 0x04C
ADDRESS_FRAMING_ERRORS = 0x050
ADDRESS_SWATH_COUNT    = 0x054
ADDRESS_TABLE_BASE     = 0x400
ADDRESS_TABLE_END      = 0x7FC

SETTING_ADDRESSES = {
    'CTRL':  ADDRESS_CTRL,
    'SHIFT': ADDRESS_SHIFT,
    'FIT':   ADDRESS_FIT,
}
for _index in range(7):
    SETTING_ADDRESSES['CLASS_THRESHOLD%d' % _index] = ADDRESS_CLASS_BASE + 4 * _index

SETTING_MASKS = {
    'CTRL':  0x00000001,
    'SHIFT': 0x000000FF,
    'FIT':   0x01FF00FF,
}
for _index in range(7):
    SETTING_MASKS['CLASS_THRESHOLD%d' % _index] = 0x0000FFFF

SETTING_NAMES = {address: name for name, address in SETTING_ADDRESSES.items()}

COUNTER_ADDRESSES = (
    ADDRESS_EVENT_COUNT,
    ADDRESS_DROP_COUNT,
    ADDRESS_IGNORED_STARTS,
    ADDRESS_FRAMING_ERRORS,
    ADDRESS_SWATH_COUNT,
)

STATUS_READY         = 1 << 0
STATUS_BUSY          = 1 << 1
STATUS_SWATH_ACTIVE  = 1 << 2
STATUS_FRAMING_ERROR = 1 << 8
STATUS_RECORD_LOST   = 1 << 9
STATUS_LATE_FIT      = 1 << 10
STATUS_STICKY        = STATUS_FRAMING_ERROR | STATUS_RECORD_LOST | STATUS_LATE_FIT

# ----------------------------------------------------------------------------
# Records passed between units
# ----------------------------------------------------------------------------
SwathSettings = namedtuple('SwathSettings', 'dx dy count_floor min_count thresholds')
FitResult     = namedtuple('FitResult', 'gain offset variance contrast_class')
QueueEntry    = namedtuple('QueueEntry', 'kind data last pixel_edge offer_edge')
Offer         = namedtuple('Offer', 'edge kind data last admitted pixel_edge')
Transfer      = namedtuple('Transfer', 'edge kind data last pixel_edge offer_edge')


def saturate(value):
    return min(value, COUNTER_MAX)


# ----------------------------------------------------------------------------
# Settings shadow
# ----------------------------------------------------------------------------
class Settings:

    def __init__(self):
        self.values = {name: 0 for name in SETTING_ADDRESSES}

    def reset(self):
        for name in self.values:
            self.values[name] = 0

    def write(self, name, value):
        self.values[name] = value & SETTING_MASKS[name]

    @property
    def enable(self):
        return self.values['CTRL'] & 1

    def snapshot(self):
        shift = self.values['SHIFT']
        fit = self.values['FIT']
        thresholds = tuple(self.values['CLASS_THRESHOLD%d' % i] for i in range(7))
        return SwathSettings(shift & 0xF, (shift >> 4) & 0xF, fit & 0xFF, (fit >> 16) & 0x1FF, thresholds)


# ----------------------------------------------------------------------------
# Registration
# ----------------------------------------------------------------------------
def interpolate(dx, dy, current, current_left, previous, previous_left):
    total = ((16 - dx) * (16 - dy) * current
             + dx * (16 - dy) * current_left
             + (16 - dx) * dy * previous
             + dx * dy * previous_left
             + 128)
    return total >> 8


class Registration:

    def __init__(self):
        self.dx = 0
        self.dy = 0
        self.previous_line = [0] * LINE_PIXELS
        self.current_line = [0] * LINE_PIXELS
        self.first_line = True

    def start_swath(self, dx, dy):
        self.dx = dx
        self.dy = dy
        self.first_line = True

    def register(self, x, reference):
        self.current_line[x] = reference
        left = max(x - 1, 0)
        current_left = self.current_line[left]

        # first line of a swath uses itself as the previous line
        if self.first_line:
            previous = reference
            previous_left = current_left
        else:
            previous = self.previous_line[x]
            previous_left = self.previous_line[left]

        return interpolate(self.dx, self.dy, reference, current_left, previous, previous_left)

    def end_line(self):
        self.previous_line, self.current_line = self.current_line, self.previous_line
        self.first_line = False


# ----------------------------------------------------------------------------
# Histogram pairs
# ----------------------------------------------------------------------------
class Histogram:

    def __init__(self):
        self.windows = [[], []]
        self.counts = None

    def reset(self):
        self.windows = [[], []]
        self.counts = None

    def clear_both(self, first_edge):
        for pair in (0, 1):
            self.windows[pair].append(('clear', first_edge, first_edge + CLEAR_CYCLES))

    def begin_band(self):
        self.counts = [dict() for _ in range(WINDOW_COUNT)]

    def add(self, x, test, reference):
        bins = self.counts[x >> WINDOW_SHIFT]
        key = (test >> 4, reference >> 4)
        bins[key] = bins.get(key, 0) + 1

    # Read-backs and clears hold off swath starts from the edge after their
    # cause, although the macro work begins HIST_WRITE_LATENCY edges later.
    def finish_band(self, pair, last_edge):
        start = last_edge + HIST_WRITE_LATENCY + 1
        self.windows[pair].append(('readback', last_edge + 1, start + READBACK_CYCLES))
        counts = self.counts
        self.counts = None
        return counts, start

    def abandon_band(self, pair, error_edge):
        start = error_edge + HIST_WRITE_LATENCY + 1
        self.windows[pair].append(('clear', error_edge + 1, start + CLEAR_CYCLES))
        self.counts = None

    def busy(self, pair, edge, kinds=('clear', 'readback')):
        self.windows[pair] = [w for w in self.windows[pair] if w[2] > edge]
        return any(kind in kinds and start <= edge < end for kind, start, end in self.windows[pair])

    def clearing(self, edge):
        return self.busy(0, edge, ('clear',)) or self.busy(1, edge, ('clear',))

    def ready(self, edge):
        return not (self.busy(0, edge) or self.busy(1, edge))


# ----------------------------------------------------------------------------
# Fit solver
# ----------------------------------------------------------------------------
def fit_window(bins, count_floor, min_count, thresholds):
    n = sr = st = srr = srt = 0
    for (test_bin, ref_bin), count in bins.items():
        if count <= count_floor:
            continue
        r = 2 * ref_bin + 1
        t = 2 * test_bin + 1
        n += count
        sr += count * r
        st += count * t
        srr += count * r * r
        srt += count * r * t

    spread = n * srr - sr * sr
    covariance = n * srt - sr * st
    degenerate = n < min_count or spread == 0

    # gain
    if degenerate:
        gain = 1024
    elif covariance <= 0:
        gain = 0
    else:
        gain = min(4095, covariance * 1024 // spread)

    # offset, truncated toward zero
    if n == 0:
        offset = 0
    else:
        numerator = st * 1024 - gain * sr
        magnitude = abs(numerator) // (32 * n)
        offset = -magnitude if numerator < 0 else magnitude
        offset = max(-2048, min(2047, offset))

    # variance and class
    if degenerate:
        variance = 0
        contrast_class = 0
    else:
        variance = min(65535, 64 * spread // (n * n))
        contrast_class = sum(1 for threshold in thresholds if variance >= threshold)

    return FitResult(gain, offset, variance, contrast_class)


class FitBank:

    def __init__(self):
        self.entries = [[None] * WINDOW_COUNT for _ in range(2)]

    def reset(self):
        self.entries = [[None] * WINDOW_COUNT for _ in range(2)]

    def write(self, bank, window, tag, fit):
        self.entries[bank][window] = (tag, fit)

    def lookup(self, bank, window, tag):
        entry = self.entries[bank][window]
        if entry is None or entry[0] != tag:
            return None
        return entry[1]


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------
def correct_reference(gain, offset, reference):
    value = (gain * reference * 4 + offset * 1024 + 2048) >> 12
    return max(0, min(255, value))


def noise_index(corrected, contrast_class):
    return ((corrected >> 3) << 3) | contrast_class


def judge(test, corrected, contrast_class, table):
    residual = test - corrected
    entry = table[noise_index(corrected, contrast_class)]
    upper = entry & 0xFF
    lower = (entry >> 8) & 0xFF
    defect = residual > upper or residual < -lower
    return corrected, residual, defect


def check_pixel(test, reference, fit, table):
    corrected = correct_reference(fit.gain, fit.offset, reference)
    return judge(test, corrected, fit.contrast_class, table)


# ----------------------------------------------------------------------------
# Interpolated correction of the final revision
# ----------------------------------------------------------------------------
def neighbour_weight(x):
    """Nearer neighbour window of pixel x and its weight in 64ths, 0 outside windows 0 to 7."""
    window = x >> WINDOW_SHIFT
    place = x & (WINDOW_WIDTH - 1)
    if place < WINDOW_WIDTH // 2:
        neighbour = window - 1
        weight = WINDOW_WIDTH - 1 - 2 * place
    else:
        neighbour = window + 1
        weight = 2 * place - (WINDOW_WIDTH - 1)
    if not 0 <= neighbour < WINDOW_COUNT:
        weight = 0
    return neighbour, weight


def blend(own, neighbour, weight):
    return WEIGHT_ONE * own + weight * (neighbour - own)


def interpolated_sum(gain, offset, neighbour_gain, neighbour_offset, weight, reference):
    blended_gain = blend(gain, neighbour_gain, weight)
    blended_offset = blend(offset, neighbour_offset, weight)
    return 4 * blended_gain * reference + 1024 * blended_offset + (1 << 17)


def correct_interpolated(gain, offset, neighbour_gain, neighbour_offset, weight, reference):
    value = interpolated_sum(gain, offset, neighbour_gain, neighbour_offset, weight, reference) >> 18
    return max(0, min(255, value))


def check_band_pixel(test, reference, x, fits, table, revision='base'):
    """Correction of pixel x against the eight fits of its band (None where the tag misses)."""
    fit = fits[x >> WINDOW_SHIFT]
    if fit is None:
        return None
    if revision == 'base':
        return check_pixel(test, reference, fit, table)
    neighbour, weight = neighbour_weight(x)
    other = fits[neighbour] if weight else None
    if other is None:
        other = fit
        weight = 0
    corrected = correct_interpolated(fit.gain, fit.offset, other.gain, other.offset, weight, reference)
    return judge(test, corrected, fit.contrast_class, table)


# ----------------------------------------------------------------------------
# Event and record words
# ----------------------------------------------------------------------------
def pack_event(swath, line, x, residual, corrected, contrast_class):
    return ((0b01 << 62)
            | ((swath & 0xFF) << 54)
            | ((line & 0xFFF) << 42)
            | ((x & 0xFF) << 34)
            | ((residual & 0x1FF) << 25)
            | ((corrected & 0xFF) << 17)
            | ((contrast_class & 0x7) << 14))


def pack_record(swath, lines, admitted, dropped, abandoned):
    return ((0b10 << 62)
            | ((swath & 0xFF) << 54)
            | ((lines & 0xFFF) << 42)
            | ((saturate(admitted) & 0xFFFF) << 26)
            | ((saturate(dropped) & 0xFFFF) << 10)
            | ((1 if abandoned else 0) << 9))


def unpack_word(word):
    kind = (word >> 62) & 0x3
    if kind == 0b01:
        residual = (word >> 25) & 0x1FF
        if residual & 0x100:
            residual -= 0x200
        return {
            'kind':           'event',
            'swath':          (word >> 54) & 0xFF,
            'line':           (word >> 42) & 0xFFF,
            'x':              (word >> 34) & 0xFF,
            'residual':       residual,
            'corrected':      (word >> 17) & 0xFF,
            'contrast_class': (word >> 14) & 0x7,
        }
    if kind == 0b10:
        return {
            'kind':      'record',
            'swath':     (word >> 54) & 0xFF,
            'lines':     (word >> 42) & 0xFFF,
            'admitted':  (word >> 26) & 0xFFFF,
            'dropped':   (word >> 10) & 0xFFFF,
            'abandoned': (word >> 9) & 1,
        }
    return {'kind': 'invalid'}


# ----------------------------------------------------------------------------
# Event queue
# ----------------------------------------------------------------------------
class EventQueue:

    def __init__(self, depth):
        if not 8 <= depth <= 24:
            raise ValueError('queue depth must be 8 to 24')
        self.depth = depth
        self.entries = deque()

    def reset(self):
        self.entries.clear()

    def head(self):
        if not self.entries:
            return None
        return self.entries[0]

    # Admission uses the count held before the edge, so a handshake at
    # the same edge frees nothing for the offers.
    def step(self, handshake, record, event):
        free = self.depth - len(self.entries)
        record_admitted = record is not None and free >= 1
        event_admitted = event is not None and free - int(record_admitted) >= 3

        departed = self.entries.popleft() if handshake else None
        if record_admitted:
            self.entries.append(record)
        if event_admitted:
            self.entries.append(event)
        return record_admitted, event_admitted, departed


# ----------------------------------------------------------------------------
# Swath bookkeeping
# ----------------------------------------------------------------------------
class Swath:

    def __init__(self, number, settings):
        self.number = number
        self.settings = settings
        self.lines_completed = 0
        self.admitted = 0
        self.dropped = 0


PendingPixel  = namedtuple('PendingPixel', 'due swath line x test reference band_seq pixel_edge')
PendingRecord = namedtuple('PendingRecord', 'due swath abandoned pixel_edge')
PendingFit    = namedtuple('PendingFit', 'due bank window tag fit')


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
class Channel:

    LATENCY = LATENCY

    def __init__(self, queue_depth=DEFAULT_QUEUE_DEPTH, revision='base', drop_clear=False):
        if revision not in REVISIONS:
            raise ValueError('revision must be one of %s' % ', '.join(REVISIONS))
        self.revision = revision
        self.drop_clear = bool(drop_clear)
        self.queue = EventQueue(queue_depth)
        self.settings = Settings()
        self.table = [0] * 256
        self.registration = Registration()
        self.histogram = Histogram()
        self.fit_bank = FitBank()
        self.pclk_in_reset = False
        self.edge_number = 0
        self.offers = []
        self.transfers = []
        self._reset()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------
    def _reset(self):
        self.sync_count = 0
        self.settings.reset()
        self.queue.reset()
        self.histogram.reset()
        self.fit_bank.reset()
        self.registration = Registration()

        # framing
        self.active = False
        self.in_line = False
        self.x = 0
        self.line = 0
        self.idle = 0
        self.swath = None
        self.swath_number = 0
        self.band_seq = 0
        self.band_active = False
        self.current_band = 0
        self.error_hold = False

        # in flight
        self.pending_pixels = deque()
        self.pending_records = deque()
        self.pending_fits = deque()
        self.correction_tag = None

        # counters and status
        self.event_count = 0
        self.drop_count = 0
        self.ignored_starts = 0
        self.framing_errors = 0
        self.swath_count = 0
        self.sticky = 0

    @property
    def in_reset(self):
        return self.sync_count < RESET_SYNC_EDGES

    def set_pclk_reset(self, asserted):
        self.pclk_in_reset = bool(asserted)
        if self.pclk_in_reset:
            self.settings.reset()

    # ------------------------------------------------------------------
    # Register side
    # ------------------------------------------------------------------
    # A write passed in between edges n - 1 and n stands for the clk side
    # taking it at edge n - 1. A settings value is used from edge n on, and
    # the DROP_COUNT clear loses a drop of edge n - 1 and counts one of edge n.
    def write_settings(self, name, value):
        if name not in SETTING_ADDRESSES:
            raise KeyError(name)
        if self.in_reset or self.pclk_in_reset:
            return False
        self.settings.write(name, value)
        return True

    def table_refused(self):
        return self.in_reset or self.busy or bool(self.settings.enable)

    def write_table(self, index, value):
        if self.table_refused():
            return False
        self.table[index & 0xFF] = value & 0xFFFFFFFF
        return True

    def access_error(self, address, write):
        if address in SETTING_NAMES:
            return bool(write) and (self.in_reset or self.pclk_in_reset)
        if address == ADDRESS_STATUS or address in COUNTER_ADDRESSES:
            return self.in_reset
        if ADDRESS_TABLE_BASE <= address <= ADDRESS_TABLE_END and address % 4 == 0:
            return self.table_refused()
        return True

    def write_register(self, address, value):
        if self.access_error(address, True):
            return False
        if address in SETTING_NAMES:
            return self.write_settings(SETTING_NAMES[address], value)
        if address == ADDRESS_STATUS:
            self.sticky &= ~(value & STATUS_STICKY)
            return True
        if address in COUNTER_ADDRESSES:
            if address == ADDRESS_DROP_COUNT and self.drop_clear:
                self.drop_count = 0
            return True
        return self.write_table((address - ADDRESS_TABLE_BASE) >> 2, value)

    @property
    def busy(self):
        return (not self.in_reset) and (self.active or len(self.pending_records) > 0)

    def status(self):
        if self.in_reset:
            return 0
        value = self.sticky
        if self.histogram.ready(self.edge_number):
            value |= STATUS_READY
        if self.busy:
            value |= STATUS_BUSY
        if self.active:
            value |= STATUS_SWATH_ACTIVE
        return value

    def read_register(self, address):
        if self.access_error(address, False):
            return 0
        if address in SETTING_NAMES:
            return self.settings.values[SETTING_NAMES[address]]
        if address == ADDRESS_STATUS:
            return self.status()
        counters = {
            ADDRESS_EVENT_COUNT:    self.event_count,
            ADDRESS_DROP_COUNT:     self.drop_count,
            ADDRESS_IGNORED_STARTS: self.ignored_starts,
            ADDRESS_FRAMING_ERRORS: self.framing_errors,
            ADDRESS_SWATH_COUNT:    self.swath_count,
        }
        if address in counters:
            return counters[address]
        return self.table[(address - ADDRESS_TABLE_BASE) >> 2]

    # ------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------
    def outputs(self):
        entry = self.queue.head()
        if entry is None:
            return 0, 0, 0
        return 1, entry.data, entry.last

    def edge(self, pix_valid, pix_test, pix_ref, pix_line_start, pix_swath_start,
             pix_swath_end, evt_tready, rst_n=1):
        number = self.edge_number
        self.edge_number += 1

        # asynchronous reset and release through the synchronizer
        if not rst_n:
            self._reset()
            return (0, 0, 0), False
        if self.in_reset:
            self.sync_count += 1
            if not self.in_reset:
                self.histogram.clear_both(number + 1)
            return (0, 0, 0), False

        outputs = self.outputs()
        handshake = bool(outputs[0] and evt_tready)

        # offers due at this edge
        record = self._due_record(number)
        event = self._due_event(number)
        self._write_fits(number)

        # pixel input
        self._pixel(number, bool(pix_valid), pix_test & 0xFF, pix_ref & 0xFF,
                    bool(pix_line_start), bool(pix_swath_start), bool(pix_swath_end))
        if self.error_hold and not self.busy:
            self.error_hold = False

        # queue
        record_entry = record[0] if record else None
        event_entry = event[0] if event else None
        record_admitted, event_admitted, departed = self.queue.step(handshake, record_entry, event_entry)
        self._account(number, record, record_admitted, event, event_admitted)
        if departed is not None:
            self.transfers.append(Transfer(number, departed.kind, departed.data, departed.last,
                                           departed.pixel_edge, departed.offer_edge))
        return outputs, handshake

    # ------------------------------------------------------------------
    # Correction side
    # ------------------------------------------------------------------
    def _due_record(self, number):
        if not self.pending_records or self.pending_records[0].due != number:
            return None
        pending = self.pending_records.popleft()
        swath = pending.swath
        data = pack_record(swath.number, swath.lines_completed, swath.admitted, swath.dropped,
                           pending.abandoned)
        return QueueEntry('record', data, 1, pending.pixel_edge, number), swath

    def _due_event(self, number):
        if not self.pending_pixels or self.pending_pixels[0].due != number:
            return None
        pixel = self.pending_pixels.popleft()
        self.correction_tag = pixel.band_seq
        bank = pixel.band_seq & 1
        if self.revision == 'base':
            fit = self.fit_bank.lookup(bank, pixel.x >> WINDOW_SHIFT, pixel.band_seq)
            if fit is None:
                return None
            corrected, residual, defect = check_pixel(pixel.test, pixel.reference, fit, self.table)
        else:
            fits = [self.fit_bank.lookup(bank, window, pixel.band_seq) for window in range(WINDOW_COUNT)]
            checked = check_band_pixel(pixel.test, pixel.reference, pixel.x, fits, self.table, self.revision)
            if checked is None:
                return None
            corrected, residual, defect = checked
            fit = fits[pixel.x >> WINDOW_SHIFT]
        if not defect:
            return None
        data = pack_event(pixel.swath.number, pixel.line, pixel.x, residual, corrected,
                          fit.contrast_class)
        return QueueEntry('event', data, 0, pixel.pixel_edge, number), pixel.swath

    def _write_fits(self, number):
        while self.pending_fits and self.pending_fits[0].due == number:
            pending = self.pending_fits.popleft()
            if pending.tag == self.correction_tag:
                self.sticky |= STATUS_LATE_FIT
            self.fit_bank.write(pending.bank, pending.window, pending.tag, pending.fit)

    def _account(self, number, record, record_admitted, event, event_admitted):
        if record is not None:
            entry, _ = record
            self.offers.append(Offer(number, 'record', entry.data, 1, record_admitted, entry.pixel_edge))
            if not record_admitted:
                self.sticky |= STATUS_RECORD_LOST
        if event is not None:
            entry, swath = event
            self.offers.append(Offer(number, 'event', entry.data, 0, event_admitted, entry.pixel_edge))
            if event_admitted:
                self.event_count = saturate(self.event_count + 1)
                swath.admitted = saturate(swath.admitted + 1)
            else:
                self.drop_count = saturate(self.drop_count + 1)
                swath.dropped = saturate(swath.dropped + 1)

    # ------------------------------------------------------------------
    # Pixel input and framing
    # ------------------------------------------------------------------
    # After a framing error no start is taken until BUSY falls. A swath k + 2
    # started earlier could overwrite the fit bank entries and the fit
    # settings copy that swath k still uses.
    def _accepts_start(self, number):
        if not self.settings.enable or self.pclk_in_reset:
            return False
        if self.error_hold:
            return False
        if self.histogram.clearing(number):
            return False
        return not self.histogram.busy(self.band_seq & 1, number, ('readback',))

    def _pixel(self, number, valid, test, reference, line_start, swath_start, swath_end):
        # outside a swath only a start is looked at
        if not self.active:
            if valid and line_start and swath_start:
                if not swath_end and self._accepts_start(number):
                    self._start_swath()
                    self._use_pixel(number, test, reference, swath_end)
                else:
                    self.ignored_starts = saturate(self.ignored_starts + 1)
            return

        # inside a line
        if self.in_line:
            if not valid:
                self._abandon(number)
                return
            if line_start:
                if swath_start:
                    self.ignored_starts = saturate(self.ignored_starts + 1)
                self._abandon(number)
                return
            if swath_end and not (self.x == LINE_PIXELS - 1 and self.line % BAND_LINES == BAND_LINES - 1):
                self._abandon(number)
                return
            self._use_pixel(number, test, reference, swath_end)
            return

        # between lines
        if not valid:
            self.idle += 1
            if self.idle > MAX_LINE_GAP:
                self._abandon(number)
            return
        if line_start and swath_start:
            self.ignored_starts = saturate(self.ignored_starts + 1)
            self._abandon(number)
            return
        if not line_start or swath_end:
            self._abandon(number)
            return
        self.in_line = True
        self.x = 0
        self._use_pixel(number, test, reference, swath_end)

    def _start_swath(self):
        settings = self.settings.snapshot()
        self.swath = Swath(self.swath_number, settings)
        self.swath_number = (self.swath_number + 1) & SEQUENCE_MASK
        self.swath_count = saturate(self.swath_count + 1)
        self.registration.start_swath(settings.dx, settings.dy)
        self.active = True
        self.in_line = True
        self.x = 0
        self.line = 0
        self.idle = 0

    def _use_pixel(self, number, test, reference, swath_end):
        x = self.x
        line = self.line

        # Band start. Bands are numbered here without the 8-bit wrap of the
        # fit bank's tag, so a pixel of an abandoned band finds no entry
        # however many bands were abandoned before it.
        if x == 0 and line % BAND_LINES == 0:
            self.current_band = self.band_seq
            self.band_seq += 1
            self.band_active = True
            self.histogram.begin_band()

        # registration, histogram, delay ring
        registered = self.registration.register(x, reference)
        self.histogram.add(x, test, registered)
        self.pending_pixels.append(PendingPixel(number + LATENCY - 1, self.swath, line, x, test,
                                                registered, self.current_band, number))

        if x < LINE_PIXELS - 1:
            self.x = x + 1
            return

        # line end
        self.swath.lines_completed = (self.swath.lines_completed + 1) & LINE_MASK
        self.registration.end_line()
        if line % BAND_LINES == BAND_LINES - 1:
            self._finish_band(number)
        if swath_end:
            self.pending_records.append(PendingRecord(number + LATENCY, self.swath, False, number))
            self.active = False
            self.in_line = False
            return
        self.in_line = False
        self.idle = 0
        self.line = (line + 1) & LINE_MASK

    def _finish_band(self, number):
        pair = self.current_band & 1
        counts, start = self.histogram.finish_band(pair, number)
        settings = self.swath.settings
        for window in range(WINDOW_COUNT):
            fit = fit_window(counts[window], settings.count_floor, settings.min_count,
                             settings.thresholds)
            due = start + WINDOW_READ_CYCLES * (window + 1) - 1 + FIT_SOLVE_CYCLES
            self.pending_fits.append(PendingFit(due, pair, window, self.current_band, fit))
        self.band_active = False

    def _abandon(self, number):
        self.framing_errors = saturate(self.framing_errors + 1)
        self.sticky |= STATUS_FRAMING_ERROR
        self.error_hold = True
        if self.band_active:
            self.histogram.abandon_band(self.current_band & 1, number)
            self.band_active = False
        self.pending_records.append(PendingRecord(number + LATENCY - 1, self.swath, True, number))
        self.active = False
        self.in_line = False
