r22: the release 1.2 routed equivalence without pairing hints
=============================================================

A clean clone of commit ``1dbd0aa``, built on another machine, ended the
routed equivalence of release 1.2 (``make eco2-checks``) undecided twice, in
about eight and seven minutes, on the same inputs that run r21 had proved in
39 s (``in/ref.v`` sha256 ``5e8d33ff9300f4b4...``, ``in/net.v``
``37067f47592129e6...``). The checker's verdict was that it found no
relation between the registers. Every other check of that run passed, so
``make signoff`` exited non-zero on this job alone.

Cause
-----

Since run r20 this one job ran with no hints. Its netlist is the release 1.1
netlist with six spare cells rewired, so the four patched registers keep
their release 1.1 flops, whose names carry the old reset value
(``u_dispatcher.phase_q[7]$_SDFFE_PP1P_``), while the synthesis stages of
release 1.2 name the same registers with the new one (``...$_SDFFE_PP0P_``).
With those stages as hints the job had ended undecided (run r20), so they
were left out and the checker searched for the register pairing unguided.

We ran the job again here on the same inputs, copied from the release 1.2
build, with only the thread count and the hints changed:

.. list-table::
   :header-rows: 1

   * - hints
     - threads
     - verdict
     - wall time
   * - none
     - 1
     - undecided
     - 365 s
   * - none
     - 2
     - undecided
     - 393 s
   * - none
     - 3
     - undecided
     - 356 s
   * - none
     - 4
     - proved
     - 38 s (38 s again with nine other cores busy)
   * - none
     - 6
     - proved
     - 29 s
   * - none
     - 8
     - proved
     - 33 s
   * - release 1.2 stages, ladder renamed
     - 1
     - proved
     - 20 s
   * - release 1.2 stages, ladder renamed
     - 2
     - proved
     - 14 s
   * - release 1.2 stages, ladder renamed
     - 4
     - proved
     - 12 s
   * - release 1.2 stages, ladder renamed
     - 8
     - proved
     - 11 s

The undecided runs end with the verdict of the failing clone, word for word.
The unguided search therefore depends on how the work is split: on this
machine it needs four threads or more, and on the other machine it failed at
the default of four. An unguided job cannot be relied on for any level, and
the new layout of the next release, with new clock gates, will meet the
same search.

Fix
---

The equivalence job generator now renames, in its copy of the synthesis
stages, each row of the register ladder whose flop the netlist lacks to the
netlist's flop of the same RTL register (the name before the ``$_`` suffix,
the pairing that the release 1.2 netlist comparison uses). The hints only
guide the search, and the claim of the proof is unchanged: mode replace,
registers free, ``golden_x`` free, ``scan_en`` held at 0. The job prints how
many rows it renamed and how many found no flop. The release 1.2 job runs
with its stages again, through the new target ``make eco2-equiv`` (and
``make eco-equiv`` for release 1.1), which ``make eco2-checks`` and ``make
eco-checks`` call.

.. list-table::
   :header-rows: 1

   * - level
     - ladder rows renamed
     - rows with no flop
     - verdict (this build, four threads)
   * - ``fxe``
     - 0
     - 0
     - proved
   * - ``fxe_eco1``
     - 0
     - 0
     - proved
   * - ``fxe_eco2``
     - 4
     - 0
     - proved in 12.5 s of checker time at two threads

From a clean checkout
---------------------

Two clean clones of commit ``26f41a3``, each with ``build/`` linked to an
empty folder and an empty home folder, were built on four layout threads.

The first rebuilt the three layouts with ``make eco2-gds`` (242 s), with
the ``final.def`` digests of runs r15, r17 and r20 (``70618fd476a5c8b0``,
``2035dd39ef136594``, ``9c84f7f3941af704``), and ran ``make eco2-equiv``
twice on the same inputs as the failing clone (``in/ref.v``
``5e8d33ff9300f4b4...``, ``in/net.v`` ``37067f47592129e6...``):

.. list-table::
   :header-rows: 1

   * - run
     - ladder rows renamed
     - verdict
     - checker time
     - make time
   * - ``make eco2-equiv THREADS=2``
     - 4 (none without a flop)
     - proved
     - 15.2 s
     - 23 s
   * - ``make eco2-equiv THREADS=8``
     - 4 (none without a flop)
     - proved
     - 11.2 s
     - 19 s

The second clone ran ``make views-files`` (240 s) and then ``make signoff
SIGNOFF_ECO2_FLAGS=--release`` (4,805 s, exit 0, on four jobs beside other
work), which rebuilt the three layouts with the same digests and gave::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fxe_eco2: 32 passed; not applicable: antenna, levels

with the lock check passing at every level (three locked files at
``fxe_eco2`` with the release bars), and after each level the project's
checks and the routed equivalence:

.. list-table::
   :header-rows: 1

   * - level
     - ladder rows renamed
     - verdict
     - checker time
   * - ``fxe``
     - 0
     - proved
     - 10.5 s
   * - ``fxe_eco1``
     - 0
     - proved
     - 11.5 s
   * - ``fxe_eco2``
     - 4
     - proved
     - 9.4 s

The release 1.2 job of this run read the same ``in/ref.v`` and ``in/net.v``
as the failing clone. With the two runs of the first clone, the release 1.2
routed equivalence has now proved three times from clean checkouts, at two,
four and eight threads.

Not checked
-----------

We did not find which property of the other machine made the unguided
search fail at four threads. The fix does not depend on it, since the guided
job proved at every thread count tried.
