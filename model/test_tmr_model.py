"""Tests of the tmr_store reference model."""

import random

import pytest

from tmr_model import (
    ALIAS_TICKS, ARM, CLASSES, CONNECTIONS, CREDIT_RETURN, DISARM, ID_VALUE, LATE_HOLD_CYCLES,
    LATENESS_LIMIT, PARTITIONS, ROWS, SEND_TO_BUFFER, SLOTS, SWEEP_CYCLES, ClassClock, Store,
    connection_at, decode_entry, decode_expiry, decode_rearm, deadline_for, encode_entry,
    encode_expiry, encode_rearm, is_expired, lateness, locate,
)

DELIVERY_BOUND = SWEEP_CYCLES + 16 + 2
FASTEST_RATE = 0xFFFF


def run(store, cycles, rearm=None, ready=None):
    """Step the store, offering rearm(edge) and expiry_ready = ready(edge).

    Returns the accepted edges and the (edge, word) pairs delivered.
    """
    accepted = []
    delivered = []
    for _ in range(cycles):
        edge = store.cycle
        word = rearm(edge) if rearm else None
        result = store.step(word, ready(edge) if ready else True)
        if result.accepted:
            accepted.append(edge)
        if result.delivered is not None:
            delivered.append((edge, result.delivered))
    return accepted, delivered


def reported(delivered):
    return [decode_expiry(word).connection for _, word in delivered]


# Encodings

def test_entry_round_trip():
    generator = random.Random(1)
    for _ in range(2000):
        armed, spare = generator.getrandbits(1), generator.getrandbits(1)
        rate_class, deadline = generator.randrange(8), generator.randrange(2048)
        entry = encode_entry(armed, rate_class, deadline, spare)
        assert 0 <= entry < 1 << 16
        assert tuple(decode_entry(entry)) == (armed, spare, rate_class, deadline)
    assert encode_entry(1, 5, 0x123) == 0x8000 | (5 << 11) | 0x123


def test_rearm_round_trip():
    generator = random.Random(2)
    for _ in range(2000):
        fields = (generator.randrange(4), generator.randrange(1024), generator.randrange(8),
                  generator.randrange(CONNECTIONS))
        word = encode_rearm(*fields)
        assert 0 <= word < 1 << 32
        assert tuple(decode_rearm(word)) == fields
        assert tuple(decode_rearm(word | 0x3 << 28)) == fields
    assert encode_rearm(ARM, 1023, 7, 0x7FFF) == 0x0FFFFFFF
    assert encode_rearm(DISARM, 0, 0, 0) == 0x40000000


def test_expiry_round_trip():
    generator = random.Random(3)
    for _ in range(2000):
        fields = (generator.getrandbits(1), generator.randrange(32), generator.randrange(8),
                  generator.randrange(CONNECTIONS))
        word = encode_expiry(fields[1], fields[2], fields[3], fields[0])
        assert 0 <= word < 1 << 24
        assert tuple(decode_expiry(word)) == fields
    assert encode_expiry(31, 7, 0x7FFF) == 0x7FFFFF
    assert decode_expiry(encode_expiry(500, 1, 9)).lateness == LATENESS_LIMIT


# Placement

def test_consecutive_connections_use_every_partition():
    for first in range(CONNECTIONS - PARTITIONS + 1):
        partitions = {locate(first + offset).partition for offset in range(PARTITIONS)}
        assert len(partitions) == PARTITIONS


def test_shared_low_bits_use_different_rows():
    for low in range(512):
        places = [locate(low + 512 * upper) for upper in range(64)]
        assert len({place.partition for place in places}) == 1
        assert len({place.row for place in places}) == ROWS


def test_mapping_is_inverted():
    seen = set()
    for connection in range(CONNECTIONS):
        place = locate(connection)
        assert connection_at(*place) == connection
        seen.add(place)
    assert len(seen) == CONNECTIONS


# Wrap-around arithmetic

