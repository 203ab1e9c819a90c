Interface
=========

Scheat-DDE takes DELTA_BINARY_PACKED pages on a 256-bit AXI4-Stream input and
returns their values, eight 64-bit values a beat, on a 512-bit AXI4-Stream
output. It is configured and observed over APB, and it carries a neighboring
tile's 513-bit bus across the die with a fixed delay. The data ports are on
``core_clk`` and the APB ports on ``apb_clk``, which is asynchronous to it.
It may stop between transfers, and decoding does not need it.

Ports
-----

A budget is the delay outside the block, counted from the mean clock arrival at
the block's registers, and holds for inputs and outputs alike. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` (clocks and resets by ``BUFx4_ASAP7_75t_L``) and
outputs drive 4 fF. In the ``shift`` mode every port gets 40% of its clock's
period.

.. list-table::
   :header-rows: 1
   :widths: 18 5 5 9 9 9 45

   * - port
     - bits
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - north
     -
     - core clock, 0.9091 ns (A0) or 0.8696 ns (B0), 10 ns in ``shift``
   * - ``apb_clk``
     - 1
     - in
     -
     - north
     -
     - APB clock, 10 ns
   * - ``core_rst_n``
     - 1
     - in
     - none
     - north
     -
     - core reset, active low, asserted asynchronously
   * - ``apb_rst_n``
     - 1
     - in
     - none
     - north
     -
     - APB reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - 256
     - in
     - core
     - west
     - 400 ps
     - page bytes, byte k of a beat in bits 8 k + 7 to 8 k
   * - ``s_axis_tkeep``
     - 32
     - in
     - core
     - west
     - 400 ps
     - kept bytes, read on a page's last beat only
   * - ``s_axis_tuser``
     - 1
     - in
     - core
     - west
     - 400 ps
     - page type on a page's first beat, 1 = INT64, 0 = INT32
   * - ``s_axis_tlast``
     - 1
     - in
     - core
     - west
     - 400 ps
     - last beat of a page
   * - ``s_axis_tvalid``
     - 1
     - in
     - core
     - west
     - 400 ps
     - a beat is offered
   * - ``s_axis_tready``
     - 1
     - out
     - core
     - west
     - 400 ps
     - the block takes the beat
   * - ``m_axis_tdata``
     - 512
     - out
     - core
     - east
     - 350 ps
     - eight results, slot k in bits 64 k + 63 to 64 k, unkept slots zero
   * - ``m_axis_tkeep``
     - 64
     - out
     - core
     - east
     - 350 ps
     - eight bits set for each kept slot, from slot 0 up
   * - ``m_axis_tuser``
     - 1
     - out
     - core
     - east
     - 350 ps
     - the page had an error, on its last beat only
   * - ``m_axis_tlast``
     - 1
     - out
     - core
     - east
     - 350 ps
     - last beat of a page
   * - ``m_axis_tvalid``
     - 1
     - out
     - core
     - east
     - 350 ps
     - a beat is offered
   * - ``m_axis_tready``
     - 1
     - in
     - core
     - east
     - 350 ps
     - the sink takes the beat
   * - ``apb_psel``
     - 1
     - in
     - APB
     - north, west corner
     - 4.0 ns
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - APB
     - north, west corner
     - 4.0 ns
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - APB
     - north, west corner
     - 4.0 ns
     - 1 = write
   * - ``apb_paddr``
     - 12
     - in
     - APB
     - north, west corner
     - 4.0 ns
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - APB
     - north, west corner
     - 4.0 ns
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - APB
     - north, west corner
     - 4.0 ns
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - 1
     - out
     - APB
     - north, west corner
     - 4.0 ns
     - the transfer ends in this cycle
   * - ``apb_pslverr``
     - 1
     - out
     - APB
     - north, west corner
     - 4.0 ns
     - the transfer ends with an error, valid with ``apb_pready``
   * - ``nbr_in``
     - 513
     - in
     - core
     - north
     - 450 ps
     - neighboring tile's bus
   * - ``nbr_out``
     - 513
     - out
     - core
     - south
     - 450 ps
     - ``nbr_in`` two ``core_clk`` cycles later
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - 40%
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     - both
     - south
     - 40%
     - test mode, holds the synchronized resets inactive, 0 in ``func``
   * - ``scan_in``
     - 16
     - in
     - core, APB
     - south
     - 40%
     - scan chain inputs, chain k on bit k
   * - ``scan_out``
     - 16
     - out
     - core, APB
     - south
     - 40%
     - scan chain outputs, chain k on bit k

