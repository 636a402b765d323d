Spare cells for release 1.4: lattice, clock tree and coverage
=============================================================

Release 1.4 lays out release 1.3's synthesized netlist (SHA-256
``cb567597``) again on release 1.0's floorplan, with spare groups added by a
stage of their own between placement and the clock tree
(``flow/spare.tcl``). Four layouts were made in the working tree before the
clean run. Each was read with the clock check after the tree and on the
final layout, and with the spare check (``scripts/check_spares.py``).

Fixed spares and the tree builder
---------------------------------

The first layout kept every lattice point with room for a whole group in a
free stretch within 15 um (73 groups), legalized the groups with the design
around them and fixed them. The clock check after the tree failed:

.. code-block:: text

   clk_adc     541     10    313.5    356.6      350     43.1       80
   FAIL insertion clk_adc: 356.6 ps at most, limit 350 ps, 541 sinks

The late sinks were the four map macros (350.1 to 356.6 ps against 335.4 to
344.5 ps in release 1.3). The tree builder had made 326 clock buffers with
290 at the leaves, where release 1.3 had 423 and 381. Runs of the clock
stage on copies of the spare stage showed the cause: with no spares, or with
spares left ``PLACED``, the builder made 381 leaf buffers; with the spares
``FIRM`` or ``LOCKED``, with or without ``dont_touch`` and with or without
the flip-flops, it made 290. It treats fixed cells as obstructions.

The clock stage now releases the spares for the tree builder and puts each
one back where it was, fixed, before the stage's legalization, which then
moves the new buffers. The tree came back to 381 leaf buffers, and the
spare positions in ``cts.def`` equal those in ``spare.def``.

Design cells held in place
--------------------------

With the spares released, ``clk_adc`` still reached 353.4 ps after the tree.
The spare stage's legalization had moved design cells around the new groups
(1,469 um in all, 7.8 um at most), and the tree of release 1.3 sits within
5.5 ps of its limit, so a small change of the sinks' places moves it. The
spare stage now locks the design's cells while the groups are legalized, so
that the placement that the tree builder sees is release 1.3's, and a
lattice point needs only room for the widest spare, since legalization
spreads a group over the free sites around it. That gave 77 groups and
349.2 ps after the tree.

Coverage
--------

On that layout the spare check failed coverage:

.. code-block:: text

   FAIL spare_coverage: 52077 function cells, 45 farther than 15 um from a group, worst 16.50 um (u_fft.u_bank2._092_ to spare_g31)

The cells lay in the channel between FFT banks 2 and 3 and between the map
banks. Their lattice point fell on the macro, moved to the nearest free
sites on the macro's far side, and legalization took the group a few
microns further. The spare stage now measures every cell of the design
against the placed groups after legalization, and adds a group at the
nearest free sites of any cell left beyond 15 um, until none is left. Two
groups were added, and the check passed on the spare stage and on the final
layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - ``clk_adc`` after the tree, SS
     - ``clk_adc`` final, SS
     - Cells beyond 15 um of a group
   * - Release 1.3 (run 10)
     - none
     - 344.5 ps
     - 321.9 ps
     -
   * - Spares fixed through the tree
     - 73
     - 356.6 ps
     -
     - not measured
   * - Spares released for the tree builder
     - 73
     - 353.4 ps
     -
     - 59, worst 16.50 um
   * - Design locked at the spare stage
     - 77
     - 349.2 ps
     -
     - 45, worst 16.50 um
   * - Groups added for coverage
     - 79
     - 348.9 ps
     - 327.3 ps
     - 0, worst 14.63 um

On the last layout ``make spare-checks`` passed every own check of release
1.3 and the spare check with its two bad cases. The floorplan check reads
54.42% utilization at the spare stage, with the place stage's buffers and
the spares, against 52.90% for the netlist at the floorplan. The 79 groups
hold 1,106 cells and 141.7 um2.

.. code-block:: text

   PASS scan_chains: 10978 flops stitched, 0 left out, 158 spare flops not judged, 0 faults
   PASS spare_coverage: 54575 function cells, 0 farther than 15 um from a group, worst 14.63 um (u_pair_search.sum_b1_im\[27\]$_DFF_P_ to spare_g49)
   PASS spare_leaf clk_adc: 79 groups, 0 farther than 172 um from an ungated leaf, worst 123.94 um at spare_g69 (clknet_leaf_5__2924_)
   PASS spare_leaf hclk: 79 groups, 0 farther than 203 um from an ungated leaf, worst 166.42 um at spare_g22 (clknet_leaf_0__2921_)

``clk_adc`` after the tree keeps 1.1 ps to its limit, less than release
1.3's 5.5 ps. The layout is repeatable at the pinned thread count, and the
clean run rebuilt it (``runs/19_release_1_4.rst``).

Not done
--------

- The 77 lattice points are more than the plan's 50 to 55. The narrow
  macros hold points that lie within 15 um of free sites, and each became a
  group at the macro's edge. No point was dropped to reach the estimate.
- Groups spread over the free sites around their point, up to 19.1 um in
  width plus height, and coverage is measured to a group's bounding box.
