r36: release 5.0
================

Release 5.0 is commit ``2de80de``. A clean clone of it, with an empty home
folder and nothing built, ran the release command on six jobs::

    make signoff SIGNOFF_M32_FLAGS=--release JOBS=6
    make m32-views SIGNOFF_RUN=r36

The first command took 7,728 s (129 minutes). It rebuilt every layout from
its sources, each with the ``final.def`` digest of its run:

======= ========== ==================== =========
release level      ``final.def``        run
======= ========== ==================== =========
1.0     fxe        ``70618fd476a5c8b0`` r15
1.1     fxe_eco1   ``2035dd39ef136594`` r17
1.2     fxe_eco2   ``9c84f7f3941af704`` r20
2.0     fxe_lp     ``29b4ed3ecd56e3f0`` r25, r26
3.0     fxe_hs     ``324962f0a9ac692e`` r29
4.0     fxe_l4     ``ba362d198974ff28`` r32
5.0     fxe_m32    ``c391ebcffff089f3`` r35
======= ========== ==================== =========

Release 5.0 changed scripts that the earlier layouts share (the lane
geometry, slice, fence, spare and report code, the power stage's macro grid
settings, the SDC's SRAM derates and a settings file read last), and the six
earlier layouts came back unchanged. It then built the views that the
planted faults read and gave::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_hs: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_l4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_m32: 32 passed; not applicable: antenna, levels

``fxe_m32`` ran with the release bars: ``lock``, ``frozen`` (pins, pin order
and outline of release 4.0), the five goals, ``rebuilt`` (the spare list),
``record`` (19 of 19 recorded figures held) and ``faults`` (2 of 2: the model
check failed on a functional model with one arc 50 ps late and on a shift
model with one hold arc 8 ps off), with nothing pending. The project's checks
passed after every level, for release 5.0 scan shift through nine chains,
the layout targets, the slice report, the four-state check, the floorplan
check, 1,964 hold buffers outside the port paths, port register skew within
30 ps at SS, TT and FF, and the routed netlist equal to the RTL.

``make m32-views`` then passed the model check of the release 5.0 views in
both modes at every corner (largest difference 3.43 ps) and wrote the
manifest::

    commit      2de80de5e3bd5c9c7177ab2dfc75197e677833dd (clean)
    sign-off    run r36, verdict PASS, release yes, signoff 1.6d
                setup +27.3 ps at SS, hold +7.0 ps at FF, power 102.9 mW (estimate)
    layout      build/m32/pnr/final.def c391ebcffff089f3

CI
--

With a fifth group for release 5.0, ``.ci/run`` from a clean clone of
``8076c81`` passed all 35 steps in 20 min 9 s on eight jobs, beside a whole
sign-off. The group of releases 1.0 to 1.2 took 19 min of it, so release
1.2's four steps now run as a group of their own. From a clean clone of
``687d7a4`` with an empty home folder, beside this release run, ``.ci/run``
passed all 35 steps in 13 min 1 s:

=============================== ======= ========
group                           steps   time
=============================== ======= ========
releases 1.0 and 1.1            10      723 s
release 1.2                     4       620 s
release 2.0                     5       516 s
release 3.0                     5       513 s
release 4.0                     5       494 s
release 5.0                     6       492 s
=============================== ======= ========

Not run here
------------

The views of releases 3.0 and 4.0 were built for their planted faults only,
and their manifests were not written anew.
