merge-ir-1: why the merge's static drop peaks at the BSR table
===============================================================

Sign-off measured 7.91 mV (1.13%) on VDD and 7.04 mV (1.01%) on VSS in the merge, against the merge's 1.0% share, both at ``u_bsr.u_table.u_macro``, the fakeram7_64x28 BSR table (run merge-signoff-4). This record traces the cause on the routed merge of run merge-route-4 and tests a finer grid over that macro. Nothing here is in the build yet.

Cause
-----

The drop is in the table's own current path from the M6 straps down to its pins. The cell rows around the table stay at 2 mV or less (``ir/VDD.voltage.csv``), and the worst standard cell of the block reads 2.57 mV on VDD and 3.91 mV on VSS.

* The table's supply pins are eight VDD and eight VSS M4 stripes, 0.096 um wide, across the macro's full 14.4 um. Its signal pins alone are on the left edge.
* At the core pitch of 5.4 um the table, 6 um tall, is crossed by two VDD and three VSS M5 straps and by one VDD and two VSS M6 straps. Each pin therefore has two or three V4 taps, and every pin is connected (``grid/VDD.log``, ``grid/VSS.log``).
* Sign-off charges the table 2.82 mW (``power/instances.tsv``), as much as each 256x128 bank, since the fakeram Liberty files give the same internal power a cycle. A bank spreads that current over 109 pins a net, the table over 8, so each table pin carries 0.50 mA against 0.037 mA.
* The tool joins each pin shape to the instance at the shape's centre, so the current runs along the thin M4 to the nearest tap. On VDD the worst path drops 2.61 mV in the M4 pin, 1.54 mV in V4, 2.61 mV along the M5 strap and 1.16 mV in V5, which adds up to the 7.91 mV of sign-off.

The lane has no small macro, and its two banks read 0.53 to 0.59 mV (run lane-signoff-5).

A finer grid over the table
---------------------------

An instance grid for fakeram7_64x28 alone, with its own M5 straps joined to its M4 pins and to the M6 straps that already cross it, was compared at several pitches. Each variant ripped up the supply wires of ``6_final.odb`` in memory, built the grid again and ran OpenROAD's ``analyze_power_grid`` with sign-off's own powers, layer resistances and M6 sources. The unchanged grid built this way gave exactly 7.91 and 7.04 mV, but the figures below are estimates on the old placement and workload.

.. list-table::
   :header-rows: 1

   * - M5 over the table
     - VDD
     - VSS
     - M5 tracks blocked over the table (of 305)
   * - core straps only (as built)
     - 7.91 mV, 1.13%
     - 7.04 mV, 1.01%
     - 26
   * - 0.12 um at 3.6 um pitch
     - 5.82 mV, 0.83%
     - 4.20 mV, 0.60%
     - 40
   * - 0.12 um at 2.7 um pitch
     - 5.20 mV, 0.74%
     - 4.38 mV, 0.63%
     - 60
   * - 0.12 um at 1.8 um pitch
     - 3.98 mV, 0.57%
     - 3.91 mV, 0.56%
     - 80

With the 1.8 um pitch the VSS rail is limited by cells beside the descriptor queue, no longer by the table. Moving the straps off the table's centre changed the result by 0.06 mV, so the gain comes from the number of taps. The pitch of 1.8 um keeps the core strap width and leaves about 40% margin to the share, which the table's power, taken from the next workload, will move.

The grid was also built by the flow's own floorplan and grid stages in a scratch build, with the change in ``flow/pdn.tcl`` (a macro grid for the masters named by ``dense_macros``) and ``flow/ulrx_merge/setup.tcl``::

   [INFO PDN-0001] Inserting grid: dense_macros - u_bsr.u_table.u_macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   M6 straps symmetric: 69

All 240 changed supply shapes lie in x 60.2 to 76.5 um. No M6 strap moves, so the merge's pins and the top's view of it stay as they are, and the lane's grid came out identical.

Not run
-------

* Placement, routing, DRC and a sign-off run with the new grid. North-south M5 nets must pass between straps 1.8 um apart over the table, and pin access to the table's signal pins beside the first strap (0.2 um away) has not been seen by a router.
* A solve of the VSS network apart from the tool's own, and any current-density check, which sign-off does not make.
* The change waits for the merge's next build, since it changes the grid stage of both partitions.
