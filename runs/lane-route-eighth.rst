Lane route, eighth pass
=======================

This pass built the lane from an empty build folder on a new machine, with
``make -j2 signoff FLOW_THREADS=14 THREADS=8`` at commit f71e75c, whose lane
flow is that of run lane-route-seventh. The lane stages pin their own thread
count (six), so the pass repeats run lane-route-seventh's. It then ran the
sign-off command on the lane (``signoff run signoff/avg_lane.toml -j 8``).

Stages
------

From the make log::

    synth: 24691 cells in build/avg_lane/1_synth.v                          40 s
    floorplan: cells 3191 um2 after scan swap, core height 135.9 um, die 46.08 x 138.24 um
    report: 3_place worst setup slack 4.7 ps, TNS 0.0 ps, 23745 cells      107 s
    report: 4_cts worst setup slack -0.6 ps, TNS -0.6 ps, 24936 cells       68 s
    route: global route worst setup slack -212.5 ps, hold slack 16.6 ps
    route: after repair round 1 worst setup slack 0.6 ps, hold slack 17.9 ps
    route: detailed route done in 561 s, 0 DRC markers                    649 s
    eco: func pass,  cells added 1, detailed route done in 404 s, 0 DRC markers
    eco: shift pass, cells added 3, detailed route done in 502 s, 0 DRC markers
    report: 6_final worst setup slack 1.5 ps, TNS 0.0 ps, 25188 cells       46 s

The ECO figures on extracted parasitics equal those of run
lane-route-seventh: setup +1.5 ps at SS, 92 slew violations repaired to 0,
and FF hold in shift mode from +2.6 to +11.8 ps. The final layout picture is
byte for byte the one of run lane-route-seventh. The lane took 33 minutes
from an empty folder to its views, of which the ECO's two detailed routes
took 15 for four cells.

Sign-off
--------

``signoff run signoff/avg_lane.toml -j 8`` passed every check in 335 s::

    PASS  slack        33 of 33 items passed, 37 s
    PASS  lvs          7 of 7 items passed, 59 s
    PASS  crossings    10 of 10 items passed, 61 s
    PASS  routing      6 of 6 items passed, 129 s
    PASS  gatesim      2 of 2 items passed, 228 s
    PASS  power        4 of 4 items passed, 311 s
    PASS  drc          3 of 3 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  ir           2 of 2 items passed, 335 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared the 17 figures with those recorded from run
lane-route-seventh in runs/signoff.csv and found each equal to its record:
setup +1.5 ps at SS, hold +11.8 ps, 14.726 mW, 99,840 um of wire, 3,484.5
um2 of cells in a 5,974.2 um2 core, die 6,370.1 um2.

.. image:: lane-route-eighth/avg_lane_final.png
   :width: 120
