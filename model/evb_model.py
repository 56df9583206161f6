#!/usr/bin/env python3
"""Reference model of the event builder: turns tests/cases/NAME.stim into NAME.expected."""

import argparse
import math
import random
import sys
from pathlib import Path

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MAX_BEATS = 960

REGISTERS = {
    "ID": 0x000,
    "SOURCE_ENABLE": 0x004,
    "TIMEOUT": 0x008,
    "STATUS": 0x00C,
    "EVENTS_SENT": 0x010,
    "EVENTS_TIMEOUT": 0x014,
    "FRAGMENTS_IN": 0x018,
    "STRAGGLERS_SENT": 0x01C,
    "FRAGMENTS_DROPPED": 0x020,
    "ABORTS": 0x024,
    "ABORTS_LATE": 0x028,
    "ERRORS": 0x02C,
    "WORDS_WRITTEN": 0x030,
    "WORDS_READ": 0x034,
    "DECISION_MAX": 0x038,
    "READ_LATENCY_MAX": 0x03C,
}
COUNTERS = ["EVENTS_SENT", "EVENTS_TIMEOUT", "FRAGMENTS_IN", "STRAGGLERS_SENT",
            "FRAGMENTS_DROPPED", "ABORTS", "ABORTS_LATE", "ERRORS",
            "WORDS_WRITTEN", "WORDS_READ"]
RESET_VALUES = {"ID": 0x45564201, "SOURCE_ENABLE": 0xFF, "TIMEOUT": 0x40}
WRITABLE = {"SOURCE_ENABLE": 0xFF, "TIMEOUT": 0x3FF}

# Outcome bits of a fragment: in its event packet, on the straggler stream, or not seen at all
OUT_EVENT = 1
OUT_STRAG = 2
OUT_NONE = 4

# Fragment flags for the bench
FLAG_MALFORMED = 1
FLAG_OVERSIZE = 2
FLAG_CUT = 4
FLAG_CORE_RESET = 8
FLAG_STEADY = 16
FLAG_AT = 32

# Event fates
FATE_MUST = 0
FATE_MAYBE = 1
FATE_NEVER = 2

# Step opcodes, shared with the testbench
OP = {
    "run": 0x01, "frag": 0x02, "event": 0x03, "end": 0x0F,
    "send": 0x10, "wait_sent": 0x11, "wait": 0x12, "quiet": 0x13,
    "write": 0x14, "read": 0x15, "evt_ready": 0x16, "strag_ready": 0x17,
    "abort": 0x18, "wait_evt_header": 0x19, "wait_frag": 0x1A, "wait_event": 0x1B,
    "reset": 0x1C, "reset_at": 0x1D, "resume": 0x1E, "check_idle": 0x1F,
    "check_counters": 0x20, "measure_start": 0x21, "measure_stop": 0x22,
    "check_latency": 0x23, "figures": 0x24, "abort_blocked": 0x25, "note": 0x26,
    "abort_at": 0x27, "inputs_held": 0x28, "mark": 0x29,
}
RESET_KIND = {"core": 0, "link": 1, "axil": 2}
READY_MODE = {"0": 0, "1": 1, "random": 2, "pattern": 3}


def after(a, b):
    """Serial-number order: a is after b."""
    d = (a - b) & MASK24
    return 1 <= d <= (1 << 23) - 1


def payload_beat(seed, k):
    x = (seed * 0x9E3779B1 + k * 0x85EBCA77) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x & 0xFFFF


def fragment_beats(evn, length, seed):
    beats = []
    for k in range(length):
        if k == 0:
            beats.append(evn & 0xFFFF)
        elif k == 1:
            beats.append((evn >> 16) & 0xFF)
        else:
            beats.append(payload_beat(seed, k))
    return beats


