from pkx_lane import LaneConstants, candidate, log2_code, reciprocal

RESET_LIMITS = 0x60C01020
COLUMNS = 2048
PIXELS_PER_BEAT = 32
BEATS_PER_ROW = 64
MAX_ROWS = 1024
PACKET_BEATS = 256
WORDS_PER_BEAT = 8


def amplitude_of(word):
    return (word >> 8) & 0xFF


class WindowTerms:
    """Intermediate values of one window, for corner searches. The decision
    itself always comes from candidate()."""

    def __init__(self, codes, limits, constants):
        c = constants
        h = c.half
        y = {k: codes[k + h] for k in range(-h, h + 1)}
        self.threshold = limits & 0xFF
        self.width_min = (limits >> 8) & 0xFF
        self.width_max = (limits >> 16) & 0xFF
        self.asym_max = (limits >> 24) & 0xFF
        self.codes = y
        self.center_code = y[0]
        self.peak_shape = y[0] >= y[-1] and y[0] >= y[1]
        self.local_max = y[0] > self.threshold and self.peak_shape
        self.s0 = sum(y.values())
        self.s1 = sum(k * v for k, v in y.items())
        self.s2 = sum(k * k * v for k, v in y.items())
        self.left = sum(v for k, v in y.items() if k < 0)
        self.right = sum(v for k, v in y.items() if k > 0)
        self.asym = abs(self.left - self.right)
        self.d = c.k2 * self.s0 - c.window_rows * self.s2
        self.u = c.k4 * self.s0 - c.k2 * self.s2
        self.delta8 = None
        self.afx = None
        self.amplitude = None
        self.width16 = None
        self.width = None
        if self.d <= 0:
            return
        rm, exponent = reciprocal(self.d)
        self.delta8 = (c.c1q * self.s1 * rm) >> (11 + exponent)
        self.afx = (self.u * c.ku + self.s1 * self.delta8 * c.kv) >> 16
        self.amplitude = min(255, max(1, (self.afx + 128) >> 8))
        self.width16 = c.width_table[exponent & 1][rm >> 9] >> (exponent >> 1)
        self.width = min(255, self.width16)

    @property
    def offset_ok(self):
        return self.delta8 is not None and -256 <= self.delta8 <= 256


def column_survivor(column_codes, limits, constants, observer=None, column=None):
    """Survivor of one column over a whole profile, 0 when there is none."""
    h = constants.half
    threshold = limits & 0xFF
    stored = 0
    for center in range(h, len(column_codes) - h):
        y0 = column_codes[center]
        result = None
        if y0 > threshold and y0 >= column_codes[center - 1] and y0 >= column_codes[center + 1]:
            result = candidate(column_codes[center - h:center + h + 1], limits, center, constants)
        if center == h:
            stored = 0

        updated = stored
        if result is not None and (stored == 0 or amplitude_of(result) > amplitude_of(stored)):
            updated = result
        if observer is not None:
            observer(column, center, column_codes[center - h:center + h + 1], result, stored, updated)
        stored = updated
    return stored


def packet_words(code_rows, limits, constants, observer=None):
    """The 2,048 result words of a clean profile, column order."""
    if len(code_rows) < constants.window_rows:
        return [0] * COLUMNS
    columns = list(zip(*code_rows))
    return [column_survivor(columns[n], limits, constants, observer, n) for n in range(COLUMNS)]


def packet_beats(words):
    """Group 2,048 words into 256 beats, column 8b+i in bits 32i+31:32i."""
    beats = []
    for b in range(PACKET_BEATS):
        value = 0
        for i in range(WORDS_PER_BEAT):
            value |= words[WORDS_PER_BEAT * b + i] << (32 * i)
        beats.append(value)
    return beats


def packet_outcome(end_cycle, pending_last_beat_cycle):
    """Drop rule of a profile that ends while a packet is pending."""
    if pending_last_beat_cycle is None or end_cycle > pending_last_beat_cycle:
        return "sent"
    if pending_last_beat_cycle - end_cycle >= 16:
        return "dropped"
    return "free"


class AmbiguousStimulus(Exception):
    pass