@pytest.mark.parametrize("start, timeout", [
    (2047, 0), (2047, 1), (2040, 9), (2046, 1023), (1024, 1023), (0, 1023), (1500, 600),
])
def test_expiry_at_wrap(start, timeout):
    deadline = deadline_for(start, timeout)
    assert deadline == (start + timeout) % 2048
    for passed in range(timeout):
        assert not is_expired((start + passed) % 2048, deadline)
    for late in range(ALIAS_TICKS):
        now = (deadline + late) % 2048
        assert is_expired(now, deadline)
        assert lateness(now, deadline) == late
        assert decode_expiry(encode_expiry(late, 0, 0)).lateness == min(late, 31)
    assert not is_expired((deadline + ALIAS_TICKS) % 2048, deadline)


def test_timeout_zero_is_expired_at_once():
    for now in (0, 1, 1023, 1024, 2047):
        assert is_expired(now, deadline_for(now, 0))
        assert lateness(now, deadline_for(now, 0)) == 0


# Class clocks

def tick_edges(rate, cycles):
    clock = ClassClock()
    clock.rate = rate
    return [edge for edge in range(cycles) if clock.step()]


def test_fastest_rate_ticks_at_most_once_a_sweep():
    cycles = 300_000
    edges = tick_edges(FASTEST_RATE, cycles)
    spacings = {later - earlier for earlier, later in zip(edges, edges[1:])}
    assert spacings == {64, 65}
    assert len(edges) == cycles * FASTEST_RATE >> 22


@pytest.mark.parametrize("rate", [1, 0x4000, 0x8000, 0xC001, 0xFFFE])
def test_tick_count_follows_rate(rate):
    cycles = 70_000
    edges = tick_edges(rate, cycles)
    assert len(edges) == cycles * rate >> 22
    assert all(later - earlier >= 64 for earlier, later in zip(edges, edges[1:]))


def test_rate_zero_stops_the_clock():
    clock = ClassClock()
    clock.rate = 0x1234
    for _ in range(1000):
        clock.step()
    held = (clock.time, clock.accumulator)
    clock.rate = 0
    assert not any(clock.step() for _ in range(100_000))
    assert (clock.time, clock.accumulator) == held


def test_rate_write_is_used_at_its_edge():
    store = Store()
    store.apb_write(0x040, FASTEST_RATE)
    run(store, 64)
    assert store.apb_read(0x060) == (0, False)
    run(store, 1)
    assert store.apb_read(0x060) == (1, False)


# Registers

def test_fixed_registers():
    store = Store()
    assert store.apb_read(0x000) == (ID_VALUE, False)
    assert store.apb_read(0x004) == (1, False)
    assert store.apb_read(0x008) == (0, False)
    for address in (0x000, 0x004, 0x008):
        assert store.apb_write(address, 0xFFFFFFFF) is False
    assert store.apb_read(0x000) == (0x544D5200, False)
    assert store.apb_read(0x008) == (0, False)
    assert store.apb_read(0x003) == (ID_VALUE, False)


def test_rate_and_time_registers():
    store = Store()
    for rate_class in range(CLASSES):
        assert store.apb_write(0x040 + 4 * rate_class, 0xABCD0000 | rate_class + 1) is False
    for rate_class in range(CLASSES):
        assert store.apb_read(0x040 + 4 * rate_class) == (rate_class + 1, False)
    store.apb_write(0x044, 0x00005600, strobe=0b0010)
    assert store.apb_read(0x044) == (0x5602, False)
    store.apb_write(0x045, 0x000000FF, strobe=0b0001)
    assert store.apb_read(0x044) == (0x56FF, False)
    store.apb_write(0x044, 0xFFFFFFFF, strobe=0b1100)
    assert store.apb_read(0x044) == (0x56FF, False)

    store.set_time(3, 0x5A5)
    assert store.apb_read(0x06C) == (0x5A5, False)
    store.apb_write(0x06C, 0)
    assert store.apb_read(0x06C) == (0x5A5, False)


