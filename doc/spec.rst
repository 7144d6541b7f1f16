Specification of tmr_store
==========================

``tmr_store`` is the retransmission timer store of an 800G RDMA NIC, built on
ASAP7 for ``core_clk`` at 1.0625 GHz (941.2 ps). It keeps a 16-bit deadline for
each of 32,768 connections, compares all of them against their class time every
64 cycles, and reports every armed entry whose deadline has passed. Revision
``warn`` also reports, once, an entry whose deadline is near (see `Warning
revision`_). The entries live in eight instances of one hardened partition,
``tmr_partition`` (``u_part0`` to ``u_part7``), each with 16 two-clock register
files of 64 rows by 64 bits. The top holds the eight rate-class clocks, the
rearm front end, the expiry merge, the APB4 registers and the two flop stages
of the 576-bit receive bus that passes through the block from west to east.

What is seen at the ports and registers is specified in "Interface of
tmr_store", and this page does not repeat it. Here we describe the design
behind the ports, with the sizes and margins that the floorplan, clocking and
power grid are built from. The targets come from the Fenghuang-TMR partition
hand-off sheet, and the findings R1 to R12 and the cases of the second review
are listed in "Design review".

Entries and mapping
-------------------

A partition holds 4,096 entries in 16 macros of 64 rows, four 16-bit entries to
a row. Connection ``c`` is stored in partition ``c[2:0]``, macro ``c[12:9]``,
slot ``c[14:13]`` and row ``c[8:3] ^ c[14:9]``. The top sends the partition
``c[14:3]`` as ``req_index``, and it rebuilds a reported connection from the
partition number, macro, slot and row, since ``c[8:3]`` is the row XOR
``c[14:9]``. Within a row the 64 entries are numbered by lane, where lane is
4 x macro + slot.

The XOR is there for bursts. With the row taken straight from ``c[8:3]``,
connections 5 + 512k (k = 0 to 63) share partition 5 and row 0, and since a
partition takes at most one entry from a row at each read, such a burst drains
at one word per 64 cycles (R4). With the XOR, connection 5 + 512k lands in row
k, so the same burst fills 64 different rows and drains at one word a cycle.
Consecutive connections land in different partitions for the same reason.

Sweep and class clocks
----------------------

``COMPARES`` in ``tmr_pkg`` sets how many entries a partition compares in a
cycle. It is 64, so every macro is read in every cycle and a sweep of the 4,096
entries takes 64 cycles. The hand-off sheet allows 32, which reads eight macros
a cycle and doubles the sweep to 128 cycles. The constant is read by the
partition and by the class clocks and is never overridden at instantiation.

Each class clock is an accumulator that adds its 16-bit ``RATE`` in every cycle
and advances the 11-bit class time on each carry. Its width is 16 bits plus
log2 of the sweep length, so a class ticks at most once per sweep.

=============================  ============  ============
item                           COMPARES 64   COMPARES 32
=============================  ============  ============
macros read per cycle          16            8
sweep length                   64 cycles     128 cycles
accumulator width              22 bits       23 bits
shortest tick                  64 cycles     128 cycles
cycles to alias (1024 ticks)   65,536        131,072
=============================  ============  ============

A fixed 22-bit accumulator with a 128-cycle sweep would let a class move two
ticks between two reads of an entry, and a deadline could then be stepped over
without ever being seen inside a one-tick window (R5). For an example of a
normal rate, ``RATE`` = 4,096 gives one tick every 2^22 / 4,096 = 1,024 cycles
(about 0.96 us), so the longest timeout of 1,023 ticks is about 0.99 ms.

The class times reach the compares one cycle late, through the partition's
input register. The delay is the same for every entry, and the rearm front end
adds timeouts to the class time of the cycle after acceptance, so a timeout of 0
still expires at the first compare.

Partition pipeline
------------------

The memories latch their read address on the rising edge of ``core_clk`` and
their write on the falling edge, because each ``wclk`` comes from an inverted
branch of the tree. A read and a write of one macro never share an edge, which
is what lets a rearm land in a row while that row is being swept (R2). Edges
below are counted from the edge ``e`` at which a row is read, and from the edge
``a`` at which the top accepts a rearm word.

=======  ======================================  =====================================
offset   sweep of row r, from edge e              rearm accepted at edge a
=======  ======================================  =====================================
0        memories latch row r                     port register at the north edge
1        compare results and lane data            deadline added and routed, top
         registered                               request register
2        winner of each group of eight lanes      partition input register
         registered
3        one candidate registered after the       merge, write register loaded
         row rotation and the FIFO room check
3.5                                               memory writes the entry on the
                                                  falling edge
4        merge, candidate pushed and cleared      first read that sees the entry
         or dropped, write register loaded
4.5      memory writes the clear on the
         falling edge
=======  ======================================  =====================================

The clear is written 4.5 cycles after its read, inside the five cycles of the
hand-off sheet. A rearm is visible from ``a + 4``, or ``a + 5`` when it had to
wait a cycle for its macro's write port, inside the limit of six. The rearm path
has one spare cycle, which can take a repeater stage if routing asks for one.
The clear path has none.

Extraction
----------

Each compare lane produces a hit (armed and expired) and its lateness, the full
10-bit ``(T - deadline) mod 2048`` of an expired entry. The extractor takes at
most one entry from the row at each read, the one with the greatest lateness
and, among equals, the lowest lane. The first stage picks a winner in each of
the eight groups of eight lanes (two macros), and the second stage picks among
the eight winners. Because the full lateness is compared, a backlog in one row
is served most late first, in ticks of each entry's class.

Rows share the expiry FIFO in rotation. The extractor keeps two bits per row
(per read, at 32 compares). A row is marked waiting when it has a hit that it
cannot hand on, and it stops waiting when it is read without a hit, so a row
whose entries were rearmed meanwhile does not keep its priority. A row is marked
served when it hands on a candidate. A served row is passed over while any
waiting row is not yet served, and once no row waits unserved the served bits
are cleared. When an expiry candidate loses its write port at the merge (see
`Lost clears`_), its row is marked waiting and unserved again at that edge, so
the row keeps its turn in the round.

