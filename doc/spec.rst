Scheat-DDE specification
========================

Scheat-DDE decodes Parquet DELTA_BINARY_PACKED pages of INT32 and INT64 values
and sends the values out eight to a 512-bit beat. A page holds its values in blocks of
128, each split into four miniblocks of 32. The front end stages the page, parses
every header and sends miniblock m of each block to lane m. Each lane unpacks its
miniblock and sums it before it knows the value the block starts from. The top
turns the four lane totals of a block into four bases, the lanes add their base
as they drain, and the top merges the lanes back into page order on a 512-bit
stream. The block is built in ASAP7 at 1.10 GHz (0.9091 ns) for the A0 revision
and brought to 1.15 GHz (0.8696 ns) for B0 by a timing ECO on the A0 databases.
C0 takes B0 to 1.20 GHz (0.8333 ns) by a second timing ECO. D0 is C0 with spare
cells in the base layers, and D1 changes two registers in metal alone on D0.

The ports and registers seen from outside are specified in *Interface*. The
ports between the partitions, the page format in full and the register map are
fixed in *Partition interfaces*, and this document does not repeat them.

======================== ========== ================ ============ ==============================
level                    placed     cells, estimate  synthesized  macros
======================== ========== ================ ============ ==============================
top ``scheat_dde``       once       12,000, then     35,712       none
                                    17,000
front end ``dde_front``  once       19,000           24,479       4 x ``fakeram_256x128``
lane ``dde_lane``        four times 20,000 each      19,697 each  4 x ``fakeregfile_64x64``,
                                                                  2 x ``fakeram7_64x256``
======================== ========== ================ ============ ==============================

The synthesized counts are from the first synthesis of each level, which keeps
every register by name (run record *Floorplan sizes from the first synthesis*).
The top's count predates the smaller output FIFO described under "Sizes".

The lanes are instances ``u_lane0`` to ``u_lane3`` of one module with no
parameter override, so all four share one netlist and one layout. The front end
is ``u_front``. Every macro is used through a wrapper (``sram_256x128``,
``rf_64x64``, ``sram_64x256``), and so are clock gates (``clock_gate``) and
synchronizers (``sync_2ff``, ``reset_sync``).

``LANE_RATE`` in ``dde_pkg`` is the number of values a lane unpacks a cycle.
The plan allowed 1 or 2 and left the choice to the first synthesis, taking the
rate whose lane lies nearer the 20,000 cells estimated. With every register
kept, the lane gave 19,811 cells at a rate of 1 and 22,095 at a rate of 2 (run
record *Floorplan sizes from the first synthesis*, section "Lane rate"), so
``LANE_RATE`` is 1. The block decodes 4 x ``LANE_RATE`` = 4 values a cycle, and
every goal below is a share of that figure. Where a statement holds only for a
rate of 2, it is given as what a rate of 2 would do.

The rate-2 derivative is the same RTL at ``LANE_RATE`` 2 on a new outline, for
the 8 values a cycle that the input bus carries up to width 31. ``LANE_RATE``
comes from the define ``DDE_LANE_RATE``, whose default is 1, and only the
derivative's design files set it, so every revision from A0 to D1 builds from
the same files as released. Its levels are these:

======================== ========== ===================== ================= ===================
level                    placed     configuration         synthesized       built from
======================== ========== ===================== ================= ===================
top ``scheat_dde``       once       ``scheat_dde_rate2``  35,972            a new netlist and
                                                                            floorplan
front end ``dde_front``  once       ``dde_front_rate2``   24,479 (as A0)    D0's layout, signed
                                                                            off again
lane ``dde_lane``        four times ``dde_lane_rate2``    22,094 each       a new netlist and
                                                                            floorplan
======================== ========== ===================== ================= ===================

The lane's and the top's counts are from their first synthesis at a rate of
2 (``make rate2-synth-dde_lane`` and ``make rate2-synth-scheat_dde``, every
register kept). The lane is 7,407 um2 with its macros, and its die is
152.928 x 91.26 um, the rate-1 lane's height and 14.688 um wider. The top
has 10,479 registers (8,387 at rate 1), mostly the output FIFO's four more
entries, and is 6% over the 34,000 cells that its limits estimate.

Pages and blocks
----------------

A page is one AXI4-Stream packet. Its header has four varints (block size 128,
four miniblocks, the value count N and the zigzag-coded first value), and then
come ceil((N - 1) / 128) blocks. A block is a zigzag-coded minimum delta, four
width bytes and four miniblocks of bit-packed deltas, least significant bit
first, each 4 x width bytes long. Only the page's last block can hold fewer than
128 deltas, and a miniblock with no deltas has no bytes at all. Value i + 1 is
value i plus the minimum delta plus packed delta i. The exact rules, the limits
and the error codes are in *Partition interfaces*, section "Page format as the
block reads it".

As an example, the INT32 values 7, 5, 3, 1, 2 make an 18-byte page, sent as one
input beat with ``s_axis_tkeep`` = 0x0003FFFF and ``s_axis_tuser`` = 0:

====== ======================= ============================================
bytes  value                   meaning
====== ======================= ============================================
0, 1   80 01                   block size 128
2      04                      four miniblocks
3      05                      N = 5, so one block
4      0E                      first value, zigzag 14 = 7
5      03                      minimum delta, zigzag 3 = -2
6 to 9 02 00 00 00             widths: miniblock 0 has 4 deltas at width 2,
                               miniblocks 1 to 3 have none
10     C0                      deltas 0 to 3 packed as 0, 0, 0, 3
11-17  00 x 7                  padding of miniblock 0 up to 32 x 2 bits
====== ======================= ============================================

