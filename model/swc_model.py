# ============================================================================
# swc_model.py   Reference model of the switching core
# ============================================================================

PORTS = 16
MAX_FRAME = 1518
MIN_FRAME = 64
LINK_ID_END = 6
TABLE_ENTRIES = 1024
DESC_DEPTH = 4
BUFFER_BYTES = 2048
FIFO_WORDS = 256
HIGH_WORD_BYTES = 8
LOW_WORD_BYTES = 16
COUNTER_MAX = 0xFFFF
POL_CYCLES_MAX = 31
UNCONTENDED_VERDICT_CYCLE = 8
REQUIRED_VERDICT_CYCLE = 9
ARRIVAL_STAMP_CYCLE = 3

TIME_BITS = 21
TIME_MODULUS = 1 << TIME_BITS
TIME_MASK = TIME_MODULUS - 1
TIME_HALF = 1 << (TIME_BITS - 1)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID          = 0x000
REG_TICK_CYCLES = 0x008
REG_WAIT_LIMIT  = 0x00C
REG_RX_ENABLE   = 0x010
REG_TIME        = 0x014
REG_POL_CYCLES  = 0x018
REG_TBL_INDEX   = 0x020
REG_TBL_DATA_LO = 0x024
REG_TBL_DATA_HI = 0x028
REG_TBL_CMD     = 0x02C

TBL_CMD_READ  = 1
TBL_CMD_WRITE = 2

ID_VALUE = 0x53574331

RESET_VALUES = {
    REG_ID:          ID_VALUE,
    REG_TICK_CYCLES: 0x00000001,
    REG_WAIT_LIMIT:  0x00000A00,
    REG_RX_ENABLE:   0x0000FFFF,
    REG_TIME:        0,
    REG_POL_CYCLES:  0,
    REG_TBL_INDEX:   0,
    REG_TBL_DATA_LO: 0,
    REG_TBL_DATA_HI: 0,
}

WRITABLE_BITS = {
    REG_TICK_CYCLES: 0x0000FFFF,
    REG_WAIT_LIMIT:  0x0000FFFF,
    REG_RX_ENABLE:   0x0000FFFF,
    REG_TBL_INDEX:   0x000003FF,
    REG_TBL_DATA_LO: 0xFFFFFFFF,
    REG_TBL_DATA_HI: 0xFFFFFFFF,
}

COUNTER_NAMES = ("RX_FRAMES", "TX_FRAMES", "DROP_FULL", "DROP_ERROR",
                 "DROP_POLICE", "DROP_WAIT")
COUNTER_BASE = 0x100
COUNTER_STRIDE = 0x20


def counter_address(name, port):
    return COUNTER_BASE + COUNTER_STRIDE * port + 4 * COUNTER_NAMES.index(name)


