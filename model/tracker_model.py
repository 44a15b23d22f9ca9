#!/usr/bin/env python3
# Tracker reference model

import argparse
import cmath
import math
import random
import sys
import textwrap
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LINES = 8
ENTRIES = 28
GROUPS = 256
LANES = 4

ONE_L = 1 << 14
ONE_X = 1 << 16
ONE_D = 1 << 20
ONE_ALPHA = 1 << 22
D_MAX = (1 << 24) - 1
GAIN_MAX = 65535

# The files in tests/cases are written by `python3 model/tracker_model.py --vectors`
# and runs/model_error.rst by `python3 model/tracker_model.py --error`.
VECTOR_SEED = 1931
ERROR_SEED = 2604
SELFTEST_SEED = 77

# Limits that the fixed-point model must keep against the double model on
# realistic groups, about twice the largest error of the error analysis.
BOUND_STEP_L_LSB = 4
BOUND_STEP_D_LSB = 128
BOUND_STEP_GAIN_LSB = 4
BOUND_L_LSB = 160
BOUND_D_RELATIVE = 0.016


def entry_index(i, j):
    return 7 * j - j * (j - 1) // 2 + (i - j - 1)


ENTRY_ROW_COLUMN = [(i, j) for j in range(LINES) for i in range(j + 1, LINES)]


# fixed-point helpers

class Peaks:
    # Full scale of each quantity, so a value at or beyond it saturates.
    LIMITS = {
        "magnitude": 1 << 28,
        "d": 1 << 24,
        "w": 1 << 27,
        "alpha": 1 << 27,
        "beta": 1 << 19,
        "x": 1 << 19,
        "L": 1 << 15,
        "gain": 1 << 16,
    }

    def __init__(self):
        self.peak = dict.fromkeys(self.LIMITS, 0)
        self.saturated = dict.fromkeys(self.LIMITS, 0)
        self.smallest_d = None

    def note(self, name, value):
        size = abs(value)
        if size > self.peak[name]:
            self.peak[name] = size
        limit = self.LIMITS[name]
        if value >= limit or value < -limit:
            self.saturated[name] += 1

    def merge(self, other):
        for name in self.LIMITS:
            self.peak[name] = max(self.peak[name], other.peak[name])
            self.saturated[name] += other.saturated[name]
        if other.smallest_d is not None:
            if self.smallest_d is None or other.smallest_d < self.smallest_d:
                self.smallest_d = other.smallest_d


def saturate(value, bits, name=None, peaks=None):
    if peaks is not None:
        peaks.note(name, value)
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def gain_from(d_new, q, shift):
    # Saturate at d' = 2^16 too, where the root would be 65536.
    if d_new <= 1 << 16:
        return GAIN_MAX
    return math.isqrt(q << (shift + 1))


def gain_of_diagonal(d):
    if d <= 1 << 16:
        return GAIN_MAX
    shift = 24 - d.bit_length()
    return gain_from(d, (1 << 47) // (d << shift), shift)


# pivot and entry arithmetic

def pivot_step(pr, pi, d, alpha, peaks=None):
    magnitude = (pr * pr + pi * pi) >> 12
    s = d + ((alpha * magnitude) >> 22)
    if peaks is not None:
        peaks.note("magnitude", magnitude)
        peaks.note("d", s)
        if peaks.smallest_d is None or s < peaks.smallest_d:
            peaks.smallest_d = s
    if s <= 0:
        return None
    d_new = min(s, D_MAX)

    # normalise and take the reciprocal
    shift = 24 - d_new.bit_length()
    q = (1 << 47) // (d_new << shift)
    w = saturate((alpha * q << shift) >> 29, 28, "w", peaks)

    # form beta from conj(p), then the next alpha from the old d
    beta = (saturate((w * pr) >> 20, 20, "beta", peaks),
            saturate((-(w * pi)) >> 20, 20, "beta", peaks))
    alpha_next = saturate((w * d) >> 18, 28, "alpha", peaks)

    gain = gain_from(d_new, q, shift)
    if peaks is not None and d_new > 1 << 16:
        peaks.note("gain", gain)
    return d_new, beta, alpha_next, gain


def entry_step(pivot, entry, x, beta, peaks=None):
    pr, pi = pivot
    lr, li = entry
    xr, xi = x
    br, bi = beta

    # reduce x_i by the pivot
    ur = pr * lr - pi * li
    uq = pr * li + pi * lr
    xr = saturate(xr - ((ur + (1 << 13)) >> 14), 20, "x", peaks)
    xi = saturate(xi - ((uq + (1 << 13)) >> 14), 20, "x", peaks)

    # update L_ij with the new x_i
    vr = br * xr - bi * xi
    vq = br * xi + bi * xr
    lr = saturate(lr + ((vr + (1 << 17)) >> 18), 16, "L", peaks)
    li = saturate(li + ((vq + (1 << 17)) >> 18), 16, "L", peaks)
    return (xr, xi), (lr, li)


@dataclass
class Outcome:
    L: list
    d: list
    gains: list
    rejected: int = None


def correct_group(L, d, x_packet, downdate, pivot=pivot_step, peaks=None, entry=entry_step):
    x = [(xr << 2, xi << 2) for xr, xi in x_packet]
    alpha = -ONE_ALPHA if downdate else ONE_ALPHA
    new_L = list(L)
    new_d = list(d)
    gains = [0] * LINES

    for j in range(LINES):
        result = pivot(x[j][0], x[j][1], d[j], alpha, peaks)
        if result is None:
            return Outcome(list(L), list(d), None, j)
        new_d[j], beta, alpha, gains[j] = result
        for i in range(j + 1, LINES):
            e = entry_index(i, j)
            x[i], new_L[e] = entry(x[j], new_L[e], x[i], beta, peaks)
    return Outcome(new_L, new_d, gains)


# double-precision recurrence

def correct_group_float(L, d, x, alpha):
    x = list(x)
    new_L = list(L)
    new_d = list(d)
    gains = [0.0] * LINES

    for j in range(LINES):
        p = x[j]
        s = d[j] + alpha * abs(p) ** 2
        if s <= 0:
            return Outcome(list(L), list(d), None, j)
        w = alpha / s
        beta = w * p.conjugate()
        alpha = w * d[j]
        new_d[j] = s
        gains[j] = 1 / math.sqrt(s)
        for i in range(j + 1, LINES):
            e = entry_index(i, j)
            x[i] = x[i] - p * new_L[e]
            new_L[e] = new_L[e] + beta * x[i]
    return Outcome(new_L, new_d, gains)


def factor_float(A):
    L = [0j] * ENTRIES
    d = [0.0] * LINES
    full = [[1 + 0j if i == k else 0j for k in range(LINES)] for i in range(LINES)]
    for j in range(LINES):
        d[j] = (A[j][j] - sum(abs(full[j][k]) ** 2 * d[k] for k in range(j))).real
        for i in range(j + 1, LINES):
            total = A[i][j] - sum(full[i][k] * full[j][k].conjugate() * d[k] for k in range(j))
            full[i][j] = total / d[j]
            L[entry_index(i, j)] = full[i][j]
    return L, d


def rebuild(L, d):
    full = [[1 + 0j if i == k else 0j for k in range(LINES)] for i in range(LINES)]
    for e, (i, j) in enumerate(ENTRY_ROW_COLUMN):
        full[i][j] = L[e]
    return [[sum(full[i][k] * d[k] * full[m][k].conjugate() for k in range(min(i, m) + 1))
             for m in range(LINES)] for i in range(LINES)]


def add_outer(A, x, alpha):
    return [[A[i][m] + alpha * x[i] * x[m].conjugate() for m in range(LINES)]
            for i in range(LINES)]


def relative_difference(A, B):
    top = sum(abs(A[i][m] - B[i][m]) ** 2 for i in range(LINES) for m in range(LINES))
    bottom = sum(abs(B[i][m]) ** 2 for i in range(LINES) for m in range(LINES))
    return math.sqrt(top / bottom)


def to_float(L, d):
    return ([complex(lr, li) / ONE_L for lr, li in L], [v / ONE_D for v in d])


# tracker: registers, packets, egress

REG_ID = 0x00
REG_CONTROL = 0x01
REG_INITIAL_DIAGONAL = 0x02
REG_STATUS = 0x03
REG_COMMIT_COUNT = 0x04
REG_REJECT_COUNT = 0x05
REG_MALFORMED_COUNT = 0x06
ID_VALUE = 0x4A4E0002

TYPE_CORRECTION = 0x01
TYPE_INITIALIZE = 0x02
TYPE_WRITE = 0x03
TYPE_READ = 0x04
PACKET_BEATS = {TYPE_CORRECTION: 3, TYPE_INITIALIZE: 1, TYPE_WRITE: 1, TYPE_READ: 1}

READ_BASE = 0x800
EVENT_BASE = 0xC00
MASK32 = 0xFFFFFFFF


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pairs(pairs):
    word = 0
    for m, (re, im) in enumerate(pairs):
        word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (32 * m)
    return word


def unpack_pairs(word, count=4):
    return [(to_signed(word >> (32 * m), 16), to_signed(word >> (32 * m + 16), 16))
            for m in range(count)]


def result_words(group, L, gains):
    words = []
    for w in range(7):
        words.append(((group << 3) | w, pack_pairs(L[4 * w:4 * w + 4])))
    gain_word = 0
    for n, gain in enumerate(gains):
        gain_word |= gain << (16 * n)
    words.append(((group << 3) | 7, gain_word))
    return words


def header(kind, fields=0):
    return (kind << 120) | fields


def correction_packet(group, downdate, x):
    return [(0, header(TYPE_CORRECTION, group | (int(downdate) << 8))),
            (0, pack_pairs(x[0:4])),
            (1, pack_pairs(x[4:8]))]


def initialize_packet(group=0, all_groups=False):
    return [(1, header(TYPE_INITIALIZE, group | (int(all_groups) << 9)))]


def write_packet(address, value):
    return [(1, header(TYPE_WRITE, (address << 16) | (value << 32)))]


def read_packet(address):
    return [(1, header(TYPE_READ, address << 16))]


class Tracker:
    def __init__(self):
        self.clear_words = self.reset()

    def reset(self):
        self.control = 1
        self.initial_diagonal = 0x100000
        self.commit_count = 0
        self.reject_count = 0
        self.malformed_count = 0
        self.beats = []
        self.factor = [[(0, 0)] * ENTRIES for _ in range(GROUPS)]
        self.diagonal = [[self.initial_diagonal] * LINES for _ in range(GROUPS)]
        words = []
        for group in range(GROUPS):
            words += self.clear(group, self.initial_diagonal)
        return words

    def clear(self, group, diagonal):
        self.factor[group] = [(0, 0)] * ENTRIES
        self.diagonal[group] = [diagonal] * LINES
        return result_words(group, self.factor[group], [gain_of_diagonal(diagonal)] * LINES)

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_INITIAL_DIAGONAL: self.initial_diagonal,
            REG_STATUS: (1 << LANES) - 1,
            REG_COMMIT_COUNT: self.commit_count,
            REG_REJECT_COUNT: self.reject_count,
            REG_MALFORMED_COUNT: self.malformed_count,
        }
        return values.get(address, 0)

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_INITIAL_DIAGONAL:
            self.initial_diagonal = value & 0xFFFFFF
        # Restart a counter on a write
        # The model has no cycles, so the events that the RTL counts in the write's own cycle come
        # after the write here, and the counts after each packet agree with the RTL's.
        elif address == REG_COMMIT_COUNT:
            self.commit_count = 0
        elif address == REG_REJECT_COUNT:
            self.reject_count = 0
        elif address == REG_MALFORMED_COUNT:
            self.malformed_count = 0

    def accept(self, last, data):
        self.beats.append(data)
        if not last:
            return []
        beats, self.beats = self.beats, []
        kind = (beats[0] >> 120) & 0xFF
        if PACKET_BEATS.get(kind) != len(beats):
            self.malformed_count = (self.malformed_count + 1) & MASK32
            return []
        return self.execute(kind, beats)

    def accept_packet(self, packet):
        words = []
        for last, data in packet:
            words += self.accept(last, data)
        return words

    def execute(self, kind, beats):
        head = beats[0]
        if kind == TYPE_CORRECTION:
            group = head & 0xFF
            downdate = (head >> 8) & 1
            x = unpack_pairs(beats[1]) + unpack_pairs(beats[2])
            outcome = correct_group(self.factor[group], self.diagonal[group], x, downdate)
            if outcome.rejected is not None:
                self.reject_count = (self.reject_count + 1) & MASK32
                if self.control & 1:
                    return [(EVENT_BASE + group, outcome.rejected)]
                return []
            self.factor[group] = outcome.L
            self.diagonal[group] = outcome.d
            self.commit_count = (self.commit_count + 1) & MASK32
            return result_words(group, outcome.L, outcome.gains)

        if kind == TYPE_INITIALIZE:
            diagonal = self.initial_diagonal
            groups = range(GROUPS) if (head >> 9) & 1 else [head & 0xFF]
            words = []
            for group in groups:
                words += self.clear(group, diagonal)
            return words

        address = (head >> 16) & 0xFF
        if kind == TYPE_WRITE:
            self.write_register(address, (head >> 32) & MASK32)
            return []
        return [(READ_BASE + address, self.read_register(address))]


