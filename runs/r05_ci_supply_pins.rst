======================================
r05: CI trial and open supply pins
======================================

The first trial of continuous integration ran on a fresh clone with an
empty HOME. Six of its seven steps passed in 6 min 7 s. The placement
check failed on 740 supply pins of 370 scan-enable buffers, which the
stitching script had added after the supply nets were connected. The flow
itself only warned.

The stitching script now connects the supply nets after it builds the
scan-enable tree, and the check passed on the next run with no open pin.

The step times of the trial are listed below.

===================  ======  ======
Step                 Result  Time s
===================  ======  ======
check-function       pass    82
check-place          FAIL    98
check-equivalence    pass    40
check-early          pass    133
check-floorplan      pass    11
check-scan           pass    3
check-reset          pass    0
===================  ======  ======
