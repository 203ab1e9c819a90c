Partition interfaces
====================

Scheat-DDE is built as three levels: the top ``scheat_dde``, the front end
``dde_front`` (instance ``u_front``) and the lane ``dde_lane`` (instances
``u_lane0`` to ``u_lane3``). This document fixes every port between them and the
protocol on each. Sizes come from ``dde_pkg`` (``rtl/dde_pkg.sv``).

Every partition output is driven by a register, and every partition input is
registered before it is used, so a top-level wire gets almost a whole cycle.
One exception is taken at the top: each lane's ``drain_ready`` goes straight
into the merge's grant decision, which saves a cycle of the latency from a
block's last total to its first output value.
Pulses are one cycle wide. All partition ports are on ``core_clk``.

Page format as the block reads it
---------------------------------

A page is one AXI4-Stream packet of DELTA_BINARY_PACKED bytes, byte 0 in
``s_axis_tdata[7:0]`` of the first beat. ``s_axis_tuser`` on the first beat
gives the type (1 = INT64, 0 = INT32).

Page header, each field an unsigned LEB128 varint:

============== ========================================================
field          rule
============== ========================================================
block size     must be 128
miniblocks     must be 4
value count    N, at most 5 bytes, at most 2^31 - 1
first value    zigzag varint, at most 5 bytes (INT32) or 10 (INT64)
============== ========================================================

The header fields block size and miniblocks are at most 5 bytes. Then follow
B = ceil((N - 1) / 128) blocks (none when N is 0 or 1). A block is a minimum
delta (zigzag varint, at most 5 or 10 bytes), four width bytes, then four
miniblocks of 32 values each, bit-packed least significant bit first, 4 x width
bytes each. Miniblock m of block b holds
``count(b, m) = min(32, max(0, N - 1 - 128 b - 32 m))`` deltas. A miniblock with a
count of zero has no bytes, whatever its width byte says. A width must be at
most 32 (INT32) or 64 (INT64) for a miniblock with a nonzero count. A varint is
truncated to 32 bits (INT32) or 64 bits (INT64) before the zigzag decode, and an
INT32 value is then sign-extended to 64 bits.

Values: value 0 is the first value. Value i + 1 = value i + minimum delta +
packed delta i, modulo 2^64 (INT64) or 2^32 (INT32, sign-extended on output).

Errors, in the order the prescan meets them:

============== ====== ========================================================
error          code   cause
============== ====== ========================================================
page header    1      block size not 128, miniblocks not 4, a value count
                      over 2^31 - 1, a header varint over its length
block header   2      a width over its limit, a minimum delta over its length
truncated      3      ``s_axis_tlast`` before the last byte of the header or of
                      the last block
============== ====== ========================================================

Bytes after the last block, up to ``s_axis_tlast``, are dropped without an
error.

Output: results go out eight 64-bit values a beat, value j in slot j mod 8 of
beat j / 8, ``m_axis_tkeep`` set for each valid value's 8 bytes, and the data
bytes of unkept slots zero. A good page with N >= 1 has ceil(N / 8) beats and
``m_axis_tlast`` on the last one. A page with N = 0 is one beat with
``m_axis_tlast`` and no kept bytes. A page with an error sends the first value
(when the page header was good and N >= 1) and the values of its good blocks,
then one more beat with ``m_axis_tlast``, ``m_axis_tuser`` and no kept bytes.
``m_axis_tuser`` is zero on every other beat.

Lane bus (front end to lanes)
-----------------------------

One bus leaves the front end and reaches all four lanes. The front end drives
the vectors with four bits, one for each lane. Lane L's input port takes bit L.

================== ===== ======================================================
front end port     bits  meaning
================== ===== ======================================================
lane_wdata         256   one 32-byte word of the packed miniblock stream
lane_wvalid        4     write ``lane_wdata`` into lane L's miniblock buffer
lane_dvalid        4     push the descriptor below into lane L's queue
lane_dmin          64    minimum delta, two's complement, INT32 sign-extended
lane_dwidth        7     bit width, 0 to 64 (0 when the count is 0)
lane_dcount        6     deltas in this miniblock, 0 to 32
lane_dstart        5     byte of the first word at which the miniblock starts
lane_dint64        1     page type
lane_dfirst        1     this block is the first block of its page
lane_wcredit       4     in: lane L freed one buffer entry
lane_dcredit       4     in: lane L freed one descriptor slot
================== ===== ======================================================