class Profile:
    def __init__(self, number, tag, first_beat):
        self.number = number
        self.tag = tag
        self.first_beat = first_beat
        self.copy_beat = None
        self.end_beat = None
        self.ended_by_sop = False
        self.errored = False
        self.abandoned = False
        self.errors = 0
        self.rows = []

    @property
    def ended(self):
        return self.end_beat is not None

    def packet(self, limits, constants):
        """Expected words, or None where the data is not specified."""
        if self.errored or self.abandoned:
            return None
        return packet_words(self.rows, limits, constants)


class PortModel:
    """The pixel port as the specification's profile protocol sees it."""

    def __init__(self, window_rows):
        self.constants = LaneConstants(window_rows)
        self.profiles = []
        self.tag = 0
        self.open = None
        self.ignoring = True
        self.clear_counters()

    def clear_counters(self):
        self.profiles_ended = 0
        self.error_events = 0
        self.protocol = False

    # RESET
    def core_reset(self):
        if self.open is not None:
            self.open.abandoned = True
            self.open.rows = []
            self.open = None
        self.ignoring = True
        self.clear_counters()

    # EVENTS
    def _error(self, profile):
        self.error_events += 1
        self.protocol = True
        if profile is not None:
            profile.errors += 1
            if not profile.errored:
                profile.errored = True
                profile.rows = []

    def _end(self, profile, beat_index, by_sop):
        profile.end_beat = beat_index
        profile.ended_by_sop = by_sop
        self.profiles_ended += 1
        self.open = None

    def _start(self, beat_index, sor):
        self.tag ^= 1
        profile = Profile(len(self.profiles), self.tag, beat_index)
        self.profiles.append(profile)
        self.open = profile
        self.ignoring = False
        self.row_index = 0
        self.beats_in_row = 0
        self.overflow = False
        self.long_row = None
        self.row_codes = []
        if not sor:
            self._error(profile)
        return profile

    def _take(self, profile, pixels):
        if self.row_index == self.constants.window_rows - 1 and self.beats_in_row == 0:
            profile.copy_beat = self.beat_index
        self.beats_in_row += 1
        if not profile.errored:
            self.row_codes.extend(log2_code(p) for p in pixels)
            if self.beats_in_row == BEATS_PER_ROW:
                profile.rows.append(self.row_codes)
                self.row_codes = []

    def _new_row(self, profile):
        if self.beats_in_row < BEATS_PER_ROW:
            self._error(profile)
        self.row_index += 1
        self.beats_in_row = 0
        self.row_codes = []
        if self.row_index == MAX_ROWS:
            self.overflow = True
            self._error(profile)
        elif self.row_index > MAX_ROWS:
            raise AmbiguousStimulus("rows past the 1,025th are not specified")

    def beat(self, beat_index, pixels, sop, sor, eop):
        """One valid beat outside reset. Returns (profiles ended, error events)."""
        self.beat_index = beat_index
        ended_before = self.profiles_ended
        errors_before = self.error_events

        if sop:
            if self.open is not None:
                self._error(self.open)
                self._end(self.open, beat_index, True)
            profile = self._start(beat_index, sor)
            self._take(profile, pixels)
        elif self.open is None:
            if not self.ignoring:
                self._error(None)
            return self.profiles_ended - ended_before, self.error_events - errors_before
        else:
            profile = self.open
            if self.overflow:
                if sor:
                    raise AmbiguousStimulus("rows past the 1,025th are not specified")
            elif sor:
                self._new_row(profile)
                if not self.overflow:
                    self._take(profile, pixels)
            elif self.beats_in_row == BEATS_PER_ROW:
                if eop:
                    raise AmbiguousStimulus("pix_eop on a dropped 65th beat is not specified")
                if self.long_row == self.row_index:
                    raise AmbiguousStimulus("a 66th beat of a row is not specified")
                self.long_row = self.row_index
                self._error(profile)
                return self.profiles_ended - ended_before, self.error_events - errors_before
            else:
                self._take(profile, pixels)

        if eop and self.open is profile:
            if not self.overflow and self.beats_in_row != BEATS_PER_ROW:
                self._error(profile)
            self._end(profile, beat_index, False)
        return self.profiles_ended - ended_before, self.error_events - errors_before
