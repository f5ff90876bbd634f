r07: scan paths in the layout constraints, and the overflow at the channels
===========================================================================

Two problems were left from r05. The shift-mode hold from ``scan_in`` to the first flop of each
chain missed by 0.131 ns, and the sixteen ``scan_in`` ports had no buffer, because the layout timed
with the functional constraints, which hold the scan ports by case analysis. The global router also
reported overflow against the adjusted capacity at the ends of the macro channels, although the
detailed router finished without a violation.

Scan paths
----------

The layout now reads ``constraints/mdfe_layout.sdc``. It sources the functional constraints, lifts
the case analysis on ``scan_en``, ``test_mode`` and ``scan_in``, and gives ``scan_in`` the tester's
budgets on the functional clocks. The port buffering then buffers ``scan_in`` too, and the hold
repair after the clock tree sees the shift paths. Synthesis still reads the functional constraints.
In the routed layout of the run below without blockages (layout SDC only, eight threads) the flow's
own timing check read for shift mode:

.. code-block:: text

   PASS slack hold/shift/slow_1p08V_125C: 0.323 ns
   PASS slack hold/shift/fast_1p32V_m40C: 0.088 ns

against -0.095 ns at the fast corner on the r05 layout with the same check. That layout placed
1.949 mm2 of standard cells (63.5% of the first floorplan), the area from which the outline was then
fixed (r08).

The earlier try at buffering ``scan_in`` (r05) stopped in the clock-tree stage. That run had four
threads in placement and eight in the tree, and its tree did not keep to the buffer family that the
macro clock taps are traced through. With the thread count pinned at eight, the taps were found in
every run below.

Channel overflow
----------------

The first global route of r05 reported ``4178 gcell edges exceed the adjusted capacity by 11854
tracks; all have free tracks``, with the tightest area at the mouth of W0's channel, at 138% of
what the detailed router can fill. Binning the congestion report by place showed two kinds. Along
the channels between stacked macros, most of it is horizontal and lies in the 200 um next to the
centre, where every net of the channel leaves it. Along the west and east die margins it is
vertical, where nets of the tracker (``centroid_v_q``, ``spread_v_q``, ``power_v_q``) run between
the west band and tracker cells that the placer put into the west ends of the channels. A count of
the cells in the channel under W0 after global routing gave 258 of the memory's own wrapper, 274
repair buffers, 164 hold buffers and about 340 cells of lanes 0 to 2.

Each try below ran from the floorplan to global routing, and to detailed routing where the table
gives a routed slack.

.. list-table::
   :header-rows: 1

   * - Try
     - First global route
     - Tightest area
     - Repair rounds
     - Routed setup / fast hold (ns)
   * - r05 layout, functional constraints
     - 11,854 tracks on 4,178 edges
     - W0 channel mouth, 138%
     - 5
     - +0.535 / +0.134
   * - Layout SDC, soft blockages on the 200 um at each channel's centre end
     - 18,745 tracks
     - P1 to W3 gap, 138%
     - 6, last -0.564
     - +0.205 / +0.100
   * - Layout SDC only
     - 12,729 tracks on 5,178 edges
     - West margin at W2, 130%
     - 1
     - +0.380 / +0.125
   * - Layout SDC, Metal2 and Metal3 adjustments 0.5 and 0.35
     - 6,005 tracks on 2,490 edges
     - West margin at W2, 134%
     - 1
     - not routed
   * - As above, soft blockages on the 200 um at each channel's outer end
     - 6,864 tracks
     - P1 to W3 gap, 153%
     - 5
     - not routed
   * - Frozen outline (r08), adjustments 0.5 and 0.35
     - 7,933 tracks on 3,736 edges
     - West margin at W2, 135%
     - 4
     - not routed

The soft blockages kept the global placer out (the cell density in the blocked 200 um of the W1
channel fell from 56% to 2%), but the cells moved just outside the mouth, where the density rose
from 58% to 71%, and the overflow and the setup after repair both got worse. Lower adjustments on
Metal2 and Metal3 halve the count, but only by taking back capacity that is kept for pin access,
and the share of the die above 100% stays the same. None of these was kept. The layout SDC was kept,
with the stock adjustments and no soft blockage.

Still open
----------

The global routes still overflow the adjusted capacity by about 11,000 tracks, every edge with free
tracks, and the detailed router finishes without a violation. The cause lies in the floorplan: every
bit of a weight memory leaves its 80.82 um channel through one end, and the channels also hold
logic that belongs elsewhere. Fences that keep each channel to its own memory's logic, or taller
channels, were not tried.
