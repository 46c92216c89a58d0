r30: release 3.0 from a clean checkout
======================================

Release 3.0 is commit ``4a06bc3``. A clean clone of it, with ``build/``
linked to an empty folder and an empty home folder, was built and signed off
on four jobs and four layout threads, with the release bars on ``fxe_hs``.
A second clean clone of the same commit ran ``.ci/run`` at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - exit
   * - ``make views-files`` (synthesis of the five sources, release 1.0 to
       GDS, both ECOs, the release 2.0 and 3.0 layouts, and the views of the
       release 3.0 layout with their read-back)
     - 429 s
     - 0
   * - ``make signoff SIGNOFF_HS_FLAGS=--release``, the five levels with the
       project's checks after each
     - 7,029 s
     - 0
   * - ``make views SIGNOFF_RUN=r30``
     - 21 s
     - 0
   * - ``.ci/run`` in the second clone, beside the run above
     - 992 s
     - 0

Layouts rebuilt exactly
-----------------------

The clone rebuilt release 1.0 with the ``final.def`` digest of run r15
(``70618fd476a5c8b0...``), release 1.1 with that of run r17
(``2035dd39ef136594...``), release 1.2 with that of run r20
(``9c84f7f3941af704...``), release 2.0 with that of runs r25 and r26
(``29b4ed3ecd56e3f0...``) and release 3.0 with that of run r29
(``324962f0a9ac692e...``). The functional SDC with its period variable left
every earlier layout as it was.

Sign-off
--------

::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_lp: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       2 of 2 items passed, 37 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fxe_hs: 32 passed; not applicable: antenna, levels

The release bars on ``fxe_hs`` held the lock, the ``[frozen]`` table against
release 1.2 with no exception, both goals, the spare list, the recorded
figures of run r29 and both planted faults of the model check, with nothing
pending. After each level the project's checks passed, with the five routed
equivalences proved, the whole reset-value frame of release 1.2 (30.5 s of
simulation), 2,542 hold buffers of release 2.0 (1,654 outside the port
paths) and 3,564 of release 3.0 (2,637 outside, under its ceiling of
2,700), and the port register skew of release 3.0 within 30 ps at SS, TT
and FF.

The views of the release 3.0 layout passed their model check in both modes
at every corner (largest difference 1.21 ps), and the manifest names this
run and commit ``4a06bc3`` with a clean tree.

CI
--

``.ci/run`` passed all 24 steps in 16 min 32 s on eight jobs: 15 min 40 s
for the group of releases 1.0 to 1.2, 5 min 34 s for that of release 2.0
and 5 min 41 s for that of release 3.0.

Not run here: the trials of run r28, which are not part of ``make signoff``.
