"""Tests of the tmr_store reference model."""

import random
from collections import deque

import pytest

from tmr_model import (
    ALIAS_TICKS, ARM, CLASSES, CONNECTIONS, CREDIT_RETURN, DISARM, FIFO_DEPTH, HOLD_TO_ACCEPT,
    ID_VALUE, LATENESS_LIMIT, PARTITIONS, READ_TO_MERGE, REARM_TO_MERGE, RECORD_HOLD_CYCLES,
    REVISIONS, ROWS, SEND_TO_BUFFER, SLOTS, SWEEP_CYCLES, WINDOW_DELAY, WINDOW_MASK, ClassClock,
    Store, connection_at, decode_entry, decode_expiry, decode_rearm, deadline_for, encode_entry,
    encode_expiry, encode_rearm, is_expired, lane_of, lateness, locate, remaining, window_in_force,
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


def edges_of(store, partition, kind):
    return [event[1] for event in store.partitions[partition].events if event[0] == kind]


def record_hold(loss):
    """Accept edges of the words that would merge just before and at the next merge of a row
    whose clear lost its port at edge loss."""
    next_merge = loss + SWEEP_CYCLES
    return [next_merge - REARM_TO_MERGE - 1, next_merge - REARM_TO_MERGE]


def ready_low_edges(store, cycles, rearm):
    """Step the store, offering rearm(edge), and return the edges at which rearm_ready was low."""
    low = []
    for _ in range(cycles):
        if not store.rearm_ready:
            low.append(store.cycle)
        store.step(rearm(store.cycle))
    return low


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

    # Exactly one phase puts a rearm into macro 0 at the edge of the clear. The
    # next rearm goes to another partition, so the run ends without a gap.
    assert len(edges_of(store, 0, "held")) == (1 if phase == 7 else 0)
    assert edges_of(store, 0, "gap") == []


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
    assert store.entry(0) >> 15 == 1

    # 16 loses its port once, to the rearm that the clear of 8 held back, and
    # is not recorded. Each clear starts a run of held rearms. The fourth rearm
    # of the run waits at the third merge after the clear and asks for the gap,
    # so each run costs one word, five edges after the clear, and holds the
    # port for eight merges.
    lost = [event for event in store.partitions[0].events if event[0] == "lost"]
    assert [(event[2].row, event[2].lane) for event in lost] == [(locate(16).row, 0)]
    assert edges_of(store, 0, "recorded") == []
    clears = [locate(8).row + READ_TO_MERGE, locate(16).row + SWEEP_CYCLES + READ_TO_MERGE]
    assert edges_of(store, 0, "held") == [edge for clear in clears for edge in range(clear, clear + 8)]
    assert edges_of(store, 0, "gap") == [clear + 3 for clear in clears]
    refused = sorted(set(range(4 * SWEEP_CYCLES)) - set(accepted))
    assert refused == [clear + 3 + HOLD_TO_ACCEPT for clear in clears]


@pytest.mark.parametrize("second_read", ["hit", "no hit"])
def test_lost_clear_is_recorded_at_its_second_loss(second_read):
    """Rearms to rows 0 to 3 of macro 0 every cycle while row 40 of that macro holds three expired
    entries and row 41 one. Each clear of row 40 starts a run of held rearms, and the clear of row
    41 loses its port to the first two runs. The second loss is recorded, and the record hold one
    sweep later lets the clear of row 41 through, although row 40 is cleared again just before it.
    When row 41 is read without a hit between its two losses, neither is recorded."""
    store = Store()
    crowded = [connection_at(0, 0, slot, 40) for slot in range(3)]
    second = connection_at(0, 0, 0, 41)
    for connection in crowded + [second]:
        store.load(connection, encode_entry(1, 0, 0))
    first_loss = 41 + READ_TO_MERGE
    low = []
    delivered = []
    for _ in range(5 * SWEEP_CYCLES):
        edge = store.cycle
        if second_read == "no hit" and edge in (first_loss + 1, first_loss + SWEEP_CYCLES + 1):
            store.load(second, encode_entry(1, 0, 0 if edge > SWEEP_CYCLES else 500))
        if not store.rearm_ready:
            low.append(edge)
        result = store.step(encode_rearm(ARM, 1023, 1, connection_at(0, 0, 0, edge % 4)))
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert reported(delivered) == crowded + [second]
    assert delivered[0][0] <= DELIVERY_BOUND
    lost = edges_of(store, 0, "lost")
    gaps = [edge + HOLD_TO_ACCEPT for edge in edges_of(store, 0, "gap")]
    if second_read == "hit":
        assert lost == [first_loss, first_loss + SWEEP_CYCLES]
        assert edges_of(store, 0, "recorded") == [lost[1]]
        assert delivered[3][0] - delivered[2][0] == 1
        assert low == gaps + record_hold(lost[1])
        assert len(low) == 2 + RECORD_HOLD_CYCLES
    else:
        assert lost == [first_loss, first_loss + 2 * SWEEP_CYCLES]
        assert edges_of(store, 0, "recorded") == []
        assert delivered[3][0] - delivered[2][0] == SWEEP_CYCLES + 1
        assert low == gaps
        assert len(low) == 4


STREAM_PARTITION = 5
STREAMED = connection_at(STREAM_PARTITION, 3, 1, 10)


def streamed_word(edge):
    return encode_rearm(ARM, 1023, 1, STREAMED)


@pytest.mark.parametrize("rate, timeout", [(FASTEST_RATE, 2), (0, 0)])
def test_stream_of_one_connection_holds_back_no_expiry(rate, timeout):
    """STREAMED, in row 10 of macro 3 of partition 5, is rearmed at every accept edge. An entry in
    row 20 of that macro is armed with a timeout of 0, and its clear holds back a rearm of
    STREAMED. The watched entry, in row 40, is armed later in class 4, at the fastest rate or
    stopped, and must be reported within the delivery bound of its deadline, or of the edge at
    which its arm is written when the class is stopped. Each of the two clears starts a run of
    held rearms. The fourth rearm of the run waits at the third merge after the clear and asks for
    a gap, so the run holds the port for eight merges and costs the rearm port one cycle, five
    edges after the clear."""
    store = Store()
    store.apb_write(0x040 + 4 * 4, rate)
    early = connection_at(STREAM_PARTITION, 3, 0, 20)
    watched = connection_at(STREAM_PARTITION, 3, 2, 40)
    arms = {2: encode_rearm(ARM, 0, 2, early), 100: encode_rearm(ARM, timeout, 4, watched)}
    pending = deque()
    deadline = None
    reference = None
    low = []
    delivered = []
    for _ in range(6 * SWEEP_CYCLES):
        edge = store.cycle
        if edge in arms:
            pending.append(arms[edge])
        if not store.rearm_ready:
            low.append(edge)
        word = pending[0] if pending else streamed_word(edge)
        result = store.step(word)
        if result.accepted and pending:
            if decode_rearm(pending.popleft()).connection == watched:
                deadline = deadline_for(store.clocks[4].time, timeout)
        if reference is None and deadline is not None:
            if rate and store.clocks[4].time == deadline:
                reference = edge
            if not rate and decode_entry(store.entry(watched)).armed:
                reference = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert reported(delivered) == [early, watched]
    assert delivered[1][0] - reference <= DELIVERY_BOUND

    # One gap for each clear, and no record
    held = edges_of(store, STREAM_PARTITION, "held")
    clears = [edge for edge in held if edge - 1 not in held]
    assert clears[0] == 20 + READ_TO_MERGE
    assert len(clears) == 2
    assert held == [edge for clear in clears for edge in range(clear, clear + 8)]
    assert edges_of(store, STREAM_PARTITION, "gap") == [clear + 3 for clear in clears]
    assert low == [clear + 3 + HOLD_TO_ACCEPT for clear in clears]
    assert edges_of(store, STREAM_PARTITION, "recorded") == []


def load_due_in_row_20(store, revision):
    """An entry in row 20 of STREAMED's macro that is expired (base) or inside its window (warn)."""
    due = connection_at(STREAM_PARTITION, 3, 0, 20)
    if revision == "warn":
        store.apb_write(0x080, 50)
        store.load(due, encode_entry(1, 0, 10))
    else:
        store.load(due, encode_entry(1, 0, 0))
    return due


@pytest.mark.parametrize("following", ["same row", "other macro"])
@pytest.mark.parametrize("revision", REVISIONS)
def test_gap_when_the_fourth_rearm_of_a_run_waits(revision, following):
    """STREAMED alone is rearmed at every edge, or its rearms alternate with those of a connection
    in another macro of its partition, while row 20 of STREAMED's macro holds an entry that is
    expired (base) or inside its window (warn). The clear or spare-bit write of that entry at merge
    edge t holds back a rearm of STREAMED. When the rearm merging at t + 1 is for the same macro, it
    waits behind the held one although both are for one row, and so do the rearms after it. The
    fourth held rearm of the run, merging at t + 3, asks for a gap, so rearm_ready is low for
    accept edge t + 5 alone, and the held rearms own the port at merges t + 1 to t + 8. When the
    rearm at t + 1 is for another macro, the run ends with its first rearm and costs nothing."""
    store = Store(revision=revision)
    due = load_due_in_row_20(store, revision)
    other = connection_at(STREAM_PARTITION, 4, 0, 10)

    def words(edge):
        if following == "other macro" and edge % 2 == 0:
            return encode_rearm(ARM, 1023, 1, other)
        return streamed_word(edge)

    low = ready_low_edges(store, 3 * SWEEP_CYCLES, words)

    merge = 20 + READ_TO_MERGE
    held = [event[2] for event in store.partitions[STREAM_PARTITION].events if event[0] == "held"]
    assert {request.row for request in held} == {locate(STREAMED).row}
    if following == "same row":
        assert [request.merge_edge for request in held] == list(range(merge, merge + 8))
        assert edges_of(store, STREAM_PARTITION, "gap") == [merge + 3]
        assert low == [merge + 3 + HOLD_TO_ACCEPT]
    else:
        assert [request.merge_edge for request in held] == [merge]
        assert edges_of(store, STREAM_PARTITION, "gap") == []
        assert low == []
        assert store.entry(other) == encode_entry(1, 1, 1023)
    assert store.entry(STREAMED) == encode_entry(1, 1, 1023)
    assert decode_entry(store.entry(due)) == ((0, 0, 0, 0) if revision == "base" else (1, 1, 0, 10))


@pytest.mark.parametrize("length", [3, 4])
@pytest.mark.parametrize("revision", REVISIONS)
def test_run_of_three_held_rearms_is_free_and_four_ask_a_gap(revision, length):
    """Row 20 of STREAMED's macro holds an entry that is expired (base) or inside its window (warn),
    and its clear or spare-bit write at merge edge t holds back a rearm of STREAMED. STREAMED is
    rearmed for the merges t to t + length - 1, and a connection in another macro of the partition
    at all other edges, so the run of held rearms is exactly length long. A run of three ends
    without a gap. A run of four asks for one at its fourth rearm, merging at t + 3, and
    rearm_ready is low for accept edge t + 5 alone."""
    store = Store(revision=revision)
    due = load_due_in_row_20(store, revision)
    other = connection_at(STREAM_PARTITION, 4, 0, 10)
    merge = 20 + READ_TO_MERGE

    def words(edge):
        if merge <= edge + REARM_TO_MERGE < merge + length:
            return streamed_word(edge)
        return encode_rearm(ARM, 1023, 1, other)

    cycles = 3 * SWEEP_CYCLES
    accepted, delivered = run(store, cycles, rearm=words)

    assert edges_of(store, STREAM_PARTITION, "held") == list(range(merge, merge + length))
    assert edges_of(store, STREAM_PARTITION, "lost") == []
    if length == 3:
        assert edges_of(store, STREAM_PARTITION, "gap") == []
        assert accepted == list(range(cycles))
    else:
        assert edges_of(store, STREAM_PARTITION, "gap") == [merge + 3]
        assert sorted(set(range(cycles)) - set(accepted)) == [merge + 3 + HOLD_TO_ACCEPT]
    assert reported(delivered) == [due]
    assert decode_expiry(delivered[0][1]).warning == (revision == "warn")
    assert store.entry(STREAMED) == encode_entry(1, 1, 1023)
    assert store.entry(other) == encode_entry(1, 1, 1023)
    assert decode_entry(store.entry(due)) == ((0, 0, 0, 0) if revision == "base" else (1, 1, 0, 10))


@pytest.mark.parametrize("kind", ["expiry", "warning"])
def test_lost_candidate_leaves_its_row_waiting(kind):
    """STREAMED is rearmed at every edge while rows 20 and 21 of its macro each hold an entry that
    is expired or inside its window. The clear of row 20 holds back a rearm, which takes the port
    from the candidate of row 21. A lost expiry leaves its row waiting and unserved, so the row
    keeps its turn in the rotation. A lost warning serves its row. Neither a single loss nor a
    warning fills the lost-clear record."""
    store = Store(revision="warn")
    store.apb_write(0x080, 50)
    deadline = 0 if kind == "expiry" else 10
    first, second = connection_at(STREAM_PARTITION, 3, 0, 20), connection_at(STREAM_PARTITION, 3, 2, 21)
    for connection in (first, second):
        store.load(connection, encode_entry(1, 0, deadline))
    loss = 21 + READ_TO_MERGE
    run(store, loss + 1, rearm=streamed_word)

    partition = store.partitions[STREAM_PARTITION]
    lost = [event[2] for event in partition.events if event[0] == "lost"]
    assert [(candidate.row, candidate.warning) for candidate in lost] == [(21, kind == "warning")]
    assert edges_of(store, STREAM_PARTITION, "lost") == [loss]
    if kind == "expiry":
        assert 21 in partition.waiting and 21 not in partition.served
        assert partition.lost_rows == {21}
    else:
        assert 21 not in partition.waiting
        assert partition.lost_rows == set()

    # Offered again at the next read of the row
    delivered = run(store, 2 * SWEEP_CYCLES, rearm=streamed_word)[1]
    assert reported(delivered) == [first, second]
    assert {decode_expiry(word).warning for _, word in delivered} == {kind == "warning"}
    assert loss + SWEEP_CYCLES < delivered[1][0] <= loss + SWEEP_CYCLES + READ_TO_MERGE
    assert 21 not in partition.waiting
    assert partition.lost_rows == set()
    assert edges_of(store, STREAM_PARTITION, "recorded") == []


def test_backlog_with_a_stream_into_its_macro():
    """A stand-in for the full block backlog at an eighth of its size. The 2,048 entries of macro 0
    in every partition fall due on one tick at the fastest rate, expiry_ready is low for the
    first 2,048 - 128 cycles after the deadline, and a connection of macro 0 of partition 0 is
    rearmed at every accept edge. Every other entry must be reported within 2 x 2,048 cycles of
    the deadline, as the full block must report within 65,536. Each clear in partition 0 starts a
    run of held rearms, clears that lose their port twice in a row are recorded, and rearm_ready
    falls only for those gaps and record holds."""
    store = Store()
    store.apb_write(0x040, FASTEST_RATE)
    deadline = 100
    store.set_time(0, deadline - 1)
    due = [connection_at(partition, 0, slot, row)
           for partition in range(PARTITIONS) for slot in range(SLOTS) for row in range(ROWS)]
    for connection in due:
        store.load(connection, encode_entry(1, 0, deadline))
    streamed = connection_at(0, 0, 1, 0)
    word = encode_rearm(ARM, 1023, 1, streamed)
    low_cycles = len(due) - 128

    deadline_edge = None
    low = []
    delivered = []
    while deadline_edge is None or store.cycle <= deadline_edge + 2 * len(due):
        edge = store.cycle
        if not store.rearm_ready:
            low.append(edge)
        ready = deadline_edge is None or edge - deadline_edge >= low_cycles
        result = store.step(word, ready)
        if deadline_edge is None and store.clocks[0].time == deadline:
            deadline_edge = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert sorted(reported(delivered)) == sorted(set(due) - {streamed})
    assert edges_of(store, 0, "lost")
    assert store.entry(streamed) == encode_entry(1, 1, 1023)

    # Each record follows two lost clears of its row
    outcomes = {}
    for event in store.partitions[0].events:
        if event[0] == "taken":
            outcomes.setdefault(event[2].row, []).append("pushed")
        elif event[0] in ("lost", "dropped"):
            outcomes[event[2].row][-1] = event[0]
        elif event[0] == "recorded":
            assert outcomes[event[2].row][-2:] == ["lost", "lost"]

    # Holds of partition 0 alone, a record at most once a sweep
    records = edges_of(store, 0, "recorded")
    assert records
    assert all(later - earlier > SWEEP_CYCLES for earlier, later in zip(records, records[1:]))
    gaps = [edge + HOLD_TO_ACCEPT for edge in edges_of(store, 0, "gap")]
    assert low == sorted(set(gaps + [edge for loss in records for edge in record_hold(loss)]))


SPREAD_SEEDS = range(1, 9)


def spread_arms(seed):
    generator = random.Random(seed)
    connections = list(range(CONNECTIONS))
    generator.shuffle(connections)
    return [encode_rearm(ARM, 0, generator.randrange(CLASSES), connection) for connection in connections]


@pytest.mark.parametrize("seed", SPREAD_SEEDS)
@pytest.mark.parametrize("revision", REVISIONS)
def test_spread_arms_keep_rearm_ready_high(revision, seed):
    """Every connection is armed once, in random order and class, with a timeout of 0, one word
    offered at every edge, every WINDOW at 0, class c at rate 0xFFFF >> c and expiry_ready high.
    Each entry expires at its first read, so about one word a cycle is reported, and clears start
    short runs of held rearms at random. A run asks for a gap only at its fourth rearm, which needs
    four words in a row for one macro of one partition, and no run of these seeds gets that far,
    so rearm_ready never falls while the arms are offered. With the gap at the second rearm of a
    run, every one of these seeds lowered rearm_ready one to five times, and with it at the third,
    seed 6 lowered it once (accept edge 8421)."""
    store = Store(revision=revision)
    for rate_class in range(CLASSES):
        store.apb_write(0x040 + 4 * rate_class, FASTEST_RATE >> rate_class)
        store.apb_write(0x080 + 4 * rate_class, 0)
    words = deque(spread_arms(seed))
    low = []
    delivered = []
    while words:
        if not store.rearm_ready:
            low.append(store.cycle)
        result = store.step(words[0])
        if result.accepted:
            words.popleft()
        if result.delivered is not None:
            delivered.append((store.cycle - 1, result.delivered))
    offered = store.cycle
    delivered += run(store, 4 * SWEEP_CYCLES)[1]

    assert low == []
    assert offered == CONNECTIONS
    assert expired(delivered) == reported(delivered)
    assert sorted(reported(delivered)) == list(range(CONNECTIONS))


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


# Warning revision

def warned(delivered):
    return [decode_expiry(word).connection for _, word in delivered if decode_expiry(word).warning]


def expired(delivered):
    return [decode_expiry(word).connection for _, word in delivered if not decode_expiry(word).warning]


def test_warn_revision_registers():
    store = Store(revision="warn")
    assert store.apb_read(0x000) == (ID_VALUE | 1, False)
    assert store.apb_write(0x000, 0) is False
    assert store.apb_read(0x000) == (0x544D5201, False)
    for rate_class in range(CLASSES):
        assert store.apb_read(0x080 + 4 * rate_class) == (0, False)
    for rate_class in range(CLASSES):
        assert store.apb_write(0x080 + 4 * rate_class, 0xFFFFFC00 | 100 + rate_class) is False
    for rate_class in range(CLASSES):
        assert store.apb_read(0x080 + 4 * rate_class) == (100 + rate_class, False)

    store.apb_write(0x084, 0x00000300, strobe=0b0010)
    assert store.apb_read(0x084) == (0x365, False)
    store.apb_write(0x085, 0x000000FF, strobe=0b0001)
    assert store.apb_read(0x084) == (0x3FF, False)
    store.apb_write(0x084, 0xFFFFFFFF, strobe=0b1100)
    assert store.apb_read(0x084) == (0x3FF, False)
    assert store.apb_write(0x084, 0xFFFFFFFF) is False
    assert store.apb_read(0x084) == (WINDOW_MASK, False)


@pytest.mark.parametrize("window, rate, expected", [
    (0, FASTEST_RATE, 0), (1, FASTEST_RATE, 128), (200, FASTEST_RATE, 200), (1, 512, 1),
    (1, 513, 2), (5, 0, 5), (1023, FASTEST_RATE, 1023), (3, 0x1000, 8), (0, 0, 0),
])
def test_window_in_force_and_its_floor(window, rate, expected):
    assert window_in_force(window, rate) == expected
    store = Store(revision="warn")
    store.apb_write(0x048, rate)
    store.apb_write(0x088, window)
    assert store.apb_read(0x088) == (window, False)
    assert store.windows_in_force()[2] == expected
    assert Store().windows_in_force()[2] == 0


def test_warn_with_windows_off_matches_base():
    generator = random.Random(9)
    words = {edge: encode_rearm(generator.choice([ARM, ARM, ARM, DISARM]), generator.randrange(4),
                                generator.randrange(CLASSES), generator.randrange(2048))
             for edge in range(1200) if generator.random() < 0.7}
    streams = []
    for revision in ("base", "warn"):
        store = Store(revision=revision)
        for rate_class in range(CLASSES):
            store.apb_write(0x040 + 4 * rate_class, FASTEST_RATE >> rate_class)
        streams.append(run(store, 1600, rearm=words.get, ready=lambda edge: edge % 5 != 0))
        assert all(decode_entry(entry).spare == 0 for partition in store.partitions
                   for entry in partition.memory.flat)
    assert streams[0] == streams[1]
    assert len(streams[0][1]) > 300


def test_one_warning_per_entry_entering_its_window():
    """Class 1 at the fastest rate with a window of 130 ticks. The arms enter it 2 to 13 ticks later."""
    window = 130
    store = Store(revision="warn")
    store.apb_write(0x044, FASTEST_RATE)
    store.apb_write(0x084, window)
    arms = {edge: 37 * edge + 5 for edge in range(24)}
    deadline = {}
    entered = {}
    delivered = []
    for _ in range(1400):
        edge = store.cycle
        connection = arms.get(edge)
        timeout = window + 2 + edge // 2 if connection is not None else 0
        result = store.step(encode_rearm(ARM, timeout, 1, connection) if connection is not None else None)
        if result.accepted:
            deadline[connection] = deadline_for(store.clocks[1].time, timeout)
        for watched, due in deadline.items():
            if watched not in entered and remaining(store.clocks[1].time, due) <= window:
                entered[watched] = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert sorted(warned(delivered)) == sorted(arms.values())
    assert expired(delivered) == []
    for edge, word in delivered:
        fields = decode_expiry(word)
        assert (fields.warning, fields.lateness, fields.rate_class) == (1, LATENESS_LIMIT, 1)
        assert entered[fields.connection] < edge <= entered[fields.connection] + DELIVERY_BOUND
        assert decode_entry(store.entry(fields.connection)).spare == 1

    # The warned arms then expire once each, with no second warning
    store.set_time(1, max(deadline.values()))
    delivered = run(store, 3 * SWEEP_CYCLES)[1]
    assert warned(delivered) == []
    assert sorted(expired(delivered)) == sorted(arms.values())


def test_warning_word_and_pick_order_in_a_row():
    """Row 12 of partition 4 holds an expired entry, five warning candidates, an entry just
    outside the window and one already warned."""
    store = Store(revision="warn")
    store.set_time(0, 1000)
    store.apb_write(0x080, 50)
    row = 12
    left = {(10, 2): 5, (5, 0): 3, (1, 0): 3, (0, 1): 40, (3, 3): 51, (7, 1): 1}
    for (macro, slot), ticks in left.items():
        store.load(connection_at(4, macro, slot, row), encode_entry(1, 0, 1000 + ticks))
    store.load(connection_at(4, 7, 2, row), encode_entry(1, 0, 1000 - 2))
    store.load(connection_at(4, 2, 2, row), encode_entry(1, 0, 1000 + 2, spare=1))
    delivered = run(store, 7 * SWEEP_CYCLES)[1]
    order = [(locate(connection).macro, locate(connection).slot) for connection in reported(delivered)]
    assert order == [(7, 2), (7, 1), (1, 0), (5, 0), (10, 2), (0, 1)]
    assert [tuple(decode_expiry(word))[:2] for _, word in delivered] == \
        [(0, 2), (1, 1), (1, 3), (1, 3), (1, 5), (1, 31)]
    assert [second - first for (first, _), (second, _) in zip(delivered, delivered[1:])] == [64] * 5


def test_window_at_its_floor():
    """WINDOW = 1 at the fastest rate is a window of 128 ticks."""
    store = Store(revision="warn")
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 1)
    inside, outside = 3000, 3001
    store.load(inside, encode_entry(1, 0, 100))
    store.load(outside, encode_entry(1, 0, 130))
    delivered = run(store, SWEEP_CYCLES + 16)[1]
    assert warned(delivered) == [inside]
    assert store.clocks[0].time == 1
    delivered = run(store, 2 * SWEEP_CYCLES)[1]
    assert warned(delivered) == [outside]
    assert store.apb_read(0x080) == (1, False)

    # A slower rate lowers the floor to 8 ticks
    store.apb_write(0x040, 0x1000)
    words = {store.cycle: encode_rearm(ARM, 60, 0, 3002), store.cycle + 1: encode_rearm(ARM, 6, 0, 3003)}
    delivered = run(store, 3 * SWEEP_CYCLES, rearm=words.get)[1]
    assert warned(delivered) == [3003]

    # A window of 0 is off whatever the floor
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 0)
    words = {store.cycle + 2: encode_rearm(ARM, 20, 0, 3004)}
    assert run(store, 3 * SWEEP_CYCLES, rearm=words.get)[1] == []


