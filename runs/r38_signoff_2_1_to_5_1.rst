r38: sign-off of releases 2.1 to 5.1
=====================================

Releases 2.1, 3.1, 4.1 and 5.1 are the layouts of commit ``ae2115d``: the
restart fix, ``scan_en`` timed in both modes, the place stage holding it
at 0, the clock gates' own scan enable tree, and scan enable trees of
``BUFx4`` on the five-lane parts and of ``BUFx6f`` on the four-lane parts
(run r37). Each level ran its whole sign-off in the working tree with
``--record``, three jobs each and the four side by side::

    signoff run signoff/fxe_lp.toml -j 3 --record --out build/signoff/fxe_lp

and the same for ``fxe_hs``, ``fxe_l4`` and ``fxe_m32``. The layouts of
``fxe_hs``, ``fxe_l4`` and ``fxe_m32`` were made while the tree buffer was
still set in another file, and ``make hs-gds l4-gds m32-gds`` on
``ae2115d`` rebuilt them with the same ``final.def`` digests. ``fxe_lp`` was
laid out on ``ae2115d`` itself.

::

    SIGNOFF PASS fxe_lp: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fxe_hs: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fxe_l4: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fxe_m32: 30 passed; not applicable: antenna, levels, faults, record

``record`` renews ``runs/signoff.csv`` in such a run, and ``faults`` runs
only with the release bars.

======= ========== ==================== =========== ========= ============= ==========
release level      ``final.def``        setup SS    hold FF   cells um2     hold bufs
======= ========== ==================== =========== ========= ============= ==========
2.1     fxe_lp     ``cf32354094e7a096`` +30.3 ps    +3.1 ps   5,956.8       1,539
3.1     fxe_hs     ``ceef732e9d96f34d`` +7.1 ps     +6.9 ps   6,234.2       2,485
4.1     fxe_l4     ``6101f77cdb3f37e7`` +27.0 ps    +5.4 ps   4,731.3       1,828
5.1     fxe_m32    ``d6cdb7cfaba47a1e`` +45.3 ps    +6.0 ps   4,809.1       1,841
======= ========== ==================== =========== ========= ============= ==========

Hold buffers are those outside the port paths (``make X-hold-buffers``;
targets 1,900, 2,700, 2,100 and 2,100). Against releases 2.0 to 5.0 (runs
r26, r29, r32, r35) setup moved by +2.9, -21.0, -4.5 and +18.0 ps and hold
by -3.0, +0.2, -2.2 and -1.0 ps. The worst setup path of ``fxe_hs`` is a
clock gate's test enable from ``scan_en``, which the flow had left at
+0.4 ps (run r37).

Scan trace
----------

``make hs-checks`` first failed in the scan trace on every clock gate::

    ERROR clock gate g_lane\[0\].u_lane.u_gate_a.u_icg: test enable comes from '', not scan_en
    Error: trace_scan_chains.tcl, 199 scan trace fails: 108 faults

The timing repair had put inverter pairs on the timed scan enable, and the
trace followed buffers only. It now follows inverters and fails on an odd
count. It passes on the release 4.1 netlist (81 gates) and fails on that
netlist with one inverter added in front of ``u_gate_a``'s test enable::

    ERROR clock gate g_lane\[0\].u_lane.u_gate_a.u_icg: test enable comes from 'scan_en inverted', not scan_en

Project checks
--------------

``make lp-checks``, ``hs-checks``, ``l4-checks`` and ``m32-checks`` ran one
after the other on the layouts of ``ae2115d`` with the trace of ``71593b4``
and passed: scan shift through nine chains, the layout targets, the
four-state check, the floorplan check, hold buffers by cause, port register
skew within 30 ps at SS, TT and FF (``fxe_hs``, ``fxe_l4``, ``fxe_m32``) and
the routed netlist proved equal to the RTL.

======= ======= ============ ===============
release SLVT    slice groups clock gates
======= ======= ============ ===============
2.1     7.6%    95           96
3.1     9.9%    95           108
4.1     7.7%    76           81
5.1     5.0%    92           81
======= ======= ============ ===============

An earlier ``m32-checks`` run, started beside the others, stopped on a
digest file of the release 1.2 ECO that two runs wrote at once, so the
checks now run one at a time.

Early check in CI
-----------------

CI's early sign-off of the four levels, on their synthesized netlists,
failed in ``exceptions``::

    fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at constraints/fxe_func.sdc:119, set_max_delay at constraints/fxe_shift.sdc:112

The synthesized netlist has no scan register, so ``scan_en`` reaches no SE
pin of chain 8 before scan insertion. Applying the bound only where scan
registers exist passed the early check, but synthesis then read another
SDC, and releases 2.1 and 4.1 came out as other layouts (``final.def``
``8e48812b8412ed82`` and ``e5eda94b60158e87``). The bound is unconditional
again, as the whole sign-offs judged it, and each level's early check has a
pending row for that item alone, which covers nothing in a whole run.

CI
--

From a clean clone of ``3f5cadf`` with an empty home folder, ``.ci/run``
passed all 35 steps in 12 min 21 s on eight jobs, the early checks of the
four levels open on the pending row alone.

Not run here
------------

The release run from a clean clone with the release bars, which also runs
the planted model faults, was not made for releases 2.1 to 5.1. The views
and the model check were run in the working tree (release history).