``nbr_in`` and ``nbr_out`` lie over the west lane column. Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``apb_clk``, and the budget of each test port is
40% of the period of the clock it serves.

Page input
----------

A page is one AXI4-Stream packet. ``s_axis_tkeep`` must be all ones on every beat
but the last, and on the last beat a contiguous run of 1 to 32 bytes from byte 0.
``s_axis_tuser`` is read on a page's first beat and ignored on the others. The
outcome of other ``s_axis_tkeep`` patterns is not defined.

The page header holds four unsigned LEB128 varints:

=============== ============================================================
field           rule
=============== ============================================================
block size      must be 128, at most 5 bytes
miniblocks      must be 4, at most 5 bytes
value count     N, at most 5 bytes, at most 2^31 - 1
first value     zigzag varint, at most 5 bytes (INT32) or 10 (INT64)
=============== ============================================================

Block size, miniblocks and value count are compared in full, bits above 31
included.

Then come ceil((N - 1) / 128) blocks, none when N is 0 or 1. A block is a
minimum delta (zigzag varint, at most 5 or 10 bytes), four width bytes, then
four miniblocks, each of 32 deltas packed at its width, least significant bit
first, 4 x width bytes. Miniblock m of block b holds
count(b, m) = min(32, max(0, N - 1 - 128 b - 32 m)) deltas. A miniblock with a
count of zero has no bytes whatever its width byte says, and its width byte is
not checked. A varint is truncated to 32 bits (INT32) or 64 bits (INT64) before
the zigzag decode.

Value 0 is the first value, and value i + 1 = value i + minimum delta + packed
delta i, modulo 2^64 (INT64) or 2^32 (INT32). INT32 values leave sign-extended to
64 bits. Bytes after the last block, up to ``s_axis_tlast``, are dropped without
an error.

Errors
~~~~~~

The block reports the first fault it meets in byte order, and only that one.

====== ============== ==========================================================
code   error          cause
====== ============== ==========================================================
1      page header    block size not 128, miniblocks not 4, a value count above
                      2^31 - 1, a page-header varint longer than its limit
2      block header   a width above 32 (INT32) or 64 (INT64) for a miniblock with
                      a nonzero count, a minimum delta longer than its limit
3      truncated      ``s_axis_tlast`` before the last byte of the page header or
                      of the last block
====== ============== ==========================================================

A varint whose last allowed byte still has its continuation bit set is too long
(code 1 or 2), even when the page ends right after that byte.

Result output
-------------

Values go out in page order, value j in slot j mod 8 of the page's beat j / 8.
``m_axis_tkeep`` is all ones on every beat but a page's last and, on a page that
ends in error, the beat before it.

=============================== =============================================
page                            beats
=============================== =============================================
N >= 1, no error                ceil(N / 8) beats, ``m_axis_tlast`` on the last
N = 0, no error                 one beat with ``m_axis_tlast`` and no kept bytes
error, page header good,        values 0 to 128 g, where g is the number of
N >= 1                          blocks before the fault, then one beat with
                                ``m_axis_tlast``, ``m_axis_tuser`` and no kept
                                bytes
error, page header failed       that last beat alone
=============================== =============================================

``m_axis_tuser`` is 0 on every other beat, and a beat with no kept bytes has
``m_axis_tdata`` zero. For example:

* INT32 values 7, 5, 3, 1, 2 leave as one beat with the five values in slots 0
  to 4, ``m_axis_tkeep`` = 0x000000FFFFFFFFFF and ``m_axis_tlast``.