@pytest.mark.parametrize("floor, start, expected_warnings", [
    (False, 3, 2), (True, 3, 3), (True, 2, 2),
])
def test_second_review_case_5_three_entries_share_a_row(floor, start, expected_warnings):
    """Three entries of one row, due together, with WINDOW = 2 at the fastest rate and the port idle.

    Without the floor the window is two ticks and one entry expires unwarned. With the floor the
    window is 128 ticks, which saves the case, but not when the arms are due two ticks after the
    first read.
    """
    store = Store(revision="warn", window_floor=floor)
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 2)
    store.set_time(0, 500 - start)
    row = 33
    trio = [connection_at(1, macro, 0, row) for macro in (0, 6, 12)]
    for connection in trio:
        store.load(connection, encode_entry(1, 0, 500))
    delivered = run(store, (start + 3) * SWEEP_CYCLES)[1]
    assert len(warned(delivered)) == expected_warnings
    assert sorted(expired(delivered)) == sorted(trio)
    unwarned = set(trio) - set(warned(delivered))
    for connection in unwarned:
        assert reported(delivered).count(connection) == 1


def test_spare_bit_is_set_cleared_by_a_rearm_and_warned_again():
    store = Store(revision="warn")
    store.set_time(3, 500)
    store.apb_write(0x08C, 50)
    connection = 22222
    words = {5: encode_rearm(ARM, 20, 3, connection)}
    delivered = run(store, 3 * SWEEP_CYCLES, rearm=words.get)[1]
    assert [tuple(decode_expiry(word)) for _, word in delivered] == [(1, 20, 3, connection)]
    assert delivered[0][0] <= 5 + 5 + DELIVERY_BOUND
    assert decode_entry(store.entry(connection)) == (1, 1, 3, 520)

    words = {store.cycle + 7: encode_rearm(ARM, 30, 3, connection)}
    delivered = run(store, 3 * SWEEP_CYCLES, rearm=words.get)[1]
    assert [tuple(decode_expiry(word)) for _, word in delivered] == [(1, 30, 3, connection)]
    assert decode_entry(store.entry(connection)) == (1, 1, 3, 530)

    words = {store.cycle + 7: encode_rearm(ARM, 51, 3, connection)}
    assert run(store, 3 * SWEEP_CYCLES, rearm=words.get)[1] == []
    assert decode_entry(store.entry(connection)) == (1, 0, 3, 551)
    store.set_time(3, 502)
    assert warned(run(store, 2 * SWEEP_CYCLES)[1]) == [connection]

    words = {store.cycle + 7: encode_rearm(DISARM, 0, 0, connection)}
    assert run(store, 2 * SWEEP_CYCLES, rearm=words.get)[1] == []
    assert store.entry(connection) == 0


