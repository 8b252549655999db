# ============================================================================
# test_model.py   Tests of the reference model and case generator
# ============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases as g
import swc_model as m

# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

CRC_CHECK_VALUES = [
    (b"", 0x00000000),
    (b"a", 0xE8B7BE43),
    (b"abc", 0x352441C2),
    (b"123456789", 0xCBF43926),
    (b"message digest", 0x20159D7F),
    (b"The quick brown fox jumps over the lazy dog", 0x414FA339),
]


@pytest.mark.parametrize("text, expected", CRC_CHECK_VALUES)
def test_crc32_check_values(text, expected):
    assert m.crc32(text) == expected
    assert m.crc32_bitwise(text) == expected


def test_crc32_rejects_wrong_value():
    assert m.crc32(b"123456789") != 0xCBF43927
    assert m.crc32(b"123456788") != 0xCBF43926


def test_fcs_residue():
    body = bytes(range(60))
    frame = body + m.fcs_bytes(body)
    assert m.fcs_good(frame)
    assert m.crc32(frame) == 0x2144DF1C
    damaged = bytearray(frame)
    damaged[10] ^= 0x01
    assert not m.fcs_good(bytes(damaged))


# ----------------------------------------------------------------------------
# Link ID, bank and frame checks
# ----------------------------------------------------------------------------

def test_link_id_bytes_4_and_5():
    frame = bytes([0x03, 0, 0, 0, 0x12, 0x34, 0, 0])
    assert m.link_id(frame) == 0x1234
    assert m.link_id(frame[:5]) is None


@pytest.mark.parametrize("link, bank", [(0, 0), (1, 1), (4, 1), (5, 0), (0x0F, 0),
                                        (0x100, 1), (0x3FF, 3), (0x155, 1), (0x2AA, 2)])
def test_table_bank(link, bank):
    assert m.table_bank(link) == bank


def test_bank_hash_spreads_neighbours():
    assert sorted(m.table_bank(link) for link in range(4)) == [0, 1, 2, 3]
    assert len(g.one_bank_links(16)) == 16
    assert all(m.table_bank(link) == 0 for link in g.one_bank_links(16))


def test_last_keep():
    assert [m.last_keep_bytes(keep) for keep in (1, 3, 7, 15)] == [1, 2, 3, 4]
    assert m.last_keep_bytes(0b1010) == 4
    assert m.last_keep_bytes(0) == 4


def good_frame(length, link=0x0105):
    return g.frame_bytes(7, link, 99, length, m.crc32(g.frame_body(7, link, 99, length)))


def test_frame_checks_clean():
    checks = m.frame_checks(good_frame(64))
    assert not any(checks.values())
    assert not any(m.frame_checks(good_frame(1518)).values())


def test_frame_checks_each_fault():
    assert m.frame_checks(good_frame(5))["fragment"]
    assert not m.frame_checks(good_frame(6))["fragment"]
    assert m.frame_checks(good_frame(63))["runt"]
    assert m.frame_checks(good_frame(1519))["over_length"]
    assert m.frame_checks(good_frame(100), mac_error=True)["mac_error"]
    damaged = bytearray(good_frame(100))
    damaged[-1] ^= 0x80
    assert m.frame_checks(bytes(damaged))["crc"]


def test_entry_length():
    item = m.Entry(True, 1, 0, 200, 0, 0)
    assert not m.entry_length_error(200, item)
    assert m.entry_length_error(201, item)


# ----------------------------------------------------------------------------
# Entry format
# ----------------------------------------------------------------------------

def test_entry_pack_fields():
    item = m.Entry(True, 0x8001, 1, 1518, 0x3FFF, 0x1FFFFF)
    word = item.pack()
    assert word >> 63 == 1
    assert word >> 47 & 0xFFFF == 0x8001
    assert word >> 46 & 1 == 1
    assert word >> 35 & 0x7FF == 1518
    assert word >> 21 & 0x3FFF == 0x3FFF
    assert word & 0x1FFFFF == 0x1FFFFF
    assert m.Entry.unpack(word) == item