The rotation is needed because the sweep and the top's round robin can lock in
step. With every partition backlogged, a partition's FIFO frees one slot every
eight cycles, always at the same point of the 64-cycle sweep. Without the
rotation, rows r, r + 8 and so on take every slot, and the 28,672 connections
of the other 56 rows are never reported and alias after 65,536 cycles (second
review, case 1).

The extractor also skips a row when the FIFO is full, counting the candidate
that is already registered for the merge. A candidate therefore always finds
room when it is pushed. Revision ``warn`` extends the pick to warning
candidates, as described in `Picking a warning`_.

Write-port merge
----------------

Each macro has one write register, loaded at the merge and written on the
following falling edge. A clear and a rearm for one row of a macro share a
masked write, so they compete only when their rows differ. Two rearms never
share a write, because the write register carries one set of entry fields, so a
new rearm to the macro of a held one always waits. Competing requests are
served in this order:

1. a rearm that was held back in the cycle before,
2. the clear of the candidate,
3. a rearm arriving from the partition input register.

A rearm that loses is held for exactly one cycle and then written ahead of
anything else, so each partition holds at most one rearm at a time and no rearm
waits more than one cycle. An arm writes the whole entry (armed, spare 0,
class, deadline) and a disarm writes it to zero. A clear writes only the armed
bit (bit 15) of its slot to zero. In revision ``warn`` a warning's spare-bit
write takes the place of the clear (see `Spare-bit write`_).

The candidate is dropped, neither pushed nor cleared, in two cases:

- a rearm or disarm of the same entry loads its write register, or is held, at
  one of the edges e to e+4, which the merge sees in a history of the last four
  rearm writes and the one merging now, or
- the macro's port goes to a held rearm for a different row.

In the first case the rearm wins and the old deadline is not reported, which
gives the outcomes listed in "Interface of tmr_store", section "Requests that
meet". In the second case the entry stays armed and is read again one sweep
later. Putting the clear ahead of new rearms is the fix for R1, where a steady
stream of rearms into macro 0 won the port from the clear of an idle expired
entry on every sweep until it aliased. A clear can lose only to a rearm that
an earlier clear or held rearm of the same macro held back.

Lost clears
-----------

A held rearm comes from a clear or warning write that took its macro's port
from a new rearm for another row. With rearms into that macro at every accept
edge, each later rearm waits behind the one before, so held rearms would own the
port at every merge and every clear of another row of the macro would be
dropped at every read. Two rules, both driven by the partition output
``req_hold``, keep such losses short and rare.

The first ends every run of held rearms within eight merges. A run starts at
merge edge t, when a clear or warning write takes its macro's port from a new
rearm for another row, which is held. Each rearm for the same macro that merges
after it waits behind the one before, so the run goes on while such rearms come
at every merge. If the rearm merging at t + 3 is the fourth in a row for that
macro, it has to wait behind the third, and the partition raises ``req_hold``
after edge t + 3 for one cycle. The top lowers ``rearm_ready`` for the accept
edge t + 5 (``HOLD_TO_ACCEPT`` = 2), so the merge at t + 8 gets no new rearm.
The rearm held from t + 7 is written there and the port is free from t + 9.
Held rearms therefore own a port at the merges t + 1 to t + 8 at most. A run
that ends within three rearms costs the rearm port nothing, and a longer one
costs it one cycle. Rearms spread over the connections rarely make one:
after a clear has held a rearm back, the next three words must all be for the
same macro of the same partition, with odds of 1 in 128 each. A stream into
one macro makes one at every clear of that macro that holds a rearm back.
Without another clear or warning write of the same macro in the eight merges
before it, a clear never loses its port.

The second bounds repeated losses. The extractor keeps a bit per row that is
set when the row's candidate loses its port and cleared when a later candidate
of the row is pushed or dropped for a rearm of its own entry, or the row is read
without a hit. When the clear of an expiry loses its port with that bit already
set, and the partition's lost-clear record is empty, the partition stores the
entry's row r in the record. One sweep later, with the row read again at edge
e', the partition raises ``req_hold`` after edges e' - 2 and e' - 1, and the top
lowers ``rearm_ready`` for the accept edges e' and e' + 1. Those are the words
that would reach the merge together with the clear of row r - 1 and with the
clear of row r, so neither a held nor a new rearm can meet the row's clear, and
it gets its port. The record empties at that merge. Only the clear of an expiry
can fill the record, never a warning. Since a record lasts one sweep, the port
is blanked this way at most once per sweep in each partition.

A single loss is not recorded, because it costs one sweep and the next read
rarely meets another run of held rearms, while a record costs the rearm port
two cycles. The record is taken by the first repeated loss after it empties, so
recorded rows follow each other in sweep order and fewer than 64 rows can come
ahead of an entry whose clear keeps losing. Each loss costs one sweep, so port
losses delay an entry by fewer than 65 sweeps whatever its lateness and
whatever the rate of its class. At the fastest rate that is fewer than 65
ticks, far from the 1,024 ticks at which it would alias.

A lost candidate leaves its row waiting and unserved (see `Extraction`_), and
its FIFO room goes to the next row read, so losses do not slow a partition's
stream in a backlog, where its FIFO holds words.

Expiry path
-----------

A pushed candidate goes into the partition's 8-entry expiry FIFO, which sends
words of both types to the top against credits. Each partition has a credit
buffer in the top, placed in the central strip beside that partition's pins.
The round robin of ``tmr_expiry_merge`` takes one word a cycle from the eight
buffers into an 8-entry output FIFO at the centre of the strip, and a 2-entry
skid buffer at the north edge drives ``expiry_valid`` and ``expiry_data`` from
flops and registers ``expiry_ready``.

The credit buffer depth must be at least the credit round trip plus two, and at
least six (R6). The round trip follows from the pipeline:

