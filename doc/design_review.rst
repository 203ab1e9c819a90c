Design review
=============

Each row is a fault found in the design by working a concrete case through it,
with the fix now in the specification and the test or run that must show it.
Rows R1 to R12 come from the first reading and S1 to S4 from a second reading.
Rows R13 to R16 come from the reading of the rate-2 derivative, and R17 from
the reading of E0's change to the prescan, given the requirements, the
specification's section on the prescan and the change itself.
Testbench runs are named by their ``+test`` argument. The testbench results are
from the runs at commit 34e7fce, where all ten testbench runs pass in
Verilator and in the simulator and the sign-off command's bench check passes. Layout results
name their run record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - An output stall lets a block's bases reach the lanes while lane 3 is
       still draining the block before, which then drains with the new base.
       An INT64 page with first value 0, minimum delta 1 and widths 0 gives
       225 to 256 where 97 to 128 is right.
     - high
     - Two base slots in each lane with a base credit to the scan, and
       four-entry total FIFOs with a total credit to each lane.
     - ``+test=stalls``
     - pass
   * - R2
     - At INT32 width 1 headers are 21 bytes apart, and a header at byte 31 of
       a beat held the input while it waited for its own width bytes, so the
       page hung. At width 2 a four-cycle parse let the beat holding the next
       header leave the store, and the header was lost.
     - high
     - The next header's position is known in two cycles, and the input is held
       only for beats that the parser still needs.
     - ``+test=headers`` (widths 0 to 8 with 1-byte and 10-byte minimum deltas,
       and the rate at widths 28 to 32)
     - pass, widths 28 to 32 at 4.0020
   * - R3
     - At INT64 width 33, miniblocks padded to whole lane-bus words take 20
       words a block against 16.7 input beats, 6.4 values a cycle where the
       input bus allows 7.7.
     - high
     - The mover packs a block's miniblocks back to back, starts each block
       at byte 0 of a new word, writes a word shared by two miniblocks to both
       lanes in one cycle and gives each descriptor its start byte. The half
       word this leaves per block at odd widths above 32 costs about 2% at
       width 33, which the lanes hide at a rate of 1.
     - ``+test=wide``
     - pass, 4.0285 (limit 4)
   * - R4
     - A page that ends inside a block never releases that block, so the merge
       waits for its values forever and every later page queues behind it.
       Widths of 65 to 255 and over-long varints raised no error.
     - high
     - Every header is range-checked, the byte count is compared at
       ``s_axis_tlast``, and a page-end event with the error code and the
       number of good blocks closes the page.
     - ``+test=errors``
     - pass
   * - R5
     - About 1,000 east-west top wires must cross the die's centre line inside
       the spine, because the top has only vertical M7 over the lanes. A 22 um
       spine has about 925 tracks.
     - high
     - The spine is sized from this cut, about 34 um, and the die is refitted
       to about 344 x 210 um (estimate, 387.1 x 229.5 um once placed).
     - global route of the top with no overflow, congestion map in the run
       record
     - pass: 0 tracks over at global route and again after the clock tree,
       and 0 router violations, once the lanes' drains are paired by column,
       the top's rails are strapped on M3 and the rows in front of the lanes'
       pins are taken out (runs 20 to 27, *Top to a clean route*)
   * - R6
     - Full rate through the grant loop needs about ten 512-bit output FIFO
       entries, over 5,000 flops. With the pass-through and the total FIFOs the
       top holds over 7,000 flops, far beyond its 12,000-cell estimate.
     - high
     - The merge's input and shift stages share a register, the top is sized
       from its flops (about 17,000 cells, 4,200 um2), and the output FIFO is
       sized from the lane rate, a ring of ``DRAIN_LATENCY`` + 10 -
       8 / ``LANE_RATE`` places and a skid register.
     - first synthesis, cell counts per level
     - counts recorded (*Floorplan sizes from the first synthesis*), top
       35,712 cells against 17,000. Output FIFO then cut to 5 ring places,
       and the top synthesizes to 27,229 cells
   * - R7
     - A page of 8,193 values gives 1,024 lane beats but 1,025 output beats.
       With the lanes running ahead, the next page's first lane beat meets the
       extra beat in the pack stage and one of them is lost.
     - medium
     - The merge reserves a FIFO entry for the extra beat and delays the next
       grant by a cycle.
     - ``+test=counts`` (back-to-back pages of 129 and 8,193 values)
     - pass
   * - R8
     - If the first synthesis selects a lane rate of 1, a fixed goal of 7.9
       values a cycle cannot be met.
     - medium
     - The goals are shares of 4 x ``LANE_RATE``, and the testbench prints the
       rate.
     - ``+test=workload``
     - pass, 4.0000 against 3.95
   * - R9
     - A width-32 block needs 16.2 to 16.4 input beats for 16 output cycles, so
       at most 7.8 to 7.9 values a cycle, and an average over all widths hides
       it.
     - medium
     - The specification states the input bus's ceiling at width 32, and
       width-32 pages have their own figure and goal (0.96).
     - ``+test=workload`` (``values_per_cycle_w32``)
     - pass, 4.0015 against 3.84
   * - R10
     - With ``core_rst_n`` falling just after an edge, a synchronously reset
       ``s_axis_tready`` is still high at the next edge, so the source counts a
       beat that the reset discards, and ``m_axis_tvalid`` offers one more beat.
     - medium
     - Both are ANDed at the ports with the asynchronously asserted reset.
     - ``+test=resets`` (no handshake while a reset pin is low, resets at random
       offsets in mid-traffic)
     - pass
   * - R11
     - The core reads a counter (0x1234), raises its acknowledge and resets
       5 ns later. The APB side returns the cleared read register, 0, with no
       error.
     - medium
     - The read-return register has no reset and loads only on a read.
     - ``+test=apb_reset`` (reads with a core reset at every core-cycle offset
       of the handshake)
     - pass
   * - R12
     - The pass-through's 1,026 flops (about 300 to 370 um2) were placed where
       the APB channel met the spine, on the spot that carries the centre cut.
     - medium
     - The pass-through runs on M7 over the west lane column, with its first
       stage in a north edge strip and its second in a south edge strip.
     - placement of the top, flat timing of the pass-through at both corners
     - pass: on the routed top, stage to stage +541.0 ps setup at SS and
       +93.8 ps hold at FF, ``nbr_in`` +194.8 / +46.2 ps and ``nbr_out``
       +252.4 / +48.3 ps (setup at SS / hold at FF, run 35, the flow's
       extraction); flat timing of the whole die passes at both corners in
       both modes
   * - S1
     - Page events had no flow control. A stream of one-value pages with
       ``m_axis_tready`` low overflows the top's page queue.
     - high
     - Credits for the page queue and the first-value queue, and the front end
       stops taking input when it lacks one.
     - ``+test=tiny``
     - pass
   * - S2
     - The lane's two-word result write buffer overflows when the lane drains
       two miniblocks back to back, as it does with pages of 32 values.
     - high
     - The write buffer has six entries, the unpacker holds a credit for
       each and stalls when it has none.
     - ``+test=tiny`` (``short32``) and the lane's unit bench
     - pass, the lane unit bench's short-pages case and ``+test=tiny``. No run
       drove the credits below 2 of 6, so the stall path is not exercised
       and a mutant in it survives
   * - S3
     - An APB reset at the edge that raises the request can, through skew in
       the reset tree, let the core take a half-cleared address or data and
       write a corrupted value.
     - medium
     - The APB side's address, data and direction registers have no reset,
       load a cycle before the request and hold until the handshake ends.
     - ``+test=apb_reset``. RTL simulation has no reset skew, so the structure
       is checked by reading the RTL.
     - ``+test=apb_reset`` pass. The held address, data and direction
       were read in the RTL and have no reset
   * - S4
     - Nothing frees the staging-window words of a page without blocks, so a
       run of 600 one-value pages fills the 512-word window and the input
       hangs.
     - high
     - The page-end event also goes to the mover, which frees the window up to
       the page's last word.
     - ``+test=tiny``
     - pass
   * - R13
     - The derivative was to reuse the front end's D0 sign-off whole, whose
       power and drop rest on the rate-1 workload. At a rate of 2 the input
       and lane buses carry a word about twice as often, and D0's drop was
       0.87% of the front end's 1%.
     - high
     - The D0 layout is signed off again as ``dde_front_rate2`` on the
       rate-2 bench and workload, and its grid is reworked if the drop
       passes 1%.
     - the whole sign-off run of ``dde_front_rate2`` (run record *The front
       end on the rate-2 workload*)
     - pass, 0.83% on VSS against D0's 0.87%, 48.6 mW, so the grid stays
       D0's
   * - R14
     - The derivative's power has no figure for chip integration: 380 to
       420 mW a decoder against A0's 303 mW, 1.2 to 1.9 W more over the
       chip's sixteen, and the plan counted the rise in the lanes alone.
     - medium
     - Each level's power is measured on the rate-2 workload, and the
       specification and integration notes give the power per decoder and
       for sixteen with the supply current, as estimates.
     - the power of the three whole sign-off runs
     - open: lane 61.5 mW and front end 48.6 mW measured, the top not yet
       laid out
   * - R15
     - At a rate of 2 the output FIFO's 9 places are all in use at each
       grant. A register added on a grant or drain wire with the depth left
       at 9 slips every grant by a cycle, and 16 beats take 20 cycles, 6.4
       values a cycle.
     - medium
     - The depth follows the grant loop, ``DRAIN_LATENCY`` + 10 - 8 /
       ``LANE_RATE``, so a register in the loop deepens it.
     - the workload at a rate of 2 on the final netlist, and an assertion
       that the depth matches the loop
     - open: the workload at a rate of 2 gives 7.9795 values a cycle in the
       lane's sign-off bench on the RTL; the top's final netlist is not yet
       built and the assertion is not yet written
   * - R16
     - Taken from the first input beat to the last output beat, two
       width-32 pages would give 16,386 values in about 2,136 cycles, 7.67
       against the 7.68 goal, because the pipeline's fill counts twice as
       much at a rate of 2.
     - medium
     - No change: each rate is taken over the longer of the input span and
       the output span, so the fill is not counted.
     - the workload and width-32 runs at a rate of 2
     - pass, 7.9795 and 7.7917 values a cycle in the ``dde_lane_rate2`` and
       ``dde_front_rate2`` sign-off runs
   * - R17
     - E0's prescan sent a page's end as soon as its last block was
       released, but took no beat while that end waited for the mover, where
       the prescan before it dropped the page's trailing bytes meanwhile. Six
       INT32 pages of 20 blocks at width 4, each with 200 beats after its
       last block, streamed at full rate, took 2,762 cycles at a rate of 2
       against 2,697, and the input fell 14 cycles further behind on each
       page.
     - medium
     - The rest of the page is taken and dropped while its end waits
       (``accept`` no longer waits for ``ST_CLOSE`` to pass).
     - the reading's own bench, comparing the cycle of every handshake with
       the released prescan over its cases at both rates
     - pass: 2,672 cycles at a rate of 2 and 4,292 against 4,297 at a rate
       of 1, and no input or output beat of any case later than with the
       released prescan (run record *E0: the prescan change, laid out anew*)
