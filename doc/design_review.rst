Design review of Mandalgovi-RBU
===============================

The plan was reviewed before any design work by reviewers who had no part in writing it and saw only the specification and the plan. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were reported. Each was fixed in the plan and the interface note. The throughput figures quoted below come from a cycle-approximate queue model of the plan, not from RTL.

A second review of the revised plan found four more faults, listed as S1 to S4. One report, that the kit ships models for ``fakeram7_128x64`` and ``fakeram7_64x28``, needed no change. The kit ships Liberty views for them, but their Verilog is an empty stub, so R12 stands.

Covers marked "planned" are runs of the later flow that do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 30 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1. No scan flop has a reset
     - The kit's scan flops have no set or reset, and its resettable flop has no scan input. Every top control flop with an asynchronous reset would either stay off the chains or lose its reset in the swap.
     - high
     - Every flop except the reset and crossing synchronizers takes a synchronous reset from its own domain's synchronizer. Top ready and valid outputs are forced low by the asynchronous reset itself.
     - scan script (unscanned flops are the synchronizers only, by name), shift simulation
   * - R2. A main reset alone erased the configuration
     - With ``UNIT_ID`` in the main domain, ``rst_n`` in mid-traffic cleared it to 0. A ray of unit 5 offered in the first cycle after the reset was then dropped and never finished.
     - high
     - Configuration is held in ``apb_clk`` registers reset only by ``apb_rst_n``. The main domain reloads its copies after its reset and holds ``ray_ready`` and ``leaf_ready`` low until they are loaded. ``STATUS.main_reset`` records the reset.
     - ``reset_main``
   * - R3. A synchronous reset cannot reach gated registers
     - Ray-state flops behind a closed clock gate kept valid = 1 and a pending count of 5 through a reset, so the slot refused its next load and that ray never finished. In a four-state run they stayed unknown.
     - high
     - The clock-gate wrapper opens while the synchronous reset is asserted. The minimum reset length covers the registered reset path into the partitions.
     - ``reset_main``, ``reset_both``, four-state reset simulation
   * - R4. The bundle table held stale entries after reset
     - An entry left from before a reset (tag 0x3A1F7, count 9) made the first new reference evict a bundle of nine slots that held no ray, and their pending counts wrapped.
     - high
     - A valid flip-flop for each of the 64 entries, cleared by reset. The SRAM models start from unknown contents.
     - ``reset_main``, sign-off gatesim
   * - R5. A reference could overtake its ray's load
     - An end marker sent one cycle after its ray's load reached ray state before intake had written three single-ported memories, and set the ended bit of a slot that was not yet valid.
     - high
     - The traversal unit sends references only after the load is accepted, and the top merges both ports into one in-order stream per partition. Intake sets valid and clears ended and pending on acceptance, and its memory writes have priority.
     - ``ordering``
   * - R6. Binning at one reference every two cycles read stale entries
     - A table word is read in cycle c and written back in c + 2 at the earliest. Of sixteen references to an empty entry at that rate, the second read count 0 before the first's count of 1 landed, so both took slot 0 and a ray was lost.
     - high
     - One reference every three cycles, so every read follows the previous write. Issue reads stall intake.
     - ``bundles``
   * - R7. Skew between top and partition registers
     - A column tap that drives spine registers and partition ``clk`` pins alike puts the partition registers 250 to 300 ps behind the spine's. About 2,800 spine-to-partition inputs then miss hold at FF by about 50 ps, and port registers spread over 600 um drift from the mean arrival.
     - high
     - Every top register is balanced to the partition's internal registers using the insertion delay of the partition's timing view. The port registers stay within the kit's port-skew window, and the plan gives an insertion target for each sink group (Clocking).
     - flat timing (planned), port-skew script
   * - R8. Malformed references had no outcome
     - A count of 0 fetched 32 beats with no triangle, a count of 26 overflowed the beat field and the staging memory, and a reference to a freed slot could test a stale ray and send a second final record.
     - medium
     - Intake drops such an item, sets its ``ERROR`` bit and leaves the ray's state unchanged.
     - ``errors``
   * - R9. Node-fetch beats lost at reset release
     - With the stage valids reset through the synchronizer, a beat entering in the first cycle after ``rst_n`` rose was dropped, and the traversal unit's fixed four-cycle pipeline hung.
     - medium
     - The bus stages have no reset. The traversal unit holds ``nf_in_valid`` low during ``rst_n``, and the minimum reset length covers the four stages.
     - ``nfbus``, ``reset_main``, ``reset_both``
   * - R10. Partition port budgets summed to 120% of the period
     - Letting either side use 60% of the period let each level pass on its own while the flat path needed 1,200 ps against less than 1,000 ps, failing the flat-timing exit criterion.
     - medium
     - One set of budgets for every instance, ``-max`` 650 ps and ``-min`` 20 ps from the mean arrival, so that 320 + 620 + 30 of skew + 30 of uncertainty = 1,000 ps (Port budgets).
     - partition sign-off timing against the budgets (planned), flat timing (planned)
   * - R11. Drop along partition M5 straps counted by neither level
     - The partition's IR run fed its M5 pins as ideal and the top's run stopped at its via stacks. Over the 256x128 macro, stacks 30 um apart leave about 3.2 mV (0.45%) on the strap that neither run sees.
     - medium
     - Via stacks every 10.8 um along each strap, fixed with the budgets (0.41 mV), and the partition's run fed only at those sites (Power).
     - IR runs of both levels (planned), IR sum (planned)
   * - R12. The kit's SRAM models OR each write
     - The 256-word models OR the new word into the old one, so a reused hit-record slot read 464.0 with no hit after 20.0 on triangle 3 had been written. The 128x64 and 64x28 models are empty stubs.
     - medium
     - The project writes a plain model for all five macros.
     - every bench run, since every run reuses slots
   * - R13. Macro hold cells missing from the cell budget
     - The macros need 50 ps of hold and a flop at FF gives 33 to 42 ps, so each of the 510 macro inputs of a partition needs a hold cell that the 28,000 did not include.
     - low
     - The partition's 28,000 cells include 500 to 1,000 hold cells (Budgets).
     - first routed run, cell count with hold cells (planned)
   * - R14. Ray-state ordering between end marker, pending count and finish
     - A reference followed at once by its ray's end marker let the marker set ended at intake before pending rose at the table write, so the ray finished with no hit and its test then ran on a freed slot. Decrementing at test issue sent the final record before the last hits, and a marker meeting the last decrement could finish a ray twice.
     - high
     - Pending rises at binning acceptance and falls at the update of the tagged last test of a pass. The marker travels the binning stages, a ray finishes at one point only, and its progress records go ahead of its final record.
     - ``ordering``
   * - R15. A flush raced binning on the bundle table
     - A flush that read an entry at count 5, issued it and wrote count 0 could land before an append's write-back of count 6, so five rays ran twice and their pending counts wrapped.
     - medium
     - The flush walks the 64 entries through the binning stages as pseudo-references.
     - ``flush``
   * - R16. The idle flush took backpressure for idleness
     - "No reference accepted for ``FLUSH_IDLE`` cycles" also held while binning waited for the issue queue, for up to 3,200 cycles. At a ``FLUSH_IDLE`` of 1,000 bundles fell to 2.7 rays and the rate to 39% of peak.
     - high
     - Idleness means that no reference for the partition arrived or waited. A reference on a saturated pending count flushes at once, and ``FLUSH_IDLE`` resets to twice the longest bundle time (6,400 at four lanes).
     - ``workload``
   * - R17. A partial bundle could wait forever
     - A ray's only reference sat in an entry that never filled, conflicted or went idle, because other entries kept its partition busy, so the ray never finished.
     - medium
     - A sweep issues every entry that no reference has touched for a full ``FLUSH_IDLE`` period.
     - ``flush``
   * - R18. One stalled partition blocked the shared stream
     - A partition with a full issue queue stalled binning, and since all partitions share one in-order command stream the whole unit waited. Rays numbered consecutively by partition gave 67% of peak.
     - medium
     - A bundle that cannot issue stays held in its entry, and binning stalls only on a reference to a held entry.
     - ``workload``
   * - R19. The 90% figure rested on unstated workload conditions
     - The fill path, the four L1 requests, the leaf port with its end markers and the credit round trip each cap the rate. A best-case round-robin bench passed where ordinary traffic did not, and one triangle a leaf gave 61 to 80% of peak.
     - medium
     - The sustained workload is defined as ordinary traffic, and the plan derives each bound above 90% (Throughput).
     - ``workload``
   * - R20. ``hit_ready`` waiting on ``leaf_ready`` deadlocks
     - ``leaf_ready`` can be low because binning waits on the issue queue, staging, the datapath and finally the hit queue. A traversal unit that takes no hit while a reference waits stops the unit for good.
     - medium
     - The interface note requires that ``hit_ready`` never waits on ``ray_ready`` or ``leaf_ready``.
     - ``random`` (``hit_ready`` held low while references wait)
   * - R21. The closest-hit read point was not pinned
     - Read one cycle before the compare, the in-flight select is never chosen and its mutants survive. Read early with the ray operands, a two-ray bundle let t = 7 overwrite a closer t = 5 that a one-deep bypass missed.
     - medium
     - The read is pinned one cycle before the compare. The specification states which schedule reaches the in-flight case, and if none does the select is left out and a testbench assertion holds the spacing.
     - mutants, ``bundles``
   * - R22. Records lost when the hit queue fills
     - A full queue that only stopped new tests still let about five tests in flight produce records with nowhere to go.
     - medium
     - A test issues only when the queue has room for every record it can produce.
     - ``random`` (``hit_ready`` low under load, progress records on)
   * - R23. ``LEAF_BASE`` changed under a binned bundle
     - A bundle binned before a scene change and fetched after it read the new scene's leaf, and a 32-bit byte base could not reach a 48-bit address.
     - medium
     - A 43-bit line base in two registers, written only while ``STATUS.idle`` is set.
     - ``apb``
   * - R24. No-hit rules for negative and zero t
     - A signed compare let a triangle behind the origin (t = -2.0, 0xC0000000) beat a maximum distance of 100.0.
     - low
     - A t at or below zero is no hit, the compare is unsigned on positive values, and a hit at exactly the maximum distance counts through the tie rule.
     - ``geometry``
   * - R25. Bus stage loading on the wrong valid
     - A stage whose data registers were enabled by its own registered valid moved the data a beat behind its valid.
     - low
     - Each stage loads on the incoming valid.
     - ``nfbus``
   * - R26. A full bundle's count did not fit 4 bits
     - The table's 4-bit count, with 0 for empty, sent a full bundle of 16 rays as count 0.
     - low
     - Issue queue entries carry a 5-bit count from 1 to 16.
     - ``bundles``
   * - S1. Ray loads took the hit record from the closest-hit update
     - Eight loads into a partition that is testing write the single-ported hit record in the cycles of the fixed-schedule update. The update loses the port and a closer hit is lost.
     - high
     - Updates and datapath reads have priority. A load waits for a free cycle, and the partition's later commands wait behind it.
     - ``ordering``
   * - S2. Clearing ``CONTROL.enable`` blocked end markers
     - With enable also gating ``leaf_ready``, loaded rays could not receive their end markers, so they never finished and ``STATUS.idle`` never set for a ``LEAF_BASE`` change.
     - high
     - Enable gates ray loads only. ``LEAF_BASE`` writes need enable = 0 and ``STATUS.idle`` = 1.
     - ``apb``
   * - S3. An APB reset reloaded the main-domain copies under live rays
     - ``apb_rst_n`` alone could copy the reset values of ``LEAF_BASE`` and ``UNIT_ID`` into the main domain while rays were in flight. Their pending bundles were then fetched from the wrong address, and their later references were dropped as another unit's.
     - high
     - ``apb_rst_n`` leaves the copies alone. A copy changes only when its own register is written or after a main reset.
     - ``reset_apb``
   * - S4. A negative maximum distance accepted every hit
     - A maximum distance of -1.0 or -0.0 has its sign bit set and so compares above every positive t as an unsigned integer, and every hit was accepted.
     - medium
     - A held distance with its sign bit set accepts no hit, in the interface note, the model and the RTL.
     - ``geometry``
   * - A1. One held bundle-table entry starved the other partitions (change after review)
     - Measured, not reviewed: in the sustained workload a partition with a full issue queue stalled binning on its held entry, its command queue filled, and the shared in-order command stream held back every other partition, which ran dry with work waiting in partial bundles (83% of peak in the steady state).
     - high
     - A reference whose home entry is held was binned into an alternate entry, binning stalled only when both were held, and held entries were retried in rotation. The alternate entry has been replaced by parked references (V2), and the rotation stays.
     - ``workload``, ``bundles``
   * - A2. The L1 handshake crossed half the die (change after review)
     - Measured: ``l1_req_ready`` from the west edge reached the fetch arbiter's issue logic at the spine centre, about 300 um away, and the placed top missed by 33 ps there.
     - medium
     - A two-entry request stage at the west port takes the handshake, and the arbiter issues into it while it has room. A request counts as outstanding from its grant, and its multicast set is fixed then (interface note, L1 request). The review of the changes after the first review found it sound in the cases it worked.
     - ``random``, ``workload``, ``reset_main``
   * - A3. The L1 beat register's clock gate was enabled from the port (change after review)
     - Measured: after the top's clock tree the gate's clock arrives well ahead of the registers, and ``l1_rsp_valid`` with its 550 ps input delay missed the gate's enable by 234 ps.
     - medium
     - The gate is enabled by the registered ``l1_rsp_ready``, and a beat loaded without valid is never marked valid. The review of the changes after the first review found it sound in the cases it worked.
     - ``random``, ``workload``
   * - V1. ``l1_req_data`` came from a multiplexer (review of A2)
     - The two-entry L1 request stage drove ``l1_req_data`` through 48 two-input multiplexers on its read pointer, with no register before the pin. The path has 440 ps (1,000 less the 500 ps output delay, 30 ps of uncertainty and 30 ps of port skew) and needed 540 to 580 ps, so the top missed by 138 ps after its clock tree and by 101 ps routed (run 11).
     - medium
     - The head of the stage is an output register that drives ``l1_req_valid`` and ``l1_req_data`` directly, and a spare register holds the second request. ``request_full`` is set while both hold a request, so the arbiter still sees two entries. ``l1_req_ready`` selects the head register's input and reaches no clock gate.
     - ``random`` (L1 request stalls of 40%), ``workload``, setup at ``l1_req_data`` in the placed top (planned)
   * - V2. The two-choice bundle table broke one entry per leaf (review of A1)
     - With partition 0's issue queue full, rays 0 to 15 reference L = 0x400041 (8 triangles, home entry 16, alternate 1) and entry 16 is held. Ray 16's reference starts a bundle of L in entry 1, and after entry 16 issues, ray 17's starts another in entry 16, so a flush issues L as three bundles (16, 1 and 1 rays) where the interface note gives two bundles and two fetches. With entry 16 holding L's full bundle and entry 1 three rays of M = 0x400011 (home 1, alternate 17), a reference to L is granted entry 1, finds M's tag and holds entry 1, so M's bundle stops at 3 rays and M's later references open a second bundle in entry 17.
     - medium
     - One entry per leaf again. A reference to a held entry is parked in one of two groups of eight slots, each for one leaf, counts as pending for its ray from then on and bins after its entry has issued. Parked references hold off the idle flush, and a flush that begins with references parked walks the table once more after they have binned (plan, Bundle binning).
     - ``bundles`` (L and M behind a full issue queue, against ``BUNDLES`` and ``L1_REQUESTS``), ``workload``