* A page of 129 values leaves in 17 beats, the last holding value 128 alone.
* An INT64 page of 1,000 values that ends inside block 3 leaves in 49 beats of
  values 0 to 384, the last holding value 384 alone, and then the error beat.
  ERR_STATUS bit 2 is set.

Pass-through
------------

In ``func`` mode, ``nbr_out`` in cycle t + 2 equals ``nbr_in`` in cycle t, for
every ``core_clk`` cycle. The pass-through has no reset and keeps running through
either reset, and for two cycles after the clock starts its output is unknown.
Its registers shift with the top's core chains in ``shift``.

Registers
---------

The registers sit in the core domain and are reached over APB (no ``pstrb`` or
``pprot``). Address bits 1 and 0 are ignored. An address whose bits 11 to 2
select a word above 0x018 ends with ``apb_pslverr``, no effect and
``apb_prdata`` zero. A write to a read-only register is ignored without an
error. Bits not listed read as 0 and ignore writes. ``apb_prdata`` is zero at
the end of a write and of every transfer that ends with ``apb_pslverr``. Every
transfer has wait
states while the request crosses to the core and back.

======= ============= ====== ========== ==============================================
address name          access reset      meaning
======= ============= ====== ========== ==============================================
0x000   ID            RO     see below  block identifier and version
0x004   CTRL          RW     0x00000001 [0] enable, the input takes beats
0x008   STATUS        RO     0          [0] from a few core cycles after a page's
                                        header is taken until its last beat has
                                        left ``m_axis``, [1] the output FIFO holds
                                        a beat
0x00C   ERR_STATUS    W1C    0          sticky, [0] page header, [1] block header,
                                        [2] truncated
0x010   PAGE_COUNT    RW     0          pages whose last beat has left ``m_axis``,
                                        from D1 on without ``m_axis_tuser``
0x014   VALUE_COUNT   RW     0          kept values that have left ``m_axis``
0x018   ERROR_COUNT   RW     0          pages whose last beat left with
                                        ``m_axis_tuser``
======= ============= ====== ========== ==============================================

