#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Testbench data files from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swc_model as m

GENERATOR = "model/gen_cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------------------
# Record layouts shared with the testbench
# ----------------------------------------------------------------------------

FLAG_TUSER = 1 << 0
FLAG_ODD_KEEP = 1 << 1
FLAG_MAY_LOSE = 1 << 2
FLAG_HIGH = 1 << 3
FLAG_NO_ORDER = 1 << 4

OP_END = 0x00
OP_BEGIN = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SEND = 0x04
OP_WAIT = 0x05
OP_WAIT_IDLE = 0x06
OP_CHECK_DELIVERED = 0x07
OP_TREADY = 0x08
OP_EXPECT_ORDER = 0x09
OP_LOG_CLEAR = 0x0A
OP_TIME_READ = 0x0B
OP_WRITE_CREDIT = 0x0C
OP_READ_CREDIT = 0x0D
OP_WAIT_MARK = 0x0E
OP_TIME_DIFF = 0x0F
OP_MEASURE = 0x10
OP_POL_CHECK = 0x11
OP_POL_FIGURE = 0x12
OP_CORE_RESET = 0x13
OP_AXIL_RESET = 0x14
OP_RACE = 0x15
OP_SAME_CYCLE = 0x16
OP_EXPECT_CUT = 0x17
OP_NOTE = 0x18
OP_CHECK_LAST = 0x19
OP_ACCOUNTS = 0x1A
OP_READ_SUM = 0x1B
OP_OUTCOMES = 0x1C
OP_DELAYS = 0x1D
OP_SAME_DELAYS = 0x1E
OP_ARRIVAL_CREDIT = 0x1F
OP_REPEAT = 0x20
OP_SAME_ADMISSION = 0x21
OP_TIME_AFTER_RESET = 0x22

# A fragment refused at admission counts in DROP_FULL, one admitted in DROP_ERROR
EITHER_COUNTERS = ("DROP_FULL", "DROP_ERROR")

TREADY_LOW = 0
TREADY_HIGH = 1
TREADY_RANDOM = 2

ANCHOR_NOW = 0
ANCHOR_RELEASE = 1

QUIET_CYCLES = 120

AFDX_PREFIX = (0x03, 0x00, 0x00, 0x00)


