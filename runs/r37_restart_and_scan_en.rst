r37: restart behind a held beat, and scan_en timed
===================================================

Two faults of releases 2.0 to 5.0 are mended in releases 2.1 to 5.1: a frame
that abandons another waited for a result beat held on the port, and
``scan_en`` was timed in neither sign-off mode. This run covers the rebuild
on a new machine, the RTL fix and its test, and the constraint and flow
trials for ``scan_en``, in the working tree between commits ``36e2f07`` and
the commit that lands the constraints. The sign-off of the four levels
follows in run r38.

Rebuild on a new machine
------------------------

The build cache was empty. ``make eco2-gds THREADS=4`` rebuilt releases 1.0
to 1.2 from ``36e2f07`` in 3 minutes with their digests (``70618fd476a5c8b0``,
``2035dd39ef136594``, ``9c84f7f3941af704``). A clone of ``2de80de`` (release
5.0) rebuilt the layouts of releases 2.0 to 5.0 with ``make lp-gds hs-gds
l4-gds m32-gds THREADS=4`` and their digests (``29b4ed3ecd56e3f0``,
``324962f0a9ac692e``, ``ba362d198974ff28``, ``c391ebcffff089f3``). Those four
releases build from that commit, since their levels now build releases 2.1
to 5.1.

Restart behind a held beat
--------------------------

In the dispatcher's ``ABANDON`` state the frame start waited for
``packer_idle & !credit_return``, so with ``result_tready`` low the new frame
started, and took the pending set, only after the consumer took the held
beat. ``eco/restart_rtl.patch`` starts the frame when the flush count ends
and holds the credits at zero (``room_q`` all clear, so no insertion) until
the packer is idle with no credit pulse, then frees all of them. One patch
applies last to the sources of all four parts.

The new bench test ``held_restart_update`` (``eco/restart_bench.patch``,
with the ``held_restart`` case from ``eco/restart_model.patch``) was run on
copies with and without the RTL patch, in the simulator that sign-off uses
and in the four-state simulator:

=================================== ================== ================
copies                              restart run        other 11 runs
=================================== ================== ================
2.0, 3.0, 4.0, 5.0 with the test    fail on all four   pass, unchanged
2.1, 3.1, 4.1, 5.1 with the test    pass on all four   pass, unchanged
=================================== ================== ================

Without the fix it stops with::

    ERROR ... the loader took 1 of the new frame's 128 reload beats in the
    667 cycles that the old beat was held

and with only the result check active, the unmended design gives the
phase 149 result on the new frame's beat 0. With the fix the 128 reload
beats are all in by 259 cycles after the start of frame, and the frame
starts at the fourth core edge after the start-of-frame beat's acceptance,
with or without a held beat, at 1.0 and 1.2 GHz (a probe on
``frame_start`` in scratch copies). The existing restart run, whose held
restart has no update, passes on the unmended design, and with the fix its
frame starts 100 cycles sooner, so the run ends at cycle 6,772 in place of
6,872 (release 4.1). Every gate fault of the four parts still fires its
assertion.

scan_en
-------

With ``::fxe_scan_en_timed`` set, neither mode SDC holds ``scan_en`` and the
flow no longer cuts the port after the tree. Six trials decided the rest,
each judged with ``signoff run --only timing,crossings`` or at the flow's
recovery stage:

=== =============================================== ===============================================
#   constraint or flow                              result
=== =============================================== ===============================================
1   second input delay on ``clk_ring``, each        ``fxe_l4``: ``exceptions`` fails, "4 of 16
    cross-clock launch bounded by ``-through``      exceptions match no path in any mode", and
    ``scan_en``                                     ``crossings`` fails on both resets in ``shift``
2   ``clk_core`` only; into ``clk_ring`` the        ``fxe_l4`` passes timing and crossings;
    1000 ps crossing bound in ``func``, one shift   ``fxe_lp`` stops at recovery, -61.4 ps at SS
    period in ``shift``                             from ``scan_en`` to ``u_ring_reset.meta_q/SE``
