tile-r5: the tile by the committed flow, with resistance-aware global routing and the hold ECO
===============================================================================================

tile-r5 rebuilt the tile from its floorplan by the committed flow at the end of the session (``make DESIGN=tr_tile BUILD_ROOT=build/r5 THREADS=3 views``), to try the routing stage's resistance-aware global routing and the ECO stage's hold step on the tile. Its floorplan and placement were rebuilt because the common flow scripts had changed since tile-r4; the tree stage gave the same sizing as tile-r4 (every level sized for 163.7 to 167.8 ps). No sign-off run was made on it, and the top was not built on its views.

::

    [INFO RSZ-0032] Inserted 93 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 0.              (fourth pass)
    [INFO FLW-0142] ECO: 68 cells moved to SLVT
    [INFO FLW-0144] ECO: 0 cells moved to LVT for hold

After the ECO the flow read +8.7 ps of setup on ``clk`` and +0.5 ps of hold, where it read +11.5 ps and -0.1 ps for tile-r4 (whose sign-off run gave +11.5 ps and +4.3 ps). Global routing started repair from -37.1 ps at a detector product register.