ID and PAGE_COUNT follow the revision. In A0, B0, C0 and D0, ID reads
0x0DDE0001 and PAGE_COUNT counts every page, so a page that ends in error counts
in both PAGE_COUNT and ERROR_COUNT. From D1 on, ID reads 0x0DDE0002 and
PAGE_COUNT counts only the pages whose last beat left ``m_axis`` with
``m_axis_tuser`` low, so PAGE_COUNT plus ERROR_COUNT is the number of pages sent.
Software tells the two meanings apart by ID. E0 reads as D1. The rate-2
derivative reads as A0 to D0: ID 0x0DDE0001, and PAGE_COUNT counts every page.
Beyond these registers the revisions differ only at the page input, where A0
to D1 hold back output that E0 and the rate-2 derivative send (section "When
requests meet").

STATUS reads 0 from the core cycle after a page's last beat has left
``m_axis``, when no later page has been taken.

The counters are 32 bits and wrap. PAGE_COUNT and ERROR_COUNT count a page's
last beat, and VALUE_COUNT adds the kept values of each beat (0 to 8). A
counter includes a beat from the second ``core_clk`` edge after the one at
which the beat left ``m_axis``. An ERR_STATUS bit is set when the merge
takes the page's end event, which is before the page's error beat leaves, so for
a while a read can find the bit set and ERROR_COUNT not yet incremented.

When requests meet
------------------

APB transfers reach the registers one at a time, so two APB accesses never meet.
An APB access can meet the core's own updates, a reset or the traffic, with these
outcomes:

Counter read and increment
    A read in the same core cycle as an increment returns the value before that
    increment.

Counter write and increment
    A write in the same core cycle as an increment loads the written value, and
    that increment is lost.

ERR_STATUS write and set
    A write of 1 in the same core cycle as a set of that bit leaves it set. A
    write of 0 never changes a bit. A read in the same core cycle as a set
    returns the value before the set.

CTRL.enable cleared in mid-page
    From the core cycle after the write, ``s_axis_tready`` is low and no beat is
    taken, so the input pauses at a beat boundary. Beats already taken are
    decoded and sent, and a page whose last block is in ends, error beat
    included. Setting the bit again resumes the page with its next beat. A0 to
    D1 hold back the values of a block whose header starts late in the last
    beat taken, and a page's last values and error beat, until more of the
    page is taken (*Specification*, section "Prescan").

APB access during a core reset
    While the block sees the core in reset, an access ends with ``apb_pslverr``
    and no effect. A read whose acknowledge was already on its way when
    ``core_rst_n`` fell ends normally and returns the value read. A read never returns any
    other value.

APB reset during a transfer
    The transfer is abandoned. A write is performed whole or not at all, and a
    read has no effect.

An error in a page while the next page arrives
    The faulty page ends with its error beat after its good values. Its input up
    to ``s_axis_tlast`` is taken at the normal rate and dropped. The next page
    decodes normally.

Back-pressure at a page end
    With ``m_axis_tready`` low on a page's last beat, or on the extra beat of a
    page whose count is 1 modulo 8, the beat stays offered and nothing is lost.
    The next page's first beat waits behind it. Back-pressure never reaches a
    lane. Decoding goes on until the output FIFO and the queues are full, and
    then ``s_axis_tready`` falls.

Pages without blocks while the output is stalled
    Pages with N of 0 or 1, or with a failed page header, pass no work to the
    lanes, but each needs two page events and one output beat. With
    ``m_axis_tready`` low and one such single-beat page offered every cycle
    from an idle start, the block takes 15 pages at a lane rate of 1 and 19 at
    a rate of 2, and ``s_axis_tready`` then stays low until the output moves.
    Seven pages wait in the front end's input register and queues and as
    events in the merge's page queue, one in the merge, and one beat each in
    the output FIFO, which holds 7 beats at a rate of 1 and 11 at a rate of 2.
    No page is lost.

Resets
------

Both resets are asserted asynchronously and must be held for at least four
``apb_clk`` periods (40 ns), alone or together, with both clocks running. They
may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - core reset alone
     - APB reset alone
   * - page input
     - ``s_axis_tready`` falls within one ``core_clk`` period of
       ``core_rst_n``, its 400 ps budget outside included. The page in
       flight is lost, and after the reset the next beat must be a page's
       first beat.
     - unaffected
   * - result output
     - ``m_axis_tvalid`` falls within one ``core_clk`` period of
       ``core_rst_n``, its 350 ps budget outside included, even on a beat
       that was offered. A page partly sent is not completed.
     - unaffected
   * - APB
     - accesses end with ``apb_pslverr`` and no effect, as above. The registers
       return to their reset values.
     - ``apb_pready`` falls within one ``apb_clk`` period of ``apb_rst_n``,
       its 4.0 ns budget outside included. The transfer in flight is
       abandoned, and the registers keep their values.
   * - pass-through
     - unaffected
     - unaffected

Each of these three ports is gated by its reset synchronizer's asynchronous
clear, with no clock edge on the way, so the source sees it low at the first
edge of the port's clock that comes a full period after the reset pin falls.
These bounds hold from E0 on. A0 to D1 were laid out with looser ones (the
integration notes, section "Resets").

After ``core_rst_n`` rises, ``s_axis_tready`` rises within a few ``core_clk``
cycles, and a beat offered in the first cycle waits for it. An APB access that
starts within four ``apb_clk`` periods after ``core_rst_n`` rises ends either
with ``apb_pslverr`` and no effect or normally, and later ones end normally.
After ``apb_rst_n`` rises, an access in the first cycle waits for
``apb_pready`` and ends normally.

Scan chains
-----------

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns.

========== ==================================================================
chains     registers
========== ==================================================================
0 to 7     lane L's two chains are chains 2 L and 2 L + 1
8, 9       the front end
10 to 14   the top's own core-domain registers, the pass-through included
15         the top's APB-domain registers, shifted by ``apb_clk``
========== ==================================================================

The ``reset_sync`` flops and the first stage of every synchronizer are on no
chain.
