27 Top bus hops on direct guides (trial)
=======================================

A trial of the bus stage (``flow/scripts/bus_corridor.tcl``, ``scripts/corridor_guides.py``) on run 26's fourth round after its cleanup: each node-fetch hop net whose slowest pin is over the threshold on the extraction loses its wire and is routed again on a guide of its own, with every other wire kept and the tree's non-default rules taken off. Eight threads, scratch folder ``rbu_top_r27``, beside run 26's sign-off and own checks. It was stopped, and the stage stays outside the chain.

Run 26's 41 slow pins are on hop nets such as ``bus_repeated_2717862``, whose guide had 250 um of M3 and 169 um of M4 for a hop of 169 um. The idea was to hand those nets a guide along the direct path and let the detailed router find tracks on it.

Starts
------

::

    start  threshold  guide                                            nets  result
    1      250 ps     pins' box plus 3 um, every layer M2 to M7        272   killed by the kernel at 29.8 GB, in the router's guide set-up,
                                                                             beside the sign-off's DRC
    2      280 ps     pins' box plus 1.14 um, M4 to M6, M2 and M3      62    stopped at 26.9 GB in the guide set-up, 2 GB left free
                      at the pins
    3      280 ps     edges of the pins' box one gcell wide: rows      62    DRT-0218 on nf_west_valid (three pins, guide not connected)
                      on M4 and M6, columns on M5
    4      280 ps     the same, two-pin nets only                      61    DRT-0218 and DRT-0229 (kept M7 boxes of the global route,
                                                                             edges from the pin centres, not the pins' guide boxes)
    5      280 ps     the same, between the pins' own M1 guide boxes   61    first iteration at 35,410 violations at 90%, stopped

The fifth start set up in 13.5 GB and routed, but its first iteration climbed steadily (2,921 at 10%, 18,493 at 50%, 35,410 at 90%), far more than 61 nets of about 170 um could give by themselves unless each crossed hundreds of existing wires. The likeliest reading is that the rows of the direct guides on M4 and M6 are held by the other hop nets' wires, so that each rerouted net shorts along its whole length in the first iteration; no marker report was written before it was stopped, so that reading is not confirmed.

What this run leaves
--------------------

- The bus slew stays open. A fix has to plan the hop nets together, in the band's M6 capacity over the partitions, rather than one slow net at a time among wires that stay.
- The stage is kept as a trial outside the chain, with its history in its comments.
