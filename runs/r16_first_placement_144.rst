r16: release 2.0, the first placements at 144 MHz and the global routes that followed
=====================================================================================

Release 2.0 starts from the RTL of 1.3 with its two status fixes folded in, and the functional
constraints at 6.944 ns (0.208 ns setup uncertainty). Synthesis at 144 MHz gave 88,170 cells with
18,530 registers, and its own estimate of the layout missed the clock by 0.37 ns, on the read of
``u_prof_mem_1``. This record covers five layouts up to the global route, each started from the
changes that the one before called for. The last of them is the layout that was routed (r17).

First placement
---------------

The first placement had the spare cells of 1.2 left out and the macro lead raised from 0.4 to
0.75 ns. Its slow-corner timing, with ideal clocks, scan flops, clock gates, 5% OCV and the
uncertainty in (``reports/failing_by_unit.rpt``)::

    from unit -> to unit                                   ends   worst ns
    u_output -> u_hist_mem_1                                  1     -2.517
    u_output -> u_hist_mem_0                                  1     -2.271
    u_weight_mem_4 -> u_mbist                                 1     -1.767
    u_intake -> u_hist_mem_1                                  2     -1.198
    u_intake -> u_hist_mem_0                                  3     -0.791
    u_prof_mem_1 -> u_prof_mem_1                             32     -0.497
    u_weight_mem_4 -> u_weight_mem_4                         64     -0.361
    u_frame_end -> u_frame_end                                4     -0.232

The classes, and what each called for:

* The reads of every macro (-0.36 ns single-port, -0.50 ns two-port) need the macro clock lead,
  which only exists once the tree is built.
* The stall to the history memories' enables, the intake's history address and the MBIST's compare
  ran through nets that spanned the die from one small gate (a ``a21oi_1`` at 6.0 ns slew into both
  south corners). Setup repair had removed the buffers that slew repair put on them. A second slew
  repair after setup repair, and later placed trees for such nets (below), were called for.
* Register-to-register logic (``u_frame_end``, -0.232 ns) stayed within 5% of the period.

The stall reached the 174 clock-gate enables with at least 1.906 ns to spare.

Global-route attempts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 10 32

   * - Try
     - Change
     - Setup, slow (ns)
     - Overflow
     - What limited it
   * - 1
     - Spares in the flow on one row, macro lead 0.75 ns against all registers' mean
     - stopped
     - 
     - The tree stage found no tap for C1 within the window of 0.65 to 0.85 ns (0.613 ns best)
   * - 2
     - Window 0.55 to 0.9 ns, slew repair after setup repair
     - -1.434 (45 ends)
     - 926
     - BIST data to W1 -1.376 (7.2 ns through a chain of repair buffers), stall to the history
       enables -0.247, ``rst_n`` to the far reset pins -0.183 (5.9 ns), P1 read -0.049. The leads
       of W4, W5, P1 and C1 fell 0.3 to 0.6 ns after the tree, all four on one tap net. Scan nets
       ran round H0 and H1 through the die margin, where the chains turned at the channels' closed
       ends. 271 registers lay over 150 um from a spare cluster (289 um at worst).
   * - 3
     - Leads against each macro's read registers, one macro per tap, spare clusters on two rows,
       channel flops chained in and out through the mouth, placed trees for resets and the BIST's
       drive registers
     - -0.994 (8 ends)
     - 85
     - The stall to the weight memories' write enables, -0.25 to -0.97 ns: synthesis had merged
       the six wrappers' enable logic into one gate (2.4 ns slew)
   * - 4
     - Synthesis keeps the memory wrappers' borders
     - -1.405 (12 ends)
     - 671
     - The stall to the history memories' enables, -0.81 and -1.35 ns: the frame-end unit drives
       both by design, through one small gate
   * - 5
     - A placed tree for every net into two or more memory wrappers, with a buffer beside each
       wrapper and a strong one at the driver
     - +0.018
     - 788
     - met; routed as r17

Try 5 at the global route (``reports/9_global_route.rpt``)::

    corner   check    worst ns     total ns  failing
    slow     setup       0.018        0.000        0
    slow     hold        0.221        0.000        0
    fast     setup       1.903        0.000        0
    fast     hold        0.100        0.000        0

    clock    corner registers   min ns  mean ns   max ns   spread
    clk      slow      18503    2.575    2.763    3.418    0.843
    clk      fast      18503    1.092    1.177    1.608    0.517

The clock spread fell from 1.83 ns in try 2 to 0.84 ns. The placed timing of try 5 (``make
reports``) has a worst slack of -1.343 ns, on the core reset to C1 and the macro reads, which the
tree stage's reset tree and macro lead take out. Its register-to-register logic is within 5% of the
period (worst -0.223 ns, ``u_frame_end``, and -0.173 ns in a lane), and the stall reaches every
clock-gate and memory enable with at least 1.19 ns to spare.

.. image:: placement.png
   :width: 600
   :alt: Placement of try 5, r16

Not met or not checked
----------------------

* The first global route overflows its adjusted capacity by 788 tracks in try 5, against 43 in
  release 1.3 and 85 in try 3, at most 21 tracks in one gcell. It sits in the three gaps between the
  north macros (W0 and P0, P0 and P1, P1 and W3), and keeping the wrapper borders raised it; which of
  the wrappers' cells crowd the gaps was not isolated. The detailed router left no violation (r17).

.. image:: congestion.png
   :width: 600
   :alt: Overflow of the first global route and after the repair rounds, try 5 of r16
* A fresh review of try 3's and try 4's reports found the faults of rows T1 to T10 of the design
  review. The two-port macro's minimum cycle time is not given by the kit (row T3).
* Sixteen registers of lane 9, between P1 and W3, lie up to 199 um from a spare cluster.
