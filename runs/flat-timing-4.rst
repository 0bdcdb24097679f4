flat-timing-4: flat timing on the top of run top-route-6 after its ECO, all four sessions
========================================================================================

``make flat-timing`` at commit 4c235c4, on the finals of the lane (lane-route-3), the merge (merge-route-4) and the top after its ECO stage (top-route-6). The shift mode holds ``scan_en`` at the ends of its buffer tree and leaves the clock gates' ``SE`` free (run flat-timing-3), and every session ran to its verdict, in 234 to 288 s on one thread::

   flat timing func SS: setup WNS -85.1 ps, TNS -872.5 ps, 77 failing endpoints; hold WNS -4.4 ps, TNS -8.4 ps, 2 failing endpoints: FAIL
   flat timing func FF: setup WNS 177.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -25.3 ps, TNS -205.8 ps, 20 failing endpoints: FAIL
   flat timing shift SS: setup WNS 517.8 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.4 ps, TNS -8.4 ps, 2 failing endpoints: FAIL
   flat timing shift FF: setup WNS 723.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -25.3 ps, TNS -205.8 ps, 20 failing endpoints: FAIL

.. list-table:: Worst paths
   :header-rows: 1

   * - session
     - check
     - path
     - slack
   * - func SS
     - setup
     - ``u_merge/u_registers.address[8]_reg`` to ``u_merge/u_blockack.last_reg``
     - -85.1 ps
   * - func SS
     - setup
     - ``page_valid`` to ``u_merge/u_page.queue[6]_reg``
     - -25.7 ps
   * - func SS
     - setup
     - ``buf_wr_ready`` to ``u_merge/u_write_port.u_tail_gate.u_icg``
     - -17.5 ps
   * - func SS, shift SS
     - hold
     - ``txrd_middle[541]_reg`` to ``txrd_out[541]_reg``
     - -4.4 ps
   * - func FF, shift FF
     - hold
     - ``u_merge/g_lane[2].u_landing.tail_tag[11]_reg`` to ``u_merge/u_blockack.g_session[23].record_user[1]_reg`` (scan link)
     - -25.3 ps

Against run flat-timing-1 (the top of top-route-4), the top's own misses are down to the two txrd station paths, and the scan outputs, the dispatch table's flags and the south station no longer show. What is left is the merge's own (the block-ack path at -85.1 ps and the scan links at -25.3 ps, as in its own run merge-signoff-4) and the east ports into the merge.

The east ports miss setup at SS by up to 25.7 ps here, where the top's sign-off run, which times the merge by its views, reads -6.4 ps on ``buf_wr_ready`` (run top-signoff-4). Their hold at FF passes flat. The top's build counts their budgets from a register 14.1 ps from the flat mean (run top-route-6), so it saw their hold at FF some picoseconds worse than flat timing does, and its hold repair added delay that their setup at SS did not have. The merge's views also give the port's setup and hold as single arcs, while flat timing follows each of the port's paths inside the merge. Neither part was measured apart.
