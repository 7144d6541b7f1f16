Interface of tmr_store
======================

``tmr_store`` keeps one retransmit deadline for each of 32,768 connections and
reports every armed deadline that has passed. Software arms, rearms and disarms
connections over the rearm port, reads expiries from the expiry port, and sets
the rate of each of eight rate classes over APB. Revision ``warn`` can also warn
once of a deadline that is near, on the same expiry port and with a window set
for each class (see `Warnings`_). Revision ``base`` never warns, and
`Revisions`_ lists everything that differs. This page gives everything that can
be seen at the ports and registers of both. All timing is in rising edges of
``core_clk`` unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941.2 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rearm_valid``
     - in
     - 1
     - core
     - rearm word offered
   * - ``rearm_ready``
     - out
     - 1
     - core
     - rearm word accepted when both are high
   * - ``rearm_data``
     - in
     - 32
     - core
     - rearm word
   * - ``expiry_valid``
     - out
     - 1
     - core
     - expiry word offered
   * - ``expiry_ready``
     - in
     - 1
     - core
     - expiry word taken when both are high
   * - ``expiry_data``
     - out
     - 24
     - core
     - expiry word
   * - ``rxbus_in``
     - in
     - 576
     - core
     - receive bus from the MAC
   * - ``rxbus_out``
     - out
     - 576
     - core
     - receive bus to the packet buffer
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz or slower, asynchronous to ``core_clk``, may stop
       while no transfer is in progress
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - apb
     - write data, byte strobes, protection (ignored)
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - apb
     - APB4 response
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - core
     - scan enable and eight chains; ``scan_en`` is low in functional mode

Entries
-------

Each connection has a 16-bit entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - armed
     - the entry holds a live deadline
   * - 14
     - spare
     - ``warn``: set when the entry's warning is taken, written 0 by every
       arm. ``base``: always 0
   * - 13:11
     - class
     - rate class 0 to 7
   * - 10:0
     - deadline
     - class time at which the entry expires

An armed entry is expired when ``(T - deadline) mod 2048 < 1024``, where ``T``
is the time of its class in the cycle before the edge at which the row is read.
Its lateness is ``(T - deadline) mod 2048``.
A deadline therefore aliases once its class time has moved 1024 ticks past it,
and the block must report it before that happens (see `Delivery`_).

Rearm port
----------

A rearm word is transferred at a rising edge where ``rearm_valid`` and
``rearm_ready`` are both high. ``rearm_valid`` may rise at any time and need
not wait for ``rearm_ready``. It may also fall again, and ``rearm_data``
change, before a transfer. ``rearm_ready`` does not depend on
``rearm_valid``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - opcode
     - ``00`` arm, ``01`` disarm, ``1x`` reserved
   * - 29:28
     - reserved
     - ignored; software writes 0
   * - 27:18
     - timeout
     - ticks from now, 0 to 1023 (arm only)
   * - 17:15
     - class
     - rate class (arm only)
   * - 14:0
     - connection
     - connection number

An arm accepted at edge ``a`` writes the entry as armed, with its class and a
deadline of ``T + timeout`` (mod 2048), where ``T`` is the time of that class in
the cycle after edge ``a``. A timeout of 0 expires at the next compare. A
disarm writes the whole entry to zero. A word with a reserved opcode is accepted
and dropped, and counts up ``DROPPED``.

An accepted word is visible to the sweep from edge ``a + 4``, or ``a + 5`` when
its write had to wait one cycle for the macro's write port. Either is inside the
6-cycle limit of the specification. Words are applied in the order in which they
were accepted, so the last word for a connection decides its entry.

``rearm_ready`` is high whenever the core is out of reset and its clearing pass
has ended, with two exceptions, both where an expired entry meets rearms at its
macro's write port (see `Requests that meet`_).

