DRC with the kit's extra rules, run 1
=====================================

The kit's DRC deck with its extra rules on release 1.2's top. A release run
of over 10,000 cells leaves the extra rules out at both levels, so they were
run once by hand: ``signoff run signoff/dsl_master.toml --only drc -j 4 --out
build/signoff/drc-extra``, without the release bars, on the top of run
dsl_master-12 (commit 0a1c960). That top's final DEF is byte for byte the
release run's (signoff-4), and its GDS differs from the release run's only in
the time stamps of its library and cell records. The top's configuration no
longer turns the extra rules off, so a drc run without the release bars
includes them.

::

   PASS  drc          3 of 3 items passed, 3095 s
           note: black boxes, not checked inside: dsl_partition (passed in build/signoff/dsl_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, the main and the extra ones, in 52 minutes. The GDS
held every shape and cell of the database.

The deck's own report holds one marker, which sign-off does not count:

::

   Rule M3.d: 1 error(s)
   polygon: (2229.165,709.7;2229.165,709.9;2229.685,709.9;2229.685,709.7)

M3.d asks for 0.144 um2 of Metal3 at least. The marker is the Metal3 pad
under partition 3's ``reg_wdata[26]`` pin, 0.74 um inside the partition's
north edge, in the black box. In the merged GDS the pad measures 0.710 x
0.210 um (0.1449 um2), as in the partition's own layout. The GDS that the
check reads holds only 0.520 um of its width, since the partition's content
is cut there, and sign-off counts no marker inside a black box. The
partition's own run with the extra rules on the same layout (the recording
run of dsl_partition-7, not the release run, which leaves them out) found no
marker, M3.d included. Nothing was changed.

The SRAMs are the kit's. The density rules, which only a filled layout can
meet, were not run.
