merge-route-9: the merge rebuilt from an empty build folder
===========================================================

Commit ec36b08, ``make merge-views THREADS=4`` (detailed route on eight threads), beside ``make lane-views`` (lane-route-9) on a new machine with an empty build folder. Sign-off run merge-signoff-9 (``-j 12``).

Figures
-------

* Placement with wires capped at 100 um in repair: 237 long wires buffered, utilization 50.0%.
* Clock tree: 290.8 ps at SS, aim 308.4 ps (310 ps less the merge's offset of 1.6 ps), one delay buffer to 300.8 ps. Its repair then found 1,770 endpoints with hold misses and put in 3,431 hold buffers (cell area 3,924.5 to 4,452.8 um2).
* Global route: setup -102.4 ps at SS, clock max 436.3 ps, 36 slew violations, 30 hold buffers.
* Detailed route: 2 h 28 min on eight threads, 0 markers.
* ECO: -94.2 ps before repair; one driver sized up and no slew violation left; 66 hold buffers; 171 new or resized cells and 937 nets rerouted to 0 markers.
* Final, extracted: setup -66.1 ps at SS (14 ends), hold +3.8 ps at FF, no slew, cap or fanout violation; mean insertion 300.6 ps at SS, skew 108.3 ps.
* Sign-off: SIGNOFF FAIL, 23 passed. Electrical and IR drop pass for the first time (the pending rows came out); slack -71.1 ps (21 ends) and clocks (port-register skew 77.5 ps at SS, clock slew 130.6 ps at TT) stay open.

Diagnosis of the worst path
---------------------------

The worst path is an input port into lane 0's landing registers, ``lane0_data[117]`` to ``g_lane[0].u_landing.tail_data[117]_reg/D``, and 366 ps of its arrival is a chain of 16 buffers, 15 of them hold buffers. A session on ``6_final.odb`` with ``6_final.spef`` reads that endpoint at::

   hold  SS  +207.4 ps     setup SS  -66.1 ps
   hold  FF   +97.7 ps     setup FF +125.4 ps

so the chain holds about 90 ps more than hold needs at FF, and a shorter one would meet setup at SS. The chain was built at the clock tree stage, where the landing registers' clock read later than it does once routed (global route estimated lane 0's landing tree at up to 283.3 ps at FF, 239.1 ps extracted). The ECO stage only adds hold buffers; it does not take out those that routing made needless.

Not run or not decided
----------------------

* Taking out excess hold buffers on setup-failing paths in the ECO stage, or repairing the input ports' hold after routing only; neither was tried.
* The top was not rebuilt on these views; the targets compare step and the top's run were not run.
