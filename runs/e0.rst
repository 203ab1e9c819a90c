E0: the prescan change, laid out anew
=====================================

E0 is D1's RTL with one change in ``front_prescan``, laid out anew at the
front end and the top at C0's 833.3 ps, on D0's lanes, whose RTL and layout
stay as they are. The change is ``eco/e0_rtl.patch``, applied by make to a
copy under ``build/e0/src`` after D1's patches, and to the rate-2
derivative's copy under ``build/rate2/src`` without them. The released
revisions still rebuild from ``rtl/`` as they were. The figures below come
from the development build of the commit that adds this record, and the
sign-off runs from the same build.

Faults and cause
----------------

Two faults held back output that the page's remaining input can no longer
change.

* A block header that starts in the last 13 bytes of the newest beat was cut
  only once the next beat was taken, because stage A's window reached 14
  bytes past the position. With the input paused (``CTRL.enable`` written 0
  or ``s_axis_tvalid`` low) a block that ends in that beat stayed in, and a
  fault in that header went unseen. The page header's fields start within
  the first 16 bytes, so they never waited so.
* The page-end event left only from ``ST_CLOSE``, which the prescan entered
  once ``s_axis_tlast`` had been taken. The merge grants a page's last
  miniblock, and sends its extra beat and its error beat, only after that
  event. So a paused page lost its last values, and a page with 3000 bytes
  after its last block sent its first value 117 cycles after the beat that
  ended the block, against 72 without those bytes.

The fix
-------

Stage A now also cuts a header from the bytes at hand in a cycle in which no
beat is taken, with the count of those bytes as the available length. If the
header turns out longer than that, stage B marks the cut a retry instead of a
truncation, and the header waits for the next beat exactly as before. A flag
keeps it from trying again until a beat comes. A streaming input takes a beat in
every such cycle, so it never uses the new path and loses no cycle, which
matters at a lane rate of 2, where widths 32 and 33 have little margin.

The prescan now goes to ``ST_CLOSE`` as soon as the page's output is fixed:
from ``ST_TAIL`` once the last block is released (straight away for N of 0 or
1), and at the first fault. It takes and drops the rest of the page there
while the end item waits for the mover, and then in ``ST_DROP`` until
``s_axis_tlast``, and the next page starts from there. Nothing is written to
the window after the last block, so the end item's word covers the whole
page, as it did when it left after ``s_axis_tlast``. The merge needed no
change.

The change had a reading of its own, apart from its writing (design review
row R17). The first version took no beat while the end item waited in
``ST_CLOSE``, where the released prescan had dropped the trailing bytes
meanwhile. Six INT32 pages of 20 blocks at width 4 with 200 beats after each
last block, streamed at full rate, took 2,762 cycles at a rate of 2 against
2,697 released (4,447 against 4,297 at a rate of 1, with 300 beats). With
the beats taken in ``ST_CLOSE`` too, they take 2,672 and 4,292 cycles, and
over all of the reading's cases at both rates no input or output beat comes
later than with the released prescan. That comparison ran in the reading's
own bench, which is not in the repository. The reading found no fault in the
values: it swept pages of width-0 blocks with headers at every byte, faults,
truncations and one-beat pages with pauses after every first, second or
third beat and the output ready 100% or 40% of the time, and the early cut
fired about 3,800 times at a rate of 1 (2,085 retries) and 4,600 at a rate of
2, every page matching the reference model.

Tests
-----

``tb/input_pause_tb.sv`` (``tests/run_input_pause.sh``) drives the cases
that showed the faults, from ``tests/cases/input_pause_*`` written by
``model/gen_input_pause.py``. Each pause test stops the input after a given
beat, by a ``CTRL.enable`` write that lands just after it or by
``s_axis_tvalid`` low, checks that no beat is taken, counts the output beats
that leave in 500 cycles, reads ERR_STATUS, then resumes and checks every
beat of the page and of a page behind it against the reference model. The
latency test compares a page with and without 3000 bytes after its block.

=============== ======================================== ================== ==================
test            input                                    ``rtl/`` as        with the change,
                                                         released           rates 1 and 2
