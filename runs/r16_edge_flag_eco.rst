r16: the edge-flag ECO on the routed release 1.0 database
=========================================================

The first passes of the release 1.1 ECO, on commits ``150e805`` to
``44c26eb``, with the release 1.0 database of run r15 as the start
(``final.def`` sha256 ``70618fd476a5c8b0...``, rebuilt by make from the
frozen sources). Two sign-off runs of the ECO level judged the layout:
``eco1_try1`` on the functional change alone, and ``eco1_try2`` on the
change with the spare field. Both left out the function group, because the
edge-flag testbench was not in yet.

Netlist comparison
------------------

The patched copy synthesized to 32,102 cells against 32,196 for the frozen
RTL, so the two netlists differ far beyond the change, gate by gate. Paired
by register name and compared by signature, they differ where the plan says
(``reports/compare.rpt``)::

    registers in the routed netlist 8834, in the new netlist 8839
    registers added   5
      g_lane[0].u_lane.w_edge_q$_DFF_P_   (and lanes 1 to 4)
    registers changed 5
      g_lane[0].u_fill.result[15]$_DFFE_PP_   (and lanes 1 to 4)
    cells copied from the new netlist 19
      AO32x1_ASAP7_75t_L           5
      INVx1_ASAP7_75t_L            9
      NAND2x1_ASAP7_75t_L          4
      OR2x2_ASAP7_75t_L            1
    nets of the new netlist matched in the routed one 26

The packer's 63 bit-15 registers and the fill selectors' own need no new
logic: their D functions are unchanged, and the fill selectors' D inputs
change only in their cones.

Slice sites of the new registers
--------------------------------

The first change stage put each ``w_edge_q`` at the next slot of its lane's
W column and let the legalizer find room. The slots are taken: in the routed
database the rows at the end of each W column are full, and the legalizer
moved lane 0's flop by 4.0 um (15 rows), beyond the two rows that the slice
report allows. The slice stage's own rule, the free site on the slot's row
nearest to the column, was tried next. On the routed rows it lay 15 to 18 um
away for four lanes and 99.6 um away for lane 2, in another lane's part of
the band, because no stretch of 25 free sites is left near the column. The
rule was then widened to the nearest free place on the slot's row or on the
rows beyond it along the column, which keeps the column's bit order::

    new register sites, offset from the column's next slot (um)
      g_lane\[0\].u_lane.w_edge_q$_DFF_P_          x  +0.000 y  -4.050
      g_lane\[1\].u_lane.w_edge_q$_DFF_P_          x  +2.106 y  -0.270
      g_lane\[2\].u_lane.w_edge_q$_DFF_P_          x  -0.702 y  -2.430
      g_lane\[3\].u_lane.w_edge_q$_DFF_P_          x  -0.108 y  +0.810
      g_lane\[4\].u_lane.w_edge_q$_DFF_P_          x  +0.000 y  +1.890

Each flop stands on its site, and the slice report of the ECO layout passes
on the 95 groups, the five W groups each with 63 sites. The distance from the
slot, 0.9 to 4.1 um, is the price of a full routed neighbourhood, and it is
listed as open in the README.

Fixes found on the way
----------------------

* The spare stage stitched its flops into chains and hung them on clock and
  scan enable leaves without taking the old wires off those nets, so 61 nets
  would have kept wires that miss the new pins. The stage now removes them,
  and the route stage fails if any net with two pins is left without wires.
* The repair stage stopped at the spare flops' tied D inputs, which have no
  timing path. Pins driven by a tie cell are no longer endpoints.
* The incremental global router of a session routes only the nets that change
  in that session. The repair stage marks the nets that earlier stages left
  without wires by disconnecting and connecting one pin each.
* The floorplan check followed a scan link through the last buffer on a net,
  and after hold repair a register's output also feeds hold buffers of
  functional paths and repair inverter pairs, so it lost seven of the nine
  chains on any routed layout, 1.0's too. It now follows every buffer and
  inverter branch. On the ECO placement it traces all nine chains (8,860
  registers), and with the SI of lane 2's ``w_edge_q`` disconnected it fails
  as it must::

      FAIL scan_chain_7           805 registers on clk_core, ends at scan_out[7]: no, ...
      FAIL scan_coverage          8570 registers in chains, 290 scan registers in none

Sign-off of the ECO level
-------------------------

``eco1_try1``, functional change only: every group that ran passed except
``frozen`` (the removed gates and the new clock sinks, before the ``except``
list), ``power`` and ``ir``, whose workload still read the 1.0 cases. Its
figures were 27 cells added, 5 removed, 0 moved and 91 nets rerouted.

The ECO goals were set from the plan after this run and before the first
whole ECO run (``doc/eco.rst``, Sign-off). ``eco1_try2``, with the spare
field and the patched model, passed every group that ran, with the goals of
the ECO::

    PASS  frozen       6 of 6 items passed, 141 s
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 26 changes
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  drc          3 of 3 items passed, 762 s

    cells_moved pass 0 (at most 0)
    cells_resized pass 0 (at most 0)
    cells_added pass 219 (at most 300)
    cells_removed pass 5 (at most 20)
    nets_rerouted pass 249 (at most 500)

Only the two throughput goals failed, since the function group, which
measures them, was left out of the run.

=============================== ============= ==============
figure                          r15 (1.0)     r16 (try2)
=============================== ============= ==============
setup at SS, worst              +29.5 ps      +29.7 ps
hold at FF, worst               +7.2 ps       +7.2 ps
cells placed (sign-off count)   38,904        39,118
standard-cell area              6,263 um2     6,286 um2
power (estimate)                74.6 mW       74.7 mW
wire length                     315,019 um    316,060 um
=============================== ============= ==============

The worst paths of both modes and corners are those of release 1.0. The new
endpoints have 100 to 249 ps of setup slack at SS on the D inputs and 15 ps or
more of hold on placement estimates after 27 delay buffers
(``reports/e3_repair.rpt``). Not run here: the function group, and the
project's checks, which the recorded run r17 ran.
