08 The RTL as Yosys reads it
============================

The mutant check first runs the bench on the whole design as Yosys reads and flattens it, written back as Verilog and simulated in Verilator. On the committed RTL that run failed in ten of twelve runs, while the same bench passed on the RTL itself:

.. code-block:: text

   geometry  BENCH FAIL [4601.5 ns] record for ray 0a00, which has no load in flight (done 0)
   random    BENCH FAIL [2369.5 ns] progress record for ray 3b00 (416bc06b, 000008b4) is closer than the final (41f00000, ffffffff)
   workload  BENCH FAIL [14561.5 ns] final record for ray 9b00 is (41215f02, 00002594), the model gives (447a0000, ffffffff)

Every named ray was slot 0x00 of its partition. Replacing one module at a time by its Yosys reading located the fault in ``rbu_binning``: the ray-list merge wrote the new slot with a variable part-select (``merged[8 * merge_lane +: 8] = merge_slot``). Yosys reads that correctly, as a shift, and writes it back as a part-select with a negative start index (``x[$signed(minus 8 x lane) +: 32]``), which is legal Verilog. Verilator 5.046 returns such a select unshifted, so every merge into lanes 1 to 3 of a list word wrote slot 0x00, and those bundles tested slot 0 in place of the real rays. A ten-line test showed Icarus shifting correctly and Verilator not. The gate-mapped Yosys reading of the same module passed, so a synthesized netlist is not affected.

The merge now loops over the four lanes with constant selects. Afterwards the Yosys reading of the whole design passed all twelve runs, twice, and the RTL bench still passed all twelve.
