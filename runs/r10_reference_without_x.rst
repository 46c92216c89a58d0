r10: RTL whose reference elaboration holds no x
===============================================

The equivalence job had switched to ``golden_x: dont_care`` whenever the
findings of the reference elaboration named an x, an undriven net or a full
or parallel case. For ``fxe`` they named two, both in the RTL frozen at
``24178c4``::

    x Const in fxe
    x Index in fxe

Elaborating each unit alone placed them.

* ``x Const`` is the tile position block of the dispatcher (``tile_x_q``,
  ``tile_y_q``, ``frame_done_q``, ``next_full_q``, ``pixel_q``,
  ``first_group_q``, ``last_group_q``). It was one clocked process with a
  reset, a ``frame_start`` branch and an ``insert`` branch that each assign
  a different subset of the registers. The reference lowers it to a parallel
  multiplexer per register, selected by ``frame_start`` and ``insert``, with
  an x where neither is set, and a separate enable. The block now computes
  every next value in a combinational process that starts from the present
  values, and the registers take them, or their reset values.
* ``x Index`` is the packer's holding register write,
  ``held_q[index] <= joined[3'({total[3:2], 2'b00} + 4'(index))]``. The
  index always lies in range (``joined`` has eight entries), but the
  elaboration keeps the wider sum as the index and writes an x for the
  values past the end. Since ``total`` never exceeds 8, the source is
  ``joined[index + 4]`` when ``total[2]`` is set and ``joined[index]``
  otherwise, which is how it is now written.

Neither change alters a function. The reference at 3, 4 and 5 lanes has no
finding of those kinds, and every bench run passed in the two-state
simulator with the sustained and peak figures unchanged (1.2567 and 1.6667
pixels per cycle).

The job generator now always writes ``golden_x: free`` and stops, naming
the findings, where the reference holds any of them. Run on the findings of
the old RTL it stopped::

    equivalence: the reference holds constructs that need golden_x dont_care:
      x Const in fxe
      x Index in fxe

Results
-------

The synthesized netlist of the new RTL has 32,196 cells (worst slack
-86 ps at synthesis). The placed netlist proved equal to the RTL with
``golden_x: free``, the only kind of proof the job now runs::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0

The layout scripts of run r09 then built this netlist to GDS. The sign-off
timing and power groups (``--only slack,power``) passed on it with setup
+38.0 ps at SS, hold +7.6 ps at FF and 74.7 mW. The flow counted 40,738
cells and 4,595 hold buffers, 2,281 of them between registers and bank
inputs (``scripts/report_bank_clock.tcl``). This layout is the starting
point of runs r11 and r12. The whole sign-off was not run on it.