@pytest.mark.parametrize("kind", ["arm outside", "arm inside", "disarm"])
@pytest.mark.parametrize("offset", range(-8, 5))
def test_rearm_against_warning(kind, offset):
    """WATCHED is 10 ticks from its deadline in a 20-tick window when its row is read."""
    store = Store(revision="warn")
    store.apb_write(0x080, 20)
    store.load(WATCHED, encode_entry(1, 0, 10))
    read_edge = locate(WATCHED).row
    word = {"arm outside": encode_rearm(ARM, 1023, 2, WATCHED),
            "arm inside": encode_rearm(ARM, 5, 0, WATCHED),
            "disarm": encode_rearm(DISARM, 0, 0, WATCHED)}[kind]
    accepted, delivered = run(store, 4 * SWEEP_CYCLES,
                              rearm=lambda edge: word if edge == read_edge + offset else None)
    assert accepted == [read_edge + offset]
    old = [(1, 10, 0, WATCHED)] if offset >= 2 else []
    new = [(1, 5, 0, WATCHED)] if kind == "arm inside" else []
    assert [tuple(decode_expiry(word)) for _, word in delivered] == old + new
    final = {"arm outside": encode_entry(1, 2, 1023), "arm inside": encode_entry(1, 0, 5, spare=1),
             "disarm": 0}[kind]
    assert store.entry(WATCHED) == final


