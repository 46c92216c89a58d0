r05: first routed block and the lost functional constraints
===========================================================

The first routed block passed every check in the flow with no negative slack,
but the sign-off timing run failed setup by 294 ps::

    fail setup/func/SS: -0.2942 ns (at least 0), g_lane[0].u_lane.rd1_q[12]$_DFF_P_/QN
         to g_lane[0].u_lane.i2_prod_bottom_y_q[15]$_DFF_P_/D; 422 of 18465 endpoints miss, by 47.56 ns in all
    fail hold/func/FF: -0.006669 ns (at least 0), g_lane[0].u_lane.wr0_data_q[58]$_DFF_P_/QN
         to g_lane[0].u_lane.u_bank0.u_ram/wd_in[58]

The failing path is the I1 multiplier of lane 0, which the clock stage had
closed before the shift mode was added. The flow reads the shift SDC into a
second mode so that hold is repaired in both modes. The timer takes the first
named mode in place of the default one and drops all that was set there::

    [WARNING STA-3451] all that was set under the first mode is dropped; shift starts empty.

From then on the clock and route stages repaired against the 10 ns shift
period alone. The functional SDC is now read into a mode named ``func``,
made before any constraint, and the shift SDC follows as a second mode.

=================================== ============ ==========
sign-off figure                     before       after
=================================== ============ ==========
setup at SS (func)                  -294 ps      +39 ps
endpoints failing setup             422          0
hold at FF (func)                   -6.7 ps      +1.0 ps
clock skew (sign-off figure)        not read     55 ps
port register furthest from mean    not read     29.5 ps
clock pin slew at TT                not read     33.6 ps
ports without a buffer              12           11
=================================== ============ ==========

The run after the fix still failed ``port_buffers`` in the electrical check,
because eleven ports (``result_tready``, ``ring_in_*``, ``rst_core_n`` and
others) met logic directly. The next run adds port buffers.
