12 Partition ECO on the detailed route
======================================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco-part``) reads the partition's detailed route with its extracted parasitics, strengthens clock leaves whose sinks see more than 70 ps at SS, runs design, setup and hold repair, legalizes, destroys the wires of every net whose pins moved or changed, and routes those nets again. It stands outside the chain to GDS, and both of its runs failed.

The first run extracted the parasitics in its own session. Extraction drops the router's patches from the session, so the detailed route afterwards saw the whole design as changed:

.. code-block:: text

   Clock leaf drivers strengthened: 15
   Nets to route again: 794
       Completing 90% with 1714172 violations.
       elapsed time = 00:21:15, memory = 25850.73 (MB).

The stage now reads the parasitics that the detailed-route stage extracts after writing its database. The second run repaired what the sign-off run had found:

.. code-block:: text

   After routing: setup worst -19.1 ps, total -81.2 ps; hold worst -10.2 ps, total -98.7 ps
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0051] Resized 75 instances: 3 up, 0 up match, 0 down, 72 VT
   [INFO RSZ-0046] Found 220 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 224 hold buffers.
   Nets to route again: 794
   [INFO DRT-0199]   Number of violations = 3680.

Its detailed route went over the whole partition again, 20 minutes for the first pass, and was stopped in the second pass to free the machine for the top's route. The timing after the ECO was not measured on a routed database. The next try keeps unchanged cells locked through legalization, so that only new and resized cells move, and bounds the detailed route to the touched nets.
