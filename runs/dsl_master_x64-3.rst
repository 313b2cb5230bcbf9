256x64 derivative, run 3
========================

The derivative laid out again at commit 5f601ae with eight threads, on the
floorplan of runs dsl_master_x64-1 and -2 (the placement is the same to the
cell), with the clock trunk of 5f601ae: a register tap for each spare group
of ``clk_core`` and a buffer of its own between each SRAM and its command
gate's clock. Only the tree stage and those after it change.

.. list-table:: Against run 2
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup at the slow corner, flow / sign-off (ns)
     - +0.549 / +0.542
     - +0.509 / +0.487
   * - Hold at the fast corner, flow / sign-off (ns)
     - +0.089 / +0.103
     - +0.100 / +0.097
   * - Power on the workload (mW)
     - 14.051
     - 13.655
   * - Static drop, VDD / VSS
     - 0.13% / 0.15%
     - 0.13% / 0.14%
   * - Fullest cut of lane 1's gap, global route
     - 230 nets (63%)
     - 230 nets (63%)
   * - Landing strip at the spine, global route
     - 792 nets (61%)
     - 820 nets (63%)
   * - Detailed routing violations
     - 0
     - 0

The worst setup path is still a read of pair 2, ``A_DOUT[56]`` into
``u_pair2.read_data[56]``, 0.19 ns above the 0.3 ns goal. The worst hold
path, +0.100 ns in the flow, runs from the response register
``u_lanes.cl_rsp_data[66]`` into the lookup. Global routing again left no
edge short of tracks (two Metal3 edges over their adjusted capacity with
free tracks left). The flow's setup is 22 ps from sign-off's and its hold
3 ps.

Sign-off's slack, electrical, power, IR, placement, macros, grid, routing,
antenna and clocks checks all passed (run signoff-x64-layout-5), the
floorplan gate passes every item, and the routed netlist is proved equal to
the RTL by ``make dsl_master_x64-equiv``. Not run here: DRC, LVS and the
function and logic checks, which the release run makes.

Placed picture
--------------

``make dsl_master_x64-picture`` drew the placement of this run
(``runs/dsl_master_x64-3-place.png``, and at 800 pixels wide
``runs/dsl_master_x64-3-place-small.png``) with the pair columns, gaps,
spine, strips, regions and spare groups named.

.. image:: dsl_master_x64-3-place.png
