256x64 derivative, run 2
========================

The derivative laid out again at commit 472c5d9 with eight threads, on the
floorplan of run dsl_master_x64-1 (the placement is the same to the cell)
and with the derivative's own clock trunk of 473b0a0 in place of the
compact derivative's run over the 256x64's macros. Only the tree stage and
those after it change.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 1 (compact's trunk)
     - Run 2 (own trunk)
   * - Setup at the slow corner, flow / sign-off (ns)
     - +0.676 / +0.673
     - +0.549 / +0.542
   * - Hold at the fast corner, flow / sign-off (ns)
     - +0.087 / +0.109
     - +0.089 / +0.103
   * - Power on the workload (mW)
     - 14.029
     - 14.051
   * - Static drop, VDD / VSS
     - 0.14% / 0.15%
     - 0.13% / 0.15%
   * - Fullest cut of lane 1's gap, global route
     - 233 nets (64%)
     - 230 nets (63%)
   * - Landing strip at the spine, global route
     - 829 nets (64%)
     - 792 nets (61%)
   * - Detailed routing violations
     - 0
     - 0

Global routing again left no edge short of tracks: one Metal3 edge at the
east end of the west column's upper channel takes one track over its
adjusted capacity with free tracks left. The worst setup path is a read
of pair 2 (quad 1, lanes 0 and 1): ``A_DOUT[38]`` 5.444 ns after the SRAM's
clock at the slow corner, then a ``sg13g2_buf_2`` of 0.489 ns into 0.182 pF
to ``u_pair2.read_data[38]``, 0.24 ns above the 0.3 ns goal. Run 1's timing
reports were written over by this run, so its worst path, and where the
0.13 ns went, were not traced.
The flow's setup is 7 ps from sign-off's and its hold 14 ps.

Sign-off's slack, electrical, power, IR, placement, macros, grid, routing,
antenna and clocks checks all passed (run signoff-x64-layout-4), and the
floorplan gate passes every item. Not run here: DRC, LVS and the function
and logic checks, which the release run makes.