def test_window_registers_are_reserved():
    store = Store()
    for rate_class in range(CLASSES):
        address = 0x080 + 4 * rate_class
        assert store.apb_write(address, 0xFFFFFFFF) is False
        assert store.apb_read(address) == (0, False)


@pytest.mark.parametrize("address", [0x00C, 0x010, 0x03C, 0x0A0, 0x100, 0x7FC, 0xFFC, 0xFFF])
def test_outside_the_map(address):
    store = Store()
    store.apb_write(0x040, 0x1111)
    assert store.apb_read(address) == (0, True)
    assert store.apb_write(address, 0xFFFFFFFF) is True
    assert store.apb_read(0x040) == (0x1111, False)
    assert store.apb_read(0x000) == (ID_VALUE, False)


def test_reserved_opcodes_are_dropped_and_counted():
    store = Store()
    connection = 1234
    store.load(connection, encode_entry(1, 0, 500))
    words = [encode_rearm(2, 5, 1, connection), encode_rearm(3, 5, 1, connection)]
    accepted, delivered = run(store, 100, rearm=lambda edge: words[edge] if edge < 2 else None)
    assert accepted == [0, 1]
    assert delivered == []
    assert store.entry(connection) == encode_entry(1, 0, 500)
    assert store.apb_read(0x008) == (2, False)

    store.dropped = 0xFFFFFFFF
    run(store, 1, rearm=lambda edge: words[0])
    assert store.apb_read(0x008) == (0, False)


# Sweep and extraction

@pytest.mark.parametrize("connection", [0, 77, 4095, 8256, 12345, 32767])
def test_delivery_within_one_sweep(connection):
    store = Store()
    store.apb_write(0x040 + 4 * 4, FASTEST_RATE)
    deadline = None
    deadline_edge = None
    delivered = []
    for _ in range(500):
        edge = store.cycle
        result = store.step(encode_rearm(ARM, 2, 4, connection) if edge == 10 else None)
        if result.accepted:
            deadline = deadline_for(store.clocks[4].time, 2)
        if deadline is not None and deadline_edge is None and store.clocks[4].time == deadline:
            deadline_edge = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))
    assert reported(delivered) == [connection]
    assert decode_expiry(delivered[0][1]).rate_class == 4
    assert delivered[0][0] - deadline_edge <= DELIVERY_BOUND


def test_timeout_zero_is_reported_at_the_next_compare():
    store = Store()
    store.set_time(6, 1500)
    word = encode_rearm(ARM, 0, 6, 999)
    _, delivered = run(store, 200, rearm=lambda edge: word if edge == 3 else None)
    assert len(delivered) == 1
    edge, word = delivered[0]
    assert tuple(decode_expiry(word)) == (0, 0, 6, 999)
    assert edge <= 3 + 4 + DELIVERY_BOUND


def test_longest_timeout_waits_1023_ticks():
    store = Store()
    store.set_time(2, 2000)
    word = encode_rearm(ARM, 1023, 2, 4321)
    _, delivered = run(store, 200, rearm=lambda edge: word if edge == 0 else None)
    assert delivered == []
    store.set_time(2, (2000 + 1022) % 2048)
    assert run(store, 200)[1] == []
    store.set_time(2, (2000 + 1023) % 2048)
    assert reported(run(store, 200)[1]) == [4321]


def test_greatest_lateness_then_lowest_lane():
    store = Store()
    store.set_time(0, 100)
    row = 30
    lates = {(5, 0): 3, (2, 1): 7, (2, 0): 7, (10, 2): 1, (0, 3): 0}
    for (macro, slot), late in lates.items():
        store.load(connection_at(6, macro, slot, row), encode_entry(1, 0, 100 - late))
    delivered = run(store, 6 * SWEEP_CYCLES)[1]
    order = [(locate(connection).macro, locate(connection).slot) for connection in reported(delivered)]
    assert order == [(2, 0), (2, 1), (5, 0), (10, 2), (0, 3)]
    assert [decode_expiry(word).lateness for _, word in delivered] == [7, 7, 3, 1, 0]
    assert [second - first for (first, _), (second, _) in zip(delivered, delivered[1:])] == [64] * 4