# slot table

SLOT_TABLE = [
    (0, "pivot", None, 0), (10, "entry", 1, 0), (13, "entry", 6, 0), (14, "entry", 3, 0),
    (16, "pivot", None, 1), (17, "entry", 2, 0), (19, "entry", 5, 0), (21, "entry", 7, 0),
    (26, "entry", 2, 1), (27, "entry", 5, 1), (29, "entry", 7, 1), (31, "entry", 4, 0),
    (32, "pivot", None, 2), (35, "entry", 3, 1), (37, "entry", 4, 1), (42, "entry", 3, 2),
    (43, "entry", 4, 2), (45, "entry", 5, 2), (48, "pivot", None, 3), (51, "entry", 7, 2),
    (56, "entry", 6, 1), (58, "entry", 4, 3), (61, "entry", 5, 3), (64, "pivot", None, 4),
    (66, "entry", 7, 3), (69, "entry", 6, 2), (74, "entry", 5, 4), (75, "entry", 7, 4),
    (77, "entry", 6, 3), (80, "pivot", None, 5), (83, "entry", 6, 4), (90, "entry", 6, 5),
    (95, "entry", 7, 5), (96, "pivot", None, 6), (106, "entry", 7, 6), (112, "pivot", None, 7),
]

ROUND = 36
LIFETIME = 144
COMMIT_TIME = 143

PIVOT_READ_ALPHA = 3
PIVOT_DIAGONAL = 6
PIVOT_BETA = 18
PIVOT_GAIN = 29
ENTRY_BANK_SAMPLE = 1
ENTRY_NEW_X = 5
ENTRY_READ_BETA = 9
ENTRY_BANK_WRITE = 12

# A group comes back five lifetimes later, so every bank read must see the
# writes of the group's last committed lifetime.
GROUP_REUSE = 5

# Restore timing is not in the pipeline tables. The check reads one undo word
# a cycle from every bank and writes it back three cycles later.
DRAIN = 13
RESTORE_WORDS = 7
RESTORE_WRITE = 3
RESTORE_STALL = DRAIN + RESTORE_WORDS + RESTORE_WRITE