=============== ======================================== ================== ==================
blocks_enable,  N = 385, block 1 of width 0 ends at      16 of 32 beats     32 of 32
blocks_valid    byte 155, paused after beat 4
tail_enable,    N = 33, one block, then 60 bytes,        0 of 5 beats       5 of 5
tail_valid      paused after beat 1
error_enable,   N = 300, block 1's width byte 40         16 of 18 beats,    18 of 18, bit set
error_valid     (code 2), paused after beat 4            bit 1 clear
latency         N = 33 with and without 3000 bytes       117 against 72     72 and 72 (rate 1),
                after its block, first value after its   cycles (117 and    56 and 56 (rate 2)
                last beat                                56 at rate 2)
=============== ======================================== ================== ==================

Each test fails on ``rtl/`` and passes on the patched copy, at lane rates 1
and 2, in Verilator and in the four-state simulator. The locked testbench
gives the same throughput figures before and after the change at both rates
(4.0000, 4.0015 at width 32 and 4.0029 wide at rate 1, and 7.9795, 7.7917
and 5.2391 at rate 2), so the new path costs the stream nothing.

``tb/output_stall_tb.sv`` (``tests/run_output_stall.sh``) holds the figure
of *Interface*, "Pages without blocks while the output is stalled": from an
idle start with ``m_axis_tready`` low the input stops after 15 pages at a
rate of 1 and 19 at a rate of 2, whether the pages have N of 0, N of 1 or a
failed page header. It reads where each page waits at the stall and checks
that the places add up to the count.

Layout
------

The front end and the top were synthesized from the patched copy with C0's
SDC and taken through A0's flow at 833.3 ps (their level folders
``flow/dde_front_e0`` and ``flow/scheat_dde_e0`` reuse A0's floorplan, clock
and ECO files).

=============================== ============================= =============================
stage (flow's own timing, SS    ``dde_front``                 ``scheat_dde``
setup / FF hold)
=============================== ============================= =============================
synthesis                       26,424 cells, 6,535 registers 27,421 cells, 8,387 registers
placement                       -0.4 / +18.0 ps               -37.8 / +18.7 ps, the reset
                                                              to ``s_axis_tready``
                                                              estimated
final, before spares            +2.0 / +11.1 ps               (islands at placement)
final                           +6.0 / +12.5 ps, 315 spares   +37.3 / +15.7 ps, 720 spares
                                in 21 islands                 in 48 islands
=============================== ============================= =============================

.. image:: scheat_dde_e0_route.png
   :width: 480

E0's routed top: the front end on the west edge and the four lanes (grey),
spare islands (red), the lane scan (blue), the merge (green) and the
pass-through's register stages (orange) along the north and
south edges.