The prescan finds one block at byte 5 and the page's end at byte 18, exactly
where the value count puts it. Lane 0 gets the 8 bytes of miniblock 0 with a
descriptor of minimum delta -2, width 2 and count 4. It adds the minimum delta
to each packed value (-2, -2, -2, 1), keeps the running sum (-2, -4, -6, -5) and
sends the total -5. Lanes 1 to 3 get descriptors with a count of zero and send
totals of 0. The scan starts the page's first block from the first value, 7, so
the bases are 7, 2, 2 and 2. Lane 0 drains one beat, 7 + (-2, -4, -6, -5) =
(5, 3, 1, 2). The merge puts the first value in slot 0 and the lane's values one
slot further on, so the page leaves as one beat holding 7, 5, 3, 1, 2 in slots 0
to 4, with ``m_axis_tkeep`` = 0x000000FFFFFFFFFF and ``m_axis_tlast`` set.

Front end
---------

Staging window
~~~~~~~~~~~~~~

``front_ingress`` registers the page input and writes one 256-bit word a cycle
into the staging window, a 16 KB ring of 512 words in four single-port
``sram_256x128``. Even words sit in macros 0 and 1 (128 bits each) and odd words
in macros 2 and 3. The writer and the mover both walk the ring in order, so they
alternate between the two pairs and each macro sees one access a cycle. When
both want the same pair in one cycle, the write waits a cycle in a holding
register, and from then on they alternate. Every page starts in a new word,
because a page's last beat is never shared with the next page. A word is freed
once the mover has read all of it, or by the page-end event described below, and
the input stops while the ring has no free word.

Prescan
~~~~~~~

``front_prescan`` parses the page header and every block header from the input
beats as they are written. The next header's position is this header's position
plus its length plus four times the sum of its widths, where the widths of
miniblocks past the page's value count are taken as zero whatever their bytes
say. This loop closes in two cycles from the header's first byte, and the
minimum delta's zigzag decode sits off the loop.

The prescan keeps a small store of the beats that the header being parsed can
still reach, because a header (at most 14 bytes) may straddle two beats. It
takes a new beat only when no held beat that it still needs would leave the
store. Short blocks can therefore hold the input back. INT32 blocks of width 0
are 5 bytes long, so a beat can hold six headers and takes about 12 cycles to
parse. Those six blocks still take 192 cycles in the lanes at a rate of 1, so
the input never sets the pace. A block of more than four beats is parsed long before the next header
arrives, so at the widths that fill the input bus the prescan never stalls it.

