merge-route-11: a copy of lane 0's landing gates beside the band, and the session gates' routing hotspot
=====================================================================================================

Commit 8d5b587, ``make merge-views`` from the placement of merge-route-10 (the placement stage ran again for the report script of 13d0b47, with the same result), in a build folder of its own beside the top's build on the merge-route-10 views.

Cause
-----

In merge-route-10 lane 0's 12 head and 12 tail context registers sat 110 um from the 145 band registers that share their clock gates, and the placer kept each gate beside the context registers and the gate's enable logic. One tree under each gate spanned both groups. The split leaf brought the context registers no nearer the tree's root, and sign-off read them 81.5 ps after the mean (port-register skew), with 98 setup misses at SS on lane 0's input ports into them after the ECO had padded their hold.

Fix
---

Before the tree is built, each gate's registers are grouped by place (registers within 20 um of a group join it). A group more than 80 um from the largest group gets a copy of the gate at its centre, with the gate's enable and test enable, and the group nearest the gate keeps it (``flow/ulrx_merge/clock.tcl``). Only lane 0's two landing gates qualify: their band groups of 145 registers each got a copy at (27.5, 181.8) and (22.3, 186.4) um. Lane 2's groups lie within 72 um of each other and keep one gate. Sign-off proves clock gates as enables, so a copy needs no entry.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage, SS unless named
     - merge-route-10
     - this build
   * - tree: clock max, skew
     - 338.6 ps, 54.2 ps
     - 330.4 ps, 48.2 ps
   * - tree: mean insertion after the delay buffer
     - 310.1 ps
     - 308.4 ps
   * - global route: setup WNS, TNS
     - -72.5 ps, -354.6 ps
     - -26.1 ps, -73.6 ps
   * - global route: hold WNS at FF
     - -36.4 ps
     - -16.8 ps
   * - global route: clock max, skew
     - 414.5 ps, 117.8 ps
     - 368.2 ps, 72.6 ps
   * - detailed route
     - 0 markers after 1 h 53 min
     - 68 markers from the 5th pass to the 7th, then none, 3 h 26 min

At global route the worst setup paths are the block-ack engine's (``session_index[3]`` to ``u_blockack.move``, -26.1 ps) and the pop loop into the new copy's enable (-12.3 ps).

Detailed route
--------------

The router came down to 76 markers in four passes and then stayed at 68, each pass taking about 26 minutes on one thread, since every marker lies in one spot::

   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0267] cpu time = 00:25:18, elapsed time = 00:13:21
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0267] cpu time = 00:28:30, elapsed time = 00:27:11

The markers lie between x 35.5 and 39.2 um and y 135.7 and 145.3 um (15 on M2, 26 on M3, 18 on M4). Their nets are the block-ack session gates' clocks: ``g_session[39].state_clk`` alone has 15, and the root nets of sessions 63, 10, 37, 47, 35 and 32 most of the rest. That spot holds 30 of the 64 session state gates, beside the session decode that drives their enables, and the tree put 67 buffers next to them, with the tree's double-spacing rule on each root net. Its cells fill 86% of a 6 x 12 um box. The same cluster is where merge-signoff-10 read 142.6 ps of clock slew on session 52. merge-route-10 passed through the same spot with 29, 3 and 1 markers in its last passes.

The seventh pass, in the router's mode for stubborn tiles, cleared them, and detailed route ended with no marker after 3 h 26 min (12,387 s). The ECO then took 9.7 minutes, and the finished block reads setup -5.0 ps at SS (one endpoint, ``session_index[0]`` to ``u_blockack.move``), hold +9.3 ps at FF and a clock skew of 77.9 ps at SS in the flow's final report, with 18 slew violations. It was not signed off, because merge-route-12, started beside it once the cause was known, finished first.

merge-route-12 (b014c07) builds the tree without the non-default rule and pads gates and tree buffers by four sites through the tree stage's legalization. Its detailed route took 9 minutes.