def test_entry_single_fields():
    assert m.Entry(True).pack() == 1 << 63
    assert m.Entry(mask=1).pack() == 1 << 47
    assert m.Entry(priority=1).pack() == 1 << 46
    assert m.Entry(max_length=1).pack() == 1 << 35
    assert m.Entry(gap=1).pack() == 1 << 21
    assert m.Entry(credit=1).pack() == 1


# ----------------------------------------------------------------------------
# Account test and policing
# ----------------------------------------------------------------------------

def test_account_one_frame_early_then_one_per_gap():
    gap = 100
    passed, credit = m.account_test(1000, 0, gap)
    assert passed and credit == 1100
    passed, credit = m.account_test(1000, credit, gap)
    assert passed and credit == 1200
    passed, unchanged = m.account_test(1099, credit, gap)
    assert not passed and unchanged == 1200
    passed, credit = m.account_test(1100, credit, gap)
    assert passed and credit == 1300


def test_account_gap_zero_disables():
    passed, credit = m.account_test(5, 1_000_000, 0)
    assert passed


def test_account_wraps_modulo_2_21():
    gap = 50
    passed, credit = m.account_test(m.TIME_MASK - 10, m.TIME_MASK - 20, gap)
    assert passed and credit == (m.TIME_MASK - 10 + gap) & m.TIME_MASK
    passed, credit = m.account_test(5, credit, gap)
    assert passed
    assert credit == (m.TIME_MASK - 10 + 2 * gap) & m.TIME_MASK


def test_account_far_future_credit_fails():
    passed, _ = m.account_test(1000, 1000 + 5000, 1000)
    assert not passed


def test_police_rules():
    item = m.Entry(True, 0x0010, 0, 1518, 0, 0)
    assert m.police(item, 5, 100)[0]
    assert not m.police(item, 1024, 100)[0]
    assert not m.police(item, 0xFFFF, 100)[0]
    assert not m.police(None, 5, 100)[0]
    assert not m.police(m.Entry(False, 0x10), 5, 100)[0]
    assert not m.police(m.Entry(True, 0), 5, 100)[0]


def test_police_same_cycle_ascending_port():
    table = {41: m.Entry(True, 1, 0, 1518, 1000, 0)}
    requests = [(10, 11, 41, 500), (10, 1, 41, 500), (10, 6, 41, 500)]
    assert m.police_in_order(requests, table) == [False, True, True]
    assert table[41].credit == 2500


def test_scrub_moves_only_stale_credits():
    time = 5000
    quarter = m.SCRUB_STALE_TICKS
    assert m.scrub(100, time) == 100
    assert m.scrub(time, time) == time
    assert m.scrub(6000, time) == 6000
    assert m.scrub((time - quarter + 1) & m.TIME_MASK, time) == (time - quarter + 1) & m.TIME_MASK
    assert m.scrub((time - quarter) & m.TIME_MASK, time) == (time - quarter) & m.TIME_MASK
    assert m.scrub((time - quarter - 1) & m.TIME_MASK, time) == (time - quarter) & m.TIME_MASK
    assert m.scrub((time - m.TIME_HALF + 1) & m.TIME_MASK, time) == (time - quarter) & m.TIME_MASK
    assert m.scrub((time - m.TIME_HALF) & m.TIME_MASK, time) == (time - m.TIME_HALF) & m.TIME_MASK


def test_scrub_changes_no_verdict_of_a_waiting_lookup():
    time = 700000
    for behind in (0, 3000, m.SCRUB_STALE_TICKS, m.SCRUB_STALE_TICKS + 3000, m.TIME_HALF - 1):
        credit = (time - behind) & m.TIME_MASK
        for waited in (0, 1, 24, 300):
            arrival = time - waited
            for gap in (0, 1, 300):
                assert m.account_test(arrival, credit, gap) == m.account_test(arrival, m.scrub(credit, time), gap)