A block header that starts in the last 13 bytes of the newest beat waits for
the next beat, since its 14 bytes may not all be in. (The page header's
fields start within the page's first 16 bytes, so they never wait so.) From E0 on it is also parsed from the bytes at hand in any cycle in
which no beat comes in, so a paused input holds back no block whose bytes are
all taken. Should those bytes fall short, the header waits for the next beat
as before. A stream that keeps coming never takes this path, so it costs no
cycle.

Every header is range-checked as it is parsed (block size, miniblock count,
a value count of at most 2^31 - 1, widths, varint lengths), and a page whose
``s_axis_tlast`` comes before the last byte of its page header or last block
is truncated. Bytes after the last block are dropped without an error. On the
first fault the prescan releases no further block, sends a page-end event that
carries the error code and the number of good blocks, and drops the rest of
the page's input up to ``s_axis_tlast``, taking it at the normal rate.

From E0 on the page-end event goes out as soon as the page's output is fixed:
once its last block is released (its page header, for N of 0 or 1), or at its
first fault. The bytes after that point are dropped and never written to the
window, so the event already covers every word of the page, and the merge can
finish the page while those bytes are still arriving or the input is paused.
A0 to D1 send it only once ``s_axis_tlast`` has been taken, so there a page's
last miniblock, its extra beat and its error beat wait for the page's last
input beat.

The prescan releases a block descriptor to the mover only once all the block's
bytes are in the window. It also sends two page events for every page, a start
event once the page header is parsed or has failed (first value, value count,
type) and an end event (error code, good blocks). Descriptors and page events
reach the mover in one queue in page order.

Mover
~~~~~

``front_mover`` takes the block descriptors in order, reads the miniblocks'
words from the window and realigns them with a 32-byte rotator over two
consecutive words. Within a block the four miniblocks go out back to back on
the shared lane bus with no padding, and each block starts at byte 0 of a new
bus word. A word that ends one miniblock and starts the next is written to both
lanes in one cycle. Two miniblocks of one lane lie in different blocks, so they
never share a word. Each descriptor carries the byte at which its miniblock
starts in its first word (``lane_dstart``).

For example, INT64 miniblocks of width 33 are 132 bytes long. Miniblock 0
starts at byte 0 of bus word k, fills words k to k + 3 and the first 4 bytes of
word k + 4, and miniblock 1 starts at byte 4 of word k + 4, which lanes 0 and 1
take in the same cycle. The block's 528 bytes take 17 bus words, where
miniblocks padded to whole words would take 20. Starting every block on a new
word costs up to half a word per block at odd widths above 32. At width 33 that
is about 2% against the input bus, which carries the block in 16.7 to 16.9
beats, and at a rate of 1 the lanes hide it.

Every lane gets a descriptor for every block, a count of zero included, so all
four lanes see the same sequence of blocks. The mover writes a word to lane L
only while it holds a word credit of L, and pushes a descriptor only with a
descriptor credit of L. It forwards the page events to the top after the page's
last descriptor. It pushes a page's first value into the scan's first-value
queue together with lane 0's descriptor of the page's first block, so a page
whose first block fails pushes none. It also acts on each page-end event itself
and frees the window up to the page's last word. Without this, the words of a
page with no blocks, and the dropped bytes at the end of any page, would never
be freed.

Lane
----

``lane_ingress`` registers the lane bus and writes each word that is meant for
this lane into the miniblock buffer, four ``rf_64x64`` side by side (64 entries
of 256 bits, 2 KB). Both macro ports run on ``core_clk``.

``lane_unpack`` is a funnel unpacker. It reads at most one entry a cycle into a
two-word bit window, starts at the descriptor's start byte and extracts
``LANE_RATE`` values of width 0 to 64 a cycle. A miniblock of width w takes
(start + 4 w + 31) / 32 entries, and each entry's word credit goes back once its
last bits are read. Width 0 uses no entry, and every delta is then the minimum
delta.

``lane_accum`` adds the minimum delta to each value one stage ahead of the
running local prefix sum, so at a rate of 1 the loop is a two-input 64-bit add.
A rate of 2 would need sum + d0 + d1 for each pair, and the RTL then forms
d0 + d1 a stage ahead to keep the loop a two-input add. Values past the
miniblock's count are dropped, and the total is the sum of the counted values
modulo 2^64. INT32 pages use the same 64-bit arithmetic, because only the low
32 bits are kept at the output.

``lane_result`` packs four sums into a 256-bit word and writes the result
buffer, two ``sram_64x256`` that hold 16 miniblocks of sums. Macro A holds values
0 to 3 and macro B values 4 to 7 of each group of eight, so one read of both
gives a whole output beat. Reads win, and a finished word waits in a write
buffer of six entries for a cycle without a read. The unpacker holds a credit
for each entry and stalls when it has none. At a rate of 1 a word takes four
cycles to fill, so two miniblocks drained back to back, which take both macros
for up to eight cycles, leave about two words waiting. A miniblock must never
be drained while one of its words still waits in the buffer, to avoid draining
a stale sum. The miniblock's total goes to the top as
soon as it is known. A lane starts a miniblock only while it holds a total
credit, so at most four totals of each lane wait in the top.

``lane_fixup`` keeps a two-entry base queue, one for the miniblock being drained
and one for the next. It prefetches the first eight sums of the next miniblock
with a nonzero count into a group register, and once it holds them and the
base it sends one ``drain_ready`` pulse. After a grant at its ``drain_grant``
pin in cycle g it adds the base with eight 64-bit adders and drives one 512-bit
beat a cycle from cycle g + ``DRAIN_LATENCY`` (3) on, ceil(count / 8) beats,
with no further handshake. The later groups are read one a cycle behind the
first. INT32 results are
sign-extended from bit 31. The base credit goes back after the last beat, or
at once for a miniblock with a count of zero, which is retired without a
``drain_ready`` pulse.

Top
---

Scan
~~~~

``dde_scan`` keeps a four-entry total FIFO for each lane. When all four totals
of a block are in and it holds a base credit of every lane, it forms the
exclusive bases in two pipeline stages and sends all four in one cycle:

* base 0 = C
* base 1 = C + T0
* base 2 = C + T0 + T1
* base 3 = C + T0 + T1 + T2

Here T0 to T3 are the lanes' totals and C is the carry from the previous
block, and the carry for the next block is C + T0 + T1 + T2 + T3. At a page's
first block (the totals carry ``tot_first``), C is taken from the first-value
queue instead.
The scan then returns one total credit to each lane, and a first-value credit
when it used one. Without the base credit, an output stall would let block
k + 1's bases overwrite block k's before lane 3 had drained, and lane 3's values
would come out too large by a whole block's sum.

Merge and output FIFO
~~~~~~~~~~~~~~~~~~~~~

``dde_merge`` takes the page events in order and builds each page's output. It
counts the ``drain_ready`` pulses of each lane and grants the lanes in miniblock
order, skipping miniblocks with a count of zero. It grants only when the output
FIFO has room for the whole miniblock on top of every beat already granted, so
``m_axis_tready`` never reaches a lane. Grants are spaced so that the beats of
two lanes never meet.

The page's first value goes in slot 0 of its first beat, and every lane beat is
then shifted by one value slot, with slot 7 carried into slot 0 of the next
output beat. Only a page's last miniblock can be partial, so the shift is the
same for every beat of a page and no variable rotator is needed. A page of N
values has ceil((N - 1) / 8) lane beats and ceil(N / 8) output beats. When N is
1 modulo 8, the last output beat holds only the carried value and has no lane
beat of its own. For that beat the merge reserves a FIFO place and delays the
next grant by a cycle. A page of 129 values, for example, gets 16 lane beats and
leaves in 17 beats.

A page with an error ends after the values of its good blocks with one beat that
carries ``m_axis_tlast``, ``m_axis_tuser`` and no kept bytes. Every good block
of such a page comes before the faulty one and is therefore full, so the page
sends 1 + 128 x (good blocks) values before that beat, and the carried value
makes a beat of its own. A page of zero values, or one whose page header
failed, is that one beat alone (without ``m_axis_tuser`` for N = 0).

The output FIFO is a ring of ``DRAIN_LATENCY`` + 10 - 8 / ``LANE_RATE`` places
(5 at a rate of 1, 9 at a rate of 2), then a skid register and the port
register. A beat leaves the ring whenever the skid register is free, into the
port register if that is free and into the skid register if not, and its place
counts as free for the grant decision from then on. ``m_axis_tready`` therefore
decides only whether the port register keeps its beat, and it loads about 530
flops rather than the ring's read mux, pointers and free-space count. An empty
FIFO passes a beat from the merge register to the port register in one cycle.

Registers
~~~~~~~~~

``apb_bridge`` is the APB side, on ``apb_clk``, and ``dde_regs`` holds the
control, status, sticky error and counter registers in the core domain. They
talk through a four-phase request and acknowledge handshake with a ``sync_2ff``
in each direction, so either side coming out of reset finds the other idle:

1. The bridge loads the address, write data and direction into registers one
   cycle before it raises the request. These registers have no reset and hold
   until the handshake ends.
2. The core sees the request, performs the whole access, loads the read-return
   register on a read and raises the acknowledge.
3. The bridge sees the acknowledge, ends the transfer with ``apb_pready`` and
   drops the request.
4. The core sees the request fall and drops the acknowledge, and the bridge sees
   that before it starts the next access.

A transfer therefore takes about four ``apb_clk`` cycles of wait states
(estimate). The read-return register has no reset and loads only on a read, so a
read whose acknowledge is already on its way when the core resets still returns
the value read. While the bridge sees the core in reset, it ends every access
with ``apb_pslverr`` and no effect.

The merge's counter events (a page's last beat, an error page and the kept
values of a beat) take two registers across the die before ``dde_regs`` adds
them, because the counters sit far from the output FIFO. A counter therefore
includes a beat from the second ``core_clk`` edge after the one at which the
beat left.