def test_lost_warning_is_offered_again_without_a_record_hold():
    """Connection 0 rearmed every cycle while two entries of its macro, in rows 9 and 10, are inside
    their window. rearm_ready falls only for the gaps after the two spare-bit writes."""
    store = Store(revision="warn")
    store.apb_write(0x080, 40)
    first, second = connection_at(0, 0, 0, 9), connection_at(0, 0, 0, 10)
    for connection in (first, second):
        store.load(connection, encode_entry(1, 0, 35))
    word = encode_rearm(ARM, 1023, 1, 0)
    low = []
    delivered = []
    for _ in range(4 * SWEEP_CYCLES):
        if not store.rearm_ready:
            low.append(store.cycle)
        result = store.step(word)
        if result.delivered is not None:
            delivered.append((store.cycle - 1, result.delivered))
    assert warned(delivered) == [first, second]
    assert delivered[1][0] > SWEEP_CYCLES
    lost = [event for event in store.partitions[0].events if event[0] == "lost"]
    assert [(event[2].row, event[2].lane, event[2].warning) for event in lost] == [(10, 0, 1)]
    assert edges_of(store, 0, "recorded") == []
    gaps = edges_of(store, 0, "gap")
    assert len(gaps) == 2
    assert low == [edge + HOLD_TO_ACCEPT for edge in gaps]


