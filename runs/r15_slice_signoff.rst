r15: slice sign-off
===================

``signoff run signoff/nce_slice.toml -j 4 --record`` on the r13 database,
with the bench and the register-file wrappers of the landed commit:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 548 s
   PASS  drc          3 of 3 items passed, 602 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS nce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it on the same database failed only in ``gatesim``. From the
all-ones start, the same-row assertion of the top's register-file wrapper
fired on the first clock edge, before the reset had cleared the read and
write enables. The assertion is now sampled on the falling edge, which
changes no logic. An ``--only gatesim`` run then passed 24 of 24.

=========================================  ====================================
figure (signoff report)                    value
=========================================  ====================================
setup slack, func, SS / FF                 +9.95 / +328.4 ps
hold slack, func, SS / TT / FF             +11.1 / +7.1 / +4.0 ps
setup slack, shift, SS                     +5,507 ps
mean clock arrival, skew, port skew        261.4 ps, 34.2 ps, 19.8 ps (with the port's BUFx4 driver)
clock-pin slew at typical                  38.6 ps (limit 60)
power, workload run                        15.23 mW, 10.15 mW of it register files
static drop, worst rail                    0.210% (limit 0.5%)
placed cells, cell area, utilization       29,067, 4,152.7 um2, 56.1% with the register files
wire length, vias                          143,204 um, 301,283
line and branch coverage                   100% and 99.5%
mutants, all and control logic             30 of 30, 18 of 20
=========================================  ====================================

Two control-logic mutants survive, as before: the reset value of the
sizer's ``exponent_valid`` and one term of the coder's power-only ``busy``.
Neither is visible at the ports. The DRC deck ran on 36 of the 121 windows
that signoff draws by default.

.. image:: img/r15_nce_slice_ir.png
   :width: 500