def test_credit_set_to_the_time_would_drop_a_waiting_lookup():
    arrival = 10000
    credit = arrival - 3000
    assert m.account_test(arrival, credit, 1) == (True, arrival + 1)
    assert m.scrub(credit, arrival + 20) == credit
    assert not m.account_test(arrival, arrival + 20, 1)[0]


def silence_requests(silence, gap):
    first = (0, 0, 7, 1000, 1000)
    again = 1000 + gap + silence
    return [first, (1, 0, 7, again & m.TIME_MASK, again)]


@pytest.mark.parametrize("silence", [m.TIME_MODULUS + 3000, m.TIME_MODULUS - 3000,
                                     m.TIME_HALF + 3000, m.TIME_HALF - 3000])
def test_silent_link_meets_full_credit(silence):
    table = {7: m.Entry(True, 1, 0, 1518, 2000, 0)}
    assert m.police_in_order(silence_requests(silence, 2000), table, {}) == [True, True]
    assert table[7].credit == (1000 + 2000 + silence + 2000) & m.TIME_MASK


def test_silence_without_scrub_reads_as_credit_ahead():
    for silence in (m.TIME_MODULUS - 3000, m.TIME_HALF + 3000):
        table = {7: m.Entry(True, 1, 0, 1518, 2000, 0)}
        requests = [request[:4] for request in silence_requests(silence, 2000)]
        assert m.police_in_order(requests, table) == [True, False]


def test_short_silence_keeps_the_modular_test():
    table = {7: m.Entry(True, 1, 0, 1518, 2000, 0)}
    requests = [(0, 0, 7, 1000, 1000), (1, 0, 7, 1500, 1500), (2, 0, 7, 2600, 2600)]
    assert m.police_in_order(requests, table, {}) == [True, True, False]


def test_tick_time():
    assert m.tick_time(0, 1) == 0
    assert m.tick_time(99, 0) == 99
    assert m.tick_time(99, 10) == 9
    assert m.tick_time(99, 10, 1) == 10


# ----------------------------------------------------------------------------
# Outcomes and counters
# ----------------------------------------------------------------------------

CLEAN = {"fragment": False, "runt": False, "over_length": False, "crc": False, "mac_error": False}


def checks_with(**faults):
    result = dict(CLEAN)
    result.update(faults)
    return result


def test_outcome_order():
    item = m.Entry(True, 1, 0, 200, 0, 0)
    assert m.frame_outcome(False, checks_with(runt=True), False, item, 60) == m.OUTCOME_FULL
    assert m.frame_outcome(True, checks_with(runt=True), False, item, 60) == m.OUTCOME_FRAGMENT_RUNT
    assert m.frame_outcome(True, checks_with(fragment=True, runt=True), False, item, 4) == m.OUTCOME_FRAGMENT_RUNT
    assert m.frame_outcome(True, checks_with(crc=True), False, item, 100) == m.OUTCOME_POLICE
    assert m.frame_outcome(True, checks_with(crc=True), True, item, 100) == m.OUTCOME_ERROR
    assert m.frame_outcome(True, checks_with(mac_error=True), True, item, 100) == m.OUTCOME_ERROR
    assert m.frame_outcome(True, checks_with(over_length=True), True, item, 1600) == m.OUTCOME_ERROR
    assert m.frame_outcome(True, CLEAN, True, item, 201) == m.OUTCOME_ERROR
    assert m.frame_outcome(True, CLEAN, True, item, 200) == m.OUTCOME_FORWARD


def test_counter_addresses():
    assert m.counter_address("RX_FRAMES", 0) == 0x100
    assert m.counter_address("DROP_WAIT", 0) == 0x114
    assert m.counter_address("TX_FRAMES", 15) == 0x104 + 0x20 * 15
    assert m.decode_address(0x2F4) == ("DROP_WAIT", 15)
    assert m.decode_address(0x118) is None
    assert m.decode_address(0x003) == ("ID", None)
    assert m.decode_address(0x300) is None