def test_backpressure_expiries_first():
    """Every row of partition 2 holds an expired entry and a warning candidate; expiry_ready is low
    for 300 cycles."""
    store = Store(revision="warn")
    store.set_time(0, 100)
    store.apb_write(0x080, 20)
    late, early = {}, {}
    for row in range(ROWS):
        late[connection_at(2, 0, 0, row)] = row
        early[connection_at(2, 9, 1, row)] = row
        store.load(connection_at(2, 0, 0, row), encode_entry(1, 0, 90))
        store.load(connection_at(2, 9, 1, row), encode_entry(1, 0, 110))
    delivered = run(store, 1200, ready=lambda edge: edge >= 300)[1]

    assert sorted(expired(delivered)) == sorted(late)
    assert sorted(warned(delivered)) == sorted(early)
    stream = reported(delivered)
    for connection, row in early.items():
        partner = connection_at(2, 0, 0, row)
        assert stream.index(partner) < stream.index(connection)
    assert not any(decode_expiry(word).warning for _, word in delivered[:24])

    events = store.partitions[2].events
    picks = [event for event in events if event[0] == "picked"]
    skipped = [event for event in events if event[0] == "skipped"]
    assert len(picks) == ROWS
    assert all(event[3] < FIFO_DEPTH // 2 for event in picks)
    assert skipped and all(event[3] >= FIFO_DEPTH // 2 for event in skipped)

    # One word a cycle of both types once the port is free
    edges = [edge for edge, _ in delivered]
    assert edges[:24] == list(range(300, 324))


@pytest.mark.parametrize("mix, partitions, expected", [
    ("warnings", [3], 128), ("warnings", range(PARTITIONS), 256),
    ("warnings and expiries", range(PARTITIONS), 256),
])
def test_warning_stream_rates(mix, partitions, expected):
    """Eight candidates in each row of the given partitions, with the port free. Words delivered
    in 256 cycles of steady flow.

    A partition alone sends warnings in bursts of four every eight cycles, because a warning's
    credit is in use for five cycles after it leaves the FIFO. Eight partitions keep the port
    busy."""
    store = Store(revision="warn")
    store.set_time(0, 100)
    store.apb_write(0x080, 50)
    for partition in partitions:
        for row in range(ROWS):
            for lane in range(8):
                deadline = 90 if mix != "warnings" and lane % 2 else 110
                store.load(connection_at(partition, lane // SLOTS, lane % SLOTS, row),
                           encode_entry(1, 0, deadline))
    delivered = run(store, 400)[1]
    window = [edge for edge, _ in delivered if 64 <= edge < 320]
    assert len(window) == expected
    if len(partitions) == 1:
        assert [edge % 8 for edge, _ in delivered[:32]] == [2, 3, 4, 5] * 8


def test_unwarned_expiry_is_reported_alone():
    """An entry in row 50 is one tick from its deadline in a one-tick window, then expires. With the
    port free it is warned first. With expiry_ready low for three sweeps, the expired entries of the
    other rows hold its partition's FIFO at least half full, and it gives its expiry alone."""
    watched = connection_at(2, 4, 1, 50)
    for ready_low_cycles, expected in ((0, [(1, 1), (0, 0)]), (3 * SWEEP_CYCLES, [(0, 0)])):
        store = Store(revision="warn")
        store.set_time(0, 300)
        store.apb_write(0x080, 1)
        for row in range(ROWS):
            if row != 50:
                store.load(connection_at(2, 0, 0, row), encode_entry(1, 0, 290))
        store.load(watched, encode_entry(1, 0, 301))
        first = run(store, 3 * SWEEP_CYCLES, ready=lambda edge: edge >= ready_low_cycles)[1]
        store.set_time(0, 301)
        second = run(store, 3 * SWEEP_CYCLES)[1]
        words = [decode_expiry(word) for _, word in first + second]
        seen = [(fields.warning, fields.lateness) for fields in words if fields.connection == watched]
        assert seen == expected

    # An arm with a timeout of 0 is never inside its window
    store = Store(revision="warn")
    store.apb_write(0x080, 300)
    words = {3: encode_rearm(ARM, 0, 0, 4444)}
    delivered = run(store, 2 * SWEEP_CYCLES, rearm=words.get)[1]
    assert [tuple(decode_expiry(word)) for _, word in delivered] == [(0, 0, 0, 4444)]


def test_window_write_in_mid_traffic():
    """Class 5 at the fastest rate holds 128 arms, and class 6 arms a connection every cycle, half of
    them to expire at once. WINDOW[5] is set to 200 at edge 300 and back to 0 at edge 1600."""
    store = Store(revision="warn")
    store.apb_write(0x040 + 4 * 5, FASTEST_RATE)
    store.apb_write(0x040 + 4 * 6, FASTEST_RATE)
    deadline = {}
    first_inside = {}
    immediate = []
    delivered = []
    switch_on, switch_off, end = 300, 1600, 2000
    for _ in range(end):
        edge = store.cycle
        if edge == switch_on:
            store.apb_write(0x080 + 4 * 5, 200)
        if edge == switch_off:
            store.apb_write(0x080 + 4 * 5, 0)
        if edge < 128:
            word = encode_rearm(ARM, 150 + edge, 5, edge)
        else:
            word = encode_rearm(ARM, 0 if edge % 2 else 1023, 6, 128 + edge % 4000)
        result = store.step(word)
        if result.accepted and edge < 128:
            deadline[edge] = deadline_for(store.clocks[5].time, 150 + edge)
        if result.accepted and edge % 2 and 128 <= edge < end - 3 * SWEEP_CYCLES:
            immediate.append(decode_rearm(word).connection)
        for connection, due in deadline.items():
            if connection not in first_inside and remaining(store.clocks[5].time, due) <= 200:
                first_inside[connection] = edge
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    warnings = [(edge, decode_expiry(word)) for edge, word in delivered if decode_expiry(word).warning]
    assert len(immediate) > 700
    assert set(immediate) <= set(expired(delivered))
    assert all(fields.rate_class == 5 for _, fields in warnings)
    assert len({fields.connection for _, fields in warnings}) == len(warnings)
    assert min(edge for edge, _ in warnings) > switch_on + WINDOW_DELAY + READ_TO_MERGE
    assert max(edge for edge, _ in warnings) <= switch_off + WINDOW_DELAY + DELIVERY_BOUND

    # Inside more than a sweep before switch-off: warned once, unless the room rule held the warning
    # back at its reads. Inside only after it: never warned
    inside = {connection for connection, edge in first_inside.items() if edge < switch_off - SWEEP_CYCLES}
    outside = {connection for connection, edge in first_inside.items() if edge >= switch_off}
    missed = inside - {fields.connection for _, fields in warnings}
    assert len(missed) <= len(inside) // 20
    for connection in missed:
        where = locate(connection)
        skipped = [event for event in store.partitions[where.partition].events if event[0] == "skipped"
                   and (event[2].row, event[2].lane) == (where.row, lane_of(where.macro, where.slot))]
        assert skipped
    assert not outside & {fields.connection for _, fields in warnings}
    already = {connection for connection, edge in first_inside.items() if edge <= switch_on}
    assert 30 < len(already) < len(inside)


def test_pick_order_of_two_arms_in_one_row():
    """Lanes 0 and 1 of one row armed together with timeouts of 100 and 1, in a window of 128, and
    read before the next tick. Least remaining time first, so lane 1 is warned before it expires."""
    store = Store(revision="warn")
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 128)
    row = 10
    lane_0, lane_1 = connection_at(5, 0, 0, row), connection_at(5, 0, 1, row)
    words = {0: encode_rearm(ARM, 100, 0, lane_0), 1: encode_rearm(ARM, 1, 0, lane_1)}
    delivered = run(store, 4 * SWEEP_CYCLES, rearm=words.get)[1]
    assert [tuple(decode_expiry(word)) for _, word in delivered] == \
        [(1, 1, 0, lane_1), (0, 0, 0, lane_1), (1, LATENESS_LIMIT, 0, lane_0)]
    assert delivered[0][0] < SWEEP_CYCLES


@pytest.mark.parametrize("offset", range(-8, 5))
def test_rearm_of_a_neighbour_keeps_the_warning(offset):
    """Another slot of WATCHED's row is rearmed around the read that warns WATCHED."""
    store = Store(revision="warn")
    store.apb_write(0x080, 20)
    store.load(WATCHED, encode_entry(1, 0, 10))
    where = locate(WATCHED)
    neighbour = connection_at(where.partition, where.macro, (where.slot + 1) % SLOTS, where.row)
    word = encode_rearm(ARM, 1023, 2, neighbour)
    accepted, delivered = run(store, 3 * SWEEP_CYCLES,
                              rearm=lambda edge: word if edge == where.row + offset else None)
    assert accepted == [where.row + offset]
    assert [tuple(decode_expiry(word)) for _, word in delivered] == [(1, 10, 0, WATCHED)]
    assert store.entry(WATCHED) == encode_entry(1, 0, 10, spare=1)
    assert store.entry(neighbour) == encode_entry(1, 2, 1023)


def test_held_rearms_delay_a_warning_by_one_sweep():
    """Rearms to rows 0 to 3 of macro 0 in every cycle while rows 40 and 41 of that macro are
    inside their window. The spare-bit write of row 40 starts a run of held rearms, and the
    warning of row 41 loses its port to it once. When the two entries expire, the clear of row 41
    loses in the same way. A lost warning leaves no mark on its row, so that loss is a single one
    and is not recorded."""
    store = Store(revision="warn")
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 1)
    first, second = connection_at(0, 0, 0, 40), connection_at(0, 0, 0, 41)
    for connection in (first, second):
        store.load(connection, encode_entry(1, 0, 5))
    low = []
    delivered = []
    for _ in range(8 * SWEEP_CYCLES):
        edge = store.cycle
        if not store.rearm_ready:
            low.append(edge)
        result = store.step(encode_rearm(ARM, 1023, 1, connection_at(0, 0, 0, edge % 4)))
        if result.delivered is not None:
            delivered.append((edge, result.delivered))

    assert warned(delivered) == [first, second]
    assert expired(delivered) == [first, second]
    assert delivered[1][0] - delivered[0][0] == SWEEP_CYCLES + 1
    assert delivered[3][0] - delivered[2][0] == SWEEP_CYCLES + 1

    lost = [event for event in store.partitions[0].events if event[0] == "lost"]
    assert [(event[2].row, event[2].warning) for event in lost] == [(41, 1), (41, 0)]
    assert edges_of(store, 0, "recorded") == []

    # A gap for each of the four writes
    gaps = edges_of(store, 0, "gap")
    assert len(gaps) == 4
    assert low == [edge + HOLD_TO_ACCEPT for edge in gaps]


@pytest.mark.parametrize("row", [0, 17, 40, 63])
def test_warnings_ahead_of_an_expiry(row):
    """Every partition streams warnings with expiry_ready high, and one entry of partition 0 expires
    with no other expired entry in its partition. At most four of its partition's warnings are
    queued ahead of it, which adds up to 32 cycles to the delivery bound."""
    store = Store(revision="warn")
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x044, FASTEST_RATE)
    store.apb_write(0x080, 300)
    store.set_time(0, 100)
    store.set_time(1, 1000)
    watched = connection_at(0, 1, 1, row)
    for partition in range(PARTITIONS):
        for other_row in range(ROWS):
            for lane in range(16):
                store.load(connection_at(partition, lane // SLOTS, lane % SLOTS, other_row),
                           encode_entry(1, 0, 350))
    store.load(watched, encode_entry(1, 1, 1003))

    deadline_edge = None
    most_queued = 0
    while True:
        edge = store.cycle
        result = store.step()
        if deadline_edge is None and store.clocks[1].time == 1003:
            deadline_edge = edge
        for partition in store.partitions:
            words = list(partition.fifo) + [word for _, word in store.buffers[partition.index]]
            merging = [candidate for candidate in partition.in_flight
                       if candidate.read_edge + READ_TO_MERGE == edge + 1]
            queued = sum(decode_expiry(word).warning for word in words) + \
                sum(candidate.warning for candidate in merging)
            most_queued = max(most_queued, queued)
        if result.delivered is not None and tuple(decode_expiry(result.delivered))[::3] == (0, watched):
            break
        assert edge < 600

    assert most_queued == 4
    assert edge - deadline_edge <= DELIVERY_BOUND + 4 * PARTITIONS


def rotation_rounds(events):
    """Rows served in each round of the row rotation, by expiry or by warning."""
    rounds = {}
    for event in events:
        if event[0] in ("taken", "picked"):
            rounds.setdefault(event[-1], []).append(event[2].row)
    return list(rounds.values())


def test_warnings_in_the_row_rotation():
    """Every eighth row of partition 2 holds eight expired entries, and every other row one expired
    entry and three warning candidates. With expiry_ready high one cycle in four, the heavy rows
    wait, and the light rows are served by an expiry and then offer warnings."""
    store = Store(revision="warn")
    store.set_time(0, 100)
    store.apb_write(0x080, 200)
    for row in range(ROWS):
        if row % 8 == 0:
            for lane in range(8):
                store.load(connection_at(2, 2 * lane, 0, row), encode_entry(1, 0, 90 - lane))
        else:
            for lane in range(4):
                deadline = 90 if lane == 0 else 150 + lane
                store.load(connection_at(2, 4 * lane + 1, lane % SLOTS, row), encode_entry(1, 0, deadline))
    delivered = run(store, 3000, ready=lambda edge: edge % 4 == 0)[1]
    assert len(expired(delivered)) == 8 * 8 + 56
    assert len(warned(delivered)) == 56 * 3

    # One service of each row in a round, whichever its type
    events = store.partitions[2].events
    rounds = rotation_rounds(events)
    assert all(len(set(rows)) == len(rows) for rows in rounds)
    assert max(len(rows) for rows in rounds) > 32

    # Served rows are passed over with their warnings while a heavy row waits
    passed = [event for event in events if event[0] == "passed"]
    assert len(passed) > 20
    assert all(event[2].row % 8 and event[2].warning for event in passed)


def test_full_block_burst_with_warnings_queued():
    """All 32,768 entries fall due together at the fastest rate, with warnings streaming until the
    deadline. expiry_ready is low for the first 32,640 cycles after the deadline, the worst pattern
    that the limit allows, and every expiry is still reported before it aliases."""
    store = Store(revision="warn")
    store.apb_write(0x040, FASTEST_RATE)
    store.apb_write(0x080, 1)
    deadline = 100
    store.set_time(0, deadline - 3)
    for connection in range(CONNECTIONS):
        store.load(connection, encode_entry(1, 0, deadline))
    low_cycles = 65_536 - 32_896

    ticks, last = deadline - 3, deadline - 3
    deadline_edge = alias_edge = last_expiry = None
    queued_at_deadline = None
    expiries = warnings = 0
    while alias_edge is None:
        edge = store.cycle
        ready = deadline_edge is None or edge - deadline_edge > low_cycles
        result = store.step(None, ready)
        ticks += (store.clocks[0].time - last) % 2048
        last = store.clocks[0].time
        if deadline_edge is None and ticks == deadline:
            deadline_edge = edge
            queued_at_deadline = [sum(decode_expiry(word).warning for _, word in buffer)
                                  for buffer in store.buffers]
        if ticks == deadline + ALIAS_TICKS:
            alias_edge = edge
        if result.delivered is not None:
            if decode_expiry(result.delivered).warning:
                warnings += 1
            else:
                expiries += 1
                last_expiry = edge

    assert expiries == CONNECTIONS
    assert warnings > 100
    assert max(queued_at_deadline) == 4
    assert alias_edge - last_expiry > 0
