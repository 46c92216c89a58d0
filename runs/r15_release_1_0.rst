r15: release 1.0 from a clean checkout
======================================

Release 1.0 is commit ``85b797d``. A clean clone of it, with ``build/``
linked to an empty folder and an empty home folder, ran three steps on ten
jobs and eight layout threads:

================================================ ======== ====
step                                             time     exit
================================================ ======== ====
``make views-files`` (synthesis, layout to GDS,  169 s    0
the views and their read-back)
``make signoff SIGNOFF_FLAGS=--release``         994 s    0
``make views SIGNOFF_RUN=r15`` (model check and  18 s     0
manifest)
================================================ ======== ====

The layout is that of runs r12 and r13 to the byte (``final.def`` sha256
``70618fd476a5c8b0...`` in all three).

Sign-off with the release bars
------------------------------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is pending (``signoff/pending`` is empty). The planted fault is the
model check's wrong arc, which the check caught in the project's copy. The
figures equal the recorded ones: setup +29.5 ps at SS, hold +7.2 ps at FF,
6,263 um2 of cells, 315,019 um of wire and 74.6 mW (an estimate, resting on
the abstract SRAM). The scan shift through all nine chains, the layout
targets, the four-state check and the routed netlist's equivalence with
``golden_x: free`` passed in the same step.

Views
-----

The manifest that ``make views`` wrote::

    commit      85b797d8555d27724e440fdb04dec17f1f55272e (clean)
    sign-off    run r15, verdict PASS, release yes, signoff 1.6d
                setup +29.5 ps at SS, hold +7.2 ps at FF, power 74.6 mW (estimate)
    layout      build/pnr/final.def 70618fd476a5c8b0

and the model check before it::

    SS: largest difference +3.46 ps (tile input setup)
    TT: largest difference +2.97 ps (tile input setup)
    FF: largest difference +2.87 ps (result output hold)
    model check: PASS, 20 figures and their ports at each of 3 corners within 5.0 ps

Open at the release
-------------------

* Power and IR drop rest on the abstract SRAM, and every SRAM path on its
  typical view, so those figures are estimates.
* No timing model covers the shift mode, which the top times flat.
* The abstract is not compared with the GDS.
* Three mutants survive that change no output at the ports, two banks keep
  115 hold buffers at their read registers, and the legalizer still moves
  138 cells by more than 10 um, at most 44.5 um (README, What is closed and
  what is open).
