Power split, run 2
==================

Release 1.4 draws 14.20 mW on the sign-off workload, where release 1.2 drew
24.48 mW: each partition 2.019 mW against 3.653, and the top's own cells and
SRAMs 6.122 mW against 9.871. This run splits both falls by the power
report's groups and by cell class with ``scripts/power_split.py``, as run
power-split-1 split release 1.2's rise.

What was compared
-----------------

Release 1.2 was rebuilt from commit ad3a9e3 in a clean checkout on three
threads (``make dsl_partition-final dsl_partition-views dsl_master-final``);
both final DEF files came out byte for byte as recorded for its release run
(sha256 c8e6b5269cdb... and c82e82326c86...), and its power checks alone gave
3.653 and 9.8707 mW, its recorded figures. Release 1.4's tables are those of
the partition's release run on the layout of commit e4b5bc9 and of the top's
recording run with it (the layouts of run signoff-6). The power check's
settings are release 1.3's: the locked bench's ``workload`` run with seed 1,
the functional mode, the typical corner (1.20 V, 25 C), the whole run as the
window, the supplies' sources at both ends of the top's TopMetal2 straps, and
no macro power beside the partitions' own reports::

   scripts/power_split.py --labels 1.2 1.4 \
     --old rel12/build/signoff/dsl_partition/power rel12/build/dsl_partition/6_final.v \
     --new build/signoff/dsl_partition/power build/dsl_partition/6_final.v

and the top in the same way. Release 1.4 was synthesized from new RTL, so
cells are matched by name where the RTL names them (2,371 of the partition's
2,429 registers and 4,468 of the top's 5,704 named cells).

By group
--------

.. list-table:: Power by group on the workload (mW)
   :header-rows: 1

   * - Group
     - Partition 1.2
     - Partition 1.4
     - Change
     - Top 1.2
     - Top 1.4
     - Change
   * - clock network
     - 1.5951
     - 1.0688
     - -0.5263
     - 4.1969
     - 2.8404
     - -1.3565
   * - registers
     - 1.9332
     - 0.8151
     - -1.1181
     - 4.2069
     - 1.8024
     - -2.4044
   * - combinational
     - 0.1246
     - 0.1347
     - +0.0100
     - 0.5856
     - 0.5976
     - +0.0121
   * - macros (the top's SRAMs)
     -
     -
     -
     - 0.8813
     - 0.8813
     - 0
   * - total
     - 3.6530
     - 2.0186
     - -1.6344
     - 9.8707
     - 6.1218
     - -3.7489

By class
--------

.. list-table:: Power by class (mW), with cell counts in release 1.2 and 1.4
   :header-rows: 1

   * - Class
     - Partition cells
     - Partition change
     - Top cells
     - Top change
   * - spare cells
     - 228, 228
     - -0.1552
     - 339, 347
     - -0.2157
   * - clock tree before the gates
     - 77, 52
     - -0.5739
     - 248, 162
     - -1.4062
   * - clock gates
     - 58, 76
     - +0.0554
     - 60, 70
     - +0.0233
   * - clock tree after the gates
     - 389, 423
     - -0.0079
     - 802, 803
     - +0.0264
   * - repair buffers and rebuilt logic, every step
     - 2,011, 1,887
     - +0.0099
     - 8,368, 8,268
     - +0.0320
   * - port buffers
     - 258, 258
     - +0.0007
     - 302, 302
     - -0.0119
   * - synthesized registers and logic, matched by name
     - 2,371
     - -0.7631
     - 4,486
     - -2.2004
   * - synthesized, one release only or numbered
     - 6,112, 6,153
     - -0.2001
     - 6,312, 6,406
     - +0.0036

Each measure's share
--------------------

The register gates take most of the fall: the registers matched by name draw
0.76 mW less in each partition and 2.20 mW less at the top, and the tree
before the gates loses the sinks they had on it (233 to 59 registers in the
partition, 595 to 215 at the top) while 18 and 10 gates join it. The spare
flops draw nothing now (0.16 mW a partition, 0.22 mW at the top), and the
tree no longer reaches 24 and 34 spare sinks. The tree settings show in the
tree's cells: before the gates the partition has 19 ``sg13g2_buf_2``, 16
``sg13g2_buf_4`` and 17 ``sg13g2_buf_8`` against 27 and 50 of the larger two,
and the top 68, 32 and 62 against 145 and 103. The split by class cannot part
the three measures inside the tree, so their shares are those that the
builds measured one after another (specification, Power): register gates
7.37 mW, spare flops off the clock 1.47 mW, tree settings 1.62 mW, and the
last changes +0.08 mW.

Not measured
------------

Glitch power is left out, because sign-off's activity comes from a run
without cell delays. Only the typical corner and the one workload were
measured. The spread of the tree builder between rebuilds was not measured
again; the release lies 7.8 mW under its goal, so a spread like the 0.48 mW of
run power-split-1 does not bear on it.
