Timing constraints
==================

The block has two asynchronous clocks, ``clk_core`` and ``clk_ring``, and two
modes. In ``func`` the core runs at 1.0 GHz, and in ``shift`` both clocks run
at their scan shift periods. Each mode has its own SDC,
``constraints/fxe_func.sdc`` and ``constraints/fxe_shift.sdc``. The two files
differ only in the core period, the tile and result budgets, which are fixed
times in ``func`` and shares of the period in ``shift``, and the value at
which releases 1.0 to 1.2 hold ``scan_en``. Times are in ps and capacitances in fF, the units of the ASAP7
libraries.

Clocks
------

========== ============= ============== ================= ================
clock      func period   shift period   setup uncertainty hold uncertainty
========== ============= ============== ================= ================
clk_core   1000 ps       10000 ps       30 ps             10 ps
clk_ring   20000 ps      20000 ps       400 ps            10 ps
========== ============= ============== ================= ================

Before the clock tree is built the clocks are ideal. The flow sources the SDC
again after clock tree synthesis with ``::clock_tree_built`` set to 1. The
clocks are then propagated, and every port budget is given against a
reference pin, the register clock pin nearest the mean clock arrival at every
corner.

Derates
-------

Every cell and net delay is derated by 5%, early and late. The SRAM has a
typical view only, so its cells carry 10% in both directions. This turns the
218 ps access time into 240 ps at the slow corner. The read cycle then leaves
1000 - 30 - 240 = 730 ps for the wire from the macro pins to the read
register and the setup of that register.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every port is
registered next to its pin, so the time inside the block covers the wire, the
port buffer and one register, never logic.

=============== ======================================= ========= ============= ============== =============
interface       ports                                   clock     outside, func inside, func    outside, shift
=============== ======================================= ========= ============= ============== =============
tile stream     ``tile_*``                              clk_core  400 ps        600 ps         4000 ps (40%)
result stream   ``result_*``                            clk_core  450 ps        550 ps         4500 ps (45%)
ring            ``ring_*``                              clk_ring  10000 ps      10000 ps       10000 ps (50%)
core scan       ``scan_en``, ``scan_in[7:0]``,          clk_core  500 ps        500 ps         5000 ps (50%)
                ``scan_out[7:0]``
ring scan       ``scan_in[8]``, ``scan_out[8]``         clk_ring  10000 ps      10000 ps       10000 ps (50%)
=============== ======================================= ========= ============= ============== =============

The figures inside the block are the period less the outside budget. We
derive the margins for the core ports as follows.

* A tile input has 1000 - 400 = 600 ps. Setup uncertainty takes 30 ps, which
  leaves 570 ps for the input buffer, the wire to the port register and its
  setup, all of them derated by 5%.
* The tile ready output has the same 600 ps for clock to output of its
  register, the wire and the output buffer, less 30 ps.
* The result stream has 550 ps each way, or 520 ps after uncertainty. The
  east edge also carries the larger load of 10 fF, because the warp unit sits
  across a channel.
* The ring ports have 10 ns each way, so a ring port path never limits the
  placement of the ring node.

The shift budgets keep the outside share of the functional period, so the
reader and the warp unit see the same proportions in both modes. Scan ports
are timed in ``func`` too, at 50% of the functional period, because the same
netlist runs in both modes and a chain input or output is still a path. All
minimum delays are 0 ps, so every clocked port keeps its hold check.

Releases 2.1 to 5.1 time ``scan_en`` in both modes at the budget of the
table, from the port to the SE pin of every scan flop and the test enable of
every clock gate. The port also reaches the SE pins of chain 8, which runs on
``clk_ring``. Behind 500 ps (5000 ps) outside the block and the core clock's
insertion delay, to which the budget refers, the 1000 ps crossing bound
leaves that path no room, so it is bounded to one ring period (20000 ps),
the time that the ring scan ports have. The SDCs do
this when the Tcl variable ``::fxe_scan_en_timed`` is 1, which the synthesis,
layout, sign-off and view steps of those releases set. Releases 1.0 to 1.2
read it unset and hold ``scan_en`` at 0 in ``func`` and at 1 in ``shift``,
so no path from the port is timed there.

Drivers and loads
-----------------

===================== ================================ ===================== ========
edge                  ports                            driver                load
===================== ================================ ===================== ========
west                  ``tile_*``                       BUFx4_ASAP7_75t_L     4 fF
east                  ``result_*``                     BUFx4_ASAP7_75t_L     10 fF
north                 ``ring_*``                       BUFx4_ASAP7_75t_L     4 fF
south                 ``scan_*``                       BUFx4_ASAP7_75t_L     4 fF
south                 ``clk_*``, ``rst_*``             BUFx4_ASAP7_75t_L
===================== ================================ ===================== ========