- When the clear of an expired entry, or in ``warn`` the write of a warning,
  makes a rearm for another row of its macro wait a cycle, each word accepted
  next for the same macro waits behind the one before. If the three words
  accepted after the first are all for that macro of that partition, the
  third of them waits as the fourth in a row, and ``rearm_ready`` is low for
  one cycle, five cycles after it was accepted. Each later rearm into the
  macro would otherwise wait behind the one before, and the gap ends this
  within eight cycles. It happens at most once per word reported, and only
  under a stream of rearms into one macro: words spread over the connections
  put four in a row into one macro of one partition with odds of 1 in 128
  for each of the last three.
- When the clear of an expired entry loses its macro's write port at two
  reads of its row in a row, the block lowers ``rearm_ready`` for two cycles
  one sweep later, so that the row gets its port at its next read. The two cycles fall just before that
  clear. A partition keeps one such row at a time, and others that lose their
  port meanwhile wait for later sweeps. This happens at most once per sweep in
  each of the eight partitions. A warning that loses its port never lowers
  ``rearm_ready``.

Expiry port
-----------

An expiry word is transferred at a rising edge where ``expiry_valid`` and
``expiry_ready`` are both high. Once ``expiry_valid`` is high, it and
``expiry_data`` hold until the transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23
     - type
     - 0 expiry, 1 warning. Always 0 in ``base``
   * - 22:18
     - lateness
     - expiry: ticks past the deadline when the entry was read,
       ``(T - deadline) mod 2048``, from 0. Warning: ticks left to the
       deadline when the entry was read, ``(deadline - T) mod 2048``, from 1.
       Both saturate at 31
   * - 17:15
     - class
     - the entry's class
   * - 14:0
     - connection
     - connection number

An entry reported as expired is disarmed by the block in the same step, so each
arm gives at most one expiry. A warned entry has its spare bit set in the same
step, so each arm gives at most one warning as well. A connection reaches the
port at most once per read of its row.

Sweep and extraction
--------------------

Connection ``c`` is stored in partition ``c[2:0]``, macro ``c[12:9]``, slot
``c[14:13]`` and row ``c[8:3] XOR c[14:9]``. Each partition reads one row of
every macro each cycle, compares its 64 entries, and every 64 cycles has
compared all of its 4,096 entries. Connections 0, 1, 2 and so on land in
different partitions, and connections that share their low nine bits land in
different rows, so a burst of such expiries drains at one word a cycle.

Each partition takes at most one expired entry from a row at each read. Among
the expired entries of the row it takes the one with the greatest lateness,
and among equals the one of the lowest lane (4 x macro + slot). While a
partition's expiry FIFO is
full, it takes none. Rows share the FIFO in turn: once a row has been served, it
is passed over while another row that was read with an expired entry and took
none has not been served, and when every such row has been served, all rows are
eligible again. A row whose expired entry lost its write port at the merge
counts as not served. A backlog of expired entries is thus served most late first
within a row, in ticks of each entry's class, and in rotation across rows.
The top takes words from the eight partitions in round-robin order.

Warnings
--------

This section applies to revision ``warn``. Each class k has a window in force,
in ticks,

    W[k] = max(WINDOW[k], ceil(RATE[k] / 512)), and 0 when WINDOW[k] is 0.

At a read of its row, an armed entry of class k whose spare bit is clear is a
warning candidate when its remaining time r = ``(deadline - T) mod 2048`` lies
from 1 to W[k], with T the class time used for the read. When a candidate is
taken, the block sends a warning word (type 1, lateness min(r, 31)) and sets
the entry's spare bit. The entry stays armed and later reports its expiry as
usual. At the fastest rate (``RATE[k]`` = 0xFFFF) the floor is 128 ticks, so
``WINDOW[k]`` = 1 gives a window of 128 ticks (8,192 cycles) and
``WINDOW[k]`` = 300 gives 300 ticks. At ``RATE[k]`` = 0x1000 the floor is 8.

A partition picks from a row as follows:

- An expired entry always goes first. A row gives a warning only at a read that
  finds none of its entries expired.
- Among the warning candidates of a row it takes the one with the least
  remaining time, and among equals the one of the lowest lane.
- A warning is taken only while fewer than four words of the partition are
  queued. The count takes in the words in its 8-word expiry FIFO, the words
  it has sent to the top whose credits have not come back, and one candidate
  on its way in. A candidate that is not taken is offered again at the next
  read of its row.
