fmon_slice retransmission ECO runs
==================================

The retransmission revision is made by ``make slice-eco`` from the routed base slice. The patched RTL
(``make eco-source``, the patch in eco/) is synthesized with the base slice's settings, the registers
whose next-state logic changed are found by comparing it with the base netlist, and their fan-in cones are
taken from the new netlist. On the routed base database the old cone cells go, the new ones are placed in
free sites near their connections with every other cell locked, and only the nets whose pins changed are
routed again. Extraction, timing at both corners, the final database, GDS and the views follow, in
build/eco/flow/fmon_slice. The script fails if more than 250 cells are added or moved.

Trial on slice-route-7
----------------------

The first full run (2026-12-26) took slice-route-7 as its base. One register changed, the decision's
forward bit (``u_decision.decision_forward``), whose cone is four cells fed by six existing registers.

.. list-table:: ECO on slice-route-7
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - after the ECO
   * - cells added, removed, moved, resized
     -
     - 4, 4, 0, 0
   * - nets routed again
     -
     - 14, with no router marker
   * - setup at SS, whole slice
     - +146.6 ps
     - +146.5 ps
   * - hold at FF and SS
     - +6.4 ps, +12.7 ps
     - +7.1 ps, +13.6 ps
   * - flow-table registers (cycle-6 loop), SS
     - +176.2 ps
     - +176.2 ps
   * - the changed register's D pin, setup at SS
     - +676.4 ps
     - +750.9 ps

The new cells stand 0.18 to 0.61 um from the places that the script first gave them. The change lands in
cycle 7, so the cycle-6 loop keeps its whole reserve; the reserve of +176.2 ps was not needed.

On slice-route-8
----------------

The run on the signed-off base, slice-route-8 (before: setup +140.1 ps, hold +6.2 ps at FF, flow-table
registers +156.4 ps, the changed pin +732.1 ps), routed its touched nets in 50 minutes at 2 threads and
then stopped on an error in the script's last lines, which wrote no database. It was run again and had not
finished when this record was written, so the retransmission revision has no signed-off slice yet, and its
top has not been signed off either.