def check_address_map():
    problems = []
    for b in range(4):
        words = set()
        for k in range(64):
            for e in range(b, ENTRIES, 4):
                words.add(7 * k + e // 4)
        undo = set()
        for c in range(4):
            for e in range(ENTRIES):
                if (e + 2) % 4 == b:
                    undo.add(448 + 7 * c + e // 4)
        if len(words) != 64 * 7 or max(words) >= 448:
            problems.append(f"bank {b}: factor words overlap or reach the undo log")
        if len(undo) != 28 or max(undo) > 511:
            problems.append(f"bank {b}: undo log words overlap or leave the bank")
    return problems


@dataclass
class SlotRun:
    problems: list
    commits: list
    stalls: list
    restores: list


def check_slots(table, lifetimes=10, requests=None, rejections=None, forced=None, stall_at_flag=False):
    problems = []
    residues = [t % ROUND for t, *_ in table]
    if len(table) != ROUND or len(set(residues)) != ROUND:
        problems.append("local times are not 36 distinct residues modulo 36")
    slots = {}
    for t, kind, i, j in table:
        slots.setdefault(t, []).append((kind, i, j))
    by_residue = {t % ROUND: t for t in slots}
    requests = dict(requests or {})
    rejections = dict(rejections or {})
    forced = dict(forced or {})

    context = []
    for c in range(4):
        context.append({"x": [None] * LINES, "d": [None] * LINES, "alpha": None,
                        "beta": [None, None], "gain": [None] * LINES})
    bank = {}
    undo = {}
    old_values = {}
    masks = defaultdict(dict)
    sampled = {}
    flagged = set()
    pending = []
    events = defaultdict(list)
    write_cycles = defaultdict(list)
    port_a = defaultdict(int)
    port_b = defaultdict(int)
    commits = []
    stall_log = []
    restores = []

    def problem(text):
        if len(problems) < 50:
            problems.append(text)

    def committed_before(life):
        earlier = life - GROUP_REUSE
        while earlier >= 0 and earlier in rejections:
            earlier -= GROUP_REUSE
        return earlier if earlier >= 0 else "clear"

    def load(c, life):
        context[c] = {"x": [(life, 0)] * LINES, "d": [(life, "old")] * LINES,
                      "alpha": (life, 0), "beta": [None, None], "gain": [None] * LINES}

    def read(cycle, c, name, index, expected, what):
        events[cycle].append(("read", c, name, index, expected, what))

    def write(cycle, c, name, index, value, life):
        events[cycle].append(("write", c, name, index, value, life))
        write_cycles[life].append(cycle)

    def issue(T, cycle):
        owners = []
        for c in range(4):
            if T < ROUND * c:
                continue
            t = (T - ROUND * c) % LIFETIME
            n = (T - ROUND * c) // LIFETIME
            if t in slots and n < lifetimes:
                owners.append((c, t, n))
        full = ROUND * 3 <= T < LIFETIME * lifetimes
        if len(owners) > 1 or (full and len(owners) != 1):
            problem(f"T {T}: {len(owners)} contexts own the cycle")
        if not owners:
            return
        c, t, n = owners[0]
        formula = ((T // ROUND) - by_residue.get(T % ROUND, -ROUND) // ROUND) % 4
        if formula != c:
            problem(f"T {T}: context {c} owns the slot, the table rule gives {formula}")
        life = 4 * n + c
        group = life % GROUP_REUSE
        previous = committed_before(life)

        # issue nothing for a rejected context
        if life in flagged:
            return

        for kind, i, j in slots[t]:
            if kind == "pivot":
                read(cycle, c, "x", j, (life, j), f"pivot {j} x_{j}")
                read(cycle, c, "d", j, (life, "old"), f"pivot {j} d_{j}")
                read(cycle + PIVOT_READ_ALPHA, c, "alpha", None, (life, j), f"pivot {j} alpha")
                write(cycle + PIVOT_DIAGONAL, c, "d", j, (life, "new"), life)
                write(cycle + PIVOT_BETA, c, "beta", j % 2, (life, j), life)
                write(cycle + PIVOT_BETA, c, "alpha", None, (life, j + 1), life)
                write(cycle + PIVOT_GAIN, c, "gain", j, (life, j), life)
                if rejections.get(life) == j:
                    events[cycle + PIVOT_DIAGONAL].append(("reject", c, life))
            else:
                e = entry_index(i, j)
                read(cycle, c, "x", i, (life, j), f"entry ({i},{j}) x_{i}")
                read(cycle, c, "x", j, (life, j), f"entry ({i},{j}) pivot x_{j}")
                events[cycle + ENTRY_BANK_SAMPLE].append(("bank_read", e % 4, (group, e), previous,
                                                          life, f"entry ({i},{j}) L of group {group}"))
                write(cycle + ENTRY_NEW_X, c, "x", i, (life, j + 1), life)
                read(cycle + ENTRY_READ_BETA, c, "beta", j % 2, (life, j), f"entry ({i},{j}) beta")
                events[cycle + ENTRY_BANK_WRITE].append(("bank_write", e % 4, (group, e), life,
                                                         (e + 2) % 4, c))
                write_cycles[life].append(cycle + ENTRY_BANK_WRITE)

    def boundaries(T, cycle):
        for c in range(4):
            if T < ROUND * c - 1:
                continue
            t = (T - ROUND * c) % LIFETIME
            n = (T - ROUND * c) // LIFETIME
            if t != COMMIT_TIME:
                continue
            if n >= 0 and 4 * n + c not in rejections:
                events[cycle].append(("commit", c, 4 * n + c))
            if n + 1 < lifetimes:
                events[cycle].append(("load", c, 4 * (n + 1) + c))

    def restore(life, start):
        # Sample the written mask once the pipelines have drained.
        c = life % 4
        group = life % GROUP_REUSE
        restores.append((life, start))
        events[start + DRAIN].append(("sample", life))
        for word in range(RESTORE_WORDS):
            events[start + DRAIN + word].append(("undo_read", c, life, group, word))
        events[start + RESTORE_STALL].append(("restored", life, group))

    def process(cycle):
        batch = events.pop(cycle, [])
        for event in batch:
            kind = event[0]
            if kind == "read":
                _, c, name, index, expected, what = event
                have = context[c][name] if index is None else context[c][name][index]
                if have != expected:
                    problem(f"cycle {cycle}: {what} of context {c} sees {have}, needs {expected}")
            elif kind == "bank_read":
                _, b, key, expected, life, what = event
                port_a[(b, cycle)] += 1
                have = bank.get(key, "clear")
                old_values[(life, key[1])] = have
                if have != expected:
                    problem(f"cycle {cycle}: {what} reads lifetime {have}, needs {expected}")
            elif kind == "commit":
                _, c, life = event
                commits.append((c, life, cycle))
                late = [w for w in write_cycles.pop(life, []) if w >= cycle]
                if late:
                    problem(f"cycle {cycle}: lifetime {life} commits before writes at {sorted(late)}")
                for j in range(LINES):
                    if context[c]["gain"][j] != (life, j) or context[c]["d"][j] != (life, "new"):
                        problem(f"cycle {cycle}: lifetime {life} commits without d' or gain {j}")
            elif kind == "sample":
                sampled[event[1]] = dict(masks[event[1]])
            elif kind == "undo_read":
                _, c, life, group, word = event
                for e, old in sampled[life].items():
                    if e // 4 != word:
                        continue
                    port_a[((e + 2) % 4, cycle)] += 1
                    if undo.get((c, e)) != (life, old):
                        problem(f"cycle {cycle}: restore of lifetime {life} finds {undo.get((c, e))} "
                                f"in the undo word of entry {e}")
                    events[cycle + RESTORE_WRITE].append(("restore_write", e % 4, (group, e), old))
            elif kind == "restored":
                _, life, group = event
                expected = committed_before(life)
                wrong = [e for e in range(ENTRIES) if bank.get((group, e), "clear") != expected]
                if wrong:
                    problem(f"cycle {cycle}: restore of lifetime {life} leaves entries {wrong} "
                            f"other than lifetime {expected}")
        written = set()
        for event in batch:
            kind = event[0]
            if kind == "write":
                _, c, name, index, value, life = event
                if (c, name, index) in written:
                    problem(f"cycle {cycle}: two writes of {name} {index} in context {c}")
                written.add((c, name, index))
                if index is None:
                    context[c][name] = value
                else:
                    context[c][name][index] = value
            elif kind == "bank_write":
                _, b, key, life, undo_bank, c = event
                port_b[(b, cycle)] += 1
                port_b[(undo_bank, cycle)] += 1
                if life in sampled:
                    problem(f"cycle {cycle}: entry {key[1]} of lifetime {life} lands after its restore began")
                old = old_values.pop((life, key[1]))
                undo[(c, key[1])] = (life, old)
                masks[life][key[1]] = old
                bank[key] = life
            elif kind == "restore_write":
                _, b, key, old = event
                port_b[(b, cycle)] += 1
                bank[key] = old
            elif kind == "reject":
                flagged.add(event[2])
                pending.append(event[2])
        for event in batch:
            if event[0] == "load":
                load(event[1], event[2])

    # run issue cycle by cycle
    load(0, 0)
    end = LIFETIME * lifetimes + ROUND * 3
    T = 0
    cycle = 0
    stall_left = 0
    held = 0
    while T < end or events or pending:
        # start a restore or a held stall at the round's end
        round_end = T > 0 and T % ROUND == 0
        if not stall_left and pending and (round_end or stall_at_flag):
            restore(pending.pop(0), cycle)
            stall_left = RESTORE_STALL
            stall_log.append((T, stall_left))
        elif not stall_left and held and round_end:
            stall_left, held = held, 0
            stall_log.append((T, stall_left))
        if stall_left:
            stall_left -= 1
        elif T < end:
            issue(T, cycle)
            boundaries(T, cycle)
            held += requests.get(T, 0)
            if forced.get(T):
                stall_left = forced[T]
                stall_log.append((T + 1, stall_left))
            T += 1
        process(cycle)
        cycle += 1

    for (b, cycle), count in sorted(port_a.items()):
        if count > 1:
            problem(f"cycle {cycle}: bank {b} has {count} port-A reads")
    for (b, cycle), count in sorted(port_b.items()):
        if count > 1:
            problem(f"cycle {cycle}: bank {b} has {count} port-B writes")
    missing = sorted(life for life in rejections if life < 4 * lifetimes and life not in sampled)
    if missing:
        problem(f"lifetimes {missing} were never restored")
    return SlotRun(problems, commits, stall_log, restores)


def mutated_tables():
    def moved(changes):
        table = []
        for t, kind, i, j in SLOT_TABLE:
            table.append((changes.get(t, t), kind, i, j))
        return table

    return [
        ("pivot 2 swapped with entry (3,1)", moved({32: 35, 35: 32})),
        ("entry (6,1) swapped with entry (4,3)", moved({56: 58, 58: 56})),
        ("entry (7,6) moved from 106 to 107", moved({106: 107})),
    ]


def run_slots(show=True):
    say = print if show else (lambda *args: None)
    ok = True

    # print the table
    say("slot table (local time t, residue r = t mod 36, round m = t div 36)")
    say(f"{'t':>4} {'r':>3} {'m':>2}  {'slot':<6} {'i':>2} {'j':>2} {'e':>3} {'bank':>4}")
    for t, kind, i, j in sorted(SLOT_TABLE):
        if kind == "pivot":
            say(f"{t:>4} {t % ROUND:>3} {t // ROUND:>2}  pivot  {'':>2} {j:>2} {'':>3} {'':>4}")
        else:
            e = entry_index(i, j)
            say(f"{t:>4} {t % ROUND:>3} {t // ROUND:>2}  entry  {i:>2} {j:>2} {e:>3} {e % 4:>4}")

    def verdict(name, passed, detail=""):
        nonlocal ok
        ok = ok and passed
        say(f"check {name}: {'ok' if passed else 'FAIL'}{' (' + detail + ')' if detail else ''}")

    def first(run, otherwise=""):
        return run.problems[0] if run.problems else otherwise

    def at_round_ends(run):
        return all(T % ROUND == 0 for T, _ in run.stalls)

    # check the entry set and the address map
    entries = sorted(entry_index(i, j) for _, kind, i, j in SLOT_TABLE if kind == "entry")
    pivots = sorted(j for _, kind, _, j in SLOT_TABLE if kind == "pivot")
    verdict("every entry and pivot once", entries == list(range(ENTRIES)) and pivots == list(range(LINES)))
    problems = check_address_map()
    verdict("bank and undo log addresses", not problems, "; ".join(problems))

    # run the table
    lifetimes = 10
    run = check_slots(SLOT_TABLE, lifetimes)
    verdict(f"four contexts, {lifetimes} lifetimes each, no stall", not run.problems,
            first(run, f"{len(run.commits)} commits"))
    for text in run.problems[1:5]:
        say("    " + text)

    # measure the group time
    cycles = sorted(cycle for _, _, cycle in run.commits)
    gaps = sorted(set(b - a for a, b in zip(cycles, cycles[1:])))
    lane = gaps[0] if len(gaps) == 1 else None
    verdict("one commit every 36 cycles a lane", lane == ROUND, f"gaps {gaps}")
    if lane:
        tracker = lane / LANES
        sweep = GROUPS * tracker
        say(f"figures: {lane} cycles a group a lane, {tracker:g} for the tracker, "
            f"{sweep:,.0f} cycles for a sweep of {GROUPS} groups "
            f"({sweep * 8.5 / 1000:.2f} us at 8.5 ns)")
        verdict("tracker 9 cycles a group, sweep 2,304", tracker == 9 and sweep == 2304)

    # hold stall requests to the round's end
    requests = {ROUND * 5 + 7: 3, ROUND * 9 + 20: 13, ROUND * 14 + 30: 40, ROUND * 22 + 35: 1}
    run = check_slots(SLOT_TABLE, lifetimes, requests=requests)
    verdict("stall requests held to the end of the round", not run.problems and at_round_ends(run)
            and len(run.stalls) == len(requests),
            first(run, "stalls before T " + ", ".join(str(T) for T, _ in run.stalls)))

    # reject at every column, twice in one round
    rejections = {6: 0, 9: 7, 13: 2, 21: 5, 26: 1, 29: 6, 30: 3, 33: 4}
    run = check_slots(SLOT_TABLE, lifetimes, requests=requests, rejections=rejections)
    verdict("rejections restored at the end of the round",
            not run.problems and at_round_ends(run) and len(run.restores) == len(rejections),
            first(run, f"{len(run.restores)} restores of {RESTORE_STALL} cycles, "
                       f"{len(run.commits)} commits, stalls before T "
                       + ", ".join(str(T) for T, _ in run.stalls)))
    for text in run.problems[1:5]:
        say("    " + text)

    # stall inside a round
    run = check_slots(SLOT_TABLE, lifetimes, forced={ROUND * 6 + 18: 13})
    verdict("a stall inside a round is caught", bool(run.problems), first(run, "not caught"))

    # stall as soon as a rejection is found
    run = check_slots(SLOT_TABLE, lifetimes, rejections={10: 5}, stall_at_flag=True)
    verdict("a rejection stall inside a round is caught", bool(run.problems), first(run, "not caught"))

    # break one rule at a time
    for name, table in mutated_tables():
        run = check_slots(table, 4)
        verdict(f"mutated table caught: {name}", bool(run.problems), first(run, "not caught"))
    return ok


# error analysis

def random_channel(rng):
    H = [[0j] * LINES for _ in range(LINES)]
    for i in range(LINES):
        for k in range(LINES):
            if i == k:
                H[i][k] = cmath.rect(rng.uniform(0.9, 1.1), rng.uniform(0, 2 * math.pi))
            else:
                coupling = 10 ** (rng.uniform(-30, -20) / 20)
                H[i][k] = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * coupling / math.sqrt(2)
    return H


def drift_channel(rng, H, step):
    for i in range(LINES):
        for k in range(LINES):
            if i != k:
                H[i][k] += complex(rng.gauss(0, 1), rng.gauss(0, 1)) * abs(H[i][k]) * step


def quantize_packet(x):
    def one(value):
        return max(-32768, min(32767, round(value * ONE_L)))
    return [(one(v.real), one(v.imag)) for v in x]


def packet_to_complex(x):
    return [complex(re, im) / ONE_L for re, im in x]


def channel_vector(rng, H, scale):
    s = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(LINES)]
    return [scale * sum(H[i][k] * s[k] for k in range(LINES)) for i in range(LINES)]


class ErrorStatistics:
    def __init__(self):
        self.values = defaultdict(list)
        self.peaks = Peaks()
        self.corrections = 0
        self.rejected = 0
        self.disagreements = 0
        self.by_count = {}

    def add(self, name, value):
        self.values[name].append(value)

    def largest(self, name):
        return max(self.values[name]) if self.values[name] else 0.0

    def largest_early(self, count):
        return max((v for n, v in self.by_count.items() if n < count), default=0.0)

    def largest_late(self, count):
        end = max(self.by_count, default=0)
        return max((v for n, v in self.by_count.items() if n > end - count), default=0.0)

    def rms(self, name):
        data = self.values[name]
        return math.sqrt(sum(v * v for v in data) / len(data)) if data else 0.0


def compare_states(stats, fixed, double, gains, true_A):
    L_fixed, d_fixed = to_float(fixed.L, fixed.d)
    for (lr, li), value in zip(fixed.L, double.L):
        stats.add("L_lsb", abs(lr - value.real * ONE_L))
        stats.add("L_lsb", abs(li - value.imag * ONE_L))
        stats.add("L_abs", abs(complex(lr, li) / ONE_L - value))
    for v, value in zip(fixed.d, double.d):
        stats.add("d_lsb", abs(v - value * ONE_D))
        stats.add("d_relative", abs(v / ONE_D - value) / value)
    for g, value in zip(gains, double.d):
        exact = 1 / math.sqrt(value)
        stats.add("gain_lsb", abs(g - exact * ONE_L))
        stats.add("gain_relative", abs(g / ONE_L - exact) / exact)
    stats.add("reconstruction", relative_difference(rebuild(L_fixed, d_fixed), true_A))
    stats.add("double_reconstruction", relative_difference(rebuild(double.L, double.d), true_A))


def floor_entry_step(pivot, entry, x, beta, peaks=None):
    # Plain floors in place of rounding. The error analysis runs it only to
    # show the drift that made the entry arithmetic round to nearest.
    pr, pi = pivot
    lr, li = entry
    xr, xi = x
    br, bi = beta
    xr = saturate(xr - ((pr * lr - pi * li) >> 14), 20, "x", peaks)
    xi = saturate(xi - ((pr * li + pi * lr) >> 14), 20, "x", peaks)
    lr = saturate(lr + ((br * xr - bi * xi) >> 18), 16, "L", peaks)
    li = saturate(li + ((br * xi + bi * xr) >> 18), 16, "L", peaks)
    return (xr, xi), (lr, li)


def compare_step(stats, before, after, x, alpha):
    L, d = to_float(before.L, before.d)
    exact = correct_group_float(L, d, x, alpha)
    for (lr, li), value in zip(after.L, exact.L):
        stats.add("step_L_lsb", max(abs(lr - value.real * ONE_L), abs(li - value.imag * ONE_L)))
    for v, value in zip(after.d, exact.d):
        stats.add("step_d_lsb", abs(v - value * ONE_D))
    for g, value in zip(after.gains, exact.d):
        stats.add("step_gain_lsb", abs(g - ONE_L / math.sqrt(value)))


def track_group(rng, stats, steps, window, regularization, scale, drift, entry=entry_step):
    H = random_channel(rng)
    d_start = round(regularization * ONE_D)
    fixed = Outcome([(0, 0)] * ENTRIES, [d_start] * LINES, None)
    double = Outcome([0j] * ENTRIES, [d_start / ONE_D] * LINES, None)
    true_A = [[d_start / ONE_D if i == k else 0j for k in range(LINES)] for i in range(LINES)]
    held = []
    count = 0

    def apply(x_packet, downdate):
        nonlocal fixed, double, true_A, count
        peaks = Peaks()
        new_fixed = correct_group(fixed.L, fixed.d, x_packet, downdate, peaks=peaks, entry=entry)
        x = packet_to_complex(x_packet)
        alpha = -1.0 if downdate else 1.0
        new_double = correct_group_float(double.L, double.d, x, alpha)
        stats.peaks.merge(peaks)
        stats.corrections += 1
        if (new_fixed.rejected is None) != (new_double.rejected is None):
            stats.disagreements += 1
        if new_fixed.rejected is not None or new_double.rejected is not None:
            stats.rejected += 1
            return False
        compare_step(stats, fixed, new_fixed, x, alpha)
        fixed, double = new_fixed, new_double
        true_A = add_outer(true_A, x, alpha)
        before = len(stats.values["L_lsb"])
        compare_states(stats, fixed, double, fixed.gains, true_A)
        stats.by_count[count] = max(stats.by_count.get(count, 0.0), max(stats.values["L_lsb"][before:]))
        count += 1
        return True

    def update():
        x_packet = quantize_packet(scale(rng, H))
        if apply(x_packet, False):
            held.append(x_packet)

    def downdate():
        x_packet = held.pop(rng.randrange(len(held)))
        if not apply(x_packet, True):
            held.append(x_packet)

    # fill the window, then slide it
    for _ in range(window):
        update()
    for step in range(steps):
        if rng.random() < 0.5:
            update()
            downdate()
        else:
            downdate()
            update()
        drift_channel(rng, H, drift)


def realistic_scale(window, regularization):
    factor = math.sqrt((1 - regularization) / window)
    return lambda rng, H: channel_vector(rng, H, factor)


def full_scale(rng, H):
    return [complex(rng.uniform(-1.99, 1.99), rng.uniform(-1.99, 1.99)) for _ in range(LINES)]


ERROR_CASES = [
    # name, seed offset, groups, steps, window, regularization, scale, drift, entry arithmetic
    ("realistic", 0, 16, 300, 16, 1 / 16, realistic_scale(16, 1 / 16), 0.01, entry_step),
    ("realistic, floor", 0, 16, 300, 16, 1 / 16, realistic_scale(16, 1 / 16), 0.01, floor_entry_step),
    ("large x", 1, 8, 150, 2, 1 / 16, realistic_scale(2, 1 / 16), 0.01, entry_step),
    ("full-scale x", 2, 8, 100, 1, 1 / 16, full_scale, 0.0, entry_step),
]


def run_error_case(seed, case):
    name, offset, groups, steps, window, regularization, scale, drift, entry = case
    rng = random.Random(seed * 10 + offset)
    stats = ErrorStatistics()
    for _ in range(groups):
        track_group(rng, stats, steps, window, regularization, scale, drift, entry)
    return stats


def run_error(seed=ERROR_SEED, path=None):
    results = []
    for case in ERROR_CASES:
        name, _, groups, steps, window = case[:5]
        print(f"error: {name}: {groups} groups, {window + 2 * steps} corrections each", flush=True)
        stats = run_error_case(seed, case)
        print(f"  one correction: L {stats.largest('step_L_lsb'):.2f} LSB, "
              f"d {stats.largest('step_d_lsb'):.2f} LSB, gain {stats.largest('step_gain_lsb'):.2f} LSB; "
              f"sequence: L {stats.largest('L_lsb'):.1f} LSB, d {stats.largest('d_relative'):.2e}, "
              f"gain {stats.largest('gain_lsb'):.1f} LSB, A {stats.largest('reconstruction'):.2e}, "
              f"{stats.rejected} rejected", flush=True)
        results.append((case, stats))
    path = Path(path or ROOT / "runs" / "model_error.rst")
    path.write_text(error_record(seed, results))
    print(f"wrote {path}")
    return results


def paragraph(text):
    return textwrap.wrap(text, 79, break_on_hyphens=False) + [""]


def error_record(seed, results):
    realistic = results[0][1]
    floor = results[1][1]
    full = results[3][1]
    corrections = ERROR_CASES[0][4] + 2 * ERROR_CASES[0][3]
    out = [
        f".. Generated by `python3 model/tracker_model.py --error` with seed {seed}. Do not edit.",
        "",
        "Fixed-point error of the tracker recurrence",
        "===========================================",
        "",
    ]
    out += paragraph(
        "The fixed-point model was run against the double-precision recurrence on the "
        "same packet values, and both were compared after every correction. Each group "
        "starts from a clear with every diagonal at 1/16 and then tracks the Gram matrix "
        "d_0 I + sum x x^H of a sliding window of corrections. The vectors x are H s, "
        "scaled to the window, where H has diagonal gains of 0.9 to 1.1 with random phase "
        "and crosstalk couplings of -20 to -30 dB that drift by 1% a step, and s is "
        "complex Gaussian. The diagonal of the tracked matrix is therefore near 1. Every "
        "step adds one vector and removes a held one by a downdate with its exact packet "
        "value, in random order, so the double model returns to the Gram matrix that the "
        "window describes.")
    out += paragraph(
        "In the realistic case the window holds 16 vectors and the components of x have "
        "an RMS of about 0.24. The fixed-point model uses the formats of the "
        "specification, in which the entry arithmetic rounds to nearest. The floor column "
        "runs the same sequences with plain floors in the four roundings of the entry "
        "arithmetic, as the formats stood before, and shows why they were changed. The "
        "large case holds two vectors (RMS about 0.7). The full-scale case adds and "
        "removes one vector with components spread over the whole packet range, which "
        "shows where the formats stop.")
    out += ["Errors", "------", ""]
    out += paragraph(
        "L is counted in LSBs of its format (2^-14) for I and Q separately, d in LSBs of "
        "2^-20 and relative to d, and the gain in LSBs of 2^-14 against 1/sqrt(d) of the "
        "double model. The rows for one correction start the double model from the fixed "
        "factor just before that correction, so they show the rounding of one correction "
        "alone. The rows for the sequence compare the two models after every correction "
        "of the run. The rebuilt row is the Frobenius norm of L D L^H less the tracked "
        "Gram matrix, relative to that matrix.")
    figures = [
        ("corrections", lambda s: f"{s.corrections}"),
        ("rejected", lambda s: f"{s.rejected}"),
        ("one correction, L max (LSB)", lambda s: f"{s.largest('step_L_lsb'):.2f}"),
        ("one correction, d max (LSB)", lambda s: f"{s.largest('step_d_lsb'):.2f}"),
        ("one correction, gain max (LSB)", lambda s: f"{s.largest('step_gain_lsb'):.2f}"),
        ("L max, first 50 corrections (LSB)", lambda s: f"{s.largest_early(50):.1f}"),
        ("L max, last 50 corrections (LSB)", lambda s: f"{s.largest_late(50):.1f}"),
        ("L max (LSB)", lambda s: f"{s.largest('L_lsb'):.1f}"),
        ("L RMS (LSB)", lambda s: f"{s.rms('L_lsb'):.1f}"),
        ("d max relative", lambda s: f"{s.largest('d_relative'):.2e}"),
        ("d RMS relative", lambda s: f"{s.rms('d_relative'):.2e}"),
        ("gain max (LSB)", lambda s: f"{s.largest('gain_lsb'):.1f}"),
        ("gain max relative", lambda s: f"{s.largest('gain_relative'):.2e}"),
        ("gain RMS relative", lambda s: f"{s.rms('gain_relative'):.2e}"),
        ("rebuilt L D L^H, max relative", lambda s: f"{s.largest('reconstruction'):.2e}"),
        ("double model rebuilt, max relative", lambda s: f"{s.largest('double_reconstruction'):.1e}"),
    ]
    table = [[label] + [cell(stats) for _, stats in results] for label, cell in figures]
    out += rst_table(["Quantity"] + [case[0] for case, _ in results], table)
    out += ["", "Rounding", "--------", ""]
    out += paragraph(
        "With floors, each rounding of the entry arithmetic takes half an LSB from x_i or "
        "L_ij on average, whatever the size of the product, and an update and the "
        "downdate that removes it take it twice instead of cancelling. In the floor "
        f"column L therefore drifts from {floor.largest_early(50):.1f} LSB in the first 50 "
        f"corrections of a group to {floor.largest_late(50):.0f} LSB in the last 50 of "
        f"{corrections}, and d is off by up to {floor.largest('d_relative'):.0%}.")
    out += paragraph(
        "Adding half an LSB before each shift removes the bias. On the same sequences L "
        f"ends within {realistic.largest_late(50):.0f} LSB and d within "
        f"{realistic.largest('d_relative'):.1%}, and one correction alone is within "
        f"{realistic.largest('step_L_lsb'):.1f} LSB of L instead of "
        f"{floor.largest('step_L_lsb'):.1f}. The error still grows over the run "
        f"({realistic.largest_early(50):.1f} LSB in the first 50 corrections), but far "
        f"more slowly than with floors. These runs stop at {corrections} corrections a group, so they do "
        "not show whether the growth levels off in a group that is corrected for much "
        "longer.")
    out += ["Saturation", "----------", ""]
    out += paragraph(
        "The largest magnitude that each quantity reached before saturation, as a "
        "fraction of its full scale, with the number of clipped values in parentheses. "
        "The last row gives the smallest new diagonal before the rejection test, in "
        "units of 1.0.")
    scales = {"magnitude": "16", "d": "16", "w": "128", "alpha": "32", "beta": "8",
              "x": "8", "L": "2", "gain": "4"}
    shown = [results[0], results[2], results[3]]
    table = []
    for name, scale in scales.items():
        cells = [name, scale]
        for _, stats in shown:
            cells.append(f"{stats.peaks.peak[name] / Peaks.LIMITS[name]:.3f} "
                         f"({stats.peaks.saturated[name]})")
        table.append(cells)
    table.append(["smallest d", ""] + [f"{(stats.peaks.smallest_d or 0) / ONE_D:.3f}"
                                       for _, stats in shown])
    out += rst_table(["Quantity", "Full scale"] + [case[0] for case, _ in shown], table)

    peaks = realistic.peaks
    worst = max((peaks.peak[n] / Peaks.LIMITS[n], n) for n in scales if n != "gain")
    clipped = [f"{n} ({full.peaks.saturated[n]} values)" for n in scales if full.peaks.saturated[n]]
    out += ["", "Margin", "------", ""]
    out += paragraph(
        f"In the realistic case no value is clipped. The fullest format is {worst[1]} at "
        f"{worst[0]:.0%} of its full scale, and the others keep more than a bit of "
        "headroom. The gain comes within an LSB of its full scale only because the clear "
        "sets d to 1/16, whose gain of 4 is the top of the gain format. A new diagonal "
        "of 1/16 or less takes the saturated gain of 65535, and the row counts only the "
        "gains computed above it.")
    out += paragraph(
        "Larger vectors increase the error with the size of L, and in the large and "
        "full-scale cases the factor leaves the formats. In the full-scale case "
        + ", ".join(clipped[:-1]) + " and " + clipped[-1] +
        " are clipped, and downdates that the double model accepts are rejected. Packets "
        "should therefore keep the components of x well below the packet range for a "
        "factor whose diagonal is near 1.")
    out += paragraph(
        "The self-test holds one correction to "
        f"{BOUND_STEP_L_LSB} LSB for L, {BOUND_STEP_D_LSB} LSB for d and "
        f"{BOUND_STEP_GAIN_LSB} LSB for the gains, and a shorter realistic run to "
        f"{BOUND_L_LSB} LSB of L and {BOUND_D_RELATIVE:.1%} of relative d. It also checks "
        "that the floor variant leaves these limits on that run.")
    return "\n".join(out).rstrip("\n") + "\n"


def rst_table(header_cells, rows):
    widths = [max(len(str(r[k])) for r in [header_cells] + rows) for k in range(len(header_cells))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header_cells, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# vectors

PAD_BEATS = 2048


def pad_packets():
    # Writes to the read-only ID register change nothing and answer nothing.
    # They hold a counter read back until every earlier correction of every
    # lane has committed or been rejected, so its value does not depend on
    # the lanes' latency.
    return [write_packet(REG_ID, 0)] * PAD_BEATS


def rejecting_vector(rng, column):
    x = [(rng.randint(-200, 200), rng.randint(-200, 200)) for _ in range(LINES)]
    x[column] = (rng.choice([-1, 1]) * 30000, rng.choice([-1, 1]) * 20000)
    return x


def build_stimulus(seed=VECTOR_SEED):
    rng = random.Random(seed)
    packets = []
    expect_rejections = []

    # set the initial diagonal and clear every group
    packets.append(write_packet(REG_INITIAL_DIAGONAL, 0x0C0000))
    packets.append(initialize_packet(all_groups=True))
    for address in (REG_ID, REG_CONTROL, REG_INITIAL_DIAGONAL, REG_STATUS):
        packets.append(read_packet(address))

    # pick five groups in every lane
    groups = []
    for lane in range(LANES):
        local = rng.sample(range(64), 5)
        groups += [4 * k + lane for k in local]
    channels = {g: random_channel(rng) for g in groups}
    held = {g: [] for g in groups}
    scale = math.sqrt(0.75 / 6)

    def update(group):
        x = quantize_packet(channel_vector(rng, channels[group], scale))
        held[group].append(x)
        packets.append(correction_packet(group, False, x))

    def downdate(group):
        x = held[group].pop(rng.randrange(len(held[group])))
        packets.append(correction_packet(group, True, x))

    def step(group):
        if len(held[group]) < 2 or (len(held[group]) < 6 and rng.random() < 0.6):
            update(group)
        else:
            downdate(group)

    # build up every group
    for _ in range(3):
        for group in rng.sample(groups, len(groups)):
            update(group)

    # correct groups at random, with repeats of one group back to back
    for n in range(40):
        group = rng.choice(groups)
        for _ in range(3 if n % 10 == 0 else 1):
            step(group)

    # reject two downdates at columns 0 and 5
    for group, column in ((groups[1], 0), (groups[7], 5)):
        packets.append(correction_packet(group, True, rejecting_vector(rng, column)))
        expect_rejections.append((group, column))

    # drop malformed packets
    truncated = correction_packet(groups[2], False, [(0, 0)] * LINES)[:2]
    packets.append([(0, truncated[0][1]), (1, truncated[1][1])])
    packets.append([(1, header(0x07, 0x12))])
    packets.append([(0, read_packet(REG_ID)[0][1]), (1, 0)])
    packets.append(read_packet(REG_MALFORMED_COUNT))

    # read the counters once every lane has drained
    packets += pad_packets()
    for address in (REG_COMMIT_COUNT, REG_REJECT_COUNT, REG_MALFORMED_COUNT):
        packets.append(read_packet(address))

    # clear one group, change the initial diagonal, clear another
    packets.append(initialize_packet(groups[3]))
    packets.append(write_packet(REG_INITIAL_DIAGONAL, 0x140000))
    packets.append(initialize_packet(groups[12]))
    held[groups[3]] = []
    held[groups[12]] = []
    for group in (groups[3], groups[12]):
        update(group)
        update(group)

    # correct more groups
    for n in range(45):
        group = groups[n % len(groups)] if n < len(groups) else rng.choice(groups)
        for _ in range(2 if n % 9 == 4 else 1):
            step(group)

    # reject one more downdate and read everything back
    packets.append(correction_packet(groups[18], True, rejecting_vector(rng, 3)))
    expect_rejections.append((groups[18], 3))
    packets += pad_packets()
    for address in (REG_COMMIT_COUNT, REG_REJECT_COUNT, REG_MALFORMED_COUNT, REG_STATUS, 0x07):
        packets.append(read_packet(address))
    return packets, expect_rejections


def run_vectors(seed=VECTOR_SEED, directory=None):
    directory = Path(directory or ROOT / "tests" / "cases")
    packets, expect_rejections = build_stimulus(seed)
    tracker = Tracker()
    beats = []
    words = []
    for packet in packets:
        beats += packet
        words += tracker.accept_packet(packet)

    # confirm the stimulus does what it is meant to
    events = [(address - EVENT_BASE, data) for address, data in words if address >= EVENT_BASE]
    corrections = sum(1 for p in packets if (p[0][1] >> 120) == TYPE_CORRECTION and len(p) == 3)
    real = sum(1 for p in packets if not (len(p) == 1 and p[0][1] == write_packet(REG_ID, 0)[0][1]))
    print(f"vectors: {real} packets besides padding, {corrections} corrections, "
          f"{tracker.commit_count} committed, {tracker.reject_count} rejected, "
          f"{tracker.malformed_count} malformed")
    if events != expect_rejections:
        raise SystemExit(f"vectors: rejections {events}, expected {expect_rejections}")
    if tracker.malformed_count != 3:
        raise SystemExit("vectors: malformed packets were not all counted")

    # A counter read returns the count at acceptance, so the model agrees with
    # the lanes only for reads that follow a full block of padding.
    pad = write_packet(REG_ID, 0)
    in_flight = 0
    padding = 0
    for packet in packets:
        if packet == pad:
            padding += 1
            if padding >= PAD_BEATS:
                in_flight = 0
            continue
        padding = 0
        kind = (packet[0][1] >> 120) & 0xFF
        address = (packet[0][1] >> 16) & 0xFF
        if kind == TYPE_CORRECTION:
            in_flight += 1
        elif kind == TYPE_READ and address in (REG_COMMIT_COUNT, REG_REJECT_COUNT) and in_flight:
            raise SystemExit(f"vectors: counter {address:#x} read with {in_flight} corrections in flight")

    # write both files
    in_path = directory / "model_in.hex"
    out_path = directory / "model_out.hex"
    with in_path.open("w") as handle:
        handle.write(f"{len(beats):033x}\n")
        for last, data in beats:
            handle.write(f"{last:01x}{data:032x}\n")
    with out_path.open("w") as handle:
        handle.write(f"{len(words):035x}\n")
        for address, data in words:
            handle.write(f"{address:03x}{data:032x}\n")
    print(f"wrote {in_path} ({len(beats)} beats) and {out_path} ({len(words)} words)")
    return beats, words


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        status = "ok" if passed else "FAIL"
        print(f"check {name}: {status}{' (' + detail + ')' if detail else ''}", flush=True)
        if not passed:
            self.failures += 1
        return passed


def two_line_case(pivot=pivot_step):
    L = [(0, 0)] * ENTRIES
    d = [ONE_D] * LINES
    x = [(0, ONE_L), (ONE_L, 0)] + [(0, 0)] * 6
    return correct_group(L, d, x, False, pivot=pivot)


def conjugated_beta_pivot(pr, pi, d, alpha, peaks=None):
    result = pivot_step(pr, pi, d, alpha, peaks)
    if result is None:
        return None
    d_new, (br, bi), alpha_next, gain = result
    return d_new, (br, -bi), alpha_next, gain


def random_hermitian(rng):
    B = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.3 for _ in range(LINES)] for _ in range(LINES)]
    A = [[sum(B[i][k] * B[m][k].conjugate() for k in range(LINES)) for m in range(LINES)]
         for i in range(LINES)]
    for i in range(LINES):
        A[i][i] += 0.5
    return A


def whitened_size(L, d, x):
    # Solve L y = x and return x^H A^-1 x.
    y = list(x)
    for i in range(LINES):
        for j in range(i):
            y[i] -= L[entry_index(i, j)] * y[j]
    return sum(abs(y[j]) ** 2 / d[j] for j in range(LINES))


def test_double_model(test, rng):
    worst = 0.0
    downdates = 0
    for trial in range(20):
        A = random_hermitian(rng)
        L, d = factor_float(A)
        added = []
        for step in range(30):
            if added and rng.random() < 0.4:
                x = added.pop(rng.randrange(len(added)))
                alpha = -1.0
                # skip a downdate that would leave A indefinite
                if whitened_size(L, d, x) >= 0.9:
                    continue
            elif rng.random() < 0.2:
                x = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(LINES)]
                x = [v * math.sqrt(0.5 / whitened_size(L, d, x)) for v in x]
                alpha = -1.0
            else:
                x = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(LINES)]
                added.append(x)
                alpha = 1.0
            outcome = correct_group_float(L, d, x, alpha)
            if outcome.rejected is not None:
                return test.check("double model", False, f"trial {trial} rejected column {outcome.rejected}")
            downdates += alpha < 0
            L, d = outcome.L, outcome.d
            A = add_outer(A, x, alpha)
            worst = max(worst, relative_difference(rebuild(L, d), A))
    return test.check("double model rebuilds A + alpha x x^H", worst < 1e-9,
                      f"600 corrections, {downdates} downdates, largest relative error {worst:.1e}")