On the lane the ports are ``in_wdata``, ``in_wvalid``, ``in_dvalid``,
``in_dmin``, ``in_dwidth``, ``in_dcount``, ``in_dstart``, ``in_dint64``,
``in_dfirst`` (inputs) and ``in_wcredit``, ``in_dcredit`` (outputs).

Within a block the four miniblocks go back to back on the bus with no
padding, and each block starts at byte 0 of a new word. Each miniblock with
width w > 0 occupies exactly
``words = (start + 4 w + 31) / 32`` consecutive entries of its lane's buffer. A
word that holds the end of one miniblock and the start of another is written
once for each of them, to both lanes in the same cycle. Two miniblocks of one
lane never share a word, because a block's four miniblocks go to four lanes
and the next block starts on a new word.
A miniblock of width 0 uses no entry. Descriptors and words are two independent
queues in each lane. The lane takes descriptors in order and, for each, the
next ``words`` entries of its buffer. A descriptor may arrive before, with or
after its words.

The front end keeps two credit counters for each lane, starting at
``LANE_WORDS`` (64) and ``LANE_DESCS`` (4). It writes a word to lane L only with
a word credit of L, and pushes a descriptor only with a descriptor credit of L.
The lane returns one ``in_wcredit`` pulse for each entry after its last bits are
read, and one ``in_dcredit`` pulse for each descriptor when it starts to unpack
that miniblock. All four lanes get a descriptor for every block, in block
order, including those with a count of zero.

Totals (lanes to top)
---------------------

================== ===== ======================================================
lane port          bits  meaning
================== ===== ======================================================
tot_valid          1     out: a miniblock total
tot_sum            64    out: sum of the miniblock's counted values (value =
                         minimum delta + packed delta), modulo 2^64
tot_first          1     out: the miniblock's block is its page's first block
tot_credit         1     in: the top has taken one total from this lane
================== ===== ======================================================

A lane starts to unpack a miniblock only while it holds a total credit
(``TOTAL_CREDITS``, 4, after reset). It sends ``tot_valid`` once per miniblock,
zero counts included, in order. The top keeps a four-entry total queue for each
lane and returns ``tot_credit`` when the scan takes a block.

Bases (top to lanes)
--------------------

================== ===== ======================================================
lane port          bits  meaning
================== ===== ======================================================
base_valid         1     in: the exclusive base of the lane's next miniblock
base_value         64    in: that base, modulo 2^64
base_credit        1     out: a base slot is free again
================== ===== ======================================================

The scan sends the four bases of a block in one cycle, and only when it holds a
base credit of every lane (``BASE_SLOTS``, 2, after reset). A lane returns
``base_credit`` after the last drain beat of a miniblock, or, for a miniblock
with a count of zero, when it retires it without draining.

Drain (lanes to top)
--------------------

================== ===== ======================================================
lane port          bits  meaning
================== ===== ======================================================
drain_ready        1     out: the next miniblock with a nonzero count holds its
                         base and its first eight sums, and can drain
drain_grant        1     in: drain that miniblock
drain_valid        1     out: a result beat
drain_data         512   out: eight results, slot k in bits 64 k + 63 to 64 k
================== ===== ======================================================

The lane sends one ``drain_ready`` pulse for each miniblock with a nonzero
count, in order, and never for a zero-count one. The merge counts these pulses
for each lane and grants only a lane whose count is above zero. After a grant at
its ``drain_grant`` pin in cycle g, the lane drives ``drain_valid`` in cycles
g + ``DRAIN_LATENCY`` onward (3), one beat a cycle, ceil(count / 8) beats,
without any further handshake. A result is the base plus the local prefix sum,
sign-extended from bit 31 for INT32. Slots past the count on the last beat carry
any value. The merge spaces its grants so that the beats of two lanes never meet.

Page events (front end to top)
------------------------------

================== ===== ======================================================
front end port     bits  meaning
================== ===== ======================================================
pg_valid           1     a page event for the merge's page queue
pg_end             1     0: page start, 1: page end
pg_first           64    page start: first value (sign-extended for INT32)
pg_count           32    page start: value count N, or 0 after a page header
                         error
