=====================================
r03: clock tree, routing and finish
=====================================

The flow was taken from placement to GDS. The clock tree was built with a
skew bound of 40 ps, and the constraints were read again after it so that
the port budgets follow the tree. Setup and hold were repaired at both
corners, with scan_en left free so that the shift paths got hold repair.

The figures at each stage are listed below.

==========================  =========  ====  ===========  ===========
Stage                       Setup SS   TNS   Hold SS      Hold FF
==========================  =========  ====  ===========  ===========
placement, ideal clock      +13.4      0     ..           ..
after tree and repair       +13.6      0     +22.7        +10.0
after global route          +10.4      0     +24.6        +10.0
final, extracted            +10.9      0     +19.8        +8.7
==========================  =========  ====  ===========  ===========

Global routing had no overflow and the router no violation. The first
sign-off timing run failed electrical on scan_out[0]: chain 0 ended on an
LLR stage-2 flop that also drives an output, and stitching after the port
buffers left scan_out[0] without a buffer. The post-tree script now gives
every unbuffered output its own buffer, and slack and electrical passed on
the next run.

The clock tree had 204.2 ps of insertion and 25.9 ps of skew by the own
check on the routed DEF at SS, with the memories at 178 to 187 ps.
