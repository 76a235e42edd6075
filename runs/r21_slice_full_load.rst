r21: slice sign-off at full-load power, with the new bench
=========================================================

The slice's routed database is r13's. Two things changed around it: both
sign-off configurations now take power over the workload run's stretch at
the full input rate (921 to 1,636 ns of 3,225 ns), and the bench checks an
access in the first cycle after each reset and catches two more mutants.
``signoff run signoff/nce_slice.toml -j 4`` first failed only its record
check, because the recorded power was the whole run's::

   fail power_mw: 31.916, recorded as 15.231 (within 0.305)

The second run, with ``--record``, passed::

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS nce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ============  =============  ==========
figure                                 r15, r18      r21            limit
=====================================  ============  =============  ==========
setup, func SS                         +9.95 ps      +9.95 ps       0
hold, FF                               +4.0 ps       +4.0 ps        0
power (workload)                       15.2 mW       31.9 mW        -
static drop, VDD / VSS                 0.21 / 0.15%  0.40 / 0.45%   0.5%
clock-pin slew at TT                   -             38.6 ps        60 ps
mutants, all / control                 30/30, 18/20  30/30, 19/20   85%, 70%
=====================================  ============  =============  ==========

The power figure of r15 and r18 averaged bring-up, idle stretches and the
final status read with the full-load stretch. The drop at full load keeps
0.05 points of the slice's share. The remaining control survivor is the
coder's busy term, which the packet buffer's busy flag always covers (see the
comment beside the ``idle`` run's checks in the bench).
