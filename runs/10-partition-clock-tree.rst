10 Partition clock tree and global route
========================================

The partition was synthesized again at commit 089b2ab, whose partition RTL is the frozen one, (48,448 cells) and placed at +4.8 ps, then taken through three clock tree runs and two global routes. Each was judged on the hold endpoints before repair, the register arrival spread and the leaf wires.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock buffers
     - hold buffers
     - cells
     - setup / hold after repair (ps)
   * - 10a
     - clusters of 16 sinks within 30 um, hold margin 10 ps
     - 3,739
     - 5,286
     - 57,330
     - +5.0 / +6.6
   * - 10b
     - clusters of 30 within 60 um, margin 4 ps
     - not counted
     - 4,090
     - 53,916
     - +10.2 / 0
   * - 10c
     - clusters of 20 within 40 um
     - 3,644 and 137 dummy loads
     - 3,379
     - 54,272
     - +6.5 / -2.0

Hold buffers are as the repair reported them. The database of run 10c holds 5,782 cells named as hold buffers, which we have not reconciled with the repair's count.

Run 10a put more cells in the tree and in hold repair than the ceiling of 56,000 allows. Before repair 2,432 endpoints missed hold, 1,672 of them scan inputs. A scan input's hold needs the launching flop's clock-to-output to cover the skew between two leaves, so about one buffer per scan input is inherent to chains stitched by location. The memories' clock pins first went to the nearest leaf that drove any clock pin, which was often a clock gate's leaf and 180 ps early. They now go to the nearest leaf that drives flip-flops.

Run 10b had larger leaves, but its global route showed leaf wires of 60 ps with a 190 ps slew at the pin-edge registers:

.. code-block:: text

   49.9   89.2   50.8  353.7 ^ clkbuf_leaf_36_clk_regs/Y (BUFx8_ASAP7_75t_L)
         201.6   63.5  417.2 ^ fill_data_q[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Run 10c is the compromise that the flow keeps. The register arrival at SS spans 277 to 357 ps, with 90% of the flops between 296 and 326 ps, and a mean insertion of 313 ps at SS and 185 ps at FF. The tree builder puts five delay buffers ahead of the ungated registers to match the gated branches, and neither -delay_buffer_derate 0 nor -balance_levels changed the tree.

The first global route read the SDC before the routed parasitics were estimated. The port budgets take the register nearest the mean arrival as their reference, and that register was chosen on unrouted wires, so 585 port and scan endpoints read up to 69 ps of hold miss and repair inserted 10 buffers. The SDC is now read after the parasitics in every stage that times the built tree:

.. list-table::
   :header-rows: 1

   * - global route
     - setup before / after repair (ps)
     - hold before / after repair (ps)
     - hold buffers
   * - SDC read before the parasitics (10b)
     - -78.0 / -19.1
     - -68.9 / -31.2
     - 10
   * - SDC read after them (10c)
     - -95.5 / -17.8
     - -66.3 / -5.5
     - 866

Not judged here: routed timing, the clock slew limit of 60 ps at the typical corner, which only the sign-off run measures.

Route and sign-off
------------------

Detailed route of run 10c took 65 minutes on ten threads and 57 iterations, from 19,898 violations after the first pass to 3 spacing markers on M4 at three memories' ``rdata[0]`` pins, where it stopped improving. After fill and extraction the partition holds 55,368 cells and 67,832 fill cells at 60.3% utilization:

.. code-block:: text

   After extraction: setup worst -19.1 ps, total -81.2 ps; hold worst -10.2 ps, total -98.7 ps
   -19.1  u_isect.issued[54]$_SDFF_PN0_/QN  u_ray_state.state_q[4]$_DFF_P_/D

The whole sign-off run on this database (22 minutes on six cores) passes lock, design, bench, coverage, mutants, size, structure, equivalence, crossings, placement, macros, grid, power, parasitics, corners, DRC, LVS, gate-level simulation, SDC, constraints, exceptions and record. It leaves these open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -19.1 ps at SS (5 endpoints), hold -10.2 ps at FF (26 endpoints)
   * - clocks
     - clock-pin slew 81.7 ps at the typical corner, 56 of 9,346 pins over 60 ps
   * - electrical
     - 113 pins over the 320 ps Liberty slew at SS
   * - routing
     - the 3 router markers
   * - ir
     - VDD 3.25%, VSS 1.87% against 1%, fed at the top's via stack sites (estimate on the abstract SRAM models)
   * - rtl
     - 771 RTL registers without a partner by name, and differences over random cycles where the proof is incomplete

Power at the typical corner reads 51.8 mW in the sustained workload, an estimate that rests on the abstract SRAM models. Not run here: an ECO on the routed database (run 12).