def test_rejections(test, rng):
    base = Tracker()
    base.accept_packet(write_packet(REG_INITIAL_DIAGONAL, 0x0E0000))
    base.accept_packet(initialize_packet(all_groups=True))
    H = random_channel(rng)
    for _ in range(12):
        x = quantize_packet(channel_vector(rng, H, 0.25))
        base.accept_packet(correction_packet(5, False, x))

    for column in range(LINES):
        before_L = list(base.factor[5])
        before_d = list(base.diagonal[5])
        commits = base.commit_count
        words = base.accept_packet(correction_packet(5, True, rejecting_vector(rng, column)))
        unchanged = base.factor[5] == before_L and base.diagonal[5] == before_d
        reported = words == [(EVENT_BASE + 5, column)]
        test.check(f"downdate rejected at column {column}", unchanged and reported and
                   base.commit_count == commits,
                   f"events {[(hex(a), c) for a, c in words]}")

    # reject on s exactly zero
    outcome = correct_group([(0, 0)] * ENTRIES, [ONE_D] * LINES, [(ONE_L, 0)] + [(0, 0)] * 7, True)
    test.check("downdate to d' = 0 is rejected", outcome.rejected == 0)

    # drop events while CONTROL bit 0 is clear
    base.accept_packet(write_packet(REG_CONTROL, 0))
    words = base.accept_packet(correction_packet(5, True, rejecting_vector(rng, 2)))
    test.check("no event with CONTROL bit 0 clear", words == [] and base.reject_count == 9)


