Top-level global route
======================

.. image:: scheat_dde_congestion.png

``make route-scheat_dde`` routes the placed top (run 7 of
``top_placement.rst``) globally on M2 to M7, with the stock adjustment of
0.25 on every layer and the partitions as blocks. Over the partitions the
top has M7 alone. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              548393        670483          122.26%            114 /  0 / 370776
    M3              755041        423237           56.05%             0 / 15 / 47030
    M4              579516        586606          101.22%            45 /  0 / 225067
    M5              538784        271714           50.43%             0 / 11 / 40957
    M6              356251        443534          124.50%            28 /  0 / 220547
    M7             1526729        579807           37.98%             0 / 10 / 68706
    Total          4304714       2975381           69.12%            187 / 36 / 973083
    [INFO GRT-0018] Total wirelength: 1904515 um

Run 6, on the taller die, gave 957,172 in all, with the same pattern.

The top does not route: the horizontal layers ask for 101 to 125% of what
the spine and the strips hold. Timed on the global routes, setup reads
-396 ps (TNS -428.9 ns). The map shades each gcell that the
congestion report lists (yellow just over capacity, red at four times and
more). The report stops at 20,000 entries, and those it holds lie where the
spine meets the east output strip, with up to 43 times a gcell's capacity
(``capacity:19 usage:159`` is typical there), and in the strip itself.

The cause is the output FIFO. Its 4,608 data flops and 9:1 read mux fill a
strip 17.3 um wide and 235 um tall, so every one of the 512 write bits
enters the strip through the 34 um mouth of the spine and then runs the
strip's full height, and the read mux brings all of them back to the output
register. The strip has no horizontal room of its own for that. The spine
itself, sized from the centre cut (R5) for about 1,000 wires, shows no
listed overflow at the centre, but the report's limit may hide it.

What would fix it belongs to the plan: a wider and shorter output region
(for example 40 um by the spine's height and a third of the die above and
below it, which makes the die about 1.7 times as wide as tall), the FIFO in
the spine's east half, or a FIFO that keeps fewer 512-bit words in flops.
Overflow stays open (R5 and R6 are not met), and no router DRC count exists
yet.