=====  ===================================================================
edge   step
=====  ===================================================================
s      partition loads a word into its output register and spends a credit
s+1    top writes the word into the credit buffer
s+2    round robin pops it, the earliest case
s+3    top credit flop (``exp_credit``)
s+4    partition input register
s+5    credit counter restored, so the credit can be spent again
=====  ===================================================================

A credit therefore comes back after five cycles. With the four credits of the
first plan, a partition alone could send only 4 / 5 = 0.8 words a cycle. The
buffer and the credit count are both 8 (``CREDITS``), against the 5 + 2 = 7
needed, so one more flop stage can enter the loop without a redesign. The two
entries above the round trip let a partition keep sending through a cycle or two
in which the round robin serves another partition.

When nothing else is queued, an entry read at edge e is pushed at e+4, leaves
the partition at e+5, is popped at e+7, is offered at the port from e+8 and is
taken at e+9. Because the class time reaches the compares one cycle late, the
read that finds the entry expired comes at most 64 cycles after the cycle in
which its class time reaches its deadline, so the entry is reported within 73
cycles. The bound of one sweep plus 18 cycles in "Interface of tmr_store",
section "Delivery", leaves nine cycles of that for repeater stages.

Words of other partitions queued at the top add at most 14 cycles to this. The
round robin serves each of the other seven partitions at most once before the
entry's partition, and the entry enters the 8-entry output FIFO behind at most
seven words, each of which takes one cycle at the port. The skid buffer adds
nothing while ``expiry_ready`` stays high, because it fills only at an edge
where ``expiry_valid`` is high and ``expiry_ready`` is low. With the other seven
partitions backlogged, for example, the output FIFO stays full, so an entry of
the eighth always waits behind seven words there.

Delivery limit on expiry_ready
------------------------------

At the fastest rate a class ticks once per 64-cycle sweep, so an expired entry
aliases 1,024 x 64 = 65,536 cycles after its deadline. The worst backlog is
every entry expired at once, 32,768 words for a port that takes one word a
cycle. The rotation bounds how long any one entry waits. Call the time from one
clearing of the row bits to the next a round. A waiting row is served exactly
once in each round, and a round has at most one service of each row, so
the 64 entries of any row have all been served within 64 rounds, or 4,096
services. The round robin gives a backlogged partition one word in eight, so
every entry leaves within 4,096 x 8 = 32,768 words of the port. The remaining
128 cycles cover the class-time delay, the sweep that finds the entry and the
pipeline to the port. ``expiry_ready`` may therefore be low for at most
32,768 - 128 = 32,640 cycles in any 65,536-cycle window.

The first plan limited only the length of one low stretch to 32,768 cycles less
the pipeline. That is not enough, because it is the total low time that counts.
With ``expiry_ready`` high one cycle in three, no stretch is long, but 32,768
words take 98,304 cycles to drain, past the 65,536-cycle alias point (second
review, case 4).

The count assumes that no new arms join the backlog while it drains. A clear
that loses its port uses neither its row's service nor a word of the port (see
`Lost clears`_), so the count holds with rearms into one macro at every accept
edge.

The count holds in revision ``warn`` with warnings on as well, because a
warning hand-off is one of its row's services in a round and at most four
warnings of a partition are queued when a backlog starts (see `Delivery with
warnings`_).

APB bridge and registers
------------------------

The APB4 slave runs on ``apb_pclk`` in the south edge strip, and the registers
(``tmr_regs``) run on ``core_clk`` at the centre. They talk over a four-phase
handshake. The ``apb_pclk`` side holds the address, data, strobes and direction
in flops and raises a request, which is synchronized into ``core_clk`` by a
two-flop ``tmr_sync``. The core side carries out the access, captures read data
into a hold register and raises an acknowledge, which is synchronized back. The
``apb_pclk`` side then completes the transfer from the held data and drops the
request, and the core side drops the acknowledge once it sees the request low.
The ``apb_pclk`` side starts a new request only while the synchronized
acknowledge is low.

The core side clears its acknowledge and its read-data hold only when the
synchronized request is low, never on a core reset (R7). Cleared by the reset,
the acknowledge could shrink to a one-cycle pulse that the ``apb_pclk`` side
might or might not sample, and a read could return torn data. With the rule, a
transfer that the core had acknowledged completes with its result, and one that
it had not seen waits until the clearing pass after the reset has ended. The request and acknowledge
synchronizers have no reset, so that a reset cannot fake a handshake edge.

``apb_pready`` comes from a flop that is gated by the APB reset synchronizer's
early output, in the same way as ``rearm_ready`` in the core domain (R8).

Resets
------

Each of ``core_rst_n`` and ``apb_presetn`` enters its domain through a
``tmr_reset_sync``. Two asynchronously set flops (DFFASRHQNx1) catch the pin
even without a clock edge near it, and two ordinary flops follow, so the domain
enters reset on a clock edge as well as leaving it on one. All other flops
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The
two ordinary flops fix the fault of the second review, case 3. With the
asynchronous stage alone feeding synchronously reset logic, a skid buffer's
pointer and valid bit saw the reset on different edges and a stale word was
offered, an APB read returned partly cleared bits, and ``rearm_ready`` changed
inside the neighbour's setup window.

The first ordinary flop gives ``reset_ahead``, one cycle before the domain
reset. ``rearm_ready``, ``expiry_valid`` and ``apb_pready`` are cleared through
it, so they fall on the edge at which their domain enters reset, the second
rising edge after the pin falls. The domain leaves reset on the fourth rising
edge after the pin rises.

