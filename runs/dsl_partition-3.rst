dsl_partition, run 3
====================

A trial of the channel placement in the partition, at commit d3ecfa0 with
``CHANNELS`` = 2 on four threads. In the routed partition of run 2 the
placer stacks the two channels instead of putting each one over its own
encoder pins. The trial held each channel in its own half of the core. It was
placed and routed beside an unchanged run of the same commit and is not
adopted. The flow and the signed-off layout of run 2 stay as they are.

Cause
-----

Register centres of each unit in the placed designs, in um. Channel 0's
encoder pins are at x = 115 to 120 um, channel 1's at x = 350 to 355 um, and
the write port, register bus and time base pins are on the north edge at y =
703 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Channel 0, placer
     - Channel 1, placer
     - Channel 0, regions
     - Channel 1, regions
   * - receiver
     - 209, 31
     - 415, 76
     - 46, 68
     - 416, 87
   * - transmitter
     - 30, 44
     - 82, 23
     - 156, 28
     - 364, 45
   * - frame parser
     - 269, 137
     - 350, 324
     - 64, 269
     - 395, 256
   * - estimator
     - 266, 200
     - 300, 393
     - 92, 331
     - 349, 328
   * - channel registers
     - 124, 330
     - 127, 400
     - 163, 266
     - 271, 261
   * - sequencer
     - 109, 331
     - 120, 379
     - 135, 263
     - 296, 256
   * - record builder
     - 186, 414
     - 198, 510
     - 121, 400
     - 332, 411
   * - record queue
     - 241, 524
     - 249, 541
     - 133, 515
     - 343, 522

Without regions the placer lays each channel along its data flow, from the
receiver at the south edge to the record queue beside the write port
(263, 587). Both receivers and transmitters are on the south edge, but the
channels interleave in height, with channel 0's parser and estimator below
channel 1's. The channels' registers and sequencers are side by side at x =
110 to 130 um, under the register bus (139, 562). The netlist explains this.
At the floorplan each channel has 3 nets to its encoder pins and about 420 to
the write port, the register bus and the time base. Another 95 nets reach both
channels, namely the time base (32), the register write data and its decode,
the clock, reset and scan enable. The placer keeps these 95 nets short by
putting the two channels' registers together. Channel 1's transmitter ends 270
um west of its pins, and its ``enc_tx_en`` is the worst encoder output. That
output still has 1.6 ns of slack inside the partition's 2.5 ns.

Trial
-----

The floorplan found each channel's cells by query. Registers were taken by
name and the unnamed logic through the timing graph. A cell joined a channel
if it fed only that channel's registers, or if it fed only the write port, the
register bus or the outputs and was fed by that channel alone, like the first
stages of the read-back select. This gave 3,934 and 3,927 cells of 97,000 um2
each. Each channel had a region of its half of the core, 155 rows (585.90 um)
high above a strip of four rows along the south edge, sized for its cells at
the placement density of 0.72. The regions were removed before the clock tree.

The placer closes a region to every cell outside its group, whatever the
region's type, so a region acts as a fence and never as a guide. Cells of no
group, which include the ports' buffers and the clock tree, need rows outside
every region. Regions over the whole core therefore stop the placement, with
no rows left for the write port and the register bus. When the regions were
kept through the clock tree, the tree's buffers ended up outside them, and
global routing failed with 33% of the die over capacity. With the regions in
place through placement, most of the buffers that placement adds on nets
driven from outside the channels join no group, like the ports' buffers. At
placement 1,011 such buffers are outside the regions, 760 in the band above
them and 251 in the south strip. That strip also holds 120 shared logic cells
and 18 register bus registers (bits of ``reg_rdata`` and of the write data),
whose pins are on the north edge. They serve the registers of both channels,
which now lie in different halves, and the strip holds the nearest free rows.

Results
-------