def test_tracker(test):
    tracker = Tracker()
    clear = tracker.clear_words
    first = clear[:8]
    test.check("reset clear words", len(clear) == GROUPS * 8 and
               all(data == 0 for _, data in first[:7]) and first[7] == (7, 0x4000 * 0x0001000100010001_0001000100010001))

    # read and write registers
    reads = tracker.accept_packet(read_packet(REG_ID)) + tracker.accept_packet(read_packet(REG_STATUS))
    reads += tracker.accept_packet(read_packet(0x42))
    test.check("register reads", reads == [(0x800, ID_VALUE), (0x803, 0xF), (0x842, 0)])
    tracker.accept_packet(write_packet(REG_ID, 5))
    tracker.accept_packet(write_packet(REG_INITIAL_DIAGONAL, 0xFF123456))
    test.check("read-only and masked writes",
               tracker.read_register(REG_ID) == ID_VALUE and tracker.initial_diagonal == 0x123456)

    # initialize keeps the diagonal copied at acceptance
    words = tracker.accept_packet(initialize_packet(9))
    tracker.accept_packet(write_packet(REG_INITIAL_DIAGONAL, 0x200000))
    gains = [(words[7][1] >> (16 * n)) & 0xFFFF for n in range(8)]
    test.check("initialize of one group", [a for a, _ in words] == list(range(72, 80)) and
               tracker.diagonal[9] == [0x123456] * 8 and gains == [gain_of_diagonal(0x123456)] * 8)

    # drop malformed packets whole
    x = [(100, -200)] * 8
    packet = correction_packet(3, False, x)
    tracker.accept_packet([packet[0], (1, packet[1][1])])
    tracker.accept_packet([packet[0], packet[1], (0, packet[2][1]), (1, packet[2][1])])
    tracker.accept_packet([(1, header(0x09))])
    tracker.accept_packet([(0, read_packet(REG_ID)[0][1]), (1, 0)])
    test.check("malformed packets dropped and counted",
               tracker.malformed_count == 4 and tracker.commit_count == 0 and
               tracker.factor[3] == [(0, 0)] * ENTRIES)

    # pack a correction result
    words = tracker.accept_packet(packet)
    outcome = correct_group([(0, 0)] * ENTRIES, [ONE_D] * LINES, x, False)
    unpacked = []
    for _, data in words[:7]:
        unpacked += unpack_pairs(data)
    test.check("coefficient words", [a for a, _ in words] == list(range(24, 32)) and
               unpacked == outcome.L and
               [(words[7][1] >> (16 * n)) & 0xFFFF for n in range(8)] == outcome.gains)

    # clear counters by a write
    tracker.accept_packet(write_packet(REG_MALFORMED_COUNT, 0x1234))
    test.check("counter cleared by a write", tracker.malformed_count == 0 and tracker.commit_count == 1)