- A warning serves its row in the rotation of `Sweep and extraction`_ in the
  same way as an expiry. A row that the rotation passes over gives no warning,
  and a warning that is not taken never causes another row to be passed over.

No entry is expired and a warning candidate at the same read, so an entry gives
at most one word per read. Since a class ticks at most once a sweep, an arm that
is warned is found expired at least one sweep after its warning was taken, and
the warning reaches the port first.

An entry armed at least one window ahead of its deadline is warned, provided
that while it is inside its window the expiry path is otherwise idle, the rate
of its class does not change, no other arm lands in its row, and no held rearm
takes its macro's write port at its reads (see `Requests that meet`_). Beyond
that, warnings are best effort, and an entry that reaches its deadline unwarned
reports its expiry alone. This can happen in these cases:

- while words of its partition are backed up, since warnings wait for room,
- when rearms into its macro arrive at every accept edge and other clears or
  warnings of that macro keep making them wait just before its reads,
- when the rate of its class is raised while it is inside the window,
- when other arms into its row win its reads, and
- when the timeout of its arm is shorter than the reads that its row needs.
  A timeout of 0 is never warned, and at the fastest rate a timeout of 1 is
  warned only when its first read comes before the next tick.

A warning word counts against the port's one word a cycle in the same way as an
expiry.

With ``expiry_ready`` high and no other word on its way from its row or its
partition, a warning is reported within the bound of an expiry in `Delivery`_,
counted from the cycle in which the entry's remaining time falls to W[k]. For
an arm that is already inside its window, the count starts at the edge from
which the arm is visible to the sweep.

A write to ``WINDOW[k]`` or ``RATE[k]`` changes W[k]. A row read before the
write's APB transfer completes may use the old or the new window, and every row
read after it uses the new one. A warning that was taken before the change is
still reported, even when the new window no longer covers it or is 0. An entry
that was warned keeps its spare bit until its next arm, whatever happens to the
window meanwhile.

Requests that meet
------------------

Taking an expired entry and clearing its armed bit happen together, four
cycles after the read, and the memory write follows half a cycle later, inside
the specification's five cycles. The outcomes where requests meet are these.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - arm or disarm of an entry written before the read of its row
       (accepted at least four edges before the read, or five when its write
       waited a cycle for the port)
     - the read sees the new entry
   * - arm or disarm written after that read and up to the clear (accepted
       from three edges before the read up to one edge after it, or four
       edges before it when its write waited)
     - the old deadline is not reported; the new entry stands
   * - arm or disarm accepted two or more edges after the read
     - an expired old deadline is reported and cleared, then the new entry is
       written
   * - two words for one connection
     - the later one stands
   * - an arm and a clear for different rows of one macro
     - the clear is written, the arm one cycle later, ahead of any new clear.
       If the next three words are for the same macro, ``rearm_ready`` is low
       for one cycle (see `Rearm port`_)
   * - a clear and an arm that waited from the cycle before, in one macro
     - the arm is written. The entry is not reported, its row keeps its turn,
       and it is read again one sweep later. After a second such loss the row
       is sure of its port one sweep later, unless another row of the
       partition holds the record (see `Rearm port`_)
   * - disarm of an entry that is not armed
     - the entry stays zero