def test_strobe_merge():
    assert m.strobe_merge(0x00000A00, 0x12345678, 0b0001) == 0x00000A78
    assert m.strobe_merge(0xFFFFFFFF, 0, 0b1010) == 0x00FF00FF
    assert m.strobe_merge(0x1, 0x2, 0) == 0x1


def test_admission():
    assert m.admitted(0, 0, True)
    assert m.admitted(m.BUFFER_BYTES - m.MAX_FRAME, m.DESC_DEPTH - 1, True)
    assert not m.admitted(m.BUFFER_BYTES - m.MAX_FRAME + 1, 0, True)
    assert not m.admitted(0, m.DESC_DEPTH, True)
    assert not m.admitted(0, 0, False)


# ----------------------------------------------------------------------------
# Reservation, arbitration and transmit order
# ----------------------------------------------------------------------------

def test_reservation_words():
    assert m.reservation_words(1518, 1) == 191
    assert m.reservation_words(1518, 0) == 96
    assert m.reservation_words(2047, 1) == 191
    assert m.reservation_words(64, 1) == 9
    assert m.reservation_words(64, 0) == 5
    assert m.stored_words(65, 0) == 6


def test_chained_latency_floor():
    assert m.chained_latency_floor([1, 3, 5, 7]) == [8, 13, 18, 23]
    assert m.chained_latency_floor([1, 100]) == [8, 8]
    assert m.chained_latency_floor([1, 4]) == [8, 12]


def test_two_maximum_high_frames_do_not_fit():
    assert 2 * m.reservation_words(m.MAX_FRAME, 1) > m.FIFO_WORDS


def test_grant_sequence_never_passes_older():
    requests = [(5, 3, "big", 1, 200), (5, 1, "first", 1, 50), (6, 0, "small", 1, 5)]
    granted, waiting = m.grant_sequence(requests, {0: 256, 1: 256}, None)
    assert granted == ["first", "big", "small"]
    assert waiting == []
    granted, waiting = m.grant_sequence(requests, {0: 256, 1: 100}, None)
    assert granted == ["first"]
    assert waiting == ["big", "small"]


def test_transmit_order_strict_priority():
    committed = [(0, 0, "L1"), (1, 0, "L2"), (2, 1, "H1"), (3, 0, "L3"), (4, 1, "H2")]
    assert m.transmit_order(committed, "L1") == ["L1", "H1", "H2", "L2", "L3"]
    assert m.transmit_order(committed) == ["H1", "H2", "L1", "L2", "L3"]


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

def test_payload_matches_reference_values():
    assert g.payload_byte(0, 0) == 0
    assert [g.payload_byte(1, index) for index in range(8, 12)] == [
        g.payload_byte(1, 8), g.payload_byte(1, 9), g.payload_byte(1, 10), g.payload_byte(1, 11)]
    assert g.payload_byte(0x1234, 100) == (((0x1234 * 0x9E3779B1 + 100 * 0x85EBCA77) & 0xFFFFFFFF)
                                           ^ (((0x1234 * 0x9E3779B1 + 100 * 0x85EBCA77) & 0xFFFFFFFF) >> 15)) >> 8 & 0xFF


def test_generated_frame_has_good_fcs():
    for length in (6, 64, 65, 66, 67, 1518):
        assert m.fcs_good(good_frame(length))
        assert len(good_frame(length)) == length


def test_workload_permutation_has_no_fixed_point():
    outputs = [g.workload_output(port) for port in range(m.PORTS)]
    assert sorted(outputs) == list(range(m.PORTS))
    assert all(output != port for port, output in enumerate(outputs))


