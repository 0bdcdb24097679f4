merge-route-14: ready inputs through one gate
=============================================

Commits fe43ece to c0b1c6e, built from synthesis in a folder of its own. Sign-off is merge-signoff-16.

Change and reason
-----------------

In merge-signoff-15 ``buf_wr_ready`` kept 2.6 ps at SS in the merge alone, and flat timing on the top built from it missed setup by 38.1 ps on both ready inputs (flat-timing-8). The path from the pin to the write port's tail gate had five cells::

   buf_wr_ready (in)                      606.1
   input5046/Y (BUFx6f_ASAP7_75t_L)       631.7
   _34512_/Y (AND2x4_ASAP7_75t_L)         667.8
   _34513_/Y (XNOR2x2_ASAP7_75t_L)        708.0
   _34514_/Y (OR3x1_ASAP7_75t_L)          749.9
   _34515_/Y (NAND2x2_ASAP7_75t_L)        781.5
   rebuffer6342/Y (BUFx6f_ASAP7_75t_L)    816.6
   u_write_port.u_tail_gate.u_icg/ENA     826.1

The tail's load condition held the ready through ``tail_valid ~^ pop``. A push only comes while the buffer is not full, so the tail can load on every push behind a valid head and keep the line only when the head stays. The head now also loads while the buffer is empty and ready is high, which changes only the data held under a low valid. Ready then reaches the head's gates through one gate and no longer reaches the tail's (Design specification, section RTL freeze). The sign-off bench passed its twelve runs on the change before the build.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - merge-route-13
     - this build
   * - global route, setup at SS
     - -19.8 ps
     - -9.2 ps
   * - detailed route
     - 7.0 min, 0 markers
     - 8.3 min, 0 markers (SS +3.4 ps, FF hold -5.8 ps before the ECO)
   * - ECO
     - 94 hold buffers, partial reroute
     - 94 hold buffers, every signal net routed again, 8.2 min, 0 markers
   * - final (flow)
     - setup +1.7 ps, hold +9.6 ps
     - setup +3.2 ps, hold +9.4 ps
   * - mean register clock arrival at SS, view session
     - 284.5 ps
     - 311.6 ps

The ECO first ran its partial reroute. The router stopped on a pin without an access point on a net that the repair had not touched::

   [ERROR DRT-1231] Pin u_registers.dropped_mpdus\[13\]_reg/SE does not have access point

and the retry with that net's wires taken out began at 847 markers and ended after 64 passes at 776, mostly shorts and end-of-line keep-outs on M2 and M3 (merge-eco-14c). The merge's ECO now routes every signal net again from its guides, as the top's does, and that converged to 0 markers. An earlier start of the ECO stopped on ``STA-0341 incomplete command at end of file`` because its script was rewritten while it ran (merge-eco-14a).

Sign-off
--------

merge-signoff-16 passes every check. The port slacks below are read from the run's netlist and parasitics with its effective SDC.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - merge-signoff-15
     - merge-signoff-16
   * - setup at SS
     - +1.7 ps
     - +3.2 ps
   * - hold at FF
     - +9.7 ps
     - +8.9 ps
   * - ``buf_wr_ready`` at SS
     - +2.6 ps (tail gate)
     - +30.6 ps (head gate, behind a hold buffer of 22.5 ps)
   * - ``desc_ready`` at SS
     - +23.1 ps
     - +75.7 ps
   * - ``page_valid`` at SS
     - +36.8 ps
     - +25.4 ps
   * - utilization
     - 51.4%
     - 50.9%
   * - IR drop
     - 0.57%
     - 0.57%
   * - coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The head gate's enable now comes from an OR2x2 that drives the eight gate copies in 73.7 ps. The merge alone keeps 30.6 ps there, and the gate's clock pin stands 125 ps before the merge's reference register, which the top's flat timing will show.