pg_err             2     page end: error code (0 for a good page)
pg_good            25    page end: blocks sent to the lanes for this page
pg_credit          1     in: the top has taken one page event
fv_valid           1     push ``pg_first`` into the scan's first-value queue
fv_credit          1     in: the scan has taken one first value
================== ===== ======================================================

Every page gives exactly one start event and then one end event, in page order.
The start event goes out once the page header has been parsed or has failed.
The end event goes out after the page's last block descriptor has been sent to
the lanes. The front end sends ``fv_valid`` for every page with at least one block sent
to the lanes, in the cycle in which lane 0's descriptor of that page's first
block goes out. The top's queues are ``PAGE_QUEUE`` (4) and ``FIRST_QUEUE`` (4)
entries deep, and the front end holds one credit per entry after reset. It
stops taking input beats when it has no page-event credit left for an event it
must send, so pages without blocks are held back at the input (this includes
pages with a bad page header).

Resets, scan and clocks of a partition
--------------------------------------

================== ===== ======================================================
port               bits  meaning
================== ===== ======================================================
core_clk           1     core clock
rst_n              1     synchronous reset, active low, from the top's
                         ``reset_sync``; registered once at the partition input
scan_en            1     scan shift enable, also the clock gates' test enable
scan_in            2     scan chain inputs
scan_out           2     scan chain outputs, tied low until the chains are
                         stitched
================== ===== ======================================================

The front end also has the page input ports, named as at the top:
``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tlast``,
``s_axis_tvalid`` (inputs) and ``s_axis_tready`` (output, from a register). The
top gates ``s_axis_tvalid`` into the front end with ``CTRL.enable`` and the
reset, and gates the port's ``s_axis_tready`` likewise.

Register map (APB, core domain)
-------------------------------

``apb_paddr[1:0]`` are ignored. An address above 0x018 ends with
``apb_pslverr``, no effect and ``apb_prdata`` zero. A write to a read-only
register is ignored without an error.

======= ============ ====== ======== ============================================
address name         access reset    meaning
======= ============ ====== ======== ============================================
0x000   ID           RO     0DDE0001 block identifier and version
0x004   CTRL         RW     00000001 [0] enable: take input beats
0x008   STATUS       RO     0        [0] a page is open at the output or
                                     queued, [1] output FIFO holds a beat
0x00C   ERR_STATUS   W1C    0        [0] page header, [1] block header,
                                     [2] truncated; sticky
0x010   PAGE_COUNT   RW     0        pages ended at the output
0x014   VALUE_COUNT  RW     0        values sent, modulo 2^32
0x018   ERROR_COUNT  RW     0        pages ended with an error
======= ============ ====== ======== ============================================

PAGE_COUNT and ERROR_COUNT count when a page's last beat leaves ``m_axis``,
and VALUE_COUNT adds the kept values of each beat as it leaves. A write to a
counter in the same core cycle as an increment loads the written value, and
that increment is lost. A read returns the value before that cycle's increment.
ERR_STATUS bits are set when the page's end event is taken by the merge, and a
write of 1 in the same cycle as a set leaves the bit set.

Port budgets
------------

A partition is closed against budgets at its ports, so that its own sign-off
stands for the paths that cross its edge. A budget is the delay outside the
partition, counted from the partition's mean clock arrival, and it is set per
interface in nanoseconds. The figures are the same at A0 and B0. They are
fixed in ``constraints/dde_lane_budgets.sdc`` and
``constraints/dde_front_budgets.sdc``, and the partitions' sign-off
configurations hold the same figures as limits.

A path across an edge has three parts: the driving register's path (clock
to output, the output inverter or buffer, and the offset of its clock from
the mean), the top's part (wire, repeaters and any top logic) and the
receiving register's path (input buffer, hold padding and setup). At B0 the
three get 869.6 - 25 = 844.6 ps together. An output's budget is the top's
part plus the receiver's, and an input's is the driver's plus the top's
part. What the budget leaves of the 844.6 ps is the partition's own share,
and at A0 that share is 39.5 ps longer.

A partition's own register path takes 0.16 to 0.22 ns at SS: about 90 ps
of clock to output and 50 ps of output buffer, or an input buffer, about
50 ps of hold padding and the setup time. Each share below is at least
0.22 ns. The top's part follows from the floorplan. The lane bus runs up to
330 um from the front end's east edge to lane 3, the credits the same way
back. Totals, bases and drains run from the lanes' inner edges to the scan
and the merge in the spine. The page input crosses the west strip behind the
top's 0.40 ns port budget.

