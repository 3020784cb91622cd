import re

import numpy as np


class Signal:
    """Toggles and time high of each bit of one dumped variable inside a window."""

    def __init__(self, width, bits):
        self.width = width
        self.bits = bits  # bit number in the design for each character of a value, most significant first
        self.value = np.zeros(width, dtype=bool)
        self.known = np.zeros(width, dtype=bool)
        self.toggles = np.zeros(width, dtype=np.int64)
        self.high_ps = np.zeros(width, dtype=np.int64)
        self.changes = []  # (time, new value) of bit 0 for scalars, kept only where asked
        self.keep_changes = False
        self.since = 0


def declared_bits(width, bit_range):
    if not bit_range:
        return [None] if width == 1 else list(range(width - 1, -1, -1))
    numbers = [int(n) for n in bit_range.strip("[]").split(":")]
    msb, lsb = numbers[0], numbers[-1]
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_header(handle):
    """Returns the time scale in ps and a list of (id, path, name, width, bits)."""
    scale_ps = None
    scopes = []
    variables = []
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
            factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            scale_ps = int(match.group(1)) * factor
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width = int(words[2])
            name = words[4]
            bit_range = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            variables.append((words[3], ".".join(scopes), name, width, declared_bits(width, bit_range)))
        elif words[0] == "$enddefinitions":
            break
    if scale_ps is None:
        raise ValueError("no $timescale in the dump")
    return scale_ps, variables


def scan(handle, signals, scale_ps, begin_ps, end_ps):
    """Reads the value changes after the header; returns the last time stamp in ps."""
    now = 0
    ones = ord("1")

    def change(signal, text):
        if now > signal.since:
            low = max(signal.since, begin_ps)
            high = min(now, end_ps)
            if high > low:
                signal.high_ps += (signal.value & signal.known) * (high - low)
            signal.since = now
        raw = np.frombuffer(text.encode(), dtype=np.uint8)
        if raw.size < signal.width:
            pad = raw[0] if raw[0] in b"xXzZ" else ord("0")
            raw = np.concatenate([np.full(signal.width - raw.size, pad, dtype=np.uint8), raw])
        value = raw == ones
        known = (raw == ones) | (raw == ord("0"))
        if begin_ps < now <= end_ps:
            signal.toggles += (value != signal.value) & known & signal.known
        if signal.keep_changes:
            signal.changes.append((now, text))
        signal.value = value
        signal.known = known

    for line in handle:
        first = line[:1]
        if not first or first == "\n":
            continue
        if first == "#":
            now = int(int(line[1:]) * scale_ps)
            if now > end_ps:
                break
        elif first in "01xXzZ":
            signal = signals.get(line[1:].rstrip("\n"))
            if signal is not None:
                change(signal, first)
        elif first in "bB":
            text, _, code = line[1:].rstrip("\n").partition(" ")
            signal = signals.get(code)
            if signal is not None:
                change(signal, text)
    for signal in signals.values():
        low = max(signal.since, begin_ps)
        high = min(now, end_ps)
        if high > low:
            signal.high_ps += (signal.value & signal.known) * (high - low)
        signal.since = now
    return now
