flat-timing-1: the three levels timed together, routed and extracted
===================================================================

``make flat-timing`` at commit ff4ee0f, after runs lane-route-3, merge-route-4 and top-route-4: OpenSTA reads the final netlist and SPEF of every level (four lanes from one lane netlist and SPEF), links the top, and times each mode and corner in a session of its own, one thread each, two sessions at a time. Each session read 147,891 leaf instances and took about 4.5 minutes and 2.5 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - failing
     - hold WNS
     - hold TNS
     - failing
   * - func, SS
     - -108.1 ps
     - -11,693.7 ps
     - 520
     - -22.1 ps
     - -3,055.9 ps
     - 307
   * - func, FF
     - +56.3 ps
     - 0
     - 0
     - -25.3 ps
     - -3,428.4 ps
     - 747

The two shift-mode sessions read the design, the parasitics and the shift SDC (333 clock-gate outputs given a combinational generated clock) in 143 s and then did not finish their search for unconstrained endpoints within about an hour. They were stopped for the end of the session, so flat timing in the shift mode has no result in this run and counts as failed.

Worst paths
-----------

Setup at SS::

   u_lane3/u_staging.marks[201]_reg -> scan_out[7]                          -108.1 ps
   scan_in[1] -> (lane scan input)                                          -92.8 ps
   u_merge/u_registers.address[8]_reg -> u_merge/u_blockack.last_reg        -85.1 ps
   u_merge/u_registers.address[8]_reg -> u_merge/u_blockack.state[0]_reg    -69.6 ps
   opened_lane[4]_reg -> u_dispatch_table.pending[*]_reg                    -61.7 ps

Hold at FF, by group of endpoints::

   u_merge/u_blockack.g_session[*]  (scan links from the landing bands)   -25.3 ps, 8 endpoints
   txrd_out[*]_reg                  (south station)                       -14.9 ps, 9 endpoints
   u_merge/buf_wr_valid_reg                                               -13.9 ps
   u_merge/u_write_port.tail_valid_reg                                    -13.3 ps

The scan ports in the functional mode, the merge's block-ack request path and the dispatch table's flags are the same paths that the levels' own sign-off runs report, so flat timing shows no new failing path between the levels at SS. Inside the merge, flat hold at FF matches the merge's own run (-25.3 ps). The txrd station hold misses come from the top's station offsets against the final tree (design review R4-6 predicted about -2 ps; the flat figure is -14.9 ps at FF and -22.1 ps at SS).

Not checked here: the flat run uses the same extraction rules at both corners, as the kit has one set, and the macros' typical views derated by 10%, so paths through SRAMs are estimates.
