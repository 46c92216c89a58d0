r04: clock tree and the SRAM clock pins
=======================================

The first clock tree stage took the ten bank clock pins off ``clk_core``
before the tree was built and hung each one on the nearest free-running leaf
net afterwards. Timing repair ran at SS for setup and FF for hold, with the
functional SDC read again behind the tree and ``scan_en`` released.

Two leaves took both banks of a pair, and each bank pin adds 25 fF. The leaf
of lane 4 (``clkbuf_leaf_187``, a ``BUFx4``) drove 58 fF with a slew of
200 ps, and the banks of lane 0 saw 211 ps. Every register on those leaves
moved about 100 ps late, and the scan paths into them failed hold::

    -113.79   slack (VIOLATED)    scan_in[6] to g_lane[4].u_lane.wr0_en_q/SI, corner SS
    [INFO RSZ-0046] Found 3026 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7666 buffers

A second try fed each bank from its own buffer on the net above the nearest
free-running leaf buffer. That buffer stood about 50 um from the pin, since
the channel registers near the bank clock pins are all gated. The extra wire
on a mid-level net made every leaf below it late, and the register arrivals
spread over 94 ps at SS.

The fix moves each bank clock pin to a ``BUFx12f`` of its own, placed beside
the pin before the tree is built. The tree builder takes the buffer input as a
register sink and balances it with the rest. The same run showed setup
failing by 160 ps at the ``SE`` pins: with its case analysis removed,
``scan_en`` carried its 500 ps input delay into the scan enable tree. Both
sign-off modes hold ``scan_en`` constant, so the flow now puts a false path
on the port.

===================================== ============== ===============
figure (placement estimates)          leaf after     own buffer
                                      the tree       before the tree
===================================== ============== ===============
worst hold before repair              -114 ps        -66 ps
endpoints failing hold                3,026          2,666
hold buffers                          7,666 (limit)  5,045
setup WNS after repair at SS          -63 ps         0 ps
register arrivals at SS, 1st to 99th  not measured   237 to 280 ps
===================================== ============== ===============

The remaining hold endpoints are mostly scan inputs and chain links between
registers on different branches, and the inputs whose budgets count from the
mean clock arrival. These runs stopped at the clock tree stage. Routing and
sign-off followed in the next runs.