From D1 on the page event is registered at the first of those registers only
when the error event is low, so PAGE_COUNT counts good pages, and ID reads
0x0DDE0002 (*Interface*, section "Registers"). The RTL in ``rtl/`` stays the
frozen A0 to D0 design. D1's RTL is that design with ``eco/d1_rtl.patch``
applied, and its testbench is ``tb/`` with ``eco/d1_tests.patch``. ``make``
applies both to a copy under ``build/d1/src`` (``make d1-src``), from which
D1 is synthesized and verified, so every earlier level's netlist is built from
files that D1 never touches.

Pass-through
~~~~~~~~~~~~

``dde_passthru`` delays all 513 bits of ``nbr_in`` by exactly two ``core_clk``
cycles, with no reset and no clock gate. Its first stage sits in the north edge
strip and its second in the south strip.

Port gating
~~~~~~~~~~~

Both resets are asserted asynchronously and released through a ``reset_sync``
in their own domain, and every other register uses a synchronous reset from that
output, because ASAP7 has no scan flop with an asynchronous clear. A synchronous
reset alone would leave a ready or valid high until the next edge and complete
one more transfer after the pin falls. So each port handshake is ANDed with a
``reset_sync`` output and drops as the pin falls. The page input and the result
output lie on opposite edges, and each has its own core synchronizer next to
its pins. ``s_axis_tready`` and ``s_axis_tvalid`` into the front end are gated
by the core ``reset_sync`` (``u_core_reset``) in the west strip, which also
feeds the rest of the core through one more register. That register has a copy
for each block it resets (the front end, each lane, the scan, the merge, the
bridge's core side and the register file), so that each copy stands by its
block's registers. ``m_axis_tvalid`` and the
ready into the merge are gated by ``u_output_reset`` by the east edge, and
``apb_pready`` by the APB ``reset_sync``. The top also gates ``s_axis_tvalid``
into the front end, and ``s_axis_tready`` at the port, with ``CTRL.enable``.

The path from each reset pin through its synchronizer's clear to the port must
fit in one period of the pin's clock with the port's budget outside, so that
the source sees the port low a period after the pin falls. At E0's 833.3 ps
that leaves 433.3 ps to ``s_axis_tready``, 483.3 ps to ``m_axis_tvalid`` and
6.0 ns to ``apb_pready``. The reset pins enter near the clock pins on the
north edge, so the path to ``s_axis_tready`` crosses from x 239 um to the
page input's low corner of the west edge, about 450 um, and it is the
tightest of the three.

Flow control
------------

Every queue that crosses a partition boundary is guarded by credits, returned as
registered one-cycle pulses, and no ready signal crosses a boundary
combinationally.

================== ================== =================== ===================================
credit             held by            after reset         returned when
================== ================== =================== ===================================
lane words         front end, a lane  ``LANE_WORDS`` 64   the lane has read an entry's last bits
lane descriptors   front end, a lane  ``LANE_DESCS`` 4    the lane starts unpacking a miniblock
totals             lane               ``TOTAL_CREDITS`` 4 the scan takes the block
bases              scan, a lane       ``BASE_SLOTS`` 2    the lane drains a miniblock's last beat
                                                          or retires a zero-count one
page events        front end          ``PAGE_QUEUE`` 4    the merge takes an event
first values       front end          ``FIRST_QUEUE`` 4   the scan takes a page's first block
================== ================== =================== ===================================

The drain has no credit. The merge counts ``drain_ready`` pulses and grants only
a lane with a pulse in hand and only with room in its own FIFO.

A page with no blocks (N of 0 or 1, or a failed page header) gives the lanes no
work, so nothing downstream of the front end slows it, and a run of such pages
with ``m_axis_tready`` low would overflow the page queue. The page-event credits
stop this. The front end stops taking input when it must send a page event and
holds no credit for it, so such pages wait at the input until the merge has
closed earlier pages. Their window words are freed by the page-end event that
the mover also receives.

Latency and throughput
----------------------

From a block's last lane total to its first output value the limit is 12 cycles
without back-pressure. The table follows one block, taking cycle 0 as the cycle
in which the last total is at the lane's ``tot_valid`` pin. The lane announces
the block with a ``drain_ready`` pulse, so the path makes two round trips
through the top.

===== ============== ======================================================
cycle unit           register holding the block
===== ============== ======================================================
0     lane           total register (lane output)
1     scan           head of the total queue (top input)
2     scan           stage A adders
3     scan           base registers (top output)
4     lane           base register (lane input)
5     lane           ``drain_ready`` register, which feeds the merge's grant
                     decision directly
6     merge          grant register, ``drain_grant`` = g (top output)
7     lane           grant register (lane input)
8     lane           prefetched first eight sums, base added
9     lane           drain register, g + ``DRAIN_LATENCY`` (lane output)
10    merge          merge register (select, shift and pack)
11    output FIFO    port register and ``m_axis_tvalid``, because an empty
                     FIFO passes the beat straight to it
===== ============== ======================================================

The top-level unit bench, which uses stand-ins with the partitions' port timing,
asserts the limit and measured 11 cycles at commit 34e7fce
(``block_latency_cycles``). That leaves one cycle, so the top's long wires on
this path (totals, bases, ``drain_ready`` into the grant decision, grants and
the drain buses) must each close in one cycle.

In steady state a lane unpacks a full miniblock in 32 / ``LANE_RATE`` cycles,
so a block gives 4 x ``LANE_RATE`` values a cycle, 4 at a rate of 1. The output
carries up to eight a cycle and the lane bus one word a cycle. A block of width
w with a header of h bytes (5 to 14) is 16 w + h bytes, so the input bus allows
4096 / (16 w + h) values a cycle:

========== ===================== ====================== ======================
width      input bus allows      rate 1, as built       rate 2 would give
========== ===================== ====================== ======================
0 to 31    8.1 and more          4, lanes               8, lanes
32         7.8 to 7.9            4, lanes               7.8 to 7.9, input bus
33         7.6 to 7.7            4, lanes               7.5, lane bus
63         4.0                   4, lanes               4.0, input bus
64         3.95 to 3.98          3.95 to 3.98, input    3.95 to 3.98, input
                                 bus                    bus
========== ===================== ====================== ======================

At a rate of 1 the lanes set the pace up to width 63, and the input bus only
at width 64, by 0.5 to 1.4%. The goals are shares of 4 x ``LANE_RATE``. The
sustained workload (at least four pages of 64 blocks, INT32 and INT64, widths
drawn from 0 to 32, output always ready) must reach 0.9875 of it (3.95 values a
cycle), and two pages of width-32 blocks must reach 0.96 (3.84). A run at
widths 33 to 64 (two INT64 pages of 32 blocks) must come within 2% of the
lower of 4 x ``LANE_RATE`` and the input bus's rate for its pages, and so must
the runs of width-28 to width-32 pages in the header test.

A rate is the values of the measured pages over the longer of two spans, the
input span (first input beat to last input beat) and the output span (first
output beat to last output beat), so the pipeline's fill latency is not counted
as throughput. The header test's pages stream behind others, so each width is
measured from the last output beat of the page before to its own last output
beat. The testbench runs at commit 34e7fce gave:

=================== ============================ ========== =================
run                 figure                       measured   goal
=================== ============================ ========== =================
``+test=workload``  ``values_per_cycle``         4.0000     3.95
``+test=workload``  ``values_per_cycle_w32``     4.0015     3.84
``+test=wide``      ``values_per_cycle_wide``    4.0285     3.92 (limit 4,
                                                            input bus 5.2967)
``+test=headers``   widths 28 to 32              4.0020     3.92
=================== ============================ ========== =================

Sizes
-----

The output FIFO is sized for the built rate. The other sizes were derived for
a rate of 2 and are estimates. A rate of 1 doubles the time a miniblock spends
in its lane, which leaves them more room.

Output FIFO
    A beat's place is reserved when its grant is decided (cycle d). The grant
    register holds the grant at d + 1, the lane drains the beat at
    d + 1 + ``DRAIN_LATENCY`` and the merge register holds it at
    d + 2 + ``DRAIN_LATENCY``, the cycle in which it leaves the ring. Its place
    is free for a decision at d + 6, and beat k of a miniblock frees its place
    at d + 6 + k. The lanes want a grant every 8 / ``LANE_RATE`` cycles. At a
    rate of 1 a grant at d finds only beat 3 of the grant at d - 8 still
    reserved, so with its own four beats it needs 5 places. At a rate of 2 it
    would also find the four beats of the grant at d - 4, and need 9. Both are
    ``DRAIN_LATENCY`` + 10 - 8 / ``LANE_RATE``. The skid and port registers
    take only beats whose place is already free, so they add nothing to this
    loop. With 4 places the workload drops to 3.55 values a cycle in both the
    top-level unit bench and the top testbench. The N = 1 mod 8 beat and the
    error beat take the place of a delayed grant and need no more.

    The ring, skid and port registers hold 7 x 522 flops, about 3,650. The
    first synthesis had ten places (nine entries and the port register), so
    the change saves about 1,560 flops (estimate, not yet synthesized).

Total FIFOs
    Four entries a lane, one for each total credit. Totals wait there while the
    scan lacks a base credit, and four let a lane unpack ahead of the drain by
    enough to absorb the lanes' offset (lane 3 gets its words up to three
    quarters of a block after lane 0) and short output stalls. The credit round
    trip (about four cycles) is far shorter than the 32 cycles a lane spends on
    a miniblock at a rate of 1, so the credits never slow a lane in steady state.

