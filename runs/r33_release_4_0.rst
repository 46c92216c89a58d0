r33: release 4.0 from a clean checkout
======================================

Release 4.0 is commit ``3ec5ef2``. A clean clone of it, with ``build/`` a
plain folder of the clone and an empty home folder, was built and signed off
on four jobs and four layout threads with the one command that the README
gives for a release run, with nothing built before it. A second clean clone
of the same commit ran ``.ci/run`` at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - exit
   * - ``make signoff SIGNOFF_L4_FLAGS=--release``: synthesis of the six
       sources, release 1.0 to GDS, both ECOs, the layouts of releases 2.0,
       3.0 and 4.0, the views of releases 3.0 and 4.0 that the planted
       faults read, and the six levels with the project's checks after each
     - 8,754 s
     - 0
   * - ``make l4-views SIGNOFF_RUN=r33`` (model check and manifest)
     - 17 s
     - 0
   * - ``.ci/run`` in the second clone, beside the run above
     - 1,033 s
     - 0

From a clean clone of release 3.0 the same kind of run had failed the
planted-fault check, because the faults read views that only ``make
views-files`` built. ``make signoff`` now builds them itself, and this run
needed no step before it.

Layouts rebuilt exactly
-----------------------

The clone rebuilt release 1.0 with the ``final.def`` digest of run r15
(``70618fd476a5c8b0...``), release 1.1 with that of run r17
(``2035dd39ef136594...``), release 1.2 with that of run r20
(``9c84f7f3941af704...``), release 2.0 with that of runs r25 and r26
(``29b4ed3ecd56e3f0...``), release 3.0 with that of run r29
(``324962f0a9ac692e...``) and release 4.0 with that of run r32
(``ba362d198974ff28...``).

Sign-off
--------

::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_hs: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       2 of 2 items passed, 33 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fxe_l4: 32 passed; not applicable: antenna, levels

The release bars on ``fxe_l4`` held the lock, the ``[frozen]`` pin order
against release 1.2, all five goals, the spare list, the recorded figures of
run r32 and both planted faults of the model check, with nothing pending.
After each level the project's checks passed: nine chains shift at every
level, the six routed equivalences proved, the whole reset-value frame of
release 1.2 (29.5 s of simulation), 2,542 hold buffers of release 2.0
(1,654 outside the port paths), 3,564 of release 3.0 (2,637 outside) and
2,654 of release 4.0 (1,938 outside, under its target of 2,100), and the
port register skew of releases 3.0 and 4.0 within 30 ps at SS, TT and FF.

The views of the release 4.0 layout passed their model check in both modes
at every corner (largest difference 3.09 ps), and the manifest names this
run and commit ``3ec5ef2`` with a clean tree::

    sign-off    run r33, verdict PASS, release yes, signoff 1.6d
                setup +31.5 ps at SS, hold +7.6 ps at FF, power 56.3 mW (estimate)
    layout      build/l4/pnr/final.def ba362d198974ff28

CI
--

``.ci/run`` passed all 29 steps in 17 min 13 s on eight jobs: 16 min 23 s
for the group of releases 1.0 to 1.2, 5 min 53 s for that of release 2.0,
6 min 7 s for that of release 3.0 and 5 min 42 s for that of release 4.0.

Not run here: the trials of runs r28 and r31 and the further mutant draws,
which are not part of ``make signoff``. The views of release 3.0 were built
for its planted faults, which do not run without its release bars, and its
manifest was not written in this run.