The front end's worst path at the flow's final is ``scan_out[1]`` in the
functional mode, from the last flop of its chain (+6.0 ps), and sign-off read
+27.4 ps. Both levels pass the floorplan and scan check: the front end at
52.1% utilization (target 50%, three points either way) and 3.0% SLVT, the
top at 22.5% and 0.2% SLVT, with no plain channel over 2.14 um and the
outline of A0 (387.072 x 253.26 um). The spare check gives 21 islands, 0.99%
and every cell within 22.3 um at the front end, and 48 islands, 1.78% and
25.9 um at the top (``page_hold26566``, one of the page-input buffers that
the top's ECO adds). The top's global route ended with no track over.

Flat timing on the flow's extraction first read 27 of the front end's
page-input pins up to 1.1 ps at FF under the zero hold budget, as at A0, and
two lane outputs up to 1.8 ps (``u_lane0/tot_first``,
``u_lane3/drain_data[134]``). The top's routed-database ECO
(``flow/scheat_dde_e0/eco.tcl`` with ``flow/scheat_dde/page_input.tcl``) now
gives the page input C0's RVT input buffers and puts each of the front end's
291 page-input pins behind a buffer of its own, swaps the first gate after
``u_lane3/drain_data[134]`` to RVT, puts a buffer in front of the total
FIFO's gates after ``u_lane0/tot_first``, and buffers six pass-through nets
over the slew limit. Against the routed database it adds 303 cells, resizes
27, swaps 259 in threshold and moves 26, none of them a flop (1.44% of 40,920
cells changed, 0.06% moved; ``scripts/eco_counts.py``).

The top's spare islands were first added after routing with D0's stage, as
at the front end. There the north strip over the west lane column was full:
the pass-through's first stage and about 2,470 hold buffers of its inputs
(against 1,980 at D0) left no room, so the legalizer pushed the cells of two
islands up to 57.6 um away, and 2,081 cells lay over 30 um from an island
(``hold16441`` at 56.3 um). Letting every cell move did not help (915 cells
moved, the island still 57.7 um wide). So the top now places its islands at
placement, before the tree and hold repair fill the strips (``spares_at_place``
in its setup, and ``flow/lib/spares.tcl``, which D0's stage now shares), and
fixes them there.

Protocol checks
---------------

The fourteen checks that commit f0f2ca5 removed are back at the end of their
units in E0's patch: overflow and underflow of ``dde_queue`` (the total
FIFOs, the page queue and the first-value queue), the result FIFO's
overflow, the merge's drain-in-slot rule, and in the lane the word queue,
total credits, write credits, descriptor queue, word credits, result write
buffer, grant without a ready miniblock, miniblock queue, base queue and two
base credits in one cycle. They were enabled by the registered reset, which a
random start can find high before any reset has reached it, so a gate-level
run of the lane from a random start fired the merge's rule. Each block now
arms once its unit's ``rst_n`` has been low at three edges in a row, with its
two arming registers initialized, and checks at the clock edge. A bench-side
bind file was tried first. The bench check passed with it, but sign-off's
design check refused it (``bench/inside: 7 places where the bench reaches
inside the design``), so the checks went into the RTL. Synthesis drops them
with their arming registers: the lane, front-end and top netlists, and the
lane's at a rate of 2, are equal byte for byte to those without them.

A scratch bench that starts from random state and holds the reset pins high
for 300 cycles before resetting shows why three edges: random bits in the
reset registers pulse one unit's ``rst_n`` low while its neighbours keep
random state.

=============================== ================================
arming                          random starts that fired a check
=============================== ================================
first low edge                  17 of 40 (the merge's slot rule)
two low edges in a row          23 of 200
three, four or five in a row    0 of 200 each
=============================== ================================

Each check fired on a one-line fault in a scratch copy of E0's RTL, in the
locked testbench at a lane rate of 1, and the clean copy passed the same runs
with no error:

============================================= ============================================ ===============
check                                         fault                                        run
============================================= ============================================ ===============
queue overflow (page queue)                   ``u_pages`` depth 1 against its credits      stalls
queue underflow (first-value queue)           popped on every block                        workload
result FIFO overflow                          two entries fewer than the merge counts      stalls
lane drain outside its scheduled slot         slot lane shifted by one                     workload
word queue overflow                           reads ignore a full queue                    workload
total credit without a total outstanding      credit counter reset one high                workload
write credit returned twice                   credit counter reset one high                workload
descriptor queue overflow                     credit returned on arrival                   workload
word credit counter overflow                  sent credits never subtracted                workload
result write buffer overflow                  four slots fewer than the unpacker's credits stalls
drain grant without a ready miniblock         merge's ready count reset to 1               workload
miniblock queue overflow                      queue depth 3                                stalls
base queue overflow                           base credit also sent on arrival             stalls
two base credits in one cycle                 retire allowed in the drain-end cycle        stalls
============================================= ============================================ ===============

Nothing reports a unit whose reset is shorter than three edges, so such a
unit would run unchecked. No bench resets for fewer than four edges.

Mutants
-------

E0's sign-off runs keep six survivors, within the limits (front end 28 of
30 and 19 of 20, top 29 of 30 and 18 of 20):

============== ================================================================ ============================
run            mutant                                                           status
============== ================================================================ ============================
front end      ``front_fifo`` count bit 2 stuck at 0 (mover's stream queue)     known since A0, unreachable
front end      ``wcredit[m] != 0``, bit 0 stuck at 0 (mover)                    known since A0, unreachable
front end      ``!early_short`` stuck at 1 in ``a_data_ready`` (prescan)        same cycles at every port
top            ``early_short``'s reset value inverted (prescan)                 same cycles at every port
top            ``!starts_word`` stuck at 0 in the unpacker's ``run``            rate 1 same cycles, rate 2 caught
top            staging RAM pair 1's enable stuck at 1 on a new write            same cycles at every port  
============== ================================================================ ============================

The first two are the front end's known survivors (run record *Front-end back end and
sign-off*): the stream queue never holds four entries, and a lane's word
credit never stands at exactly one with a write waiting.

The two of ``early_short`` are in the new logic. A cut can never fire in the
cycle that takes a beat, because ``beat_take`` gates it, so the flag only
saves repeated cuts while the input waits, and a flag set at reset is cleared
by the first beat before any cut can happen. The input pause bench's
``cut_valid`` pauses an INT64 page right after a beat that holds only 12 of a
block header's 14 bytes, for 40, 41, 120 and 121 cycles, and finds the
block's first value 70 cycles and the page's last beat 131 cycles after the
resume at every length (54 and 87 at a rate of 2), on the clean RTL and on
the front end's mutant alike. A prescan whose cut is not held back by a
taken beat fails it by one cycle.

The last two were drawn at the top for the first time at E0, since the draw
follows the netlist.

The unpacker's mutant waits for a write credit in every cycle, not only in
one that starts a result word. At a rate of 1 the credits never fall below 2
of 6 (*Specification*, "Sizes", write buffer), so it gives the same cycles
at every port. A scratch bench that is not in the repository compared the
port traces of the clean and the mutant RTL over 13,400 runs (the bench's
twelve runs, every case and generated pages under 60 ``m_axis_tready``
patterns) and found the lowest credit 2 in all. At a rate of 2 the credits
run out, mostly in the cycle that cuts a word's second pair, and the mutant
waits there. The new drain overlap bench (``tb/drain_overlap_tb.sv``,
``tests/run_drain_overlap.sh``, case ``drain_overlap`` written by
``model/gen_drain_overlap.py``) runs four rounds of three INT32 pages in
which lane 0 goes from a short page's last miniblock straight on to the
next page while the merge drains it. It checks every beat against the model
and the exact cycle of each page's last beat and of the last input beat,
which are the clean RTL's own counts. On the rate-2 RTL it passes, and on
the mutant 11 of its 13 figures come 1 to 4 cycles late. At a rate of 1 it
passes on both, as the argument above says it must. The locked bench's
workload run at a rate of 2 gives 7.9198 values a cycle with the mutant in
every lane against 7.9795, both over the 7.9 goal.

The staging RAM's mutant writes the input bus into pair 1 at the write
pointer's row whenever the pair is neither read nor written. That row holds
the word at the write pointer or the one after it, which is in use only when
511 or more of the window's 512 words are, and a word is read only once it
is committed, after its real write. The prescan takes no more than three
beats past its parse position and parses no block ahead of the last one
released, and the mover holds at most five blocks, so the window holds
about 200 words at most. A scratch bench, not in the repository, with a
monitor bound into the window compared hashes of every port bit in every
cycle of the clean and the mutant RTL, at both rates, in Verilator and in
the four-state simulator, over the twelve bench runs and eight seeded runs
of INT64 pages at width 64 with the output held for long stretches. The
traces were equal, the window never held more than 164 words and no stray
write landed on a word in use, while a control fault that wrote eight words
behind the pointer failed every run. The window's full point is therefore
unreachable with legal input, and a mutant that needs it can't be caught.


Reset paths
-----------

On the sign-off runs' extraction (``make checks-e0``):

==================================== ================== ================== =================
path                                 required (ps)      delay, SS / FF     slack, SS / FF
==================================== ================== ================== =================
``core_rst_n`` to ``s_axis_tready``  433.3              399.7 / 229.5      +33.6 / +203.8
``core_rst_n`` to ``m_axis_tvalid``  483.3              367.7 / 204.9      +115.6 / +278.4
``apb_rst_n`` to ``apb_pready``      6000.0             639.7 / 319.7      +5,360.3 / +5,680.3
==================================== ================== ================== =================

Sign-off
--------

The runs below are whole ``signoff run`` runs with ``--record``, without
the release bars, on the development build of the commit that adds this
record. D0's lanes were signed off again in the same build, since E0's top
reads their reports.

=========================== ================================= ===============================================
configuration               verdict                           figures
=========================== ================================= ===============================================
``dde_front_e0``            SIGNOFF PASS, 28 passed           +27.4 / +12.1 ps, 47.3 mW, drop 0.62%, mutants
                                                              28 of 30 and 19 of 20
``scheat_dde_e0``           SIGNOFF PASS, 29 passed                        +32.7 / +13.7 ps, 325.4 mW, drop 1.90%
``dde_lane_d0`` (again)     SIGNOFF PASS, 29 passed           +17.3 / +12.0 ps, 62.0 mW, drop 0.47%
``dde_front_rate2``         SIGNOFF PASS, 28 passed           E0's front end at 909.1 ps on the rate-2
                                                              workload: +103.2 / +12.1 ps, 48.8 mW, drop
                                                              0.63%, 7.9795 values a cycle (7.7917 at width
                                                              32)
=========================== ================================= ===============================================

The top's runs before it failed and led to two fixes. The first failed
``electrical`` on six pins at SS, up to 341.6 ps of slew against 320 ps, on
two pass-through first-stage outputs that also feed the scan chain's next
flop 95 um away. The routed database's own extraction read them at 345 and
329 ps, and the top's ECO now buffers every net it may change that reads over
256 ps beside its driver (the first try, half way down the wire, still read
328 ps). The second stopped ``size``, ``equiv`` and ``gatesim`` on the old
path of the synthesized netlist in the configuration, with 26 checks passed.
The third passed whole (29 passed, +37.2 / +13.7 ps, 325.3 mW, drop 1.90%),
but ``make checks-e0`` then read 21 of the front end's page-input pins up to
1.0 ps at FF under the zero hold budget on sign-off's extraction
(``u_front/s_axis_tdata[113]``), where the flow's own extraction had read
them clear. Every page-input pin of the front end now gets an RVT buffer
beside it, which the least setup margin over the budget at those pins,
45.8 ps at SS, easily pays for. The figures above are those of the layout
with that buffer.

``make checks-e0`` on the sign-off runs: PASS. Floorplan and scan
targets, clock slew and port skew, the four-state reset check on the routed
netlists, a shift through all 16 chains, and each rail through the hierarchy
(VDD 2.26%, VSS 2.49% of 3%) passed. Flat timing across the
hierarchy gave func +17.5 ps at SS and +12.1 ps at FF, shift +539.3 / +12.1 ps, with every
partition budget met; the least hold margin over a zero hold budget is
+4.3 ps (FF) at ``u_lane2/drain_data[116]``.


The B0 rows tried again
-----------------------

The B0 lane's and top's pending rows (the frozen check and the ECO share
goals, reasons starting 'tool:') were run again alone after E0's records,
with signoff 1.6d, ``--only frozen,goals``, on the development build of
commit 55676bb. Both stopped as before (excerpt of the lane's log):

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        0 of 3 items passed, 0 s
           error eco_moved_share: this run measured no figure cells_moved; it has none [open: tool: ...]
   SIGNOFF PARTIAL dde_lane_b0 (not signed off): 0 passed; open: frozen, goals; ...

The top's run gave the same stop on its frozen check, and its goals
(``eco_moved_share``, ``eco_changed_share``, ``die_area_um2``,
``die_aspect_ratio``) had no figure. The rows stay open, and
``scripts/eco_counts.py`` still stands in with 0 cells changed.

The hand-off views are written one corner a session (``flow/lib/run_views.tcl``
is run once for each of the slow, fast and typical corners), so the fast
view does not take the slow corner's delays. ``scripts/check_views.py`` (part
of ``make handoff``), run again on the same build, reads E0's views in corner
order arc by arc, FF/SS 0.55 to 0.62 at the front end (1,908 arcs) and 0.53
to 0.63 at the top (4,572 arcs).
