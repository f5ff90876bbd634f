r17: release 2.0, the first route at 144 MHz
============================================

The global route of r16's fifth try was routed in detail. The router finished in 80 s with no
violation and no antenna fault. On the extracted routes (``flow/11_eco.tcl``, slow corner with 12%
more wire capacitance, fast with 12% less) setup missed by 18 ps at 24 endpoints, all read registers
of the two-port memory P0::

    corner   check    worst ns     total ns  failing
    slow     setup      -0.018       -0.234       24
    slow     hold        0.260        0.000        0
    fast     setup       1.927        0.000        0
    fast     hold        0.068        0.000        0

After detailed routing each macro's clock buffer is sized toward the target lead on the extracted
routes, and at a target of 0.75 ns P0's buffer went to ``sg13g2_dlygate4sd1_1`` and its lead against
its read registers to 0.720 ns. The read of a two-port macro needs more than that (r16: it missed by
0.50 ns with ideal clocks), so the routed target became 0.85 ns for every macro
(``macro_clock_routed_lead``). The clock-tree stage still aims at 0.9 ns, so the layout up to the
global route is unchanged, and the change only sizes the macro buffers again. That layout is r18.

.. image:: routed.png
   :width: 600
   :alt: Routed layout, r17 and r18 (they differ only in the sizes of the macro clock buffers)