A reset pin must be held low for at least two rising edges of its own clock,
and ``core_rst_n`` also needs ``core_clk`` running. The asynchronous stages catch
even a pulse that spans no rising edge, but the domain reset then lasts only
two cycles. Each rising edge that the pin spans adds one, so two edges give
four cycles of reset. The stages of a core reset need these lengths:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - what it clears and what it needs
   * - top flops
     - class clocks, rates, ``DROPPED``, rearm front end, credit buffers,
       output FIFO and skid. One edge of reset is enough.
   * - partitions
     - The top registers ``rst_n`` and the partition registers it again at its
       input, so the partitions enter and leave reset two edges after the top.
       The top must still be in reset when they enter, so that a word sent or a
       credit returned in between is dropped on both sides. That needs three
       cycles of top reset.
   * - clearing pass
     - After its reset each partition writes zero to one row of every macro a
       cycle, 64 cycles in all, and keeps ``req_hold`` high until the last
       write is loaded. The top holds ``rearm_ready`` low while any
       ``req_hold`` is high, and sets ``STATUS.ready`` the first time all have
       fallen after the reset. The pass runs on its own and needs no longer
       reset.
   * - APB handshake, core side
     - Cleared by protocol, not by reset. The acknowledge falls when the
       synchronized request is low.
   * - APB handshake, apb_pclk side
     - The APB reset clears the request and ``apb_pready`` in one edge. A new
       request waits for the synchronized acknowledge to be low.
   * - through bus
     - No reset. It keeps its two-cycle latency through both resets.

The partitions' three cycles are the longest need, and one rising edge of the
pin would just give them. We ask for two, so that one cycle is in hand for a
fall that comes close to an edge. The APB domain needs only one cycle, but we
keep the same rule for both resets (two ``apb_pclk`` edges are 20 ns).

Scan and clock gating
---------------------

Scan replaces every flop except the four flops of each reset synchronizer and
the first stage of each data synchronizer. A partition has eight chains. The
block has eight, and chain i runs from ``scan_in[i]`` through chain i of every
partition in floorplan order, ``u_part0`` to ``u_part7``, and then through its
own top segment to ``scan_out[i]``. A lockup latch (DLLx1) sits between
neighbouring partitions, in the RTL behind the ``tmr_scan_lockup`` wrapper, so
that every partition pin is driven the same way in the RTL and in the layout.
The flow adds the top segments after placement, each behind a lockup latch of
its own, and on the chain that carries the ``apb_pclk`` flops they come first,
with one more latch ahead of the ``core_clk`` flops. The kit's scan flop (SDFHx1) has only a QN output, so the
data inverts at every flop and a shift test must allow for it. In shift mode
the write registers carry chain data, so the memories are written at random,
and a core reset with its clearing pass must follow any scan test.

Clock gates (ICG) sit on each macro's write-register bank, on the FIFOs and on
the register file, with ``scan_en`` on their test pin. Every gate's enable
includes the reset, so that the flops behind it see the reset. No clock gate
sits on a memory clock.

Warning revision
----------------

Revision ``warn`` is the final RTL drop, delivered beside ``base``. It tells
software ahead of time that a deadline is near. An entry whose remaining time
falls inside its class's window is reported once on the expiry port with the
type bit set, and its spare bit is set so that it is not reported again. The
revision is one patch to a copy of the frozen RTL, placed on the base floorplan
with outlines, pins and macro placement frozen. The base already carries what
the drop needs: the ``warn_window`` pins, the type bit of the expiry word, a
write path for the spare bit, room for 55% utilization and timing margin on the
compare path. The revision field of ``ID`` reads 1. With every window at 0,
the reset value, the warning revision behaves at the ports exactly as the base
apart from that field.

Windows
~~~~~~~

Each class has a 10-bit ``WINDOW[k]`` register in the space that the base
reserves. A value of 0 turns the class's warnings off. Any other value is raised
to the floor derived in `Window floor`_, so the window in force is

    W[k] = max(WINDOW[k], ceil(RATE[k] / 512)), and 0 when WINDOW[k] is 0.

Reads return the value written, not the window in force. The floor is
``RATE[15:9]``, plus one when any bit of ``RATE[8:0]`` is set, so it is at most
128 and the window in force fits in ten bits. The hardware applies the floor
itself, so that no setting of the register can leave a row too little time to
give its warnings.

The top computes the eight windows in force beside the register file and
registers them there, and each partition registers them again at its input on
``warn_window`` (ten bits a class, class k in bits 10k + 9 to 10k). A write to
``WINDOW[k]`` at edge w is therefore used by the compare of every row read from
edge w + 2, and a write to ``RATE[k]`` moves the floor with the same delay.
Both happen long before the APB transfer completes, and the interface promises
no more than that.

Candidates
~~~~~~~~~~

With T the class time of the read, an armed entry whose spare bit is clear is
a warning candidate when its remaining time r = ``(deadline - T) mod 2048``
lies from 1 to W[k]. An expired entry has r = 0 or r of at least 1,025, and the
window is at most 1,023 ticks, so no entry is expired and a warning candidate at
the same read. The warning word has the type bit set and r, saturated at 31, in
the lateness field. With a window of 100 ticks, for example, an entry due in 40
ticks gives 31 and one due in 3 ticks gives 3. A class ticks at most once a
sweep, so a warned entry is found expired at least one sweep later and reports
its expiry as usual. Both words pass through the same FIFO, so the warning
reaches the port first.

The warning test sits in the compare stage, behind the lateness subtract. Each
lane selects the window of its entry's class with the same 8-to-1 select as the
class time. For an entry that has not expired, bit 10 of
``(T - deadline) mod 2048`` is set, and its low ten bits inverted give
``(deadline - T - 1) mod 2048``, which is r - 1. The entry is in its window
exactly when those inverted bits are less than W[k], so no second subtract is
needed. The lane registers a warning flag beside its hit when the entry is also
armed with its spare bit clear.

The 10-bit compare is in series with the subtract, so it takes part of the
340 ps left in `Read path`_. At about 200 ps with its share of OCV, it brings
the path to about 810 ps of 941 (estimate).

Picking a warning
~~~~~~~~~~~~~~~~~

