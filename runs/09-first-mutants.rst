09 First mutant runs
====================

Once the Yosys reading of the RTL passed the bench (record 08), the sign-off command's mutant check ran at both levels on commit 640a6dd with the bench as it then stood.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time
   * - ``rbu_top``
     - 23 of 30 (76.7%, 85% needed)
     - 15 of 20 (75%, 70% needed)
     - 1,080 s
   * - ``rbu_part``
     - 23 of 30 (76.7%, 85% needed)
     - passed
     - 211 s

Survivors at the top: the partition's idle output ignoring a busy binning stage (2), one ray-state bit of slot 51 (7), an operand-multiplexer term of a datapath lane (10), the ageing timer under reset (15), a bit of the intake's barrier counter (18), the bundle-table wrapper's read register (27) and the first stage of the west reset synchronizer without reset (31). At the partition: two bits of the triangle-ID tie compare (0, 25), the wrappers' read registers (16, 18, 19), the ageing and idle timers (17, 107) and the reference-waiting flag of the command queue (27). Each needs a better test; the design is not changed to remove one. Both rows stand in ``signoff/pending``.

We also checked by hand that the bench sees the sign rule of the closest-hit update (design review S4): with ``~held_distance[31]`` removed from the update in a scratch copy, the ``geometry`` run failed at once:

.. code-block:: text

   BENCH FAIL [1034.5 ns, cycle 1034] final record for ray 0b01 is (40a00000, 00000028), the model gives (bf800000, ffffffff)

After the flush run was extended (every slot of every partition, a ray through pending-count saturation, a flush during dense traffic), the top's draw rose to 25 of 30 (83.3%) over all modules and 16 of 20 in control logic, in 837 s; mutants 7, 18 and 97 are now caught in the ``flush`` run. The partition's draw stayed at 23 of 30. Of the top's remaining survivors, 15, 27 and 31 read as equivalent at the ports (the ageing timer's borrow is recomputed in every reset cycle, the table wrapper's extra loads fall in cycles when nothing reads it, the west reset synchronizer's registers are held by the main synchronizer a cycle longer); this rests on reading the RTL, not on a proof.