Every input, the clocks and resets included, is driven by the same buffer.
The loads apply to outputs. We set no maximum transition or fanout in the
SDC, so the limits of the Liberty views apply.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC. There
is no clock group and no false path that covers setup.

================================================ ================================ =========================================
exception                                        paths                            reason
================================================ ================================ =========================================
``set_case_analysis`` 0 (func), 1 (shift)        ``scan_en``                      defines the mode (releases 1.0 to
                                                                                  1.2)
``set_max_delay 1000 -ignore_clock_latency``     from ``rst_core_n``,             asynchronous resets, each into its own
                                                 ``rst_ring_n``                   two-flop synchronizer
``set_false_path -hold``                         from ``rst_core_n``,             hold has no meaning for an asynchronous
                                                 ``rst_ring_n``                   assertion
``set_max_delay 1000 -ignore_clock_latency``     ``clk_ring`` to ``clk_core``     configuration toggle into its
                                                                                  synchronizer, and the shadow registers
                                                                                  that it qualifies
``set_false_path -hold``                         ``clk_ring`` to ``clk_core``     asynchronous clocks
``set_max_delay 1000 -ignore_clock_latency``     ``clk_core`` to ``clk_ring``     request level into its synchronizer
``set_false_path -hold``                         ``clk_core`` to ``clk_ring``     asynchronous clocks
``set_max_delay 20000 -ignore_clock_latency``    from ``scan_en`` to              ``scan_en`` into chain 8, bounded like
                                                 ``clk_ring``                     the ring scan ports (releases 2.1 to
                                                                                  5.1)
================================================ ================================ =========================================

The crossing bound of 1000 ps, one functional core period, follows from the
configuration copy. The shadow registers change only on a ring edge at which
the toggle flips, and they hold for at least one ring period. The first
synchronizer stage samples the new toggle at a core edge after that ring edge,
and the pending set is loaded two core cycles later. The copy therefore
happens at least 2000 ps after the ring edge, while the bounded shadow data
have settled 1000 ps after it. The remaining core period covers the setup of
the pending registers and the clock skew that ``-ignore_clock_latency``
leaves out. The same bound serves the request level, which is held until the
ring answers, and the raw resets, whose only load is the first stage of their
synchronizer. We keep the bound at 1000 ps in ``shift`` as well, since the
layout is the same in both modes.

Hold between the two clocks is not checked, because no fixed phase relates
them. The synchronizers take care of metastability, and the crossing check of
sign-off confirms that every crossing passes one.

Checks
------

We hold both SDC files to the specification's limits with the early sign-off
run on the synthesized netlist (``signoff run signoff/fxe.toml --early
build/synth/fxe.v``). Its ``sdc``, ``constrained`` and ``exceptions`` checks
pass in both modes at the three corners: every input and output has a delay,
no endpoint is unconstrained, every path between the clocks is timed or
bounded, and each of the 14 exceptions (7 a mode) has a reason and matches a
path. The crossing check, run on a database made from the same netlist, finds
no crossing outside the entries of the sign-off configuration.

The early run takes clocks as ideal and reads no parasitics, so it does not
judge slack, the reference pins of the port budgets or the skew of the port
registers. Those are judged only by the full sign-off run on the routed
database. Scan chains are not stitched in the synthesized netlist, so the
scan ports drive or are driven by nothing there yet.

Release 3.0
-----------

The 1.2 GHz grade runs ``clk_core`` at 833 ps in ``func``. The functional SDC
takes the period from the Tcl variable ``::fxe_core_period`` and uses 1000 ps
when it is unset, so releases 1.0 to 2.0 read the same file and rebuild
with their ``final.def`` digests. The release 3.0 synthesis script, flow
setup (``flow/hs/setup.tcl``), sign-off level (``vars`` of its ``func``
mode) and views set it to 833. Everything else stays: the tile and result
budgets of 400 and 450 ps, since the reader's and the channel's delays do
not shrink with the core clock, 50% of the period on the core scan ports,
the ring clock and the shift mode, and the 1000 ps bounds on the resets and
the two crossings.

Inside the block this leaves less for the ports at 833 ps:

* a tile input has 833 - 400 - 30 = 403 ps to its staging register, and
  ``tile_tready`` as much from its flop;
* ``result_tready`` has 833 - 450 - 30 = 353 ps, which the packer spends on
  one select in front of each register and of the head gate's enable;
* each result output has 353 ps from its flop to the pin, which drives only
  the pin.

The configuration copy two core cycles after the toggle takes 1,666 ps,
which the 1000 ps bound from the ring to the core still fits.