In revision ``warn`` a warning is taken and its spare bit written at the same
points as an expiry and its clear, so the same offsets apply.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - arm or disarm of an entry written before the read that would warn it
     - the read sees the new entry
   * - arm or disarm of an entry whose warning was taken at a read, accepted
       from three edges before that read up to one edge after it, or four
       edges before it when its write waited
     - the warning is not reported and the spare bit is not set. The new entry
       stands with its spare bit clear, and a new deadline inside its window
       is warned at a later read
   * - the same, accepted two or more edges after the read
     - the warning of the old deadline is reported, then the new entry is
       written. After an arm the spare bit is clear and the new deadline can be
       warned again. After a disarm the entry is zero, so the warning reaches
       the port after the disarm was accepted
   * - arm or disarm of another connection in the same row, at any edge
     - the warning is reported, and the word is applied as usual
   * - a warning and an arm for different rows of one macro
     - the spare bit is written, the arm one cycle later. If the next three
       words are for the same macro, ``rearm_ready`` is low for one cycle (see
       `Rearm port`_)
   * - a warning and an arm that waited from the cycle before, in one macro
     - the arm is written. The warning is not reported, ``rearm_ready`` is not
       lowered for it, and the entry is offered again at the next read of its
       row
   * - expiry and warning of one entry
     - never at one read. An arm's warning is taken at least one sweep before
       its expiry and reaches the port first
   * - an expired entry and a warning candidate in one row
     - the expiry is taken first. The warning waits for a read that finds no
       expired entry in the row
   * - disarm of a warned entry
     - the entry is zero, and no expiry is reported
   * - write to ``WINDOW[k]`` or ``RATE[k]`` and a warning candidate of class k
     - the order is free until the write's APB transfer completes. Rows read
       after it use the new window. A warning already taken is reported
   * - writes to ``WINDOW[k]`` and ``RATE[k]`` of one class
     - the order is free. Once both have completed, W[k] follows both values
   * - two writes to one ``WINDOW`` register
     - the later one stands, since APB transfers complete in order

Seen from the ports, a report carries an old deadline only if that deadline
had passed, or for a warning had come inside its window, before the edge that
accepted the superseding word.

Delivery
--------

With ``expiry_ready`` high from the deadline on and no other expired entry on
its way from its row or its partition, an entry is reported within one sweep
plus 18 cycles of the cycle in which its class time reaches its deadline.
Words of other partitions queued at the top add up to 14 cycles. Each word that
the round robin takes ahead of the entry adds one cycle, and it takes at most
one from each of the other seven partitions. Each word ahead of the entry in
the 8-word output FIFO adds one more, and at most seven are there. In
``warn`` each warning of its partition that is queued ahead of it can add 8
cycles, and at most four are queued, so warnings add up to 32 cycles.

Every expired entry is reported before its class time moves 1024 ticks past
its deadline, provided that

- ``expiry_ready`` is high in at least 32,896 of any 65,536 consecutive
  cycles (32,768 plus 128 for the pipeline), and
- no class ticks more than once per sweep, which the rate register ensures.

The limit bounds the total time that ``expiry_ready`` is low in a window, not
the length of one low stretch. A user that holds ``expiry_ready`` high one cycle
in three breaks it, even though no stretch is long.

The limit holds in both revisions, with warnings on or off.

Through bus
-----------

``rxbus_out`` at edge ``k + 2`` equals ``rxbus_in`` at edge ``k``, for every bit,
through both resets. The bus has no reset and no enable.

Registers
---------

Registers lie in ``core_clk`` and are reached over APB. Addresses are byte
addresses of 32-bit words. Bits not listed read 0 and ignore writes. Writes
honour ``apb_pstrb``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x544D5200 (``base``), 0x544D5201 (``warn``)
     - 31:8 the block's code, 7:0 revision (0 ``base``, 1 ``warn``)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0: ready, set when the clearing pass after a core reset has ended.
       Reads 1, since an access waits for the clearing pass
   * - 0x008
     - ``DROPPED``
     - RO
     - 0
     - 31:0 count of rearm words with a reserved opcode, wrapping. A read
       counts every reserved word accepted before its setup phase. For a word
       accepted during the transfer the order is free
   * - 0x040 + 4k
     - ``RATE[k]``
     - RW
     - 0
     - 15:0 rate of class k
   * - 0x060 + 4k
     - ``TIME[k]``
     - RO
     - 0
     - 10:0 time of class k
   * - 0x080 + 4k
     - ``WINDOW[k]``
     - RW in ``warn``, reserved in ``base``
     - 0
     - ``warn``: 9:0 warning window of class k in ticks, 0 for off.
       ``base``: reads 0 and ignores writes

A read of ``WINDOW[k]`` returns the value written, not the window in force of
`Warnings`_. ``apb_pstrb[0]`` writes its bits 7:0 and ``apb_pstrb[1]`` its
bits 9:8.

