r18: release 1.1 from a clean checkout
======================================

Release 1.1 is commit ``bbabbfb``. A clean clone of it, with ``build/``
linked to an empty folder and an empty home folder, ran three steps on ten
jobs and eight layout threads:

=================================================== ======== ====
step                                                time     exit
=================================================== ======== ====
``make views-files`` (synthesis of both sources,    164 s    0
release 1.0 layout to GDS, the ECO to its GDS, the
views of the ECO layout and their read-back)
``make signoff SIGNOFF_ECO_FLAGS=--release``        1,381 s  0
``make views SIGNOFF_RUN=r18`` (model check and     12 s     0
manifest)
=================================================== ======== ====

A first attempt on commit ``172e3c3`` stopped in ``make views-files``: the
netlist comparison wrote its report into a folder that only a built tree
had, and left its patch behind. Commit ``bbabbfb`` makes the folder first and
writes the patch under a temporary name.

Release 1.0 rebuilt exactly
---------------------------

Make rebuilt the release 1.0 database from the frozen sources, and its
``final.def`` has the sha256 of run r15 (``70618fd476a5c8b0...``). The ECO
layout is the one of run r17 to the byte (``2035dd39ef136594...``), and the
spare list that the stage wrote equals ``eco/spare_cells.tsv``.

Sign-off
--------

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 131 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe_eco1: 32 passed; not applicable: antenna, levels

The ECO level ran with the release bars, so nothing may be open, and
``signoff/pending`` is empty. The planted fault is the model check's wrong
arc on the release 1.1 views, which the check caught in the project's copy.
The lock check compared both locked limits files. The figures equal those of
run r17: setup +29.7 ps at SS, hold +7.2 ps at FF, 74.7 mW (an estimate on
the abstract SRAM), 219 cells added, 5 removed, 0 moved or resized and 249
nets rerouted.

After each level the project's checks passed: the scan shift through all
nine chains (``SCAN PASS: 9 chains``), the layout targets and the slice report
(95 groups), the four-state check, and the equivalence of each routed netlist
with its RTL (``Verdict: EQUIVALENT (exit 0)``). The floorplan check passed on
the ECO placement.

Views
-----

The manifest that ``make views`` wrote::

    commit      bbabbfb5f6195aa53f73b396778eb5c6446ae34b (clean)
    sign-off    run r18, verdict PASS, release yes, signoff 1.6d
                setup +29.7 ps at SS, hold +7.2 ps at FF, power 74.7 mW (estimate)
    layout      build/eco1/pnr/final.def 2035dd39ef136594

and the model check before it::

    SS: largest difference +3.46 ps (tile input setup)
    TT: largest difference +2.98 ps (tile input setup)
    FF: largest difference +2.86 ps (tile input setup)
    model check: PASS, 20 figures and their ports at each of 3 corners within 5.0 ps

Open at the release
-------------------

* Power and IR drop rest on the abstract SRAM, and every SRAM path on its
  typical view, so those figures are estimates. The SRAMs are counted twice
  in the power (README).
* The ``w_edge_q`` flops stand 0.9 to 4.1 um from their column's next slot
  (run r16).
* The sign-off's mutant draw put one mutant on the edge-flag lines. The rest
  of that logic rests on hand-applied mutations (verification notes).
* No timing model covers the shift mode, and the points that release 1.0
  left open stay open (README, What is closed and what is open).
