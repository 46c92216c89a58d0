r21: release 1.2 from a clean checkout
======================================

Release 1.2 is commit ``6a9fc9e``. A clean clone, with ``build/`` linked to
an empty folder and an empty home folder, was built and signed off on eight
jobs and eight layout threads in two parts:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - exit
   * - commit ``984587e``: ``make views-files`` (synthesis of the three
       sources, release 1.0 to GDS, both ECOs to their GDS, the views of the
       release 1.2 layout and their read-back)
     - 144 s
     - 0
   * - commit ``984587e``: ``make signoff SIGNOFF_ECO2_FLAGS=--release``,
       through ``fxe``, its checks, ``fxe_eco1`` and its checks
     - about 26 min
     - stopped
   * - commit ``6a9fc9e``: ``make eco2-gds views-files``
     - 16 s
     - 0
   * - commit ``6a9fc9e``: ``signoff run signoff/fxe_eco2.toml --release``
     - 788 s
     - 0
   * - commit ``6a9fc9e``: ``make eco2-checks``
     - 168 s
     - 0
   * - commit ``6a9fc9e``: ``make views SIGNOFF_RUN=r21``
     - 12 s
     - 0

The first part ran on ``984587e``. Once ``fxe`` and ``fxe_eco1`` had passed
with their project checks, the clone was moved to ``6a9fc9e``, which adds the
two tests of the further mutant draws to the release 1.2 testbench patch and
changes documents, and nothing of releases 1.0 and 1.1. The ``make
signoff`` of the first part was stopped as it started ``fxe_eco2``, and that
level ran on ``6a9fc9e`` with the same commands as ``make signoff``. Make
then synthesized the release 1.2 copy again, to the same netlist, so no
layout stage ran again. The clone stood beside the locked limits, so the
lock check compared them at every level (an earlier clone elsewhere, stopped
after ``fxe``, had found no lock folder to compare).

Releases 1.0 and 1.1 rebuilt exactly
------------------------------------

The clone rebuilt the release 1.0 database with the ``final.def`` digest of
run r15 (``70618fd476a5c8b0...``), release 1.1 with that of run r17
(``2035dd39ef136594...``) and release 1.2 with that of run r20
(``9c84f7f3941af704...``). The spare lists that the ECO stages wrote equal
``eco/spare_cells.tsv`` and ``eco/eco2_spare_cells.tsv``.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 141 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 25 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe_eco2: 32 passed; not applicable: antenna, levels

The release 1.2 level ran with the release bars, so nothing may be open, and
``signoff/pending`` is empty. The planted fault is the model check's wrong
arc on the release 1.2 views, which the check caught in the project's copy.
The figures equal those of run r20: setup +29.7 ps at SS, hold +7.2 ps at FF,
74.7 mW (an estimate on the abstract SRAM), no cell added, removed, moved or
resized, 16 nets rerouted and no change from V5 up.

After each level the project's checks passed: the scan shift through all
nine chains, the layout targets and the slice report (95 groups), the
four-state check and the equivalence of each routed netlist with its RTL.
The release 1.2 equivalence ran here without pairing hints and proved in
39 s. A later clean clone on another machine ended that job undecided on the
same inputs, and run r22 found that the unguided search proves only at four
threads or more on this machine. This run therefore showed one proof of an
unreliable job, not a dependable one. From run r22 the job runs with the
release 1.2 stages as hints, renamed to the netlist's flops.
The floorplan check passed on both ECO placements, and the whole reset-value
frame passed on the release 1.2 RTL (28.4 s of simulation).

Views
-----

The manifest that ``make views`` wrote::

    commit      6a9fc9eb059ee11c623e1613b6a96aef40adf97e (clean)
    sign-off    run r21, verdict PASS, release yes, signoff 1.6d
                setup +29.7 ps at SS, hold +7.2 ps at FF, power 74.7 mW (estimate)
    layout      build/eco2/pnr/final.def 9c84f7f3941af704

and the model check before it::

    SS: largest difference +3.46 ps (tile input setup)
    TT: largest difference +2.97 ps (tile input setup)
    FF: largest difference +2.87 ps (result output hold)
    model check: PASS, 20 figures and their ports at each of 3 corners within 5.0 ps

Open at the release
-------------------

* The reset values of ``pending_q[7]`` and ``phase_q[7]`` cannot be seen at
  the ports, so only the equivalence checks hold them (verification notes).
* The sign-off's bench stops the reset-value frame after tile (1, 1), and the
  whole frame runs in ``make eco2-default-frame``.
* Power and IR drop rest on the abstract SRAM, and every SRAM path on its
  typical view, so those figures are estimates.
* No timing model covers the shift mode, and the points that releases 1.0
  and 1.1 left open stay open (README, What is closed and what is open).