Base slots
    Two a lane, for the miniblock being drained and the next. The second slot
    lets the next miniblock prefetch and send ``drain_ready`` while the first
    drains, so grants to a lane can follow each other.

Page and first-value queues
    Four entries each. A page has two events, so the page queue holds about two
    pages. From the mover's page-end event to the page's last beat takes about
    50 cycles, so pages of a few blocks or more run at full rate, and shorter
    pages can slow down, which no goal covers. The first-value queue is read
    when the scan takes the page's first block, at least one miniblock's
    unpacking (32 cycles at a rate of 1) after the mover pushes the value, and
    four entries cover that even for pages of one block.

Lane buffer
    64 entries, the depth of one ``rf_64x64``. A miniblock of width 64 takes up
    to 9 entries. The buffer holds the words of the miniblock being unpacked,
    of the four whose descriptors the lane holds, and of at most two more
    blocks, because the mover pushes a block's words together with its
    descriptor and its descriptor queue has two places. That is seven
    miniblocks, at most 63 entries, so the word credits never run out before
    the descriptor credits do (the lowest credit seen in any run is 7).

Descriptors
    Four a lane. The credit round trip is about five cycles (lane credit
    register, front-end input register, mover, descriptor register, lane input
    register), against 32 cycles per full miniblock at a rate of 1. The rest lets the mover
    run a few blocks ahead of a lane while it serves the other three.

Result buffer
    16 miniblock slots of 32 sums (64 entries in each macro, four sums an
    entry). A lane holds at most one miniblock being unpacked, four whose
    totals wait in or travel to the top, and two with a base in the lane, so no
    more than seven slots are ever in use and the buffer cannot overflow.

Write buffer
    Six credited entries. At a rate of 1 a word takes four cycles to cut and
    five more stages to complete, so with no reads at most three credits are
    out. Reads come from the fixup alone, at most four a miniblock, and the
    merge grants a full miniblock only when its output FIFO has four places,
    so grants come at least eight cycles apart and a lane reads in at most
    four of every eight cycles while it makes one word every four. The
    credits therefore never run out at a rate of 1 (the lowest seen is 2 of
    6), the stall path is unreachable, and a mutant in it survives.

    At a rate of 2 a word takes two cycles, about four credits are out
    without reads, and a drain's four reads can take the last two. The
    credits then run out, but as a rule in the cycle that cuts a word's
    second pair, whose credit is already held, and one comes back before the
    next word starts. The unpacker must not wait in that cycle, or the lane
    comes out a cycle later each time.

Clocks, resets and modes
------------------------