3   as 2, with one ring period from the port into   ``fxe_l4`` passes timing and crossings
    ``clk_ring`` in both modes
4   as 3, and ``scan_en`` held at 0 during global   placement met in every part (0.00 ps), but
    placement                                       ``fxe_hs`` stops at recovery, -62.6 ps to a
                                                    clock gate's test enable
5   as 4, and the clock gates' test enables on a    ``fxe_hs`` recovers to +0.4 ps, ``fxe_lp``
    tree of their own                               +18.2, ``fxe_l4`` +37.6, ``fxe_m32`` +15.2;
                                                    ``fxe_l4`` has 4,807 um2 of cells (goal 4,800)
                                                    and 2,305 hold buffers outside the port paths
                                                    (target 2,100)
6   as 5, with the scan enable trees built of       ``fxe_l4`` (in ``build/l4_try``): 44 setup
    ``BUFx6f`` in place of ``BUFx4``                misses after the tree in place of 1,914,
                                                    4,725 um2, 1,828 hold buffers outside the
                                                    port paths, +17.0 ps and +5.7 ps
=== =============================================== ===============================================

Trial 1 follows the ring scan budget at chain 8 but needs bounds that the
exception audit does not match, and the reset crossings now show in
``shift`` because ``scan_en`` is no longer held there, so the reset entry
of each configuration takes both modes.

In trial 2 the crossing bound counts from the launch edge while the input
delay counts from the mean register arrival (322.9 ps at SS), so 500 ps
outside and the core tree's insertion left 128 ps from the pin to the ring
reset synchronizer's SE pin in the north of the five-lane die::

    500.00  822.87 v input external delay
    ...
      4.09 1012.08 v u_ring_reset.meta_q$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   1000.00 1000.00   max_delay
    -61.42   slack (VIOLATED)

Trial 3 bounds ``scan_en`` into chain 8 to one ring period, the time of the
ring scan ports.

With ``scan_en`` timed from the start, the timing-driven global placement
saw the 7,000 SE paths of the unbuffered net, and the worst slack after
placement fell from -8 to -197 ps (``fxe_lp``), from 0 to -149 ps
(``fxe_l4``) and from 0 to -105 ps (``fxe_hs``), on the lanes' datapaths.
The place stage of the timed parts therefore holds ``scan_en`` at 0, as the
earlier releases' SDC did, and the port is timed from the clock tree on.

The clock gates check their test enable against their own clock pin, which
the tree reaches at about 100 ps against a register mean of about 305 ps
at SS. At 833 ps this left about 140 ps from the pin to the gate::

    416.50  721.68 ^ input external delay
    ...
      0.74  907.18 ^ g_lane[3].u_lane.u_gate_wr0.u_icg/SE (ICGx1_ASAP7_75t_L)
    -96.84 (trial 3), -62.6 (trial 4)   slack (VIOLATED)

Trial 5 moves the 108 test enables (five lanes) onto a net of their own,
driven by one buffer from the port at their centre and split by location
like the main tree, so the repair can size that path apart from the SE
pins. The worst path of ``fxe_hs`` is still a clock gate's test enable, at
+0.4 ps in the flow.

In trial 5 the repair after the clock tree found 1,914 setup misses on
``fxe_l4`` (25 in release 4.0), nearly all at SE pins behind the ``BUFx4``
tree, and resized 1,181 cells up (670 in release 4.0). It added 1,716 hold
buffers in the same stage (1,190). By cell name the area grew most in the
hold buffers (+29.4 um2) and the scan enable tree (+27.6 um2). Built of
``BUFx6f``, the tree meets all but 44 endpoints before repair, and the
layout comes back under both of release 4.0's limits. The four parts take
that tree from run r38 on.

Not run here
------------

The views and their model check, the project's checks on the layouts and
the whole sign-off of the four levels are in run r38.
