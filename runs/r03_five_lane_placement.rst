r03: five-lane floorplan through placement
==========================================

With LANES at 5 the floorplan was redrawn: three SRAM pairs along the north
edge (lanes 0 to 2) and two in the south corners (lanes 3 and 4). The core is
180.36 x 129.06 um, sized for 56% from the five-lane synthesis area times the
placement growth seen at four lanes (1.215).

Two findings of the four-lane run went into it.

* The lane fences were cut to 630 um2 regions in front of each channel mouth,
  sized for about 65% local density, which freed the middle band for the
  loader, dispatcher and packer.
* The 83 to 92% M3 use at the channel mouths was mostly a counting error:
  the report counted route-guide boxes, not nets. Counted by net, lane 0 used
  41% of M3. Half of M3 is now reserved over each channel and 10 um in front
  of it, so long crossings take M5 and M7. Over three settings on one
  placement (no cut, half, 70%) the router left 17, 20 and 29 gcell edges over
  their reduced capacity, so half was kept.

A first run kept RVT cells available to repair and to the scan enable tree.
The equivalence step then stopped on ``INVx1_ASAP7_75t_R is defined nowhere``,
because synthesis maps to LVT and SLVT only, and the netlist also carried the
tap cells. RVT is now kept out of placement, and the stage netlists leave the
physical cells out.

============================== ============ ============
figure                         first run    after fix
============================== ============ ============
WNS / TNS at SS, ideal clocks  -10 / -33 ps -6 / -6 ps
placed cells (no taps, macros) 34,805       34,401
utilization                    55.7%        55.5%
equivalence of placed netlist  rejected     equivalent
============================== ============ ============

Lines from ``build/pnr/reports/5_place.rpt`` and the equivalence log::

    utilization_pct 55.53
    lane   channel  ch_free  ch_lane ch_other   ch_pct   region  rg_free  rg_lane rg_other   rg_pct
    0        842.4    671.0    176.4      0.0     26.3    627.7    602.3    390.9      0.0     64.9
    wns max -6.48
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The grid-only IR estimate on the floorplan, with 3 mW per SRAM and the
abstract SRAM, reads 10.9 mV (1.56%) on VDD and 10.8 mV (1.54%) on VSS. It
is an estimate. Not run: clock tree, routing, hold and the whole sign-off.
