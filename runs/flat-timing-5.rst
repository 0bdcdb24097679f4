flat-timing-5: the three levels with the merge after its ECO
============================================================

``make flat-timing`` at commit 15856a1 on the final netlists and parasitics of the lane (lane-route-3), the merge after its ECO (merge-eco-6) and the top of top-route-6 after its ECO, whose build read the merge's views from before the ECO. The rebuilt top of top-route-7 has no final database, so it is not in this run. Four sessions of one thread, two at a time.

::

   flat timing func SS: setup WNS -45.6 ps, TNS -608.7 ps, 67 failing endpoints; hold WNS -4.4 ps, TNS -8.4 ps, 2 failing endpoints: FAIL
   flat timing func FF: setup WNS 178.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.6 ps, TNS -7.0 ps, 2 failing endpoints: FAIL
   flat timing shift SS: setup WNS 517.8 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.4 ps, TNS -8.4 ps, 2 failing endpoints: FAIL
   flat timing shift FF: setup WNS 723.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.6 ps, TNS -7.0 ps, 2 failing endpoints: FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - flat-timing-4 (merge as routed)
     - flat-timing-5 (merge after its ECO)
   * - setup WNS, func SS
     - -85.1 ps, 77 endpoints
     - -45.6 ps, 67 endpoints
   * - hold WNS, func FF
     - -25.3 ps (the merge's scan links)
     - -4.6 ps (two txrd station paths)
   * - hold WNS, shift FF
     - -25.3 ps
     - -4.6 ps

The worst setup paths are the merge's own (``u_blockack.last_reg`` -45.6 ps, ``u_blockack.state[0]_reg`` -30.0 ps, ``u_blockack.move_reg`` -22.2 ps) and, as in flat-timing-4, the east ports into the merge: ``page_valid`` into ``u_page.queue`` up to -22.8 ps, ``buf_wr_ready`` into the write port's gate -15.8 ps. The two hold misses are the top's txrd station paths ``txrd_out[541]`` and ``[141]`` of top-route-6, which the rebuilt top is meant to mend. The merge's scan links no longer miss hold.