def test_entry_is_reported_once():
    store = Store()
    store.load(300, encode_entry(1, 0, 0))
    delivered = run(store, 5 * SWEEP_CYCLES)[1]
    assert reported(delivered) == [300]
    assert decode_entry(store.entry(300)).armed == 0


# Rearm against clear

WATCHED = connection_at(0, 3, 2, 20)


@pytest.mark.parametrize("opcode", [ARM, DISARM])
@pytest.mark.parametrize("offset", range(-8, 5))
def test_rearm_against_clear(opcode, offset):
    store = Store()
    store.load(WATCHED, encode_entry(1, 0, 0))
    read_edge = locate(WATCHED).row
    word = encode_rearm(opcode, 1023, 2, WATCHED)
    accepted, delivered = run(store, 4 * SWEEP_CYCLES,
                              rearm=lambda edge: word if edge == read_edge + offset else None)
    assert accepted == [read_edge + offset]
    expected = [WATCHED] if offset >= 2 else []
    assert reported(delivered) == expected
    assert store.entry(WATCHED) == (encode_entry(1, 2, 1023) if opcode == ARM else 0)


def test_later_word_stands():
    store = Store()
    store.load(WATCHED, encode_entry(1, 0, 0))
    words = {5: encode_rearm(ARM, 1023, 2, WATCHED), 6: encode_rearm(DISARM, 0, 0, WATCHED),
             7: encode_rearm(ARM, 700, 3, WATCHED)}
    _, delivered = run(store, 3 * SWEEP_CYCLES, rearm=words.get)
    assert delivered == []
    assert store.entry(WATCHED) == encode_entry(1, 3, 700)

    later = store.cycle + 40
    words = {later: encode_rearm(ARM, 9, 1, WATCHED), later + 1: encode_rearm(DISARM, 0, 0, WATCHED)}
    run(store, 3 * SWEEP_CYCLES, rearm=words.get)
    assert store.entry(WATCHED) == 0


def test_disarm_of_an_idle_entry():
    store = Store()
    word = encode_rearm(DISARM, 0, 0, 77)
    _, delivered = run(store, 100, rearm=lambda edge: word if edge == 1 else None)
    assert delivered == []
    assert store.entry(77) == 0


@pytest.mark.parametrize("phase", range(8))
def test_review_r1_clear_keeps_its_port(phase):
    """Connections 0 to 63 rearmed in turn while 8256 lies expired in macro 0."""
    idle = 8256
    assert locate(idle)[:2] == (0, 0)
    store = Store()
    store.load(idle, encode_entry(1, 0, 0))
    accepted, delivered = run(store, 3 * SWEEP_CYCLES,
                              rearm=lambda edge: encode_rearm(ARM, 1023, 0, (edge + phase) % 64))
    assert reported(delivered) == [idle]
    assert delivered[0][0] <= DELIVERY_BOUND
    assert len(accepted) == 3 * SWEEP_CYCLES
    for connection in range(64):
        assert store.entry(connection) == encode_entry(1, 0, 1023)

    # Exactly one phase puts a rearm into macro 0 at the edge of the clear
    held = [event for event in store.partitions[0].events if event[0] == "held"]
    assert len(held) == (1 if phase == 7 else 0)


def test_review_r4_shared_low_bits_drain_one_a_cycle():
    burst = [5 + 512 * upper for upper in range(64)]
    store = Store()
    for connection in burst:
        store.load(connection, encode_entry(1, 1, 0))
    delivered = run(store, 3 * SWEEP_CYCLES)[1]
    assert sorted(reported(delivered)) == burst
    assert delivered[-1][0] - delivered[0][0] == len(burst) - 1


