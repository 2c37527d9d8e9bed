# Timing windows and ambiguity checks

from bisect import bisect_left

# Cycles over which a register read may sample its value, counted from the read's beat
SAMPLE_SPAN = 8


class AmbiguousTiming(Exception):
    def __init__(self, segment, cycle, rule):
        super().__init__(f"segment {segment}, cycle {cycle}: {rule}")
        self.segment = segment
        self.cycle = cycle
        self.rule = rule


class SpecGap(Exception):
    def __init__(self, segment, cycle, rule):
        super().__init__(f"segment {segment}, cycle {cycle}: the specification leaves this open: {rule}")
        self.segment = segment
        self.cycle = cycle
        self.rule = rule


class ReadyTrack:
    """The m_axis_tready value of every cycle of a segment, high beyond its end."""

    def __init__(self, ready):
        self.length = len(ready)
        self.highs = [cycle for cycle, value in enumerate(ready) if value]
        self.lows = [cycle for cycle, value in enumerate(ready) if not value]

    def nth_high(self, start, count):
        start = max(start, 0)
        if start >= self.length:
            return start + count - 1
        index = bisect_left(self.highs, start)
        available = len(self.highs) - index
        if available >= count:
            return self.highs[index + count - 1]
        return self.length + (count - available) - 1

    def last_low_before(self, cycle):
        index = bisect_left(self.lows, cycle)
        return self.lows[index - 1] if index else None

    def any_low(self, first, last):
        index = bisect_left(self.lows, first)
        return index < len(self.lows) and self.lows[index] <= last

    def quiet_after(self, start, span):
        """First cycle c >= start + span with m_axis_tready high over [c - span, c)."""
        cycle = start + span
        while True:
            low = self.last_low_before(cycle)
            if low is None or low < cycle - span:
                return cycle
            cycle = low + 1 + span


class Signal:
    """A status bit whose changes each fall somewhere inside a window of cycles."""

    def __init__(self, name, initial=0):
        self.name = name
        self.initial = initial
        self.changes = []

    def change(self, first, last, value):
        window = [first, last, value]
        self.changes.append(window)
        return window

    def value(self, cycle, segment):
        value = self.initial
        for first, last, new in self.changes:
            if last < cycle:
                value = new
            elif first > cycle + SAMPLE_SPAN:
                break
            else:
                raise AmbiguousTiming(segment, cycle, f"read of {self.name} while it may change ({first}..{last})")
        return value


class Counter:
    """A 16-bit saturating counter whose events each fall inside a window of cycles."""

    def __init__(self, name):
        self.name = name
        self.events = []

    def add(self, first, last):
        window = [first, last]
        self.events.append(window)
        return window

    def value(self, cycle, segment):
        count = 0
        for first, last in self.events:
            if last < cycle:
                count += 1
            elif first <= cycle + SAMPLE_SPAN:
                raise AmbiguousTiming(segment, cycle, f"read of {self.name} while it may count ({first}..{last})")
        return min(count, 0xFFFF)
