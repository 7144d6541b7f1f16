#!/usr/bin/env python3
"""Scheduling studies of the expiry path on the reference model."""

import sys
import time
from collections import deque

from tmr_model import (
    ALIAS_TICKS, ARM, CONNECTIONS, RECORD_HOLD_CYCLES, Store, connection_at, decode_expiry,
    encode_entry, encode_rearm,
)

FASTEST_RATE = 0xFFFF
LOCK_STEP_CYCLES = 300_000
LOCK_STEP_TIMEOUT = 32
BURST_DEADLINE = 100
READY_WINDOW = 65_536
READY_HIGH = 32_896
STREAMED = connection_at(0, 0, 1, 0)


class TickCounter:
    """Unwrapped time of class 0, so that waits past 2048 ticks stay visible."""

    def __init__(self, store):
        self.store = store
        self.last = store.clocks[0].time
        self.ticks = self.last

    def update(self):
        now = self.store.clocks[0].time
        self.ticks += (now - self.last) % 2048
        self.last = now
        return self.ticks


def lock_step(row_fairness):
    store = Store(row_fairness=row_fairness)
    store.apb_write(0x040, FASTEST_RATE)
    for connection in range(CONNECTIONS):
        store.load(connection, encode_entry(1, 0, LOCK_STEP_TIMEOUT))
    deadline = [LOCK_STEP_TIMEOUT] * CONNECTIONS
    pending = [True] * CONNECTIONS
    clock = TickCounter(store)
    rearms = deque()
    longest = 0
    total = 0
    reports = 0

    for _ in range(LOCK_STEP_CYCLES):
        word = encode_rearm(ARM, LOCK_STEP_TIMEOUT, 0, rearms[0]) if rearms else None
        result = store.step(word)
        now = clock.update()
        if result.accepted:
            connection = rearms.popleft()
            deadline[connection] = now + LOCK_STEP_TIMEOUT
            pending[connection] = True
        if result.delivered is not None:
            connection = decode_expiry(result.delivered).connection
            wait = now - deadline[connection]
            longest = max(longest, wait)
            total += wait
            reports += 1
            pending[connection] = False
            rearms.append(connection)

    overdue = [now - deadline[connection] for connection in range(CONNECTIONS)
               if pending[connection] and deadline[connection] <= now]
    aliased = sum(wait >= ALIAS_TICKS for wait in overdue)
    longest = max([longest] + overdue)
    return reports, total / max(reports, 1), longest, aliased


def burst(ready_of, stream):
    store = Store()
    store.apb_write(0x040, FASTEST_RATE)
    store.set_time(0, BURST_DEADLINE - 1)
    for connection in range(CONNECTIONS):
        store.load(connection, encode_entry(1, 0, BURST_DEADLINE))

    # Class 1 is stopped, so the streamed connection never expires
    word = encode_rearm(ARM, 1023, 1, STREAMED) if stream else None
    clock = TickCounter(store)
    deadline_edge = None
    alias_edge = None
    before_alias = 0
    delivered = 0
    last_edge = None
    ready_low = 0

    while alias_edge is None or store.cycle < alias_edge + 1000:
        edge = store.cycle
        ready_low += not store.rearm_ready
        since = None if deadline_edge is None else edge - deadline_edge
        result = store.step(word, since is None or ready_of(since))
        now = clock.update()
        if deadline_edge is None and now == BURST_DEADLINE:
            deadline_edge = edge
        if alias_edge is None and now == BURST_DEADLINE + ALIAS_TICKS:
            alias_edge = edge
        if result.delivered is not None:
            delivered += 1
            before_alias += alias_edge is None
            last_edge = edge

    # Rearm port holds, in cycles
    kinds = [event[0] for partition in store.partitions for event in partition.events]
    holds = (kinds.count("gap"), RECORD_HOLD_CYCLES * kinds.count("recorded"), ready_low)
    return before_alias, delivered, alias_edge - deadline_edge, alias_edge - last_edge, holds


def lock_step_study():
    print("Lock-step class: 32,768 connections, one class at the fastest rate (a tick every 64")
    print(f"cycles), {LOCK_STEP_TIMEOUT}-tick timeouts, rearmed on each report, expiry_ready high,")
    print(f"{LOCK_STEP_CYCLES:,} cycles. Waits are ticks from deadline to report; the limit is 1024.")
    print()
    print(f"{'extraction':20s} {'reports':>8s} {'mean wait':>10s} {'longest wait':>13s} "
          f"{'aliased':>8s} {'seconds':>8s}")
    failed = False
    for label, row_fairness in (("row fairness", True), ("fixed priority", False)):
        start = time.time()
        reports, mean, longest, aliased = lock_step(row_fairness)
        print(f"{label:20s} {reports:8d} {mean:10.1f} {longest:13d} {aliased:8d} {time.time() - start:8.0f}")
        if row_fairness and longest >= ALIAS_TICKS:
            failed = True
    print()
    return failed


def burst_study():
    print("Burst: all 32,768 entries expire on one tick at the fastest rate. Delivered before the")
    print("class time is 1024 ticks past the deadline, by expiry_ready pattern. With the rearm")
    print(f"stream, connection {STREAMED} (macro 0 of partition 0) is rearmed at every accept edge")
    print("and never expires, so 32,767 entries are due. The last three columns count the cycles")
    print("in which rearm_ready was low for gaps, for lost-clear records and in all.")
    print()
    print(f"{'expiry_ready':40s} {'stream':>6s} {'before alias':>12s} {'in all':>7s} {'alias after':>12s} "
          f"{'last word before alias':>23s} {'seconds':>8s} {'gap':>5s} {'record':>6s} {'low':>5s}")
    compliant_pattern = (f"low {READY_WINDOW - READY_HIGH:,} then high {READY_HIGH:,} of {READY_WINDOW:,}",
                         lambda since: since % READY_WINDOW >= READY_WINDOW - READY_HIGH)
    patterns = (
        ("always high", lambda since: True, False, True),
        ("high one cycle in three", lambda since: since % 3 == 0, False, False),
        ("high 129 of every 256", lambda since: since % 256 < 129, False, True),
        (*compliant_pattern, False, True),
        (*compliant_pattern, True, True),
    )
    failed = False
    for label, ready_of, stream, compliant in patterns:
        start = time.time()
        before_alias, delivered, alias_cycles, margin, holds = burst(ready_of, stream)
        due = CONNECTIONS - stream
        margin = f"{margin} cy" if before_alias == due else "-"
        print(f"{label:40s} {'yes' if stream else 'no':>6s} {before_alias:12d} {delivered:7d} "
              f"{alias_cycles:9d} cy {margin:>23s} {time.time() - start:8.0f} "
              f"{holds[0]:5d} {holds[1]:6d} {holds[2]:5d}")
        if compliant and before_alias < due:
            failed = True
    print()
    return failed


def main():
    studies = {"lock-step": lock_step_study, "burst": burst_study}
    names = sys.argv[1:] or list(studies)
    unknown = [name for name in names if name not in studies]
    if unknown:
        print(f"unknown study {unknown[0]!r}, choose from {', '.join(studies)}")
        return 2
    failed = False
    for name in names:
        failed |= studies[name]()

    if failed:
        print("FAIL: a case that the specification covers lost an expiry")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
