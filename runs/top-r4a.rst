top-r4a: a lower placement density for the spine, dropped at the tree stage
===========================================================================

top-r3 left 5,917 of its 6,338 routing violations in the north spine, most of them above tiles 6 to 9 where the top's logic is densest. top-r4a rebuilt the top from synthesis on tile-r4's views with the placement density for the top lowered from 0.60 to 0.45, together with two other changes that stay (the reset pins timed for hold as in shift, and a 20% slew margin in placement's electrical repair)::

    make DESIGN=oncilla_tr BUILD_ROOT=build/r6 THREADS=12 finish

Placement
---------

Share of the spine's rows taken by cells after placement, in 50 um bins by x (the bins from 0 to 300 um and from 550 um on are under 6% in both runs):

=========  =======  =======  =======  =======  =======
Run        300 um   350 um   400 um   450 um   500 um
=========  =======  =======  =======  =======  =======
top-r3     2%       46%      58%      54%      13%
top-r4a    11%      45%      44%      41%      27%
=========  =======  =======  =======  =======  =======

Placement met setup (no violations after repair) and the peak fell from 58% to 45%.

Clock tree
----------

The spread logic is farther from the seventeenth leaf, so the latest top register came 120 ps later, and the tree stage's balancing could not bring the leaf nets within its 60 ps window::

    [INFO FLW-0135] balance round 1: latest register 567.2 ps, 272 nets delayed
    [INFO FLW-0135] balance round 4: latest register 567.2 ps, 238 nets delayed
    [ERROR FLW-0136] balancing left leaf nets early after four rounds

top-r3 reached 446.3 ps with the same tree and settled in four rounds. At 567 ps the top's registers would also lie more than 100 ps after the tiles' (about 440 ps), beyond the skew limit. The density went back to 0.60, and the spine's violations are left to the router's later passes (top-r4).
