# SCAN ENABLE
# With scan_en timed, a tree of BUFx4 left some 1,900 SE pins of the
# four-lane part short of setup after the clock tree, and their repair cost
# about 80 um2 and 500 hold buffers, over release 4.0's limits. A tree of
# BUFx6f meets nearly all of them. The five-lane parts keep BUFx4, with
# which they meet their limits and the BUFx6f tree did not (run r37).
set scan_enable_buffer BUFx6f_ASAP7_75t_L