Expiries go before warnings. The pickers rank each lane by its hit, then its
warning flag, then the low ten bits of ``(T - deadline) mod 2048``, greatest
first and the lowest lane among equals. A row with an expired entry gives its
most late one, as in the base. A row without one gives the warning candidate
with the least remaining time, because for a candidate those ten bits are
1,024 - r. A row gives at most one word per read.

The order decides which entries are warned, not only when. Take a window of 128
ticks at the fastest rate, and two arms into one row that are read before the
next tick, lane 0 with a timeout of 100 and lane 1 with a timeout of 1. Least
remaining time first gives the warning of lane 1, then its expiry, then the
warning of lane 0. Lowest lane first would warn lane 0 and never lane 1.

An expiry is taken while the FIFO is not full, counting the candidate that is
registered for the merge. A warning is taken only while fewer than four words of
the partition are queued, counting the words in its FIFO, its credits in use
(words sent to the top whose credits have not come back) and the registered
candidate. A warning that finds too little room is simply not taken, and the
entry is offered again at the next read of its row.

The credits are counted because the words in a partition's credit buffer are
also ahead of its next expiry. Counting the FIFO alone would let 8 + 4 = 12
warnings queue ahead of an expiry, and with every partition busy each of them
costs the expiry 8 cycles of the round robin. With the credits counted, no more
than four warnings of a partition are ever queued (see `Delivery with
warnings`_). The price is the rate of a partition on its own. A warning keeps
its credit for five cycles after it leaves the FIFO, so a lone partition sends
warnings in bursts of four every eight cycles, half the port's rate. In the
reference model one partition delivers 128 warnings in 256 cycles, and eight
partitions streaming warnings still fill the port at one word a cycle.

Warnings follow the row rotation with three rules. A warning candidate never
marks its row waiting, a row that the rotation passes over offers nothing, and
a warning hand-off sets the row's served bit. A round therefore still has at
most one service of each row, of either type, which the delivery limit counts
on. If a blocked warning marked its row waiting, every served row with expiries
would be passed over until that row found fewer than four words queued, which
can stall the partition's expiries for most of a sweep. If a warning hand-off
left the served bit clear, a row could add a warning to every round beside its
one expiry. A row read without an expired entry still stops waiting, as in the
base.

Delivery with warnings
~~~~~~~~~~~~~~~~~~~~~~

A queued warning delays a later expiry of its partition by at most 8 cycles,
one turn of the round robin, and at most four are queued. With warnings on, the
bound for a single entry in "Interface of tmr_store", section "Delivery",
therefore grows by 32 cycles.

The limit on ``expiry_ready`` holds with warnings on. Of its 128 cycles of
margin, the class-time delay takes 1, the sweep that finds the entry 64, the
pipeline to the port 16, and the output FIFO and skid buffer 10. That is 91,
which leaves 37 for the four warnings that can be queued in a partition when a
backlog starts, 4 x 8 = 32 cycles. Once the backlog runs, a warning hand-off is
one of its row's services in a round, so the count of 4,096 services already
includes it. In the reference model a burst of all 32,768 entries at the
fastest rate, with warnings queued at the deadline and ``expiry_ready`` low for
the first 32,640 cycles after it, delivers its last expiry 96 cycles
before the alias point, against 130 in the base.

Spare-bit write
~~~~~~~~~~~~~~~

A warning candidate takes the place of a clear in the merge. Its masked write
sets only bit 14 of its slot, can share a write with a rearm of the same row,
and has the clear's place in the port order. It is dropped, neither pushed nor
written, in the same two cases as a clear. In the first case the new entry
stands with its spare bit clear, and a new deadline inside the window is warned
at a later read. A rearm of another entry, even in the same row, leaves the
warning alone. When the port goes to a held rearm for another row, the entry is
read again one sweep later and warned then if it is still inside its window.
A warning that loses its port never fills the lost-clear record, because that
would lower ``rearm_ready`` for an advisory word. A warning write that holds back
a rearm ends the run of held rearms as a clear does (see `Lost clears`_).

An arm writes the spare bit to zero and a disarm writes the whole entry to
zero, so each arm is warned at most once and a rearmed connection can be warned
again. The clear of an expiry still writes only the armed bit, so a warned entry
keeps its spare bit after it expires. That bit means nothing while the entry is
disarmed. In the base the type bit stays low and every write puts 0 in the
spare bit.

Where the logic sits
~~~~~~~~~~~~~~~~~~~~

========================================  ==========================================
place                                     what the drop adds
========================================  ==========================================
register file, centre of the top          ``WINDOW[0]`` to ``WINDOW[7]``, the floor
                                          and the registered windows in force
partition input register                  each class's window end, its class
                                          time plus its window (88 bits), added
                                          ahead of the register
compare lanes, edge e+1                   window-end select, a subtract against
                                          the window end beside the lateness
                                          subtract, warning flag
pickers and candidate register, e+2, e+3  warning flag in the rank, room check
                                          with the credits in use, served bit for
                                          a warning
write-port merge, e+4                     spare-bit write, type bit of the word
========================================  ==========================================

The hand-off sheet estimated the drop at about 2,200 cells a partition and a
few hundred in the top. The drop's cell count is measured at its first
synthesis and recorded in the run record, and the partition is then checked
against the 55% that its outline leaves room for. The expiry stream, the credit
buffers and the output FIFO already carry the type bit.

Window floor
~~~~~~~~~~~~

The window must leave extraction time for every warning. Extraction takes one
candidate per row per read, so three entries sharing a row with a two-tick
window lose a warning even with the port idle (second review, case 5). A row of
64 entries that all fall in one window gives 64 warnings and 64 expiries, one
per sweep, so it needs 128 sweeps. A class ticks every 2^ACC_WIDTH / RATE
cycles and a sweep is 2^(ACC_WIDTH - 16) cycles, so the floor is

    window >= ceil(128 x RATE[k] / 65,536) = ceil(RATE[k] / 512) ticks,

which is 128 ticks at the fastest rate for either value of ``COMPARES``. At
``RATE`` = 4,096 it is 8 ticks, again 128 sweeps.