def test_workload_frames_all_forwarded():
    case = g.case_workload()
    assert all(frame.outcome == m.OUTCOME_FORWARD for frame in case.frames)
    for port in range(m.PORTS):
        frames = [frame for frame in case.frames if frame.port == port]
        assert sum(g.beats(frame.length) for frame in frames) >= g.WORKLOAD_BEATS
        assert all(64 <= frame.length <= 1518 for frame in frames)
    assert g.WORKLOAD_WINDOW_START + g.WORKLOAD_WINDOW_CYCLES < g.WORKLOAD_BEATS


def test_police_case_outcomes():
    case = g.case_police()
    gap_frames = [frame for frame in case.frames if frame.link == 40]
    assert [frame.outcome for frame in gap_frames] == [5, 5, 3, 5, 5, 5, 3, 5, 5]
    same_cycle = sorted((frame for frame in case.frames if frame.link == 41), key=lambda f: f.port)
    assert [frame.outcome for frame in same_cycle] == [5, 5, 3]


def test_errors_case_runt_charges_credit():
    case = g.case_errors()
    port_8 = [frame.outcome for frame in case.frames if frame.port == 8 and frame.link == 0x228]
    assert port_8 == [m.OUTCOME_FRAGMENT_RUNT, m.OUTCOME_FORWARD, m.OUTCOME_POLICE]


def test_either_drop_read_as_a_sum():
    case = g.Case("probe", 1000, "probe")
    case.table_write(7, g.entry(g.bit(2)))
    case.frame(3, 0, 8, 7)
    case.frame(3, 0, 1, 7)
    for _ in range(5):
        case.frame(3, 0, 1, 7, either_drop=True)
    case.send()
    ops = len(case.ops)
    case.check_counters([3])
    checks = [int(line, 16) for line in case.ops[ops:]]
    reads = {value >> 128 & 0xFFF: value >> 96 & 0xFFFFFFFF for value in checks if value >> 152 == g.OP_READ}
    sums = [value for value in checks if value >> 152 == g.OP_READ_SUM]
    assert reads[m.counter_address("RX_FRAMES", 3)] == 7
    assert m.counter_address("DROP_FULL", 3) not in reads
    assert m.counter_address("DROP_ERROR", 3) not in reads
    assert len(sums) == 1 and sums[0] >> 64 & 0xFFFFFFFF == 7
    case.clear_counters([3])
    assert case.either_drops[3] == 0


def test_full_case_fills_every_port_descriptors():
    case = g.case_full()
    for port in range(m.PORTS):
        held = [frame for frame in case.frames
                if frame.port == port and g.HOLD_LINK <= frame.link < g.HOLD_LINK + m.PORTS]
        assert [frame.outcome for frame in held] == [m.OUTCOME_FORWARD] * m.DESC_DEPTH + [m.OUTCOME_FULL] * 2


def test_errors_case_cascade_refuses_every_stream_frame():
    case = g.case_errors()
    stream = [frame for frame in case.frames if frame.link >= g.CASCADE_LINK and frame.length == 1
              and frame.outcome == m.OUTCOME_FULL]
    assert len(stream) == m.PORTS * (g.CASCADE_STREAM[1] - g.CASCADE_STREAM[0])
    tiny = [frame for frame in case.frames if g.TINY_LINK <= frame.link < g.TINY_LINK + m.PORTS]
    assert tiny and all(frame.outcome == m.OUTCOME_ERROR and frame.out_mask == 0 for frame in tiny)


def test_full_case_wait_drops_one_frame_of_every_port():
    case = g.case_full()
    dropped = [frame for frame in case.frames if frame.link == g.WAIT_ALL_LINK]
    assert sorted(frame.port for frame in dropped) == list(range(m.PORTS))
    assert all(frame.wait_drop == 0xFFFF and frame.out_mask == 0 for frame in dropped)