An access outside 0x000 to 0x00B, 0x040 to 0x09F completes with
``apb_pslverr`` high, reads 0 and writes nothing. Transfers complete in order,
with wait states while the request crosses into ``core_clk`` and back. A
transfer completes at most 12 ``apb_pclk`` cycles after its setup phase, also
when it starts while the APB domain leaves its reset. A transfer that waited for
the clearing pass after a core reset completes at most 12 ``apb_pclk`` cycles
after the pass ends.

Class clocks
------------

Each class ``k`` has a 22-bit accumulator. At every edge of ``core_clk`` it adds
``RATE[k]``, and the class time advances by one tick at each edge where the sum
carries out of 22 bits. A class therefore ticks every ``2^22 / RATE[k]``
cycles, at most once per 64-cycle sweep, and a rate of 0 stops it. A ``RATE``
write takes effect at the edge where the register is written. Both the
accumulator and the class time are cleared by a core reset.

Resets
------

Both resets are asynchronous and active low at the pins, and each takes effect
in its own domain on a clock edge. A reset must be held low for at least two
rising edges of its own clock, and ``core_rst_n`` also needs ``core_clk`` to be
running. At power-up, ``apb_presetn`` must be applied with ``apb_pclk`` running
before ``core_rst_n`` rises. The ``apb_pclk`` side of the bridge resets
synchronously, and until it has been clocked through an APB reset it holds
power-up values that the core would carry out as an access once its clearing
pass ends.

The core domain enters reset at the second rising edge of ``core_clk`` after
``core_rst_n`` falls, and ``rearm_ready`` and ``expiry_valid`` fall at that same
edge. A word accepted before then is either applied or lost with the rest of the
state. The domain leaves reset at the fourth rising edge after the pin rises, or the
fifth when the release falls close to an edge. Each
partition then writes every entry to zero, one row of every macro a cycle, and
``rearm_ready`` and ``STATUS.ready`` rise at the 68th rising edge after the
domain leaves reset. A core reset clears every entry, the class clocks, the
rates, the windows, ``DROPPED``, and all words in flight. It does not touch the through bus.

An APB access that meets a core reset is completed, not torn. One that the core
had already acknowledged completes with its result. One that it had not yet
seen waits, with ``apb_pready`` low, until the clearing pass has ended, and is
then carried out on the reset registers.

An APB reset resets only the ``apb_pclk`` side of the bridge. ``apb_pready``
falls at the second rising edge of ``apb_pclk`` after ``apb_presetn`` falls, and
a transfer in progress is abandoned. The core registers and the rest of the
block carry on. After the APB reset the bridge starts its first transfer once
the core has dropped any acknowledge still pending from before.

Scan
----

In functional mode ``scan_en`` is low and ``scan_in`` is ignored. With
``scan_en`` high, eight chains shift from ``scan_in[i]`` to ``scan_out[i]`` at
100 MHz, each through the same chain of every partition in floorplan order and
then a segment of the top.

Revisions
---------

Both revisions have the same ports, register map and timing. A reader of the
base revision sees the following, and revision ``warn`` differs only here.

.. list-table::
   :header-rows: 1

   * - item
     - ``base``
     - ``warn``
   * - ``ID`` bits 7:0
     - 0
     - 1
   * - ``WINDOW[k]``
     - reads 0, writes ignored, no error
     - read and write, 10 bits, reset 0
   * - expiry word bit 23
     - always 0
     - 1 on a warning
   * - expiry word bits 22:18
     - lateness of an expiry
     - lateness of an expiry, remaining time of a warning
   * - entry spare bit
     - always written 0
     - set by a warning, written 0 by an arm
   * - warning term of the delivery bound in `Delivery`_
     - none
     - up to 32 cycles with warnings on

With every ``WINDOW[k]`` at 0, its reset value, revision ``warn`` gives the same
words at the same edges as ``base`` for the same inputs, and differs only in the
``ID`` register. Software written for the base sees no warning until it writes a
window.