Mutants that the bench does not catch
-------------------------------------

The mutant check of the sign-off command ran on the RTL with one bundle-table entry per leaf, parked references, the registered L1 request head (V1, V2) and a command queue for each partition in the east column. At the partition the bench caught 26 of 30 mutants over all modules and 18 of 20 in control logic, at the top 28 of 30 and 14 of 20. The numbers below are those of that run and move when the RTL changes. Each survivor is argued by reading the RTL, not by a proof.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mutant
     - change
     - why no port shows it
   * - partition 16
     - the staging memory wrapper also loads its read register at a write (``~we`` stuck at 1)
     - A staging memory is written only while it fills and read only once it is ready, so a word loaded during a fill is replaced by the next read before anything uses it.
   * - partition 18
     - the same change in the ray-list wrapper
     - The binning stages run one table operation at a time, so each list word that is read is used before the next write, and the word loaded at a write is never used.
   * - partition 19
     - the bundle-table macro is clocked on the falling edge
     - The macro's inputs come from registers and hold for the whole cycle, and table accesses are at least two cycles apart. The macro therefore takes the same access half a cycle early, and the wrapper's register loads the same word at the next rising edge.
   * - partition 28
     - ``ref_waiting`` of the command queue stuck at 0
     - The flag restarts the idle period while a reference waits at the head of the command queue. A reference waits there for a whole ``FLUSH_IDLE`` period only behind a held entry, and then it or an earlier reference to the same entry is parked, and parked references restart the period as well. The idle trials of ``bundles`` (six and three references on a held entry for 450 cycles at a ``FLUSH_IDLE`` of 300, against an idle flush of leaf Z) therefore pass with the flag stuck. Other waits at the head, behind a table walk or an issue, are shorter than any ``FLUSH_IDLE`` that a run uses.
   * - partition 96
     - bit 2 of the walk pointer inverted where it is read
     - The flush walk and the ageing sweep still visit all 64 entries once, in blocks of eight in another order, and the order in which bundles issue is free at the ports.
   * - partition 102
     - ``any_valid`` of the ray state without its reset
     - The partition's ``idle`` output is held at 1 during reset, and the valid bits of the ray state clear in the first reset cycle, so ``any_valid`` is 0 again one cycle later, long before the shortest reset of 64 cycles ends.
   * - top 4
     - a partition's idle ignores a busy binning stage
     - Binning is busy only with a reference, an end marker, an issue or a walk. The first three belong to a valid ray, so idle is low already, and a walk over a table with no bundle changes nothing.
   * - top 28
     - the bundle-table wrapper loads its read register in every cycle
     - The macro's output does not change between an access and the next one, which is at least two cycles later, and the decision uses the word of the access before it.
   * - top 90
     - ``commands_in_flight`` ignores the ray buffer and the east column's input queue
     - A load or reference stays there with no command in a partition queue and all credits home for one cycle only, because one waiting for a full queue has that queue's commands ahead of it. The idle status then falls one ``clk`` cycle later after a handshake on an idle unit, well inside the three ``apb_clk`` cycles by which ``STATUS`` may lag the main domain.
   * - top 94
     - the decision stage loads its last-slot flag for a parked reference in every cycle
     - One table operation runs at a time, so the park slots and the group that the flag is taken from do not change between the table read and the decision, and the flag loads the same value again.
   * - top 96
     - the issue engine's word index without its reset
     - The index is set to 0 at every engine start and is used only while the engine is busy, and reset clears the busy flag.
   * - top 97
     - the datapath's pending flag stuck at 1
     - The step sequence then runs in every period of ``ceil(31/LANES)`` cycles, also without a test. A result is taken only when the start register marks one, and a started test's steps fall in the same cycles as before, so only idle toggling changes.
   * - top 99
     - ``flush_rewalk`` held at 0 outside reset
     - The flag stops the walk that follows parked references from arming another one. It matters only when references are parked again as that walk begins. The extra walk then issues bundles that were open, and the interface note leaves the bundle boundaries around a flush free for references on their way.
   * - top 108
     - the test sequencer's spacing count also runs down from 0
     - The count wraps when no test starts, so a test that becomes ready after the sequencer has waited starts up to 15 cycles late. No counter or record changes. In the ``workload`` run with the mutant put in by hand the steady-state rate moved from 92.56% to 92.49% of peak, well above the specification's 90%.

Two survivors of the previous bench are caught now. The top's mutant 1 (a park group that takes its own leaf only when it is full) makes the third reference to a held leaf wait at the head of the command queue. Case B of ``bundles`` in partition 0 and the first idle trial in partition 3 then see a ray of another partition wait behind it. The top's mutant 13 (one bit of the L1 request stage's second entry) is reached because the ``random`` run now holds ``l1_req_ready`` low in runs of up to 120 cycles, so that issued requests queue behind a waiting one.
