DRC with the kit's extra rules, run 2
=====================================

The kit's DRC deck with its extra rules on release 1.4's layouts and on
release 1.5's compact derivative. A release run of over 10,000 cells leaves
the extra rules out, so each layout gets one drc run without the release
bars. Neither ``signoff/dsl_partition.toml`` nor
``signoff/dsl_master.toml`` (with the files that they include) has a
``[decks]`` table, so such a run includes the extra rules at both levels.
Every run here used four threads and checked the layout where it stands, in
``build/``.

The deck
--------

Sign-off runs the kit's KLayout deck in parts, each with its own log and
report database in the run's ``drc/`` folder. The main rules run as a front
end part and a back end part, and at the top the front end runs as two parts
(``front`` and ``wells``). The extra rules run in six parts. Four of them
hold the slow latch-up rules alone (``LU.a``, ``LU.d``, ``LU.d1``, and
``LU.c`` with ``LU.c1``).

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
   * - ``front`` (and ``wells`` at the top)
     - 50 (41 and 9)
   * - ``back``
     - 540
   * - ``extra0`` to ``extra5``
     - 179, 1, 1, 1, 2 and 88
   * - total
     - 862

Each report database (``drc/<part>.lyrdb``) has a category for each rule and
an item for each marker, which gives the cell and the marker's shape as a
polygon or an edge pair. The log of an extra part prints ``Rule NAME: N
error(s)`` for each rule and then ``Number of DRC errors for maximum rule
set``, and that of a main part the rule tables that it ran. Sign-off reads
every marker and leaves out those that lie inside a black box: at the top,
the partition (judged by its own passing run) and the kit's SRAMs. On a die
of over 1 mm2, such as the top, some rules run in tiles, and a marker on a
tile line may be counted twice. Each rule with a counted marker fails as an
item ``rule/NAME``, and the figure ``drc_violations`` sums the counted
markers. The check also holds the GDS to the database (items ``gds/wires``
and ``gds/cells``).

Release 1.4's partition
-----------------------

::

   signoff run signoff/dsl_partition.toml --only drc -j 4 --out build/signoff/drc-extra-partition-14

Commit 0bc6cf3, final DEF sha256 d00d9114da60..., GDS sha256 e2773d1c5569...
at the start.

::

   PASS  drc          3 of 3 items passed, 419 s
           note: density was not checked

The whole command took 7 minutes. None of the eight report databases holds a
marker, and each extra part counted 0 errors.

The partition's GDS was streamed again from the same DEF by another build in
the tree before the run ended, so its ``report.json`` lists the later file
(9f79d48283cb...). GDS files of one DEF differ only in the time stamps of
their library and cell records. With those set to zero, the later file equals
the GDS of the release run (signoff-6). The file that was read had been
replaced before it could be compared in this way.

Release 1.4's 2:1 top
---------------------

::

   signoff run signoff/dsl_master.toml --only drc -j 4 --out build/signoff/drc-extra-master-14

Commit 0bc6cf3, final DEF sha256 abf1be7031cc..., GDS sha256 cc1e685ec9da...
at the start.

::

   PASS  drc          3 of 3 items passed, 3481 s
           note: black boxes, not checked inside: dsl_partition (passed in build/signoff/dsl_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The whole command took 58 minutes, against 52 for release 1.2's top (run
drc-extra-1), on a machine shared with other runs. The longest part was
``extra0``, with 3,214 s on one core, then ``extra4`` (``LU.c`` and
``LU.c1``) with 2,905 s, so more threads would not shorten the run. None of
the nine report databases holds a marker, and each extra part counted 0
errors. Release 1.2's top had one, on rule M3.d at the Metal3 pad under
partition 3's ``reg_wdata[26]`` pin, inside the black box. No such marker was
found on release 1.4's top.

The top's GDS, too, was streamed again from the same DEF during the run, and
its ``report.json`` lists the later file (2a6a36a57d28...). With their time
stamps set to zero, the file that was read and the later one both equal the
release run's GDS. The partition's passing run that the note names was also
made again during this run, on the partition's GDS eaeb8cf2f5ad..., which
equals the release run's in the same way.

Release 1.5's compact derivative
--------------------------------

The derivative's top ran the whole sign-off without the release bars, so
its drc check took the extra rules::

   signoff run signoff/dsl_master_compact.toml -j 8 --out build/signoff/compact-full1

The layout of run dsl_master_compact-1 at commit 50e2064 (final DEF sha256
ad36c59d4474...), GDS sha256 81cb56136cea... as read.

::

   PASS  drc          3 of 3 items passed, 2665 s
           note: black boxes, not checked inside: dsl_partition (passed in build/signoff/dsl_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PASS dsl_master_compact: 31 passed; not applicable: frozen, rebuilt, faults

The check took 44 minutes of the run, against 58 for the 2:1 top: the
derivative's die is 4.22 mm2 against 4.78 mm2. None of the nine report
databases holds a marker, and each extra part counted 0 errors. The rest of
the run passed every check at the derivative (31), the lock and the record
included.

Not run
-------

The density rules, which only a filled layout can meet, and metal fill.
