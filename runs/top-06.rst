top-06: shared tie nets
=======================

The top placed 6.3 ps short in the factor unit's multiplier, on a path whose
carry-save stage showed an output slew of 1.4 ns into a 1.5 fF load::

   1    1.5 1412.4   18.4  709.3 ^ u_factor/u_fma/g_level1[1].u_csa/_120_/Y (XNOR2x1_ASAP7_75t_SL)
   2    3.1  251.5  208.1  917.4 ^ u_factor/u_fma/g_level1[1].u_csa/_121_/Y (XNOR2x1_R)

Delay calculation for the arcs from A was normal (28 ps of slew). The slew came
from the cell's other inputs, which synthesis tied to one TIELOx1 cell for the
whole module (Yosys hilomap -singleton). That net reached hundreds of pins with
5.7 ns of slew, and 1,349 pins broke the 320 ps limit::

   u_factor/u_fma/g_level2[2].u_csa/_079_/B  320.00 5722.61 -5402.61 (VIOLATED)
   driver u_factor/u_fma/_10524_/L TIELOx1_ASAP7_75t_L

The global placement stage now runs repair_tie_fanout before placement, so every
constant pin gets its own tie cell, and the detailed placement stage repairs slew
and capacitance once more on the legal placement before it legalizes again. The
tile has the same structure and got the same steps.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS at SS (ps)
     - max slew violations
     - cells
   * - top-06
     - -6.3
     - 1,349
     - 31,145
   * - top-07
     - +221.7
     - 6
     - 31,926

Of the six left in top-07, four were on the ``test_mode`` net, which the flow holds
at 0, so repair_design passed over it. The detailed placement stage now lifts that
case analysis while it repairs. The other two stand open: the broadcast nets
``rd_addr[3]`` and ``rd_addr[4]`` run from one BUFx2 to all eight tiles (91 fF,
588 ps of slew), and repair_design leaves them alone even with a wire length
limit. The reason is not found yet.