==================== ========== ================================ ==========
clock                port       functional                       shift
==================== ========== ================================ ==========
core clock           core_clk   0.9091 ns (A0), 0.8696 ns (B0),  10 ns
                                0.8333 ns (C0, D0, D1)
APB clock            apb_clk    10 ns, asynchronous to core_clk  10 ns
==================== ========== ================================ ==========

Setup uncertainty is 25 ps on ``core_clk`` and 300 ps on ``apb_clk``, and hold
uncertainty 8 ps on both. Timing is signed off at SS (0.63 V, 100 C) for setup
and at SS and FF for hold, with 5% OCV on cells and nets.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, ``core_clk`` runs at 100 MHz and shifts the fifteen core
chains, and ``apb_clk`` shifts the one APB chain (chain 15). Clock gates take
``scan_en`` on their test enable, and ``test_mode`` holds every synchronized
reset inactive. The ``reset_sync`` flops and the first stage of every
synchronizer stay off the chains. The chains are listed in *Partition
interfaces*, section "Scan chains".

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of one domain alone leaves the other domain working.

Core reset alone
    Within one ``core_clk`` period of ``core_rst_n`` falling, budgets outside
    included, ``s_axis_tready`` and ``m_axis_tvalid`` are low (section "Port
    gating"). Every page in flight is lost, including a page
    partly sent on ``m_axis``, which is not completed. After the reset the
    source must restart at a page boundary, with a page's first beat. The
    registers return to their reset values. APB accesses to them end with
    ``apb_pslverr`` and no effect until the bridge sees the core out of reset,
    except that a read whose acknowledge was already on its way returns the
    value read. The pass-through has no reset and keeps running.

APB reset alone
    Decoding goes on, and the registers keep their values because they live in
    the core domain. A transfer in flight is abandoned. The core performs a
    write caught in the reset either whole or not at all, because the address,
    data and direction it reads have no reset and do not change while its
    request is up. ``apb_pready`` falls within one ``apb_clk`` period of ``apb_rst_n``.

Both resets
    Everything but the pass-through returns to its reset state, and the two may
    be released in either order.

Reset lengths
~~~~~~~~~~~~~

Each reset must be held for at least four ``apb_clk`` periods (40 ns), the
longer of what its own domain and the handshake need.

The core reset must reach the bridge, which then ends a pending access and drops
its request before the core leaves reset. The reset can fall anywhere in an
``apb_clk`` period (1 period), crosses the ``sync_2ff`` (2 periods), and the
bridge drops its request on the next edge (1 period), 4 periods in all. The core
logic itself needs far less. The ``reset_sync`` output falls at once, each
partition registers it once, and every register clears on the next edge, about
three ``core_clk`` cycles (2.7 ns). On release the ``reset_sync`` adds two more
core edges, as long as the core's request synchronizer needs to pass the
dropped request, so the core finds the bridge idle when it leaves reset.

The APB reset must let the core see the request fall and drop its acknowledge,
and that low acknowledge must cross back before the bridge leaves reset. The
request register clears at the first ``apb_clk`` edge (1 period). The core sees
it fall through its ``sync_2ff`` and drops the acknowledge in about three
``core_clk`` cycles, which we round up to 1 period. The bridge's ``sync_2ff``
then needs 2 periods, 4 periods in all.

Both resets together need the same 40 ns, with both clocks running.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` rises, ``s_axis_tready`` rises within a few ``core_clk``
cycles (the ``reset_sync`` stages and the partition's reset register), and a beat
offered in the first cycle simply waits for it. The bridge learns that the core
has left reset through its synchronizer, within four ``apb_clk`` periods. An APB
access in that time ends either with ``apb_pslverr`` and no effect or normally,
and later ones end normally. After ``apb_rst_n`` rises the core is idle, so an
access in the first cycle waits for ``apb_pready`` while the ``reset_sync``
releases and then completes normally.

Floorplan
---------

The data flow runs west to east. The front end stands against the west edge over
the full height, its four SRAMs in a 2 x 2 array against its west side with
their pins facing east to its logic. East of it the four lanes sit in two rows
around a horizontal top spine that runs from the front end to the east edge,
lanes 0 and 2 in the north row and lanes 1 and 3 in the south row. Each lane has
its macros in a row along the edge away from the spine and its pins on the two
edges toward the die's centre, where the lane bus, the totals and bases and the
four drain buses meet the scan and the merge. The merged beats run east to the
output FIFO by the east edge.

======= ======== =============== ============================================
lane    row      orientation     pins face
======= ======== =============== ============================================
0       north    R0              south (spine) and east (centre)
1       south    MX              north (spine) and east
2       north    MY              south (spine) and west (centre)
3       south    R180            north (spine) and west
======= ======== =============== ============================================

Utilization is the standard-cell area (taps and buffers in, fill and decap out)
over the core less the macros, so a region's area is its macros plus its cells
at the required utilization. The plan's sizes were estimates. The first
synthesis and placement replaced them (run record *Floorplan sizes from the
first synthesis*):

============= ============== ============== ============== =================== ===========
region        cells, plan    size, plan     cells,         size, placed        utilization
              (estimate)     (estimate)     synthesized                        placed
============= ============== ============== ============== =================== ===========
lane          3,000 um2      128 x 82 um    3,126 um2      138.24 x 91.26 um   47.0%
front end     2,800 um2      54 x 208 um    3,912 um2      70.632 x 227.34 um  48.6%
top           4,200 um2                     5,226 um2
die                          344 x 210 um                  387.1 x 229.5 um
============= ============== ============== ============== =================== ===========

Every level's cells need about 40% more area than estimated, once scan flops,
taps and repair buffers are placed, so the plan's 344 x 210 um die grows to
387.1 x 229.5 um. The top's cell count is also twice its estimate. The plan put
it near 17,000 cells from its flops (about 5,200 in the output FIFO, 1,026 in
the pass-through, 1,000 in the total FIFOs and about 2,000 more). The first
synthesis gave 35,712 cells and 9,940 registers, close to that flop budget,
and the output FIFO's muxes and the scan adders make up the rest.

The spine is sized from the cut through the die's centre. Over the lanes the top
has only M7, which runs north-south, so every east-west top wire must cross the
centre line inside the spine: the lane bus to lanes 2 and 3 (about 340 wires),
one 512-bit drain bus, the scan's totals and carry (about 130), and the
grants and credits, about 1,000 in all. The horizontal layers give:

* M4, 48 nm pitch: 20.8 tracks per um
* M6, 64 nm pitch: 15.6 tracks per um, less about a sixth under the power
  straps, 13.0
* M2, seven tracks per 270 nm row: 25.9 tracks per um, of which we count a fifth
  because the spine's own cells use the rest, 5.2

That is 39 tracks per um, and 29 after the global router's layer adjustment of
0.25, so the 1,000 wires need 34 um of spine.

From south to north, a 1.08 um margin, a 5.4 um south strip, a lane row of
91.26 um, the spine of 34.02 um, the north lane row, the 5.4 um north strip and
the margin give 229.5 um, and the front end spans the core's height inside it.
From west to east, the margin, the west strip for the page input (16.2 um),
the front end (70.632 um), a 4.32 um channel to the lanes (APB request and
acknowledge), two lane columns of 138.24 um, the east output strip (17.28 um)
and the margin give 387.1 um. Plain channels are at most 12 um wide. The lanes'
width is set by their macro row, so the ratio is 1.69 rather than 1.6.

The first layouts changed these sizes. The spine grew to 57.78 um, because the
router's guides counted about 1,860 nets across the centre, and the die is now
387.072 x 253.26 um (98,032 um2, 1.53 times as wide as tall, run record *Top
to a clean route*). The east lane column is mirrored about y, and a mirrored
lane's pins must still stand on the top's routing tracks. The lane's pins are
therefore on M3 alone, the west column starts on a multiple of 0.036 um, and the
east column ends 0.018 um past one. The columns stand 2.142 um apart, so that
their centre lines are 26 M7 strap pitches apart (to 0.018 um) and share the
top's centre straps (see the power grid), and the west column starts at
91.332 um, which leaves a 3.42 um channel beside the front end and a 16.04 um
east strip whose rows are kept. The front
end's pins are on M4 and M6, so it stands on a multiple of 0.192 um, where
those two track grids meet. In front of the lanes' pins the spine's first six
rows are left empty, so that the wires leaving the pins can turn there.

The pass-through runs on M7 over the west lane column, away from the centre. Its
first stage is in the north strip and its second in the south strip, so the 513
wires have a full cycle between the stages and only a few micrometres to each
port. Each stage takes ten rows, with each bit's INVx11 in the five rows under
the first stage. The north strip also holds the APB bridge next to its pins near the west
corner, and the south strip the test ports' buffers.

============================ ==========================================
ports                        edge
============================ ==========================================
page input                   west
result output                east
``nbr_in``                   north, over the west lane column
``nbr_out``                  south, over the west lane column
APB                          north, near the west corner
clocks and resets            north
test                         south
============================ ==========================================

Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power
only.

Power grid
----------

Every level has M1 and M2 rails under the standard-cell rows and M6 straps. The
partitions strap their rails with M5 every 5.4 um. The top uses M3 straps every
10.8 um instead, joined to M6 by single-row via stacks where they cross, since
the M5 straps' via stacks at every row took the M4 tracks of exactly the gcells
in which the spine's east-west wires overflowed. The top adds M8 and M9 over the
whole die, 2 um straps of each net, and reaches the partitions' M6 straps
through M7 straps, 0.608 um wide, a VSS and VDD pair every 5.4 um. Sign-off's
drop analysis draws a partition's current at the middle of each of its supply
pins, which lies on the partition's vertical centre line, so the grid is
drawn against the two lane columns' centre lines, 140.38 um apart. One M7
pair stands astride the west column's line and falls on the east one's to
within 0.02 um. The M9 pairs stand every 8.774 um, a sixteenth of that
spacing, with a pair astride both lines, and the M8 pairs every 10 um. The
bumps (16 um pads) sit on every fourth crossing of a net's M9 and M8 pairs,
35.1 um by 40 um, so that every lane has a bump column of each net 1.8 um
from its centre line. The edge strips, where the pass-through's 1,026 flops and 513 INVx11
sit, have an M3 strap pair every 5.4 um and two M6 straps of each net, since
their cells reach M6 only through single-cut stacks.

On the front end's RAMs, the M4 pads of the vias onto the 0.096 um supply bars
are cut to 0.072 um, because the deck forbids M4 shapes whose height is an even
multiple of M4's width.
The 3% static drop limit is shared out between the levels, whose drops add: 2%
for the top and 1% for each partition. For IR analysis each single-port macro
draws 4 mW and each ``rf_64x64`` 1.5 mW, so the macros draw 16 mW in the front
end and 14 mW in each lane. Sign-off adds these figures to each macro's
Liberty power, which comes from a typical-only model, so every power and
static drop figure of the block is an estimate.

Clock trees
-----------

Each level builds its own ``core_clk`` tree. The SRAM clock
pins are on the same tree as the registers around them, so a macro's access is
timed against the registers that launch and capture it. Each partition's
insertion delay, measured at its ``core_clk`` pin, is a target for the top's
tree, which delays its own registers to match so that registers on both sides of
a partition port are clocked together. On run 35's layout the partitions'
mean register insertion delays were 153.9 ps (lane) and 172.7 ps (front end)
at SS, and 92.3 ps and 103.6 ps at FF, and the top's registers came 328.6 ps
and 201.8 ps after the clock pin (310.3 ps and 187.2 ps on the frozen A0
layout). The top's tree reads them from the partitions' timing views
and brings each partition's registers within 25 ps, the clock uncertainty, of
the top's own (own clock check, run record *The project's own checks*). ``apb_clk`` has a small tree of its own
in the top, for the bridge and the APB chain.

Timing
------

Every partition port is registered on both sides, with only buffers between a
port register and its pin, so each top-level wire gets most of a cycle. The
exception is ``drain_ready``, which the merge's grant decision takes straight
from the wire, so that wire and the decision share one cycle. The long paths
we expect are the lane's funnel into the accumulator, the prescan's varint
search, the mover's rotator, the fixup adders behind the result SRAM, the scan
adders and the merge's wires. The macros have
only a typical view, so their timing takes a 10% derate. They give data 240 ps
after the clock with the derate, and need about 50 ps of hold at every pin, so
their outputs are registered before any logic and their inputs get hold buffers.
Any slack through a macro's pins is therefore an estimate. On the released
layouts no worst path of sign-off's reports starts or ends at a memory pin
(run records *Sign-off from a clean checkout* and *B0 timing ECO*).

A0 is built for B0. The partitions' flows repair setup with a 30 ps margin
and keep SLVT under 10% of the cells, so the B0 ECO starts about 10 ps from
closure at most (the period shrinks by 39.5 ps). The top repairs with 200 ps
in hand, because it times a path between partitions with the partitions' own
delays, which lie inside their budgets, and its part of the path must still
fit the budgets of the partition interfaces document. The limit of 25% SLVT at
every level holds in both revisions, and the port budgets are fixed in
nanoseconds, so they still hold at 0.8696 ns.

Netlist freeze is declared at commit 8c95b0c, whose ``make signoff`` from a
clean checkout passed at every level (run record *Sign-off from a clean
checkout*). The A0 routed databases that ``make`` rebuilds from that commit,
and that the B0 ECO starts from, are ``build/dde_lane/final/dde_lane.odb``,
``build/dde_front/final/dde_front.odb`` and
``build/scheat_dde/final/scheat_dde.odb``, each with its DEF, netlist, SPEF
and GDS beside it. After netlist freeze the RTL, the floorplan, the pins, the
macros, the partition budgets and the clock tree stay as they are. The B0 ECO may resize cells, swap
their Vt and add buffers. At each level it may move at most 3% of the standard
cells and add or resize at most 5%, and it adds or removes no flop.

C0 takes the B0 databases to 833.3 ps (1.20 GHz) by a further timing ECO
under the same rules, with the same port budgets in nanoseconds and its
limits counted against B0. It swaps the cells of the failing paths to SLVT
in their own footprints, so that almost nothing moves or is routed again,
and in the top it makes the page input's buffers into the front end RVT,
so that the page input arrives after the front end's mean clock arrival at
FF and its zero hold budget holds (run record *C0 timing ECO*).

Spare cells
-----------

A late fix must not cost new base masks, so from D0 on every level carries
spare gates in its base layers. A fix then rewires them in metal alone, as D1
does. Spares stand in islands of 15 cells, placed together where fill stood.
The front end and the top take the strengths of the first column. The lane's
C0 cells fill 49.8% of its core, against the 47% of the floorplan with the 3
points that the floorplan check allows, which leaves about 18 um2: its islands
hold the same kinds in the smallest ASAP7 footprint of each, 1.079 um2 an
island against 1.502 um2.

============= ================== ==================== =====
cell          front end and top  lane                 count
              (ASAP7 LVT)        (ASAP7 LVT)
============= ================== ==================== =====
NAND2         ``NAND2x1``        ``NAND2xp5``         2
NOR2          ``NOR2x1``         ``NOR2xp33``         2
AND2          ``AND2x2``         ``AND2x2``           2
OR2           ``OR2x2``          ``OR2x2``            1
inverter      ``INVx1``          ``INVx1``            2
AOI21         ``AOI21x1``        ``AOI21xp5``         1
OAI21         ``OAI21x1``        ``OAI21xp5``         1
mux           ``AO22x1``         ``AO22x1``           1
XOR2          ``XOR2x1``         ``XOR2xp5``          1
tie high      ``TIEHIx1``        ``TIEHIx1``          1
tie low       ``TIELOx1``        ``TIELOx1``          1
============= ================== ==================== =====

The lane's weaker NAND2, NOR2, AOI21, OAI21 and XOR2 suit a fix within the
island's reach; a fix that drives a long wire from the lane's spares takes an
AND2 or OR2, or two gates in parallel.

ASAP7 has no mux cell, so the island's mux is its AO22 with one of the
island's inverters on the select. Every input of an island is tied to its TIELO and
every output is open, so the spares draw only leakage and switch never. The
TIEHI serves a fix that needs a constant 1. An island holds enough for a fix of
a few gates (D1 takes eight cells from two islands). Islands hold no flops. A
spare flop could only be clocked by rewiring a leaf of the clock tree, which a
metal-only fix keeps as it is, so a fix that needs a register is a base-layer
change.

Every spare's instance name is ``spare_NN_KIND`` (``spare_07_nand2_1``, and
``spare_07_tielo`` for its tie), and the tie net is ``spare_NN_low``.

The islands are planned on a grid. Each square of the level's pitch that holds
standard cells gets one island at the centroid of those cells, so that it lands
among logic and not on a macro. A standard cell more than 25 um from every
centroid then gets an island of its own, so that after legalization no
standard cell lies more than 30 um from an island's centre. The pitch sets the
share at about 1% of the level's standard cells:

=========== ====== ======= ===========
level       pitch  islands share
=========== ====== ======= ===========
lane        30 um  16      0.99%
front end   33 um  21      1.05%
top         40 um  46      1.8%
=========== ====== ======= ===========

The top's logic lies in long channels between the partitions, so reach and not
the share sets its count: 40 um squares give 40 islands, and six more bring the
channels' far ends within reach.

The spares are added by one stage per level on C0's final database
(``flow/lib/run_d0.tcl``). It removes the fill, places the islands with every
C0 cell locked, routes the ties and fills again, so no C0 cell moves, changes
size or goes, and the clock tree, pins, ports and outline stay as C0's. The top
takes the partitions' D0 views. ``scripts/spare_cells.py`` measures every level
(count by master, share, and the largest distance from a standard cell to an
island) and fails past 30 um.

A metal-only fix takes the nearest free spares of the kinds it needs, takes
their inputs off the tie and wires them into the logic. Only the nets that the
fix touches get new wires, on M1 to M7. Every other net keeps its wiring
exactly, and no cell, fill included, is added, moved, resized or removed.

