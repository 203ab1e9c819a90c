Top-level global route
======================

.. image:: scheat_dde_congestion.png

``make route-scheat_dde`` routes the placed top globally on M2 to M7, with
the stock adjustment of 0.25 on every layer and the partitions as blocks.
Over the partitions the top has M7 alone, so every east-west wire of the
top runs in the spine or in an edge strip. The map shades each gcell that
the congestion report lists (yellow just over capacity, red at four times
and more). Setup is read on the global routes at SS with ideal clocks.

Runs 8 to 12 are at the RTL with the registered output stage: a result
FIFO of five 512-bit entries (``LANE_RATE`` 1), a skid register and the
port registers, 3,665 flops in ``u_merge.u_fifo`` against 4,608 data flops
before. Runs 10 to 12 read the partition views that are written from the
partitions' routed databases, the earlier ones the placed views.

Runs
----

==== ==================================================== =========== =========== =========== ========= ======= ======= ========= ===============
run  change                                               place WNS   route WNS   route TNS   overflow  M2      M4      M6        die (um)
                                                          (ps)        (ps)        (ns)
==== ==================================================== =========== =========== =========== ========= ======= ======= ========= ===============
7    9-entry FIFO in the 17 um east strip                 -270.5      -396.1      -428.9      973,083   370,776 225,067 220,547   387.1 x 229.5
8    output stage at the spine's east end, 48.6 um spine  -22.4       -170.5      -12.1       158,872   36,820  34,368  33,446    387.1 x 244.1
9    FIFO logic grouped, no rows in the east strip        -7.8        -259.7      -6.1        70,011    21,782  22,145  21,736    387.1 x 244.6
10   FIFO box clear of the port buffers, APB over front   +56.8       +20.2       0           670       191     246     176       387.1 x 244.6
11   density 0.45, pass-through inverters fixed           +53.0       +13.2       0           5         0       4       1         387.1 x 244.6
12   51.3 um spine, reset register central, INVx6         +50.3       +36.2       0           613       151     346     116       387.1 x 246.8
13   pass-through inverters and wires dont_touch          +49.0       +39.1       0           776       211     406     157       387.1 x 246.8
14   57.78 um spine                                       -11.0       +11.4       0           80        35      36      7         387.1 x 253.3
==== ==================================================== =========== =========== =========== ========= ======= ======= ========= ===============

The overflow column is the router's total congestion over all layers, M3,
M5 and M7 included. Run 11 is not a usable layout: its pass-through
inverters stand inside lane 0's 1.08 um keep-out, which
``scripts/check_floorplan.py`` rejects. Runs 12 to 14 pass that check, and
run 14 is the current floorplan.

Run 8: the output stage
-----------------------

The FIFO, its skid and port registers went into a box at the spine's east
end, as wide as the 48.6 um spine is tall, and the 580 ``m_axis_*`` pins
onto the east edge at the spine's height, on M4 and M6. Overflow fell by a
factor of six, but two hot spots were left. The FIFO's enable and read
muxes have no names of their own and had stayed out of the box, so 1,666
of them spread into the east strip above and below the spine, and every
data bit ran north and south again (vertical overflow of 10,000 to 12,000
tracks a 10 um column there). In the spine itself, 3,830 nets crossed the
line x = 320 um, where the router has about 1,960 tracks, because the FIFO
had packed at the placement density of 0.7 into a band at the box's west
edge.

Run 9: the FIFO's logic, and regions as fences
----------------------------------------------

The box now takes every cell in front of a FIFO flop, back to the previous
flop (9,581 instances, 1,852 um2), and is sized for them at 45%. The east
strip outside the spine's height and the gap under the front end lost
their rows, and the placement density went to 0.55. This run showed that
detailed placement keeps every cell outside a group out of a region:

