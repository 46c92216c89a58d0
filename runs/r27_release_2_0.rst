r27: release 2.0 from a clean checkout
======================================

Release 2.0 is commit ``0e88964``. A clean clone of it, with ``build/``
linked to an empty folder and an empty home folder, was built and signed off
on four jobs and four layout threads, with the release bars on ``fxe_lp``.
A second clean clone of the same commit ran ``.ci/run`` at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - exit
   * - ``make views-files`` (synthesis of the four sources, release 1.0 to
       GDS, both ECOs, the release 2.0 layout, and the views of the release
       2.0 layout with their read-back)
     - 433 s
     - 0
   * - ``make signoff SIGNOFF_LP_FLAGS=--release``, the four levels with the
       project's checks after each
     - 6,266 s
     - 0
   * - ``make views SIGNOFF_RUN=r27``
     - 27 s
     - 0
   * - ``.ci/run`` in the second clone, beside the run above
     - 1,080 s
     - 0

Layouts rebuilt exactly
-----------------------

The clone rebuilt release 1.0 with the ``final.def`` digest of run r15
(``70618fd476a5c8b0...``), release 1.1 with that of run r17
(``2035dd39ef136594...``), release 1.2 with that of run r20
(``9c84f7f3941af704...``) and release 2.0 with that of runs r25 and r26
(``29b4ed3ecd56e3f0...``).

Sign-off
--------

::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_eco2: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 50 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fxe_lp: 32 passed; not applicable: antenna, levels

``fxe_lp`` ran with the release bars, so nothing may be open, and
``signoff/pending`` is empty. The two planted faults, a wrong arc in the
functional SS model and one in the shift FF model, were both caught by the
model check. ``record`` held the figures of run r26: logic power 12.48 mW,
5,965.1 um2 of cells, setup +27.4 ps at SS and hold +6.1 ps at FF.

After each level the project's checks passed, and the routed equivalences:

.. list-table::
   :header-rows: 1

   * - level
     - ladder rows renamed
     - checker time
   * - ``fxe``
     - 0
     - 8.5 s
   * - ``fxe_eco1``
     - 0
     - 9.7 s
   * - ``fxe_eco2``
     - 4
     - 10.6 s
   * - ``fxe_lp``
     - 0
     - 9.2 s

This is the second whole ``make signoff`` from a clean checkout in which the
release 1.2 routed equivalence proved with its stages as hints (the first is
in run r22). On the release 2.0 layout ``make lp-checks`` gave::

    SCAN PASS: 9 chains
    PASS outline          die 0.0 0.0 184.68 138.51 and core 2.16 2.16 182.52 136.35 um, build/eco2/pnr/final.def has die 0.0 0.0 184.68 138.51 and core 2.16 2.16 182.52 136.35
    INFO utilization      54.03% (cells 5965, taps 89, macros 7022 um2 over a core of 24203 um2), not held to 56.0%
    PASS slvt_share       4.3% (1518 of 35656 cells, taps and fill aside), at most 35%
    PASS slice_placement  95 groups, every scripted register within its rows and in bit order
    PASS 2542 hold buffers classified, 1654 outside port paths

with the floorplan check and the four-state check passing as well.

Views
-----

The manifest that ``make views`` wrote::

    commit      0e88964c67f8c508631288ac6dc2b20c841ef671 (clean)
    sign-off    run r27, verdict PASS, release yes, signoff 1.6d
                setup +27.4 ps at SS, hold +6.1 ps at FF, power 70.7 mW (estimate)
    layout      build/lp/pnr/final.def 29b4ed3ecd56e3f0

and the model check before it::

    func SS: largest difference +2.53 ps (tile input setup)
    func TT: largest difference +2.28 ps (result output hold)
    func FF: largest difference -2.26 ps (result output setup)
    shift SS: largest difference +2.53 ps (tile input setup)
    shift TT: largest difference +2.28 ps (tile input setup)
    shift FF: largest difference -2.26 ps (result output setup)
    model check: PASS, 20 figures and their ports in each of 2 modes at each of 3 corners within 5.0 ps

Continuous integration
----------------------

``.ci/run`` in the second clone passed all 19 steps in 18 min 0 s on eight
jobs, with the whole run above on the same machine: the group of releases
1.0 to 1.2 (14 steps) in 1,048 s and the release 2.0 group (5 steps) in
347 s, side by side.

Open at the release
-------------------

* Lane 1 bank 0 leads its read registers by 103.9 ps at SS on extracted
  wires, 3.9 ps over the clocking notes' 100 ps, with no hold buffer at its
  read registers, and four banks lead their launching registers at FF by
  38.3 to 43.5 ps, under the 45 ps aim (run r25).
* The port paths take 888 hold buffers, and twelve cells move more than
  10 um in legalization.
* The gate assertions never run with ``scan_en`` high, and on the netlists
  the gates are held by the equivalence checks alone.
* Power and IR drop rest on the abstract SRAM, and every SRAM path on its
  typical view, so those figures are estimates.
