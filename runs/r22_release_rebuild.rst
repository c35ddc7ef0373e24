================================================================
r22: release 1.0 rebuilt with the core period as one variable
================================================================

The constraints now derive the core clock, its setup uncertainty, the
crossing bounds and the ``rst_n`` assertion bound from one core period
(``CORE_PERIOD``, 8.695 ns unless given), and the layout scripts gained the
130 MHz grade's clock schedule, short-branch hold padding and protected
nets, all switched off for the released levels. Release 1.0 must still
rebuild exactly. We rebuilt the frozen design and the ECO with ``make gds
eco`` and compared the final DEF and GDS of each with those of the release
run r20.

A GDS of the same layout differs from build to build in the dates of its
library and structure headers (r19 and r20 gave frozen GDS files with
checksums f0e1400a… and 1c9dd510…, which KLayout's comparison found equal).
``scripts/layout_checksums.py`` therefore takes a GDS with those dates set to
zero, and a DEF as it is. With that rule the frozen GDS of r19, r20 and the
earlier release build all give 10251d5c…. The checksums of r20's databases
are committed in runs/release_1.0_checksums.txt, and ``make check-release``
compares a build with them. It failed as it should on the ECO's DEF named as
the frozen one::

    FAIL frozen_def: ba7b082235ebabdc against 67f54518628b14b7
    layout_checksums: FAIL 3 of 4

Results
=======

.. list-table::
   :header-rows: 1

   * - database
     - release run r20
     - rebuild in the working tree
     - clean clone of e170699
     - clean clone of 84153b0
     - clean clone of 50bda57
   * - frozen ``final.def``
     - 67f54518628b14b7…
     - equal
     - equal
     - equal
     - equal
   * - frozen ``final.gds`` (dates zeroed)
     - 10251d5cbd490649…
     - equal
     - equal
     - equal
     - equal
   * - ECO ``final.def``
     - ba7b082235ebabdc…
     - equal
     - equal
     - equal
     - equal
   * - ECO ``final.gds`` (dates zeroed)
     - 682532ec2c71eb8b…
     - equal
     - equal
     - equal
     - equal

The first rebuild ran in the working tree with the new constraints, 8 layout
and 8 synthesis threads, beside the grade's trial, and took 48 minutes. Its
synthesized netlist, and the DEF written after placement, the clock tree and
the detailed route, each equal those of r20 byte for byte, so the shift
constraints without the overridden 8.695 ns ``rst_n`` bound time the same
paths. The others ran ``make gds eco check-release`` in fresh clones of
commits e170699, 84153b0 and 50bda57 with empty build folders, in 44, 42
and 39 minutes. Between them the grade's hold padding and hold repair
options changed in the clock tree, global route and route fix stages, where
the released levels pass no options and protect nothing. Each gave::

    PASS frozen_def
    PASS frozen_gds
    PASS eco_def
    PASS eco_gds
    layout_checksums: PASS 4 of 4

The plain checksum of a GDS still changes from build to build: the three
frozen GDS files of this run have sha256 61fffd6e…, a2e8ea11… and 53f5b76c…,
and none matches the e5a1e242… of an earlier build of release 1.0, while
all give 10251d5c… with the dates zeroed.

The hand-off SDC of the frozen design now states ``set core_period 8.695``
and derives the four figures from it. ``scripts/check_sdc_period.tcl`` reads
it as 8.695 ns, 0.261 ns of uncertainty, eight crossing bounds with
``clk_core`` and an 8.695 ns ``rst_n`` bound, and finds no 7.692.

Not run here: the sign-off command on the rebuilt databases. Their DEF and
GDS equal r20's, which r20 signed off OPEN on the listed pad load.