def throughput_of_one_partition(credits, row_fairness=True):
    store = Store(credits=credits, row_fairness=row_fairness)
    for row in range(ROWS):
        for lane in range(8):
            store.load(connection_at(3, lane // SLOTS, lane % SLOTS, row), encode_entry(1, 0, 0))
    delivered = run(store, 400)[1]
    window = [edge for edge, _ in delivered if 64 <= edge < 320]
    return len(window) / 256


def test_review_r6_credits_for_one_word_a_cycle(capsys):
    rates = {credits: throughput_of_one_partition(credits) for credits in range(1, 9)}
    loop_only = {credits: throughput_of_one_partition(credits, False) for credits in range(1, 9)}
    with capsys.disabled():
        print("\ncredits  expiry_per_cycle  without_row_fairness")
        for credits, rate in rates.items():
            print(f"{credits:7d}  {rate:16.3f}  {loop_only[credits]:20.3f}")
    round_trip = SEND_TO_BUFFER + CREDIT_RETURN
    needed = min(credits for credits, rate in rates.items() if rate == 1.0)
    assert needed == round_trip == 5
    assert loop_only[4] == pytest.approx(4 / round_trip, abs=0.01)
    assert rates[4] <= loop_only[4]
    assert rates[Store().partitions[0].credits] == 1.0


def test_second_review_case_2_one_connection_rearmed_every_cycle():
    """Connection 0 rearmed every cycle while 8 and 16, in its macro, are expired."""
    store = Store()
    store.apb_write(0x040, FASTEST_RATE)
    for connection in (8, 16):
        store.load(connection, encode_entry(1, 0, 2048 - 5))
    word = encode_rearm(ARM, 1023, 1, 0)
    accepted, delivered = run(store, 4 * SWEEP_CYCLES, rearm=lambda edge: word)
    assert reported(delivered) == [8, 16]
    assert delivered[0][0] <= DELIVERY_BOUND
    assert delivered[1][0] <= SWEEP_CYCLES + DELIVERY_BOUND
    assert len(accepted) == 4 * SWEEP_CYCLES
    assert store.entry(0) >> 15 == 1

    # 16 loses its port once, to the rearm that the clear of 8 held back
    lost = [event for event in store.partitions[0].events if event[0] == "lost"]
    assert [(event[2].row, event[2].lane) for event in lost] == [(locate(16).row, 0)]


def test_late_clear_breaks_a_chain_of_held_rearms():
    """Rearms to four rows of macro 0 every cycle while rows 40 and 41 hold expired entries."""
    store = Store()
    store.apb_write(0x040, FASTEST_RATE)
    start_late = 20
    first, second = connection_at(0, 0, 0, 40), connection_at(0, 0, 0, 41)
    for connection in (first, second):
        store.load(connection, encode_entry(1, 0, 2048 - start_late))
    late_edge = None
    ready_low = 0
    delivered = []
    for _ in range(1400):
        edge = store.cycle
        ready_low += not store.rearm_ready
        result = store.step(encode_rearm(ARM, 1023, 1, connection_at(0, 0, 0, edge % 4)))
        if late_edge is None and store.clocks[0].time == LATENESS_LIMIT - start_late:
            late_edge = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert reported(delivered) == [first, second]
    assert delivered[0][0] <= DELIVERY_BOUND
    assert late_edge < delivered[1][0] <= late_edge + 2 + 2 * SWEEP_CYCLES + 16
    assert decode_expiry(delivered[1][1]).lateness == LATENESS_LIMIT
    assert ready_low == LATE_HOLD_CYCLES


def test_row_fairness_serves_rows_in_turn():
    store = Store()
    for row in range(ROWS):
        for lane in range(64):
            store.load(connection_at(2, lane // SLOTS, lane % SLOTS, row), encode_entry(1, 0, 0))
    delivered = run(store, 3000, ready=lambda edge: edge % 16 == 0)[1]
    rows = [locate(connection).row for connection in reported(delivered)]
    assert len(rows) >= 180
    for first in range(20, len(rows) - ROWS, 7):
        assert len(set(rows[first:first + ROWS])) >= ROWS - 8