=========================== ============================================ ========= =========== ==================== ====================================================
interface                   ports                                        direction budget (ns) own share at B0 (ns) outside the partition
=========================== ============================================ ========= =========== ==================== ====================================================
lane bus                    lane ``in_*`` data and descriptor inputs     in        0.58        0.26                 front end's register path, top wire to the lane
                                                                                                                    (0.32)
lane bus                    front ``lane_*`` outputs                     out       0.58        0.26                 top wire (0.32), lane's register path
word and descriptor credits lane ``in_wcredit``, ``in_dcredit``          out       0.56        0.28                 top wire (0.28), front end's register path
word and descriptor credits front ``lane_wcredit``, ``lane_dcredit``     in        0.56        0.28                 lane's register path, top wire (0.28)
totals                      ``tot_valid``, ``tot_sum``, ``tot_first``    out       0.56        0.28                 wire to the scan, its queue's write enable, setup
total credit                ``tot_credit``                               in        0.50        0.34                 the scan's take decision, wire
bases                       ``base_valid``, ``base_value``               in        0.50        0.34                 the scan's output register, wire
base credit                 ``base_credit``                              out       0.50        0.34                 wire, the scan's credit counter
drain ready                 ``drain_ready``                              out       0.62        0.22                 wire, the merge's grant decision, grant register
drain beats                 ``drain_valid``                              out       0.56        0.28                 wire, the merge's beat select, output FIFO register
drain data                  ``drain_data``                               out       0.54        0.30                 wire, the merge's multiplexer, merge register
drain grant                 ``drain_grant``                              in        0.50        0.34                 grant register, wire
page events                 ``pg_*``, ``fv_valid``                       out       0.50        0.34                 wire, the page and first-value queues
page event credits          ``pg_credit``, ``fv_credit``                 in        0.40        0.44                 the queue's take decision, wire
page input                  ``s_axis_tdata``, ``tkeep``, ``tuser``,      in        0.56        0.28                 port budget (0.40), enable gate, wire across the
                            ``tlast``, ``tvalid``                                                                   west strip
page input ready            ``s_axis_tready``                            out       0.52        0.32                 gate, wire, port budget (0.40)
reset                       ``rst_n``                                    in        0.40        0.44                 the top's reset copy register, wire
scan                        ``scan_in``, ``scan_en``                     in        0.60        0.24                 previous chain's register path or test port, wire
scan                        ``scan_out``                                 out       0.60        0.24                 wire, next chain's first stage or test port
=========================== ============================================ ========= =========== ==================== ====================================================

The reset copies are the top's per-block reset registers, one for each
partition. The APB bridge's request and acknowledge do not reach a partition.
They cross between the top's two clocks behind their synchronizers, and the
top's constraints bound each to 0.80 ns into its first stage, a figure that
also holds at B0.

The least delay outside is taken as zero at every port, so each partition
keeps its own hold margin. In scan shift the top gives each of its ports 40%
of the 10 ns period, so every partition port counts 60% of the period as
outside in that mode. The flat timing script compares each port's slack in
the flat analysis with its slack in the partition's own session, and fails
where the top's part of a path takes more than the budget leaves it. The
run record of the top's sign-off gives the worst figure on each side of
every interface.

Scan chains
-----------

The top's sixteen chains are made of the partitions' chains and its own:

========== ======================================================
chains     registers
========== ======================================================
0 to 7     lane L's chains 0 and 1 are top chains 2 L and 2 L + 1
8, 9       front end chains 0 and 1
10 to 14   the top's own core-domain registers
15         the top's APB-domain registers, shifted by ``apb_clk``
========== ======================================================

The two-stage ``reset_sync`` flops and the first stage of every synchronizer
stay off the chains.

Reset lengths
-------------

Both resets are asserted asynchronously and released through a ``reset_sync``
in their own domain. Each must be held for at least four ``apb_clk`` periods
(40 ns): the core reset so that the APB side sees it through its synchronizer
and drops a pending request, and the APB reset so that the core sees the
request fall before the APB side leaves reset. The document on the
specification derives these figures.
