"""Job-level search of the pass sequencer's schedule."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction

JOB = 512
DECISION_LEAD = 48
BUSY_DECISION = JOB + DECISION_LEAD
PACING = 2048
COEF_BEATS = 1024
SLOT_TABLE = 8
FRAMES = 4
LATENCY_GOAL = 4600
CYCLES_PER_PAIR_GOAL = 2048
KINDS = ("P0S", "P0W", "C1", "C2")
SPINE = 2618
PERIODS = (2048, 2100, 2300, 2470, 2618, 3000, 5000)


@dataclass
class Parameters:
    lead: int = 540
    ready: int = 555
    output: int = 1059
    window: int = 100
    write: int = 2
    coef_pipeline: int = 3
    idle_from: str = "start"
    margin: int = 100
    guard: int = 40

    @property
    def distance(self):
        return self.ready + self.lead


@dataclass
class Run:
    accept: list
    allowed: list
    first: list
    start: dict
    booked_at: dict
    packet_of: list
    load_rise: list
    buffer_waits: int = 0
    late_forward: int = 0
    grid: bool = False


def packet_index(packet_sizes):
    return [index for index, size in enumerate(packet_sizes) for _ in range(size)]


# OLD RULE: WORK-CONSERVING BOOKING

class BookingSequencer:
    def __init__(self, parameters, offers, packet_sizes):
        self.p = parameters
        self.offers = offers
        self.count = len(offers)
        self.packet_of = packet_index(packet_sizes)
        assert len(self.packet_of) == self.count
        self.accept = [None] * self.count
        self.first = [None] * self.count
        self.complete = [None] * self.count
        self.start = {kind: [None] * self.count for kind in KINDS}
        self.booked_at = {kind: [None] * self.count for kind in KINDS}
        self.load_rise = [None] * len(packet_sizes)
        self.load_rise[0] = 0
        self.load_done = [None] * len(packet_sizes)
        self.load_done[0] = COEF_BEATS - 1 + parameters.coef_pipeline
        self.resolved = 0
        self.buffer_waits = 0
        self.late_forward = 0
        self.free_end = None
        self.last_start = None
        self.busy_time = None

    # INPUT SIDE

    def buffer_free(self, pair):
        if pair < 0:
            return -1
        reads = (self.start["P0W"][pair], self.start["C2"][pair])
        if None in reads:
            return None
        return max(reads) + JOB - 1

    def packet_load(self, packet):
        if self.load_done[packet] is not None:
            return self.load_done[packet]
        members = [n for n in range(self.count) if self.packet_of[n] == packet - 1]
        accepts = [self.accept[n] for n in members]
        reads = [self.start["C2"][n] for n in members]
        if None in accepts or None in reads:
            return None
        rise = max(max(accepts) + 1, max(reads) + JOB)
        self.load_rise[packet] = rise
        self.load_done[packet] = rise + COEF_BEATS - 1 + self.p.coef_pipeline
        return self.load_done[packet]

    def resolve_inputs(self):
        while self.resolved < self.count:
            n = self.resolved
            load = self.packet_load(self.packet_of[n])
            freed = self.buffer_free(n - 3)
            if load is None or freed is None:
                return
            previous = self.accept[n - 1] if n else -PACING
            other = max(self.offers[n] - (JOB - 1), previous + 1, load + 1)
            self.first[n] = max(other, freed + 1)
            if freed + 1 > other:
                self.buffer_waits += 1
            self.accept[n] = max(self.first[n] + JOB - 1, previous + PACING)
            self.complete[n] = self.accept[n] + self.p.write
            self.resolved += 1

    # BOOKING

    def eligible(self, kind, pair):
        if kind == "C1":
            base = self.start["P0S"][pair]
        else:
            base = self.start["C1"][pair]
        return None if base is None else base + self.p.distance

    def cancellations(self):
        for kind in ("C2", "C1"):
            for pair in range(self.count):
                if self.start[kind][pair] is None:
                    eligible = self.eligible(kind, pair)
                    if eligible is not None:
                        yield kind, pair, eligible

    def pass0(self, t):
        for pair in range(self.count):
            if self.start["P0S"][pair] is None:
                if self.complete[pair] is not None and self.complete[pair] <= t:
                    return "P0S", pair
                break
        for pair in range(self.count):
            if self.start["P0S"][pair] is not None and self.start["P0W"][pair] is None:
                return "P0W", pair
        return None

    def book(self, t, kind, pair, begin):
        if self.free_end is not None:
            assert begin >= self.free_end
        self.start[kind][pair] = begin
        self.booked_at[kind][pair] = t
        self.free_end = begin + JOB
        self.last_start = begin
        self.busy_time = max(self.free_end - BUSY_DECISION, t + 1)

    def busy_rule(self, t):
        slot = self.free_end
        for kind, pair, eligible in self.cancellations():
            if eligible <= slot:
                if slot - self.p.lead < t:
                    self.late_forward += 1
                    continue
                self.book(t, kind, pair, slot)
                return True
        job = self.pass0(t)
        if job:
            self.book(t, job[0], job[1], slot)
            return True
        self.busy_time = None
        return False

    def idle(self, t):
        if self.last_start is None:
            return True
        if self.p.idle_from == "start":
            return self.last_start < t
        return self.free_end <= t

    def idle_rule(self, t):
        free = t if self.free_end is None else max(self.free_end, t)
        for kind, pair, eligible in self.cancellations():
            if eligible <= max(free, t + self.p.lead):
                self.book(t, kind, pair, max(free, t + self.p.lead, eligible))
                return True
        job = self.pass0(t)
        if job:
            self.book(t, job[0], job[1], max(free, t + DECISION_LEAD))
            return True
        return False

    def next_event(self, t):
        candidates = []
        if self.busy_time is not None:
            candidates.append(self.busy_time)
        if self.last_start is not None:
            candidates.append(self.last_start + 1 if self.p.idle_from == "start" else self.free_end)
        for _, _, eligible in self.cancellations():
            candidates.append(eligible - self.p.lead)
        for pair in range(self.count):
            if self.start["P0S"][pair] is None and self.complete[pair] is not None:
                candidates.append(self.complete[pair])
        later = [time for time in candidates if time > t]
        return min(later) if later else None

    def run(self):
        t = 0
        while True:
            self.resolve_inputs()
            if all(value is not None for value in self.start["C2"]):
                break
            booked = False
            if self.busy_time is not None and t == self.busy_time:
                booked = self.busy_rule(t)
            elif self.busy_time is None and self.idle(t):
                booked = self.idle_rule(t)
            if booked:
                t += 1
                continue
            upcoming = self.next_event(t)
            if upcoming is None:
                raise RuntimeError(f"sequencer stalled at cycle {t}")
            t = upcoming
        return Run(self.accept, list(self.accept), self.first, self.start, self.booked_at,
                   self.packet_of, self.load_rise, self.buffer_waits, self.late_forward)


# REVISED RULE: SLOT GRID WITH ACCEPTANCE WINDOW

class SlotSequencer:
    def __init__(self, parameters, offers, packet_sizes):
        self.p = parameters
        self.offers = offers
        self.count = len(offers)
        self.packet_of = packet_index(packet_sizes)
        assert len(self.packet_of) == self.count
        self.taken = {}
        self.accept = []
        self.allowed = []
        self.first = []
        self.start = {kind: [None] * self.count for kind in KINDS}
        self.booked_at = {kind: [None] * self.count for kind in KINDS}
        self.load_rise = [0] + [None] * (len(packet_sizes) - 1)
        self.load_done = COEF_BEATS - 1 + parameters.coef_pipeline
        self.buffer_waits = 0

    def booking(self, slot):
        if any(index in self.taken for index in (slot, slot + 3, slot + 6)):
            return None
        for weaker in (slot + 1, slot + 2):
            if weaker not in self.taken:
                return {"P0S": slot, "P0W": weaker, "C1": slot + 3, "C2": slot + 6}
        return None

    def acceptance(self, allowed):
        t = allowed
        while True:
            slot = -(-(t + DECISION_LEAD) // JOB)
            opening = slot * JOB - DECISION_LEAD - self.p.window
            if t < opening:
                t = opening
                continue
            slots = self.booking(slot)
            if slots:
                return t, slots
            t = slot * JOB - DECISION_LEAD + 1

    def run(self):
        for n in range(self.count):
            previous = self.accept[n - 1] if n else -PACING

            # coefficient load at a packet boundary
            if n and self.packet_of[n] != self.packet_of[n - 1]:
                rise = max(previous + 1, self.start["C2"][n - 1] + JOB)
                self.load_rise[self.packet_of[n]] = rise
                self.load_done = rise + COEF_BEATS - 1 + self.p.coef_pipeline

            # first beat
            freed = -1
            if n >= 3:
                freed = max(self.start["P0W"][n - 3], self.start["C2"][n - 3]) + JOB - 1
            other = max(self.offers[n] - (JOB - 1), previous + 1, self.load_done + 1)
            first = max(other, freed + 1)
            if freed + 1 > other:
                self.buffer_waits += 1

            # last beat in the window
            allowed = max(first + JOB - 1, previous + PACING)
            t, slots = self.acceptance(allowed)
            for kind, slot in slots.items():
                self.taken[slot] = (kind, n)
                self.start[kind][n] = slot * JOB
                self.booked_at[kind][n] = t
            self.first.append(first)
            self.allowed.append(allowed)
            self.accept.append(t)
        return Run(self.accept, self.allowed, self.first, self.start, self.booked_at,
                   self.packet_of, self.load_rise, self.buffer_waits, 0, True)


# CURRENT RULE: CANCELLATION BY DEADLINE, PASS 0 AS EARLY AS POSSIBLE

# A cancellation job is committed LEAD cycles before it starts, when its forward job starts. It
# may be put off while a pass-0 job could use its slot and its latest start still allows that.
# A pass-0 job is decided PASS0_LEAD cycles before it starts, so that the cancellation job after
# it can be committed back to back.
PASS0_LEAD = 32
NEVER = 1 << 40


class DeadlineSequencer:
    def __init__(self, parameters, offers, packet_sizes):
        self.p = parameters
        self.offers = offers
        self.count = len(offers)
        self.packet_of = packet_index(packet_sizes)
        assert len(self.packet_of) == self.count
        self.budget = LATENCY_GOAL - parameters.output - parameters.margin
        self.first = [None] * self.count
        self.accept = [None] * self.count
        self.allowed = [None] * self.count
        self.start = {kind: [None] * self.count for kind in KINDS}
        self.booked_at = {kind: [None] * self.count for kind in KINDS}
        self.load_rise = [0] + [None] * (len(packet_sizes) - 1)
        self.load_done = [COEF_BEATS - 1 + parameters.coef_pipeline] + [None] * (len(packet_sizes) - 1)
        self.buffer_waits = 0
        self.deferrals = 0
        self.received = 0
        self.jobs = []
        self.cancel_order = [(kind, n) for n in range(self.count) for kind in ("C1", "C2")]
        self.cancel_next = 0
        self.next_p0s = 0
        self.next_p0w = 0

    # INPUT SIDE

    def complete(self, n):
        return self.accept[n] + self.p.write

    def buffer_free(self, n):
        if n < 0:
            return -1
        reads = (self.start["P0W"][n], self.start["C2"][n])
        if None in reads:
            return None
        return max(reads) + JOB - 1

    def first_beat(self, t):
        n = self.received
        if n >= self.count or self.first[n] is not None:
            return None
        if n and self.accept[n - 1] is None:
            return None
        packet = self.packet_of[n]
        if self.load_done[packet] is None:
            members = [m for m in range(n) if self.packet_of[m] == packet - 1]
            reads = [self.start[kind][m] for m in members for kind in ("P0W", "C2")]
            if None in reads:
                return None
            rise = max(self.accept[n - 1] + 1, max(reads) + JOB)
            self.load_rise[packet] = rise
            self.load_done[packet] = rise + COEF_BEATS - 1 + self.p.coef_pipeline
        freed = self.buffer_free(n - 3)
        if freed is None:
            return None
        previous = self.accept[n - 1] if n else -PACING
        other = max(self.offers[n] - (JOB - 1), previous + 1, self.load_done[packet] + 1)
        if freed + 1 > other:
            self.buffer_waits += 1
        return max(other, freed + 1)

    def receive(self, t):
        while self.received < self.count:
            n = self.received
            if self.first[n] is None:
                first = self.first_beat(t)
                if first is None or first > t:
                    return first
                self.first[n] = first
                previous = self.accept[n - 1] if n else -PACING
                self.allowed[n] = max(first + JOB - 1, self.offers[n])
                self.accept[n] = max(self.allowed[n], previous + PACING)
            if self.accept[n] > t:
                return self.accept[n]
            self.received += 1
        return None

    # INVERSE TRANSFORM TIMELINE

    # Jobs are placed in the order of their starts, so the plan ends with the last one placed.
    def plan_end(self):
        return self.jobs[-1][0] + JOB if self.jobs else -JOB

    def fits(self, begin):
        return self.plan_end() <= begin

    def place(self, t, kind, n, begin):
        assert self.fits(begin), (kind, n, begin)
        self.jobs.append((begin, kind, n))
        self.start[kind][n] = begin
        self.booked_at[kind][n] = t
        if kind == "P0S":
            self.next_p0s += 1
        elif kind == "P0W":
            self.next_p0w += 1

    def pass0(self, t):
        n = self.next_p0s
        if n < self.count and self.accept[n] is not None and self.complete(n) <= t:
            return "P0S", n
        n = self.next_p0w
        if n < self.next_p0s:
            return "P0W", n
        return None

    def expected(self, t):
        # earliest P0S start of the oldest pair without one, once its first beat is in; NEVER before
        n = self.next_p0s
        if n < self.count and self.first[n] is not None and self.first[n] <= t:
            return max(self.complete(n), t) + PASS0_LEAD
        return NEVER

    def cancellation(self):
        if self.cancel_next >= len(self.cancel_order):
            return None
        kind, n = self.cancel_order[self.cancel_next]
        before = self.start["P0S" if kind == "C1" else "C1"][n]
        if before is None:
            return None
        latest = self.accept[n] + self.budget - (self.p.distance if kind == "C1" else 0)
        return kind, n, before + self.p.distance, latest

    # DECISIONS

    def decide(self, t):
        acted = False
        job = self.cancellation()
        if job:
            kind, n, eligible, latest = job
            end = self.plan_end()
            # While a pass-0 job can still be decided for the slot at the end of the plan, the
            # cancellation job is offered that slot alone; after that the transform idles and it
            # may start at any cycle.
            begin = max(eligible, end if t <= end - PASS0_LEAD else t + self.p.lead)
            if begin == t + self.p.lead:
                # put off for a pass-0 job that is ready, or for the P0S of a pair now arriving
                # that the job would delay, if its latest start still follows that job
                expected = self.expected(t)
                if self.pass0(t) is not None:
                    after = max(end, t + PASS0_LEAD) + JOB
                elif begin - JOB < expected < begin + JOB:
                    after = expected + JOB
                else:
                    after = None
                if after is not None and latest >= after + self.p.guard:
                    self.deferrals += 1
                else:
                    self.place(t, kind, n, begin)
                    self.cancel_next += 1
                    acted = True
        job = self.pass0(t)
        if job:
            begin = t + PASS0_LEAD
            cancel = self.cancellation()
            urgent = (cancel is not None and cancel[2] < begin + JOB
                      and cancel[3] < begin + JOB + self.p.guard)
            if self.fits(begin) and not urgent:
                self.place(t, job[0], job[1], begin)
                acted = True
        return acted

    def next_event(self, t, arrival):
        times = [arrival] if arrival is not None else []
        end = self.plan_end()
        times.append(end - PASS0_LEAD)
        n = self.next_p0s
        if n < self.count and self.accept[n] is not None:
            times.append(self.complete(n))
        job = self.cancellation()
        if job:
            _, _, eligible, latest = job
            times.append(max(eligible, end) - self.p.lead)
            times.append(end - PASS0_LEAD + 1)
            times.append(latest - JOB - self.p.guard - self.p.lead + 1)
        for n in range(max(0, self.received - 3), self.received + 1):
            free = self.buffer_free(n - 3) if n < self.count else None
            if free is not None:
                times.append(free + 1)
        later = [time for time in times if time is not None and time > t]
        return min(later) if later else None

    def run(self):
        t = -JOB
        while self.cancel_next < len(self.cancel_order) or self.pass0(t) is not None:
            arrival = self.receive(t)
            if self.decide(t):
                continue
            upcoming = self.next_event(t, arrival)
            if upcoming is None:
                raise RuntimeError(f"sequencer stalled at cycle {t}")
            t = upcoming
        return Run(self.accept, self.allowed, self.first, self.start, self.booked_at,
                   self.packet_of, self.load_rise, self.buffer_waits, 0)


SEQUENCERS = {"booking": BookingSequencer, "slot": SlotSequencer, "deadline": DeadlineSequencer}


# CHECKS

@dataclass
class Figures:
    latency: int
    latency_pair: int
    least: int
    wait: int
    p0w_before_c2: bool
    pair_order: bool
    forward_overlaps: int
    read_early: int
    overwrites: int
    faults: dict
    boundary_costs: list


def check(parameters, run):
    count = len(run.accept)
    start = run.start
    # Latency counts from the first offer of the last bin, or from the edge that pacing allows.
    reference = [max(run.allowed[n], run.accept[n - 1] + PACING if n else run.allowed[n]) for n in range(count)]
    latencies = [start["C2"][n] + parameters.output - reference[n] for n in range(count)]
    worst = max(range(count), key=lambda n: latencies[n])
    wait = max(run.accept[n] - run.allowed[n] for n in range(count))
    p0w_before_c2 = all(start["P0W"][n] < start["C2"][n] for n in range(count))

    outputs = sorted((start[kind][n], kind, n) for kind in ("C1", "C2") for n in range(count))
    expected = [(kind, n) for n in range(count) for kind in ("C1", "C2")]
    pair_order = [(kind, n) for _, kind, n in outputs] == expected

    # forward transform
    forward = sorted(start[kind][n] - parameters.lead for kind in ("C1", "C2") for n in range(count))
    forward_overlaps = sum(1 for a, b in zip(forward, forward[1:]) if b - a < JOB)

    # decision frames, ring of four per role
    read_early = 0
    overwrites = 0
    for writer, reader in (("P0S", "C1"), ("C1", "C2")):
        for n in range(count):
            if start[reader][n] - parameters.lead - start[writer][n] < parameters.ready:
                read_early += 1
            if n + FRAMES < count:
                if start[writer][n + FRAMES] + parameters.ready <= start[reader][n] - parameters.lead:
                    overwrites += 1

    faults = {}
    starts = sorted(start[kind][n] for kind in KINDS for n in range(count))
    faults["inverse overlap"] = sum(1 for a, b in zip(starts, starts[1:]) if b - a < JOB)
    faults["forward before booking"] = sum(
        1 for kind in ("C1", "C2") for n in range(count)
        if start[kind][n] - parameters.lead < run.booked_at[kind][n])
    faults["P0S before last bin"] = sum(
        1 for n in range(count) if start["P0S"][n] <= run.accept[n] + parameters.write)
    faults["late forward"] = run.late_forward

    # spectrum buffers and coefficient store
    faults["buffer reuse"] = sum(
        1 for n in range(3, count)
        if run.first[n] < max(start["P0W"][n - 3], start["C2"][n - 3]) + JOB)
    coefficient = 0
    for n in range(count):
        packet = run.packet_of[n]
        if packet + 1 < len(run.load_rise):
            if max(start[kind][n] for kind in KINDS) + JOB > run.load_rise[packet + 1]:
                coefficient += 1
        if packet and run.first[n] <= run.load_rise[packet] + COEF_BEATS - 1:
            coefficient += 1
    faults["coefficient store"] = coefficient

    # slot grid and table
    if run.grid:
        faults["off grid"] = sum(1 for value in starts if value % JOB)
        faults["table span"] = sum(
            1 for n in range(count)
            if start["C2"][n] // JOB - run.booked_at["C2"][n] // JOB >= SLOT_TABLE)
        faults["outside window"] = sum(
            1 for n in range(count)
            if not DECISION_LEAD <= start["P0S"][n] - run.accept[n] <= DECISION_LEAD + parameters.window)

    boundary_costs = []
    for n in range(1, count):
        if run.packet_of[n] != run.packet_of[n - 1]:
            boundary_costs.append(run.accept[n] - run.accept[n - 1] - PACING)
    return Figures(latencies[worst], worst, min(latencies), wait, p0w_before_c2, pair_order,
                   forward_overlaps, read_early, overwrites, faults, boundary_costs)


def simulate(rule, parameters, spacings, packet_sizes=None, head=0):
    offers = []
    time = head
    for spacing in spacings:
        time += spacing
        offers.append(time)
    if packet_sizes is None:
        packet_sizes = [len(offers)]
    run = SEQUENCERS[rule](parameters, offers, packet_sizes).run()
    return run, check(parameters, run)


# The first pair and the last find the inverse transform partly idle under the booking rule, so
# the output rate is taken from the second quarter of the run to the pair before the last.
def cycles_per_pair(parameters, run):
    count = len(run.accept)
    accepted = Fraction(run.accept[-1] - run.accept[0], count - 1)
    ends = [run.start["C2"][n] + parameters.output for n in range(count)]
    settled = count // 4
    output = Fraction(ends[-2] - ends[settled], count - 2 - settled)
    return max(accepted, output)


# SEARCH

class Summary:
    def __init__(self, name):
        self.name = name
        self.runs = 0
        self.latency = 0
        self.least = None
        self.where = ""
        self.rates = []
        self.wait = 0
        self.p0w_before_c2 = True
        self.pair_order = True
        self.forward_overlaps = 0
        self.read_early = 0
        self.overwrites = 0
        self.buffer_waits = 0
        self.paced = 0
        self.faults = {}
        self.boundary_costs = []

    def add(self, figures, label, run=None, rate=None):
        self.runs += 1
        if figures.latency > self.latency:
            self.latency = figures.latency
            self.where = f"{label}, pair {figures.latency_pair}"
        self.least = figures.least if self.least is None else min(self.least, figures.least)
        if rate is not None:
            self.rates.append(rate)
        self.wait = max(self.wait, figures.wait)
        self.p0w_before_c2 &= figures.p0w_before_c2
        self.pair_order &= figures.pair_order
        self.forward_overlaps += figures.forward_overlaps
        self.read_early += figures.read_early
        self.overwrites += figures.overwrites
        if run is not None:
            self.buffer_waits += run.buffer_waits
            self.paced += sum(1 for accept, allowed in zip(run.accept, run.allowed) if accept > allowed)
        for name, value in figures.faults.items():
            self.faults[name] = self.faults.get(name, 0) + value
        self.boundary_costs.extend(figures.boundary_costs)

    def rate_text(self):
        if not self.rates:
            return "-"
        low, high = min(self.rates), max(self.rates)
        return f"{float(low):.1f}" if low == high else f"{float(low):.1f}..{float(high):.1f}"

    def cost_text(self):
        if not self.boundary_costs:
            return "-"
        return f"{min(self.boundary_costs)}..{max(self.boundary_costs)}"

    def row(self):
        return (f"{self.name:<24}{self.runs:>6}{self.latency:>8}{self.least:>7}{self.rate_text():>14}"
                f"{self.wait:>6}{'yes' if self.pair_order else 'NO':>7}{self.forward_overlaps:>6}"
                f"{self.read_early:>7}{self.overwrites:>7}{'yes' if self.p0w_before_c2 else 'NO':>7}"
                f"{self.buffer_waits:>7}{self.paced:>7}{self.cost_text():>13}")

    def broken(self):
        faults = [name for name, value in self.faults.items() if value]
        if not self.pair_order:
            faults.append("pair order")
        if self.forward_overlaps:
            faults.append("forward transform held two jobs")
        if self.read_early:
            faults.append("decision frame read before written")
        if self.overwrites:
            faults.append("decision frame overwritten before read")
        # a source at 2,048 cycles a pair or slower is never held, and the ring never fills
        # (a pair that comes less than 2,048 cycles after a late one is paced)
        if self.name.startswith(("periodic", "sustained", "idle", "spine, late and on")) and self.paced:
            faults.append("pair held")
        if self.name.startswith(("periodic", "sustained", "idle", "spine")) and self.buffer_waits:
            faults.append("ring full")
        return faults


HEADER = (f"{'family':<24}{'runs':>6}{'worst':>8}{'least':>7}{'cycles/pair':>14}{'wait':>6}"
          f"{'order':>7}{'FX2':>6}{'early':>7}{'overw':>7}{'P0W<C2':>7}{'bufw':>7}{'paced':>7}{'boundary':>13}")


def random_packets(generator, pairs, largest):
    sizes = []
    while sum(sizes) < pairs:
        sizes.append(min(generator.randint(1, largest), pairs - sum(sizes)))
    return sizes


def spine_offsets(generator, count, spread):
    offers = sorted(n * SPINE + generator.randint(0, spread) for n in range(count))
    return [offers[0] + PACING] + [b - a for a, b in zip(offers, offers[1:])]


def search(rule, parameters, draws, seed, late_step, phase_step):
    summaries = []

    def family(name):
        summary = Summary(name)
        summaries.append(summary)
        return summary

    def add(summary, spacings, label, sizes=None, head=0, rate=False):
        run, figures = simulate(rule, parameters, spacings, sizes, head)
        summary.add(figures, label, run, cycles_per_pair(parameters, run) if rate else None)

    # periodic sources at several phases to the reset release
    for period in PERIODS:
        summary = family(f"periodic {period}")
        for head in range(0, PACING, phase_step):
            add(summary, [period] * 24, f"phase {head}", head=head, rate=period == PACING)
    summary = family("sustained 2048, 64 pairs")
    add(summary, [PACING] * 64, "64 pairs", rate=True)

    # an idle slice offered one pair
    summary = family("idle, one pair")
    for head in range(JOB):
        add(summary, [PACING + head], f"phase {head}")
        add(summary, [PACING, 6000 + head], f"second pair at phase {head}")

    # spine rate with late pairs and random delay
    late = family("spine, one late pair")
    shifted = family("spine, late and on")
    for position in range(1, 16):
        for delay in range(100, 2001, late_step):
            spacings = [SPINE] * 16
            spacings[position] += delay
            add(shifted, spacings, f"pair {position} late by {delay}, the rest later too")
            if position < 15:
                spacings[position + 1] -= delay
            add(late, spacings, f"pair {position} late by {delay}")
    generator = random.Random(seed)
    for spread in (200, 500, 1000, 2000):
        summary = family(f"spine, delay up to {spread}")
        for draw in range(draws // 2):
            add(summary, spine_offsets(generator, 24, spread), f"draw {draw}")

    # bursts faster than the pacing
    burst = family("burst")
    for spacing in range(JOB, PACING, 37):
        add(burst, [spacing] * 24, f"spacing {spacing}", rate=True)
    for draw in range(draws):
        add(burst, [generator.randint(JOB, PACING - 1) for _ in range(16)], f"draw {draw}")

    # random sequences
    uniform = family("random uniform")
    mostly = family("random mostly full")
    bursty = family("random with bursts")
    for draw in range(draws):
        count = generator.randint(2, 16)
        add(uniform, [generator.randint(PACING, 6000) for _ in range(count)], f"draw {draw}")
        spacings = [PACING if generator.random() < 0.7 else generator.randint(PACING, 6000) for _ in range(count)]
        add(mostly, spacings, f"draw {draw}")
        add(bursty, [generator.randint(JOB, 6000) for _ in range(count)], f"draw {draw}")
    summary = family("long, mostly full")
    for draw in range(draws // 10):
        spacings = [PACING if generator.random() < 0.9 else generator.randint(PACING + 1, 3000) for _ in range(120)]
        add(summary, spacings, f"draw {draw}")

    # packet boundaries at each rate
    for period in PERIODS:
        summary = family(f"packets at {period}")
        for size in (1, 2, 3, 5, 8):
            add(summary, [period] * (4 * size), f"four packets of {size}", [size] * 4)
        for draw in range(draws // 10):
            add(summary, [period] * 16, f"draw {draw}", random_packets(generator, 16, 6))
    return summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", choices=tuple(SEQUENCERS), default="deadline",
                        help="cancellation jobs by deadline (current), the slot grid, or the first booking rule")
    parser.add_argument("--lead", type=int, default=540, help="forward job start to cancellation job start")
    parser.add_argument("--ready", type=int, action="append",
                        help="job start to earliest start of the forward job using its decisions (repeatable)")
    parser.add_argument("--output", type=int, default=1059, help="C2 start to the edge sampling the last soft symbol")
    parser.add_argument("--window", type=int, default=100, help="slot grid: acceptance window beyond the 48-cycle lead")
    parser.add_argument("--write", type=int, default=2, help="last beat accepted to a pass-0 decision")
    parser.add_argument("--coef-pipeline", type=int, default=3, help="last coefficient beat to a complete set")
    parser.add_argument("--idle-from", choices=("start", "end"), default="start",
                        help="booking rule: idle rule applies after the last booked job starts, or after it ends")
    parser.add_argument("--margin", type=int, default=100, help="deadline rule: latency kept below the limit")
    parser.add_argument("--guard", type=int, default=40, help="deadline rule: slack kept when a job is put off")
    parser.add_argument("--draws", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--late-step", type=int, default=7, help="delay step of the late-pair sweeps")
    parser.add_argument("--phase-step", type=int, default=16, help="step of the source phase sweep")
    arguments = parser.parse_args()

    failed = False
    for ready in arguments.ready or [555]:
        parameters = Parameters(arguments.lead, ready, arguments.output, arguments.window, arguments.write,
                                arguments.coef_pipeline, arguments.idle_from, arguments.margin, arguments.guard)
        print(f"rule {arguments.rule}  LEAD {parameters.lead}  READY {parameters.ready}  D {parameters.distance}  "
              f"C2 start to last symbol {parameters.output}  write {parameters.write}  "
              f"coefficient pipeline {parameters.coef_pipeline}"
              + (f"  window {parameters.window}" if arguments.rule == "slot" else "")
              + (f"  idle from {parameters.idle_from}" if arguments.rule == "booking" else "")
              + (f"  margin {parameters.margin}  guard {parameters.guard}" if arguments.rule == "deadline" else ""))

        # parameter checks
        misses = []
        if arguments.rule == "slot" and parameters.distance > 3 * JOB:
            misses.append(f"D {parameters.distance} exceeds {3 * JOB}")
        # A pass-0 job then never fits ahead of a committed cancellation job, which the rule's
        # single end of plan relies on.
        if arguments.rule == "deadline" and parameters.lead - PASS0_LEAD >= JOB:
            misses.append(f"LEAD {parameters.lead} leaves room for a pass-0 job before a committed job")
        if arguments.rule == "booking" and parameters.lead > BUSY_DECISION:
            misses.append(f"LEAD {parameters.lead} exceeds the busy decision lead {BUSY_DECISION}")
        if misses:
            print(f"  result: FAIL {', '.join(misses)}")
            failed = True
            continue

        summaries = search(arguments.rule, parameters, arguments.draws, arguments.seed,
                           arguments.late_step, arguments.phase_step)
        print("  " + HEADER)
        for summary in summaries:
            print("  " + summary.row())
        for summary in summaries:
            print(f"  {summary.name:<24}worst at {summary.where}")

        # packet boundaries against the spare time of a slice at the spine's rate
        # (a slower source adds its own gaps to the spacing across a boundary)
        costs = [cost for summary in summaries if summary.name.startswith("packets")
                 and int(summary.name.split()[-1]) <= SPINE for cost in summary.boundary_costs]
        if costs:
            spare = SPINE - PACING
            print(f"  boundary cost {min(costs)} to {max(costs)} cycles, so packets of at least "
                  f"{-(-max(costs) // spare)} pairs a slice keep up with the spine ({spare} spare cycles a pair)")

        # goals and invariants
        worst = max(summaries, key=lambda summary: summary.latency)
        print(f"  worst latency {worst.latency} of {LATENCY_GOAL} ({worst.name}: {worst.where})")
        if worst.latency > LATENCY_GOAL:
            misses.append("latency")
        rates = [rate for summary in summaries for rate in summary.rates]
        if any(rate != CYCLES_PER_PAIR_GOAL for rate in rates):
            misses.append("cycles per pair")
        for summary in summaries:
            misses.extend(f"{summary.name}: {fault}" for fault in summary.broken())
        print(f"  result: {'FAIL ' + ', '.join(misses) if misses else 'goals met'}")
        failed |= bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