A burst across partitions needs more, because the port takes one word a cycle.
A burst of B entries whose deadlines fall inside one window needs 2B cycles, so
the window must also be at least ceil(2B x RATE[k] / 2^ACC_WIDTH) ticks. For
example, 16,384 entries due together at the fastest rate need 512 ticks.
Software sets ``WINDOW[k]`` above the floor for such bursts, up to 1,023 ticks.
The whole block, 32,768 entries, needs ceil(2 x 32,768 x 65,535 / 2^22) =
1,024 ticks at the fastest rate, one more than the register holds. A window of
1,023 covers at most 32,736 entries at that rate, and the whole block at
``RATE`` = 65,472 or below. The rule assumes that the burst spreads over the
partitions, as consecutive connections do. Within one partition warnings leave
at one word every two cycles, so a burst that falls into one partition needs
about 3B cycles.

What is guaranteed
~~~~~~~~~~~~~~~~~~

An entry armed at least one window ahead of its deadline is warned, provided
that while it is inside the window the expiry path is otherwise idle, its class
keeps its rate, no other arm lands in its row and no held rearm takes its
macro's write port. The floor then gives its row 128 reads inside the window,
enough for 63 other warnings and 63 other expiries. Outside these conditions
warnings are best effort, and an entry that reaches its deadline unwarned
reports its expiry alone. We know of these cases:

- Back-pressure. Warnings wait while four or more words of the partition are
  queued, and an entry can reach its deadline while it waits.
- Write-port contention. With connection 0 rearmed at every accept edge, a
  warning of another row of macro 0 loses its port when another clear or
  warning of that macro took the port within the five merges before it. It is
  offered again at the next read of its row.
- A rate raised while entries are inside the window. Class 0 at ``RATE`` = 512
  with ``WINDOW`` = 1 has a window of 1 tick, 8,192 cycles or 128 reads. If a
  row holds 64 entries at r = 1 and the rate is raised to 65,535 after 10
  reads, the next tick comes within 64 cycles and 53 or 54 entries expire
  unwarned. The floor protects only entries that enter the window after the
  last rate change.
- Arms into the row during the window. An entry rearmed in every sweep with a
  timeout of 1 can win every read of its row, with an expiry or with r = 1, so
  that another entry of the row, 128 ticks from its deadline in a window of
  128, is never warned.
- A timeout shorter than the time that the row needs. At the fastest rate an
  arm with a timeout of 1 is warned only if its first read comes before the
  next tick, about half the time, and a timeout of 0 is never warned. Three
  entries of one row armed together with a timeout of 2 give two warnings and
  three expiries, whatever the window.

Floorplan
---------

The partition outline was set from the first routed base run and is frozen with
the RTL (see "RTL freeze" below): 109.512 x 122.580 um, 51.3% utilization in
run p6. The figures in the tables below are the planning values it came from.

Partition
~~~~~~~~~

A partition is about 110 x 122 um. Its 16 memories (8.36 x 28 um, signal pins
on M4 along one long edge) stand in four columns of four. Each column faces a
logic channel with its pin edge. From west to east:

=========================  ===========  ===================================
region                     width (um)   contents
=========================  ===========  ===================================
column 0, mirrored (MY)    8.36         macros 0 to 3, pins facing east
west channel               about 22     compare lanes and write registers of
                                        columns 0 and 1
column 1, upright (R0)     8.36         macros 4 to 7, pins facing west
central region             about 33     extraction, merge, rearm history,
                                        lost-clear record, expiry FIFO
column 2, mirrored (MY)    8.36         macros 8 to 11, pins facing east
east channel               about 22     compare lanes and write registers of
                                        columns 2 and 3
column 3, upright (R0)     8.36         macros 12 to 15, pins facing west
=========================  ===========  ===================================

Each channel holds 32 lanes (class-time select, subtract, lateness, the lane
registers and the group pickers of its four groups) and the write registers of
its eight macros, so read data and write data never leave the channel. The
macros fill 112 um (4 x 28 um) of the height, and a 10 um band along the pin
edge holds the input and output registers of the partition pins, next to the
central region.

========================  =====================================
item                      value
========================  =====================================
outline                   110 x 122 = 13,420 um2
memories                  16 x 234.1 = 3,745 um2
area left for cells       9,675 um2
cells at 51%              4,934 um2
cells at 55%              5,321 um2
========================  =====================================

The hand-off sheet planned 27,500 cells for a partition and about 237,000 for
the block. With ``COMPARES`` = 64 the partition synthesizes to 23,090 cells and
places at 24,057 with its taps and tree (run p6), and sign-off counts 178,638
cells over both levels of the block (run t11). The sheet's figures were
estimates made before the partition's logic was designed. The design holds the
logic that its function needs and nothing is added to reach a size, so the
smaller count stands and the outline is sized from the routed area below.

The outline is sized for 51% from the first routed base run, after scan, the
clock tree and repair, not from synthesis area, because cell area grows by 8 to
24% from the scan netlist to routing (R11). Sized from synthesis, the base would
route at 53 to 57% and the drop at 55 to 59%. The drop adds about 2,200 cells
(8%), and 51% x 1.08 = 55%, which it must meet in the frozen outline.

Block
~~~~~

The block is about 500 x 312 um, 1.6 times as wide as tall. ``u_part0`` to
``u_part3`` form the south row, upright with their pins facing north, and
``u_part4`` to ``u_part7`` form the north row, mirrored about X with their pins
facing south. Both rows face the central strip.

==============================  ===========================================
item                            value
==============================  ===========================================
height                          11 + 122 + 45 + 122 + 11 = 311 um (312)
row width                       4 x 110 + 3 x 10 = 470 um
width                           1.6 x 312 = 500 um, 15 um left at each end
channels between partitions     10 um, plain (limit 12 um)
north edge strip (11 um)        rearm port register, skid buffer
south edge strip (11 um)        APB ``apb_pclk`` side, reset synchronizers,
                                scan ports, clock and reset pins at the centre
