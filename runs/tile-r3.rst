tile-r3: the tile with the renamed clock-tree nets
==================================================

The tile was rebuilt from its clock tree on, with each tree net named apart from its buffer (see tile-r2), 6 threads, and then judged by ``signoff run --only parasitics,slack,structure,clocks``. The rest of sign-off was not run on this database.

::

    PASS  structure    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.003144 ns (at least 0), coef2_q[4]_reg/QN to
          gen_position[1].gen_polarization[0].u_detector.derivative_i_3[9]_reg/D; 1 of 2262 endpoints miss
    PASS  clocks       10 of 10 items passed

Every net now carries parasitics and the netlist reads in Yosys. With the tree's wire counted, setup at the slow corner is -3.1 ps on one endpoint (the coefficient multiply-add of stage 3), hold +3.7 ps, clock latency 127 ps and skew 19 ps by sign-off's measure. The flow's own routed figure agreed (-3.1 ps). The last 3 ps are for the scripted ECO stage on the routed database, which has not been written yet.