* The 512 output port buffers stood at x = 300 um, just west of the FIFO
  box, so each port net crossed the whole box (``m_axis_tdata[7]`` alone
  made 2,646 guide segments in the box's first 20 um).
* The APB port buffers left the gap over the front end for the north
  strip, over the pass-through, where the horizontal overflow reached
  7.5 times capacity.
* With the register file free, placement had put ``u_regs`` in the west
  strip next to the APB pins, 300 um from the merge, and setup on the
  counters fell to -579 ps. It now sits in a box at the spine's west end
  with the bridge's core-domain registers, as the plan has it. The
  counter events reach it through their own register.

Run 10: room beside the boxes
-----------------------------

The FIFO box stops 4 um short of the core's east edge, so the port
buffers stand by their pins, and the APB side has the west half of the gap
over the front end, so its port buffers have the east half. Setup then
met at placement and on the global routes, and 670 tracks were left over,
in the channel's top end and at the die's centre between x = 190 and
230 um.

Run 11: density and the pass-through
------------------------------------

Repair had strung five to ten buffers on each pass-through bit (bit 405
ran through seven, led round the front end through the west strip, and
failed by 150 ps), which crowded the centre of the spine. The
inverter that every bit needs behind its QN-only scan flop is now placed
and fixed under the bit's pin by the floorplan. At a placement density of
0.45 the scan adders spread along the spine. Five tracks were left over.

Run 12: out of the keep-out
---------------------------

Moving the inverters out of lane 0's keep-out, into the spine below it,
left 571 tracks over, with 1,903 nets across x = 210 um where run 11 had
about 1,650. They are now INVx6 cells in the three rows under the first
stage, which drive the whole M7 wire. Run 12 also has:

* the spine at 51.3 um, 4% more horizontal tracks than 49.14 um,
* the core reset register (``core_rst_n_q``) in a 4 um box at the spine's
  centre; placed by the front end's reset pin it was 290 um from the output
  stage, and the reset tree set the worst paths at -369 ps,
* the register file's box with the logic in front of its flops, because
  the 32-bit increments, left outside the box, ran round it,
* the page input's reset_sync above the page ports' rows instead of over
  them.

It left 613 tracks over, all in the spine between x = 170 and 230 um.

Run 13: repair kept off the pass-through
----------------------------------------

Repair still added four to six buffers on each pass-through bit that we
looked at (0, 250 and 405), although the INVx6 meets timing alone. The
inverters and their wires are now dont_touch, which took 2,692 cells out
of the top, and the worst pass-through path has +464 ps at placement. The
overflow did not fall (776 tracks), so those buffers were not its cause.
The centre's demand comes from the scan adders and the merge register,
which sit there by their pins, on top of the through traffic.

Run 14: a taller spine
----------------------

The guides of run 13 count about 1,860 nets across the centre against
about 2,050 tracks in 51.3 um, 91% on average and up to 1.2 times
capacity in single gcells. For 80% the spine needs 58 um, and it is now
57.78 um. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              835901        187004           22.37%             1 /  0 / 35
    M3             1084290        212146           19.57%             0 /  1 /  2
    M4              824290        274369           33.29%             1 /  0 / 36
    M5              769580        124932           16.23%             0 /  0 /  0
    M6              497995        160143           32.16%             1 /  0 / 7
    M7             1686120        267916           15.89%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (206.3, 153.9) (208.6, 156.2) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 800094 um

The 77 gcells left over capacity (by one or two tracks, at most 1.2
times) lie in the spine between x = 190 and 230 um, mostly where lane 0's
and lane 1's drain pins (x = 161 to 208 um) meet the centre. The die is
now 387.1 x 253.3 um, 1.53 times as wide as tall, below the 1.6 that the
specification asks for.

Not done
--------

The global route is not free of overflow: run 14 leaves 80 tracks over at
the centre. A taller spine alone moves the ratio further from 1.6, so the
next step is to take logic out of the centre: the scan's adders and the
merge's 4:1 drain mux, or to give the output FIFO a wider east region so
that the merge can sit further east. No clock tree, detailed route or DRC
count exists for the top yet, and hold is read at SS only.