Both runs use the flow's own placement seed. The wire length is the router's
total, and the overflow counts global routing tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Placer (run 2's flow)
     - Channel regions
   * - setup, slow, placed
     - +0.629 ns (``estimate[39]``)
     - +0.392 ns (``estimate[39]``)
   * - hold, fast, placed
     - +0.036 ns
     - +0.041 ns
   * - wire length (HPWL), placed
     - 504,754 um
     - 720,790 um
   * - cell area, placed
     - 228,046 um2 (71.0%)
     - 231,053 um2 (71.9%)
   * - global routing, first pass
     - 344 tracks over
     - 474 tracks over
   * - global routing, final
     - 0 over, 43.9% used
     - 0 over, 45.4% used
   * - setup, slow, routed
     - +0.510 ns
     - +0.451 ns
   * - hold, fast, routed
     - +0.056 ns
     - +0.099 ns
   * - wire length, routed
     - 574,205 um
     - 593,969 um
   * - router DRC
     - 0
     - 0
   * - cell area, routed
     - 236,690 um2 (73.7%)
     - 236,453 um2 (73.6%)
   * - worst encoder output, routed
     - ``enc_tx_en[1]`` +1.627 ns
     - ``enc_tx_en[1]`` +1.746 ns
   * - worst north output, routed
     - ``wr_data[120]`` +1.287 ns
     - ``scan_out[0]`` +1.028 ns, ``reg_rdata[9]`` +1.078 ns

At placement both runs have the same worst path, the 35 gates of the
estimator's 40-bit update. In the regions it is spread further, and it arrives
at 5.724 ns against 5.492 ns. The worst routed paths are:

.. code-block:: text

   placer   g_channel[1].u_channel.u_queue.g_entry[1].stored[71]/SCE  0.510 (MET)
   placer   u_write_port.wr_data[13]/SCD (hold)                       0.056 (MET)
   regions  g_channel[0].u_channel.u_regs.status[0]/SCE               0.451 (MET)
   regions  u_register_bus.reg_rdata[29]/RESET_B (removal)           0.099 (MET)

One placement does not settle differences of a few tens of picoseconds. Both
arrangements were therefore also placed with seeds 1 to 5 on a copy of the
flow that passes the seed to the placer, and each was routed.

.. list-table::
   :header-rows: 1

   * - Five placements, mean (range)
     - Placer
     - Channel regions
   * - setup, slow, routed
     - +0.464 ns (0.356 to 0.557)
     - +0.504 ns (0.449 to 0.578)
   * - hold, fast, routed
     - +0.065 ns (0.056 to 0.078)
     - +0.082 ns (0.070 to 0.099)
   * - wire length, routed
     - 569,746 um (565,534 to 574,205)
     - 587,504 um (573,630 to 593,969)
   * - wire length (HPWL), placed
     - 492,213 um
     - 710,719 um
   * - global routing, first pass
     - 295 tracks over (217 to 344)
     - 475 tracks over (396 to 531)
   * - global routing, final
     - 0 over in all five, 43.4% used
     - 1 track over in one, 45.0% used
   * - cell area, routed
     - 236,720 um2 (73.7%)
     - 236,312 um2 (73.6%)

Removing the regions right after global placement, which would need a change
to the placement stage itself, was tried on the same copy. It left the placed
wire length 30% above the placer's (642,324 um), the routed wire length as in
the trial (586,686 um) and routed setup lower (+0.368 ns on average). The cost
therefore does not come only from the cells that the regions push out during
repair.

Decision
--------

In every placement, putting each channel over its pins costs routed wire
length (1.4% to 4.1%, 3.1% on average) and global routing tracks (1.6 points
of use and 60% more first-pass overflow on average). At placement the wire
length goes up 43%, and setup slack falls by 0.24 ns in the flow's placement
and by 0.14 ns on average. The gain is 0.12 ns on an encoder output that
already has 1.6 ns to spare. Setup, hold and area change by less than their
spread between placements. The placer's arrangement is kept, so neither the
partition's sign-off nor the top's placement needs to be repeated.

Each run takes 28 to 35 s from floorplan to final on four threads.

Not checked
-----------

The trial was not signed off, its views were not written, and the top was not
placed against it. The table's row for this run gives the flow's routed
figures, not sign-off's. The seed spread comes from a copy of the flow, and
the flow itself always uses the placer's default seed. Regions smaller than a
half, around only each channel's receiver and transmitter, were not tried.

In the placement picture that ``make dsl_partition-picture`` writes, the
colours of the units follow the order in which the viewer meets them, not
their names. Between run 2 and this trial the register bus and the write port
swapped colours. The units above are therefore located by their coordinates in
the placed database.