def payload_byte(seed, index):
    value = (seed * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 15
    return (value >> 8) & 0xFF


def template_byte(frame_id, link, seed, index):
    if index < 4:
        return AFDX_PREFIX[index]
    if index == 4:
        return link >> 8 & 0xFF
    if index == 5:
        return link & 0xFF
    if index == 6:
        return frame_id >> 8 & 0xFF
    if index == 7:
        return frame_id & 0xFF
    return payload_byte(seed, index)


def frame_body(frame_id, link, seed, length):
    body_length = max(length - 4, 0)
    return bytes(template_byte(frame_id, link, seed, index) for index in range(body_length))


def frame_bytes(frame_id, link, seed, length, fcs):
    body = frame_body(frame_id, link, seed, length)
    return body + fcs.to_bytes(4, "little")[:length - len(body)]


def beats(length):
    return max(m.ceil_div(length, 4), 1)


# ----------------------------------------------------------------------------
# Frames and cases
# ----------------------------------------------------------------------------

class Frame:
    def __init__(self, port, start, length, link, seed, tuser, bad_fcs, odd_keep,
                 outcome, out_mask, wait_drop, may_lose, no_order, dynamic, either_drop=False):
        self.port = port
        self.start = start
        self.length = length
        self.link = link
        self.seed = seed
        self.tuser = tuser
        self.bad_fcs = bad_fcs
        self.odd_keep = odd_keep
        self.forced_outcome = outcome
        self.forced_mask = out_mask
        self.wait_drop = wait_drop
        self.may_lose = may_lose
        self.no_order = no_order
        self.dynamic = dynamic
        self.either_drop = either_drop
        self.frame_id = None
        self.actual_start = None
        self.outcome = None
        self.out_mask = 0
        self.priority = 0
        self.fcs = 0

    def record(self):
        flags = 0
        if self.tuser:
            flags |= FLAG_TUSER
        if self.odd_keep:
            flags |= FLAG_ODD_KEEP
        if self.may_lose:
            flags |= FLAG_MAY_LOSE
        if self.priority:
            flags |= FLAG_HIGH
        if self.no_order:
            flags |= FLAG_NO_ORDER
        value = (flags << 152 | (self.outcome or 0) << 148 | self.port << 128
                 | (self.start & 0xFFFFFFFF) << 96 | self.length << 80 | self.link << 64
                 | self.seed << 48 | self.out_mask << 32 | self.fcs)
        return f"{value:040x}"


class Case:
    def __init__(self, name, max_cycles, description):
        self.name = name
        self.description = description
        self.max_cycles = max_cycles
        self.frames = []
        self.pending = []
        self.ops = []
        self.seed = 1
        self.registers = dict(m.RESET_VALUES)
        self.table = {}
        self.counters = {name: [0] * m.PORTS for name in m.COUNTER_NAMES}
        self.either_drops = [0] * m.PORTS
        self.hypotheses = [{"extra": extra, "now": 1000, "table": {}, "history": {}} for extra in (0, 20000)]
        self.stale_links = set()
        self.police_margin = POLICE_JITTER

    # operations
    def op(self, code, a=0, b=0, c=0, d=0, e=0):
        for hypothesis in self.hypotheses:
            hypothesis["now"] += 30
        value = (code << 152 | (a & 0xFFFFFF) << 128 | (b & 0xFFFFFFFF) << 96
                 | (c & 0xFFFFFFFF) << 64 | (d & 0xFFFFFFFF) << 32 | (e & 0xFFFFFFFF))
        self.ops.append(f"{value:040x}")

    def note(self, number):
        self.op(OP_NOTE, b=number)

    # registers
    def tick_cycles(self):
        return max(self.registers[m.REG_TICK_CYCLES] & 0xFFFF, 1)

    def write(self, address, data, strobe=0xF, response=0):
        self.op(OP_WRITE, address, data, strobe, response)
        decoded = m.decode_address(address)
        if decoded is None:
            return
        name, port = decoded
        if port is not None or name == "POL_CYCLES":
            if port is not None:
                self.counters[name][port] = 0
                if name in EITHER_COUNTERS:
                    self.either_drops[port] = 0
            return
        word = address & 0xFFC
        if word in m.WRITABLE_BITS:
            merged = m.strobe_merge(self.registers[word], data, strobe)
            self.registers[word] = merged & m.WRITABLE_BITS[word]
        elif word == m.REG_TBL_CMD and (data & 3) in (1, 2) and (strobe & 1):
            index = self.registers[m.REG_TBL_INDEX]
            if data & 3 == m.TBL_CMD_WRITE:
                word64 = self.registers[m.REG_TBL_DATA_HI] << 32 | self.registers[m.REG_TBL_DATA_LO]
                self.set_entry(index, m.Entry.unpack(word64))
            else:
                entry = self.table.get(index, m.Entry())
                self.registers[m.REG_TBL_DATA_HI] = entry.pack() >> 32
                self.registers[m.REG_TBL_DATA_LO] = entry.pack() & 0xFFFFFFFF

    def read(self, address, expected=None, mask=0xFFFFFFFF, response=0):
        if expected is None:
            expected = self.register_value(address)
        self.op(OP_READ, address, expected, mask, response)

    def register_value(self, address):
        decoded = m.decode_address(address)
        if decoded is None:
            return 0
        name, port = decoded
        if port is not None:
            return min(self.counters[name][port], m.COUNTER_MAX)
        word = address & 0xFFC
        if word == m.REG_TBL_CMD:
            return 0
        return self.registers.get(word, 0)

    def set_entry(self, link, entry):
        self.table[link] = entry.copy()
        for hypothesis in self.hypotheses:
            hypothesis["table"][link] = entry.copy()
            self.track_credit(hypothesis, link)
        self.stale_links.discard(link)

    def track_credit(self, hypothesis, link):
        """Records a written credit against the time base, for the scrub."""
        ticks = hypothesis["now"] // self.tick_cycles()
        credit = hypothesis["table"][link].credit
        hypothesis["history"][link] = ticks + m.signed_time(credit - ticks)

    def table_write(self, link, entry):
        self.write(m.REG_TBL_INDEX, link)
        self.write(m.REG_TBL_DATA_LO, entry.pack() & 0xFFFFFFFF)
        self.write(m.REG_TBL_DATA_HI, entry.pack() >> 32)
        self.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)

    def table_read(self, link, expected=None, credit_known=True):
        if expected is None:
            expected = self.table.get(link, m.Entry())
        self.write(m.REG_TBL_INDEX, link)
        self.write(m.REG_TBL_CMD, m.TBL_CMD_READ)
        word = expected.pack()
        self.registers[m.REG_TBL_DATA_HI] = word >> 32
        self.registers[m.REG_TBL_DATA_LO] = word & 0xFFFFFFFF
        self.read(m.REG_TBL_DATA_HI, word >> 32)
        low_mask = 0xFFFFFFFF if credit_known and self.credit_stands(link, expected) else 0xFFE00000
        self.read(m.REG_TBL_DATA_LO, word & 0xFFFFFFFF, low_mask)

    def credit_stands(self, link, expected):
        """A credit is read back exactly only when no accept or scrub can have moved it."""
        if link in self.stale_links:
            return False
        for hypothesis in self.hypotheses:
            ahead = (expected.credit - hypothesis["now"]) & m.TIME_MASK
            behind = (hypothesis["now"] - expected.credit) & m.TIME_MASK
            if not (10000 <= ahead < m.TIME_HALF or behind < m.SCRUB_STALE_TICKS - 10000):
                return False
        return True

    def check_counters(self, ports=range(m.PORTS), names=m.COUNTER_NAMES):
        for port in ports:
            either = self.either_drops[port]
            for name in names:
                if either and name in EITHER_COUNTERS:
                    continue
                self.read(m.counter_address(name, port))
            if either and all(name in names for name in EITHER_COUNTERS):
                full, error = (m.counter_address(name, port) for name in EITHER_COUNTERS)
                total = sum(self.counters[name][port] for name in EITHER_COUNTERS) + either
                self.op(OP_READ_SUM, full, error, min(total, 2 * m.COUNTER_MAX))

    def clear_counters(self, ports=range(m.PORTS)):
        for port in ports:
            for name in m.COUNTER_NAMES:
                self.write(m.counter_address(name, port), 0)

    # frames
    def frame(self, port, start, length, link, tuser=False, bad_fcs=False, odd_keep=False,
              outcome=None, out_mask=None, wait_drop=0, may_lose=False, no_order=False,
              dynamic=False, seed=None, either_drop=False):
        if seed is None:
            seed = self.seed
            self.seed = (self.seed * 1103515245 + 12345) & 0xFFFF
        if either_drop:
            assert length < m.LINK_ID_END and out_mask is None
            outcome, out_mask, may_lose = m.OUTCOME_FRAGMENT_RUNT, 0, True
        frame = Frame(port, start, length, link, seed, tuser, bad_fcs, odd_keep, outcome,
                      out_mask, wait_drop, may_lose, no_order, dynamic, either_drop)
        self.pending.append(frame)
        return frame

    def send(self, anchor=ANCHOR_NOW):
        batch = self.enter_pending()
        self.evaluate(batch)
        self.op(OP_SEND, 0, batch[0].frame_id if batch else len(self.frames), len(batch), anchor)
        end = max((frame.actual_start + beats(frame.length) for frame in batch), default=0)
        for hypothesis in self.hypotheses:
            hypothesis["now"] += hypothesis["extra"] + end + QUIET_CYCLES
        return batch

    def send_repeated(self, period, rounds):
        """Sends the pending frames every period cycles, rounds times in all.

        Every round must meet the same verdicts, so the frames may not be
        forwarded and may not depend on a credit. Each input's frames must
        start within the period and last no longer than it, so that a round
        never falls behind the one before.
        """
        batch = self.enter_pending()
        before = {name: list(values) for name, values in self.counters.items()}
        self.evaluate(batch)
        busy = [0] * m.PORTS
        for frame in batch:
            entry = self.table.get(frame.link)
            assert frame.outcome != m.OUTCOME_FORWARD and not frame.may_lose
            assert entry is None or not entry.valid or entry.mask == 0 or entry.gap == 0
            assert frame.actual_start < period
            busy[frame.port] += beats(frame.length)
        assert max(busy) <= period
        for name, values in self.counters.items():
            for port in range(m.PORTS):
                values[port] = before[name][port] + rounds * (values[port] - before[name][port])
        self.op(OP_REPEAT, 0, batch[0].frame_id, len(batch), period, rounds)
        for hypothesis in self.hypotheses:
            hypothesis["now"] += hypothesis["extra"] + rounds * period + QUIET_CYCLES
        return batch

    def enter_pending(self):
        """Numbers the pending frames and places each after its input's previous one."""
        batch = sorted(self.pending, key=lambda frame: (frame.start, frame.port))
        self.pending = []
        port_free = [None] * m.PORTS
        for frame in batch:
            frame.frame_id = len(self.frames)
            self.frames.append(frame)
            previous_end = port_free[frame.port]
            frame.actual_start = frame.start if previous_end is None else max(frame.start, previous_end)
            port_free[frame.port] = frame.actual_start + beats(frame.length)
        return batch

    def evaluate(self, batch):
        enable = self.registers[m.REG_RX_ENABLE]
        tick = self.tick_cycles()
        phases = sorted({0, tick // 2, tick - 1})
        requests = []
        for frame in batch:
            frame.admitted = bool(enable >> frame.port & 1) and frame.forced_outcome != m.OUTCOME_FULL
            body = frame_body(frame.frame_id, frame.link, frame.seed, frame.length)
            good_fcs = m.crc32(body)
            frame.fcs = (good_fcs ^ 0x00000100) if frame.bad_fcs else good_fcs
            if frame.admitted and frame.length >= m.LINK_ID_END and not frame.dynamic:
                requests.append(frame)

        verdicts = None
        for hypothesis in self.hypotheses:
            for phase in phases:
                table = {link: entry.copy() for link, entry in hypothesis["table"].items()}
                history = dict(hypothesis["history"])
                items = []
                for frame in requests:
                    cycle = hypothesis["now"] + frame.actual_start + 1
                    arrival = m.tick_time(cycle + m.ARRIVAL_STAMP_CYCLE, tick, phase)
                    ticks = (cycle + m.ARRIVAL_STAMP_CYCLE + phase) // tick
                    items.append((frame.actual_start + 1, frame.port, frame.link, arrival, ticks))
                    entry = table.get(frame.link)
                    if entry is not None and entry.gap and frame.link in self.stale_links:
                        raise ValueError(f"{self.name}: link {frame.link} reused without a rewrite")
                result = m.police_in_order(items, table, history)
                margin_check(self.name, items, hypothesis["table"], result, hypothesis["history"],
                             self.police_margin)
                if verdicts is None:
                    verdicts = result
                elif verdicts != result:
                    raise ValueError(f"{self.name}: verdicts depend on timing")
            hypothesis["table"] = table
            hypothesis["history"] = history
        verdict_of = {} if verdicts is None else {id(frame): verdict for frame, verdict in zip(requests, verdicts)}
        for frame in requests:
            if verdict_of[id(frame)]:
                self.stale_links.add(frame.link)

        for frame in batch:
            entry = self.table.get(frame.link) if frame.link < m.TABLE_ENTRIES else None
            data = frame_bytes(frame.frame_id, frame.link, frame.seed, frame.length, frame.fcs)
            checks = m.frame_checks(data, frame.tuser)
            accept = verdict_of.get(id(frame), False)
            outcome = m.frame_outcome(frame.admitted, checks, accept, entry, frame.length)
            if frame.forced_outcome is not None:
                outcome = frame.forced_outcome
            frame.outcome = outcome
            frame.priority = entry.priority if entry is not None else 0
            mask = entry.mask if (entry is not None and outcome == m.OUTCOME_FORWARD) else 0
            if frame.forced_mask is not None:
                mask = frame.forced_mask
            frame.out_mask = mask & ~frame.wait_drop
            if frame.either_drop:
                self.counters["RX_FRAMES"][frame.port] += 1
                self.either_drops[frame.port] += 1
                continue
            if frame.may_lose:
                continue
            self.counters["RX_FRAMES"][frame.port] += 1
            counter = m.OUTCOME_COUNTER[outcome]
            if counter:
                self.counters[counter][frame.port] += 1
            for output in range(m.PORTS):
                if frame.out_mask >> output & 1:
                    self.counters["TX_FRAMES"][output] += 1
                if frame.wait_drop >> output & 1:
                    self.counters["DROP_WAIT"][output] += 1

    # bench control
    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles)

    def wait_mark(self, cycles):
        self.op(OP_WAIT_MARK, 0, cycles)

    def wait_idle(self, quiet=QUIET_CYCLES):
        self.op(OP_WAIT_IDLE, 0, quiet)

    def check_delivered(self, batch):
        if batch:
            first = min(frame.frame_id for frame in batch)
            last = max(frame.frame_id for frame in batch)
            self.op(OP_CHECK_DELIVERED, 0, first, last - first + 1)

    def tready(self, ports, mode, low_per_256=0):
        mask = 0
        for port in ports:
            mask |= 1 << port
        self.op(OP_TREADY, 0, mask, mode, low_per_256)

    def expect_order(self, output, frames):
        for position, frame in enumerate(frames):
            self.op(OP_EXPECT_ORDER, output, position, frame.frame_id)

    def core_reset(self, hold_cycles, write_address, write_data, read_address, flags=0):
        anchored = sorted(self.pending, key=lambda frame: (frame.start, frame.port))
        self.pending = []
        first = len(self.frames)
        for frame in anchored:
            frame.frame_id = len(self.frames)
            frame.actual_start = frame.start
            self.frames.append(frame)
        self.op(OP_SEND, 0, first, len(anchored), ANCHOR_RELEASE)
        self.op(OP_CORE_RESET, hold_cycles, write_address, write_data, read_address, flags)
        self.registers = dict(m.RESET_VALUES)
        self.counters = {name: [0] * m.PORTS for name in m.COUNTER_NAMES}
        self.either_drops = [0] * m.PORTS
        self.table = {}
        for hypothesis in self.hypotheses:
            hypothesis["table"] = {}
            hypothesis["history"] = {}
        self.stale_links = set()
        self.write_in_first_cycle(write_address, write_data)
        self.evaluate(anchored)
        return anchored

    def write_in_first_cycle(self, address, data):
        word = address & 0xFFC
        if word in m.WRITABLE_BITS:
            self.registers[word] = data & m.WRITABLE_BITS[word]

    def time_after_reset(self):
        """Reads TIME, which the bench bounds by the ticks since the core reset."""
        self.op(OP_TIME_AFTER_RESET, 0, self.tick_cycles(), RESET_END_REACH)

    def axil_reset(self, hold_cycles, mode, write_address, write_data, read_address):
        self.op(OP_AXIL_RESET, hold_cycles, write_address, write_data, read_address, mode)
        self.write_in_first_cycle(write_address, write_data)

    def finish(self):
        self.op(OP_END)
        self.ops.insert(0, None)
        begin = (OP_BEGIN << 152 | self.max_cycles << 96 | len(self.frames) << 64)
        self.ops[0] = f"{begin:040x}"


POLICE_JITTER = 16


def margin_check(name, items, table_before, verdicts, history_before=None, margin=POLICE_JITTER):
    """Rejects a policing case whose verdict a few cycles of jitter could change.

    Requests in the same cycle as the accept that set the credit are exact,
    and so are those that meet a credit refreshed by the scrub.
    """
    table = {link: entry.copy() for link, entry in table_before.items()}
    history = dict(history_before or {})
    last_accept = {}
    order = sorted(range(len(items)), key=lambda k: (items[k][0], items[k][1]))
    for k in order:
        cycle, _, link, arrival = items[k][:4]
        entry = table.get(link)
        if link >= m.TABLE_ENTRIES or entry is None or not entry.valid or entry.mask == 0:
            continue
        refreshed = False
        if len(items[k]) > 4:
            scrubbed = m.silent_entry(entry, arrival, items[k][4], history.get(link))
            refreshed = scrubbed is not entry
            entry = table[link] = scrubbed
        if entry.gap and not refreshed and last_accept.get(link) != cycle:
            slack = m.signed_time(arrival - entry.credit) + entry.gap
            if abs(slack) < margin:
                raise ValueError(f"{name}: link {link} verdict within {margin} ticks of the limit")
        accept, updated = m.police(entry, link, arrival)
        if accept:
            table[link] = updated
            last_accept[link] = cycle
        if len(items[k]) > 4:
            history[link] = items[k][4] + m.signed_time(table[link].credit - arrival)


def write_case(case, directory):
    case.finish()
    header = f"// Generated by {GENERATOR} from the reference model, do not edit ({case.description})\n"
    with open(os.path.join(directory, f"{case.name}_ops.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(case.ops) + "\n")
    with open(os.path.join(directory, f"{case.name}_frames.hex"), "w") as handle:
        handle.write(header)
        for frame in case.frames:
            handle.write(frame.record() + "\n")
        if not case.frames:
            handle.write(f"{0:040x}\n")


def entry(mask, priority=0, max_length=m.MAX_FRAME, gap=0, credit=0, valid=True):
    return m.Entry(valid, mask, priority, max_length, gap, credit)


def bit(*outputs):
    value = 0
    for output in outputs:
        value |= 1 << output
    return value


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

WORKLOAD_GAP = 8
WORKLOAD_BEATS = 8000
WORKLOAD_WINDOW_START = 1800
WORKLOAD_WINDOW_CYCLES = 5000


def workload_output(port):
    return (5 * port + 3) % m.PORTS


def workload_link(port):
    return 0x100 + 17 * port


def case_workload():
    case = Case("workload", 24000, "sustained workload")
    rng = random.Random(664)
    for port in range(m.PORTS):
        case.table_write(workload_link(port), entry(bit(workload_output(port)), 0, m.MAX_FRAME,
                                                    WORKLOAD_GAP, 0))
    for port in range(m.PORTS):
        total = 0
        while total < WORKLOAD_BEATS:
            length = rng.randint(m.MIN_FRAME, m.MAX_FRAME)
            case.frame(port, 0, length, workload_link(port), may_lose=True)
            total += beats(length)
    batch = case.send()
    case.op(OP_MEASURE, 0, WORKLOAD_WINDOW_START, WORKLOAD_WINDOW_CYCLES, 1500)
    case.wait_idle(400)
    case.check_delivered(batch)
    case.op(OP_ACCOUNTS, 0, 0xFFFF)
    return case


# ----------------------------------------------------------------------------
# Policing latency and registers
# ----------------------------------------------------------------------------

def case_latency():
    case = Case("latency", 32000, "policing latency and registers")

    for address in (m.REG_ID, m.REG_TICK_CYCLES, m.REG_WAIT_LIMIT, m.REG_RX_ENABLE,
                    m.REG_POL_CYCLES, m.REG_TBL_INDEX, m.REG_TBL_DATA_LO, m.REG_TBL_DATA_HI):
        case.read(address)
    case.read(m.REG_ID | 3)
    for address in (0x004, 0x01C, 0x030, 0x0FC, 0x118, 0x2F8, 0x300, 0x7FC, 0xFFC):
        case.read(address, 0)
    case.write(0x030, 0xFFFFFFFF)
    case.read(0x030, 0)
    case.write(m.REG_ID, 0)
    case.read(m.REG_ID)

    case.write(m.REG_WAIT_LIMIT, 0x12345678, strobe=0b0001)
    case.read(m.REG_WAIT_LIMIT)
    case.write(m.REG_WAIT_LIMIT, 0x12345678, strobe=0b0010)
    case.read(m.REG_WAIT_LIMIT)
    case.write(m.REG_WAIT_LIMIT, 0xFFFF0A00)
    case.read(m.REG_WAIT_LIMIT)
    case.write(m.REG_TBL_INDEX, 0xFFFFFFFF)
    case.read(m.REG_TBL_INDEX)
    case.write(m.REG_TBL_DATA_LO, 0xA5C3_0F1E, strobe=0b0101)
    case.read(m.REG_TBL_DATA_LO)
    case.write(m.REG_TBL_DATA_HI | 2, 0x1234_5678)
    case.read(m.REG_TBL_DATA_HI)
    case.write(m.REG_TIME, 0x55)
    case.write(m.REG_TICK_CYCLES, 0xFFFF0000)
    case.read(m.REG_TICK_CYCLES)

    # time base, TICK_CYCLES of 0 counts as 1
    case.op(OP_TIME_READ, 0)
    case.wait(1000)
    case.op(OP_TIME_READ, 1)
    case.op(OP_TIME_DIFF, 0, 1, 1000 - 40, 1000 + 40)
    case.write(m.REG_TICK_CYCLES, 4)
    case.op(OP_TIME_READ, 0)
    case.wait(2000)
    case.op(OP_TIME_READ, 1)
    case.op(OP_TIME_DIFF, 0, 1, 500 - 20, 500 + 20)
    case.write(m.REG_TICK_CYCLES, 1)

    # table access
    links = [0x003, 0x010, 0x155, 0x3FF]
    for number, link in enumerate(links):
        case.table_write(link, entry(bit(number * 4 + 2), number & 1, 200 + number, 0, 0x1F0F0 + number))
    for link in links:
        case.table_read(link)
    case.write(m.REG_TBL_INDEX, links[0])
    case.write(m.REG_TBL_DATA_LO, 0xDEADBEEF)
    case.write(m.REG_TBL_CMD, 3)
    case.write(m.REG_TBL_CMD, 0)
    case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE, strobe=0)
    case.read(m.REG_TBL_DATA_LO)
    case.table_read(links[0])

    # single frames, one bank after another
    case.write(m.REG_POL_CYCLES, 0)
    singles = [(0, 0x020), (5, 0x061), (10, 0x0A2), (15, 0x0E3), (3, 0x3FC), (12, 0x301)]
    for port, link in singles:
        assert m.table_bank(link) in range(4)
        case.table_write(link, entry(bit((port + 7) % m.PORTS)))
    for port, link in singles:
        batch = [case.frame(port, 0, 64 + 4 * port, link)]
        case.send()
        case.wait_idle()
        case.check_delivered(batch)
        case.op(OP_POL_CHECK, 0, m.UNCONTENDED_VERDICT_CYCLE, m.UNCONTENDED_VERDICT_CYCLE)
        case.write(m.REG_POL_CYCLES, 0)
        case.read(m.REG_POL_CYCLES, 0)
    case.op(OP_POL_FIGURE, 0, m.UNCONTENDED_VERDICT_CYCLE, m.REQUIRED_VERDICT_CYCLE)
    case.check_counters([port for port, _ in singles] + [(port + 7) % m.PORTS for port, _ in singles])
    case.note(1)

    # every port alone, then runts whose requests wait for the previous verdict
    for port in range(m.PORTS):
        case.table_write(CHAIN_RUNT_LINK + port, entry(bit((port + 5) % m.PORTS)))
        case.table_write(CHAIN_FRAME_LINK + port, entry(bit((port + 9) % m.PORTS), 1, 256))
        case.table_write(CHAIN_LOW_LINK + port, entry(bit(port), 0, 256))
    case.clear_counters()
    for port in range(m.PORTS):
        case.write(m.REG_POL_CYCLES, 0)
        batch = [case.frame(port, 0, 64, CHAIN_RUNT_LINK + port)]
        case.send()
        case.wait_idle(CHAIN_QUIET)
        case.check_delivered(batch)
        case.op(OP_POL_CHECK, 0, m.UNCONTENDED_VERDICT_CYCLE, m.UNCONTENDED_VERDICT_CYCLE)

        # chains of three move the longest wait round every descriptor entry
        output = (port + 9) % m.PORTS
        case.op(OP_LOG_CLEAR)
        case.tready([output], TREADY_LOW)
        low = [case.frame((port + 1) % m.PORTS, 0, 200, CHAIN_LOW_LINK + output) for _ in range(2)]
        case.send()
        high = []
        for _ in range(m.DESC_DEPTH):
            case.wait_mark(CHAIN_SPACING)
            case.write(m.REG_POL_CYCLES, 0)
            chain = runt_chain(case, port, CHAIN_RUNTS)
            high.append(chain[-1])
            case.send()
            case.wait_mark(CHAIN_SPACING)
            floor = max(m.chained_latency_floor(chain_link_cycles(chain)))
            assert floor > 16
            case.op(OP_POL_CHECK, 0, floor, m.POL_CYCLES_MAX)

        # the frames ended before their verdicts, which carry the priority
        case.tready([output], TREADY_HIGH)
        case.wait_idle(CHAIN_QUIET)
        case.check_delivered(low + high)
        case.expect_order(output, low[:1] + high + low[1:])
    case.check_counters()
    return case


CHAIN_RUNT_LINK = 0x180
CHAIN_FRAME_LINK = 0x1A0
CHAIN_RUNT_LENGTH = 8
CHAIN_RUNTS = 2
CHAIN_QUIET = 60
CHAIN_LOW_LINK = 0x1C0
CHAIN_SPACING = 80


def runt_chain(case, port, runts):
    """Back-to-back runts, then a frame whose request waits behind theirs."""
    frames = []
    start = 0
    for _ in range(runts):
        frames.append(case.frame(port, start, CHAIN_RUNT_LENGTH, CHAIN_RUNT_LINK + port))
        start += beats(CHAIN_RUNT_LENGTH)
    frames.append(case.frame(port, start, 64, CHAIN_FRAME_LINK + port))
    return frames


def chain_link_cycles(frames):
    """Cycle of the beat completing each link ID, from the first beat of the chain."""
    return [frame.actual_start - frames[0].actual_start + m.LINK_ID_END // 4 for frame in frames]


# ----------------------------------------------------------------------------
# Policing verdicts
# ----------------------------------------------------------------------------

def case_police():
    case = Case("police", 140000, "policing verdicts and counters")

    # links without a usable entry
    case.table_write(9, entry(bit(4)))
    case.table_write(20, entry(0))
    case.table_write(21, entry(bit(6), valid=False))
    unusable = [(0, 77), (1, 1024), (2, 0xFFFF), (3, 0x0409), (4, 20), (5, 21), (6, 0x8000 | 9)]
    batch = [case.frame(port, 40 * port, 100, link) for port, link in unusable]
    batch.append(case.frame(7, 0, 100, 9))
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters(range(8))
    case.note(1)

    # account test with a gap of 400 ticks
    case.table_write(40, entry(bit(9), 0, m.MAX_FRAME, 400, 0))
    starts = [0, 100, 200, 450, 1300, 1350, 1400, 1850, 2300]
    batch = [case.frame(8, start, 64, 40) for start in starts]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([8, 9])
    case.note(2)

    # three ports in one cycle on one link, ascending port order
    case.table_write(41, entry(bit(12), 0, m.MAX_FRAME, 1000, 0))
    batch = [case.frame(port, 0, 80, 41) for port in (11, 1, 6)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([1, 6, 11, 12])
    case.note(3)

    # ticks of five cycles
    case.write(m.REG_TICK_CYCLES, 5)
    case.table_write(42, entry(bit(13), 1, 300, 100, 0))
    starts = [0, 200, 400, 1000, 1500, 1600, 2600]
    batch = [case.frame(10, start, 120, 42) for start in starts]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([10, 13])
    case.write(m.REG_TICK_CYCLES, 1)
    case.note(4)

    # a gap of zero disables the account test
    case.table_write(43, entry(bit(14), 0, 200, 0, 0x12345))
    batch = [case.frame(12, 0, 64, 43) for _ in range(6)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([12, 14])
    case.table_read(43)
    case.note(5)

    # the scrub moves a stale credit to T - 2^19 and leaves every other one
    case.op(OP_TIME_READ, 0)
    item = entry(bit(15), 0, m.MAX_FRAME, 50, 0)
    written = {44: -1000, 45: 300000, 46: -(m.SCRUB_STALE_TICKS + 1000),
               47: -(m.SCRUB_STALE_TICKS - SCRUB_SHORT)}
    for link, offset in written.items():
        case.write(m.REG_TBL_INDEX, link)
        case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, 0, offset & m.TIME_MASK)
        case.write(m.REG_TBL_DATA_HI, item.pack() >> 32)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)
        case.table[link] = item
    batch = [case.frame(13, 0, 90, 45, outcome=m.OUTCOME_POLICE, out_mask=0, dynamic=True)]
    case.send()
    case.wait(1500)
    case.wait_idle()
    case.check_delivered(batch)
    for link, offset in written.items():
        read_moved_credit(case, link, item, offset & m.TIME_MASK, link == 46)
    case.check_counters([13, 15])
    case.note(6)

    # unwritten entries stay invalid after the power-up sweep
    batch = [case.frame(14, 0, 64, link) for link in (0, 100, 513, 1023)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    for link in (0, 100, 513, 1023):
        case.write(m.REG_TBL_INDEX, link)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_READ)
        case.read(m.REG_TBL_DATA_HI, 0, 0x80000000)
    case.check_counters()
    case.note(7)

    scrub_while_waiting(case)
    case.note(8)

    scrub_window_edges(case)
    case.note(9)

    scrub_under_load(case)
    return case


# ----------------------------------------------------------------------------
# Scrub visits while a lookup waits
# ----------------------------------------------------------------------------

WAITING_LINK = 0x180
WAITING_PORTS = 7
WAITING_SPACING = 10
WAITING_CHAINS = 448
# The scrub climbs 0.36 entries a cycle under the chains' lookups when every
# visit writes back, and 0.48 when only stale credits are written, so a third
# is taken as its least rate.
WAITING_SCRUB_RATE = 1 / 3
WAITING_RUNTS = 3
WAITING_RUNT_LENGTH = 8
WAITING_BEHIND = 3000
WAITING_GAP = 1
WAITING_SAMPLE = 32


def waiting_output(port):
    return port + 8


def scrub_while_waiting(case):
    """A lookup that waits keeps its verdict and credit whenever the scrub passes.

    Chain n is sent on input n mod 7 and entry WAITING_LINK + n, ten cycles
    after chain n - 1. Each entry has a gap of one tick and a credit in the
    past, and each chain is three 8-byte runts followed at once by a 64-byte
    frame. The frame's request waits about 24 cycles for the runts' verdicts
    and is then tested against its own arrival time, at or one tick after
    the credit that the runts' accepts leave. It must be accepted and
    forwarded. A scrub that set the credit to the current time during that
    wait, from about 5 cycles after the frame's link-ID beat, would drop it.
    Those waits of successive chains follow one another without a break on
    entries one apart, so the scrub, which climbs through the table faster
    than one entry in ten cycles, cannot pass the chains' entry without
    visiting it during a wait. It climbs about a third of an entry a cycle
    under this load, so the chains last long enough for it to gain a whole
    table on them. A round later every sampled credit must still be its
    last frame's arrival time plus the gap.
    """
    links = [WAITING_LINK + number for number in range(WAITING_CHAINS)]
    assert WAITING_PORTS * WAITING_SPACING >= 64 and links[-1] < m.TABLE_ENTRIES
    assert WAITING_CHAINS * (WAITING_SCRUB_RATE * WAITING_SPACING - 1) >= m.TABLE_ENTRIES

    # one data word per input, so each entry takes an index and a command
    case.op(OP_TIME_READ, 2)
    word = entry(bit(waiting_output(0)), 0, m.MAX_FRAME, WAITING_GAP, 0).pack()
    case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, word & 0xFFFFFFFF, 2, -WAITING_BEHIND & m.TIME_MASK)
    for port in range(WAITING_PORTS):
        item = entry(bit(waiting_output(port)), 0, m.MAX_FRAME, WAITING_GAP, 0)
        case.write(m.REG_TBL_DATA_HI, item.pack() >> 32)
        for link in links[port::WAITING_PORTS]:
            case.write(m.REG_TBL_INDEX, link)
            case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)
            case.table[link] = item
            for hypothesis in case.hypotheses:
                held = item.copy()
                held.credit = (hypothesis["now"] - WAITING_BEHIND) & m.TIME_MASK
                hypothesis["table"][link] = held
                case.track_credit(hypothesis, link)

    # Arrival times within one input's chain are exact to the cycle
    case.police_margin = WAITING_GAP + 1
    last = {}
    for number, link in enumerate(links):
        port = number % WAITING_PORTS
        start = number * WAITING_SPACING
        for runt in range(WAITING_RUNTS):
            case.frame(port, start + runt * beats(WAITING_RUNT_LENGTH), WAITING_RUNT_LENGTH, link)
        last[link] = case.frame(port, start + WAITING_RUNTS * beats(WAITING_RUNT_LENGTH), 64, link)
    batch = case.send()
    case.police_margin = POLICE_JITTER
    assert all(frame.outcome == m.OUTCOME_FORWARD for frame in last.values())
    assert all(frame.outcome == m.OUTCOME_FRAGMENT_RUNT for frame in batch if frame.length < 64)
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()

    case.wait(EDGE_ROUND)
    case.op(OP_TIME_READ, 2)
    sampled = links[::WAITING_SAMPLE] + links[-1:]
    for number, link in enumerate(sampled):
        case.op(OP_ARRIVAL_CREDIT, link, last[link].frame_id, WAITING_GAP, 2, int(number == 0))


# ----------------------------------------------------------------------------
# Credits at the edges of the scrub window
# ----------------------------------------------------------------------------

EDGE_LINK = 0x160
EDGE_MARGIN = 3000
EDGE_GAP = 2000
EDGE_ROUND = 2500
EDGE_LATE = EDGE_GAP // 2 + 100

# A credit written this far short of stale stays short of it for the phase
SCRUB_SHORT = 8000


def read_moved_credit(case, link, item, offset, moved, slot=0):
    """Reads an entry back, its credit either moved to T - 2^19 or as written.

    The time base is read after the table read, so a scrub visit between the
    two cannot leave a credit later than the window.
    """
    case.write(m.REG_TBL_INDEX, link)
    case.write(m.REG_TBL_CMD, m.TBL_CMD_READ)
    case.op(OP_TIME_READ, 1)
    case.read(m.REG_TBL_DATA_HI, item.pack() >> 32)
    if moved:
        case.op(OP_READ_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, 0,
                -m.SCRUB_STALE_TICKS & m.TIME_MASK, 1)
    else:
        case.op(OP_READ_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, slot, offset, 0)


def edge_links():
    """Two links in each bank: a credit just inside the past half, one just beyond."""
    links = []
    for bank in range(4):
        found = [link for link in range(EDGE_LINK, EDGE_LINK + 32) if m.table_bank(link) == bank][:2]
        links += [(found[0], True), (found[1], False)]
    return links


def scrub_window_edges(case):
    """A stale credit is kept in reach, one beyond the past half is left alone.

    A link silent for 2^20 ticks or more cannot be simulated here, so the
    credits it would hold are written instead: one 2^20 - 3,000 ticks behind T
    (stale, so the scrub must move it to T - 2^19 on every round) and one as
    far ahead (the scrub must leave it, since its wrap is still to come). A
    frame on a moved link then meets the full credit: it is accepted, a second
    frame half a gap later too, a third 100 ticks after that is dropped. Had
    the scrub missed it, the credit would read as ahead by then and drop all three.
    """
    edges = edge_links()
    assert m.TABLE_ENTRIES + 1000 < EDGE_ROUND < EDGE_MARGIN < 2 * EDGE_ROUND
    case.op(OP_TIME_READ, 3)
    for link, behind in sorted(edges, key=lambda edge: edge[1]):
        item = entry(bit(8 + edges.index((link, behind))), 0, m.MAX_FRAME, EDGE_GAP, 0)
        offset = -(m.TIME_HALF - EDGE_MARGIN) if behind else m.TIME_HALF - EDGE_MARGIN

        # each credit behind T is written against a fresh reading of T
        if behind:
            case.op(OP_TIME_READ, 2)
        case.write(m.REG_TBL_INDEX, link)
        case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, 2 if behind else 3,
                offset & m.TIME_MASK)
        case.write(m.REG_TBL_DATA_HI, item.pack() >> 32)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)
        case.table[link] = item

        # the model's credit is the one the reads below confirm
        for hypothesis in case.hypotheses:
            held = item.copy()
            held.credit = (hypothesis["now"] + (-m.SCRUB_STALE_TICKS if behind else offset)) & m.TIME_MASK
            hypothesis["table"][link] = held
            case.track_credit(hypothesis, link)

    # two rounds, each moving the stale credits forward again
    for _ in range(2):
        case.op(OP_TIME_READ, 0)
        case.wait(EDGE_ROUND)
        for link, behind in edges:
            read_moved_credit(case, link, case.table[link], (m.TIME_HALF - EDGE_MARGIN) & m.TIME_MASK,
                              behind, slot=3)

    batch = []
    for number, (link, behind) in enumerate(edges):
        if behind:
            frames = [case.frame(number, start, 64, link) for start in (0, EDGE_GAP // 2, EDGE_LATE)]
            batch += frames
        else:
            batch.append(case.frame(number, 0, 64, link))
    case.send()
    outcomes = [frame.outcome for frame in batch]
    assert outcomes == [m.OUTCOME_FORWARD, m.OUTCOME_FORWARD, m.OUTCOME_POLICE, m.OUTCOME_POLICE] * 4
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()


# ----------------------------------------------------------------------------
# Scrub rounds under a steady load
# ----------------------------------------------------------------------------

# A round of the table at one entry in every 64 cycles
SCRUB_ROUND_CYCLES = m.TABLE_ENTRIES * 64
SCRUB_ROUND_SLACK = 64
LOAD_LINK = 0x3C0
LOAD_PORTS = 4
LOAD_PERIOD = 16
LOAD_STAGGER = 4
LOAD_BLOCK = 0x380
LOAD_BLOCK_SIZE = 32
LOAD_BEHIND = 1000
LOAD_LEAD = 4000
LOAD_READ_CYCLES = 64
READ_ROUND = 2
READ_UNDER_LOAD = 4


def load_links():
    """Links of the load, all in the bank of LOAD_LINK."""
    bank = m.table_bank(LOAD_LINK)
    links = [link for link in range(LOAD_LINK, m.TABLE_ENTRIES) if m.table_bank(link) == bank]
    return links[:LOAD_PORTS]


def scrub_under_load(case):
    """Every stale credit is moved within a round of the table under a steady load.

    Four inputs send back-to-back 64-byte frames, four cycles apart, on
    invalid entries of one bank, so every frame is policed away and that bank
    sees a lookup every four cycles. Stale credits are written into 32
    neighbouring entries, 8 in each bank. In whatever order the scrub visits
    the table, a round takes at most 1,024 x 64 cycles, and each visit moves
    a stale credit to the time base less 2^19. The entries are read a round
    and LOAD_LEAD cycles after the load starts, while it still runs, and each
    credit must have been moved within a round of the time base read after
    it. A scrub that stops on one entry within LOAD_LEAD cycles of the start
    leaves every other credit of the block older than a round by then. The
    reads can free such a scrub, so the entries read first decide.
    """
    assert case.tick_cycles() == 1
    links = load_links()
    block = range(LOAD_BLOCK, LOAD_BLOCK + LOAD_BLOCK_SIZE)
    assert not set(links) & set(block) and LOAD_BEHIND < m.SCRUB_STALE_TICKS
    for link in links:
        case.table_write(link, entry(bit(0), valid=False))

    # one data word, so each entry takes an index and a command
    item = entry(bit(1), 0, m.MAX_FRAME, 0, 0, valid=False)
    case.op(OP_TIME_READ, 2)
    offset = -(m.SCRUB_STALE_TICKS + LOAD_BEHIND) & m.TIME_MASK
    case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, 2, offset)
    case.write(m.REG_TBL_DATA_HI, item.pack() >> 32)
    for link in block:
        case.write(m.REG_TBL_INDEX, link)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)
        case.table[link] = item
        for hypothesis in case.hypotheses:
            held = item.copy()
            held.credit = (hypothesis["now"] - m.SCRUB_STALE_TICKS) & m.TIME_MASK
            hypothesis["table"][link] = held
            case.track_credit(hypothesis, link)

    # the load outlasts the wait and every read
    limit = SCRUB_ROUND_CYCLES + SCRUB_ROUND_SLACK
    wait = limit + LOAD_LEAD
    rounds = m.ceil_div(wait + LOAD_BLOCK_SIZE * LOAD_READ_CYCLES, LOAD_PERIOD)
    for port, link in enumerate(links):
        case.frame(port, LOAD_STAGGER * port, 64, link)
    batch = case.send_repeated(LOAD_PERIOD, rounds)
    assert all(frame.outcome == m.OUTCOME_POLICE for frame in batch)

    case.wait_mark(wait)
    for link in block:
        case.write(m.REG_TBL_INDEX, link)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_READ)
        case.op(OP_TIME_READ, 1)
        case.op(OP_READ_CREDIT, m.REG_TBL_DATA_LO, item.pack() & 0xFFFFFFFF, 1,
                -m.SCRUB_STALE_TICKS & m.TIME_MASK, READ_ROUND | READ_UNDER_LOAD | limit << 8)
    case.wait_idle()
    case.check_counters()