west and east ends (15 um)      through-bus stages and their pin buffers
==============================  ===========================================

The central strip runs the full width. It is a logic region along its whole
length, not a plain channel (R12). The shared logic (class clocks, rearm front
end, expiry merge and registers) sits at its centre, the two through-bus stages
at its ends, and each partition's credit buffer, class-time repeaters and bus
repeaters beside that partition's pins. Its height comes from the wires
that run along it. At the centre they are:

=================================================  ======
wires past the centre, towards one half             count
=================================================  ======
through bus                                         576
class times and warning windows (broadcast)         168
rearm request (27 shared, 4 valids)                 31
expiry streams of four partitions (4 x 23)          92
``req_hold`` of four partitions                     4
scan and reset                                      9
total                                               880
=================================================  ======

At 45 um the strip has 45 / 0.048 = 937 tracks on M4 and 45 / 0.064 = 703 on
M6, 1,640 in all. The long wires take 54% of them, which leaves the rest for
the strip's own cells and the M6 power straps. A 35 um strip would put them at
70%.

North-south buses use M7, over the partitions or the centre channel. A
partition may widen into the 15 um ends (to about 117 um) if the first routed
run needs more area.

Clocking
--------

The ``core_clk`` tree enters at the south centre and runs up the central strip
to the eight partition clock pins and the top's flop groups. The top's tree
allows for the partitions' insertion delay from their timing views. The
``apb_pclk`` tree stays in the south edge strip.