def decode_address(address):
    """Register name and port of a byte address, or None when unmapped."""
    address &= 0xFFC
    for offset, name in ((REG_ID, "ID"), (REG_TICK_CYCLES, "TICK_CYCLES"),
                         (REG_WAIT_LIMIT, "WAIT_LIMIT"), (REG_RX_ENABLE, "RX_ENABLE"),
                         (REG_TIME, "TIME"), (REG_POL_CYCLES, "POL_CYCLES"),
                         (REG_TBL_INDEX, "TBL_INDEX"), (REG_TBL_DATA_LO, "TBL_DATA_LO"),
                         (REG_TBL_DATA_HI, "TBL_DATA_HI"), (REG_TBL_CMD, "TBL_CMD")):
        if address == offset:
            return name, None
    if COUNTER_BASE <= address < COUNTER_BASE + COUNTER_STRIDE * PORTS:
        port, within = divmod(address - COUNTER_BASE, COUNTER_STRIDE)
        if within < 4 * len(COUNTER_NAMES):
            return COUNTER_NAMES[within // 4], port
    return None


def strobe_merge(old, data, strobe):
    result = old
    for lane in range(4):
        if strobe >> lane & 1:
            result = (result & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
    return result & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# CRC-32 of IEEE 802.3
# ----------------------------------------------------------------------------

CRC_POLYNOMIAL = 0xEDB88320


def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC_POLYNOMIAL if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def fcs_bytes(body):
    return crc32(body).to_bytes(4, "little")


def fcs_good(frame):
    if len(frame) < 5:
        return False
    return int.from_bytes(frame[-4:], "little") == crc32(frame[:-4])


# ----------------------------------------------------------------------------
# Link ID and table bank
# ----------------------------------------------------------------------------

def link_id(frame):
    if len(frame) < LINK_ID_END:
        return None
    return frame[4] << 8 | frame[5]


def table_bank(link):
    link &= 0x3FF
    return (link ^ link >> 2 ^ link >> 4 ^ link >> 6 ^ link >> 8) & 3


def last_keep_bytes(keep):
    """Valid bytes of a last beat; an illegal tkeep counts as four."""
    return {0b0001: 1, 0b0011: 2, 0b0111: 3, 0b1111: 4}.get(keep & 0xF, 4)


# ----------------------------------------------------------------------------
# Virtual-link table entry
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, valid=False, mask=0, priority=0, max_length=0, gap=0, credit=0):
        self.valid = bool(valid)
        self.mask = mask & 0xFFFF
        self.priority = priority & 1
        self.max_length = max_length & 0x7FF
        self.gap = gap & 0x3FFF
        self.credit = credit & TIME_MASK

    def pack(self):
        return (int(self.valid) << 63 | self.mask << 47 | self.priority << 46
                | self.max_length << 35 | self.gap << 21 | self.credit)

    @classmethod
    def unpack(cls, word):
        return cls(word >> 63 & 1, word >> 47 & 0xFFFF, word >> 46 & 1,
                   word >> 35 & 0x7FF, word >> 21 & 0x3FFF, word & TIME_MASK)

    def copy(self):
        return Entry.unpack(self.pack())

    def __eq__(self, other):
        return isinstance(other, Entry) and self.pack() == other.pack()

    def __repr__(self):
        return (f"Entry(valid={int(self.valid)}, mask=0x{self.mask:04x}, prio={self.priority}, "
                f"max={self.max_length}, gap={self.gap}, credit={self.credit})")


def effective_max_length(entry):
    return min(entry.max_length, MAX_FRAME)


# ----------------------------------------------------------------------------
# Frame checks
# ----------------------------------------------------------------------------

def frame_checks(frame, mac_error=False):
    length = len(frame)
    return {
        "fragment": length < LINK_ID_END,
        "runt": length < MIN_FRAME,
        "over_length": length > MAX_FRAME,
        "crc": not fcs_good(frame[:MAX_FRAME] if length > MAX_FRAME else frame),
        "mac_error": bool(mac_error),
    }


def entry_length_error(length, entry):
    return length > entry.max_length


# ----------------------------------------------------------------------------
# Account test and policing
# ----------------------------------------------------------------------------

def signed_time(value):
    value &= TIME_MASK
    return value - TIME_MODULUS if value >= TIME_HALF else value


def account_test(arrival, credit, gap):
    """Verdict of the account test and the credit left after it."""
    difference = signed_time(arrival - credit)
    if gap == 0:
        passed = True
    else:
        passed = difference + gap >= 0
    if not passed:
        return False, credit & TIME_MASK
    later = arrival if difference >= 0 else credit
    return True, (later + gap) & TIME_MASK


def police(entry, link, arrival):
    """Verdict of one policing request and the entry left in the table."""
    if link >= TABLE_ENTRIES or entry is None:
        return False, entry
    if not entry.valid or entry.mask == 0:
        return False, entry
    passed, credit = account_test(arrival, entry.credit, entry.gap)
    if not passed:
        return False, entry
    updated = entry.copy()
    updated.credit = credit
    return True, updated


# A credit at least this far behind the time base is stale
SCRUB_STALE_TICKS = 1 << (TIME_BITS - 2)


def scrub(credit, time):
    """Credit left by a scrub visit: a stale one moves to T - 2^19, any other stays."""
    behind = (time - credit) & TIME_MASK
    if SCRUB_STALE_TICKS <= behind < TIME_HALF:
        return (time - SCRUB_STALE_TICKS) & TIME_MASK
    return credit & TIME_MASK


def tick_time(cycle, tick_cycles, phase=0):
    """Time base value in a cycle, for a tick boundary offset of phase cycles."""
    tick_cycles = max(tick_cycles, 1)
    return ((cycle + phase) // tick_cycles) & TIME_MASK


def police_in_order(requests, table, history=None):
    """Tests requests in table order: (cycle, port) ascending.

    requests is a list of (cycle, port, link, arrival) or (cycle, port, link,
    arrival, ticks), ticks being the arrival time without the wrap; table
    maps link to Entry and is updated. With history (link to the credit
    without the wrap, kept up to date here) a silent link meets its credit as
    the scrub leaves it. Returns the verdicts in the order given.
    """
    order = sorted(range(len(requests)), key=lambda k: (requests[k][0], requests[k][1]))
    verdicts = [None] * len(requests)
    for k in order:
        link, arrival = requests[k][2], requests[k][3]
        entry = table.get(link)
        tracked = history is not None and len(requests[k]) > 4 and entry is not None
        if tracked:
            entry = silent_entry(entry, arrival, requests[k][4], history.get(link))
            table[link] = entry
        accept, updated = police(entry, link, arrival)
        if accept:
            table[link] = updated
        if tracked:
            history[link] = requests[k][4] + signed_time(table[link].credit - arrival)
        verdicts[k] = accept
    return verdicts


# The scrub visits every entry within a few thousand ticks of idle table
# cycles (1,024 entries, one a free cycle, at least one cycle a tick).
SCRUB_ROUND_TICKS = 4096


def silent_entry(entry, arrival, ticks, credit_ticks):
    """Entry met by a request after a silence, with the scrub's moves.

    A credit that became stale at least one scrub round ago has since been
    moved to T - 2^19 on every visit, so it lies 2^19 ticks behind the time
    base, or up to a round more. Taking it as 2^19 ticks behind the arrival
    time gives the same verdict and the same new credit as any such value.
    A credit that became stale less than a round ago may or may not have
    been moved, and both values lie in the past, so it is left as written.
    """
    if credit_ticks is None or ticks - credit_ticks < SCRUB_STALE_TICKS + SCRUB_ROUND_TICKS:
        return entry
    refreshed = entry.copy()
    refreshed.credit = (arrival - SCRUB_STALE_TICKS) & TIME_MASK
    return refreshed


# ----------------------------------------------------------------------------
# Frame outcome at the input
# ----------------------------------------------------------------------------

OUTCOME_FULL = 1
OUTCOME_FRAGMENT_RUNT = 2
OUTCOME_POLICE = 3
OUTCOME_ERROR = 4
OUTCOME_FORWARD = 5

OUTCOME_COUNTER = {
    OUTCOME_FULL: "DROP_FULL",
    OUTCOME_FRAGMENT_RUNT: "DROP_ERROR",
    OUTCOME_POLICE: "DROP_POLICE",
    OUTCOME_ERROR: "DROP_ERROR",
    OUTCOME_FORWARD: None,
}


def sends_request(frame_length, admitted):
    return admitted and frame_length >= LINK_ID_END


def frame_outcome(admitted, checks, accept, entry, length):
    if not admitted:
        return OUTCOME_FULL
    if checks["fragment"] or checks["runt"]:
        return OUTCOME_FRAGMENT_RUNT
    if not accept:
        return OUTCOME_POLICE
    if (checks["over_length"] or checks["crc"] or checks["mac_error"]
            or entry_length_error(length, entry)):
        return OUTCOME_ERROR
    return OUTCOME_FORWARD


# ----------------------------------------------------------------------------
# Reservation and FIFO words
# ----------------------------------------------------------------------------

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def reservation_words(max_length, priority):
    length = min(max_length, MAX_FRAME)
    word_bytes = HIGH_WORD_BYTES if priority else LOW_WORD_BYTES
    return ceil_div(length, word_bytes) + 1


def lookup_latency_bounds(count, cycles_per_lookup):
    """Largest verdict latency of count lookups whose link IDs complete together.

    One lookup per cycle over four banks; in one bank every lookup also
    writes back three cycles after its read, so the last read comes at
    least 2 (count - 1) - 2 cycles after the first.
    """
    if cycles_per_lookup == 1:
        lower = UNCONTENDED_VERDICT_CYCLE + count - 1
    else:
        lower = UNCONTENDED_VERDICT_CYCLE + max(2 * (count - 1) - 2, count - 1)
    upper = REQUIRED_VERDICT_CYCLE + cycles_per_lookup * (count - 1)
    return lower, upper


# A port registers its next request no earlier than the cycle after the
# previous verdict reaches the partition, so its verdicts lie seven or more
# cycles apart.
VERDICT_SPACING = 7


def chained_latency_floor(link_cycles):
    """Least verdict latency of each request of one port, by link-ID cycle."""
    floors = []
    previous = None
    for cycle in link_cycles:
        verdict = cycle + UNCONTENDED_VERDICT_CYCLE
        if previous is not None:
            verdict = max(verdict, previous + VERDICT_SPACING)
        floors.append(verdict - cycle)
        previous = verdict
    return floors


def stored_words(length, priority):
    word_bytes = HIGH_WORD_BYTES if priority else LOW_WORD_BYTES
    return ceil_div(length, word_bytes) + 1


# ----------------------------------------------------------------------------
# Output arbitration and transmit order
# ----------------------------------------------------------------------------

def age_order(requests):
    """Requests (raise cycle, input port, tag) from oldest to youngest."""
    return sorted(requests, key=lambda request: (request[0], request[1]))


def grant_sequence(requests, free_words, fifo_words_of):
    """Grants at one output with no drain: the oldest first, never passed.

    requests are (raise cycle, input, tag, priority, words). Returns the
    tags granted in order and the tags left waiting.
    """
    free = dict(free_words)
    granted = []
    waiting = []
    for request in age_order(requests):
        _, _, tag, priority, words = request
        if waiting or free[priority] < words:
            waiting.append(tag)
            continue
        free[priority] -= words
        granted.append(tag)
    return granted, waiting


def transmit_order(committed, in_progress=None):
    """Order in which an output sends committed frames.

    committed is a list of (commit order, priority, tag); in_progress is
    the tag of a frame already being sent, which finishes first.
    """
    order = [] if in_progress is None else [in_progress]
    high = [item for item in sorted(committed) if item[1] == 1 and item[2] != in_progress]
    low = [item for item in sorted(committed) if item[1] == 0 and item[2] != in_progress]
    order += [item[2] for item in high] + [item[2] for item in low]
    return order


def admitted(buffer_bytes_held, descriptors_held, enabled):
    return (enabled and descriptors_held < DESC_DEPTH
            and BUFFER_BYTES - buffer_bytes_held >= MAX_FRAME)