def stored_words(port, evn, length, seed):
    """Words of a fragment as the block stores and sends them."""
    stored = min(length, MAX_BEATS)
    beats = fragment_beats(evn, stored, seed)
    if stored >= 2:
        beats[1] = (beats[1] & 0xFF) | (port << 8)
    words = []
    for w in range((stored + 3) // 4):
        value = 0
        for j in range(4):
            k = 4 * w + j
            if k < stored:
                value |= beats[k] << (16 * j)
        words.append(value)
    last_beats = stored - 4 * (len(words) - 1)
    last_keep = (1 << (2 * last_beats)) - 1
    return words, last_keep


def checksum(words):
    h = 0x6A09E667F3BCC908
    for w in words:
        h ^= w
        h = ((h << 13) | (h >> 51)) & MASK64
        h = (h * 0x9E3779B97F4A7C15) & MASK64
    return h


class StimError(Exception):
    pass


class Fragment:
    def __init__(self, fid, port, evn, length, seed, gap, idle, hold, cut, name, line, race=False, steady=False,
                 at=False, late=False):
        self.id = fid
        self.race = race
        self.late = late
        self.port = port
        self.evn = evn & MASK24
        self.length = length
        self.seed = seed
        self.gap = gap
        self.idle = idle
        self.hold = hold
        self.cut = cut
        self.name = name
        self.line = line
        self.malformed = length < 2
        self.oversize = length > MAX_BEATS
        if self.malformed:
            self.words, self.last_keep = [evn & 0xFFFF], 0x03
        else:
            self.words, self.last_keep = stored_words(port, self.evn, length, seed)
        self.nwords = len(self.words)
        self.pages = math.ceil(min(length, MAX_BEATS) / 16)
        self.flags = ((FLAG_MALFORMED if self.malformed else 0)
                      | (FLAG_OVERSIZE if self.oversize else 0)
                      | (FLAG_CUT if cut else 0)
                      | (FLAG_STEADY if steady else 0)
                      | (FLAG_AT if at else 0))


# Stimulus parsing

def parse_int(text):
    text = text.strip()
    if text in REGISTERS:
        return REGISTERS[text]
    return int(text, 0)


def parse_range(text):
    if ":" in text:
        a, b = text.split(":")
        return parse_int(a), parse_int(b)
    v = parse_int(text)
    return v, v


def parse_ports(text):
    ports = []
    for part in text.split(","):
        if "-" in part:
            a, b = part.split("-")
            ports.extend(range(int(a), int(b) + 1))
        else:
            ports.append(int(part))
    return ports


class Stimulus:
    """The stimulus file expanded into fragments and an ordered list of items.

    One directive a line, '#' starts a comment, numbers may be hexadecimal and registers go by name.

        link_period NS | watchdog_us N | seed N
        frag PORT EVN BEATS [gap=N] [idle=PCT] [hold=K] [name=X] [cut] [race] [steady]
        events first=EVN [count=N] [step=N] [ports=LIST] [len=A[:B]] [gap=A[:B]] [idle=PCT]
               [short=FRACTION] [same=1] [stagger=N] [order=shuffle]
        trigger first=EVN count=N period=P [ports=LIST] [len=A[:B]] [delay=A[:B]]
                [late=LIST from=I pause=C whole=I]
        spacing FIRST D
        sync [quiet=N] | settle [quiet=N] | wait_sent | wait N | inputs_held LINK_CYCLES
        write REG VALUE [strb=M] [resp=slverr] [order=address|data]
        read REG [VALUE|model] [mask=M] [resp=slverr]
        evt_ready|strag_ready 0 | 1 | random PCT | pattern ON OFF
        abort EVN [nb] [race] [at=NAME:BEAT [delay=N] [ahead]] | abort_blocked EVN [cycles=N]
        wait_evt_header EVN | wait_event EVN | wait_frag NAME      [max=CYCLES]
        core_reset|link_reset|axil_reset [cycles=N] [at=NAME:BEAT] [read=REG:VALUE] [skew=PS]
        resume PORT | region cfgx begin|end | note N
        check_counters | check_idle | check_latency [print] [decision=LO:HI] | figures
        measure_start N | measure_stop N

    Fragments queue on their port and are sent in the background. A sync waits until every source has
    sent and both streams have been quiet for a while, so complete events are out and no timeout is
    expected; a settle waits until every open event has timed out. A fragment with hold=K stops after
    beat K-1 until its port is resumed. An abort with at= goes out DELAY core cycles after the source
    has handed over that beat, and the steps after it do not wait for it. With ahead, the stimulus
    states that the lookup takes it before that fragment's header, which is still crossing the port on
    beat 0 or 1. The testbench cannot see that order, so such a case is built for outcomes that the
    other order would change. A cut fragment must be in progress at the next link reset, and a race
    fragment (or abort) may land on either side of the timeout (or release) it meets, so the model
    accepts every outcome for it and the testbench checks the rules. A steady fragment must find
    src_tready high on every beat that its source offers. An inputs_held window checks that in every one
    of its link cycles some source offers a beat and none is taken.

    A trigger sends one fragment from each port for each of COUNT events, event i starting no earlier
    than i*PERIOD+DELAY link cycles after the trigger began, or after the end of the port's previous
    fragment. The late ports stop at event FROM for PAUSE link cycles and then send what waits at full
    rate. Their fragments of the events from FROM up to WHOLE may leave in their events or as
    stragglers, and those events may time out without them; from event WHOLE on they must have caught up,
    so every event is whole again. A core reset with skew= falls that many picoseconds after a rising
    edge of axil_clk. DECISION_MAX must lie in LO..HI (1..5 unless given).
    """

    def __init__(self, path):
        self.path = Path(path)
        self.link_period_ps = 24950
        self.watchdog_us = 1000
        self.seed = 1
        self.allow_races = False
        self.fragments = []
        self.race_events = set()
        self.names = {}
        self.items = []
        self.rng = random.Random(1)
        self.parse()

    def add_fragment(self, port, evn, length, gap=0, idle=0, hold=0, cut=False, name=None, line=0, race=False,
                     steady=False, at=False, late=False):
        fid = len(self.fragments)
        seed = (fid * 0x9E3779B1 + self.seed * 0x7F4A7C15 + 1) & MASK32
        if name is None:
            base = "p%de%06x" % (port, evn & MASK24)
            name = base
            n = 2
            while name in self.names:
                name = "%s.%d" % (base, n)
                n += 1
        if name in self.names:
            raise StimError("line %d: fragment name %s used twice" % (line, name))
        if not 0 <= port <= 7:
            raise StimError("line %d: port %d" % (line, port))
        frag = Fragment(fid, port, evn, length, seed, gap, idle, hold, cut, name, line, race, steady, at, late)
        self.fragments.append(frag)
        self.names[name] = frag
        self.items.append(("send", frag))
        return frag

    def frag_ref(self, text, line):
        if text not in self.names:
            raise StimError("line %d: no fragment named %s" % (line, text))
        return self.names[text]

    def parse(self):
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            cmd = words[0]
            args = [w for w in words[1:] if "=" not in w]
            opts = dict(w.split("=", 1) for w in words[1:] if "=" in w)
            try:
                self.parse_line(cmd, args, opts, number)
            except (ValueError, IndexError, KeyError) as exc:
                raise StimError("line %d: %s: %s" % (number, raw.strip(), exc))

    def parse_line(self, cmd, args, opts, line):
        rng = self.rng
        if cmd == "link_period":
            self.link_period_ps = int(round(float(args[0]) * 1000))
        elif cmd == "watchdog_us":
            self.watchdog_us = int(args[0])
        elif cmd == "seed":
            self.seed = int(args[0], 0)
            self.rng = random.Random(self.seed)
        elif cmd == "allow_races":
            self.allow_races = True
        elif cmd == "frag":
            port, evn, length = int(args[0]), parse_int(args[1]), int(args[2])
            self.add_fragment(port, evn, length,
                              gap=int(opts.get("gap", "0")),
                              idle=int(opts.get("idle", "0")),
                              hold=int(opts.get("hold", "0")),
                              cut="cut" in args[3:],
                              race="race" in args[3:],
                              steady="steady" in args[3:],
                              name=opts.get("name"), line=line)
        elif cmd == "events":
            first = parse_int(opts["first"])
            count = int(opts.get("count", "1"))
            step = parse_int(opts.get("step", "1"))
            ports = parse_ports(opts.get("ports", "0-7"))
            len_lo, len_hi = parse_range(opts.get("len", "6"))
            gap_lo, gap_hi = parse_range(opts.get("gap", "0"))
            idle = int(opts.get("idle", "0"))
            short = float(opts.get("short", "0"))
            same = opts.get("same", "0") == "1"
            stagger = int(opts.get("stagger", "0"))
            shuffle = opts.get("order", "up") == "shuffle"
            orders = {}
            for port in ports:
                orders[port] = list(range(count))
                if shuffle:
                    rng.shuffle(orders[port])
            for i in range(count):
                shared = rng.randint(len_lo, len_hi)
                for n, port in enumerate(ports):
                    evn = (first + orders[port][i] * step) & MASK24
                    length = shared if same else rng.randint(len_lo, len_hi)
                    if short and rng.random() < short:
                        length = rng.randint(2, 5)
                    gap = rng.randint(gap_lo, gap_hi) + (stagger * n if i == 0 else 0)
                    self.add_fragment(port, evn, length, gap=gap, idle=idle, line=line)
        elif cmd == "trigger":
            first = parse_int(opts["first"])
            count = int(opts["count"])
            period = int(opts["period"])
            ports = parse_ports(opts.get("ports", "0-7"))
            len_lo, len_hi = parse_range(opts.get("len", "6"))
            delay_lo, delay_hi = parse_range(opts.get("delay", "0"))
            late = set(parse_ports(opts["late"])) if "late" in opts else set()
            start = int(opts.get("from", str(count)))
            resume = start * period + int(opts.get("pause", "0"))
            whole = int(opts.get("whole", str(start)))
            self.items.append(("mark",))
            for i in range(count):
                evn = (first + i) & MASK24
                for port in ports:
                    length = rng.randint(len_lo, len_hi)
                    at = i * period + rng.randint(delay_lo, delay_hi)
                    if port in late and i >= start:
                        at = max(at, resume)
                    self.add_fragment(port, evn, length, gap=at, line=line, at=True,
                                      late=port in late and start <= i < whole)
        elif cmd == "spacing":
            # Two and eight sources sending one event at a header spacing, new and existing
            base = parse_int(args[0])
            d = int(args[1])
            lines = [
                "events first=%d ports=5,2 len=6 stagger=%d" % (base, d),
                "sync quiet=100",
                "read STATUS model",
                "events first=%d ports=0,1,3,4,6,7 len=6" % base,
                "sync quiet=100",
                "frag 0 %d 6" % (base + 1),
                "sync quiet=100",
                "events first=%d ports=6,3 len=6 stagger=%d" % (base + 1, d),
                "sync quiet=100",
                "read STATUS model",
                "events first=%d ports=1,2,4,5,7 len=6" % (base + 1),
                "sync quiet=100",
                "events first=%d ports=0-7 len=6 stagger=%d" % (base + 2, d),
                "sync quiet=100",
                "read STATUS model",
                "frag 0 %d 6" % (base + 3),
                "sync quiet=100",
                "events first=%d ports=7,1-6 len=6 stagger=%d" % (base + 3, d),
                "sync quiet=100",
                "read STATUS model",
            ]
            for text in lines:
                words = text.split()
                self.parse_line(words[0], [w for w in words[1:] if "=" not in w],
                                dict(w.split("=", 1) for w in words[1:] if "=" in w), line)
        elif cmd in ("wait_sent", "check_idle", "figures"):
            self.items.append((cmd,))
        elif cmd in ("wait", "inputs_held"):
            self.items.append((cmd, int(args[0])))
        elif cmd == "sync":
            self.items.append(("sync", int(opts.get("quiet", "200"))))
        elif cmd == "settle":
            self.items.append(("settle", int(opts.get("quiet", "0"))))
        elif cmd == "write":
            addr = parse_int(args[0])
            self.items.append(("write", addr, parse_int(args[1]), parse_int(opts.get("strb", "0xF")),
                               opts.get("resp", "okay"), opts.get("order", "together")))
        elif cmd == "read":
            addr = parse_int(args[0])
            value = args[1] if len(args) > 1 else "model"
            self.items.append(("read", addr, value, parse_int(opts.get("mask", "0xFFFFFFFF")),
                               opts.get("resp", "okay")))
        elif cmd in ("evt_ready", "strag_ready"):
            mode = READY_MODE[args[0]]
            param = 0
            if mode == 2:
                param = int(args[1])
            elif mode == 3:
                param = (int(args[1]) << 16) | int(args[2])
            self.items.append((cmd, mode, param))
        elif cmd == "abort":
            evn = parse_int(args[0]) & MASK24
            if "race" in args[1:]:
                self.race_events.add(evn)
            trigger = None
            if "at" in opts:
                name, beat = opts["at"].rsplit(":", 1)
                trigger = (self.frag_ref(name, line), int(beat), int(opts.get("delay", "0")))
                if "ahead" in args[1:] and trigger[1] > 1:
                    raise StimError("line %d: an abort ahead of a header must start on beat 0 or 1" % line)
            elif "ahead" in args[1:]:
                raise StimError("line %d: ahead needs at=" % line)
            self.items.append(("abort", evn, "nb" not in args[1:] and trigger is None, trigger,
                               "ahead" in args[1:]))
        elif cmd == "abort_blocked":
            self.items.append(("abort_blocked", parse_int(args[0]) & MASK24, int(opts.get("cycles", "100"))))
        elif cmd == "wait_evt_header":
            self.items.append(("wait_evt_header", parse_int(args[0]) & MASK24, int(opts.get("max", "20000"))))
        elif cmd == "wait_frag":
            self.items.append(("wait_frag", self.frag_ref(args[0], line), int(opts.get("max", "20000"))))
        elif cmd == "wait_event":
            self.items.append(("wait_event", parse_int(args[0]) & MASK24, int(opts.get("max", "20000"))))
        elif cmd in ("core_reset", "link_reset", "axil_reset"):
            kind = cmd.split("_")[0]
            cycles = int(opts.get("cycles", "8"))
            at = None
            if "at" in opts:
                name, beat = opts["at"].rsplit(":", 1)
                at = (self.frag_ref(name, line), int(beat))
            read = None
            if "read" in opts:
                reg, value = opts["read"].split(":")
                read = (parse_int(reg), parse_int(value))
            skew = int(opts["skew"]) if "skew" in opts else None
            if skew is not None and (kind != "core" or at is not None):
                raise StimError("line %d: skew= is for a core reset without at=" % line)
            self.items.append(("reset", kind, cycles, at, read, skew))
        elif cmd == "resume":
            self.items.append(("resume", int(args[0])))
        elif cmd == "check_counters":
            self.items.append(("check_counters",))
        elif cmd == "check_latency":
            low, high = parse_range(opts.get("decision", "1:5"))
            self.items.append(("check_latency", 1 if "print" in args else 0, low, high))
        elif cmd in ("measure_start", "measure_stop"):
            self.items.append((cmd, int(args[0])))
        elif cmd == "region":
            self.items.append(("region", args[0], args[1]))
        elif cmd == "note":
            self.items.append(("note", int(args[0])))
        else:
            raise StimError("line %d: unknown directive %s" % (line, cmd))


# Semantic model

class Event:
    def __init__(self, evn, epoch, state="open"):
        self.evn = evn
        self.epoch = epoch
        self.state = state          # open, aborted, marker, retired, releasing, released
        self.frags = []
        self.mask = 0
        self.late_mask = 0
        self.inflight = set()
        self.packet = None

    @property
    def key(self):
        return (self.epoch, self.evn)


class Range:
    def __init__(self):
        self.lo = 0
        self.hi = 0

    def add(self, lo, hi=None):
        self.lo += lo
        self.hi += lo if hi is None else hi


class Variant:
    """One run of the model with one interleaving and one release policy."""

    def __init__(self, stim, rng, policy):
        self.stim = stim
        self.rng = rng
        self.policy = policy
        self.epoch = 0
        self.frontier = None
        self.events = {}
        self.enable = RESET_VALUES["SOURCE_ENABLE"]
        self.timeout = RESET_VALUES["TIMEOUT"]
        self.counters = {name: Range() for name in COUNTERS}
        self.frag_out = {}           # id -> (outcome bits, event key)
        self.frag_core_reset = set()
        self.packets = {}            # event key -> packet dict
        self.maybe_events = set()
        self.never_events = set()
        self.route = {}
        self.strag_inflight = set()
        self.region_x = False
        self.timeout_in_settle = False
        self.checks = []             # per check item: values computed here
        self.problems = []

    # event bookkeeping

    def head(self):
        """The front of the event order: open events, aborted events and markers."""
        ref = self.frontier if self.frontier is not None else 0
        best = None
        for ev in self.events.values():
            if ev.state not in ("open", "aborted", "marker"):
                continue
            if best is None or ((ev.evn - ref) & MASK24) < ((best.evn - ref) & MASK24):
                best = ev
        return best

    def set_frontier_once(self, evn):
        # After a core reset the first header or abort that the lookup takes sets the frontier just
        # before its number, whatever its outcome.
        if self.frontier is None:
            self.frontier = (evn - 1) & MASK24

    def complete(self, ev):
        return (ev.mask & self.enable) == self.enable

    def release(self, ev, timed_out):
        ev.state = "releasing"
        self.frontier = ev.evn
        if self.region_x:
            timeout = 2
        elif timed_out:
            timeout = 1
        elif self.timeout_in_settle:
            timeout = 2
        else:
            timeout = 0
        ev.packet = {"mask": ev.mask, "enable": self.enable, "enable_x": self.region_x,
                     "timeout": timeout, "frags": list(ev.frags)}
        self.packets[ev.key] = ev.packet
        self.counters["EVENTS_SENT"].add(1)
        if ev.late_mask:
            ev.packet["timeout"] = 2
            ev.packet["mask_dc"] = ev.late_mask
            timeout = 2
        if timeout == 2:
            self.counters["EVENTS_TIMEOUT"].add(0, 1)
        else:
            self.counters["EVENTS_TIMEOUT"].add(timeout)
        words = sum(self.stim.fragments[f].nwords for f in ev.frags)
        self.counters["WORDS_READ"].add(words)
        # Retired aborted events and markers stay only until the next release.
        for other in list(self.events.values()):
            if other.state == "retired":
                if other.inflight:
                    other.state = "retired_gone"
                else:
                    del self.events[other.evn]
        if not ev.inflight:
            ev.state = "released"

    def try_release(self, force=False):
        if not force and self.policy == "lazy":
            return
        if not force and self.policy == "random" and self.rng.random() < 0.5:
            return
        # An aborted event or a marker at the head waits for its timeout, which only a settle gives.
        while True:
            ev = self.head()
            if ev is None or ev.state in ("aborted", "marker") or not self.complete(ev):
                return
            self.release(ev, False)

    def retire(self, ev):
        self.frontier = ev.evn
        ev.state = "retired"

    def timeout_all(self):
        while True:
            ev = self.head()
            if ev is None:
                return
            if ev.state in ("aborted", "marker"):
                # What waited behind it may have expired too by then
                self.retire(ev)
                self.timeout_in_settle = True
            elif self.complete(ev):
                self.release(ev, False)
            else:
                self.release(ev, True)
                self.timeout_in_settle = True

    # fragment actions

    def header(self, frag):
        c = self.counters
        if frag.malformed:
            c["ERRORS"].add(1)
            c["FRAGMENTS_DROPPED"].add(1)
            self.frag_out[frag.id] = (OUT_NONE, None)
            self.route[frag.id] = ("none", None)
            return
        c["FRAGMENTS_IN"].add(1)
        if frag.oversize:
            c["ERRORS"].add(1)
        self.set_frontier_once(frag.evn)
        ev = self.events.get(frag.evn)
        if ev is not None and ev.state == "retired_gone":
            ev = None
        if ev is None:
            if self.frontier is not None and not after(frag.evn, self.frontier):
                self.route[frag.id] = ("strag", None)
                self.strag_inflight.add(frag.id)
                return
            ev = Event(frag.evn, self.epoch)
            self.events[frag.evn] = ev
            self.route[frag.id] = ("buffer", ev)
            ev.inflight.add(frag.id)
            return
        if ev.state == "open":
            self.route[frag.id] = ("buffer", ev)
            ev.inflight.add(frag.id)
        elif ev.state in ("aborted", "marker", "retired"):
            self.route[frag.id] = ("drop", None)
            c["FRAGMENTS_DROPPED"].add(1)
        else:
            self.route[frag.id] = ("strag", None)
            self.strag_inflight.add(frag.id)

    def completion(self, frag, cut=False):
        c = self.counters
        kind, ev = self.route[frag.id]
        if kind == "none":
            return
        if kind == "drop":
            self.frag_out[frag.id] = (OUT_NONE, None)
            return
        if kind == "strag":
            # A straggler goes through the buffer as a whole fragment, or is dropped whole when cut.
            self.strag_inflight.discard(frag.id)
            if cut:
                self.frag_out[frag.id] = (OUT_NONE, None)
                c["WORDS_WRITTEN"].add(0, frag.nwords)
                c["FRAGMENTS_DROPPED"].add(1)
            else:
                self.frag_out[frag.id] = (OUT_STRAG, None)
                c["STRAGGLERS_SENT"].add(1)
                c["WORDS_WRITTEN"].add(frag.nwords)
                c["WORDS_READ"].add(frag.nwords)
            return
        ev.inflight.discard(frag.id)
        if cut:
            c["WORDS_WRITTEN"].add(0, frag.nwords)
            c["FRAGMENTS_DROPPED"].add(1)
            self.frag_out[frag.id] = (OUT_NONE, None)
        else:
            c["WORDS_WRITTEN"].add(frag.nwords)
            if ev.state == "open":
                ev.frags.append(frag.id)
                ev.mask |= 1 << frag.port
                self.frag_out[frag.id] = (OUT_EVENT, ev.key)
                if frag.late:
                    # either way round of its event's timeout
                    ev.late_mask |= 1 << frag.port
                    c["STRAGGLERS_SENT"].add(0, 1)
            elif ev.state == "releasing":
                self.frag_out[frag.id] = (OUT_STRAG, None)
                c["STRAGGLERS_SENT"].add(1)
                c["WORDS_READ"].add(frag.nwords)
            else:
                self.frag_out[frag.id] = (OUT_NONE, None)
                c["FRAGMENTS_DROPPED"].add(1)
        if ev.state == "releasing" and not ev.inflight:
            ev.state = "released"
        if ev.state == "retired_gone" and not ev.inflight and self.events.get(ev.evn) is ev:
            del self.events[ev.evn]
        self.try_release()

    def abort(self, evn):
        c = self.counters
        self.set_frontier_once(evn)
        ev = self.events.get(evn)
        if ev is not None and ev.state == "retired_gone":
            ev = None
        if ev is None:
            if self.frontier is None or after(evn, self.frontier):
                ev = Event(evn, self.epoch, "marker")
                self.events[evn] = ev
                c["ABORTS"].add(1)
            else:
                c["ABORTS_LATE"].add(1)
        elif ev.state == "open":
            ev.state = "aborted"
            for fid in ev.frags:
                self.frag_out[fid] = (OUT_NONE, None)
            ev.frags = []
            c["ABORTS"].add(1)
        elif ev.state in ("aborted", "marker", "retired"):
            c["ABORTS"].add(1)
        else:
            c["ABORTS_LATE"].add(1)
        if ev is not None and ev.state in ("aborted", "marker", "retired"):
            self.never_events.add(ev.key)
        self.try_release()

    def core_reset(self, frags_before):
        """The core loses all state; what was in flight may or may not have come out."""
        for ev in self.events.values():
            if ev.state in ("open",) or ev.inflight:
                self.maybe_events.add(ev.key)
                for fid in ev.frags:
                    self.frag_out[fid] = (OUT_EVENT | OUT_NONE, ev.key)
        for frag in frags_before:
            self.frag_core_reset.add(frag.id)
            self.frag_out[frag.id] = (OUT_EVENT | OUT_STRAG | OUT_NONE, (self.epoch, frag.evn))
            self.maybe_events.add((self.epoch, frag.evn))
        self.epoch += 1
        self.frontier = None
        self.events = {}
        self.strag_inflight = set()
        self.counters = {name: Range() for name in COUNTERS}

    # the run

    def status_expectation(self):
        pages_used = 0
        descs = 0
        unsure_pages = False
        unsure_descs = False
        for ev in self.events.values():
            if ev.state == "open":
                descs += 1
                pages_used += sum(self.stim.fragments[f].pages for f in ev.frags)
                if ev.inflight:
                    unsure_pages = True
            elif ev.state in ("aborted", "marker", "retired"):
                descs += 1
                if ev.inflight:
                    unsure_pages = True
            elif ev.state in ("releasing", "retired_gone"):
                unsure_pages = unsure_descs = True
        # A straggler in progress holds its own pages.
        if self.strag_inflight:
            unsure_pages = True
        value = (1 << 31) | ((64 - descs) << 16) | (512 - pages_used)
        mask = 1 << 31
        if not unsure_descs:
            mask |= 0x7F << 16
        if not unsure_pages:
            mask |= 0x3FF
        return value, mask

    def run(self):
        """Walks the items. Port actions between two barriers are merged with the other items
        in an order chosen by the policy; a barrier waits for all of them."""
        items = self.stim.items
        pending = {p: [] for p in range(8)}   # per port: [action, fragment, dependency]
        others = []                           # non-port items since the last barrier
        results = []
        segment = []

        def flush():
            done = 0
            while True:
                choices = []
                if done < len(others) and not self.item_waits(others[done], pending):
                    choices.append(None)
                for p in range(8):
                    q = pending[p]
                    if q and q[0][2] is not None and q[0][2] <= done:
                        choices.append(p)
                if not choices:
                    break
                if self.policy == "ports_first":
                    pick = next((c for c in choices if c is not None), None)
                elif self.policy == "items_first":
                    pick = None if None in choices else choices[0]
                else:
                    pick = self.rng.choice(choices)
                if pick is None:
                    self.do_item(others[done], results)
                    done += 1
                    continue
                action, frag, _ = pending[pick].pop(0)
                if action == "header":
                    self.header(frag)
                elif action == "complete":
                    self.completion(frag)
                else:
                    self.completion(frag, cut=True)
                self.try_release()
            # What is still blocked waits for a later resume or link reset.
            for p in range(8):
                pending[p] = [[a, f, None if d is None else 0] for a, f, d in pending[p]]
            others.clear()
            self.try_release(force=True)

        for index, item in enumerate(items):
            kind = item[0]
            if kind == "send":
                frag = item[1]
                seq = len(others)
                segment.append(frag)
                pending[frag.port].append(["header", frag, seq])
                if frag.malformed:
                    continue
                if frag.cut:
                    pending[frag.port].append(["cut", frag, None])
                elif frag.hold:
                    pending[frag.port].append(["complete", frag, None])
                else:
                    pending[frag.port].append(["complete", frag, seq])
            elif kind == "reset" and item[1] == "core":
                # Items before the reset still happen; the sources' work is in doubt.
                for entry in others:
                    self.do_item(entry, results)
                for p in range(8):
                    pending[p] = []
                others.clear()
                self.core_reset(segment)
                segment = []
            elif kind in ("abort", "abort_blocked", "resume", "write", "read", "region", "reset",
                          "evt_ready", "strag_ready", "note", "measure_start", "measure_stop", "wait",
                          "inputs_held", "mark"):
                others.append((index, item))
                if kind == "abort" and item[3] is not None and item[4]:
                    for entry in pending[item[3][0].port]:
                        if entry[0] == "header" and entry[1] is item[3][0]:
                            entry[2] = len(others)
                if kind == "resume":
                    for entry in pending[item[1]]:
                        if entry[2] is None:
                            entry[2] = len(others)
                if kind == "reset" and item[1] == "link":
                    for p in range(8):
                        for entry in pending[p]:
                            if entry[0] == "cut" and entry[2] is None:
                                entry[2] = len(others)
            elif kind == "settle":
                # A fragment marked race may be decided and completed before the timeouts,
                # decided before and completed after, or both after.
                deferred = {}
                for p in range(8):
                    q = pending[p]
                    for i, (action, frag, _) in enumerate(q):
                        if frag.race:
                            mode = {"ports_first": 0, "items_first": 2, "lazy": 1}.get(self.policy)
                            if mode is None:
                                mode = self.rng.randrange(3)
                            cut = i + (1 if mode == 1 and action == "header" else 0)
                            if mode == 0:
                                break
                            deferred[p] = q[cut:]
                            pending[p] = q[:cut]
                            break
                flush()
                self.timeout_all()
                for p, actions in deferred.items():
                    pending[p] = [[a, f, 0] for a, f, _ in actions] + pending[p]
                flush()
                segment = [f for q in pending.values() for (_, f, _) in q]
                self.do_barrier(index, item, results)
                self.timeout_in_settle = False
            else:
                flush()
                segment = [f for q in pending.values() for (_, f, _) in q]
                if kind == "settle":
                    self.timeout_all()
                self.do_barrier(index, item, results)
                if kind in ("sync", "settle"):
                    self.timeout_in_settle = False
        if others or any(pending.values()):
            flush()
        if any(pending.values()):
            self.problems.append("fragments still held at the end")
        return results

    @staticmethod
    def item_waits(entry, pending):
        # A link reset cuts fragments whose headers have been decided long before it.
        item = entry[1]
        if item[0] == "reset" and item[1] == "link":
            return any(a == "header" and f.cut for q in pending.values() for (a, f, _) in q)
        return False

    def do_item(self, entry, results):
        index, item = entry
        kind = item[0]
        if kind == "abort":
            self.abort(item[1])
        elif kind == "abort_blocked":
            self.abort(item[1])
        elif kind == "write":
            _, addr, value, strb, resp, order = item
            for name, a in REGISTERS.items():
                if a == addr and name in WRITABLE and resp == "okay":
                    old = self.enable if name == "SOURCE_ENABLE" else self.timeout
                    mask = 0
                    for b in range(4):
                        if strb >> b & 1:
                            mask |= 0xFF << (8 * b)
                    new = ((old & ~mask) | (value & mask)) & WRITABLE[name]
                    if name == "SOURCE_ENABLE":
                        self.enable = new
                    else:
                        self.timeout = new
        elif kind == "reset" and item[1] == "axil":
            self.enable = RESET_VALUES["SOURCE_ENABLE"]
            self.timeout = RESET_VALUES["TIMEOUT"]
        elif kind == "region":
            self.region_x = item[2] == "begin"
        elif kind == "read":
            results.append(("read_value", index, self.read_value(item[1], item[2])))
        results.append(("item", index))

    def read_value(self, addr, value):
        if value != "model":
            return parse_int(value), None
        if addr == REGISTERS["SOURCE_ENABLE"]:
            return self.enable, None
        if addr == REGISTERS["TIMEOUT"]:
            return self.timeout, None
        if addr == REGISTERS["STATUS"]:
            return self.status_expectation()
        if addr == REGISTERS["ID"]:
            return RESET_VALUES["ID"], None
        for name in COUNTERS:
            if REGISTERS[name] == addr:
                r = self.counters[name]
                if r.lo != r.hi:
                    raise StimError("read of %s when the model has a range" % name)
                return r.lo, None
        raise StimError("no model value for address %03x" % addr)

    def do_barrier(self, index, item, results):
        kind = item[0]
        if kind == "check_counters":
            ranges = {n: (r.lo, r.hi) for n, r in self.counters.items()}
            # A fragment held by its source has written some of its words already
            held = set(self.strag_inflight)
            for ev in self.events.values():
                held |= ev.inflight
            lo, hi = ranges["WORDS_WRITTEN"]
            ranges["WORDS_WRITTEN"] = (lo, hi + sum(self.stim.fragments[f].nwords for f in held))
            results.append(("counters", index, ranges))
        elif kind == "check_idle":
            busy = [e for e in self.events.values() if e.state != "released"]
            if busy:
                self.problems.append("check_idle with events still live: %s"
                                     % ", ".join("%06x/%s" % (e.evn, e.state) for e in busy))
        elif kind == "wait_evt_header":
            ev = self.events.get(item[1])
            if ev is None or ev.state not in ("releasing", "released"):
                self.problems.append("wait_evt_header %06x: event not released by then" % item[1])
        elif kind == "wait_event":
            if (self.epoch, item[1]) not in self.packets:
                self.problems.append("wait_event %06x: event not released by then" % item[1])
        elif kind == "wait_frag":
            frag = item[1]
            if frag.id not in self.frag_out or not self.frag_out[frag.id][0] & (OUT_EVENT | OUT_STRAG):
                self.problems.append("wait_frag %s: fragment not out by then" % frag.name)
        results.append(("barrier", index))


def build_expectations(stim, variants_count=24):
    """Runs the model over several interleavings and merges what they agree on."""
    runs = []
    policies = ["ports_first", "items_first", "lazy"] + ["random"] * max(0, variants_count - 3)
    for n, policy in enumerate(policies):
        rng = random.Random(1000 + n)
        variant = Variant(stim, rng, policy)
        results = variant.run()
        if variant.problems:
            raise StimError("model (%s): %s" % (policy, "; ".join(sorted(set(variant.problems)))))
        runs.append((variant, results))

    races = []
    frag_out = {}
    race_events = set(stim.race_events) | {f.evn for f in stim.fragments if f.race}
    for frag in stim.fragments:
        outs = set()
        keys = set()
        for variant, _ in runs:
            o, key = variant.frag_out.get(frag.id, (OUT_NONE, None))
            outs.add(o)
            if key is not None:
                keys.add(key)
        bits = 0
        for o in outs:
            bits |= o
        if frag.late:
            bits |= OUT_STRAG
        if len(outs) > 1 and frag.evn not in race_events:
            races.append("fragment %s (line %d): outcomes %s" % (frag.name, frag.line, sorted(outs)))
        if len(keys) > 1:
            raise StimError("fragment %s joins different events" % frag.name)
        core = any(frag.id in v.frag_core_reset for v, _ in runs)
        key = keys.pop() if keys else (0, frag.evn)
        frag_out[frag.id] = (bits, key, core)

    events = {}
    all_keys = set()
    for variant, _ in runs:
        all_keys |= set(variant.packets) | variant.maybe_events | variant.never_events
    for key in sorted(all_keys):
        released = [v.packets.get(key) for v, _ in runs]
        maybe = any(key in v.maybe_events for v, _ in runs)
        raced = key[1] in race_events
        if all(p is None for p in released):
            events[key] = {"fate": FATE_MAYBE if maybe else FATE_NEVER, "mask": 0, "mask_dc": 0xFF,
                           "enable": 0, "enable_dc": 0xFF, "timeout": 2, "whole": 0}
            continue
        if any(p is None for p in released) or maybe:
            if not maybe and not raced:
                races.append("event %06x released in some interleavings only" % key[1])
            events[key] = {"fate": FATE_MAYBE, "mask": 0, "mask_dc": 0xFF,
                           "enable": 0, "enable_dc": 0xFF, "timeout": 2, "whole": 0 if maybe else 1}
            continue
        masks = {p["mask"] for p in released}
        enables = {p["enable"] for p in released}
        timeouts = {p["timeout"] for p in released}
        frags = {tuple(sorted(p["frags"])) for p in released}
        if (len(masks) > 1 or len(frags) > 1) and not raced:
            races.append("event %06x: contents differ between interleavings" % key[1])
        enable_x = any(p["enable_x"] for p in released)
        mask_dc = 0
        for p in released:
            mask_dc |= p.get("mask_dc", 0)
        for m in masks:
            mask_dc |= m ^ next(iter(masks))
        enable_dc = 0xFF if enable_x else 0
        for e in enables:
            enable_dc |= e ^ next(iter(enables))
        timeout = timeouts.pop() if len(timeouts) == 1 else 2
        events[key] = {"fate": FATE_MUST, "mask": next(iter(masks)), "mask_dc": mask_dc,
                       "enable": next(iter(enables)), "enable_dc": enable_dc, "timeout": timeout, "whole": 0}

    if races and not stim.allow_races:
        raise StimError("the outcome depends on timing:\n  " + "\n  ".join(races[:20]))

    # Per-step values: counters as the union of the ranges, register reads where all agree.
    step_values = {}
    for variant, results in runs:
        for entry in results:
            if entry[0] == "counters":
                _, index, ranges = entry
                merged = step_values.setdefault(index, {n: [lo, hi] for n, (lo, hi) in ranges.items()})
                for n, (lo, hi) in ranges.items():
                    merged[n][0] = min(merged[n][0], lo)
                    merged[n][1] = max(merged[n][1], hi)
            elif entry[0] == "read_value":
                _, index, (value, mask) = entry
                if mask is None:
                    mask = 0xFFFFFFFF
                prev = step_values.get(index)
                if prev is None:
                    step_values[index] = (value, mask)
                else:
                    pv, pm = prev
                    diff = (pv ^ value) & pm & mask
                    step_values[index] = (pv, pm & mask & ~diff)
    return frag_out, events, step_values, races


def settle_quiet(timeout_ticks):
    ticks = min(max(timeout_ticks, 1), 1020)
    return ticks * 16 + 16 + 64 + 300


def write_expected(stim, frag_out, events, step_values, races, out_path, rel_stim):
    lines = []
    lines.append("// Generated by model/evb_model.py from %s; do not edit." % rel_stim)
    lines.append("// Records: an opcode, then its fields, all hexadecimal. The testbench reads them with $readmemh.")

    def rec(op, fields, comment=""):
        text = " ".join(["%02x" % OP[op]] + ["%x" % (f & MASK64) for f in fields])
        if comment:
            text += "  // " + comment
        lines.append(text)

    rec("run", [stim.link_period_ps, stim.watchdog_us, len(stim.fragments), len(events)],
        "link period ps, watchdog us, fragments, events")
    for frag in stim.fragments:
        bits, key, core = frag_out[frag.id]
        flags = frag.flags | (FLAG_CORE_RESET if core else 0)
        ekey = (key[0] << 24) | key[1]
        rec("frag", [frag.id, frag.port, frag.evn, frag.length, frag.seed, frag.gap, frag.idle, frag.hold,
                     flags, frag.nwords, frag.last_keep, checksum(frag.words), bits, ekey],
            "%s len %d -> %s" % (frag.name, frag.length, outcome_text(bits, key)))
    for key, ev in sorted(events.items()):
        rec("event", [(key[0] << 24) | key[1], ev["fate"], ev["mask"], ev["mask_dc"], ev["enable"],
                      ev["enable_dc"], ev["timeout"], ev["whole"]],
            "event %06x epoch %d %s" % (key[1], key[0], ["must", "maybe", "never"][ev["fate"]]))

    timeout = RESET_VALUES["TIMEOUT"]
    for index, item in enumerate(stim.items):
        kind = item[0]
        if kind == "send":
            rec("send", [item[1].id])
        elif kind == "wait_sent":
            rec("wait_sent", [])
        elif kind in ("wait", "inputs_held"):
            rec(kind, [item[1]])
        elif kind == "sync":
            rec("wait_sent", [])
            rec("quiet", [item[1]], "sync")
        elif kind == "settle":
            quiet = item[1] or settle_quiet(timeout)
            rec("wait_sent", [])
            rec("quiet", [quiet], "settle: every open event times out")
        elif kind == "write":
            _, addr, value, strb, resp, order = item
            if addr == REGISTERS["TIMEOUT"] and resp == "okay":
                timeout = value & 0x3FF
            rec("write", [addr, value, strb, 0 if resp == "okay" else 2,
                          {"together": 0, "address": 1, "data": 2}[order]])
        elif kind == "read":
            _, addr, value, mask, resp = item
            expect, emask = step_values.get(index, (0, 0))
            rec("read", [addr, expect, emask & mask, 0 if resp == "okay" else 2])
        elif kind in ("evt_ready", "strag_ready"):
            rec(kind, [item[1], item[2]])
        elif kind == "abort" and item[3] is not None:
            frag, beat, delay = item[3]
            rec("abort_at", [item[1], frag.id, beat, delay], "after beat %d of %s" % (beat, frag.name))
        elif kind == "abort":
            rec("abort", [item[1], 1 if item[2] else 0])
        elif kind == "abort_blocked":
            rec("abort_blocked", [item[1], item[2]])
        elif kind == "wait_evt_header":
            rec("wait_evt_header", [item[1], item[2]])
        elif kind == "wait_frag":
            rec("wait_frag", [item[1].id, item[2]], item[1].name)
        elif kind == "wait_event":
            rec("wait_event", [item[1], item[2]])
        elif kind == "reset":
            _, rkind, cycles, at, read, skew = item
            if rkind == "axil":
                timeout = RESET_VALUES["TIMEOUT"]
            read_addr, read_value = read if read else (0xFFF, 0)
            if at is None:
                comment = "%s reset" % rkind
                if skew is not None:
                    comment += " %d ps after a rising edge of axil_clk" % skew
                rec("reset", [RESET_KIND[rkind], cycles, read_addr, read_value, MASK32 if skew is None else skew],
                    comment)
            else:
                frag, beat = at
                rec("reset_at", [RESET_KIND[rkind], frag.id, beat, cycles, read_addr, read_value],
                    "%s reset after beat %d of %s" % (rkind, beat, frag.name))
        elif kind == "resume":
            rec("resume", [item[1]])
        elif kind == "check_idle":
            rec("check_idle", [])
        elif kind == "check_counters":
            values = step_values[index]
            fields = []
            for name in COUNTERS:
                fields += values[name]
            rec("check_counters", fields, " ".join("%s %d:%d" % (n, *values[n]) for n in COUNTERS))
        elif kind in ("measure_start", "measure_stop"):
            rec(kind, [item[1]])
        elif kind == "check_latency":
            rec("check_latency", [item[1], item[2], item[3]], "DECISION_MAX %d..%d" % (item[2], item[3]))
        elif kind == "mark":
            rec("mark", [], "trigger start")
        elif kind == "figures":
            rec("figures", [])
        elif kind == "region":
            pass
        elif kind == "note":
            rec("note", [item[1]])
    rec("end", [len(lines)])
    out_path.write_text("\n".join(lines) + "\n")


def outcome_text(bits, key):
    parts = []
    if bits & OUT_EVENT:
        parts.append("event %06x" % key[1])
    if bits & OUT_STRAG:
        parts.append("straggler")
    if bits & OUT_NONE:
        parts.append("none")
    return " or ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stim", nargs="+", help="stimulus files (tests/cases/NAME.stim)")
    parser.add_argument("--variants", type=int, default=24)
    args = parser.parse_args()
    status = 0
    for name in args.stim:
        path = Path(name)
        try:
            stim = Stimulus(path)
            frag_out, events, step_values, races = build_expectations(stim, args.variants)
        except StimError as exc:
            print("%s: %s" % (path, exc), file=sys.stderr)
            status = 1
            continue
        out = path.with_suffix(".expected")
        rel = "tests/cases/" + path.name
        write_expected(stim, frag_out, events, step_values, races, out, rel)
        print("%s: %d fragments, %d events, %d races -> %s"
              % (path, len(stim.fragments), len(events), len(races), out))
    return status


if __name__ == "__main__":
    sys.exit(main())