def test_full_case_refuses_every_frame_after_a_discard():
    case = g.case_full()
    first = g.ADMIT_LINK
    refused = [frame for frame in case.frames if first <= frame.link < first + 3 * g.ADMIT_GROUPS
               and (frame.link - first) % 3 == 2]
    dropped = {frame.port: frame for frame in case.frames if first <= frame.link < first + 3 * g.ADMIT_GROUPS
               and (frame.link - first) % 3 == 0 and frame.length == g.ADMIT_DROPPED}
    assert all(frame.outcome == m.OUTCOME_FULL and frame.out_mask == 0 for frame in refused)
    discard = g.ADMIT_LEAD + 1 + 5 + g.ADMIT_WAIT_LIMIT
    offsets = sorted(frame.start - g.ADMIT_STAGGER * (frame.port // 2) - discard for frame in refused)
    assert offsets == list(range(14, 30))
    assert all(frame.wait_drop == g.bit(frame.port - 1) and frame.out_mask == 0 for frame in dropped.values())


def test_police_case_waiting_frames_climb_the_table():
    case = g.case_police()
    waiting = [frame for frame in case.frames if frame.port < g.WAITING_PORTS
               and g.WAITING_LINK <= frame.link < g.WAITING_LINK + g.WAITING_CHAINS]
    assert len(waiting) == (g.WAITING_RUNTS + 1) * g.WAITING_CHAINS
    frames = [frame for frame in waiting if frame.length == 64]
    assert [frame.link for frame in frames] == [g.WAITING_LINK + number for number in range(g.WAITING_CHAINS)]
    starts = [frame.start for frame in frames]
    assert all(later - earlier == g.WAITING_SPACING for earlier, later in zip(starts, starts[1:]))
    assert all(frame.outcome == m.OUTCOME_FORWARD for frame in frames)
    assert all(frame.outcome == m.OUTCOME_FRAGMENT_RUNT for frame in waiting if frame.length < 64)


def test_repeated_send_scales_counters():
    case = g.Case("probe", 1000, "probe")
    case.table_write(7, g.entry(g.bit(2), valid=False))
    case.frame(3, 0, 64, 7)
    case.frame(5, 4, 64, 7)
    batch = case.send_repeated(16, 10)
    assert [frame.outcome for frame in batch] == [m.OUTCOME_POLICE] * 2
    assert case.counters["RX_FRAMES"][3] == case.counters["DROP_POLICE"][5] == 10
    op = int(case.ops[-1], 16)
    assert op >> 152 == g.OP_REPEAT and op & 0xFFFFFFFF == 10 and op >> 32 & 0xFFFFFFFF == 16


def test_repeated_send_rejects_a_load_that_cannot_repeat():
    forwarded = g.Case("probe", 1000, "probe")
    forwarded.table_write(7, g.entry(g.bit(2)))
    forwarded.frame(3, 0, 64, 7)
    with pytest.raises(AssertionError):
        forwarded.send_repeated(16, 10)
    backlog = g.Case("probe", 1000, "probe")
    backlog.table_write(7, g.entry(g.bit(2), valid=False))
    backlog.frame(3, 0, 64, 7)
    backlog.frame(3, 0, 64, 7)
    with pytest.raises(AssertionError):
        backlog.send_repeated(16, 10)


def test_scrub_load_shares_one_bank_and_spares_the_block():
    links = g.load_links()
    block = range(g.LOAD_BLOCK, g.LOAD_BLOCK + g.LOAD_BLOCK_SIZE)
    assert len({m.table_bank(link) for link in links}) == 1 and len(links) == g.LOAD_PORTS
    assert not set(links) & set(block)
    assert sorted(m.table_bank(link) for link in block) == sorted(list(range(4)) * (g.LOAD_BLOCK_SIZE // 4))
    assert g.LOAD_STAGGER * g.LOAD_PORTS == g.LOAD_PERIOD == g.beats(64)


def test_scrub_load_outlasts_a_round_and_the_reads():
    case = g.case_police()
    load = [frame for frame in case.frames if frame.link in g.load_links()]
    assert [frame.port for frame in load] == list(range(g.LOAD_PORTS))
    assert all(frame.outcome == m.OUTCOME_POLICE for frame in load)
    ops = [int(line, 16) for line in case.ops]
    repeat = [op for op in ops if op >> 152 == g.OP_REPEAT]
    assert len(repeat) == 1
    rounds = repeat[0] & 0xFFFFFFFF
    limit = m.TABLE_ENTRIES * 64 + g.SCRUB_ROUND_SLACK
    assert rounds * g.LOAD_PERIOD >= limit + g.LOAD_LEAD + g.LOAD_BLOCK_SIZE * g.LOAD_READ_CYCLES
    for port in range(g.LOAD_PORTS):
        earlier = [frame for frame in case.frames
                   if frame.port == port and frame.outcome == m.OUTCOME_POLICE and frame not in load]
        assert case.counters["DROP_POLICE"][port] == rounds + len(earlier)
    reads = [op for op in ops if op >> 152 == g.OP_READ_CREDIT and op & 0xFF == g.READ_ROUND | g.READ_UNDER_LOAD]
    assert len(reads) == g.LOAD_BLOCK_SIZE and all(op >> 8 & 0xFFFFFF == limit for op in reads)
    assert m.SCRUB_STALE_TICKS + g.LOAD_BEHIND + rounds * g.LOAD_PERIOD < m.TIME_HALF


def test_exact_fill_uses_every_word():
    assert sum(m.reservation_words(length, 0) for length in g.EXACT_LOW) == m.FIFO_WORDS
    assert sum(m.reservation_words(length, 1) for length in g.EXACT_HIGH) == m.FIFO_WORDS
    assert sum(m.reservation_words(length, 0) for length in g.EXACT_LOW[:-1] + [1009]) > m.FIFO_WORDS


def test_age_rounds_raise_every_input_after_lower_ones():
    for output, blocker, order in g.AGE_ROUNDS:
        assert blocker not in order and len(order) == m.PORTS - 1
    ascending = [order for _, _, order in g.AGE_ROUNDS if order == sorted(order)]
    descending = [order for _, _, order in g.AGE_ROUNDS if order == sorted(order, reverse=True)]
    assert set().union(*ascending) == set(range(m.PORTS)) and descending


def test_margin_check_rejects_close_verdict():
    case = g.Case("probe", 1000, "probe")
    case.table_write(40, g.entry(1, 0, 1518, 400, 0))
    case.frame(0, 0, 64, 40)
    case.frame(0, 100, 64, 40)
    case.frame(0, 405, 64, 40)
    with pytest.raises(ValueError):
        case.send()


def test_multicast_room_wait_needs_the_older_frame_to_wait():
    older = m.reservation_words(m.MAX_FRAME, 0)
    assert m.FIFO_WORDS - 2 * m.stored_words(m.MAX_FRAME, 0) < older
    assert m.reservation_words(m.MAX_FRAME, 1) <= m.FIFO_WORDS


def test_runt_case_outcomes():
    case = g.case_errors()
    runts = [frame for frame in case.frames if g.RUNT_LINK <= frame.link < g.RUNT_LINK + 14
             and frame.length == g.RUNT_LENGTH]
    assert len(runts) == 3 and all(frame.outcome == m.OUTCOME_FRAGMENT_RUNT for frame in runts)
    policed = [frame.outcome for frame in case.frames if frame.link == g.RUNT_LINK + 5]
    assert policed == [m.OUTCOME_FORWARD] * 2 + [m.OUTCOME_FRAGMENT_RUNT, m.OUTCOME_FORWARD]


def test_oversize_case_outcomes():
    case = g.case_errors()
    long_frames = [frame for frame in case.frames if frame.length in (2000, 6000)]
    assert [frame.outcome for frame in long_frames] == [m.OUTCOME_ERROR] * 2
    assert all(frame.out_mask == 0 for frame in long_frames)


def test_flood_links_share_one_bank_with_distinct_masks():
    links = g.flood_links()
    masks = [mask for port in range(m.PORTS) for mask in g.flood_masks(port)]
    assert len(links) == 2 * m.PORTS and {m.table_bank(link) for link in links} == {0}
    assert len(set(masks)) == len(masks)


def test_arrival_case_expects_every_early_frame_dropped():
    case = g.case_lookup()
    start = g.ARRIVAL_CHAIN_START + g.ARRIVAL_RUNTS * g.beats(g.ARRIVAL_RUNT_LENGTH)
    assert g.ARRIVAL_RUNT_LENGTH >= m.LINK_ID_END + 4
    early = [frame for frame in case.frames if frame.link >= g.ARRIVAL_LINK and frame.start == start]
    assert [frame.outcome for frame in early] == [m.OUTCOME_POLICE] * len(g.ARRIVAL_SHORTFALLS)


def test_on_time_case_waits_on_every_input():
    case = g.case_lookup()
    link_cycles = [0, g.beats(64), g.ON_TIME_RUNT_START, g.ON_TIME_START]
    floors = m.chained_latency_floor(link_cycles)
    assert floors[:3] == [m.UNCONTENDED_VERDICT_CYCLE] * 3 and floors[3] > m.UNCONTENDED_VERDICT_CYCLE
    assert g.ON_TIME_START + floors[3] + m.VERDICT_SPACING < g.ON_TIME_ROUND and g.ON_TIME_ROUNDS >= 2
    first = min(frame.frame_id for frame in case.frames if frame.link == g.ON_TIME_LINK)
    for port in range(m.PORTS):
        frames = [frame for frame in case.frames[first:] if frame.port == port]
        assert len(frames) == 4 * g.ON_TIME_ROUNDS
        for number in range(g.ON_TIME_ROUNDS):
            start = g.ON_TIME_STAGGER * port + g.ON_TIME_ROUND * number
            chain = sorted((frame for frame in frames if start <= frame.start < start + g.ON_TIME_ROUND),
                           key=lambda frame: frame.start)
            assert [frame.start - start for frame in chain] == link_cycles
            assert [frame.link for frame in chain] == [g.ON_TIME_LINK + port] * 2 + [
                g.ARRIVAL_RUNT_LINK, g.ON_TIME_LINK + port]
            assert [frame.outcome for frame in chain] == [m.OUTCOME_FORWARD] * 2 + [
                m.OUTCOME_FRAGMENT_RUNT, m.OUTCOME_FORWARD]
            # A head moved by every request sent at once is out of step in one of two rounds.
            assert (len(chain) - 1) % m.DESC_DEPTH != 0


def test_on_time_frame_fails_with_an_older_stamp():
    entry = g.entry(1, 0, m.MAX_FRAME, g.ON_TIME_GAP, (5000 - 100000) & m.TIME_MASK)
    for arrival in (5000, 5000 + g.beats(64)):
        accept, entry = m.police(entry, 0, arrival)
        assert accept
    arrival = 5000 + g.ON_TIME_START
    assert m.police(entry, 0, arrival)[0]
    assert not m.police(entry, 0, arrival - g.ON_TIME_SLACK - 1)[0]
    assert m.police(entry, 0, arrival - g.ON_TIME_SLACK)[0]


def test_edge_links_cover_every_bank():
    edges = g.edge_links()
    assert sorted(m.table_bank(link) for link, behind in edges if behind) == [0, 1, 2, 3]
    assert sorted(m.table_bank(link) for link, behind in edges if not behind) == [0, 1, 2, 3]


def test_wrap_case_outcomes():
    case = g.case_wrap()
    assert [frame.outcome for frame in case.frames if frame.link == g.WRAP_LINK + 2] == [
        m.OUTCOME_FORWARD] * 3 + [m.OUTCOME_POLICE]
    assert case.max_cycles > m.TIME_MODULUS


def test_every_case_builds():
    for name, build in g.CASES.items():
        case = build()
        case.finish()
        assert case.ops[-1].startswith("00")
        assert all(len(line) == 40 for line in case.ops)
        assert all(len(frame.record()) == 40 for frame in case.frames)
