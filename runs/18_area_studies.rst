Run 18: area changes judged at global routing
=============================================

Run 17's breakdown gave the candidates. We built them on the new outline
from synthesis to global routing, in clones of commit ff05808 with the
settings of each study, at 6 threads (S3 at 3), beside each other. Area is
read at global routing, because no later stage adds or resizes a cell: the
ECO only swaps flavours and detailed routing adds fill. Timing at global
routing is the repair's own reading and sits at its margin, so it ranks the
studies only where a figure falls under the margin.

=====  ==============================================================
Study  Settings on top of ff05808
=====  ==============================================================
S1     the outline alone: core sized for run 16's 12.1% growth, the
       macro lead of run 17, hold margins of 12 ps
S2a    S1 with 9.3% growth, no endcaps, and the placer reverting its
       virtual repairs (``flow/studies/keep_resize.tcl``)
S2     S1 with 9.3% growth, no endcaps, hold margins of 9 ps, a BUFx4f
       scan-enable tree and no shift-mode early budget
S3     S2 with the tap memories' 64 read-address and read-enable
       registers pulled to the flops that feed them
       (``flow/studies/pull_registers.tcl``)
=====  ==============================================================

S2a: the placer's repairs
-------------------------

With ``-keep_resize_below_overflow 0`` the placer reverts the buffers of its
timing-driven iterations, and the repair after placement puts in its own:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 8389.49 (+0.00%)
   [INFO RSZ-0034] Found 671 slew violations.
   [INFO RSZ-0038] Inserted 2656 buffers in 671 nets.
   Design area 17075 um^2 56% utilization.

That is 195 um2 more than S1 after placement once the endcaps are allowed
for, and the worst setup slack after placement fell from -12.9 to
-364.9 ps. The placer's rebuffering serves timing at less area than the
repair would, so it stays. S2a was stopped after placement.

Area and timing at global routing
---------------------------------

===============================  ==============  ==============  ==============  ==============
Figure                           run 16          S1              S2              S3
===============================  ==============  ==============  ==============  ==============
cells (um2)                      8,848.1         8,983.1         8,685.6         8,689.5
core (um2)                       31,538          31,079          30,676          30,676
utilization                      55.2% (r)       56.5%           56.2%           56.3%
hold buffers                     3,815           5,675           3,304           3,193
hold buffers (um2)               278.1           413.7           240.9           232.8
taps and endcaps (um2)           163.4           162.6           97.0            97.0
slew repair (um2)                109.5           113.2           50.5            54.5
setup before repair (ps)         -12.9           -23.0           -31.5           -31.6
setup after repair (ps)          +30.5           +30.1           +30.1           +30.1
hold after repair (ps)           +11.9           +8.0            +9.0            +5.8
macro lead at the tree (ps)      37.1 to 44.3    34.5 to 41.6    33.8 to 41.2    34.5 to 41.9
===============================  ==============  ==============  ==============  ==============

(r) is run 16's routed figure, which equals its global-route area. Run 16's
lead is read with M5 clock wires, the studies' with run 17's fitted ones.

S2 takes 162.5 um2 (1.8%) off release 1.1's cells: 66.4 um2 of taps,
59.0 um2 of the scan-enable tree and 37.2 um2 of hold buffers. The tree
stage added 3,067 hold buffers at 9 ps, against 3,912 in S1 at 12 ps. S1
shows what the lower macro lead can cost at 12 ps: global routing found
1,067 hold misses, the worst (-34.7 ps) on a snapshot memory's write data,
and added 1,019 hold buffers, where run 16 added 203. The
global-route estimate reads the macro branch about 70 ps late against the
extraction (run 17), so the repair there pads the macro inputs against a
lead that the routed tree does not have. S2's global routing added 237.

S2's cells grew 10.1% from synthesis, not the 9.3% that its core was
sized for, so it reached 56.2%. The release takes S2's settings with the
measured 10.1%, which gives a die of 161.298 um by 200.340 um (32,314 um2)
and an expected 56.1%.

S3: pulling the read-address registers (finding E3)
---------------------------------------------------

The worst setup path of release 1.1 runs from the LMS window count to a tap
memory's read-address register, 89.5 um away. Its clock leaves look 43 ps
apart, but 26.5 ps of that is the reconvergence credit and 14.2 ps the
early derate on the capture branch, so only 2.6 ps is skew: the two flops
sit on branches that part two levels below the root, because they are
placed far apart, and each side keeps 88 to 105 ps that the credit cannot
cover. Both leaves are full 20-flop clusters with the flops 1.2 and 5.1 um
from their buffers, so the clustering is not the cause, and no cluster of
40 um can hold a fan-out that spans 177 um. This was read on run 16's
final database with the sign-off parasitics, which reproduced sign-off's
slack of 22.2 ps.

S3 moved the 64 registers to the mean place of their feeding flops and
placed the rest again around them. At global routing it used the same area
as S2 and read the same setup before and after repair. The read-address
paths were still among the endpoints at the repair's margin, and hold after
repair read 5.8 ps on tap-memory write-data inputs, under the 9 ps margin. Nothing at global routing showed a gain, so
the change was not taken. The setup target is met instead with a 35 ps
margin at global routing (release settings), since run 16 lost 8.3 ps from
global routing to sign-off.

Not checked
-----------

S1 went on to detailed routing at 6 threads as a check of the macro lead
with routed clock wires; its figures are in run 20's record. No study
was routed with S2's or S3's settings before the release run. The
thread counts differ from the release's 8, so the figures carry the tree
stage's spread.
