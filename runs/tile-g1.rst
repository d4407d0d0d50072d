tile-g1: the input-stage gate one level later in the tile's tree, tried and dropped
===================================================================================

The plan placed the input stage's gate late in the tile's tree, but the tile's tree script clocks it, like every leaf gate, one trunk buffer behind the clock pin (about 40 ps in tile-r4). tile-g1 tried the plan's form: a head buffer on the trunk drove the gate, which took the place of the tap buffers and drove the leaf buffers of its 256 registers itself, so every register stayed four cells below the pin. Only the tree stage was run, from a placement by the committed flow (``build/r5``).

The tree stage's own lines, against tile-r4's::

    tile-g1: [INFO FLW-0152] clock tree: 1 root and 7 leaf gates, 8 ungated registers, 22 taps and 129 leaves
    tile-g1: clock tree: level1, heads, taps, leaves sized for 206.4, 210.2, 207.3, 202.1 ps
    tile-r4: clock tree: level1, heads, taps, leaves sized for 165.8, 167.7, 167.8, 163.7 ps

The gate drove 13 leaf buffers across the tile's width, and its latest register came 40 ps later than any other branch could; the sizing step then matched every branch to it. Every tile input would have needed 40 ps more hold delay at the top (about one more delay cell for each of the 4,096 equalizer bits), and every tile result would have left 40 ps later into the partial-sum runs, to give the enable about 35 ps. The change was dropped, the plan now says where the gate is, and the enable's time is found at the top (the built ``eq_valid`` line and resistance-aware layer assignment, see top-r3).
