r17: both levels signed off, the ECO's figures recorded
=======================================================

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` on commit
``2fc2a15`` with the tool notes of ``4c9a7f9``, in the working tree whose
``build/`` held the stages of runs r15 and r16. Make rebuilt nothing of
release 1.0 but its GDS, whose date was older than its script: the
``final.def`` is that of run r15 (sha256 ``70618fd476a5c8b0...``). The ECO
layout is ``build/eco1/pnr/final.def`` sha256 ``2035dd39ef136594...``. The
run took 28 minutes::

    SIGNOFF PASS fxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fxe_eco1: 30 passed; not applicable: antenna, levels, faults, record

Both levels then passed the project's checks: the scan shift through all nine
chains, the layout targets, the slice report (95 groups, the five W groups
with the ECO's sites), the four-state check and the equivalence of each routed
netlist with its RTL (``EQUIVALENT (exit 0)``, ``golden_x: free``). The floorplan
check passed on the ECO placement. ``--record`` wrote the ECO level's 16
figures into ``runs/signoff.csv``, and those of ``fxe`` came out unchanged.
``make views SIGNOFF_RUN=r17`` then built the views from the ECO layout in
37 seconds, and the model check passed at every corner::

    SS: largest difference +3.46 ps (tile input setup)
    TT: largest difference +2.98 ps (tile input setup)
    FF: largest difference +2.86 ps (tile input setup)
    model check: PASS, 20 figures and their ports at each of 3 corners within 5.0 ps

What the ECO changed
--------------------

From ``reports/eco1_changes.rpt`` and the ``frozen`` check::

    cells added    219
      AO22x1_ASAP7_75t_L           21
      AO32x1_ASAP7_75t_L           5
      BUFx2_ASAP7_75t_L            48
      INVx1_ASAP7_75t_L            30
      NAND2x1_ASAP7_75t_L          25
      NOR2x1_ASAP7_75t_L           21
      OR2x2_ASAP7_75t_L            1
      SDFHx1_ASAP7_75t_L           26
      TIEHIx1_ASAP7_75t_L          21
      TIELOx1_ASAP7_75t_L          21
    cells removed  5
    cells resized  0
    cells moved 0, nets rerouted 249

Of the added cells, 24 are the function (five ``SDFHx1``, 19 copied gates),
168 the spare field (21 each of eight masters) and 27 the ``BUFx2`` delay
buffers of the hold repair. The other 21 ``BUFx2`` are spares.

Sign-off figures
----------------

====================================== ============== ==============
figure                                 r15 (1.0)      r17 (1.1)
====================================== ============== ==============
setup, func, SS / TT / FF              +29.5 / +229.5 +29.7 / +231.1
                                       / +294.1 ps    / +295.0 ps
setup, shift, SS / FF                  +847.4 /       +847.4 /
                                       +920.8 ps      +920.8 ps
hold, func, SS / TT / FF               +18.9 / +14.2  +18.9 / +14.2
                                       / +7.2 ps      / +7.2 ps
hold, shift, SS / FF                   +18.9 / +7.2   +18.9 / +7.2
clock skew / slew at TT / latency      50.4 / 33.7 /  50.0 / 37.2 /
                                       283.8 ps       283.8 ps
port registers against the mean clock  14.6 ps        14.6 ps
cells placed (sign-off count)          38,904         39,118
standard-cell area                     6,263 um2      6,286 um2
wire length                            315,019 um     316,063 um
power at TT (estimate)                 74.61 mW       74.66 mW
of it clock, sequential, combinational 4.40, 8.97,    4.41, 9.00,
                                       3.03 mW        3.03 mW
static IR drop (estimate)              0.98%          0.98%
====================================== ============== ==============

The worst paths of every mode and corner are release 1.0's, so the change
moved no slack that binds. The clock slew at TT rose by 3.5 ps to 37.2 ps,
against the limit of 60 ps, because the clock leaves that took the new flops
were routed again. The SRAM part of the power is unchanged (58.22 mW, counted
twice as in release 1.0, README), and the logic draws 0.05 mW more.

Not run here: the release bars of the ECO level, which the release run r18
applies from a clean checkout.
