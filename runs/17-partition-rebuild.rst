17 Partition rebuilt with the rtl and clock fixes
================================================

The partition was built again from synthesis with the flow of this run's commits on eight threads: the four constant bits of ``u_fetch_ctrl.last_row`` kept with a power-up value (for the ``rtl`` check), a copy of its leaf's driver at each memory's clock pin (for the ``clocks`` check), and setup repair after global route that keeps every buffer.

Synthesis did not run again at first. ORFS rebuilds synthesis by file date, and the synthesis script had changed in content only, so the first try went on from the old netlist (9,734 flops where the change gives 9,738). The Makefile now keeps a stamp of the content of the RTL, the level's config and its synthesis scripts, and removes the netlist when that content changes.

ECO route
---------

The first ECO round's detailed route stopped about five minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_isect.hold\[20\]\[7\]$_DFFE_PP_/SE does not have access point

The flop and its neighbours were unchanged (a check of the legalized database listed all 24 cells within 3 um with their old master and location), and no net had changed its pins. Taking out the wires of the cells beside changed ones, and then retrying with the wires of every cell within 5 um of the failing pin taken out, moved the stop to another scan-enable pin (``u_ray_intake.u_origin.rdata[80]``) and then left 1,649 violations that 64 passes did not clear. Each ECO round now takes out every signal wire and routes again from the guides, which cleared the first round in 25 minutes (20,286 violations after the first pass, 0 at the end).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 15
     - run 17
   * - synthesis
     - cells, flops
     - 48,992, 9,734
     - 49,455, 9,738
   * - clock tree
     - mean insertion at SS / FF (tree stage), hold buffers
     - -, 3,137
     - 240.5 / 140.5 ps, 2,355
   * - global route
     - setup / hold after repair
     - -
     - -15.1 / -1.8 ps
   * - detailed route
     - setup / hold, violations
     - -
     - -39.1 / -0.6 ps, 0
   * - first ECO round
     - bare ports buffered, leaf drivers upsized, setup / hold after it
     - 3, -
     - 112, 3, +8.5 / +1.5 ps
   * - second ECO round
     - bare ports buffered, leaf drivers upsized, violations at the end
     - -
     - 0, 1, 0
   * - final, extracted
     - setup / hold in the flow's report
     - +8.2 / +4.1 ps (sign-off)
     - +6.5 / +2.8 ps
   * - final
     - cells with taps, utilization, mean insertion at SS / FF
     - 52,601, 58.9%, 221.4 / 132.9 ps
     - 52,000, 58.8%, 219.5 / 131.6 ps

The partition's LEF is the same as run 15's, line for line, so the top of run 18, which was placed on run 15's views while this run routed, has the partition's final abstract.
