ipoib_bridge global placement 1
===============================

The top was taken through global placement with ``make ipoib_bridge-global-place`` on RTL state
``4cd86b2250b7``, with views of the partition placed from RTL state ``eb51b7c242d7``.

Floorplan
---------

The floorplan script gave a core of 396.1 x 358.6 um (die 400.5 x 362.9 um). The four partitions stand
flush with the north edge of the core with 10.8 um channels, the eight banks in four facing pairs at
y = 51.4 um with 19.9 um between the banks of a pair, and the tag table and merge-state macros in the middle
of the strip between. The M9 straps were read back from ``4_pdn.odb`` at x = 24.2 + 50k um (VSS) and
49.2 + 50k um (VDD), where the bump sources of the sign-off configuration now stand. Scan made four
chains of the top's own 26,669 flops. pdngen dropped 44 M4 to M5 vias over the merge-state macros
(PDN-0195), which was not looked into further.

Result
------

Global placement, timing driven at a target density of 0.65, ended at iteration 509 with an overflow of
0.099 and 27,749 um2 of standard cells (+8% from repair). Its own report at SS with ideal clocks::

    worst slack max -2980.6
    tns max -6353605.0

The ``p<P>_tx_data`` outputs fail by 137 to 141 ps, which is the ideal-clock effect of the partition run
seen through its view. The worst endpoint, ``u_page_store.u_pool.pages_free[5]``, has a required time of
-1,637 ps, so the failing paths are not yet understood, and the SRAMs' Liberty (typical only, with table
indexes of 1000 and 1001) is a suspect. Detailed placement of the top was not run.
