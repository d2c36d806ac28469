Leakage recovery, first trial on the placed design
==================================================

``flow/vt_recover.tcl`` was run on a copy of the placed database
(``3_place.odb`` of the placement run in :doc:`place`, before the committed
constraints were restored in the flow), with ideal clocks, placement
parasitics, the committed flow constraints and the slow and fast libraries.
It picks, in each round, an independent set of cells weighted by TT leakage
saved per picosecond of slack spent, after "Simultaneous Voltage Scaling and
Gate Sizing for Low Power" (Sections II-C, III-B and IV-A), with a Vt swap in
place of the paper's voltage scaling.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT cells
     - 28,808 (50.7%)
     - 47,513 (83.6%)
   * - LVT cells
     - 6,837 (12.0%)
     - 8,513 (15.0%)
   * - SLVT cells
     - 21,219 (37.3%)
     - 838 (1.5%)
   * - TT leakage of the standard cells
     - 289.7 uW
     - 23.6 uW
   * - Setup WNS / TNS at SS, func
     - +63.9 / 0 ps
     - +4.1 / 0 ps
   * - Hold WNS at FF
     - -6.3 ps
     - -6.3 ps

Eight rounds made 29,005, 21,568, 3,848, 775, 114, 54, 21 and 15 moves in
22 minutes on 4 threads. The Vt limits were already met after the first.

What failed
-----------

``check_placement`` found 998 overlapping cells in the result. Some
"downsizes" go to a wider cell (XOR2x2 to XOR2x1 is 0.648 against 0.594 um),
and a swap keeps the cell's origin. The script now only downsizes to a cell
no wider than the current one. That version has not been run yet.

The setup WNS ended at +4.1 ps, short of the script's own 5 ps margin. The
cause is not yet found. The penalty of a move counts only the cell's own
arcs, not the slower slew that it passes on or the lighter load on its
driver.

A first version timed the result in the same session after ``swapMaster``,
which drops the parasitics of the swapped cells' nets. It read +5 ps, where
the same database reloaded read -248 ps. The script now estimates the
parasitics again after every batch of swaps.

Not run: the stage after the clock tree or after routing, which is where the
specification wants it, and the check of the wider-cell fix.