The port budgets count from the mean clock arrival of the top's registers, and
the bus inputs may change at that mean (minimum delay 0). The first bus stage
stands at the west end of the strip, the farthest leaves from the root, and on
the stock tree it was clocked 39 to 54 ps after the mean at FF (run t4). Each
bus input then needed about 100 ps of hold delay, which at SS, where delay cells
are twice as slow, missed setup. The 576 first-stage registers therefore leave
the stock tree and get a branch of their own: a root buffer beside the clock
port, a buffer about every 50 um along the strip, four group buffers and 24
leaves of 24 registers, behind a chain of delay buffers chosen so that the stage
leads the mean by about 45 ps at FF once routed. Each partition's clock pin
gets a chain of its own, chosen so that its flops (the pin's arrival plus the
view's latency) lie within -12 to +8 ps of the mean at FF. The chains are tuned
on placement parasitics in the clock-tree stage (``flow/tmr_store/post_cts.tcl``),
and the bus branch's root and trunk nets are routed at double spacing, the tree
builder's rule, because coupling on its 160 um root wire made it 35 ps slower
in the routed extraction than in that estimate (run t8).

The second bus stage at the east end stays on the stock tree. A branch of its
own, tuned to the mean, was tried in run t12: with its 576 registers off the
tree, the tree builder built the 565 remaining register sinks with a
first-level buffer driving 12 leaves over much of the strip, whose leaves then
differed by up to 272 ps at SS, and paths between them missed setup by up to
95 ps. On the stock tree the stage is the register tree's farthest leaves, about
50 ps after the registers' mean at both corners, over the port-skew limit of 5%
of the period. The highest tree buffer whose cone is nine tenths that stage's
therefore takes its clock from a buffer further up its own path, the one that
brings the stage's farthest register nearest the mean at SS and FF in the
clock-tree stage's estimate: three buffers up in run t13, where the stage
stands within 23.3 ps of the mean at FF.

The bus pins sit on their layers' routing tracks, the even bits on every third
M4 track (0.144 um) and the odd bits on every second M6 track (0.128 um), both
rows centred on the strip. Off the tracks, every wire into a pin needs a jog,
and the detailed route of run t5 stood at 779 violations after five passes, 766
of them at the bus pins.

Inside a partition, each memory's ``wclk`` hangs on an inverted branch, made by
the inverter in ``tmr_sram_64x64``, and each ``rclk`` on an early branch that
leads the partition's flops by at least 45 ps at FF. Buffer delay roughly
halves from SS to FF, so the read clock is about 90 ps early at SS.

Read path
~~~~~~~~~

The critical path runs from each memory's read data through the class-time
select and the compare into the lane registers, 64 wide in each partition. The
memory view is typical only, so we time it with a 10% late derate at SS and mark
every figure that rests on it as an estimate.

=================================================  ===========
step (SS, 0.63 V, 100 C)                           ps
=================================================  ===========
memory clock to output, 218 typical + 10%          240
early ``rclk``                                      -90
read data to the lane                               30
class-time select, 8 to 1 by the entry's class      80
11-bit subtract                                     200
expired test and armed gate                         40
lane register setup                                 30
5% OCV                                              40
setup uncertainty                                   28
total                                               about 600 of 941
=================================================  ===========

The remaining 340 ps is for repair. Revision ``warn`` tests the window with a
second subtract of the same length beside this one, against the window's far
end, which each class adds once ahead of the partition's input register, where
the input has half the period; a window test after the subtract (the carry of
the lateness plus the window) missed by 55 ps at global route (run pw4). The top's longest path is the through bus
between its two stages, about 480 um. Unbuffered on M6 it has a
distributed delay of 0.38 x r x c x L^2 = 0.38 x 11.9 ohm/um x 0.18 fF/um x
(480 um)^2, about 180 ps, so two or three repeaters keep it well inside the
cycle.

Hold at the memories
~~~~~~~~~~~~~~~~~~~~

The memories need 50 ps of hold on every input at every corner, and hold
uncertainty adds 8 ps. With an ordinary early memory clock of 60 to 80 ps at
SS, the advance shrank to 32 to 43 ps at FF, and the 2,272 memory inputs of a
partition (16 x 142) came out at -1 to +10 ps of slack (R10). The clock plan
removes this:

- The 135 write inputs of each macro (enable, address, data and mask) are
  launched on the rising edge and captured on the falling edge, so they
  have half a cycle, about 470 ps, of hold margin, and the same half cycle less
  the 50 ps setup for setup.
- The seven read-address pins (enable and address) are launched about 25 ps
  after the flop clock at FF and captured by an ``rclk`` at least 45 ps early,
  which gives 25 + 45 - 58 = 12 ps of slack. Hold inside a partition reads 4 to
  6 ps worse in flat timing than alone, so 12 ps leaves room. A pin that still
  falls short takes a hold buffer, and the hold-buffer count is reported in
  every run.

The memory read data has 218 ps of clock to output even at FF, so the lane
registers have no hold concern.

Power grid
----------

The static drop limit of 2.5% per rail is shared 0.75% to the partition and
1.75% to the top, since the drops of the two levels add. The grid is checked at
the typical corner (0.7 V), which is also the memory view's voltage.

Partition
~~~~~~~~~

A partition has M1 and M2 rails on the cell rows, vertical straps on M5 and
horizontal straps on M6, with its supply pins on M6. The memories bring their
supply as horizontal M4 stripes, 18 for VDD and 19 for VSS, each 0.096 um wide
and 8.17 um long, and the M5 straps over them must carry each macro's current
down to those stripes.

=================================================  ==========================
item                                               value
=================================================  ==========================
macro power at full sweep                          1.5 mW
macro current                                      2.14 mA at 0.7 V
                                                   (2.38 mA at 0.63 V)
partition share of the drop                        0.75% x 0.7 V = 5.25 mV
V4 cut                                             11.8 ohm
cuts for half the share, 2.14 x 11.8 / 2.6         about 10 per rail
M4 stripe, 0.487 ohm/sq x 8.17 / 0.096             41 ohm end to end
stripe fed at one end, 0.119 mA x 41 / 2           2.5 mV
=================================================  ==========================

About ten V4 cuts per rail would already spend half the partition's share in
the vias of one macro (R9), and a stripe fed at one end alone spends as much
again. We therefore place M5 straps about 1 um apart over the memory columns,
alternating VDD and VSS, four of each over every 8.36 um macro. Each rail then
reaches every stripe of its own four times, which gives 4 x 18 = 72 cuts per
rail, about 30 uA a cut and 2.14 x 11.8 / 72 = 0.35 mV of via drop, and a
stripe tapped every 2.1 um drops 0.04 mV. Together that is under a tenth of the
share, and the rest is left for the M5 and M6 mesh from the partition pins.
Over the logic channels the M5 straps are sparser.

Top
~~~

The top adds M7 straps (0.544 um wide) that land on the partition M6 pins, and
M8 and M9 straps for power only. The supply comes from bumps of each rail on a
50 um pitch, and each bump is fed as its pad footprint on the M9 straps, not as
one point, because one point per bump read about 2.8% of static drop at the top
alone (R9).

=================================================  ==========================
item                                               value
=================================================  ==========================
block power, 1.7 W/mm2 x 0.156 mm2                 about 265 mW (estimate),
                                                   192 mW of it in 128 macros
block current at 0.7 V                             about 380 mA
bumps per rail, 500 x 312 / 50^2                   62
current per bump                                   about 6.1 mA
top share of the drop                              1.75% x 0.7 V = 12.25 mV
M8 straps                                          1.6 um wide, each rail
                                                   every 6.25 um
M9 straps                                          2 um wide, three 7 um apart in
                                                   a 16 um column under each
                                                   column of a rail's bumps
planning mesh drop, 0.13 x 6.1 mA x 3.1 ohm/sq     2.5 mV (0.36%), for straps of
                                                   1.6 um every 12.5 um
=================================================  ==========================

The factor 0.13 is the peak drop of a uniformly loaded resistive sheet in a
50 um bump cell, fed over a 16 x 16 um footprint, per unit of bump current and
sheet resistance, here with an effective sheet of 0.401 ohm/sq x 12.5 / 1.6.
It is a planning estimate, and ``signoff ir`` with the real bump sources
decides. The first routed top (run t6) had that plan, 1.6 um M8 and M9 straps
of each rail every 12.5 um, and read 2.47% of static drop: a 16 um pad then
covered one M9 strap of its own rail and one or two M8 crossings, and each
bump's 6 mA crowded into them. The grid now puts M9 only under the bumps,
each rail in 16 um columns of three 2 um straps (M9's widest wire) that no
strap of the other rail crosses, and M8 at twice the density. On the same
routed database that read 1.53% on VDD and 1.54% on VSS (run t7's grid
trial, an estimate). M8 and M9 carry no signal. The kit gives M8 and M9 no
resistance, so the flow sets them from the extraction rules before any drop
analysis.

Memory power view
~~~~~~~~~~~~~~~~~

The kit's view of ``fakeregfile_64x64`` gives each clock pin 1.345 pJ on every
edge. Both clock pins toggle in every cycle, so that is 4 x 1.345 pJ x
1.0625 GHz = 5.7 mW per macro, against the 1.5 mW at full sweep of the hand-off
sheet. The flow therefore uses a build-time copy of the view with its
internal-power tables scaled by 0.24, so that a macro clocked in every cycle
draws 1.5 mW together with its 0.13 mW of leakage. Every power and drop figure
that rests on this copy is an estimate.

RTL freeze
----------

The RTL is frozen at commit 818e711, the last commit that changed ``rtl/``. Runs
p3 to p6 of the partition and t3 to t5 of the top, which took this RTL through
scan, the clock trees and routing, called for changes to the floorplan, the
pins, the clock branches and the constraints, and none to the RTL. From the commit that declares the freeze on, a change to
``rtl/`` or ``sim/`` needs a reason from a sign-off report, a review finding or a
failing test, given in its commit message and in the design review. The warning
revision is no change to the base RTL: it is a patch in ``eco/`` applied to a
copy. Coverage of the bench is part of every landing's checks from the freeze
on.

One change has been made since the freeze: the scan chains' order at the top and
the lockup latches between partitions (``tmr_scan_lockup``), for the reason
given in the design review under "Changes after the RTL freeze".

