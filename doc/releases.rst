Releases
========

Release 1.0
-----------

Release 1.0 is commit c3c77ea. It is the design as frozen at commit 70478db
(RTL), laid out on the floorplan split by return lane, with both levels signed
off to the release bars. It contains:

- the RTL of ``dsl_master`` and ``dsl_partition`` with ``CHANNELS`` = 2, the
  testbench and its reference model, and the protocol models;
- the constraints of both levels in ``func`` and ``shift``;
- the synthesis, floorplan, scan, power grid, placement, clock tree, routing,
  routed repair, extraction and view scripts that rebuild both layouts;
- the sign-off configurations and the locked limits;
- the specification, interface specification, review table and integration
  notes.

The hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF at two
corners, SDC by mode, the partition's budgets, the pin table and the timing
reports) are not committed. ``make views`` writes them from a checkout of the
release (`Integration notes <integration.rst>`__, Hand-off views).

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit c3c77ea, on four threads,
rebuilt both levels from the RTL to GDS and ran each level's whole sign-off to
the release bars, then the project's own checks (runs/signoff-2.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - outline
     - 469.44 x 703.08 um, 1.50:1
     - 3,075.36 x 1,553.58 um, 1.98:1, 4.78 mm2
   * - setup slack, slow corner
     - +0.508 ns
     - +0.412 ns
   * - hold slack, fast corner
     - +0.047 ns
     - +0.113 ns
   * - static IR drop, worst rail
     - 0.044%
     - 0.23%
   * - power on the workload
     - 3.41 mW
     - 22.96 mW, partitions included
   * - control-loop read latency
     - 6 cycles
     - 6 cycles at every bank
   * - records per cycle
     - 1.0
     - 1.0

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. Not run: the kit's extra DRC rules
at the top, the density rules, metal fill, and the stricter antenna deck on
the top's merged GDS (`Integration notes <integration.rst>`__, Not run). Five
mutants of the RTL survive the testbench at the top and eight at the
partition, none with an effect at any port that the testbench reads
(tb/README.rst).
