r01 and r02: lane count
=======================

The plan sets the lane count after the first synthesis to four or five,
whichever gives a placed cell count nearer 50,000. We synthesized the RTL at
both counts with the project's script at the SS corner, LVT and SLVT, and
placed the four-lane netlist on the four-corner floorplan.

============== ========= ========= ============ ============== ===========
lanes          cells     registers SLVT share   std-cell um2   WNS ps
============== ========= ========= ============ ============== ===========
4 (synthesis)  25,381    7,291     4.9%         3,827          -70
5 (synthesis)  32,071    8,834     4.6%         4,858          -99
4 (placed)     27,754                           4,649          -20
============== ========= ========= ============ ============== ===========

Placement added 9.4% to the cell count (scan swap, the scan enable tree and
design repair; taps and macros are not counted). At that factor five lanes
place at about 35,100 cells and four at 27,754, so five lanes are nearer the
estimate, and LANES is 5. The floorplan is redrawn for five SRAM pairs before
the first full pass.

Both counts are well under the 50,000 estimate. The lane is smaller than
the estimate assumed: one lane synthesizes to about 3,250 cells with 865
flops, and its multipliers are 12 by 5, 17 by 5 and 11 by 8 bits.

What the four-lane placement showed (``build/pnr/reports/5_place.rpt``)::

    utilization_pct 48.31
    lane     channel    ch_lane   ch_other     region    rg_lane   rg_other
    0          842.4      171.6        0.0     1295.2      398.1        0.0
    0     M3          476      555     85.8
    wns max -20.30
    tns max -208.39

* The lane fences were far larger than the lanes (about 570 um2 of cells in
  2,137 um2 of fence), which crowded the loader, dispatcher and packer into
  the centre of the middle band.
* Route guides across each channel mouth used 83 to 92% of the M3 tracks.
  Both points go into the five-lane floorplan.
* The worst paths after placement are the lane multiplier stages
  (``i1`` into ``i2_prod_*`` and ``p1`` into ``p2_scaled_*``).

Not run: clock tree, routing, hold, and any sign-off check beyond the early
one.
