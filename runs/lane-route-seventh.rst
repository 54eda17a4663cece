Lane route, seventh pass
========================

This pass took the routed lane of run lane-route-sixth (the same route
stage's database) through the ECO stage's new functional and shift passes,
then fill, GDS, the timing views and a whole sign-off run.

ECO
---

The ECO now runs in two openroad sessions, one a mode, because a trial that
read the shift constraints after the functional ones in one session stopped
with a segmentation fault in OpenSTA (an input delay whose reference pin it
had dropped). The functional pass repaired the scan enable's slew as in run
lane-route-sixth. The shift pass read the same +2.6 ps of hold at FF as
sign-off had, on ``u_fifo.write_gray[1]_reg`` into its synchronizer, and
repaired it to the lane's 12 ps shift-mode margin with 3 buffers. From
5_eco_func.rpt and 5_eco.rpt (ps, extracted parasitics)::

    ECO, func mode                 routed  after ECO
      ss setup WNS                    1.5        1.5
      ff hold WNS  (scan free)       16.7       16.7
      slew violations                  92          0
    Cells added 1; 2 nets changed; 0 DRC markers; detailed route 1,152 s

    ECO, shift mode                routed  after ECO
      ss hold WNS                    25.8       27.5
      ff hold WNS                     2.6       11.8
    Cells added 3; 6 nets changed; 0 DRC markers; detailed route 1,516 s

Each pass's detailed route passes over the whole lane, so the two passes
took 45 minutes for four cells.

Views
-----

The timing views, written one corner a session, moved by less than 0.3 ps
from the views that the top's placement trial of this session read, and
the registers' mean insertion stays 125.2 ps at SS.

Sign-off
--------

``signoff run signoff/avg_lane.toml -j 4`` passed every check in both modes
at SS, TT and FF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  crossings    10 of 10 items passed, 206 s
    PASS  routing      6 of 6 items passed, 550 s
    PASS  electrical   13 of 13 items passed, 786 s
    PASS  slack        33 of 33 items passed, 786 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  mutants      2 of 2 items passed, 1436 s
    SIGNOFF PASS avg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +1.5 ps at SS, hold +11.8 ps, 14.726 mW, 99,840 um of
wire, 3,484.5 um2 of cells in a 5,974.2 um2 core (58.3%), die 6,370.1 um2,
24,691 synthesized cells. The routed lane holds 25,188 cells.

.. image:: lane-route-seventh/avg_lane_final.png
   :width: 120

A second run of the same command with ``--record`` (``signoff run
signoff/avg_lane.toml --record -j 4``) on the same build gave SIGNOFF PASS
again, 27 checks, with the record check not applicable since it writes the
figures, and wrote them to runs/signoff.csv::

    figures: ... die_area_um2=6370.1 core_area_um2=5974.2 cell_area_um2=3484.5 wire_length_um=99840
      power_mw=14.726 period_ns=0.8889 setup_slack_ns=0.001516 hold_slack_ns=0.011848 timed_endpoints=9308
    SIGNOFF PASS avg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