# ----------------------------------------------------------------------------
# Silent links across a wrap of the time base
# ----------------------------------------------------------------------------

WRAP_LINK = 0x1EA
WRAP_GAP = 2000
WRAP_SILENCES = (m.TIME_MODULUS + 3000, m.TIME_MODULUS - 3000, m.TIME_HALF + 3000, m.TIME_HALF - 3000)
WRAP_SPACING = 100
WRAP_LEAD = 1000


def case_wrap():
    """Links silent for about a wrap or half a wrap of the time base.

    Each link sends one frame, and its next frame arrives the given number of
    ticks after the credit that the first one left. Without the scrub the
    second and third silences would read as a credit still ahead (drop);
    with it every link meets full credit again. Four neighbouring entries
    take each silence, one port each. Ticks of one cycle make this a run of
    more than 2^21 cycles.
    """
    longest = max(WRAP_SILENCES)
    case = Case("wrap", longest + WRAP_GAP + WRAP_LEAD + 20000, "time base wrap")
    links = [WRAP_LINK + number for number in range(m.PORTS)]
    for number, link in enumerate(links):
        case.table_write(link, entry(bit((number + 4) % m.PORTS), 0, 256, WRAP_GAP, 0))
    case.op(OP_TIME_READ, 0)
    return_start = WRAP_LEAD + WRAP_GAP + longest
    batch = []
    for number, link in enumerate(links):
        silence = WRAP_SILENCES[number * len(WRAP_SILENCES) // len(links)]
        again = return_start + WRAP_SPACING * number
        batch.append(case.frame(number, again - WRAP_GAP - silence, 64, link))
        for offset in (0, WRAP_GAP // 2, WRAP_GAP // 2 + 100):
            batch.append(case.frame(number, again + offset, 64, link))
    case.send()
    outcomes = [frame.outcome for frame in batch]
    assert outcomes[:4] == [m.OUTCOME_FORWARD] * 3 + [m.OUTCOME_POLICE]
    assert outcomes == outcomes[:4] * len(links)
    case.wait_idle()

    # the time base has wrapped once during the run
    case.op(OP_TIME_READ, 1)
    elapsed = return_start + WRAP_SPACING * len(links)
    case.op(OP_TIME_DIFF, 0, 1, elapsed & m.TIME_MASK, (elapsed + 20000) & m.TIME_MASK)
    case.check_delivered(batch)
    case.check_counters()
    return case


# ----------------------------------------------------------------------------
# Lookup rate
# ----------------------------------------------------------------------------

def one_bank_links(count):
    links = []
    for link in range(1, m.TABLE_ENTRIES):
        if m.table_bank(link) == 0:
            links.append(link)
        if len(links) == count:
            return links
    raise ValueError("not enough links in one bank")


def case_lookup():
    case = Case("lookup", 40000, "table lookup rate")
    spread = []
    for port in range(m.PORTS):
        link = 0x200 + port
        while m.table_bank(link) != port % 4 or link in spread:
            link += 1
        spread.append(link)
    same = one_bank_links(m.PORTS)

    for port in range(m.PORTS):
        case.table_write(spread[port], entry(bit((port + 1) % m.PORTS)))
        case.table_write(same[port], entry(bit((port + 2) % m.PORTS)))

    def burst(links, count, per_lookup):
        case.write(m.REG_POL_CYCLES, 0)
        batch = [case.frame(port, 0, 64, links[port]) for port in range(count)]
        case.send()
        case.wait_idle()
        case.check_delivered(batch)
        lower, upper = m.lookup_latency_bounds(count, per_lookup)
        case.op(OP_POL_CHECK, 0, min(lower, m.POL_CYCLES_MAX), min(upper, m.POL_CYCLES_MAX))

    burst(spread, 16, 1)
    case.note(1)
    burst(same, 16, 2)
    case.note(2)
    burst(same, 11, 2)
    case.note(3)
    burst(spread, 8, 1)
    case.note(4)

    # sixteen requests for one link in one cycle
    case.table_write(0x2AA, entry(bit(0, 15), 0, m.MAX_FRAME, 5000, 0))
    case.write(m.REG_POL_CYCLES, 0)
    batch = [case.frame(port, 0, 68, 0x2AA) for port in range(m.PORTS)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(5)

    one_bank_flood(case)
    case.note(6)

    saturated_latency(case, spread, same)
    case.note(7)

    waiting_arrival(case)
    case.note(8)
    waiting_on_time(case)
    return case


# ----------------------------------------------------------------------------
# Every input floods one table bank
# ----------------------------------------------------------------------------

FLOOD_BASE = 0x300
FLOOD_FRAMES = 48
FLOOD_PATTERN = (0, 1, 0, 0, 1, 1)


def flood_links():
    links = [link for link in range(FLOOD_BASE, m.TABLE_ENTRIES) if m.table_bank(link) == 0]
    return links[:2 * m.PORTS]


def flood_masks(port):
    return bit((port + 3) % m.PORTS), bit((port + 6) % m.PORTS, (port + 11) % m.PORTS)


def one_bank_flood(case):
    """Back-to-back 64-byte frames on all inputs, every link in one bank.

    Lookups then run at one per two cycles, half the offered rate, and each
    port's descriptors fill with frames that wait for verdicts, so some frames
    are refused at admission. Each port alternates two links whose masks no
    other link shares, so a verdict given to the wrong frame sends it to the
    wrong outputs.
    """
    links = flood_links()
    masks = [mask for port in range(m.PORTS) for mask in flood_masks(port)]
    assert len(set(masks)) == len(masks) and len(links) == len(masks)
    for port in range(m.PORTS):
        for number, mask in enumerate(flood_masks(port)):
            case.table_write(links[2 * port + number], entry(mask, number, 64))

    case.clear_counters()
    case.write(m.REG_POL_CYCLES, 0)
    flood = []
    for port in range(m.PORTS):
        for number in range(FLOOD_FRAMES):
            link = links[2 * port + FLOOD_PATTERN[(number + port) % len(FLOOD_PATTERN)]]
            flood.append(case.frame(port, 0, 64, link, may_lose=True))
    case.send()
    case.wait_idle()
    first = min(frame.frame_id for frame in flood)
    case.op(OP_OUTCOMES, 0, first, len(flood), 0xFFFF, 1)
    case.op(OP_DELAYS, 1, first, len(flood))
    lower, _ = m.lookup_latency_bounds(m.PORTS, 2)
    case.op(OP_POL_CHECK, 0, min(lower, m.POL_CYCLES_MAX), m.POL_CYCLES_MAX)

    # every input and link carries on afterwards
    case.clear_counters()
    after = []
    for port in range(m.PORTS):
        after.append(case.frame(port, 3 * port, 64, links[2 * port]))
        after.append(case.frame(port, 3 * port + 60, 100, links[2 * port + 1]))
    case.send()
    case.wait_idle()
    case.check_delivered(after)
    case.op(OP_DELAYS, 2, after[0].frame_id, len(after))
    case.check_counters()


# ----------------------------------------------------------------------------
# Arrival time of a request that waited for the port's previous verdict
# ----------------------------------------------------------------------------

ARRIVAL_PORT = 1
ARRIVAL_LINK = 0x3C0
ARRIVAL_RUNT_LINK = 0x3BF
ARRIVAL_RUNTS = 3
ARRIVAL_RUNT_LENGTH = 12
ARRIVAL_CHAIN_START = 100
ARRIVAL_SHORTFALLS = (4, 8, 12, 14, 15, 16, 17, 20, 24)
ARRIVAL_EXACT = 4


def waiting_arrival(case):
    """A frame whose request waits behind a chain of runts, a little early.

    Two frames of a link with gap B leave its credit one gap ahead of the
    first one's arrival. After a pause a chain of 12-byte runts of another
    link follows, then a third frame of the first link whose link ID completes s
    ticks after the first one's, s being B less a shortfall. By the arrival
    time of the interface (T in cycle 3 after the link-ID beat) it is early
    by the shortfall and must be dropped, although its request reaches the
    table only after the runts' verdicts. All of it is one port's traffic
    in one batch, so the verdicts are exact to the cycle and the usual
    margin against timing jitter is not needed.
    """
    case.table_write(ARRIVAL_RUNT_LINK, entry(bit(0), 0, m.MAX_FRAME))
    case.clear_counters([ARRIVAL_PORT])
    assert ARRIVAL_RUNTS < m.DESC_DEPTH and 2 + len(ARRIVAL_SHORTFALLS) <= m.PORTS
    case.police_margin = ARRIVAL_EXACT
    for number, shortfall in enumerate(ARRIVAL_SHORTFALLS):
        link = ARRIVAL_LINK + number
        output = 2 + number
        start = ARRIVAL_CHAIN_START + ARRIVAL_RUNTS * beats(ARRIVAL_RUNT_LENGTH)
        case.table_write(link, entry(bit(output), 0, m.MAX_FRAME, start + shortfall, 0))
        frames = [case.frame(ARRIVAL_PORT, 0, 64, link), case.frame(ARRIVAL_PORT, beats(64), 64, link)]
        frames += [case.frame(ARRIVAL_PORT, ARRIVAL_CHAIN_START + beats(ARRIVAL_RUNT_LENGTH) * runt,
                              ARRIVAL_RUNT_LENGTH, ARRIVAL_RUNT_LINK) for runt in range(ARRIVAL_RUNTS)]
        early = case.frame(ARRIVAL_PORT, start, 64, link)
        case.send()
        assert early.outcome == m.OUTCOME_POLICE
        case.wait_idle()
        case.check_delivered(frames + [early])
    case.police_margin = POLICE_JITTER
    case.check_counters([ARRIVAL_PORT] + [2 + number for number in range(len(ARRIVAL_SHORTFALLS))])


ON_TIME_LINK = 0x3A0
ON_TIME_SLACK = 8
ON_TIME_STAGGER = 2
ON_TIME_ROUNDS = 2
ON_TIME_ROUND = 96
ON_TIME_RUNT_START = 2 * beats(64)
ON_TIME_START = ON_TIME_RUNT_START + beats(ARRIVAL_RUNT_LENGTH)
ON_TIME_GAP = ON_TIME_START - ON_TIME_SLACK


def on_time_output(port):
    return (port + 5) % m.PORTS


def waiting_on_time(case):
    """On every input, a frame whose request waits and is just on time.

    Each input sends two rounds of two frames of its own link with gap B,
    a 12-byte runt of another link and then a third frame of the first link,
    whose link ID completes while the runt's verdict is outstanding. The
    first two requests and the runt's are sent at once and the third waits.
    The first two frames leave the credit two gaps after the first one's
    arrival, and the third arrives ON_TIME_SLACK ticks later than one gap
    after it, so it must be forwarded. Any older stamp, such as one left by
    an earlier round or phase, polices it away. Every
    round adds three requests sent at once, so of two rounds at least one
    meets a stamp queue whose head would be out of step after a request that
    bypassed the queue had moved it. The inputs start two cycles apart, and
    the timing within the batch is exact.
    """
    case.table_write(ARRIVAL_RUNT_LINK, entry(bit(0), 0, m.MAX_FRAME))
    for port in range(m.PORTS):
        case.table_write(ON_TIME_LINK + port, entry(bit(on_time_output(port)), 0, m.MAX_FRAME, ON_TIME_GAP, 0))
    case.clear_counters()
    case.police_margin = ARRIVAL_EXACT
    frames = []
    waiting = []
    for port in range(m.PORTS):
        link = ON_TIME_LINK + port
        for number in range(ON_TIME_ROUNDS):
            start = ON_TIME_STAGGER * port + ON_TIME_ROUND * number
            frames += [case.frame(port, start, 64, link), case.frame(port, start + beats(64), 64, link),
                       case.frame(port, start + ON_TIME_RUNT_START, ARRIVAL_RUNT_LENGTH, ARRIVAL_RUNT_LINK)]
            waiting.append(case.frame(port, start + ON_TIME_START, 64, link))
    case.send()
    assert all(frame.outcome == m.OUTCOME_FORWARD for frame in waiting)
    case.wait_idle()
    case.check_delivered(frames + waiting)
    case.police_margin = POLICE_JITTER
    case.check_counters()


# ----------------------------------------------------------------------------
# Latency beyond the reach of POL_CYCLES on every descriptor entry
# ----------------------------------------------------------------------------

SATURATED_PORTS = range(4)
SATURATED_RIVALS = 11
SATURATED_RUNT_LENGTH = 8


def saturated_latency(case, spread, same):
    """A verdict later than cycle 31 on every descriptor entry of one partition.

    Eleven inputs start a frame in table bank 0 together, and one cycle later
    the input under test starts a runt in the same bank, then a frame. The
    runt's lookup is the youngest of twelve in one bank, and the frame's
    request waits for the runt's verdict, so the frame's verdict comes in
    cycle 32 or later and POL_CYCLES must read exactly 31. In the design no
    other verdict of the batch reaches 31, so a count that fails to stop at
    31 shows. A lone frame ahead of each round moves the input's descriptors
    on by one, so that over four rounds the late verdict falls on each entry.
    """
    runt_link_cycle = 1 + m.LINK_ID_END // 4
    frame_link_cycle = runt_link_cycle + beats(SATURATED_RUNT_LENGTH)
    rivals_link_cycle = m.LINK_ID_END // 4
    runt_lower, _ = m.lookup_latency_bounds(SATURATED_RIVALS + 1, 2)
    runt_verdict = rivals_link_cycle + runt_lower
    frame_floor = runt_verdict + m.VERDICT_SPACING - frame_link_cycle
    assert frame_floor >= m.POL_CYCLES_MAX

    for port in SATURATED_PORTS:
        rivals = [other for other in range(m.PORTS) if other != port][:SATURATED_RIVALS]
        case.clear_counters([port] + rivals)
        for _ in range(m.DESC_DEPTH):
            lone = [case.frame(port, 0, 64, spread[port])]
            case.send()
            case.wait_idle()
            case.check_delivered(lone)

            case.write(m.REG_POL_CYCLES, 0)
            batch = [case.frame(other, 0, 64, same[other]) for other in rivals]
            batch.append(case.frame(port, 1, SATURATED_RUNT_LENGTH, same[port]))
            batch.append(case.frame(port, 1 + beats(SATURATED_RUNT_LENGTH), 64, same[port]))
            case.send()
            case.wait_idle()
            case.check_delivered(batch)
            case.op(OP_POL_CHECK, 0, m.POL_CYCLES_MAX, m.POL_CYCLES_MAX)
        case.check_counters([port] + rivals)


# ----------------------------------------------------------------------------
# Multicast
# ----------------------------------------------------------------------------

def case_multicast():
    case = Case("multicast", 26000, "multicast delivery and hold-and-wait")

    case.table_write(0x050, entry(bit(1, 3, 5, 7, 9, 11, 13, 15)))
    case.table_write(0x051, entry(0xFFFF, 1, 600))
    case.table_write(0x052, entry(bit(0, 4, 8, 12), 0, 1000))
    batch = []
    batch.append(case.frame(0, 0, 200, 0x050))
    batch.append(case.frame(6, 300, 600, 0x051))
    batch.append(case.frame(12, 600, 999, 0x052))
    batch.append(case.frame(2, 1000, 64, 0x051))
    batch.append(case.frame(2, 1100, 1500, 0x050))
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.note(1)

    # a multicast frame holds output 1 while output 5 is busy
    case.table_write(0x060, entry(bit(5), 0, m.MAX_FRAME))
    case.table_write(0x061, entry(bit(1, 5), 0, 300))
    case.table_write(0x062, entry(bit(1), 0, 300))
    case.op(OP_LOG_CLEAR)
    long_frame = case.frame(9, 0, m.MAX_FRAME, 0x060)
    multicast = case.frame(0, 100, 300, 0x061)
    younger = case.frame(2, 150, 120, 0x062)
    batch = case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(1, [multicast, younger])
    case.expect_order(5, [long_frame, multicast])
    case.note(2)

    # overlapping multicast frames behind a busy output
    case.table_write(0x070, entry(bit(8), 0, m.MAX_FRAME))
    case.table_write(0x071, entry(bit(6, 7, 8), 0, 400))
    case.table_write(0x072, entry(bit(7, 8, 10), 1, 400))
    case.table_write(0x073, entry(bit(11, 12), 0, 400))
    case.table_write(0x074, entry(bit(12), 0, m.MAX_FRAME))
    case.op(OP_LOG_CLEAR)
    busy_8 = case.frame(12, 0, m.MAX_FRAME, 0x070)
    busy_12 = case.frame(13, 0, m.MAX_FRAME, 0x074)
    first = case.frame(3, 50, 400, 0x071)
    second = case.frame(4, 50, 380, 0x072)
    third = case.frame(5, 60, 256, 0x073)
    fourth = case.frame(6, 60, 300, 0x073)
    batch = case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(7, [first, second])
    case.expect_order(8, [busy_8, second, first])
    case.expect_order(11, [third, fourth])
    case.expect_order(12, [busy_12, third, fourth])
    case.note(3)

    # crossing multicast pairs from all ports
    case.table_write(0x080, entry(bit(0, 1, 2, 3), 0, 256))
    case.table_write(0x081, entry(bit(2, 3, 4, 5), 0, 256))
    case.table_write(0x082, entry(bit(4, 5, 6, 7), 1, 256))
    case.table_write(0x083, entry(bit(6, 7, 0, 1), 0, 256))
    batch = []
    for port in range(m.PORTS):
        for repeat in range(3):
            batch.append(case.frame(port, repeat * 70, 100 + 4 * port, 0x080 + (port + repeat) % 4))
    case.send()
    case.wait_idle(300)
    case.check_delivered(batch)
    case.check_counters()
    case.note(4)

    # every other input raises behind a long frame, in a different order each round
    for number, (output, blocker, order) in enumerate(AGE_ROUNDS):
        case.table_write(AGE_LINK + 2 * number, entry(bit(output), 0, m.MAX_FRAME))
        case.table_write(AGE_LINK + 2 * number + 1, entry(bit(output), 0, 64))
        assert sorted(order + [blocker]) == list(range(m.PORTS))
        case.op(OP_LOG_CLEAR)
        long_frame = case.frame(blocker, 0, m.MAX_FRAME, AGE_LINK + 2 * number)
        raised = [case.frame(port, AGE_START + AGE_SPACING * rank, 64, AGE_LINK + 2 * number + 1)
                  for rank, port in enumerate(order)]
        assert AGE_START + AGE_SPACING * len(order) < beats(m.MAX_FRAME) - 100
        batch = case.send()
        case.wait_idle()
        case.check_delivered(batch)
        case.expect_order(output, [long_frame] + raised)
    case.check_counters()
    case.note(5)

    multicast_room_wait(case)
    return case


AGE_LINK = 0x090
AGE_START = 30
AGE_SPACING = 6
AGE_ROUNDS = [
    (3, 15, list(range(0, 15))),
    (9, 0, list(range(1, 16))),
    (12, 15, list(range(14, -1, -1))),
    (6, 0, [9, 2, 14, 7, 5, 12, 1, 10, 15, 4, 8, 3, 13, 6, 11]),
]

ROOM_LINK = 0x0A0
ROOM_OLDER_START = 100
ROOM_YOUNGER_START = 130
ROOM_RELEASE = 1100
ROOM_LIMIT_CYCLES = 0x0A00


def multicast_room_wait(case):
    """An older multicast request without room holds back a younger one with room.

    Output 2 is stalled behind two maximum low-priority frames, so the older
    low-priority frame (input 0, outputs 1 and 2) finds too few free words
    there, while output 1 grants it at once. The younger high-priority frame
    (input 1, same outputs) would fit at output 2. Granting it there would
    leave each frame holding the output that the other waits for, and the
    pair would end only by a wait drop.
    """
    fill_link, older_link, younger_link = ROOM_LINK, ROOM_LINK + 1, ROOM_LINK + 2
    case.table_write(fill_link, entry(bit(2), 0, m.MAX_FRAME))
    case.table_write(older_link, entry(bit(1, 2), 0, m.MAX_FRAME))
    case.table_write(younger_link, entry(bit(1, 2), 1, m.MAX_FRAME))
    filled = 2 * m.stored_words(m.MAX_FRAME, 0)
    assert m.FIFO_WORDS - filled < m.reservation_words(m.MAX_FRAME, 0)
    assert m.reservation_words(m.MAX_FRAME, 1) <= m.FIFO_WORDS

    case.tready([2], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    fill = [case.frame(3, 0, m.MAX_FRAME, fill_link), case.frame(4, 0, m.MAX_FRAME, fill_link)]
    older = case.frame(0, ROOM_OLDER_START, m.MAX_FRAME, older_link)
    younger = case.frame(1, ROOM_YOUNGER_START, m.MAX_FRAME, younger_link)
    batch = case.send()
    case.wait_mark(ROOM_RELEASE)
    for output in (1, 2):
        case.read(m.counter_address("DROP_WAIT", output), 0)
    case.tready([2], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)

    # Both frames cross whole, so the younger one commits at output 2 about
    # one maximum frame after the older one, which by then is the next low
    # frame chosen there. Neither priority nor age reorders them.
    assert ROOM_RELEASE + 2 * beats(m.MAX_FRAME) < ROOM_YOUNGER_START + ROOM_LIMIT_CYCLES - 400
    case.expect_order(1, [older, younger])
    case.expect_order(2, fill + [older, younger])
    case.check_counters([0, 1, 2, 3, 4])

    # traffic through both outputs afterwards
    after = [case.frame(0, 0, 200, older_link), case.frame(1, 0, 300, younger_link),
             case.frame(3, 0, 100, fill_link), case.frame(4, 40, 64, fill_link)]
    case.send()
    case.wait_idle()
    case.check_delivered(after)
    case.check_counters()


# ----------------------------------------------------------------------------
# Strict priority
# ----------------------------------------------------------------------------

def case_priority():
    case = Case("priority", 34000, "strict priority at the output")
    same_timing(case)
    case.note(1)

    release_after_send(case)
    case.note(2)

    case.table_write(0x030, entry(bit(4), 0, 256))
    case.table_write(0x031, entry(bit(4), 1, 128))
    case.tready([4], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    low = [case.frame(port, start, 200, 0x030) for port, start in ((0, 0), (1, 200), (0, 400), (2, 600))]
    high = [case.frame(port, start, 100, 0x031) for port, start in ((3, 800), (1, 1000), (3, 1200))]
    batch = case.send()
    case.wait_mark(1700)
    case.tready([4], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(4, [low[0]] + high + low[1:])
    case.note(3)

    # no preemption of a frame being sent
    case.table_write(0x032, entry(bit(6), 0, m.MAX_FRAME))
    case.table_write(0x033, entry(bit(6), 1, 64))
    case.op(OP_LOG_CLEAR)
    first = case.frame(7, 0, m.MAX_FRAME, 0x032)
    later_low = case.frame(9, 30, 300, 0x032)
    later_high = case.frame(8, 100, 64, 0x033)
    batch = case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(6, [first, later_high, later_low])
    case.note(4)

    # mixed priorities from one input under random stalls
    case.table_write(0x034, entry(bit(11), 0, 400))
    case.table_write(0x035, entry(bit(11), 1, 400))
    case.tready([11], TREADY_RANDOM, 128)
    batch = []
    for number in range(12):
        batch.append(case.frame(5, number * 150, 100 + 25 * number, 0x034 + number % 2))
    case.send()
    case.wait_idle()
    case.tready([11], TREADY_HIGH)
    case.check_delivered(batch)
    case.check_counters()
    case.note(5)

    # every output sends maximum high-priority frames while the next one is written
    for port in range(m.PORTS):
        case.table_write(STREAM_LINK + port, entry(bit((port + 1) % m.PORTS), 1, m.MAX_FRAME))
    batch = []
    for port in range(m.PORTS):
        for _ in range(2):
            batch.append(case.frame(port, 0, m.MAX_FRAME - 2 * port, STREAM_LINK + port))
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(6)

    # a committed high frame passes every low frame but the one chosen behind the stalled one
    case.table_write(0x036, entry(bit(3), 0, 64))
    case.table_write(0x037, entry(bit(3), 1, 64))
    case.tready([3], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    low = [case.frame(port, 0, 64, 0x036) for port in (0, 1, 4)]
    high = case.frame(2, 200, 64, 0x037)
    batch = case.send()
    case.wait_mark(600)
    case.tready([3], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(3, [low[0], low[1], high, low[2]])
    case.check_counters()
    return case


STREAM_LINK = 0x2A0
SAME_LINK = 0x340
SAME_OUTPUT_STEP = 5
SAME_STAGGER = 4
SAME_HIGH_LIMIT = 640
SAME_LENGTHS = (277, 1234, 119, 692, 1348, 719, 761, 459, 1003, 322, 1487, 635, 1010)
SAME_STREAMS = (tuple((length, 0) for length in SAME_LENGTHS),
                tuple((max(m.MIN_FRAME, length * 2 // 5), 1) for length in SAME_LENGTHS))


def same_timing(case):
    """Every lane handles the same traffic in the same cycles.

    Each input sends two streams of back-to-back frames to an output of its
    own: low-priority frames of lengths like the workload's, then
    high-priority frames of two fifths of those lengths. The high entries
    are limited to 640 bytes, so three reservations fit in the FIFO and no
    frame waits for room. Every input sends the same streams, each four
    cycles after the one before, so no two lookups meet in a table bank. The
    writes of the next frame then meet the reads of the one being sent, and
    every frame must take the same cycles from its link-ID beat to mac_tx as
    on the first input.
    """
    for port in range(m.PORTS):
        output = (port + SAME_OUTPUT_STEP) % m.PORTS
        case.table_write(SAME_LINK + 2 * port, entry(bit(output), 0, m.MAX_FRAME))
        case.table_write(SAME_LINK + 2 * port + 1, entry(bit(output), 1, SAME_HIGH_LIMIT))
    for stream in SAME_STREAMS:
        batch = []
        for port in range(m.PORTS):
            for length, priority in stream:
                batch.append(case.frame(port, SAME_STAGGER * port, length, SAME_LINK + 2 * port + priority))
        case.send()
        case.wait_idle()
        case.check_delivered(batch)
        case.op(OP_SAME_DELAYS, 0, batch[0].frame_id, len(batch))
    case.check_counters()


# ----------------------------------------------------------------------------
# Admission as the head frame's descriptor is freed
# ----------------------------------------------------------------------------

RELEASE_LINK = 0x3D0
# 51 beats, so that each round writes whole buffer words and every round
# meets the same beat alignment
RELEASE_LENGTH = 204
RELEASE_FRAGMENT = 4
RELEASE_OFFSETS = range(18, 28)


def release_after_send(case):
    """A frame finds a descriptor only once the frame ahead has been sent.

    Each input sends frame A to an output of its own and, with no idle
    cycle, three one-beat fragments, which hold the rest of its descriptors
    until A has been sent. Frame C follows after a gap that grows by one
    cycle a round, so that C's first beat sweeps over the cycles in which
    A's descriptor is freed, and C is either refused or sent. Every input
    sends the same frames, each four cycles after the one before, so C must
    meet the same outcome on every input in each round, and the first input
    must see both. The sweep reaches a few cycles to either side of the
    change, so a descriptor freed early shows in more than one round.
    """
    held_beats = beats(RELEASE_LENGTH) + (m.DESC_DEPTH - 1) * beats(RELEASE_FRAGMENT)
    assert RELEASE_FRAGMENT < m.LINK_ID_END
    assert held_beats % 2 == 0 and beats(m.MIN_FRAME) % 2 == 0

    case.write(m.REG_WAIT_LIMIT, 0xFFFF)
    for port in range(m.PORTS):
        case.table_write(RELEASE_LINK + port, entry(bit((port + SAME_OUTPUT_STEP) % m.PORTS)))
    case.clear_counters()
    first = len(case.frames)
    for offset in RELEASE_OFFSETS:
        for port in range(m.PORTS):
            start = SAME_STAGGER * port
            case.frame(port, start, RELEASE_LENGTH, RELEASE_LINK + port)
            start += beats(RELEASE_LENGTH)
            for _ in range(m.DESC_DEPTH - 1):
                case.frame(port, start, RELEASE_FRAGMENT, RELEASE_LINK + port)
                start += beats(RELEASE_FRAGMENT)
            case.frame(port, start + offset, m.MIN_FRAME, RELEASE_LINK + port, may_lose=True)
        case.send()
        case.wait_idle()
    count = len(case.frames) - first
    case.check_delivered(case.frames[first:])
    case.op(OP_OUTCOMES, 0, first, count, 0xFFFF, 0)
    case.op(OP_SAME_ADMISSION, 0, first, count)
    case.clear_counters()


# ----------------------------------------------------------------------------
# Output FIFO full and the bounded wait
# ----------------------------------------------------------------------------

def case_full():
    case = Case("full", 60000, "output FIFO full and the bounded wait")

    # over-length frame into a nearly full high-priority FIFO
    case.table_write(0x0F1, entry(bit(10), 1, 200))
    case.table_write(0x0F2, entry(bit(10), 1, 64))
    case.table_write(0x0F3, entry(bit(10), 1, 160))
    fill_words = 9 * m.reservation_words(200, 1)
    assert m.FIFO_WORDS - fill_words >= m.reservation_words(64, 1)
    assert m.FIFO_WORDS - fill_words >= m.reservation_words(160, 1)
    assert m.FIFO_WORDS - fill_words < m.reservation_words(160, 1) + m.reservation_words(64, 1)
    case.tready([10], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    fill = [case.frame(port, 100 * port, 200, 0x0F1) for port in range(9)]
    case.frame(9, 1000, m.MAX_FRAME, 0x0F2)
    check = case.frame(11, 1500, 160, 0x0F3)
    batch = case.send()
    case.wait_mark(2500)
    case.tready([10], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(10, fill + [check])
    case.check_counters([9, 10, 11])
    case.note(1)

    # two back-to-back maximum high-priority frames to an idle output
    case.table_write(0x0E0, entry(bit(12), 1, m.MAX_FRAME))
    assert 2 * m.reservation_words(m.MAX_FRAME, 1) > m.FIFO_WORDS
    batch = [case.frame(13, 0, m.MAX_FRAME, 0x0E0), case.frame(14, 1, m.MAX_FRAME, 0x0E0)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([12, 13, 14])
    case.note(2)

    # the same with transmit stalled, so the second waits WAIT_LIMIT and is dropped
    wait_limit = 600
    case.write(m.REG_WAIT_LIMIT, wait_limit)
    case.tready([12], TREADY_LOW)
    case.frame(13, 0, m.MAX_FRAME, 0x0E0)
    case.frame(14, 1, m.MAX_FRAME, 0x0E0, wait_drop=bit(12))
    batch = case.send()
    raised = 1 + 1 + m.UNCONTENDED_VERDICT_CYCLE
    case.wait_mark(raised + wait_limit - 150)
    case.read(m.counter_address("DROP_WAIT", 12), 0)
    case.wait_mark(raised + wait_limit + 150)
    case.read(m.counter_address("DROP_WAIT", 12), 1)
    case.tready([12], TREADY_HIGH)
    case.wait_idle()
    later = [case.frame(13, 0, 300, 0x0E0)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch + later)
    case.check_counters([12, 13, 14])
    case.note(3)

    # back-to-back grants from several inputs, then a full input buffer
    case.write(m.REG_WAIT_LIMIT, 0xFFFF)
    case.table_write(0x0D0, entry(bit(14), 1, 400))
    case.table_write(0x0D1, entry(bit(14), 1, m.MAX_FRAME))
    case.table_write(0x0D2, entry(bit(15), 0, 100))
    words = m.reservation_words(400, 1)
    assert 5 * words <= m.FIFO_WORDS < 6 * words
    case.tready([14], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    queued = [case.frame(port, port, 400, 0x0D0) for port in range(6)]
    held = case.frame(6, 200, m.MAX_FRAME, 0x0D1)
    case.frame(6, 200 + beats(m.MAX_FRAME), 64, 0x0D2, outcome=m.OUTCOME_FULL, out_mask=0)
    batch = case.send()
    case.wait_mark(1800)
    case.tready([14], TREADY_HIGH)
    case.wait_idle()
    accepted = [case.frame(6, 0, 64, 0x0D2)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch + accepted)
    case.expect_order(14, queued + [held])
    case.check_counters()
    case.note(4)

    # a multicast frame dropped after the wait at one output reaches the other
    case.write(m.REG_WAIT_LIMIT, wait_limit)
    case.table_write(0x0C0, entry(bit(10), 1, m.MAX_FRAME))
    case.table_write(0x0C1, entry(bit(10, 11), 1, m.MAX_FRAME))
    case.tready([10], TREADY_LOW)
    case.frame(0, 0, m.MAX_FRAME, 0x0C0)
    case.frame(1, beats(m.MAX_FRAME) + 40, 1000, 0x0C1, wait_drop=bit(10))
    batch = case.send()
    case.wait_mark(beats(m.MAX_FRAME) + 40 + wait_limit + 2 * beats(1000) + 400)
    case.tready([10], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([0, 1, 10, 11])
    case.note(5)

    # descriptors run out behind a full output, all held and the rest refused
    case.write(m.REG_WAIT_LIMIT, 0xFFFF)
    case.table_write(0x0B0, entry(bit(9), 1, m.MAX_FRAME))
    case.table_write(0x0B1, entry(bit(9), 1, 512))
    case.table_write(0x0B2, entry(bit(9), 1, 200))
    filled = m.reservation_words(m.MAX_FRAME, 1) + m.reservation_words(512, 1)
    assert filled == m.FIFO_WORDS
    held_bytes = m.DESC_DEPTH * 64
    assert m.BUFFER_BYTES - held_bytes >= m.MAX_FRAME - 64 and m.admitted(0, m.DESC_DEPTH - 1, True)
    case.tready([9], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    fill = [case.frame(2, 0, m.MAX_FRAME, 0x0B0), case.frame(3, 400, 512, 0x0B1)]
    held = [case.frame(4, 600, 64, 0x0B2) for _ in range(m.DESC_DEPTH)]
    refused = [case.frame(4, 600, 64, 0x0B2, outcome=m.OUTCOME_FULL, out_mask=0) for _ in range(2)]
    batch = case.send()
    case.wait_mark(1400)
    case.tready([9], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(9, fill + held)
    case.check_counters([2, 3, 4, 9])
    case.note(6)

    # every port holds all its descriptors behind a busy output, the rest refused
    for output in range(m.PORTS):
        case.table_write(BLOCK_LINK + output, entry(bit(output), 0, m.MAX_FRAME))
        case.table_write(HOLD_LINK + output, entry(bit(output), 0, 64))
    case.clear_counters()
    for holders in (range(0, 8), range(8, 16)):
        case.op(OP_LOG_CLEAR)
        expected = {}
        for number, port in enumerate(holders):
            blocker = (port + 8) % m.PORTS
            expected[number] = [case.frame(blocker, 0, m.MAX_FRAME, BLOCK_LINK + number)]
            for count in range(m.DESC_DEPTH + 2):
                if count < m.DESC_DEPTH:
                    expected[number].append(case.frame(port, HOLD_START, 64, HOLD_LINK + number))
                else:
                    case.frame(port, HOLD_START, 64, HOLD_LINK + number, outcome=m.OUTCOME_FULL,
                               out_mask=0)
        assert HOLD_START + (m.DESC_DEPTH + 2) * beats(64) < beats(m.MAX_FRAME)
        batch = case.send()
        case.wait_idle()
        case.check_delivered(batch)
        for number, frames in expected.items():
            case.expect_order(number, frames)
        case.check_counters()
        case.clear_counters()
    case.note(7)

    # reservations of exactly 256 words fill both FIFOs of every stalled output,
    # and one more maximum reservation waits there until it is dropped
    low_words = [m.reservation_words(length, 0) for length in EXACT_LOW]
    high_words = [m.reservation_words(length, 1) for length in EXACT_HIGH]
    assert sum(low_words) == m.FIFO_WORDS and sum(high_words) == m.FIFO_WORDS
    assert all(m.stored_words(length, 0) == words for length, words in zip(EXACT_LOW, low_words))
    assert all(m.stored_words(length, 1) == words for length, words in zip(EXACT_HIGH, high_words))
    case.write(m.REG_WAIT_LIMIT, EXACT_WAIT)
    for port in range(m.PORTS):
        for number, length in enumerate(EXACT_LOW):
            case.table_write(EXACT_LINK + 8 * port + number, entry(bit((port + 7) % m.PORTS), 0, length))
        for number, length in enumerate(EXACT_HIGH):
            case.table_write(EXACT_LINK + 8 * port + 4 + number, entry(bit((port + 3) % m.PORTS), 1, length))
    case.tready(range(m.PORTS), TREADY_LOW)
    batch = []
    for port in range(m.PORTS):
        low_output = bit((port + 7) % m.PORTS)
        for number, length in enumerate(EXACT_LOW):
            batch.append(case.frame(port, 0, length, EXACT_LINK + 8 * port + number))
        for number, length in enumerate(EXACT_HIGH):
            batch.append(case.frame(port, 0, length, EXACT_LINK + 8 * port + 4 + number))
        batch.append(case.frame(port, 0, 64, EXACT_LINK + 8 * port, wait_drop=low_output))
    case.send()
    case.wait_mark(sum(beats(length) for length in EXACT_LOW + EXACT_HIGH) + EXACT_WAIT + 200)
    case.tready(range(m.PORTS), TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(8)

    # every input waits at every stalled output and is dropped there, then sends again
    case.write(m.REG_WAIT_LIMIT, wait_limit)
    for port in range(m.PORTS):
        case.table_write(WAIT_LINK + port, entry(bit((port + 1) % m.PORTS), 1, m.MAX_FRAME))
        case.table_write(RESUME_LINK + port, entry(bit((port + 2) % m.PORTS), port & 1, 400))
    case.table_write(WAIT_ALL_LINK, entry(0xFFFF, 1, m.MAX_FRAME))
    case.tready(range(m.PORTS), TREADY_LOW)
    batch = []
    for port in range(m.PORTS):
        batch.append(case.frame(port, 0, m.MAX_FRAME, WAIT_LINK + port))
        batch.append(case.frame(port, 0, 64, WAIT_ALL_LINK, wait_drop=0xFFFF))
    case.send()
    case.wait_mark(beats(m.MAX_FRAME) + raised + wait_limit + 200)
    case.tready(range(m.PORTS), TREADY_HIGH)
    case.wait_idle()
    batch += [case.frame(port, 0, 100 + port, RESUME_LINK + port) for port in range(m.PORTS)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(9)

    room_after_discard(case)
    return case


WAIT_LINK = 0x1B0
EXACT_LINK = 0x300
EXACT_LOW = [m.MAX_FRAME, m.MAX_FRAME, 1008]
EXACT_HIGH = [m.MAX_FRAME, 512]
EXACT_WAIT = 300
WAIT_ALL_LINK = 0x1AF
RESUME_LINK = 0x270
BLOCK_LINK = 0x1C0
HOLD_LINK = 0x1E0
HOLD_START = 40


# ----------------------------------------------------------------------------
# Admission right after a discarded frame
# ----------------------------------------------------------------------------

ADMIT_LINK = 0x380
ADMIT_GROUPS = 8
ADMIT_STAGGER = 4
ADMIT_LEAD = 440
ADMIT_WAIT_LIMIT = 700
ADMIT_DROPPED = 446
ADMIT_HELD = 1294
ADMIT_REFUSED = 700
ADMIT_SWEEPS = (range(14, 22), range(22, 30))
ADMIT_RELEASE = 200
BUFFER_BEATS = m.BUFFER_BYTES // 4


def room_after_discard(case):
    """A frame that starts just after the head frame's discard still needs room.

    In each of eight groups, input 2g fills output 2g's low-priority FIFO
    with two maximum frames behind a stalled MAC, so a request of 96 words
    no longer fits there. Input 2g + 1 then sends frame A to output 2g
    and, with no idle cycle, frame B to output 2g + 1. A waits WAIT_LIMIT
    cycles and is dropped there, and B's request is raised only after that,
    so all of B is still in the buffer when frame C of the same input
    starts, about WAIT_LIMIT cycles after A's link-ID beat. The buffer then
    lacks room for a maximum frame and C must be refused. Each group starts
    C a cycle later than the one before, and two rounds together sweep C's
    first beat over 16 cycles around A's discard.
    """
    dropped_start = ADMIT_LEAD
    refused_gap = 1 + 5 + ADMIT_WAIT_LIMIT
    offsets = [offset for sweep in ADMIT_SWEEPS for offset in sweep]

    # A is younger than the second fill frame at output 2g, and too big for what is left
    assert ADMIT_LEAD > beats(m.MAX_FRAME) + 40
    assert m.FIFO_WORDS - 2 * m.stored_words(m.MAX_FRAME, 0) < m.reservation_words(m.MAX_FRAME, 0)

    # B is not read before A's discard, and the reader takes at most two beats a cycle
    discard = 1 + m.UNCONTENDED_VERDICT_CYCLE + ADMIT_WAIT_LIMIT
    assert beats(ADMIT_DROPPED) + beats(ADMIT_HELD) < refused_gap + min(offsets)
    free = BUFFER_BEATS - beats(ADMIT_HELD) + 2 * (refused_gap + max(offsets) - discard)
    assert free < beats(m.MAX_FRAME)

    case.write(m.REG_WAIT_LIMIT, ADMIT_WAIT_LIMIT)
    for group in range(ADMIT_GROUPS):
        output, other = 2 * group, 2 * group + 1
        case.table_write(ADMIT_LINK + 3 * group, entry(bit(output), 0, m.MAX_FRAME))
        case.table_write(ADMIT_LINK + 3 * group + 1, entry(bit(other), 0, m.MAX_FRAME))
        case.table_write(ADMIT_LINK + 3 * group + 2, entry(bit(other), 0, m.MAX_FRAME))
    case.clear_counters()
    stalled = [2 * group for group in range(ADMIT_GROUPS)]
    for sweep in ADMIT_SWEEPS:
        assert len(sweep) == ADMIT_GROUPS
        case.tready(stalled, TREADY_LOW)
        case.op(OP_LOG_CLEAR)
        fill = {}
        held = {}
        for group, offset in enumerate(sweep):
            start = ADMIT_STAGGER * group
            link = ADMIT_LINK + 3 * group
            fill[group] = [case.frame(2 * group, start, m.MAX_FRAME, link) for _ in range(2)]
            case.frame(2 * group + 1, start + dropped_start, ADMIT_DROPPED, link, wait_drop=bit(2 * group))
            held[group] = case.frame(2 * group + 1, start + dropped_start, ADMIT_HELD, link + 1)
            case.frame(2 * group + 1, start + dropped_start + refused_gap + offset, ADMIT_REFUSED, link + 2,
                       outcome=m.OUTCOME_FULL, out_mask=0)
        batch = case.send()
        release = ADMIT_STAGGER * ADMIT_GROUPS + dropped_start + refused_gap + max(sweep) + ADMIT_RELEASE
        case.wait_mark(release)
        case.tready(stalled, TREADY_HIGH)
        case.wait_idle()
        case.check_delivered(batch)
        for group in range(ADMIT_GROUPS):
            case.expect_order(2 * group, fill[group])
            case.expect_order(2 * group + 1, [held[group]])
    case.check_counters()


# ----------------------------------------------------------------------------
# Frame errors
# ----------------------------------------------------------------------------

def case_errors():
    case = Case("errors", 50000, "frame errors and outcomes")

    for port in range(m.PORTS):
        case.table_write(0x200 + port, entry(bit((port + 8) % m.PORTS), port & 1))
    case.table_write(0x222, entry(bit(10), 0, 2047))
    case.table_write(0x223, entry(bit(11), 0, 200))
    case.table_write(0x228, entry(bit(0), 0, m.MAX_FRAME, 300, 0))
    case.write(m.REG_RX_ENABLE, 0xFFFF & ~bit(12))

    link = lambda port: 0x200 + port
    batch = []
    batch.append(case.frame(0, 0, 100, link(0), bad_fcs=True))
    batch.append(case.frame(0, 200, 100, link(0)))
    batch.append(case.frame(1, 0, 100, link(1), tuser=True))
    batch.append(case.frame(1, 200, 100, link(1)))
    batch.append(case.frame(2, 0, 1600, 0x222))
    batch.append(case.frame(2, 600, 1518, 0x222))
    batch.append(case.frame(3, 0, 300, 0x223))
    batch.append(case.frame(3, 200, 200, 0x223))
    batch.append(case.frame(4, 0, 4, link(4)))
    batch.append(case.frame(4, 100, 64, link(4)))
    batch.append(case.frame(5, 0, 5, link(5)))
    batch.append(case.frame(5, 100, 65, link(5)))
    batch.append(case.frame(6, 0, 1, link(6)))
    batch.append(case.frame(6, 100, 66, link(6)))
    batch.append(case.frame(7, 0, 60, link(7)))
    batch.append(case.frame(7, 100, 67, link(7)))
    batch.append(case.frame(8, 0, 60, 0x228))
    batch.append(case.frame(8, 100, 64, 0x228))
    batch.append(case.frame(8, 200, 64, 0x228))
    batch.append(case.frame(9, 0, 100, 0x3F0, bad_fcs=True))
    batch.append(case.frame(9, 200, 100, link(9)))
    batch.append(case.frame(9, 400, 2100, link(9)))
    batch.append(case.frame(10, 0, 40, 0x3F1))
    batch.append(case.frame(10, 100, 8, link(10)))
    batch.append(case.frame(10, 200, 100, link(10)))
    batch.append(case.frame(11, 0, 100, link(11), odd_keep=True))
    batch.append(case.frame(11, 200, 6, link(11)))
    batch.append(case.frame(11, 300, 101, link(11)))
    batch.append(case.frame(12, 0, 100, link(12)))
    batch.append(case.frame(13, 0, 64, link(13)))
    batch.append(case.frame(13, 100, 1518, link(13)))
    batch.append(case.frame(13, 600, 300, link(13), tuser=True))
    batch.append(case.frame(14, 0, 63, link(14), bad_fcs=True))
    batch.append(case.frame(14, 100, 1519, link(14)))
    batch.append(case.frame(14, 600, 100, link(14)))
    batch.append(case.frame(15, 0, 1700, link(15), bad_fcs=True, tuser=True))
    batch.append(case.frame(15, 600, 100, link(15)))
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(1)

    # receive enable restored, counters cleared by any write
    case.write(m.REG_RX_ENABLE, 0xFFFF)
    batch = [case.frame(12, 0, 100, link(12))]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters([12, 4])
    case.check_counters([12])
    case.write(m.counter_address("RX_FRAMES", 12), 0x1234, strobe=0)
    case.write(m.counter_address("DROP_FULL", 12), 0xFFFFFFFF)
    case.write(m.counter_address("TX_FRAMES", 4), 0)
    case.check_counters([12, 4])

    # every port refuses while its receive enable is clear
    case.write(m.REG_RX_ENABLE, 0)
    batch = [case.frame(port, 3 * port, 64 + port, link(port)) for port in range(m.PORTS)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.write(m.REG_RX_ENABLE, 0xFFFF)
    batch = [case.frame(port, 0, 64 + port, link(port)) for port in range(m.PORTS)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(2)

    # back-to-back fragments behind a runt, so that refusals meet the retirements
    case.clear_counters()
    batch = []
    for port in range(m.PORTS):
        batch.append(case.frame(port, 0, CHAIN_RUNT_LENGTH, link(port)))
        for _ in range(m.DESC_DEPTH - 1):
            batch.append(case.frame(port, 0, 1, link(port)))
        for _ in range(FRAGMENT_STREAM):
            batch.append(case.frame(port, 0, 1, link(port), either_drop=True))
    case.send()
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    case.note(3)

    # frames cut at a four-byte limit between whole ones, back to back
    for port in range(m.PORTS):
        case.table_write(TINY_LINK + port, entry(bit((port + 8) % m.PORTS), port & 1, 4))
    for shift in (0, 1):
        batch = []
        for port in range(m.PORTS):
            for number in range(2 * m.DESC_DEPTH):
                tiny = (number + shift) % 4 >= 2
                batch.append(case.frame(port, 0, 64 + 4 * number, (TINY_LINK if tiny else 0x200) + port))
        case.send()
        case.wait_idle()
        case.check_delivered(batch)
    case.check_counters()
    case.note(4)

    # a disabled port refuses in the cycles of four retirements in a row
    for output in range(m.PORTS):
        case.table_write(CASCADE_LINK + output, entry(bit(output), 0, m.MAX_FRAME))
    case.clear_counters()
    for holders in (range(0, 8), range(8, 16)):
        batch = []
        for port in holders:
            output = (port + 3) % m.PORTS
            batch.append(case.frame((port + 8) % m.PORTS, 0, m.MAX_FRAME, CASCADE_LINK + output))
            batch.append(case.frame(port, CASCADE_HEAD_START, 64, CASCADE_LINK + output))
            for _ in range(m.DESC_DEPTH - 1):
                batch.append(case.frame(port, CASCADE_HEAD_START + beats(64), 1, CASCADE_LINK + output))
        case.send()
        case.wait_mark(CASCADE_DISABLE)
        case.write(m.REG_RX_ENABLE, 0xFFFF & ~bit(*holders))
        case.wait_mark(CASCADE_STREAM_MARK)
        for port in holders:
            for count in range(CASCADE_STREAM[1] - CASCADE_STREAM[0]):
                batch.append(case.frame(port, CASCADE_STREAM[0], 1, CASCADE_LINK + port))
        case.send()
        case.wait_idle()
        case.write(m.REG_RX_ENABLE, 0xFFFF)
        case.check_delivered(batch)
        case.check_counters()
        case.clear_counters()
    case.note(5)

    runt_then_frame(case)
    case.note(6)

    for length, limit in OVERSIZE_VARIANTS:
        oversize_behind_waiting(case, length, limit)
    case.note(7)

    reader_lap(case)
    return case


FRAGMENT_STREAM = 16
TINY_LINK = 0x260
CASCADE_LINK = 0x240
CASCADE_HEAD_START = 20
CASCADE_DISABLE = 60
CASCADE_STREAM_MARK = 150
CASCADE_STREAM = (230, 340)

# ----------------------------------------------------------------------------
# Runts followed at once by a good frame
# ----------------------------------------------------------------------------

RUNT_LINK = 0x280
RUNT_LENGTH = 20
RUNT_FILL_START = 0
RUNT_START = 500
RUNT_RELEASE = 900
RUNT_GAP = 300


def runt_then_frame(case):
    """Each runt's verdict stays with the runt, and the port keeps in step.

    Port 0 sends a runt, then at once a good frame of another link, mask and
    priority, then three more frames of other links. Port 1 does the same
    after a runt that a gap violation polices away, and port 2 after two
    runts in a row. Output 6 is stalled behind a maximum low-priority frame
    and a short one, so the order there shows the good frame's priority.
    """
    links = {name: RUNT_LINK + number for number, name in enumerate(
        ("runt_a", "good_a", "next_a1", "next_a2", "next_a3", "policed", "good_b", "next_b1",
         "next_b2", "runt_c", "good_c", "next_c1", "next_c2", "fill"))}
    case.table_write(links["runt_a"], entry(bit(5), 0, m.MAX_FRAME))
    case.table_write(links["good_a"], entry(bit(6, 7), 1, m.MAX_FRAME))
    case.table_write(links["next_a1"], entry(bit(8), 0, 256))
    case.table_write(links["next_a2"], entry(bit(9, 10), 1, 256))
    case.table_write(links["next_a3"], entry(bit(11), 0, 256))
    case.table_write(links["policed"], entry(bit(12), 0, m.MAX_FRAME, RUNT_GAP, 0))
    case.table_write(links["good_b"], entry(bit(13), 1, 256))
    case.table_write(links["next_b1"], entry(bit(14), 0, 256))
    case.table_write(links["next_b2"], entry(bit(15, 3), 1, 256))
    case.table_write(links["runt_c"], entry(bit(4), 1, m.MAX_FRAME))
    case.table_write(links["good_c"], entry(bit(3), 0, 256))
    case.table_write(links["next_c1"], entry(bit(2), 1, 256))
    case.table_write(links["next_c2"], entry(bit(1, 0), 0, 256))
    case.table_write(links["fill"], entry(bit(6), 0, m.MAX_FRAME))

    def chain(port, start, items):
        frames = []
        for length, link in items:
            frames.append(case.frame(port, start, length, links[link]))
            start += beats(length)
        return frames

    case.clear_counters()
    case.tready([6], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    fill = [case.frame(8, RUNT_FILL_START, m.MAX_FRAME, links["fill"]),
            case.frame(9, RUNT_FILL_START, 200, links["fill"])]
    port_a = chain(0, RUNT_START, [(RUNT_LENGTH, "runt_a"), (100, "good_a"), (64, "next_a1"),
                                   (120, "next_a2"), (68, "next_a3")])

    # Two accepted frames leave the credit one gap ahead of the runt. The
    # runt's drop must not charge it, so the frame one gap later is accepted.
    policed = chain(1, RUNT_START, [(64, "policed"), (64, "policed"), (RUNT_LENGTH, "policed"),
                                    (100, "good_b"), (64, "next_b1"), (80, "next_b2")])
    assert RUNT_GAP > 2 * beats(64) + 40
    later = case.frame(1, RUNT_START + RUNT_GAP + 40, 64, links["policed"])
    port_c = chain(2, RUNT_START, [(RUNT_LENGTH, "runt_c"), (RUNT_LENGTH + 4, "runt_c"), (100, "good_c"),
                                   (72, "next_c1"), (64, "next_c2")])
    batch = case.send()
    assert [frame.outcome for frame in policed[:3]] == [m.OUTCOME_FORWARD] * 2 + [m.OUTCOME_FRAGMENT_RUNT]
    assert later.outcome == m.OUTCOME_FORWARD
    case.wait_mark(RUNT_RELEASE)
    case.tready([6], TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.expect_order(6, [fill[0], port_a[1], fill[1]])
    case.check_counters()


# ----------------------------------------------------------------------------
# Over-length frame behind a frame that waits in the input buffer
# ----------------------------------------------------------------------------

OVERSIZE_LINK = 0x2A0
OVERSIZE_VARIANTS = [(2000, m.MAX_FRAME), (6000, 2047)]
OVERSIZE_PORTS = (2, 3)
OVERSIZE_WAITING = 400
OVERSIZE_START = 100
OVERSIZE_SETTLE = 200
OVERSIZE_LIMIT_CYCLES = 0x0A00


def oversize_behind_waiting(case, length, limit):
    """An over-length frame never overwrites the frame waiting ahead of it.

    Output 9 is stalled behind two maximum low-priority frames, so a
    400-byte frame finds no room there and waits in its input buffer. The
    same input then receives an over-length frame and, at once, a short one
    that the full buffer must refuse. After the release the waiting frame
    must come out byte for byte, the long one must be dropped as an error
    and the input must carry on.
    """
    port = OVERSIZE_PORTS[OVERSIZE_VARIANTS.index((length, limit))]
    fill_link, wait_link, long_link, next_link = (OVERSIZE_LINK + number for number in range(4))
    case.table_write(fill_link, entry(bit(9), 0, m.MAX_FRAME))
    case.table_write(wait_link, entry(bit(9), 0, m.MAX_FRAME))
    case.table_write(long_link, entry(bit(10), 0, limit))
    case.table_write(next_link, entry(bit(11), 1, 256))
    assert m.FIFO_WORDS - 2 * m.stored_words(m.MAX_FRAME, 0) < m.reservation_words(m.MAX_FRAME, 0)

    # The waiting frame and the stored part of the long one fill the buffer
    # beyond the admission limit, so the short frame is refused.
    stored = min(length, m.MAX_FRAME + 2)
    assert m.BUFFER_BYTES - OVERSIZE_WAITING - stored < m.MAX_FRAME

    case.clear_counters()
    case.tready([9], TREADY_LOW)
    case.op(OP_LOG_CLEAR)
    fill = [case.frame(0, 0, m.MAX_FRAME, fill_link), case.frame(1, 0, m.MAX_FRAME, fill_link)]
    waiting = case.frame(port, OVERSIZE_START, OVERSIZE_WAITING, wait_link)
    long_frame = case.frame(port, OVERSIZE_START + beats(OVERSIZE_WAITING), length, long_link)
    refused_start = long_frame.start + beats(length)
    case.frame(port, refused_start, 64, next_link, outcome=m.OUTCOME_FULL, out_mask=0)
    batch = case.send()
    assert long_frame.outcome == m.OUTCOME_ERROR
    release = refused_start + OVERSIZE_SETTLE
    assert release + 200 < OVERSIZE_START + OVERSIZE_LIMIT_CYCLES
    case.wait_mark(release)
    case.read(m.counter_address("DROP_WAIT", 9), 0)
    case.tready([9], TREADY_HIGH)
    case.wait_idle()
    after = [case.frame(port, 0, 64, next_link), case.frame(port, beats(64), 300, wait_link),
             case.frame(port, beats(64) + beats(300), 1518, long_link)]
    case.send()
    case.wait_idle()
    case.check_delivered(batch + after)
    case.expect_order(9, fill + [waiting, after[1]])
    case.check_counters()


# ----------------------------------------------------------------------------
# Reader wrapping onto a frame it has sent
# ----------------------------------------------------------------------------

LAP_LENGTHS = (64, 68)


def reader_lap(case):
    """The reader never sends a frame twice when it laps the descriptor queue.

    A frame waits behind a maximum frame of another input at its output, and
    three fragments fill the rest of the queue behind it. Once the frame has
    been read, the reader skips the fragments and comes round to its entry
    again while the frame still waits to retire. Waiting frames one beat
    apart in length move that moment by a cycle.
    """
    case.clear_counters()
    for shift in range(len(LAP_LENGTHS)):
        for holders in (range(0, 8), range(8, 16)):
            batch = []
            for port in holders:
                output = (port + 3) % m.PORTS
                length = LAP_LENGTHS[(port + shift) % len(LAP_LENGTHS)]
                batch.append(case.frame((port + 8) % m.PORTS, 0, m.MAX_FRAME, CASCADE_LINK + output))
                batch.append(case.frame(port, CASCADE_HEAD_START, length, CASCADE_LINK + output))
                for _ in range(m.DESC_DEPTH - 1):
                    batch.append(case.frame(port, CASCADE_HEAD_START + beats(length), 1, CASCADE_LINK + output))
            case.send()
            case.wait_idle()
            case.check_delivered(batch)
    case.check_counters()


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# The readies rise within 300 core cycles of rst_n rising, and the table sweep
# that follows the reset's end takes 256 (interface, section 4.1), so the
# reset ends at most 44 cycles after rst_n rises.
READY_RISE_CYCLES = 300
TABLE_SWEEP_CYCLES = 256
RESET_END_REACH = READY_RISE_CYCLES - TABLE_SWEEP_CYCLES


def case_core_reset():
    case = Case("core_reset", 10000, "core reset in mid-traffic")

    for port in range(8):
        case.table_write(0x100 + port, entry(bit(port + 8), port & 1))
    case.table_write(0x108, entry(bit(0)))
    case.table_write(0x109, entry(bit(1)))
    case.write(m.REG_TICK_CYCLES, 3)
    case.write(m.REG_WAIT_LIMIT, 0x1234)
    case.write(m.REG_RX_ENABLE, 0x7FFF)
    case.write(m.REG_TBL_INDEX, 0x155)
    case.write(m.REG_TBL_DATA_LO, 0x11111111)
    case.write(m.REG_TBL_DATA_HI, 0x22222222)

    traffic = []
    for port in range(8):
        for _ in range(2):
            traffic.append(case.frame(port, 0, m.MAX_FRAME, 0x100 + port, may_lose=True))
    case.frame(8, 300, m.MAX_FRAME, 0x108, may_lose=True, out_mask=0)
    batch = case.send()
    case.wait_mark(600)
    case.frame(9, 0, 100, 0x109)
    first = case.core_reset(40, m.REG_WAIT_LIMIT, 0x0777, m.REG_TICK_CYCLES, 1)
    case.op(OP_CHECK_LAST, 0, m.RESET_VALUES[m.REG_TICK_CYCLES], 0xFFFFFFFF)
    case.op(OP_EXPECT_CUT, 0, 0xFF00)
    case.time_after_reset()
    case.wait_idle()
    case.check_delivered(batch + first)
    for address in (m.REG_ID, m.REG_TICK_CYCLES, m.REG_WAIT_LIMIT, m.REG_RX_ENABLE,
                    m.REG_TBL_INDEX, m.REG_TBL_DATA_LO, m.REG_TBL_DATA_HI):
        case.read(address)
    case.read(m.REG_POL_CYCLES, m.UNCONTENDED_VERDICT_CYCLE)
    case.check_counters(range(10))
    for link in (0x100, 0x103, 0x107, 0x108, 0x109):
        case.write(m.REG_TBL_INDEX, link)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_READ)
        case.read(m.REG_TBL_DATA_HI, 0, 0x80000000)

    case.table_write(0x108, entry(bit(0)))
    case.table_write(0x109, entry(bit(1)))
    case.table_write(0x100, entry(bit(8)))
    after = [case.frame(8, 0, 200, 0x108), case.frame(9, 0, 300, 0x109), case.frame(0, 10, 400, 0x100)]
    case.send()
    case.wait_idle()
    case.check_delivered(after)
    case.check_counters(range(10))
    case.note(1)

    # the reset falls a few cycles later in the cut read each time
    for delay in CUT_DELAYS:
        case.write(m.REG_TICK_CYCLES, 5)
        case.core_reset(8, m.REG_TBL_DATA_LO, 0x5A5A0000 + delay, m.REG_TICK_CYCLES, 1 | delay << 8)
        case.op(OP_CHECK_LAST, 0, m.RESET_VALUES[m.REG_TICK_CYCLES], 0xFFFFFFFF)
        case.time_after_reset()
        case.read(m.REG_TBL_DATA_LO)
        case.read(m.REG_ID)
    return case


CUT_DELAYS = range(1, 9)


# ----------------------------------------------------------------------------
# AXI4-Lite reset
# ----------------------------------------------------------------------------

def case_axil_reset():
    case = Case("axil_reset", 9000, "AXI4-Lite reset in mid-transaction")

    for port in range(m.PORTS):
        case.table_write(0x140 + port, entry(bit((port + 3) % m.PORTS), port & 1))
    case.write(m.REG_TICK_CYCLES, 2)
    case.write(m.REG_RX_ENABLE, 0xFFFF)
    case.write(m.REG_TBL_INDEX, 0x0AB)
    case.write(m.REG_TBL_DATA_LO, 0x76543210)
    case.write(m.REG_TBL_DATA_HI, 0x0FEDCBA9)

    batch = []
    for port in range(m.PORTS):
        start = 3 * port
        for number in range(10):
            length = 64 + (97 * (port + 3 * number)) % 700
            batch.append(case.frame(port, start, length, 0x140 + port))
            start += beats(length) + 60
    case.send()
    case.wait_mark(400)
    case.axil_reset(10, 0, m.REG_WAIT_LIMIT, 0x0321, m.REG_ID)
    case.op(OP_CHECK_LAST, 0, m.ID_VALUE, 0xFFFFFFFF)
    case.wait_mark(1200)
    case.axil_reset(6, 1, m.REG_TBL_DATA_LO, 0x0BADF00D, m.REG_TBL_DATA_LO)
    case.op(OP_CHECK_LAST, 0, 0x0BADF00D, 0xFFFFFFFF)

    # a table write cut by the reset
    case.table_write(0x155, entry(bit(5), 0, 900))
    case.write(m.REG_TBL_DATA_LO, entry(bit(9), 1, 700).pack() & 0xFFFFFFFF)
    case.write(m.REG_TBL_DATA_HI, entry(bit(9), 1, 700).pack() >> 32)
    case.wait_mark(2000)
    case.axil_reset(6, 2, m.REG_RX_ENABLE, 0xFFFF, m.REG_TICK_CYCLES)
    case.op(OP_CHECK_LAST, 0, case.registers[m.REG_TICK_CYCLES], 0xFFFFFFFF)
    case.write(m.REG_TBL_INDEX, 0x0AB)
    case.write(m.REG_TBL_DATA_LO, 0x76543210)
    case.write(m.REG_TBL_DATA_HI, 0x0FEDCBA9)
    case.wait_idle()
    case.check_delivered(batch)
    for address in (m.REG_TICK_CYCLES, m.REG_WAIT_LIMIT, m.REG_RX_ENABLE, m.REG_TBL_INDEX,
                    m.REG_TBL_DATA_LO, m.REG_TBL_DATA_HI):
        case.read(address)
    for port in (0, 7, 15):
        case.table_read(0x140 + port)
    case.check_counters()
    return case


# ----------------------------------------------------------------------------
# Register writes that meet policing on one table entry
# ----------------------------------------------------------------------------

RACE_LINK = 0x0C5
RACE_OLD_OUTPUT = 2
RACE_NEW_OUTPUT = 3
RACE_GAP = 16000
RACE_OLD_CREDIT = 8000
RACE_NEW_CREDIT = 6000
RACE_OFFSETS = range(-14, 15)


def case_table_race():
    case = Case("table_race", 26000, "register writes against policing")
    old = entry(bit(RACE_OLD_OUTPUT), 0, m.MAX_FRAME, RACE_GAP, 0)
    new = entry(bit(RACE_NEW_OUTPUT), 0, m.MAX_FRAME, RACE_GAP, 0)
    for offset in RACE_OFFSETS:
        case.op(OP_TIME_READ, 0)
        case.write(m.REG_TBL_INDEX, RACE_LINK)
        case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, old.pack() & 0xFFFFFFFF, 0, RACE_OLD_CREDIT)
        case.write(m.REG_TBL_DATA_HI, old.pack() >> 32)
        case.write(m.REG_TBL_CMD, m.TBL_CMD_WRITE)
        case.op(OP_WRITE_CREDIT, m.REG_TBL_DATA_LO, new.pack() & 0xFFFFFFFF, 0, RACE_NEW_CREDIT)
        case.write(m.REG_TBL_DATA_HI, new.pack() >> 32)
        trial = case.frame(1, offset, 64, RACE_LINK, dynamic=True, no_order=True)
        follow = case.frame(1, 0, 64, RACE_LINK, dynamic=True, no_order=True)
        case.pending = []
        case.frames.append(trial)
        trial.frame_id = len(case.frames) - 1
        case.frames.append(follow)
        follow.frame_id = len(case.frames) - 1
        for frame in (trial, follow):
            frame.actual_start = frame.start
            frame.admitted = True
            body = frame_body(frame.frame_id, frame.link, frame.seed, frame.length)
            frame.fcs = m.crc32(body)
            frame.outcome = 0
        trial.out_mask = bit(RACE_OLD_OUTPUT, RACE_NEW_OUTPUT)
        follow.out_mask = bit(RACE_NEW_OUTPUT)
        case.op(OP_RACE, RACE_LINK, trial.frame_id, follow.frame_id,
                RACE_OLD_OUTPUT << 8 | RACE_NEW_OUTPUT, offset & 0xFFFFFFFF)
        case.table[RACE_LINK] = new

    # a write and a read of one register in the same cycle
    for address, data in ((m.REG_TBL_DATA_LO, 0x13579BDF), (m.REG_WAIT_LIMIT, 0x0000BEEF),
                          (m.REG_TICK_CYCLES, 0x00000002), (m.REG_TBL_INDEX, 0x00000155),
                          (m.REG_TBL_DATA_HI, 0x2468ACE0)):
        case.op(OP_SAME_CYCLE, address, data, m.WRITABLE_BITS[address])
        case.write_in_first_cycle(address, data)
    for address in (m.REG_TBL_DATA_LO, m.REG_WAIT_LIMIT, m.REG_TICK_CYCLES):
        case.read(address)
    case.op(OP_SAME_CYCLE, m.counter_address("RX_FRAMES", 1), 0, 0xFFFFFFFF)
    return case


# ----------------------------------------------------------------------------
# Seeded random mix
# ----------------------------------------------------------------------------

STALL_LOW_PER_256 = 64
STALL_FACTOR = 1.6
RANDOM_FRAMES = 130
POLICE_MARGIN = 24


def case_random(seed):
    case = Case(f"random_{seed}", 40000, f"random mix, seed {seed}")
    rng = random.Random(seed * 7919 + 11)
    case.write(m.REG_WAIT_LIMIT, 0xFFFF)

    # table
    # Each policed link belongs to one port, so its requests keep port order.
    links = {}
    home = {}
    for number in range(24):
        link = 0x300 + 5 * number
        kind = rng.random()
        if kind < 0.65:
            mask = bit(rng.randrange(m.PORTS))
        elif kind < 0.9:
            mask = bit(*rng.sample(range(m.PORTS), rng.randint(2, 4)))
        else:
            mask = bit(*rng.sample(range(m.PORTS), rng.randint(5, 8)))
        priority = rng.randrange(2)
        max_length = rng.choice([m.MAX_FRAME, m.MAX_FRAME, 1200, 800, 400, 256, 128])
        gap = rng.choice([0, 0, 0, 300, 500, 800]) if number < 20 else rng.choice([200, 400])
        links[link] = entry(mask, priority, max_length, gap, 0)
        if gap:
            home[link] = rng.randrange(m.PORTS)
    for link, item in links.items():
        case.table_write(link, item)
    invalid_links = [0x3F8, 0x2000]
    shared_links = [link for link in links if link not in home]

    # schedule
    # Outputs are served one frame at a time at the stalled drain rate.
    case.tready(range(m.PORTS), TREADY_RANDOM, STALL_LOW_PER_256)
    port_ready = [rng.randrange(50) for _ in range(m.PORTS)]
    output_free = [0.0] * m.PORTS
    credit = {}
    for _ in range(RANDOM_FRAMES):
        port = rng.randrange(m.PORTS)
        choice = rng.random()
        own = [link for link, owner in home.items() if owner == port]
        if choice < 0.03:
            link = rng.choice(invalid_links)
        elif choice < 0.25 and own:
            link = rng.choice(own)
        else:
            link = rng.choice(shared_links)
        item = links.get(link)
        limit = item.max_length if item else m.MAX_FRAME
        if rng.random() < 0.5:
            length = rng.randint(m.MIN_FRAME, min(200, limit))
        else:
            length = rng.randint(m.MIN_FRAME, limit)
        tuser = bad_fcs = odd_keep = False
        error = rng.random()
        if error < 0.06:
            bad_fcs = True
        elif error < 0.09:
            tuser = True
        elif error < 0.11:
            length = rng.randint(6, 63)
        elif error < 0.13:
            length = rng.randint(1, 5)
        elif error < 0.15 and limit >= m.MAX_FRAME:
            length = rng.randint(m.MAX_FRAME + 1, 1600)
        elif error < 0.18 and limit < m.MAX_FRAME:
            length = rng.randint(limit + 1, min(limit + 100, m.MAX_FRAME))
        elif error < 0.22:
            odd_keep = length % 4 == 0

        start = port_ready[port]
        accept = True
        if item is not None and item.gap and length >= m.LINK_ID_END:
            arrival = start + 1 + m.ARRIVAL_STAMP_CYCLE
            if link in credit:
                slack = arrival - credit[link] + item.gap
                if abs(slack) < POLICE_MARGIN:
                    start += POLICE_MARGIN - slack
                    arrival = start + 1 + m.ARRIVAL_STAMP_CYCLE
                    slack = arrival - credit[link] + item.gap
                accept = slack >= 0
                if accept:
                    credit[link] = max(arrival, credit[link]) + item.gap
            else:
                credit[link] = arrival + item.gap

        finish = start + beats(length) + rng.randint(8, 80)
        crosses = item is not None and item.valid and length >= m.MIN_FRAME and accept
        if crosses:
            ready = start + 2 + m.UNCONTENDED_VERDICT_CYCLE
            outputs = [output for output in range(m.PORTS) if item.mask >> output & 1]
            grant = max([ready] + [output_free[output] for output in outputs])
            if grant - ready > 120:
                delay = int(grant - ready - 120)
                start += delay
                finish += delay
                ready += delay
            grant = max([ready] + [output_free[output] for output in outputs])
            sent = min(length, item.max_length, m.MAX_FRAME)
            for output in outputs:
                output_free[output] = grant + beats(sent) * (1 + STALL_FACTOR) + 50
            finish = max(finish, int(grant) + beats(sent) + 40, start + beats(length) + 40)
        if length < m.MIN_FRAME:
            finish = max(finish, start + beats(length) + 40)
        case.frame(port, start, length, link, tuser=tuser, bad_fcs=bad_fcs, odd_keep=odd_keep)
        port_ready[port] = finish

    batch = case.send()
    case.wait_idle(300)
    case.tready(range(m.PORTS), TREADY_HIGH)
    case.wait_idle()
    case.check_delivered(batch)
    case.check_counters()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "police": case_police,
    "lookup": case_lookup,
    "multicast": case_multicast,
    "priority": case_priority,
    "full": case_full,
    "errors": case_errors,
    "core_reset": case_core_reset,
    "axil_reset": case_axil_reset,
    "table_race": case_table_race,
    "random_1": lambda: case_random(1),
    "wrap": case_wrap,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench data files.")
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        case = CASES[name]()
        write_case(case, arguments.out)
        print(f"{name}: {len(case.frames)} frames, {len(case.ops)} operations")


if __name__ == "__main__":
    main()