def test_gains(test):
    cases = [(ONE_D, 16384), (4 * ONE_D, 8192), (ONE_D // 4, 32768), ((1 << 16) - 1, GAIN_MAX),
             (1 << 16, GAIN_MAX), ((1 << 16) + 1, GAIN_MAX), (D_MAX, 4096)]
    results = [(d, gain_of_diagonal(d), g) for d, g in cases]
    test.check("gains of chosen diagonals", all(a == b for _, a, b in results),
               ", ".join(f"{d:#x}->{a}" for d, a, _ in results))
    worst = 0.0
    for d in range((1 << 16) + 1, 1 << 24, 9973):
        exact = ONE_L / math.sqrt(d / ONE_D)
        worst = max(worst, abs(gain_of_diagonal(d) - exact))
    test.check("gain within one LSB of 1/sqrt(d)", worst <= 1.0, f"largest error {worst:.3f} LSB")

    # cover the bottom of the unsaturated range, where the root comes nearest 2^16
    largest = max(gain_of_diagonal(d) for d in range((1 << 16) + 1, (1 << 17) + 1))
    test.check("unsaturated gain fits 16 bits", largest <= GAIN_MAX, f"largest {largest}")


def test_fixed_against_double(test, rng):
    steps = 120
    corrections = 16 + 2 * steps
    state = rng.getstate()
    for entry in (entry_step, floor_entry_step):
        rng.setstate(state)
        stats = ErrorStatistics()
        for _ in range(4):
            track_group(rng, stats, steps, 16, 1 / 16, realistic_scale(16, 1 / 16), 0.01, entry)
        within = (stats.largest("L_lsb") <= BOUND_L_LSB and
                  stats.largest("d_relative") <= BOUND_D_RELATIVE and
                  stats.disagreements == 0 and stats.rejected == 0)
        figures = (f"L {stats.largest('L_lsb'):.1f} LSB, d {stats.largest('d_relative'):.2e} relative, "
                   f"gain {stats.largest('gain_lsb'):.1f} LSB")
        if entry is floor_entry_step:
            test.check("floor variant leaves the sequence limits", not within, figures)
            continue
        test.check("one correction, fixed against double",
                   stats.largest("step_L_lsb") <= BOUND_STEP_L_LSB and
                   stats.largest("step_d_lsb") <= BOUND_STEP_D_LSB and
                   stats.largest("step_gain_lsb") <= BOUND_STEP_GAIN_LSB,
                   f"{stats.corrections} corrections, L {stats.largest('step_L_lsb'):.2f} LSB, "
                   f"d {stats.largest('step_d_lsb'):.1f} LSB, gain {stats.largest('step_gain_lsb'):.2f} LSB")
        test.check(f"{corrections} corrections a group, fixed against double", within, figures)


def read_hex(path, width):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    if any(len(line) != width for line in lines) or count != len(lines) - 1:
        raise ValueError(f"{path.name}: bad line width or count")
    return [int(line, 16) for line in lines[1:]]


def test_vector_files(test):
    directory = ROOT / "tests" / "cases"
    try:
        beats = read_hex(directory / "model_in.hex", 33)
        words = read_hex(directory / "model_out.hex", 35)
    except (OSError, ValueError) as error:
        return test.check("vector files replay", False, str(error))
    tracker = Tracker()
    replayed = []
    for beat in beats:
        replayed += tracker.accept(beat >> 128, beat & ((1 << 128) - 1))
    expected = [(word >> 128, word & ((1 << 128) - 1)) for word in words]
    return test.check("vector files replay", replayed == expected,
                      f"{len(beats)} beats, {len(words)} words")


def run_selftest():
    test = SelfTest()
    rng = random.Random(SELFTEST_SEED)

    # number the entries
    test.check("entry numbering", [entry_index(i, j) for i, j in ENTRY_ROW_COLUMN] == list(range(ENTRIES))
               and entry_index(1, 0) == 0 and entry_index(2, 1) == 7 and entry_index(7, 6) == 27)

    # run the two-line case
    outcome = two_line_case()
    L10 = outcome.L[entry_index(1, 0)]
    test.check("two-line case gives L10 = -j/2", L10 == (0, -ONE_L // 2), f"L10 = {L10}")
    test.check("two-line case diagonals", outcome.d[:2] == [2 * ONE_D, 3 * ONE_D // 2] and
               outcome.d[2:] == [ONE_D] * 6, f"d = {[hex(v) for v in outcome.d[:2]]}")
    wrong = two_line_case(conjugated_beta_pivot)
    test.check("conj(beta) variant fails the two-line case",
               wrong.L[entry_index(1, 0)] != (0, -ONE_L // 2) and wrong.d == outcome.d,
               f"L10 = {wrong.L[entry_index(1, 0)]}")

    # check the double model
    test_double_model(test, rng)

    # compare fixed with double
    test_fixed_against_double(test, rng)

    # reject at every column
    test_rejections(test, rng)

    # check gains, registers and packets
    test_gains(test)
    test_tracker(test)

    # reproduce the vectors
    first = build_stimulus()
    second = build_stimulus()
    test.check("stimulus reproducible from its seed", first == second)

    # replay the vector files
    test_vector_files(test)

    # run the slot table
    print("slot table check:", flush=True)
    test.check("slot table", run_slots(show=True))

    print(f"{test.failures} failed" if test.failures else "all checks passed")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Tracker reference model")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--selftest", action="store_true", help="run the model's own checks")
    mode.add_argument("--slots", action="store_true", help="check the slot table cycle by cycle")
    mode.add_argument("--error", action="store_true", help="fixed against double, writes runs/model_error.rst")
    mode.add_argument("--vectors", action="store_true", help="write tests/cases/model_in.hex and model_out.hex")
    parser.add_argument("--seed", type=int, help="seed for --error and --vectors")
    args = parser.parse_args()

    if args.selftest:
        return 0 if run_selftest() else 1
    if args.slots:
        return 0 if run_slots() else 1
    if args.error:
        run_error(ERROR_SEED if args.seed is None else args.seed)
        return 0
    run_vectors(VECTOR_SEED if args.seed is None else args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
